===========================
Nitratine-DPR Design Review
===========================

1 Scope
=======

Before design work started, the architecture of Nitratine-DPR was checked
against its requirements alone. Concrete cases were worked through it step by
step, covering ordinary operation, limits and mode changes, and the budgets
(area and pins against the floorplan, timing across boundaries and corners,
clock and power). Only faults that could be shown with a failing case were
kept. Ten were found, and the architecture was fixed for each of them before
the Specification took its present form.

2 Faults
========

The faults are listed below with the test or run that covers each. Bench runs
are named by their +test= argument. The testbench checks the recirculation
delay and the reset gating of the handshake outputs in every run. Section 3
states which of these checks have been run and with what result.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The egress is held for 50 cycles, so the header path holds vector n,
       whose row exists only on the emit-table macro output. A table write or
       read-back of another template replaces that output, and packet n is
       built from the wrong template. With chip enable low instead, the output
       becomes unknown.
     - The macro output is copied into a hold register in the cycle after
       every read, whatever the stage flow does. A vector is admitted only when
       it can move on at once, so every lookup reads in the cycle after
       capture, and a table access takes the port only in a cycle without a
       lookup read (Specification, sections 3.2 and 3.3).
     - +test=table, table writes and read-backs during long egress holds,
       with every packet checked against the row in force when its vector was
       accepted.
   * - R2
     - medium
     - hv_ready is a register. Dropping it in the cycle of the table access
       still lets the vector captured at that edge address the macro in the
       same cycle as the access.
     - The bubble is made by dropping the hv_ready register in the cycle
       before the access.
     - +test=table, as for R1, and +test=single, which counts the cycles with
       hv_ready low against the table accesses made during traffic.
   * - R3
     - medium
     - A core reset alone in mid-traffic, with both sources running on,
       restarts pairing by pl_tlast count, and every later header lands on the
       wrong payload. Ready flops with a synchronous reset also stay high at
       the first edge after the reset asserts, so a transfer is accepted in
       reset.
     - The port group's reset (both sources, the core and the egress MAC
       together) is an integration rule. hv_ready, pl_tready, eg_tvalid and
       cfg_ack are ANDed with the synchronized reset, which falls with the pin.
     - +test=core_reset, a core reset in mid-traffic with the sources reset
       with it and a transfer offered in the first cycle after the reset, and
       +test=cfg_reset. The check that no handshake completes while
       core_rst_n is low is part of every run.
   * - R4
     - medium
     - The MAC tile sends a 10-beat packet on rc_in and the core reset asserts
       in beat 4. Recirculation valid flops with a reset cut the packet, and
       rc_in has no ready to hold it.
     - The recirculation stages have no reset, valid included.
     - The check of rc_out against rc_in of two cycles before, in every cycle
       of every run, including +test=core_reset and +test=cfg_reset.
   * - R5
     - medium
     - The kit model of fakeram_256x64 ORs each write into the old word and
       drives an unknown output after a cycle without chip enable. A
       four-state run after a table load keeps the count and the fill level
       unknown, and eg_tvalid with them.
     - The project has its own models of both macros with a plain write, named
       as the macros' models in the sign-off configuration.
     - ``make fourstate``, a four-state simulation (Icarus) after reset and a
       table load in which no control output may be unknown, and
       ``make fourstate-bad``, which passes only when the kit's
       fakeram_256x64 model makes that check fail.
   * - R6
     - medium
     - A core reset pulse arrives during a counter read. The core serves the
       pending request twice, and the stale second acknowledge completes the
       next read-back with the counter's data.
     - The core's reset state crosses to cfg_clk. A pending access ends with
       cfg_ack and STATUS ABORTED, the core waits for the request to be low
       after its reset, and the cfg side starts a crossing only after it has
       seen the acknowledge low since the core left reset.
     - +test=abort, core reset pulses during register accesses, followed by
       back-to-back accesses that must each return their own data or the
       error status.
   * - R7
     - medium
     - The outline was sized on the final area including repair buffers, and
       with plain flops at synthesis the start works out near 38%
       utilization.
     - Utilization is counted at placement entry with the scan flops in, at
       46%, which gives about 227 um x 151 um at the counts of run 001 and
       about 51% at the end.
     - ``scripts/check_floorplan.sh`` in CI, which holds utilization at
       placement entry to 46% within one point and the die ratio to 1.5
       within 0.01, and the sign-off goal on the die aspect ratio (1.49 to
       1.51).
   * - R8
     - medium
     - All pins of both macro types lie on one M4 edge, and each macro blocks
       M1 to M4. The payload queue in the east half sat across the
       recirculation band, and the emit-table pair faced a pin edge against a
       blocked side.
     - Macros in mirrored pairs facing a shared channel of about 16 um, at
       least 15 um from the core edge or flush with it, and recirculation pins
       at heights below the macros on M4 and M6.
     - ``scripts/check_floorplan.sh`` in CI (macro quadrants, clearance,
       mirrored pairs and channel width, pin sides and heights, layers), its
       failing case ``make check-floorplan-bad``, and the layout picture of
       the README.
   * - R9
     - medium
     - The kit's macro Liberty carries about 3 mW (emit table) and 6 mW
       (payload queue) of clock power, and the sign-off adds its own macro
       power on top, so the IR check would not use 1.2 mW per SRAM.
     - Run-time copies of the macro Liberty views with their power tables
       removed, still typical only, so that each SRAM counts as 1.2 mW.
     - The power check of the sign-off on the routed database, in which
       macro power is 10 x 1.2 mW = 12 mW.
   * - R10
     - medium
     - Synthesis uses four-input AOI and OAI cells freely, and the kit update
       bans them. Each would cost up to three changes in the ECO, so once they
       make up more than 1.7% of the instances their replacement alone exceeds
       the 5% budget, before any timing repair.
     - The first sign-off uses none of the cells that the kit update bans, in
       synthesis and in every repair step. The cost of the updated capacitance
       is measured at the trial placement and kept as setup margin.
     - ``make check-cells`` (banned-on-update instances and SLVT share of a
       database, zero banned at first sign-off) with its failing case
       ``make check-cells-bad``, the counts of flow/report_synth.tcl, and the
       placement timed with the updated capacitance (flow/report_place.tcl).

