Floorplan
=========

Caribou-BIN is laid out in two levels. Each of the four lanes (``bin_lane``) is
hardened on its own and placed as a block in the top (``caribou_bin``), whose own
logic and SRAMs fill a strip along the south edge. This chapter explains how the
outlines, macro positions, pins, power grid and scan chains are derived, and how you
run the layout through placement. The place-and-route tool and its versions are
listed in ``tools/README.rst``; the layout scripts use OpenROAD commands only.

Running the layout
------------------

The flow runs in stages. Each stage starts from the database of the stage before it
and writes an ``.odb`` and a ``.def`` under ``build/<level>/layout``. A stage reruns
when the content of one of its inputs changes, whatever the file dates say, so
touching a file does nothing and an unchanged result stops the rerun from spreading
to later stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``1_floorplan``
     - ``flow/floorplan.tcl``
     - outline, tracks, macros, taps, pins, routing layers
   * - ``2_scan_swap``
     - ``flow/scan_swap.tcl``
     - every flop becomes a scan flop
   * - ``3_pdn``
     - ``flow/pdn.tcl``
     - power grid, then the reserved M7 tracks at the top
   * - ``4_1_global_place``
     - ``flow/global_place.tcl``
     - timing-driven global placement
   * - ``4_2_scan_stitch``
     - ``flow/scan_stitch.tcl``
     - scan chains stitched by location
   * - ``4_3_place``
     - ``flow/detail_place.tcl``
     - port buffers, repair, detailed placement, timing report

Settings live in ``flow/<level>.cfg.tcl``, grouped by stage, and the level's own
floorplan steps (outline, macros, fixed pins) in ``flow/<level>.floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make place-bin_lane``
     - the lane through placement, its picture and its figures
   * - ``make views``
     - the lane's abstract LEF and its SS and FF timing models in ``build/bin_lane/views``
   * - ``make place-caribou_bin``
     - the top through placement, after the lane's views
   * - ``make check-floorplan``
     - both placed levels held to the targets below
   * - ``make check-floorplan-eco``
     - both ECO layouts held to the same targets (chapter Scan flush and unknown outputs)
   * - ``make test-floorplan-check``
     - the check run on a bad case, which it must fail, and on missing inputs

``THREADS`` (8 by default) sets the thread count of every run. To try another netlist
or SDC, give ``LAYOUT_NETLIST_<level>`` or ``LAYOUT_SDC_<level>`` on the command line,
and ``BUILD`` for a separate build folder. Placement reads the functional SDC,
``constraints/<level>.func.sdc``.

Each placed level leaves these results in its layout folder:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``4_3_place.def``, ``4_3_place.odb``
     - the placed design
   * - ``4_3_place.json``
     - cell count, utilization, setup WNS and TNS, worst hold slack at SS
   * - ``reports/placed_setup.rpt``, ``placed_hold.rpt``
     - the worst paths of each group
   * - ``scan_chains.json``
     - every chain in shift order, with its clock
   * - ``<level>_placed.png``
     - a picture of the placement, supplies hidden

Lane outline
------------

The lane is sized from its netlist for a utilization of 62% (cells, taps and SRAMs
over the core) at a height of twice the width. Each ``DFFHQNx`` flop is counted at the
area of the ``SDFHx`` flop that replaces it, so that the target holds after the scan
swap. Taps are estimated as two end caps per row plus one tap for every 25 um of row.
The core area is then

.. math::

   A_{core} = \frac{A_{cells} + A_{SRAM} + A_{taps}}{0.62}

and the die width *W* solves :math:`(W - 2m)(2W - 2m) = A_{core}` for the core margin
*m* of 1.08 um (four rows). The width is rounded up to 0.432 um, a whole number of
sites and of M5 tracks, so that the lane's pins land on the top's tracks. The core
height is the nearest whole number of 0.27 um rows.

With the current netlist this gives:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells after the scan swap
     - 52,195 cells, 7,763.9 um²
   * - SRAMs
     - 8 × 280.9 = 2,247.2 um²
   * - taps, estimated
     - 3,723
   * - core area
     - 16,321.9 um²
   * - die
     - 92.016 × 183.870 um
   * - utilization after taps
     - 62.0%

