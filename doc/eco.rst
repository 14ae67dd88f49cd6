ECO
===

The foundry's late kit release is absorbed by an ECO on the routed layouts of both
levels, without new synthesis, as the plan sets out in its section Room for the kit
update. The release bans some cells and makes wires heavier. The ECO swaps the banned
instances for allowed ones, repairs timing on the heavier wires and signs both levels off
against the updated views. Its input, the updated kit, is built and checked as described
first. The lane's ECO and the top's, which places the lane's, follow in sections of their
own.

Kit update
----------

The kit update is a second run-time copy of the installed ASAP7 kit, written at build
time beside the pre-ECO copy. ``flow/kit_update.py`` first builds the copy from the
installed files exactly as ``make kit`` does, and then applies the two changes of the
release to it. Nothing installed is edited, and no kit file is committed. The pre-ECO kit
in ``build/kit`` is left as it is, so the current flow builds the same layouts as before,
and only a later ECO stage reads the update.

Banned cells
~~~~~~~~~~~~

The release bans the weakest drive of each XOR, XNOR, majority and full-adder cell in
LVT, RVT and SLVT, and every SLVT sequential cell. The script finds these cells by
function. It parses the output functions of every cell in each corner's Liberty files,
computes their truth tables and classes the cell as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Function of the cell
     - Banned in each of LVT, RVT, SLVT
   * - ``XOR2``
     - one output, the exclusive OR of two inputs
     - ``XOR2xp5``
   * - ``XNOR2``
     - one output, its complement
     - ``XNOR2xp5``
   * - ``MAJ``
     - one output, the majority of three inputs
     - ``MAJx2``
   * - ``MAJI``
     - one output, its complement
     - ``MAJIxp5``
   * - ``FA``
     - two outputs over three inputs, a sum (or its complement) and a carry (or its
       complement)
     - ``FAx1``
   * - sequential
     - a flop, latch, state table or clock gate group (SLVT only)
     - all 33 SLVT cells of the SEQ library

Within each class and flavour the cell with the lowest drive in its name is banned. This
is the rule of the cell counter, which counts the banned instances after every synthesis,
and the script calls it with the class found from the functions in place of the family
found from the name. The half adder ``HAxp5`` has an XNOR output, but as a cell with two
outputs over two inputs it is in no class and stays allowed. Every corner must give the
same list, and every class must be found in every flavour, or the script stops. The
release bans 48 cells, and the script prints each of them.

A banned cell is ``dont_use`` in the flow. The flow's Liberty copies under ``lib`` keep
it, so that the ECO can still time the instances that it replaces. The Liberty files that
the ECO's sign-off reads are under ``lib_eco``, with the banned cells taken out. The SLVT
sequential library loses every cell and is left out of that folder, because the timer
warns on a library without cells.

Wire capacitance
~~~~~~~~~~~~~~~~

The release raises wire capacitance by 10% on M1 to M4 and by 6% on M5 to M7. The script
scales it in every view that the flow and sign-off read.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Change
   * - estimates
     - ``rc/setRC.tcl``
     - ``-capacitance`` of ``set_layer_rc`` on M1 to M7, and of ``set_wire_rc -signal``
       and ``-clock`` by 1.10
   * - extraction
     - ``rc/rcx_patterns.rules``
     - coupling and fringe columns of the ``OVER``, ``UNDER``, ``DIAGUNDER`` and
       ``OVERUNDER`` tables of Metal 1 to 7
   * - technology LEF
     - ``lef/asap7_tech_1x_201209.lef``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of M1 to M7 where given

Resistance, vias, M8, M9 and the spacing columns of the rules stay as they are. The
``set_wire_rc`` lines give no layer, so they take the larger factor, which never
underestimates a wire on M1 to M7. ASAP7 has one set of extraction rules, which the flow
and sign-off read at SS, TT and FF alike, so one rules file serves all three corners. The
installed technology LEF gives no capacitance in any layer, so no step reads capacitance
from it and its copy is unchanged.

Outputs
~~~~~~~

