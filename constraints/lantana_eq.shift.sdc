# ----------------------------------------------------------------------
# lantana_eq.shift.sdc
# Top-level constraints in scan shift
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks

# One tester clock drives every clock pin, so the trees of all clocks
# are compared edge to edge.
create_clock -name scan_clk -period 10000 [get_ports {eq_clk adc_clk* mac_clk hclk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# scan_en is high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- derates

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it is derated twice as far.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- drive and load

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- ports

# The tester changes inputs and samples outputs no earlier than the
# clock and within 3 ns of it.
set scan_side [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] smp* grant_valid grant_end grant_port[*] grant_onu[*] grant_rate grant_pre[*]
                       hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$scan_side -min 0    $inputs
set_input_delay {*}$scan_side -max 3000 $inputs

set outputs [all_outputs]
set_output_delay {*}$scan_side -min 0    $outputs
set_output_delay {*}$scan_side -max 3000 $outputs

# Every reset pin may fall and rise at any time and reaches only the
# synchronizers of its own domain. It is bounded like a crossing and has
# no hold check.
set resets [get_ports {eq_rst_n adc_rst*_n mac_rst_n hresetn}]
set_max_delay 884 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
