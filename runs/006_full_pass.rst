Run 006: full pass of the frozen RTL
====================================

The RTL of commit 3f51766 was taken from synthesis to GDS with the flow of
commit 5d4eb6e (``make grt route final``, 8 threads up to global routing and
14 for detailed routing). This RTL splits each wide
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
17,744 hold buffers (+8.0% cell area, 92,820 cells) and stopped with
RSZ-0064 at a worst hold slack of -3.8 ps (u_payload_queue.in_stall, a scan
input), with setup at +5.2 ps.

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
incremental calls do not take that option). In a third, the incremental route
after repair_design ran 45 minutes on one thread without finishing and was
stopped. A fourth lowered the router's reserve on M2, M4 and M6 from 25% to
5% over each recirculation strip and 20 um inside it, and the overflow grew
to 316 by iteration 20, so it was stopped too. The recirculation pins take the
M4 and M6 tracks of the side edges at a 72 nm pitch, so the horizontal layers
have little to spare there.

The flow now runs its own global-route step (flow/global_route.tcl), which
keeps the overflow for the detailed router and leaves out the incremental
repair, so the tree's repair is the last one before routing.

With that step the route ended as before, with the 47 overflows kept, and
timing with global-route parasitics read:

.. code-block:: text

   slow     wns_ps -20.9   tns_ps -109.7   failing_endpoints 7
    -20.9  u_payload_queue.u_head.q[513]/QN   u_stack_fifo.g_slot[2].u_slot.g_slice[7].u_gate.u_icg/ENA
    -20.6  u_stack_fifo.u_head.q[641]/QN      u_beat_asm.u_out.q[343]/D
   fast     worst_hold_ps -16.3   tns_ps -1309.9   failing_endpoints 259
    -16.3  u_stack_fifo.g_slot[0].u_slot.q[438]/QN   u_stack_fifo.u_head.q[569]/SI
   core_clk  mean_ps 391.2 / 203.0  port_registers 1342  worst_offset_ps 46.4  u_beat_asm.u_out.q[48]

The hold misses are scan hops between the stack buffer's gated slices, and
the worst port-register offset is now on the egress register, whose eight
gates put its slices 46 ps from the mean (limit 30 ps).

Detailed routing
----------------

The detailed router cleared the overflow and every marker in nine
iterations, in 1 hour 40 minutes at 14 threads with a peak of 37 GB, and the
flow's antenna check found nothing:

.. code-block:: text

   violations 38095 -> 6079 -> 4643 -> 252 -> 38 -> 24 -> 18 -> 18 -> 0
   [INFO DRT-0267] cpu time = 19:16:28, elapsed time = 01:34:24, memory = 31870.42 (MB), peak = 37333.25 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Final report
------------

The final report, with the extracted SPEF read for each corner, read:

.. code-block:: text

   slow     wns_ps -32.9   tns_ps -177.3   failing_endpoints 18
    -32.9  u_payload_queue.u_head.q[513]/QN   u_stack_fifo.g_slot[0].u_slot.g_slice[7].u_gate.u_icg/ENA
    -17.0  u_stack_fifo.u_head.q[641]/QN      u_beat_asm.u_out.q[311]/D
   fast     worst_hold_ps -16.2   tns_ps -1169.1   failing_endpoints 266
    -16.2  u_stack_fifo.g_slot[0].u_slot.q[435]/QN   u_stack_fifo.u_head.q[571]/SI
   core_clk  mean_ps 362.7 / 188.5  port_registers 1342  worst_offset_ps 43.2  u_beat_asm.u_out.q[48]

The setup misses are two logic paths, not gate placement. The payload head's
byte count (q[513]) decides the pop that steers the stack-slot gate enables,
and the stack head's length (q[641]) sets the rotation of the output beat.
The hold misses are scan hops inside the stack buffer at FF. Neither was
repaired after the tree, since global routing now runs without repair.

.. image:: img/006_final.png
   :width: 600

The figures across the run are compared below.

======================  =========  ==========  ==============  ==========
Figure                  Placement  Clock tree  Global routing  Final
======================  =========  ==========  ==============  ==========
Setup WNS, SS (ps)      +33.5      +5.2        -20.9           -32.9
Setup endpoints, SS     0          0           7               18
Hold WNS (ps)           --         -3.8        -16.3 (FF)      -16.2 (FF)
Hold endpoints, FF      --         --          259             266
Port-register offset    --         --          46.4 ps         43.2 ps
Cells                   72,516     92,820      93,868          93,868
Overflow or markers     --         --          47              0
======================  =========  ==========  ==============  ==========

ECO on the routed database
--------------------------

