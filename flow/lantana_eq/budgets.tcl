# ----------------------------------------------------------------------
# budgets.tcl
# Top data arrival at the lane inputs
# ----------------------------------------------------------------------

# The lane is signed off with ld_*, end_*, cfg_* and eq_rst_n arriving
# between 10 and 200 ps after the mean clock arrival at its registers.
# Every stage's report holds the top's arrival at each such lane pin
# against that window, the latest at SS and the earliest at FF, so that
# a breach shows from placement on.
set ::lane_input_pins   {ld_* end_* cfg_* eq_rst_n}
set ::lane_input_window {10.0 200.0}

# Latest or earliest arrival at a pin at one corner, over the edges
# given, in ps; empty where no path reaches it.
proc data_arrival {pin corner side {edges {rise fall}}} {
  set times {}
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# The lane's mean insertion from its eq_clk pin, from its Liberty view
proc lane_mean_insertion {corner} {
  set channel [open build/eq_lane/views/eq_lane_$corner.lib r]
  set text [read $channel]
  close $channel
  set text [string range $text [string first {pin("eq_clk")} $text] end]
  set values {}
  foreach side {min max} {
    if {![regexp [string cat $side {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}] $text -> value]} {
      error "the lane's $corner Liberty gives no $side clock tree path for eq_clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc report_lane_inputs {stage} {
  global report_dir lane_input_pins lane_input_window
  lassign $lane_input_window low high
  if {![llength [get_clocks -quiet eq_clk]]} {
    puts "lane inputs: eq_clk is not a clock in this mode, whose windows are the shift ones"
    return
  }
  sta::worst_slack_cmd max
  set propagated [get_property [get_clocks eq_clk] is_propagated]
  set scenes [sta::scenes]

  set channel [open $report_dir/$stage.lane_inputs.rpt w]
  puts $channel [format "%-8s %8s %10s %-28s %10s %-28s %6s" lane pins late_ps "at SS" early_ps "at FF" over]
  set total_over 0
  set worst_late  -1e9
  set worst_early 1e9
  foreach lane [lsort [lmap cell [get_cells -filter "ref_name == eq_lane"] { get_full_name $cell }]] {
    set reference {}
    foreach corner {ss ff} {
      dict set reference $corner 0.0
      if {$propagated && $corner in $scenes} {
        set clock [data_arrival [get_pins $lane/eq_clk] $corner max rise]
        dict set reference $corner [expr {$clock + [lane_mean_insertion $corner]}]
      }
    }
    set late  {-1e9 none}
    set early {1e9 none}
    set over  0
    set count 0
    foreach pattern $lane_input_pins {
      foreach pin [get_pins -quiet $lane/$pattern] {
        incr count
        set name [get_property $pin lib_pin_name]
        if {"ss" in $scenes} {
          set arrival [data_arrival $pin ss max]
          if {$arrival ne ""} {
            set arrival [expr {$arrival - [dict get $reference ss]}]
            if {$arrival > [lindex $late 0]} { set late [list $arrival $name] }
            if {$arrival > $high} { incr over }
          }
        }
        if {"ff" in $scenes} {
          set arrival [data_arrival $pin ff min]
          if {$arrival ne ""} {
            set arrival [expr {$arrival - [dict get $reference ff]}]
            if {$arrival < [lindex $early 0]} { set early [list $arrival $name] }
            if {$arrival < $low} { incr over }
          }
        }
      }
    }
    set late_text  [expr {[lindex $late 1] eq "none" ? [format "%10s %-28s" - -] : [format "%10.1f %-28s" {*}$late]}]
    set early_text [expr {[lindex $early 1] eq "none" ? [format "%10s %-28s" - -] : [format "%10.1f %-28s" {*}$early]}]
    puts $channel [format "%-8s %8d %s %s %6d" $lane $count $late_text $early_text $over]
    incr total_over $over
    set worst_late  [expr {max($worst_late, [lindex $late 0])}]
    set worst_early [expr {min($worst_early, [lindex $early 0])}]
  }
  close $channel
  set late_text  [expr {"ss" in $scenes ? [format "latest %.1f ps at SS" $worst_late] : "SS not loaded"}]
  set early_text [expr {"ff" in $scenes ? [format "earliest %.1f ps at FF" $worst_early] : "FF not loaded"}]
  puts [format "lane inputs: %s, %s, window %.0f to %.0f ps, %d pin checks outside%s" \
    $late_text $early_text $low $high $total_over [expr {$propagated ? "" : ", ideal clocks"}]]
}
