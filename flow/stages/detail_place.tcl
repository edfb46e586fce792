# ----------------------------------------------------------------------
# detail_place.tcl
# Repair and legal placement, timing at placement
# ----------------------------------------------------------------------

source flow/lib/open.tcl

open_stage $out_dir/6_stitch.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------- repair

estimate_parasitics -placement
repair_design
source flow/$block/eco.tcl

# ---------------------------------------------------------------- legalize

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies 1

# ---------------------------------------------------------------- report

estimate_parasitics -placement
report_stage 7_dpl

# ---------------------------------------------------------------- port buffers

if {[file exists flow/$block/port_buffers.tcl]} {
  set port_stage 7_dpl
  source flow/$block/port_buffers.tcl
}

write_db $out_dir/7_dpl.odb
