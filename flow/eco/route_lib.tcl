# ----------------------------------------------------------------------
# route_lib.tcl
# Detailed routing attempts of an ECO round
# ----------------------------------------------------------------------

# The database goes to flow/stages/eco_route.tcl, one attempt a session,
# which writes it back. An attempt that stops on pins without an access
# point (DRT-1231) takes the wires of the signal nets around them away,
# and the next attempt routes them. An attempt that leaves violations is
# followed by one more, which starts from its wires; what is left after
# that is logged and judged by the sign-off run's routing and DRC checks.
# Pins that stopped an attempt stop the later rounds' attempts too (in
# r020, gen_port[4].u_statistics.middle[35]/SE stopped the patch's first
# attempt, as in both r019 trials), and each stop costs a whole attempt.
# Every round therefore routes the signal nets of the cells within 1.5 um
# of such a pin's cell again from its first attempt, as the retry would.
proc known_stop_nets {} {
  global out_dir
  set nets {}
  set list $out_dir/eco_access_pins.list
  if {![file exists $list]} {
    return $nets
  }
  set block_db [ord::get_db_block]
  set reach [expr {round(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set channel [open $list]
  set pins [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
  set boxes {}
  foreach pin $pins {
    set inst [$block_db findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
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
  puts "eco: [llength $pins] pins that stopped earlier attempts, [dict size $nets] nets around them routed again"
  return $nets
}

proc route_eco {database drc_report} {
  global block log_dir stage out_dir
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
      set known [open $out_dir/eco_access_pins.list a]
      puts $known [join $pins \n]
      close $known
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

