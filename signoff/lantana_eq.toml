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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches end each clock's run of a scan chain and hold its last bit for half a cycle"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the AHB-Lite slave serves single transfers, so NONSEQ and SEQ are served alike and only htrans[1] tells a transfer from IDLE or BUSY"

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

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["request_toggle", "response_toggle", "u_grant_fifo.read_gray", "u_grant_fifo.ready_in_eq",
          "u_grant_fifo.u_write_pointer_sync.d"]
reason = "AHB request and response toggles, the grant FIFO's Gray pointers and its ready handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["eq_rst_n", "mac_rst_n", "hresetn"]
reason = "reset pins, asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["gen_port[0].u_record_controller.top_rst_n", "hclk_rst_n", "u_grant_fifo.mac_synced_rst_n"]
reason = "a domain's synchronized reset, taken into the reset synchronizer of the domain that must follow it"

[[crossing]]
scheme = "other"
from   = ["request_address[*]", "u_grant_fifo.input_message[*]"]
to     = ["scan_out"]
reason = "scan path only, listed ahead of the qualified AHB request entry, which would take it: the last hclk register of top chain 0 and the last mac_clk register of top chain 8 drive scan_out[0] and scan_out[8], which function mode times on eq_clk, and scan_en holds the chains off in function mode; which bit ends each chain follows the stitch by placement"

[[crossing]]
scheme = "qualified"
from   = ["response_error", "response_data"]
reason = "AHB response held on eq_clk until the response toggle, synchronized into hclk, selects it"

[[crossing]]
scheme = "qualified"
from   = ["request_write", "request_wdata", "request_address"]
reason = "AHB request held on hclk until the request toggle, synchronized into eq_clk, enables its capture"

[[crossing]]
scheme = "qualified"
from   = ["u_grant_fifo.entry"]
reason = "grant FIFO words, written on mac_clk and read on eq_clk only below the synchronized Gray write pointer"

[[crossing]]
scheme = "static"
from   = ["u_lane*.st_record"]
to     = ["gen_port[*].u_record_controller.store_record"]
reason = "record bits that the lane ties off, the valid flag (bit 63, high) and the tap field unused at FFE_TAPS 4 (bits 32 to 47, low), so its model gives them no clock"

[[crossing]]
scheme = "other"
from   = ["adc_rst*_n"]
to     = ["u_lane*.adc_rst_n"]
reason = "each port's reset passes straight to its lane, whose own reset synchronizer on adc_clk takes it"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_lane*.scan_in"]
reason = "scan path only: a scan_in port, timed on eq_clk, feeds the lane's first adc_clk chain cell, and scan_en holds it off in function mode"

