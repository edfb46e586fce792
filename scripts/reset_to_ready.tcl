# ----------------------------------------------------------------------
# reset_to_ready.tcl
# Delay from each reset pin to grant_ready's fall
# ----------------------------------------------------------------------

# Run as: CORNER=SS TOP_NETLIST=... LANE_LIB=... [TOP_SPEF=...] [EXTRA_SDC=...]
#         sta -no_init -exit scripts/reset_to_ready.tcl
# Results are printed as RESULT lines.

source flow/lib/kit.tcl

set corner $::env(CORNER)

# ---------------------------------------------------------------- design

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_liberty $::env(LANE_LIB)
read_verilog $::env(TOP_NETLIST)
link_design lantana_eq
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  puts "RESULT parasitics extracted"
} else {
  puts "RESULT parasitics none"
}

# ---------------------------------------------------------------- ports

# A reset pin reaches grant_ready only through the asynchronous reset of
# a reset synchronizer, so those arcs are timed here. No clock is
# defined, which leaves only the reset paths.
set sta_preset_clear_arcs_enabled 1
set_driving_cell -lib_cell $port_buffer [all_inputs]
set_load 4 [all_outputs]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

# ---------------------------------------------------------------- paths

foreach reset {mac_rst_n eq_rst_n} {
  set ends [find_timing_paths -from [get_ports $reset] -fall_to [get_ports grant_ready] \
              -unconstrained -path_delay max]
  if {![llength $ends]} {
    puts "RESULT $corner $reset none"
    continue
  }
  set end [lindex $ends 0]
  puts "RESULT $corner $reset [format %.1f [expr {[[$end path] arrival] * 1e12}]]"
  report_checks -from [get_ports $reset] -fall_to [get_ports grant_ready] \
    -unconstrained -path_delay max -fields {slew cap} -digits 1
}
