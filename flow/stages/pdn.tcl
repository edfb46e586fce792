# ----------------------------------------------------------------------
# pdn.tcl
# Power grid stage
# ----------------------------------------------------------------------

source flow/lib/open.tcl

open_stage $out_dir/2_floorplan.odb
source flow/$block/pdn.tcl
check_supplies

write_db $out_dir/3_pdn.odb
