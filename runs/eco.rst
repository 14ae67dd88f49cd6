Kit-update ECO record
=====================

Both levels were taken through the kit-update ECO from their closed databases, the lane of
run ``lane_s7_c`` and the top of run ``top_s7_d`` (layouts of commit ``934f130``), with
the ECO scripts of this commit's tree. The runs were made with ``make kit-update``,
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