``make kit-update`` writes ``build/kit_update``. It holds everything that ``make kit``
writes, with the files below edited or added.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``banned.tsv``
     - the banned cells with their class and flavour
   * - ``kit.tcl``, ``kit.mk``
     - the lists of the pre-ECO kit, pointing into the update, and ``kit_dont_use``
       (``KIT_DONT_USE``) and ``kit_eco_libs(<corner>)`` (``KIT_ECO_LIBS_<corner>``)
   * - ``lib_eco/<corner>/``
     - every standard-cell Liberty file of the corner that keeps a cell, without the
       banned cells (files without a banned cell are links to the flow's copy)
   * - ``<corner>.eco.libs``
     - the corner's ECO Liberty files and the SRAM's, one a line
   * - ``rc/setRC.tcl``, ``rc/rcx_patterns.rules``
     - the scaled estimates and extraction rules
   * - ``manifest.json``
     - every file written, with its source, digest and edits, and the release's factors
       and banned cells under ``updates``

Running it
~~~~~~~~~~

You build and check the update with these targets. None of them touches ``build/kit`` or
the layouts.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make kit-update``
     - writes ``build/kit_update`` (about 20 s) and prints the banned cells and every edit
   * - ``make check-kit-update``
     - compares the update with ``build/kit``
   * - ``make test-kit-update``
     - runs the check on the update, on a wrongly scaled copy and on a missing folder, and
       fails unless the first passes and the others fail (part of ``make test``)
   * - ``make kit-update-nets``
     - extracts two routed nets of the lane with the old and the new rules and checks
       their capacitance (CI runs it on the lane that it routes)

The check holds the capacitance ratio of every layer in the estimates, the rules and the
technology LEF to 1.10 on M1 to M4, 1.06 on M5 to M7 and 1.00 elsewhere, and every
resistance and via to 1.00, each within 0.001. It compares the banned list and
``kit_dont_use`` with the cells that the cell counter finds by name in the pre-ECO kit,
reads every ECO Liberty file for banned and missing cells, and compares the manifest with
the folder. The wrongly scaled copy has M3 scaled by 1.06, M8 scaled at all, the M2
resistance raised, ``FAx1`` of SLVT left out of the ban and ``XOR2xp5`` of RVT put back
into the SS Liberty, and the test expects each of these six faults to be reported.

``make kit-update-nets`` reads the lane's ``final.odb`` (``KIT_UPDATE_NETS_ODB`` names
another), measures the wire of every routed signal net on each layer and picks the
longest net wholly on M1 to M4 and the longest with at least 95% of its wire on M5 to
M7. Both are extracted with each rules file, and their wire capacitance is taken from the
SPEF totals, which hold no pin capacitance. A net's ratio must lie within 0.002 of
1 + 0.10 x (its share on M1 to M4) + 0.06 x (its share on M5 to M7). The lane routes on
M2 to M5, so its upper net lies on M5, with its pin stubs below.

A later release
~~~~~~~~~~~~~~~

When the installed kit is replaced by a later release, run ``make kit`` and
``make kit-update`` again, then ``make test-kit-update`` and ``make kit-update-nets``.
Because the cells are found by their functions, new or renamed drives are taken in
without any change. Give ``--platform`` to ``flow/kit_update.py`` when the kit is
installed outside ``$FLOW_HOME``.

When a release changes the factors or the banned classes, change them in three places:
``CAP_SCALE`` and ``WIRE_RC_SCALE`` in ``flow/kit_update.py``, ``UPDATE_FAMILIES`` in
``scripts/count_cells.py`` (which also sets what every synthesis counts as banned), and
``CAP_RATIO`` and ``WIRE_RC_RATIO`` in ``scripts/check_kit_update.py``. The check keeps
its own figures on purpose, so that a wrong factor in the script is caught. Note that
the ban of every SLVT sequential cell is part of the counter's rule.

Then run the ECOs again from the closed databases: ``make eco-bin_lane``, sign the lane
off with ``signoff run signoff/bin_lane_eco.toml -j 8``, then ``make eco-caribou_bin`` and
``signoff run signoff/caribou_bin_eco.toml -j 8``, and ``make eco-checks``. A release that
bans a class with no allowed cell of the same function stops the swap stage with an
error, and the class needs a replacement of its own in ``eco/swap.tcl`` and
``eco/swap_netlist.py``, which must stay alike. Read the failing paths that each repair
round prints before you change a setting, and record the run as in the Kit-update ECO
record.

