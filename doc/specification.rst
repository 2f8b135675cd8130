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
                       563 Gb/s
Latency                first output beat 9 cycles after the header vector
                       (section 3.2), 11 cycles at most
Header stack           8 bytes per entry, 96 bytes at ENTRIES = 12
Payload queue          128 beats of 512 bits
Memories               2 fakeram_256x64 (emit table), 8 fakeregfile_128x64
                       (payload queue)
Cells                  about 52,000, of which about 20,000 are flops
Outline                rectangle 1.5 to 1, long side east-west, about
                       215 um x 144 um
Utilization            46% at placement entry
Routing layers         M1 to M7 for signals, M8 and M9 left to the chip
=====================  ==========================================================

The cell and flop counts are estimates made before synthesis. The number of
entries per template, ENTRIES, is the one parameter of the RTL. It may be 10, 11
or 12, and it is chosen after the first synthesis as the value whose cell count
comes nearest to 52,000. The chosen value, the cell count and the measured
utilization are recorded in runs/ by the run that sets them.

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
is even and lies between 0 and 8 x ENTRIES bytes.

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
Emit table          dpr_emit_table        two-macro row store, lookup port, table access port
Entry decode        dpr_entry_decode      survival, running halfword offsets, header length,
                                          replicated select registers
Slot crossbar       dpr_slot_xbar         gathers ENTRIES slots of 64 bits in emit order
Compaction          dpr_compact           packs the surviving halfwords at their offsets
Stack buffer        dpr_stack_fifo        header stacks waiting for the assembler
Payload queue       dpr_payload_queue     128-beat queue, sideband store, prefetch, pl_tready
Beat assembler      dpr_beat_asm          rotation, splice, fill level, egress skid register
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

The header path is a pipeline of eight register stages from the pins to the
stack buffer. The table below counts cycles from cycle t, in which the header
vector is accepted (hv_valid and hv_ready both high). The register of each
stage is loaded at the edge that ends its cycle.

=======  ======  ==============================================================
Cycle    Stage   Work
=======  ======  ==============================================================
t        H0      hv_* captured in registers next to the north pins
t + 1    H1      captured template addresses both emit-table macros, which
                 read at the edge ending the cycle
t + 2    H2      macro output loaded into the row register, survival from the
                 valid bits
t + 3    H3      running halfword offsets and header length, select registers
                 replicated per 64-bit slice
t + 4    H4      slot crossbar, first 4:1 level
t + 5    H5      slot crossbar, second 4:1 level
t + 6    H6      compaction, AND-OR over one-hot offsets
t + 7    H7      compaction, result written into the stack buffer
t + 8    A0      beat assembly into the egress register
t + 9            eg_tvalid high with the first beat of the packet
=======  ======  ==============================================================

The specification's latency limit is 11 cycles (first beat presented in
cycle t + 11 at the latest), so two cycles remain. They are kept for repeater
stages that the floorplan may need between the north capture registers and the
south egress registers. Crossbar and compaction stages may be merged where placed
timing allows it.

The header path advances on one registered enable. It reaches the stage
registers through clock gates (dpr_clock_gate, with scan_en on the test
enable). The stack buffer drops the enable early enough to hold all vectors
already in flight.

Each valid bit and the header length select data across the full 1,024-bit
width. Their select registers are therefore replicated once per 64-bit slice and
carry a keep attribute, so that synthesis does not merge them back into one
register with a fanout of hundreds.

3.3 Emit-table access
---------------------

The macro output is not held after a cycle without a read or after a cycle
with another access. The emit table is therefore read only in a cycle in which
the header path advances, and the macro output is loaded into the row register
in the cycle after each read, whatever the enable. A vector held in the
pipeline keeps its row in the row register, not on the macro output.

A table write or read-back from the register port takes the macro port only in
a cycle without a lookup read. That is either a cycle in which the header path
is held, or a bubble. A bubble is made by dropping the hv_ready register in the
cycle before the access, because the vector captured at the edge where hv_ready
falls still reads the table in the next cycle. A table access costs the header
input at most one cycle, and it completes even while the egress is held.

