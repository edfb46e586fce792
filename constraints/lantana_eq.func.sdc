# ----------------------------------------------------------------------
# lantana_eq.func.sdc
# Top-level constraints in function mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set ports {0 1 2 3 4 5 6 7}

# ---------------------------------------------------------------- clocks

create_clock -name eq_clk  -period 884  [get_ports eq_clk]
create_clock -name mac_clk -period 1286 [get_ports mac_clk]
create_clock -name hclk    -period 2500 [get_ports hclk]
foreach port $ports {
  create_clock -name adc_clk$port -period 884 [get_ports adc_clk$port]
}

set_clock_uncertainty -setup 26.52 [get_clocks {eq_clk adc_clk*}]
set_clock_uncertainty -setup 38.58 [get_clocks mac_clk]
set_clock_uncertainty -setup 75    [get_clocks hclk]
set_clock_uncertainty -hold  10    [all_clocks]

# scan_en is low whenever the block runs its function
set_case_analysis 0 [get_ports scan_en]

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

# ---------------------------------------------------------------- adc_clkN ports

# Each sample port reaches its lane pin through a port buffer of its
# own in the edge band, which the lane's sample budget allows for.
foreach port $ports {
  set adc_side [at_mean_arrival adc_clk$port]
  set samples [get_ports "smp${port}_data\[*\] smp${port}_valid smp${port}_first smp${port}_phase\[*\]"]
  set_input_delay {*}$adc_side -min 40  $samples
  set_input_delay {*}$adc_side -max 354 $samples
}

# ---------------------------------------------------------------- eq_clk ports

set eq_side [at_mean_arrival eq_clk]

set phase [get_ports {phs*_data[*] phs*_valid}]
set_output_delay {*}$eq_side -min 0   $phase
set_output_delay {*}$eq_side -max 354 $phase

set decisions [get_ports {dec*_data[*] dec*_valid}]
set_output_delay {*}$eq_side -min -20 $decisions
set_output_delay {*}$eq_side -max 400 $decisions

# Scan ports carry nothing in function mode. They are timed against
# eq_clk so that no path through them goes unchecked. A chain runs from
# the west edge into a lane anywhere on the die, and from there through
# top registers back to the west edge, so each side is given all but
# 100 ps of the cycle.
set_input_delay  {*}$eq_side -min 10  [get_ports {scan_in[*]}]
set_input_delay  {*}$eq_side -max 100 [get_ports {scan_in[*]}]
set_output_delay {*}$eq_side -min 0   [get_ports {scan_out[*]}]
set_output_delay {*}$eq_side -max 100 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- mac_clk ports

set mac_side [at_mean_arrival mac_clk]
set grants [get_ports {grant_valid grant_end grant_port[*] grant_onu[*] grant_rate grant_pre[*]}]
set_input_delay  {*}$mac_side -min 0   $grants
set_input_delay  {*}$mac_side -max 640 $grants
set_output_delay {*}$mac_side -min 0   [get_ports grant_ready]
set_output_delay {*}$mac_side -max 640 [get_ports grant_ready]

# ---------------------------------------------------------------- hclk ports

set ahb_side [at_mean_arrival hclk]
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$ahb_side -min 0    $ahb_in
set_input_delay  {*}$ahb_side -max 1375 $ahb_in
set_output_delay {*}$ahb_side -min 0    $ahb_out
set_output_delay {*}$ahb_side -max 1375 $ahb_out

# ---------------------------------------------------------------- crossings

# The grant FIFO, the AHB bridge and the reset handshakes cross between
# eq_clk and mac_clk or hclk through synchronizers. Each path is held to
# one eq_clk period so that no crossing outgrows its synchronizer, and
# hold is not checked because the clocks have no fixed phase.
set_max_delay 884 -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks {mac_clk hclk}]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks {mac_clk hclk}]

# The same holds in the other direction, into eq_clk.
set_max_delay 884 -ignore_clock_latency -from [get_clocks {mac_clk hclk}] -to [get_clocks eq_clk]
set_false_path -hold -from [get_clocks {mac_clk hclk}] -to [get_clocks eq_clk]

# A scan_in port, timed on eq_clk, feeds the lane's first chain cell on
# adc_clkN. This path only shifts, so it is bounded like a crossing in
# function mode.
set_max_delay 884 -ignore_clock_latency -from [get_clocks eq_clk] -to [get_clocks adc_clk*]
set_false_path -hold -from [get_clocks eq_clk] -to [get_clocks adc_clk*]

# Every reset pin may fall and rise at any time and reaches only the
# synchronizers of its own domain. It is bounded like a crossing and has
# no hold check.
set resets [get_ports {eq_rst_n adc_rst*_n mac_rst_n hresetn}]
set_max_delay 884 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
