# ----------------------------------------------------------------------
# eco.tcl
# Top timing repair ahead of legalization
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -skip_pin_swap
