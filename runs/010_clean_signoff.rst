Run 010: clean rebuild to sign-off
==================================

This run rebuilds the frozen RTL (3f51766) with ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of the repository whose build/ folder
was a link to an empty folder, at 8 threads (14 for detailed routing and the
ECO). The clone started at commit d4469eb (``make cts``) and was brought
forward three times, each time by commits that changed the inputs of later
stages only, so the content stamps kept the stages before them:

=======  ============================================================  ==========================
Commit   Change                                                        Stages built with it
=======  ============================================================  ==========================
d4469eb  lockup latches kept out of the tree's repairs (9c12594)       synthesis to clock tree
0c14c73  macro-pin hold margin and 20% slew margin at global routing   global routing to final
5ced2fd  ECO routing in sessions of its own, retried on DRT-1231       first ECO (not kept)
3597063  ECO restores LVT on clocked cells; pending rows cleared       ECO and sign-off
=======  ============================================================  ==========================

Commit a93684f between them added the pin order and its generator only.

Trials before the run
---------------------

Both changes of 0c14c73 were tried on run 009's global-route database (4
threads, global-route parasitics) before the run:

- A delay cell (HB1xp67) ahead of each macro input pin under 15 ps of hold at
  FF. Run 009 had left these pins at the 5 ps margin at global routing and
  lost up to 14 ps to sign-off (41 payload write-data pins at -9.1 ps). With
  a setup guard of 45 ps over three rounds, 295 cells went in and setup fell
  from +18.2 to -5.2 ps: one HB1xp67 took 33 to 80 ps at SS once its wires
  were estimated, which the rounds do not see. With a guard of 100 ps times
  the round over two rounds, 275 cells went in and setup stayed at +18.2 ps,
  hold +5.0 ps. ``insert_buffer`` stopped the session (SIGSEGV) on a macro
  pin, so the cells are put in by odb.
- The slew margin of repair_design went from 10% to 20%: run 009's 51-pin
  net (net13067) came out 6% over the 320 ps limit once extracted, so its
  estimate was about 15% low.

The ECO routing retry of 5ced2fd was tried on run 009's routed database with
run 009's own ECO edits (666 changed cells, their own 658 nets unrouted):

.. code-block:: text

   [ERROR DRT-1231] Pin u_stack_fifo.g_slot\[0\].u_slot.q\[90\]$_DFF_P_/SE does not have access point
   eco_route: try 1 stopped with DRT-1231 on u_stack_fifo.g_slot\[0\].u_slot.q\[90\]$_DFF_P_/SE
   dpr: 59 nets unrouted around u_stack_fifo.g_slot\[0\].u_slot.q\[90\]$_DFF_P_/SE

The pin's own net (net15965, a 50-pin scan-enable leaf) kept its wire in
try 1, its flop was neither moved nor resized, and the same pin still had no
access point; so run 009's reading, that rerouting the scan-enable leaf had
caused it, was wrong. Try 2 removed the wires of every signal net whose
guides on M1 to M3 come within 0.5 um of the pin and passed the point where
try 1 stopped: the first optimization iteration ended with 2,672
violations, and the second was at 90% (1,478) after 38 minutes when the
trial was stopped to free the machine's memory for this run's detailed
routing. Such an ECO route reroutes most of the block (35 GB, 20 minutes an
iteration at 14 threads), so it costs nearly as much as detailed routing.

Placement and clock tree
------------------------

Synthesis gave 70,296 cells and 17,774 flops, placement entry 46.07%
utilization on the 227.61 x 151.74 um outline, as in run 009. Placement read
+10.0 ps of setup at SS, and -18.5 ps (two endpoints) with the kit update's
wire capacitance.

At the tree the eleven branches above port registers lay -31.5 to +26.6 ps
from the core_clk mean at SS, and the input capture registers -30.2 to
-5.2 ps. The hold pass inserted 3,180 cells (4,157 in run 009):

.. code-block:: text

   [INFO RSZ-0046] Found 4134 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3180 hold buffers.
   worst slack max 17.11
   worst slack min 4.69

Global routing
--------------

