# -----------------------------------------------------------------------------
# dpr.toml
# Sign-off configuration of the flat deparser block
# -----------------------------------------------------------------------------
include = "signoff/dpr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dpr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dpr/base/6_final.odb"
gds   = "build/flow/results/asap7/dpr/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dpr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpr_shift.sdc"]

# =============================================================================
# Ports
# =============================================================================

# Neighbour's BUFx4 and 4 fF of outside wire and pin on every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan ports in functional mode, 30% of the period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.273]
output_ns = [0.0, 0.273]

# Shift mode, 30% of the 10 ns test period on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin clears its own dpr_reset_sync, which releases on its clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets with the test clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request*"]
reason = "register-port request level, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.acknowledge*", "u_cfg_cdc.restart*"]
reason = "acknowledge level and core reset state, core_clk to cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.held_command*", "u_cfg_cdc.held_index*", "u_cfg_cdc.held_row*"]
reason = "request data held while the request is up, loaded in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.tbl_wrow*"]
reason = "answer row held while the acknowledge is up, loaded in cfg_clk only on the synchronized acknowledge"

# =============================================================================
# Power
# =============================================================================

# Feed points where the chip's M8 straps cross the block's M7 straps. The M7
# straps of each rail lie every 10.8 um, VSS from 4.16 um and VDD from 5.216 um
# of the die's west edge. The chip's M8 straps are taken to run east-west, one
# per rail every 21.6 um, VDD from 10.8 um and VSS from 21.6 um of the die's
# south edge. The points follow the 236.142 x 157.41 um die and must be
# recomputed when the outline changes.
[power]
mode = "func"
sources.VDD = [
  ["M7", 5.216, 10.8], ["M7", 16.016, 10.8], ["M7", 26.816, 10.8], ["M7", 37.616, 10.8], ["M7", 48.416, 10.8], ["M7", 59.216, 10.8], ["M7", 70.016, 10.8], ["M7", 80.816, 10.8], ["M7", 91.616, 10.8], ["M7", 102.416, 10.8], ["M7", 113.216, 10.8],
  ["M7", 124.016, 10.8], ["M7", 134.816, 10.8], ["M7", 145.616, 10.8], ["M7", 156.416, 10.8], ["M7", 167.216, 10.8], ["M7", 178.016, 10.8], ["M7", 188.816, 10.8], ["M7", 199.616, 10.8], ["M7", 210.416, 10.8], ["M7", 221.216, 10.8], ["M7", 232.016, 10.8],
  ["M7", 5.216, 32.4], ["M7", 16.016, 32.4], ["M7", 26.816, 32.4], ["M7", 37.616, 32.4], ["M7", 48.416, 32.4], ["M7", 59.216, 32.4], ["M7", 70.016, 32.4], ["M7", 80.816, 32.4], ["M7", 91.616, 32.4], ["M7", 102.416, 32.4], ["M7", 113.216, 32.4],
  ["M7", 124.016, 32.4], ["M7", 134.816, 32.4], ["M7", 145.616, 32.4], ["M7", 156.416, 32.4], ["M7", 167.216, 32.4], ["M7", 178.016, 32.4], ["M7", 188.816, 32.4], ["M7", 199.616, 32.4], ["M7", 210.416, 32.4], ["M7", 221.216, 32.4], ["M7", 232.016, 32.4],
  ["M7", 5.216, 54], ["M7", 16.016, 54], ["M7", 26.816, 54], ["M7", 37.616, 54], ["M7", 48.416, 54], ["M7", 59.216, 54], ["M7", 70.016, 54], ["M7", 80.816, 54], ["M7", 91.616, 54], ["M7", 102.416, 54], ["M7", 113.216, 54],
  ["M7", 124.016, 54], ["M7", 134.816, 54], ["M7", 145.616, 54], ["M7", 156.416, 54], ["M7", 167.216, 54], ["M7", 178.016, 54], ["M7", 188.816, 54], ["M7", 199.616, 54], ["M7", 210.416, 54], ["M7", 221.216, 54], ["M7", 232.016, 54],
  ["M7", 5.216, 75.6], ["M7", 16.016, 75.6], ["M7", 26.816, 75.6], ["M7", 37.616, 75.6], ["M7", 48.416, 75.6], ["M7", 59.216, 75.6], ["M7", 70.016, 75.6], ["M7", 80.816, 75.6], ["M7", 91.616, 75.6], ["M7", 102.416, 75.6], ["M7", 113.216, 75.6],
  ["M7", 124.016, 75.6], ["M7", 134.816, 75.6], ["M7", 145.616, 75.6], ["M7", 156.416, 75.6], ["M7", 167.216, 75.6], ["M7", 178.016, 75.6], ["M7", 188.816, 75.6], ["M7", 199.616, 75.6], ["M7", 210.416, 75.6], ["M7", 221.216, 75.6], ["M7", 232.016, 75.6],
  ["M7", 5.216, 97.2], ["M7", 16.016, 97.2], ["M7", 26.816, 97.2], ["M7", 37.616, 97.2], ["M7", 48.416, 97.2], ["M7", 59.216, 97.2], ["M7", 70.016, 97.2], ["M7", 80.816, 97.2], ["M7", 91.616, 97.2], ["M7", 102.416, 97.2], ["M7", 113.216, 97.2],
  ["M7", 124.016, 97.2], ["M7", 134.816, 97.2], ["M7", 145.616, 97.2], ["M7", 156.416, 97.2], ["M7", 167.216, 97.2], ["M7", 178.016, 97.2], ["M7", 188.816, 97.2], ["M7", 199.616, 97.2], ["M7", 210.416, 97.2], ["M7", 221.216, 97.2], ["M7", 232.016, 97.2],
  ["M7", 5.216, 118.8], ["M7", 16.016, 118.8], ["M7", 26.816, 118.8], ["M7", 37.616, 118.8], ["M7", 48.416, 118.8], ["M7", 59.216, 118.8], ["M7", 70.016, 118.8], ["M7", 80.816, 118.8], ["M7", 91.616, 118.8], ["M7", 102.416, 118.8], ["M7", 113.216, 118.8],
  ["M7", 124.016, 118.8], ["M7", 134.816, 118.8], ["M7", 145.616, 118.8], ["M7", 156.416, 118.8], ["M7", 167.216, 118.8], ["M7", 178.016, 118.8], ["M7", 188.816, 118.8], ["M7", 199.616, 118.8], ["M7", 210.416, 118.8], ["M7", 221.216, 118.8], ["M7", 232.016, 118.8],
  ["M7", 5.216, 140.4], ["M7", 16.016, 140.4], ["M7", 26.816, 140.4], ["M7", 37.616, 140.4], ["M7", 48.416, 140.4], ["M7", 59.216, 140.4], ["M7", 70.016, 140.4], ["M7", 80.816, 140.4], ["M7", 91.616, 140.4], ["M7", 102.416, 140.4], ["M7", 113.216, 140.4],
  ["M7", 124.016, 140.4], ["M7", 134.816, 140.4], ["M7", 145.616, 140.4], ["M7", 156.416, 140.4], ["M7", 167.216, 140.4], ["M7", 178.016, 140.4], ["M7", 188.816, 140.4], ["M7", 199.616, 140.4], ["M7", 210.416, 140.4], ["M7", 221.216, 140.4], ["M7", 232.016, 140.4],
]
sources.VSS = [
  ["M7", 4.16, 21.6], ["M7", 14.96, 21.6], ["M7", 25.76, 21.6], ["M7", 36.56, 21.6], ["M7", 47.36, 21.6], ["M7", 58.16, 21.6], ["M7", 68.96, 21.6], ["M7", 79.76, 21.6], ["M7", 90.56, 21.6], ["M7", 101.36, 21.6], ["M7", 112.16, 21.6],
  ["M7", 122.96, 21.6], ["M7", 133.76, 21.6], ["M7", 144.56, 21.6], ["M7", 155.36, 21.6], ["M7", 166.16, 21.6], ["M7", 176.96, 21.6], ["M7", 187.76, 21.6], ["M7", 198.56, 21.6], ["M7", 209.36, 21.6], ["M7", 220.16, 21.6], ["M7", 230.96, 21.6],
  ["M7", 4.16, 43.2], ["M7", 14.96, 43.2], ["M7", 25.76, 43.2], ["M7", 36.56, 43.2], ["M7", 47.36, 43.2], ["M7", 58.16, 43.2], ["M7", 68.96, 43.2], ["M7", 79.76, 43.2], ["M7", 90.56, 43.2], ["M7", 101.36, 43.2], ["M7", 112.16, 43.2],
  ["M7", 122.96, 43.2], ["M7", 133.76, 43.2], ["M7", 144.56, 43.2], ["M7", 155.36, 43.2], ["M7", 166.16, 43.2], ["M7", 176.96, 43.2], ["M7", 187.76, 43.2], ["M7", 198.56, 43.2], ["M7", 209.36, 43.2], ["M7", 220.16, 43.2], ["M7", 230.96, 43.2],
  ["M7", 4.16, 64.8], ["M7", 14.96, 64.8], ["M7", 25.76, 64.8], ["M7", 36.56, 64.8], ["M7", 47.36, 64.8], ["M7", 58.16, 64.8], ["M7", 68.96, 64.8], ["M7", 79.76, 64.8], ["M7", 90.56, 64.8], ["M7", 101.36, 64.8], ["M7", 112.16, 64.8],
  ["M7", 122.96, 64.8], ["M7", 133.76, 64.8], ["M7", 144.56, 64.8], ["M7", 155.36, 64.8], ["M7", 166.16, 64.8], ["M7", 176.96, 64.8], ["M7", 187.76, 64.8], ["M7", 198.56, 64.8], ["M7", 209.36, 64.8], ["M7", 220.16, 64.8], ["M7", 230.96, 64.8],
  ["M7", 4.16, 86.4], ["M7", 14.96, 86.4], ["M7", 25.76, 86.4], ["M7", 36.56, 86.4], ["M7", 47.36, 86.4], ["M7", 58.16, 86.4], ["M7", 68.96, 86.4], ["M7", 79.76, 86.4], ["M7", 90.56, 86.4], ["M7", 101.36, 86.4], ["M7", 112.16, 86.4],
  ["M7", 122.96, 86.4], ["M7", 133.76, 86.4], ["M7", 144.56, 86.4], ["M7", 155.36, 86.4], ["M7", 166.16, 86.4], ["M7", 176.96, 86.4], ["M7", 187.76, 86.4], ["M7", 198.56, 86.4], ["M7", 209.36, 86.4], ["M7", 220.16, 86.4], ["M7", 230.96, 86.4],
  ["M7", 4.16, 108], ["M7", 14.96, 108], ["M7", 25.76, 108], ["M7", 36.56, 108], ["M7", 47.36, 108], ["M7", 58.16, 108], ["M7", 68.96, 108], ["M7", 79.76, 108], ["M7", 90.56, 108], ["M7", 101.36, 108], ["M7", 112.16, 108],
  ["M7", 122.96, 108], ["M7", 133.76, 108], ["M7", 144.56, 108], ["M7", 155.36, 108], ["M7", 166.16, 108], ["M7", 176.96, 108], ["M7", 187.76, 108], ["M7", 198.56, 108], ["M7", 209.36, 108], ["M7", 220.16, 108], ["M7", 230.96, 108],
  ["M7", 4.16, 129.6], ["M7", 14.96, 129.6], ["M7", 25.76, 129.6], ["M7", 36.56, 129.6], ["M7", 47.36, 129.6], ["M7", 58.16, 129.6], ["M7", 68.96, 129.6], ["M7", 79.76, 129.6], ["M7", 90.56, 129.6], ["M7", 101.36, 129.6], ["M7", 112.16, 129.6],
  ["M7", 122.96, 129.6], ["M7", 133.76, 129.6], ["M7", 144.56, 129.6], ["M7", 155.36, 129.6], ["M7", 166.16, 129.6], ["M7", 176.96, 129.6], ["M7", 187.76, 129.6], ["M7", 198.56, 129.6], ["M7", 209.36, 129.6], ["M7", 220.16, 129.6], ["M7", 230.96, 129.6],
  ["M7", 4.16, 151.2], ["M7", 14.96, 151.2], ["M7", 25.76, 151.2], ["M7", 36.56, 151.2], ["M7", 47.36, 151.2], ["M7", 58.16, 151.2], ["M7", 68.96, 151.2], ["M7", 79.76, 151.2], ["M7", 90.56, 151.2], ["M7", 101.36, 151.2], ["M7", 112.16, 151.2],
  ["M7", 122.96, 151.2], ["M7", 133.76, 151.2], ["M7", 144.56, 151.2], ["M7", 155.36, 151.2], ["M7", 166.16, 151.2], ["M7", 176.96, 151.2], ["M7", 187.76, 151.2], ["M7", 198.56, 151.2], ["M7", 209.36, 151.2], ["M7", 220.16, 151.2], ["M7", 230.96, 151.2],
]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after global placement, so the RTL ties scan_out low"

# =============================================================================
# Macros
# =============================================================================

# Run-time views without power tables, typical timing at every corner
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
lib   = { slow = "build/flow/views/fakeram_256x64_slow.lib", typical = "build/flow/views/fakeram_256x64_typ.lib", fast = "build/flow/views/fakeram_256x64_fast.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = { slow = "build/flow/views/fakeregfile_128x64_slow.lib", typical = "build/flow/views/fakeregfile_128x64_typ.lib", fast = "build/flow/views/fakeregfile_128x64_fast.lib" }

# =============================================================================
# Function
# =============================================================================

# The table port holds RELEASE while tbl_req stays high, as its protocol
# allows. The crossing drops tbl_req at the edge that ends the tbl_done cycle,
# so RELEASE always sees it low and the hold is never taken.
[[coverage.exclude]]
module = "dpr_emit_table"
text   = ["if (!tbl_req) begin"]
reason = "the crossing, the only requester, drops tbl_req with tbl_done, one cycle before RELEASE tests it"

# Lockup latches of the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where scan chain 0 passes between cfg_clk and core_clk flops; each is open while its launching clock is low"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
modes  = ["shift"]
reason = "scan chain 0 crosses between the two test clocks through lockup latches; in shift both clocks run at 100 MHz in phase"
