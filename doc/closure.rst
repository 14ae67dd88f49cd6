Routing and closure
===================

After placement each level goes through its clock trees, global and detailed routing,
fill and extraction to a final database and a GDS file. The lane goes first, because its
routed layout gives the views that the top places, times and merges. The clock trees are
described in the chapter on clock trees, and placement in the chapter on the floorplan.

Stages
------

Every stage reads the database of the stage before it, writes an ``.odb`` and a ``.def``
under ``build/<level>/layout``, and reruns only when the content of one of its inputs
changes, as the placement stages do. The timing stages load SS and FF together: setup is
repaired and reported at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``5_cts``
     - ``flow/cts.tcl``
     - clock trees, SDC read again with the tree built, setup and hold repair, detailed
       placement
   * - ``6_1_global_route``
     - ``flow/global_route.tcl``
     - M5 kept off the SRAM pin edges (top), global route, repair of limits and timing on
       the global routes, incremental route of what moved
   * - ``6_2_route``
     - ``flow/route.tcl``
     - detailed route, repair on extracted wires with routing after each round, antenna
       and wiring checks
   * - ``6_3_eco``
     - ``flow/eco.tcl``
     - timing ECO on the routed database: fresh extraction, and only if setup or hold
       still misses, more rounds of repair that move late long nets to faster layers,
       each routed incrementally and undone if it loses slack
   * - ``final``
     - ``flow/finish.tcl``, ``flow/extract.tcl``
     - fill cells, supply connections, final ``.odb``, ``.def`` and ``.v``, extraction to
       ``final.spef`` in OpenROAD, timing at SS and FF
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``, merged with the open tools
   * - lane views
     - ``flow/views.tcl``
     - abstract LEF, netlist and one timing model for each of SS, TT and FF

The shared procedures of the timing stages (libraries of both corners, the SDC read with
the tree built, stage reports) are in ``flow/closure.tcl``. Settings are in
``flow/<level>.cfg.tcl`` under the headings of their stages.

Running the layout
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make cts-<level>``
     - the level through its clock trees
   * - ``make global-route-<level>``
     - the level through global routing; use it to judge a change before detailed
       routing
   * - ``make route-<level>``
     - the level to ``final.gds``, with a picture of the routed design
   * - ``make views``
     - the lane's views in ``build/bin_lane/views``, from the routed lane
   * - ``make route``
     - both levels, the lane and its views first

``THREADS`` (8 by default) sets the threads of every run, ``BUILD`` the build folder, and
``LAYOUT_NETLIST_<level>`` a netlist other than the level's synthesis result. Use a copy
of the netlists in a build folder of your own while synthesis is still changing them:

::

   mkdir -p build/scratch/mine
   cp build/bin_lane/synth/bin_lane.v build/caribou_bin/synth/caribou_bin.v build/scratch/mine/
   make kit route BUILD=build/scratch/mine \
     LAYOUT_NETLIST_bin_lane=build/scratch/mine/bin_lane.v \
     LAYOUT_NETLIST_caribou_bin=build/scratch/mine/caribou_bin.v

Each timing stage leaves ``<stage>.json`` (cells, area, utilization, setup WNS, TNS and
worst slack and worst hold slack at SS and FF, run time) and, under ``reports``, its worst
setup paths at SS, hold paths at FF, limit violations and clock latencies.

Global routing
--------------

Global routing must end without overflow: it is never allowed congestion, so any
overflow stops the stage. No overflow is not enough, though. The router also names the
tightest area and the share of the die that detailed routing can hardly fill, and both
levels are judged by that and by a detailed route, not by overflow alone.

The top's SRAM pins need three measures, all found on the routed top:

.. list-table::
   :header-rows: 1

   * - Measure
     - Setting
     - Reason
   * - rows kept 2 um from every macro
     - ``floorplan(macro_halo)``
     - with 1 um, cells filled the pin channels up to the SRAM edges and left the pins
       no room to escape
   * - M5 blocked 60 nm either side of each SRAM's pin edge
     - ``grt(pin_edge_blockage)``
     - the pins stand 48 nm apart on M4; where an M5 track ran over them the router
       dropped a via onto each pin, and the vias broke spacing against their neighbours
   * - back-to-back pairs 1.976 um apart instead of 2.0 um
     - ``sram(back_gap)``
     - this puts the pins of the unmirrored SRAMs 12 nm off the M5 tracks, as it does the
       mirrored ones; centred under a track, each ``rclk`` pin was reached from above, and
       the via's patch broke spacing to the supply stripe 24 nm away

The pin channels between facing SRAMs are therefore 7.224 um wide, and the rows in them
keep 2 um from the SRAMs. The lane routes clean without any of them, with a keep-out of
1 um and no M5 track centred on its SRAMs' pins.

Detailed routing and repair
---------------------------