The first global route ended with no overflow; setup read -129.1 ps and hold
-3.5 ps on its parasitics, and the step's repair closed both:

.. code-block:: text

   Total          4587136       1533555           33.43%             0 /  0 /  0
   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0094] Found 474 endpoints with setup violations.
   [INFO RSZ-0046] Found 118 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 110 hold buffers.
   dpr: round 1, 185 macro pins under 15 ps of hold, 185 delay cells
   dpr: round 2, 71 macro pins under 15 ps of hold, 56 delay cells
   worst slack max 21.76
   worst slack min 5.08

With the update's wire estimates setup read -11.1 ps (12 endpoints), against
-13.2 ps (44) in run 009. The port registers lay at most 34.4 ps from the
mean (u_recirc.east_data[94]).

Hold cells by the endpoints in their fan-out (hclass, on 5_1_grt.odb; a
cell that reaches a port capture register counts there first, then scan,
then macro inputs). The 241 macro delay cells are counted apart:

==================================  ==========  ==========  ==========
Class                               Run 006     Run 009     Run 010
==================================  ==========  ==========  ==========
Input ports                         7,975       2,269       2,258
Scan hops                           7,877       368         377
Macro inputs only                   1,302       764         691
Functional                          590         864         1,029
Total hold cells                    17,744      4,265       4,355
Macro-pin delay cells               --          --          241
==================================  ==========  ==========  ==========

Detailed routing and final report
---------------------------------

Detailed routing took 1 hour 17 minutes at 14 threads, with a peak of 35.8
GB, and ended with no marker and no antenna violation:

.. code-block:: text

   violations 36735 -> 5678 -> 4055 -> 126 -> 10 -> 0
   [INFO DRT-0267] cpu time = 16:06:52, elapsed time = 01:17:00, memory = 30355.97 (MB), peak = 35784.24 (MB)
   [INFO ANT-0002] Found 0 net violations.

The final report read, with the extracted SPEF for each corner:

.. code-block:: text

   slow     wns_ps -14.4   tns_ps -35.5   failing_endpoints 5
     -14.4  u_stack_fifo.u_head.q[642]$_DFF_P_/QN   u_beat_asm.u_out.q[410]$_DFF_P_/D
   slow     worst_hold_ps 0.0  tns_ps 0.0  failing_endpoints 0
   fast     worst_hold_ps 0.0  tns_ps 0.0  failing_endpoints 0
   core_clk  mean_ps 370.0 / 192.7  port_registers 3252  worst_offset_ps 32.5  u_beat_asm.u_out.q\[177\]$_DFF_P_

The five setup misses are the known path from the stack head's length to the
output rotation. No hold miss was left at either corner, the payload macro
pins included.

ECO
---

The ECO stage (commit 5ced2fd) swapped 43 cells on the eight paths under
5 ps to SLVT, found no slew, capacitance or hold miss at FF with the project
SDC read afresh, and so kept the routing as it was; no cell was placed:

.. code-block:: text

   dpr: round 1, 8 endpoints under 5.0 ps, 43 cells swapped to SLVT
   dpr: 0 slew and capacitance misses, 0 hold misses at FF
   dpr: no placement edit, routing kept
   worst slack max 9.62
   worst slack min 2.39

With the kit update's extraction, the routed database read -21.2 ps of setup
at SS on 30 endpoints (run 009: -37.2 ps on 84) and no hold miss at FF (run
009: -7.6 ps on 26), all on the stack head's paths into the output register
and one payload clock-gate enable:

.. code-block:: text

   -21.2  u_stack_fifo.u_head.q[641]$_DFF_P_/QN   u_beat_asm.u_out.q[29]$_DFF_P_/D
   -12.1  u_stack_fifo.u_head.q[646]$_DFF_P_/QN   u_payload_queue.u_second.g_slice[5].u_gate.u_icg/ENA

The first sign-off of this database was stopped after 6 minutes. Its slack
and electrical steps had passed every item but one each: nothing failed
under the pending rows dpr:slack and dpr:electrical, which the command
fails as stale. The cell check failed on the lockup latch scan_lockup_0_1,
again a DLLx2 in RVT. Reading the databases stage by stage showed where:

