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
reason = "reset pins, each taken in its own domain by two synchronizers only: the reset synchronizer, which asserts at once and releases after two stages, and a two-stage synchronizer that asserts and releases on the clock for the registers"

[[crossing]]
scheme = "reset"
from   = ["gen_port[0].u_record_controller.top_rst_n", "hclk_rst_n", "u_grant_fifo.mac_synced_rst_n"]
reason = "a domain's synchronized reset, taken into a two-stage synchronizer of the domain that must follow it, so that its registers enter and leave reset on their own clock"

[[crossing]]
scheme = "reset"
from   = ["eq_synced_rst_n"]
reason = "the eq_clk reset synchronizer's output, taken at the asynchronous reset of a mac_clk reset synchronizer whose output only holds grant_ready low, so that grant_ready falls as soon as eq_rst_n falls"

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
# at the pad's centre line and 6 um to either side. The straps stand
# 5 um either side of each pad's centre, so every pad feeds two.
sources.VDD = [
  ["M9",  20.000,   19.0], ["M9",  20.000,   25.0], ["M9",  20.000,   31.0], ["M9",  30.000,   19.0],
  ["M9",  30.000,   25.0], ["M9",  30.000,   31.0], ["M9",  20.000,   69.0], ["M9",  20.000,   75.0],
  ["M9",  20.000,   81.0], ["M9",  30.000,   69.0], ["M9",  30.000,   75.0], ["M9",  30.000,   81.0],
  ["M9",  20.000,  119.0], ["M9",  20.000,  125.0], ["M9",  20.000,  131.0], ["M9",  30.000,  119.0],
  ["M9",  30.000,  125.0], ["M9",  30.000,  131.0], ["M9",  20.000,  169.0], ["M9",  20.000,  175.0],
  ["M9",  20.000,  181.0], ["M9",  30.000,  169.0], ["M9",  30.000,  175.0], ["M9",  30.000,  181.0],
  ["M9",  70.000,   19.0], ["M9",  70.000,   25.0], ["M9",  70.000,   31.0], ["M9",  80.000,   19.0],
  ["M9",  80.000,   25.0], ["M9",  80.000,   31.0], ["M9",  70.000,   69.0], ["M9",  70.000,   75.0],
  ["M9",  70.000,   81.0], ["M9",  80.000,   69.0], ["M9",  80.000,   75.0], ["M9",  80.000,   81.0],
  ["M9",  70.000,  119.0], ["M9",  70.000,  125.0], ["M9",  70.000,  131.0], ["M9",  80.000,  119.0],
  ["M9",  80.000,  125.0], ["M9",  80.000,  131.0], ["M9",  70.000,  169.0], ["M9",  70.000,  175.0],
  ["M9",  70.000,  181.0], ["M9",  80.000,  169.0], ["M9",  80.000,  175.0], ["M9",  80.000,  181.0],
  ["M9", 120.000,   19.0], ["M9", 120.000,   25.0], ["M9", 120.000,   31.0], ["M9", 130.000,   19.0],
  ["M9", 130.000,   25.0], ["M9", 130.000,   31.0], ["M9", 120.000,   69.0], ["M9", 120.000,   75.0],
  ["M9", 120.000,   81.0], ["M9", 130.000,   69.0], ["M9", 130.000,   75.0], ["M9", 130.000,   81.0],
  ["M9", 120.000,  119.0], ["M9", 120.000,  125.0], ["M9", 120.000,  131.0], ["M9", 130.000,  119.0],
  ["M9", 130.000,  125.0], ["M9", 130.000,  131.0], ["M9", 120.000,  169.0], ["M9", 120.000,  175.0],
  ["M9", 120.000,  181.0], ["M9", 130.000,  169.0], ["M9", 130.000,  175.0], ["M9", 130.000,  181.0],
  ["M9", 170.000,   19.0], ["M9", 170.000,   25.0], ["M9", 170.000,   31.0], ["M9", 180.000,   19.0],
  ["M9", 180.000,   25.0], ["M9", 180.000,   31.0], ["M9", 170.000,   69.0], ["M9", 170.000,   75.0],
  ["M9", 170.000,   81.0], ["M9", 180.000,   69.0], ["M9", 180.000,   75.0], ["M9", 180.000,   81.0],
  ["M9", 170.000,  119.0], ["M9", 170.000,  125.0], ["M9", 170.000,  131.0], ["M9", 180.000,  119.0],
  ["M9", 180.000,  125.0], ["M9", 180.000,  131.0], ["M9", 170.000,  169.0], ["M9", 170.000,  175.0],
  ["M9", 170.000,  181.0], ["M9", 180.000,  169.0], ["M9", 180.000,  175.0], ["M9", 180.000,  181.0],
  ["M9", 220.000,   19.0], ["M9", 220.000,   25.0], ["M9", 220.000,   31.0], ["M9", 230.000,   19.0],
  ["M9", 230.000,   25.0], ["M9", 230.000,   31.0], ["M9", 220.000,   69.0], ["M9", 220.000,   75.0],
  ["M9", 220.000,   81.0], ["M9", 230.000,   69.0], ["M9", 230.000,   75.0], ["M9", 230.000,   81.0],
  ["M9", 220.000,  119.0], ["M9", 220.000,  125.0], ["M9", 220.000,  131.0], ["M9", 230.000,  119.0],
  ["M9", 230.000,  125.0], ["M9", 230.000,  131.0], ["M9", 220.000,  169.0], ["M9", 220.000,  175.0],
  ["M9", 220.000,  181.0], ["M9", 230.000,  169.0], ["M9", 230.000,  175.0], ["M9", 230.000,  181.0],
  ["M9", 270.000,   19.0], ["M9", 270.000,   25.0], ["M9", 270.000,   31.0], ["M9", 280.000,   19.0],
  ["M9", 280.000,   25.0], ["M9", 280.000,   31.0], ["M9", 270.000,   69.0], ["M9", 270.000,   75.0],
  ["M9", 270.000,   81.0], ["M9", 280.000,   69.0], ["M9", 280.000,   75.0], ["M9", 280.000,   81.0],
  ["M9", 270.000,  119.0], ["M9", 270.000,  125.0], ["M9", 270.000,  131.0], ["M9", 280.000,  119.0],
  ["M9", 280.000,  125.0], ["M9", 280.000,  131.0], ["M9", 270.000,  169.0], ["M9", 270.000,  175.0],
  ["M9", 270.000,  181.0], ["M9", 280.000,  169.0], ["M9", 280.000,  175.0], ["M9", 280.000,  181.0],
  ["M9", 320.000,   19.0], ["M9", 320.000,   25.0], ["M9", 320.000,   31.0], ["M9", 330.000,   19.0],
  ["M9", 330.000,   25.0], ["M9", 330.000,   31.0], ["M9", 320.000,   69.0], ["M9", 320.000,   75.0],
  ["M9", 320.000,   81.0], ["M9", 330.000,   69.0], ["M9", 330.000,   75.0], ["M9", 330.000,   81.0],
  ["M9", 320.000,  119.0], ["M9", 320.000,  125.0], ["M9", 320.000,  131.0], ["M9", 330.000,  119.0],
  ["M9", 330.000,  125.0], ["M9", 330.000,  131.0], ["M9", 320.000,  169.0], ["M9", 320.000,  175.0],
  ["M9", 320.000,  181.0], ["M9", 330.000,  169.0], ["M9", 330.000,  175.0], ["M9", 330.000,  181.0],
  ["M9", 370.000,   19.0], ["M9", 370.000,   25.0], ["M9", 370.000,   31.0], ["M9", 380.000,   19.0],
  ["M9", 380.000,   25.0], ["M9", 380.000,   31.0], ["M9", 370.000,   69.0], ["M9", 370.000,   75.0],
  ["M9", 370.000,   81.0], ["M9", 380.000,   69.0], ["M9", 380.000,   75.0], ["M9", 380.000,   81.0],
  ["M9", 370.000,  119.0], ["M9", 370.000,  125.0], ["M9", 370.000,  131.0], ["M9", 380.000,  119.0],
  ["M9", 380.000,  125.0], ["M9", 380.000,  131.0], ["M9", 370.000,  169.0], ["M9", 370.000,  175.0],
  ["M9", 370.000,  181.0], ["M9", 380.000,  169.0], ["M9", 380.000,  175.0], ["M9", 380.000,  181.0],
  ["M9", 420.000,   19.0], ["M9", 420.000,   25.0], ["M9", 420.000,   31.0], ["M9", 430.000,   19.0],
  ["M9", 430.000,   25.0], ["M9", 430.000,   31.0], ["M9", 420.000,   69.0], ["M9", 420.000,   75.0],
  ["M9", 420.000,   81.0], ["M9", 430.000,   69.0], ["M9", 430.000,   75.0], ["M9", 430.000,   81.0],
  ["M9", 420.000,  119.0], ["M9", 420.000,  125.0], ["M9", 420.000,  131.0], ["M9", 430.000,  119.0],
  ["M9", 430.000,  125.0], ["M9", 430.000,  131.0], ["M9", 420.000,  169.0], ["M9", 420.000,  175.0],
  ["M9", 420.000,  181.0], ["M9", 430.000,  169.0], ["M9", 430.000,  175.0], ["M9", 430.000,  181.0],
]
sources.VSS = [
  ["M9",  45.000,   44.0], ["M9",  45.000,   50.0], ["M9",  45.000,   56.0], ["M9",  55.000,   44.0],
  ["M9",  55.000,   50.0], ["M9",  55.000,   56.0], ["M9",  45.000,   94.0], ["M9",  45.000,  100.0],
  ["M9",  45.000,  106.0], ["M9",  55.000,   94.0], ["M9",  55.000,  100.0], ["M9",  55.000,  106.0],
  ["M9",  45.000,  144.0], ["M9",  45.000,  150.0], ["M9",  45.000,  156.0], ["M9",  55.000,  144.0],
  ["M9",  55.000,  150.0], ["M9",  55.000,  156.0], ["M9",  45.000,  194.0], ["M9",  45.000,  200.0],
  ["M9",  45.000,  206.0], ["M9",  55.000,  194.0], ["M9",  55.000,  200.0], ["M9",  55.000,  206.0],
  ["M9",  95.000,   44.0], ["M9",  95.000,   50.0], ["M9",  95.000,   56.0], ["M9", 105.000,   44.0],
  ["M9", 105.000,   50.0], ["M9", 105.000,   56.0], ["M9",  95.000,   94.0], ["M9",  95.000,  100.0],
  ["M9",  95.000,  106.0], ["M9", 105.000,   94.0], ["M9", 105.000,  100.0], ["M9", 105.000,  106.0],
  ["M9",  95.000,  144.0], ["M9",  95.000,  150.0], ["M9",  95.000,  156.0], ["M9", 105.000,  144.0],
  ["M9", 105.000,  150.0], ["M9", 105.000,  156.0], ["M9",  95.000,  194.0], ["M9",  95.000,  200.0],
  ["M9",  95.000,  206.0], ["M9", 105.000,  194.0], ["M9", 105.000,  200.0], ["M9", 105.000,  206.0],
  ["M9", 145.000,   44.0], ["M9", 145.000,   50.0], ["M9", 145.000,   56.0], ["M9", 155.000,   44.0],
  ["M9", 155.000,   50.0], ["M9", 155.000,   56.0], ["M9", 145.000,   94.0], ["M9", 145.000,  100.0],
  ["M9", 145.000,  106.0], ["M9", 155.000,   94.0], ["M9", 155.000,  100.0], ["M9", 155.000,  106.0],
  ["M9", 145.000,  144.0], ["M9", 145.000,  150.0], ["M9", 145.000,  156.0], ["M9", 155.000,  144.0],
  ["M9", 155.000,  150.0], ["M9", 155.000,  156.0], ["M9", 145.000,  194.0], ["M9", 145.000,  200.0],
  ["M9", 145.000,  206.0], ["M9", 155.000,  194.0], ["M9", 155.000,  200.0], ["M9", 155.000,  206.0],
  ["M9", 195.000,   44.0], ["M9", 195.000,   50.0], ["M9", 195.000,   56.0], ["M9", 205.000,   44.0],
  ["M9", 205.000,   50.0], ["M9", 205.000,   56.0], ["M9", 195.000,   94.0], ["M9", 195.000,  100.0],
  ["M9", 195.000,  106.0], ["M9", 205.000,   94.0], ["M9", 205.000,  100.0], ["M9", 205.000,  106.0],
  ["M9", 195.000,  144.0], ["M9", 195.000,  150.0], ["M9", 195.000,  156.0], ["M9", 205.000,  144.0],
  ["M9", 205.000,  150.0], ["M9", 205.000,  156.0], ["M9", 195.000,  194.0], ["M9", 195.000,  200.0],
  ["M9", 195.000,  206.0], ["M9", 205.000,  194.0], ["M9", 205.000,  200.0], ["M9", 205.000,  206.0],
  ["M9", 245.000,   44.0], ["M9", 245.000,   50.0], ["M9", 245.000,   56.0], ["M9", 255.000,   44.0],
  ["M9", 255.000,   50.0], ["M9", 255.000,   56.0], ["M9", 245.000,   94.0], ["M9", 245.000,  100.0],
  ["M9", 245.000,  106.0], ["M9", 255.000,   94.0], ["M9", 255.000,  100.0], ["M9", 255.000,  106.0],
  ["M9", 245.000,  144.0], ["M9", 245.000,  150.0], ["M9", 245.000,  156.0], ["M9", 255.000,  144.0],
  ["M9", 255.000,  150.0], ["M9", 255.000,  156.0], ["M9", 245.000,  194.0], ["M9", 245.000,  200.0],
  ["M9", 245.000,  206.0], ["M9", 255.000,  194.0], ["M9", 255.000,  200.0], ["M9", 255.000,  206.0],
  ["M9", 295.000,   44.0], ["M9", 295.000,   50.0], ["M9", 295.000,   56.0], ["M9", 305.000,   44.0],
  ["M9", 305.000,   50.0], ["M9", 305.000,   56.0], ["M9", 295.000,   94.0], ["M9", 295.000,  100.0],
  ["M9", 295.000,  106.0], ["M9", 305.000,   94.0], ["M9", 305.000,  100.0], ["M9", 305.000,  106.0],
  ["M9", 295.000,  144.0], ["M9", 295.000,  150.0], ["M9", 295.000,  156.0], ["M9", 305.000,  144.0],
  ["M9", 305.000,  150.0], ["M9", 305.000,  156.0], ["M9", 295.000,  194.0], ["M9", 295.000,  200.0],
  ["M9", 295.000,  206.0], ["M9", 305.000,  194.0], ["M9", 305.000,  200.0], ["M9", 305.000,  206.0],
  ["M9", 345.000,   44.0], ["M9", 345.000,   50.0], ["M9", 345.000,   56.0], ["M9", 355.000,   44.0],
  ["M9", 355.000,   50.0], ["M9", 355.000,   56.0], ["M9", 345.000,   94.0], ["M9", 345.000,  100.0],
  ["M9", 345.000,  106.0], ["M9", 355.000,   94.0], ["M9", 355.000,  100.0], ["M9", 355.000,  106.0],
  ["M9", 345.000,  144.0], ["M9", 345.000,  150.0], ["M9", 345.000,  156.0], ["M9", 355.000,  144.0],
  ["M9", 355.000,  150.0], ["M9", 355.000,  156.0], ["M9", 345.000,  194.0], ["M9", 345.000,  200.0],
  ["M9", 345.000,  206.0], ["M9", 355.000,  194.0], ["M9", 355.000,  200.0], ["M9", 355.000,  206.0],
  ["M9", 395.000,   44.0], ["M9", 395.000,   50.0], ["M9", 395.000,   56.0], ["M9", 405.000,   44.0],
  ["M9", 405.000,   50.0], ["M9", 405.000,   56.0], ["M9", 395.000,   94.0], ["M9", 395.000,  100.0],
  ["M9", 395.000,  106.0], ["M9", 405.000,   94.0], ["M9", 405.000,  100.0], ["M9", 405.000,  106.0],
  ["M9", 395.000,  144.0], ["M9", 395.000,  150.0], ["M9", 395.000,  156.0], ["M9", 405.000,  144.0],
  ["M9", 405.000,  150.0], ["M9", 405.000,  156.0], ["M9", 395.000,  194.0], ["M9", 395.000,  200.0],
  ["M9", 395.000,  206.0], ["M9", 405.000,  194.0], ["M9", 405.000,  200.0], ["M9", 405.000,  206.0],
]
