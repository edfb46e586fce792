# ----------------------------------------------------------------------
# clocks.tcl
# Register clock arrivals of a routed top
# ----------------------------------------------------------------------

# Run as: BLOCK=lantana_eq CLOCKS_DB=X.odb CLOCKS_SPEF=X.spef CLOCKS_REPORT=R.rpt
# The mean mac_clk arrival sets the grant port budgets, so the ECO
# reports it on the start and on the final top.

source flow/lib/open.tcl
source flow/lib/tree.tcl

set timing_corners {ss tt ff}
read_views $timing_corners
read_db $::env(CLOCKS_DB)
set_rc
foreach corner $timing_corners {
  read_spef -corner $corner $::env(CLOCKS_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
source flow/$block/clock.tcl
sta::worst_slack_cmd max

set tree_db [ord::get_db_block]
set channel [open $::env(CLOCKS_REPORT) w]
puts $channel [format "%-8s %-6s %7s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps]
foreach clock {mac_clk hclk eq_clk} {
  set registers {}
  foreach iterm [clock_sinks [[$tree_db findBTerm $clock] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lappend registers [sta_pin $iterm]
  }
  foreach corner $timing_corners {
    set times [lsort -real [lmap pin $registers { rise_arrival $pin $corner }]]
    puts $channel [format "%-8s %-6s %7d %9.1f %9.1f %9.1f" $clock $corner [llength $times] \
      [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
  }
}
close $channel
puts [exec cat $::env(CLOCKS_REPORT)]