The ECO's sign-off
~~~~~~~~~~~~~~~~~~

For the ECO, each level's configuration needs a ``[[corner]]`` entry for each of SS, TT
and FF (with its role), whose ``lib`` names that corner's ECO Liberty
(``build/kit_update/lib_eco/SS/*.lib``) and whose ``rcx`` names
``build/kit_update/rc/rcx_patterns.rules``. ``[platform]`` is not needed while the
technology LEF is unchanged. The lane's configuration ``signoff/bin_lane_eco.toml`` has
these entries and is described in the next section, and the top's
``signoff/caribou_bin_eco.toml`` in the section after it.

Both configurations give ``files.synth`` as the synthesis netlist after the swap stage's
replacements, ``build/<level>/eco/synth.v``. The synthesis netlist itself holds the
banned cells, which the ECO Liberty lacks, so sign-off's ``equiv`` check could not read
it. ``eco/swap_netlist.py`` writes the swapped netlist with the rules of the swap stage,
and ``make equiv-eco-synth-<level>`` proves it equal to the RTL. Sign-off's ``equiv`` then
compares the ECO's final netlist with it register by register, and its ``rtl`` check
compares the final netlist with the RTL.

Lane ECO
--------

The lane's ECO starts from its closed database, ``build/bin_lane/layout/final.odb``, and
writes everything under ``build/bin_lane/eco``. It never rebuilds the closed layout and
reads no synthesis netlist. It changes cells and wires only, never a pin, the pin order or
the outline, so one ECO database, GDS and set of views serves all four lane instances at
the top. Like the layout stages, each stage reads the database of the stage before it,
saves its own ``.odb``, ``.def`` and ``.json`` and reruns only when the content of one of
its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``7_1_swap``
     - ``eco/swap.tcl``
     - times the closed database under the update (``7_1_swap_before.json``), swaps or
       replaces every banned instance, legalizes the changed cells and routes their nets
   * - ``7_2_repair``
     - ``eco/repair.tcl``
     - rounds of repair on the updated extraction, each legalized and routed
   * - ``7_3_route``
     - ``eco/route.tcl``
     - wiring faults routed again, router, wiring and antenna checks
   * - ``final``
     - ``eco/finish.tcl``
     - stops on a banned cell or too much SLVT, fills, connects the supplies, writes
       ``final.odb``, ``.def``, ``.v`` and ``final.spef`` of the updated rules
   * - GDS
     - ``flow/gds.py``
     - ``final.gds``, merged as for the closed lane
   * - views
     - ``eco/views.tcl``
     - ``views/bin_lane.lef``, ``bin_lane_<corner>.lib`` for SS, TT and FF and
       ``bin_lane.v``, one session a corner with that corner's ECO Liberty
   * - timing
     - ``eco/timing.tcl``
     - the closed and the ECO database in each mode at SS and FF, one session each, in
       ``timing_before``, ``timing_after`` and the table ``timing.txt``

Every stage reads the updated kit through ``build/kit_update/kit.tcl``: its Liberty under
``lib`` (which still has the banned cells, so that the closed database can be timed), its
raised estimates and its extraction rules. Each repair bars ``kit_dont_use`` beside the
lane's own ``dont_use`` list. The views and the timing after the ECO read ``lib_eco``,
which would leave any banned instance without a timing model.

Swaps
~~~~~

The swap stage finds the banned instances by the cells in ``banned.tsv`` and replaces
each by allowed cells of the same function and output polarity, in the flavour of the
banned cell.

.. list-table::
   :header-rows: 1

   * - Banned
     - Replacement
     - How
   * - SLVT flop, scan flop, latch or clock gate
     - its LVT twin of the same drive
     - ``swapMaster``, which keeps every connection, so the scan chains keep their order
       and the wires stay
   * - ``XOR2xp5``, ``XNOR2xp5``, ``MAJx2``
     - the weakest allowed drive of the same family (``XOR2x1``, ``XNOR2x1``, ``MAJx3``)
     - ``swapMaster`` on the same pins, then legalization, since the new cell is wider
   * - ``MAJIxp5``
     - ``AND2x2`` and ``OR2x2`` of two inputs into an ``AOI21x1`` with the third on ``A1``
     - new cells, since the kit has no other inverted majority
   * - ``FAx1``
     - ``XOR2x1`` of two inputs into an ``XNOR2x1`` with the third for ``SN``, and the
       inverted majority above for ``CON``
     - new cells

``FAx1`` gives both outputs inverted: ``SN`` is !(A ^ B ^ CI) and ``CON`` is
!MAJ(A, B, CI). Both functions are symmetric in their inputs, so the stage gives the
input with the least setup slack on the closed database the fast pin of each new cell,
``B`` of the XNOR and ``A1`` of the AOI21. On that pin the inverted carry is faster than
``FAx1``'s, while a majority followed by an inverter, the obvious mapping, is slower.
A full adder whose ``SN`` or ``CON`` drives nothing loses that half.

The new cells start at the middle of the cells that they connect to. For legalization
every unchanged cell is ``LOCKED``, except cells within ``kit_eco(free_reach)`` of a
change (a window of three bins of that width across three rows), which may give way, and
every cell is ``PLACED`` again afterwards. Registers and clock buffers stay locked
everywhere, so the clock tree keeps its sinks. The nets of new, resized and moved cells
lose their wires and are routed again by an incremental global route and a detailed
route. A threshold swap keeps its wires, because the three flavours of a cell share one
layout in ASAP7. The stage stops on any router violation, keeping the database as
``7_1_swap_failed``, and on any banned instance left.

Repair
~~~~~~

Each round of the repair stage extracts the design with the updated rules, reads the SPEF
file for SS and FF, prints the eight worst registers that miss setup with the time they
spend in logic, wire and skew, and ends the stage when setup and hold meet their margins
and no slew, capacitance or fanout limit is broken. Otherwise it opens an incremental
route and makes these changes, in this order:

1. ``repair_design`` for the limits, then ``repair_timing`` for setup, which sizes and
   buffers but rebuilds no logic (``-keep_logic``). From the second round on it may also
   move cells along late paths.
2. From ``kit_eco(strengthen_round)`` on, the next drive of its family for each xp cell
   on a failing path. The lane's ``dont_use`` bars every xp cell, so the repair can
   neither size the xp cells that synthesis placed nor replace them, and after the kit
   update an ``AOI31xp33`` or ``NOR2xp33`` on a longer wire can take 150 ps of slew.
3. Up to four passes that swap the cells of the failing paths to their SLVT twins, and
   their RVT registers to LVT, each followed by a setup repair. The passes stop where the
   lane would pass 28% SLVT cells. Every SLVT register is banned, so registers go no
   further than LVT, and clock buffers are never swapped.
4. A ``BUFx2`` on the clock pin of each register that still misses setup, where the paths
   that it starts and the hold at its data pin have ``kit_eco(skew_room)`` in hand, up to
   ``kit_eco(skew_depth)`` buffers deep. The registers on port paths are left alone, so
   that the port budgets keep the clock's mean arrival.
5. Hold repair of the ends that miss the hold margin.
6. Legalization and routing of the changes, as in the swap stage. The nets of any router
   violation are routed again from new guides, and on a second try the cells that the
   violations name are moved to their nearest free place, under a blockage that keeps the
   legalizer from putting them back.

A round that changes no cell ends the stage, and after the last round one more extraction
times what it routed. A round's routing can make a path worse that the round did not
see. ``scan_en`` is free during the rounds, so the hold of the shift paths and the slew of
the held nets are repaired too.

.. list-table::
   :header-rows: 1

   * - Setting in ``eco/bin_lane.cfg.tcl``
     - Value
     - Use
   * - ``kit_eco(sum_cells)``, ``kit_eco(carry_cells)``
     - ``XOR2x1 XNOR2x1``, ``AND2x2 OR2x2 AOI21x1``
     - cells that replace ``FAx1`` and ``MAJIxp5``
   * - ``kit_eco(max_displacement)``, ``kit_eco(free_reach)``
     - 20 x 4 um, 2 um
     - legalization
   * - ``kit_eco(setup_margin)``, ``kit_eco(hold_margin)``
     - 3 ps, 3 ps
     - targets of the rounds at SS and FF
   * - ``kit_eco(rounds)``, ``kit_eco(move_round)``, ``kit_eco(vt_passes)``
     - 5, 2, 4
     - rounds, first round with cell moves, SLVT passes a round
   * - ``kit_eco(strengthen_round)``
     - 2
     - first round that gives weak cells their next drive. In the first round over a
       thousand cells grew at once, and the cells pushed aside cost more in wire than the
       drives gained
   * - ``kit_eco(area_per_period)``
     - 60
     - price of speed in area for the repair
   * - ``kit_eco(slvt_share)``
     - 0.28
     - largest SLVT share of the lane's cells, fill and taps aside
   * - ``kit_eco(skew_buffer)``, ``kit_eco(skew_room)``, ``kit_eco(skew_depth)``
     - ``BUFx2_ASAP7_75t_R``, 40 ps, 2
     - clock-pin buffer of late registers, the slack that it needs and the most buffers
       on one register
   * - ``kit_eco(extraction)``
     - ``signoff``
     - every stage and the timing step extract in OpenROAD and time the gates' inputs one
       by one, as sign-off does

Every extraction of the lane writes a DEF of the database and extracts it in OpenROAD with
``flow/extract.tcl``, as the flow's final stage does. The router's own extraction puts about
10% more capacitance on the lane's wires than sign-off's under the updated rules (74.2
against 67.1 pF on the ECO of run ``lane_eco_s8``), so an ECO that ends on it reads setup
too pessimistic and hold too optimistic, and writes views that read hold into the lanes
about 4 ps better than flat timing on sign-off's parasitics (Flow and sign-off timing,
Layouts of the first kit-update ECO).

The views of both levels are written with the same timer settings as sign-off
(``tools/final_timing.tcl``). With the router's default, which takes the inputs of a gate
that share a net as switching together, the lane's SS view gave ``core_clk`` a minimum
period of 715.0 ps against the 714 ps clock, and the top's sign-off failed its slack check
at every lane, where the lane's own sign-off read +3.3 ps.

Note that the stage figures in each ``.json`` come from one session with SS and FF
loaded, which reads hold at FF a few ps worse than sign-off does. The timing step, one
session per mode and corner, is the one to compare with sign-off.

Running it
~~~~~~~~~~

Build the updated kit first, then run the ECO. On eight threads it took about 5 minutes
in the Kit-update ECO record.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-bin_lane``
     - every stage, the GDS, the views, the timing table and the banned-instance count
   * - ``make eco-views``, ``make eco-timing``
     - the views, or the timing table, alone (``eco-timing-bin_lane`` is the same)
   * - ``make check-eco-banned``
     - counts the instances of ``banned.tsv``'s cells in the ECO's ``final.v``, prints the
       figure by cell and class, and fails on any
   * - ``make test-eco-banned``
     - runs the count on the closed lane's ``final.v``, where it must fail, and on a
       missing netlist
   * - ``make scan-flush-eco-bin_lane``
     - the scan flush on the ECO's netlist, against the closed layout's chain description
   * - ``make eco-checks``
     - every own check on both ECO layouts (chapter Scan flush and unknown outputs)
   * - ``make eco-changes-bin_lane``
     - the ECO's instance changes by kind against the closed layout
   * - ``signoff run signoff/bin_lane_eco.toml -j 8``
     - the ECO's sign-off under the updated views

``ECO_START`` (or ``ECO_START_bin_lane``) names another closed database, ``THREADS``
sets the threads of every session. To rerun from a later stage, delete its ``.odb``, or change its script or
settings.

``signoff/bin_lane_eco.toml`` includes the lane's locked limits unchanged, points its
files at the ECO, sets the three corners to the ECO Liberty and the updated rules, and
holds ports, pins, pin order and outline ``[frozen]`` against the closed lane's
``final.def``. Logic is not frozen, since a replaced full adder is a change of logic. Its
``files.synth`` is the swapped synthesis netlist, as described above.

Top ECO
-------

The top's ECO runs the same stage scripts on the closed top,
``build/caribou_bin/layout/final.odb``, and writes everything under
``build/caribou_bin/eco``. Its four lanes are the lane's ECO: every stage reads the lane's
Liberty from ``build/bin_lane/eco/views``, and the GDS merge takes the lane's
``build/bin_lane/eco/final.gds`` and its LEF. The lane's ECO keeps its LEF, so the lanes
stand where they stood and the top's wires still reach their pins. The top's settings are
in ``eco/caribou_bin.cfg.tcl``.

The ECO changes standard cells and signal wires alone. The top's pins, the lanes and
SRAMs, the reserved M7 tracks (obstructions of the floorplan), the power grid and the
placement regions are carried over from the closed database as they are. Its stages
follow the lane's, with the differences below.

.. list-table::
   :header-rows: 1

   * - Setting in ``eco/caribou_bin.cfg.tcl``
     - Value
     - Use
   * - ``kit_eco(extraction)``
     - ``signoff``
     - every stage and the timing step extract in OpenROAD, as sign-off does
   * - ``kit_eco(limit_repair)``
     - ``broken``
     - limits repaired only in a round whose extraction finds a slew, capacitance or
       fanout limit broken
   * - ``kit_eco(split_buffer)``
     - ``BUFx12f_ASAP7_75t_R``
     - buffer put halfway along the wire of a load over its slew limit; ``repair_design``
       runs only for limits that this leaves broken
   * - ``kit_eco(block_clock)``, ``kit_eco(block_buffer)``
     - ``bin_lane core_clk``, ``BUFx4_ASAP7_75t_R``
     - blocks that may be clocked later, their clock pin and its buffer
   * - ``kit_eco(block_delay)``, ``kit_eco(block_room)``
     - 50 ps and 31 ps, 20 ps
     - that buffer's delay at SS and FF, and the setup slack that the block's outputs need
   * - ``kit_eco(clock_slew)``
     - 62 ps
     - slew at SS at a clock driver's sinks over which the driver is made faster

The other settings are the lane's. The margins of 3 ps serve at the top too, because the
rounds time the top on sign-off's parasitics.

The router's own extraction reads the top faster than sign-off does. On the first
trial of the top's ECO it read +6.4 ps of setup at SS where sign-off read -4.6 ps at
``u_export_steer.header_count``, and OpenROAD's parasitics of the same layout gave
-4.8 ps. Each extraction of the top writes a DEF of the database and extracts it in
OpenROAD with ``flow/extract.tcl``, as the flow's final stage does, in about a minute.

Limit repair is left out of rounds whose extraction holds every limit, because on the top
``repair_design`` works from its own estimate of the wires. In the first trial it buffered
2,089 nets that the extraction found within their limits, many of them over the lanes and
SRAMs, and setup fell from -16.5 to -1,350 ps. For the same reason a load over its slew
limit gets a split of its wire instead: a ``BUFx12f`` halfway between the driver and the
mean of the loads over the limit. On run ``top_eco_s11_a`` one such load, at the end of a
200 um repeater wire at 336.6 ps against 320 ps at SS, called ``repair_design``, which
buffered 1,260 nets and took setup from +17.7 to -1,266 ps. ``repair_design`` now runs
only for a capacitance, fanout or driver slew limit that the split leaves broken.

The export bus reaches the lanes' ``slot_valid`` and ``slot_data`` pins from
``export_valid`` and ``export_data`` through two buffers and a gate, already SLVT, so
sizing and threshold swaps can't bring them back once the wires are heavier. A lane whose
input still misses setup after the threshold passes gets a ``BUFx4`` on its ``core_clk``
pin, as the tree stage gave lanes 0 and 3. On lane 0 that buffer takes 50 ps at SS and
31 ps at FF. The lane is clocked later only where the paths out of it have 20 ps in hand
at SS, since the registers that they reach can then be clocked later in the same round,
and where every input whose hold at FF would fall under the margin has the setup slack
for the hold buffers that the round adds. Such a buffer costs at SS about 50/31 of what
it gives at FF. Late top registers get their clock-pin buffers as in the lane's repair,
and the registers on port paths are left alone, so the mean clock arrival that the port
budgets count from stays where it was. In run ``top_eco_s10`` setup met its margin after
the threshold passes of the first round, and no lane was clocked later.

Sign-off holds clock slew to 60 ps at TT, which no Liberty limit in the repair stands for.
Sign-off of run ``top_eco_s8a`` read 60.04 ps there at a record FIFO register whose pin
read 69.6 ps at SS, and that of run ``top_eco_s10`` read 61.7 ps at a gated leaf under a
bound of 66 ps at SS, because that leaf's slew is mostly wire. Each round of the top's
repair therefore first finds the clock drivers whose sinks pass 62 ps at SS, and the
repair goes on to another round while one is left. An
RVT or LVT driver is swapped to its next faster threshold, which keeps its place and
wires. A buffer that is already SLVT takes the next stronger SLVT buffer of ``BUFx8``,
``BUFx10``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``, unless the updated kit bans it, and
the round legalizes and routes it with its other changes. In run ``top_eco_s10`` the first
round took ``clkbuf_leaf_226_core_clk`` to LVT and a gated leaf's ``BUFx10``, already SLVT
from the layout's ECO stage, to ``BUFx12f``, and the second round took that buffer to
``BUFx16f``. In run ``top_eco_s11`` no clock driver passed 62 ps at SS, and sign-off read
49.6 ps at TT, at a register of record FIFO 2's gated leaf (run record "Kit-update ECO
record").

The timing step times the closed top with the closed lane views
(``build/bin_lane/views``) and the ECO with the lane's ECO views, in each mode at SS and
FF. Before is then the release applied to the closed chip as it stands, and after is the
chip that the two ECOs make.

Running it
~~~~~~~~~~

``make eco-caribou_bin`` first brings the lane's ECO up to date, then runs the top's. The
top's start takes the checksums of the lane's ECO views, so a new lane ECO reruns every
stage of the top's, while a lane ECO that is up to date is not run again.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make eco-caribou_bin``
     - every stage, the GDS with the lane's ECO GDS, the timing table and the
       banned-instance count
   * - ``make eco-timing-caribou_bin``
     - the timing table alone, in ``build/caribou_bin/eco/timing.txt``
   * - ``make check-eco-banned-caribou_bin``
     - the banned-instance count of the top's ECO netlist, which fails on any
   * - ``make test-eco-banned-caribou_bin``
     - the count on the closed top's ``final.v``, where it must fail, and on a missing
       netlist
   * - ``make eco-changes-caribou_bin``
     - the top ECO's instance changes by kind against the closed top
   * - ``signoff run signoff/caribou_bin_eco.toml -j 8``
     - the top ECO's sign-off under the updated views, after the lane ECO's whole run

``ECO_START_caribou_bin`` names another closed top. The stages never rebuild the closed
layouts of either level. Make judges the kit update's stamp by dates, so with a build
folder copied beside a fresh clone, whose files are all newer, make would write the kit
update again and rerun the lane's ECO. Check a call with ``make -n`` first. The ECO's own
stages always show there, because their sums are taken afresh on every call, but no
layout or synthesis step may.

``signoff/caribou_bin_eco.toml`` includes the top's locked limits unchanged and points its
files at the top's ECO. It sets the three corners to the ECO Liberty and the updated
rules. The lanes are the lane's ECO, with its LEF, one Liberty a corner and its GDS, and
its ``report`` names the lane ECO's own whole run in ``build/signoff/bin_lane_eco``, which
the ``levels`` check needs and which also stands for the lane's DRC and LVS. The lane's
netlist is not given, because a block's ``netlist`` is its SPICE, which sign-off would
then compare at transistor level in place of that run. Ports, pins, pin order and outline
are frozen against the closed top's ``final.def``, and so are the wires and vias on V7,
M8, V8 and M9, which carry the supply alone. Logic, placement and the clock tree are not
frozen, since full adders are replaced, cells move and lanes and registers get clock-pin
buffers.
