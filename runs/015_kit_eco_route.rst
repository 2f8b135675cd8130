Run 015: kit-update ECO on run 014's database, routed from the guides
=====================================================================

Run 014 signed off level dpr on a database built from an empty build folder,
but its kit-update ECO needed five placed slew buffers, whose routing had
never ended on this block. This run routes that ECO, in run 014's clone and
build folder, with
the clone brought forward to each commit named below. Every stage up to the
closure ECO (variant eco, the frozen database of level dpr) was kept by its
content stamp, so the frozen database is run 014's, which
``signoff run signoff/dpr.toml --release`` passed at c7eba99.

ECO edits
---------

``make kit-eco`` at 778b6b9 (14 threads) gave the same edits as run 014's
trial of d7df659 on the same database:

.. code-block:: text

   Frozen database, update's extraction
   slow  setup wns_ps    -22.0  tns_ps     -499.3  failing_endpoints 59
   slow  hold  wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   dpr: round 1, 92 endpoints under 5.0 ps, 284 cells swapped to SLVT
   dpr: round 2, 4 endpoints under 5.0 ps, 15 cells swapped to SLVT
   dpr: 0 drivers swapped to SLVT for slew, 10 slew misses left
   kit_eco: after the swaps, setup 0 hold 0 slew 10 capacitance 0 banned 0
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   kit_eco: no hold miss on the update's extraction, no hold repair
   dpr: 81138 cells locked and 5 padded during legalization
   dpr: 5 changed cells and 0 neighbours, 4 nets unrouted

The extracted capacitance of four nets of each layer group, with the kit's
rules and the update's (eco/kit_extract.tcl):

.. code-block:: text

   group  net          length_um   share     kit_ff  update_ff   ratio
   lower  _000000_          34.5    0.98      7.418      8.305  1.1195
   lower  _000009_          22.6    0.97      3.822      4.277  1.1192
   lower  _000015_          38.5    0.99      7.637      8.552  1.1198
   lower  _000016_          35.4    1.00      7.692      8.615  1.1200
   upper  _000122_          66.6    0.80      5.872      6.413  1.0922
   upper  _000964_          43.3    0.96      6.564      7.105  1.0824
   upper  _001474_          58.2    0.84      6.750      7.347  1.0885
   upper  _003228_          26.5    0.97      7.224      7.823  1.0828

Routing with the wires kept
---------------------------

flow/eco_route.sh then routed the edited database with every untouched
net's wires and guides kept (14 threads, from 19:36):

=====================================  ===================  ===================
Figure                                 Try 1                Try 2
=====================================  ===================  ===================
Wires removed before routing           4 nets (the edits)   and 54 nets within
                                                            0.5 um of the pin
                                                            of try 1
Iteration 0                            stopped at 70%       1,449 violations,
                                                            16 min
Iteration 1                            --                   825, 15 min
Iteration 2                            --                   stopped at 90%
Peak memory                            33.8 GB              37.4 GB
Stop                                   DRT-1231             DRT-1231
=====================================  ===================  ===================

.. code-block:: text

   try 1  [ERROR DRT-1231] Pin u_stack_fifo.u_head.q\[263\]$_DFF_P_/SE does not have access point
   try 2  [ERROR DRT-1231] Pin u_counters.g_counter\[1\].held\[9\]$_SDFFE_PN0P_/SE does not have access point
   try 2  [ERROR DRT-1231] Pin u_payload_queue.u_third.q\[439\]$_DFF_P_/SI does not have access point

Try 1 stopped on the pin on which run 014's closure ECO had stopped, on
another edit. After iteration 1 of try 2 the markers were:

.. code-block:: text

   Viol/Layer          M1     M2     M3     M5     V5     V6
   CutSpcTbl            0      0      0      0      1      1
   Metal Spacing      263    531      6      0      0      0
   Recheck              0      6      3      0      0      0
   Short                0      6      2      2      0      0
   eolKeepOut           0      3      1      0      0      0

