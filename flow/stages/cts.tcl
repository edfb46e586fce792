# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, port budgets on the tree, timing repair
# ----------------------------------------------------------------------

source flow/lib/open.tcl
source flow/lib/tree.tcl

# Setup is repaired at SS, hold at SS, TT and FF, all in one session.
set timing_corners {ss tt ff}

open_stage $out_dir/7_dpl.odb $timing_corners
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
source flow/$block/clock.tcl

# ---------------------------------------------------------------- port buffers

# Every switching port meets a buffer of its own before any logic, so
# that the block's pins see one known load and drive. Clock ports get
# theirs from the tree below.
#
# scan_en is constant in each mode, so repair would leave its net of
# over 4,000 pins unbuffered. It is released from case analysis here to
# get a port buffer and a buffer tree, and held again when the
# constraints are read after the tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
detailed_placement

# ---------------------------------------------------------------- trees

clock_tree_synthesis {*}$cts_args

# The builder leaves each root buffer at the middle of its sinks, so the
# driver outside charges the wire from the pin. The root buffers move
# to the pin, two rows inside the core, to take that wire themselves.
set block_db [ord::get_db_block]
set core     [$block_db getCoreArea]
set inset    [expr {2 * [[[lindex [$block_db getRows] 0] getSite] getHeight]}]
foreach clock $clock_roots_at_pins {
  set pin [[lindex [[$block_db findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  foreach iterm [[[$block_db findBTerm $clock] getNet] getITerms] {
    [$iterm getInst] setOrigin $x $y
  }
}
detailed_placement

# ---------------------------------------------------------------- port budgets

# The constraints count port delays from the mean clock arrival, which
# exists only now that the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
report_clock_tree 8_cts_tree

# ---------------------------------------------------------------- repair

repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ps

# Hold buffers ahead of a fork take setup slack from its other loads,
# such as the sample valid's path into the elastic buffer's clock gate
# enables (1.2 ps left of a 30 ps margin), so setup is repaired once
# more and hold after it.
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 1

# ---------------------------------------------------------------- report

estimate_parasitics -placement
report_clock_tree 8_cts
report_hold_buffers 8_cts
report_corners 8_cts
report_port_hold 8_cts
report_stage 8_cts

# ---------------------------------------------------------------- port buffers

if {[file exists flow/$block/port_buffers.tcl]} {
  set port_stage 8_cts
  source flow/$block/port_buffers.tcl
}

write_db $out_dir/8_cts.odb
