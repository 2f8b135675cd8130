Run 007: closure ECO with incremental routing
=============================================

Run 006 left hold, data slew, clock-pin slew and a shift-mode removal check
open after its threshold-swap ECO (see 006_full_pass.rst). This run extends
the ECO stage (flow/eco.tcl, flow/eco_swap.tcl and flow/eco_lib.tcl,
commit d8a9893) to place cells and route again, and runs the whole sign-off
on its result.

Flow up to global routing, again
--------------------------------

Commit 4706f73 changed the tree stage (the cfg_clk delay chain's supplies are
tied before its don't-touch mark), so the committed flow was run again from
the clock tree (``make final``, 8 threads) on the placed database of run 006.
The tree and global routing reproduced run 006's figures exactly:

.. code-block:: text

   [INFO RSZ-0032] Inserted 17744 hold buffers.
   Total          4588100       1647509           35.91%             7 /  0 / 47
   wns_ps                   -20.9
   fast     worst_hold_ps    -16.3  tns_ps    -1309.9  failing_endpoints 259
   core_clk  mean_ps 391.2 / 203.0  port_registers 1342  worst_offset_ps 46.4  u_beat_asm.u_out.q\[48\]$_DFF_P_

Detailed routing of that database was stopped at its start, to leave the
cores to the ECO. At 14 threads it takes 1 hour 40 minutes, and with the same
inputs and thread count it should give the routing of run 006, since the
tree and global routing came out the same; that was not checked. The ECO
below therefore starts from run 006's routed database (6_final.odb of the
flow variant base, commit 5d4eb6e). That database differs from the committed
flow's in the supply ties of the eight delay-chain cells, which the ECO makes
first. Since the base stages' stamps were not current, the eco stage's
commands were run by hand in the order of the Makefile's recipe; a make run
from a clean checkout reruns detailed routing and then this ECO, which has
not been done.

ECO: placement edits and routing
--------------------------------

flow/eco.tcl loads the routed database with the flow's extraction read for
both corners and works in this order:

1. ties the delay chain's supplies and swaps cells on paths under 5 ps of
   setup slack to SLVT (70 swaps, as in run 006);
2. records every cell's footprint and place, removes the fillers and starts
   an incremental global route;
3. clock-pin slew: each clock net with sinks over 58 ps at SS gets a clone of
   its driver, placed at the centre of those sinks, on the driver's own
   input net; the sinks keep their depth in the tree;
4. shift-mode removal at the cfg reset synchronizer: six RVT buffers ahead of
   its two asynchronous pins (about 72 ps at FF);
5. repair_design with 10% slew and capacitance margin, then repair_timing
   -hold with a 5 ps margin;
6. legalizes the new cells with every unchanged cell locked, removes the
   wires of each net on a new cell or on a cell beside one (same and
   adjacent rows, 1 um), ends the incremental global route and routes in
   detail at 14 threads.

.. code-block:: text

   dpr: 13 sinks of clknet_leaf_26_core_clk_regs moved to dpr_eco_clkbuf_0 at (4.08, 28.37) on clknet_5_0_0_core_clk_regs
   dpr: 1 sinks of clknet_2_0_0_cfg_clk moved to dpr_eco_clkbuf_1 at (111.62, 48.60) on clknet_0_cfg_clk
   dpr: 6 x BUFx2_ASAP7_75t_R ahead of u_cfg_reset_sync.u_first_stage/RESETN, u_cfg_reset_sync.u_second_stage/SETN
   [INFO RSZ-0038] Inserted 38 buffers in 60 nets.
   [INFO RSZ-0032] Inserted 704 hold buffers.
   total displacement       1986.1 u
   max displacement           15.6 u
   dpr: 750 changed cells and 4945 neighbours, 9346 nets unrouted

A first attempt removed the wires of the changed cells' nets only (722
nets). Its detailed route stopped 13 minutes into the first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_stack_fifo.g_slot\[1\].u_slot.q\[181\]$_DFF_P_/SE does not have access point

That flop sits beside new hold buffers; its old wire ended on an access
point that the new neighbour took. With the neighbours' nets unrouted as
well, the route ended clean, with no antenna violation:

.. code-block:: text

   violations 25668 -> 2901 -> 1927 -> 139 -> 77 -> 58 -> 55 -> 29 -> 29 -> 0
   [INFO DRT-0267] cpu time = 14:53:23, elapsed time = 01:15:46, memory = 36133.26 (MB), peak = 40596.50 (MB)
   [INFO ANT-0002] Found 0 net violations.

The router still works through every region in its first iterations, so an
ECO route of the whole block takes about as long as the first route (1 h 16
min against 1 h 34 min), and peaks 3 GB higher.

ECO: threshold swaps on the new extraction
------------------------------------------