3 State of the checks
=====================

The bench check of the sign-off on the RTL of commit 3bef4ce passes all twelve
bench runs of design.json, which covers R1 to R4 and R6. It was run as
``signoff run signoff/dpr.toml --only design,bench``. On the same RTL,
``make fourstate`` passes (1,888 core_clk and 429 cfg_clk cycles checked, 70
packets), and ``make fourstate-bad`` fails the check with 8 unknown control
outputs as it should, which covers R5. Both syntheses of run 001 hold no banned
cell (R10).

Run 002 placed the netlist at 46.11% utilization at placement entry on a die
ratio of 1.500 (R7), and timed the trial placement with the updated
capacitance, with no banned cell (R10). It ran on RTL before commit 3bef4ce.
The checks of R8 and R9 and ``make check-cells`` have no run record yet. The
open items of the sign-off, the floorplan check among them, stand in
signoff/pending.

4 Later changes
===============

The built design differs from the reviewed plan in two points. The header path
advances stage by stage under an admission count instead of on one registered
enable (Specification, section 3.2), and a packet starts only once its first
payload beat has been accepted (Specification, section 3.5). The bench runs
+test=single and +test=extremes cover the first, and every bench run checks the
second. Section 5 records their review.

5 Review of the later changes
=============================

The two changes of section 4 were reviewed in the same way as the plan, against
the requirements, the Interface and the Specification, and worked through the
RTL of commit 3bef4ce. The cases were run as directed Verilator 5.046
simulations of that RTL, which are not kept in the repository. The twelve bench
runs were also rebuilt with assertions enabled (``--assert``), so that the
three assertions of the stack buffer were evaluated, and all of them passed.
``signoff run signoff/dpr.toml --only design,bench`` on the same RTL passed all
twelve runs with 563.3 Gb/s and a latency of 8 cycles.

5.1 Header path
---------------

No fault was found in the stage flow, the admission count or the emit-table
port. The cases below were worked cycle by cycle.

- A table write of a template in use, with back-to-back vectors after a gap of
  three cycles and the egress held. The bubble and the write fell in the same
  cycle, which had no capture, while the lookup stage took the previous row
  from the macro and the hold register copied it at the end of that cycle.
  Every vector accepted before the write used the old row and every vector
  after it the new row. The path then closed up to nine held stacks (five
  stages, the head and three slots).
- A table access while the path held 8 stacks and no vector was offered. It
  took the port in the cycle in which its request arrived.
