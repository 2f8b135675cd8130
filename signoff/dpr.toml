# -----------------------------------------------------------------------------
# dpr.toml
# Sign-off configuration of the flat deparser block
# -----------------------------------------------------------------------------
include = ["signoff/dpr.limits.toml", "signoff/dpr_power.toml"]
design = "design.json"

# About 90,000 cells and 17,800 flops, flat: the tools get three times their time-outs
patience = 3

# The routed database after its ECO (make eco); -D variant=base reads the
# flow's own result before it
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/dpr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dpr/$variant/6_final.odb"
gds   = "build/flow/results/asap7/dpr/$variant/6_final.gds"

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

# The IR-drop feed points are the crossings of the chip's M8 straps with the
# block's M7 supply straps. scripts/power_sources.tcl writes them, with the rest
# of the power settings, into signoff/dpr_power.toml from the floorplan
# database (make power-sources).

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
