# ----------------------------------------------------------------------
# clock.tcl
# Top clock trunk, H-tree, column taps and repair settings
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is about a third of
# the platform's average clock figure.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- settings

# The column trees use the lane's own clock buffer, so that the delay
# ahead of the top's flops scales with the corner as the lane's tree
# does. The trunk and the H-tree run about 480 um to each tap. Pairs of
# INVx11 every 70 um reach the taps in 265 ps at SS, where BUFx12 at
# the same spacing took 345.
set clock_buffer      BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx12_ASAP7_75t_SL
set trunk_buffer      BUFx24_ASAP7_75t_SL
set trunk_inverter    INVx11_ASAP7_75t_SL
set delay_buffer      BUFx4_ASAP7_75t_SL
# The SRAM's clock pin takes 25 fF. From a BUFx4 at the tap, 35 to 55 um
# away, its slew was 58 to 83 ps at TT (r014), against 60; its buffers
# now stand at the pin.
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set repeater_um       70.0
set sram_lead_ps      50.0     ;# SRAM clock ahead of its launching flops, at FF
set column_count      4
set edge_margin_um    2.0      ;# beyond the lane pin rows, a register is an edge group's

set clock_roots_at_pins {mac_clk hclk}

# repair margins
set setup_margin_ps 10
set hold_margin_ps  10
# Slew repair at global routing and in the repair rounds treats the
# limit as this share lower. With none, r017's sign-off read one pin at
# 324.4 ps against 320 at SS (an AND4 input 120 um from its buffer),
# where the flow's estimate had passed it. Not yet run.
set slew_margin_pct 5
# Shift-mode hold at global routing keeps 5 ps more than the routed
# round asks for. In r015 the shift-mode round on the routed top found 3
# endpoints under 10 ps and their 3 buffers cost a detailed routing pass
# of 67 minutes; with this margin the round should find none and route
# nothing.
set shift_hold_margin_ps 15

# ---------------------------------------------------------------- geometry

set tree_block [ord::get_db_block]
set tree_dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::tree_dbu}]
}

proc box_centre {box} {
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Keep-out boxes of the SRAMs, in um, with their halo.
proc sram_boxes {} {
  global tree_block sram_master sram_halo_um
  set boxes {}
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[to_um [$box xMin]] - $sram_halo_um - 1.0}] [expr {[to_um [$box yMin]] - $sram_halo_um - 1.0}] \
                        [expr {[to_um [$box xMax]] + $sram_halo_um + 1.0}] [expr {[to_um [$box yMax]] + $sram_halo_um + 1.0}]]
  }
  return $boxes
}

# Moves a point along the spine out of any SRAM keep-out, to the
# nearer side.
proc clear_of_srams {x y} {
  foreach box [sram_boxes] {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set x [expr {$x - $x_low < $x_high - $x ? $x_low : $x_high}]
    }
  }
  return [list $x $y]
}

# ---------------------------------------------------------------- building