A row is written into both macros at the same edge, so a lookup sees the old
row or the new row and not a mixture. The content of the table is undefined
after power-up, and each template in use must be written before its first
lookup.

3.4 Payload queue
-----------------

Each accepted payload beat is written into the queue. Its 512 data bits are
stored across eight 128x64 two-port macros side by side, and its last flag and
byte count (8 bits) are kept in a flop array beside them. The queue holds 128
beats. The byte count is derived from pl_tkeep when the beat is accepted, and
bytes beyond it are cleared to keep stray bytes out of the assembler.

The macros need one cycle to read. A prefetch buffer of three beats reads ahead
of the assembler, so the assembler sees the head beat (pq_valid, pq_data,
pq_last, pq_bytes) from registers with no SRAM latency. A queue address is never
read in the cycle in which it is written. pl_tready is driven from a register
and falls only when the queue is full.

3.5 Beat assembler
------------------

The assembler takes the header stack of the next packet from the stack buffer
and the payload beats from the prefetch buffer. Payload byte j of a packet with
header length H leaves as output byte H + j. All payload beats but the last
carry 64 bytes, so all payload beats of the packet are rotated by the same
amount, H mod 64 bytes. The rotation selects for the 512-bit datapath are loaded
into registers once per packet and stay fixed while the packet passes.

A fill level of 7 bits counts the bytes held in the assembler that have not yet
left. Each cycle it is updated from its previous value and from the header
length or the byte count of the head beat, and the same cycle decides whether
the output beat is the last of the packet and what its eg_tkeep is. This update
is a loop of one cycle that pipelining cannot relieve, so only these few bits
close in it and all 512-bit selects come from registers.

The egress register is followed by a skid register, and eg_tready only loads a
flop and the skid control. eg_tvalid stays high whenever the block has an output
beat ready, and a packet follows the previous one without an idle cycle.

3.6 Throughput and latency
--------------------------

The block accepts one header vector per cycle while the output keeps up, and
sustains one output beat per cycle, 512 bits x 1.1 GHz = 563 Gb/s. A packet
with H header bytes and P payload bytes leaves in (H + P) / 64 beats, rounded
up, so the output beat rate and not the header rate limits the packet rate once
packets are longer than one beat. The payload queue covers the header latency
and the egress back-pressure. The measured throughput will be a figure of the
sustained workload run of the testbench, which is still to come.

The first beat of a packet leaves in cycle t + 9 of section 3.2 when the block
is idle and the first payload beat arrived no later than the header vector.
The payload path is built to pass the queue and the prefetch buffer in fewer
cycles than the header path, so that it does not set the latency.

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
table load a four-state simulation then keeps the fill level unknown, and
eg_tvalid with it. The kit model of fakeregfile_128x64 has a single-port
interface that does not match the LEF and Liberty views of the macro. The
project therefore has its own models of both macros (sim/fakeram_256x64.v and
sim/fakeregfile_128x64.v) with a plain write and the two-port interface, and
names them as the macro models in the sign-off configuration.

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
at 1 by case analysis. No path inside core_clk is multicycle.

All paths between the clocks pass the crossing of section 6. These paths are
bounded by set_max_delay of one core_clk period with no hold check. The reason
is that the data is held stable while the request (or the acknowledge) that
qualifies it passes two synchronizer flops, which takes longer than one core_clk
period, so only the skew among the data bits matters. The reset pins are
asynchronous inputs and are bounded in the same way.

5.2 Resets
----------

Each domain has its own reset pin. The reset asserts asynchronously and is
released through a two-flop synchronizer (dpr_reset_sync) whose flops have an
asynchronous clear. These two flops are the only ones in the block with an
asynchronous reset, and they are never scan flops. test_mode bypasses the
synchronizer, and in test the synchronized reset is the pin itself.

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
the Interface, section 5.

ID, STATUS, the staging words and the command register live in the cfg_clk
domain. A table command, a snapshot and a counter read cross to core_clk by a
four-phase handshake (dpr_cfg_cdc) whose data is held stable while the request
is up, and the answer of the core is held stable while the acknowledge is up.
Each request and acknowledge passes a two-flop synchronizer (dpr_sync).

Either side of the crossing can be reset alone. The reset state of the core is
therefore brought across to cfg_clk. An access that is pending when the core
enters reset, or that starts while it is in reset, ends with cfg_ack and sets an
error bit in STATUS. On leaving reset the core side waits for the request to be
low before it serves another one. The cfg side starts a new crossing only after
it has seen the acknowledge low since the core left reset. Together these two
rules ensure that no acknowledge from before a reset can complete a later
access.

7 Floorplan
===========

7.1 Outline and utilization
---------------------------

The core is a rectangle with a ratio of 1.5 to 1 and its long side east-west.
Utilization is counted at placement entry, after the scan flops are swapped in
and before any buffer is added, as the area of cells and macros over the core
area. The core is sized so that this is 46%, which gives about 215 um x 144 um
at the planned size (section 12). The floorplan script computes the core from
the synthesized area, and the measured value is recorded in runs/. Clock tree,
hold and repair buffers then raise utilization to about 51%. Rows run
east-west.

7.2 Placement by data flow
--------------------------

Both input streams enter at the north edge and the output leaves at the south
edge, so the header path and the payload path run north to south on the
vertical layers M5 and M7. The recirculation bus crosses east to west on the
horizontal layers M4 and M6. The sketch below shows the intended arrangement
at the planned size.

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
                      scan_*, test_mode            eg_* (579 pins)

   ET  emit-table macro     PQ  payload queue macro     ch  shared pin channel

Because the pins of a macro lie on one long edge, the macros are placed in pairs
whose pin edges face each other, one of the two mirrored. Each pair shares a
channel of about 16 um for the pins, their hold buffers and the logic that
drives them. The payload queue is two rows of two pairs in the
north-east quadrant under the payload capture registers. Its write data enters
the channels from the north and its read data leaves them to the south. The
emit table is one pair in the north-west corner under the register port, with
the entry decode logic to its east. Each macro keeps at least 15 um from the
core edge or sits flush with it, so that no short row between a macro and the
edge loses its taps.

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
M5      vertical     straps, and the macro grid over the macros' M4 bars
M6      horizontal   straps
M7      vertical     straps, which are the supply pins
======  ===========  ======================================================

The M8 straps of the chip feed the M7 straps where they cross them, and these
crossings are the power sources of the static IR analysis. The static drop is
at most 3% per rail, measured from the feed points, with each SRAM taken as
1.2 mW (an estimate, section 4). The drop in the grid of the chip above M7
adds to this figure and belongs to the budget of the chip. The power and drop of
the block will be figures of the routed sign-off run, with the activity of the
workload run of the testbench, which is still to come.

9 Clock tree
============

core_clk enters at the middle of the north edge and drives one tree of about
20,000 sinks. The macro clock pins join the register tree rather than a
separate macro tree, and the macro paths see the same insertion delay as the
flops around them. The clock of each register on a port path arrives within
30 ps of the mean arrival over those registers, because the port budgets leave
no room for skew at the boundary (section 12.4). cfg_clk has a small local tree
in the north-west around the register port. Flops, latches, clock gates and
clock buffers are LVT cells.

10 Scan
=======

The design is full scan. All flops are scan flops except the two flops of each
reset synchronizer, which have an asynchronous clear (section 5.2). The clock
gates are ICG cells whose test enable is scan_en, so the gated flops are clocked
during shift. The chains are stitched in the layout, and the RTL ties scan_out
to zero and leaves scan_in unread.

There are 24 chains, stitched by location and balanced so that the shortest
chain holds at least 90% of the flops of the longest. Where a chain passes from
cfg_clk flops to core_clk flops a lockup latch is placed between them. No chain
ends on the first flop of a synchronizer, so that no scan_out pin follows a flop
that samples another clock domain in the func mode. Shift runs at 100 MHz. A
shift simulation through each chain is one of the checks of the project.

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
of the cells that the update bans, in synthesis and in each repair step. The
trial placement is also timed with the updated capacitance to measure what it
costs, and the first sign-off keeps that much setup margin on the paths that it
hurts. Spare cells are placed at about 1% of the instances.

