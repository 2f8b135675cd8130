Run 005: detailed routing and GDS of run 004
============================================

Detailed routing was started on the global-route database of run 004 to see
the whole flow once, with setup and hold still open (``make route`` and
``make final``, 8 threads, at most 64 router iterations). Global routing ran
with ``SKIP_INCREMENTAL_REPAIR=1`` on the command line, so no repair followed
it. The routed database and GDS are ``build/flow/results/asap7/dpr/base/
6_final.{odb,gds}``. No sign-off run was made on them.

The router cleared every marker after seven iterations, most of them M2
end-of-line spacing:

.. code-block:: text

   violations 34450 -> 5335 -> 3993 -> 62 -> 17 -> 17 -> 0
   [INFO DRT-0267] cpu time = 05:24:03, elapsed time = 00:42:23, memory = 29332.78 (MB), peak = 30932.55 (MB)

Detailed routing took 2 hours 45 minutes with a peak of 34 GB. The final
report, with the extracted SPEF read once for each corner, read:

======================  ==============  ==============
Figure                  Global routing  Final
======================  ==============  ==============
Setup WNS, SS (ps)      -99.6           -113.3
Setup TNS, SS (ps)      -303.2          -286
Setup endpoints, SS     12              8
Hold WNS, SS (ps)       -30.3 (844)     -33.0 (860)
Hold WNS, FF (ps)       -36.8 (1,912)   -40.1 (2,320)
Port-register offset    37.2 ps         39.2 ps
Router markers          --              0
======================  ==============  ==============

Seven setup misses are clock-gate enables, the worst the egress gate's enable
from the core reset synchronizer at -113 ps. The clock gates sit near the
root of the tree and are clocked about 140 ps before the registers they gate.
The eighth is eg_tkeep[63] at -2.6 ps. The hold misses are the scan hops and
payload inputs of run 004, left because no repair followed global routing.
A second, hold-only repair after the tree (in flow/clock_post.tcl since this
run) cleared the fast-corner hold of run 003's database to +10 ps with 1,619
buffers, and the next run starts from it.

.. image:: img/005_final.png
   :width: 600

Not covered: the sign-off command was not run on this layout, so DRC, LVS,
antennas, power, IR drop and sign-off timing have no figure. The flow's own
IR estimate (7.3 mV, fed from every M7 pin) is not the sign-off figure. The
reset pins' input delays count from the mean clock arrival while their
set_max_delay ignores latency at the far end; probes on the trial placement
gave -330 ps from core_rst_n to eg_tvalid and -88 ps from cfg_rst_n to
cfg_ack, so the functional-mode SDC needs a plain -clock input delay on them.
