===========================
Nitratine-DPR Specification
===========================

1 Design
========

Nitratine-DPR is the egress packet deparser of a 25.6 Tb/s switch. The chip
carries 64 of them, one for each 400 GbE port group. For each packet the block
takes a 1,024-bit header vector from the match-action pipeline and the payload
from the packet buffer, builds the header stack that the template of the packet
lists, and sends the header stack followed by the payload to the egress MAC as
one 512-bit AXI4-Stream packet. It also hosts two flop stages of a 512-bit
recirculation bus that crosses it from east to west.

The block is implemented flat in ASAP7 at 1.1 GHz with ten SRAM macros. After
the first sign-off the database is frozen and the block is closed again by ECO
on an updated kit (section 11). The main figures are listed in the table below.

=====================  ==========================================================
Figure                 Value
=====================  ==========================================================
core_clk               1.1 GHz (909 ps), 27 ps setup and 8 ps hold uncertainty
cfg_clk                250 MHz (4 ns), asynchronous to core_clk, 120 ps setup
                       and 8 ps hold uncertainty
Throughput             one header vector and one 512-bit output beat per cycle,
                       563 Gb/s, measured 563.3 Gb/s (section 3.6)
Latency                first output beat 8 cycles after the header vector on an
                       idle block (section 3.6), 11 cycles at most
Entries per template   ENTRIES = 10
Header stack           8 bytes per entry, 80 bytes at most
Payload queue          128 beats of 512 bits, and a prefetch buffer of 3 beats
Memories               2 fakeram_256x64 (emit table), 8 fakeregfile_128x64
                       (payload queue)
Cells                  68,497 standard cells after synthesis, 17,769 of them
                       flops, and the 10 macros (run 001)
Outline                rectangle 1.5 to 1, long side east-west, about
                       227 um x 151 um (section 12.1)
Utilization            46% at placement entry
Routing layers         M1 to M7 for signals, M8 and M9 left to the chip
=====================  ==========================================================

ENTRIES is the one parameter of the RTL. The requirements allow 10 to 12 entries
per template and estimate the block at about 52,000 cells. Run 001 synthesized
the block at ENTRIES = 10 and 12 (68,497 and 76,181 standard cells), and 10,
which comes nearest to the estimate, is the default of the top level.

2 Function
==========

The function follows the deparser model of *Design Principles for Packet
Deparsers on FPGAs* (sections 2.2 and 3.1). The header vector carries the header
data together with a bitmap of valid bits, the emit order decides the order of
the headers, and the payload is streamed from its byte 0. The compile-time
specialization that the paper applies to an FPGA does not apply here. The emit
order is held in a table that software loads at run time.

The header vector is divided into 16 slots of 8 bytes, and each slot into four
halfwords. A template is one 128-bit row of the emit table. The row holds an
ordered list of up to ENTRIES entries and an entry count. Each entry names a
slot, the valid bit that governs it and a halfword count of one to four. An
entry survives when it lies within the entry count and its valid bit is set, and
a surviving entry contributes the first halfwords of its slot. The header stack
is the concatenation of these halfwords in entry order, so the header length H
is even and lies between 0 and 80 bytes.

The output packet is the header stack followed by all payload bytes of the
matching payload packet. Header vectors and payload packets are paired by count
since the last core reset. The two input links are independent and neither
waits for the other, except through the capacity of the payload queue and of
the header path.

All payload beats but the last of a packet carry 64 bytes. This keeps the
payload rotation fixed for a whole packet (section 3.5), and it is why pl_tkeep
is read only on the last beat. A beat whose keep does not follow the rules is
still accepted and forwarded, and is counted as malformed.

The bit-level rules (slot and row field positions, survival, pairing, byte
counts, malformed beats, output keep) are specified in the Interface, sections
2 and 3.

3 Pipeline
==========

3.1 Units
---------

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind wrapper modules, and kit cells are instantiated only inside the clock
gate and reset synchronizer wrappers. The units are listed below in data-flow
order.

==================  ====================  =====================================================
Unit                Module                Function
==================  ====================  =====================================================
Header input        dpr_hv_in             hv_* capture registers, registered hv_ready
Emit table          dpr_emit_table        two-macro row store, lookup port, row copy, table
                                          access port and its hv_ready bubble
