# ----------------------------------------------------------------------
# floorplan.tcl
# Top outline, lanes, SRAMs, rows and pins
# ----------------------------------------------------------------------

source flow/lib/pins.tcl

suppress_message PPL 70

set block_db [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Instances of a master by the port number in their name.
proc instances_by_port {master_name} {
  global block_db
  set found {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)} [plain_name $inst] -> port
      dict set found $port $inst
    }
  }
  return $found
}

set lanes [instances_by_port eq_lane]
set srams [instances_by_port $sram_master]

# ---------------------------------------------------------------- outline

# The die is 2:1. Its width is four lanes and five channels, and the
# spine takes the height left between the two rows of lanes.
set lane_master [[ord::get_db] findMaster eq_lane]
set lane_width  [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [um [$sram_master_db getWidth]]
set sram_height [um [$sram_master_db getHeight]]

set die_width  [expr {4 * $lane_width + 5 * $channel_um}]
set die_height [snap_up [expr {$die_width / $die_aspect}] $row_height_um]
set die_width  [expr {$die_height * $die_aspect}]
set spine_low  [expr {$edge_band_um + $lane_height}]
set spine      [expr {$die_height - 2 * $lane_height - 2 * $edge_band_um}]

if {$spine < $sram_height + 2 * $sram_halo_um + 4.0} {
  error [format "spine of %.2f um cannot hold an upright SRAM" $spine]
}
puts [format "top: die %.3f x %.3f um, lanes %.3f x %.3f um, spine %.3f um" \
  $die_width $die_height $lane_width $lane_height $spine]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $lane_margin_x_um $lane_margin_y_um \
                   [expr {$die_width - $lane_margin_x_um}] [expr {$die_height - $lane_margin_y_um}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- SRAMs

# Each column's two SRAMs stand upright at its ends with their pin edges
# facing each other, so the record controllers between them reach both
# their SRAM and their lane's inner edge. The north lane's SRAM is
# mirrored so that its pins face east.
set sram_low [expr {$spine_low + ($spine - $sram_height) / 2}]
for {set column 0} {$column < 4} {incr column} {
  set column_x [expr {$channel_um + $column * ($lane_width + $channel_um)}]
  set north [lindex $north_ports $column]
  set south [lindex $south_ports $column]

  set west_x [expr {$column_x + $sram_inset_um + $sram_halo_um}]
  place_macro -macro_name [[dict get $srams $north] getName] \
    -location [list $west_x $sram_low] -orientation MY

  set east_x [expr {$column_x + $lane_width - $sram_inset_um - $sram_halo_um - $sram_width}]
  place_macro -macro_name [[dict get $srams $south] getName] \
    -location [list $east_x $sram_low] -orientation R0
}
cut_rows -halo_width_x $sram_halo_um -halo_width_y $sram_halo_um

# ---------------------------------------------------------------- lanes

# North lanes stand R0 and south lanes MX, so every lane's outer edge
# faces its front end and one abstract serves both rows.
for {set column 0} {$column < 4} {incr column} {
  set column_x [expr {$channel_um + $column * ($lane_width + $channel_um)}]
  place_macro -macro_name [[dict get $lanes [lindex $north_ports $column]] getName] \
    -location [list $column_x [expr {$spine_low + $spine}]] -orientation R0
  place_macro -macro_name [[dict get $lanes [lindex $south_ports $column]] getName] \
    -location [list $column_x $edge_band_um] -orientation MX
}
cut_rows -halo_width_x 0 -halo_width_y 0

# ---------------------------------------------------------------- taps

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ---------------------------------------------------------------- pins

set placed {}

# Sample, clock and reset ports stand right over the lane pins that they
# drive. Phase ports stand over the lane's phase pins, whose bits pass
# through a top register on the way.
dict for {port lane} $lanes {
  set edge [expr {$port in $north_ports ? "north" : "south"}]
  set layer [dict get $side_layers $edge]
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(smp|adc|phs)_} $pin]} continue
    set target ""
    if {[string match phs_* $pin]} {
      set target "phs${port}_[string range $pin 4 end]"
    } elseif {[$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        set target [$bterm getName]
      }
    }
    if {$target eq "" || [$block_db findBTerm $target] eq "NULL"} {
      error "lane pin [plain_name $lane]/$pin reaches no top port"
    }
    set box [$iterm getBBox]
    set x [on_track [um [expr {([$box xMin] + [$box xMax]) / 2}]] $layer x]
    set y [expr {$edge eq "north" ? $die_height : 0}]
    place_pin -pin_name $target -layer $layer -location [list $x $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary -placed_status
    lappend placed $target
  }
}

# The clock and reset enter at the southwest corner, the MAC, AHB and
# scan ports on the west end of the spine, the decisions on its east end.
set corner_ports [ordered_ports [dict get $pin_groups southwest]]
place_edge $corner_ports west 1.0 4.0 [dict get $side_layers west]

set west_ports [ordered_ports [dict get $pin_groups west]]
place_edge $west_ports west [expr {$spine_low + 1.0}] [expr {$spine_low + $spine - 1.0}] [dict get $side_layers west]

set east_ports [ordered_ports [dict get $pin_groups east]]
place_edge $east_ports east [expr {$spine_low + 1.0}] [expr {$spine_low + $spine - 1.0}] [dict get $side_layers east]

lappend placed {*}$corner_ports {*}$west_ports {*}$east_ports
foreach bterm [$block_db getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge in the pin order"
  }
}

# ---------------------------------------------------------------- port buffers

set port_stage 2_floorplan
source flow/lantana_eq/port_buffers.tcl
