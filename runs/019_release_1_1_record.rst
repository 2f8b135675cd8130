Run 019: release 1.1's recorded build, and the cause of DRT-1231
================================================================

Run 018 signed off level dpr but not dpr_eco (one hold endpoint at FF,
-0.285 ps), and left DRT-1231 untraced. This run traces DRT-1231 on run
018's database, fixes its cause in the ECO route, and builds both levels
again from an empty build folder with the closure ECO's hold cells (commit
1a8ede6) and the route fix, to record the figures that release 1.1's run
must agree with. The RTL stays frozen at 3f51766.

Changes
-------

=========  ===============================================================
Commit     Change
=========  ===============================================================
1a8ede6    Hold cells on the extraction's judgement in both ECOs (run 018's
           fix, first built here)
af0b0c1    The ECO route's last try keeps clock nets' wires (not reached)
18e9dfa    ECO route: nets whose kept wire ends on one of their pins at a
           routing-cell edge are taken from their guides before every try
           (dpr::unroute_boundary_ends)
a7381ec    The clock-tree stage's stamp covers flow/eco_lib.tcl, which
           flow/clock_post.tcl sources (after this build; it changes no
           result of the stage)
356a55e    runs/signoff.csv from this run; signoff/pending emptied
=========  ===============================================================

F1: the cause of DRT-1231
-------------------------

Run 018's kit-update ECO stopped twice with DRT-1231, on
u_slot_xbar.data_select[245]/SE (try 1, iteration 0) and on
u_slot_xbar.data_lookup[446]/SI (try 2, iteration 2), both pins of
SDFHx1_ASAP7_75t_L flops that no edit touched. The trace read the
database that those tries started from (kit_eco/8_1_edit.odb of run 018)
without routing it, in sessions of under 2 GB, beside this run's flow:

- The router's source (FlexDRWorker::initNet_term_helper) raises DRT-1231
  when a pin that a worker takes on has none of its access points inside
  the worker's box. In a route that keeps wires (incremental mode), a
  worker takes on every pin that an end point of a kept wire inside its
  box touches (initNets_searchRepair_pin2epMap), box edges included.
- Both pins have an M2 shape in the cell's LEF: SE runs from 62.851 to
  63.869 um, SI from 80.819 to 80.942 um. Each net's kept wire reaches the
  pin on M2 and is stored cut at a point on the pin: net16057 as two
  pieces, 63.837 to 63.840 um and 63.840 to 63.945 um; _010566_ as 80.937
  to 80.940 um and 80.940 to 81.225 um.
- The routing cells are 0.57 um wide, and a worker covers seven of them,
  shifted by 0, -2 and -5 cells in the router's first three passes.
  63.840 um is the west edge of cell 112 (16 x 7, an edge of pass 0, where
  try 1 stopped); 80.940 um is the edge of cell 142 (21 x 7 - 5, an edge of
  pass 2, where try 2 stopped). The first route stored the wires cut at
  its own worker edges.
- The preferred access point of each pin lies west of the cut (SE: 62.865
  um; SI: 80.865 um), so the worker east of the edge holds the cut's end
  point but not that access point. The full list of the pin's access
  points for its instance class was not read: neither the Tcl nor the
  Python interface of this OpenROAD returns it (getPinAccess gives an
  unwrapped vector).

This also fits every DRT-1231 recorded on this block (runs 009 to 016 and
the rebuild in issue 19), all on SE or D pins of SDFHx1 flops, whose SE,
SI and D pins carry M2 shapes, and run 011's stop on an unedited database.

A scan of run 018's 8_1_edit.odb (dpr::unroute_boundary_ends, 10 s) found
111 signal nets whose kept wire has an end point on one of its own pins at
a routing-cell edge: 83 at SDFHx1 pins (31 SI, 28 SE, 24 D) and 28 at
macro pins on M4; both stopped pins are among them. Commit 18e9dfa removes
those nets' wires before every try of flow/eco_route.sh, so that the
router takes them from their guides, and keeps the retry on a pin (now for
a stop of another kind) and the last try. A second scan of the same
database after the removal finds none.

Build from an empty build folder
--------------------------------

