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
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
# The platform's own reduction on every routing layer
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

# ---------------------------------------------------------------- route

pin_access
global_route -congestion_report_file $report_dir/9_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 9_grt_before_repair
report_stage 9_grt_before_repair

# ---------------------------------------------------------------- repair

# Each repair moves cells, so the nets that legalization touches are
# routed again before the next estimate.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_grt.repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_grt.repair_timing.rpt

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
