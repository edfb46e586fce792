# ----------------------------------------------------------------------
# flat_timing_late_lane.sdc
# Ideal clock 300 ps late at one lane's registers
# ----------------------------------------------------------------------

# Lane 3 is clocked 300 ps after the top, so the top's registers that
# feed it must show a hold miss in the flat timing check.
set_clock_latency 300 [get_pins u_lane3/*/CLK]