- The admission count with hv_valid in gaps. An admission that brings no
  vector is still counted for one cycle, and by the count hv_ready then falls
  only with at least 8 vectors waiting, as the Interface (section 3.5) states. With no payload
  the block accepted exactly 9 vectors.
- A core reset with stages 2 and 4 and the head loaded and the egress held,
  then a vector and a payload beat offered in the first cycle after it. Both
  were accepted 4 cycles after core_rst_n rose, and the packet carried the new
  vector's stack and nothing from before the reset.
- Sustained one-beat packets whose payload stream starts 100 cycles after the
  headers, or pauses for 100 cycles at packet 150. The header path filled to 9
  vectors, the output lost the 98 cycles of the gap, and it then ran at one
  beat per cycle with every packet carrying its own stack.

5.2 Packet start and register crossing
--------------------------------------

The 15-cycle wait of the crossing was counted again. With the three cfg_clk
cycles that the Specification (section 6) allows for a late start and two
core_clk cycles for the request synchronizer, the wait holds for core_clk up to
1.33 GHz, so the stated limit of 1.3 GHz holds and the chip's 1.1 GHz and
250 MHz lie inside it. In simulation, a counter read was presented at 160
offsets around a one-cycle core reset, at 16 phases of the two clocks. No read
that the cfg side aborted was served by the core for core_clk periods from
0.909 ns down to 0.5 ns. At 0.45 ns, 110 of the 2,560 trials were, which marks
where the wait runs out. Nothing was found against the clock ratio.

The faults that could be shown are listed below, with the bench steps that
now cover them (commit 04df46e).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R11
     - medium
     - A packet with H = 8 and three payload beats, whose header vector and
       first payload beat are accepted in the same cycle and whose second beat
       comes 100 cycles later. Beat 0 leaves 7 cycles after the header vector,
       and eg_tvalid is then low for 98 cycles inside the packet. With H = 80 two beats leave
       and the gap is 97 cycles. Waiting for the first payload beat does not
       keep the egress MAC from starting a frame that the payload cannot
       follow, as the Interface (section 3.4) claims, and no integration rule
       covers a gap inside a packet.
     - The Interface (section 3.4) now says that only the first payload beat
       is waited for and that a gap inside a payload packet reaches the egress
       as a gap inside the output packet, and the Integration Notes require an
       egress MAC that accepts such gaps, or a packet buffer that sends the
       beats of a packet back to back. Waiting for whole
       packets is no fix, because a 9,216-byte frame needs 144 beats and the
       queue and prefetch buffer hold 131.
     - +test=latency, a three-beat packet whose second payload beat comes
       100 cycles after the first. The first beat leaves after 8 cycles, and
       eg_tvalid is low for 98 cycles inside the packet with H = 8 and 97 with
       H = 80, inside the range that the 11-cycle rules give at both ends.
   * - R12
     - medium
     - Both resets are low at power-up, and cfg_rst_n rises while core_rst_n
       stays low. A STATUS read presented in the first cycle after cfg_rst_n
       rises returns CORE_RESET 0, because the synchronizer of the core reset
       state is cleared by the cfg reset and has not yet shown the core.
       Software that waits for CORE_RESET 0 then writes TBL_CMD, and the write
       ends aborted (STATUS 0x3) with the core still in reset. The Interface
       (sections 5.3 and 7) promises that the first crossing access after
       CORE_RESET reads 0 is served normally.
     - Fixed in commit 3f51766. CORE_RESET is the OR of restart_seen and
       the inverted cfg_ready of dpr_cfg_cdc, so it reads 1 while the cfg
       side settles after its reset.
     - +test=cfg_reset, with core_rst_n low for 200 core cycles after
       cfg_rst_n rises. The first STATUS read returns CORE_RESET 1, and the
       TBL_CMD write made once CORE_RESET reads 0 is not aborted. On the RTL
       before the fix the step failed with STATUS 0x0 and then 0x3.
   * - R13
     - low
     - A core reset pulse of 1 ns that begins and ends within a cfg reset of
       41 ns. CORE_RESET never reads 1 afterwards, although the core domain
       was reset. The Interface (section 5.3) states that every core reset
       shows in CORE_RESET whatever the cfg reset does.
     - The Interface (section 5.3) now says that a core reset which begins
       and ends while the cfg domain is in reset may not show in CORE_RESET.
     - +test=cfg_reset, with a 1 ns core reset 2, 19.5 and 38 ns into a
       41 ns cfg reset. CORE_RESET reads 0 afterwards, and the next table
       write is served and reads back.

