# ----------------------------------------------------------------------
# clock.tcl
# Lane clock tree and repair settings
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is about a third of
# the platform's average clock figure.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- tree

# BUFx12 in SLVT keeps eq_clk inside its 220 ps at SS. An RVT tree of
# the same shape reached 337 ps.
set clock_buffer      BUFx12_ASAP7_75t_SL
set clock_root_buffer BUFx12_ASAP7_75t_SL

# Every cell must serve the function, so the builder adds no dummy
# loads. Gated and free branches are balanced by its delay buffers.
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets]

# Root buffers of these clocks are moved to their pins after the tree
# is built, which took 23 ps off eq_clk's insertion at SS.
set clock_roots_at_pins {eq_clk adc_clk}

# ---------------------------------------------------------------- repair

# Extracted wires cost the FFE sum paths 20 ps of setup against the
# global route estimate, mostly as skew between the gated and the free
# branches of eq_clk, so setup is repaired with 30 ps in hand. Hold
# keeps room for the same change and for the 5 ps that the top's flat
# read costs port paths.
set setup_margin_ps 30
set hold_margin_ps  15

# Broadcast nets of more than this fanout whose loads read over the
# split slew on the global routes get a buffer among their far loads.
# The estimate read 265 ps where extraction found 342 ps.
set split_fanout   16
set split_slew_ps  240
set split_buffer   BUFx4_ASAP7_75t_R
