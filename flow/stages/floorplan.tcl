# ----------------------------------------------------------------------
# floorplan.tcl
# Netlist to floorplan: outline, macros, pins and taps
# ----------------------------------------------------------------------

source flow/lib/open.tcl

read_views ss
read_verilog $out_dir/1_synth.v
link_design $design_top
read_sdc constraints/$block.func.sdc
set_rc

source flow/$block/floorplan.tcl

write_db $out_dir/2_floorplan.odb
report_design_area
