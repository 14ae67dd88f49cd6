Scan flush and unknown outputs
==============================

Two checks of the netlists are run outside sign-off, which neither traces the scan chains
nor looks for unknown values. The scan flush shifts patterns through every chain of both
levels in the placed or routed netlist, and fails when any SRAM sees a read or write
enable during shift. The x-check runs testbench cases on the synthesized netlists in four
states and fails on the first unknown control output after reset. Both run in the
simulator with the kit's cell models and no delays.

Scan flush
----------

Each level is flushed on its own netlist. The routed netlist (``final.v``) is taken when
it is newer than the placed database, and otherwise a netlist is written from
``4_3_place.def`` into ``build/scratch/ownchecks``. The chains come from
``scan_chains.json`` of the level, which the stitching stage writes. The top's run holds
the top's netlist with the lane's netlist in all four lane instances, so that the lane
chains are shifted through the top's ports. ``--lane-netlist`` and ``--top-netlist`` take
the netlists from elsewhere. ``make scan-flush-eco`` uses them to flush the kit-update ECO
netlists against the closed layouts' descriptions, since the ECO keeps every chain as it
was (section Checks of the ECO layouts).

Before simulating, every chain is traced in the netlist from its ``scan_out`` port back to
its ``scan_in`` port, through buffers, inverters, scan flops (``QN`` to the next ``SI``)
and, at the top, the pipeline stages and the lane's own chain. The trace must end at the
port of the same bit, and the flops that it passes must be those of the description, in
the same order. From it the run takes the number of inverters on each chain and the
number of pipeline stages on each lane chain, which are the top's flops on the path. When
the top's description lists its pipeline stages, every such flop must be among them.

============  ===========  ================================================================
Ports         Clock        Shifts from ``scan_in`` to ``scan_out``
============  ===========  ================================================================
lane 0 to 9   core_clk     length of the lane chain
top 0 to 39   core_clk     length of lane chain ``bit mod 10`` of lane ``bit / 10``, plus
                           the pipeline stages found on the path (two: in and out)
top 40 to 48  core_clk     length of the top chain
top 49 to 51  raster_clk   length of the top chain
============  ===========  ================================================================

The testbench holds ``scan_en`` high, the resets inactive, every other functional input at
0, and runs both clocks at 200 MHz (5.0 ns), the raster clock 1.7 ns behind the core
clock. A low ``core_rst_n`` would hold the lane's SRAM enables off by itself and hide a
missing gate in the lane's run. On each falling edge of its clock, every chain drives its
next input bit and compares its output. An input bit shifted in at cycle ``n`` must leave
at cycle ``n + L``, where ``L`` is the number of shifts in the table above. It is inverted
when the flops and inverters on the path add up to an odd number, because every scan flop
drives the next one from ``QN``. Each output is compared in every cycle from cycle ``L``
on, and an unknown value is a mismatch.

The input pattern alternates for eight cycles longer than the longest chain, so every
flop holds both values. A single one follows four cycles later, one cycle later on each
chain than on the chain before it in the table, among zeros. The alternating pattern
shows broken and stuck connections. The single one shows a chain that is longer or
shorter than described by any number of flops, which the alternating pattern alone can
miss when the length and the inversion are both off by one. Because the one leaves every
chain in a cycle of its own, two chains of equal length that are swapped are also found.

SRAM enables in shift
~~~~~~~~~~~~~~~~~~~~~

The flush compiles the SRAM model with ``SRAM_SHIFT_WATCH`` defined. Each macro then
registers with the testbench at start and reports every rising edge of its write clock
with ``wen_in`` not at 0, and of its read clock with ``ren_in`` not at 0. The testbench
counts the edges that fall while ``scan_en`` is high, for each macro. An unknown enable
counts too, since the macro can take it as a write. At the end it prints one line for each
macro that was accessed, with its edges and how many of them were unknown, and a summary:

=================================  ==========================================================
Figure                             Meaning
=================================  ==========================================================
macros watched                     macros that registered; must equal those in the netlists
                                   (8 in the lane's run, 56 in the top's)
accessed in shift                  macros with at least one such edge; must be 0
clock cycles                       edges of either clock at which any macro saw an enable
=================================  ==========================================================

The first edge of each accessed macro is printed as it happens, as a line that starts
with ``SRAM ACCESS`` and holds the instance name.

Running it
~~~~~~~~~~

