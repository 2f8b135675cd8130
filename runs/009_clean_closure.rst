Run 009: clean rebuild with the new tree, scan and routing stages
=================================================================

This run rebuilds the frozen RTL (3f51766) with ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone of the repository whose build/ folder
was a link to an empty folder, at 8 threads (14 for detailed routing). It is
the first run of the stages of run 008. The clone started at commit c936f94
and was brought forward twice during the run, each time by a commit that
changed the inputs of a later stage only, so the content stamps kept the
stages before it:

=======  ==================================================  ============================
Commit   Change                                              Stages built with it
=======  ==================================================  ============================
c936f94  stages of run 008                                   synthesis to placement
02f36f5  trim of every port-register branch at the tree      clock tree to final report
9418964  ECO stage places cells for any hold miss            ECO and sign-off
=======  ==================================================  ============================

Commit 4e62d2f between them changed the sign-off job count and documents
only.

Placement and clock tree
------------------------

Synthesis gave 70,296 cells and 17,774 flops, and placement entry 46.07%
utilization on the 227.61 x 151.74 um outline. Placement read +9.9 ps of
setup at SS, and -18.6 ps (one endpoint) with the kit update's wire
capacitance.

At the tree no branch head needed a trim buffer, and the eleven branches
above port registers averaged -24.1 to +23.9 ps from the core_clk mean at
SS. The input capture registers lay 20.8 ps ahead of it to 0.6 ps after.
Four groups of slow clock pins moved to clones of their drivers, among them
the lockup latch on cfg_clk. The hold pass inserted 4,157 cells:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4157 hold buffers.
   worst slack max 12.41
   worst slack min 4.95

Global routing
--------------

The first global route ended with no overflow. Setup then read -76.2 ps and
hold -7.0 ps on global-route parasitics, and the step's repair closed them on
the same parasitics with incremental routing:

.. code-block:: text

   Total          4587081       1534239           33.45%             0 /  0 /  0
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0094] Found 492 endpoints with setup violations.
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 108 hold buffers.
   worst slack max 18.19
   worst slack min -0.78

The step's report gave the port registers 26.8 ps from the mean at most
(u_beat_asm.eg_tkeep[53]), and setup with the update's capacitance -13.2 ps
on 44 endpoints, on the two known paths: the stack head's byte count to the
stack-slot gate enables and its length to the output rotation.

The 4,265 hold and delay cells at this stage are counted below by the
endpoints in their fan-out, against run 006 (a cell that reaches a port
capture register counts there first, then scan, then macro inputs):

==================================  ==========  ==========
Class                               Run 006     Run 009
==================================  ==========  ==========
Input ports                         7,975       2,269
Scan hops                           7,877       368
Macro inputs only                   1,302       764
Functional                          590         864
Total                               17,744      4,265
==================================  ==========  ==========

Detailed routing
----------------

Detailed routing took 1 hour 27 minutes at 14 threads, with a peak of 35.6
GB, and ended with no marker and no antenna violation:

.. code-block:: text

   violations 36817 -> 5421 -> 3971 -> 98 -> 19 -> 13 -> 13 -> 0
   [INFO DRT-0267] cpu time = 17:11:26, elapsed time = 01:27:11, memory = 30557.62 (MB), peak = 35648.02 (MB)
   [INFO ANT-0002] Found 0 net violations.

Final report
------------

The final report read, with the extracted SPEF for each corner:

.. code-block:: text

   slow     wns_ps -2.9   tns_ps -2.9   failing_endpoints 1
     -2.9  u_stack_fifo.u_head.q[641]$_DFF_P_/QN   u_beat_asm.u_out.q[30]$_DFF_P_/D
   fast     worst_hold_ps -9.1   tns_ps -141.7   failing_endpoints 41
     -9.1  u_payload_queue.in_data[492]$_DFF_P_/QN   u_payload_queue.g_column[7].u_sram.u_macro/wdata_in[44]
   core_clk  mean_ps 365.2 / 189.6  port_registers 3252  worst_offset_ps -35.4  u_payload_queue.in_data\[407\]$_DFF_P_

.. image:: img/009_final.png
   :width: 600