Entry decode        dpr_entry_decode      survival, running halfword offsets, header length,
                                          replicated select registers
Slot crossbar       dpr_slot_xbar         gathers ENTRIES slots of 64 bits in emit order
Compaction          dpr_compact           packs the surviving halfwords at their offsets
Stack buffer        dpr_stack_fifo        stage flow, admission count, head register and
                                          three slots
Payload queue       dpr_payload_queue     128-beat queue, sideband store, prefetch, pl_tready
Beat assembler      dpr_beat_asm          rotation, splice, packet phase, egress and skid
                                          registers
Recirculation       dpr_recirc            two flop stages for rc_*
Register port       dpr_cfg               cfg_clk registers, table staging, counter reads
Crossing            dpr_cfg_cdc           request and acknowledge between cfg_clk and core_clk
Counters            dpr_counters          core_clk event counters and their snapshot
Wrappers            dpr_sram_256x64,      macros, clock gates, synchronizers
                    dpr_sram_128x64_2p,
                    dpr_clock_gate,
                    dpr_sync,
                    dpr_reset_sync
==================  ====================  =====================================================

3.2 Header path
---------------

The header path runs from the capture registers at the north pins through five
register stages to the stack buffer. The table below follows a header vector on
an idle block from cycle t, in which it is accepted (hv_valid and hv_ready both
high). The stage column names the registers that hold the vector in each cycle,
and the work column what is computed from them.

=======  ========  ==============================================================
Cycle    Stage     Work
=======  ========  ==============================================================
t                  hv_* at the pins, loaded into the capture registers
t + 1    capture   template addresses both emit-table macros, which read at the
                   edge ending the cycle
t + 2    lookup    row on the macro outputs, survival and halfword counts from
                   the row and the valid bits, slot selects
t + 3    select    offsets within groups of four entries, first 4:1 level of
                   the slot crossbar
t + 4    gather    group offsets and halfword rotation, second 4:1 level of the
                   slot crossbar
t + 5    place     full offsets, each entry's halfwords rotated into a window of
                   seven halfwords, pack selects and header length
t + 6    pack      AND-OR of the windows into the 64-bit stack slices, loaded
                   into the stack buffer
t + 7    head      beat assembly into the egress register
t + 8              eg_tvalid high with the first beat of the packet
=======  ========  ==============================================================

The specification's latency limit is 11 cycles (first beat presented in cycle
t + 11 at the latest), so three cycles remain. They are kept for repeater stages
that the floorplan may need between the north capture registers and the south
egress registers.

Each stage has its own load enable, which reaches its registers through a clock
gate (dpr_clock_gate, with scan_en on the test enable). A stage takes the vector
of the stage behind it when it is empty or passes its own vector on in the same
cycle. A held path therefore closes up its empty stages, and the stacks behind a
gap reach the buffer as fast as the assembler takes them.

The stack buffer is a head register and three slots. The assembler pops the
head with the last beat of its packet, so the head stays loaded while the
packet passes. hv_ready is a flop loaded from the admission decision of the
stack buffer. The decision counts the stacks held in the five stages, the head
and the three slots, and admits a vector only when that count, together with
the vectors that may still be captured, stays below 9. A captured vector
therefore always reads the table and moves into the lookup stage in the cycle
after its capture.

The select registers that steer 64-bit data are replicated once per slice and
carry a keep attribute, so that synthesis does not merge them back into one
register with a fanout of hundreds. The slot selects are kept once per slot of
the vector, and the pack selects once per 64-bit slice of the stack.

3.3 Emit-table access
---------------------

The macro output is not held after a cycle without a read or after a cycle
with another access. In the cycle after each read the lookup stage takes the row
straight from the macro outputs, and the edge that ends this cycle copies the
row into a hold register, whatever the stage flow does. A vector held in the
lookup stage then takes its row from the copy, not from the macro.

A table write or read-back from the register port takes the macro port only in
a cycle without a lookup read. When the access is requested, the table unit
drops the hv_ready register for exactly one cycle. The vector captured at the
edge where hv_ready falls still reads the table in the next cycle, and the
access takes the port in the first cycle after it, or earlier in any cycle in
which no vector is captured. A table access costs the header input one cycle,
and it completes even while the egress is held.

