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
  if {![info exists slew_margin_pct]} {
    set slew_margin_pct 0
  }
  repair_design -slew_margin $slew_margin_pct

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

report_hold_buffers $stage

# The database goes to flow/stages/eco_route.tcl, one attempt a session,
# which writes it back. An attempt that stops on pins without an access
# point (DRT-1231) takes the wires of the signal nets around them away,
# and the next attempt routes them. An attempt that leaves violations is
# followed by one more, which starts from its wires; what is left after
# that is logged and judged by the sign-off run's routing and DRC checks.
proc route_eco {database drc_report} {
  global block log_dir stage
  set attempt 0
  set stops 0
  set again 0
  while 1 {
    incr attempt
    file delete $database.pins $database.violations
    set start [clock seconds]
    set log $log_dir/$stage.route$attempt.log
    set failed [catch {
      exec env BLOCK=$block THREADS=$::env(THREADS) ECO_ROUTE_DB=$database ECO_ROUTE_DRC=$drc_report \
        openroad -no_init -exit flow/stages/eco_route.tcl > $log 2>@1
    } message options]
    set seconds [expr {[clock seconds] - $start}]
    set status 0
    if {$failed} {
      lassign [dict get $options -errorcode] kind pid status
      if {$kind ne "CHILDSTATUS"} {
        error "routing attempt $attempt did not run: $message"
      }
    }
    if {$status == 3 && [file exists $database.pins]} {
      incr stops
      set channel [open $database.pins]
      set pins [split [string trim [read $channel]] \n]
      close $channel
      puts "eco: attempt $attempt stopped in $seconds s on [llength $pins] pins without access ([join $pins {, }])"
      if {$stops >= 5} {
        error "detailed routing stopped five times on pins without access"
      }
      continue
    }
    if {$status != 0 || ![file exists $database.violations]} {
      error "routing attempt $attempt failed (exit $status); see $log"
    }
    set channel [open $database.violations]
    set violations [string trim [read $channel]]
    close $channel
    puts "eco: attempt $attempt routed in $seconds s with $violations violations left"
    if {$violations == 0 || $again} {
      return $violations
    }
    set again 1
  }
}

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
