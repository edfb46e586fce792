# ----------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in scan shift mode
# ----------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/tree.tcl

# In shift one test clock drives every clock pin, so the trees meet
# edge to edge and every input may change right at the clock. Hold is
# repaired here against the shift constraints, in a session of its own.
set timing_corners {ss tt ff}

read_views $timing_corners
read_db $out_dir/8_cts.odb
set_rc
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc constraints/$block.shift.sdc

# ---------------------------------------------------------------- repair

set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}

repair_timing -hold -hold_margin $hold_margin_ps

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
optimize_mirroring
check_placement -verbose
check_supplies 1

# ---------------------------------------------------------------- report

estimate_parasitics -placement
report_hold_buffers 9_shift_hold
report_corners 9_shift_hold
report_port_hold 9_shift_hold
report_stage 9_shift_hold
write_db $out_dir/9_shift_hold.odb
