# ----------------------------------------------------------------------
# handoff.tcl
# Abstract and Liberty of a finished block for hand-off
# ----------------------------------------------------------------------

source flow/lib/open.tcl

# One corner per session, as for the lane's own views: with several
# loaded, every model gets the slow corner's clock-to-output. The
# constraints are read after the tree and the parasitics that the
# finish stage extracted, so that port delays count from its mean
# arrival, and without input drivers.
set view_corner $::env(CORNER)
set suffix      [string tolower $view_corner]
set handoff_dir $out_dir/handoff
set ::views_sdc 1
set ::clock_tree_built 1

read_views $suffix
read_db $out_dir/final.odb
read_spef $out_dir/final.spef
file mkdir $handoff_dir

# ---------------------------------------------------------------- models

# The top's constraints set their input drivers in every session, so the
# command is set aside while they are read. A driver's delay would
# otherwise be counted into every arc of the model.
unset -nocomplain ::flow_sample_pins
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/$block.func.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set library $handoff_dir/${design_top}_$suffix.lib
write_timing_model -library_name ${design_top}_$suffix -cell_name $design_top $library

# Arcs through the SRAM, whose kit view is typical only, and through a
# hardened block's model are estimates, and the file says so.
set sources {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sources [$master getName]] < 0} {
    lappend sources [$master getName]
  }
}
if {[llength $sources]} {
  set channel [open $library r]
  set text [read $channel]
  close $channel
  set channel [open $library w]
  set note "Estimate: arcs through [join [lsort $sources] { and }] rest on their timing models"
  if {$sram_master in $sources} {
    append note ", and the SRAM's is typical only"
  }
  puts $channel "/* $note. */"
  puts -nonewline $channel $text
  close $channel
}

# ---------------------------------------------------------------- abstract

if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
}