A fresh clone at db68fcb, its build/ folder a link to an empty folder, ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` from 20:41:49 on
2026-12-22. Commit 18e9dfa (flow/eco_lib.tcl and flow/eco_route.tcl, which
only the ECO stages read at that commit's Makefile) was pulled into the
clone at 21:09, while detailed routing ran and before any ECO stage
started; make was not stopped, and the ECO stages ran with it. Wall time of
each stage (end of the stage before to the stage's stamp):

=====================================  =============  ==========================
Stage                                  Wall time      Figures
=====================================  =============  ==========================
Don't-use list, macro views            9 s
Synthesis                              1 min 31 s     70,296 cells, 17,774 flops
Floorplan                              1 min 21 s
Global placement, scan stitching       4 min 42 s     24 chains
Placement repair, detailed placement   3 min 48 s     as run 018 (same DEF)
Clock tree                             5 min 8 s      as run 018 (same DEF)
Global routing and repairs             11 min 3 s     as run 018 (same DEF)
Detailed routing and fill              61 min 34 s    57 min 26 s in the router
                                                      at 14 threads, 36.1 GB;
                                                      37,079, 5,679, 4,098, 125
                                                      and 0 markers after
                                                      iterations 0 to 4
Final report, GDS                      6 min 41 s
Kit-update inputs                      9 s
Closure ECO                            34 min 43 s    29 SLVT swaps, 11 hold
                                                      cells, route at try 1 in
                                                      15 min; setup +5.25 ps,
                                                      hold +2.16 ps at FF
Kit-update ECO                         16 min 44 s    440 SLVT swaps, no
                                                      placement edit, no route
Sign-off of dpr and own checks         43 min         22:52 to 23:35
Sign-off of dpr_eco and own checks     37 min         23:14 to 23:51
=====================================  =============  ==========================

So the flow took 1 h 36 min from an empty folder to the routed database and
3 h 10 min to both verdicts.

F3, repeatability. Each stage's database was written as DEF (read_db,
write_def) and hashed without its DATE line. This build and run 018's
build, four hours apart in different clones and build folders, wrote the
same DEF at every stage through detailed routing:

.. code-block:: text

   stage         run 018       run 019
   2_floorplan   0e70b895b2e7  0e70b895b2e7
   3_place       cf37f8e3ab5c  cf37f8e3ab5c
   4_cts         5de9563e09a7  5de9563e09a7
   5_1_grt       cc60e3d688a4  cc60e3d688a4
   5_2_route     5a517ff305b2  5a517ff305b2
   5_route       ef6079bfdff5  ef6079bfdff5

Detailed routing at 14 threads therefore repeated here, with the same
marker count after each iteration. (Run 018's floorplan stage ran with the
flow scripts' floorplan repair, which 783104a skips since; the DEF is the
same, as run 018 recorded.)

EST-0027 appears in no log of this build (grep over build/flow/logs and the
make output). The count reports of placement, global routing, the final
database and both ECOs read ``clocked_not_lvt 0``, and the closure ECO read
``0 clocked cells restored to LVT``.

Closure ECO
-----------

The routed database read setup -12.5 ps at SS on one endpoint, as in run
018. flow/eco.tcl swapped 29 cells to SLVT (setup +5.23 ps) and, after the
swaps, found 11 endpoints under 2 ps of hold at FF, each with over 100 ps
of setup at SS: u_slot_xbar.data_select[665]/D (the endpoint that failed
dpr_eco in run 018) and ten u_slot_xbar.data_lookup D pins. Each got one
HB1xp67 ahead of its pin; the 11 cells were legalized with 81,059 cells
locked, none moved, and their 11 nets unrouted. On the global-routing
estimate the edits read no slew, capacitance or hold miss.

The route (flow/eco_route.sh, 14 threads) removed the wires of the 111
nets with an end at a routing-cell edge on a pin (83 at SDFHx1 pins: 31
SI, 28 SE, 24 D; 28 at macro pins on M4), lifted the rule of
227 NDR nets that kept their wires, and routed at try 1 in 15 minutes: 810,
42, 9 and 0 markers after iterations 0 to 3. No DRT-1231. scripts/route_diff.py,
against the wires at the try's start:

.. code-block:: text

   nets_before              82440
   kept                     82301
   rerouted                 6
   routed_new_or_unrouted   133
   clock_kept               2189
   clock_rerouted           1

The 133 are the 22 nets of the hold cells and the 111 unrouted before the
route. The router rerouted 6 nets that kept their wires at the start,
among them one clock net, clknet_leaf_29_core_clk_capture_recirculation.
The marker reports of iterations 1 and 2 (7_1_route_1_drc.rpt-1 and -2)
show why for two of them: net16110, one of the 111 (the SE net of
u_recirc.east_data[286]), was routed into a short with net19327 on M3 after
iteration 1 and with that clock net after iteration 2, and the router's
next pass took up the nets at its markers. The other four (net19097,
net2341, rc_in_data[202] and [207]) appear in no report from iteration 1
on; iteration 0's 810 markers were not written to a report, so their cause
is not shown. So the nets taken from their guides cost, here, one clock
net's wires. On the final report's extraction setup read +5.25 ps and hold
+2.16 ps.

Sign-off of dpr
---------------

``SIGNOFF PASS dpr: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`` (22:52 to 23:35), with every own check passing
(four-state run and its failing case, scan shift of the final netlist and
its failing case, cell check and its failing case, floorplan check,
kit-update failing case). Figures (build/signoff/dpr/report.json):

=====================================  ==================  ==================
Figure                                 Run 018             This run
=====================================  ==================  ==================
Setup SS / TT / FF                     +5.2 / +135.7 /     +5.3 / +135.4 /
                                       +187.7 ps           +187.7 ps
Hold SS / TT / FF                      +18.0 / +7.9 /      +19.0 / +9.8 /
                                       +0.35 ps            +2.16 ps
Worst slew (SS)                        291.3 ps            291.3 ps
Clock-pin slew at TT                   49.8 ps             49.8 ps
Port registers against the mean (SS)   37.6 ps             37.7 ps
Power, workload at TT                  54.13 mW            54.13 mW
IR drop (VSS)                          1.29%               1.29% (9.04 mV)
Wire length, vias                      892,844 um,         892,857 um,
                                       999,951             999,981
=====================================  ==================  ==================

The worst hold endpoint at FF is now u_slot_xbar.data_lookup[866]/D
(+2.16 ps). The ten worst setup endpoints at SS (make worst-endpoints) are
those of run 018, from u_stack_fifo.u_head.q[641] to u_beat_asm.u_out, all
register to register, +5.3 to +12.1 ps, 13 to 17 cell stages of 542 to 587
ps, 116 to 166 ps of wire, and the capture clock 14 to 48 ps ahead of the
launch clock.

.. code-block:: text

   slack_ps class    cells   cell_ps   wire_ps  skew_ps  endpoint
       +5.3 reg-reg     17     568.3     152.7    -31.4  u_beat_asm.u_out.q[313]/D
       +6.1 reg-reg     14     566.9     131.1    -45.3  u_beat_asm.u_out.q[356]/D
       +6.3 reg-reg     14     562.9     131.9    -47.2  u_beat_asm.u_out.q[361]/D
       +6.6 reg-reg     16     553.4     141.5    -47.3  u_beat_asm.u_out.q[336]/D
       +8.7 reg-reg     15     541.7     151.6    -47.3  u_beat_asm.u_out.q[352]/D
       +9.9 reg-reg     17     549.2     165.6    -32.5  u_beat_asm.u_out.q[310]/D
      +10.0 reg-reg     14     587.3     147.9    -13.9  u_beat_asm.u_out.q[6]/D
      +10.4 reg-reg     14     579.4     131.1    -36.8  u_beat_asm.u_out.q[203]/D
      +11.0 reg-reg     15     574.4     116.4    -47.5  u_beat_asm.u_out.q[340]/D
      +12.1 reg-reg     13     568.9     121.3    -46.4  u_beat_asm.u_out.q[359]/D

Kit-update ECO
--------------

On the frozen database the update's extraction read setup -22.0 ps at SS
on 83 endpoints and no hold miss. eco/kit_eco.tcl swapped 440 cells to
SLVT (rounds of 371, 64 and 5), after which the update's extraction read no
setup, hold, slew or capacitance miss and no endpoint under 1 ps of hold at
FF, so the ECO made no placement edit and did not route: every wire of the
frozen database is kept. Changed instances 440 of 81,080 frozen instances
(0.543%, all resized), moved 0 (eco/count_changes.tcl); sign-off's frozen check counts 0 cells added, removed or
moved and 0 nets rerouted. The ten worst SS setup endpoints at dpr_eco are
again from u_stack_fifo.u_head.q[641] to u_beat_asm.u_out (+5.1 to +8.1
ps).

.. code-block:: text

   slack_ps class    cells   cell_ps   wire_ps  skew_ps  endpoint
       +5.1 reg-reg     15     518.8     175.5    -48.4  u_beat_asm.u_out.q[352]/D
       +5.8 reg-reg     16     563.7     130.2    -47.5  u_beat_asm.u_out.q[359]/D
       +6.2 reg-reg     13     555.5     137.7    -47.7  u_beat_asm.u_out.q[370]/D
       +6.2 reg-reg     12     555.3     136.9    -48.3  u_beat_asm.u_out.q[338]/D
       +6.5 reg-reg     15     568.4     171.7    -11.7  u_beat_asm.u_out.q[27]/D
       +6.5 reg-reg     15     530.3     162.1    -48.4  u_beat_asm.u_out.q[336]/D
       +6.8 reg-reg     16     555.8     137.0    -48.1  u_beat_asm.u_out.q[364]/D
       +6.8 reg-reg     15     578.8     158.6    -14.0  u_beat_asm.u_out.q[61]/D
       +7.1 reg-reg     15     554.6     137.7    -47.7  u_beat_asm.u_out.q[366]/D
       +8.1 reg-reg     15     572.4     165.9    -11.8  u_beat_asm.u_out.q[29]/D

Sign-off of dpr_eco
-------------------

``SIGNOFF FAIL dpr_eco (not signed off): 28 passed; failed: slack`` (23:14
to 23:51), with every own check of the level passing (cell check with the
update's banned list and its failing case, scan shift of the ECO's netlist
and its failing case, change count and its failing case). The one failed
item was ``pending/*: nothing fails under the pending row dpr_eco:slack:
remove the row``: run 018's row for the hold miss, which this build
closes. Commit 356a55e empties signoff/pending. The sign-off of dpr_eco was
run again on the same database with the row removed (``make
kit-eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``, 23:53 to 00:37,
beside run 020's first stages): ``SIGNOFF PASS dpr_eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``, and the figures it
recorded equal those of the first run.

=====================================  ==================  ==================
Figure (sign-off, dpr_eco)             Run 018             This run
=====================================  ==================  ==================
Setup SS / TT / FF                     +5.8 / +126.0 /     +5.1 / +126.0 /
                                       +180.3 ps           +180.5 ps
Hold SS / TT / FF                      +17.3 / +7.2 /      +19.0 / +9.6 /
                                       -0.285 ps           +2.17 ps
Worst slew (SS)                        318.6 ps            318.6 ps
Clock-pin slew at TT                   53.7 ps             53.7 ps
Port registers against the mean (SS)   37.9 ps             37.9 ps
Changed, moved instances               0.574%, 0%          0.543%, 0%
Power, IR drop (VSS)                   55.11 mW, 1.32%     55.11 mW, 1.32%
=====================================  ==================  ==================

F5. Hold at FF came back: +2.16 ps at dpr and +2.17 ps at dpr_eco
(release 1.0: +2.2 and +0.95 ps), since the closure ECO's hold cells leave
no endpoint under 2 ps and the kit-update ECO keeps every wire. The
clock-pin slew at TT is 49.8 ps at dpr and 53.7 ps at dpr_eco on the same
wires (release 1.0: 52.8 and 58.5 ps): the 3.9 ps are the update's wire
capacitance on the clock wires, which the ECO leaves as they are.

runs/signoff.csv holds this run's figures (commit 356a55e).

What this run leaves open
-------------------------

- Release 1.1's run (run 020), ``make signoff SIGNOFF_ARGS=--release
  SIGNOFF_JOBS=7`` in a clean checkout of 356a55e with an empty build
  folder, started at 23:56 and was stopped after the closure ECO's stamp
  (the session's time); it goes on with the same command in the same build
  folder. Its DEF equalled this run's at 2_floorplan, 3_place, 4_cts,
  5_1_grt (cc60e3d688a4) and 5_route (ef6079bfdff5), and its closure ECO
  routed at try 1 with the same counts (82,301 kept, 6 rerouted, 133
  routed, 1 clock net rerouted).
- The closure ECO's router rerouted 6 kept nets, one clock net among them
  (two of them at shorts left by a net that the route took from its
  guides; four not traced). The kit-update ECO of this build routed
  nothing, so F1's wire keeping on the block rests on the closure ECO's
  route here and on run 018's kit-update ECO.
- The full list of a pin's access points per instance class was not read
  (see F1 above); the trace rests on the preferred access points, the
  router's source and the stored wires.
- The kit-update ECO still chooses a slew buffer, when one is needed, on
  placement estimates (none was needed here).
- Mutant 109 (u_counters.g_counter[5].carry[2] stuck at 0) survives: the
  48-bit event counter's top segment steps after 2^32 events, and the bench
  may not reach inside the design to preset it.