.. code-block:: text

   3_3_place_gp: scan_lockup_0_1=DLLx1_ASAP7_75t_L scan_lockup_0_0=DLLx1_ASAP7_75t_L
   3_4_place_resized: scan_lockup_0_1=DLLx2_ASAP7_75t_R scan_lockup_0_0=DLLx1_ASAP7_75t_L

The placement stage's repair_design resizes it, before the tree; commit
9c12594 had kept it only from the tree's and later repairs. Commit 3597063
puts every flop, latch and clock gate that is not LVT back to its LVT twin
at the start of the ECO (same footprint and pins, no routing change) and
clears the stale pending rows. Keeping the latch out of the placement
stage's repair would rebuild the block from placement and was left for a
later run. The ECO stage then ran again:

.. code-block:: text

   dpr: scan_lockup_0_1 DLLx2_ASAP7_75t_R -> DLLx2_ASAP7_75t_L
   dpr: 1 clocked cells restored to LVT
   dpr: round 1, 8 endpoints under 5.0 ps, 43 cells swapped to SLVT
   dpr: no placement edit, routing kept
   worst slack max 9.62
   worst slack min 2.39

.. image:: img/010_final.png
   :width: 600

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` then ran the sign-off command (12 jobs,
46 minutes) and the project's own checks on the ECO's database (variant
eco), with signoff/pending empty:

.. code-block:: text

   SIGNOFF PASS dpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  fourstate
   PASS  fourstate-bad
   PASS  scan-shift
   PASS  scan-shift-bad
   PASS  check-cells
   PASS  check-cells-bad
   PASS  check-floorplan
   PASS  signoff-run

It wrote 21 figures into runs/signoff.csv. From its report
(build/signoff/dpr/report.json):

=====================================  ==========================================================
Item                                   Figure
=====================================  ==========================================================
Setup, func, SS / TT / FF              +9.6 / +130.6 / +184.8 ps (SS: stack head to output register)
Hold, func and shift, SS / TT / FF     +15.4 / +7.7 / +2.4 ps
Slew, worst, every corner and mode     308.7 ps at SS (limit 320), 0 pins over
Capacitance, worst                     12.9 fF (limit 23.0), 0 pins over
Port registers from the core_clk mean  30.5 ps SS, 21.9 ps TT, 18.5 ps FF (bar 45.45 ps), 3,239 registers
Clock-pin slew at TT                   47.6 ps (limit 60)
Static IR drop                         0.97% VDD, 1.29% VSS (limit 3%)
Power, workload at TT                  54.06 mW
DRC, LVS, routing                      pass (deck on 74 of 368 windows, as the command draws them)
=====================================  ==========================================================

The own checks:

==================  ======  ================================================
Check               Result  Figure
==================  ======  ================================================
scan-shift          pass    24 chains, 17,770 flops, 740 to 741 per chain
scan-shift-bad      pass    a cut link fails the flush
fourstate           pass    1,888 core and 429 cfg cycles, no unknown output
fourstate-bad       pass    the kit's RAM model fails the check
check-cells         pass    SLVT 5.96% (4,803 of 80,599), 0 banned, all
                            17,878 clocked cells and 2,087 clock buffers LVT
check-cells-bad     pass    the planted faults fail the check
check-floorplan     pass    every item
==================  ======  ================================================

Hand-off views of this database
-------------------------------

``make views-frozen`` (4 threads, beside the sign-off command) wrote under
build/handoff/eco the GDS, the netlist, the LEF abstract, Liberty and SPEF for
SS, TT and FF, each corner in a session of its own, and the SDC of each mode.
The Liberty views' clock-to-output of eg_tvalid at the smallest load and
slew reads 589.1 ps at SS, 440.0 ps at TT and 353.0 ps at FF. The kit has one
set of extraction rules, so the three SPEF files are the same.

What this run leaves open
-------------------------

- The lockup latch is still resized by the placement stage's repair; the ECO
  stage puts it back to LVT. Keeping it out of that repair changes the
  placement stage and needs a rebuild.
- The kit update costs 21.2 ps of setup at SS on this database (30
  endpoints), which its ECO must take back (runs/011).