A row is written into both macros at the same edge, so a lookup sees the old
row or the new row and not a mixture. The content of the table is undefined
after power-up, and each template in use must be written before its first
lookup.

3.4 Payload queue
-----------------

Each accepted payload beat is first loaded into a register next to the pins. In
the next cycle its lanes beyond its byte count are cleared, and its 512 data
bits are written across eight 128x64 two-port macros side by side. Its last flag
and byte count (7 bits) are written one cycle later into a 128 x 7 flop array
beside the macros, because the search for the kept run and the fanout to 128
rows do not fit in one cycle together. A beat becomes readable once its
sideband entry is written, so a queue address is never read in the cycle in
which it is written.

The macros need one cycle to read. A prefetch buffer of three beats reads ahead
of the assembler, so the assembler sees the head beat (pq_valid, pq_data,
pq_last, pq_bytes) from registers with no SRAM latency. A beat accepted in cycle
t is at the head of the prefetch buffer in cycle t + 5. pl_tready is driven from
a register and falls when the queue is full. Because of the register, the
decision counts a beat as arriving in every cycle in which pl_tready is high.
The exact threshold is given in the Interface, section 3.5.

3.5 Beat assembler
------------------

The assembler takes the stack at the head of the stack buffer and the payload
beats from the head of the prefetch buffer. A packet starts only once its
header vector and its first payload beat have both been accepted, even when its
first output beat holds header bytes only. Payload byte j of a packet with
header length H leaves as output byte H + j. All payload beats but the last
carry 64 bytes, so every payload beat of the packet is rotated by the same
amount, R = H mod 64 bytes. H is even, so the rotation moves in halfword steps
through five levels of 2:1 selects. R comes from the length held in the stack
head, which stays loaded for the whole packet.

Each output beat takes its lanes below R from the header stack in the first
beat, and from the rotated previous payload beat, kept in a carry register,
after that. Lanes from R up take the rotated current payload beat. The packet
passes through the four phases listed below.

==============  ================================================================
Phase           Output beat
==============  ================================================================
First           stack bytes 0 to 63 and the first payload beat, or stack bytes
                0 to 63 alone when H is 64 or more
Second header   stack bytes 64 and up and the first payload beat (H of 64 or
                more only)
Body            carry register and the next payload beat
Extra tail      carry register alone, when the bytes of the last payload beat
                do not fit after R
==============  ================================================================

The fill of a beat is R plus the byte count of the payload head (7 bits). In one
cycle it decides whether the beat is the last of the packet, whether an extra
tail beat follows, the eg_tkeep of the beat and the next phase. This is the loop
of one cycle that pipelining cannot relieve, so only these few bits close in it
and all 512-bit selects come from registers.

The egress register is followed by a skid register. eg_tready reaches only the
clock gate of the egress register and the valid and event flops, and the
assembler stalls on the registered skid state alone. eg_tvalid stays high
whenever the block has an output beat ready, and a packet follows the previous
one without an idle cycle.

3.6 Throughput and latency
--------------------------

The block accepts one header vector per cycle while the output keeps up, and
sustains one output beat per cycle, 512 bits x 1.1 GHz = 563 Gb/s. A packet
with H header bytes and P payload bytes leaves in (H + P) / 64 beats, rounded
up, so the output beat rate and not the header rate limits the packet rate once
packets are longer than one beat. The payload queue covers the header latency
and the egress back-pressure.

The first beat of a packet leaves in cycle t + 8 of section 3.2 when the block
is idle and the first payload beat arrived no later than the header vector. The
payload path reaches the head of the prefetch buffer in five cycles, so it does
not set the latency.

The measured figures below come from the bench check of the sign-off
(``signoff run signoff/dpr.toml --only design,bench``) on the RTL of commit
3bef4ce, in which all twelve bench runs pass.

===================================  ======  ==================================
Figure                               Value   Bench run
===================================  ======  ==================================
bench_egress_gbps                    563.3   +test=workload, 4,000 beats in
                                             4,000 cycles
bench_latency_cycles                 8       +test=latency, 24 packets on an
                                             idle block, all at 8 cycles
bench_single_beat_misses             0       +test=single, one-beat packets at
                                             one header vector per cycle
bench_table_access_max_cfg_cycles    8       +test=table, 115 accesses, 80 of
                                             them during an egress hold
