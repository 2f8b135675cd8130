Run 006: full pass of the frozen RTL
====================================

The RTL of commit 3f51766 was taken from synthesis to GDS with the flow of
commits 5af06a4 and c2f1f9e (``make grt``, then detailed routing, 8 threads up
to global routing and 12 for detailed routing). This RTL splits each wide
clock gate into gates of about 64 registers (dpr_gated_register), because in
run 005 seven gates sat about 140 ps ahead of their registers and their
enables missed setup by up to 113 ps.

Synthesis and placement
-----------------------

Synthesis gave 70,296 cells and 17,774 flops (68,469 in run 003). The
floorplan grew to 227.61 x 151.74 um at the same 46% utilization at placement
entry (46.07%). The payload queue's row gap of 5.4 um snapped the lower row to
58.32 um on the 2.16 um macro grid, so its centre still lies 0.75 um south of
the die's middle and the floorplan check's quadrant item stays open.

.. code-block:: text

   corner                   slow
   parasitics               kit wire capacitance
   wns_ps                   33.5
   failing_endpoints        0
   scan_flops               17770   chains 24   shortest 740   longest 741   lockup_latches 2
   slvt_pct                 5.4     banned_on_update 0

.. image:: img/006_place.png
   :width: 600

Clock tree
----------

The split gates cured the enables. Before repair, 19 endpoints missed setup,
the worst a stack-slot gate enable at -60.5 ps, and the setup pass closed them
all (+5.1 ps). The first attempt then stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 9965 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16161 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

A copy of the tree without repair showed the cause. Every data input misses
hold at FF: hv_data (1,024), pl_tdata (512), pl_tkeep (64) and rc_in_data
(512). The inputs are held only to the mean clock arrival (input_ns minimum 0),
and the early derate on that reference and the late derate on the capture
clock take about 20 ps between them before the hold time and the 8 ps
uncertainty. The capture registers of the register tree also sit 9 to 25 ps
after the mean of all flops, most of which hang on the gated trees.

.. code-block:: text

   Startpoint: scan_in[19] ... Endpoint: u_recirc.east_data[2]   (fast)
     186.8   clock network delay (propagated), input reference
     202.8   data arrival time
     246.5   clock network delay (propagated), capture
     260.0   data required time
     -57.2   slack (VIOLATED)

The hold pass was then allowed 40% more buffers (commit 5af06a4). It placed
17,744 hold buffers (+8.0% cell area) and left -3.8 ps against the 10 ps
margin, so every endpoint has at least 6 ps of hold slack at the tree.

Global routing
--------------

The first global route failed after 30 iterations with 47 overflows, all
horizontal, in a 20 x 40 um corner beside the east recirculation strip, where
the hold buffers of the 512 recirculation inputs sit:

.. code-block:: text

   M2              747475        379780           50.81%             2 /  0 / 15
   M4              820003        375503           45.79%             2 /  0 / 16
   M6              562099        184784           32.87%             3 /  0 / 16
   Total          4588100       1647509           35.91%             7 /  0 / 47
   [ERROR GRT-0116] Global routing finished with congestion.

A second attempt with ``-allow_congestion`` got past the first route but
stopped at the first incremental route after it (GRT-0116 again, since the
incremental calls do not take that option), and the incremental route after
repair_design ran 45 minutes on one thread without finishing before it was
stopped. The recirculation pins take the M4 and M6 tracks of the side edges
at a 72 nm pitch, so the horizontal layers have little to spare there. The
flow now lowers the global router's reserve on M2, M4 and M6 from 25% to 5%
over each recirculation strip and 20 um inside it (flow/route_pre.tcl).
