Top sign-off
============

``signoff run signoff/caribou_bin.toml -j 4 --record``, whole, on the top routed through
the timing ECO stage, after the lane's third whole run had passed on the same lane GDS.

First run
---------

The first whole run, on the route before the ECO stage lifted the case on ``scan_en``,
was stopped after its slack, electrical and crossings checks had reported:

::

   FAIL  crossings    unlisted/func: 6409 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 43 pins over; worst u_bin_writer.gen_bank[0].u_bank.port_row[0]$_DFF_P_/SE 0.6977 ns (at most 0.32)
                      port_buffers: 1089 ports meet logic with no buffer or pad between

The crossings are now listed by scheme in the configuration (Gray pointers, the flush
handshake, both resets, FIFO words and the kept batch counts). The ECO stage repairs slew
with the case on ``scan_en`` lifted. The port buffers need a row band above the lanes and
stand in ``signoff/pending``.

Second run
----------

::

   PASS  crossings    9 of 9 items passed
   OPEN  electrical   12 of 13 items passed (port_buffers listed)
   FAIL  slack        setup/func/SS: -0.004771 ns, export_valid to u_lane3/slot_valid; 2 of 40272 endpoints miss
                      hold/func/FF: -0.003896 ns, u_lane2/prim_data[10] to u_bin_writer.gen_lane[2].u_appender.table_wdata[8]; 10 of 40199 endpoints miss
   FAIL  ir           drop/VDD: 12.303 % (at most 1.5), 86.1 mV at u_lane1
                      drop/VSS: 20.515 % (at most 1.5), 144 mV at u_lane2
   PASS  gatesim      24 of 24 items passed
   PASS  bench, coverage, rtl, equiv, lvs, routing, clocks, sdc, constrained, exceptions

The setup miss is the export handshake that the placement record names: the port's
290 ps input delay and 200 um of wire to lane 3. The hold misses are the lanes'
``prim_data`` outputs into appender 2, where the lane's view gives less hold than the
flow's routed margin of 3 ps allowed for. Both are small enough for a hold-and-setup round
of the ECO stage on sign-off's own parasitics, which was not run.

The drop lies inside the lanes. Each lane draws 105 mW at TT on the workload, and the
top feeds its M5 pins from M9 through single-track M7 straps every 5.76 um (the M7
reservation leaves 0.096 um between reserved tracks) and M6 pairs every 10.8 um. The
top's grid over the lanes needs straps on the free M7 tracks there, and denser M6 and
M8, which was not done. The misses stand in ``signoff/pending`` with their figures.

Third run
---------

``signoff run signoff/caribou_bin.toml -j 4 --record``, whole, on the layout of commit
``8e8af2d``, after the lane's fifth whole run had passed on the lane GDS that it holds.
The grids, the port buffers, the handshake above lane 2 and the port budgets read after
extraction are described in ``runs/top_grid_and_budgets.rst``.

::

   FAIL  electrical   slew/func/SS: 1 pins over; worst rebuffer14/A 0.352 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.00547 ns (at least 0), export_valid to u_lane3/slot_valid; 4 of 40272 endpoints miss
   FAIL  ir           drop/VDD: 1.7906 % (at most 1.5), 12.5 mV at clkbuf_8_48__f_core_clk (375.975, 19.71)
                      drop/VSS: 1.6169 % (at most 1.5), 11.3 mV at u_lane1 (170.076, 169.688)
   FAIL  drc          rule/V7.M7.EN.1: 175 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (185.49, 35.26) and 174 more
   PASS  crossings, equiv, rtl, placement, coverage, bench, parasitics, corners, lvs, grid, power, macros,
         gatesim, exceptions, constrained, clocks, sdc, routing, mutants, levels, goals
   SIGNOFF FAIL caribou_bin (not signed off): 25 passed; failed: ir, drc, slack, electrical