The detailed route must end with no violation. Where the router's rounds leave some, the
stage moves each cell that the check names 4, 8 or 12 sites along its row until the
legalizer keeps it away, and routes again the nets of every cell that moved and the nets
that the check names, twice at most. One top left three end-of-line violations on M2 at
a bin writer flop among dense ``OAI22`` cells at the east edge, and one such move cleared
them. If violations remain, the stage writes the design as ``6_2_route_failed.odb`` and
``.def``, with the violations in ``reports/6_2_route_drc.rpt``, and stops. A clean route is then repaired on extracted
wires in up to three rounds, each routed again. Hold is mended there only where it misses
3 ps, because padding every end that merely came close to the 6 ps of the tree stage
added about 900 buffers to the lane after routing. The stage stops again if a round
leaves a violation.

The SDC counts every port delay from the register whose clock arrives at the mean, and
it picks that register when it is read. Read before extraction, the reference stood 25
to 37 ps early at the top, and the flow read the scan ports' paths that much better than
sign-off did. The route, ECO and final stages therefore extract first, read the SDC again
and extract once more, since reading it resets the ports' loads. The route and ECO stages
extract with the router's own engine, which reads single endpoints up to 22 ps from
sign-off, so their margins stay (see the run record on flow and sign-off timing). The
case on ``scan_en`` is lifted for the repair rounds, at global route and in the ECO
stage, so that the slew of its held nets, which sign-off judges, is repaired. At the top the route stage mends hold under 8 ps, because
sign-off read the lanes' ``prim_`` outputs into the appenders 7 ps worse than the flow.

The ECO stage takes what the repair rounds leave. It extracts the routed database
again and first brings registers on port paths that stand more than 10 ps before the
clock's mean arrival nearer it, with a ``BUFx2`` on each one's clock pin, routing those
nets alone (the reason is in Clock trees, in its section on building the tree). Then, where setup or hold is under its target (0 in the lane; 5 ps of setup and
8 ps of hold at the top), runs up to four more rounds with the extra kinds of round
(faster layers for late long nets, rounds of a few cells, limits) and a setup margin of
3 ps in the lane and 6 ps at the top, routing only the nets that each round changed.
The stage times the design from a SPEF file read for each corner: extraction alone, in a
session with both corners loaded, left the slow corner's slews short of what the final
stage and sign-off read, and the stage missed 11 pins over the slew limit at the top.
Each reading of the SDC sets the case on ``scan_en`` again, so the stage lifts it again
after each one while the rounds and the slew split run: kept there after the rounds, it
hid the held ``scan_en`` tree from the slew check, and sign-off found a pin on a 170 um
wire of that tree at 352 ps.
After the rounds, each long wire that still ends over the slew limit gets a buffer
(``BUFx4`` in the lane, ``BUFx12f`` at the top) halfway between its driver and its late
loads, and only those nets are routed again. A driver that is itself over the limit gets
the buffer beside it only where none of its loads is over the limit too: a ``BUFx3`` of
the top's ``scan_en`` tree drove 13 scan-enable pins of record FIFO 2 from about 130 um
away, and two buffers beside it left all 13 over the limit. At the top a ``BUFx4`` there drove the far 31 fF of a bin writer wire in 124 ps
and took its path from +7.3 to -4.4 ps. Where setup or hold then falls under its target,
the stage runs the repair rounds once more. A wire can need more than one split: at the
top a pin on the first half of a split wire still read 449 ps at sign-off, so the stage
splits again, up to three times, while any pin stays over the limit. That pin was the
input of a ``BUFx12f`` halfway along the short wire of a ``NOR4xp25``. A split behind a
cell of the kit's fractional strengths therefore takes a ``BUFx3``, whose input loads the
driver less, and stands no farther than 15 um from the driver. Behind any other driver
the split stays halfway with the level's buffer, because a ``BUFx3`` 15 um along bin
writer port wires of 120 to 260 um at the top left a far input at 0.428 ns at sign-off. A
halfway point over an SRAM or its halo has no rows, and the legalizer put such buffers in
the next pin channel beside their loads, where they left two ``NOR4xp25`` gates driving
24 um across ``u_queue7`` and ``u_queue8`` at 415 and 374 ps. A buffer put beside those
gates was legalized 23 um away, since the channel rows there are full. Where the split
point lies over a macro, a weak driver is therefore replaced by the cell of the same
function at least twice as strong (``NOR4xp75`` there). Other drivers keep the halfway
split: buffers put beside a buffer that drove 120 um across the row only lengthened its
chain, and sign-off read its far loads at 0.413 ns.

The stage reads the SDC as sign-off does, without the repair aim at the lane's input
hold that the stages before routing keep. With the aim, the lane's ECO asked 26 ps of
delay on ``prim_ready`` into ``u_output.read_pointer`` against 34 ps of setup slack, undid
every attempt, and left the path 1.0 ps short of the SDC as written.

