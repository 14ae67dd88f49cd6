Kit-update ECO record
=====================

The latest ECO is the lane of run ``lane_eco_s9`` and the top of run ``top_eco_s14`` (the
first section below). The top before it, run ``top_eco_s13``, misses setup by 2.4 ps at SS
and fails clock slew and port register skew (the second section). The top before that, run
``top_eco_s11``, was taken through the ECO by the scripts of commit ``2bde9f1`` and signed
off (the second section). The section after it is the ECO of the top before that,
``top_eco_s10``, whose scripts run at commit ``b5dd010``. The rest of
this record is that of release 1.0: both levels were taken through the ECO from their
closed databases, the lane of run ``lane_s7_c`` and the top of run ``top_s7_d`` (layouts
of commit ``934f130``), and its ECO is the second run, ``lane_eco_s9`` and ``top_eco_s9``,
made by the ECO scripts of commit ``48856de``. These time every stage of both levels on sign-off's extraction and
write the views with sign-off's timer settings. The ECO was made twice from the same
closed databases: in the project's main build folder with ``make kit-update``, ``make
eco-bin_lane`` and ``make eco-caribou_bin`` at ``THREADS=8``, and by ``make signoff`` in a
clean clone (Layout repeatability, Clean build through sign-off and the ECO). Both gave
the same files at every stage, views included. Timing figures are in ps. "Before" is the
closed database timed under the updated kit and the raised capacitance, one session per
mode and corner (``make eco-timing``), now on OpenROAD's extraction at both levels.

The first run, ``lane_eco_s8`` and ``top_eco_s8`` of commit ``df8eee5``, passed its whole
sign-off and release runs, but its lane ECO ended on the router's own extraction. It is
kept at the end of this record, with the findings that replaced it.

Top with ungated chain ends and split clock leaves (run ``top_eco_s14``)
------------------------------------------------------------------------

The top of run ``top_s14`` (Top sign-off, sixteenth run) was taken through the ECO in the
project's main build folder with ``make kit-update``, ``make eco-bin_lane`` and ``make
eco-caribou_bin`` at ``THREADS=8``, with the ECO scripts of this record unchanged. The
lane's ECO gave the same final DEF as run ``lane_eco_s9`` again. The swap stage replaced
657 banned instances (327 XNOR2, 252 XOR2, 45 full adders, 28 MAJ and MAJI, five SLVT
scan flops), and the final netlist counts 0. The repair's first round started at -13.3 ps
of setup at SS, at appender registers, and ended at +1.6 ps; the second ended at +4.1 ps,
and the third changed nothing. No clock driver passed the bound of 62 ps at SS in any
round, no lane and no register was clocked later, and the SLVT share is 7.2%. The route
was clean with no wiring fault.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -0.9          -1.5        23.9         4.8          0.0        23.9
func   FF      114.8         0.0         -2.6         114.4        0.0        3.2
shift  SS      234.2         0.0         23.9         234.1        0.0        23.9
shift  FF      476.3         0.0         -2.6         476.3        0.0        3.2
=====  ======  ============  ==========  ===========  ===========  =========  ==========

A run of ``clocks`` and ``slack`` alone on this ECO, into a folder of its own
(``signoff run signoff/caribou_bin_eco.toml --only clocks,slack -j 4``), passed every
clock item: clock slew 41.0 ps at TT, at the same appender 2 register as before the
update, and port register skew 12.3 ps on ``core_clk`` and 8.1 ps on ``raster_clk`` at
SS. Every slack item passed too, with +4.6 ps of setup at SS (``export_valid`` to
``u_lane1/slot_valid``) and +3.2 ps of hold at FF, and the check failed only on the row of
``signoff/pending`` that still listed the setup miss of ``top_eco_s13``, which has since
been taken out:

::

   FAIL  slack        36 of 37 items passed, 743 s
           fail pending/setup/func/SS: nothing fails under the pending row caribou_bin_eco:slack:setup/func/SS: remove the row
   PASS  clocks       16 of 16 items passed, 5481 s

After the row was taken out, and after the lane ECO's whole run had passed again in the
same build (``signoff run signoff/bin_lane_eco.toml --record -j 8``, SIGNOFF PASS, 29
checks), the top ECO's whole run passed (``signoff run signoff/caribou_bin_eco.toml
--record -j 10``, 6,852 s):

::

   PASS  clocks       16 of 16 items passed, 6005 s
   PASS  routing      6 of 6 items passed, 6852 s
   SIGNOFF PASS caribou_bin_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal those of the runs of ``clocks`` and ``slack`` alone: +4.6 ps of setup
