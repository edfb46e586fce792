# ----------------------------------------------------------------------
# global_route.tcl
# Global routing and repair on routed wire estimates
# ----------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/tree.tcl

set timing_corners {ss tt ff}
set ::clock_tree_built 1

open_stage $out_dir/8_cts.odb $timing_corners
source flow/$block/clock.tcl
if {[file exists flow/$block/routed_clock.tcl]} {
  source flow/$block/routed_clock.tcl
}
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
# The platform's own reduction on every routing layer, then a block's
# own on the layers that its route settings name
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set global_route_options {}
if {[file exists flow/$block/route.tcl]} {
  source flow/$block/route.tcl
}

# ---------------------------------------------------------------- shift mode

# A block may first bring its other clocks' trees to eq_clk's arrival
# for shift mode, where one test clock drives every clock pin; no buffer
# on a crossing can do that without breaking the crossing's bound in
# function mode. It is done ahead of routing, on the tree's placement
# estimates, so that the repair below sees the new stages. Done after
# the repair in a session of r008, it left port hold in function mode
# 15 ps short, and a hold repair after it stopped on an inconsistent
# parasitics state (EST-0104).
if {[info procs balance_shift_clocks] ne ""} {
  estimate_parasitics -placement
  balance_shift_clocks $report_dir/9_grt.balance.rpt
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- route

pin_access
global_route -congestion_report_file $report_dir/9_grt.congestion.rpt -verbose {*}$global_route_options

estimate_parasitics -global_routing

# Each repair moves cells, so the nets that it touches are routed again
# before the next estimate.
proc reroute {step} {
  global report_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/9_grt.$step.rpt
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- clock groups

# The clock groups are not trimmed here. Once a stage goes in or out and
# its nets are routed again incrementally, global routing's estimate
# moved the small edge groups the wrong way: taking a stage out of
# column0_north left it 46 ps later, not 22 ps earlier, and after three
# passes the groups stood from -10 to +85 ps of their lanes' mean, while
# placement estimates of the same database put the column groups within
# 15 ps and the edge groups, which had lost their stages, 25 to 56 ps
# early (r013). The groups that r011 trimmed here came out 40 ps early
# on extraction. The tree stage trims on placement estimates and the
# function-mode repair round on extracted parasitics.
if {[info procs check_sram_clocks] ne ""} {
  check_sram_clocks
}

report_corners 9_grt_before_repair
report_stage 9_grt_before_repair

# ---------------------------------------------------------------- repair

# A block's clock settings may keep a slew margin (slew_margin_pct).
if {![info exists slew_margin_pct]} {
  set slew_margin_pct 0
}
repair_design -slew_margin $slew_margin_pct
reroute repair_design

repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ps
reroute repair_timing

# ---------------------------------------------------------------- broadcast nets

# The router runs the wires of a broadcast net longer than this estimate
# does, and the slew at its far loads was a third higher once extracted
# (342 ps against 320 ps allowed). Loads of such nets that read over 80%
# of the split limit here are moved behind a buffer of their own, placed
# among them, and timing is repaired again. The buffers go in on
# placement estimates, because inserting one on global-route estimates
# stops the tool.
set block_db [ord::get_db_block]
set splits   {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] <= $split_fanout} continue
  set far   {}
  set worst 0.0
  set x     0
  set y     0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin  [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 0.8 * $split_slew_ps} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend far $pin
      incr x $pin_x
      incr y $pin_y
    }
  }
  if {$worst > $split_slew_ps} {
    set count [llength $far]
    lappend splits [list [get_nets [string map {\\ {}} [$net getName]]] $far [expr {$x / $count}] [expr {$y / $count}]]
  }
}
puts "split: [llength $splits] broadcast nets"

if {[llength $splits]} {
  global_route -start_incremental
  estimate_parasitics -placement
  set index 0
  foreach split $splits {
    lassign $split net loads x y
    set buffer [insert_buffer -buffer_cell $split_buffer -net $net -load_pins $loads -buffer_name split_buffer_$index]
    [sta::sta_to_db_inst $buffer] setOrigin $x $y
    incr index
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/9_grt.split.rpt
  estimate_parasitics -global_routing

  repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin_ps
  reroute repair_split
}

check_placement -verbose
check_supplies 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing to
# repair. It stays in so that a kit with rules is checked.
check_antennas -report_file $report_dir/9_grt.antenna.rpt

# ---------------------------------------------------------------- report

estimate_parasitics -global_routing
report_clock_tree 9_grt
report_hold_buffers 9_grt
report_corners 9_grt
report_port_hold 9_grt
report_stage 9_grt
write_db $out_dir/9_grt.odb
