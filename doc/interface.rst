=======================
Nitratine-DPR Interface
=======================

1 Ports
=======

1.1 Port list
-------------

Nitratine-DPR has four streams on core_clk (header vector, payload, egress and
recirculation), a register port on cfg_clk, and test ports. Every port is
sampled or driven at the rising edge of its clock. The block has 3,365 ports,
listed below in the order of the top module (dpr). The edge is the side of the
block on which the pins lie, and the budget is the delay outside the block in
the func mode, as input delay on an input and output delay on an output.

==============  ===  =====  ========  =====  ==========================
Port            Dir  Width  Clock     Edge   Budget
==============  ===  =====  ========  =====  ==========================
core_clk        in   1                north
core_rst_n      in   1      async     north  asynchronous, active low
cfg_clk         in   1                north
cfg_rst_n       in   1      async     north  asynchronous, active low
hv_valid        in   1      core_clk  north  364 ps
hv_ready        out  1      core_clk  north  364 ps
hv_data         in   1024   core_clk  north  364 ps
hv_hdr_valid    in   16     core_clk  north  364 ps
hv_template     in   8      core_clk  north  364 ps
pl_tvalid       in   1      core_clk  north  364 ps
pl_tready       out  1      core_clk  north  364 ps
pl_tdata        in   512    core_clk  north  364 ps
pl_tkeep        in   64     core_clk  north  364 ps
pl_tlast        in   1      core_clk  north  364 ps
eg_tvalid       out  1      core_clk  south  455 ps
eg_tready       in   1      core_clk  south  455 ps
eg_tdata        out  512    core_clk  south  455 ps
eg_tkeep        out  64     core_clk  south  455 ps
eg_tlast        out  1      core_clk  south  455 ps
rc_in_valid     in   1      core_clk  east   500 ps
rc_in_data      in   512    core_clk  east   500 ps
rc_out_valid    out  1      core_clk  west   500 ps
rc_out_data     out  512    core_clk  west   500 ps
cfg_req         in   1      cfg_clk   north  1.8 ns
cfg_write       in   1      cfg_clk   north  1.8 ns
cfg_addr        in   10     cfg_clk   north  1.8 ns
cfg_wdata       in   32     cfg_clk   north  1.8 ns
cfg_ack         out  1      cfg_clk   north  1.8 ns
cfg_rdata       out  32     cfg_clk   north  1.8 ns
scan_en         in   1                south  static in func (section 8)
test_mode       in   1                south  static in func (section 8)
scan_in         in   24     core_clk  south  273 ps (section 8)
scan_out        out  24     core_clk  south  273 ps (section 8)
==============  ===  =====  ========  =====  ==========================

core_clk runs at 1.1 GHz (909 ps) and cfg_clk at 250 MHz (4 ns). The two clocks
are asynchronous. In the func mode each output of a stream or of the register
port is driven from a flop. The only logic between that flop and the pin is the
AND with the synchronized reset on hv_ready, pl_tready, eg_tvalid and cfg_ack
(section 6), and the AND with cfg_ack on cfg_rdata. No input other than a reset
pin reaches an output in the same cycle.

1.2 Byte and lane order
-----------------------

Byte b of any bus is bits [8b+7:8b], and byte 0 is the first byte on the wire.
Keep bit k qualifies byte k, which is called lane k. Slot s of the header vector
is hv_data[64s+63:64s], so its byte 0 is hv_data[64s+7:64s]. Halfword h of a
slot is its bytes 2h and 2h+1.

2 Packet function
=================

2.1 Emit-table row
------------------

Each value of hv_template selects one 128-bit row of the emit table, which
software writes through the register port (section 5.4). The block is built
with ENTRIES = 10, which the ID register reports. Entry k of the row, for k from
0 to ENTRIES - 1, occupies bits [10k+9:10k] as shown in the table below.

=================  ====================  ==========================================
Row bits           Field                 Meaning
=================  ====================  ==========================================
[10k+9:10k+6]      slot                  slot of the header vector, 0 to 15
[10k+5:10k+2]      valid_select          index into hv_hdr_valid, 0 to 15
[10k+1:10k]        halfwords_minus_one   number of halfwords emitted, minus one
[123:120]          count                 number of entries in the list
all other bits                           stored and read back, no function
=================  ====================  ==========================================

The row format keeps room for 12 entries. At ENTRIES = 10 the bits of entries
10 and 11 ([119:100]) count among the other bits, so they are stored and read
back but ignored. The table content is undefined after power-up, so each
template in use must be written before its first header vector arrives.