===================================  ======  ==================================

4 Memories
==========

The block uses ten macros of the kit, listed below. Both Liberty views are
typical only, so any figure that rests on them is an estimate, and their timing
carries a 10% derate.

==============  ===================  =====  ===============  ===================================
Use             Macro                Count  Size (um)        Ports
==============  ===================  =====  ===============  ===================================
Emit table      fakeram_256x64       2      16.72 x 42.0     one read or write port
Payload queue   fakeregfile_128x64   8      8.36 x 33.6      one write and one read port, both
                                                             on core_clk
==============  ===================  =====  ===============  ===================================

The simulation model of fakeram_256x64 in the kit ORs each write into the old
word and drives an unknown output after a cycle with chip enable low. After a
table load a four-state simulation then shows unknown control outputs. The kit
model of fakeregfile_128x64 has a single-port interface that does not match the
LEF and Liberty views of the macro. The project therefore has its own models of
both macros (sim/fakeram_256x64.v and sim/fakeregfile_128x64.v) with a plain
write and the two-port interface, and names them as the macro models in the
sign-off configuration.

All signal pins of both macros lie on one long edge on M4, and each macro
blocks M1 to M4 over its whole area. Each macro input needs about 50 ps of hold
at all corners, and the hold buffers sit in the channel beside the pins
(section 7.2).

The Liberty files of the macros give about 3 mW of clock power for each emit-
table macro and 6 mW for each payload macro, whereas the specification takes
each SRAM as 1.2 mW at 1.1 GHz. The flow therefore writes run-time copies of
both Liberty views under build/ with their power tables removed, and the sign-
off adds 1.2 mW for each instance. These copies stay typical only, so the 10%
derate stays too.

5 Clocks and resets
===================

5.1 Clocks and modes
--------------------

The block has two clocks, which the table below lists for the func mode.

==========  ==========  ===================  =================  ======================
Clock       Frequency   Setup uncertainty    Hold uncertainty   Drives
==========  ==========  ===================  =================  ======================
core_clk    1.1 GHz     27 ps                8 ps               datapath, table,
                                                                counters, recirculation
cfg_clk     250 MHz     120 ps               8 ps               register port
==========  ==========  ===================  =================  ======================

The modes are func and shift. In func the two clocks are asynchronous, and
scan_en and test_mode are held at 0 by case analysis. In shift both clocks run
at 100 MHz from their own ports and in phase, and scan_en and test_mode are held
at 1 by case analysis. The tester holds core_rst_n and cfg_rst_n deasserted for
the whole of a shift, so the shift mode holds both at 1 as well and the release
of the resets is timed in func only. No path inside core_clk is multicycle.

The timing exceptions of the func mode are listed below. The bounds ignore clock
latency, because only the skew among bits that are held stable matters.

=====================  ===================  ========================================
Paths                  Constraint           Reason
=====================  ===================  ========================================
cfg_clk to core_clk    max delay 909 ps,    request data is held stable while the
                       no hold check        request passes a two-flop synchronizer
core_clk to cfg_clk    max delay 909 ps,    acknowledge, core reset state and answer
                       no hold check        are held stable in the same way
from core_rst_n        max delay 909 ps,    clears its reset synchronizer
                       no hold check        asynchronously, release is synchronous
from cfg_rst_n         max delay 4,000 ps,  also reaches cfg_ack and cfg_rdata,
                       no hold check        which the requester samples on cfg_clk
=====================  ===================  ========================================

The implementation flow uses one constraint file for both modes. It leaves
scan_en and test_mode free, bounded at 7,000 ps (the 10 ns test period less the
shift budget), so that the scan paths are timed and repaired together with the
functional ones. It keeps hold checks between the two clocks, which then act as
the in-phase checks of the shift mode.

5.2 Resets
----------

Each domain has its own reset pin. The reset asserts asynchronously and is
released through a two-flop synchronizer (dpr_reset_sync). Its stages are two
DFFASRHQNx1 LVT kit cells. The cell has only an inverted output, so the first
stage is cleared and the second preset asynchronously, which gives the release
without an inverter between them. These four cells are the only flops in the
block with an asynchronous reset, and they are never scan flops. test_mode
bypasses the synchronizer, and in test the synchronized reset is the pin itself.