proc add_buffer {name master x y input} {
  global tree_block tree_dbu
  set inst [odb::dbInst_create $tree_block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $tree_dbu)}] [expr {round($y * $tree_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $tree_block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Inverting repeaters along a straight run, an even number of them, the
# last one at its far end. Returns the net that the last one drives.
proc repeat_run {prefix net from to} {
  global trunk_inverter repeater_um
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(2, 2 * int(ceil($length / $repeater_um / 2)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [add_buffer ${prefix}_$index $trunk_inverter {*}[clear_of_srams $x $y] $net]
  }
  return $net
}

# Lane insertion from its clock pin to its flops, shortest and
# longest, as the routed lane's Liberty gives it, in ps.
proc lane_range {corner} {
  set channel [open build/eq_lane/views/eq_lane_[string tolower $corner].lib r]
  set text [read $channel]
  close $channel
  set start [string first {pin("eq_clk")} $text]
  if {$start < 0} {
    error "the lane's $corner Liberty has no eq_clk pin"
  }
  set text [string range $text $start end]
  foreach side {min max} {
    if {![regexp [string cat $side {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}] $text -> value($side)]} {
      error "the lane's $corner Liberty gives no $side clock tree path for eq_clk"
    }
  }
  if {$value(min) <= 0.0 || $value(max) > 400.0} {
    error [format "the lane's %s Liberty gives a clock tree path of %.1f to %.1f ps, which is no routed tree" \
      $corner $value(min) $value(max)]
  }
  return [list $value(min) $value(max)]
}

proc lane_insertion {corner} {
  return [expr {([tcl::mathop::+ {*}[lane_range $corner]]) / 2}]
}

proc sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ---------------------------------------------------------------- lane feedthroughs

# Sample, adc_clkN and adc_rstN_n ports stand right over the lane pins
# that they drive, in a band with no rows, and each lane pin meets the
# lane's own input buffer. These nets are kept from the port buffers,
# which could only be legalized tens of um away. Scan inputs also feed
# lanes alone, but from the west edge, and are buffered.
set lane_master [[ord::get_db] findMaster eq_lane]
foreach bterm [$tree_block getBTerms] {
  if {![string match smp* [$bterm getName]] && ![string match adc_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] && [llength [lsearch -all -not -exact [lmap iterm $loads { [$iterm getInst] getMaster }] $lane_master]] == 0} {
    $net setDoNotTouch 1
  }
}

# ---------------------------------------------------------------- trunk and H-tree

# The tree is built only where eq_clk still reaches the registers
# straight from its pin, which is in the tree stage alone.
set eq_pin_net [[$tree_block findBTerm eq_clk] getNet]
if {[$eq_pin_net getITermCount] > 1} {
  set lane_pins {}
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] eq "eq_lane"} {
      lappend lane_pins [$inst findITerm eq_clk]
    }
  }

  # Each column's tap stands in the spine between its two lanes' clock
  # pins, and the spine's centre line carries the trunk and the H-tree.
  set spine_low  0.0
  set spine_high 1e9
  foreach iterm $lane_pins {
    lassign [box_centre [$iterm getBBox]] x y
    dict lappend column_pins [format %.3f $x] $iterm
    if {[[$iterm getInst] getOrient] eq "MX"} {
      set spine_low [expr {max($spine_low, $y)}]
    } else {
      set spine_high [expr {min($spine_high, $y)}]
    }
  }
  set spine_y [expr {($spine_low + $spine_high) / 2}]
  set tap_xs  [lsort -real [dict keys $column_pins]]
  if {[llength $tap_xs] != $column_count} {
    error "lane clock pins stand in [llength $tap_xs] columns, not $column_count"
  }

  # The lane rows' outer edges, beyond which the edge bands lie
  set lanes_low  1e9
  set lanes_high 0.0
  foreach iterm $lane_pins {
    set box [[$iterm getInst] getBBox]
    set lanes_low  [expr {min($lanes_low, [to_um [$box yMin]])}]
    set lanes_high [expr {max($lanes_high, [to_um [$box yMax]])}]
  }

  # The west channel runs between the core's edge and the west lanes.
  set west_lane_x 1e9
  foreach iterm $lane_pins {
    set west_lane_x [expr {min($west_lane_x, [to_um [[[$iterm getInst] getBBox] xMin]])}]
  }
  set channel_x [expr {([to_um [[$tree_block getCoreArea] xMin]] + $west_lane_x) / 2}]
  lassign [box_centre [[lindex [[$tree_block findBTerm eq_clk] getBPins] 0] getBBox]] pin_x pin_y
  set pin_y [expr {max($pin_y, [to_um [[$tree_block getCoreArea] yMin]] + 1.0)}]

  # Sinks other than the lanes and SRAMs go to the column whose span
  # holds them; the spine's west and east ends fall to the outer columns.
  set sinks_by_group {}
  set root_home {}
  set tree_nets {}
  set held_srams {}
  set trunk_input [add_buffer eq_clk_trunk_0 $trunk_buffer $channel_x $pin_y $eq_pin_net]
  foreach iterm [$eq_pin_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "eq_clk_trunk_0" || [[$inst getMaster] getName] eq "eq_lane"} continue
    $iterm disconnect
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend held_srams $iterm
      continue
    }
    set x [lindex [box_centre [$inst getBBox]] 0]
    set column 0
    for {set index 1} {$index < $column_count} {incr index} {
      if {$x > ([lindex $tap_xs [expr {$index - 1}]] + [lindex $tap_xs $index]) / 2} {
        set column $index
      }
    }
    # Registers beyond the spine, in the channels between lanes and at
    # the die's north and south edges, get a branch of their own: from
    # the column's tree they came 40 to 95 ps after its median (r007).
    # Those in the channels and those in the edge bands, beyond the
    # lanes' outer edges, are separate groups: with both in one, the
    # builder centred its tree over a lane and pushed every buffer into
    # the band, up to 80 um from the channel's flops, whose clock slew
    # then reached 106 ps at TT (r014).
    lassign [box_centre [$inst getBBox]] x y
    set group column$column
    if {$y > $spine_high + $edge_margin_um} {
      set group column${column}_north
    } elseif {$y < $spine_low - $edge_margin_um} {
      set group column${column}_south
    }
    if {$y > $lanes_high || $y < $lanes_low} {
      append group _band
    }
    dict lappend sinks_by_group $group $iterm
  }

  # Trunk up the west channel to the spine, then east to its centre
  set net [repeat_run eq_clk_trunk_north $trunk_input [list $channel_x $pin_y] [list $channel_x $spine_y]]
  set centre_x [expr {([lindex $tap_xs 1] + [lindex $tap_xs 2]) / 2}]
  set net [repeat_run eq_clk_trunk_east $net [list $channel_x $spine_y] [clear_of_srams $centre_x $spine_y]]

  # H-tree along the spine, one branch to each half, then each tap
  foreach half {0 1} {
    set left  [lindex $tap_xs [expr {2 * $half}]]
    set right [lindex $tap_xs [expr {2 * $half + 1}]]
    set node_x [expr {($left + $right) / 2}]
    set branch [repeat_run eq_clk_branch_$half $net [list $centre_x $spine_y] [clear_of_srams $node_x $spine_y]]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set tap_x [lindex $tap_xs $column]
      set tap [repeat_run eq_clk_tap_$column $branch [list $node_x $spine_y] [clear_of_srams $tap_x $spine_y]]
      foreach iterm [dict get $column_pins [format %.3f $tap_x]] {
        $iterm connect $tap
      }

      # The column root leaves room for delay stages ahead of it, which
      # are added once the column's own tree stands.
      # Each group's root stands at the tap, the edge groups' one to
      # five rows to either side of the column's, and drives the wire to
      # its sinks.
      set offset 1.0
      foreach group [list column$column column${column}_north column${column}_south \
                       column${column}_north_band column${column}_south_band] {
        if {![dict exists $sinks_by_group $group]} continue
        set home [clear_of_srams $tap_x [expr {$spine_y + $offset}]]
        set leaf [add_buffer eq_clk_${group}_root $clock_buffer {*}$home $tap]
        if {$group ne "column$column"} {
          dict set root_home eq_clk_${group}_root $home
        }
        set offset [expr {$offset > 0 ? -$offset - 1.0 : -$offset + 1.0}]
        $leaf rename eq_clk_$group
        foreach iterm [dict get $sinks_by_group $group] {
          $iterm connect $leaf
        }
        lappend tree_nets eq_clk_$group
        puts [format "clock: %s tree from %.1f um, %d sinks" $group $tap_x [llength [dict get $sinks_by_group $group]]]
      }
    }
  }
  set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets \
    -clk_nets [concat $tree_nets mac_clk hclk]]
  detailed_placement
  puts [format "clock: trunk from %.1f, %.1f um up x = %.1f um and along y = %.1f um, %d SRAM clock pins held back" \
    $pin_x $pin_y $channel_x $spine_y [llength $held_srams]]

  trace add execution clock_tree_synthesis leave finish_eq_clk_tree
}