2.2 Header stack
----------------

Entry k survives when k is below count, k is below ENTRIES, and
hv_hdr_valid[valid_select] is 1. A count above ENTRIES thus acts as ENTRIES. A
surviving entry emits halfwords 0 to halfwords_minus_one of its slot, which is
2 to 8 bytes starting at the slot's byte 0.

The header stack is the sequence of the surviving entries' halfwords in
increasing k. Its length H is its byte count, which is even and lies between 0
and 80. For example, a row with count 2, entry 0 = (slot 3, valid_select 0,
halfwords_minus_one 3) and entry 1 = (slot 7, valid_select 5,
halfwords_minus_one 0) gives, with hv_hdr_valid[0] = 1 and hv_hdr_valid[5] = 0,
a stack of the eight bytes of slot 3 and H = 8.

2.3 Output packet and pairing
-----------------------------

Header vector n is the n-th vector accepted since the last core reset, counting
from 0. Payload packet 0 is made of the beats accepted after that reset up to
and including the first beat with pl_tlast = 1, and payload packet n + 1 of the
beats after the end of packet n up to and including the next beat with
pl_tlast = 1. Header vector n belongs to payload packet n.

The output packet n is the header stack of vector n followed by all payload
bytes of payload packet n (section 3.2), in order. Its length is H plus the
payload byte count, and it is not empty, because a payload packet carries at
least one byte.

3 Streams
=========

3.1 Handshakes
--------------

The header vector (hv_valid, hv_ready), the payload (pl_tvalid, pl_tready) and
the egress (eg_tvalid, eg_tready) use the AXI4-Stream handshake. A transfer
takes place at the edge ending a cycle in which valid and ready are both high.
The sources are expected to hold an offer stable until it is accepted, and the
block does the same on the egress. Once eg_tvalid is high it stays high, with
eg_tdata, eg_tkeep and eg_tlast stable, until the cycle in which eg_tready is
high. The only exception is a core reset, which drops eg_tvalid at once.

The two input links are independent. The block never makes hv_ready wait for a
payload beat or pl_tready wait for a header vector, except through the capacity
of the header path and of the payload queue.

3.2 Payload beats
-----------------

A beat with pl_tlast = 0 carries 64 bytes whatever pl_tkeep is. A beat with
pl_tlast = 1 carries c bytes (lanes 0 to c - 1), where c is the number of
consecutive ones in pl_tkeep starting at lane 0, and c = 1 when lane 0 is not
kept. Bytes beyond c are dropped.

A beat is malformed when it is accepted with pl_tlast = 0 and pl_tkeep other
than all ones, or with pl_tlast = 1 and pl_tkeep not equal to 2^c - 1 for some c
from 1 to 64. A pl_tkeep of zero is therefore malformed. A malformed beat is
still accepted and forwarded by the rule above, and it is counted (section 5.5).

3.3 Output beats
----------------

Each beat of an output packet but the last carries 64 bytes, with eg_tkeep all
ones and eg_tlast = 0. The last beat carries 1 to 64 bytes, with eg_tkeep
contiguous from lane 0 and eg_tlast = 1. The bytes of eg_tdata outside eg_tkeep
have no meaning. Byte i of the output packet leaves in beat i div 64, lane
i mod 64.

3.4 Throughput and latency
--------------------------

The block sustains one output beat per cycle, 512 bits at 909 ps or 563 Gb/s.
A packet starts only once its header vector and its first payload beat have
both been accepted, even when its first output beat holds header bytes only.
Only the first payload beat is waited for. A gap inside a payload packet
reaches the egress as a gap inside the output packet, so the egress MAC must
accept such gaps, or the packet buffer must send the beats of a packet back
to back (integration notes). From then on the block never holds back an
output beat whose bytes have arrived. With eg_tready high, the beats of a packet leave in consecutive
cycles, and the first beat of a packet follows the last beat of the previous
one in the next cycle, as long as the header vector and the payload beats
that a beat needs (for the first beat, at least the first payload beat) were
accepted at least 11 cycles before it leaves.

The block accepts one header vector per cycle while the output keeps up. When
each packet fits into one output beat, its payload beat is accepted no later
than its header vector, and eg_tready is high, hv_ready is high in all cycles
except the bubble of a table access (section 7) and the first 4 cycles
after a core reset (counted as in section 6.1).

The latency is defined for an idle block, in which no earlier packet remains
and eg_tready is high from cycle t on. If the header vector is accepted in
cycle t and the first payload beat of its packet was accepted in cycle t or
before, the first beat of the output packet is presented (eg_tvalid high) in
cycle t + 11 at the latest.