The final report on the new routing found three setup misses, all on east
recirculation inputs, and hold on one crossing:

.. code-block:: text

   slow     wns_ps -86.0   tns_ps -117.6   failing_endpoints 3
    -86.0  rc_in_data[86]   u_recirc.east_data[86]$_DFF_P_/D
    -22.3  rc_in_data[43]   u_recirc.east_data[43]$_DFF_P_/D
     -9.3  rc_in_data[63]   u_recirc.east_data[63]$_DFF_P_/D
   fast     worst_hold_ps -2.6   failing_endpoints 3
     -2.6  u_cfg_cdc.acknowledge$_SDFFE_PN0P_/QN   u_cfg_cdc.u_acknowledge_sync.first_stage$_SDFF_PN0_/D

The hold pass had put an RVT BUFx2 at the port end of each such input, where
it drove the port's whole wire (23.6 fF, 198 ps of slew, 104 ps of delay for
rc_in_data[86]), since it saw no wire on its new nets. Those paths then had
75 to 115 ps of hold slack at FF. In shift mode (flow/report_shift.tcl) the
cfg synchronizer's removal passed, but the core reset synchronizer, which
eco.tcl left alone, missed removal by 6.9 ps (SS) and 4.0 ps (FF).

flow/eco_swap.tcl reads the new extraction with the routed stage's SDC, as
the final report does, and changes only thresholds: cells on paths under
5 ps of setup slack go to SLVT where their outputs keep 10 ps of hold slack,
logic cells on paths under 2 ps of hold slack go to RVT where their outputs
keep 30 ps of setup slack, and the core reset's input buffer goes to RVT.
Three earlier tries are not in the result. Two read slack_min and slack_max
inside the loop over paths and stopped OpenROAD (SIGBUS, then SIGSEGV in
PathExpanded::expand), since a new path search frees the paths being read;
the guard now runs after the loop. The third read the project SDC again,
whose input references gave rc_in_data[63] 15 ps more slack than the final
report, and swapped 21 flops to RVT for hold; the project's cell check
failed it (flops stay LVT by the plan), and the whole sign-off run started
on it was stopped.

.. code-block:: text

   worst slack max -86.01
   worst slack min -2.63
   dpr: round 1, 3 endpoints under 5.0 ps, 21 cells swapped to SLVT
   dpr: round 1, 6 endpoints under 2.0 ps of hold, 2 cells swapped to RVT
   dpr: input588 (BUFx2_ASAP7_75t_L) ahead of u_core_reset_sync to BUFx2_ASAP7_75t_R
   worst slack max 5.82
   worst slack min -2.63

The final report of the result, and the shift-mode report:

.. code-block:: text

   slow     wns_ps 5.8   tns_ps 0.0   failing_endpoints 0
      5.8  eg_tready   u_beat_asm.u_out.g_slice[7].u_gate.u_icg/ENA
   fast     worst_hold_ps -2.6   tns_ps -2.7   failing_endpoints 2
     -2.6  u_cfg_cdc.acknowledge$_SDFFE_PN0P_/QN   u_cfg_cdc.u_acknowledge_sync.first_stage$_SDFF_PN0_/D
     -0.0  u_cfg_cdc.held_row[50]$_DFFE_PP_/QN     u_cfg.aborted$_SDFFE_PN0P_/SI
   core_clk  mean_ps 363.4 / 188.9  port_registers 1307  worst_offset_ps 45.0  u_recirc.east_data\[13\]$_DFF_P_
   cells 94618   slvt_pct 5.1   banned_on_update 0

   shift  u_core_reset_sync.u_second_stage/SETN   removal  +8.23 (SS)   +3.80 (FF)
   shift  u_core_reset_sync.u_first_stage/RESETN  removal  +12.66 (SS)  +2.48 (FF)
   shift  u_cfg_cdc.u_acknowledge_sync.first_stage/D  hold  -2.63 (FF)

The flow's SDC times hold between the two clocks, which the function mode
does not (set_false_path -hold between cfg_clk and core_clk, with the
set_max_delay bounds), so the -2.6 ps crossing counts only in shift mode,
where both clocks are the same 10 ns test clock. Its path (the flop, an RVT
hold buffer and an RVT NOR2) has no cell left to slow without a placement
change.

A check of slews and clock pins on the third try's database, which has the
same routing:

.. code-block:: text

   max slew: 46 pins over 320 ps at SS, worst _061851_/A 393.35 ps
   net _003640_ driver u_recirc.east_data[95] SDFHx1_ASAP7_75t_L, fanout 2: east_data[98]/SI beside it, _061851_/A 40 um west; wire 26.6 fF
   clock pins, slowest at SS: u_payload_queue.u_second.q[384]/CLK 54.8 ps

