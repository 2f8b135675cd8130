# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of the frozen RTL from the clean rebuild, before its ECO (run 009)](runs/img/009_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The table below holds the specification's targets against what has been
measured so far, each with the run and commit that produced it. The layout
figures are from run 009, the clean rebuild of the frozen RTL (commit
3f51766) with the flow of commits c936f94 and 02f36f5, where the table says
so, and otherwise from run 007, the ECO of run 006 (commit d8a9893). The block
is not signed off (see Status).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 563 Gb/s | 563.3 Gb/s (4,000 beats in 4,000 cycles) | bench `+test=workload`, `signoff --only bench`, cbaa47d |
| Latency, idle | at most 11 cycles | 8 cycles | bench `+test=latency`, cbaa47d |
| Bench | 12 runs, under 40 s | 12 runs pass | `signoff --only bench`, cbaa47d |
| Coverage | 90% of lines and branches | 100% (507 lines) and 100% (220 branches), 2 points excluded with a reason | `signoff --only coverage`, cbaa47d |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` (helper run, own --out), dddf39d |
| Entries per template | 10 to 12, nearest 52,000 cells | 10 (68,497 cells; 76,181 at 12) | run 001, c963917 |
| Cells after synthesis | about 52,000 | 70,296, 17,774 flops | run 009, c936f94 |
| Macros | 10, at least 3,651 um2 | 10, 3,651.6 um2 | run 006, 3f51766 |
| Outline | 1.5 to 1, long side east-west | 227.61 x 151.74 um, 1.500 | run 006, 3f51766 |
| Utilization at placement entry | 46% | 46.07% | run 009, c936f94 |
| Placed setup at SS, 909 ps | WNS no worse than -45 ps | +9.9 ps (kit), -18.6 ps (update's capacitance) | run 009, c936f94 |
| Setup and hold after the clock tree | met | setup +12.4 ps; hold +4.95 ps after 4,157 hold cells | run 009, 02f36f5 |
| Global routing | no overflow on M2 to M7 | no overflow; after its repair setup +18.2 ps (-13.2 ps with the update's capacitance), hold -0.8 ps at FF on one endpoint | run 009, 02f36f5 |
| Scan | 24 chains within 10% | 24 chains of 740 and 741 flops, 2 lockup latches | run 009, c936f94 |
| SLVT share | at most 35% | 5.96% | run 009, 02f36f5 |
| Banned-on-update cells | 0 | 0 | run 007, d8a9893 |
| Setup at sign-off, SS, 909 ps | met | -2.9 ps (1 endpoint), before the ECO | run 009 sign-off, variant base, 02f36f5 |
| Hold at sign-off, function mode | met at every corner | +15.4 ps SS, +5.7 ps TT, -9.1 ps FF (41 payload macro pins), before the ECO | run 009 sign-off, variant base, 02f36f5 |
| Shift mode | met | setup met; hold -9.1 ps FF on the same 41 macro pins; no removal or crossing miss | run 009 sign-off, variant base, 02f36f5 |
| Slew | at most 320 ps | 15 pins over at SS, 17 at TT, 19 at FF (worst 338.3 ps SS), one 51-pin net | run 009 sign-off, variant base, 02f36f5 |
| Clock-pin slew at TT | at most 60 ps | 54.7 ps | run 009 sign-off, variant base, 02f36f5 |
| Port registers against the mean | sign-off: 5% of the period (45.45 ps) | 32.7 ps | run 009 sign-off, variant base, 02f36f5 |
| Power, workload at TT | no target | 54.0 mW | run 009 sign-off, variant base, 02f36f5 |
| Static IR drop | at most 3% per rail | 1.30% (9.1 mV) | run 009 sign-off, variant base, 02f36f5 |
| Routing, DRC, LVS, antennas | clean on M1 to M7 | 0 router markers; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 009 sign-off, variant base, 02f36f5 |

## Status

The RTL is frozen at commit 3f51766. Its last changes were the split clock
gates (dpr_gated_register), which run 005's misses on seven clock-gate enables
called for, the egress reset taken off the gate enable, and CORE_RESET held at
1 while the cfg side settles after its reset (review item R12 in
[doc/design_review.rst](doc/design_review.rst)). Later changes are to the
testbench, constraints, flow and documents only.

Runs 006 and 007 ([runs/006_full_pass.rst](runs/006_full_pass.rst),
[runs/007_eco_closure.rst](runs/007_eco_closure.rst)) closed the block only
with a hand-run ECO and 17,744 hold buffers. Run 008
([runs/008_tree_trials.rst](runs/008_tree_trials.rst)) traced the hold work to
the input capture registers' place in the tree and to scan hops between clock
gates, and moved the fixes into their stages: branch heads for the payload and
recirculation capture registers, a trim of every branch above port registers
to at most 32 ps ahead of the mean, scan chains ordered by clock gate, the
kit's hold cells in the hold passes, and a global-route step that stops on
overflow and repairs slew, setup and hold on its own parasitics. Run 009
([runs/009_clean_closure.rst](runs/009_clean_closure.rst)) rebuilt the block
with `make signoff` in a fresh clone with an empty build folder: 4,265 hold
cells and no overflow at global routing, detailed routing with no marker in
1 h 27 min, and 41 hold misses at FF (to -9.1 ps) and one setup miss
(-2.9 ps) in the final report. What is open:

The ECO stage of that run stopped three times in detailed routing with
DRT-1231 on one untouched flop's SE pin, so `make signoff` does not yet reach
the sign-off command. The sign-off command was run by hand on the flow's own
routed database (variant base) with `--record`: SIGNOFF OPEN, 26 checks
passed and slack and electrical open, each miss listed in `signoff/pending`:

- Slack: setup at SS -2.9 ps on one path (stack head to the egress rotation);
  hold at FF -9.1 ps on 41 payload capture registers into the payload macros'
  data pins, in function and shift mode.
- Slew: 15 to 19 loads of one 51-pin net over 320 ps (worst 338.3 ps at SS).
- Cell check: one lockup latch was made DLLx2 in RVT by a setup repair after
  the tree.
- The fixes for the ECO's routing stop and the latch (commit
  9c12594) have not been run.

- Port registers: 32.7 ps from the mean at sign-off (35.4 ps, a payload
  capture register, in the flow's final report), inside sign-off's 45.45 ps
  but not the 30 ps that the plan intends.
- One mutant survives (30 of 30 and 19 of 20 caught, commit dddf39d). Mutant
  109 holds a carry of the STALLS_OUT counter's top segment, which steps only
  after 2^32 events, and no register presets a counter. Mutant 103 is caught
  by the cfg_reset run's step at the slowest core_clk that the specification
  allows (3.96 ns).
- The design is flat, so no flat-timing script across a hierarchy is needed.

The kit update's scripts are written (eco/, doc/kit_update.rst,
signoff/dpr_eco.toml) and were tried on run 007's database up to
legalization, without routing. The ECO has not been run on a signed-off
database, and the hand-off views have not been built.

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
| `make kit-eco`, `make kit-eco-signoff` | the kit-update ECO on the closed database (eco/kit_eco.tcl, variant `kit_eco`) and its sign-off at level dpr_eco; not yet run on a signed-off database |
| `make views-frozen`, `make views-kit-eco` | hand-off views of each delivery under `build/handoff/`; not yet run |
| `make signoff` | the layout to GDS and its ECO, the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` writes the figures into runs/signoff.csv |
| `make fourstate`, `make scan-shift`, `make check-cells`, `make check-floorplan` | the own checks, each with a `-bad` target that shows it failing |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/dpr-build`.
