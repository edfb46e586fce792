# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement with scan flops in
# ----------------------------------------------------------------------

source flow/lib/open.tcl

open_stage $out_dir/4_scan.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 5_gpl
write_db $out_dir/5_gpl.odb
