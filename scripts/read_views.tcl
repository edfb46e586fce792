# ----------------------------------------------------------------------
# read_views.tcl
# Hand-off views read back by OpenROAD and OpenSTA
# ----------------------------------------------------------------------

# Run by scripts/read_views.py: in OpenROAD for the abstract and the
# netlist, in OpenSTA once for each corner and mode.

set block  $::env(READ_BLOCK)
set folder $::env(READ_DIR)
source flow/lib/kit.tcl

# Hardened blocks inside, by name and hand-off folder
set macros {}
foreach entry $::env(READ_MACROS) {
  lassign [split $entry =] name macro_folder
  dict set macros $name $macro_folder
}

proc figure {key args} {
  puts "READ $key [join $args { }]"
}

# Signal ports of the linked netlist
proc netlist_ports {} {
  set names {}
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
  return [lsort $names]
}

proc compare_names {what expected found} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "$what: [llength $missing] netlist ports missing (first [lrange $missing 0 2]),\
      [llength $extra] not in the netlist (first [lrange $extra 0 2])"
  }
}

# ---------------------------------------------------------------- OpenROAD

if {$::env(READ_TOOL) eq "openroad"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  dict for {name macro_folder} $macros {
    read_lef $macro_folder/$name.lef
  }

  read_verilog $folder/$block.v
  link_design $block
  set block_db [ord::get_db_block]
  set ports [netlist_ports]
  figure netlist_instances [llength [$block_db getInsts]]
  figure netlist_ports [llength $ports]

  # The abstract is read after linking, so that its macro is never taken
  # for the netlist's own module.
  read_lef $folder/$block.lef
  set master [[ord::get_db] findMaster $block]
  if {$master eq "NULL"} {
    error "$folder/$block.lef defines no macro $block"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  compare_names "abstract pins" $ports [lsort $pins]
  figure lef_size_um [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
  figure lef_pins [llength $pins]
  exit 0
}

# ---------------------------------------------------------------- OpenSTA

set corner_name $::env(READ_CORNER)
set mode_name   $::env(READ_MODE)
set suffix      [string tolower $corner_name]

foreach lib [kit_liberty $corner_name] {
  read_liberty $lib
}
read_liberty $sram_lib
dict for {name macro_folder} $macros {
  read_liberty $macro_folder/${name}_$suffix.lib
}

# The block's own model, which nothing in its netlist uses
read_liberty $folder/${block}_$suffix.lib
set cell [get_lib_cells -quiet ${block}_$suffix/$block]
if {$cell eq ""} {
  error "$folder/${block}_$suffix.lib holds no cell $block"
}

read_verilog $folder/$block.v
link_design $block
set ports [netlist_ports]

set missing {}
foreach port $ports {
  if {![llength [get_lib_pins -quiet ${block}_$suffix/$block/$port]]} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  error "the Liberty cell $block lacks [llength $missing] netlist ports (first [lrange $missing 0 2])"
}
figure liberty_pins [llength [get_lib_pins -quiet ${block}_$suffix/$block/*]]

# Input ports that drive nothing, which have no wire to annotate
set idle {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} continue
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    lappend idle [get_full_name $port]
  }
}
figure idle_ports {*}$idle

read_spef $folder/$block.spef
set ::clock_tree_built 1
read_sdc $folder/$block.$mode_name.sdc

figure setup_wns_ps [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure hold_wns_ps  [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_parasitic_annotation -report_unannotated
exit 0