at SS, +3.2 ps of hold at FF, clock slew 41.0 ps at TT and port register skew 12.3 ps on
``core_clk``. The worst pin slew is 0.317 ns at SS against 0.32 ns, static drop 1.421% on
VDD and 1.231% on VSS (1.768% and 1.544% with the lane's, ``make check-ir-sum-eco``), and
power 697.1 mW on the workload at TT. Flat timing of the ECO layouts reads +3.4 ps of
setup at SS and +3.2 ps of hold at FF (runs/flat_timing_eco.txt). The scan flush of all 52
chains, the four-state check and the proofs of both ECO netlists passed. No release run
was made.

``make signoff`` in a clean clone of commit ``ecf56c6`` (28 December 2026) made both ECOs
again with the same final DEF and GDS (Layout repeatability, section Clean clone through
sign-off and both ECOs). Its whole runs passed the lane ECO (SIGNOFF PASS, 29 checks) and
the top ECO (SIGNOFF PASS, 30 checks, 7,019 s with eight jobs) with the figures above, and
``make eco-checks`` passed on both levels, with flat timing at +3.4 ps of setup at SS and
+3.2 ps of hold at FF.

Top from the order unit's group list (run ``top_eco_s13``)
----------------------------------------------------------

The top of run ``top_s13`` (run record "Full and empty groups at the drain") was taken
through the ECO by ``make signoff`` in a clean clone at commit ``e92acb3``, with the
scripts of this record unchanged and the lane's ECO, whose final DEF equals that of run
``lane_eco_s9``. The swap stage replaced 677 banned instances, and the final netlist
counts 0. Under the updated kit the closed top read -8.2 ps of setup at SS (TNS -16.7
ps) and -3.1 ps of hold at FF. The repair's first round left -44.7 ps at SRAM write-mask
inputs, the second came back to -2.7 ps, and the third changed no cell and ended the
repair. The route was clean with no wiring fault, and the SLVT share is 6.0%.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -8.2          -16.7       25.9         -2.2         -2.4       29.5
func   FF      152.1         0.0         -3.1         155.0        0.0        2.6
shift  SS      141.2         0.0         25.9         129.2        0.0        29.5
shift  FF      435.6         0.0         -3.1         437.5        0.0        2.6
=====  ======  ============  ==========  ===========  ===========  =========  ==========

Two ends miss setup at SS, both at a lane's ``slot_valid`` input, on the path from the
``export_valid`` port:

::

   u_lane0/slot_valid  export_valid  setup  SS  -2.4  skew -374.4  logic 18.9  buffer 60.9  wire 14.5
   u_lane1/slot_valid  export_valid  setup  SS  -0.4  skew -425.4  logic 18.9  buffer 21.3  wire 6.6

The port's input delay counts from the register whose clock arrives at the mean (port
budgets follow the tree), and under the updated kit that register's clock arrived 23.6
ps later at SS, at 594.4 ps, while lane 0's clock pin arrived 11.6 ps later, at 934.0
ps. The path holds the input buffer, one AND2 and two repeaters over 159 um. The same
path of lane 2 reads +2.3 ps. Before the update ``top_s13`` read +6.4 ps on it at route,
where ``top_s11_c`` had at least +28 ps on every end.

The repair's own steps do not reach it. Every cell on the path is SLVT already, and
``repair_timing`` ends at -2.6 ps. The step that clocks a lane later skips a lane with
an input that lacks room for hold buffers, and it counts the lane's own ``core_clk`` pin
among those inputs, whose hold slack is that of the paths that the lane launches. Its
buffer also adds 50 ps at SS, where lane 0's paths out have 18.7 ps. A trial on the ECO
database, outside the flow and not kept, timed other clocks for the lanes at SS and FF
on sign-off's extraction:

===============================================================  ===========  ===========  ==========  ==========
Change at the lanes' clock pins                                  Lane 0 in    Lane 1 in    Lane 1 out  Worst hold
===============================================================  ===========  ===========  ==========  ==========
none                                                             -2.2         -0.2         +29.3       +2.6
lane 0's BUFx4 on its clock pin taken to BUFx3, BUFx4f or BUFx5  -8.6 to -14  -0.1 to 0.2  +28.8       +2.6
lane 0's BUFx4 taken to BUFx2                                    -3.8         -0.2         +29.3       +2.6
as above, and a BUFx2 added on lane 1's clock pin                -5.9         +26.2        -2.4        +2.6
===============================================================  ===========  ===========  ==========  ==========

"In" is the setup slack at ``slot_valid`` and "out" that of the lane's paths out, at SS.
The hold at the lanes' data inputs at FF stays above 50 ps in every row. Lane 0's BUFx4
shares its leaf with lane 1, so a weaker cell there lightens the leaf and clocks lane 0
earlier, and a BUFx2 added at a lane clocks it about 40 ps later, more than its paths
out allow. A change of the lanes' clocks does not close these ends. Their repair needs
the data path shortened, or the top laid out with more setup in hand on the
``export_valid`` paths, and is open (``signoff/pending``). ``make signoff`` stopped at the
top's run before the update (Top sign-off, fifteenth run), so it made no sign-off run of
this ECO. A whole run of ``signoff/caribou_bin_eco.toml`` on it was started afterwards in
the same build. Its slack check confirmed the miss, and the run had not ended when this
record was written:

::

   FAIL  slack        35 of 36 items passed, 1622 s
           fail setup/func/SS: -0.002708 ns (at least 0), export_valid to u_lane0/slot_valid; 2 of 40588 endpoints miss, by 0.003382 ns in all

Top from the new order unit (run ``top_eco_s11``)
-------------------------------------------------

The top of run ``top_s11_c`` (run record "Full and empty groups at the drain") was taken
through the ECO by the scripts of commit ``2bde9f1`` with the lane's ECO of run
``lane_eco_s9``, which this build made again with the same figures. The swap stage
replaced 652 banned instances (308 XOR2, 285 XNOR2, 44 full adders, 13 MAJ and MAJI, two
SLVT scan flops), and the final netlist counts 0. Setup stayed at +17.7 ps at SS.

The first attempt at the repair failed. Sign-off's extraction found one pin over its
slew limit, the input of a ``BUFx12f`` at the end of a 200 um repeater wire at 336.6 ps
against 320 ps at SS, and one broken limit was enough to call ``repair_design`` on the
whole top. By its own estimate it buffered 1,260 nets and removed their wires, setup
fell to -1,266 ps, and the rounds ended at -390 ps with lane 3 clocked later. The repair
now splits the wire of a load over its slew limit with a ``BUFx12f`` halfway, and calls
``repair_design`` only for other broken limits. With that, one split in the first round
left no limit broken and setup and hold as before. No clock sink passed the bound of 62
ps at SS, no lane was clocked later, and the SLVT share is 7.1%. The route was clean with
no wiring fault.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      17.6          0.0         30.2         17.7         0.0        27.3
func   FF      180.2         0.0         6.9          180.8        0.0        6.9
shift  SS      258.9         0.0         30.2         259.1        0.0        27.3
shift  FF      487.8         0.0         6.9          487.9        0.0        6.9
=====  ======  ============  ==========  ===========  ===========  =========  ==========

