# ----------------------------------------------------------------------
# legalize.tcl
# Patch cells legalized, new leaves matched to their references
# ----------------------------------------------------------------------

# Run as: BLOCK=lantana_eq ECO_INPUT=X.odb ECO_OUTPUT=Y.odb ECO_PLACE=place.json

source flow/lib/open.tcl
source flow/lib/tree.tcl

set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stage  [file rootname [file tail $output]]

read_views {ss tt ff}
read_db $input
set_rc
set block_db [ord::get_db_block]

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# ---------------------------------------------------------------- global placement

set patch {}
foreach name [read_lines [file rootname $input].patch_cells] {
  dict set patch $name 1
}
set held {}
foreach inst [$block_db getInsts] {
  if {[dict exists $patch [$inst getName]]} continue
  lappend held [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# The patch cells start where place.py put them and are placed again by
# the global placer, with every start cell locked, at the density and
# with the routability mode of the start's own global placement.
# place.py's spreading into bins left the patch's nets with 93,022 um
# of half-perimeter wire and setup at -1,309 ps at SS on placement
# estimates before repair (r021's placement, legalized). From the same
# start the global placer gave 27,284 um and -359 ps, and repair at
# placement closed setup on the variants at 45% and 65% density (probes
# on r021's 2_place.odb). r021's repair rounds on the routed patch had
# ended at -441.8 ps, with 10 to 22 fF on most stages of the worst path.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set start [clock seconds]
global_placement -skip_initial_place -routability_driven -density $place_density
puts "legalize: global placement of the patch in [expr {[clock seconds] - $start}] s"

# The placer may pull a cell towards a load outside the spine's west
# end; such a cell goes back to the nearest point inside the region.
lassign [exec python3 -c {
import json, sys
print(*json.load(open(sys.argv[1]))["region_um"])
} $::env(ECO_PLACE)] region_x0 region_y0 region_x1 region_y1
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region_box [lmap value [list $region_x0 $region_y0 $region_x1 $region_y1] { expr {round($value * $dbu)} }]
lassign $region_box x0 y0 x1 y1
set clamped 0
dict for {name _} $patch {
  set inst [$block_db findInst $name]
  if {$inst eq "NULL"} {
    error "patch cell $name is missing after global placement"
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
  set new_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr clamped
  }
}
puts "legalize: $clamped patch cells brought back into the region"

# ---------------------------------------------------------------- legalize

detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

proc outside_region {patch block_db x0 y0 x1 y1} {
  set outside {}
  dict for {name _} $patch {
    set box [[$block_db findInst $name] getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
      lappend outside $name
    }
  }
  return $outside
}
set outside [outside_region $patch $block_db $x0 $y0 $x1 $y1]
if {[llength $outside]} {
  error "[llength $outside] patch cells lie outside the region after legalization, first [lindex $outside 0]"
}
puts "legalize: [dict size $patch] patch cells legalized in the region with every start cell locked"

# ---------------------------------------------------------------- leaves

# Each new leaf buffer takes the drive whose sinks' mean arrival comes
# nearest its reference leaf's, averaged over the slow and fast corners.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
source flow/$block/clock.tcl

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sta_pin $iterm]
    }
  }
  return $sinks
}

set channel [open $report_dir/$stage.leaves.rpt w]
puts $channel [format "%-24s %-26s %-26s %10s %10s %10s %10s" leaf reference master ss_ps ff_ps ref_ss_ps ref_ff_ps]
set leaf_script [exec python3 -c {
import json, sys
for leaf in json.load(open(sys.argv[1]))["leaf_buffers"]:
    print(leaf["name"], leaf["reference"], leaf["reference_net"])
} $::env(ECO_PLACE)]
foreach {name reference reference_net} $leaf_script {
  set leaf [$block_db findInst $name]
  set reference_inst [$block_db findInst $reference]
  set own_sinks [leaf_sinks [[$leaf findITerm Y] getNet]]
  set reference_sinks [leaf_sinks [$block_db findNet $reference_net]]
  regexp {_ASAP7_75t_(\w+)$} [[$reference_inst getMaster] getName] -> flavour
  set best ""
  set best_error 1e12
  foreach size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
    set master ${size}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $master] eq "NULL"} continue
    replace_cell [sta::find_instance $name] $master
    sta::worst_slack_cmd max
    set error 0.0
    foreach corner {ss ff} {
      set error [expr {$error + abs([mean_arrival $own_sinks $corner] - [mean_arrival $reference_sinks $corner])}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best $master
    }
  }
  replace_cell [sta::find_instance $name] $best
  sta::worst_slack_cmd max
  puts $channel [format "%-24s %-26s %-26s %10.1f %10.1f %10.1f %10.1f" $name $reference $best \
    [mean_arrival $own_sinks ss] [mean_arrival $own_sinks ff] \
    [mean_arrival $reference_sinks ss] [mean_arrival $reference_sinks ff]]
}
close $channel

# a resized leaf may overlap its neighbours
foreach entry $held {
  [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
set outside [outside_region $patch $block_db $x0 $y0 $x1 $y1]
if {[llength $outside]} {
  error "[llength $outside] patch cells lie outside the region after the leaves were sized, first [lindex $outside 0]"
}

write_db $output
