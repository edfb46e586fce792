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