3.5 Back-pressure
-----------------

The payload queue holds 128 beats, and a prefetch buffer ahead of the assembler
holds 3 more. A payload beat is waiting from its acceptance until the last of
its bytes has left on the egress. pl_tready is low only while at least 128
accepted beats are waiting, during a core reset and in the first 4 core_clk
cycles after it (counted as in section 6.1). While no beat can leave (no header
vector accepted yet), pl_tready stays low from the 131st accepted beat on.
pl_tready comes from a register, so the block counts a beat as arriving in every
cycle in which pl_tready is high. With gaps in pl_tvalid it can therefore fall
for single cycles once 130 beats are waiting.

The header path holds 9 header vectors between the pins and the assembler. A
header vector is waiting from its acceptance until the last beat of its packet
has left on the egress. hv_ready is low only while at least 8 accepted header
vectors are waiting, in the one bubble cycle of a table access, during a core
reset and in the first 4 core_clk cycles after it (section 6.1). While no packet
can start (no payload beat accepted yet), hv_ready stays low from the 9th
accepted vector on. The header path fills when the output falls behind the
header vectors, which happens under egress back-pressure, with packets longer
than one output beat, or when payload is late.

4 Recirculation bus
===================

The block passes the recirculation bus through two flop stages with no other
function. In every cycle t, rc_out_valid and rc_out_data equal rc_in_valid and
rc_in_data of cycle t - 2. This holds through a reset of either domain, because
the two stages have no reset, valid included. After power-up rc_out_valid is
unknown until two core_clk edges have passed with rc_in_valid known.

5 Register port
===============

5.1 Protocol
------------

The register port is synchronous to cfg_clk. cfg_addr is a word address, and
the registers are 32 bits wide. The requester raises cfg_req together with
cfg_write, cfg_addr and cfg_wdata, and holds all four until the cycle in which
cfg_ack is high. cfg_ack is high for exactly one cycle per request, and the
access completes at the edge ending that cycle. In that cycle cfg_rdata carries
the read data of a read, and zero in the cfg_ack cycle of a write. In every
cycle with cfg_ack low, cfg_rdata is zero.

cfg_ack comes from a flop, so it is never high in the first cycle of a request.
The requester may present the next request in the cycle after cfg_ack, and
cfg_req may stay high across the two requests. There is only one request at a
time, so register accesses take effect in the order of the requests. An access
to an unmapped address completes normally, a read of it returns zero, and a
write to it does nothing. A write to a read-only register also completes and
does nothing.

A write of TBL_CMD, a write of CNT_SNAPSHOT and a read of a CNT word cross to
core_clk. Every other access, including those to unmapped addresses, is served
in the cfg_clk domain, and its cfg_ack comes in the second cycle of the request,
also while the core is in reset. A crossing access is acknowledged when the
core has done it, within 24 cfg_clk cycles of its first cycle while the core is
out of reset, whatever the streams do. Section 7 gives the outcome when a core
reset meets a crossing access.

5.2 Address map
---------------

The registers are listed below. The reset column names the reset that clears
the register to zero.

=============  =============  ======  ===================  ==================================================
Address        Name           Access  Reset                Contents
=============  =============  ======  ===================  ==================================================
0x000          ID             RO                           0x4450_520A (0x4450_5200 + ENTRIES)
0x001          STATUS         RO/W1C  cfg_rst_n (ABORTED)  reset and error flags (section 5.3)
0x004          TBL_DATA0      RW      cfg_rst_n            staging word, row bits [31:0]
0x005          TBL_DATA1      RW      cfg_rst_n            staging word, row bits [63:32]
0x006          TBL_DATA2      RW      cfg_rst_n            staging word, row bits [95:64]
0x007          TBL_DATA3      RW      cfg_rst_n            staging word, row bits [127:96]
0x008          TBL_CMD        RW      cfg_rst_n            table command (section 5.4), reads back bits 31
                                                           and [7:0] of the last command written
0x00C          CNT_SNAPSHOT   WO                           a write of any value takes a snapshot of all
                                                           counters, a read returns zero
0x010 + 2k     CNT_k_LO       RO      core_rst_n           snapshot of counter k, bits [31:0]
0x011 + 2k     CNT_k_HI       RO      core_rst_n           snapshot of counter k, bits [47:32] in [15:0],
                                                           bits [31:16] zero
=============  =============  ======  ===================  ==================================================

k runs from 0 to 6, so the counter words occupy addresses 0x010 to 0x01D.

5.3 STATUS
----------

STATUS holds two flags, shown below. Its other bits read as zero.

=====  ==========  ======  ==============================================================
Bit    Name        Access  Meaning
=====  ==========  ======  ==============================================================
0      CORE_RESET  RO      the core domain is in reset, as seen through a synchronizer
1      ABORTED     W1C     set when a crossing access was ended by a core reset, cleared
                           by writing 1 or by a cfg reset
=====  ==========  ======  ==============================================================

CORE_RESET is 1 in every STATUS read presented 4 cfg_clk cycles or more after
core_rst_n falls. It falls only after the core side of the crossing has resumed,
at least 15 core_clk cycles after core_rst_n rises, and with core_rst_n kept
high it is 0 in every STATUS read presented 20 core_clk cycles plus 6 cfg_clk
cycles or more after the rise. After a cfg reset, a STATUS read presented in the
first three cfg_clk cycles after cfg_rst_n rises returns CORE_RESET 1 while the
synchronizers of the cfg side settle. A core reset that begins and ends while
the cfg domain is in reset may not show in it.

5.4 Table access
----------------

A row is written by writing it into TBL_DATA0 to TBL_DATA3 and then writing
TBL_CMD with bit 31 = 0 and the template in bits [7:0]. A row is read back by
writing TBL_CMD with bit 31 = 1 and the template in bits [7:0]. The block then
copies the row into TBL_DATA0 to TBL_DATA3, from where it is read. In both cases
cfg_ack for the TBL_CMD write comes when the core has done the access, so a
following read of the staging words returns the row. Bits [30:8] of TBL_CMD have
no function, are not stored, and read as zero. The staging words are ordinary
read and write registers outside a read-back. A read-back that a core reset
aborts leaves TBL_DATA0 to TBL_DATA3 unchanged.

5.5 Counters
------------

The seven counters run on core_clk, are 48 bits wide and wrap. A core reset
clears them and their snapshot, and a cfg reset leaves them. The events they
count are listed below, each counted once in a cycle in which its condition
holds.

===  ===========  ==============================================================
k    Name         Condition
===  ===========  ==============================================================
0    HV_ACCEPTED  hv_valid and hv_ready
1    PACKETS_OUT  eg_tvalid and eg_tready and eg_tlast
2    BEATS_OUT    eg_tvalid and eg_tready
3    BEATS_IN     pl_tvalid and pl_tready
4    STALLS_IN    (hv_valid and not hv_ready) or (pl_tvalid and not pl_tready)
5    STALLS_OUT   eg_tvalid and not eg_tready
6    MALFORMED    a malformed payload beat is accepted (section 3.2)
===  ===========  ==============================================================

Nothing is counted while core_rst_n is low. Stall cycles in the first four
core_clk cycles after core_rst_n rises may or may not be counted. The CNT words
return the values of the last snapshot, so CNT_k_LO and CNT_k_HI always come
from the same core_clk cycle.

6 Resets
========

6.1 Core reset
--------------

core_rst_n asserts asynchronously and is held low for at least one core_clk
cycle. While it is low, hv_ready, pl_tready and eg_tvalid are low, so no
transfer completes on the header, payload or egress stream. A core reset drops
every header vector, payload beat and packet in the block. An output packet that
it cuts is not completed, and no eg_tlast is sent for it. The counters and their
snapshot clear, and pairing restarts at zero. The emit table keeps its content,
because the macros have no reset. STATUS CORE_RESET shows the core reset
(section 5.3).

hv_ready and pl_tready rise within 4 core_clk cycles after core_rst_n rises,
counted from the first core_clk edge after core_rst_n rises.
The register port and the recirculation bus keep working through a core reset,
apart from the crossing accesses (section 7).

6.2 Cfg reset
-------------

cfg_rst_n asserts asynchronously and is held low for at least one cfg_clk cycle.
While it is low, cfg_ack is low. A cfg reset clears STATUS ABORTED, the staging
words and TBL_CMD, and abandons a register access in flight. The emit table, the
counters and the streams keep running.

6.3 Outputs during reset
------------------------

While a reset pin is low and its clock runs, the handshake outputs of its domain
(hv_ready, pl_tready and eg_tvalid, or cfg_ack) are 0. After both resets have
been applied, no control output is unknown, also after a table load. The
control outputs are hv_ready, pl_tready, eg_tvalid, cfg_ack, and eg_tlast and
eg_tkeep in a cycle with eg_tvalid high. rc_out_valid follows rc_in_valid as
section 4 states.

