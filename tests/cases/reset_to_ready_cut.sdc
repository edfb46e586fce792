# ----------------------------------------------------------------------
# reset_to_ready_cut.sdc
# grant_ready left to follow eq_rst_n through registers only
# ----------------------------------------------------------------------

# The mac_clk reset synchronizer that takes the eq_clk reset passes no
# reset arc, so eq_rst_n reaches grant_ready only through clocked stages.
set_disable_timing -from RESETN -to QN \
  [get_cells {u_grant_fifo.u_eq_reset_ready_sync.* u_grant_fifo.eq_synced_in_mac_rst_n*}]