6 Second review of the plan
===========================

Five more cases were raised against the plan by reading it. Each held for the
plan as written. The built design avoids each of them, so none needed an RTL
change, and each now has a bench step that was run on the RTL of commit
04df46e. Every step was seen to fail once with its expected value corrupted.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Case in the plan
     - Built design
     - Covered by
   * - R14
     - A stall of the header path while the row of the vector in H2 is
       copied from the macro, so that the next vector's row replaces it.
     - A captured vector reads the table in its first cycle every time, and
       the stage that uses the row always moves on when the next capture
       arrives. The hold copy of the row is therefore always the row of the
       vector that waits.
     - +test=extremes, vectors with 80 and 12 header bytes back to back,
       eg_tready low for 1 to 3 cycles at offsets 0 to 6, on an idle and on
       a busy block (42 cases).
   * - R15
     - A core reset shorter than a cfg_clk period that the cfg side never
       sees, so that a pending access waits for ever.
     - The restart state stays high for at least 15 core_clk cycles after
       the synchronized reset ends, longer than two cfg_clk periods, so the
       cfg side always sees it and ends the access with ABORTED.
     - +test=abort, core reset pulses of 1, 2 and 3 ns at ten phases during a
       table write and a read-back (60 accesses, every one acknowledged).
   * - R16
     - A cfg reset during a table write clears the row address while the
       core still reads it, so the row is written to template 0.
     - The held command, index and row have no reset, and the core copies
       them into its own registers in the cycle in which it takes the
       request, so a cfg reset cannot change what the core writes.
     - +test=cfg_reset, a write of row 37 cut by cfg_rst_n at 17 phases. The
       16 other rows written keep their values, and row 37 holds the old or
       the new row.
   * - R17
     - A vector held under back-pressure before its lookup reads a row that
       a later write has changed.
     - The lookup is made two cycles after acceptance whatever the egress
       does, so a vector accepted before cfg_req rose uses the old row. The
       Interface (section 7) already allows either row, never a mixture, for
       a vector accepted between cfg_req and cfg_ack. The reference model
       looks the row up at acceptance, so a caller places the write before or
       after such a vector, and either order is a valid outcome.
     - +test=table, three rounds with eg_tready held low and row 5 rewritten
       0, 6 and 20 cycles after vector V was accepted.
   * - R18
     - Latency counted from the lookup cycle rather than from the header
       transfer, which leaves one spare cycle and not two.
     - The Specification (section 3) counts from the transfer cycle t, in
       which hv_valid and hv_ready are both high. The first beat is presented
       in cycle t + 8, which leaves three cycles under the limit of 11.
     - +test=latency counts from the transfer cycle and reads 8 cycles for
       each of 24 packets.


7 Review of the flow for release 1.1
====================================