The repair rounds time the router's own extraction, which reads single stages 2 to 5 ps
from the one that the final stage and sign-off run. The stage therefore ends with an
extraction in OpenROAD (``flow/extract.tcl``), and each hold end still under 2 ps there
gets a buffer at its pin (``BUFx2`` in the lane, ``BUFx3`` at the top), where its setup
slack is over four times the shortfall plus 20 ps, for up to two rounds. On the lane this
took five SRAM data pins from +0.7 to +2.1 ps at FF.

Clock slew is judged on that extraction first. Sign-off holds it to 60 ps at TT at the
clock pins of registers and macros, which no Liberty limit in the repair stands for. Where
a leaf's slew is mostly wire it falls little from SS to TT and a faster driver lowers it
little, so a leaf held under 62 ps at SS can still pass 60 ps at TT, and the updated kit's
capacitance is 6 to 10% higher. At the top
(``eco(clock_split_bound)``, 50 ps) every leaf buffer whose loads pass that bound at SS gets
a twin of the same cell on the same input net, which takes the half of the loads away from
the driver along their wider spread and stands at their centre, so both halves keep the
leaf's depth. The stage reads every ``CLK`` pin, those of clock gates too, places and routes
the twins, and splits again in a second pass while a leaf is left over the bound. A leaf of
fewer than four loads is not split. Then, for
every clock sink over the level's quicken bound at SS (66 ps in the lane, 62 ps at the top,
as the kit-update ECO keeps them), the stage gives the sink's driver the next faster
threshold, or at SLVT the next stronger buffer of ``BUFx8``, ``BUFx10``, ``BUFx12f``,
``BUFx16f`` and ``BUFx24``, in up to four passes, each placed and routed. In the lane no
clock sink passes either bound. In run ``top_s14`` the split took 31 leaves in its first
pass and one in its second, all of them leaves that clock the clock gates of the bin
writer's queue banks and of the appenders (one of them two tree buffers as well). A leaf
of two loads, a record FIFO 2 entry gate and a tree buffer, was left at 56.6 ps at SS, and
no clock sink was over 62 ps.

Setup can read short on that extraction too. Before it mends hold, the stage swaps the
cells of every path under 2 ps of setup there to the next faster Vt (RVT to LVT, LVT to
SLVT), in up to three passes. Registers, clock gates, latches and clock buffers keep their
cells, and a swap keeps every wire, so nothing is routed again. At the top the router's
extraction read a 540 um bin writer path 8 ps better than OpenROAD's, which read it at
-2.6 ps, and ten swapped cells left the top at +2.6 ps. The lane reads +6.4 ps there and
swaps nothing.

At the end the stage checks the wiring by metal alone. A net with a fault (an open, a
dead end or a ring, which the router does not count as a violation) loses its wire, one
of its pins is connected again, and the incremental route draws it anew. One build of
the top left a ring of M2 on a buffer's net without this. A loop through a long M1 pin can
come back that way: one through the 2.1 um clock pin of an ``ICGx5p33DC`` did twice. The
second and third attempts therefore move the cell whose pin holds the loop along its row,
legalize, and route again its nets and those of any cell that moved. The legalizer can put
the cell back on its own sites when those beside it are taken, so the move tries 4, 8, 12
and 16 sites to the west and to the east in turn until the cell stays away. The stage
stops on any router violation, like the route stage, and its database is what the final
stage fills.

ASAP7 has no antenna rules, so the antenna check finds nothing on either level; it runs
all the same.

Final database
--------------

The final stage fills every gap in the rows with ``FILLER`` and ``FILLERxp5`` cells of
all three threshold flavours, because the filler must match the implant of its
neighbours, and connects their supplies. It checks the wires once more with the router's
checker and writes ``final.odb``, ``final.def`` and ``final.v``.