Most hold misses are payload capture registers into the payload macros' data
pins. The payload branch is clocked ahead of the mean, and the macro input
paths moved by up to 9 ps from global routing to the extraction, past the
5 ps margin. The port registers stay inside sign-off's 45.45 ps, but the
payload capture registers at -35.4 ps miss the 30 ps that the plan intends.

ECO
---

The ECO stage read 19 slew and capacitance misses and 81 hold misses at FF
with the project SDC read afresh (the final report's written SDC gave 41).
Threshold swaps cannot mend either, so it placed cells: repair_design added 13
buffers on 8 nets, and the hold pass at 5 ps of margin found 649 endpoints and
added 478 hold cells. With unchanged cells locked, 666 cells changed.

The first two attempts stopped in detailed routing on the same pin:

.. code-block:: text

   dpr: 666 changed cells and 3564 neighbours, 6638 nets unrouted
   [ERROR DRT-1231] Pin u_stack_fifo.g_slot\[0\].u_slot.q\[90\]$_DFF_P_/SE does not have access point

The first had unrouted every net of the changed cells' neighbours, scan_en
among them. The second (commit 54df872) kept the clock nets and every net of
more than 64 pins routed (6,335 nets unrouted) and stopped on the same pin,
so the cause was not the net's wire but the cell that legalization had put
against the flop. The third attempt (commit 9e703e0) pads the changed cells
by one site on either side during legalization. It was stopped by the same
error on the same pin, and a look at the legalized database showed that no
changed cell lay within 2 um of that flop. The pin's net is a scan-enable
leaf net, which a changed cell's neighbour shares, and it was unrouted with
the neighbours' nets; routing it again needed an access point that the kept
wires of other nets had taken.

Commit 9c12594 therefore keeps the neighbours' wires, since the padded
cells no longer abut them, and unroutes only the changed cells' own nets. It
also keeps the lockup latches out of every repair (see the cell check below).
Neither change has been run.

Sign-off
--------

With the ECO stopped, the sign-off command was run by hand on the flow's own
routed database (``signoff run signoff/dpr.toml -D variant=base --record``,
12 jobs), and the project's own checks on the same database:

.. code-block:: text

   SIGNOFF OPEN dpr (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_func_SS_ns -0.002908   hold_slack_func_FF_ns -0.009053   hold_slack_func_TT_ns 0.005675
   port_skew_ns 0.0327   clock_slew_ps 54.7   power_mw 54.0   ir_drop_pct 1.30

It wrote 21 figures into runs/signoff.csv. Clocks, crossings, DRC, LVS,
routing, equivalence, gate simulation, IR drop and the rest passed; the port
registers came 32.7 ps from the mean against the 45.45 ps bar.

The slack and electrical misses are those of the final report: one setup
path at SS (-2.9 ps), the 41 payload macro data pins at FF, which shift mode
times as well, and 15 to 19 loads of one 51-pin net driven by a BUFx12f
(worst 338.3 ps at SS, 365.7 ps at FF, limit 320 ps). Shift mode has no
removal or crossing miss now that both resets are held. The own checks:

==================  ======  ================================================
Check               Result  Figure
==================  ======  ================================================
scan-shift          pass    24 chains, 17,770 flops, 740 to 741 per chain
scan-shift-bad      pass    a cut link fails the flush
fourstate           pass    1,888 core and 429 cfg cycles, no unknown output
fourstate-bad       pass    the kit's RAM model fails the check
check-cells         fail    scan_lockup_0_1 is DLLx2_ASAP7_75t_R, SLVT 5.96%
check-cells-bad     pass    the planted faults fail the check
check-floorplan     pass    every item, the payload rows in the north-east
==================  ======  ================================================

The lockup latch was resized and swapped to RVT by a setup pass after the
tree, which the plan's LVT rule for latches forbids.

The ECO stage's report with the kit update's extraction did not run, so
flow/report_update.tcl was run by hand on the same routed database (4
threads). Setup at SS fell from -2.9 ps to -37.2 ps (84 endpoints) and hold at
FF read -7.6 ps (26 endpoints): the 20 ps of setup margin that the tree and
global-route repairs kept were gone after detailed routing, and the update
costs about 34 ps on the stack head's paths.
