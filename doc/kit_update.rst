==============================================
Nitratine-DPR Kit Update and Its ECO (dpr_eco)
==============================================

1 Design
========

Nitratine-DPR is signed off first as the level dpr, whose routed database
(flow variant ``eco``) is then frozen. Its RTL and build scripts stay as they
are, so make rebuilds that database at any time. A late update of the kit
bans some cells and raises wire capacitance. The update is applied at build
time to run-time files under ``build/``, and the block is closed again by an
ECO script on a copy of the frozen database. The result is the flow variant
``kit_eco``, signed off as the level dpr_eco with the same limits as dpr. Both
databases are handed over with their views.

2 Kit update
============

2.1 Banned cells
----------------

The update bans every SLVT flop, latch and clock gate, and every four-input
AOI and OAI cell at any threshold. The list is derived from the kit's Liberty
files at SS, not typed in. A cell is sequential when its Liberty group holds
``ff``, ``ff_bank``, ``latch``, ``latch_bank``, ``statetable`` or
``clock_gating_integrated_cell``, and SLVT when its name ends in ``_SL`` in an
SLVT file. A combinational cell is a four-input AOI or OAI when it has exactly
four inputs and one output whose function is negative unate in every input,
depends on all four and is neither a NAND4 nor a NOR4. Its name must show the
same (AOI22, AOI211, AOI31, OAI22, OAI211, OAI31, A2O1A1I, O2A1O1I), or the
script stops. The thresholds read are LVT, RVT and SLVT, the ones that the
flow loads. The kit's SRAM flavour is left out, because no flow step can
place it and the cell check reads no other suffix. The list holds the cells
below, with the kit of this writing.

==================  =====  ==========================================
Kind                Cells  Thresholds
==================  =====  ==========================================
SLVT flop           26     SLVT (9 of them from the kit's DFFHQN*
                           libraries, which the flow does not load)
SLVT latch          6      SLVT
SLVT clock gate     10     SLVT
Four-input AOI      24     LVT, RVT and SLVT, 8 cells each
Four-input OAI      24     LVT, RVT and SLVT, 8 cells each
Total               90
==================  =====  ==========================================

For each banned four-input cell the script also lists every pair of allowed
cells of the same threshold that gives its function: a gate on its inputs and
a finishing inverter, NAND2 or NOR2. Each pair is proved equal by truth table
over the four inputs (AOI22 as AO22 and an inverter, A2O1A1I as AO21 and a
NAND2 on C, OAI31 as OR3 and a NAND2 on B).

2.2 Wire capacitance
--------------------

Capacitance rises by the factors below. Resistance is unchanged.

=========  ======
Layers     Factor
=========  ======
M2 to M4   1.12
M5 to M7   1.08
=========  ======

In the extraction rules, the coupling and fringe columns of every OVER,
UNDER, DIAGUNDER and OVER-UNDER table of Metal 2 to Metal 7 are multiplied.
The RESOVER tables and the resistance column are copied as they are. In the
estimates of placement, repair and global routing, the ``set_layer_rc``
capacitance of M2 to M7 is multiplied, and the signal and clock wire averages
rise by 1.1006, the capacitance-weighted factor over M2 to M7. Clock wires
then take the values of M5, as in the flow.

2.3 Files
---------

``eco/kit_update.py`` writes the files below into ``build/flow/kit_update``
(``make kit-update``). It stops with ``FAIL`` and writes nothing on a missing
file, a line of Liberty, rules or ``setRC.tcl`` that it cannot parse, an
unknown layer, a kind of banned cell that it finds none of, or a banned
compound cell without a proved replacement.

===========================  ====================================================
File                         Contents
===========================  ====================================================
dont_use.txt                 banned cell names, one a line
banned_cells.tsv             name, kind and threshold of each banned cell
replacements.tsv             proved gate and finishing-cell pairs, smallest first
rcx_patterns_update.rules    the kit's extraction rules with raised capacitance
layer_rc.tcl                 the platform's ``setRC.tcl`` with raised capacitance
kit_update.txt               inputs with their checksums, and the counts above
===========================  ====================================================

3 ECO
=====

``eco/kit_eco.tcl`` runs as an ORFS step of the variant ``kit_eco`` on a copy
of the frozen ``6_final.odb``, with the update's ``layer_rc.tcl`` as the
flow's parasitics file and its rules as the flow's extraction rules. Its
cells and nets are named ``kit_eco_*`` and its reports ``8_*``, apart from the
closure stage of dpr. It takes these steps:

