# ----------------------------------------------------------------------
# eco_slew.tcl
# Slew repair of the routed top on extracted parasitics
# ----------------------------------------------------------------------

# Run as: BLOCK=NAME ECO_INPUT=X.odb ECO_OUTPUT=Y.odb
# The last round, after both repair rounds of eco.tcl, with the same
# legalization and routing of what changed. repair_design leaves a long
# net whose driver is strong enough alone, however slow its far loads
# read once extracted (net7391 of r024: 67 ps at a BUFx6f, 325.8 ps at
# its loads 118 um away), so such loads are split off behind a buffer
# half way along the wire.

source flow/lib/open.tcl
source flow/lib/tree.tcl

set input   $out_dir/$::env(ECO_INPUT)
set output  $out_dir/$::env(ECO_OUTPUT)
set stage   [file rootname $::env(ECO_OUTPUT)]
set timing_corners {ss tt ff}

# ---------------------------------------------------------------- parasitics

set spef $out_dir/$stage.input.spef
set start [clock seconds]
exec env BLOCK=$block THREADS=$::env(THREADS) EXTRACT_DB=$input EXTRACT_SPEF=$spef \
  openroad -no_init -exit flow/stages/extract.tcl > $log_dir/$stage.extract.log 2>@1
puts "eco_slew: extracted $input in [expr {[clock seconds] - $start}] s"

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
read_sdc constraints/$block.func.sdc
set limit_ps 320
set_max_transition $limit_ps [current_design]
set target_ps [expr {$limit_ps * (1.0 - $slew_margin_pct / 100.0)}]

report_corners ${stage}_before
report_stage ${stage}_before

# ---------------------------------------------------------------- snapshot

set block_db [ord::get_db_block]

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

# ---------------------------------------------------------------- slow loads

# Input pins of standard cells on signal nets whose slew reads over the
# target, by net: {net {driver_iterm {load_iterm slew_ps} ...}}
proc slow_loads {target_ps} {
  global block_db
  set found {}
  foreach net [$block_db getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $target_ps} {
        lappend loads [list $iterm $slew]
      }
    }
    if {$driver ne "" && [llength $loads]} {
      dict set found [$net getName] [list $driver $loads]
    }
  }
  return $found
}

proc report_slow_loads {label found} {
  dict for {name entry} $found {
    lassign $entry driver loads
    foreach load $loads {
      lassign $load iterm slew
      puts [format "eco_slew: %-7s %-28s %-34s %6.1f ps" $label $name \
              "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slew]
    }
  }
}

# ---------------------------------------------------------------- repair

global_route -start_incremental

set found [slow_loads $target_ps]
report_slow_loads before $found
repair_design -slew_margin $slew_margin_pct

# A buffer half way from the driver to the slow loads' centre takes
# those loads; the driver keeps the rest.
set buffer_cell BUFx4f_ASAP7_75t_R
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set found [slow_loads $target_ps]
  if {![dict size $found]} break
  report_slow_loads "pass $pass" $found
  dict for {name entry} $found {
    lassign $entry driver loads
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $loads {
      set iterm [lindex $load 0]
      lassign [$iterm getAvgXY] ok load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set count [llength $loads]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set unit [$block_db getDbUnitsPerMicron]
    set buffer_x [expr {($driver_x + $x / $count) / 2.0 / $unit}]
    set buffer_y [expr {($driver_y + $y / $count) / 2.0 / $unit}]
    incr split
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $buffer_x $buffer_y] \
      -buffer_name slew_split$split -net_name slew_split_net$split
  }
}
set found [slow_loads $target_ps]
report_slow_loads after $found
puts "eco_slew: $split nets split, [dict size $found] nets still over $target_ps ps on estimates"

repair_timing -hold -hold_margin $hold_margin_ps

# ---------------------------------------------------------------- legalize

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

# As in eco.tcl: every net of a moved or new cell is routed again, so
# that no pin loses its access points under wires that stay.
set moved {}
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_slew: $added cells added, [expr {[dict size $moved] - $added}] resized or moved, $first nets touched, [dict size $dirty] routed again with their cells' other nets"

global_route -end_incremental -congestion_report_file $report_dir/$stage.congestion.rpt
check_placement -verbose
check_supplies 1
report_hold_buffers $stage

# ---------------------------------------------------------------- route

# One attempt a session in flow/stages/eco_route.tcl, as in eco.tcl. A
# stop on pins without access takes their neighbours' wires and tries
# again; one more attempt follows one that leaves violations.
set routed $out_dir/$stage.route.odb
write_db $routed
set attempt 0
set stops 0
set again 0
set violations 0
while {[dict size $dirty]} {
  incr attempt
  file delete $routed.pins $routed.violations
  set start [clock seconds]
  set log $log_dir/$stage.route$attempt.log
  set failed [catch {
    exec env BLOCK=$block THREADS=$::env(THREADS) ECO_ROUTE_DB=$routed ECO_ROUTE_DRC=$report_dir/$stage.drc.rpt \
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
  if {$status == 3 && [file exists $routed.pins]} {
    incr stops
    set channel [open $routed.pins]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    puts "eco_slew: attempt $attempt stopped in $seconds s on [llength $pins] pins without access ([join $pins {, }])"
    if {$stops >= 5} {
      error "detailed routing stopped five times on pins without access"
    }
    continue
  }
  if {$status != 0 || ![file exists $routed.violations]} {
    error "routing attempt $attempt failed (exit $status); see $log"
  }
  set channel [open $routed.violations]
  set violations [string trim [read $channel]]
  close $channel
  puts "eco_slew: attempt $attempt routed in $seconds s with $violations violations left"
  if {$violations == 0 || $again} {
    break
  }
  set again 1
}
if {$violations} {
  puts "eco_slew: WARNING $violations routing violations left, listed in $report_dir/$stage.drc.rpt"
}
file rename -force $routed $output
file delete $spef $routed.pins $routed.violations