``make scan-flush`` runs both levels, and ``make scan-flush-bin_lane`` or
``make scan-flush-caribou_bin`` one of them. Each run prints the traced chains, the shift
count every 1,000 cycles, the cycle at which each chain's single one arrives, and one line a
chain at the end, then the SRAM lines. It fails on any mismatch, on any SRAM access in
shift, on a trace that differs from the description, on a missing netlist or description,
on a run without the SRAM summary or with another number of macros watched than the
netlists hold, on a simulator error and after ``SCAN_FLUSH_TIMEOUT`` seconds (default
1,800). It also refuses to run while ``scan_chains.json`` is newer than the netlist, which
means the layout is being rebuilt.

``make test-scan-flush`` shows that the flush fails, in two runs on the lane's layout. The
first lengthens lane chain 3 by one flop in the description
(``tests/cases/scan_bad/bin_lane_long_chain.json``), and passes only when that chain, and
no other, fails. The second simulates a copy of the lane's netlist in which the SRAM
wrapper's gate is undone (``--ungate-srams``). Every gate input in the fan-in of an SRAM
enable that ``scan_en`` drives through buffers and inverters is tied to its value for
``scan_en`` at 0, so the macros see the functional enables in shift. It passes only when
all 8 macros are accessed in shift and every chain passes. The copy is written into
``build/bin_lane/scan_flush_ungated`` and never kept, and it is refused when an enable has
no ``scan_en`` in its fan-in, as in a netlist built before the gate.

The run folders are ``build/<level>/scan_flush``, with the simulation log, the chain table,
the file list and the cell models. The kit has Verilog models only for its RVT cells, so
the models of the LVT and SLVT cells are derived from them in that folder, by renaming.
The clock gate ``ICGx1_ASAP7_75t_R`` and the SRAM use the project's own models.

Results
~~~~~~~

The two level runs are those on the delivered layouts before the kit update, the lane of
run ``lane_s7_c`` and the top of run ``top_s14``, both routed, with the SRAM enables judged
and the resets inactive. The ``test-scan-flush`` row is from its run of 23 December 2026, on
the lane routed then.

============================  ==========================  ======  =======  ===========
Run                           Netlist                     Chains  Longest  Time
============================  ==========================  ======  =======  ===========
``scan-flush-bin_lane``       lane, routed                10      1,255    3 s, 8 s in
                                                                           all
``scan-flush-caribou_bin``    top and lanes, routed       52      1,493    10 s, 28 s
                                                                           in all
``test-scan-flush``           lane, chain 3 described     10      1,255    4 s, fails
                              one flop too long                            as it must
============================  ==========================  ======  =======  ===========

Both level runs passed with no SRAM accessed in shift. The flops per chain are those of
the floorplan chapter, section Scan. Each lane chain at the top shifts two more times than
in the lane, through the pipeline stage at each end, so lane chains 1, 4 and 8 of each lane
take 1,257 shifts at the top's ports and leave inverted, and the other seven take 1,256.
The top's own chains take as many shifts as they hold flops.

The flush holds the resets inactive. With them held low, the SRAM model reported reads and
writes of one row in the same cycle in two lanes of the top, because the lane's
``core_rst_n`` comes from the top's reset flops, which shift too.

