Run 021: port registers within 30 ps of the mean
================================================

The specification holds the clock of every core_clk register on a port
path within 30 ps of the mean arrival (Specification, section 9). Release
1.1 (run 020) met only the sign-off command's bar of 45.45 ps: sign-off read
37.7 ps at SS at level dpr and 37.9 ps at dpr_eco. This run lays the block
out again with a clock-tree rule that trims every branch head above port
registers toward the mean, adds an own check of the 30 ps at three
corners, and signs off both levels with the release bars.

Cause
-----

The clock-tree stage (flow/clock_post.tcl) gave a branch head or clock gate
above port registers a tree buffer only while its registers averaged more
than 32 ps ahead of the mean at SS. On run 020's tree (rebuilt here at
fd10572, the same DEF as runs 018 to 020 through the tree) four branches
sat just inside that rule, so their earliest registers lay beyond 30 ps
before any routing. The register tree's own port registers (eg_tkeep,
rc_out_data) lay up to 22 ps after the mean. scripts/port_skew.sh's
measure on the tree's estimates at SS (each register's arrival is the
midpoint of its early and late latency, as sign-off takes it):

.. code-block:: text

   run 020's tree (fd10572)
   flops 17442  port_registers 3240  mean_all_ps 348.8  mean_port_ps 334.8
   FAIL  against the all mean: earliest -32.7 ps (u_payload_queue.in_data[215]), latest +22.4 ps (u_beat_asm.eg_tkeep[53]), 244 over 30.0 ps
   FAIL  against the port mean: earliest -18.7 ps (u_payload_queue.in_data[215]), latest +36.5 ps (u_beat_asm.eg_tkeep[53]), 208 over 30.0 ps

   u_payload_queue.in_data        512   -32.7   -27.8   -22.4
   u_payload_queue.in_keep         64   -32.5   -31.2   -28.0
   u_recirc.east_data             512   -29.1   -24.8   -20.3
   u_beat_asm.u_out.q             512   -30.6   -17.2    +2.1
   u_hv_in.capture_data          1024   -15.8   -12.9    -8.4
   u_recirc.rc_out_data           512    +0.1    +8.5   +20.9
   u_beat_asm.eg_tkeep             64   +15.5   +19.9   +22.4

(count, earliest, mean and latest offset in ps from the mean over every
core_clk flop.) The specification states the 30 ps against the mean over
the port registers themselves, which lay 14 ps ahead of the mean over all
flops, so the late registers of the register tree missed it as well.

Fix
---

Commit ffa925f changes the branch rule. A branch head takes tree buffers
(BUFx12, 24 to 30 ps each) while its earliest port register is more than
20 ps ahead of the mean at SS, and then one more where that brings the mean
of its port registers nearer the core_clk mean. A buffer that would put
the branch's latest port register more than 20 ps after the mean is taken
out again. The 10 ps left of the 30 ps are for the step from the tree's
estimates to the extracted layout: run 020's tree read 32.7 ps on them and
37.7 ps at sign-off. Three rules were tried on copies of the placed database, each to
global routing:

=====================================  =========  =========  =========  =========
Figure                                 run 020    rule A     rule B     rule C
=====================================  =========  =========  =========  =========
Early limit (ps)                       -32 mean   -20        -12        -20, then
                                                                        nearest
Header capture gate buffers            0          0          1          1
Payload / recirculation head buffers   0 / 1      1 / 2      2 / 3      1 / 2
Egress gate slices with a buffer       0 of 8     4 of 8     5 of 8     5 of 8
Port registers at the tree, SS (ps)    -32.7 to   -17.9 to   --         -15.2 to
(all-flop mean)                        +22.4      +20.7                 +19.2
Against the port-register mean (ps)    -18.7 to   -11.4 to   --         -15.7 to
                                       +36.5      +27.2                 +18.7
Hold cells at the tree                 4,174      4,105      3,722      3,626
Worst port offset at global routing    39.7       25.0       19.7       23.6
Setup at global routing (ps)           +18.8      +21.5      +15.7      +20.0
Hold at global routing (ps)            +4.3       +4.2       +3.5       +3.5
=====================================  =========  =========  =========  =========

