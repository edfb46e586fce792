# ----------------------------------------------------------------------
# lantana_eq.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/lantana_eq.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files

[files]
synth = "build/lantana_eq/1_synth.v"
odb   = "build/lantana_eq/final.odb"
gds   = "build/lantana_eq/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/lantana_eq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lantana_eq.shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "eq_lane"
lef  = "build/eq_lane/views/eq_lane.lef"
gds  = "build/eq_lane/final.gds"
lib  = { slow = "build/eq_lane/views/eq_lane_ss.lib", typical = "build/eq_lane/views/eq_lane_tt.lib", fast = "build/eq_lane/views/eq_lane_ff.lib" }

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted by the flow after floorplan"

# ---------------------------------------------------------------- ports

# Budgets that the specification leaves to the implementation: the
# grant handshake's ready output on the grant budget, scan ports in
# function mode, and every port in shift mode.

[[timing.port]]
name      = ["grant_ready"]
modes     = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.010, 0.100]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