All other flops reset synchronously from the synchronized reset of their
domain, so that all of them can be scan flops (ASAP7 has no scan flop with an
asynchronous reset). Wide data registers have no reset. A synchronous reset
alone would leave hv_ready, pl_tready, eg_tvalid and cfg_ack high at the
first edge after the pin falls. Each of these outputs is therefore also ANDed
with the synchronized reset of its domain, which falls with the pin, so no
handshake can complete while a reset pin is low.

A core reset drops the packets in flight and the queued beats and headers, and
clears the counters. The emit table keeps its content, because the macros
have no reset. Pairing restarts at zero, so the sources and the egress MAC must
be reset together with the block (see the Integration Notes). A cfg reset
clears only the register port and abandons an access in flight. The table, the
counters and the datapath keep running. The recirculation stages have no reset,
valid included, so the bus keeps its two-cycle delay through either reset. What
each reset does at the ports is specified in the Interface, section 6.

6 Register port
===============

The register port runs on cfg_clk. It loads the emit table through four staging
words and a command register, reads rows back, and reads seven 48-bit counters
of core_clk through a snapshot. The protocol and the address map are given in
the Interface, section 5. All 128 bits of a row are stored and read back, and
TBL_CMD keeps only its bits 31 and 7:0.

ID, STATUS, the staging words and the command register live in the cfg_clk
domain. A table command, a snapshot and a counter read cross to core_clk by a
four-phase handshake (dpr_cfg_cdc) whose data is held stable while the request
is up, and the answer of the core is held stable while the acknowledge is up.
Each request and acknowledge passes a two-flop synchronizer (dpr_sync). The
access times of the RTL are listed below in cfg_clk cycles, counted from the
first cycle of the request to the cycle of cfg_ack, with the core side idle. A
crossing access can take a cycle more or less with the phase of the two clocks.

=================================  ==========  ====================================
Access                             Cycles      Path
=================================  ==========  ====================================
Local register, read or write      2           cfg_clk domain only
Counter read (CNT word)            6           crossing, counter word in the core
Snapshot or TBL_CMD write          7           crossing, table port or snapshot
=================================  ==========  ====================================

A table access under traffic waits at most for the one bubble cycle of
section 3.3. The longest TBL_CMD access in the bench run +test=table was 8
cfg_clk cycles (section 3.6).

Either side of the crossing can be reset alone. The reset state of the core is
therefore brought across to cfg_clk, where it is STATUS CORE_RESET. An access
that is pending when the core enters reset ends with cfg_ack and sets STATUS
ABORTED. An access presented while the core is held in reset waits up to 8
cfg_clk cycles and then ends in the same way. After its reset the core side
waits at least 15 core_clk cycles, and then for the request to be low, before it
serves another one. CORE_RESET stays 1 until the core side has resumed. The cfg
side starts a new crossing only with the acknowledge low and the core side
resumed. Together these rules ensure that no acknowledge from before a reset can
complete a later access.

Counted from the fall of core_rst_n, the wait (at least one cycle of reset, the
two cycles of the reset synchronizer and the 15 cycles, about 18 core_clk cycles
or 13.8 ns at 1.3 GHz) covers the three cfg_clk cycles (12 ns) in which the cfg
side may still start a crossing before it sees the core reset. It holds for
cfg_clk at 250 MHz and core_clk at no more than 1.3 GHz. The core side also
relies on core_clk being the faster clock to see every low phase of the request.
These are rules of use of the block (Integration Notes, section 5).

7 Floorplan
===========

7.1 Outline and utilization
---------------------------

The core is a rectangle with a ratio of 1.5 to 1 and its long side east-west.
Utilization is counted at placement entry, after the scan flops are swapped in
and before any buffer is added, as the area of cells and macros over the core
area. The floorplan script sizes the core from the synthesized netlist so that
this is 46%, with a margin of 2.16 um all round, and rounds it to whole rows and
sites. At the counts of run 001 this gives a die of about 227 um x 151 um
(section 12.1). The planned growth from clock tree, hold and repair buffers is
about 5 points of utilization, to about 51%. Rows run east-west.

7.2 Placement by data flow
--------------------------

