# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of the database rebuilt from an empty build folder, after its closure ECO (run 014)](runs/img/014_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

Level dpr is signed off on a database built from an empty build folder: in a
fresh clone at commit 050b3ff, `make signoff` built the layout, and with the
closure ECO of commit b7562ba (the clone brought forward by that commit,
which changes the ECO stage only) `make signoff SIGNOFF_ARGS=--record` gave
"SIGNOFF PASS dpr: 28 passed" with every own check passing (run 014,
[runs/014_release.rst](runs/014_release.rst)); then `signoff run
signoff/dpr.toml --release` on that database at commit c7eba99, which holds
the recorded figures, gave "SIGNOFF PASS dpr: 29 passed" with the record
check at 23 of 23. Level dpr_eco, the
kit-update ECO, is signed off on the database of run 010, the block's first
sign-off (SIGNOFF PASS dpr_eco, 29 passed, run 012,
[runs/012_kit_eco_signoff.rst](runs/012_kit_eco_signoff.rst), commit 7487e0b);
on run 014's database the kit-update ECO needs placed cells and its routing,
which has not been run (see Status). The tables hold the specification's
targets against what was measured, each with the run and commit that
produced it.

### Level dpr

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

### Level dpr_eco (kit update)

Measured on the kit-update ECO of run 010's database. The same targets hold on the updated kit: SLVT flops, latches and clock gates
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
one latch put back to LVT, and was signed off with SIGNOFF PASS. A rebuild
from an empty folder in run 013 gave another database, whose closure ECO
needed placed hold cells. Run 014 ([runs/014_release.rst](runs/014_release.rst))
added a scan-input hold pass at global routing (050b3ff), hold by RVT swaps
on the extraction (353255b) and slew by SLVT driver swaps (b7562ba) to the
closure ECO; its rebuild came out of routing with no hold miss, its ECO
needed 17 setup swaps and one slew swap and kept the routing, and it was
signed off with SIGNOFF PASS. signoff/pending holds no row.

What is open at dpr:

- The flow does not give the same database on every run with the same
  inputs and thread counts: run 013's rebuild differed from run 010 from
  detailed placement on, and run 014's two rebuilds at 050b3ff differed at
  placement (HPWL 709,416.9 and 709,457.3 um). The first difference has not
  been traced, so each rebuild is judged by its own sign-off.
- The placement stage's repair still resizes the lockup latch
  scan_lockup_0_1 to DLLx2 in RVT; the ECO stage swaps it back to LVT (same
  footprint). Keeping it out of that repair needs a rebuild from placement.
- The ECO's detailed routing, when cells must be added, has not routed this
  block to the end: each try reads every net's guides and routes the whole
  block again (runs 010, 013 and 014), and run 014's try stopped with
  DRT-1231 ten minutes in on a pin that no edit had touched. Run 014's
  closure ECO needed no placed cell.
- Mutant 109 survives (30 of 30 and 19 of 20 caught, run 014 sign-off): it
  holds a carry of the STALLS_OUT counter's top segment, which steps only
  after 2^32 events, and no register presets a counter.
- The design is flat, so no flat-timing script across a hierarchy is needed.

Level dpr_eco is signed off on run 010's database (run 012). There the
update costs -21.2 ps of setup at SS on 30 endpoints and no hold, and the
database holds no banned cell. The ECO (eco/kit_eco.tcl,
[doc/kit_update.rst](doc/kit_update.rst)) swaps 137 logic cells to SLVT,
which changes no footprint or wire, and with no miss left on the update's
extraction it keeps the frozen routing; no cell is added or moved. Run 011
([runs/011_kit_eco.rst](runs/011_kit_eco.rst)) had also placed 4 slew and 5
hold buffers on placement estimates, which the extraction does not call for,
and its detailed routing stopped at 1.5 million violations.

What is open at dpr_eco:

- The kit-update ECO of run 014's database is not made. The update costs
  -22.0 ps of setup at SS on 59 endpoints there; 299 SLVT swaps close setup
  and hold on the update's extraction, but 10 pins stay over the slew limit,
  9 of them on net13352 (340.8 ps, whose driver the closure ECO had already
  made SLVT), so the ECO must place buffers (5 on 4 nets since commit
  d7df659) and take its routing path, which was stopped in run 014 to keep
  the machine's memory for the sign-off of dpr.
- The miss starts at dpr: global routing's estimate read net13352's worst
  pin at 139 ps, where the kit's extraction of the routed net read 323.8 ps
  before its driver swap (29 pins, 31.5 fF and 7.1 kilo-ohm of extracted
  segments), so no slew margin at global routing would have caught it. Why
  the routed net's resistance lies so far above the estimate has not been
  traced.
- On run 010's database, setup at SS has 5.5 ps of margin and slew 6.2 ps
  under its limit on the update's extraction; hold at FF has 2.1 ps.

The hand-off views (`make views-frozen`, `make views-kit-eco`) were built for
both deliveries, from run 010's and run 012's databases, and are not
committed; they were not built from run 014's database. The pin order is
committed as [doc/pin_order.csv](doc/pin_order.csv).

## Release

Release 1.0 is not made. Its first half stands: level dpr, built from an
empty build folder (run 014, [runs/014_release.rst](runs/014_release.rst)),
passed the sign-off command with the release bars, "SIGNOFF PASS dpr: 29
passed" (`signoff run signoff/dpr.toml --release` at commit c7eba99, record
check 23 of 23), after `make signoff SIGNOFF_ARGS=--record` had given SIGNOFF
PASS dpr and every own check of the level had passed. The layout was built at
050b3ff and its closure ECO at b7562ba, which changes that stage only, so
the clone was brought forward once between them, as in run 010.

Level dpr_eco was not built on that database: its kit-update ECO needs
placed slew buffers and so the ECO's routing, which was stopped (see
Status). Level dpr_eco's sign-off with the release bars stands on run 010's
database (run 013: "SIGNOFF PASS dpr_eco: 30 passed"), which is not the
database of run 014. So one `make signoff` that gives SIGNOFF PASS at both
levels on one database built from an empty folder has not been made, and no
commit is named as release 1.0.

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
| `make eco` | the closure ECO on the routed database (threshold swaps for setup, hold and slew; slew and hold repair with incremental routing only where a swap cannot mend a miss), as the flow variant `eco`, which sign-off reads, and its timing with the kit update's extraction |
| `make kit-update` | the kit update's banned list, extraction rules and wire estimates under `build/flow/kit_update/` (eco/kit_update.py) |
| `make kit-eco`, `make kit-eco-signoff` | the kit-update ECO on the closed database (eco/kit_eco.tcl, variant `kit_eco`: threshold swaps with the routing kept, or placed edits routed by flow/eco_route.sh) and its sign-off at level dpr_eco; signed off in run 012 |
| `make kit-eco-count`, `make kit-eco-checks` | changed and moved instances against the frozen database; the own checks on the ECO's database (cell check with the update's banned list, scan shift, four-state run, count) |
| `make views-frozen`, `make views-kit-eco` | hand-off views of each delivery under `build/handoff/` (GDS, LEF abstract, netlist, Liberty and SPEF for SS, TT and FF each written in a session of its own, SDC of each mode); built from run 010's and run 012's databases |
| `make pin-order` | doc/pin_order.csv from the floorplan database (scripts/pin_order.tcl) |
| `make signoff` | both levels: the layout to GDS and its closure ECO, the kit-update ECO, the sign-off command at dpr and at dpr_eco side by side, and the project's own checks on each (scripts/signoff_all.sh); `SIGNOFF_ARGS=--record` writes the figures into runs/signoff.csv, `SIGNOFF_ARGS=--release` applies the release bars, `SIGNOFF_JOBS` sets each command's jobs (12) |
| `make fourstate`, `make scan-shift`, `make check-cells`, `make check-floorplan` | the own checks, each with a `-bad` target that shows it failing |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/dpr-build`.
