# ----------------------------------------------------------------------
# four_state_lane_no_reset.sed
# Lane RTL edit that never resets the lane
# ----------------------------------------------------------------------

# The lane's last reset stage is held released, so its registers keep
# their unknown start values and the four-state check must fail.
s/rst_n <= eq_rst_n;/rst_n <= 1'b1;/
