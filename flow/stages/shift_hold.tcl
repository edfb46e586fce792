# ----------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in scan shift mode on the global routes
# ----------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/tree.tcl

# In shift one test clock drives every clock pin, so the trees meet
# edge to edge and every input may change right at the clock. Hold is
# repaired here against the shift constraints, in a session of its own,
# on the routed wire estimates. On placement estimates the input paths
# kept 15 ps here and missed by 2 ps once extracted.
set timing_corners {ss tt ff}

read_views $timing_corners
read_db $out_dir/9_grt.odb
set_rc
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
estimate_parasitics -global_routing

set ::clock_tree_built 1
read_sdc constraints/$block.shift.sdc

# With scan_en held at 1 the timer passes no clock through the clock
# gates and drops the D checks of the scan flops, so the elastic buffer
# entries and every input path would go unrepaired here. Sign-off times
# both, so scan_en is left free in this session.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- repair

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}

# A block may keep more margin here than its routed repair round asks
# for, so that the round has nothing to route.
if {![info exists shift_hold_margin_ps]} {
  set shift_hold_margin_ps $hold_margin_ps
}
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin_ps

# Buffers added here are named for the mode, so that the hold buffer
# report can tell them from the function-mode ones.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && [regexp {^hold(\d+)$} $name -> number]} {
    $inst rename "shift_hold$number"
    incr added
  }
}
puts "shift hold: $added buffers"

detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/10_shift_hold.congestion.rpt
check_placement -verbose
check_supplies 1

# ---------------------------------------------------------------- report

estimate_parasitics -global_routing
report_hold_buffers 10_shift_hold
report_corners 10_shift_hold
report_port_hold 10_shift_hold
report_stage 10_shift_hold
write_db $out_dir/10_shift_hold.odb
