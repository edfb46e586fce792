# ----------------------------------------------------------------------
# hold_by_corner.tcl
# Hold buffers that one corner and mode need
# ----------------------------------------------------------------------

# Run by scripts/hold_by_corner.py, one session for each corner and mode.

set block        $::env(BLOCK)
set check_corner $::env(HOLD_CORNER)
set check_mode   $::env(HOLD_MODE)

source flow/lib/kit.tcl
source flow/$block/setup.tcl
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}

define_corners [string tolower $check_corner]
foreach lib [kit_liberty $check_corner] {
  read_liberty $lib
}
read_liberty $sram_lib
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}

read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)

# Read as the flow's repair sessions read them: after the tree and the
# parasitics, and in shift mode with scan_en left free, so that the
# scan flops' D checks are timed too. The constraints set globals of
# their own (corner among them), hence the longer names here.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
if {$check_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ---------------------------------------------------------------- hold buffers

set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set areas     {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|shift_hold)\d+$} [$inst getName]]} {
    dict set areas [$inst getName] $area
  }
}

# A buffer's own delay on the early path, the smaller of its two edges.
# A buffer on no timed path gets none and is never put back.
set delays {}
dict for {name area} $areas {
  set steps {}
  foreach edge {rise fall} {
    set in  [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    # A pin on no timed path reads an infinite arrival, which Tcl takes
    # as a double too.
    if {[string is double -strict $in] && [string is double -strict $out]
        && abs($in) < 1e30 && abs($out) < 1e30} {
      lappend steps [expr {$out - $in}]
    }
  }
  dict set delays $name [expr {[llength $steps] ? max(0.0, [tcl::mathfunc::min {*}$steps]) : 0.0}]
}

# Hold slack between this and zero is rounding, not a miss.
set miss_ps -0.001

proc hold_misses {} {
  return [find_timing_paths -path_delay min -slack_max $::miss_ps \
            -group_path_count 1000000 -endpoint_path_count 1]
}

set all_wns    [sta::time_sta_ui [sta::worst_slack_cmd min]]
set all_misses [llength [hold_misses]]

# ---------------------------------------------------------------- buffers out

# Every buffer starts with no delay of its own. Each round puts back,
# on every path that then misses hold, the largest of its buffers until
# their delays cover the miss, and times again. The rounds end when no
# missing path has a buffer left to put back.
proc take_out {names} {
  sta::remove_delay_slew_annotations
  foreach name $names {
    set_assigned_delay -cell -min -from [get_pins $name/A] -to [get_pins $name/Y] 0.0
  }
}

set out    $delays
set rounds 0
while 1 {
  take_out [dict keys $out]
  incr rounds
  set misses [lsort -real -index 0 [lmap path [hold_misses] {
    list [get_property $path slack] $path
  }]]

  set back {}
  foreach miss $misses {
    lassign $miss slack path
    set short [expr {-$slack}]
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {![regexp {^(.+)/Y$} $pin -> name] || ![dict exists $out $name]} continue
      if {[dict exists $back $name]} {
        set short [expr {$short - [dict get $out $name]}]
      } elseif {[dict get $out $name] > 0} {
        lappend candidates [list $name [dict get $out $name]]
      }
    }
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      if {$short <= 0} break
      lassign $candidate name delay
      dict set back $name 1
      set short [expr {$short - $delay}]
    }
  }

  if {![dict size $back]} break
  foreach name [dict keys $back] {
    dict unset out $name
  }
  if {$rounds >= 200} {
    error "hold buffers still put back after $rounds rounds"
  }
}

set needed_wns    [sta::time_sta_ui [sta::worst_slack_cmd min]]
set needed_misses [llength $misses]

# ---------------------------------------------------------------- result

set needed_area 0.0
set needed      0
dict for {name area} $areas {
  if {![dict exists $out $name]} {
    set needed_area [expr {$needed_area + $area}]
    incr needed
  }
}
set all_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]

set channel [open $::env(HOLD_OUT) w]
foreach {key value} [list \
    corner          $check_corner \
    mode            $check_mode \
    cell_area_um2   [format %.3f $cell_area] \
    all_buffers     [dict size $areas] \
    all_area_um2    [format %.3f $all_area] \
    needed_buffers  $needed \
    needed_area_um2 [format %.3f $needed_area] \
    all_wns_ps      [format %.2f $all_wns] \
    all_misses      $all_misses \
    needed_wns_ps   [format %.2f $needed_wns] \
    needed_misses   $needed_misses \
    rounds          $rounds] {
  puts $channel [format "%-16s %s" $key $value]
}
close $channel
puts "hold_by_corner: $check_corner $check_mode, $needed of [dict size $areas] buffers needed in $rounds rounds"