# ---------------------------------------------------------------- after the tree

# The column's delay stages are set so that its flops' mean arrival
# meets the lane's at SS, then each SRAM clock pin is hung on the stage
# nearest 50 ps ahead of the flops that launch its inputs at FF.
proc finish_eq_clk_tree {args} {
  global column_count tree_block sram_clock_buffer sram_lead_ps sram_master root_home tree_dbu
  # The builder moves each root buffer to the middle of its sinks. An
  # edge group's sinks lie beyond a lane, so its root went to the edge
  # band and took the tap's wire 108 um across the lane with it; the
  # lanes' clock pins on that tap then had up to 89 ps of slew at TT
  # (r014). The edge groups' roots go back to the tap, and drive the
  # wire to their trees themselves.
  dict for {name home} $root_home {
    lassign $home x y
    [$tree_block findInst $name] setLocation [expr {round($x * $tree_dbu)}] [expr {round($y * $tree_dbu)}]
  }
  # Wires of ideal clocks get no parasitics, so the clocks are
  # propagated before the estimate.
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  set group_pins {}
  foreach group [tree_groups] {
    dict set group_pins $group [lmap iterm [group_sinks $group] { sta_pin $iterm }]
  }
  # A lane pin of each column, as the trunk found them: clock net repair
  # may put a buffer between a tap and its lanes.
  set lane_pin {}
  set column 0
  foreach tap_x $::tap_xs {
    dict set lane_pin $column [sta_pin [lindex [dict get $::column_pins [format %.3f $tap_x]] 0]]
    incr column
  }

  # The delay stages are set once before the SRAMs hang on the column
  # and once after, since an SRAM on the column root slows its tree.
  trim_delay_stages $lane_pin $group_pins

  # SRAM clock pins on the early nodes. Each pin gets a buffer of its
  # own at the latest node from which it is still 50 ps ahead, so that
  # the SRAM's load stays off the column's path, and more buffers in
  # front of the pin bring it close to 50. The buffers stand at the pin,
  # so that the last one drives no long wire.
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} continue
    set launch [sram_launch $inst]
    set leaves [mean_arrival $launch ff]
    set column [sram_column [lindex [box_centre [$inst getBBox]] 0]]
    set clock_pin [sta_pin $iterm]
    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set nodes [lreverse [group_nodes column$column]]
    lassign [box_centre [$iterm getBBox]] x y
    $iterm connect [add_buffer ${name}_clock_0 $sram_clock_buffer $x $y [lindex $nodes 0]]
    set first [$tree_block findInst ${name}_clock_0]
    foreach node $nodes {
      [$first findITerm A] disconnect
      [$first findITerm A] connect $node
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set lead [expr {$leaves - [rise_arrival $clock_pin ff]}]
      if {$lead >= $sram_lead_ps - 5.0} break
    }
    set step [stage_delay column$column ff]
    for {set count 1} {$count < 6 && $lead - $sram_lead_ps > $step / 2} {incr count} {
      set driver [$iterm getNet]
      $iterm disconnect
      $iterm connect [add_buffer ${name}_clock_$count $sram_clock_buffer $x $y $driver]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set before $lead
      set lead [expr {$leaves - [rise_arrival $clock_pin ff]}]
      set step [expr {$before - $lead}]
    }
    puts [format "clock: %s on %s with %d buffers, %.1f ps ahead of %d launching flops at FF" \
      [$inst getName] [$node getName] $count $lead [llength $launch]]
  }
  trim_delay_stages $lane_pin $group_pins

  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  report_chip_clock 8_cts_tree
}