The hold misses and the port buffers are closed. The drop fell from 12.3% and 20.5% to
1.79% on VDD and 1.62% on VSS. Its worst point on VDD is a clock buffer of the bin writer
at (376.0, 19.7) um, east of the SRAM row, where only the core's grid feeds the rows, and
on VSS the pins of lane 1. The setup miss is the export handshake to lane 3 again, now
at -5.5 ps over 152 um of wire; flat timing reads it at -2.7 ps. The slew miss is one
buffer of the held ``scan_en`` tree, which the ECO stage's own timing no longer saw
after its rounds. Mutants: 29 of 30 and 20 of 20 in control logic; survivor 18 only
holds back a record of lane 0 while 13 or more of its records wait for the drain, and
the ports stay identical in every cycle of a test built for it. The DRC miss is new: the
core's M7 straps now start 0.5 um above the SRAM row, over the SRAMs' own grids, with an
M7-to-M8 via at their very end, and the deck wants 11 nm of M7 round it on two opposite
sides. The flow's router checker does not judge power wires against this rule. The misses
stand in ``signoff/pending`` with their figures.

Fourth run
----------

On the layout of commit ``890e23a`` (``runs/top_clock_buffers_and_grid.rst``), after the
lane's sixth whole run, with ``--record``:

::

   PASS  slack        36 of 36: setup +2.8 ps (func SS), hold +6.6 ps (func FF)
   PASS  ir           2 of 2: 1.229% VDD at clkbuf_leaf_65_raster_clk (206.7, 31.6), 0.895% VSS; lanes 0.853%, 0.825%
   OPEN  electrical   slew/func/SS and slew/shift/SS: 1 pin over; worst eco_slew482541/A 0.4488 ns (at most 0.32)
   FAIL  drc          rule/V7.M7.EN.1: 132 markers at (415.76, 80.18) and 131 more
   PASS  mutants      29 of 30 and 20 of 20 control (survivor 18)
   PASS  levels, clocks, routing, lvs, equiv, crossings, gatesim, power, macros and the rest
   SIGNOFF FAIL caribou_bin (not signed off): 27 passed; failed: drc; open: electrical

The drop, the setup path to lane 3 (now +10.3 ps), the first slew pin and the markers at
the SRAM row and at the core's top edge are closed. The new DRC markers lie along the
lanes' south edges (y = 80.18 um), where the M7 straps of the lanes' grids begin on a short
via to M8; the deck ran on a sample of windows, so earlier runs may not have drawn them.
The figures are in ``runs/signoff.csv``.

Fifth run
---------