These 263 M1 and 531 M2 spacing markers stood after iteration 0 as well,
and run 014's trial on run 013's database had shown 258 and 549 that no
iteration removed; the router's pin access found an access point for every
pin (``#stdCellPinNoAp = 0``), and the stopping pins are scan inputs of flops
that no edit touched. The cause inside the router has not been traced. The
make was stopped in try 3 (20:46).

Commit 584b154 gives the kit-update ECO its own routing script,
eco/kit_eco_route.tcl: it removes the wires of every signal net, clock nets
included, and routes the block again from the stored guides, as the flow's
detailed routing does after global routing; the placement stays as the ECO
left it. flow/eco_swap.tcl, the closure ECO's threshold swaps on the routed
extraction, then runs with the update's banned list added to the don't-use
cells. The closure ECO's own scripts (flow/eco_route.sh, flow/eco_route.tcl)
are inputs of level dpr's database and were left as they are.

Routing from the guides
-----------------------

``make kit-eco`` at 584b154 (14 threads) ran the edits again, with the same
figures as above, removed the wires of 82,499 nets and routed from 20:53.
The route followed the flow's own detailed routing of this database closely:

=====================================  ===================  ===================
Figure                                 Run 014, flow route  This run, ECO route
=====================================  ===================  ===================
Violations, iteration 0                35,768               35,950
Iteration 1, 2, 3                      5,609, 4,295, 80     5,875, 4,301, 109
Last iteration                         0 (iteration 6)      0 (iteration 5)
Elapsed time, peak memory              1 h 29 min, 36.5 GB  54 min, 35.3 GB
Wire length, vias                      891,611 um, --       891,648 um,
                                                            1,002,130
Antenna violations (router's check)    0                    0
=====================================  ===================  ===================

The routed database's extraction with the update's rules (flow/eco_swap.tcl,
log 8_1_swap) then read setup -9.1 ps at SS and hold +1.3 ps at FF. The
swaps of that script, with the update's banned list among the don't-use
cells, took 74 more logic cells to SLVT (70 and 4 in two rounds) and left
setup +5.0 ps and hold +1.3 ps; no cell went to RVT. The final report of the
variant kit_eco (8_2_report, update's extraction):

.. code-block:: text

   cells                    81143
   cell_area_um2            12853.8
   slvt_pct                 6.3
   banned_on_update         0
   slow  wns_ps 5.0  failing_endpoints 0
   fast  failing_endpoints 0
   slow  worst_hold_ps 0.0  failing_endpoints 0
   fast  worst_hold_ps 0.0  failing_endpoints 0
   core_clk  mean_ps 375.7 / 195.1  port_registers 3252  worst_offset_ps -39.7  u_recirc.east_data\[164\]$_DFF_P_

The worst offset of a port register from the clock's mean rose from 34.9 ps
(run 014, sign-off at SS) to 39.7 ps, since the clock nets were routed
again; the limit is 45.45 ps.

The ECO's edits against the frozen database, by kind (``make
kit-eco-checks``): 373 threshold swaps to SLVT (299 before routing, 74
after) and 5 added buffers, 378 changed instances (0.466% of 81,148, limit
5%) and none moved (limit 2%); no cell removed or resized to another
footprint. The cell check with the update's banned list found no banned
instance (6.34% SLVT), scan shift passed on the ECO's netlist (24 chains,
17,770 flops) and the four-state run passed.

Sign-off of the first routed result
-----------------------------------

``make kit-eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` (22:17) gave
every check a pass up to rtl but one:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 180 s
         fail slew/func/SS: 9 pins over; worst _094021_/B1 0.3453 ns (at most 0.32), _094018_/B1 0.3451 ns (at most 0.32)
         fail slew/func/TT: 7 pins over; worst _094021_/B1 0.3347 ns (at most 0.32), _094018_/B1 0.3346 ns (at most 0.32)
         fail slew/func/FF: 7 pins over; worst _094021_/B1 0.3363 ns (at most 0.32), _094018_/B1 0.3361 ns (at most 0.32)
   PASS  slack 39 of 39, frozen 6 of 6, lvs 7 of 7, drc 3 of 3, routing 6 of 6, ir, power, gatesim, equiv, and 12 more

The run was stopped after rtl, before its verdict and record, since the
ECO had to run again. Every pin over is a load of net13352, whose driver is
SLVT already. The five buffers of the ECO had gone to four other nets: its
repair_design works on placement estimates, on which net13352 read 139 ps
(run 014), and so it saw no miss there. The routed net has 161 um of wire
(22.8 on M2, 76.6 on M3, 51.9 on M4, 9.4 on M5) and 170 vias for 29 pins
within a box of 39 by 41 um (frozen database, read with OpenDB); which part
of its extracted resistance the estimate leaves out has not been measured.

Commit acc2b72 takes each net with a pin over the slew limit on the
update's extraction, after the driver swaps, and puts a BUFx4f (LVT) at the
centre of its far loads (the pins over the limit and every load at least as
far from the driver as the nearest of them) before repair_design:

.. code-block:: text

   kit_eco: slew on net13352, 9 pins over, 19 of 28 loads to split off
   kit_eco: slew on _003719_, 1 pins over, 1 of 2 loads to split off
   kit_eco: kit_eco_slew_split0 (BUFx4f_ASAP7_75t_L) at 76.015 119.852 drives 19 loads of net13352
   kit_eco: kit_eco_slew_split1 (BUFx4f_ASAP7_75t_L) at 144.126 32.13 drives 1 loads of _003719_
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   dpr: 81138 cells locked and 7 padded during legalization

Routing of the second result
----------------------------

``make kit-eco`` at acc2b72 (14 threads, from 22:36) made the edits above
and routed from 22:40:

=====================================  ===================  ===================
Figure                                 First result         Second result
                                       (584b154)            (acc2b72)
=====================================  ===================  ===================
Cells placed by the ECO                5                    7
Violations, iteration 0 to 3           35,950, 5,875,       36,034, 5,866,
                                       4,301, 109           4,172, 117
Last iteration                         0 (iteration 5)      0 (iteration 5)
Elapsed time, peak memory              54 min, 35.3 GB      54 min, 35.5 GB
Wire length, vias                      891,648 um,          891,480 um,
                                       1,002,130            1,001,898
Routed setup at SS, hold at FF         -9.1, +1.3 ps        -11.2, +1.0 ps
SLVT swaps after the route             74                   78
Setup, hold after them                 +5.0, +1.3 ps        +5.6, +1.0 ps
Worst port-register offset, SS         39.7 ps              39.6 ps
Cells, cell area (final report)        81,143, 12,853.8     81,145, 12,854.0
=====================================  ===================  ===================

The routed figures are the update's extraction as flow/eco_swap.tcl and the
final report (8_2_report) read it.

.. figure:: img/015_kit_eco.png

   Routed layout of the second result of the kit-update ECO after the slew
   swap below (variant kit_eco, written by flow/image.tcl)

Sign-off of the second result
-----------------------------

``make kit-eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` (23:51)
passed slack (39 of 39), corners, crossings and the checks before them, and
net13352's split cleared its pins, but the new wires had put another net
over the slew limit:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 177 s
         fail slew/func/SS: 11 pins over; worst _077132_/A1 0.3277 ns (at most 0.32), _083686_/A1 0.3276 ns (at most 0.32)
         fail slew/func/FF: 4 pins over; worst _077132_/A1 0.321 ns (at most 0.32), _083686_/A1 0.3208 ns (at most 0.32)

All 11 pins are loads of net14465 (61 pins, driven by place14466, a BUFx6f
in LVT), which had met the limit on the frozen routing. The ECO checked slew
on the extraction before its route and not after it. The run was stopped.

Commit 36f7915 gives the ECO's post-route swaps a script of its own,
eco/kit_eco_swap.tcl: it takes each net over the slew limit on the routed
extraction to its driver's SLVT twin (``dpr::swap_slew_drivers``, footprint
and wires kept) before the setup and hold swaps of flow/eco_swap.tcl. The
route is not run again by it. Since a new ``make kit-eco`` (about 75
minutes) and its sign-off could not end inside the session, the new script
and the recipe's steps after it were run by hand on the routed database (a
makefile outside the project that calls the recipe's last commands, log
stem 8_1_swap_trial, from 23:56), rather than by make:

.. code-block:: text

   kit_eco: 11 slew misses after the route
   dpr: slew on net14465, place14466 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   dpr: 1 drivers swapped to SLVT for slew, 0 slew misses left
   dpr: 0 threshold swaps to SLVT
   dpr: 0 threshold swaps to RVT
   worst slack max 5.59
   worst slack min 0.95
   kit_eco: 0 slew misses left after the swaps

So the database that was signed off below is that of ``make kit-eco`` at
acc2b72 with the post-route script of 36f7915 run once more on it; a
``make kit-eco`` at 36f7915 would route again and run that script in its
place.

Sign-off of dpr_eco
-------------------

``make kit-eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14`` at 36f7915
(00:05 to 00:40), with ``make kit-eco-checks`` beside it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack 39 of 39, corners 14 of 14, frozen 6 of 6, equiv 6 of 6, lvs 7 of 7, drc 3 of 3, routing 6 of 6, ir, power, gatesim, rtl, and 10 more
   SIGNOFF PASS dpr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   check_cells: PASS (slvt_share 6.35%, banned 0 of 90, lvt_clocked 0 of 17,878)
   scan-shift: PASS, 24 chains, 17770 flops, 740 to 741 per chain, 3044 cycles
   FOURSTATE PASS 1888 core and 429 cfg cycles checked, 70 packets, no unknown control output
   changed 385 (7 added, 378 resized)  0.474 % of 81148 frozen instances, limit 5.0 %
   moved     0                          0.000 % of 80770 unchanged instances, limit 2.0 %