The stage then extracts ``final.spef`` from ``final.def`` in OpenROAD, as sign-off does
(``flow/extract.tcl``, log in ``extract.log``): with the kit's rules file, its one model
for every corner, and the via resistances of the kit's RC script, which the technology
LEF lacks. The router's own extraction cuts long wires into short pieces with their
coupling spread along them, where OpenROAD keeps each straight run as one resistor with
its coupling at one end, and the two read single stages 2 to 5 ps apart. The file equals
sign-off's parasitics of the same layout. The stage reads it for each corner, reads the
SDC again as it stands (without the lane's repair aim at input hold), takes the router's
settings of ``tools/final_timing.tcl``, and reports timing at SS and FF, the least period
of each clock (``reports/final_period.rpt``) and every failing path
(``reports/final_failing.tsv``).

GDS
---

``flow/gds.py`` reads ``final.def`` with the platform's KLayout layer map and the kit's
LEF files, with every cell left as an empty shell, and fills the shells from the kit's
cell GDS files. At the top it then reads the lane's ``final.gds``, which fills the
lane's shell; the kit's cells that come with it replace those read before, which are the
same. The SRAM ``fakeregfile_128x64`` has no layout in the kit and stays an empty cell,
and any other cell left empty stops the merge. The result keeps the cells as instances,
as sign-off reads it.

Lane views
----------

The views are written from the lane's ``final.odb`` and ``final.spef``, so they carry the
lane's wires as its sign-off reads them. Each corner is written in a session of its own
with that corner's libraries alone, from the SDC read with ``::sdc_views`` and
``::clock_tree_built`` set to 1. The SS session also writes the
abstract LEF and the netlist.

.. list-table::
   :header-rows: 1

   * - File in ``build/bin_lane/views``
     - Read by
   * - ``bin_lane.lef``
     - the top's synthesis and layout
   * - ``bin_lane_SS.lib``
     - the top's synthesis, layout and sign-off
   * - ``bin_lane_TT.lib``, ``bin_lane_FF.lib``
     - the top's layout (FF) and sign-off
   * - ``bin_lane.v``
     - flat timing of the two levels together

A view written with several corners loaded can give the fast view the slow corner's
clock-to-output delays, which hides hold misses at the top. ``make check-views`` reads the
clock-to-output arcs of every output pin in the three views and fails unless the FF delay is
below the TT one and the TT below the SS one, each by a ratio of at most 0.95. It fails on
a missing view or a pin that lacks arcs in one corner; ``make check-views-eco`` does the same
for the ECO's views, and ``make test-check-views`` shows it failing on a FF view that
carries the SS delays. On the views of the closed lane (run ``lane_s7_c``, commit
``934f130``) the largest ratios were 0.775 (FF to TT) and 0.720 (TT to SS), and on those
of its first ECO (run ``lane_eco_s8``) 0.772 and 0.717. The views of the ECO of record
(run ``lane_eco_s9``) read 0.774 and 0.720 in ``make signoff`` of a clean clone.

Final timing against sign-off
-----------------------------

To set the flow's timing of a final layout beside the level's last sign-off run, run:

::

   make final-ends
   make compare-timing

The first times each level in one session for each mode and corner, as sign-off does,
and writes every endpoint's slack to ``reports/final_ends_<mode>_<corner>_<max|min>.rpt``.
The second takes the worst 100 endpoints of each side for each mode, corner and check and
writes ``reports/compare_summary.csv`` and ``reports/compare_endpoints.csv``. It fails
when a report is missing, cut short or holds a line that it cannot read, and when the
sign-off run under ``build/signoff/<level>`` did not read this ``final.def``.

For the layouts of the kit-update ECO, run:

::

   make final-ends-eco
   make compare-timing-eco

These time the layouts in ``ECO_LAYOUT_<level>`` with the updated kit's Liberty
(``ECO_LIBERTY``) and, at the top, the lane ECO's views (``ECO_LANE_VIEWS``), and compare
them with the ECO's whole sign-off runs in ``ECO_SIGNOFF_<level>``. The reports and both
tables go to ``ECO_REPORTS_<level>``, which is the layout's own ``reports`` folder unless
you set it, for example to leave a released build folder as it is. The comparison also
fails when the sign-off run read another ``final.def``, other Liberty or, at the top,
other lane views than those named. Each target also runs for one level, as
``final-ends-eco-bin_lane`` for example.

On the signed-off layouts the endpoints inside both levels agree within 2.1 ps in every
mode and corner. You should still expect two differences, both at ports. The flow reads
the output ports (``export_ready``, ``scan_out``) 28 to 64 ps worse than sign-off, because
its timer takes the reference register's clock arrival the other way round. At TT and FF
it reads input port paths up to 2.1 ps better, because the SDC's helper picks another
register at the mean in each timer.

Results
-------

Both levels were routed from the netlists of the first synthesis of both levels (45,680
and 44,049 cells), in one run from an empty build folder, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - cells (no fill), area
     - 56,501, 8,259 um²
     - 85,701, 11,555 um²
   * - utilization (cells, taps and macros over the core)
     - 66.0%
     - 82.1%
   * - setup worst slack at SS
     - +1.1 ps
     - −178.7 ps
   * - setup TNS at SS
     - 0
     - −15,856 ps
   * - hold worst slack at FF
     - +8.3 ps
     - +2.2 ps
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - run time to GDS
     - 101 s
     - 179 s, after 9 s of lane views

The lane meets timing. The top misses setup on paths that the layout cannot mend: the
scan ports far from the lanes, the export header bits used far from their pins, deep
logic in the bin writer and the drain, and clock gate enables in the record FIFOs. The
run record on the top's timing lists them with the changes they need. Its hold slack at
FF ends under the routed margin of 3 ps, though still positive.