Release 1.0 was signed off in a build folder that held earlier stages, and a
rebuild of its commit from an empty folder showed five faults of the flow
rather than of the design. Each is listed with its fix and the run that
shows it; run 018 (runs/018_release_1_1.rst), run 019
(runs/019_release_1_1_record.rst) and release 1.1's run 020
(runs/020_release_1_1.rst) are the records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - No.
     - Fault
     - Fix
     - Run and evidence
   * - F1
     - The ECOs' detailed routing, started in a session of its own on a
       routed database, rerouted nets that no edit had touched and stopped
       with DRT-1231 on scan pins of untouched flops (runs 009 to 016), so
       the kit-update ECO routed every net again from its guides.
     - The non-default rule of the tree's nets is lifted during the ECO
       route from every net that keeps its wires, and put back after
       (flow/eco_route.tcl, commit c45d4d5). Both ECOs route through
       flow/eco_route.sh, whose last retry, a route of every net from its
       guides, is reported; scripts/route_diff.py counts the nets kept and
       rerouted. The cause of DRT-1231 (run 019): kept wires stored cut at
       a worker edge on a pin of their net; the nets with such an end are
       taken from their guides before every try (dpr::unroute_boundary_ends,
       commit 18e9dfa).
     - Run 018's trace on the kit's gcd design: the unedited routed
       database read 4 M1 spacing markers at a clock net's pins in iteration
       0 and came back with 5 nets rerouted, 2 of them clock nets; with the
       rule lifted, 0 markers and 0 nets rerouted; with one net buffered,
       only that net. On the block (run 018) the kit-update ECO's route
       read no marker on kept wires before its first stop; DRT-1231 still
       stopped two tries on untouched scan pins, and the third kept every
       clock net and all but 93 of 82,453 nets. Run 019 traced both stops
       to wire ends at 63.840 and 80.940 um, edges of the router's passes
       0 and 2, on M2 pin shapes of SDFHx1 flops; 111 nets of run 018's
       database have such an end. With 18e9dfa, run 019's closure ECO
       routed at try 1 in 15 minutes, no DRT-1231, kept 82,301 nets and
       2,189 of 2,190 clock nets (6 kept nets rerouted by the router, one
       clock net among them); its kit-update ECO needed no placement edit
       and kept every wire (sign-off's frozen check: 0 nets rerouted).
       Run 020, release 1.1's run, repeated these counts in both ECOs,
       and its trace (make eco-route-trace) found all six reroutes in the
       route's last iteration, within 0.41 um of the markers of net16110,
       one of the nets taken from their guides.
   * - F2
     - The closure ECO ran repair_design and hold repair without any
       parasitic estimate, on wire-load models (EST-0027).
     - flow/eco.tcl estimates parasitics from global routing's guides,
       which the routed database keeps, before its repairs (commit 2ce2fee).
     - grt::have_routes reads 1 on a routed database loaded alone, and
       estimate_parasitics -global_routing runs there (run 018, gcd). On
       run 018's routed block the closure ECO's trial ran its edits on that
       estimate. The only EST-0027 in run 018's logs was the flow scripts'
       floorplan repair, which made no move and is skipped since 783104a.
   * - F3
     - Two builds of one commit gave different databases from the
       floorplan on: the recirculation strips' member lists were sorted by
       the handles' addresses (lsort on database handles), which change
       from run to run.
     - Instance lists are ordered by name (dpr::sort_insts, commit
       e8007b8) in the strip lists, the tree's branch heads and the
       capture-register offsets.
     - Before the fix, the written DEF first differed at
       2_2_floorplan_macro (GROUPS section). After it, three builds of the
       synthesis-to-placement stages, two side by side in different folders
       and the release run, wrote the same netlist and the same DEF at
       2_floorplan, 3_3_place_gp and 3_place (HPWL 709,438.7 um each).
       Run 019, a fourth build, wrote the same DEF as run 018 at every
       stage through 4_cts, 5_1_grt, 5_2_route and 5_route, so detailed
       routing at 14 threads repeated too. Run 020, release 1.1's run
       from an empty build folder, a fifth build, wrote the same DEF again
       at 2_floorplan, 3_place, 4_cts, 5_1_grt and 5_route.
   * - F4
     - Placement's repair_design made the lockup latch scan_lockup_0_1 a
       DLLx2 in RVT (runs 009, 010, 014).
     - flow/place_resize.tcl bars, for that repair only, every latch but
       DLLx1 in LVT and every clocked cell off LVT (commit 3247975).
       dont_touch on the latches stopped that repair with RSZ-3006, since a
       net that a latch loads could then not be buffered.
     - The placement report counts 0 clocked cells off LVT in all three
       builds of run 018, and fails on a lockup latch off LVT.
   * - F5
     - Level dpr_eco lost hold margin at FF (+0.95 ps against +2.2 ps at
       dpr) and clock-pin slew margin at TT (58.5 ps against 52.8 ps of 60
       ps) in release 1.0, where the kit-update ECO rerouted every net,
       clock nets included.
     - The kit-update ECO keeps the wires of every net that it does not
       edit (F1).
     - Run 018: clock-pin slew at TT 49.8 ps at dpr and 53.7 ps at
       dpr_eco with every clock wire kept. Hold at FF did not come back
       (+0.35 to -0.285 ps on one endpoint that no swap can slow); commit
       1a8ede6 gives such endpoints hold cells in both ECOs. Run 019, with
       11 hold cells from the closure ECO: hold at FF +2.16 ps at dpr and
       +2.17 ps at dpr_eco, clock-pin slew at TT 49.8 and 53.7 ps. Run
       020 (release 1.1) signed off both levels with the same figures.