Since RTL freeze the outline is a locked limit (16,520 um² at most), so the lane keeps the
outline of freeze, 91.152 × 181.170 um, set as ``floorplan(outline)``. The floorplan
stage still prints the estimate above and the share of the frozen core that it fills. The
netlist with the SRAM gate would have been sized to 181.710 um, and on the frozen outline
the lane ends at 67.8% after the ECO.

Position store
~~~~~~~~~~~~~~

The eight SRAMs stand in two rows of four around the channel where the triangle
register sits, because the three vertex reads must reach it in the SRAM's own cycle.
All pins of the SRAM are on its west edge (M4), so the two west columns are mirrored
(``MY``) and face east, and the two east columns (``R0``) face west. Each outer
column faces the back of the inner one across a pin channel.

Each column is centred on a pair of M5 core straps, since the SRAM's supplies are
horizontal M4 stripes that only a strap crossing the SRAM can feed. Columns are
therefore stepped by whole strap pitches (4.32 um). With a minimum of 8 um for the
middle channel and 4 um for the pin channels, the steps are four and three pitches:

.. list-table::
   :header-rows: 1

   * - Gap
     - Width
   * - middle channel (triangle register)
     - 4 × 4.32 − 8.36 = 8.92 um
   * - pin channel between the columns of one side
     - 3 × 4.32 − 8.36 = 4.60 um
   * - gap between the two rows
     - 4.0 um

The farthest pin edge then lies 17.4 um across and 18.8 um along from the channel's
centre, 36.2 um in all, within the reach of 40 um measured as the sum of the two.
The SRAMs are placed by name, two rows of bank pairs, so each bank's two halves
stand side by side.

Every macro has a keep-out of 1.0 um in which rows are cut. Every row piece gets a
tap cell at each end and taps in between at a distance of 25 um, staggered from row
to row, so no short row beside a macro is left without a tap.

Lane pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - north
     - ``slot_valid``, ``slot_ready``, ``slot_data[271:0]``
     - in bit order, spread over the width at 0.288 um, M5
   * - south
     - ``prim_*``, ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - by the pin placer within the edge, M5

The lane routes signals on M2 to M5 only, clocks on M4 and M5.

Lane power grid
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - rails on the cell rows, 0.018 um
   * - M5
     - VDD and VSS straps, 0.12 um wide, 0.192 um apart, every 2.16 um; these are the lane's supply pins

The rails join the straps through stacked vias from M2 to M5, and the SRAMs' M4
stripes join the straps that cross them. After the grid is built, the power stage
checks that a VDD and a VSS strap cross the middle third of every SRAM along at least
90% of its height, and that each supply is one connected grid.

Top outline
-----------

The top's width follows from the lane row:

.. math::

   W = 4 W_{lane} + 3 c + 2 s + 2m

with lane channels *c* of 10 um, side margins *s* of 22 um and the core margin *m* of
1.08 um, rounded up to 0.432 um. The height is 0.6 *W* (5:3), rounded to whole rows.
The side margins set the height of the strip under the lanes: at 10 um the strip was
65.6 um high, and the SRAM row left only two bands of about 14 um for the top's logic,
too shallow for the bin writer to stand as one compact block. At 20 um the strip was
78.0 um high and held one band of 42 um over the SRAM row. The lanes' tops stand
3.24 um below the core's top edge, which leaves a band of four rows above them past
the 2 um keep-out, and the side margins of 22 um keep the strip at 78.0 um with it.
The floorplan stops if the strip would be more than 70% full of the top's own cells
and SRAMs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - lane
     - 91.152 × 181.170 um
   * - die
     - 441.072 × 264.600 um
   * - lane channels
     - 9.94, 10.37 and 9.94 um (the lanes sit on 0.432 um steps)
   * - strip height
     - 78.03 um, 46.1% filled before placement
   * - row band above the lanes
     - 262.44 to 263.52 um, four rows
   * - band of logic over the SRAM row
     - 36.7 to 79.1 um, 42.4 um high

