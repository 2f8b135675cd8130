# -----------------------------------------------------------------------------
# dpr_eco.toml
# Sign-off of the deparser after the kit-update ECO
# -----------------------------------------------------------------------------
include = ["signoff/dpr_eco.limits.toml", "signoff/dpr_power.toml"]
design = "design.json"

# About 90,000 cells and 17,800 flops, flat: the tools get three times their time-outs
patience = 3

# The ECO's result (make kit-eco) on the frozen database of dpr
[vars]
variant = "kit_eco"

[files]
synth = "build/flow/results/asap7/dpr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dpr/$variant/6_final.odb"
gds   = "build/flow/results/asap7/dpr/$variant/6_final.gds"

# =============================================================================
# Corners
# =============================================================================

# Extraction with the update's capacitance, 12% up on M2 to M4 and 8% on M5
# to M7. make kit-update writes the rules from the kit's own at build time.
[[corner]]
name = "SS"
rcx  = "build/flow/kit_update/rcx_patterns_update.rules"

[[corner]]
name = "TT"
rcx  = "build/flow/kit_update/rcx_patterns_update.rules"

[[corner]]
name = "FF"
rcx  = "build/flow/kit_update/rcx_patterns_update.rules"

# =============================================================================
# Frozen database
# =============================================================================

# The first sign-off's database, rebuilt by make eco from the frozen RTL and
# scripts. Placement and wires are left out, since the ECO may move and
# reroute what its budget allows.
[frozen]
start = "build/flow/results/asap7/dpr/eco/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# =============================================================================
# ECO budget
# =============================================================================

# No figure of the command counts banned instances. make kit-eco-checks runs
# the cell check with the update's banned list, which fails on any.

# Changed instances (added, removed or resized, threshold swaps included)
# against the frozen database's instances
[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max    = 5.0

# Moved instances against those neither removed nor resized. cells_moved
# also counts a resized cell that moved, so this figure can only be higher
# than that of eco/count_changes.tcl.
[[goal]]
figure = "eco_moved_pct"
value  = "100 * cells_moved / (placed_cells - cells_added - cells_resized)"
max    = 2.0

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
