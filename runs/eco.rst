Kit-update ECO record
=====================

Both levels were taken through the kit-update ECO from their closed databases, the lane of
run ``lane_s7_c`` and the top of run ``top_s7_d`` (layouts of commit ``934f130``), with
the ECO scripts of commit ``df8eee5``. The runs were made with ``make kit-update``,
``make eco-bin_lane`` and ``make eco-caribou_bin`` at ``THREADS=8``, and each level was then
signed off whole on the updated views with ``signoff run signoff/<level>_eco.toml -j 8
--record``. Timing figures are in ps. "Before" is the closed database timed under the
updated kit and the raised capacitance, one session per mode and corner
(``make eco-timing``).

Lane (run ``lane_eco_s8``)
--------------------------

Swaps
~~~~~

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
~~~~~~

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
~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

``make check-route-eco-bin_lane``, ``check-floorplan-eco-bin_lane`` and
``scan-flush-eco-bin_lane`` passed (10 chains in the closed layout's order, no SRAM access
in shift).

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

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
------------------------

The top's ECO ran on the closed top with the lane's ECO of run ``lane_eco_s8`` in all four
placements, in 15 minutes at ``THREADS=8``. Its trials, on an earlier lane ECO, are
recorded in the Top ECO trial record. A first run of these scripts without the clock-slew
step below failed one sign-off item, and is described at the end of this section.

Swaps
~~~~~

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
~~~~~~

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
~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~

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

Release runs
------------

``signoff run signoff/<level>_eco.toml --release -j 8`` ran after each level's whole run,
which recorded its figures in ``runs/signoff.csv``. Both passed, with the figures held to
the record:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bin_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS caribou_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults
