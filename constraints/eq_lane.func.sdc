# ----------------------------------------------------------------------
# eq_lane.func.sdc
# Lane partition constraints in function mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks

create_clock -name eq_clk  -period 884 [get_ports eq_clk]
create_clock -name adc_clk -period 884 [get_ports adc_clk]

set_clock_uncertainty -setup 26.52 [get_clocks {eq_clk adc_clk}]
set_clock_uncertainty -hold  10    [get_clocks {eq_clk adc_clk}]

# scan_en is low whenever the lane runs its function
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- drive and load

# The top's timing model is written without the input driver, whose
# delay would otherwise be counted into every arc of the model.
if {![info exists ::views_sdc]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------- adc_clk ports

# The front end's window of 40 to 354 ps reaches the lane pins with up
# to 20 ps more of top-level port buffer and wire.
set sample_ports [get_ports {smp_data[*] smp_valid smp_first smp_phase[*]}]
if {[info exists ::flow_sample_pins]} {
  # In the flow alone: the front end launches its samples against the
  # clock that it forwards with them, at the pin, so the earliest sample
  # is timed from the pin and hold repair delays it against the whole
  # adc_clk tree. The latest keeps the budget from the register that
  # sign-off takes as the mean, at its late arrival at the flow's setup
  # corner, as a number, since OpenSTA keeps one reference for each port
  # and clock. Sign-off reads the branch below, and
  # scripts/flat_timing.py times the samples from the pin.
  set late 0.0
  set adc_side [at_mean_arrival adc_clk]
  if {[llength $adc_side] == 4} {
    set vertex [lindex [[lindex $adc_side 3] vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$clock eq "adc_clk" && $corner eq $::flow_sample_pins && $edge eq "rise"} {
        set late [sta::time_sta_ui $seconds]
      }
    }
  }
  set_input_delay -clock adc_clk -min 40 $sample_ports
  set_input_delay -clock adc_clk -max [expr {374 + $late}] $sample_ports
} else {
  set adc_side [at_mean_arrival adc_clk]
  set_input_delay {*}$adc_side -min 40  $sample_ports
  set_input_delay {*}$adc_side -max 374 $sample_ports
}

# ---------------------------------------------------------------- eq_clk ports

set eq_side [at_mean_arrival eq_clk]

# Every eq_clk port meets a top register. Inputs come from spine
# registers within about 40 um of the pin, whose clock-to-output and
# one buffered wire take under 200 ps at SS, and the lane keeps the rest
# for the logic in front of its first register. Outputs give the top
# half of the period left after setup uncertainty, 428 ps. The top's
# launch is at least 10 ps after the clock, and its capture needs 10 ps
# of hold plus the 5 ps that the lane keeps for the flat read.
set from_spine [get_ports {ld_* end_* cfg_* eq_rst_n scan_in[*]}]
set_input_delay {*}$eq_side -min 10  $from_spine
set_input_delay {*}$eq_side -max 200 $from_spine

set to_spine [get_ports {phs_* dec_* st_* stat_*}]
set_output_delay {*}$eq_side -min -15 $to_spine
set_output_delay {*}$eq_side -max 428 $to_spine

# scan_out carries nothing in function mode. Its last lockup latch opens
# on the falling edge, so it is given all but 100 ps of the cycle.
set_output_delay {*}$eq_side -min -15 [get_ports {scan_out[*]}]
set_output_delay {*}$eq_side -max 100 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- crossings

# Elastic buffer entries, the Gray write pointer, the write side's ready
# flag and its reset cross from adc_clk to eq_clk through synchronizers. Each
# path is held to one period so that no crossing outgrows its
# synchronizer, and hold is not checked because the two clocks have no
# fixed phase.
set_max_delay 884 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks eq_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks eq_clk]

# The eq_clk reset reaches the write side through a synchronizer,
# bounded the same way for the same reason.
set_max_delay 884 -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks adc_clk]

# adc_rst_n may fall and rise at any time and reaches only the write
# side's synchronizers. It is bounded like a crossing and has no hold check.
set_max_delay 884 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]
