# ----------------------------------------------------------------------
# checks.tcl
# Constraint, supply and macro checks on a placed database
# ----------------------------------------------------------------------

source flow/lib/open.tcl

set mode $::env(MODE)
read_views ss
read_db $::env(CHECK_DB)
set_rc

set failures {}
set block_db [ord::get_db_block]

# ---------------------------------------------------------------- constraints

# Every name in the SDC must match, so the timer's warnings about
# objects not found count as errors here.
set sdc constraints/$block.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
tee -quiet -variable sdc_log "read_sdc $sdc"
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-0(349|351|361|363|366|471|473)} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}

# The timer passes no edge through a clock gate whose SE is held at 1,
# which would leave every register behind a gate untimed in shift mode.
# For this check the scan flops alone are held in shift, and the gates
# pass the clock as their enables allow.
if {$mode eq "shift"} {
  set scan_pins {}
  foreach inst [$block_db getInsts] {
    if {[[$inst getMaster] getName] eq $scan_cell} {
      lappend scan_pins "[$inst getName]/SE"
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock scan_clk [get_ports scan_en]
  set_case_analysis 1 [get_pins $scan_pins]
}

# Before stitching, scan inputs have no driver and so no constraint, and
# asynchronous resets are bounded by set_max_delay alone. A synchronizer's
# first stage that a reset pin drives has no clocked path, so check_setup
# lists it although the bound times it. Anything else that check_setup
# lists is a failure.
# true when some path to the pin starts at a port and meets a bound
proc bounded_from_port {pin} {
  if {$pin eq ""} {
    return 0
  }
  foreach path [find_timing_paths -to $pin -path_delay max] {
    set start [get_full_name [get_property $path startpoint]]
    if {[llength [get_ports -quiet $start]] && [get_property $path slack] ne "INF"} {
      return 1
    }
  }
  return 0
}

tee -quiet -variable setup_log {check_setup -verbose}
set heading  ""
set allowed  0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> heading]} continue
  set item [string trim $line]
  if {$item eq ""} continue
  if {[string match *unconstrained* $heading] && [regexp {^(.*)/(\w+)$} $item -> name pin]} {
    set inst [$block_db findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst ne "NULL" && $pin eq "SI" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr allowed
      continue
    }
    if {$inst ne "NULL" && $pin eq "D" && [bounded_from_port [get_pins -quiet $item]]} {
      incr allowed
      continue
    }
  }
  if {[string match *input_delay* $heading] && $item in $async_ports} {
    incr allowed
    continue
  }
  lappend failures "check_setup: $heading $item"
}
puts "check_setup: $allowed items allowed as unstitched scan inputs or asynchronous resets"

# ---------------------------------------------------------------- macros

set die    [$block_db getDieArea]
set macros {}
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [plain_name $inst]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  set allowed [dict get $macro_orientations [[$inst getMaster] getName]]
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name is placed [$inst getOrient], allowed $allowed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [plain_name $other]"
    }
  }
  lappend macros $inst
}

# ---------------------------------------------------------------- supplies

if {[catch {check_supplies} message]} {
  lappend failures "supplies: $message"
}

# ---------------------------------------------------------------- verdict

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] checks failed in $mode mode"
}
puts "checks: $mode mode clean, [llength $macros] macros legal"
