# ----------------------------------------------------------------------
# lantana_eq.limits.toml
# Top-level limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000                    # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.5                # the top's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0    # assumed per SRAM

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "eq_clk"
modes          = ["func"]
period_ns      = 0.884
uncertainty_ns = [0.010, 0.02652]

[[timing.clock]]
name           = "adc_clk*"
modes          = ["func"]
period_ns      = 0.884
uncertainty_ns = [0.010, 0.02652]

[[timing.clock]]
name           = "mac_clk"
modes          = ["func"]
period_ns      = 1.286
uncertainty_ns = [0.010, 0.03858]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ---------------------------------------------------------------- ports

# samples from the front ends, on adc_clkN
[[timing.port]]
name     = ["smp*"]
modes    = ["func"]
input_ns = [0.040, 0.354]

# timing phase to the front ends, on eq_clk
[[timing.port]]
name      = ["phs*"]
modes     = ["func"]
output_ns = [0.0, 0.354]

# decisions to the FEC, on eq_clk
[[timing.port]]
name      = ["dec*"]
modes     = ["func"]
output_ns = [-0.020, 0.400]

# grants from the MAC, on mac_clk
[[timing.port]]
name     = ["grant_*"]
modes    = ["func"]
input_ns = [0.0, 0.640]

# AHB-Lite, on hclk
[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 1.375]
output_ns = [0.0, 1.375]

# ---------------------------------------------------------------- goals

# decided bits of all eight ports per ns in the sustained workload run
[[goal]]
figure = "bench_throughput_gbps"
min    = 199.0

# latencies that the architecture fixes, from the latency run, in eq_clk cycles
[[goal]]
figure = "bench_dfe_loop_cycles"
max    = 1

[[goal]]
figure = "bench_lms_latency_cycles"
max    = 11

[[goal]]
figure = "bench_grant_latency_cycles"
max    = 14

# outline at RTL freeze: lanes at 53% starting utilization, 2:1 die of 439.56 x 219.78 um
[[goal]]
figure = "die_area_um2"
max    = 96607
