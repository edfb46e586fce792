# ----------------------------------------------------------------------
# clock.tcl
# Lane clock tree settings
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is about a third of
# the platform's average clock figure.
set_wire_rc -clock -layer M5

set clock_buffer      BUFx12_ASAP7_75t_R
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_nets        {eq_clk adc_clk}