1. It loads the frozen database and its SDC, and applies the banned list
   with ``set_dont_use`` on top of the flow's list.
2. It extracts the database with the kit's rules and then with the update's,
   and records the wire capacitance of four nets on M2 to M4 and four on M5 to
   M7 (``8_kit_update_capacitance.txt``).
3. It reports WNS, TNS and failing endpoints for setup and hold at SS and FF
   on the update's extraction, before any edit (``8_kit_eco_before.txt``).
4. It replaces every banned instance. A sequential cell takes its LVT twin
   (RVT if that is barred) by ``swapMaster``, since the footprints match. A
   four-input AOI or OAI becomes the first allowed pair of
   ``replacements.tsv``, placed where it stood.
5. It swaps the logic cells on paths under 5 ps of setup slack at SS to
   their SLVT twins, in rounds, unless a cell's output is within 5 ps of a
   hold miss at FF. A twin has the same footprint and pins, so the swaps are
   made before the incremental global route opens and keep every wire.
   Then each net with a pin over the slew limit on the update's extraction
   has its driver swapped to SLVT, unless the driver is a clocked cell, a
   clock net's driver, or SLVT already (``dpr::swap_slew_drivers``, since
   commit d7df659).
6. It times the swapped database on the update's extraction, which the swaps
   leave valid (``8_kit_eco_swapped.txt``). With no setup or hold endpoint
   failing at SS or FF, no slew or capacitance miss and no banned instance,
   the ECO ends here: the frozen routing is kept, and it writes
   ``6_1_fill.odb``, from which ORFS writes ``6_final.odb``, the SPEF (with
   the update's rules), the netlist and the GDS. This is the path that
   run 012 took.
7. Otherwise it splits the banned compound gates, sizes for setup, and
   repairs slew and capacitance on placement estimates with the update's
   capacitance, and hold at FF (5 ps of margin) only where the update's
   extraction showed a hold miss after the swaps (since commit d7df659; run
   014's rebuild had taken 8 hold buffers on estimates with no extracted
   miss). With the extraction loaded, the
   repair builds its trees from the stored guides, and these no longer match
   every net that the frozen database's own ECO rerouted. The banned list is
   in force in every step.
8. It legalizes the changed cells with every unchanged cell locked, stops if
   any banned instance is left, removes the wires of the changed cells' nets
   and routes them globally, and writes ``8_1_edit.odb``. Before the sizing
   of step 7, each net with a pin over the slew limit on the update's
   extraction that no driver swap mended gets a BUFx4f at the centre of its
   far loads (since commit acc2b72), since the estimates may not see it.
9. ``flow/eco_route.sh`` with ``flow/eco_route.tcl`` (since commit
   c45d4d5, as the closure ECO) routes the edited nets in detail with every
   other net's wires and guides kept; the non-default rule of the tree's
   nets is lifted for the route and put back after. A try that stops with
   DRT-1231 is followed by one with the wires around the named pin removed;
   the fourth try reroutes every signal net from its guides, clock nets
   keeping their wires (commit af0b0c1). ``scripts/route_diff.py`` counts
   the nets kept and rerouted into ``8_1_route_diff.txt``;
   then it places fill and writes ``6_1_fill.odb``. ORFS extracts it with
   the update's rules, and ``eco/kit_eco_swap.tcl`` (since commit 36f7915)
   takes each net over the slew limit on that extraction to its driver's
   SLVT twin, then swaps the logic cells on paths under 5 ps of setup slack
   at SS to SLVT (and those under 2 ps of hold at FF to RVT), with the
   update's banned list among the don't-use cells, before ORFS writes the
   final database, SPEF and GDS.

Steps 8 and 9 run only with ``DPR_KIT_ECO_ROUTE=1``, which ``make kit-eco``
sets. ``make kit-eco-trial`` stops before them and writes
``8_kit_eco_placed.odb``. Until run 018 a detailed route that kept the
untouched nets' wires had not ended on this block (runs 011 and 015: M1 and
M2 spacing markers on untouched wires, DRT-1231 on scan pins of untouched
flops), and from 584b154 the ECO rerouted every net from the guides, which
moved the clock's figures (clock-pin slew at TT 52.8 to 58.5 ps in release
1.0). With the rule lifted, run 018's route read no marker on kept wires;
DRT-1231 stopped two tries, and the third kept all 2,190 clock nets and all
but 93 of 82,453 nets (runs/018_release_1_1.rst). Since commit 1a8ede6 the
ECO's hold cells go one ahead of each endpoint under 1 ps of hold at FF on
the update's extraction, in place of repair_timing on placement estimates.

