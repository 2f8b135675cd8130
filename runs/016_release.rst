Run 016: release 1.0, both levels by one make signoff
=====================================================

Run 015 signed off level dpr_eco on a database that ``make kit-eco`` had
built at acc2b72, with the post-route script of 36f7915
(eco/kit_eco_swap.tcl) run once more by hand on it. This run builds the
kit-update ECO by make alone at commit a6a42ea, records it, and then runs
``make signoff`` with the release bars on both levels. It ran in run 014's
clone and build folder, brought forward
from 36f7915 to a6a42ea; the commits between change documents and
runs/signoff.csv only.

Stages kept
-----------

A copy of the stage recipes that prints each stage's content stamp in place
of running it (a makefile outside the project, redefining ``run_stage``)
read, for ``make kit-eco`` at a6a42ea:

.. code-block:: text

   dont_use: UNCHANGED          place: UNCHANGED       final: UNCHANGED
   macro_views: UNCHANGED       cts: UNCHANGED         kit_update: UNCHANGED
   synth: UNCHANGED             grt: UNCHANGED         eco: UNCHANGED
   floorplan: UNCHANGED         route: UNCHANGED       kit_eco: WOULD RERUN
   global_place: UNCHANGED

So level dpr's database is run 014's (built from an empty build folder at
050b3ff, closure ECO at b7562ba), and only the kit-update ECO (variant
kit_eco) is built again, since eco/kit_eco_swap.tcl is new in its inputs.

The kit-update ECO by make
--------------------------

``make kit-eco`` at a6a42ea (01:14 to 02:34, 14 threads in the route):

.. code-block:: text

   dpr: 299 threshold swaps to SLVT
   kit_eco: kit_eco_slew_split0 (BUFx4f_ASAP7_75t_L) at 76.015 119.852 drives 19 loads of net13352
   kit_eco: kit_eco_slew_split1 (BUFx4f_ASAP7_75t_L) at 144.126 32.13 drives 1 loads of _003719_
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   kit_eco: no hold miss on the update's extraction, no hold repair
   dpr: 81138 cells locked and 7 padded during legalization
   dpr: 82497 nets unrouted, guides kept
   kit_eco: 01:20:21 detailed route
   [INFO DRT-0199]   Number of violations = 36034.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 5)
   [INFO DRT-0267] cpu time = 12:00:38, elapsed time = 00:57:19, peak = 35341.73 (MB)
   Total wire length = 891480 um.  Total number of vias = 1001898.
   kit_eco: 11 slew misses after the route
   dpr: slew on net14465, place14466 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   dpr: 78 threshold swaps to SLVT
   dpr: 0 threshold swaps to RVT
   worst slack max 5.59
   worst slack min 0.95
   kit_eco: 0 slew misses left after the swaps

The edits, the route's violations at each iteration (36,034, 5,866, 4,172,
117, 4, 0), its wire length and via count, and the post-route swaps are
those of run 015's second result (acc2b72 with the script of 36f7915 run by
hand). The detailed route therefore gave the same result twice on the same
input at 14 threads; the placement stages' differences between rebuilds
(run 014) are not touched by this. The layout picture below, from
flow/image.tcl, is pixel-identical to run 015's (``compare -metric AE``
reads 0).

.. figure:: img/016_kit_eco.png

   Routed layout of the kit-update ECO built by make at a6a42ea (variant
   kit_eco)

Record of dpr_eco
-----------------

``make kit-eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=11`` at a6a42ea
(02:35 to 03:22) gave::

   SIGNOFF PASS dpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and left runs/signoff.csv unchanged: every figure of level dpr_eco equals
the one that run 015 recorded. No new commit was therefore needed before
the release run.

Hand-off views of the kit-update ECO
------------------------------------

``make views-kit-eco`` ran beside that record run (02:34 to 02:46): GDS,
netlist, LEF abstract, Liberty and SPEF for SS, TT and FF, each Liberty
view in a session of its own, and the SDC of each mode, under
build/handoff/kit_eco (not committed). The first rising-edge arc (cfg_ack)
reads 577.2 ps in the SS view, 432.2 in TT and 348.2 in FF, so the fast
view does not carry the slow corner's delays.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7`` at a6a42ea (03:24 to
04:10) kept every stage by its stamp, ran the sign-off command at both
levels with the release bars side by side, and the project's own checks on
each level (scripts/signoff_all.sh):