# Adds delay stages until each group's flops meet its lanes' mean at SS.
proc trim_delay_stages {lane_pin group_pins} {
  set insertion [lane_insertion SS]
  dict for {group pins} $group_pins {
    regexp {^column(\d)} $group -> column
    for {set round 0} {$round < 12} {incr round} {
      set target [expr {[rise_arrival [dict get $lane_pin $column] ss] + $insertion}]
      set error  [expr {[mean_arrival $pins ss] - $target}]
      if {$error > -[stage_delay $group ss] / 2} break
      add_delay_stage $group
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    puts [format "clock: %s, %d delay stages, top flops %.1f ps from the lane's mean at SS" \
      $group [llength [delay_stages $group]] $error]
  }
}

# Column and edge groups whose trees stand.
proc tree_groups {} {
  global tree_block
  set groups {}
  foreach net [$tree_block getNets] {
    if {[regexp {^eq_clk_(column\d(_north|_south)?(_band)?)$} [$net getName] -> group]} {
      lappend groups $group
    }
  }
  return [lsort $groups]
}

# Register clock pins below a group's root, through the tree's buffers.
proc group_sinks {group} {
  global tree_block
  set sinks {}
  set nets [list [$tree_block findNet eq_clk_$group]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The column whose tap stands nearest.
proc sram_column {x} {
  global tree_block
  set best 0
  set distance 1e9
  foreach inst [$tree_block getInsts] {
    if {[regexp {^eq_clk_tap_(\d+)_\d+$} [$inst getName] -> column]} {
      set here [expr {abs([lindex [box_centre [$inst getBBox]] 0] - $x)}]
      if {$here < $distance} {
        set distance $here
        set best $column
      }
    }
  }
  return $best
}

# Clock pins of the registers that launch an SRAM's inputs.
proc sram_launch {inst} {
  set launch {}
  foreach pin [get_pins -of_objects [sta::find_instance [string map {\\ {}} [$inst getName]]] -filter "direction==input"] {
    if {[get_full_name $pin] eq [string map {\\ {}} "[$inst getName]/clk"]} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend launch $start
      }
    }
  }
  return [lsort -unique $launch]
}

# ---------------------------------------------------------------- delay stages

# A group's delay stages in the order that the clock passes them.
proc delay_stages {group} {
  global tree_block
  set stages {}
  set inst [$tree_block findInst eq_clk_${group}_root]
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match eq_clk_${group}_delay_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set stages [linsert $stages 0 $inst]
  }
  return $stages
}