The lanes stand in one row, all ``R0``, their tops 3.24 um below the core's top edge.
The channels beside them carry soft placement blockages, which keep the strip's logic
out while leaving room for repair buffers. Every port has a buffer of the top's own,
and those of ``export_data`` stand in the row band above the lanes, under their pins.

SRAM strip
~~~~~~~~~~

The 24 SRAMs stand in one row on the south edge of the strip, in facing pairs, and the
band above the row holds the top's logic. The west SRAM of each pair is mirrored, so
both sets of pins share the channel between them, and pairs stand back to back about
2 um apart, the two keep-outs and no row between. Pairs repeat at a whole number of M5
strap pitches with a strap pair down the middle of each pin channel:

.. math::

   p = \left\lceil \frac{2 \times 8.36 + 4.6 + 2.0}{4.32} \right\rceil \times 4.32 = 25.92\ \mu m

which leaves pin channels of 7.2 um and a row 309.1 um wide, from 63.5 to 372.6 um.
The bin queues (instances matching ``*queue*``) stand in the middle, over the refetch
pins. The primitive tables are ordered by the lane number in their names and split to
either side, so each lane's copies stand on its side of the queues. No wire from the
band to a pin channel crosses the SRAMs, since the pins face the channels and the
SRAMs block M1 to M4 only.

Placement regions
~~~~~~~~~~~~~~~~~

The top's units are held to boxes (fence regions) during global and detailed
placement. The synthesized netlist is flat, so only the registers carry their unit in
their names. Each other cell takes the unit that most of its neighbours on nets of up
to 40 pins have, round by round, and the cells of fenced units go into their boxes.
Units marked ``registers`` fence their flops alone, because one stray gate in a small
box far from its logic adds a long wire there and back. The regions are laid just
before global placement, since the scan swap rebuilds every flop under its own name,
which would drop it from a group made in the floorplan. The boxes are given in
``flow/caribou_bin.cfg.tcl`` as shares of the core's width and height.

Legalization keeps every cell that is not in a region's group out of its box. Cells of
units without a box, and the buffers that repair adds, would be pushed from where the
placer put them inside a box to the box's edge: at the top that moved two gates of the
bin writer's request loop 20 to 30 um from their loads, and placed slack fell from +1
to -65 ps. Before each legalization, a cell that stands inside a box joins its group if
a cell that it connects to, on a net of at most 40 pins, belongs to that group, in
passes until no more join. A cell with no such neighbour stays free: taken in by any box
that they stood in, the repeaters of a long path across the strip were held in two
regions 250 um apart, and the repair chained them back and forth, so that lane 3's scan
output ran about 850 um to the scan stage at the west edge (-4.0 ps at sign-off). The
clock tree's buffers join a region at the tree stage when all their loads belong to it
(see the chapter on clock trees).

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Contents
   * - ``bin_writer``
     - 376 to 436 across, the whole strip
     - request queues and registers, arbiters, write pointers, full flags, read rows,
       the return FIFO's read side and storage
   * - ``drain``
     - 145 to 295 across, 36.7 to 66 up
     - the drain and the read sides of the record FIFOs and the return FIFO's write side
   * - ``appender0`` to ``appender3``
     - under each lane's primitive pins, 66 to 79 up
     - the appender and the lane's reset flop
   * - ``control``
     - 184 to 221 across, 66 to 79 up
     - both reset controls and the header counts (flops only)
   * - ``handshake``
     - 256 to 263 across, in the row band above lane 2
     - the closed flag, the accepted beat and the registered readiness of the lanes
       (flops only)
   * - ``header0`` to ``header3``
     - west margin and the other two channels, above 248 um
     - each lane's header flop, beside its first export pins (flops only)

The bin writer's request registers, arbiters, write pointers and full flags form a
one-cycle loop, so they stand together at the east end, and every wire between them
and the appenders or the queue SRAMs starts and ends at a flop. The record FIFOs'
storage is not fenced and stands between its appender and the drain.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - north
     - ``export_data[1087:0]``
     - each bit straight above the lane pin it feeds, M5
   * - north
     - ``export_valid``, ``export_ready``
     - 58.2% to 59.4% of the edge, above lane 2
   * - south
     - ``refetch_*``
     - the middle 40% of the edge
   * - west
     - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - the lowest 35% of the edge, level with the strip and the clock trunk

