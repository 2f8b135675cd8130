Run 008: clock tree and hold trials
===================================

Run 006 needed 17,744 hold buffers after the tree (19% of its cells), and
their cluster beside the east recirculation strip left 47 overflows in global
routing. This run looks for the causes on trial trees and changes the tree,
scan and routing stages so that the flow itself closes hold, slew and
congestion. The trials t1 to t5 are variants of the flow on run 006's placed
database (frozen RTL 3f51766), at 4 to 8 threads. t6 is the committed flow of
this change from synthesis to global routing, on the new floorplan.

Hold needs by class
-------------------

Trial t1 built the stock tree of run 006 and stopped before repair. The hold
endpoints at FF under 5 ps of slack, by class, were:

.. code-block:: text

   class              endpoints < 0   worst (ps)   delay needed at 5 ps margin (ps)
   port hv_*              1,048         -19.6          20,900
   port pl_*                577         -48.7          23,560
   port rc_in_*             513         -48.4          20,640
   scan hops              2,030         -42.6          29,090
   functional               575         -44.3          10,770
   total                                               106,310

Every input is held only to the mean clock arrival, and the early and late
derates on the reference and the capture clock take about 20 ps between them
before the hold time and the 8 ps of uncertainty. The payload and
recirculation capture registers hung at the bottom of the eleven-level
register tree, 4 to 33 ps after the mean at SS. The header capture registers,
behind their clock gate, got a subtree of their own and sat 9 to 23 ps ahead
of it, and needed about 20 ps less each.

Most failing scan hops joined flops of two clock-gate groups: the header
capture registers to the slot crossbar (390 hops), the stack buffer's gated
slices to each other (249) and to the stack head (129), and so on. Such a hop
adds the skew and the derates of two branches to a short path.

Trials
------

The trials below were judged at the tree, on placement parasitics.

=====  =======================================================  ===========  ============  ==========  ==========
Trial  Change                                                   Input regs   Hold cells    Setup (ps)  Hold (ps)
=====  =======================================================  ===========  ============  ==========  ==========
006    stock tree, BUFx2 hold buffers, 10 ps margin             +4 to +33    17,744        +5.2        -3.8
t2     leaves of the input registers fed one level higher       -25 to +39   7,414         +4.9        -0.1
t3     branch heads for the payload and recirculation inputs    -41 to -9    not repaired  --          --
t4     t3 with scan chains ordered by clock gate                -45 to -13   3,505         -0.2        +4.6
t5     t4 with a branch trim and 20 ps of setup margin          -30 to -13   3,486         +18.2       +4.6
=====  =======================================================  ===========  ============  ==========  ==========

From t2 on, the hold pass may use the kit's hold cells (HB1xp67 to HB4xp67,
RVT), which the platform's *xp* rule bars. HB4xp67 gives 34 to 40 ps at FF
for 0.102 um2, against 8 to 10 ps for a BUFx2, and the pass chose it for all
but 5 of 7,414 cells in t2. The margin is 5 ps in place of 10: run 007 put the
step from the ECO's extraction to sign-off at about 5 ps, and global routing
now repairs again on its own parasitics.

t2 moved each input register's leaf one level up the tree. The leaf then
hung on a long wire from a higher branch point, so the spread grew instead
of moving early, and the change was dropped.

t3 puts a clock buffer at the head of each input group before the tree is
built (flow/clock_pre.tcl). The tree builder treats it as it treats a clock
gate and builds the group a subtree hung from the gate level, so the payload
registers came 14 to 21 ps ahead of the mean and the recirculation registers
32 to 41 ps. The input needs fell (pl_* to -24.6 ps, rc_in_* to -11.4 ps),
but the early launch moved work to the paths that leave those registers
(functional endpoints 575 to 849), and the total need fell only from 106,310
to 98,780 ps.

t4 also stitched the scan chains by clock gate (flow/scan_stitch.tcl): each
region's walk finishes one gate's flops before it moves to the next. Hold
endpoints at the 5 ps margin fell from 6,816 (t2) to 3,634.

t5 trims each branch to a window of 32 to 5 ps ahead of the mean at SS with
buffers ahead of its head (flow/clock_post.tcl). The recirculation branch
took one buffer and came to -18.6 ps, the payload branch stayed at -26.5 ps,
and no input register was more than 29.8 ps from the mean. Its 4,019 hold
and delay cells serve, by the endpoints in their fan-out, the input capture
registers (2,138, one each), the payload queue's macro inputs (1,090), scan
hops (290) and functional paths (501).

Global routing
--------------

Trial t4 went on through the new global-route step (flow/global_route.tcl),
which now stops on overflow and repairs slew, setup and hold on its own
parasitics with incremental routing. The first route ended with no overflow:

.. code-block:: text

   Total          4588148       1528392           33.31%             0 /  0 /  0
   worst slack max -42.65      (before repair)
   worst slack min -2.99
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0046] Found 152 endpoints with hold violations.
   worst slack max 0.24        (after repair)
   worst slack min 3.81

Setup read 42 ps worse on global-route parasitics than at the tree, which is
why the tree and global-route repairs now keep 20 ps of setup margin, also
asked for the kit update.

The committed flow on the new floorplan
---------------------------------------

t6 ran the flow of commit c936f94 from synthesis to global routing in an
empty build folder (6 threads). Placement read +10.6 ps of setup at SS, and
-17.9 ps with the update's wire capacitance. At the tree the payload branch
took one trim buffer and came to -9.6 ps, the recirculation branch to
-23.3 ps, and 4,283 hold cells closed hold to +3.6 ps. Global routing had no
overflow, and its repair took setup from -89.6 to +20.6 ps (539 endpoints)
and hold from -0.7 to +5.0 ps with 65 more hold cells and 21 slew buffers.

Its port-register report then read 62.9 ps from the mean, beyond sign-off's
bar of 45.45 ps:

.. code-block:: text

   core_clk  mean_ps 395.4 / 204.7  port_registers 3252  worst_offset_ps -62.9  u_beat_asm.u_out.q\[447\]$_DFF_P_

The tree builder had balanced three of the egress register's eight gate
slices 45 to 62 ps ahead of the register tree, whose path to the flops had
taken three of its own delay buffers. The trim at the tree (t7, commit
02f36f5) now covers every branch head and clock gate above port registers.
With it the eleven branches averaged -26.2 to +17.3 ps at SS (slice 6 took
two buffers, slices 3 and 7 one each), and the input capture registers lay
29.4 to 5.2 ps ahead of the mean.

Other changes
-------------

- The payload queue's two macro rows are 4.32 um apart, not 5.4 um, so the
  lower row's centre is north of the die's middle and the floorplan check's
  quadrant item passes (flow/lib/plan.tcl).
- Clock pins over 55 ps of slew at SS on placement parasitics move to a
  clone of their driver at the tree (the lockup latches on cfg_clk trunk
  nets), which the ECO stage did before.
- Shift mode holds core_rst_n and cfg_rst_n at 1: the tester holds both
  resets deasserted for the whole of a shift (specification, section 5.1).
  The release is timed in function mode only.
- The ECO stage (flow/eco.tcl) now makes threshold swaps and adds cells only
  for slew, capacitance or more than 50 hold misses. The reset delay cells
  and clock-net splits of run 007 have moved to the stages that need them.