Outside the banned cells, flops, latches, clock gates and clock buffers are
LVT, and other logic is RVT, LVT or SLVT with SLVT at most 35% of the cells.

12 Sizes and margins
====================

12.1 Cells and area
-------------------

The planned netlist at ENTRIES = 12 holds about 52,000 cells, about 20,000 of
them flops. Most of the flops are in the header path, which carries the
1,024-bit vector and then the gathered slots through eight stages. The table
below derives the core area from these estimates. The first synthesis replaces
them, and the floorplan script repeats the calculation with its figures.

======================================  ============  ==============
Item                                    Count         Area (um2)
======================================  ============  ==============
Scan flops (SDFHx1, 0.3645 um2 each)    20,000        7,290
Other logic cells                       about 32,000  3,300
fakeram_256x64 (16.72 x 42.0 um)        2             1,404
fakeregfile_128x64 (8.36 x 33.6 um)     8             2,247
Total at placement entry                              14,241
Core at 46% utilization                               30,960
======================================  ============  ==============

A core of 30,960 um2 at a ratio of 1.5 to 1 is 215.5 um wide and 143.7 um
high.

12.2 Pins against tracks
------------------------

The block has 3,365 ports. North and south pins are on M5, whose vertical
tracks have a pitch of 48 nm, and east and west pins are on M4 (48 nm) and M6
(64 nm). The table below compares the pins of each edge with its tracks at the
planned size.

=====  =====  ============  ===============================  ================
Edge   Pins   Length (um)   Tracks                           Tracks per pin
=====  =====  ============  ===============================  ================
North  1,710  215           4,479 on M5                      2.6
South  629    215           4,479 on M5                      7.1
East   513    144           3,000 on M4, 2,250 on M6         see below
West   513    144           3,000 on M4, 2,250 on M6         see below
=====  =====  ============  ===============================  ================

The north edge is the tightest, with one pin for every 2.6 tracks. On the east
and west edges the pins are limited to the band below the macros. The payload
queue reaches about 82 um down from the north edge (15 um clearance and two rows
of 33.6 um), which leaves about 60 um. With one free track between pins, 257
pins on M4 need 24.7 um and 256 pins on M6 need 32.8 um, so the band is about
33 um high. Within that band the 513 wires of the bus take 43% of the M4 and M6
tracks.

12.3 Emit-table read
--------------------

The emit-table read is the stage of the header path that starts at a macro
output. Its budget at SS is shown below.

=======================================  ==========
Item                                     Time (ps)
=======================================  ==========
Period                                   909
Macro clock to output, 218 ps + 10%      240
Setup of the row register (slow slew)    55
Setup uncertainty                        27
Left for wiring from the macro pins      587
=======================================  ==========

The read takes 295 ps of its cycle, which leaves room for the wire from the
emit-table channel to the row register. The 5% OCV derate also comes out of the
remaining 587 ps. The payload queue reads into the prefetch buffer have the same
budget. The macro figures are typical only, so this budget is an estimate.

12.4 Port budgets
-----------------

Each port input goes straight into a flop and each output comes straight from
a flop. The only logic at the boundary is the reset AND on the handshake
outputs and, on eg_tready, the skid control beside its flop. The table below
shows what each functional budget leaves inside the block.

=====================  ==========  ===========  ===========  ================
Ports                  Period      Outside      Uncertainty  Inside
=====================  ==========  ===========  ===========  ================
hv_*, pl_*             909 ps      364 ps       27 ps        518 ps
eg_*                   909 ps      455 ps       27 ps        427 ps
rc_*                   909 ps      500 ps       27 ps        382 ps
cfg_*                  4,000 ps    1,800 ps     120 ps       2,080 ps
=====================  ==========  ===========  ===========  ================

On an input the time inside covers the wire, buffers and the setup of the
capture flop, and on an output the clock insertion delay, the clock to output
time and the wire. The 364 ps and 455 ps budgets bind, so the capture and launch
flops of hv_*, pl_* and eg_* sit within a few microns of their pins and their
clocks arrive within 30 ps of the mean (section 9). The recirculation stages
have more room at the pins but must cross the whole 215 um width between the
east and west strips in one cycle, on the horizontal layers with repeaters.
