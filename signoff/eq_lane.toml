# ----------------------------------------------------------------------
# eq_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------

include = "signoff/eq_lane.limits.toml"
design  = "designs/eq_lane.json"
patience = 3

# ---------------------------------------------------------------- files

[files]
synth = "build/eq_lane/1_synth.v"
odb   = "build/eq_lane/final.odb"
gds   = "build/eq_lane/final.gds"

# ---------------------------------------------------------------- macros

# The lane holds no memory, but its bench is the top's, which does.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/eq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_lane.shift.sdc"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after floorplan"

# ---------------------------------------------------------------- ports

# Lane budgets derived from the top's budgets and register stages in the
# specification, Section 10.

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.040, 0.374]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = ["ld_*", "end_*", "cfg_*", "eq_rst_n", "scan_in*"]
modes    = ["func"]
input_ns = [0.010, 0.200]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = ["eq_clk", "adc_clk", "adc_rst_n", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["phs_*", "dec_*", "st_*", "stat_*"]
modes     = ["func"]
output_ns = [-0.015, 0.428]
load_ff   = 4

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [-0.015, 0.100]
load_ff   = 4

[[timing.port]]
name     = ["smp_*", "ld_*", "end_*", "cfg_*", "eq_rst_n", "scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["phs_*", "dec_*", "st_*", "stat_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 3.0]
load_ff   = 4

# ---------------------------------------------------------------- structure

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches end each clock's run of a scan chain and hold its last bit for half a cycle"

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
