Top routing: the lanes' top edge and the SRAM pin channels
==========================================================

The first detailed route of the top ended with 6,444 violations, although global routing
had no overflow. Its only warning was the router's estimate of the tightest areas:

The router estimated the tightest area at (304.4, 29.6) to (306.7, 31.9) um, at 122% of
what detailed routing can fill, with 5.2% of the die above 100%. The route stage then
reported 6,444 router violations, no antenna violation and 7 wiring faults (the log lines
are in ``tools/logs/layout_excerpts.txt``).

The violations lay in two places: 1,817 within 14 um of the die's north edge, over the
tops of the lanes, and the rest at the pin edges of the SRAMs in the strip. Each had its
own cause. All runs here used the older netlists (52,195 cells in the lane, 49,713 at the
top); the final settings were then run unchanged on the current ones.

The lanes' top edge
-------------------

The top met hold at the lanes' ``slot_data`` pins with a buffer on each ``export_data``
net, and added slew and length buffers behind those. With no rows near the pins but the
four above the lanes, the buffers stood there and in the channels beside the lanes, up
to 46 um from the straight path between pin and pin, and their wires met in shorts and
line-end faults on M4 and M6 along the lanes' top edge. Two changes cleared it: the
lane's inputs are repaired with room for the top's hold (see the run record on the
lane's routing), and the top's rows keep 2 um from every macro, which also takes away
the four rows above the lanes. After them no violation was left north of the strip.

A wider gap above the lanes (4.32 um, sixteen rows) was tried first, to give those
buffers room. It was rejected at placement: the placer filled the new rows with the
strip's own logic, 180 um from the rest of it, and placement slack fell from −442 ps to
−885 ps (TNS −89 ns to −861 ns).

The SRAM pin channels
---------------------

All 3,895 violations that were then left stood at the pin edges of the twelve unmirrored
(``R0``) SRAMs, M4 spacing and shorts for the most part. With a keep-out of 1 um, cells
had filled the 7.2 um pin channels to within 1 um of the SRAM edges, which the wider
keep-out ended. The 210 pins of an SRAM stand
48 nm apart on M4, and at the unmirrored SRAMs an M5 track runs exactly over the middle
of each pin, so the router dropped a via onto every pin, and the vias broke spacing
against their neighbours. At the mirrored SRAMs the nearest tracks run 24 nm from the
middle of each pin, and the router left each pin on M4 into the channel, cleanly.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tightest area, share of die over 100%
     - Router violations
   * - base
     - keep-out 1 um, no input margin in the lane
     - 122%, 5.2%
     - 6,444
   * - 1
     - keep-out 2 um, lane inputs repaired with 15 ps
     - 122%, 3.1%
     - 3,895
   * - 2
     - run 1, and M5 blocked 60 nm either side of each SRAM's pin edge
     - not kept
     - 24
   * - 3
     - run 2, and the tree's wide rule taken off the SRAM clock nets
     - not kept
     - 24
   * - 4
     - run 3 without the obstruction, and back-to-back gap 1.976 um
     - not kept
     - 959
   * - 5
     - the obstruction and the 1.976 um gap, wide rule as built (final settings)
     - 121%, 3.8%
     - 0

The 24 violations of runs 2 and 3 were two at the ``rclk`` pin of each unmirrored SRAM:

::

   Metal Spacing srcs: net:VDD net:clknet_leaf_20_raster_clk bbox = (71.1840, 48.6480) - (71.2090, 48.6720) on Layer M4
   Metal Spacing srcs: net:clknet_leaf_20_raster_clk inst:u_table_b0.u_macro bbox = (71.2090, 48.6240) - (71.2360, 48.6480) on Layer M4

``rclk`` stands 24 nm below a supply stripe of the SRAM. The router still reached it with
a via from above, through the obstruction, and patched the pin towards the stripe. The
wide rule was not the cause, so run 3's change was dropped. Moving the unmirrored SRAMs
12 nm east, by the 24 nm narrower back-to-back gap, takes the track off the pin's middle,
and the router then reaches ``rclk`` on M4 from the channel. The obstruction is still
needed for the data pins: without it (run 4) 959 violations were left.

The final settings routed the top with no violation on both netlists; the detailed route
stage took 57 to 87 s. Global routing had no overflow in any run.

Not checked here: sign-off's DRC deck and its trace of the GDS, which were not run. On
one of the runs that did not close, the router warned that a few wires ended less than
half a width inside an SRAM pin
(log excerpt in ``tools/logs/layout_excerpts.txt``), which a trace of the GDS could read as an open; no final run repeated
the warning.
