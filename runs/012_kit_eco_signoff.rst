Run 012: kit-update ECO by threshold swaps, sign-off at dpr_eco
===============================================================

This run closes the kit update on the database that run 010 signed off
(variant eco), in run 010's clone and build folder, with
``make kit-eco`` at commit 7487e0b. The stages before it were kept by their
content stamps, so the frozen database is run 010's.

What changed since run 011
--------------------------

Run 011 made its edits on placement estimates (137 SLVT swaps, then 4 slew
and 5 hold buffers) and could not route them. A trial on the frozen database
(4 threads, a session by hand) timed the 137 swaps alone on the update's
extraction, which the swaps leave valid since they change no footprint or
wire:

.. code-block:: text

   before the swaps   slow max wns -21.2 n 30   fast min worst +6.2   slew 313.84 of 320 ps (u_beat_asm.u_skid.q[253]/SE)
   after the swaps    slow max wns   0.0 n 0    fast min worst +6.2   slew 313.84 of 320 ps, 0 slew or capacitance misses
   worst setup after  +5.49 ps  u_beat_asm.u_out.q[343]/D

The buffers of run 011 answered misses of the placement estimates that the
extraction does not show. Three commits turned this into the stage:

- ed1b49d: when the swaps leave no setup or hold endpoint failing at SS or FF,
  no slew or capacitance miss and no banned instance, the ECO keeps the frozen
  routing and writes ``6_1_fill.odb``, from which ORFS writes the final
  database, SPEF and GDS. Otherwise it goes on to the placed edits and
  routing of run 011.
- 95a0d74: the stage copies ``2_floorplan.sdc``, which the layout picture's
  session reads; the first pass stopped there after writing the GDS.
- 7487e0b: the update's extraction runs in a session of its own (see below).

First pass and what it showed
-----------------------------

The first full pass (ed1b49d and 95a0d74) built the GDS, and the sign-off
command at level dpr_eco (8 jobs, ``--record``) failed two checks before it
was stopped at 07:27 to leave the memory to another clone's detailed route:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed
         fail other/core_rst_n: core_rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 28 wires, vias or pins of the database are missing from the GDS: on M2 at 132.816 2.817 um, ...
   PASS  frozen, parasitics, electrical, corners, slack (39 of 39), power, and 12 more

- crossings: signoff/dpr_eco.toml still held the shift-mode entry for the two
  reset pins, which dpr.toml had dropped in c936f94 once shift mode held both
  resets. 7487e0b drops it.
