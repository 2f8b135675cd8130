Run 017: why the estimates missed net13352's slew
=================================================

In run 015 the kit-update ECO's repair_design, which works on placement
estimates, saw no slew miss on net13352, while sign-off's extraction of the
routed net put 9 of its pins over the 320 ps limit; at level dpr the closure
ECO had already swapped its driver to SLVT for the same reason (run 014).
This run measures the net under the three kinds of parasitics, on run 014's
databases in run 016's build folder, at commit
a6a42ea's flow. No design file changes.

Scripts (scripts/net_rc/, committed with this record):

- net_slew.tcl: one OpenROAD session at SS; the driver is put back on its
  LVT twin (BUFx5_ASAP7_75t_L, as before the closure ECO's swap); slews of
  the net's pins and the driver's pi model (report_dcalc) on sign-off's SPEF,
  on ``estimate_parasitics -placement``, or on ``estimate_parasitics
  -global_routing`` of the global-routing database (5_1_grt.odb, which holds
  its guides); an estimate is also written as SPEF.
- net_elmore.py: the net's resistance, wire capacitance (coupling grounded
  on the net's own node), and Elmore delay and path resistance to a load pin,
  from a SPEF file (0.44 fF for each load pin).
- net_geometry.py: routed length on each layer and vias on each cut, read
  from the database with OpenDB.

Commands, from the clone's root with DPR_VIEWS=build/flow/views and
DPR_NET=net13352, 4 threads each:

.. code-block:: text

   DPR_NET_ODB=.../eco/6_final.odb DPR_NET_SDC=.../eco/6_final.sdc DPR_NET_LVT=1
     DPR_NET_PARASITICS=build/signoff/dpr/parasitics/SS.spef              (sign-off's extraction)
     DPR_NET_PARASITICS=placement DPR_NET_SPEF_OUT=placement.spef
   DPR_NET_ODB=.../base/5_1_grt.odb DPR_NET_SDC=.../base/5_1_grt.sdc DPR_NET_LVT=1
     DPR_NET_PARASITICS=global_routing DPR_NET_SPEF_OUT=global_routing.spef
   openroad -no_init -no_splash -exit -threads 4 scripts/net_rc/net_slew.tcl
   python3 scripts/net_rc/net_elmore.py SPEF net13352 --pin _094021_:B1
   openroad -python -exit scripts/net_rc/net_geometry.py .../eco/6_final.odb net13352

Results
-------

=================================  ==============  ==============  ==============
Figure, net13352 at SS, LVT        Extraction      Global-routing  Placement
driver                             (sign-off)      estimate        estimate
=================================  ==============  ==============  ==============
Worst load slew, _094021_/B1       323.8 ps        251.3 ps        136.7 ps
Driver output slew                 118.4 ps        111.7 ps        112.5 ps
Driver pi model: C2, Rpi, C1       6.42 fF,        6.63 fF,        2.23 fF,
                                   2.52 kohm,      2.07 kohm,      0.66 kohm,
                                   38.12 fF        33.96 fF        37.44 fF
Net resistance                     7,144 ohm       7,243 ohm       5,347 ohm
Wire capacitance                   31.5 fF         26.7 fF         26.6 fF
Path resistance to _094021_/B1     5,220 ohm       4,494 ohm       1,960 ohm
Elmore delay to _094021_/B1        118.8 ps        86.5 ps         29.5 ps
=================================  ==============  ==============  ==============

The routed net (frozen database) has 29 pins, 160.7 um of wire (M2 22.8, M3
76.6, M4 51.9, M5 9.4 um) and 170 vias (V1 29, V2 88, V3 43, V4 10). At the
platform's estimate values that is 5,071 ohm of wire and 2,870 ohm of vias.
Of the extraction's 31.5 fF of wire capacitance, 19.9 fF is coupling to
neighbouring nets (614 coupling entries).

Reading
-------

- The placement estimate, on which the kit-update ECO's repair_design works
  (eco/kit_eco.tcl: ``estimate_parasitics -placement`` before it), sees a
  third of the net's path resistance (1,960 against 5,220 ohm) and a quarter
  of its Elmore delay. Its tree has about as much wire as the route (5,347
  ohm at the estimate's 32.3 ohm/um, about 166 um, against 160.7 um routed),
  but it reaches that pin by about 61 um with no via, where the routed tree
  takes a longer path through its vias. So repair_design could not see this
  miss, and the
  extracted-slew split of commit acc2b72 is needed as long as the ECO repairs
  on placement estimates.
- The global-routing estimate is close in total resistance (7,243 ohm) but
  14% low in path resistance to the far pins and 15% low in wire
  capacitance, so its Elmore delay to the worst pin is 27% under the
  extraction's and its slew 22% under (251.3 against 323.8 ps). The flow's
  20% slew margin at global routing (flow/global_route.tcl, run 010) sets a
  bar of 256 ps there,
  which this net met by 4.7 ps; the margin did not cover the gap on this
  net.
- Of the extraction's wire capacitance, 63% is coupling to neighbouring
  wires, which the estimate's per-layer values (setRC.tcl) average over
  other designs. Which neighbours, and whether other nets near the margin at
  global routing show the same gap, was not measured.

net14465
--------

The same scripts on net14465 (61 pins, driver place14466, BUFx6f), which met
the limit at dpr and went over it at dpr_eco after run 015's reroute, until
eco/kit_eco_swap.tcl put its driver on SLVT. The dpr_eco column is the
kit-update ECO's database (run 016) with sign-off's extraction of level
dpr_eco, which has the update's capacitance:

=================================  ==============  ==============  ==============
Figure, net14465 at SS, LVT        dpr extraction  dpr_eco         Global-routing
driver                                             extraction      estimate
=================================  ==============  ==============  ==============
Worst load slew, _077132_/A1       284.7 ps        327.7 ps        237.4 ps
Driver input, output slew          166.9, 135.3    173.6, 143.4    147.2, 137.4
                                   ps              ps              ps
Driver pi model: Rpi, C1           1.68 kohm,      1.81 kohm,      1.26 kohm,
                                   47.8 fF         51.8 fF         48.1 fF
Net resistance                     8,988 ohm       9,207 ohm       9,251 ohm
Wire capacitance                   25.0 fF         29.2 fF         22.8 fF
Path resistance to _077132_/A1     3,502 ohm       3,947 ohm       2,891 ohm
Elmore delay to _077132_/A1        87.3 ps         103.9 ps        64.5 ps
Routed wire, vias                  137.4 um, 297   139.6 um, 301   --
=================================  ==============  ==============  ==============

On this net too the global-routing estimate's path resistance (2,891 ohm)
and wire capacitance (22.8 fF) lie under the extraction's; the reroute
changed its wire little (2.2 um and 4 vias more), and the step from 284.7 to
327.7 ps comes with the update's capacitance (25.0 to 29.2 fF of wire), 13%
more path resistance on the new wires, and a driver input slew 6.7 ps
slower.

What this leaves open
---------------------

- The slew margin at global routing (20%) is not enough for every net; a
  wider margin, or a repair of nets near the bar on global-routing
  estimates, changes level dpr's stages and needs a rebuild, which was not
  run.
- Only net13352 and net14465 were measured; how many other nets lie near
  the bar at global routing with such a gap was not counted.