Sign-off of run ``top_eco_s11``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder in which this ECO was first made was lost with its machine before its
whole sign-off run ended. A new machine built both levels' layouts, the lane's ECO and
this ECO again from the same commits, with the same files (run record "Layout
repeatability", Rebuild on another machine). The lane's whole run of
``signoff/bin_lane_eco.toml`` passed there again (29 checks, the same figures as
before), and then the top's runs:

- The whole run (``signoff run signoff/caribou_bin_eco.toml -j 8 --record``, 6,032 s)
  passed every check but ``clocks``, which failed only because the pending row of the
  clock slew at TT had nothing left under it. Every clock pin was within its limit:
  49.6 ps of 60 ps at TT, at a register of record FIFO 2's gated leaf
  (``g_record[2].u_record_fifo.g_entry[11].word[51]``). The run wrote its figures to
  ``runs/signoff.csv``.
- The row was then taken out of ``signoff/pending``, and the release run
  (``signoff run signoff/caribou_bin_eco.toml -j 7 --release``) passed: ``SIGNOFF PASS caribou_bin_eco: 31 passed``, with the record check
  holding its figures to those of the whole run (all equal, the simulation time aside).
  Its ``levels`` check read the lane's whole run on the new machine.
- The lane's release run (``signoff run signoff/bin_lane_eco.toml -j 8 --release``) came
  last and passed: ``SIGNOFF PASS bin_lane_eco: 30 passed``, its record check within 2% of
  the figures in ``runs/signoff.csv``, which equal those of its earlier runs.

=================================  ==============================================
Figure                             Whole run on ``top_eco_s11``
=================================  ==============================================
Setup, func SS / shift SS          +17.5 ps / +259.2 ps
Hold, func FF / func TT / func SS  +6.9 ps / +17.7 ps / +27.9 ps
Clock slew, TT                     49.6 ps (at most 60)
Port register skew, func SS        20.0 ps core_clk (at most 35.7), 17.6 ps
                                   raster_clk (at most 41.7)
Slew, worst pin at SS              0.293 ns (at most 0.32), the scan enable of a
                                   clock gate of record FIFO 2
Static drop                        1.286% VDD, 1.429% VSS (at most 1.5%), at
                                   ``clkbuf_leaf_113_core_clk``
Power, workload at TT              697.2 mW
Cells (synthesis netlist, swapped) 50,061
=================================  ==============================================

::

   PASS  ir           2 of 2 items passed, 2346 s
   PASS  drc          3 of 3 items passed, 4571 s
           note: the deck ran on 243 of the die's 1215 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 5032 s
   PASS  routing      6 of 6 items passed, 6165 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caribou_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults

The mutants that survive are those of the run before the update (4, 19 and 104), and
coverage is 99.8% of lines and 99.0% of branches, as there. After the release run, on
the same files:

- ``make check-ir-sum-eco``: VDD 0.347% + 1.286% = 1.633%, VSS 0.313% + 1.429% = 1.742%,
  against 2%.
- ``make flat-timing-eco`` (``runs/flat_timing_eco.txt``): +3.4 ps of setup at func SS and
  +3.4 ps of hold at FF, with every lane's netlist and parasitics in place. The lane's own
  sign-off reads +3.3 ps for both; where the flat run's worst paths lie was not read.
- ``make final-ends-eco`` and ``make compare-timing-eco``: the top's worst 100 endpoints of
  each mode and corner agree with the release run within 0.7 ps away from output ports
  (``runs/correlation/eco_s11_caribou_bin_summary.csv``). One output port is among them,
  ``scan_out[40]`` in setup at TT, which the flow reads 31.6 ps worse than sign-off (see
  the README's weaknesses on output ports). The lane agrees within 2.5 ps away from its
  output ports, as in its earlier runs.

Top on the mended drain (run ``top_eco_s10``)
---------------------------------------------

The top was laid out again from the RTL with the drain's group handling mended (run
record "Full and empty groups at the drain", run ``top_s10_e``), and taken through the
ECO by the scripts of commit ``b5dd010`` with the lane's ECO of run ``lane_eco_s9``, which
this build made again file for file. The swap stage replaced 631 banned instances (258
XNOR2, 301 XOR2, 49 full adders, 22 MAJ and MAJI, one SLVT scan flop), and the final
netlist counts 0. The swap took the top from +2.6 to -18.6 ps of setup at SS, on four bin
writer port registers behind long wires (-18.6, -9.2, -5.5 and -3.6 ps).

The first round gave two clock leaf drivers whose sinks passed the 66 ps bound at SS a
faster cell, and the port ends came to +5.3 ps without a cell to SLVT. One of them, the
gated leaf of record FIFO 2, was already at SLVT from the layout's ECO stage. The repair
gives such a driver the next stronger buffer at SLVT, and it took a ``BUFx12f`` in the
first round and a ``BUFx16f`` in the second before its sinks came under the bound. No lane
was clocked later. The SLVT share is 8.7%, and the route was clean with no wiring fault.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -18.3         -35.8       16.1         5.7          0.0        22.7
func   FF      178.7         0.0         3.5          178.7        0.0        3.5
shift  SS      128.3         0.0         16.1         126.5        0.0        22.7
shift  FF      391.5         0.0         3.5          389.4        0.0        3.5
=====  ======  ============  ==========  ===========  ===========  =========  ==========

The ECO's own checks passed: floorplan, routed, views, scan flush (52 chains), four-state
check, the banned-instance count and the proofs of the ECO netlist and the swapped
synthesis netlist. Its whole sign-off run fails clock slew at TT, at the same leaf:

::

   FAIL  clocks       14 of 16 items passed, 3830 s
           fail slew/func/TT: 61.685 ps (at most 60), g_record[2].u_record_fifo.g_entry[6].word[22]$_DFF_P_/CLK; 4 of 17894 pins over

The ECO's bound of 66 ps at SS stands for 60 ps at TT by a ratio read on another layout,
and this leaf reads 61.7 ps at TT with a ``BUFx16f`` at SLVT under it. A lower bound, or a
leaf split in two, is the next step. The first start of the run was stopped by the
machine's memory limit while the lane's two whole runs shared the machine. The summed
drop and flat timing after the ECO were not made.

Lane (run ``lane_eco_s9``)
--------------------------

Swaps
~~~~~

The swap stage replaced the same 3,809 banned instances as in the first run (table in the
first run's section), and the final netlist counts 0 with ``make check-eco-banned``.
Legalization moved the new cells and their neighbours, and 22,323 of the 29,481 touched
nets were routed again. On sign-off's extraction the closed lane reads +3.7 ps of setup at
SS under the update, and the swap took it to -90.3 ps (TNS -19,265 ps).

Repair
~~~~~~

::

   eco: round 1 starts at setup -90.3 ps (TNS -19264.5 ps), hold 1.0 ps, 4 limit violations, SLVT 16.5%
   eco: round 1: 48 registers and ports fail setup
   eco: round 1: 2216 cells to SLVT, setup -49.7 ps
   eco: round 1: 88 late registers clocked later, setup -5.9 ps
   eco: round 2 starts at setup -3.8 ps (TNS -12.7 ps), hold 3.4 ps, 0 limit violations, SLVT 20.2%
   eco: round 3 starts at setup 0.6 ps (TNS 0.0 ps), hold 2.5 ps, 0 limit violations, SLVT 20.2%
   eco: round 4 starts at setup 0.5 ps (TNS 0.0 ps), hold 3.4 ps, 0 limit violations, SLVT 20.2%
   eco: round 5 starts at setup 3.4 ps (TNS 0.0 ps), hold 3.4 ps, 0 limit violations, SLVT 20.2%

The failing paths were the transform's multiplier and divider registers, 16 to 21 gates
deep. The first round swapped 2,995 cells of the failing paths to SLVT over four passes
and clocked 88 late registers later through a ``BUFx2``, against 3,716 cells and 125
registers in the first run, which had worked from the router's heavier wires. The later
rounds closed the last three registers. Every round routed clean.
``make eco-changes-bin_lane``:

::

   compare_instances:      22  added buffer
   compare_instances:      88  added clock-delay buffer
   compare_instances:   11829  added swap replacement
   compare_instances:    2217  removed FA
   compare_instances:     248  removed MAJI
   compare_instances:    1423  resized
   compare_instances:     787  threshold L to SL
   compare_instances:     538  threshold R to L
   compare_instances:     268  threshold R to SL
   compare_instances:       7  threshold SL to L
   compare_instances:       1  threshold SL to R
   compare_instances: 55082 instances before, 64556 after, fill and taps aside

The SLVT share ended at 20.2% of 28%.

Timing
~~~~~~

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      3.7           0.0         27.4         3.4          0.0        13.9
func   FF      139.5         0.0         2.0          139.4        0.0        3.4
shift  SS      2,184.7       0.0         27.4         2,186.5      0.0        13.9
shift  FF      2,325.5       0.0         2.0          2,324.4      0.0        3.4
=====  ======  ============  ==========  ===========  ===========  =========  ==========

The stages took 6 minutes. The flow's final timing now agrees with sign-off: among the worst
100 endpoints the largest difference away from output ports is 0.8 ps of setup at SS and
0.1 ps of hold at FF (Flow and sign-off timing, Layouts of the ECO on sign-off's
extraction).

Sign-off
~~~~~~~~

The whole run of ``make signoff`` in the clean clone passed on the updated views:

::

   PASS  equiv        6 of 6 items passed, 183 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  frozen       4 of 4 items passed, 216 s
   PASS  clocks       10 of 10 items passed, 570 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  ir           2 of 2 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 1174 s
           note: not a full proof: 877 of 38902 compare points rest on 20000 random cycles (...)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bin_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Closed lane (installed kit)
     - First ECO run
     - This ECO (updated kit)
   * - setup slack, func at SS, TT, FF
     - +6.0 ps at SS
     - +7.0, +92.8, +139.0 ps
     - +3.3, +93.3, +137.3 ps
   * - hold slack, func and shift at SS, TT, FF
     - +2.1 ps at FF
     - +13.8, +7.2, +1.1 ps
     - +13.9, +11.7, +3.3 ps
   * - clock skew, port register skew, clock slew
     - 26.3 ps, 6.6 ps, 44.3 ps
     - 86.2 ps, 7.5 ps, 45.9 ps
     - 55.2 ps, 7.3 ps, 46.0 ps
   * - static drop, VDD
     - 0.347%
     - 0.347%
     - 0.347%
   * - power
     - 105.1 mW
     - 106.3 mW
     - 106.2 mW
   * - wire length
     - 283,844 um
     - 348,145 um
     - 346,612 um

The flow's final timing reads +3.4 ps of setup at SS and +3.4 ps of hold at FF, and
sign-off +3.3 and +3.3 ps, where the first run's flow read hold 2.7 ps better than its
sign-off. The record check held the figures within 2% of those that the first run
recorded in ``runs/signoff.csv``. The swapped synthesis netlist that the equivalence check
compares with is that of the first run, since the swaps are the same.

Top (run ``top_eco_s9``)
------------------------

The top's ECO ran on the closed top with the lane's ECO of run ``lane_eco_s9`` in all four
placements, in 9 minutes at ``THREADS=8`` and 3 more for its views. It replaced the same
750 banned instances of its own as the first run (table in the first run's section), and
the final netlist counts 0 with ``make check-eco-banned-caribou_bin``. The swap and its
route took the top from -11.9 to -11.8 ps of setup at SS.

Repair
~~~~~~

::

   eco: round 1 starts at setup -11.8 ps (TNS -103.1 ps), hold 0.1 ps, 0 limit violations, SLVT 6.5%
   eco: round 1:   -11.8 ps at u_export_steer.header_count[31]$_DFFE_PP_/D (logic 56.7, wire 95.5, skew -83.8 ps, 3 gates)
   eco: round 1: 12 registers and ports fail setup
   eco: clock driver clkbuf_leaf_2_core_clk from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
   eco: clock driver clkbuf_leaf_2__020074_ from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
   eco: u_lane2 clocked later by 68.5 ps at SS and 36.2 ps at FF before its buffer is placed
   eco: round 2 starts at setup 3.8 ps (TNS 0.0 ps), hold -1.1 ps, 0 limit violations, SLVT 6.5%
   eco: round 3 starts at setup 3.8 ps (TNS 0.0 ps), hold 3.2 ps, 0 limit violations, SLVT 6.5%

The twelve ends that missed setup were those of the first run: the export steering, the
bin writer's requests, the return FIFO and the drain's pointer table. With the lane views
on sign-off's extraction the export bus into lanes 0 and 3 no longer missed, so only
lane 2 was clocked later, where the first run clocked lanes 0, 2 and 3 later. The second
round mended the hold that this cost at FF. ``make eco-changes-caribou_bin``:

::

   compare_instances:      52  added buffer
   compare_instances:     303  added swap replacement
   compare_instances:      54  removed FA
   compare_instances:      13  removed MAJI
   compare_instances:     908  resized
   compare_instances:       3  threshold L to SL
   compare_instances:       9  threshold R to L
   compare_instances:       1  threshold R to SL
   compare_instances:       4  threshold SL to L
   compare_instances: 82240 instances before, 82528 after, fill and taps aside

The added buffers are lane 2's clock buffer and 51 of the repair's, most of them hold
buffers of the second round. No clock inverter was resized this time. The SLVT share
stayed at 6.5%.

Timing
~~~~~~

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -11.9         -107.0      20.9         3.8          0.0        7.8
func   FF      165.5         0.0         -2.7         165.4        0.0        1.6
shift  SS      145.5         0.0         20.9         145.2        0.0        7.8
shift  FF      439.4         0.0         -2.7         439.2        0.0        1.6
=====  ======  ============  ==========  ===========  ===========  =========  ==========

The route was clean, with no wiring fault or antenna violation.

Sign-off
~~~~~~~~

The whole run of ``make signoff`` in the clean clone, with the lane ECO's whole run as the
lanes', passed on the updated views:

::

   PASS  equiv        6 of 6 items passed, 262 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  frozen       8 of 8 items passed, 476 s
   PASS  slack        36 of 36 items passed, 911 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  clocks       16 of 16 items passed, 3460 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caribou_bin_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Closed top (installed kit)
     - First ECO run
     - This ECO (updated kit)
   * - setup slack, func at SS, TT, FF
     - +3.5 ps at SS
     - +3.7, +117.7, +167.5 ps
     - +3.8, +118.0, +166.7 ps
   * - hold slack, func and shift at SS, TT, FF
     - +2.5 ps at FF
     - +7.7, +9.4, +3.7 ps
     - +7.7, +9.5, +2.9 ps
   * - port register skew, core_clk and raster_clk at SS
     - 28.9 ps, 21.8 ps
     - 32.1 ps, 21.7 ps
     - 32.0 ps, 21.6 ps
   * - clock skew, clock slew at TT
     - 75.2 ps, 57.0 ps
     - 80.9 ps, 57.6 ps
     - 80.9 ps, 57.6 ps
   * - signal slew at SS
     - 0.194 ns
     - 0.206 ns
     - 0.208 ns
   * - static drop, VDD and VSS
     - 1.424%, 0.915%
     - 1.433%, 0.917%
     - 1.433%, 0.917%
   * - power
     - 691.8 mW
     - 697.2 mW
     - 696.7 mW

The run took about an hour at ``-j 8``. Lane and top drops add to 1.780% on VDD and 1.230%
on VSS (``make check-ir-sum-eco``, limit 2%). The timing step reads hold at FF 1.3 ps
under sign-off, at the export bus's ports into lane 2 (Flow and sign-off timing).

Own checks on the ECO
~~~~~~~~~~~~~~~~~~~~~

``make eco-checks``, the last step of ``make signoff`` in the clean clone, passed every
check on both ECO layouts: the floorplan and routed checks, the ECO's lane views (largest
ratios 0.774 FF to TT and 0.720 TT to SS), the summed drop, the scan flush (10 and 52
chains in the closed layouts' order, no SRAM access in shift), the four-state check (3
cases), flat timing and the proofs. Flat timing took both levels' sign-off parasitics,
whose runs had read these ``final.def`` files, and read +3.4 ps of setup at SS and
+1.5 ps of hold at FF in both modes (runs/flat_timing_eco.txt). ``make equiv-eco-bin_lane``
and ``equiv-eco-caribou_bin`` proved both ECO netlists equal to the RTL (exit 0 after 15 s
and 13 s). ``make handoff`` then collected 320 files of both levels.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The top's ECO was first run on lane views written with the router's default timer
settings. Its sign-off slack check then failed at every lane on the minimum period of
the lane view's ``core_clk``:

::

   fail min_period/func/SS: -0.001009 ns (at least 0), u_lane0/core_clk; 4 of 4 endpoints miss, by 0.004036 ns in all

The view gave 715.0 ps, from a transform path that the router's default reads 1.0 ps short
and sign-off's timer 3.4 ps long. The views are now written with sign-off's timer
settings (710.6 ps), and the top's ECO run on them gave the layout above. Flat timing read
the same -1.0 ps until it took those settings too.

Release runs
------------

``signoff run signoff/<level>_eco.toml --release -j 8`` ran on both ECO layouts in the
project's main build folder, after the clean build's whole runs, the lane first. These are
the same layouts file for file. Both passed, with the figures held to the record in
``runs/signoff.csv``, which the first ECO run wrote and which the new figures meet within
the record check's 2%:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bin_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caribou_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record was not written again from these runs, so it still holds the first run's
figures (for the lane +7.0 and +1.1 ps, against +3.3 and +3.3 ps now).

First ECO run (runs ``lane_eco_s8`` and ``top_eco_s8``)
-------------------------------------------------------

Both levels were taken through the kit-update ECO from their closed databases, the lane of
run ``lane_s7_c`` and the top of run ``top_s7_d`` (layouts of commit ``934f130``), with
the ECO scripts of commit ``df8eee5``. The runs were made with ``make kit-update``,
``make eco-bin_lane`` and ``make eco-caribou_bin`` at ``THREADS=8``, and each level was then
signed off whole on the updated views with ``signoff run signoff/<level>_eco.toml -j 8
--record``. Timing figures are in ps. "Before" is the closed database timed under the
updated kit and the raised capacitance, one session per mode and corner
(``make eco-timing``).

The lane's ECO of this run timed its stages on the router's own extraction, which put
about 10% more capacitance on the lane's wires than sign-off's under the updated rules. Its
flow timing parted from sign-off by up to 16.9 ps of setup at SS and 3.8 ps of hold at FF,
and the lane views that the top read came from it. Flat timing on the lanes' sign-off
parasitics read -0.1 ps of hold at FF from ``export_data`` into lane 2 (design review,
findings 30 to 33). The figures below are this run's.

Lane (run ``lane_eco_s8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Swaps
^^^^^

The closed lane holds 3,809 banned instances. The swap stage replaced every one and left
none, and the ECO's final netlist counts 0 with ``make check-eco-banned``.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Instances
     - Became
   * - ``SDFHx1``, ``SDFHx2`` (SLVT)
     - 4, 2
     - their LVT twins, in place
   * - ``XOR2xp5``
     - 579
     - ``XOR2x1``, in place
   * - ``XNOR2xp5``
     - 667
     - ``XNOR2x1``, in place
   * - ``MAJx2``
     - 92
     - ``MAJx3``, in place
   * - ``MAJIxp5``
     - 248
     - one each of ``AND2x2``, ``OR2x2`` and ``AOI21x1``
   * - ``FAx1``
     - 2,217
     - one each of ``XOR2x1``, ``XNOR2x1``, ``AND2x2``, ``OR2x2`` and ``AOI21x1``

Legalization moved the new cells and their neighbours within 2 um, and 22,342 of the
29,500 touched nets were routed again. The swap took setup at SS from -1.2 to -97.0 ps
(TNS -24,760 ps).

Repair
^^^^^^

::

   eco: round 1 starts at setup -97.0 ps (TNS -24760.3 ps), hold 3.6 ps, 6 limit violations, SLVT 16.5%
   eco: round 2 starts at setup -13.5 ps (TNS -50.5 ps), hold 3.0 ps, 1 limit violations, SLVT 21.2%
   eco: round 3 starts at setup -2.8 ps (TNS -7.9 ps), hold 2.2 ps, 0 limit violations, SLVT 21.3%
   eco: round 4 starts at setup 0.6 ps (TNS 0.0 ps), hold 3.8 ps, 0 limit violations, SLVT 21.3%
   eco: round 5 starts at setup 3.4 ps (TNS 0.0 ps), hold 3.8 ps, 0 limit violations, SLVT 21.3%

The first round did most of the work: 3,716 cells to SLVT on the failing paths and 125
late registers clocked later through a ``BUFx2``. The second round gave 67 weak cells of
the remaining paths their next drive, which took the round from -13.5 to -5.6 ps at the
estimate, and clocked three more registers later through a second buffer each. Every
round routed clean. ``make eco-changes-bin_lane`` counts the changes against the closed
layout:

::

   compare_instances:      21  added buffer
   compare_instances:     128  added clock-delay buffer
   compare_instances:   11829  added swap replacement
   compare_instances:    2217  removed FA
   compare_instances:     248  removed MAJI
   compare_instances:    1516  resized
   compare_instances:    1067  threshold L to SL
   compare_instances:     605  threshold R to L
   compare_instances:     368  threshold R to SL
   compare_instances:       7  threshold SL to L
   compare_instances:       4  threshold SL to R
   compare_instances: 55082 instances before, 64595 after, fill and taps aside

The resized count holds the 1,338 in-place swaps of the XOR, XNOR and MAJ drives and the
register swaps, and the rest are the repair's sizes. The 605 RVT to LVT changes are
registers of failing paths, since the SLVT registers are banned. The SLVT share ended at
21.3% of 28%.

Timing
^^^^^^

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -1.2          -1.3        27.4         3.4          0.0        13.4
func   FF      139.9         0.0         4.5          138.8        0.0        3.8
shift  SS      2,185.5       0.0         27.4         2,185.8      0.0        13.4
shift  FF      2,325.9       0.0         4.5          2,324.8      0.0        3.8
=====  ======  ============  ==========  ===========  ===========  =========  ==========

The ECO ran in about 5 minutes. Run twice, it wrote the same ``final.def``, ``final.v``
and ``final.gds`` byte for byte.

Sign-off
^^^^^^^^

The whole run on the updated views passed:

::

   PASS  equiv        6 of 6 items passed, 168 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  drc          3 of 3 items passed, 774 s
   PASS  rtl          7 of 7 items passed, 860 s
           note: not a full proof: 664 of 38902 compare points rest on 20000 random cycles (...)
   PASS  ir           2 of 2 items passed, 894 s
   SIGNOFF PASS bin_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Closed lane (installed kit)
     - ECO (updated kit)
   * - setup slack, func at SS, TT, FF
     - +6.0 ps at SS
     - +7.0, +92.8, +139.0 ps
   * - hold slack, func and shift at SS, TT, FF
     - +2.1 ps at FF
     - +13.8, +7.2, +1.1 ps
   * - clock skew, port register skew, clock slew
     -
     - 86.2 ps, 7.5 ps, 45.9 ps
   * - static drop, VDD
     - 0.347%
     - 0.347%
   * - power
     -
     - 106.3 mW
   * - wire length
     - 283,844 um
     - 348,145 um

The equivalence check compares the final netlist with the synthesis netlist after the swap
stage's replacements (``build/bin_lane/eco/synth.v``, written by ``eco/swap_netlist.py``),
since the synthesis netlist holds banned cells, which the updated Liberty lacks. That
netlist was proved equal to the RTL with ``make equiv-eco-synth-bin_lane`` (exit 0 after
18 s). The sign-off hold slack at FF, 1.1 ps, is 2.7 ps under the flow's.

Own checks on the ECO
^^^^^^^^^^^^^^^^^^^^^

``make check-route-eco-bin_lane``, ``check-floorplan-eco-bin_lane`` and
``scan-flush-eco-bin_lane`` passed (10 chains in the closed layout's order, no SRAM access
in shift).

What failed on the way
^^^^^^^^^^^^^^^^^^^^^^

- The scripts as they stood closed the earlier lane at +3.1 ps, but ended this lane at
  -7.5 ps after four rounds. The setup repair stopped on a path whose slow cells were
  ``xp`` cells (an ``AOI31xp33`` with 142 ps of slew), which the flow's ``dont_use`` keeps
  it from sizing.
- Giving the weak cells of every failing path their next drive in the first round changed
  1,089 cells at once, and the cells pushed aside cost more in wire than the drives gained
  (-39.3 ps at the end). From the second round it changed 67.
- A round's routing could make a path worse that the round had not seen, and the last
  round was not timed after its route (-23.3 ps at a ``NOR2xp33`` with 285 ps of slew).
  The loop now times the last round's route before it ends.
- The register still late after four rounds already had one clock-delay buffer, with
  288 ps in hand on the paths it starts. A second buffer on such a register closed it.
- In a run that gave weak cells their next drive from the first round, the first round's
  route left 7 router violations at the M2 pins of two flops. Routing both nets again
  left 6. Moving each flop four sites aside did not work, because the legalizer put it
  back in the place it had left. A blockage over that place during legalization moved
  it, and the route was then clean. The stage keeps both steps for any round.

Top (run ``top_eco_s8``)
~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO ran on the closed top with the lane's ECO of run ``lane_eco_s8`` in all four
placements, in 15 minutes at ``THREADS=8``. Its trials, on an earlier lane ECO, are
recorded in the Top ECO trial record. A first run of these scripts without the clock-slew
step below failed one sign-off item, and is described at the end of this section.

Swaps
^^^^^

The closed top holds 750 banned instances of its own. The swap stage replaced every one,
and the final netlist counts 0 with ``make check-eco-banned-caribou_bin``.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Instances
     - Became
   * - ``SDFHx1`` (SLVT)
     - 4
     - its LVT twin, in place
   * - ``XOR2xp5``
     - 286
     - ``XOR2x1``, in place
   * - ``XNOR2xp5``
     - 383
     - ``XNOR2x1``, in place
   * - ``MAJx2``
     - 10
     - ``MAJx3``, in place
   * - ``MAJIxp5``
     - 13
     - one each of ``AND2x2``, ``OR2x2`` and ``AOI21x1``
   * - ``FAx1``
     - 54
     - one each of ``XOR2x1``, ``XNOR2x1``, ``AND2x2``, ``OR2x2`` and ``AOI21x1``, or the
       first two alone for the two adders whose carry drives nothing

The swap and its route took the top from -11.9 to -11.8 ps of setup at SS. The heavier
wires, not the swaps, set the top's misses.

Repair
^^^^^^

::

   eco: round 1 starts at setup -11.8 ps (TNS -111.6 ps), hold 0.7 ps, 0 limit violations, SLVT 6.5%
   eco: round 1:   -11.8 ps at u_export_steer.header_count[31]$_DFFE_PP_/D (logic 56.7, wire 95.5, skew -83.8 ps, 3 gates)
   eco: round 1:    -4.7 ps at u_lane2/slot_valid (logic 16.5, wire 6.4, skew -415.9 ps, 1 gates)
   eco: clock driver clkbuf_leaf_2_core_clk from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
   eco: clock driver clkbuf_leaf_2__020074_ from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
   eco: u_lane0 clocked later by 32.8 ps at SS and 17.0 ps at FF before its buffer is placed
   eco: u_lane2 clocked later by 68.5 ps at SS and 36.2 ps at FF before its buffer is placed
   eco: u_lane3 clocked later by 33.7 ps at SS and 17.4 ps at FF before its buffer is placed
   eco: round 2 starts at setup 2.0 ps (TNS 0.0 ps), hold -0.0 ps, 0 limit violations, SLVT 6.5%
   eco: round 3 starts at setup 3.7 ps (TNS 0.0 ps), hold 3.1 ps, 0 limit violations, SLVT 6.5%

Twelve ends missed setup at the start, on long wires of the export steering, the bin
writer's requests and the return FIFO, and at the lanes' ``slot_valid`` inputs from the
export bus, which was already SLVT. The first round swapped the two clock leaf buffers
whose sinks passed 66 ps of slew at SS to LVT, sized cells, and clocked lanes 0, 2 and 3
later through a ``BUFx4`` on each ``core_clk`` pin, since the paths out of them had
48 to 90 ps in hand. The second round mended the hold that this cost at FF. No limit
repair ran, since the extraction found no limit broken. ``make eco-changes-caribou_bin``:

::

   compare_instances:      12  added buffer
   compare_instances:     303  added swap replacement
   compare_instances:      54  removed FA
   compare_instances:      13  removed MAJI
   compare_instances:       1  replaced CKINVDC by INV
   compare_instances:     818  resized
   compare_instances:       3  threshold L to SL
   compare_instances:      12  threshold R to L
   compare_instances:       1  threshold R to SL
   compare_instances:       4  threshold SL to L
   compare_instances: 82240 instances before, 82488 after, fill and taps aside

The resized count holds the 679 in-place swaps of the XOR, XNOR and MAJ drives and the
four registers, and the rest are the repair's sizes. The added buffers are the three lane
clock buffers and nine of the repair's. One clock inverter of the tree was sized to a
plain inverter by the repair. The SLVT share stayed at 6.5%.

Timing
^^^^^^

Before is the closed top with the closed lane's views, after is the ECO with the lane
ECO's views, both on OpenROAD's extraction of the updated rules.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -11.9         -107.0      20.9         3.7          0.0        7.9
func   FF      165.5         0.0         -2.7         166.9        0.0        3.1
shift  SS      145.5         0.0         20.9         145.1        0.0        7.9
shift  FF      439.4         0.0         -2.7         439.2        0.0        3.1
=====  ======  ============  ==========  ===========  ===========  =========  ==========

The route was clean, with no wiring fault or antenna violation.

Sign-off
^^^^^^^^

The whole run on the updated views, with the lane ECO's whole run as the lanes', passed:

::

   PASS  equiv        6 of 6 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 341 s
   PASS  frozen       8 of 8 items passed, 421 s
   PASS  slack        36 of 36 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 2086 s
   PASS  clocks       16 of 16 items passed, 3221 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS caribou_bin_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Closed top (installed kit)
     - ECO (updated kit)
   * - setup slack, func at SS, TT, FF
     - +3.5 ps at SS
     - +3.7, +117.7, +167.5 ps
   * - hold slack, func and shift at SS, TT, FF
     - +2.5 ps at FF
     - +7.7, +9.4, +3.7 ps
   * - port register skew, core_clk and raster_clk at SS
     - 28.9 ps, 21.8 ps
     - 32.1 ps, 21.7 ps
   * - clock slew at TT
     -
     - 57.6 ps
   * - signal slew at SS
     - 0.194 ns
     - 0.206 ns
   * - static drop, VDD and VSS
     - 1.424%, 0.915%
     - 1.433%, 0.917%
   * - power
     - 691.8 mW
     - 697.2 mW
   * - frozen: ports, pins, pin order, outline, V7 to M9
     -
     - 8 of 8 passed

The run took 61 minutes at ``-j 8``, beside a CI rehearsal. Lane and top drops add to
1.780% on VDD and 1.230% on VSS (``make check-ir-sum-eco``, limit 2%).

Own checks on the ECO
^^^^^^^^^^^^^^^^^^^^^

``make flat-timing-eco`` read +3.4 ps of setup at SS and +3.1 ps of hold at FF with the
lanes' netlists in place, in both modes (runs/flat_timing_eco.txt). The lanes' own
parasitics came from the lane ECO's extraction of the updated rules, because the lane's
sign-off folder was older than the lane's ``final.v``, which a rerun of the lane's ECO had
written again unchanged. ``make check-route-eco``, ``check-floorplan-eco``, ``scan-flush-eco`` (both levels, 10 and
52 chains, every chain in the closed layouts' order, no SRAM access in shift) and
``xcheck-eco`` passed. ``make equiv-eco-bin_lane`` and ``equiv-eco-caribou_bin`` proved both
ECO netlists equal to the RTL (exit 0 after 18 s and 14 s), and
``equiv-eco-synth-caribou_bin`` the top's swapped synthesis netlist (13 s).

What failed on the way
^^^^^^^^^^^^^^^^^^^^^^

The first run of these scripts, without the clock-slew step, ended at +3.9 ps of setup at
SS and +4.3 ps of hold at FF, and its whole sign-off run passed 29 checks but failed
``clocks``:

::

   fail slew/func/TT: 60.039 ps (at most 60), g_record[1].u_record_fifo.g_entry[6].word[5]$_DFF_P_/CLK; 1 of 17796 pins over
   SIGNOFF FAIL caribou_bin_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The raised capacitance had taken the record FIFO's leaf clock nets to 69.6 ps at SS,
where no Liberty limit that the repair reads applies. The repair now swaps the driver of
any clock net whose sinks pass 66 ps at SS (``kit_eco(clock_slew)``, about 57 ps at TT)
to a faster threshold, which keeps its layout and wires, and goes on with its rounds until
none is left. The lane's settings have no such bound, and its ECO database stayed the
same byte for byte.

Release runs of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/<level>_eco.toml --release -j 8`` ran after each level's whole run,
which recorded its figures in ``runs/signoff.csv``. Both passed, with the figures held to
the record:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bin_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caribou_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults
