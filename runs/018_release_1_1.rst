Run 018: release 1.1, a rebuild that repeats and ECOs that keep the wires
=========================================================================

Release 1.0 (a6a42ea, run 016) was signed off in a build folder that held
run 014's stages. This run fixes five faults of the flow that a rebuild of
that commit from an empty build folder showed (design review, section 7,
items F1 to F5), and builds both levels again from an empty build folder.
The RTL stays frozen at 3f51766.

Changes
-------

=========  ===============================================================
Commit     Change
=========  ===============================================================
18be541    Count reports list clocked cells off LVT; the placement report
           fails on a lockup latch off LVT (first try of F4 below)
2ce2fee    Closure ECO: estimate_parasitics -global_routing before its
           repairs (F2)
3247975    Placement's repair_design with every latch but DLLx1 in LVT and
           every clocked cell off LVT barred (flow/place_resize.tcl, F4)
e8007b8    Instance lists ordered by name, not by handle address (F3)
b1deffa    Global routing's repair_design: slew margin 25%, was 20%
c45d4d5    ECO routing: the non-default rule lifted from the nets that keep
           their wires; the kit-update ECO routes through
           flow/eco_route.sh; scripts/route_diff.py counts the nets kept
           and rerouted (F1)
a4b97c4    Placement pictures coloured by unit (F7)
=========  ===============================================================

F3: the first stage that differed
---------------------------------

Two clones of 3247975, each with its own empty build folder, ran ``make
place`` side by side at the Makefile's 8 threads. Synthesis wrote the same
netlist in both (sha256 479f1be5..., 70,296 cells, 17,774 flops), in 2
minutes. Detailed placement did not agree (HPWL 709,479.1 and 709,443.3 um).
Each stage's database was written out as DEF (read_db, write_def) and
hashed without its DATE line:

.. code-block:: text

   2_1_floorplan           f2b6974b6728  f2b6974b6728
   2_2_floorplan_macro     291669f3fffd  a0bc6fa79703
   2_3_floorplan_tapcell   757ff264aba4  12bf20b55d91
   3_3_place_gp            198fdb4024e7  a0780a76b460
   3_5_place_dp            aa38c252a2ee  b69c12b1050c

The first difference is at 2_2_floorplan_macro, in the GROUPS section only:
the 513 flops of each recirculation strip's region were listed in another
order. flow/macros.tcl takes them from dpr::flops_loaded_by and
dpr::flops_driving, which returned ``lsort -unique`` of database handles,
and a handle's text is its address, which changes from run to run. Global
placement reads the group members in that order, and everything after it
followed. The same sort ordered the branch heads of the tree
(flow/clock_pre.tcl) and the capture-register lists of flow/clock_post.tcl.
Commit e8007b8 orders these lists by instance name (dpr::sort_insts). The
Python scripts (flow/dont_use.py, scripts/make_views.py,
eco/kit_update.py) sort their globs and were not a cause: their outputs fed
the same netlist in both clones.

After the fix, the two clones (e8007b8) and the release run's clone
(b1deffa, which changes global routing only) wrote the same DEF at every
stage compared:

.. code-block:: text

   stage            clone A       clone B       release run
   2_floorplan      0e70b895b2e7  0e70b895b2e7  0e70b895b2e7
   3_3_place_gp     3ccd7d327b2a  3ccd7d327b2a  3ccd7d327b2a
   3_place          cf37f8e3ab5c  cf37f8e3ab5c  cf37f8e3ab5c

Detailed placement ended at HPWL 709,438.7 um in all three. Clone A was
then taken on at b1deffa through the clock tree and global routing, side
by side with the release run: 4_cts (5de9563e09a7) and 5_1_grt
(cc60e3d688a4) were the same in both, with 4,174 hold cells at the tree
and the same figures at global routing. Timing-driven global placement,
synthesis threads and address-space layout were ruled out by these runs
(the three builds ran in different folders, two of them at once); none of
them needed setarch -R. Detailed routing was not run twice.

F4: the lockup latch
--------------------

The first try (18be541) set dont_touch on the lockup latches as scan
stitching created them; the database refused to connect their pins
(ODB-0369). The second (2ce2fee) set it after stitching; placement's
repair_design then stopped with RSZ-3006, since it had to buffer the net
that the latch scan_lockup_0_1 loads and could not insert a buffer before
a dont_touch pin. Commit 3247975 leaves the latches free and bars, for that
repair only (the PRE_RESIZE hook flow/place_resize.tcl), every latch master
but DLLx1 in LVT and every clocked cell off LVT. The placement report of
all three builds reads ``clocked_not_lvt 0``, and so does global routing's.