Both input streams enter at the north edge and the output leaves at the south
edge, so the header path and the payload path run north to south on the
vertical layers M5 and M7. The recirculation bus crosses east to west on the
horizontal layers M4 and M6. The sketch below shows the intended arrangement.

::

            cfg_*        hv_* (1,050 pins)      core_clk        pl_* (579 pins)
           +----------------------------------------------------------------------+
           | [ET]ch[ET]   header capture                     payload capture      |
           | register     entry decode             [PQ]ch[PQ]   [PQ]ch[PQ]        |
           | port         slot crossbar            [PQ]ch[PQ]   [PQ]ch[PQ]        |
           |              compaction, stack        prefetch, sideband             |
   rc_out  | stage 2                                                     stage 1  |  rc_in
   <-------+--------------- recirculation band on M4 and M6 ------------------<---+-------
           |              payload rotation, beat assembly, egress registers       |
           +----------------------------------------------------------------------+
                      eg_* (579 pins)                            scan_*, test_mode

   ET  emit-table macro     PQ  payload queue macro     ch  shared pin channel

Because the pins of a macro lie on one long edge, the macros are placed in pairs
whose pin edges face each other, one of the two mirrored. Each pair shares a
channel of about 16 um for the pins, their hold buffers and the logic that
drives them. The payload queue is two rows of two pairs in the north-east
quadrant under the payload capture registers. Its write data enters the
channels from the north and its read data leaves them to the south. The emit
table is one pair in the north-west quadrant under the register port, with the
entry decode logic to its east. Each macro keeps at least 15 um from the core
edge or sits flush with it, so that no short row between a macro and the edge
loses its taps.

7.3 Pins
--------

The stage-1 flops of the recirculation bus lie in a strip at the east edge and
its stage-2 flops in a strip at the west edge. Its pins take heights below the
macros on both edges, with bit i of rc_in_data and of rc_out_data at the same
height and on the same layer (M4 or M6). The bus thus runs straight across on
the horizontal layers while the datapath crosses it vertically. The egress pins
spread across the south edge in lane order. The pin order is in the Integration
Notes, section 3. Floorplan, macro placement and pin placement are scripts that
find their objects by name query.

8 Power
=======

The power grid uses the layers below. Its M7 straps are the supply pins of the
block.

======  ===========  ======================================================
Layer   Direction    Use
======  ===========  ======================================================
M1, M2  horizontal   rails along the rows
M4      horizontal   supply bars of the macros (part of the macros)
M5      vertical     straps at 5.4 um, and the macro grid over the macros'
                     M4 bars at 2.7 um
M6      horizontal   straps at 5.4 um
M7      vertical     straps at 10.8 um for each rail, which are the supply
                     pins
======  ===========  ======================================================

The M8 straps of the chip feed the M7 straps where they cross them, and these
crossings are the power sources of the static IR analysis. The positions assumed
for the M8 straps are an integration rule (Integration Notes, section 4). The
static drop is at most 3% per rail, measured from the feed points, with each
SRAM taken as 1.2 mW (an estimate, section 4). The drop in the grid of the chip
above M7 adds to this figure and belongs to the budget of the chip. The power
and drop of the block will be figures of the routed sign-off run, with the
activity of the +test=workload run of the testbench.

9 Clock tree
============

core_clk enters at the middle of the north edge and drives one tree over almost
all of the 17,769 flops of run 001 and the ten macros. The macro clock pins join
the register tree rather than a separate macro tree, and the macro paths see the
same insertion delay as the flops around them. The clock of each register on a
port path arrives within 30 ps of the mean arrival over those registers, and
within 30 ps of the mean over all core_clk flops, from which the port budgets
count, because the budgets leave no room for skew at the boundary (section
12.4). cfg_clk has a small local tree in the north-west around the register
port. Flops, latches, clock gates and clock buffers are LVT cells.

Every input is held only to the mean arrival (input minimum 0 ps), and the early
derate on that reference, the late derate on the capture clock, the 8 ps of hold
uncertainty and the hold time add up to about 40 ps at FF, which hold cells
(HB1xp67 to HB4xp67) on each input bit cover. The header capture registers sit
behind their clock gate and the egress data registers behind eight gate slices.
The payload and recirculation capture registers each hang from a clock buffer of
their own, placed before the tree is built, which gives them a subtree in the
same way. The tree builder balances such subtrees against the register tree only
coarsely, so after the tree each branch head or clock gate above port registers
takes tree buffers ahead of its clock pin (24 to 30 ps each). It takes them
while its earliest port register is more than 20 ps ahead of the mean at SS, and
one more where that brings the mean of its port registers nearer the core_clk
mean. No buffer may put a port register more than 20 ps after the mean, which
leaves 10 ps of the 30 ps for routing.

