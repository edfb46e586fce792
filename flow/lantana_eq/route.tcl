# ----------------------------------------------------------------------
# route.tcl
# Top global routing settings
# ----------------------------------------------------------------------

# The spine's horizontal traffic passes over the SRAMs on M6 alone. With
# the platform's reduction of 0.25 on M2, M4 and M6, a trial route of the
# clock-tree database overflowed on 707 gcells after five iterations,
# most of them over and beside the SRAM of port 5; with 0.15 on those
# three layers it ended with 4 after twenty. The top's cells fill under a
# fifth of the spine, so the tracks given back here are free for the
# detailed router.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}

# Broadcast nets whose far loads read over the slew limit after global
# routing are split behind buffers of their own, as in the lane.
set split_fanout   16
set split_slew_ps  240
set split_buffer   BUFx4_ASAP7_75t_R
