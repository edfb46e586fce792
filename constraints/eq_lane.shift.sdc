# ----------------------------------------------------------------------
# eq_lane.shift.sdc
# Lane partition constraints in scan shift
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks

# One tester clock drives both clock pins, so the eq_clk and adc_clk
# trees are compared edge to edge.
create_clock -name scan_clk -period 10000 [get_ports {eq_clk adc_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]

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

# ---------------------------------------------------------------- ports

# The tester and the top change inputs and sample outputs no earlier
# than the clock and within 3 ns of it.
set scan_side [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] smp_* ld_* end_* cfg_* eq_rst_n}]
set_input_delay {*}$scan_side -min 0    $inputs
set_input_delay {*}$scan_side -max 3000 $inputs

set outputs [all_outputs]
set_output_delay {*}$scan_side -min 0    $outputs
set_output_delay {*}$scan_side -max 3000 $outputs

# adc_rst_n may fall and rise at any time and reaches only the write
# side's synchronizers. It is bounded by one eq_clk period and has no hold
# check.
set_max_delay 884 -ignore_clock_latency -from [get_ports adc_rst_n]
set_false_path -hold -from [get_ports adc_rst_n]
