===============================
Nitratine-DPR Integration Notes
===============================

1 Block
=======

Nitratine-DPR is a flat hard block in ASAP7, a rectangle with a ratio of 1.5 to
1 and its long side east-west, about 227 um x 151 um at the size of its first
synthesis (Specification, section 12.1). The chip places one block for each
400 GbE port group. Header vectors and payload enter at the north edge, the
egress stream leaves at the south edge, and the recirculation bus crosses the
block from east to west. The block routes its signals on M1 to M7 and leaves M8 and M9
to the power grid of the chip. Its ports and their behavior are specified in
the Interface, and the floorplan in the Specification, section 7.

2 Reset
=======

Header vectors and payload packets are paired only by their count since the last
core reset. core_rst_n must therefore be asserted together with the resets of
both sources (the header output of the match-action pipeline and the payload
output of the packet buffer) and of the egress MAC, as one reset of the port
group. A core reset alone, with the sources running on, pairs every later header
vector with the wrong payload, and leaves the MAC with a packet that never ends.

cfg_rst_n resets only the register port and may be asserted alone. A request
held through a cfg reset is served as a new one afterwards, so a held TBL_CMD
write then writes zero staging words into its template. The requester must
therefore be reset with cfg_rst_n or drop cfg_req. Each reset pin is held low
for at least one cycle of its clock. The recirculation bus has no reset and
keeps its two-cycle delay through both resets, so its neighbors need not be
reset with the block.

3 Pins
======

The pins are grouped by edge as the table below shows.

=====  =====  ==========================================================
Edge   Pins   Ports
=====  =====  ==========================================================
North  1,710  cfg_*, cfg_clk and cfg_rst_n at the west end, hv_* with
              core_clk and core_rst_n at the middle, pl_* at the east end
South  629    eg_* in lane order from the west end, then scan_en,
              test_mode and the scan_in and scan_out pairs at the east end
East   513    rc_in_valid, rc_in_data
West   513    rc_out_valid, rc_out_data
=====  =====  ==========================================================

The north and south pins are on M5. The recirculation pins lie at heights below
the block's macros, on M4 and M6, and bit i of rc_in_data and bit i of
rc_out_data are at the same height on the same layer (rc_in_valid and
rc_out_valid likewise). The neighbors east and west should place their ends of
the bus at the same heights, so that the bus runs straight through the block.

The exact pin positions are in doc/pin_order.csv, one row a port in order
round the edge (south, east, north, west), with its direction, edge, layer
and pin centre in um from the die's lower left corner, and the two supply
ports last. scripts/pin_order.tcl writes it from the floorplan database
(``make pin-order``); the pins do not move after the floorplan. The LEF
abstract of the hand-off views gives the pin shapes.

4 Power
=======

The supply pins of the block are its vertical M7 straps. The straps of each rail
lie every 10.8 um, the first VSS strap 4.16 um and the first VDD strap 5.216 um
from the west edge of the die. The static IR analysis of the block takes its
power sources where the chip's M8 straps cross these straps, and it assumes the
M8 grid below.

==========================  ==================================================
Item                        Assumed M8 grid of the chip
==========================  ==================================================
Direction                   east-west, across every M7 strap of the block
Pitch of each rail          21.6 um
VDD straps                  10.8 um from the south edge of the die, then every
                            21.6 um
VSS straps                  21.6 um from the south edge of the die, then every
                            21.6 um
==========================  ==================================================

The chip grid must feed the block at least at these points. A sparser M8 grid,
or one at other heights, voids the IR result of the block, which must then be
run again with the real feed points. The limit is a static drop of 3% per rail
from the feed points, with each SRAM taken as 1.2 mW (an estimate). The drop in
the M8 and M9 grid of the chip comes on top of it and must fit in the share of
the supply budget that the chip keeps for its own grid.

5 Clocks
========

core_clk (1.1 GHz) and cfg_clk (250 MHz) are asynchronous, and both enter at
the north edge. core_clk enters at the middle of the edge, where the block's
clock tree starts, and cfg_clk at the west end near the register port. The
block has no other clock and divides neither. In the shift mode both clocks run
at 100 MHz from their own pins, in phase.

The register crossing recovers from a core reset only within a range of clock
rates, so the func mode must keep cfg_clk at 250 MHz and core_clk faster than
cfg_clk and at no more than 1.3 GHz (Specification, section 6).

In the func mode scan_en and test_mode must be tied to 0. scan_in may be left
at any value and scan_out left open. In the shift mode scan_en and test_mode
are held at 1, and core_rst_n and cfg_rst_n must be held deasserted for the
whole of a shift.

Port budgets count from the mean clock arrival at the block's core_clk
registers. Every port register arrives within 30 ps of that mean, and
within 30 ps of the mean over the port registers, at SS, TT and FF
(scripts/port_skew.sh on the extraction of the routed block). The table
below gives the offsets at SS of release 1.2 (runs/021_port_skew.rst),
against the mean over all core_clk flops.

===============================  ===================  ==========================
Registers                        Clock branch         Offset from the mean, SS
===============================  ===================  ==========================
hv_* capture                     own clock gate       +4.3 to +13.8 ps
pl_* capture                     own branch head      -19.6 to -8.3 ps
rc_in_* capture                  own branch head      -11.5 to -1.2 ps
eg_tdata                         eight gate slices    -14.9 to +7.1 ps
eg_tkeep, eg_tlast, eg_tvalid    register tree        +0.5 to +20.2 ps
rc_out_*                         register tree        -5.2 to +14.0 ps
hv_*, pl_* handshakes            register tree        -12.7 to -3.2 ps
===============================  ===================  ==========================

