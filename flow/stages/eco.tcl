# ----------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database, on extracted parasitics
# ----------------------------------------------------------------------

# Run as: BLOCK=NAME ECO_MODE=func|shift ECO_INPUT=X.odb ECO_OUTPUT=Y.odb
# One mode per session, since a session holds one set of constraints.
# In function mode a block may first trim its clock groups to the
# routed arrivals; then setup is repaired by threshold swaps, which keep
# every wire, slews by repair_design, and hold by buffers. Shift mode
# repairs hold alone, with scan_en left free as at the shift hold stage.
# Cells that were placed stay where they are: only new and resized
# cells are legalized, and only nets whose pins changed or moved are
# routed again.

source flow/lib/open.tcl
source flow/lib/tree.tcl

set mode    $::env(ECO_MODE)
set input   $out_dir/$::env(ECO_INPUT)
set output  $out_dir/$::env(ECO_OUTPUT)
set stage   [file rootname $::env(ECO_OUTPUT)]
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
foreach inst [$block_db getInsts] {
  dict set before_cells [$inst getName] [cell_shape $inst]
}

# ---------------------------------------------------------------- repair

global_route -start_incremental

if {$mode eq "func"} {
  if {[info procs trim_routed_clock_groups] ne ""} {
    trim_routed_clock_groups $report_dir/$stage.trim.rpt
  }
  # Slews first, whose buffers change path delays; then setup by
  # threshold swaps, which change no wire, and the full repair on
  # whatever is left.
  repair_design

  # Scan flops are on the dont-use list, so the repair never swaps
  # them. A flop that launches a failing path goes to its SLVT twin
  # here, which keeps its outline and every wire.
  set flop_swaps {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin_ps \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell eq "" || [lsearch -exact $flop_swaps [get_full_name $cell]] >= 0} continue
    if {[regexp {^(SDF\w+_ASAP7_75t)_(R|L)$} [get_property $cell ref_name] -> family]} {
      replace_cell $cell ${family}_SL
      lappend flop_swaps [get_full_name $cell]
    }
  }
  puts "eco: [llength $flop_swaps] launching flops swapped to SLVT: [join $flop_swaps {, }]"

  repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap
  repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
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

# ---------------------------------------------------------------- legalize

# Cells that were placed and kept their outline stay put.
set held {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_shape $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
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

# A pin that still has no access point stops the router (DRT-1231). In
# the trials its own net's wires going did not help: the same pin
# stopped the next round too. The wires of every signal net of the
# cells within 1.5 um of its cell go then, whose shapes may stand on
# the pin's access points, and the router runs again. Clock nets keep
# their wires: with them routed again too, the registers of those leaf
# nets missed hold by up to 13.7 ps at FF (r009).
proc route_eco {drc_report} {
  set block_db [ord::get_db_block]
  set reach [expr {round(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  for {set round 1} {$round <= 5} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "detailed routing stopped: $message"
    }
    set boxes {}
    set names {}
    foreach {line pin} $pins {
      if {$pin in $names} continue
      lappend names $pin
      set inst [$block_db findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed routing stopped on pin $pin, whose cell is not in the database"
      }
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set nets {}
    foreach inst [$block_db getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      reroute_net $net
    }
    puts "eco: round $round, [llength $boxes] pins without access ([join $names {, }]), [dict size $nets] nets around them routed again"
  }
  error "detailed routing stopped in five rounds on pins without access"
}
# A round that changed nothing routes nothing: the router's first passes
# sweep the whole block however small the change (17 to 19 minutes each
# at the top in r010).
if {[dict size $dirty]} {
  route_eco $report_dir/$stage.drc.rpt
} else {
  puts "eco: no cell and no net changed, so nothing is routed again"
}

set unrouted 0
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wire after the ECO's detailed routing"
}

report_hold_buffers $stage
write_db $output
file delete $spef
