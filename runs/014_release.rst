Run 014: release 1.0 from an empty build folder
===============================================

Run 013 left release 1.0 open. Its rebuild from an empty build folder came
out of routing with three hold misses at FF, and the closure ECO then placed
106 cells on placement estimates, whose routing this block has never
finished. This run changes the stages that decide whether the ECO must place
cells, and then builds both levels once more from an empty build folder
with ``make signoff`` (a fresh clone, 8 threads, 14 for detailed routing
and the ECO).

Changes
-------

=========  ===============================================================
Commit     Change
=========  ===============================================================
353255b    Closure ECO: hold by RVT swaps on the extraction before any
           placed cell; repair_design only on an extracted slew or
           capacitance miss; hold cells with a 1 ps margin
050b3ff    Global routing: scan inputs get one HB1xp67 each under a 10 ps
           hold margin, by the pass that already served the macro pins,
           ahead of repair_timing at the flow's 5 ps
b7562ba    Closure ECO: a slew miss on the extraction first swaps its net's
           driver to SLVT (same footprint, routing kept), before any
           placed buffer
d7df659    Kit-update ECO: the same driver swap for slew, and hold repair
           only on an extracted hold miss
c7eba99    runs/signoff.csv: level dpr's figures from this run
=========  ===============================================================

On run 013's routed database (variant ecotest, 4 threads) the ECO of
353255b swapped 3 cells to RVT after its 5 SLVT swaps and placed one hold
cell, for the scan hop that has no logic cell, where run 013's ECO had placed
94 hold and 12 slew buffers:

.. code-block:: text

   dpr: round 1, 4 endpoints under 1.0 ps of hold, 3 cells swapped to RVT
   worst slack min -2.16
   dpr: 0 slew and capacitance misses, 1 hold misses at FF
   dpr: 80554 cells locked and 1 padded during legalization

The first rebuild, at 353255b, also raised the hold margin of global
routing's repair_timing from 5 to 10 ps for every endpoint. It was stopped at
global routing: repair_timing found 1,349 endpoints under 10 ps, stalled for
over 300 iterations on one scan input at -0.33 ps and kept 10 buffers, so
hold read -0.33 ps before routing:

.. code-block:: text

   0 |  0 |  0 | 0 | +0.0% | -4.780 | -10.104 | u_slot_xbar.group_words[3][15]$_DFF_P_/SI
   10 | 0 |  3 | 0 | +0.0% | -0.332 |  -0.332 | u_counters.g_counter[2].g_segment[1].g_full.value_full$_SDFFE_PN0P_/SI
   [INFO RSZ-0032] Inserted 10 hold buffers.
   worst slack min -0.33

Commit 050b3ff keeps repair_timing at 5 ps and gives the scan inputs a pass
of their own. Tried on that rebuild's clock tree (variant grttest, 4
threads), global routing then ended with setup +20.6 ps and hold +4.7 ps:
597 scan delay cells in two rounds, repair_timing from -2.1 to +5.0 ps with
17 buffers, and 238 macro delay cells.

ECO routing in a session of its own
-----------------------------------

Run 011 and run 010's trial found that the ECO's detailed routing reroutes
most of the block. The log of a route of the one-cell edit above (variant
ecotest, 6 threads) shows why: the database keeps the global-route guides of
every net, 873,117 of them, and the router reads them all and assigns tracks
for 673,611 wires before its first iteration. A second trial removed the
guides of every net that kept its wires (81,920 nets), which left 12 guides
on the two new nets:

=====================================  ==================  ==================
Figure                                 Guides kept         Guides of routed
                                                           nets removed
=====================================  ==================  ==================
Wires given tracks                     673,611             9
Iteration 0                            stopped for time    807 violations,
                                                           40 min
Iteration 1                            --                  807, 26 min
Iteration 2                            --                  stopped, DRT-1231
Peak memory                            --                  31.4 GB
=====================================  ==================  ==================

The 807 violations are metal spacing on M1 (258) and M2 (549), on a database
that the sign-off DRC had passed, and no later iteration removed any. The
router stopped in iteration 2 on a pin that no edit had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_payload_queue.u_second.q\[32\]$_DFF_P_/D does not have access point

So a route in a session of its own walks every worker region of the block in
each iteration whatever the edit, and with the guides of routed nets removed
it cannot mend what it finds around their wires. The ECO's routing path stays
as it was (flow/eco_route.sh), and the rebuild is left to need no placed cell.

Rebuild from an empty build folder
----------------------------------