# The node ahead of the group, each delay stage's output and the root's.
proc group_nodes {group} {
  global tree_block
  set root [$tree_block findInst eq_clk_${group}_root]
  set stages [delay_stages $group]
  set first [expr {[llength $stages] ? [lindex $stages 0] : $root}]
  set nodes [list [[$first findITerm A] getNet]]
  foreach inst [concat $stages [list $root]] {
    lappend nodes [[$inst findITerm Y] getNet]
  }
  return $nodes
}

proc stage_delay {group corner} {
  global tree_block
  set root [$tree_block findInst eq_clk_${group}_root]
  set in  [rise_arrival [sta_pin [$root findITerm A]] $corner]
  set out [rise_arrival [sta_pin [$root findITerm Y]] $corner]
  return [expr {$out - $in}]
}

# A stage is added at the tap end of the run, so the group's own tree
# stays as built.
proc add_delay_stage {group} {
  global tree_block delay_buffer
  set stages [delay_stages $group]
  set index 0
  while {[$tree_block findInst eq_clk_${group}_delay_$index] ne "NULL"} {
    incr index
  }
  set root [$tree_block findInst eq_clk_${group}_root]
  set first [expr {[llength $stages] ? [lindex $stages 0] : $root}]
  set input [[$first findITerm A] getNet]
  [$first findITerm A] disconnect
  lassign [box_centre [$first getBBox]] x y
  set net [add_buffer eq_clk_${group}_delay_$index $delay_buffer $x $y $input]
  [$first findITerm A] connect $net
}

# The stage at the tap end comes out, and every load of its output, the
# next stage and any SRAM clock buffer hung on that node, takes its
# input, so that they all move one stage earlier together. The first
# form moved only the next stage and left two SRAM clocks undriven
# (r011).
proc remove_delay_stage {group} {
  set stages [delay_stages $group]
  if {![llength $stages]} {
    error "clock group $group has no delay stage to take out"
  }
  set first  [lindex $stages 0]
  set input  [[$first findITerm A] getNet]
  set output [[$first findITerm Y] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $first} continue
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $first
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# Every SRAM clock pin must still reach the eq_clk port, through buffers
# and inverters only, after the trims.
proc check_sram_clocks {} {
  global tree_block sram_master
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set net [[$inst findITerm clk] getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net eq "NULL"} {
        error "the clock of [$inst getName] is open"
      }
      if {[llength [$net getBTerms]]} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "the clock of [$inst getName] has no driver on [$net getName]"
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        error "the clock of [$inst getName] comes from [[$driver getInst] getName], which is no buffer"
      }
      set net [$input getNet]
    }
  }
}

# ---------------------------------------------------------------- report

