# ----------------------------------------------------------------------
# views.tcl
# Abstract and Liberty model of a placed block
# ----------------------------------------------------------------------

source flow/lib/open.tcl

# One corner per session: with several loaded, every model gets the slow
# corner's clock-to-output. The constraints are read without input
# drivers, whose delay would otherwise be counted into every arc.
set corner $::env(CORNER)
set ::views_sdc 1

read_views [string tolower $corner]
read_db $out_dir/7_dpl.odb
read_sdc constraints/$block.func.sdc
set_rc
estimate_parasitics -placement

file mkdir $out_dir/views
set suffix [string tolower $corner]
write_timing_model -library_name ${design_top}_$suffix -cell_name $design_top \
  $out_dir/views/${design_top}_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design_top.lef
}
