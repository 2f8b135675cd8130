# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of the signed-off database, after its closure ECO (run 010)](runs/img/010_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

Level dpr is signed off: `make signoff SIGNOFF_ARGS=--record` in a fresh
clone with an empty build folder gave SIGNOFF PASS and every own check passed
(run 010, [runs/010_clean_signoff.rst](runs/010_clean_signoff.rst); flow
commits d4469eb to 3597063 on the frozen RTL of commit 3f51766). Level dpr_eco,
the kit-update ECO on that database, is signed off too: SIGNOFF PASS dpr_eco,
29 passed, with every own check on the ECO's database passing (run 012,
[runs/012_kit_eco_signoff.rst](runs/012_kit_eco_signoff.rst), commit 7487e0b).
The tables hold the specification's targets against what was measured, each
with the run and commit that produced it.

### Level dpr

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 563 Gb/s | 563.3 Gb/s | run 010 sign-off, bench, 3597063 |
| Latency, idle | at most 11 cycles | 8 cycles | run 010 sign-off, bench, 3597063 |
| Bench | 12 runs, under 40 s | 12 runs pass | run 010 sign-off, 3597063 |
| Coverage | 90% of lines and branches | 100% (507 lines) and 100% (220 branches), 2 points excluded with a reason | `signoff --only coverage`, cbaa47d |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` (helper run, own --out), dddf39d |
| Entries per template | 10 to 12, nearest 52,000 cells | 10 (68,497 cells; 76,181 at 12) | run 001, c963917 |
| Cells after synthesis | about 52,000 | 70,296, 17,774 flops | run 010, d4469eb |
| Macros | 10, at least 3,651 um2 | 10, 3,651.6 um2 | run 010, d4469eb |
| Outline | 1.5 to 1, long side east-west; 34,000 to 35,100 um2 | 227.61 x 151.74 um, 1.500, 34,538 um2 | run 010 sign-off, 3597063 |
| Utilization at placement entry | 46% | 46.07% | run 010, d4469eb |
| Placed setup at SS, 909 ps | WNS no worse than -45 ps | +10.0 ps (kit), -18.5 ps (update's capacitance) | run 010, d4469eb |
| Setup and hold after the clock tree | met | setup +17.1 ps; hold +4.7 ps after 3,180 hold cells | run 010, d4469eb |
| Global routing | no overflow on M2 to M7 | no overflow; after its repair setup +21.8 ps (-11.1 ps with the update's capacitance), hold +5.1 ps | run 010, 0c14c73 |
| Scan | 24 chains within 10% | 24 chains of 740 and 741 flops, 2 lockup latches; shift simulation of the final netlist passes | run 010, 3597063 |
| SLVT share | at most 35% | 5.96% | run 010, 3597063 |
| Banned-on-update cells | 0 | 0 | run 010, 3597063 |
| Setup at sign-off, 909 ps | met | +9.6 ps SS, +130.6 ps TT, +184.8 ps FF | run 010 sign-off, 3597063 |
| Hold at sign-off, function and shift mode | met at every corner | +15.4 ps SS, +7.7 ps TT, +2.4 ps FF | run 010 sign-off, 3597063 |
| Slew | at most 320 ps | 308.7 ps worst (SS), 0 pins over | run 010 sign-off, 3597063 |
| Clock-pin slew at TT | at most 60 ps | 47.6 ps | run 010 sign-off, 3597063 |
| Port registers against the mean | sign-off: 5% of the period (45.45 ps) | 30.5 ps SS, 21.9 ps TT, 18.5 ps FF | run 010 sign-off, 3597063 |
| Power, workload at TT | no target | 54.06 mW | run 010 sign-off, 3597063 |
| Static IR drop | at most 3% per rail | 0.97% VDD, 1.29% VSS (9.0 mV) | run 010 sign-off, 3597063 |
| Routing, DRC, LVS, antennas | clean on M1 to M7 | 0 router markers, 0 antenna violations from the router; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 010 sign-off, 3597063 |

### Level dpr_eco (kit update)

The same targets hold on the updated kit: SLVT flops, latches and clock gates
and four-input AOI and OAI cells banned, wire capacitance 12% up on M2 to M4
and 8% on M5 to M7 in extraction and estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup on the frozen database with the update | (before the ECO) | -21.2 ps at SS on 30 endpoints, no hold miss, 0 banned cells | run 012, 7487e0b |
| ECO edits | no banned instance | 137 threshold swaps to SLVT; no cell added, removed, sized or moved; routing kept | run 012, 7487e0b |
| Changed instances | at most 5% | 0.170% (137 of 80,609) | run 012 sign-off and `make kit-eco-count`, 7487e0b |
| Moved instances | at most 2% | 0% | run 012 sign-off and `make kit-eco-count`, 7487e0b |
| Frozen ports, logic, clock tree, pins, pin order, outline | unchanged | frozen check 6 of 6 | run 012 sign-off, 7487e0b |
| Banned-on-update cells | 0 | 0 of 90 | run 012, cell check with the update's list, 7487e0b |
| Setup at sign-off, 909 ps | met | +5.5 ps SS, +121.0 ps TT, +177.3 ps FF | run 012 sign-off, 7487e0b |
| Hold at sign-off, function and shift mode | met at every corner | +15.1 ps SS, +7.8 ps TT, +2.1 ps FF | run 012 sign-off, 7487e0b |
| Slew | at most 320 ps | 313.8 ps worst (SS), 0 pins over | run 012 sign-off, 7487e0b |
| Clock-pin slew at TT | at most 60 ps | 51.3 ps | run 012 sign-off, 7487e0b |
| Port registers against the mean | 45.45 ps | 31.8 ps SS, 22.8 ps TT, 20.0 ps FF | run 012 sign-off, 7487e0b |
| SLVT share | at most 35% | 6.13% | run 012, cell check, 7487e0b |
| Scan | 24 chains | shift simulation of the ECO's netlist passes, 24 chains, 17,770 flops | run 012, 7487e0b |
| Power, workload at TT | no target | 54.98 mW | run 012 sign-off, 7487e0b |
| Static IR drop | at most 3% per rail | 0.98% VDD, 1.31% VSS (9.2 mV) | run 012 sign-off, 7487e0b |
| Routing, DRC, LVS, antennas | clean on M1 to M7 | sign-off drc, lvs and routing pass; the kit has no antenna rules | run 012 sign-off, 7487e0b |
| Throughput, latency, bench, coverage, mutants | as dpr | 563.3 Gb/s, 8 cycles, 12 runs pass, 100% lines and branches, 30 of 30 and 19 of 20 | run 012 sign-off, 7487e0b |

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
one latch put back to LVT, and was signed off with SIGNOFF PASS.
signoff/pending holds no row.

What is open at dpr:

- The placement stage's repair still resizes the lockup latch
  scan_lockup_0_1 to DLLx2 in RVT; the ECO stage swaps it back to LVT (same
  footprint). Keeping it out of that repair needs a rebuild from placement.
- The ECO's detailed routing, when cells must be added, retries on DRT-1231
  (flow/eco_route.sh). A trial on run 009's database passed the stop but was
  not run to the end; run 010 needed no placed cell, while the rebuild of
  run 013 needed 106 (94 hold and 12 slew buffers, placed on estimates) and
  was stopped in that routing. Threshold swaps to RVT would have mended two
  of its three hold misses, not the scan hop (run 013).
- Mutant 109 survives (30 of 30 and 19 of 20 caught, commit dddf39d): it holds
  a carry of the STALLS_OUT counter's top segment, which steps only after
  2^32 events, and no register presets a counter.
- The design is flat, so no flat-timing script across a hierarchy is needed.

Level dpr_eco is signed off (run 012). On run 010's signed-off database the
update costs -21.2 ps of setup at SS on 30 endpoints and no hold, and the
database holds no banned cell. The ECO (eco/kit_eco.tcl,
[doc/kit_update.rst](doc/kit_update.rst)) swaps 137 logic cells to SLVT,
which changes no footprint or wire, and with no miss left on the update's
extraction it keeps the frozen routing; no cell is added or moved. Run 011
([runs/011_kit_eco.rst](runs/011_kit_eco.rst)) had also placed 4 slew and 5
hold buffers on placement estimates, which the extraction does not call for,
and its detailed routing stopped at 1.5 million violations.

What is open at dpr_eco:

- An update whose misses need placed cells takes the ECO's routing path
  (flow/eco_route.sh), which has not routed this block to the end: run 011
  stopped at 1.5 million violations, and the cause is not found.
- Setup at SS has 5.5 ps of margin and slew 6.2 ps under its limit on the
  update's extraction; hold at FF has 2.1 ps.

Release 1.0 is not made (see Release). A rebuild from an empty build folder
at commit ec735e8 (run 013) diverged from run 010 at
detailed placement with the same inputs and thread counts (placed setup +11.0
against +10.0 ps; global placement's HPWL equal), and its routed database had
3 hold misses at FF (to -2.2 ps), for which the closure ECO placed 94 hold and
12 slew buffers on placement estimates; it was stopped before the ECO's
detailed routing, for time. So the flow does not give the same database on
every run, and a rebuild needs the ECO's routing path, which has not been run
to the end on this block.

The hand-off views (`make views-frozen`, `make views-kit-eco`) were built for
both deliveries, from run 010's and run 012's databases, and are not
committed; the pin order is committed as
[doc/pin_order.csv](doc/pin_order.csv).

## Release

Release 1.0 is not made. `make signoff SIGNOFF_ARGS=--release` at commit
20cd563 passed the release bars at both levels on the databases of runs 010
and 012 ("SIGNOFF PASS dpr: 29 passed", "SIGNOFF PASS dpr_eco: 30 passed",
every own check PASS; run 013,
[runs/013_release.rst](runs/013_release.rst)). Those databases were built
from an empty build folder through make, in a clone brought forward by
commits that left the inputs of earlier stages as they were, so the run
rebuilt nothing. The release as specified, one `make signoff` from an empty
build folder at one commit, did not complete: such a rebuild gave a
different database (see Status) whose closure ECO needs placed hold cells
and so the ECO's routing path, which has not yet routed this block to the
end.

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
on the placed database, the floorplan check and its failing case, and the
cell checks and their failing case. It prints `ci: N passed, N failed`.

## Build

| Command | Result |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow up to each stage under `build/flow/`; a stage reruns only when the content of its inputs changes |
| `make eco` | the closure ECO on the routed database (threshold swaps; slew and hold repair with incremental routing only where cells must be added), as the flow variant `eco`, which sign-off reads, and its timing with the kit update's extraction |
| `make kit-update` | the kit update's banned list, extraction rules and wire estimates under `build/flow/kit_update/` (eco/kit_update.py) |
| `make kit-eco`, `make kit-eco-signoff` | the kit-update ECO on the closed database (eco/kit_eco.tcl, variant `kit_eco`: threshold swaps with the routing kept, or placed edits routed by flow/eco_route.sh) and its sign-off at level dpr_eco; signed off in run 012 |
| `make kit-eco-count`, `make kit-eco-checks` | changed and moved instances against the frozen database; the own checks on the ECO's database (cell check with the update's banned list, scan shift, four-state run, count) |
| `make views-frozen`, `make views-kit-eco` | hand-off views of each delivery under `build/handoff/` (GDS, LEF abstract, netlist, Liberty and SPEF for SS, TT and FF each written in a session of its own, SDC of each mode); built from run 010's and run 012's databases |
| `make pin-order` | doc/pin_order.csv from the floorplan database (scripts/pin_order.tcl) |
| `make signoff` | both levels: the layout to GDS and its closure ECO, the kit-update ECO, the sign-off command at dpr and at dpr_eco side by side, and the project's own checks on each (scripts/signoff_all.sh); `SIGNOFF_ARGS=--record` writes the figures into runs/signoff.csv, `SIGNOFF_ARGS=--release` applies the release bars, `SIGNOFF_JOBS` sets each command's jobs (12) |
| `make fourstate`, `make scan-shift`, `make check-cells`, `make check-floorplan` | the own checks, each with a `-bad` target that shows it failing |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/dpr-build`.
