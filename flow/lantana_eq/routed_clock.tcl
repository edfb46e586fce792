# ----------------------------------------------------------------------
# routed_clock.tcl
# Top clock groups trimmed again on routed wires
# ----------------------------------------------------------------------

# Sourced after clock.tcl, whose procedures it uses, by the global route
# stage on its routes and by the repair stage on extracted parasitics.

# Each group gets the delay stages that bring its registers' mean arrival
# at SS nearest its lanes' mean, as at the tree stage. The tree stage
# counts on placement estimates with M5 wires. Routed, the edge groups'
# long wires came out faster, and their registers reached 41 to 47 ps
# before their lanes' mean at SS (r008), while column 0's group came
# 17.6 ps late (r010). A trim therefore takes stages out as well as
# adding them.
#
# A new stage's short nets have no parasitics until they are routed and
# extracted, and timed so a stage added 2 to 5 ps; routed, each added 19
# to 27 ps, and the edge groups of a first trial came out up to 39 ps
# late (r009). The stages are counted instead from the routed delay per
# stage of the groups that have two stages or more, whose stages stand
# close together as new ones do: the smallest of those (22.3 ps at SS
# on r008's top) serves every group. They all go in or out at once.
proc routed_stage_delay {group} {
  global tree_block
  set stages [delay_stages $group]
  if {![llength $stages]} {
    return 0.0
  }
  set root  [$tree_block findInst eq_clk_${group}_root]
  set first [rise_arrival [sta_pin [[lindex $stages 0] findITerm A]] ss]
  set last  [rise_arrival [sta_pin [$root findITerm A]] ss]
  return [expr {($last - $first) / [llength $stages]}]
}

# Each group's sink count and its registers' mean arrival at SS less
# its lanes' mean, in ps.
proc clock_group_errors {} {
  global tree_block
  sta::worst_slack_cmd max
  set column_pins {}
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] ne "eq_lane"} continue
    set iterm [$inst findITerm eq_clk]
    dict lappend column_pins [format %.3f [lindex [box_centre [$iterm getBBox]] 0]] $iterm
  }
  set lane_pin {}
  set column 0
  foreach x [lsort -real [dict keys $column_pins]] {
    dict set lane_pin $column [sta_pin [lindex [dict get $column_pins $x] 0]]
    incr column
  }
  set insertion [lane_insertion SS]

  set errors {}
  foreach group [tree_groups] {
    regexp {^column(\d)} $group -> column
    set pins [lmap iterm [group_sinks $group] { sta_pin $iterm }]
    set target [expr {[rise_arrival [dict get $lane_pin $column] ss] + $insertion}]
    dict set errors $group [list [llength $pins] [expr {[mean_arrival $pins ss] - $target}]]
  }
  return $errors
}

# Returns the number of stages that went in or out. A caller whose
# parasitics come from global routes switches to placement estimates
# before the edits (before_edit), because the global-route estimate
# stops the next repair (EST-0104) once cells go in or out under it.
proc trim_routed_clock_groups {report {before_edit {}}} {
  set errors [clock_group_errors]
  set steps  {}
  foreach group [dict keys $errors] {
    if {[llength [delay_stages $group]] >= 2} {
      lappend steps [routed_stage_delay $group]
    }
  }
  if {![llength $steps]} {
    error "no clock group has two routed delay stages to count from"
  }
  set step [tcl::mathfunc::min {*}$steps]

  set changes {}
  dict for {group entry} $errors {
    lassign $entry sinks before
    dict set changes $group [expr {max(int(round(-$before / $step)), -[llength [delay_stages $group]])}]
  }
  eval $before_edit

  set channel [open $report w]
  puts $channel [format "%-16s %6s %8s %8s %8s %10s %10s" group sinks stages change step_ps before_ps expected_ps]
  set moved 0
  dict for {group entry} $errors {
    lassign $entry sinks before
    set change [dict get $changes $group]
    incr moved [expr {abs($change)}]
    for {set index 0} {$index < $change} {incr index} {
      add_delay_stage $group
    }
    for {set index 0} {$index > $change} {incr index -1} {
      remove_delay_stage $group
    }
    set expected [expr {$before + $change * $step}]
    puts $channel [format "%-16s %6d %8d %+8d %8.1f %10.1f %10.1f" $group $sinks \
      [llength [delay_stages $group]] $change $step $before $expected]
    puts [format "trim: %s, %+d stages of %.1f ps, %.1f ps from the lanes' mean at SS, %.1f expected" \
      $group $change $step $before $expected]
  }
  close $channel
  check_sram_clocks
  return $moved
}

# The errors once the new stages are routed
proc report_clock_group_errors {report} {
  set channel [open $report w]
  puts $channel [format "%-16s %6s %8s %10s" group sinks stages error_ps]
  dict for {group entry} [clock_group_errors] {
    lassign $entry sinks error
    puts $channel [format "%-16s %6d %8d %10.1f" $group $sinks [llength [delay_stages $group]] $error]
    puts [format "trim: %s now %.1f ps from the lanes' mean at SS" $group $error]
  }
  close $channel
}
