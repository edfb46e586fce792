# ----------------------------------------------------------------------
# port_buffers.tcl
# Sample and adc reset buffers in the edge bands
# ----------------------------------------------------------------------

# The floorplan sources this file to insert the buffers. Later stages
# source it again, and it then checks them and reports their delays.
# Each sets port_stage, which names the report.

set block_db    [ord::get_db_block]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set band_buffer BUFx3_ASAP7_75t_SL
set allowance_ps 20.0

# lane pins of the sample and adc reset ports
set band_pins {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] ne "eq_lane"} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^(smp_|adc_rst_n$)} [[$iterm getMTerm] getName]]} {
      lappend band_pins $iterm
    }
  }
}

proc buffer_name {port} {
  return "port_buffer_[string map {\[ _ \] {}} $port]"
}

# ---------------------------------------------------------------- band rows

# tapcell cuts rows within its default 2 um halo of every macro, which
# takes all rows of the edge band under the lanes. The band rows are
# made again, except the one that abuts the lane, whose rail would lie
# on the lane's M1 obstruction. Taps then go in anew, with no halo, so
# that the new rows get theirs.
set lane_boxes {}
foreach iterm $band_pins {
  dict set lane_boxes [[$iterm getInst] getName] [[$iterm getInst] getBBox]
}

set inserted 0
foreach inst [$block_db getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    incr inserted
  }
}

if {!$inserted} {
  set core       [$block_db getCoreArea]
  set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
  set south_top  [$core yMax]
  set north_low  [$core yMin]
  dict for {name box} $lane_boxes {
    set south_top [expr {min($south_top, [$box yMin])}]
    set north_low [expr {max($north_low, [$box yMax])}]
  }
  set band_ys {}
  for {set y [$core yMin]} {$y + 2 * $row_height <= $south_top} {incr y $row_height} {
    lappend band_ys $y
  }
  for {set y [expr {$north_low + $row_height}]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    lappend band_ys $y
  }

  set made 0
  foreach y $band_ys {
    set spans {}
    foreach row [$block_db getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y} {
        lappend spans [list [$box xMin] [$box xMax] $row]
      }
    }
    if {![llength $spans]} {
      error "no channel row at y [expr {double($y) / $dbu}] um to take the band's site and orientation from"
    }
    set spans [lsort -integer -index 0 $spans]
    set row    [lindex $spans 0 2]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x      [$core xMin]
    foreach span $spans {
      lassign $span low high
      set sites [expr {($low - $x) / [$site getWidth]}]
      if {$sites > 0} {
        odb::dbRow_create $block_db "band_row_[incr made]" $site $x $y $orient HORIZONTAL $sites [$site getWidth]
      }
      set x [expr {max($x, $high)}]
    }
  }
  puts "port buffers: $made band rows under the lanes"

  tapcell_ripup
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

  # ------------------------------------------------------------ insert

  # Each buffer stands in the band row nearest its lane pin whose sites
  # under the pin are free, at most four sites to either side.
  set taken {}
  foreach row [$block_db getRows] {
    set y [[$row getBBox] yMin]
    if {$y in $band_ys} {
      dict set taken $y {}
    }
  }
  foreach inst [$block_db getInsts] {
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set master [[ord::get_db] findMaster $band_buffer]
  set width  [$master getWidth]
  set site_width [[[lindex [$block_db getRows] 0] getSite] getWidth]
  foreach iterm $band_pins {
    set lane_net [$iterm getNet]
    set port     [[lindex [$lane_net getBTerms] 0] getName]
    set pin_box  [$iterm getBBox]
    set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set rows [lsort -command [list apply {{pin_y a b} {
      expr {abs($a - $pin_y) - abs($b - $pin_y)}
    }} $pin_y] [dict keys $taken]]

    set spot {}
    foreach y $rows {
      foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
        set low  [expr {(($pin_x - $width / 2 - [$core xMin]) / $site_width + $shift) * $site_width + [$core xMin]}]
        set high [expr {$low + $width}]
        set free 1
        foreach span [dict get $taken $y] {
          if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
            set free 0
            break
          }
        }
        if {$free} {
          set spot [list $low $y]
          break
        }
      }
      if {[llength $spot]} break
    }
    if {![llength $spot]} {
      error "no free band site under [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $spot x y
    dict lappend taken $y [list $x [expr {$x + $width}]]

    set name [buffer_name $port]
    # insert_buffer appends a number to the names it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $band_buffer \
      -net [get_nets [$lane_net getName]] -buffer_name $name]]
    $buffer rename $name
    [[$buffer findITerm Y] getNet] rename "lane_[string range $name 12 end]"
    foreach row [$block_db getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
        $buffer setOrient [$row getOrient]
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
  }
}

# ---------------------------------------------------------------- check

