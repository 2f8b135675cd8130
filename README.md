# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of level dpr after its closure ECO (run 021)](runs/img/021_final.png)

![Cells of level dpr coloured by unit, with a legend (run 021, make unit-pictures)](runs/img/021_dpr_units.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The block as built at commit 1c33bad is signed off at both levels with the
release bars (run 021, [runs/021_port_skew.rst](runs/021_port_skew.rst)):
"SIGNOFF PASS dpr: 29 passed" and "SIGNOFF PASS dpr_eco:
30 passed", with record checks equal to runs/signoff.csv and
every own check of both levels passing. Its clock-tree stage holds every
port register within 30 ps of the mean (ffa925f). The stages through
placement are those of release 1.1 (same inputs, same DEF); the layout
from the clock tree on is new. The tables below give run 021's figures.

### Level dpr (run 021)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, latency, bench | at least 563 Gb/s; at most 11 cycles; 12 runs | 563.3 Gb/s, 8 cycles, 16 of 16 bench items pass | run 021 sign-off |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 control | 100% lines (507), 100% branches (220); 30 of 30, 19 of 20 (survivor 109) | run 021 sign-off |
| Cells after synthesis | about 52,000 | 70,296, 17,774 flops | run 021, 1c33bad |
| Macros, outline | 10, at least 3,651 um2; 1.5 to 1, 34,000 to 35,100 um2 | 10, 3,651.6 um2; 227.61 x 151.74 um, 34,538 um2 | run 021 sign-off |
| Utilization at placement entry | 46% | 46.07% | runs 018 to 021 (same DEF) |
| Placed setup at SS | WNS no worse than -45 ps | +11.3 ps (kit), -17.0 ps (update's capacitance) | runs 018 to 021 (same DEF) |
| Clock tree | met | 3,626 hold cells; port registers -15.8 to +19.7 ps from the mean at SS on estimates | run 021, ffa925f |
| Global routing | no overflow on M2 to M7 | no overflow; setup +20.0 ps, hold +3.5 ps after its repairs | run 021, ffa925f |
| Detailed routing | clean | 0 router markers after iteration 6, 62 min at 14 threads | run 021, ffa925f |
| Closure ECO | no miss left | 6 SLVT and 482 RVT swaps, 866 hold cells; routed at try 1, 80,973 nets and 2,196 of 2,198 clock nets kept | run 021, ffa925f |
| Scan | 24 chains within 10% | 24 chains of 740 and 741 flops; shift simulation of the final netlist passes | run 021 |
| SLVT share, banned cells, clocked cells | at most 35%; 0; LVT | 5.92% SLVT (4,824 of 81,464); 0 banned; 0 clocked cells off LVT | run 021, cell check |
| Setup at sign-off, 909 ps | met | +7.0 ps SS, +113.0 ps TT, +172.9 ps FF (worst at SS: eg_tready to the clock gate of u_beat_asm.u_out slice 6) | run 021 sign-off |
| Hold at sign-off, function and shift | met at every corner | +20.5 ps SS, +12.6 ps TT, +2.27 ps FF | run 021 sign-off |
| Slew | at most 320 ps | 292.7 ps worst (SS), 0 pins over | run 021 sign-off |
| Clock-pin slew at TT | at most 60 ps | 51.6 ps | run 021 sign-off |
| Port registers against the mean | 30 ps at every corner, from the mean of all core_clk flops and of the port registers (sign-off's bar: 45.45 ps) | own check: 20.2 ps SS, 18.5 ps TT, 17.7 ps FF (all-flop mean), 21.1, 17.8 and 16.0 ps (port-register mean); sign-off: 20.2 ps SS, 18.5 ps TT, 17.7 ps FF (3,239 registers; run 020: 37.7 ps SS) | run 021, scripts/port_skew.sh and sign-off |
| Power, workload at TT | no target | 54.20 mW | run 021 sign-off |
| Static IR drop | at most 3% per rail | 0.81% VDD, 1.30% VSS (9.08 mV) | run 021 sign-off |
| Routing, DRC, LVS | clean on M1 to M7 | sign-off drc, lvs and routing pass; the kit has no antenna rules | run 021 sign-off |

The ten worst setup endpoints at SS on the flow's final extraction (`make
worst-endpoints`, +10.9 to +21.7 ps) are register-to-register paths from
u_stack_fifo.u_head.q[641] and q[642] to u_beat_asm.u_out, u_beat_asm.u_skid
and the stack FIFO's clock-gate enables, and one input path from eg_tready
to an egress gate slice's enable, which sign-off reads as its worst (+7.0
ps).

### Level dpr_eco (run 021)

The kit-update ECO of run 021 added and moved no cell and routed nothing,
so its routed layout is that of level dpr above. Its placement picture by
unit, from its own database:

![Cells of level dpr_eco coloured by unit, with a legend (run 021, make unit-pictures)](runs/img/021_dpr_eco_units.png)

Measured on the kit-update ECO of run 021's level dpr. The same targets hold
on the updated kit: SLVT flops, latches and clock gates and four-input AOI
and OAI cells banned, wire capacitance 12% up on M2 to M4 and 8% on M5 to
M7 in extraction and estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup on the frozen database with the update | (before the ECO) | -19.6 ps at SS on 21 endpoints, no hold miss, 0 banned cells | run 021 |
| ECO edits | no banned instance | 121 threshold swaps to SLVT; no hold miss after them, so no added cell and no route | run 021 |
| Wires kept | every net that the ECO does not edit | every net: no route; sign-off's frozen check counts 0 nets rerouted | run 021 sign-off |
| Changed instances | at most 5% | 0.149% (121 of 81,474 instances, all resized) | run 021 sign-off, eco/count_changes.tcl |
| Moved instances | at most 2% | 0% | run 021 sign-off |
| Frozen ports, logic, clock tree, pins, pin order, outline | unchanged | frozen check 6 of 6 | run 021 sign-off |
| Banned-on-update cells, SLVT share | 0; at most 35% | 0 of 90; 6.07% (4,945 of 81,464) | run 021, cell check with the update's list |
| Setup at sign-off, 909 ps | met | +5.2 ps SS, +119.9 ps TT, +173.6 ps FF | run 021 sign-off |
| Hold at sign-off, function and shift | met at every corner | +20.0 ps SS, +12.3 ps TT, +2.39 ps FF | run 021 sign-off |
| Slew | at most 320 ps | 307.4 ps worst (SS, _089114_/A2), 0 pins over | run 021 sign-off |
| Clock-pin slew at TT | at most 60 ps | 55.9 ps (51.6 ps at dpr; the clock wires kept, the update's capacitance added) | run 021 sign-off |
| Port registers against the mean | 30 ps at every corner, as dpr | own check: 20.0 ps SS, 18.2 ps TT, 17.6 ps FF (all-flop mean), 21.0, 17.8 and 16.1 ps (port-register mean); sign-off: 20.0 ps SS, 18.2 ps TT, 17.6 ps FF (run 020: 37.9 ps SS) | run 021, scripts/port_skew.sh and sign-off |
| Scan | 24 chains | shift simulation of the ECO's netlist passes | run 021 |
| Power, workload at TT | no target | 55.13 mW | run 021 sign-off |
| Static IR drop | at most 3% per rail | 0.82% VDD, 1.33% VSS (9.30 mV) | run 021 sign-off |
| Routing, DRC, LVS | clean on M1 to M7 | sign-off drc, lvs and routing pass | run 021 sign-off |
| Throughput, latency, bench, coverage, mutants | as dpr | bench 16 of 16, coverage and mutants pass as at dpr | run 021 sign-off |

## Earlier releases

Release 1.1 (commit 356a55e, run 020,
[runs/020_release_1_1.rst](runs/020_release_1_1.rst)) was built from an
empty build folder and signed off both levels with the release bars, but
its port registers came up to 37.7 ps from the mean at SS at dpr and 37.9
ps at dpr_eco, against the 30 ps above (sign-off's own bar is 45.45 ps).
Its other figures: setup +5.3 ps SS and hold +2.16 ps FF at dpr, +5.1 ps
and +2.17 ps at dpr_eco, slew 291.3 and 318.6 ps, clock-pin slew 49.8 and
53.7 ps, 54.13 and 55.11 mW, IR drop 1.29% and 1.32% VSS; the kit-update
ECO made 440 threshold swaps and no route.

Release 1.0 (commit a6a42ea, run 016,
[runs/016_release.rst](runs/016_release.rst)) was signed off at both
levels in a build folder that held run 014's stages, with port registers
up to 34.9 ps at dpr and 36.3 ps at dpr_eco. Run 010
([runs/010_clean_signoff.rst](runs/010_clean_signoff.rst)) was the first
sign-off of level dpr, and run 012
([runs/012_kit_eco_signoff.rst](runs/012_kit_eco_signoff.rst)) the first
of level dpr_eco.

## Status

The RTL is frozen at commit 3f51766. Its last changes were the split clock
gates (dpr_gated_register), which run 005's misses on seven clock-gate enables
called for, the egress reset taken off the gate enable, and CORE_RESET held at
1 while the cfg side settles after its reset (review item R12 in
[doc/design_review.rst](doc/design_review.rst)). Later changes are to the
testbench, constraints, flow and documents only.

Runs 006 and 007 closed the block only with a hand-run ECO and 17,744 hold
buffers. Run 008 ([runs/008_tree_trials.rst](runs/008_tree_trials.rst)) traced
the hold work to the input capture registers' place in the tree and to scan
hops between clock gates, and moved the fixes into their stages. Run 009
([runs/009_clean_closure.rst](runs/009_clean_closure.rst)) rebuilt the block
cleanly with those stages but left 41 payload macro pins 9.1 ps short of hold
and one net over the slew limit, and its ECO stopped in detailed routing
(DRT-1231). Run 010 ([runs/010_clean_signoff.rst](runs/010_clean_signoff.rst))
added a 15 ps hold margin on the macros' input pins and a 20% slew margin at
global routing; the routed database then needed only 43 threshold swaps and
one latch put back to LVT, and was signed off with SIGNOFF PASS. A rebuild
from an empty folder in run 013 gave another database, whose closure ECO
needed placed hold cells. Run 014 ([runs/014_release.rst](runs/014_release.rst))
added a scan-input hold pass at global routing (050b3ff), hold by RVT swaps
on the extraction (353255b) and slew by SLVT driver swaps (b7562ba) to the
closure ECO; its rebuild came out of routing with no hold miss, its ECO
needed 17 setup swaps and one slew swap and kept the routing, and it was
signed off with SIGNOFF PASS. signoff/pending holds no row.

Run 018 ([runs/018_release_1_1.rst](runs/018_release_1_1.rst)) rebuilt both
levels from an empty build folder after fixing the flow faults of section 7
of [doc/design_review.rst](doc/design_review.rst): instance lists ordered by
name, the lockup latches kept LVT through placement's repair, the closure
ECO's repairs on global routing's estimate, the floorplan step's repair on
wire-load models skipped, and ECO routes that keep the wires of unedited
nets. Level dpr passed sign-off; the kit-update ECO missed hold at FF by
0.285 ps on one endpoint. Run 019
([runs/019_release_1_1_record.rst](runs/019_release_1_1_record.rst)) traced
the ECO route's DRT-1231 stops to kept wires stored cut at a router worker's
edge on a pin of their net (fixed in 18e9dfa), and built both levels again
from an empty build folder with the closure ECO's hold cells (1a8ede6): the
same DEF as run 018 at every stage through detailed routing, the closure
ECO routed at its first try, the kit-update ECO needed no placement edit,
and hold at FF is +2.16 ps at dpr and +2.17 ps at dpr_eco.

Run 020 ([runs/020_release_1_1.rst](runs/020_release_1_1.rst)) is release
1.1's run: `make signoff SIGNOFF_ARGS=--release` in a clean clone of 356a55e
with an empty build folder, over two sessions, gave SIGNOFF PASS at both
levels with the release bars and the figures of run 019, and the same DEF
as runs 018 and 019 at every stage through detailed routing. Its port
registers came up to 37.7 ps from the mean at SS, inside sign-off's bar but
over the specification's 30 ps. Run 021
([runs/021_port_skew.rst](runs/021_port_skew.rst)) changed the clock-tree
stage's branch rule (ffa925f), laid the block out again from the tree on,
and signed off both levels with the release bars, with every port register
within 21.1 ps of either mean at every corner (scripts/port_skew.sh, a
new own check of both levels).

What is open:

- Run 021 is not a build from an empty folder: its stages through
  placement came from a build at fd10572 with the same inputs, and a `make
  signoff` from an empty build folder at 1c33bad was not run.
- The closure ECO's router rerouted 13 nets that kept their wires at the
  start of its route in run 021, two clock nets among them
  (clknet_leaf_34_u_hv_in.capture_clk and
  clknet_leaf_52_u_slot_xbar.g_stage_gate[1].u_gate.gated_clk); they were
  not traced. Run 020's trace (`make eco-route-trace`) had put its six at
  the markers of one net taken from its guides; a route of those nets that
  leaves their neighbours' wires in place was not tried. The kit-update
  ECO routed nothing and kept every wire.
- flow/report_route.tcl read no hold miss at FF at global routing and on
  the final extraction of run 021, where the closure ECO's timing read 742
  (to -6.92 ps) after its threshold swaps; the cause was not traced.
- The trace of DRT-1231 rests on the preferred access point of each pin:
  this OpenROAD returns no full list of a pin's access points per instance
  class to Tcl or Python.
- The kit-update ECO chooses a slew buffer, when one is needed, on
  placement estimates (none was needed in runs 019 to 021).
- Mutant 109 survives (30 of 30 and 19 of 20 caught): it holds a carry of
  the STALLS_OUT counter's top segment, which steps only after 2^32 events
  (about 3.9 s of core_clk), and no register presets a counter. The
  sign-off command's bench rules (`signoff help function`, section design)
  allow no reach inside the design and at most twelve runs, which the bench
  already has, so no test of this project reaches that carry.
- The plan's spare cells (about 1% of the instances) are not placed by any
  stage; an ECO buffer is placed new in a free site.
- The counter-clear change (level dpr_cnt_eco) is not started: its limits
  file stands in signoff/, copied from the lock, with no configuration.
- The design is flat, so no flat-timing script across a hierarchy is needed.

The hand-off views (`make views-frozen`, `make views-kit-eco`) were built
from run 021's databases in its clone, each Liberty view written in a
session of its own: the rising edge of eg_tvalid reads 580.9 / 431.5 /
345.3 ps at SS / TT / FF for dpr and 596.1 / 442.6 / 354.2 ps for dpr_eco,
cfg_ack 571.5 / 427.8 / 344.8 and 578.0 / 432.6 / 348.8 ps (run 021
record); none is committed. The pin order is committed as
[doc/pin_order.csv](doc/pin_order.csv).

## Release

The block at commit 1c33bad is signed off at both levels with the release
bars (run 021, [runs/021_port_skew.rst](runs/021_port_skew.rst)). In a
clone at ffa925f whose build folder held the stages through global routing
(same content as the commit), `make signoff SIGNOFF_ARGS="--release
--record" SIGNOFF_JOBS=7` built detailed routing, both ECOs and every own
check; the command refused the two options together, so each level was
then signed off from that build folder at 1c33bad, first with `--record`
and then with `--release`:

```
PASS  fourstate, fourstate-bad, scan-shift, scan-shift-bad, check-cells,
      check-cells-bad, check-floorplan, kit-update-bad, kit-eco
PASS  kit-eco-check-cells, kit-eco-check-cells-bad, kit-eco-scan-shift,
      kit-eco-scan-shift-bad, kit-eco-port-skew, kit-eco-count,
      kit-eco-count-bad, port-skew, port-skew-bad
SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS dpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The record checks read 23 of 23 and 25 of 25 figures equal to
runs/signoff.csv, which the `--record` runs wrote.

Release 1.1 is commit 356a55e, with run 020
([runs/020_release_1_1.rst](runs/020_release_1_1.rst)). In a clean clone
of the repository at that commit, with build/ a link to an empty folder,
`make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7` (23:56 on 2026-12-22 to
02:25 on 2026-12-23, stopped after the closure ECO for the session's time,
and the same command again from 02:50 to 03:46 in the same build folder)
built both levels and gave:

```
PASS  fourstate, fourstate-bad, scan-shift, scan-shift-bad, check-cells,
      check-cells-bad, check-floorplan, kit-update-bad, kit-eco
PASS  kit-eco-check-cells, kit-eco-check-cells-bad, kit-eco-scan-shift,
      kit-eco-scan-shift-bad, kit-eco-count, kit-eco-count-bad
PASS  signoff-run
SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
PASS  kit-eco-signoff
SIGNOFF PASS dpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Both sign-off runs applied the release bars, and their record checks read
23 of 23 and 25 of 25 figures equal to runs/signoff.csv. Commits after
356a55e change no input of a flow stage or check: run records, documents,
diagnosis tools (`make eco-route-trace`, scripts/rerouted_near_markers.py)
and the removal of an unused
`views` target.

Release 1.0 is commit a6a42ea, with run 016
([runs/016_release.rst](runs/016_release.rst)): "SIGNOFF PASS dpr: 29
passed" and "SIGNOFF PASS dpr_eco: 30 passed" at 03:24 to 04:10 on
2026-12-22, in a clone whose build folder held run 014's stages, so that
make kept level dpr's database by its stamps; a `make signoff` from an
empty build folder was not run at a6a42ea.

## Tools

The project needs these tools on the PATH, as the `chip` machine has them:

| Tool | Used for |
|---|---|
| `signoff` 1.6 | the sign-off command; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with slang | synthesis, floorplan, placement, clock tree, routing |
| ASAP7 platform in `$FLOW_HOME/platforms/asap7` | cells, macros, technology |
| Verilator 5 | testbench and scan shift simulation |
| Icarus Verilog 13 | four-state simulation |
| Python 3.11 with pytest | reference model tests |

`.ci/run` installs the Debian packages and pytest that it uses.

## Test command

    make ci

It runs the model tests, `signoff run signoff/dpr.toml --only
lock,design,bench,coverage,mutants`, the four-state run and its failing case,
the flow through global placement with its checks armed, `signoff run --early`
on the placed database, the floorplan check and its failing case, the
cell checks and their failing case, and the failing cases of the ECO
route's count of kept and rerouted nets (`make route-diff-bad`). It prints
`ci: N passed, N failed`.

## Build

| Command | Result |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make eco` | the closure ECO on the routed database (threshold swaps for setup, hold and slew; slew and hold repair with incremental routing only where a swap cannot mend a miss), as the flow variant `eco`, which sign-off reads, and its timing with the kit update's extraction |
| `make kit-update` | the kit update's banned list, extraction rules and wire estimates under `build/flow/kit_update/` (eco/kit_update.py) |
| `make kit-eco`, `make kit-eco-signoff` | the kit-update ECO on the closed database (eco/kit_eco.tcl, variant `kit_eco`: threshold swaps with the routing kept, or placed edits, whose nets flow/eco_route.sh routes with every other net's wires kept, before swaps on the new extraction by eco/kit_eco_swap.tcl) and its sign-off at level dpr_eco |
| `make kit-eco-count`, `make kit-eco-checks` | changed and moved instances against the frozen database; the own checks on the ECO's database (cell check with the update's banned list, scan shift, four-state run, count) |
| `make views-frozen`, `make views-kit-eco` | hand-off views of each delivery under `build/handoff/` (GDS, LEF abstract, netlist, Liberty and SPEF for SS, TT and FF each written in a session of its own, SDC of each mode); built from run 020's databases for release 1.1 |
| `make unit-pictures` | placement pictures of both levels with the cells coloured by unit and a legend (scripts/unit_cells.tcl, scripts/unit_picture.py) |
| `make eco-route-trace FLOW_WORK=... TRACE_END_ITER=N` | diagnosis, no stage: the closure ECO's route on a build folder's 7_1_edit.odb, stopped after router iteration N, with its marker report and the kept nets rerouted so far (flow/eco_route_trace.tcl); scripts/rerouted_near_markers.py places each rerouted net against a marker report |
| `make pin-order` | doc/pin_order.csv from the floorplan database (scripts/pin_order.tcl) |
| `make signoff` | both levels: the layout to GDS and its closure ECO, the kit-update ECO, the sign-off command at dpr and at dpr_eco side by side, and the project's own checks on each (scripts/signoff_all.sh); `SIGNOFF_ARGS=--record` writes the figures into runs/signoff.csv, `SIGNOFF_ARGS=--release` applies the release bars, `SIGNOFF_JOBS` sets each command's jobs (12) |
| `make fourstate`, `make scan-shift`, `make check-cells`, `make check-floorplan`, `make port-skew` | the own checks, each with a `-bad` target that shows it failing |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/dpr-build`.