The whole sign-off run on the flow's own result (``-D variant=base``) found
the setup misses of the final report at the same figures (-32.9 ps, 18
endpoints), and two faults that the final report does not show. The eight
cells of the cfg_clk delay chain had their supply pins on no net, because
clock_post.tcl marks them don't-touch and global_connect skips such cells
(ODB-0383), so the grid check failed and the IR-drop check could not count
their current.

.. code-block:: text

   fail pins: 16 supply pins are on no net of their kind: dpr_cfg_clk_delay_016460/VDD, ...
   error run: the current of dpr_cfg_clk_delay_016460, ... cannot be counted, since their supply pins are on no supply net

The ECO stage (``make eco``, flow/eco.tcl, commit 4706f73) works on a copy of
the routed database as the flow variant ``eco``. It ties those supply pins
with the mark lifted, and swaps every logic cell on the paths under 5 ps of
setup slack to its SLVT twin, which has the same footprint and pins, so no
cell moves and no wire changes. Three rounds swapped 70 cells, and the
report of the re-extracted result read:

.. code-block:: text

   dpr: round 1, 25 failing endpoints, 64 cells swapped to SLVT
   dpr: round 2, 1 failing endpoints, 2 cells swapped to SLVT
   dpr: round 3, 1 failing endpoints, 4 cells swapped to SLVT
   slow     wns_ps 7.2   tns_ps 0.0   failing_endpoints 0
   fast     worst_hold_ps -16.2   tns_ps -1169.1   failing_endpoints 266

The tree stage now ties the chain's supplies before marking it
(commit 4706f73), so the next full run will not need the tie.

Sign-off
--------

The whole sign-off run on the ECO result (``signoff run signoff/dpr.toml``,
commit 4706f73, 8 jobs, 52 minutes) ended with SIGNOFF FAIL. It read the
pending list of run 005, so 20 checks that passed (placement, macros, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, sdc,
constrained, exceptions, goals, equivalence, rtl, structure, crossings and
the gate simulation) failed only on their own rows, under which nothing
failed. Those rows were removed in commit 7424cc8. The misses that remain
are slack, clocks and electrical, which stand in signoff/pending with their
figures, and record, which lacks 8 figures (see below). A whole run with the
new list has not been made, so the verdict SIGNOFF OPEN that it should give
is not shown here.

.. code-block:: text

   SIGNOFF FAIL dpr (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals, record; open: slack, clocks, electrical
   fail listed: 8 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, die_aspect, excepted_endpoints and 3 more

.. code-block:: text

   slack  setup_slack_ns 0.00566 (SS), power_mw 56.4895 (TT, workload run), wire_length_um 954591
   ir     VDD worst drop 6.82 mV (0.97 %), VSS 10.8 mV (1.54 %), static at TT, 147 and 126 feed points
   drc    the deck ran on 74 of the die's 368 windows; 32415 markers lie in 17 rules that stock blocks break too
   lvs    black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64
   slack  hold/func/FF: -0.016232 ns, u_stack_fifo.g_slot[0].u_slot.q[435]/QN to u_stack_fifo.u_head.q[571]/SI; 263 of 36432 endpoints miss
          hold/func/TT: -0.009296 ns; 28 of 36432 endpoints miss
          removal/shift/SS: -0.069714 ns, cfg_rst_n to u_cfg_reset_sync.u_second_stage/SETN; 4 of 4 endpoints miss
   electrical  slew/func/SS: 172 pins over; worst _061841_/A 0.3886 ns (at most 0.32)
   clocks slew/func/TT: 108.85 ps (at most 60), scan_lockup_0_1/CLK; 5 of 17776 pins over

The hold misses are short scan hops inside the stack buffer and need hold
buffers and an incremental route, which the next ECO round will add. The
slew misses come from global routing without repair_design. The removal miss
is the shift-mode timing of cfg_rst_n, which reaches the cfg reset
synchronizer directly through the test-mode bypass. The lockup latches'
clock pins hang on slow nets outside the tree. The port-register item of the
clocks check passed, while the flow's own report puts the egress register's
slices 43.2 ps from its mean, so the two measure the mean differently.

The main figures were written to runs/signoff.csv by a second run with
``--record --only design,bench,size,slack,power,routing`` on the same
database, so that later runs are compared with them. The figures of the
sdc, constrained, exceptions and goals checks are not in it yet, which is the
record check's miss.

The project's own checks on the same database all passed (scan shift through
the 24 chains of the final netlist and its broken-chain case, four-state run
and its failing case, cell checks with an SLVT share of 5.0% and no
banned-on-update cell, and their failing case), except the floorplan check's
quadrant item, which stays listed.
