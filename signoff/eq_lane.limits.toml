# ----------------------------------------------------------------------
# eq_lane.limits.toml
# Lane partition limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 54000                    # twice the estimate of 27,000

[limits]
ir_drop_pct = 0.5                # the lane's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "eq_clk"
modes          = ["func"]
period_ns      = 0.884
uncertainty_ns = [0.010, 0.02652]

[[timing.clock]]
name           = "adc_clk"
modes          = ["func"]
period_ns      = 0.884
uncertainty_ns = [0.010, 0.02652]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]
