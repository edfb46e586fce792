# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat eq_clk tree and boundary hold in OpenSTA
# ----------------------------------------------------------------------

# Run as: CORNER=SS MODE=func TOP_NETLIST=... LANE_NETLIST=... [TOP_SPEF=... LANE_SPEF=...]
#         [IDEAL_CLOCKS=1] [EXTRA_SDC=...] sta -no_init -exit scripts/flat_timing.tcl
# Results are printed as RESULT lines for scripts/flat_timing.py.

source flow/lib/kit.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set ideal  [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]

# ---------------------------------------------------------------- design

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_liberty $sram_lib

# The lane is read as its netlist, never as its timing model, so every
# copy is timed through its own cells.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lantana_eq

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "eq_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {![llength $lanes]} {
  error "no eq_lane instance in $::env(TOP_NETLIST)"
}
puts "RESULT lanes [llength $lanes]"

set parasitics estimated
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  set parasitics extracted
}
puts "RESULT parasitics $parasitics"

# ---------------------------------------------------------------- constraints

# The top's constraints of the mode apply to the flat design. Port
# budgets are measured by sign-off on each level and are not judged here.
set ::clock_tree_built [expr {!$ideal}]
read_sdc constraints/lantana_eq.$mode.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so the
# registers behind it would go untimed in shift. scan_en is therefore
# held at the scan flops' own SE pins instead of at the port.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDF*"] {
    lappend scan_enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $scan_enables
  puts "RESULT scan_enables [llength $scan_enables]"
}
puts "RESULT clocks [expr {$ideal ? "ideal" : "propagated"}]"

# ---------------------------------------------------------------- clock tree

proc lane_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

# Late arrival of the rising clock at a register's clock pin in ps, or
# nothing where no clock edge reaches it. Only clock paths count, since
# a pin's plain arrival can also carry data that reaches the clock net.
proc clock_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock *" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# The tree's clock port is eq_clk in function and every clock port in
# shift, where one test clock drives them all.
set tree_clock [expr {$mode eq "func" ? "eq_clk" : "scan_clk"}]
set sinks     0
set unclocked 0
set latest    {}
set earliest  {}
sta::worst_slack_cmd max
foreach pin [all_registers -edge_triggered -clock_pins -clock $tree_clock] {
  # SRAM clock pins hang ahead of their launching flops by design
  # (review finding R9), so they are no sinks of the balanced tree.
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  incr sinks
  set part [lane_of [get_full_name $pin]]
  if {![dict exists $latest $part] || $arrival > [lindex [dict get $latest $part] 0]} {
    dict set latest $part [list $arrival [get_full_name $pin]]
  }
  if {![dict exists $earliest $part] || $arrival < [lindex [dict get $earliest $part] 0]} {
    dict set earliest $part [list $arrival [get_full_name $pin]]
  }
}
puts "RESULT tree $tree_clock sinks $sinks unclocked $unclocked"
dict for {part entry} $latest {
  lassign $entry late_ps late_pin
  lassign [dict get $earliest $part] early_ps early_pin
  puts [format "RESULT arrival %s %.1f %.1f %s %s" $part $early_ps $late_ps $early_pin $late_pin]
}

# ---------------------------------------------------------------- boundary hold

# Worst hold slack of register paths that cross each lane's edge, in
# both directions. The top's registers are every register outside the
# lanes, lockup latches included.
set top_registers {}
foreach register [all_registers] {
  if {[lane_of [get_full_name $register]] eq "top"} {
    lappend top_registers $register
  }
}

proc worst_hold {args} {
  set worst ""
  set where ""
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.1f %s" $worst $where]
}

foreach lane $lanes {
  set inputs  [get_pins -quiet $lane/* -filter "direction == input"]
  set outputs [get_pins -quiet $lane/* -filter "direction == output"]
  puts "RESULT hold $lane in [worst_hold -from $top_registers -through $inputs]"
  puts "RESULT hold $lane out [worst_hold -through $outputs -to $top_registers]"
}
# ---------------------------------------------------------------- sample pins

# The front end launches its samples against adc_clkN at the pin (the
# second review's sample pin case). In function mode their earliest
# arrival is timed again from the pin, through each lane's whole
# adc_clk tree, and the worst hold slack of each port is reported.
if {$mode eq "func"} {
  foreach port {0 1 2 3 4 5 6 7} {
    set samples [get_ports "smp${port}_data\[*\] smp${port}_valid smp${port}_first smp${port}_phase\[*\]"]
    set_input_delay -clock adc_clk$port -min 40 $samples
    puts "RESULT pin_hold smp$port [worst_hold -from $samples]"
  }
}

# ---------------------------------------------------------------- port buffers

# Each sample and adc reset port meets one buffer of its own, which
# drives nothing but its lane pin. The samples' delay from the buffer's
# input to the first cell in the lane is reported at its longest and
# shortest over the ports, in function mode.
set ports   0
set bare    {}
set buffers {}
foreach port [get_ports {smp* adc_rst*}] {
  incr ports
  set name  [get_full_name $port]
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  set buffer ""
  if {[llength $loads] == 1} {
    set cell [get_cells -of_objects $loads]
    set output [get_pins -quiet [get_full_name $cell]/Y]
    if {[string match port_buffer_* [get_full_name $cell]] && [string match BUF* [get_property $cell ref_name]]
        && [llength $output] == 1} {
      set lane_loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
      set top_loads 0
      foreach pin $lane_loads {
        if {[lane_of [get_full_name $pin]] eq "top"} {
          incr top_loads
        }
      }
      if {[llength $lane_loads] && !$top_loads} {
        set buffer $output
      }
    }
  }
  if {$buffer eq ""} {
    lappend bare $name
  } elseif {[string match smp* $name]} {
    lappend buffers $loads $buffer
  }
}
puts "RESULT port_buffers [expr {$ports - [llength $bare]}] $ports [expr {[llength $bare] ? [lindex $bare 0] : "none"}]"

# Latest or earliest arrival at a pin over both edges, in ps
proc pin_arrival {pin side} {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

if {$mode eq "func"} {
  foreach side {max min} {
    set worst ""
    set worst_port ""
    foreach {input buffer} $buffers {
      set start [pin_arrival $input $side]
      set edges [[lindex [$buffer vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set load [[$edges next] to_pin]
        set end [pin_arrival $load $side]
        if {$start eq "" || $end eq ""} {
          error "no $side arrival at [get_full_name $input] or [get_full_name $load]"
        }
        set delay [expr {$end - $start}]
        if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
          set worst $delay
          set worst_port [get_full_name [get_nets -of_objects $input]]
        }
      }
      $edges finish
    }
    if {$worst ne ""} {
      puts [format "RESULT port_delay %s %.1f %s" $side $worst $worst_port]
    }
  }
}
puts "RESULT done"