Figures of the sign-off (report.json), against run 012's on run 010's
database:

===============================  ====================  ====================
Figure                           Run 012               Run 015
===============================  ====================  ====================
Setup at SS, TT, FF (ps)         +5.5, +121.0, +177.3  +5.6, +120.0, +175.3
Hold at SS, TT, FF (ps)          +15.1, +7.8, +2.1     +18.5, +9.6, +0.95
Worst slew, SS (ps)              313.8                 317.0 (_077132_/A1)
Clock-pin slew, TT (ps)          51.3                  58.5
Port registers, SS, TT, FF (ps)  31.8, 22.8, 20.0      36.3, 25.8, 20.5
Static IR drop, VDD and VSS      0.98%, 1.31%          0.90%, 1.41%
Power, workload at TT            54.98 mW              55.08 mW
Changed, moved                   0.170%, 0%            0.474%, 0%
===============================  ====================  ====================

The record run wrote the level's figures into runs/signoff.csv. The clock
nets were routed again with the rest, and the clock-pin slew at TT, 58.5 ps,
is 1.5 ps under its limit, where the frozen database had 52.8 ps; the worst
hold at FF, +0.95 ps, is the thinnest margin of the level.

Hand-off views of the frozen database
-------------------------------------

``make views-frozen`` ran on run 014's database beside the sign-off (00:12
to 00:21): GDS, netlist, LEF abstract, Liberty and SPEF for SS, TT and FF,
each Liberty view in a session of its own, and the SDC of each mode, under
build/handoff/eco (not committed). The clock-to-output of the first
rising-edge arc reads 571.1 ps in the SS view, 428.0 in TT and 344.9 in FF,
so the fast view does not carry the slow corner's delays.

What is open
------------

- The database signed off here was not built by make alone: ``make
  kit-eco`` at 36f7915 routes the block again (about 75 minutes at 14
  threads), and the route is not deterministic, so its result needs its own
  sign-off.
- Release 1.0: one ``make signoff`` at one commit that builds the
  kit-update ECO and gives SIGNOFF PASS at both levels, then ``signoff run
  --release`` on each. Level dpr_eco has not been run with the release bars
  on this database.
- Rerouting every wire moved figures of the frozen database: the worst
  port-register offset from 34.9 to 39.6 ps, net14465 over the slew limit
  and back by a driver swap, hold at FF to +0.95 ps.
- Why the router, with the untouched wires kept, keeps 263 M1 and 531 M2
  spacing markers and stops with DRT-1231 on untouched scan pins has not
  been traced. The closure ECO's routing (flow/eco_route.sh) still keeps
  the wires; it was not changed, since it is an input of level dpr's
  database.
- The hand-off views of this database (``make views-kit-eco``) were not
  built: at 36f7915 that target would first run ``make kit-eco`` again.
- The clock-pin slew at TT (58.5 ps of 60) and hold at FF (+0.95 ps) have
  little margin after the reroute.