F2: parasitics in the closure ECO
---------------------------------

flow/eco.tcl ran repair_design and hold repair after ``global_route
-start_incremental`` with only the SPEF of the routed database read, so the
new nets had no parasitics and the resizer fell back to wire-load models
(EST-0027). The SPEF is still read for the misses and the swaps; before
the repairs the ECO now calls ``estimate_parasitics -global_routing``,
which reads the guides that the routed database keeps. On the kit's gcd
design routed by the flow scripts (ORFS's own asap7 gcd configuration, 2
threads), a routed database loaded alone reads ``grt::have_routes`` 1 and
the estimate runs without a message.

F1: what the ECO route does with the wires it keeps
---------------------------------------------------

The routed block takes an hour and 35 GB to route, so the smallest cases
were run first on the kit's gcd design (441 nets), routed by the flow
scripts. scripts/route_diff.py compares each net's geometry (segments
merged per layer and track, vias, patches) between two DEF files. Each case
loads the routed database in a session of its own and runs
``detailed_route``:

====================================================  ==========  ========  =====================
Case                                                  Iteration   Nets      Clock nets rerouted
                                                      0 markers   rerouted
====================================================  ==========  ========  =====================
Unedited, every guide kept                            4           5         2 of 6
One net's wires removed, every guide kept             4           5 + 1     2
One net's wires removed, other nets' guides removed   84 (end)    289 + 1   5
Same, wire type FIXED on the other nets               4 (end)     289 + 1   5
Same, only the clock nets' guides removed             4 (end)     146 + 1   5
Unedited, non-default rule lifted from clock nets     0           0         0
One net buffered (new cell and net), rule lifted      10          0 + 2     0
====================================================  ==========  ========  =====================

The 4 markers of the unedited database were metal spacing on M1 at the
pins of clknet_0_clk, one of the two nets that the tree gave the rule
CTS_NDR_0 (double spacing, default widths): where the first route had
tapered to the default rule at the pins, the reloaded wires are judged
under the net's rule. The router then rips up that net and its neighbours
(3 signal nets and a second clock net). A net without guides is not kept
either: the router lays it again, with markers that it does not clear. So
every net needs its guides, and the rule of the nets that keep their wires
is what makes the router move them. In the buffered case the 10 markers
of iteration 0 were gone by iteration 2; the 3 left after iteration 1 lay
between the buffered net and a neighbour, which kept its wires. "(end)"
marks markers that stayed to the last iteration; "+ 1" is the net whose
wires were removed, "+ 2" the two edited nets.

Commit c45d4d5 routes both ECOs through flow/eco_route.sh and
flow/eco_route.tcl: the ECO unroutes only the nets that it edits (as
before), every guide stays, and for the route the rule is lifted from every
net that has wires and put back after. A net that the ECO unrouted keeps
its rule. Each try writes the wires before and after, and
scripts/route_diff.py counts the nets kept, rerouted and newly routed into
STEM_route_diff.txt. The retries on DRT-1231 stay; the fourth try routes
every signal net from its guides and says so. On gcd the script ran end to
end on the buffered case: 430 nets kept, 0 rerouted, 12 routed (the 2
edited nets and 10 nets that have no wires), 6 clock nets kept.

Build from an empty build folder
--------------------------------

