# ----------------------------------------------------------------------
# reset_crossing_lane_reset.sed
# Reset tree edit that gates the lanes' reset asynchronously
# ----------------------------------------------------------------------

# The synchronizer output is ANDed into the lanes' reset, so its
# assertion reaches every lane's third reset stage unsynchronized and
# the reset-crossing check must report all eight.
s/assign lane_rst_n = stage2_rst_n;/assign lane_rst_n = stage2_rst_n \& synced_rst_n;/
