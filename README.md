# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of level dpr built from an empty build folder, after its closure ECO (release 1.1, run 020)](runs/img/020_final.png)

![Cells of level dpr coloured by unit, with a legend (release 1.1, run 020, make unit-pictures)](runs/img/020_dpr_units.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

Release 1.1 is commit 356a55e, with run 020
([runs/020_release_1_1.rst](runs/020_release_1_1.rst)): in a clean clone at
that commit with an empty build folder, `make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=7` built both levels and gave "SIGNOFF PASS dpr: 29 passed"
and "SIGNOFF PASS dpr_eco: 30 passed" with the release bars, every own check
of both levels passing, and record checks of 23 of 23 and 25 of 25 figures
equal to runs/signoff.csv (run 019's figures). The run spanned two sessions
in the same build folder (3 h 25 min of run time, no stage run by hand).
The tables below give run 020's figures; its databases through detailed
routing are those of runs 018 and 019 (same DEF hash at every stage), and
its later stages and sign-off figures equal run 019's. Release 1.0's
figures follow as history.

Release 1.0 is commit a6a42ea (run 016,
[runs/016_release.rst](runs/016_release.rst)): "SIGNOFF PASS dpr: 29
passed" and "SIGNOFF PASS dpr_eco: 30 passed", in a build folder that held
run 014's stages.

### Level dpr (release 1.1, run 020)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, latency, bench | at least 563 Gb/s; at most 11 cycles; 12 runs | 563.3 Gb/s, 8 cycles, 16 of 16 bench items pass | run 020 sign-off |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 control | 100% lines (507), 100% branches (220); 30 of 30, 19 of 20 (survivor 109) | run 020 sign-off |
| Cells after synthesis | about 52,000 | 70,296, 17,774 flops (same netlist in five builds) | run 020, 356a55e |
| Macros, outline | 10, at least 3,651 um2; 1.5 to 1, 34,000 to 35,100 um2 | 10, 3,651.6 um2; 227.61 x 151.74 um, 34,538 um2 | run 020 sign-off |
| Utilization at placement entry | 46% | 46.07% | runs 018 to 020 (same DEF) |
| Placed setup at SS | WNS no worse than -45 ps | +11.3 ps (kit), -17.0 ps (update's capacitance) | runs 018 to 020 (same DEF) |
| Clock tree | met | 4,174 hold cells | runs 018 to 020 (same DEF) |
| Global routing | no overflow on M2 to M7 | no overflow; setup +18.8 ps, hold +4.3 ps after its repairs | runs 018 to 020 (same DEF) |
| Detailed routing | clean | 0 router markers after iteration 4, 0 antenna violations, 70 min at 14 threads (57 min in run 019); the same DEF as runs 018 and 019 | run 020, 356a55e |
| Closure ECO | no miss left | 29 SLVT swaps, 11 hold cells; routed at try 1, 82,301 nets and 2,189 of 2,190 clock nets kept | run 020, 356a55e |
| Scan | 24 chains within 10% | 24 chains of 740 and 741 flops; shift simulation of the final netlist passes | run 020 |
| SLVT share, banned cells, clocked cells | at most 35%; 0; LVT | 5.93% SLVT (4,811 of 81,070); 0 banned; 0 clocked cells off LVT at every stage | run 020, cell check |
| Setup at sign-off, 909 ps | met | +5.3 ps SS, +135.4 ps TT, +187.7 ps FF | run 020 sign-off |
| Hold at sign-off, function and shift | met at every corner | +19.0 ps SS, +9.8 ps TT, +2.16 ps FF | run 020 sign-off |
| Slew | at most 320 ps | 291.3 ps worst (SS), 0 pins over | run 020 sign-off |
| Clock-pin slew at TT | at most 60 ps | 49.8 ps | run 020 sign-off |
| Port registers against the mean | 45.45 ps | 37.7 ps SS, 25.9 ps TT, 22.3 ps FF | run 020 sign-off |
| Power, workload at TT | no target | 54.13 mW | run 020 sign-off |
| Static IR drop | at most 3% per rail | 0.81% VDD, 1.29% VSS (9.04 mV) | run 020 sign-off |
| Routing, DRC, LVS | clean on M1 to M7 | sign-off drc, lvs and routing pass; the kit has no antenna rules | run 020 sign-off |

The ten worst setup endpoints at SS are register-to-register paths from
u_stack_fifo.u_head.q[641] to u_beat_asm.u_out (13 to 17 cell stages,
capture clock 14 to 48 ps early); run 020 lists them with the slowest stage of each.

### Level dpr_eco (release 1.1, run 020)

The kit-update ECO of run 020 added and moved no cell and routed nothing,
so its routed layout is that of level dpr above (the stage's picture
build/flow/kit_eco.png is byte for byte build/flow/eco.png). Its placement
picture by unit, from its own database:

![Cells of level dpr_eco coloured by unit, with a legend (release 1.1, run 020, make unit-pictures)](runs/img/020_dpr_eco_units.png)

Measured on the kit-update ECO of run 020's level dpr, built by make at
356a55e. The same targets hold on the updated kit: SLVT flops, latches and
clock gates and four-input AOI and OAI cells banned, wire capacitance 12% up
on M2 to M4 and 8% on M5 to M7 in extraction and estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup on the frozen database with the update | (before the ECO) | -22.0 ps at SS on 83 endpoints, no hold miss, 0 banned cells | run 020 |
| ECO edits | no banned instance | 440 threshold swaps to SLVT; no endpoint under 1 ps of hold after them, so no added cell and no route | run 020 |
| Wires kept | every net that the ECO does not edit | every net: no route; sign-off's frozen check counts 0 nets rerouted | run 020 sign-off |
| Changed instances | at most 5% | 0.543% (440 of 81,080, all resized) | run 020 sign-off, eco/count_changes.tcl |
| Moved instances | at most 2% | 0% | run 020 sign-off |
| Frozen ports, logic, clock tree, pins, pin order, outline | unchanged | frozen check 6 of 6 | run 020 sign-off |
| Banned-on-update cells, SLVT share | 0; at most 35% | 0 of 90; 6.48% | run 020, cell check with the update's list |
| Setup at sign-off, 909 ps | met | +5.1 ps SS, +126.0 ps TT, +180.5 ps FF | run 020 sign-off |
| Hold at sign-off, function and shift | met at every corner | +19.0 ps SS, +9.6 ps TT, +2.17 ps FF | run 020 sign-off |
| Slew | at most 320 ps | 318.6 ps worst (SS, u_recirc.rc_out_data[120]/D), 0 pins over | run 020 sign-off |
| Clock-pin slew at TT | at most 60 ps | 53.7 ps (49.8 ps at dpr; the clock wires kept, the update's capacitance added) | run 020 sign-off |
| Port registers against the mean | 45.45 ps | 37.9 ps SS, 26.8 ps TT, 23.1 ps FF | run 020 sign-off |
| Scan | 24 chains | shift simulation of the ECO's netlist passes | run 020 |
| Power, workload at TT | no target | 55.11 mW | run 020 sign-off |
| Static IR drop | at most 3% per rail | 0.82% VDD, 1.32% VSS (9.27 mV) | run 020 sign-off |
| Routing, DRC, LVS | clean on M1 to M7 | sign-off drc, lvs and routing pass | run 020 sign-off |
| Throughput, latency, bench, coverage, mutants | as dpr | bench 16 of 16, coverage and mutants pass as at dpr | run 020 sign-off |

Its ten worst setup endpoints at SS are the same class as at dpr (stack
FIFO head to beat-assembler output, +5.1 to +8.1 ps).

## Release 1.0 (history)

### Level dpr (release 1.0)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 563 Gb/s | 563.3 Gb/s | run 014 sign-off, bench, b7562ba |
| Latency, idle | at most 11 cycles | 8 cycles | run 014 sign-off, bench, b7562ba |
| Bench | 12 runs, under 40 s | 12 runs pass | run 014 sign-off, b7562ba |
| Coverage | 90% of lines and branches | 100% (507 lines) and 100% (220 branches), 2 points excluded with a reason | run 014 sign-off, b7562ba |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (survivor 109) | run 014 sign-off, b7562ba |
| Entries per template | 10 to 12, nearest 52,000 cells | 10 (68,497 cells; 76,181 at 12) | run 001, c963917 |
| Cells after synthesis | about 52,000 | 70,296, 17,774 flops | run 014 sign-off, b7562ba |
| Macros | 10, at least 3,651 um2 | 10, 3,651.6 um2 | run 014 sign-off, b7562ba |
| Outline | 1.5 to 1, long side east-west; 34,000 to 35,100 um2 | 227.61 x 151.74 um, 1.500, 34,538 um2 | run 014 sign-off, b7562ba |
| Utilization at placement entry | 46% | 46.07% | run 014, 050b3ff |
| Placed setup at SS, 909 ps | WNS no worse than -45 ps | +10.8 ps (kit), -17.7 ps (update's capacitance) | run 014, 050b3ff |
| Setup and hold after the clock tree | met | setup +20.1 ps; hold +3.9 ps after 4,299 hold cells | run 014, 050b3ff |
| Global routing | no overflow on M2 to M7 | no overflow; after its repair setup +21.7 ps (-9.5 ps with the update's capacitance), hold +5.0 ps | run 014, 050b3ff |
| Scan | 24 chains within 10% | 24 chains of 740 and 741 flops; shift simulation of the final netlist passes | run 014, b7562ba |
| SLVT share | at most 35% | 5.88% | run 014, cell check, b7562ba |
| Banned-on-update cells | 0 | 0 | run 014, cell check, b7562ba |
| Setup at sign-off, 909 ps | met | +8.0 ps SS, +129.3 ps TT, +183.8 ps FF | run 014 sign-off, b7562ba |
| Hold at sign-off, function and shift mode | met at every corner | +19.9 ps SS, +10.7 ps TT, +2.2 ps FF | run 014 sign-off, b7562ba |
| Slew | at most 320 ps | 314.1 ps worst (SS), 0 pins over | run 014 sign-off, b7562ba |
| Clock-pin slew at TT | at most 60 ps | 52.8 ps | run 014 sign-off, b7562ba |
| Port registers against the mean | sign-off: 5% of the period (45.45 ps) | 34.9 ps SS, 24.9 ps TT, 19.1 ps FF | run 014 sign-off, b7562ba |
| Power, workload at TT | no target | 54.11 mW | run 014 sign-off, b7562ba |
| Static IR drop | at most 3% per rail | 0.89% VDD, 1.38% VSS (9.65 mV) | run 014 sign-off, b7562ba |
| Routing, DRC, LVS, antennas | clean on M1 to M7 | 0 router violations, 0 antenna violations from the router; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 014 sign-off, b7562ba |

Run 010 ([runs/010_clean_signoff.rst](runs/010_clean_signoff.rst), commit
3597063), the first sign-off and the database that level dpr_eco starts
from, measured setup +9.6 ps SS and hold +2.4 ps FF, slew 308.7 ps, clock-pin
slew 47.6 ps, port registers 30.5 ps, IR drop 1.29% and 54.06 mW.

### Level dpr_eco (release 1.0)

Measured on the kit-update ECO of run 014's database (run 015, and again
in the release run 016 at a6a42ea on the ECO built by make, with the same
figures). The same targets hold on the updated kit: SLVT flops, latches and
clock gates and four-input AOI and OAI cells banned, wire capacitance 12% up
on M2 to M4 and 8% on M5 to M7 in extraction and estimates.

![Routed layout of the kit-update ECO of release 1.0, every signal net routed again from its guides (run 016)](runs/img/016_kit_eco.png)

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup on the frozen database with the update | (before the ECO) | -22.0 ps at SS on 59 endpoints, no hold miss, 0 banned cells | runs 015 and 016, a6a42ea |
| ECO edits | no banned instance | 377 threshold swaps to SLVT (299 before the route, 78 after), 1 slew driver to SLVT after the route, 7 added buffers (2 net splits for extracted slew, 5 from repair_design); every signal net routed again from its guides | run 016, `make kit-eco` at a6a42ea (as run 015) |
| Changed instances | at most 5% | 0.474% (385 of 81,148: 7 added, 378 resized) | run 016 release, a6a42ea |
| Moved instances | at most 2% | 0% | run 016 release, a6a42ea |
| Frozen ports, logic, clock tree, pins, pin order, outline | unchanged | frozen check 6 of 6 | run 016 release, a6a42ea |
| Banned-on-update cells | 0 | 0 of 90 | run 016 release, cell check with the update's list, a6a42ea |
| Setup at sign-off, 909 ps | met | +5.6 ps SS, +120.0 ps TT, +175.3 ps FF | run 016 release, a6a42ea |
| Hold at sign-off, function and shift mode | met at every corner | +18.5 ps SS, +9.6 ps TT, +0.95 ps FF | run 016 release, a6a42ea |
| Slew | at most 320 ps | 317.0 ps worst (SS, _077132_/A1 on net14465), 0 pins over | run 016 release, a6a42ea |
| Clock-pin slew at TT | at most 60 ps | 58.5 ps (the clock nets routed again; 52.8 ps at dpr) | run 016 release, a6a42ea |
| Port registers against the mean | 45.45 ps | 36.3 ps SS, 25.8 ps TT, 20.5 ps FF | run 016 release, a6a42ea |
| SLVT share | at most 35% | 6.35% | run 016 release, cell check, a6a42ea |
| Scan | 24 chains | shift simulation of the ECO's netlist passes, 24 chains, 17,770 flops | run 016 release, a6a42ea |
| Power, workload at TT | no target | 55.08 mW | run 016 release, a6a42ea |
| Static IR drop | at most 3% per rail | 0.90% VDD, 1.41% VSS (9.87 mV) | run 016 release, a6a42ea |
| Routing, DRC, LVS, antennas | clean on M1 to M7 | router 0 violations and 0 antenna violations; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 016 release, a6a42ea |
| Throughput, latency, bench, coverage, mutants | as dpr | bench 16 of 16, coverage and mutants pass as at dpr | run 016 release, a6a42ea |

Run 012 ([runs/012_kit_eco_signoff.rst](runs/012_kit_eco_signoff.rst),
commit 7487e0b) signed off the kit-update ECO of run 010's database, where
137 threshold swaps sufficed and the routing was kept: setup +5.5 ps SS,
hold +2.1 ps FF, 0.170% changed.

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
as runs 018 and 019 at every stage through detailed routing.

What is open:

- The closure ECO's router rerouted 6 nets that kept their wires at the
  start of its route, one clock net among them
  (clknet_leaf_29_core_clk_capture_recirculation). Run 020's trace (`make
  eco-route-trace`) shows all six rerouted in the route's last iteration,
  within 0.41 um of the markers of net16110, one of the 111 nets that the
  route takes from their guides; a route of those nets that leaves their
  neighbours' wires in place was not tried. The kit-update ECO of release
  1.1 routed nothing and kept every wire.
- The trace of DRT-1231 rests on the preferred access point of each pin:
  this OpenROAD returns no full list of a pin's access points per instance
  class to Tcl or Python.
- The kit-update ECO chooses a slew buffer, when one is needed, on
  placement estimates (none was needed in runs 019 and 020).
- Mutant 109 survives (30 of 30 and 19 of 20 caught): it holds a carry of
  the STALLS_OUT counter's top segment, which steps only after 2^32 events
  (about 3.9 s of core_clk), and no register presets a counter. The
  sign-off command's bench rules (`signoff help function`, section design)
  allow no reach inside the design and at most twelve runs, which the bench
  already has, so no test of this project reaches that carry.
- The plan's spare cells (about 1% of the instances) are not placed by any
  stage; an ECO buffer is placed new in a free site.
- The design is flat, so no flat-timing script across a hierarchy is needed.

The hand-off views of release 1.1 (`make views-frozen`, `make
views-kit-eco`) were built from run 020's databases in its clone, each
Liberty view written in a session of its own: the rising edge of cfg_ack
reads 571.8 / 428.0 / 345.1 ps at SS / TT / FF for dpr and 578.0 / 432.9 /
349.1 ps for dpr_eco (run 020 record); none is committed. The pin order is committed as
[doc/pin_order.csv](doc/pin_order.csv).

## Release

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
| `make fourstate`, `make scan-shift`, `make check-cells`, `make check-floorplan` | the own checks, each with a `-bad` target that shows it failing |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/dpr-build`.
