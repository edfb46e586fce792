# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement, with lockup latches
# ----------------------------------------------------------------------

source flow/lib/open.tcl

open_stage $out_dir/5_gpl.odb

# A lane chain ends on a lockup latch of its own; a level may end its
# chains on a register instead.
if {![info exists scan_end_lockup]} {
  set scan_end_lockup 1
}

set block_db      [ord::get_db_block]
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster $lockup_cell]

# ---------------------------------------------------------------- clocks

# Clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Centre of an instance or a pin, in um.
proc location {object} {
  global dbu
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------- order

# Serpentine order through horizontal bands, starting in the band and at
# the end nearest to the point where the chain arrives.
proc serpentine {cells start band} {
  if {![llength $cells]} {
    return {}
  }
  set ys {}
  set xs {}
  foreach cell $cells {
    lappend xs [lindex $cell 1]
    lappend ys [lindex $cell 2]
  }
  set y_low  [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  lassign $start start_x start_y

  set bands {}
  foreach cell $cells {
    dict lappend bands [expr {int(([lindex $cell 2] - $y_low) / $band)}] $cell
  }
  set keys [lsort -integer [dict keys $bands]]
  if {abs($start_y - $y_high) < abs($start_y - $y_low)} {
    set keys [lreverse $keys]
  }
  set rising [expr {abs($start_x - $x_low) <= abs($start_x - $x_high)}]

  set order {}
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$rising} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rising [expr {!$rising}]
  }
  return $order
}

# ---------------------------------------------------------------- wiring

proc output_net {inst pin} {
  global block_db
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db "scan_[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Frees a net for a new driver: the old drivers are cut off, and a cell
# left driving nothing is removed.
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

proc port_net {name} {
  global block_db
  set bterm [$block_db findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db $name]
    $bterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- cells

set flops {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne $scan_cell} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $scan_clock_order} {
    error "[plain_name $inst] is clocked from '$clock', which has no place in the chain order"
  }
  lassign [location $inst] x y
  lappend flops [list $inst $x $y $clock]
}

# Top chain k * lane_scan_chains + j continues into chain j of the lane
# of port k, the first number in the lane's instance name.
set lane_chains {}
if {$lane_scan_chains > 0} {
  set lanes {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      regexp {(\d+)} [plain_name $inst] -> port
      dict set lanes $port [$inst getName]
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$chain / $lane_scan_chains}]
    lappend lane_chains [list [dict get $lanes $port] [expr {$chain % $lane_scan_chains}]]
  }
}

# Each chain starts at its scan_in port and ends at its scan_out port.
# At the top, the port first feeds a lane chain, and the top's own cells
# follow from the lane's scan output, so that a top register, not the
# lane's falling-edge lockup across the die, drives the scan_out port. A
# chain's anchor is the pin where its own cells begin.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set source [port_net "scan_in\[$chain\]"]
  if {[llength $lane_chains]} {
    lassign [lindex $lane_chains $chain] lane_name lane_chain
    set lane [$block_db findInst $lane_name]
    set back [$lane findITerm "scan_out\[$lane_chain\]"]
    set anchor [location $back]
  } else {
    set lane ""
    set anchor [location [$block_db findBTerm "scan_in\[$chain\]"]]
  }
  lappend chains [list $chain $anchor $source $lane]
}

# Chains take equal slices of the flops from west to east, in the order
# of their anchors. The flops of each clock in scan_own_chains go whole to
# one chain of their own, westmost first, so that no chain hands over
# between two of those clocks.
set by_anchor [lsort -real -index {1 0} $chains]
set flops     [lsort -real -index 1 $flops]
set apart     {}
set sliced    {}
if {![info exists scan_own_chains]} {
  set scan_own_chains {}
}
foreach flop $flops {
  set index [lsearch -exact $scan_own_chains [lindex $flop 3]]
  if {$index < 0} {
    lappend sliced $flop
  } else {
    dict lappend apart $index $flop
  }
}
set flops $sliced
set share [expr {double([llength $flops]) / $scan_chains}]

# ---------------------------------------------------------------- stitch

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-10s %8s %8s" chain clock segment flops lockups]

