Run 013: release runs at both levels, and a rebuild from an empty folder
========================================================================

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

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` at commit 20cd563 in
run 010's clone (10:07 to 11:20, 73 minutes). Every stage, the kit-update
ECO included, was kept by its content stamp; scripts/signoff_all.sh then ran
the own checks of both levels and the two sign-off commands side by side
(memory fell to 7 GB free at their peaks):

.. code-block:: text

   PASS  fourstate, fourstate-bad, scan-shift, scan-shift-bad, check-cells,
         check-cells-bad, check-floorplan, kit-update-bad, kit-eco (kept)
   PASS  kit-eco-check-cells, kit-eco-check-cells-bad, kit-eco-scan-shift,
         kit-eco-scan-shift-bad, kit-eco-count, kit-eco-count-bad
   PASS  signoff-run
   SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  kit-eco-signoff
   SIGNOFF PASS dpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the release bars the record check ran at both levels and passed (23 of
23 figures at dpr against run 010's, 25 of 25 at dpr_eco against run 012's);
the figures equal those of runs 010 and 012 (dpr: setup +9.6 ps, hold +2.4
ps, 54.06 mW; dpr_eco: setup +5.5 ps, hold +2.1 ps, 54.98 mW).

Hold by threshold swaps on the rebuild
--------------------------------------

A trial on the rebuild's routed database (4 threads, a session by hand,
nothing written) asked whether the closure ECO could have mended its three
hold misses without placed cells. After the ECO's own swaps (the lockup latch
back to LVT, 5 cells to SLVT), ``dpr::swap_to_rvt`` with a 0.5 ps margin and a
30 ps setup guard swapped 3 cells to RVT; two misses were mended (the payload
macro pin then read +2.1 ps), and the scan hop to
u_slot_xbar.group_words[3][455]/SI stayed at -2.2 ps, since that path has no
logic cell to swap. So a rebuild of this block still needs at least one
placed hold cell, and with it the ECO's routing path.

What is open
------------

- Release 1.0 as the issue states it, one ``make signoff`` from an empty
  build folder at one commit, is not made. The release runs above passed on
  databases built from an empty folder through make (runs 010 and 012), in a
  clone brought forward by commits that left the earlier stages' inputs as
  they were; a rebuild at the same inputs gives another database (above).
- Before such a release: the closure ECO should mend hold by RVT swaps first
  and judge slew on the extraction before it places any cell (the rebuild's
  12 slew buffers answered no extracted miss), and the ECO's routing path
  must route this block to the end, which neither run 011's kit ECO nor this
  rebuild's closure ECO has done.