On the layout of commit ``f3c1763``, run ``top_s5_a``: the grid stage draws the M7 strap
ends out past the first cut of the via on them (1,898 ends along the lanes' south edges),
and the ECO stage splits the wire of a weak gate with a BUFx3. With ``--record``, the lane's
sixth whole run standing:

::

   PASS  drc          3 of 3
   PASS  electrical   13 of 13
   PASS  slack        36 of 36: setup +11.2 ps, hold +2.4 ps
   FAIL  clocks       port_skew/func/SS/core_clk: 0.050738 ns (at most 0.0357), u_export_steer.closed$_DFF_P_/CLK at 0.5307, mean 0.5815; 5 of 105 port registers over
                      the same at TT (47.3 ps) and FF (44.9 ps); shift mode passes at its 250 ps
   PASS  ir, lvs, routing, mutants, levels, equiv, gatesim and the rest
   SIGNOFF FAIL caribou_bin (not signed off): 28 passed; failed: clocks

The V7 end-enclosure markers and the slew pin are closed; the flow's ECO stage found no pin
over the slew limit on this layout, so the new split rule was not exercised. The tree of
this build came out about 70 ps shorter than the one before it, and five export steer
registers on the north edge (``closed``, ``accepted``, ``lanes_ready`` and two ``is_batch``
flags) stood 49 to 51 ps before the mean clock arrival of the top's registers. Timed on
sign-off's SS parasitics in the flow's timer, with the same mean and midway arrivals, they
read 49.0 to 50.6 ps early; on the flow's own extraction, 33.9 to 35.0 ps; after the tree, on
estimated wires, 15.8 to 16.5 ps. The tree stage and the ECO stage now put BUFx2s on the clock
pins of registers on port paths that stand more than 15 ps (after the tree) or 10 ps (on the
extracted routed design) before the mean.

Sixth run
---------

On the layout of commit ``6a6a990``, run ``top_s5_c``, with ``--record``, the lane's sixth
whole run standing:

::

   PASS  slack        36 of 36: setup +5.2 ps (func SS, a bin writer bank register), hold +2.5 ps (func FF, u_lane1/prim_data[1] into appender 1)
   PASS  clocks       16 of 16: port_skew/func/SS/core_clk 26.5 ps (at most 35.7), u_export_steer.closed at 0.5575, mean 0.5839
   PASS  electrical   13 of 13: worst slew 0.237 ns (at most 0.32)
   PASS  ir           2 of 2: 1.141% VDD at clkbuf_leaf_30_raster_clk (180.5, 32.7), 0.877% VSS
   PASS  drc          3 of 3, on 243 of the die's 1215 windows
   PASS  mutants      29 of 30 and 20 of 20 control (survivor 18)
   PASS  lvs, routing, levels, equiv, crossings, gatesim, power, macros and the rest
   SIGNOFF PASS caribou_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off on this layout. The figures are in ``runs/signoff.csv``. Flat timing
on the same layouts (``runs/flat_timing.txt``) reads setup +1.9 ps at SS, inside the lanes,
and hold -1.3 ps at FF on five ``scan_in`` paths, whose input delay the flat session
counts from a lane register; that miss stands in ``signoff/pending``.

Seventh run
-----------

On the layout of run ``top_s6_f`` (commit ``76a5326``), built with the channel clock
buffers spread over rails of their own, with ``--record``, the lane's sixth whole run
standing:

::

   PASS  ir           2 of 2: 0.88% VDD, 0.83% VSS
   FAIL  slack        34 of 36: hold/func/FF and hold/shift/FF -0.7 ps, appender 2's u_record.q[13]
                      into g_record[2].u_record_fifo.g_entry[5].word[13]/D, 3 endpoints
   FAIL  electrical   7 of 13: slew rebuffer14/A 0.4134 ns at SS (at most 0.32), 3 pins
   PASS  drc, lvs, mutants, clocks, sdc, exceptions, constrained, grid, macros, power and the rest
   SIGNOFF FAIL caribou_bin (not signed off): 27 passed; failed: slack, electrical

The layout was not taken, and ``runs/signoff.csv`` keeps the figures of the sixth run. The
cause and the changes that followed are in ``runs/top_channel_clock_buffers.rst``.

Eighth run
----------

On the layout of run ``top_s7_d`` (commit ``330686d``, with the GDS written without time
stamps as at commit ``934f130``), with the RTL of the SRAM gate and
the lane's eighth whole run, with ``--record``:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS caribou_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ========================  ====================
Figure                                 Result                    Limit
=====================================  ========================  ====================
setup, func, SS                        +3.5 ps                   >= 0
hold, func, FF                         +2.5 ps                   >= 0
setup, shift, SS                       +156.6 ps                 >= 0
static drop, VDD / VSS                 1.424% / 0.915%           1.5%
lane and top drop added, VDD / VSS     1.772% / 1.228%           2% (own check)
port register skew, func, SS           28.9 ps / 21.8 ps         35.7 ps / 41.7 ps
slew, worst pin                        0.194 ns                  0.32 ns
clock slew at TT                       57.0 ps                   60 ps
die area                               116,708 um²               116,710 um²
synthesized cells                      49,268                    60,000
power at TT on the workload            691.8 mW                  (estimate)
mutants, all and control               29 of 30, 20 of 20        26, 14
=====================================  ========================  ====================

The worst setup end is ``u_export_steer.header_count[16]``, and the worst hold end the
appender's ``table_wdata[3]`` behind lane 2's ``prim_data[5]``. The flow's final stage read
+3.4 and +2.6 ps on the same layout. The top's VDD drop rose from 1.141% to 1.424%, at a
``core_clk`` leaf buffer in the pin channel at (180.6, 32.1) um, the place that the seventh
run's clock-buffer spread was meant for. It stays under the top's 1.5%.

Ninth run, in a clean build
---------------------------

``make signoff`` in a clean clone rebuilt the same layout file for file and ran the whole
sign-off again (runs/layout_repeatability.rst, section Clean build through sign-off and
the ECO). It gave the eighth run's verdict and figures to the last digit. Its run did not
write ``runs/signoff.csv``.

Tenth to twelfth runs, on the mended drain
------------------------------------------

The top was laid out again from the RTL with the drain's group handling mended (run
record "Full and empty groups at the drain"), on the lane views of run ``lane_s7_c``.

