Run 020: release 1.1
====================

Release 1.1 is commit 356a55e. This run built it as a new user would: a
clean clone of the repository at 356a55e in its own folder, build/ a link
to an empty folder, and one command,
``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7``. The RTL is frozen at
3f51766; the flow and ECO scripts are those of run 019 (runs/019_release_1_1_record.rst), and
runs/signoff.csv holds run 019's figures, which the sign-off command's
record check compares with.

The command ran in two sessions in the same clone and build folder, with no
stage run by hand and no file of the clone changed (``git status`` clean
at the end): from 23:56:15 on 2026-12-22 to 02:25:29 on 2026-12-23, where
it was stopped after the closure ECO's stamp for the session's time, and
again, the same command, from 02:50:31 to 03:46:14. In the second session
make kept every stage up to the closure ECO by its content stamp
(``inputs unchanged``) and ran the kit-update ECO, both sign-off runs and
every own check.

Verdicts
--------

.. code-block:: text

   02:50:33 PASS  fourstate
   02:50:34 PASS  fourstate-bad
   02:52:12 PASS  scan-shift
   02:53:48 PASS  scan-shift-bad
   02:53:55 PASS  check-cells
   02:54:08 PASS  check-cells-bad
   02:54:25 PASS  check-floorplan
   02:54:34 PASS  kit-update-bad
   03:08:14 PASS  kit-eco
   03:08:22 PASS  kit-eco-check-cells
   03:08:36 PASS  kit-eco-check-cells-bad
   03:10:17 PASS  kit-eco-scan-shift
   03:11:59 PASS  kit-eco-scan-shift-bad
   03:12:05 PASS  kit-eco-count
   03:12:16 PASS  kit-eco-count-bad
   03:33:04 PASS  signoff-run
   03:33:04 SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   03:46:14 PASS  kit-eco-signoff
   03:46:14 SIGNOFF PASS dpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(make's output of the second session, time-stamped as it was printed.) Both sign-off runs applied the
release bars (``"release": true`` in build/signoff/dpr/report.json and
build/signoff/dpr_eco/report.json). The record check read 23 of 23
figures at dpr and 25 of 25 at dpr_eco within their bounds of
runs/signoff.csv, and every figure equal to the recorded one: setup
+0.005252 ns and hold +0.002158 ns at dpr, +0.005058 and +0.002166 ns at
dpr_eco, 70,296 synthesized cells, 8.9286e5 um of wire, 54.131 and 55.107 mW,
0.54274% of instances changed and none moved.

Wall time of each stage
-----------------------

From the end of the stage before to the stage's stamp (build/flow/stamps),
and from make's time-stamped output for the sign-off runs.

=====================================  =============  ==========================
Stage                                  Wall time      Figures
=====================================  =============  ==========================
Don't-use list, macro views            18 s
Synthesis                              2 min 27 s     70,296 cells, 17,774 flops
Floorplan                              1 min 38 s
Global placement, scan stitching       7 min 22 s     24 chains
Placement repair, detailed placement   3 min 57 s
Clock tree                             5 min 35 s
Global routing and repairs             11 min 1 s
Detailed routing and fill              74 min 29 s    69 min 53 s in the router
                                                      at 14 threads, peak 35.5
                                                      GB; 37,079, 5,679, 4,098,
                                                      125 and 0 markers after
                                                      iterations 0 to 4
Final report, GDS                      8 min 13 s
Kit-update inputs                      10 s
Closure ECO                            34 min 4 s     29 SLVT swaps, 11 hold
                                                      cells; route at try 1
                                                      (01:53:57 to 02:09:16)
(stopped 02:25:29, resumed 02:50:31)
Kit-update ECO                         17 min 42 s    440 SLVT swaps, no
                                                      placement edit, no route
Sign-off of dpr                        42 min 32 s    02:50:32 to 03:33:04,
                                                      beside the kit-update ECO
                                                      and own checks
Sign-off of dpr_eco                    33 min 58 s    03:12:16 to 03:46:14
=====================================  =============  ==========================

So the run took 2 h 29 min to the closure ECO and 56 min after it, 3 h 25
min in all. Synthesis, global placement and detailed routing ran slower
than in run 019 (1 min 31 s, 4 min 42 s and 61 min 34 s there). Run 019's
second sign-off of dpr_eco (23:53 to 00:37, 14 jobs) and a CI dry run
(ended 00:13) ran beside the first stages and the first nine minutes of
detailed routing; the rest of the router's 12 extra minutes is not
explained by this record. The databases are the same (below).

Repeatability (F3)
------------------

Each stage's database was written as DEF (read_db, write_def) and hashed
(SHA-256 without the DATE line, first 12 digits), as in run 019:

.. code-block:: text

   stage         run 018       run 019       run 020
   2_floorplan   0e70b895b2e7  0e70b895b2e7  0e70b895b2e7
   3_place       cf37f8e3ab5c  cf37f8e3ab5c  cf37f8e3ab5c
   4_cts         5de9563e09a7  5de9563e09a7  5de9563e09a7
   5_1_grt       cc60e3d688a4  cc60e3d688a4  cc60e3d688a4
   5_route       ef6079bfdff5  ef6079bfdff5  ef6079bfdff5

So three builds of the flow, in three clones and build folders on two
days, gave one database through detailed routing, and this run's marker
count after each routing iteration equals run 019's. The later stages
repeated too: the closure ECO made the same 29 swaps and 11 hold cells,
and its route kept and rerouted the same counts; the kit-update ECO made
the same 440 swaps in rounds of 371, 64 and 5; and both sign-off runs gave
the figures of run 019 (above).

Flow checks
-----------

- EST-0027 appears in no flow log of this run (grep over
  build/flow/logs and make's output of both sessions): 0 lines.
- The lockup latch stays LVT: the count reports of placement, global
  routing, the final database and both ECOs read ``clocked_not_lvt 0``
  (7 reports), and the closure ECO read ``0 clocked cells restored to LVT``.

Closure ECO (level dpr)
-----------------------

As in run 019: 29 cells swapped to SLVT, 0 to RVT, no slew miss; 11
endpoints under 2 ps of hold at FF, each given one HB1xp67
(u_slot_xbar.data_select[665]/D and ten u_slot_xbar.data_lookup D pins),
legalized with 81,059 cells locked and none moved. flow/eco_route.sh routed
at try 1 (810, 42, 9 and 0 markers after iterations 0 to 3, 11 min 45 s in
the router, peak 34.5 GB), and scripts/route_diff.py counted, against the
wires at the try's start:

.. code-block:: text

   nets_before              82440
   kept                     82301
   rerouted                 6
   routed_new_or_unrouted   133
   clock_kept               2189
   clock_rerouted           1

The 133 are the 22 nets of the hold cells and the 111 nets whose kept wire
ended on a pin at a routing-cell edge (flow/eco_lib.tcl,
dpr::unroute_boundary_ends). The one rerouted clock net is
clknet_leaf_29_core_clk_capture_recirculation, as in run 019.

Trace of the six rerouted nets
------------------------------

Run 019 had traced two of the six kept nets that the closure ECO's router
rerouted, and left four. ``make eco-route-trace`` (flow/eco_route_trace.tcl,
added after this run) reruns the closure ECO's route on the database that
its first try starts from, prepared as flow/eco_route.tcl prepares it (the
111 nets with a kept end on a pin at a routing-cell edge unrouted, the
non-default rule lifted from the nets that keep their wires), but stops the
router after a given iteration and compares the wires with
scripts/route_diff.py. It ran on a copy of run 019's build folder (whose
7_1_edit.odb gave the same route counts as this run's) at 14 threads,
twice: first with the end iteration fixed at 1 in the script, then with
the script as committed and ``TRACE_END_ITER=2``:

.. code-block:: text

   last iteration   markers after it   kept nets rerouted   clock nets rerouted   wall time
   1                810, 42            0                    0                     14 min 7 s
   2                810, 42, 9         0                    0                     13 min 3 s

The marker counts and the marker reports after iterations 1 and 2 equal
those of run 019's route (7_1_route_1_drc.rpt-1 and -2, compared sorted),
so the route repeats. No kept net changed in iterations 0 to 2: all six
were rerouted in iteration 3, the last, which works on the 9 markers
after iteration 2. Six of those nine lie on M3 between (212.616, 21.469)
and (212.670, 21.667) um: a short of net16110 with
clknet_leaf_29_core_clk_capture_recirculation, and five spacing and
end-of-line markers of net16110 with net19280. The other three are a
spacing marker of net15920 with VSS at (13.3, 77.7) um and two recheck
markers of net16144 at (179.8, 148.0) um. net16110 is the SE net of u_recirc.east_data[286], one of the
111 nets taken from their guides (its kept wire had ended on the SE pin at
(216.60, 29.115) um, a cell edge). scripts/rerouted_near_markers.py
(added after this run) read run 019's DEF before and after its route, its
route_diff report and the trace's marker report after iteration 2:

.. code-block:: text

   python3 scripts/rerouted_near_markers.py build/flow/results/asap7/dpr/eco/7_1_route_1_before.def \
     build/flow/results/asap7/dpr/eco/7_1_route_1_after.def build/flow/logs/asap7/dpr/eco/7_1_route_diff.txt \
     build/flow/reports/asap7/dpr/eco/7_1_trace_drc.rpt

   net                                            changed x (um)  changed y (um)  nearest marker (um)
   clknet_leaf_29_core_clk_capture_recirculation  210.79-213.13   21.21-21.52     0.00  short with net16110
   net19097                                       212.99-213.16   20.94-22.45     0.32  net16110 / net19280
   net19327                                       212.52-212.75   21.45-21.61     0.00  short net16110 / clock
   net2341                                        212.73-213.02   21.32-21.52     0.10  short net16110 / clock
   rc_in_data[202]                                213.06-213.06   21.18-21.52     0.41  net16110 / net19280
   rc_in_data[207]                                212.84-213.16   19.21-22.06     0.17  net16110 / net19280

(The build folder there is the copy of run 019's. The script stops with
exit code 2 on a marker entry that it cannot read, seen on a bad report.)
Each rerouted net's changed wires and vias lie within 0.41 um of a
net16110 marker.

So the router's last iteration, clearing net16110's markers, rerouted the
kept nets around them: each of the six reroutes, the clock net's
included, comes from one net routed from its guides into a crowded spot
near the east edge. Keeping those nets' wires would need the 111 nets routed without disturbing their neighbours,
for example by cutting only the kept wire's piece at the cell edge rather
than the whole net; that was not tried.

Sign-off figures, both levels
-----------------------------

From build/signoff/dpr/report.json and build/signoff/dpr_eco/report.json
of this run.

=====================================  ==================  ==================
Figure                                 dpr                 dpr_eco
=====================================  ==================  ==================
Setup SS / TT / FF                     +5.3 / +135.4 /     +5.1 / +126.0 /
                                       +187.7 ps           +180.5 ps
Hold SS / TT / FF                      +19.0 / +9.8 /      +19.0 / +9.6 /
                                       +2.16 ps            +2.17 ps
Worst hold endpoint at FF              u_slot_xbar.data_lookup[866]/D, both
Worst slew (SS)                        291.3 ps            318.6 ps
Worst capacitance (SS)                 17.39 fF            19.31 fF
Clock-pin slew at TT                   49.8 ps             53.7 ps
Port registers against the mean        37.7 / 25.9 /       37.9 / 26.8 /
(core_clk, SS / TT / FF)               22.3 ps             23.1 ps
Power, workload at TT                  54.13 mW            55.11 mW
IR drop VDD / VSS                      0.81% / 1.29%       0.82% / 1.32%
Routing, DRC, LVS                      pass                pass
Frozen check                           not applicable      6 of 6, 0 changes
Changed, moved instances               --                  0.543%, 0%
=====================================  ==================  ==================

The kit-update ECO read setup -22.0 ps at SS on 83 endpoints of the frozen
database with the update's extraction, swapped 440 cells to SLVT, and then
read no setup, hold, slew or capacitance miss and no endpoint under 1 ps of
hold at FF, so it made no placement edit and did not route: every wire of
the frozen database is kept, clock nets included. The frozen check's
figures read 0 cells added, 0 removed, 440 resized, 0 moved and 0 nets
rerouted, and its six items (ports, logic, clock tree, pins, pin order,
outline) 0 changes; eco/count_changes.tcl counted 440 of 81,080 instances
changed, all resized, and 0 of 80,640 unchanged instances moved.

Ten worst setup endpoints at SS (F6)
------------------------------------

``make worst-endpoints`` in the run's clone after the run (build/flow/
dpr_worst_endpoints.txt and dpr_eco_worst_endpoints.txt; the final report's
extraction at dpr, the update's at dpr_eco). Every one is a register to
register path from the stack FIFO's head pointer bit u_stack_fifo.u_head.q[641]
to the beat assembler's output register u_beat_asm.u_out: 12 to 17 cell
stages of 519 to 587 ps, 116 to 176 ps of wire, and a capture clock 12 to
48 ps ahead of the launch clock (the output registers are port registers,
whose clock the tree stage trims toward the core_clk mean, see
doc/design_review.rst C6). The slowest stage of each is an OA211x2, OR3x1,
AO21 or AND2x2 at 57 to 98 ps. No input, output or macro path is among the
ten at either level.

Level dpr:

.. code-block:: text

   slack_ps class    cells   cell_ps   wire_ps  skew_ps  endpoint                    slowest stage
       +5.3 reg-reg     17     568.3     152.7    -31.4  u_beat_asm.u_out.q[313]/D   OA211x2 R 73.5 ps
       +6.1 reg-reg     14     566.9     131.1    -45.3  u_beat_asm.u_out.q[356]/D   OA211x2 R 94.9 ps
       +6.3 reg-reg     14     562.9     131.9    -47.2  u_beat_asm.u_out.q[361]/D   AO21x1 R 67.2 ps
       +6.6 reg-reg     16     553.4     141.5    -47.3  u_beat_asm.u_out.q[336]/D   OA211x2 R 95.9 ps
       +8.7 reg-reg     15     541.7     151.6    -47.3  u_beat_asm.u_out.q[352]/D   OA211x2 R 96.1 ps
       +9.9 reg-reg     17     549.2     165.6    -32.5  u_beat_asm.u_out.q[310]/D   OA211x2 R 64.2 ps
      +10.0 reg-reg     14     587.3     147.9    -13.9  u_beat_asm.u_out.q[6]/D     OR3x1 R 69.1 ps
      +10.4 reg-reg     14     579.4     131.1    -36.8  u_beat_asm.u_out.q[203]/D   OA211x2 R 87.0 ps
      +11.0 reg-reg     15     574.4     116.4    -47.5  u_beat_asm.u_out.q[340]/D   OA211x2 R 87.7 ps
      +12.1 reg-reg     13     568.9     121.3    -46.4  u_beat_asm.u_out.q[359]/D   OA211x2 R 89.6 ps

Level dpr_eco:

.. code-block:: text

   slack_ps class    cells   cell_ps   wire_ps  skew_ps  endpoint                    slowest stage
       +5.1 reg-reg     15     518.8     175.5    -48.4  u_beat_asm.u_out.q[352]/D   OA211x2 SL 67.7 ps
       +5.8 reg-reg     16     563.7     130.2    -47.5  u_beat_asm.u_out.q[359]/D   OA211x2 SL 65.2 ps
       +6.2 reg-reg     13     555.5     137.7    -47.7  u_beat_asm.u_out.q[370]/D   OA211x2 R 75.8 ps
       +6.2 reg-reg     12     555.3     136.9    -48.3  u_beat_asm.u_out.q[338]/D   OA211x2 R 97.6 ps
       +6.5 reg-reg     15     568.4     171.7    -11.7  u_beat_asm.u_out.q[27]/D    OA211x2 R 86.8 ps
       +6.5 reg-reg     15     530.3     162.1    -48.4  u_beat_asm.u_out.q[336]/D   OA211x2 SL 70.9 ps
       +6.8 reg-reg     16     555.8     137.0    -48.1  u_beat_asm.u_out.q[364]/D   OR3x1 R 57.2 ps
       +6.8 reg-reg     15     578.8     158.6    -14.0  u_beat_asm.u_out.q[61]/D    OA211x2 R 80.8 ps
       +7.1 reg-reg     15     554.6     137.7    -47.7  u_beat_asm.u_out.q[366]/D   AO21x2 L 57.3 ps
       +8.1 reg-reg     15     572.4     165.9    -11.8  u_beat_asm.u_out.q[29]/D    AND2x2 R 57.1 ps

(R, L and SL: the slowest cell's threshold flavour. Cell names as the
script prints them, without the ``$_DFF_P_`` suffix of the register
names.)

Pictures
--------

runs/img/020_final.png is the routed layout after the closure ECO
(build/flow/eco.png, written by the stage; the kit-update ECO's picture
build/flow/kit_eco.png is the same file byte for byte, since that ECO
moved and added nothing). runs/img/020_dpr_units.png is ``make
unit-pictures``'s placement picture of level dpr with the cells coloured by
unit, and runs/img/020_dpr_eco_units.png the same command's picture of
level dpr_eco, from the kit-update ECO's database (the same placement,
with 440 cells of another threshold). They were scaled down to 64 and 48
colours for the repository.

Hand-off views
--------------

After the run, ``make views-frozen`` and ``make views-kit-eco`` ran in the
run's clone (04:36 to 04:54, beside a CI dry run): GDS, netlist, LEF
abstract, Liberty and SPEF for SS, TT and FF, each Liberty view written in
a session of its own with one corner loaded, and the SDC of each mode,
under build/handoff/eco and build/handoff/kit_eco (not committed). The
first value of each output's rising-edge table (smallest slew and load):

.. code-block:: text

   view      output      SS (ps)   TT (ps)   FF (ps)
   dpr       cfg_ack     571.8     428.0     345.1
   dpr       eg_tvalid   569.4     422.6     337.7
   dpr_eco   cfg_ack     578.0     432.9     349.1
   dpr_eco   eg_tvalid   583.7     433.3     346.0

So the fast view does not carry the slow corner's delays. The Makefile's
``views`` target, which ran the flow's do-generate_abstract with both
corners of CORNERS loaded in one session, was removed after this run
(e4df7ec); no run had used it.

What this run leaves open
-------------------------

- The closure ECO's router rerouted 6 nets that kept their wires at the
  start of its route, one clock net among them: all six in its last
  iteration, at the markers of one net (net16110) that the route took from
  its guides (traced above). A route of the 111 nets that leaves their
  neighbours' wires in place was not tried.
- The kit-update ECO of this release routed nothing, so its wire keeping
  was shown here by making no route; the ECO route that keeps wires is
  exercised on this block by the closure ECO (above) and by run 018's
  kit-update ECO.
- The trace of DRT-1231 rests on the preferred access point of each pin
  (run 019).
- The kit-update ECO chooses a slew buffer, when one is needed, on
  placement estimates (none was needed here).
- Mutant 109 survives (30 of 30, 19 of 20 control caught; reason in the
  README).