The lockup latch (118.2 ps at SS before) and the west recirculation
registers (up to 63.8 ps) are no longer among the slowest clock pins, which
are now payload-queue registers at 54.8 ps (SS). The 46 slew misses are
two-pin nets from east recirculation registers, whose x1 scan flops drive a
scan neighbour and a load 20 to 40 um west; repair_design left them
unbuffered, and an SLVT scan flop is banned on the update.

.. image:: img/007_eco.png
   :width: 600

Sign-off
--------

The whole sign-off run on the result (``SIGNOFF_ARGS=--record
scripts/signoff_all.sh``, commit d8a9893, 8 jobs, 17:23 to 18:18) ended with
SIGNOFF FAIL: 26 checks passed, electrical stood open under its pending row,
and slack failed on misses that no row listed.

.. code-block:: text

   SIGNOFF FAIL dpr (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack  hold/func/FF       -4.2e-05 ns, u_cfg_cdc.held_row[50]$_DFFE_PP_/QN to u_cfg.aborted$_SDFFE_PN0P_/SI; 1 of 36432 endpoints miss
   slack  removal/shift/SS   -0.004899 ns, core_rst_n to u_core_reset_sync.u_second_stage/SETN; 2 of 4 endpoints miss
   slack  removal/shift/TT   -0.004623 ns, core_rst_n to u_core_reset_sync.u_second_stage/SETN; 2 of 4 endpoints miss
   slack  removal/shift/FF   -0.004664 ns, core_rst_n to u_core_reset_sync.u_first_stage/RESETN; 2 of 4 endpoints miss
   slack  hold/shift/FF      -0.002627 ns, u_cfg_cdc.acknowledge$_SDFFE_PN0P_/QN to u_cfg_cdc.u_acknowledge_sync.first_stage$_SDFF_PN0_/D; 2 of 36434 endpoints miss
   electrical  slew/func/SS  43 pins over; worst _061851_/A 0.3933 ns (at most 0.32), _061802_/A 0.3873 ns (at most 0.32)

.. code-block:: text

   slack       setup_slack_func_SS_ns 0.00688, hold_slack_func_SS_ns 0.011543, hold_slack_func_TT_ns 0.009974
   clocks      clock_slew_ps 50.493 (TT, limit 60), port_skew_ns 0.04426 (limit 0.04545), clock_skew_ns 0.101246
   power       power_mw 56.556 (TT, workload run; clock 13.46, macros 12.33, leakage 0.124)
   ir          ir_drop_pct 1.544, 10.81 mV
   drc         0 judged violations; 32787 markers in 17 rules that stock blocks break too, deck on 74 of 368 windows
   size        synth_cells 70296, registers 17774
   record      21 figures were written to runs/signoff.csv

Every other check passed: design, bench, coverage, mutants, gate
simulation, equivalence to the synthesised netlist and to the RTL,
structure, crossings, placement, macros, grid, routing, power, IR drop, DRC,
LVS, corners, parasitics, sdc, constrained, exceptions and goals. The
pending list now holds the slack misses with their figures, so that the next
whole run on this database would end SIGNOFF OPEN.

The shift-mode removal at the core reset synchronizer reads -4.9 ps at SS in
sign-off and +8.2 ps in flow/report_shift.tcl, which reads the same SDC
without sign-off's port drivers and loads, so the RVT input buffer was not
enough. The cfg synchronizer's six delay buffers took its removal from -69.7
to +59.5 ps at SS. The held_row[50] scan hop misses by 0.04 ps at FF after
its neighbourhood was rerouted. The crossing at the acknowledge synchronizer
counts only in shift mode. All three need a few delay cells and another ECO
route; the 43 slew misses need buffers beside the east recirculation
registers.

The project's own checks on the same database (scripts/signoff_all.sh) all
passed: four-state run and its failing case, the scan shift through the 24
chains of the final netlist and its broken-chain case, the cell checks (SLVT
5.08%, no banned cell, flops, latches, gates and clock buffers LVT) and
their failing case. The floorplan check's quadrant item stays open as
listed.

The run figures across the ECO:

======================  ==============  ==================  ==================
Figure                  Run 006 ECO     Run 007 ECO route   Run 007 sign-off
======================  ==============  ==================  ==================
Setup WNS, SS (ps)      +5.7            -86.0, then +5.8    +6.9
Hold, FF (ps)           -16.2 (263)     -2.6 (crossing)     -0.04 (1)
Removal, shift (ps)     -69.7 (cfg)     -6.9 (core)         -4.9 (core)
Slew over 320 ps, SS    172 pins        46 pins             43 pins
Clock-pin slew, TT      108.9 ps        --                  50.5 ps
Port-register offset    42.0 ps         45.0 ps (flow)      44.3 ps
Cells                   93,868          94,618              94,618
SLVT share              5.0%            5.1%                5.08%
======================  ==============  ==================  ==================