.. code-block:: text

   PASS  fourstate, fourstate-bad, scan-shift, scan-shift-bad, check-cells, check-cells-bad,
         check-floorplan, kit-update-bad, kit-eco (kept by its stamp)
   PASS  kit-eco-check-cells, kit-eco-check-cells-bad, kit-eco-scan-shift,
         kit-eco-scan-shift-bad, kit-eco-count, kit-eco-count-bad
   PASS  signoff-run
   SIGNOFF PASS dpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  kit-eco-signoff
   SIGNOFF PASS dpr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   exit 0

With the release bars the record check passed at both levels (23 of 23 at
dpr, 25 of 25 at dpr_eco, where eco_changed_pct and eco_moved_pct are
recorded too), and report.json of each level reads verdict PASS, release
true and no check left out. The own checks read:

.. code-block:: text

   dpr      check_cells: PASS (slvt_share 5.88%, 4772 of 81138; banned 0 of 81; lvt_clocked 0 of 17878)
   dpr_eco  check_cells: PASS (slvt_share 6.35%, 5150 of 81145; banned 0 of 90; lvt_clocked 0 of 17878)
   both     scan-shift: PASS, 24 chains, 17770 flops, 740 to 741 per chain, 3044 cycles
   RTL      FOURSTATE PASS 1888 core and 429 cfg cycles checked, 70 packets, no unknown control output
   dpr_eco  changed 385 (7 added, 378 resized)  0.474 % of 81148 frozen instances, limit 5.0 %
            moved     0                          0.000 % of 80770 unchanged instances, limit 2.0 %
   dpr      check_floorplan: every item passed

Figures of the release run (build/signoff/NAME/report.json):

=============================  =====================  =====================
Figure                         dpr                    dpr_eco
=============================  =====================  =====================
Setup at SS, TT, FF (ps)       +8.0, +129.3, +183.8   +5.6, +120.0, +175.3
Hold at SS, TT, FF (ps)        +19.9, +10.7, +2.2     +18.5, +9.6, +0.95
Clock-pin slew, TT (ps)        52.8                   58.5
Port registers, SS (ps)        34.9                   36.3
Clock latency, SS (ps)         342.5                  351.0
Static IR drop, worst rail     1.38% (9.65 mV)        1.41% (9.87 mV)
Power, workload at TT          54.11 mW               55.08 mW
Wire capacitance (pF)          162.7                  180.9
Wire length, vias              891,611 um, 1,003,304  891,481 um, 1,001,898
Cells, cell area               81,138, 12,852.6 um2   81,145, 12,854.0 um2
Changed, moved, nets rerouted  --                     385, 0, 42,928
=============================  =====================  =====================

Release 1.0 is commit a6a42ea with this run: one ``make signoff`` with the
release bars, SIGNOFF PASS at dpr and at dpr_eco, every own check passing.
Level dpr's database is run 014's, built by make from an empty build folder
(layout at 050b3ff, closure ECO at b7562ba, both stages' inputs unchanged
at a6a42ea by their stamps); level dpr_eco's was built by make at a6a42ea.

What is open
------------

- The release was made in a clone whose build folder held run 014's stages,
  not from an empty build folder in one go: level dpr's layout and closure
  ECO took make about three hours in run 014 (13:58 to about 17:00),
  and the flow's placement is not the same from one rebuild to the next
  (run 014), so a rebuild from nothing gives
  another database that needs its own sign-off.
- The thinnest margins stand as in run 015: hold +0.95 ps at FF and
  clock-pin slew 58.5 ps of 60 at dpr_eco, after its full reroute.
- The other open items of the README (Status) are unchanged by this run:
  the closure ECO's route path that keeps wires, the untraced
  DRT-1231 and spacing markers, the estimate of net13352, the lockup latch
  at placement, and mutant 109.