7 Conflicts
===========

The table below states the outcome wherever two requests meet on one address or
resource, and says where the order is free. Before, after and between refer to
time at the ports, across the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - Table write and a lookup of the same template
     - A header vector accepted before cfg_req rose for the TBL_CMD write uses
       the old row, and one accepted after its cfg_ack uses the new row. One
       accepted in between uses the old row or the new row, never a mixture of
       the two.
   * - Table read-back and a lookup
     - The read-back returns the row as last written. Lookups are not affected.
   * - Table access and a held header path
     - With eg_tready low for any time, a table write or read-back still
       completes within the time of section 5.1. Every packet uses the row
       that was in force when its header vector was accepted.
   * - Table access and back-to-back header vectors
     - Each access takes one bubble cycle, in which hv_ready is low.
   * - Snapshot and counter events
     - A snapshot includes every event before cfg_req rose for the
       CNT_SNAPSHOT write and no event after its cfg_ack. Events in between
       fall either way. All seven counters are sampled in the same core_clk
       cycle.
   * - Two register requests
     - They cannot overlap. Each takes effect in request order.
   * - Crossing access pending when core_rst_n falls
     - A crossing access (TBL_CMD write, CNT_SNAPSHOT write or CNT read) ends
       with one cfg_ack, within 24 cfg_clk cycles of the later of the
       access's first cycle and the fall of core_rst_n. If the core had
       already finished it, it is served normally. Otherwise it is aborted,
       which means that cfg_rdata is zero, STATUS ABORTED is set, and a
       TBL_CMD write may or may not have taken effect in the table. No
       acknowledge from before the reset completes a later access.
   * - Crossing access presented while core_rst_n is low
     - The access waits for the core to leave reset and is acknowledged within
       16 cfg_clk cycles even if the core stays in reset. If core_rst_n is
       still low when cfg_ack comes, the access was aborted as above. If
       core_rst_n rose before, the access is either aborted or served
       normally.
   * - Crossing access presented after core_rst_n rises and before STATUS
       CORE_RESET reads 0
     - It is either aborted or served normally and returns its own data. The
       first crossing access presented after STATUS CORE_RESET reads 0 is
       served normally.
   * - Access to a cfg-domain register and a core reset
     - It completes normally. The core reset does not affect it.
   * - Register access and a cfg reset
     - The access is abandoned and gets no cfg_ack. A crossing access may or
       may not take effect in the core (a table write may be done), at the
       latest before the next crossing access takes effect. No later access
       is disturbed. A request still held when the cfg domain leaves reset is
       served as a new one, so a held TBL_CMD write then writes the staging
       words as the reset left them (zero) into its template. A requester
       outside the cfg reset must therefore drop cfg_req or be reset with
       cfg_rst_n.
   * - Request presented in the first cycle after cfg_rst_n rises
     - It completes normally. Its cfg_ack comes once the cfg domain has left
       reset, within 4 cfg_clk cycles plus the access time.
   * - Core reset alone in mid-traffic
     - The effects are those of section 6.1. The cfg domain, the table and the
       recirculation bus are not affected, apart from crossing accesses.
   * - Cfg reset alone in mid-traffic
     - The effects are those of section 6.2. The streams and the counters are
       not affected.
   * - Stream transfer offered in the first cycle after core_rst_n rises
     - The transfer waits for ready, which rises within 4 core_clk cycles, and
       is then processed normally. The first header vector and the first
       payload packet after the reset are pair number 0.
   * - Lookup of a template never written since power-up
     - The header stack comes from whatever the row holds. The payload and
       later packets are not affected.

8 Scan and test ports
=====================

The test ports are listed below with their values in the func mode.

==========  ==========  ===============================================================
Port        Func mode   Use
==========  ==========  ===============================================================
scan_en     0           shift enable of the scan flops, test enable of the clock gates
test_mode   0           bypasses both reset synchronizers, so that the reset pins act
                        directly
scan_in     any         inputs of the 24 scan chains
scan_out    don't care  outputs of the 24 scan chains
==========  ==========  ===============================================================

The chains are stitched in the layout. In the RTL scan_out is tied to zero and
scan_in is unread, scan_en drives only the test enables of the clock gates, and
test_mode acts only on the reset synchronizers. Chain i runs from scan_in[i] to
scan_out[i], and the chains are balanced so that the shortest holds at least 90%
of the flops of the longest. Shift runs at 100 MHz with scan_en and test_mode at
1 and both clocks from their own ports in phase. The port budgets of the shift
mode are given in the Specification, section 12.4.
