# ----------------------------------------------------------------------
# eq_lane_unmatched.sdc
# Lane constraints with one name that matches nothing
# ----------------------------------------------------------------------

source constraints/eq_lane.func.sdc

# The lane has no port of this name, so the checks must fail.
set_max_delay 884 -ignore_clock_latency -from [get_ports smp_strobe]
