Run 013: release runs at both levels, and a rebuild from an empty folder
=======================================================================

Release 1.0 asks for one ``make signoff`` from a clean checkout that builds
both levels and passes the sign-off command at each, then ``signoff run
--release`` at each. This run records two parts:

1. A rebuild from an empty build folder at commit ec735e8 (a fresh clone,
   ``make signoff SIGNOFF_ARGS=--release``, 8 threads, 14 for detailed
   routing), brought to 7487e0b before its ECO stages ran (the later commits
   changed the kit-update stage and the sign-off configuration of dpr_eco
   only). It was stopped at the closure ECO's detailed routing, for time.
2. ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` at commit 20cd563 in
   run 010's clone, whose stages (built from an empty folder in run 010 and
   run 012) were all kept by their content stamps, so that it ran the own
   checks and the sign-off command with the release bars at both levels.

Rebuild from an empty folder
----------------------------

With the same stage inputs and thread counts as run 010, the rebuild gave a
different database from detailed placement on:

===============================  ===============  ===============
Figure                           Run 010          This rebuild
===============================  ===============  ===============
Synthesis, placement counts      equal            equal
Global placement, last HPWL      659,271,548      659,271,548
Detailed placement, legal HPWL   728,122.8 um     728,122.5 um
Placed setup at SS               +10.0 ps         +11.0 ps
Global routing setup at SS       +21.8 ps         +20.4 ps
Cells after global routing       80,599           80,554
Detailed routing, iteration 0    36,735           36,863
Routed setup at SS (extracted)   -14.4 ps         +0.1 ps
Routed hold at FF                met              -2.2 ps, 3 endpoints
===============================  ===============  ===============

Detailed routing took 1 h 31 min at 14 threads (peak 36.5 GB) and ended with
0 violations. The routed database's three hold misses at FF were a scan hop
(u_payload_queue.u_third.q[26] to u_slot_xbar.group_words[3][455]/SI, -2.2
ps), the input pl_tvalid to u_payload_queue.in_stall (-2.1 ps) and a payload
macro write-data pin (-0.6 ps). The closure ECO (flow/eco.tcl) swapped 5 cells
to SLVT and the latch scan_lockup_0_1 back to LVT, and then, on placement
estimates, found 98 hold endpoints under its 5 ps margin and put in 94 hold
buffers, and repair_design put in 12 slew buffers on 6 nets although the
extraction showed no slew miss. It placed 106 cells and unrouted 100 nets.
Its detailed routing (flow/eco_route.sh) had started when the run was
stopped: it would have taken most of the block's routing time and memory
beside the release runs below, and the session's time.

So the flow does not give the same database on every run with the same
inputs and thread counts, which this run had assumed; the first difference
is in the placement stage's repair and detailed placement, not found more
closely. A rebuild can need the closure ECO's routing path, which has not yet
routed this block to the end.

Release runs on the built databases
-----------------------------------

RELEASE_RESULT