6 Port drivers and loads
========================

The constraints of every mode and the sign-off configuration assume the
drivers and loads below on every port. The chip must not drive the pins more
weakly or load them more heavily than this.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Driver of every input       BUFx4_ASAP7_75t_L of the neighbor
Load on every output        4 fF outside the block
Load on every input         4 fF outside the block
==========================  ==================================================

The 4 fF stand for about 20 um of upper-metal wire (3.5 fF) and one input pin
of the neighbor. A longer wire on the chip side needs a repeater next to the
block.

7 Traffic rules
===============

The two input links are independent, and the sources must keep them so. The
payload queue and its prefetch buffer hold 131 beats (8,384 bytes), and a
longer payload packet can only drain once its header vector has arrived. The
payload source must therefore not wait for a header vector to be accepted, and
the header source must not wait for pl_tready, or the two can lock each other.

The egress MAC must accept packets back to back, because the first beat of a
packet can follow the last beat of the previous one in the next cycle. A
packet starts as soon as its header vector and first payload beat are in, so a
pause of the payload source inside a packet reaches the egress as a gap inside
the output packet. Either the egress MAC accepts such gaps, or the packet
buffer sends the beats of each packet back to back. The emit
table is undefined after power-up, and software must write every template in
use before its first header vector arrives. Core resets leave the table as it
is.

8 Figures of the built design
=============================

The figures below are those of run 021 (runs/021_port_skew.rst, commit
1c33bad), which signed off both levels with the release bars. They come
from the sign-off command's report of that run unless the row says
otherwise.

==================================  ==============================================
Item                                Run 021, level dpr
==================================  ==============================================
Outline                             227.61 x 151.74 um (34,538 um2), pins as in
                                    doc/pin_order.csv
core_clk latency, mean of the       343.6 ps SS, 255.1 ps TT, 205.0 ps FF
registers
cfg_clk latency, mean of the        340.4 ps SS, 256.9 ps TT, 209.6 ps FF
registers
core_clk port registers from the    at most 20.2 ps SS, 18.5 ps TT, 17.7 ps FF
mean (3,239 registers)              (limit 30 ps)
cfg_clk port registers from the     at most 6.6 ps SS (183 registers)
mean
Output clock-to-output, eg_tvalid,  580.9 ps SS, 431.5 ps TT, 345.3 ps FF, rise,
smallest load and slew              clock latency included (Liberty views of
                                    ``make views-frozen`` on this database,
                                    each corner in a session of its own)
Power, workload at TT               54.20 mW
Static IR drop of the block         0.81% VDD, 1.30% VSS (limit 3% per rail),
                                    with the feed points of section 4
SLVT share                          5.92% (cell check)
==================================  ==============================================

The chip's budget for its own M8 and M9 grid is what the supply budget leaves
above the block's 1.30%. Release 1.1 (runs/020_release_1_1.rst, commit
356a55e) had a mean core_clk latency of 340.1 ps at SS, port registers up
to 37.7 ps from the mean and eg_tvalid at 569.4 ps SS.

9 Kit update
============

The kit update (doc/kit_update.rst) bans every SLVT flop, latch and clock gate
and every four-input AOI and OAI cell, and raises wire capacitance by 12% on
M2 to M4 and 8% on M5 to M7. Run 021's database of level dpr uses none of
the banned cells. With the update's extraction it misses setup by 19.6 ps
at SS on 21 endpoints and has no hold miss. The kit-update ECO of run 021
swaps 121 logic cells to SLVT and needs no other edit: no cell is added or
moved and no wire is routed again, on the same outline, pins, pin order and
placement (0.149% of the instances changed, none moved); the block is
signed off again at level dpr_eco. The port budgets, drivers, loads and
reset rules above do not change with the update. What changes for the
integrator, from run 021's report at dpr_eco and the views of ``make
views-kit-eco`` on its database:

==================================  ==============================================
Item                                Run 021, dpr_eco (dpr in brackets)
==================================  ==============================================
core_clk latency, mean of the       352.9 ps SS, 261.7 ps TT, 210.2 ps FF
registers                           (343.6, 255.1, 205.0)
cfg_clk latency, mean of the        345.7 ps SS, 261.0 ps TT, 213.1 ps FF
registers                           (340.4, 256.9, 209.6)
core_clk port registers from the    at most 20.0 ps SS, 18.2 ps TT, 17.6 ps FF
mean                                (20.2, 18.5, 17.7); limit 30 ps
Clock-pin slew at TT                55.9 ps (51.6 ps); limit 60 ps
Output clock-to-output, eg_tvalid,  596.1 ps SS, 442.6 ps TT, 354.2 ps FF
smallest load and slew, rise        (580.9, 431.5, 345.3)
Power, workload at TT               55.13 mW (54.20 mW)
Static IR drop of the block         0.82% VDD, 1.33% VSS (0.81%, 1.30%)
SLVT share                          6.07% (5.92%)
==================================  ==============================================

A chip timed with the first delivery's views should take the second's:
eg_tvalid leaves 9 to 15 ps later and cfg_ack 4 to 7 ps later (the other
outputs were not compared here), and the block's mean clock latency is 3 to
10 ps longer, since the update's wire capacitance slows the same clock
wires.