Slot *i* (``export_data[272i+271:272i]``) therefore lies within lane *i*'s width.
The four lanes' handshake pins sit at the east end of each lane, at 108, 209, 310 and
411 um. ``export_valid`` and ``export_ready`` stand halfway between the outer two, above
lane 2, with the handshake's registers in the row band under them, so the farthest lane
is 152 um away. Between lanes 1 and 2, where they stood before, lane 3 was 193 um away
and its ``slot_valid`` missed setup by 31 ps in the flow.

Routing layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only.
One M7 track in three is reserved for the chip's own routing by routing obstructions
of wire width (0.032 um), one on every third M7 track (track indices 2, 5, 8 and so
on, from x = 0.144 um at a pitch of 0.192 um) and each the full height of the die.
On the current outline 2,297 of the 6,892 M7 tracks are reserved. The obstructions are
laid after the power grid, because the grid generator drops straps that stand at one
spacing from an obstruction, which is where the M7 straps stand.

Top power grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Notes
   * - M1, M2
     - 0.018
     -
     - 0.54
     - rails
   * - M5
     - 0.12
     - 0.192
     - 4.32
     - over the strip, cut by the lanes
   * - M6
     - 0.288
     - 0.096
     - 10.8
     - across the lanes, joined to their M5 pins; no pair within 1 um of a lane's north or
       south edge, where its pins stand
   * - M7
     - 0.032
     - 0.032
     - 5.76
     - one track each, on the two free tracks of a reserved triple
   * - M8
     - 1.6
     - 1.0
     - 5.4
     -
   * - M9
     - 1.6
     - 1.0
     - 5.4
     - supply pins

M7 allows widths of 0.032 um or 0.16 um and more, and only 0.096 um is free between
two reserved tracks, so the M7 straps are single tracks. Vias between M6 and M7 use a
cut pitch of 0.078 um and vias between M8 and M9 0.114 um, as the ASAP7 notes of the
sign-off guide's chapter on closing give. Vias between M7 and M8 use 0.08 um, which
keeps the 0.046 um spacing of V7. M8 and M9 carry power alone, so their pairs repeat
every 5.4 um, the closest that the spacing rule of long wires allows at 1.6 um.

Each lane and each SRAM has a grid of its own over it, joined to the core's grid. The
lanes' grids span their supply pins, so their M6 pairs stay clear of the pin edges. The
M7 straps of these grids stand on the free tracks of the reserved triples, whose phase
differs from macro to macro, so each instance has its grid.

