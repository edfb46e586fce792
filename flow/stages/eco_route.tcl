# ----------------------------------------------------------------------
# eco_route.tcl
# One detailed routing attempt of a repair round, in a session of its own
# ----------------------------------------------------------------------

# Run by eco.tcl as: BLOCK=NAME THREADS=N ECO_ROUTE_DB=X.odb
# ECO_ROUTE_DRC=R.rpt openroad -no_init -exit flow/stages/eco_route.tcl
#
# Reads X.odb, routes it in detail, and writes X.odb back. Exit status:
#   0  routed; the count of violations that the router left is written
#      to X.odb.violations, and each is listed in R.rpt
#   3  the router stopped on pins without an access point (DRT-1231);
#      the wires of the signal nets around them are gone, the database
#      is written for the next attempt, and the pins are in
#      X.odb.pins
#   other  failed
#
# Each attempt is a session of its own. In r015, after two such stops in
# one session, the third attempt in that session fell to 322 violations
# by its fifth iteration and stayed there up to its 64th; many were on
# clock nets that no round had routed again. The shift-mode round, a
# new session on that database, brought them to 27.

source flow/lib/open.tcl

set db  $::env(ECO_ROUTE_DB)
set drc $::env(ECO_ROUTE_DRC)

read_views ss
read_db $db
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

set block_db [ord::get_db_block]

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $drc -drc_report_iter_step 10 -verbose 1
} message]
set log [utl::teeStringEnd]

if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error "detailed routing stopped: $message"
  }
  # The wires of every signal net of the cells within 1.5 um of each
  # such pin's cell go, the pin's own net among them: their shapes may
  # stand on the pin's access points. Clock nets keep their wires: with
  # them routed again too, the registers of those leaf nets missed hold
  # by up to 13.7 ps at FF (r009).
  set reach [expr {round(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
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
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_route: [llength $boxes] pins without access ([join $names {, }]), [dict size $nets] nets around them to be routed again"
  write_db $db
  set channel [open $db.pins w]
  puts $channel [join $names \n]
  close $channel
  exit 3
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

# The router logs the count of violations after each of its passes
# (DRT-0199); the last one is what it left. A log without that line is
# a failure, not a zero.
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
if {![llength $counts]} {
  error "the router logged no count of violations"
}
set violations [lindex $counts end]
puts "eco_route: $violations violations left by the router"

write_db $db
set channel [open $db.violations w]
puts $channel $violations
close $channel
exit 0