The tenth run, on ``top_s10_b``, failed only the slew limit at one bin writer port input
behind a 225 um wire, which the flow's ECO stage had split 15 um from its driver:

::

   FAIL  electrical   7 of 13 items passed, 919 s
           fail slew/func/SS: 1 pins over; worst _079740_/A 0.428 ns (at most 0.32)

Every other check that it reached passed, mutants included, and it was stopped before its
routing and timing audits had ended, since the layout was being built again.

The eleventh run, on ``top_s10_d``, failed every gate-level bench run at two of its three
seeds: the testbench's new checks of the drain's returned counts sampled the drain taps
in a build that does not bind them, where a random start drove the unbound wire to 1. The
checks now run only where the run asks for the taps, and the run was stopped.

The twelfth run, on the same layout, passed every check that it reached but one:

::

   FAIL  clocks       14 of 16 items passed, 3571 s
           fail slew/func/TT: 62.911 ps (at most 60), g_record[2].u_record_fifo.g_entry[6].word[22]$_DFF_P_/CLK; 4 of 17894 pins over

The four pins hang on one gated leaf of record FIFO 2. The flow repaired clock slew
nowhere, and only the kit-update ECO held clock sinks to 66 ps at SS. The flow's ECO
stage now does the same on OpenROAD's extraction (run ``top_s10_e``). The run was stopped
before its routing audit had ended.

Thirteenth run
--------------

On the layout of run ``top_s10_e`` (scripts of commit ``bb71d7a``), with ``--record``:

::

   PASS  clocks       16 of 16 items passed, 4667 s
   PASS  routing      6 of 6 items passed, 5472 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bin_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL caribou_bin (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top itself passed. The lane's GDS equals that of run ``lane_s7_c``
file for file, but the build folder held no whole run of the lane when the top's run
ended, so ``levels`` failed, and the power and drop checks counted the lanes by their
Liberty alone (271.6 mW, a VDD drop of 1.187%). The lane's whole run then passed in the same build,
and a run of the top's power, drop and ``levels`` checks alone (``--only
power,ir,levels``, with ``--record``) passed all three: each lane counted with the
105.1 mW of its own run, 691.9 mW in all, and the drop stayed at 1.187% on VDD and 0.856%
on VSS. A whole run of the top after the lane's run was not made.

=====================================  ========================  ====================
Figure                                 Result                    Limit
=====================================  ========================  ====================
setup, func, SS                        +2.5 ps                   >= 0
hold, func, FF                         +4.7 ps                   >= 0
setup, shift, SS                       +141.9 ps                 >= 0
port register skew, func, SS           19.8 ps / 17.7 ps         35.7 ps / 41.7 ps
slew, worst pin                        0.279 ns                  0.32 ns
clock slew at TT                       59.1 ps                   60 ps
die area                               116,708 um²               116,710 um²
synthesized cells                      49,858                    60,000
coverage, lines and branches           100% / 99.7%              90%
mutants, all and control               28 of 30, 19 of 20        26, 14
=====================================  ========================  ====================

