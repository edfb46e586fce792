# ----------------------------------------------------------------------
# tree.tcl
# Clock tree and hold buffer reports after the tree
# ----------------------------------------------------------------------

# ---------------------------------------------------------------- clocks

# Arrival of a rising clock at a pin, midway between early and late, in ps.
proc rise_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner " [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Insertion delay and skew of every clock at every corner, counted as
# sign-off counts them: register clock pins, clock gates left out, the
# constraints' driving cell at the port included. The entry column is
# the arrival at the first tree buffers, which is mostly that driving
# cell, and the last column is the insertion from there on.
proc report_clock_tree {stage} {
  global report_dir
  set channel [open $report_dir/$stage.clock.rpt w]
  puts $channel [format "%-8s %-6s %6s %8s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps entry_ps inside_ps]
  dict for {clock pins} [::clock_arrival::latencies] {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr {$seconds * 1e12}]
      }
    }
    set entries {}
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
      lappend entries [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    dict for {corner times} $by_corner {
      set times [lsort -real $times]
      set low   [lindex $times 0]
      set high  [lindex $times end]
      set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set entry [tcl::mathfunc::max {*}[lmap pin $entries { rise_arrival $pin $corner }]]
      puts $channel [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] $entry [expr {$high - $entry}]]
    }
  }
  close $channel
}

# ---------------------------------------------------------------- hold buffers

# Hold buffers by source: a chain that ends on a scan input, or was added
# in shift mode, is scan shift; one that starts at an input port or ends
# at an output port is a port path; the rest are functional. Shares are
# of the standard-cell area without taps.
proc report_hold_buffers {stage} {
  global report_dir
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold|shift_hold)\d+$} [$inst getName]]} {
      dict set buffers $inst $area
    }
  }

  set sums {scan_shift 0.0 port_paths 0.0 functional 0.0}
  set counts {scan_shift 0 port_paths 0 functional 0}
  dict for {inst area} $buffers {
    set source [hold_source $inst $buffers]
    dict set sums $source [expr {[dict get $sums $source] + $area}]
    dict incr counts $source
  }

  set channel [open $report_dir/$stage.hold_buffers.rpt w]
  puts $channel [format "%-12s %8s %10s %8s" source buffers area_um2 share]
  set total 0.0
  foreach source {scan_shift port_paths functional} {
    set area [dict get $sums $source]
    set total [expr {$total + $area}]
    puts $channel [format "%-12s %8d %10.2f %7.2f%%" $source [dict get $counts $source] $area [expr {100 * $area / $cell_area}]]
  }
  puts $channel [format "%-12s %8d %10.2f %7.2f%%" all [dict size $buffers] $total [expr {100 * $total / $cell_area}]]
  puts $channel [format "%-12s %8s %10.2f" cell_area "" $cell_area]
  close $channel
}

proc hold_source {inst buffers} {
  if {[string match shift_hold* [$inst getName]]} {
    return scan_shift
  }
  set source functional

  # back through the chain to its driver
  set start $inst
  while 1 {
    set net [[$start findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      set source port_paths
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $buffers [$driver getInst]]} break
    set start [$driver getInst]
  }

  # forward to every end that the chain feeds
  set ends [list [[$inst findITerm Y] getNet]]
  while {[llength $ends]} {
    set net [lindex $ends 0]
    set ends [lrange $ends 1 end]
    if {[llength [$net getBTerms]]} {
      set source port_paths
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $buffers $load]} {
        lappend ends [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return scan_shift
      }
    }
  }
  return $source
}

# ---------------------------------------------------------------- corners

# Setup and hold slack of every corner loaded in the session, in ps.
proc report_corners {stage} {
  global report_dir
  set channel [open $report_dir/$stage.corners.rpt w]
  puts $channel [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach name [sta::scenes] {
    puts $channel [format "%-6s %10.1f %10.1f %10.1f %10.1f" $name \
      [sta::worst_slack -scene $name -max] [sta::total_negative_slack -scene $name -max] \
      [sta::worst_slack -scene $name -min] [sta::total_negative_slack -scene $name -min]]
  }
  close $channel
}

# Hold slack of the port paths at every corner, in ps. The top's flat
# read of these paths must keep at least 5 ps.
proc report_port_hold {stage} {
  global report_dir
  set channel [open $report_dir/$stage.port_hold.rpt w]
  puts $channel [format "%-6s %12s %12s" corner inputs_ps outputs_ps]
  foreach name [sta::scenes] {
    set worst {}
    foreach side {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
      set slack 1.0
      foreach end [find_timing_paths -path_delay min -$side $ports -scenes $name -group_path_count 1 -sort_by_slack] {
        set slack [expr {min($slack, [$end slack])}]
      }
      lappend worst [expr {$slack * 1e12}]
    }
    puts $channel [format "%-6s %12.1f %12.1f" $name {*}$worst]
  }
  close $channel
}
