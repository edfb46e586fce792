# ----------------------------------------------------------------------
# floorplan.tcl
# Lane outline, rows, taps and pins
# ----------------------------------------------------------------------

source flow/lib/pins.tcl

suppress_message PPL 70

set block_db [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---------------------------------------------------------------- outline

# The outline is sized for the scan netlist. Each flop that the swap
# turns into SDFHx1 grows, and every chain gains one lockup per clock.
set syncs      [sync_stages]
set cell_area  0.0
set scan_flops 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $flop_cell && ![dict exists $syncs [plain_name $inst]]} {
    incr scan_flops
  }
}
set scan_growth [expr {[master_area $scan_cell] - [master_area $flop_cell]}]
set lockups     [expr {$scan_chains * [llength $scan_clock_order]}]
set scan_area   [expr {$cell_area + $scan_flops * $scan_growth + $lockups * [master_area $lockup_cell]}]
set core_area   [expr {$scan_area / $target_utilization}]

# A lane is wider than tall by this excess, so that four lanes, five
# channels, the spine and the edge bands make a 2:1 die.
set excess [expr {(2 * $spine_plan_um + 4 * $edge_band_um - 5 * $channel_um) / 4.0}]
set height [expr {(sqrt($excess * $excess + 4 * $core_area) - $excess) / 2}]
set core_height [snap_up $height $lane_y_step_um]
set core_width  [snap_up [expr {$core_area / $core_height}] $lane_x_step_um]
set width       [expr {$core_width + 2 * $lane_margin_x_um}]
set height      [expr {$core_height + 2 * $lane_margin_y_um}]

puts [format "lane: cells %.1f um2, %d scan flops, scan netlist %.1f um2" $cell_area $scan_flops $scan_area]
puts [format "lane: core %.3f x %.3f um, outline %.3f x %.3f um, utilization %.3f" \
  $core_width $core_height $width $height [expr {$scan_area / $core_width / $core_height}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $lane_margin_x_um $lane_margin_y_um \
                   [expr {$width - $lane_margin_x_um}] [expr {$height - $lane_margin_y_um}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- taps

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ---------------------------------------------------------------- pins

# Samples and phase on the outer edge, everything toward the spine on
# the inner edge, each in data order from west to east.
set outer_ports [ordered_ports [dict get $pin_groups outer]]
set inner_ports [ordered_ports [dict get $pin_groups inner]]

set margin 1.0
place_edge $outer_ports north $margin [expr {$width - $margin}] $pin_layer
place_edge $inner_ports south $margin [expr {$width - $margin}] $pin_layer

foreach bterm [$block_db getBTerms] {
  set name [$bterm getName]
  if {$name ni $outer_ports && $name ni $inner_ports} {
    error "port $name has no edge in the pin order"
  }
}