# eq_clk from the corner pin to every flop, lanes included: a lane's
# flops are taken at its pin's arrival plus the routed lane's shortest
# and longest insertion. SRAM leads are at FF against the flops that
# launch their inputs.
proc report_chip_clock {stage} {
  global tree_block report_dir
  set channel [open $report_dir/$stage.chip_clock.rpt w]
  puts $channel [format "%-6s %-8s %8s %8s %8s %8s %8s" corner group min_ps mean_ps max_ps skew_ps sinks]
  set latencies [::clock_arrival::latencies [list eq_lane $::sram_master]]
  foreach corner {ss tt ff} {
    set top {}
    dict for {pin corners} [dict get $latencies eq_clk] {
      lappend top [expr {[dict get $corners $corner] * 1e12}]
    }
    set lanes {}
    set lane_range [lane_range [string toupper $corner]]
    foreach inst [$tree_block getInsts] {
      if {[[$inst getMaster] getName] ne "eq_lane"} continue
      set at [rise_arrival [sta_pin [$inst findITerm eq_clk]] $corner]
      lappend lanes [expr {$at + [lindex $lane_range 0]}] [expr {$at + [lindex $lane_range 1]}]
    }
    foreach group {top lanes all} times [list $top $lanes [concat $top $lanes]] {
      set times [lsort -real $times]
      puts $channel [format "%-6s %-8s %8.1f %8.1f %8.1f %8.1f %8d" $corner $group \
        [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
    }
  }
  puts $channel ""
  puts $channel [format "%-36s %10s %10s %10s" sram clock_ps launch_ps lead_ps]
  foreach inst [$tree_block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    set clock_pin [sta::find_pin [string map {\\ {}} "[$inst getName]/clk"]]
    set launch [sram_launch $inst]
    set clock [rise_arrival $clock_pin ff]
    set leaves [mean_arrival $launch ff]
    puts $channel [format "%-36s %10.1f %10.1f %10.1f" [string map {\\ {}} [$inst getName]] $clock $leaves [expr {$leaves - $clock}]]
  }
  close $channel
}

# ---------------------------------------------------------------- shift mode

# In shift one test clock drives every clock pin. The mac_clk and hclk
# trees then reach their registers about 300 ps at FF before eq_clk's
# reach the registers that they talk to, and hold repair on every
# crossing took 3,726 buffers, whose delay broke the crossings' bound in
# function mode (grant FIFO words into the dispatcher at -1,525 ps at
# SS). Their trees are instead delayed at the pin to the mean arrival of
# the top's eq_clk registers at FF. In function mode these clocks have
# no phase to eq_clk: port budgets count from their own mean arrival and
# crossings ignore clock latency, so the delay changes no function path.
set shift_balance_corner ff

# Register and macro clock pins reached from a net through the tree's
# buffers and inverters.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_at {iterms corner} {
  return [mean_arrival [lmap iterm $iterms { sta_pin $iterm }] $corner]
}

# Adds delay stages at each other clock's pin until its registers' mean
# arrival meets the eq_clk registers' at the balance corner, and writes
# what it did to REPORT. The stages stand together at the pin with
# short wires between them, so their delay is timed without new
# parasitics: one stage is timed first, then four fifths of the rest go
# in at once, and the last ones one by one. None is taken out again,
# since a deleted net upsets the routed estimate that repair needs.
proc balance_shift_clocks {report} {
  global tree_block clock_roots_at_pins shift_balance_corner sram_master
  set corner $shift_balance_corner
  sta::worst_slack_cmd max
  set eq_sinks {}
  foreach iterm [clock_sinks [[$tree_block findBTerm eq_clk] getNet]] {
    if {[[[$iterm getInst] getMaster] getName] ni [list eq_lane $sram_master]} {
      lappend eq_sinks $iterm
    }
  }
  set target [mean_at $eq_sinks $corner]
  set channel [open $report w]
  puts $channel [format "eq_clk registers: %d, mean arrival %.1f ps at %s" [llength $eq_sinks] $target $corner]
  puts $channel [format "%-8s %6s %7s %10s %10s %10s" clock sinks stages before_ps after_ps target_ps]
  foreach clock $clock_roots_at_pins {
    set sinks  [clock_sinks [[$tree_block findBTerm $clock] getNet]]
    set before [mean_at $sinks $corner]
    add_shift_stages $clock 1
    set step [expr {[mean_at $sinks $corner] - $before}]
    if {$step <= 0.0} {
      error "a delay stage on $clock moved its registers by [format %.1f $step] ps"
    }
    add_shift_stages $clock [expr {max(0, int(0.8 * ($target - $before) / $step) - 1)}]
    set mean [mean_at $sinks $corner]
    for {set round 0} {$round < 12 && $target - $mean > $step / 2} {incr round} {
      add_shift_stages $clock 1
      set last $mean
      set mean [mean_at $sinks $corner]
      set step [expr {max(1.0, $mean - $last)}]
    }
    set after [mean_at $sinks $corner]
    set count [llength [shift_stages $clock]]
    puts $channel [format "%-8s %6d %7d %10.1f %10.1f %10.1f" $clock [llength $sinks] $count $before $after $target]
    puts [format "shift balance: %s, %d stages, mean %.1f ps against %.1f at %s" $clock $count $after $target $corner]
  }
  close $channel
}

# A clock's delay stages, from its pin on.
proc shift_stages {clock} {
  global tree_block
  set stages {}
  set index 0
  while {[set inst [$tree_block findInst ${clock}_shift_delay_$index]] ne "NULL"} {
    lappend stages $inst
    incr index
  }
  return $stages
}

# COUNT stages more, each between the pin and what it drove.
proc add_shift_stages {clock count} {
  global tree_block delay_buffer
  set port_net [[$tree_block findBTerm $clock] getNet]
  for {set added 0} {$added < $count} {incr added} {
    set index [llength [shift_stages $clock]]
    set loads [$port_net getITerms]
    lassign [box_centre [[[lindex $loads 0] getInst] getBBox]] x y
    set output [add_buffer ${clock}_shift_delay_$index $delay_buffer $x $y $port_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
  }
  sta::worst_slack_cmd max
}
