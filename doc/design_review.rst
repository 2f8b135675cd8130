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
second. These changes have not been through the review of section 1. Such a
change is reviewed in the same way, and its faults are added to the table above.