A fresh clone at b1deffa, its build/ folder a link to an empty folder, ran
``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7`` from 16:07:40 on
2026-12-22, while the commits above that change the ECOs (c45d4d5 to
059d30e) were written. When the stage before the closure ECO had its stamp
(17:44:47), make was stopped, the clone brought forward to 059d30e, and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` started at 17:45:20:
every stage up to ``final`` was kept by its content stamp, and the ECOs and
both sign-off runs ran from there. The record option replaced the release
bars because this database is new: runs/signoff.csv held release 1.0's
figures, which the record check of a release run compares against. Wall
time of each stage (end of the stage before to the stage's stamp):

=====================================  =============  ==========================
Stage                                  Wall time      Figures
=====================================  =============  ==========================
Don't-use list, macro views            10 s
Synthesis                              1 min 28 s     70,296 cells, 17,774 flops
Floorplan                              1 min 46 s     46.07% at placement entry
Global placement, scan stitching       4 min 48 s     24 chains, 2 lockup latches
Placement repair, detailed placement   4 min 20 s     HPWL 709,438.7 um; setup
                                                      +11.3 ps (kit), -17.0 ps
                                                      (update) at SS
Clock tree                             5 min 15 s     4,174 hold cells
Global routing and repairs             10 min 25 s    0 overflow; 127 slew
                                                      buffers on 75 nets; 577
                                                      scan and 160 macro delay
                                                      cells; setup +18.8 ps,
                                                      hold +4.3 ps
Detailed routing and fill              62 min 47 s    59 min 14 s in the router
                                                      at 14 threads, 35.8 GB;
                                                      37,079 markers after
                                                      iteration 0, 0 after
                                                      iteration 4; 892,844 um,
                                                      999,951 vias, 0 antenna
                                                      violations; setup -12.5
                                                      ps at SS (1 endpoint)
Final report, GDS                      6 min 7 s
Closure ECO                            15 min 16 s    29 SLVT swaps, no
                                                      placement edit; setup
                                                      +5.2 ps, hold +0.35 ps
                                                      at FF
Sign-off of dpr and own checks         1 h 4 min      beside the kit-update ECO
Kit-update ECO                         57 min 14 s    below
Sign-off of dpr_eco and own checks     40 min         19:01 to 19:41
=====================================  =============  ==========================

So the flow took 1 h 37 min from an empty folder to the routed database,
where run 014's took about three hours. No flow log of the build holds
EST-0027 but that of the floorplan step (2_1_floorplan.log): the flow
scripts' repair_timing there runs on the unplaced netlist. It made no move
(0 removed, resized, inserted or cloned), so commit 783104a skips it in the
floorplan hook; in clone A the floorplan at 783104a wrote the same DEF as
before (0e70b895b2e7) and no EST-0027. The closure ECO needed no placement
edit, so its repairs, which F2 is about, did not run in this build; the
trial further below ran them.

The lockup latches stayed DLLx1 in LVT at every stage: the count reports of
placement, global routing and the final database read ``clocked_not_lvt
0``, and the closure ECO read ``0 clocked cells restored to LVT``.

Sign-off of dpr
---------------

``SIGNOFF PASS dpr: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (18:00 to 19:04), with every own check passing
(four-state run and its failing case, scan shift of the final netlist and
its failing case, cell check and its failing case, floorplan check,
kit-update failing cases). Figures (build/signoff/dpr/report.json):

=====================================  ==================  ==================
Figure                                 Release 1.0         This run
=====================================  ==================  ==================
Setup SS / TT / FF                     +8.0 / +129.3 /     +5.2 / +135.7 /
                                       +183.8 ps           +187.7 ps
Hold SS / TT / FF                      +19.9 / +10.7 /     +18.0 / +7.9 /
                                       +2.2 ps             +0.35 ps
Worst slew (SS)                        314.1 ps            291.3 ps
Clock-pin slew at TT                   52.8 ps             49.8 ps
Port registers against the mean        34.9 ps             37.6 ps
Power, workload at TT                  54.11 mW            54.13 mW
IR drop                                1.38%               1.29% (9.04 mV)
Wire length, vias                      891,611 um          892,844 um,
                                                           999,951
=====================================  ==================  ==================

The worst hold endpoint at FF is u_slot_xbar.data_select[665]/D, fed from
u_slot_xbar.data_lookup[665]/QN through one RVT inverter, with the capture
clock 36.6 ps later than the launch clock. No threshold swap can slow that
path further, and the ECO placed no cell for a path that met hold.

The ten worst setup endpoints at SS on the final report's extraction (make
worst-endpoints, scripts/worst_endpoints.tcl) are all register to register,
from one flop of the stack FIFO's head (u_stack_fifo.u_head.q[641]) to the
beat assembler's output register (u_beat_asm.u_out.q[...]): +5.2 to +12.0
ps, 13 to 17 cell stages holding 542 to 587 ps, 116 to 166 ps of wire, and
the capture clock 14 to 48 ps ahead of the launch clock. So logic depth
through the header-stack select and the skew between the two units' tree
branches limit them; the slowest stages are OA211x2 cells in RVT of 64 to
96 ps.

.. code-block:: text

   slack_ps class    cells   cell_ps   wire_ps  skew_ps  endpoint
       +5.2 reg-reg     17     568.3     152.7    -31.4  u_beat_asm.u_out.q[313]/D
       +5.7 reg-reg     14     567.1     131.1    -45.4  u_beat_asm.u_out.q[356]/D
       +6.2 reg-reg     14     562.9     131.9    -47.3  u_beat_asm.u_out.q[361]/D
       +6.5 reg-reg     16     553.4     141.5    -47.4  u_beat_asm.u_out.q[336]/D
       +8.6 reg-reg     15     541.7     151.6    -47.3  u_beat_asm.u_out.q[352]/D
       +9.9 reg-reg     17     549.2     165.6    -32.6  u_beat_asm.u_out.q[310]/D
       +9.9 reg-reg     14     579.4     131.1    -37.3  u_beat_asm.u_out.q[203]/D
      +10.1 reg-reg     14     587.3     147.9    -13.9  u_beat_asm.u_out.q[6]/D
      +10.9 reg-reg     15     574.5     116.4    -47.5  u_beat_asm.u_out.q[340]/D
      +12.0 reg-reg     13     568.8     121.3    -46.5  u_beat_asm.u_out.q[359]/D

Kit-update ECO
--------------

On the frozen database the update's extraction read setup -22.1 ps at SS on
84 endpoints and hold -0.2 ps at FF on one (data_select[665]/D). The ECO
(eco/kit_eco.tcl at 059d30e) swapped 441 logic cells to SLVT (three rounds:
371, 64 and 6), which left setup met and that one hold miss; on placement
estimates repair_design then put 1 buffer on 1 net and repair_timing 23
hold buffers at u_slot_xbar.data_lookup D pins, none at the miss. 24 cells
were legalized with a free site either side and their 24 nets unrouted.

The route (flow/eco_route.sh, 14 threads) took three tries:

=====  ============================================  =========================
Try    Wires removed before the route                End
=====  ============================================  =========================
1      the 24 edited nets                            DRT-1231 on
                                                     u_slot_xbar.data_select[245]/SE
                                                     at 20% of iteration 0, 0
                                                     markers by then
2      and 52 nets around that pin                   688 markers after iteration
                                                     0, 52 after 1, then
                                                     DRT-1231 on
                                                     u_slot_xbar.data_lookup[446]/SI
3      and 39 nets around the second pin             780, 62, 37, 0 markers
                                                     after iterations 0 to 3;
                                                     routed in 14 min
=====  ============================================  =========================

With the rule of the tree's 227 NDR nets lifted, iteration 0 read no
marker on kept wires before the first stop, where run 015's route with the
wires kept had left 263 M1 and 531 M2 spacing markers to iteration 2. The
markers of try 3 after iteration 1 were on M2 and M3 (18 end-of-line
keep-out, 9 shorts, 22 rechecks, 6 metal spacing), and none on M1.
scripts/route_diff.py, against the wires of try 1's start:

.. code-block:: text

   nets_before              82453
   kept                     82312
   rerouted                 93
   routed_new_or_unrouted   48
   clock_kept               2190
   clock_rerouted           0

So every clock net kept its wires; of the signal nets, 91 were rerouted
because the retries removed their wires and 2 more by the router. DRT-1231
still stopped the first two tries, both times on a scan pin of a flop that
no edit touched and whose net was not among the edited ones, the first time
before any marker. Why the router took up those nets, and why it found no
access point for their pins, has not been traced: the unedited block with
one net's wires removed, the smallest case that F1 names, was not run on
this block (each try takes 35 GB and 10 to 30 minutes, and the machine ran
sign-off beside it). The retries remove the wires around the named pin and
go on, which is what made this route end.

After the route the update's extraction read setup +5.8 ps and hold -0.3 ps
at FF, again on u_slot_xbar.data_select[665]/D. eco/kit_eco_swap.tcl found
no slew miss and no swap for it (the inverter is RVT already). Changed
instances 465 of 81,069 (0.574%: 24 added, 441 resized), moved 0.

Sign-off of dpr_eco
-------------------

``SIGNOFF FAIL dpr_eco (not signed off): 28 passed; failed: slack`` (19:01
to 19:41), with every own check of the level passing (cell check with the
update's banned list and its failing case, scan shift of the ECO's netlist
and its failing case, change count and its failing case). The one miss:

.. code-block:: text

   fail hold/func/FF: -0.000285 ns (at least 0), u_slot_xbar.data_lookup[665]$_DFF_P_/QN
        to u_slot_xbar.data_select[665]$_DFF_P_/D; 1 of 36432 endpoints miss
   fail hold/shift/FF: -0.000285 ns, the same endpoint

=====================================  ==================  ==================
Figure (sign-off, dpr_eco)             Release 1.0         This run
=====================================  ==================  ==================
Setup SS / TT / FF                     +5.6 / +120.0 /     +5.8 / +126.0 /
                                       +175.3 ps           +180.3 ps
Hold SS / TT / FF                      +18.5 / +9.6 /      +17.3 / +7.2 /
                                       +0.95 ps            -0.285 ps
Worst slew (SS)                        317.0 ps            318.6 ps
Clock-pin slew at TT                   58.5 ps             53.7 ps
Port registers against the mean        36.3 ps             37.9 ps
Changed, moved instances               0.474%, 0%          0.574%, 0%
Power, IR drop (VSS)                   55.08 mW, 1.41%     55.11 mW, 1.32%
=====================================  ==================  ==================

F5. With the clock nets' wires kept, the clock-pin slew at TT rose from
49.8 ps at dpr to 53.7 ps, where release 1.0's full reroute raised it from
52.8 to 58.5 ps; the 3.9 ps left are the update's wire capacitance on the
same wires. Hold at FF did not come back: the kit-update ECO kept the frozen
wires of the worst hold path, and the update's extraction took 0.63 ps from
its +0.35 ps. The cause of the miss is upstream: the closure ECO left that
endpoint at +0.35 ps behind an RVT inverter, a path that no swap can slow,
and the kit-update ECO's hold repair on placement estimates did not see it.
runs/signoff.csv holds this run's figures (the record option), the failing
hold figure of dpr_eco among them; signoff/pending lists the miss.

Fixes after this build
----------------------

Commit 1a8ede6 places hold cells where the extraction shows the need
(dpr::hold_ends and dpr::insert_hold_cells in flow/eco_lib.tcl): after its
swaps the closure ECO gives every endpoint under 2 ps of hold at FF one
HB1xp67 ahead of its pin, where it keeps 100 ps of setup at SS; the
kit-update ECO does the same under 1 ps on the update's extraction, in
place of repair_timing on placement estimates. The 2 ps cover what the
update took from hold at FF in release 1.0 (1.25 ps) and here (0.63 ps).
Commit af0b0c1 makes the ECO route's last try reroute signal nets only, so
that clock nets keep their wires even then; that try was not reached.

Both were tried on copies of this run's databases in a build folder of
their own (clone at 1a8ede6):

- ``make kit-eco-trial`` (edits without routing): after the same 441 swaps,
  3 endpoints under 1 ps, each given a hold cell, data_select[665]/D among
  them, in place of the 23 buffers of repair_timing.
- The closure ECO (flow/eco.tcl at 4 threads) on the routed database: the
  same 29 swaps and +0.35 ps, then 11 endpoints under 2 ps given a hold
  cell each (u_slot_xbar data_select and data_lookup D pins), 11 changed
  cells legalized, 11 nets unrouted, and the global-routing estimate loaded
  before the edits read no slew and no hold miss. Its route
  (flow/eco_route.sh at 8 threads) stopped at try 1 with DRT-1231 on the
  same pin as the kit-update ECO's first try,
  u_slot_xbar.data_select[245]/SE; try 2, with the 52 nets around that pin
  unrouted, read 677, 34, 8 and 0 markers after iterations 0 to 3 and
  ended in 22 minutes. scripts/route_diff.py: 82,363 nets kept, 55
  rerouted (52 of them by the retry), 22 routed (the edited nets), all
  2,190 clock nets kept. On the final report's extraction of that route
  (do-6_report and flow/eco_swap.tcl, which swapped nothing) setup read
  +5.25 ps and hold +2.16 ps, against +5.23 and +0.35 ps without the cells.

Neither ECO has been signed off with these commits, and the kit-update
ECO has not been routed with them, so the hold miss stays open.

What this run leaves open
-------------------------

- Release 1.1's run, ``make signoff SIGNOFF_ARGS=--release`` in a clean
  checkout with an empty build folder, has not been run. With the closure
  ECO's hold cells, level dpr's database differs from this run's, so its
  figures must be recorded before a release run can agree with
  runs/signoff.csv.
- DRT-1231 on scan pins of flops that no edit touched, four times in three
  routes here, three of them on u_slot_xbar.data_select[245]/SE, which both
  ECOs' routes hit first; not traced, and the smallest case on this block
  not run. The retries carried both routes to their end.
- Detailed routing was run once per database; whether it repeats is not
  shown. F3's evidence ends at global routing.
- The kit-update ECO still adds its slew buffer on placement estimates
  (repair_design, 1 buffer here), which F2 does not cover.
