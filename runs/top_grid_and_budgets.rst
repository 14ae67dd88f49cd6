Top: region legalization, power grids, port buffers and port budgets
=====================================================================

The top's whole sign-off run at the start of this work failed on its drop (12.3% on VDD
and 20.5% on VSS), on 2 setup and 10 hold endpoints, and on 1,089 ports without a buffer,
and its placed ``core_clk`` slack on the current flow was -64.8 ps. Each step below was
judged at placement, at the routed stage or with ``signoff run --only
slack,electrical,power,ir`` in a folder of its own.

Placement regions
-----------------

Repair at placement ended at +1.0 ps, and the placed report after legalization read
-64.8 ps on the bin writer's request loop of lane 3. Two gates of that path were in no
region's group and stood at the edges of the writer's box:

::

   _066024_ (AND2x2)   375.73  57.78   -   box starts at 376.1
   _080729_ (XOR2xp5)  418.18  79.11   -   box ends at 79.1
   57.6 ps and 79.4 ps on these two cells, slews of 86 and 114 ps

Legalization keeps cells that are not in a region's group out of its box, so gates
that the placer had put inside were pushed to its edge, 20 to 30 um from their loads.
Every cell that stands inside a box now joins its group before each legalization
(2,340 cells at placement). Placed ``core_clk`` slack went from -64.8 to -28.8 ps, with
``export_valid`` to lane 3 the one path left.

Port buffers and the handshake
------------------------------

The lanes now stand 3.24 um below the core's top edge, which leaves four rows above
them past the 2 um keep-out, and the side margins grow from 20 to 22 um to keep 5:3 and
the strip's height. Every port gets a ``BUFx3`` (1,111 inputs, 326 outputs). The
handshake pins and registers moved from the channel between lanes 1 and 2 to the row
band above lane 2, halfway between the lanes' ``slot_valid`` pins at 108 and 411 um.

Hold margins
------------

A first route with every hold repair aimed at 10 ps, against the 7 ps by which sign-off
had read the lanes' ``prim_`` outputs worse than the flow, added 7,400 cells, and its
ECO rounds were undone one after the other:

::

   export_valid -> u_lane3/slot_valid                                      -31.3
   u_request.link_mask[14] -> u_request.close_bins[14]   305 um, 478 ps of wire  -21.7
   g_record[2].select_oldest[10] -> read_data[0]          detour 1.57          -17.1

Hold is again repaired to 5 ps at the tree and at global route, and to 8 ps in the
routed rounds only where it misses. With the handshake above lane 2 the route ended at
+15.5 ps of setup and +8.0 ps of hold.

Port budgets
------------

``signoff run --only slack,electrical,power,ir`` on that route gave:

::

   FAIL  slack   setup/func/SS: -0.012516 ns, scan_in[39] to u_scan_stage_in.q[39]$_DFF_P_/SI; 3 of 40272 endpoints miss
                 pending/hold/func/FF, pending/hold/shift/FF: nothing fails under the pending row
   FAIL  electrical   slew/func/SS: 8 pins over; worst u_bin_writer.gen_lane[0].u_request.link_valid$_DFF_P_/SE 0.4326 ns (at most 0.32)
                 pending/port_buffers: nothing fails under the pending row
   OPEN  ir      drop/VDD: 6.4717 % (at most 1.5), 45.3 mV at u_queue5.u_macro
                 drop/VSS: 18.091 % (at most 1.5), 127 mV at u_queue9.u_macro

The flow read the same path at +15.5 ps, and +15.4 ps with sign-off's own parasitics,
so the parasitics were not the cause. The port's input delay started from a register
clocked at 551.7 ps in the flow and at 588.5 ps at sign-off. The SDC picks that
reference register when it is read, and the routed stages read it before extraction.
Read again after extraction, the flow gave -9.1 ps on the same path. The route, ECO and
final stages now extract, read the SDC again and extract once more, and the ECO aims
6 ps past setup. The slew misses are held ``scan_en`` nets, which the repairs at global
route and in the routed rounds now see with the case lifted.

Power grid
----------

The drop lay inside the lanes at first. A grid analysis of the floorplan with each lane
at 105 mW showed 19 mV on VDD and 40 mV on VSS at the lanes' pins with the core's grid
alone, and 4.2 and 3.5 mV with grids of their own over the lanes (M6 pairs on the lane's
2.16 um M5 pitch and M7 straps on both free tracks of every reserved triple, joined from
M5 to M8). The sign-off check above then found the drop at the SRAMs. The lanes read no
drop there, because the lane's whole run was still going and its power was taken as 0.

Each SRAM's 10 mW reached M8 through a 0.12 um M5 pair, M6 every 10.8 um and two
single-track M7 straps. Analyses of the floorplan with sign-off's sheet and via
resistances and every M9 strap as a source, lanes at 105 mW and SRAMs at 10.1 mW:

=========================================================  ========  ========
Grid                                                       VDD       VSS
=========================================================  ========  ========
lane grids only                                            15.2%     24.9%
M8 and M9 every 5.4 um                                     17.3%     11.8%
core M6 every 5.4 um, M8 and M9 every 5.4 um               5.4%      4.5%
M8, M9 every 5.4 um, SRAM M6 every 2.16 um                 2.4%      3.1%
and a 0.312 um M5 pair over each SRAM                      2.0%      2.5%
and SRAM M7 pairs on every other triple, joined to M8      0.67%     0.76%
the same with SRAM M6 every 4.32 um                        1.37%     1.07%
the same with SRAM M6 every 6.48 um                        1.53%     1.52%
=========================================================  ========  ========

This analysis read 2.3 times sign-off's drop on VDD and 1.4 times on VSS for the first
grid, so it overstates the drop.

The grid with SRAM M6 pairs every 2.16 um routed clean on one placement, but on the
next, with the lane's layout changed by the ECO stage's new timing, the router left 23
shorts on M6 at the pin edges of the facing pair ``u_queue10`` and ``u_queue11``, where
the SRAMs' grids reached 0.5 um into the pin channel. With no halo at all, the core's M7
straps ended at the SRAMs' top edge next to theirs and broke 54 end-of-line rules. With
the halo kept at the top and bottom only, the router still stalled at the same pin
channel (85 violations after 13 iterations) and was stopped. The SRAMs' M6 pairs now
repeat every 4.32 um, the second last grid in the table.

Result
------

==========================  ==============  ==============  ==============  =============
Stage                       Start           Handshake       Budgets, grids  Final
==========================  ==============  ==============  ==============  =============
placed setup, SS            -64.8 ps        +45.2 ps        +47.6 ps        +35.9 ps
routed setup, SS (flow)     +3.6 ps         +15.5 ps        +4.2 ps         +0.5 ps
routed hold, FF (flow)      +3.3 ps         +8.0 ps         +8.1 ps         +8.0 ps
cells, routed               90,266          90,782          95,268          94,267
router violations           0               0               0               0
==========================  ==============  ==============  ==============  =============

The last two columns' flow figures read the SDC after extraction, the first two before.
The final layout is the one at commit ``8e8af2d``, on the lane whose ECO stage now finds
nothing to repair. Its ECO stage, timed from SPEF, saw 7 pins over the slew limit at the
start, and its rounds cleared them, so no long wire was split. It ended 0.5 ps past setup,
short of its 5 ps target.