The hold repair of the tree and of global routing keeps 5 ps of margin at FF,
which covers the step from global-route parasitics to the extracted sign-off
figures. It may use the kit's HB1xp67 to HB4xp67 hold cells in RVT, which the
flow bars elsewhere.

10 Scan
=======

The design is full scan. The floorplan step swaps every DFFHQN flop for the SDFH
scan flop of the same drive, which leaves out only the four reset synchronizer
stages (section 5.2). The clock gates are ICG cells whose test enable is
scan_en, so the gated flops are clocked during shift. The RTL ties scan_out to
zero and leaves scan_in unread.

The 24 chains are stitched after global placement by flow/scan_stitch.tcl. The
script splits the placed scan flops into 24 compact regions by recursive
bisection, so that chain lengths differ by one flop at most. Within a region
the chain visits the flops of one clock gate at a time, each group by nearest
neighbor, because a hop between the branches of two gates adds their skew to a
short hold path. Each chain starts and ends on a core_clk flop next
to its own scan pins. Where a chain passes from one clock to the other, a lockup
latch (DLLx1) is placed between the two flops. The two stages of each dpr_sync
synchronizer stay together on a chain, first stage then second, so that no chain
ends on a first stage. SDFHx1 has only an inverted output, so a chain with an
odd number of flops inverts its data.

Shift runs at 100 MHz. The shift simulation (``make scan-shift``) flushes a
pattern through every chain of the final netlist and checks each length and
inversion. ``make scan-shift-bad`` cuts one link in a copy of the netlist and
passes only when the flush then fails.

11 Kit update and ECO
=====================

After the first sign-off the database is frozen. The kit update is then applied
by a script at build time, and the frozen database is rebuilt by make from the
frozen RTL and scripts. The update makes two changes:

- a list of cells that may not be used, covering all SLVT flops and latches
  (clock gates included) and all four-input AOI and OAI cells at any Vt
  (A2O1A1I and O2A1O1I included)
- wire capacitance raised by 12% on M2 to M4 and by 8% on M5 to M7, both in
  extraction and in the router's estimates

The ECO must leave no banned instance and must meet all targets of this
specification unchanged on the updated kit. It may change at most 5% of the
instances and move at most 2% of the others. The ECO has its own sign-off
configuration (dpr_eco) with the same limits, a table of what stays frozen and
its own targets.