The machine was restarted before this record was made, and the first
rebuild at 050b3ff (started 13:14) died with it at detailed routing. A new
fresh clone at 050b3ff, whose build/ folder was a link to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` from 13:58. The
stages up to routing ran once, without a stop:

=====================================  ===================  ===================
Figure                                 Run 010              This rebuild
=====================================  ===================  ===================
Detailed placement, last HPWL          --                   709,457.3 um
Placed setup at SS (kit / update)      +10.0 / -18.5 ps     +10.8 / -17.7 ps
Clock tree: hold cells, setup, hold    3,180, +17.1, +4.7   4,299, +20.1, +3.9
Global routing: scan delay cells       --                   592 (583 + 9)
Global routing: repair_timing hold     110 buffers          14 buffers
Global routing: macro delay cells      241 (185 + 56)       177 (135 + 42)
Global routing setup, hold             +21.8, +5.1 ps       +21.7, +5.0 ps
Global routing setup with update       -11.1 ps             -9.5 ps, 30 ends
Overflow, M2 usage                     0                    0, 50.9%
Cells, cell area after global routing  80,599, 12,822 um2   81,138, 12,853 um2
Detailed routing                       1 h 17 min, 35.8 GB  1 h 33 min, 37.4 GB
Violations: iteration 0, last          36,735, 0            26,650, 0 (iter. 6)
Routed wire length (router)            --                   891,611 um
Routed setup at SS (extracted)         -14.4 ps, 5 ends     -5.8 ps, 3 ends
Routed hold at SS and FF               met                  met
=====================================  ===================  ===================

So the hold passes of 050b3ff left no hold miss after routing, where run
013's rebuild had three. The placement figures differ from the first rebuild
at 050b3ff (HPWL 709,416.9 um there, 633 scan and 141 macro delay cells at
global routing), so the flow again gave another database at the same inputs
and thread counts.

The closure ECO then swapped the lockup latch scan_lockup_0_1 back to LVT
and 17 cells to SLVT (setup +8.0 ps on the extraction, hold +2.2 ps), but
found 5 load pins of one 29-pin net (net13352, driven by place13353, a
BUFx5 in LVT) 2.0 to 3.8 ps over the 320 ps slew limit:

.. code-block:: text

   _094021_/B1                           320.00  323.82   -3.82 (VIOLATED)
   _094018_/B1                           320.00  323.73   -3.73 (VIOLATED)
   _094015_/B1                           320.00  322.49   -2.49 (VIOLATED)
   _094070_/B1                           320.00  322.24   -2.24 (VIOLATED)
   _094073_/B1                           320.00  322.00   -2.00 (VIOLATED)

repair_design put in 12 buffers on 7 nets, so the ECO took its routing path.
The first try of flow/eco_route.sh read 877,300 guides, assigned tracks to
all nets again, and stopped ten minutes into iteration 0 (624 violations at
60%) on a pin that no edit had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stack_fifo.u_head.q\[263\]$_DFF_P_/SE does not have access point
   eco_route: try 1 stopped with DRT-1231 on u_stack_fifo.u_head.q\[263\]$_DFF_P_/SE

The make was stopped in the second try. On the same routed database (variant
slewtest, a session by hand), the SLVT twin of the net's driver left no slew
miss with the wires as they are (worst pin of the net 314.1 ps), and setup
and hold stayed at +8.0 and +2.2 ps. Commit b7562ba puts that swap into the
ECO ahead of any placed buffer; on the database it gave:

.. code-block:: text

   dpr: slew on net13352, place13353 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
   dpr: round 1, 5 slew misses, 1 drivers swapped to SLVT
   dpr: 1 drivers swapped to SLVT for slew, 0 slew misses left
   dpr: 0 threshold swaps to RVT
   dpr: 0 slew and capacitance misses, 0 hold misses at FF
   dpr: no placement edit, routing kept

The clone was brought forward to b7562ba, which changes the ECO stages only,
and ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran from 16:40.
Every stage up to the final report was kept by its content stamp; the
closure ECO, the kit-update ECO and the sign-off runs ran again. The
release bars compare the run's figures with runs/signoff.csv, which held run
010's and run 012's, and the kit-update ECO's changed share cannot be the
same on another database, so the figures were recorded first.

Sign-off of dpr
---------------

scripts/signoff_all.sh ran the sign-off command at level dpr with
``--record`` (8 jobs, 17:03 to 17:55) beside the own checks:

.. code-block:: text

   PASS  fourstate, fourstate-bad, scan-shift, scan-shift-bad, check-cells,
         check-cells-bad, check-floorplan, kit-update-bad
   FAIL  kit-eco, see build/signoff_all/kit-eco.log
   FAIL  kit-eco-signoff: build/flow/results/asap7/dpr/kit_eco/6_final.gds was not built
   SIGNOFF PASS dpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failures are the kit-update ECO, whose routing was stopped (below).

.. figure:: img/014_final.png

   Routed layout of the rebuilt database after its closure ECO (variant
   eco, written by flow/image.tcl)

The sign-off's figures, against run 010's:

===============================  ====================  ====================
Figure                           Run 010               Run 014
===============================  ====================  ====================
Setup at SS, TT, FF (ps)         +9.6, +130.6, +184.8  +8.0, +129.3, +183.8
Hold at SS, TT, FF (ps)          +15.4, +7.7, +2.4     +19.9, +10.7, +2.2
Worst slew, SS (ps)              308.7                 314.1 (_094021_/B1)
Clock-pin slew, TT (ps)          47.6                  52.8
Port registers, SS, TT, FF (ps)  30.5, 21.9, 18.5      34.9, 24.9, 19.1
Static IR drop, VDD and VSS      0.97%, 1.29%          0.89%, 1.38%
Power, workload at TT            54.06 mW              54.11 mW
Cell area                        12,821.9 um2          12,852.6 um2
Wire length                      891,217 um            891,611 um
SLVT share (own cell check)      5.96%                 5.88%
===============================  ====================  ====================

The worst slew pin is on net13352, whose driver the ECO made SLVT; the
sign-off reads it 5.9 ps under the limit. The worst hold at FF is a scan
input (u_payload_queue.side_bytes_less_one[2] to
u_slot_xbar.data_select[927]/SI, +2.2 ps). Scan shift passed on the final
netlist (24 chains, 17,770 flops, 740 to 741 a chain), the four-state run
passed, and the cell check found no banned cell and every clocked cell and
clock buffer in LVT. The record run wrote the level's figures into
runs/signoff.csv (commit c7eba99); they lie within 2% of run 010's.

Release bars at dpr
-------------------

With the recorded figures committed (c7eba99) and the clone brought to that
commit, which adds the kit-update ECO change d7df659 beside them and leaves
dpr's stages as they were, ``signoff run signoff/dpr.toml --release --out
build/signoff/dpr_release -j 12`` ran on the same database (17:56 to 18:50):

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So level dpr, built from an empty build folder, passes the release bars.


Kit-update ECO on the rebuild
-----------------------------

scripts/signoff_all.sh built the kit-update ECO (eco/kit_eco.tcl at
b7562ba) beside the sign-off of dpr. On the rebuilt database the update
costs more than on run 010's, and the swaps do not close it:

=====================================  ===================  ===================
Figure                                 Run 012 (run 010's)  This rebuild
=====================================  ===================  ===================
Setup at SS, update's extraction       -21.2 ps, 30 ends    -22.0 ps, 59 ends
Hold, slew before the ECO              met, --              met, 10 pins
Threshold swaps to SLVT                137                  299 (284 + 15)
Misses after the swaps                 none                 slew on 10 pins
=====================================  ===================  ===================

.. code-block:: text

   kit_eco: after the swaps, setup 0 hold 0 slew 10 capacitance 0 banned 0
   _094021_/B1                           320.00  340.83  -20.83 (VIOLATED)
   u_beat_asm.u_carry.q[397]$_DFF_P_/SI  320.00  320.51   -0.51 (VIOLATED)
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   dpr: 13 changed cells and 0 neighbours, 12 nets unrouted

Nine of the ten pins are on net13352, the net whose driver the closure ECO
had already swapped to SLVT (323.8 ps before that swap on the kit's
extraction, 340.8 ps after it on the update's), so no threshold swap is left
for it. The ECO then placed 5 slew buffers on placement estimates, and 8
hold buffers although the update's extraction showed no hold miss, and
started its routing (flow/eco_route.sh, 14 threads) beside the sign-off of
dpr. That routing was stopped at once, since its 35 GB beside a sign-off run
would have passed the machine's 47 GB, and it could not have ended with a
sign-off of dpr_eco inside the session. Level dpr_eco is therefore not
signed off on this rebuild; its sign-off stands on run 010's database
(run 012).

Commit d7df659 makes the kit-update ECO judge hold on the update's
extraction and try the driver swap on each slew miss first, as the closure
ECO does. Its edit phase on the same database (variant kittest, 4 threads,
no routing) then placed 5 slew buffers on 4 nets and no hold cell:

.. code-block:: text

   dpr: 0 drivers swapped to SLVT for slew, 10 slew misses left
   kit_eco: after the swaps, setup 0 hold 0 slew 10 capacitance 0 banned 0
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   kit_eco: no hold miss on the update's extraction, no hold repair
   dpr: 81138 cells locked and 5 padded during legalization

So the kit-update ECO of this database still needs placed cells and the
ECO's routing, which has not yet routed this block to the end.

What is open
------------

- Level dpr_eco on the rebuilt database: the ECO's routing of 5 buffers.
  Each try so far has routed the whole block again, at a detailed route's
  memory (this run's closure ECO: DRT-1231 ten minutes into iteration 0 at
  14 threads), so it needs the machine to itself, for about as long as the
  block's detailed routing (1.5 hours), before the sign-off of dpr_eco.
- The kit-update slew miss starts at dpr. On the rebuild's 5_1_grt.odb,
  routed globally again with the flow's layer parasitics (variant grtslew,
  2 threads), the worst pin of net13352 read 139.2 ps at SS, and 136.7 ps on
  placement estimates; the kit's extraction of the routed net read 323.8
  ps (31.5 fF, 166 resistor segments summing to 7.1 kilo-ohm). So the
  estimate was 57% low on this net, where run 009's worst was 15% low, and
  no slew margin at global routing would have caught it. Why the routed
  net's resistance lies so far above the estimate has not been traced.
- Release 1.0 as the issue states it, with both levels from one ``make
  signoff`` at one commit, is not made (see above).