With the SRAM enables judged and the resets inactive, the netlists built before the SRAM
gate fail: 8 of 8 SRAMs accessed in 2,541 clock cycles in the lane's run, 56 of 56 in
5,778 in the top's, with every chain passing. On the RTL with the gate, the lane routed
and the top placed on 24 December 2026 pass with no SRAM accessed, and
``test-scan-flush`` fails both of its runs as it must (run record "SRAM enables in scan
shift").

What it leaves out
~~~~~~~~~~~~~~~~~~

- Capture is not tested. ``scan_en`` stays high for the whole run, so the flush says
  nothing of the paths from ``D`` or of the shift to capture change.
- The run has no delays, so hold on the shift paths is left to timing sign-off.
- Of the SRAMs only the enables are judged, at the clock edges. Their address and data
  pins, the clock gates' functional enable and every output but ``scan_out`` are not.
- Shift is run with the resets inactive only.
- The chain table is the stitching stage's. A flop that is on no chain is found by the
  floorplan check, not here.

Unknown outputs after reset
---------------------------

The x-check runs cases of the top's testbench on the synthesized netlists: the top's
``build/caribou_bin/synth/caribou_bin.v`` with the lane's ``build/bin_lane/synth/bin_lane.v``
in its four lane instances. Every register and SRAM word starts unknown. A small testbench
of its own (``tests/xcheck/xcheck_tb.sv``) holds the top's testbench and watches the
control outputs once both resets have acted. The cases are ``workload``, the longest run
of traffic, and ``resets`` and ``reset_sweep``, which reset either side in mid-run
(``XCHECK_CASES`` in the make include).

=================================  ===========  ===============================================
Output                             Judged in    From
=================================  ===========  ===============================================
``refetch_valid``                  raster_clk   the 4th ``raster_clk`` edge with both resets low
``export_ready``                   core_clk     the 3rd ``core_clk`` edge after that
``slot_ready``, ``prim_valid`` of  core_clk     4 ``core_clk`` edges later still, since a
each lane instance                              lane's reset passes one more flop
=================================  ===========  ===============================================

The first two bounds are those of the interface specification (section "Clocks and
resets"). Each output is judged on the falling edge of its clock in every cycle from then
to the end of the case, also through the case's later resets. The first unknown value
stops the run. A run also fails when it checks fewer than 2,000 core cycles, takes fewer
than 100 beats or passes fewer than 100 refetch words, so that a case that stops early
can't pass.

Running it
~~~~~~~~~~

``make xcheck`` runs the check, and ``make xcheck-rtl`` the same on the RTL. One case is
run with ``scripts/xcheck.py --test NAME``, and ``--top-netlist`` and ``--lane-netlist``
take other netlists, as ``make xcheck-eco`` does. Each run prints the cycle count every 1,000
core cycles, with the beats and words so far, and its log lies in
``build/caribou_bin/xcheck/NAME``. It fails on the first unknown output, a missing
netlist, a run that ends without a verdict and after ``XCHECK_TIMEOUT`` seconds (default
1,800). When the testbench's own comparison fails on the netlist, a note says so, but
only the control outputs decide the check.

``make test-xcheck`` shows that the check fails, on the ``workload`` case with broken
copies of the netlists that are written into ``build/caribou_bin/xcheck_bad`` and never
kept. In the first, the register behind ``refetch_valid`` in the top's netlist takes its
own ``QN`` as data, so it never leaves X. In the second, the register behind the lane's
``slot_ready`` is broken the same way.
The target passes when the runs fail on ``refetch_valid`` and on ``u_lane0.slot_ready``.
``scripts/xcheck.py --break-port PORT`` (top) and ``--break-lane-port PORT`` (lane) make
such a copy for any output.

Results
~~~~~~~

==================  =============================================================  ========
Run                 Result                                                         Time
==================  =============================================================  ========
``workload``        8,149 core and 6,984 raster cycles, 1,586 beats, 3,648 words   25 s
``resets``          6,634 core and 5,686 raster cycles, 895 beats, 1,910 words     9 s
``reset_sweep``     4,406 core and 3,777 raster cycles, 1,089 beats, 662 words     9 s
``xcheck-rtl``      the same counts, on the RTL                                    4 s
``test-xcheck``     fails on ``refetch_valid`` in raster cycle 1, then on          5 s
                    ``u_lane0.slot_ready`` in core cycle 5
==================  =============================================================  ========

No control output was unknown in any case, and the testbench's own comparison passed on
the netlists too.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Three of the twelve cases are run. The others, and the random start state of
  ``reset_random``, are left to the testbench.
- Data outputs (``refetch_data``, ``prim_data``) may be unknown, and are not judged.
- The synthesized netlists have no scan flops, buffers of the clock tree or repairs of
  layout. The netlists after layout are run only on the ECO layouts.
- The cell models have no delays, so an unknown that lasts less than a cycle is not seen.

Checks of the ECO layouts
-------------------------

After the kit update, each own check is run again on the ECO layouts of both levels. A
post-ECO target runs the same script as its pre-ECO one, with the ECO's files named on
the command line, and writes into a folder of its own, so the results of the closed
layouts stay as they are. Apart from the proofs, no post-ECO target names an ECO file as a
prerequisite, so none of them starts an ECO stage. The proofs name the ECO's ``final.v``,
so ``make eco-checks`` can rerun an ECO stage whose inputs have changed. You run the ECOs
and their sign-off runs first.

===============================  ===============================================  ==========================================
Target                           Reads                                            Writes
===============================  ===============================================  ==========================================
``check-floorplan-eco``          the ECO's ``final.def``, the updated kit's LEF,  nothing
                                 at the top the ECO lane's LEF, and the closed
                                 layout's settings, chain description and
                                 scan-swap DEF
``check-route-eco``              the ECO's ``final.json``                         nothing
``check-ir-sum-eco``             ``report.json`` of both ECO sign-off runs        nothing
``scan-flush-eco``               the ECO netlists, against the closed layouts'    ``build/<level>/eco_checks/scan_flush``
                                 chain descriptions
``xcheck-eco``                   the ECO netlists of both levels                  ``build/caribou_bin/eco_checks/xcheck``
``flat-timing-eco``              the ECO netlists and parasitics, and the         ``build/flat_eco``
                                 Liberty without banned cells
``equiv-eco-<level>``            the ECO's ``final.v`` against the RTL            ``build/<level>/equiv``
===============================  ===============================================  ==========================================

``check-floorplan-eco``, ``check-route-eco`` and ``scan-flush-eco`` also run for one level,
as ``check-route-eco-bin_lane`` for example. ``make eco-checks`` runs every row of the table, one after another, and stops
at the first failure (``make -k eco-checks`` runs on). ``make signoff`` ends with it, after
the ECOs and their whole sign-off runs.

The ECO's files are found through these variables, which you can set on the command line.

===========================  =================================
Variable                     Default
===========================  =================================
``ECO_LAYOUT_bin_lane``      ``build/bin_lane/eco``
``ECO_LAYOUT_caribou_bin``   ``build/caribou_bin/eco``
``ECO_LANE_VIEWS``           ``build/bin_lane/eco/views``
``ECO_LIBERTY``              ``build/kit_update/lib_eco``
``ECO_SIGNOFF_bin_lane``     ``build/signoff/bin_lane_eco``
``ECO_SIGNOFF_caribou_bin``  ``build/signoff/caribou_bin_eco``
===========================  =================================

Where the post-ECO runs differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The floorplan check reads a routed DEF in place of ``4_3_place.def``. Fill cells are
  left out of the placed utilization and of the cell density beside the lanes, and the
  clock of each chain is traced through the clock inverters of the built tree. The ECO
  keeps the floorplan, so the planned utilization is still taken from the closed layout.
- The routed check looks for pending rows under ``<level>_eco`` (such as
  ``bin_lane_eco_route_drc``), so a row that waives a figure of the closed layout waives
  nothing in the ECO.
- The x-check runs the ECO's routed netlists, with their scan flops, clock trees and
  repair buffers, where the pre-ECO run takes the synthesized netlists. The testbench
  holds ``scan_en`` low.
- Flat timing reads ``build/kit_update/lib_eco/<corner>/*.lib``, which has no banned cell.
  A session stops when a cell of the netlists is in no library read, fill and tap cells
  aside, because the link would leave it as an empty box with its paths untimed. This
  holds for the pre-ECO run too. Each level's parasitics come from its ECO sign-off run
  where they are not older than the ECO's ``final.v``, and otherwise from the ECO's
  ``final.spef``, which the updated rules extracted. The summary names every file read.

A missing ECO file fails the target and is named. No post-ECO target falls back to the
closed layout. ``make test-eco-checks``, which ``make test`` runs, points every variable
above at an empty folder and passes only when each target fails and names a missing
file. ``make test-xcheck-eco`` breaks the registers behind ``refetch_valid`` and the
lanes' ``slot_ready`` in copies of the ECO netlists, as ``make test-xcheck`` does in the
synthesized ones.

Runs to date
~~~~~~~~~~~~

On the ECO of record (runs ``lane_eco_s9`` and ``top_eco_s10``), the checks were run
target by target in the main build folder with 4 threads. ``check-floorplan-eco``,
``check-route-eco``, ``scan-flush-eco`` (10 and 52 chains, no SRAM access in shift) and
``xcheck-eco`` (3 cases) passed, ``check-views-eco`` read the same ratios as below, and
both ECO netlists and the top's swapped synthesis netlist were proved equal to the RTL
(26, 23 and 22 s). ``check-ir-sum-eco`` and ``flat-timing-eco`` were not run on it.

On the ECO of release 1.0 (runs ``lane_eco_s9`` and ``top_eco_s9``), ``make eco-checks``
ran as the last step of ``make signoff`` in a clean clone, with 3 threads a check. Every
target passed:

===============================  ==========================================================
Run                              Result
===============================  ==========================================================
``check-floorplan-eco``          both levels passed
``check-route-eco``              both levels passed, no router violation or negative slack
``check-views-eco``              passed, largest ratios 0.774 (FF to TT), 0.720 (TT to SS)
``check-ir-sum-eco``             1.780% on VDD and 1.230% on VSS, limit 2%
``scan-flush-eco``               10 and 52 chains in the closed layouts' order, no SRAM
                                 access in shift
``xcheck-eco``                   3 cases passed
``flat-timing-eco``              +3.4 ps of setup at SS, +1.5 ps of hold at FF, both modes,
                                 on both levels' sign-off parasitics
``equiv-eco-<level>``            both ECO netlists proved equal to the RTL (15 s and 13 s)
===============================  ==========================================================

``make test-eco-checks`` runs each of these targets, and the ECO's endpoint and comparison
targets, against missing files, and 14 of 14 fail naming their file. On the first ECO
(runs ``lane_eco_s8`` and ``top_eco_s8``) the checks of that time passed, with flat timing at
+3.1 ps of hold at FF on the lane ECO's own extraction. On that ECO's sign-off parasitics
it read -0.1 ps (design review, finding 30).
