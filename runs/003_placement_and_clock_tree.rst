Run 003: placement and clock tree of the RTL of 3bef4ce
=======================================================

The RTL of commit 3bef4ce was taken through synthesis, floorplan, scan
stitching, placement and the clock tree with the flow of commit e91f22d and
the scan stitch of commit f536cdf (``make place``, then ``make cts``, 8
threads). The reports are under ``build/flow/reports/asap7/dpr/base/``.

Synthesis and placement
-----------------------

Synthesis gave 68,469 standard cells and 17,774 flops, 0.04% from run 001.
The floorplan scripts kept the 226.8 x 151.2 um die, and the scan swap brought
utilization at placement entry to 46.08%. The stitch built 24 chains of 740
and 741 flops (0.14% apart), with two lockup latches in chain 0, the one chain
that holds the 330 cfg_clk flops. The placed timing reports read:

.. code-block:: text

   parasitics               kit wire capacitance
   wns_ps                   16.7
   failing_endpoints        0
     16.7  u_core_reset_sync.u_second_stage/QN   eg_tvalid
   parasitics               update wire capacitance
   wns_ps                   -7.1
   failing_endpoints        1

The update's capacitance costs 24 ps on the worst path, which is the
synchronized core reset gating eg_tvalid. That path leaves the reset
synchronizer through the test-mode bypass and the buffer tree that also
resets every flop. A copy of the synchronized reset for the handshake
outputs alone would shorten it. That change waits for the end of the first full pass,
together with any others it calls for.

Clock tree
----------

The tree was built with the macros' clock pins held off it and hung on the
nearest register-tree leaf afterwards, and the SDC was read again with the
tree built. The slow-corner report after the tree and its repair read:

.. code-block:: text

   wns_ps                   -33.4
   failing_endpoints        1
    -33.4  eg_tready   u_beat_asm.u_out_gate.u_icg/ENA
   slow     worst_hold_ps    -24.4  tns_ps    -7679.9  failing_endpoints 725
    -24.4  u_slot_xbar.group_words[1][174]/QN  u_slot_xbar.data_select[734]/SI
    -21.9  pl_tdata[474]                       u_payload_queue.in_data[474]/D

The setup miss is the egress clock gate's enable. eg_tready arrives 455 ps
after the mean clock edge, and the gate's own clock pin sits near the root of
the tree, ahead of the registers it gates, so its enable check has less of
the cycle than a register would. The hold misses are short scan hops between
flops on different gated branches and payload inputs whose capture flops are
clocked later than the mean. Hold repair inserted 4,464 buffers and stopped
with 725 endpoints left. The cell count rose from 70,368 to 87,660, and the
SLVT share is 6.3% with no banned cell.

The figures before and after the tree are compared below.

======================  ===========  ===========
Figure                  Placement    Clock tree
======================  ===========  ===========
Cells                   70,368       87,660
Cell area (um2)         11,603.6     13,183.0
Setup WNS, SS (ps)      +16.7        -33.4
Hold WNS, SS (ps)       --           -24.4
SLVT share              6.9%         6.3%
======================  ===========  ===========

.. image:: img/003_place.png
   :width: 600

Not covered: the fast corner's hold figure after repair, and the skew at the
port registers against the 30 ps limit, which the sign-off run measures.
