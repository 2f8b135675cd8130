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