The worst setup end is bank 0's ``port_entry[6]`` behind ``command_entry[6]``, and the
worst hold end a record FIFO 2 entry on its scan path at FF. The flow's final stage read
+2.6 and +4.7 ps on the same layout. Three mutants of the top survive: 4 and 104 in the
appender's group cut and close, and 19 on a read-pointer synchronizer of record FIFO 0
(README, weaknesses).

Fourteenth run, on the new order unit
-------------------------------------

On the layout of run ``top_s11_c`` (scripts of commit ``917c34b``), after the lane's
whole runs in the same build, with ``--record``:

::

   PASS  clocks       16 of 16 items passed, 5367 s
   PASS  routing      6 of 6 items passed, 6359 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS caribou_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ========================  ====================
Figure                                 Result                    Limit
=====================================  ========================  ====================
setup, func, SS                        +28.4 ps                  >= 0
hold, func, FF                         +6.9 ps                   >= 0
setup, shift, SS                       +268.3 ps                 >= 0
port register skew, func, SS           19.6 ps / 17.5 ps         35.7 ps / 41.7 ps
slew, worst pin                        0.318 ns                  0.32 ns
clock slew at TT                       47.1 ps                   60 ps
static drop, VDD / VSS                 1.273% / 1.419%           1.5%
power, workload at TT                  692.3 mW                  none
die area                               116,708 um²               116,710 um²
synthesized cells, buffers aside       49,747 (49,863 in all)    60,000
coverage, lines and branches           99.8% / 99.0%             90%
mutants, all and control               28 of 30, 19 of 20        26, 14
=====================================  ========================  ====================

The worst setup end is ``u_bin_writer.gen_lane[0].u_appender.ready`` behind lane 0's
``prim_valid``, and the worst hold end a record FIFO 2 entry on its scan path at FF. The
flow's final stage read +28.3 and +7.0 ps on the same layout. The worst slew is the
input of a ``BUFx12f`` at the end of a 200 um repeater wire, 318.2 ps at SS; the
kit-update ECO splits that wire. The drop on VSS rose from 0.856% to 1.419%, at the same
clock leaf buffer in an SRAM pin channel as the VDD figure, and the summed drop with the
lane reads 1.620% on VDD and 1.732% on VSS against 2% (``make check-ir-sum``). The same
three mutants survive as before (README, weaknesses). Coverage misses two lines and three
branches of the order unit, all in the second waiting place of a lane's empty groups:
the bench's 12 runs never hold two empty groups of one lane at once. The protocol model
reaches that state (cover "two empty groups wait"); no coverage count was made of the
drain-groups streams.

Flat timing of the top with the lanes' netlists in place, on both levels' sign-off
parasitics (``make flat-timing``), reads +9.5 ps of setup at SS inside the lanes'
triangle setup and +2.1 ps of hold at FF (runs/flat_timing.txt).

Fifteenth run, in make signoff on the order unit's group list
-------------------------------------------------------------

On the layout of run ``top_s13``, which ``make signoff`` built from a clean clone at
commit ``e92acb3``, after the lane's whole run in the same build had passed, with six
cores beside the kit update and both ECOs and with ``--record``:

