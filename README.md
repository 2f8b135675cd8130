# Nitratine-DPR

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch, one per
400 GbE port group. For each packet it reads the packet's template from a
256-entry emit table, gathers the listed header slots of a 1,024-bit header
vector, packs their halfwords into a header stack of up to 80 bytes, and sends
the stack followed by the payload to the egress MAC as one 512-bit
AXI4-Stream packet, one beat per cycle. It also carries a 512-bit
recirculation bus across the block through two flop stages. The block is
flat, in ASAP7, at 1.1 GHz, with ten SRAM macros.

![Placed layout, trial at ENTRIES 10 (run 002)](runs/img/002_trial_place.png)

The specification is [doc/specification.rst](doc/specification.rst), the
port and register behaviour [doc/interface.rst](doc/interface.rst), the plan
review [doc/design_review.rst](doc/design_review.rst) and the integration
rules [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/index.rst).

## Targets and results

RESULTS_TABLE

## Status

STATUS_TEXT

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
| `make signoff` | the layout to GDS, the sign-off command and the project's own checks |
| `make fourstate`, `make scan-shift`, `make check-cells`, `make check-floorplan` | the own checks, each with a `-bad` target that shows it failing |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/dpr-build`.