set slice 0
foreach entry $by_anchor {
  lassign $entry chain anchor source lane
  set first [expr {round($slice * $share)}]
  set last  [expr {round(($slice + 1) * $share) - 1}]
  incr slice
  set mine [lrange $flops $first $last]
  if {[dict exists $apart [expr {$slice - 1}]]} {
    lappend mine {*}[dict get $apart [expr {$slice - 1}]]
  }

  set previous $source
  set point    [location [$block_db findBTerm "scan_in\[$chain\]"]]
  set ended_on_flop 0
  if {$lane ne ""} {
    # The lane's chain comes first, from the port to its scan output.
    lassign [lindex $lane_chains $chain] lane_name lane_chain
    set feed [$lane findITerm "scan_in\[$lane_chain\]"]
    $feed disconnect
    $feed connect $source
    set back [$lane findITerm "scan_out\[$lane_chain\]"]
    $back disconnect
    set previous [odb::dbNet_create $block_db "scan_lane_${chain}"]
    $back connect $previous
    set point [location $back]
    puts $report [format "%-6d %-8s %-10s %8s %8s" $chain - "$lane_name $lane_chain" - -]
  }

  # Groups in chain order; a lockup follows each group that hands over
  # to another clock, and the last one too where the level asks for it.
  set groups {}
  foreach clock $scan_clock_order {
    set group {}
    foreach flop $mine {
      if {[lindex $flop 3] eq $clock} {
        lappend group $flop
      }
    }
    if {[llength $group]} {
      lappend groups $clock $group
    }
  }
  set remaining [expr {[llength $groups] / 2}]

  foreach {clock group} $groups {
    incr remaining -1
    set ordered [serpentine $group $point $scan_band_um]

    # The top's first register after a lane takes the lane's last
    # lockup half a cycle after it opens, so it is the one nearest the
    # lane's scan output; the serpentine goes on from its own start (r007:
    # a phase register at the north edge came first and missed by 97 ps).
    if {$lane ne "" && [llength $groups] / 2 - $remaining == 1} {
      set nearest 0
      set best 1e12
      for {set index 0} {$index < [llength $ordered]} {incr index} {
        lassign [lindex $ordered $index] inst x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set first [lindex $ordered $nearest]
      set ordered [linsert [lreplace $ordered $nearest $nearest] 0 $first]
    }

    # A chain that ends on a register ends on the one nearest its
    # scan_out port, so that the port's wire stays in the spine and no
    # register at a far edge sends it across a lane, where only M7 runs
    # (a repair buffer chain from a phase register at the north edge
    # crossed lane 1 on 175 gcells with no capacity).
    if {$remaining == 0 && !$scan_end_lockup} {
      lassign [location [$block_db findBTerm "scan_out\[$chain\]"]] port_x port_y
      set nearest 0
      set best 1e12
      for {set index 0} {$index < [llength $ordered]} {incr index} {
        lassign [lindex $ordered $index] inst x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set last [lindex $ordered $nearest]
      set ordered [lreplace $ordered $nearest $nearest]
      lappend ordered $last
    }

    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # A latch open while the launching clock is low holds the last bit
    # for half a cycle, so the next clock's tree may arrive late.
    set tail [lindex $ordered end 0]
    if {$remaining == 0 && !$scan_end_lockup} {
      puts $report [format "%-6d %-8s %-10s %8d %8d" $chain $clock $design_top [llength $ordered] 0]
      set ended_on_flop 1
      break
    }
    set lockup [odb::dbInst_create $block_db $lockup_master "scan_lockup_${chain}_$clock"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
    set origin [$tail getOrigin]
    $lockup setOrigin [lindex $origin 0] [lindex $origin 1]
    $lockup setPlacementStatus PLACED
    set previous [output_net $lockup Q]

    puts $report [format "%-6d %-8s %-10s %8d %8d" $chain $clock $design_top [llength $ordered] 1]
    set point [location $tail]
  }

  # The port takes over the net of a lockup or of the lane, or joins the
  # net of a last flop, whose output also serves the logic.
  set out_net [port_net "scan_out\[$chain\]"]
  clear_drivers $out_net
  if {$ended_on_flop} {
    set bterm [$block_db findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    odb::dbNet_destroy $out_net
    $bterm connect $previous
  } else {
    set driver [$previous getFirstOutput]
    $driver disconnect
    $driver connect $out_net
    odb::dbNet_destroy $previous
  }
}
close $report

check_supplies
estimate_parasitics -placement
report_stage 6_stitch
write_db $out_dir/6_stitch.odb