4 Changed and moved instances
=============================

An instance is a cell of the netlist: fill, tap and decap cells are not
counted, macros are. The ECO may change at most 5% of the frozen database's
instances and move at most 2% of the rest. The figures are counted as below.

=========  =========================================================  =====
Figure     Counted                                                    Limit
=========  =========================================================  =====
Added      instances in the ECO's database that the frozen one lacks
Removed    instances of the frozen database that the ECO's lacks
Resized    instances in both whose master differs (threshold swaps
           count)
Changed    added, removed and resized, against the frozen instances   5%
Moved      instances in both, with the same master, whose location
           or orientation differs, against all such instances         2%
=========  =========================================================  =====

``eco/count_changes.tcl`` compares the two databases and fails above either
limit (``make kit-eco-count``). The sign-off of dpr_eco computes the same two
figures from its frozen check (``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved``) and its placement check
(``placed_cells``). Its ``cells_moved`` also counts a resized cell that
moved, so its moved figure can only be higher than the script's.

5 Sign-off of dpr_eco
=====================

``signoff/dpr_eco.toml`` includes the locked ``signoff/dpr_eco.limits.toml``,
which holds the same limits as dpr, outline included. Its modes, ports,
crossings, macros and scan entries are those of dpr. Each of the corners SS,
TT and FF extracts with ``build/flow/kit_update/rcx_patterns_update.rules``.
Its ``[frozen]`` table compares the ECO's database with the frozen one and
keeps the ports, the logic, the clock tree, the pin shapes, the pin order and
the outline. Placement and wires are left out, since the ECO may move and
reroute within its budget. Two goals bound the changed and moved figures of
section 4.

No figure of the sign-off command counts banned instances. The cell check
(``scripts/check_cells.sh``) with the update's list does, and
``make kit-eco-checks`` runs it on the ECO's database together with the scan
shift on the ECO's netlist, the four-state run and the change count. The
four-state run takes the RTL, which the ECO leaves unchanged.

6 Hand-off views
================

``make views-frozen`` and ``make views-kit-eco`` write the views of each
delivery under ``build/handoff/eco`` and ``build/handoff/kit_eco``. None of
them is committed. Each Liberty view is written in an OpenROAD session of its
own with one corner loaded, from the functional SDC with no driving cell on
the clock ports, because ``write_timing_model`` would count that cell into
every arc.

================  ============================================================
File              Contents
================  ============================================================
dpr.gds           the variant's ``6_final.gds``
dpr.lef           abstract (``write_abstract_lef``)
dpr.v             the variant's netlist
dpr_SS.lib,       timing model at each corner
dpr_TT.lib,
dpr_FF.lib
dpr_SS.spef,      extraction at each corner, with the kit's rules for the first
dpr_TT.spef,      delivery and the update's for the ECO
dpr_FF.spef
dpr_func.sdc,     each mode's constraints as read on the layout
dpr_shift.sdc
================  ============================================================

7 Commands
==========

The commands below run from the project's root.

==========================  ===================================================
Command                     Result
==========================  ===================================================
``make kit-update``         the files of section 2.3
``make kit-update-bad``     passes only when the script fails on a Liberty file
                            with no SLVT flop and on rules with an unknown layer
``make kit-eco``            the ECO on the database of ``make eco``; where it
                            places cells, every signal net is routed again
                            from its guides (section 3)
``make kit-eco-trial``      the ECO up to legalization, no routing
``make kit-eco-count``      changed and moved figures against the limits
``make kit-eco-count-bad``  passes only when the count fails on a copy with 3%
                            of its cells moved
``make kit-eco-checks``     cell check, scan shift, four-state run and count
``make kit-eco-signoff``    ``signoff run signoff/dpr_eco.toml``
``make views-frozen``,      hand-off views of section 6
``make views-kit-eco``
==========================  ===================================================

8 Status
========