# global_connect passes over dont_touch cells, so the buffers' supply
# pins are joined to VDD and VSS here, ahead of the power grid.
set supplies {}
foreach name {VDD VSS} type {POWER GROUND} {
  set net [$block_db findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block_db $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supplies $type $net
}

# Repair, legalization and the scan stitch must leave every buffer as
# placed. Each is held by dont_touch, and so are both of its nets, so
# that repair neither resizes it nor buffers its short wires.
set found {}
foreach iterm $band_pins {
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match port_buffer_* [[$driver getInst] getName]]} {
    error "$where is not driven by a port buffer"
  }
  set buffer [$driver getInst]
  set input  [[$buffer findITerm A] getNet]
  set ports  [$input getBTerms]
  if {[llength $ports] != 1 || [$input getITermCount] != 1 || [[$iterm getNet] getITermCount] != 2} {
    error "[$buffer getName] does not stand alone between its port and $where"
  }
  if {[$buffer getPlacementStatus] ne "FIRM"} {
    error "[$buffer getName] is [$buffer getPlacementStatus], not FIRM (FIXED)"
  }
  if {[[$buffer getMaster] getName] ne $band_buffer} {
    error "[$buffer getName] is [[$buffer getMaster] getName], not $band_buffer"
  }
  foreach supply [$buffer getITerms] {
    set type [$supply getSigType]
    if {$type in {POWER GROUND} && [$supply getNet] eq "NULL"} {
      $supply connect [dict get $supplies $type]
    }
  }
  $buffer setDoNotTouch 1
  $input setDoNotTouch 1
  [$iterm getNet] setDoNotTouch 1
  lappend found [list $buffer $iterm [lindex $ports 0]]
}

# ---------------------------------------------------------------- report

# Placement of the buffers, and the delay from each sample port to its
# lane pin at every corner of the session, against the 20 ps of buffer
# and channel wire that the lane's sample budget allows.
set channel [open $report_dir/$port_stage.port_buffers.rpt w]
puts $channel "port buffers  [llength $found] of $band_buffer"

set by_row {}
set far_x 0
set far_y 0
foreach entry $found {
  lassign $entry buffer iterm port
  set box [$buffer getBBox]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set lane_pin [$iterm getBBox]
  dict incr by_row [$box yMin]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$lane_pin xMin] + [$lane_pin xMax]) / 2)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$lane_pin yMin] + [$lane_pin yMax]) / 2)}]
  set far_x [expr {max($far_x, $dx)}]
  set far_y [expr {max($far_y, $dy)}]
}
puts $channel ""
puts $channel [format "%-10s %8s" row_y_um buffers]
foreach y [lsort -integer [dict keys $by_row]] {
  puts $channel [format "%-10.3f %8d" [expr {double($y) / $dbu}] [dict get $by_row $y]]
}
puts $channel ""
puts $channel [format "%-28s %8.3f" "farthest across from pin um" [expr {double($far_x) / $dbu}]]
puts $channel [format "%-28s %8.3f" "farthest below pin um" [expr {double($far_y) / $dbu}]]

# Delays count from the buffer's input. The front end's driving cell,
# which both levels' constraints put at their inputs, is left out. The
# longest may not exceed the allowance, and the shortest must stay
# positive, which keeps the samples' earliest arrival at the lane at or
# after the port's.
estimate_parasitics -placement
puts $channel ""
puts $channel [format "%-6s %-4s %9s %9s %7s  %s" corner side delay_ps bound_ps beyond worst_port]
set beyond_all 0
foreach scene [sta::scenes] {
  foreach side {max min} {
    set worst ""
    set worst_port ""
    set beyond 0
    foreach entry $found {
      lassign $entry buffer iterm port
      if {![string match smp* [$port getName]]} continue
      set lane_pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set ends [find_timing_paths -path_delay $side -from [get_ports [$port getName]] -to $lane_pin -scenes $scene]
      if {![llength $ends]} {
        error "no $side path from [$port getName] to its lane pin at $scene"
      }
      set input  [string map {\\ {}} "[$buffer getName]/A"]
      set points [get_property [lindex $ends 0] points]
      set start  ""
      foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $input} {
          set start [get_property $point arrival]
        }
      }
      if {$start eq ""} {
        error "the $side path from [$port getName] misses $input"
      }
      set delay [expr {[get_property [lindex $points end] arrival] - $start}]
      if {$side eq "max" ? $delay > $allowance_ps : $delay <= 0} {
        incr beyond
      }
      if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
        set worst $delay
        set worst_port [$port getName]
      }
    }
    set bound [expr {$side eq "max" ? $allowance_ps : 0.0}]
    puts $channel [format "%-6s %-4s %9.1f %9.1f %7d  %s" $scene $side $worst $bound $beyond $worst_port]
    incr beyond_all $beyond
  }
}
close $channel
puts "port buffers: [llength $found] in place, $beyond_all sample delays beyond their bounds"