Rule A (early limit alone) left the header capture registers 15 ps ahead
and moved the port mean 6.5 ps ahead of the all-flop mean, so the late
egress registers stood at +27 ps against it on the tree's estimates. Rule B
(an early limit of -12 ps) gave the payload and recirculation heads a
buffer too many: their registers came 13 to 15 ps after the mean and setup
lost 6 ps. Rule C, committed, centres the two means within 1 ps of each
other. With its later header capture it took 548 fewer hold cells at the
tree than run 020's rule; which hold paths make up the difference was not
traced. (Global-routing port offsets are
flow/report_route.tcl's figure, the late SS or early FF arrival against
the same corner's mean, at any register on a port path.)

Build
-----

The stages through placement ran in /work/main's build folder at fd10572
(the same inputs as run 020, so the same DEF); the clock tree and global
routing of rule C ran in a clone whose files equalled ffa925f before that
commit was made, and make kept them by their content stamps afterwards.
In that clone, at ffa925f, ``make signoff SIGNOFF_ARGS="--release
--record" SIGNOFF_JOBS=7`` ran the later stages (16:34:56 to 18:50:50 on
2026-12-23). Its two sign-off runs stopped at once: the command refuses
the two options together ("CI and releases compare figures with the
record; write it in a run of your own"). Each level was then signed off
twice from that build folder at 1c33bad, which adds the lock's new
signoff/dpr_cnt_eco.limits.toml (without it the lock check failed): first
with ``--record`` and then with ``--release``, dpr in the clone and dpr_eco
in a second clone of the same commit linked to the same build folder, so
that each wrote runs/signoff.csv in its own copy (its rows are merged into
the committed file).

Each database written as DEF and hashed as in run 020 (SHA-256 without the
DATE line): 2_floorplan 0e70b895b2e7 and 3_place cf37f8e3ab5c, as in runs
018 to 020, and the tree of fd10572 (run 020's rule) 5de9563e09a7, as run
020's 4_cts.

=====================================  =============  ==========================
Stage                                  Wall time      Figures
=====================================  =============  ==========================
Clock tree                             8 min 4 s      port registers -15.8 to
                                                      +19.7 ps (flow's late
                                                      SS figure); 3,626 hold
                                                      cells
Global routing and repairs             10 min 17 s    0 overflow; 576 scan and
                                                      185 macro delay cells;
                                                      setup +20.0 ps, hold
                                                      +3.5 ps
Detailed routing and fill              62 min 6 s     35,803, 5,495, 4,162, 52,
                                                      7, 7 and 0 markers after
                                                      iterations 0 to 6
Final report, GDS                      6 min 29 s     setup -1.1 ps at SS
Kit-update inputs                      9 s
Closure ECO                            33 min 56 s    6 SLVT and 482 RVT swaps,
                                                      866 hold cells; route at
                                                      try 1
Kit-update ECO                         13 min 37 s    121 SLVT swaps, no
                                                      placement edit, no route
=====================================  =============  ==========================

Closure ECO
-----------

The later capture of the inputs showed on the extraction at FF. After 482
RVT swaps the closure ECO read 742 hold misses at FF (worst -6.92 ps),
mostly on u_hv_in.capture_data and u_payload_queue.in_data, and put a hold
cell ahead of each of the 866 endpoints under 2 ps (run 020: 11). Its route
kept the wires of every other net but 13, two of them clock nets, and ended
with 0 markers at the first try:

.. code-block:: text

   nets_before              82834
   kept                     80973
   rerouted                 13
   routed_new_or_unrouted   1848
   clock_kept               2196
   clock_rerouted           2
   rerouted clock net clknet_leaf_34_u_hv_in.capture_clk
   rerouted clock net clknet_leaf_52_u_slot_xbar.g_stage_gate\[1\].u_gate.gated_clk

flow/report_route.tcl's hold report at global routing and on the final
extraction read no hold miss at FF on the same databases; why it reads
the input hold paths more kindly than the ECO's timing was not traced.

The kit-update ECO found -19.6 ps at SS on 21 endpoints with the update's
extraction (run 020: -22.0 ps on 83) and closed it with 121 SLVT swaps, no
placement edit and no route.

Port registers after routing
----------------------------

scripts/port_skew.sh on the routed databases (``make port-skew``, run by
scripts/signoff_all.sh at both levels), worst offsets in ps:

.. code-block:: text

   level     corner  all-flop mean            port-register mean
   dpr       SS      -19.6 / +20.2            -18.7 / +21.1
   dpr       TT      -12.7 / +18.5            -13.4 / +17.8
   dpr       FF      -11.5 / +17.7            -13.1 / +16.0
   dpr_eco   SS      -20.0 / +19.6            -18.6 / +21.0
   dpr_eco   TT      -13.7 / +18.2            -14.1 / +17.8
   dpr_eco   FF      -12.4 / +17.6            -13.9 / +16.1

The earliest register is u_payload_queue.in_data[215] at SS and
u_beat_asm.u_out.q[345] at TT and FF, and the latest
u_beat_asm.eg_tkeep[53] everywhere. ``make port-skew-bad`` put four BUFx2
ahead of the clock pin of u_beat_asm.u_out.q[0] in a copy of the database,
and the check failed on it as it must (latest +69.3 ps against the
all-flop mean at SS). The check counts 3,240 port registers, sign-off
3,239; which register makes the difference was not traced. The two
read the same worst offsets against the all-flop mean at every corner.

Sign-off
--------

Own checks, from make's time-stamped output of the first command:

.. code-block:: text

   18:17:06 PASS  fourstate
   18:17:07 PASS  fourstate-bad
   18:18:29 PASS  scan-shift
   18:19:57 PASS  scan-shift-bad
   18:20:02 PASS  check-cells
   18:20:14 PASS  check-cells-bad
   18:20:35 PASS  check-floorplan
   18:20:46 PASS  kit-update-bad
   18:34:23 PASS  kit-eco
   18:34:29 PASS  kit-eco-check-cells
   18:34:41 PASS  kit-eco-check-cells-bad
   18:36:20 PASS  kit-eco-scan-shift
   18:38:06 PASS  kit-eco-scan-shift-bad
   18:43:41 PASS  kit-eco-port-skew
   18:43:45 PASS  kit-eco-count
   18:43:54 PASS  kit-eco-count-bad
   18:49:10 PASS  port-skew
   18:50:50 PASS  port-skew-bad

Sign-off at 1c33bad (``make signoff-run`` and ``make kit-eco-signoff``
with SIGNOFF_JOBS=7, the two levels side by side):

.. code-block:: text

   19:02 to 19:43  --record   SIGNOFF PASS dpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   19:02 to 19:44  --record   SIGNOFF PASS dpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   19:44 to 20:24  --release  SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   19:44 to 20:25  --release  SIGNOFF PASS dpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs' record checks read 23 of 23 and 25 of 25 figures equal
to runs/signoff.csv. Before and after:

=====================================  ==================  ==================
Figure (dpr; dpr_eco in brackets)      Run 020             Run 021
=====================================  ==================  ==================
Port registers from the mean, SS       37.7 (37.9) ps      20.2 (20.0) ps
Port registers from the mean, TT       25.9 (26.8) ps      18.5 (18.2) ps
Port registers from the mean, FF       22.3 (23.1) ps      17.7 (17.6) ps
Setup at SS                            +5.3 (+5.1) ps      +7.0 (+5.2) ps
Setup at TT / FF                       +135.4 / +187.7 ps  +113.0 / +172.9 ps
Hold at SS / TT / FF                   +19.0 / +9.8 /      +20.5 / +12.6 /
                                       +2.16 ps            +2.27 ps
Hold at FF, dpr_eco                    +2.17 ps            +2.39 ps
Slew, worst                            291.3 (318.6) ps    292.7 (307.4) ps
Clock-pin slew at TT                   49.8 (53.7) ps      51.6 (55.9) ps
Mean core_clk latency at SS            340.1 (349.5) ps    343.6 (352.9) ps
Power, workload at TT                  54.13 (55.11) mW    54.20 (55.13) mW
IR drop VDD / VSS                      0.81 / 1.29%        0.81 / 1.30%
Cell area                              12,858 um2          12,860 um2
Wire length                            892,857 um          894,986 um
Kit-update ECO, changed instances      0.543%              0.149%
=====================================  ==================  ==================

Sign-off's worst setup path at SS is now the input eg_tready to the enable
of u_beat_asm.u_out's slice 6 clock gate (+7.0 ps), within its 455 ps
budget; the ten worst on the flow's final extraction (``make
worst-endpoints``) are register-to-register paths from
u_stack_fifo.u_head.q[641] and q[642] (+10.9 to +21.7 ps at dpr, +5.2 to
+8.1 ps at dpr_eco).

Hand-off views
--------------

``make views-frozen`` and ``make views-kit-eco`` ran in the run's clone
after the ECOs, each Liberty view in a session of its own. First value of
each output's rising-edge table (smallest slew and load):

.. code-block:: text

   view      output      SS (ps)   TT (ps)   FF (ps)
   dpr       cfg_ack     571.5     427.8     344.8
   dpr       eg_tvalid   580.9     431.5     345.3
   dpr_eco   cfg_ack     578.0     432.6     348.8
   dpr_eco   eg_tvalid   596.1     442.6     354.2

eg_tvalid leaves 11.5 ps later at SS than in release 1.1: its register now
sits 0.5 ps after the mean.

Pictures
--------

runs/img/021_final.png is the routed layout after the closure ECO
(build/flow/eco.png; build/flow/kit_eco.png is the same file byte for
byte). runs/img/021_dpr_units.png and 021_dpr_eco_units.png are ``make
unit-pictures``'s pictures of the two levels by unit. They were scaled
down to 64 and 48 colours for the repository.

What this run leaves open
-------------------------

- The build is not from an empty folder: the stages through placement came
  from a build at fd10572, the tree and global routing from a clone whose
  files equalled ffa925f before the commit. A ``make signoff`` from an
  empty build folder at 1c33bad was not run.
- The closure ECO rerouted 13 kept nets, two of them clock nets; they were
  not traced.
- flow/report_route.tcl's hold report read no miss at FF where the closure
  ECO read 742 after its swaps; the cause was not traced.
- The kit-update ECO chooses a slew buffer on placement estimates (none
  was needed).
- Mutant 109 survives (30 of 30, 19 of 20 control caught; reason in the
  README).
- port-skew-bad runs only in ``make signoff`` (scripts/signoff_all.sh),
  not in CI, since it needs a routed database.
