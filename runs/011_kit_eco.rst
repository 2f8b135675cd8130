Run 011: kit-update ECO on the signed-off database
==================================================

This run applies the kit update to the database that run 010 signed off
(variant eco, commit 3597063) and closes it again by the ECO script
eco/kit_eco.tcl, in the same clone and build folder as run 010. The steps of
``make kit-eco`` were run by hand in two parts (edits, then routing and
reports, the commands of eco/kit_eco.mk), so that the edits could run beside
run 010's sign-off command and the routing after it, when the memory was
free. A first routing try beside the sign-off command was stopped by a
memory guard at 1.9 GB free, 20% into its first iteration.

Kit update
----------

``make kit-update`` (eco/kit_update.py) bans 90 cells (81 of them in the
loaded libraries: every SLVT flop, latch and clock gate, and every four-input
AOI and OAI cell) and scales the extraction rules and the wire estimates.
The extracted capacitance of a few nets of each layer group, kit against
update (8_kit_update_capacitance.txt):

.. code-block:: text

   group  net          length_um   share     kit_ff  update_ff   ratio
   lower  _000000_          34.1    0.98      7.415      8.300  1.1194
   lower  _000009_          25.2    1.00      4.510      5.052  1.1200
   lower  _000015_          36.4    1.00      6.607      7.399  1.1200
   upper  _000712_          22.1    0.73      2.814      3.082  1.0951
   upper  _000964_          43.1    0.89      5.058      5.489  1.0854
   upper  _001620_          74.5    0.95     17.618     19.132  1.0859

"lower" nets run on M2 to M4 for the share given, "upper" nets on M5 to M7.

Frozen database with the update applied
---------------------------------------

.. code-block:: text

   slow  setup wns_ps    -21.2  tns_ps     -207.9  failing_endpoints 30
   slow  hold  wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   fast  setup wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   fast  hold  wns_ps      0.0  tns_ps        0.0  failing_endpoints 0
   slow  max       -21.2  u_stack_fifo.u_head.q[641]$_DFF_P_/QN   u_beat_asm.u_out.q[29]$_DFF_P_/D
   slow  max       -12.1  u_stack_fifo.u_head.q[646]$_DFF_P_/QN   u_payload_queue.u_second.g_slice[5].u_gate.u_icg/ENA

The database holds no banned cell, so no flop, latch or gate had to be
replaced.

Edits
-----

=================================  ======================================
Edit                               Count
=================================  ======================================
Banned cells replaced              0
Threshold swaps to SLVT (logic)    137 (two rounds, 48 and 2 endpoints)
Sizing                             none needed after the swaps
Slew buffers                       4 on 3 nets
Hold buffers                       5
Cells placed (new), legalized      9, no other cell moved
Nets unrouted for routing          8
=================================  ======================================

With placement estimates and the update's capacitance, setup read -6.5 ps
on one endpoint after the edits, a port-to-port path (core_rst_n to
pl_tready) that the extraction of the frozen database does not fail; the
routed database's extraction decides.

Routing: stopped
----------------

flow/eco_route.sh (try 1, 14 threads) started detailed routing on
8_1_edit.odb after pin access. Its first iteration counted 0 violations at
20% and 1,503,696 at 30%, and its memory grew to 41.8 GB, so it was stopped
at 50% of that iteration before the machine ran out of memory:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 1503696 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net15938
       bbox = ( 43.704, 40.981 ) - ( 43.722, 41.004 ) on Layer M3

A read of 8_1_edit.odb afterwards (openroad, by hand) found:

- 330 signal nets without wires, where the script reports 8 nets unrouted
  (the nets of its 9 new cells). The frozen database has no open net
  (run 010's sign-off: 0 of 81,978 signal nets open), so the other 322 lost
  their wires in the ECO session itself, between loading and writing; which
  step removed them was not found.
- The markers are on scan-enable leaf nets (net15938, net15880, net15894,
  driven by placement buffers, 23 to 49 SE pins each), which keep their wires
  and guides.
- The 9 new cells are 5 hold buffers (BUFx2 in RVT) and 4 slew buffers.

A second read compared the masters of 6_final.odb and 8_1_edit.odb: 313 of
the 330 nets without wires belong to the 137 cells that the ECO swapped to
SLVT (315 nets in all), and the other 17 to the 9 new cells. The swaps were
made inside the incremental global route, which marks a swapped cell's nets
for rerouting. Commit 5101d02 makes the threshold swaps (and any swap of a
banned sequential cell to its twin) before the incremental global route
opens. The edits were run again with it (8 threads), with the same edits and
the same -6.5 ps estimate, and the read then found 17 nets without wires,
none of them on a swapped cell:

.. code-block:: text

   swapped instances 137, their nets 315, unrouted 17, of which on swapped cells 0

Routing, second try: stopped
----------------------------

flow/eco_route.sh then routed the new edit database (14 threads). Its first
iteration again counted 0 violations at 20% and 1,525,025 at 30%, with 38 GB
in use, and was stopped at 50%. The log lists 99 markers, three each on 33
nets (stack_data, u_beat_asm.rotated and placement-buffer nets), 43 on M2 and
56 on M3, so most of the count is not itemized there. The closure ECO's
route on run 009's database, with 666 changed cells, counted 2,672 after its
first iteration (run 010's record), so the jump is particular to this
variant. What differs: the 137 cells swapped to SLVT keep their wires here,
the variant kit_eco runs with the update's layer estimates and extraction
rules, and the ECO renames its new cells and nets with the ``kit_eco_`` prefix.
Which of them, if any, makes the count was not found in this run.

As a control, the signed-off database itself, with no edit, was given to
flow/eco_route.tcl in the variant kit_eco (14 threads). The router stopped
about 15% into its first iteration on a pin that no edit had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot_xbar.group_words\[2\]\[441\]$_DFF_P_/SE does not have access point

The same database in a variant with the flow's own settings (no update's
estimates or rules) stopped on the same pin at the same point. So detailed
routing run again on this routed database stops on a scan-enable pin
whatever the edits and the variant; flow/eco_route.sh retries on that stop
by removing the wires around the pin, which the two ECO tries above did not
need, since they stopped on the violation count first.

Not run
-------

The ECO's routing, its reports, the own checks on its netlist
(``make kit-eco-checks``), the changed and moved counts against their limits
(``make kit-eco-count``), the sign-off at level dpr_eco, the views after the
ECO and release 1.0.