Run 021 (runs/021_port_skew.rst, commit 1c33bad) applies the update to the
database of level dpr laid out again for the port-register target. The
update costs -19.6 ps of setup at SS on 21 endpoints and no hold; 121 SLVT
swaps (rounds of 119 and 2) close it, so the ECO makes no placement edit and
routes nothing, and sign-off's frozen check counts 0 nets rerouted. ``signoff
run signoff/dpr_eco.toml --release`` gave "SIGNOFF PASS dpr_eco: 30 passed"
(record check 25 of 25): setup +5.2 ps at SS, hold +2.39 ps at FF, slew
307.4 ps, clock-pin slew 55.9 ps at TT, 0.149% of the instances changed and
none moved. Release 1.1 and the release 1.0 runs follow.

Release 1.1 (runs/020_release_1_1.rst, commit 356a55e) applies the update to
the database that run 020 built from an empty build folder. The update costs
-22.0 ps of setup at SS on 83 endpoints and no hold; 440 SLVT swaps (rounds
of 371, 64 and 5) close it with no endpoint under 1 ps of hold at FF, so the
ECO makes no placement edit and routes nothing: every wire is kept, and
sign-off's frozen check counts 0 nets rerouted. ``make signoff
SIGNOFF_ARGS=--release`` gave "SIGNOFF PASS dpr_eco: 30 passed" (record
check 25 of 25): setup +5.1 ps at SS, hold +2.17 ps at FF, slew 318.6 ps,
clock-pin slew 53.7 ps at TT, 0.543% of the instances changed and none
moved. Run 019 (runs/019_release_1_1_record.rst) gave the same figures.

Run 015 (runs/015_kit_eco_route.rst) applied the update to run 014's
database, which level dpr signed off with the release bars. There the
update costs -22.0 ps of setup at SS on 59 endpoints; 299 SLVT swaps close
setup, but net13352 stays over the slew limit with its driver in SLVT
already. The ECO took the placed-edit path (2 net splits and 5 buffers of
repair_design), routed the block again from its guides (54 minutes, 0
violations) and swapped one slew driver and 78 cells to SLVT on the routed
extraction. ``make kit-eco-signoff SIGNOFF_ARGS=--record`` at 36f7915 gave
"SIGNOFF PASS dpr_eco: 29 passed": setup +5.6 ps at SS, hold +0.95 ps at FF, slew 317.0 ps,
0.474% of the instances changed and none moved. The post-route script of
36f7915 was run by hand on the result of ``make kit-eco`` at acc2b72.

Run 016 (runs/016_release.rst) built the ECO by make alone at a6a42ea, on
the same frozen database: the edits, the route (57 minutes at 14 threads, 0
violations, 891,480 um of wire, 1,001,898 vias) and the post-route swaps
came out as in run 015, and ``make signoff SIGNOFF_ARGS=--release`` at
a6a42ea gave "SIGNOFF PASS dpr_eco: 30 passed" (record check 25 of 25) and
"SIGNOFF PASS dpr: 29 passed", with every own check of both levels passing.

Run 012 below is the earlier sign-off of level dpr_eco, on run 010's
database.

Run 012 (runs/012_kit_eco_signoff.rst, commit 7487e0b) applied the update to
the signed-off database of run 010 and signed off level dpr_eco: SIGNOFF PASS,
29 passed. Before any edit the update's extraction gave:

=====================  ========  ========  =================
Check                  WNS (ps)  TNS (ps)  Failing endpoints
=====================  ========  ========  =================
Setup at SS            -21.2     -207.9    30
Hold at SS             0.0       0.0       0
Setup at FF            0.0       0.0       0
Hold at FF             0.0       0.0       0
=====================  ========  ========  =================

The ECO swapped 137 logic cells to SLVT (two rounds), found no miss left on
the extraction and kept the routing; it changed 0.170% of the instances and
moved none. Sign-off read setup +5.5 ps at SS and hold +2.1 ps at FF.

Run 011 (runs/011_kit_eco.rst) had taken the placed-edit path on the same
database (4 slew and 5 hold buffers on placement estimates, 9 cells placed)
and its detailed routing counted 1.5 million violations 30% into the first
iteration, twice; that path has no routed result on this block.

The scripts were first tried on a copy of run 007's routed database, up to
legalization, and on a copy with 16 banned instances planted (3 SLVT scan
flops, 3 SLVT clock gates, 4 AOI22, 6 OAI211): the ECO swapped the 6
sequential cells to LVT and split the 10 compound gates into pairs, and the
cell check with the banned list found none left.
