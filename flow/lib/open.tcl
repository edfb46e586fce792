# ----------------------------------------------------------------------
# open.tcl
# OpenROAD session setup and stage reports
# ----------------------------------------------------------------------

set block $::env(BLOCK)
source flow/lib/kit.tcl
source flow/lib/frame.tcl
source flow/$block/setup.tcl

set out_dir    build/$block
set log_dir    $out_dir/logs
set report_dir $out_dir/reports
file mkdir $log_dir $report_dir

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- views

# Reads the kit, the SRAM and any hardened blocks for the corners given.
proc read_views {corners} {
  global tech_lef cell_lefs sram_lef sram_lib hard_blocks
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach hard $hard_blocks {
    read_lef build/$hard/views/$hard.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [kit_liberty $name] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    foreach hard $hard_blocks {
      read_liberty -corner $corner build/$hard/views/${hard}_$corner.lib
    }
  }
}

# Reads one stage's database and the function-mode constraints.
proc open_stage {database {corners ss}} {
  global block platform_dir dont_use_cells
  read_views $corners
  read_db $database
  set_rc
  # After the tree, port budgets count from register clock arrivals,
  # which need wire parasitics before the constraints are read.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc constraints/$block.func.sdc
  set_dont_use $dont_use_cells
}

# Wire parasitics for estimates; M8 and M9 carry only power.
proc set_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ---------------------------------------------------------------- reports

# Timing summary and the worst paths of a stage.
proc report_stage {stage} {
  global report_dir
  set file $report_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $file
  report_checks -path_delay max -group_path_count 3 -format full_clock \
    -fields {capacitance slew fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file

  set summary $report_dir/$stage.summary.rpt
  set channel [open $summary w]
  puts $channel [format "%-16s %10.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "%-16s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "%-16s %10.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set cells 0
  set slvt  0
  set area  0.0
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $channel [format "%-16s %10d"   cells        $cells]
  puts $channel [format "%-16s %10.1f" cell_area_um2 $area]
  puts $channel [format "%-16s %10.3f" slvt_share   [expr {double($slvt) / $cells}]]
  close $channel
  report_design_area
  report_wns
  report_tns

  global block
  if {[file exists flow/$block/budgets.tcl]} {
    source flow/$block/budgets.tcl
    report_lane_inputs $stage
  }
}

# ---------------------------------------------------------------- checks

# Connects supplies and fails on any cell whose VDD or VSS is left open.
# Before legalization cells sit off their rows, so the grid check then
# covers the grid alone.
proc check_supplies {{legal 0}} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every cell pin connected, VDD and VSS grids whole"
}

# ---------------------------------------------------------------- scan

# Synchronizer flops as listed by synthesis, by plain instance name.
proc sync_stages {} {
  global out_dir
  set names {}
  set channel [open $out_dir/1_synth.sync r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
