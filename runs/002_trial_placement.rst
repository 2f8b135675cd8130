Run 002: trial placement at ENTRIES 12 and 10
=============================================

Two trial placements were made with the project flow (``make place``, 8
threads) before the RTL fixes of commit 3bef4ce. They decided the entry count,
found a fault in the reset constraints, and measured what the kit update's
wire capacitance costs. The placement reports are
``build/flow/reports/asap7/dpr/base/place_timing_{kit,update}.txt``, timed at
SS with ideal clocks, 5% derates and 27 ps setup uncertainty.

Trial at ENTRIES 12
-------------------

The first trial placed the 76,181-cell netlist of run 001. Its report read:

.. code-block:: text

   wns_ps                   -1112.9
   failing_endpoints        34
      32  port cfg_rst_n -> port cfg_rdata
       1  port cfg_rst_n -> port cfg_ack
       1  u_core_reset_sync -> port eg_tvalid

The worst figure was a constraint fault, not a slow path. Both reset pins were
bounded by one 909 ps set_max_delay, but cfg_rst_n also reaches cfg_ack and
cfg_rdata through the cfg reset synchronizer's clear, and those outputs carry
an 1800 ps output budget. The bound for cfg_rst_n became one cfg_clk period
(4000 ps), and both reset pins got an arrival from the clock of the domain
they reset, since check_setup otherwise counts them as unconstrained. The one
real miss, -20.4 ps from the core reset synchronizer to eg_tvalid, runs
through the test-mode bypass and the buffer tree of the synchronized reset.

Trial at ENTRIES 10
-------------------

The second trial placed the 68,497-cell netlist. The floorplan scripts sized
the die to 226.8 x 151.2 um (aspect 1.500) for 46.11% utilization at
placement entry with the scan flops in. Both timing reports passed:

.. code-block:: text

   parasitics               kit wire capacitance
   wns_ps                   49.6
   failing_endpoints        0
   parasitics               update wire capacitance
   wns_ps                   28.2
   failing_endpoints        0

The figures before and after are compared below.

=======================  ==============  =================
Figure                   ENTRIES 12      ENTRIES 10
=======================  ==============  =================
Cells at placement       78,528          70,142
Placed WNS, kit          -20.4 ps        +49.6 ps
Placed WNS, update       -42.3 ps        +28.2 ps
Utilization at entry     46.03%          46.11%
SLVT share               7.2%            11.9%
Banned-on-update cells   0               0
=======================  ==============  =================

The update's capacitance (+12% on M2 to M4, +8% on M5 to M7) costs about
21 ps on the worst paths, so the first sign-off keeps at least that much
setup margin there. The worst paths at ENTRIES 10 are the reset gating of
eg_tvalid and pl_tready and the malformed-beat counter.

.. image:: img/002_trial_place.png
   :width: 600

Not covered: the trial at ENTRIES 10 ran on RTL before commit 3bef4ce and on a
local copy of the flow SDC with the reset arrivals added by hand. Its clock
tree and routing were not run. The ENTRIES 12 figures without the constraint
fault come from the same report's path list.