- lvs: at the five points listed, the frozen GDS has three M2 shapes and the
  ECO's GDS two (read with KLayout). The frozen GDS draws the wire as two
  segments, the second with a square end (530,820 to 531,240 and 531,240 to
  531,252 in database units); the ECO's GDS draws one path through the same
  points whose end stops 6 nm short. The ECO session had extracted the
  database in place (OpenRCX reorders each extracted net's wire) and then
  written it, and its database had grown from 168 to 226 MB. In 7487e0b the
  extraction runs in a session of its own (``eco/kit_extract.tcl``,
  ``DPR_KIT_ECO_PHASE=extract``) that writes the SPEF and reports only; the
  edit session reads that SPEF. The rebuilt database is 167,905,110 bytes,
  the frozen one's size, and the GDS holds three M2 shapes at each of the
  five points.

A check of only these groups on the rebuilt database (``--only
lvs,crossings,frozen,goals``, own ``--out``) passed lvs (7 of 7), crossings
(8 of 8) and frozen (6 of 6); its goals had no figures, since those come from
checks left out.

Kit update
----------

The extracted capacitance of the sample nets, kit against update
(``8_kit_update_capacitance.txt``):

.. code-block:: text

   group  net          length_um   share     kit_ff  update_ff   ratio
   lower  _000000_          34.1    0.98      7.415      8.300  1.1194
   lower  _000009_          25.2    1.00      4.510      5.052  1.1200
   lower  _000015_          36.4    1.00      6.607      7.399  1.1200
   lower  _000016_          36.5    1.00      5.320      5.958  1.1200
   upper  _000712_          22.1    0.73      2.814      3.082  1.0951
   upper  _000964_          43.1    0.89      5.058      5.489  1.0854
   upper  _001620_          74.5    0.95     17.618     19.132  1.0859
   upper  _003229_          34.1    0.83      7.281      7.915  1.0870

Frozen database with the update applied (``8_kit_eco_before.txt``):

.. code-block:: text

   slow  setup wns_ps    -21.2  tns_ps     -207.9  failing_endpoints 30
   slow  hold  wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   fast  setup wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   fast  hold  wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   slow  max       -21.2  u_stack_fifo.u_head.q[641]$_DFF_P_/QN   u_beat_asm.u_out.q[29]$_DFF_P_/D

Edits
-----

=================================  =======================================
Edit                               Count
=================================  =======================================
Banned cells replaced              0 (the frozen database holds none)
Threshold swaps to SLVT (logic)    137 (round 1: 48 endpoints, 130 cells;
                                   round 2: 2 endpoints, 7 cells)
Sizing, buffers, placed cells      none
Moved cells, rerouted nets         none
=================================  =======================================

After the swaps, on the update's extraction (``8_kit_eco_swapped.txt``):
setup 0, hold 0, slew 0, capacitance 0, banned 0; so the ECO kept the
routing. The final report (``8_2_report``, the update's extraction read for
each corner) and the shift-mode report (``8_3_shift``):

.. code-block:: text

   setup at SS       +5.5 ps, 0 failing endpoints (u_stack_fifo.u_head.q[641] to u_beat_asm.u_out.q[343])
   hold              0 failing endpoints at SS and FF
   shift mode        hold +2.92 ps worst over both corners
   port registers    core_clk worst offset 33.8 ps at SS (u_beat_asm.u_out.q[177])
   cells             80,599, SLVT 4,940 (6.1%; frozen database 4,803, 6.0%), banned 0

.. image:: img/012_kit_eco.png
   :width: 600

Changed and moved instances
---------------------------

``make kit-eco-count`` (eco/count_changes.tcl) against the frozen database:

.. code-block:: text

   frozen        80609
   added             0
   removed           0
   resized         137  (0 of them also moved)
   changed         137   0.170 % of 80609 frozen instances, limit 5.0 %
   moved             0   0.000 % of 80472 unchanged instances, limit 2.0 %
   PASS  changed: 0.170 %
   PASS  moved: 0.000 %

The sign-off command's frozen check counted the same: cells_added 0,
cells_removed 0, cells_resized 137, cells_moved 0, nets_rerouted 0.

Own checks on the ECO's database
--------------------------------

Run on the rebuilt database (commit 7487e0b), each through make in the
clone:

.. code-block:: text

   check-cells (update's banned list)  PASS  SLVT 6.13% (4940 of 80599), 0 banned of 90, every clocked cell and clock buffer LVT
   check-cells-bad                     PASS  the faulty copy fails on 3 items
   scan-shift (ECO netlist)            PASS  24 chains, 17770 flops, 740 to 741 a chain, 3044 cycles
   scan-shift-bad                      PASS  the flush fails on the cut chain
   kit-eco-count                       PASS  changed 0.170%, moved 0.000%
   kit-eco-count-bad                   PASS  the copy with 3.311% moved fails

``make kit-update-bad`` passed on the first pass. The four-state run takes the
RTL, which the ECO leaves as it is; its run at level dpr stands (run 010).

Sign-off at dpr_eco
-------------------

``make kit-eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` on the rebuilt
database (commit 7487e0b, started 09:07, 60 minutes; the longest item was the
timing audit of mode func at SS, 50 minutes on one thread):

.. code-block:: text

   SIGNOFF PASS dpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ============================================
Item                                   Run 012, level dpr_eco
=====================================  ============================================
Setup, func                            +5.5 ps SS, +121.0 ps TT, +177.3 ps FF
Hold, func and shift                   +15.1 ps SS, +7.8 ps TT, +2.1 ps FF
Slew                                   313.8 ps worst at SS
                                       (u_beat_asm.u_skid.q[253]/SE), 0 pins over
Capacitance                            13.9 fF worst of 23.04, 0 pins over
Clock-pin slew at TT                   51.3 ps (limit 60)
Port registers from the mean, core     31.8 ps SS, 22.8 ps TT, 20.0 ps FF
                                       (limit 45.45 ps, 3,239 registers)
core_clk latency, mean                 355.2 ps SS, 263.6 ps TT, 212.0 ps FF
cfg_clk latency, mean                  347.9 ps SS, 262.9 ps TT, 214.9 ps FF
Power, workload at TT                  54.98 mW (run 010: 54.06 mW)
Static IR drop                         0.98% VDD, 1.31% VSS (9.2 mV)
Wire capacitance, SS                   180.5 pF (run 010, kit's rules: 162.3 pF)
Frozen                                 6 of 6; added 0, removed 0, resized 137,
                                       moved 0, nets rerouted 0
eco_changed_pct, eco_moved_pct         0.170, 0 (limits 5, 2)
DRC, LVS, routing                      pass (0 DRC violations)
Bench, coverage, mutants, gatesim,     pass; mutant 109 survives as at dpr
equiv, rtl
=====================================  ============================================

The run wrote the level's figures into runs/signoff.csv (commit 20cd563).

Hand-off views
--------------

``make views-kit-eco`` then wrote the views of this database under
build/handoff/kit_eco (GDS, netlist, Liberty and SPEF for SS, TT and FF, each
Liberty view in a session of its own, SDC of both modes, LEF abstract). The
clock-to-output of eg_tvalid at the smallest load and slew (rise), against
the frozen database's views of run 010:

.. code-block:: text

   corner   frozen (run 010)   kit ECO (run 012)
   SS       589.1 ps           606.4 ps
   TT       440.0 ps           453.0 ps
   FF       353.0 ps           363.3 ps


Not run in this record
----------------------

- Release 1.0 from a rebuild in an empty build folder: see run 013.
- The ECO's placed-edit path (step 8 of doc/kit_update.rst) was not needed
  and was not run; its routing stopped in run 011.
- The 4 slew and 5 hold buffers of run 011 came from repairs on placement
  estimates; this run did not test whether other databases need them.
