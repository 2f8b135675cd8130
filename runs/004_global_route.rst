Run 004: global routing of the RTL of 3bef4ce
=============================================

The clock-tree database of run 003 was routed globally on M2 to M7 with the
flow of commit dc22717, which makes global routing a stage of its own
(``make grt``, 8 threads, 4 minutes 36 seconds of routing after 7 minutes of
pin access). The reports are ``grt_*.txt`` under
``build/flow/reports/asap7/dpr/base/``.

Routing
-------

The router found room everywhere. Its final congestion report read:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              738773        365839           49.52%             0 /  0 /  0
   M3             1057915        487386           46.07%             0 /  0 /  0
   M4              812447        339681           41.81%             0 /  0 /  0
   M5              819500        140800           17.18%             0 /  0 /  0
   M6              557097        178076           31.96%             0 /  0 /  0
   M7              561804          6121            1.09%             0 /  0 /  0
   Total          4547536       1517903           33.38%             0 /  0 /  0

M7 carries almost no signal, and M5 is less than a fifth used, so the
north-south datapath has room to move up from M3.

Timing with global-route parasitics
-----------------------------------

Setup at SS got worse than after the tree, and hold stayed open:

.. code-block:: text

   wns_ps                   -99.6
   tns_ps                   -303.2
   failing_endpoints        12
    -99.6  u_core_reset_sync.u_second_stage/QN   u_beat_asm.u_out_gate.u_icg/ENA
    -42.7  u_payload_queue.pq_valid/QN           u_payload_queue.u_third_gate.u_icg/ENA
    -32.8  u_stack_fifo.stk_length[2]/QN         u_stack_fifo.u_head_gate.u_icg/ENA
   slow     worst_hold_ps    -30.3  tns_ps    -8458.5  failing_endpoints 844
   core_clk  mean_ps 400.6 / 206.6  port_registers 3252  worst_offset_ps 37.2  u_recirc.east_data[32]

Seven of the twelve setup misses end on clock-gate enables. An integrated
clock gate checks its enable against its own clock pin, which sits near the
root of the tree and arrives about 100 ps before the registers it gates, so
an enable that comes from a register of the same tree has that much less of
the cycle. The worst one also carries the synchronized core reset through
the test-mode bypass and its buffer tree. The fix that follows is in two
parts: a register stage (or a reset copy) ahead of each gate's enable in the
RTL, the last change before the RTL freeze, and a delay on each
gate's clock pin after the tree, so that the gate sits at the same latency as
its registers.

The hold misses are short scan hops between registers on different gated
branches and the payload inputs, whose capture registers are clocked up to
37 ps after the mean (the limit is 30 ps). The fast corner had 1,912 hold
misses, down to -36.8 ps. Hold repair stalled at about ten endpoints for
each of its passes, so it was stopped, and detailed routing was started on
this database to see the whole flow once.

The figures before and after global routing are compared below.

======================  ===========  ==============
Figure                  Clock tree   Global routing
======================  ===========  ==============
Setup WNS, SS (ps)      -33.4        -99.6
Setup TNS, SS (ps)      -33.4        -303.2
Hold WNS, SS (ps)       -24.4        -30.3
Hold endpoints, SS      725          844
Port-register offset    --           37.2 ps
Overflow                --           0
======================  ===========  ==============

Not covered: antennas, which the global-route report did not count, and the
shift mode, which the flow times through the free test controls of the flow
SDC rather than by its own SDC.
