# ----------------------------------------------------------------------
# clock_slew.tcl
# Clock pin slew at TT on a placed or routed database
# ----------------------------------------------------------------------

# Run as: DB=X.odb [SPEF=X.spef] BLOCK=lantana_eq THREADS=2
#         openroad -no_init -exit scripts/clock_slew.tcl
#
# A diagnosis report, not a check: it prints the slew at every register,
# lane and SRAM clock pin at TT, worst first, and how many stand over
# 60 ps, the specification's clock slew limit. Without SPEF, wires are
# estimated from placement, clock wires on M5 as in the tree stage; that
# estimate read 206 ps where r014's sign-off read 106.5, so it ranks
# trees and does not stand in for sign-off. Only TT is loaded, since
# with several corners a pin's slew property is the worst of them all.

source flow/lib/open.tcl
read_views tt
read_db $::env(DB)
set_rc
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
set_propagated_clock [all_clocks]

set rows {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet u_lane*/eq_clk] [get_pins -quiet */*/u_sram/clk]] {
  set slew [get_property $pin slew_max]
  if {![regexp {^([0-9.eE+-]+)[a-z]*$} $slew -> value]} {
    error "clock_slew: no slew for [get_full_name $pin] ($slew)"
  }
  lappend rows [list [get_full_name $pin] $value]
}
if {![llength $rows]} {
  error "clock_slew: no clock pins found"
}
set rows [lsort -unique -index 0 $rows]
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 1] > 60.0} {
    incr over
  }
}
puts [format "clock_slew: %d clock pins, %d over 60 ps at TT, worst %.1f ps at %s" \
  [llength $rows] $over [lindex $rows 0 1] [lindex $rows 0 0]]
foreach row [lrange $rows 0 19] {
  puts [format "clock_slew:   %7.1f  %s" [lindex $row 1] [lindex $row 0]]
}
