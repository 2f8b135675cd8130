# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Routed layout of the frozen RTL after its ECO (run 007)](runs/img/007_eco.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

The table below holds the specification's targets against what has been
measured so far, each with the run and commit that produced it. The layout
figures are from run 006 on the frozen RTL of commit 3f51766 and from run
007, its ECO (commit d8a9893). The block is not signed off (see Status).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 563 Gb/s | 563.3 Gb/s (4,000 beats in 4,000 cycles) | bench `+test=workload`, `signoff --only bench`, cbaa47d |
| Latency, idle | at most 11 cycles | 8 cycles | bench `+test=latency`, cbaa47d |
| Bench | 12 runs, under 40 s | 12 runs pass | `signoff --only bench`, cbaa47d |
| Coverage | 90% of lines and branches | 100% (507 lines) and 100% (220 branches), 2 points excluded with a reason | `signoff --only coverage`, cbaa47d |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` (helper run, own --out), dddf39d |
| Entries per template | 10 to 12, nearest 52,000 cells | 10 (68,497 cells; 76,181 at 12) | run 001, c963917 |
| Cells after synthesis | about 52,000 | 70,296, 17,774 flops | run 006, 3f51766 |
| Macros | 10, at least 3,651 um2 | 10, 3,651.6 um2 | run 006, 3f51766 |
| Outline | 1.5 to 1, long side east-west | 227.61 x 151.74 um, 1.500 | run 006, 3f51766 |
| Utilization at placement entry | 46% | 46.07% | run 006, 3f51766 |
| Placed setup at SS, 909 ps | WNS no worse than -45 ps | +33.5 ps (kit), +3.4 ps (update's capacitance) | run 006, 3f51766 |
| Setup and hold after the clock tree | met | setup +5.2 ps; hold -3.8 ps after 17,744 hold buffers | run 006, 3f51766 |
| Global routing | no overflow on M2 to M7 | 47 overflows beside the east recirculation strip; setup -20.9 ps, hold -16.3 ps at FF | run 006, 3f51766 |
| Scan | 24 chains within 10% | 24 chains of 740 and 741 flops, 2 lockup latches | run 006, 3f51766 |
| SLVT share | at most 35% | 5.08% after the ECO | run 007, d8a9893 |
| Banned-on-update cells | 0 | 0 | run 007, d8a9893 |
| Setup at sign-off, SS, 909 ps | met | +6.9 ps | run 007 sign-off, d8a9893 |
| Hold at sign-off, function mode | met at every corner | +11.5 ps SS, +10.0 ps TT, -0.04 ps FF (1 scan hop) | run 007 sign-off, d8a9893 |
| Shift mode | met | removal at the core reset synchronizer -4.9 ps SS, -4.6 TT, -4.7 FF; hold -2.6 ps FF on one crossing | run 007 sign-off, d8a9893 |
| Slew | at most 320 ps | 43 pins over at SS (worst 393.3 ps); TT and FF pass | run 007 sign-off, d8a9893 |
| Clock-pin slew at TT | at most 60 ps | 50.5 ps | run 007 sign-off, d8a9893 |
| Port registers against the mean | sign-off: 5% of the period (45.45 ps) | 44.3 ps | run 007 sign-off, d8a9893 |
| Power, workload at TT | no target | 56.6 mW | run 007 sign-off, d8a9893 |
| Static IR drop | at most 3% per rail | 1.54% (10.8 mV) | run 007 sign-off, d8a9893 |
| Routing, DRC, LVS, antennas | clean on M1 to M7 | 0 router markers after the ECO route; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 007 sign-off, d8a9893 |

## Status

The RTL is frozen at commit 3f51766. Its last changes were the split clock
gates (dpr_gated_register), which run 005's misses on seven clock-gate enables
called for, the egress reset taken off the gate enable, and CORE_RESET held at
1 while the cfg side settles after its reset (review item R12 in
[doc/design_review.rst](doc/design_review.rst)). Later changes are to the
testbench, constraints, flow and documents only.

Run 006 took the frozen RTL to a routed database and GDS with no router
marker ([runs/006_full_pass.rst](runs/006_full_pass.rst)). Run 007
([runs/007_eco_closure.rst](runs/007_eco_closure.rst)) reran the committed
flow from the clock tree to global routing, which reproduced run 006's
figures, and took run 006's routed database through the ECO stage (`make
eco`: flow/eco.tcl, flow/eco_swap.tcl). Its whole sign-off run with `--record`
ended with SIGNOFF FAIL: 26 checks passed, electrical stood open, and slack
failed on misses that no pending row listed then. They are now listed in
`signoff/pending`. What is open:

- Shift mode: the release of core_rst_n reaches the core reset synchronizer
  4.9 ps too early for removal at SS (4.6 TT, 4.7 FF); the cfg synchronizer
  got six delay buffers and passes with +59.5 ps. One crossing
  (u_cfg_cdc.acknowledge to its synchronizer) misses hold by 2.6 ps at FF;
  function mode does not time hold across the two clocks.
- Hold at FF in function mode: one scan hop (u_cfg_cdc.held_row[50] to
  u_cfg.aborted) misses by 0.04 ps.
- Slew: 43 pins over 320 ps at SS, on two-pin nets from east recirculation
  registers to a load 20 to 40 um west. All four misses need cells placed and
  another ECO route (about 1 h 20 min at 14 threads).
- Global routing keeps 47 overflows beside the east recirculation strip,
  where the hold buffers of the recirculation inputs sit; detailed routing
  clears them. A fix needs the floorplan or the tree's hold repair changed
  and a full run.
- The committed flow has not been run end to end from a clean checkout since
  commit 4706f73: run 007 reproduced the clock tree and global routing and
  then used run 006's routed database.
- The lower row of payload macros lies 0.75 um south of the die's middle, so
  the floorplan check's quadrant item fails (listed in `signoff/pending`).
- One mutant survives (30 of 30 and 19 of 20 caught, commit dddf39d). Mutant
  109 holds a carry of the STALLS_OUT counter's top segment, which steps only
  after 2^32 events, and no register presets a counter. Mutant 103 is caught
  by the cfg_reset run's step at the slowest core_clk that the specification
  allows (3.96 ns).
- Sign-off's port-register bar is 5% of the period (45.45 ps); against 30 ps,
  the other figure that the bar names, the 44.3 ps of run 007 is a miss.
- The design is flat, so no flat-timing script across a hierarchy is needed.

The kit update and its ECO (level dpr_eco) have not been started.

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
