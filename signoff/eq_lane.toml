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

# The record format is fixed for every FFE_TAPS setting. With 4 taps,
# bits 47:32 hold the unused taps 4 and 5, so they are read nowhere and
# stored as zero, and every stored record has its valid bit set.
[[allow]]
what   = "constant_output"
names  = ["st_record[32]", "st_record[33]", "st_record[34]",
          "st_record[35]", "st_record[36]", "st_record[37]",
          "st_record[38]", "st_record[39]", "st_record[40]",
          "st_record[41]", "st_record[42]", "st_record[43]",
          "st_record[44]", "st_record[45]", "st_record[46]",
          "st_record[47]", "st_record[63]"]
reason = "unused taps 4 and 5 store as zero with FFE_TAPS 4, and a stored record is always valid"

[[allow]]
what   = "unread_input"
names  = ["ld_record[32]", "ld_record[33]", "ld_record[34]",
          "ld_record[35]", "ld_record[36]", "ld_record[37]",
          "ld_record[38]", "ld_record[39]", "ld_record[40]",
          "ld_record[41]", "ld_record[42]", "ld_record[43]",
          "ld_record[44]", "ld_record[45]", "ld_record[46]",
          "ld_record[47]"]
reason = "taps 4 and 5 of a loaded record are unused with FFE_TAPS 4"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.u_write_pointer_sync.d"]
reason = "the elastic buffer's Gray-coded write pointer, two stages into eq_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.u_write_ready_sync.d"]
reason = "the write side's ready level, two stages into eq_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_elastic_buffer.u_eq_reset_sync.stage1"]
reason = "the eq_clk reset, brought into adc_clk through two stages to hold the write side"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n"]
reason = "the adc_rst_n pin, taken by the write side's two synchronizers only: the reset synchronizer, which asserts at once, and a two-stage synchronizer that asserts and releases on adc_clk for the write side registers"

[[crossing]]
scheme = "reset"
from   = ["u_elastic_buffer.adc_local_rst_n"]
to     = ["u_elastic_buffer.u_adc_reset_eq_sync.stage1"]
reason = "the adc_clk reset synchronizer's output, which falls as soon as adc_rst_n does, brought into eq_clk through two stages to hold the read side, also while adc_clk is stopped"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.entries"]
reason = "elastic buffer words, read only after the synchronized Gray write pointer shows them written"

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