# ---------------------------------------------------------------- power

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# The source points below are generated by scripts/bump_sources.py from
# the top's M9 straps, which 'make signoff' compares with them.
#
# Each rail enters through 16 um bump pads on a 50 um grid, VDD pads
# centred at (25 + 50i, 25 + 50j) um and VSS pads at (50 + 50i,
# 50 + 50j) um. Every M9 strap of the rail that runs under a pad is fed
# at the pad's centre line and 6 um to either side.
sources.VDD = [
  ["M9",  17.264,   19.0], ["M9",  17.264,   25.0], ["M9",  17.264,   31.0], ["M9",  28.064,   19.0],
  ["M9",  28.064,   25.0], ["M9",  28.064,   31.0], ["M9",  17.264,   69.0], ["M9",  17.264,   75.0],
  ["M9",  17.264,   81.0], ["M9",  28.064,   69.0], ["M9",  28.064,   75.0], ["M9",  28.064,   81.0],
  ["M9",  17.264,  119.0], ["M9",  17.264,  125.0], ["M9",  17.264,  131.0], ["M9",  28.064,  119.0],
  ["M9",  28.064,  125.0], ["M9",  28.064,  131.0], ["M9",  17.264,  169.0], ["M9",  17.264,  175.0],
  ["M9",  17.264,  181.0], ["M9",  28.064,  169.0], ["M9",  28.064,  175.0], ["M9",  28.064,  181.0],
  ["M9",  71.264,   19.0], ["M9",  71.264,   25.0], ["M9",  71.264,   31.0], ["M9",  82.064,   19.0],
  ["M9",  82.064,   25.0], ["M9",  82.064,   31.0], ["M9",  71.264,   69.0], ["M9",  71.264,   75.0],
  ["M9",  71.264,   81.0], ["M9",  82.064,   69.0], ["M9",  82.064,   75.0], ["M9",  82.064,   81.0],
  ["M9",  71.264,  119.0], ["M9",  71.264,  125.0], ["M9",  71.264,  131.0], ["M9",  82.064,  119.0],
  ["M9",  82.064,  125.0], ["M9",  82.064,  131.0], ["M9",  71.264,  169.0], ["M9",  71.264,  175.0],
  ["M9",  71.264,  181.0], ["M9",  82.064,  169.0], ["M9",  82.064,  175.0], ["M9",  82.064,  181.0],
  ["M9", 125.264,   19.0], ["M9", 125.264,   25.0], ["M9", 125.264,   31.0], ["M9", 125.264,   69.0],
  ["M9", 125.264,   75.0], ["M9", 125.264,   81.0], ["M9", 125.264,  119.0], ["M9", 125.264,  125.0],
  ["M9", 125.264,  131.0], ["M9", 125.264,  169.0], ["M9", 125.264,  175.0], ["M9", 125.264,  181.0],
  ["M9", 168.464,   19.0], ["M9", 168.464,   25.0], ["M9", 168.464,   31.0], ["M9", 179.264,   19.0],
  ["M9", 179.264,   25.0], ["M9", 179.264,   31.0], ["M9", 168.464,   69.0], ["M9", 168.464,   75.0],
  ["M9", 168.464,   81.0], ["M9", 179.264,   69.0], ["M9", 179.264,   75.0], ["M9", 179.264,   81.0],
  ["M9", 168.464,  119.0], ["M9", 168.464,  125.0], ["M9", 168.464,  131.0], ["M9", 179.264,  119.0],
  ["M9", 179.264,  125.0], ["M9", 179.264,  131.0], ["M9", 168.464,  169.0], ["M9", 168.464,  175.0],
  ["M9", 168.464,  181.0], ["M9", 179.264,  169.0], ["M9", 179.264,  175.0], ["M9", 179.264,  181.0],
  ["M9", 222.464,   19.0], ["M9", 222.464,   25.0], ["M9", 222.464,   31.0], ["M9", 222.464,   69.0],
  ["M9", 222.464,   75.0], ["M9", 222.464,   81.0], ["M9", 222.464,  119.0], ["M9", 222.464,  125.0],
  ["M9", 222.464,  131.0], ["M9", 222.464,  169.0], ["M9", 222.464,  175.0], ["M9", 222.464,  181.0],
  ["M9", 276.464,   19.0], ["M9", 276.464,   25.0], ["M9", 276.464,   31.0], ["M9", 276.464,   69.0],
  ["M9", 276.464,   75.0], ["M9", 276.464,   81.0], ["M9", 276.464,  119.0], ["M9", 276.464,  125.0],
  ["M9", 276.464,  131.0], ["M9", 276.464,  169.0], ["M9", 276.464,  175.0], ["M9", 276.464,  181.0],
  ["M9", 319.664,   19.0], ["M9", 319.664,   25.0], ["M9", 319.664,   31.0], ["M9", 330.464,   19.0],
  ["M9", 330.464,   25.0], ["M9", 330.464,   31.0], ["M9", 319.664,   69.0], ["M9", 319.664,   75.0],
  ["M9", 319.664,   81.0], ["M9", 330.464,   69.0], ["M9", 330.464,   75.0], ["M9", 330.464,   81.0],
  ["M9", 319.664,  119.0], ["M9", 319.664,  125.0], ["M9", 319.664,  131.0], ["M9", 330.464,  119.0],
  ["M9", 330.464,  125.0], ["M9", 330.464,  131.0], ["M9", 319.664,  169.0], ["M9", 319.664,  175.0],
  ["M9", 319.664,  181.0], ["M9", 330.464,  169.0], ["M9", 330.464,  175.0], ["M9", 330.464,  181.0],
  ["M9", 373.664,   19.0], ["M9", 373.664,   25.0], ["M9", 373.664,   31.0], ["M9", 373.664,   69.0],
  ["M9", 373.664,   75.0], ["M9", 373.664,   81.0], ["M9", 373.664,  119.0], ["M9", 373.664,  125.0],
  ["M9", 373.664,  131.0], ["M9", 373.664,  169.0], ["M9", 373.664,  175.0], ["M9", 373.664,  181.0],
  ["M9", 427.664,   19.0], ["M9", 427.664,   25.0], ["M9", 427.664,   31.0], ["M9", 427.664,   69.0],
  ["M9", 427.664,   75.0], ["M9", 427.664,   81.0], ["M9", 427.664,  119.0], ["M9", 427.664,  125.0],
  ["M9", 427.664,  131.0], ["M9", 427.664,  169.0], ["M9", 427.664,  175.0], ["M9", 427.664,  181.0],
]
sources.VSS = [
  ["M9",  46.064,   44.0], ["M9",  46.064,   50.0], ["M9",  46.064,   56.0], ["M9",  56.864,   44.0],
  ["M9",  56.864,   50.0], ["M9",  56.864,   56.0], ["M9",  46.064,   94.0], ["M9",  46.064,  100.0],
  ["M9",  46.064,  106.0], ["M9",  56.864,   94.0], ["M9",  56.864,  100.0], ["M9",  56.864,  106.0],
  ["M9",  46.064,  144.0], ["M9",  46.064,  150.0], ["M9",  46.064,  156.0], ["M9",  56.864,  144.0],
  ["M9",  56.864,  150.0], ["M9",  56.864,  156.0], ["M9",  46.064,  194.0], ["M9",  46.064,  200.0],
  ["M9",  46.064,  206.0], ["M9",  56.864,  194.0], ["M9",  56.864,  200.0], ["M9",  56.864,  206.0],
  ["M9", 100.064,   44.0], ["M9", 100.064,   50.0], ["M9", 100.064,   56.0], ["M9", 100.064,   94.0],
  ["M9", 100.064,  100.0], ["M9", 100.064,  106.0], ["M9", 100.064,  144.0], ["M9", 100.064,  150.0],
  ["M9", 100.064,  156.0], ["M9", 100.064,  194.0], ["M9", 100.064,  200.0], ["M9", 100.064,  206.0],
  ["M9", 143.264,   44.0], ["M9", 143.264,   50.0], ["M9", 143.264,   56.0], ["M9", 154.064,   44.0],
  ["M9", 154.064,   50.0], ["M9", 154.064,   56.0], ["M9", 143.264,   94.0], ["M9", 143.264,  100.0],
  ["M9", 143.264,  106.0], ["M9", 154.064,   94.0], ["M9", 154.064,  100.0], ["M9", 154.064,  106.0],
  ["M9", 143.264,  144.0], ["M9", 143.264,  150.0], ["M9", 143.264,  156.0], ["M9", 154.064,  144.0],
  ["M9", 154.064,  150.0], ["M9", 154.064,  156.0], ["M9", 143.264,  194.0], ["M9", 143.264,  200.0],
  ["M9", 143.264,  206.0], ["M9", 154.064,  194.0], ["M9", 154.064,  200.0], ["M9", 154.064,  206.0],
  ["M9", 197.264,   44.0], ["M9", 197.264,   50.0], ["M9", 197.264,   56.0], ["M9", 197.264,   94.0],
  ["M9", 197.264,  100.0], ["M9", 197.264,  106.0], ["M9", 197.264,  144.0], ["M9", 197.264,  150.0],
  ["M9", 197.264,  156.0], ["M9", 197.264,  194.0], ["M9", 197.264,  200.0], ["M9", 197.264,  206.0],
  ["M9", 251.264,   44.0], ["M9", 251.264,   50.0], ["M9", 251.264,   56.0], ["M9", 251.264,   94.0],
  ["M9", 251.264,  100.0], ["M9", 251.264,  106.0], ["M9", 251.264,  144.0], ["M9", 251.264,  150.0],
  ["M9", 251.264,  156.0], ["M9", 251.264,  194.0], ["M9", 251.264,  200.0], ["M9", 251.264,  206.0],
  ["M9", 294.464,   44.0], ["M9", 294.464,   50.0], ["M9", 294.464,   56.0], ["M9", 305.264,   44.0],
  ["M9", 305.264,   50.0], ["M9", 305.264,   56.0], ["M9", 294.464,   94.0], ["M9", 294.464,  100.0],
  ["M9", 294.464,  106.0], ["M9", 305.264,   94.0], ["M9", 305.264,  100.0], ["M9", 305.264,  106.0],
  ["M9", 294.464,  144.0], ["M9", 294.464,  150.0], ["M9", 294.464,  156.0], ["M9", 305.264,  144.0],
  ["M9", 305.264,  150.0], ["M9", 305.264,  156.0], ["M9", 294.464,  194.0], ["M9", 294.464,  200.0],
  ["M9", 294.464,  206.0], ["M9", 305.264,  194.0], ["M9", 305.264,  200.0], ["M9", 305.264,  206.0],
  ["M9", 348.464,   44.0], ["M9", 348.464,   50.0], ["M9", 348.464,   56.0], ["M9", 348.464,   94.0],
  ["M9", 348.464,  100.0], ["M9", 348.464,  106.0], ["M9", 348.464,  144.0], ["M9", 348.464,  150.0],
  ["M9", 348.464,  156.0], ["M9", 348.464,  194.0], ["M9", 348.464,  200.0], ["M9", 348.464,  206.0],
  ["M9", 402.464,   44.0], ["M9", 402.464,   50.0], ["M9", 402.464,   56.0], ["M9", 402.464,   94.0],
  ["M9", 402.464,  100.0], ["M9", 402.464,  106.0], ["M9", 402.464,  144.0], ["M9", 402.464,  150.0],
  ["M9", 402.464,  156.0], ["M9", 402.464,  194.0], ["M9", 402.464,  200.0], ["M9", 402.464,  206.0],
]