.. list-table::
   :header-rows: 1

   * - Over
     - Layer
     - Width, spacing, pitch (um)
     - Joined
   * - each lane
     - M6
     - 0.288, 0.096, 1.08 (half the lane's M5 pitch)
     - M5 to M8
   * - each lane
     - M7
     - 0.032, 0.032, 0.192 (both free tracks of every triple)
     -
   * - each SRAM
     - M5
     - 0.312, 0.192, one pair over its middle
     - M4 to M8
   * - each SRAM
     - M6
     - 0.288, 0.096, 4.32
     -
   * - each SRAM
     - M7
     - 0.032, 0.032, 0.384 (every other triple)
     -

An SRAM's grid stops at its pin and back edges, so that the pin channels keep their M6
tracks for the pins' escapes, and reaches 0.5 um past its bottom and 0.7 um past its top,
where the core's M7 straps end. At 0.5 um above, those straps began 44 nm inside the M8
strap that runs along the row's top edge, with a one-cut via at their very end, and
sign-off found 175 of those vias short of their end enclosure on M7 (V7.M7.EN.1). At
0.7 um they begin in the gap between M8 straps, and their first via is the one to M6.

The lanes' grids at the top span their supply pins, and their M7 straps began 1 nm inside
the VSS strap of M8 that runs along the lanes' south edges, with the first cut of the via
to M8 at the straps' very end: sign-off found 132 markers of the same rule there
(y = 80.18 um). After the grid is built, every strap end on M7 that encloses a cut of a
via on it by less than 11 nm is drawn out 40 nm past that cut. On the current outline that
lengthens 1,898 ends, all along the lanes' south edges and inside the M8 strap there, and
the next whole sign-off run found no marker of the rule in the windows that its DRC check sampled.

Sign-off draws a lane's current from its M5 pins at the lane's middle row. With the lane
grid's M6 pairs every 2.16 um, the lane's own M5 pitch, about 1.1 um of 0.12 um pin lay
between that row and the nearest M6 via, and carried about 7 of the 11 mV that sign-off
read at the lanes. Pairs every 1.08 um halve that length. The top routes almost nothing
over the lanes (122 um of M6 in the layout of commit 8e8af2d), so the denser M6 costs no tracks that
it uses. Each lane draws about 105 mW and each SRAM about 10 mW. With the core's grid alone,
sign-off read a drop of 12.3% on VDD and 20.5% on VSS at the lanes, and with the lanes'
grids added it read 45 mV on VDD and 127 mV on VSS at the SRAMs, whose current reached
M8 through two single-track M7 straps each.

The rows in a pin channel between facing SRAMs end 2 um from the SRAMs, so each rail there
is 3.2 um long and meets the grid only at the M5 strap pair down the channel's middle,
through one M2-to-M5 via stack. A cell that draws much current in a channel therefore
drops its rail by a few mV on its own. Clock buffers are such cells: three ``BUFx16f``
leaf buffers on one rail between ``u_queue4`` and ``u_queue5`` make the top's worst drop.

Scan
----

After the floorplan, every ``DFFHQNx`` flop is replaced by the ``SDFHx`` flop of the
same drive and threshold flavour, with ``SE`` on ``scan_en``. The stage stops if any
register is left without a scan twin. The kit's ``SDFH`` flops have only a ``QN``
output, and each flop's ``SI`` is fed from the previous flop's ``QN``, so the shifted
data inverts at every stage. Test patterns must allow for this.

After global placement the chains are stitched by location. The flops of each clock
are cut into strips at right angles to the edge that holds the scan ports, each strip
holding an equal share of the flops, and each chain runs out along one half of its
strip and back along the other, so both of its ends lie near the ports. A
synchronizer's first stage (an instance matching ``*meta*``) is always followed
directly by its own second stage, so no chain ends on it. At the top a chain's flops
can span the die along the edge, so each half is ordered by distance from the scan
ports instead, which puts both ends of the chain on its flops nearest to them.

A chain's first flop takes ``scan_in`` and its last drives ``scan_out``, so both are
port registers, which sign-off holds within 35.7 ps of the mean clock arrival on
``core_clk``. The tree builder balances gated branches coarsely, so at the top
(``chain(ungated_ends)``) each chain begins and ends on a flop of its clock's own tree:
where an end of the ordered chain lies behind a clock gate, the nearest flop that does
not moves to that end, and the flops between keep their order. The stage stops if a
chain still begins or ends behind a clock gate: with the move taken out of a copy of the
script, it stopped on the top's global placement and named
``g_record[2].u_record_fifo.g_entry[11].word[61]``. Ordered by distance alone, 15 of the
top's 24 chain ends lie behind clock gates, and the stage moves them.

About half of the top's hops (9,510 of 17,704) go from one clock gate's branch to
another, where the derates leave less hold slack, and global routing adds about 4,000
hold buffers on them. ``chain(gate_groups)`` stitches each gate's flops together
instead. It cut those buffers to 1,528 but added 11% of wire, and with the netlist of the
SRAM gate that build left 18 router violations, so the top keeps it off (run record
"Layouts with the SRAM gate").

The lanes' chains pass one pipeline flop of the top at each end, beside the ports
(``u_scan_stage_in`` and ``u_scan_stage_out``, 80 flops). Their ``SI`` is tied to their
own ``D``, so they shift as they capture, and they join no chain of the top. At the
top's ports a lane chain is therefore two flops longer than in the lane.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Scan bits
     - Flops per chain (current netlist)
   * - lane
     - ``core_clk``
     - 0 to 9
     - 1,254 or 1,255
   * - top
     - ``core_clk``
     - 40 to 48
     - 1,492 or 1,493
   * - top
     - ``raster_clk``
     - 49 to 51
     - 1,480

The lengths are those of ``scan_chains.json`` of the lane and the top (runs ``lane_s7_c``
and ``top_s14``). Lane chains 1, 4 and 8 hold 1,255 flops and the other seven 1,254, 12,543
in all. At the top, chains 41, 44 and 47 hold 1,492 and the other six core chains 1,493,
and each ``raster_clk`` chain 1,480. No chain may hold more than 1,500 flops. The top's
core domain holds 13,434 flops and its raster domain 4,440, so the core domain needs nine
chains and has room for only 66 more flops, and the raster domain for 60. The bits of
each clock are set in the level's settings, and the SDC must give each scan port the delay
of the clock that its chain shifts on.

In the functional SDC ``scan_en`` is held at 0 by case analysis, which would leave its
thousands of loads unbuffered. The repair stage lifts the case while it buffers, and
puts it back for the timing report.

Placement results
-----------------

Slacks are at SS with ideal clocks and wires estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Worst hold (ps)
   * - lane
     - 53,061
     - 63.9%
     - +14.1
     - 0
     - ideal clocks
   * - top
     - 80,924
     - 74.7%
     - −30.4
     - −84.5
     - ideal clocks

At the top, ``core_clk`` is within its 36 ps target, ``raster_clk`` has +66.4 ps and the
crossings' 714 ps bounds +217.3 ps. The five endpoints that miss are ``export_valid`` to
the ``slot_valid`` of lanes 3 and 0 (the port's 290 ps input delay and 200 um of wire)
and three bits of the bin writer's request counts. Hold is met once the clock trees are
built, and is not judged at placement.

The run records under ``runs/`` give the steps that led here.

Lane views
----------

The top reads the lane through an abstract LEF, with every layer the lane uses
blocked over its area and its M5 supply straps as pins, and through one timing model
for each corner (SS and FF). Each model is written in a session that loads that
corner's Liberty alone, because with several corners loaded every model gets the slow
clock-to-output. The SDC is read with ``::sdc_views`` set, which leaves out the input
driving cells, since a driver would otherwise be counted into every arc of the model.
The views come from the placed lane, so their clock latency is ideal.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads the placed DEF, the DEF after the scan swap,
``settings.json`` (the settings that the floorplan used) and ``scan_chains.json`` of a
level, with the LEF files that the settings name. It prints one line for each check
and fails on any failed check or missing input.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - height over width
     - 2.0 ± 3%
     - 0.6 ± 3%
   * - utilization after the scan swap
     - 62% ± 1.5 points
     -
   * - utilization after placement
     - at most 80%
     - at most 85%
   * - macro keep-outs
     - no row or cell within 1.0 um of a macro
     - same
   * - taps
     - every cell within 30 um of a tap on both of its wells
     - same
   * - macros
     - 8 SRAMs facing the channel, pin edges within 40 um of its centre
     - 4 lanes in one row, ``R0``, channels at most 12 um and at most 25% filled; 24 SRAMs below the lanes, pins facing at least 3 um of channel
   * - pins
     - sides as listed above, no pin above M5
     - sides as listed above, each export slot within its lane's width, no pin above M7
   * - routing
     - signal and clock layers up to M5
     - up to M7; one M7 track in every three blocked over the whole height, no M7 strap next to one
   * - scan
     - 10 chains on bits 0 to 9
     - 12 chains on bits 40 to 51

For both levels every flop must be a scan flop on exactly one chain or one of the
top's 80 pipeline stages with ``SI`` on its own ``D``, no chain may
exceed 1,500 flops or end on a synchronizer's first stage, and each chain's wiring in
the DEF, traced through buffers and inverters from ``scan_in`` to ``scan_out``, must
follow its recorded order on a single clock.

The bad case in ``tests/cases/floorplan_bad`` is a small lane layout, written by the
``generate.py`` beside it, with an SRAM turned away from the channel, a slot pin on
the south edge, a chain ending on a synchronizer's first stage and far too few cells.
``make test-floorplan-check`` expects the check to fail on it with the first three
faults named, and to fail on a missing layout folder.