Most banned cells have no single-cell replacement that the platform allows, so
each one could cost up to three changes. The first sign-off therefore uses none
of the cells that the update bans, in synthesis and in each repair step. Both
syntheses of run 001 and both trial placements of run 002 hold no banned cell.
The placement step also times the design with the updated capacitance
(flow/report_place.tcl). In run 002 it cost about 21 ps on the worst paths
(placed WNS +49.6 ps with the kit's capacitance and +28.2 ps with the
update's), and the first sign-off keeps that much setup margin on the paths
that it hurts. The flow places no spare cells, so a buffer that an ECO adds is
placed new in a free site.

Outside the banned cells, flops, latches, clock gates and clock buffers are
LVT, and other logic is RVT, LVT or SLVT with SLVT at most 35% of the cells.
The synthesized netlist of run 001 holds 17.9% SLVT cells.

12 Sizes and margins
====================

12.1 Cells and area
-------------------

The netlist of run 001 at ENTRIES = 10 holds 68,497 standard cells, 17,769 of
them flops, and the ten macros. Most of the flops are in the header path, which
carries the 1,024-bit vector and then the gathered slots through its stages. The
table below derives the core area from these counts. The scan swap replaces
17,765 DFFHQNx1 flops (0.2916 um2) by SDFHx1 (0.3645 um2) and adds 1,295 um2.

=============================================  ============  ==============
Item                                           Count         Area (um2)
=============================================  ============  ==============
Flops after the scan swap                      17,769        6,476.9
Other logic cells                              50,728        4,915.6
fakeram_256x64 (16.72 x 42.0 um)               2             1,404.5
fakeregfile_128x64 (8.36 x 33.6 um)            8             2,247.2
Total at placement entry                                     15,044.2
Core at 46% utilization                                      32,705
=============================================  ============  ==============

With a margin of 2.16 um all round and a die ratio of 1.5 to 1, the die is
226.9 um x 151.3 um and the core 222.6 um x 146.9 um. The floorplan script,
which rounds to whole rows and sites, placed the same netlist in run 002 on a
die of 226.8 um x 151.2 um at 46.11% utilization at placement entry. The plan
had estimated about 52,000 cells, 20,000 of them flops, and a die of about
215 um x 144 um.

12.2 Pins against tracks
------------------------

The block has 3,365 ports. North and south pins are on M5, whose vertical
tracks have a pitch of 48 nm, and east and west pins are on M4 (48 nm) and M6
(64 nm). The table below compares the pins of each edge with its tracks at the
die size of section 12.1.

=====  =====  ============  ===============================  ================
Edge   Pins   Length (um)   Tracks                           Tracks per pin
=====  =====  ============  ===============================  ================
North  1,710  227           4,727 on M5                      2.8
South  629    227           4,727 on M5                      7.5
East   513    151           3,152 on M4, 2,364 on M6         see below
West   513    151           3,152 on M4, 2,364 on M6         see below
=====  =====  ============  ===============================  ================

The north edge is the tightest, with one pin for every 2.8 tracks. On the east
and west edges the pins are limited to the band below the macros. The macros lie
in the north half of the core, which leaves at least 52 um below them. With one
free track between pins, 257 pins on M4 need 24.7 um and 256 pins on M6 need
32.8 um, so the band is about 33 um high. Within that band the 513 wires of the
bus take 43% of the M4 and M6 tracks.

12.3 Emit-table read
--------------------

The lookup stage starts at the macro outputs. It passes the hold multiplexer of
section 3.3 and the survival logic and ends at the select registers. Its budget
at SS is shown below.

==============================================  ==========
Item                                            Time (ps)
==============================================  ==========
Period                                          909
Macro clock to output, 218 ps + 10%             240
Setup of the select registers (slow slew)       55
Setup uncertainty                               27
Left for logic and for wiring from the macros   587
==============================================  ==========

The 5% OCV derate also comes out of the remaining 587 ps. The payload queue
reads into the prefetch buffer have the same budget with less logic. The macro
figures are typical only, so this budget is an estimate. The placed timing will
be recorded in runs/.

12.4 Port budgets
-----------------

Each port input goes straight into a flop and each output comes straight from
a flop. The only logic at the boundary is the reset AND on the handshake
outputs, the AND of cfg_rdata with cfg_ack, and on eg_tready the clock gate of
the egress register and the valid and event flops. The table below shows what
each budget leaves inside the block.

=====================  ==========  ===========  =============  ================
Ports                  Period      Outside      Uncertainty    Inside
=====================  ==========  ===========  =============  ================
hv_*, pl_*             909 ps      364 ps       27 ps          518 ps
eg_*                   909 ps      455 ps       27 ps          427 ps
rc_*                   909 ps      500 ps       27 ps          382 ps
scan_in, scan_out      909 ps      273 ps       27 ps          609 ps
cfg_*                  4,000 ps    1,800 ps     120 ps         2,080 ps
All, shift mode        10,000 ps   3,000 ps     27 or 120 ps   6,880 ps or more
=====================  ==========  ===========  =============  ================

In the func mode the scan ports are timed against core_clk with 30% of its
period outside the block. In the shift mode every port of either clock has 30%
of the 10 ns test period outside, apart from scan_en and test_mode, which are
set by case analysis.

On an input the time inside covers the wire, buffers and the setup of the
capture flop, and on an output the clock insertion delay, the clock to output
time and the wire. The 364 ps and 455 ps budgets bind, so the capture and launch
flops of hv_*, pl_* and eg_* sit within a few microns of their pins and their
clocks arrive within 30 ps of the mean (section 9). The recirculation stages
have more room at the pins but must cross the whole 227 um width between the
east and west strips in one cycle, on the horizontal layers with repeaters.
