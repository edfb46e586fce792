# ----------------------------------------------------------------------
# views.tcl
# Abstract, Liberty and parasitics of a routed block
# ----------------------------------------------------------------------

source flow/lib/open.tcl

# One corner per session: with several loaded, every model gets the slow
# corner's clock-to-output. The constraints are read without input
# drivers, whose delay would otherwise be counted into every arc, and
# after the tree, so that port delays count from its mean arrival.
set corner $::env(CORNER)
set suffix [string tolower $corner]
set ::views_sdc 1
set ::clock_tree_built 1

read_views $suffix
read_db $out_dir/final.odb
file mkdir $out_dir/views

# ---------------------------------------------------------------- parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/views/${design_top}_$suffix.spef
read_spef $out_dir/views/${design_top}_$suffix.spef

# ---------------------------------------------------------------- models

unset -nocomplain ::flow_sample_pins
read_sdc constraints/$block.func.sdc
write_timing_model -library_name ${design_top}_$suffix -cell_name $design_top \
  $out_dir/views/${design_top}_$suffix.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$design_top.lef
}
