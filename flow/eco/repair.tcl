# ----------------------------------------------------------------------
# repair.tcl
# Timing repair of the patched top, start cells untouched
# ----------------------------------------------------------------------

# Run as: BLOCK=lantana_eq ECO_MODE=func|shift ECO_INPUT=X.odb ECO_OUTPUT=Y.odb
# ECO_START_CELLS=start.list. As the start's own repair rounds, but every
# start cell keeps its master and its place: repair resizes patch cells
# and buffers nets, and no clock group is trimmed.

source flow/lib/open.tcl
source flow/lib/tree.tcl

set mode    $::env(ECO_MODE)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set stage   [file rootname [file tail $output]]
set timing_corners {ss tt ff}

if {$mode ni {func shift}} {
  error "ECO_MODE is $mode, not func or shift"
}

# ---------------------------------------------------------------- parasitics

set spef $out_dir/$stage.input.spef
set start [clock seconds]
exec env BLOCK=$block THREADS=$::env(THREADS) EXTRACT_DB=$input EXTRACT_SPEF=$spef \
  openroad -no_init -exit flow/stages/extract.tcl > $log_dir/$stage.extract.log 2>@1
puts "eco: extracted $input in [expr {[clock seconds] - $start}] s"

read_views $timing_corners
read_db $input
set_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
source flow/$block/clock.tcl
if {[file exists flow/$block/routed_clock.tcl]} {
  source flow/$block/routed_clock.tcl
}
# Nets that the repair creates or changes are timed on placement
# estimates. With no estimate in the session the resizer timed them with
# no wire at all (EST-0027), and r022's function-mode round ended at
# -9.5 ps on its own view, while the routed result read -141.2 ps at SS
# on u_registers.record_hold_high[7], behind a gate that the round had
# cloned. Every net that the extraction holds keeps its extracted
# parasitics: the SPEF is read after the estimate and replaces it, and a
# probe on r022's 4_route.odb gave the same -436.2 ps with the estimate
# made first as without it.
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc constraints/$block.$mode.sdc
if {$mode eq "shift"} {
  # As at the shift hold stage: with scan_en held at 1 the timer drops
  # the scan flops' D checks, which sign-off times.
  unset_case_analysis [get_ports scan_en]
}
# The kit's slew limit on every pin, as at global routing
set_max_transition 320 [current_design]

report_corners ${stage}_before
report_stage ${stage}_before

# ---------------------------------------------------------------- snapshot

set block_db [ord::get_db_block]

# A net's pins, by instance and pin name, and its ports
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A cell's outline, which a threshold swap keeps and a resize changes
proc cell_shape {inst} {
  set master [$inst getMaster]
  return [list {*}[$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
}

set before_nets  {}
set before_cells {}
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_masters {}
foreach inst [$block_db getInsts] {
  dict set before_cells [$inst getName] [cell_shape $inst]
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- start cells

set start_cells {}
set channel [open $::env(ECO_START_CELLS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set start_cells $name 1
}
close $channel
# Start cells are not set dont-touch, because the resizer stops
# (RSZ-3006, r021) rather than buffer a net in front of a load that it
# may not touch, on the patch's nets and on start nets near the slew
# limit alike. A start cell may change threshold voltage in place, and
# any other resize is undone below, so that no start cell moves.
set boundary {}
foreach inst [$block_db getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set boundary [$inst getName] $inst
  }
}
puts "eco: [dict size $boundary] start cells keep their places"

# ---------------------------------------------------------------- repair

global_route -start_incremental


if {$mode eq "func"} {
  if {![info exists slew_margin_pct]} {
    set slew_margin_pct 0
  }
  repair_design -slew_margin $slew_margin_pct
  repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap
  repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin_ps

# Hold buffers keep the names that the hold buffer reports know: holdN
# as the repair names them in function mode, shift_holdN in shift mode,
# numbered on from the highest such name.
if {$mode eq "shift"} {
  set highest 0
  foreach inst [$block_db getInsts] {
    if {[regexp {^shift_hold(\d+)$} [$inst getName] -> number]} {
      set highest [expr {max($highest, $number)}]
    }
  }
  set renamed 0
  foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] && [regexp {^hold\d+$} $name]} {
      $inst rename "shift_hold[incr highest]"
      incr renamed
    }
  }
  puts "eco: $renamed shift-mode hold buffers"
}

# ---------------------------------------------------------------- start masters

# A start cell keeps its outline. A threshold swap keeps it, and a drive
# change of another width is put back, so that no start cell moves.
set swapped_start 0
set restored_start 0
dict for {name inst} $boundary {
  if {[$block_db findInst $name] eq "NULL"} {
    error "start cell $name was removed by the repair"
  }
  lassign [dict get $before_cells $name] x y orient width height
  set master [$inst getMaster]
  if {[$master getName] eq [dict get $before_masters $name]} continue
  if {[$master getWidth] == $width} {
    incr swapped_start
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $before_masters $name]]
  incr restored_start
}
puts "eco: $swapped_start start cells changed threshold voltage, $restored_start resized ones put back"

# ---------------------------------------------------------------- legalize

# Start cells, and cells that were placed and kept their outline, stay put.
set held {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $start_cells $name] || ([dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_shape $inst])} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block_db getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# ---------------------------------------------------------------- nets to route again

set moved {}
set swapped 0
set added 0
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    dict set moved $name 1
  } elseif {[dict get $before_cells $name] ne [cell_shape $inst]} {
    dict set moved $name 1
  }
}
# A cell on a net that is routed again gets its pins' access points
# anew, and a pin whose own net keeps its wires may then find none: the
# router stops on it (DRT-1231, on a scan enable pin of a flop whose
# clock net was routed again, in the first trial). So every net of such
# a standard cell is routed again too, but for clock nets and nets of
# more than 40 pins, which are left to the router's rounds below.
proc reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set dirty {}
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    dict set dirty $name $net
  }
}
source flow/eco/route_lib.tcl
if {[dict size $dirty]} {
  dict for {name net} [known_stop_nets] {
    dict set dirty $name $net
  }
}
set first [dict size $dirty]
dict for {name net} $dirty {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
      if {[$other_net getITermCount] > 40 || [dict exists $dirty [$other_net getName]]} continue
      dict set dirty [$other_net getName] $other_net
    }
  }
}
dict for {name net} $dirty {
  reroute_net $net
}
puts "eco: $added cells added, [expr {[dict size $moved] - $added}] resized or moved, $first nets touched, [dict size $dirty] routed again with their cells' other nets"

global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
check_placement -verbose
check_supplies 1

# ---------------------------------------------------------------- route

report_hold_buffers $stage

set routed $out_dir/$stage.route.odb
write_db $routed
# A round that changed nothing routes nothing: the router's first passes
# sweep the whole block however small the change (17 to 19 minutes each
# at the top in r010).
if {[dict size $dirty]} {
  set violations [route_eco $routed $report_dir/$stage.drc.rpt]
  if {$violations} {
    puts "eco: WARNING $violations routing violations left, listed in $report_dir/$stage.drc.rpt"
  }
} else {
  puts "eco: no cell and no net changed, so nothing is routed again"
}
file rename -force $routed $output
file delete $spef $routed.pins $routed.violations