::

   FAIL  clocks       13 of 16 items passed, 6540 s
           fail port_skew/func/SS/core_clk: 0.037579 ns (at most 0.0357), g_record[2].u_record_fifo.g_entry[11].word[61]$_DFF_P_/CLK at 0.5777, mean 0.5401; 1 of 105 port registers over
           fail slew/func/TT: 62.205 ps (at most 60), g_record[2].u_record_fifo.g_entry[4].word[9]$_DFF_P_/CLK; 1 of 17954 pins over
           fail slew/shift/TT: 62.205 ps (at most 60), g_record[2].u_record_fifo.g_entry[4].word[9]$_DFF_P_/CLK; 1 of 17954 pins over
   PASS  routing      6 of 6 items passed, 7612 s
   SIGNOFF FAIL caribou_bin (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check was not applicable because the clone stood in a folder without the
locked limits beside it. The clone's ``signoff/*.limits.toml`` are byte for byte those
of this repository, and a run of ``lock`` in the project's own folder passed.

=====================================  ========================  ====================
Figure                                 Result                    Limit
=====================================  ========================  ====================
setup, func, SS                        +5.0 ps                   >= 0
hold, func, FF                         +2.2 ps                   >= 0
setup, shift, SS                       +162.2 ps                 >= 0
port register skew, func, SS           37.6 ps / 10.7 ps         35.7 ps / 41.7 ps
slew, worst pin                        0.256 ns                  0.32 ns
clock slew at TT                       62.2 ps                   60 ps
static drop, VDD / VSS                 1.283% / 0.900%           1.5%
power, workload at TT                  691.3 mW                  none
die area                               116,708 um²               116,710 um²
synthesized cells, buffers aside       50,108 (50,237 in all)    60,000
coverage, lines and branches           100% / 99.5%              90%
mutants, all and control               28 of 30, 19 of 20        26, 14
=====================================  ========================  ====================

Both misses are at registers of record FIFO 2, behind the gated leaf whose clock slew
also failed in the run of ``top_s10_e``. The register over the port skew bound is
clocked 37.6 ps after the mean at SS, and within the bound at TT and FF. The layout's ECO
stage holds clock drivers to 62 ps at SS on OpenROAD's extraction and found none over it;
sign-off read 62.2 ps at TT at another register of the same leaf. These stand in
``signoff/pending``, and they were not repaired in this work.

The worst setup end is ``u_lane0/slot_valid`` from the ``export_valid`` port, the end that
the kit-update ECO then misses (Kit-update ECO record). The flow's final stage read +3.4
ps of setup at SS and +2.2 ps of hold at FF on the same layout. The same three mutants
survive as before (4, 19 and 104). Coverage misses two branches. One is in the appender's
record state machine. The other is in the order unit's list step, the case in
which a returned group leaves the list behind an empty group: the
bench's 12 runs never return a lane's group while an empty group of the lane waits
ahead of it. No coverage count was made of the drain-groups streams or the directed
return test.

``make signoff`` stopped after this run, so the own checks before the update (floorplan,
route, views, summed drop, scan flush, four-state check, flat timing, equivalence), the
lane ECO's run and the top ECO's run that it would have made next were not made by it.

Sixteenth run, with ungated chain ends and split clock leaves
-------------------------------------------------------------

On the layout of run ``top_s14``, built in the project's main build folder by the layout
scripts of commit ``d198ab1`` on the RTL of commit ``e92acb3``, after the lane's whole run
in the same build had passed (28 checks, the lock compared), with six cores and with
``--record``:

::

   FAIL  clocks       16 of 18 items passed, 6913 s
           fail pending/slew/*/TT: nothing fails under the pending row caribou_bin:clocks:slew/*/TT: remove the row
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row caribou_bin:clocks:port_skew/func/SS/core_clk: remove the row
   PASS  routing      6 of 6 items passed, 7779 s
   SIGNOFF FAIL caribou_bin (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every clock item that the check judges passed. The check failed only on the two rows of
``signoff/pending`` that still listed the misses of run ``top_s13``, since a row with
nothing failing under it fails. The rows were taken out of ``signoff/pending`` while the
run went on, and it had read them at its start. A run of ``clocks`` alone started earlier
on the same layout, into a folder of its own (``--only clocks``), read the same figures.
No whole run was made after the rows were taken out, so this top is not signed off by a
whole run before the update.

=====================================  ========================  ====================
Figure                                 Result                    Limit
=====================================  ========================  ====================
setup, func, SS                        +7.8 ps                   >= 0
hold, func, FF                         +2.7 ps                   >= 0
setup, shift, SS                       +246.7 ps                 >= 0
port register skew, func, SS           12.2 ps / 8.0 ps          35.7 ps / 41.7 ps
slew, worst pin at SS                  0.300 ns                  0.32 ns
clock slew at TT                       40.1 ps                   60 ps
static drop, VDD / VSS                 1.411% / 1.214%           1.5%
power, workload at TT                  692.2 mW                  none
die area                               116,708 um²               116,710 um²
synthesized cells, buffers aside       50,108 (50,237 in all)    60,000
coverage, lines and branches           100% / 99.5%              90%
mutants, all and control               28 of 30, 19 of 20        26, 14
=====================================  ========================  ====================

The port register furthest from the mean on ``core_clk`` is a pipeline stage of the
lanes' chains (``u_scan_stage_in.q[8]``, 12.2 ps before the mean at SS), and every chain
of the top begins and ends on a flop of the clock's own tree. The worst clock slew is at a
register of appender 2, 40.1 ps at TT. The 6,208 entry registers of the record FIFOs read
36.7 ps at most there, in the TT timing of the ``clocks``-only run (its facts table,
``timing/func/TT``). The routed ECO stage split 32
clock leaves, all of them leaves that clock the clock gates of the bin writer's queue
banks and of the appenders, one of them two tree buffers as well.

The worst setup end is ``u_bin_writer.gen_lane[1].u_appender.group_base[18]`` and the
worst hold end ``u_bin_writer.gen_lane[1].u_appender.ended[5]`` from lane 1's
``prim_data[1]``. The flow's final stage read +7.7 ps of setup at SS and +2.6 ps of hold at
FF. The VDD drop rose from 1.283% to 1.411%, at ``clkbuf_leaf_176_core_clk`` at
(232.6, 32.7) um, a leaf buffer in the SRAM pin channel. The same three mutants survive as
before (4, 19 and 104), and coverage misses the same two branches (``top_appender.sv``
line 278 and ``top_drain_order.sv`` line 110).

Seventeenth run, from a clean clone
-----------------------------------

``make signoff`` in a clean clone of commit ``ecf56c6`` (28 December 2026) built the layout
of run ``top_s14`` again, file for file (Layout repeatability, section Clean clone through
sign-off and both ECOs), and ran the whole sign-off of ``signoff/caribou_bin.toml`` on it
after the lane's whole run in the same build had passed (SIGNOFF PASS, 28 checks, the lock
compared). It ran with six jobs while the kit update and both ECOs were built beside it,
and ``signoff/pending`` held only the row of the drain's sparse bins:

::

   PASS  mutants      2 of 2 items passed, 4278 s
   PASS  drc          3 of 3 items passed, 5188 s
   PASS  exceptions   3 of 3 items passed, 6094 s
   PASS  clocks       16 of 16 items passed, 6094 s
   PASS  constrained  19 of 19 items passed, 6094 s
   PASS  sdc          23 of 23 items passed, 6096 s
   PASS  routing      6 of 6 items passed, 6913 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS caribou_bin: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure is that of the sixteenth run: +7.8 ps of setup at SS and +2.7 ps of hold at
FF in func, port register skew of 12.2 ps on ``core_clk`` and 8.0 ps on ``raster_clk`` at
SS, clock slew of 40.1 ps at TT (at ``u_bin_writer.gen_lane[2].u_appender.u_groups.write_slot[1]``),
the worst pin slew 0.300 ns at SS, static drop of 1.411% on VDD and 1.214% on VSS, 692.2 mW
at TT, 50,108 synthesized cells, coverage 100% of lines and 99.5% of branches, and mutants 28
of 30 and 19 of 20, with survivors 4, 19 and 104. The run wrote the same figures to
``runs/signoff.csv``. The top before the update is signed off by this run.
