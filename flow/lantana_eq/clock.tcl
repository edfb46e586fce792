# ----------------------------------------------------------------------
# clock.tcl
# Top clock tree settings
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is about a third of
# the platform's average clock figure.
set_wire_rc -clock -layer M5

set clock_buffer      BUFx12_ASAP7_75t_R
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_nets        {eq_clk mac_clk hclk}

# The SRAM clock pins come off the macro tree before clock tree
# synthesis and hang on a node about 50 ps ahead of the leaves that
# launch their inputs, so that the SRAM's hold is met by skew.
set sram_clock_lead_ps 50
