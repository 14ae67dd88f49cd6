Lane ECO trial
==============

This is a trial of the lane's kit-update ECO on the current layout, the closed lane of
the main tree's build folder (``build/bin_lane/layout/final.odb``, the layout of commit
``e47f263``), copied into a scratch build folder and never written there. The record for
the release will be made again on the closed databases of both levels once the top's ECO
exists. The kit update was built there with ``make kit-update``, and the whole ECO ran with
``make eco-bin_lane THREADS=3`` in 5 min 35 s. Run again from an empty ``eco`` folder on
the branch's last scripts, it took 5 min 21 s and wrote the same ``final.def`` and
``final.v``, byte for byte. Three trial sign-off runs took chosen checks on its result with
``signoff run signoff/bin_lane_eco.toml --only ... -j 2``.

Swaps
-----

The swap stage found the 3,950 banned instances that the kit update's record counts, and
left none:

::

   check_banned: bin_lane: 3950 instances of 17 banned cells among 218929 instances (FA 2152, MAJ 102, MAJI 248, XNOR2 731, XOR2 703, sequential 14)
   check_banned: bin_lane: 0 instances of 0 banned cells among 191576 instances

The first line is ``make test-eco-banned`` on the closed lane's ``final.v``, where the
check must fail, and did with exit 1. The second is ``make check-eco-banned`` on the ECO's
``final.v``. Both counts include the fill.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Instances
     - Became
   * - ``SDFHx1``, ``SDFHx2`` (SLVT)
     - 10, 4
     - their LVT twins, in place
   * - ``XOR2xp5``
     - 703
     - ``XOR2x1``, in place
   * - ``XNOR2xp5``
     - 731
     - ``XNOR2x1``, in place
   * - ``MAJx2``
     - 102
     - ``MAJx3``, in place
   * - ``MAJIxp5``
     - 248
     - 248 each of ``AND2x2``, ``OR2x2`` and ``AOI21x1``
   * - ``FAx1``
     - 2,152
     - 2,152 each of ``XOR2x1``, ``XNOR2x1``, ``AND2x2``, ``OR2x2`` and ``AOI21x1``

Every new cell took the flavour of the cell that it replaced. In all, 1,550 instances
changed their master in place, 2,400 were removed and 11,504 added. Legalization moved
cells by 0.5 um on average and 11.8 um at most, and 21,827 of the 28,786 touched nets lost
their wires (the others were new). The route was clean. On the updated extraction the
swap took the lane from -4.6 to -103.9 ps of setup at SS, with a TNS of -27,120 ps.

Repair
------

The repair stage ran four rounds; the fourth changed nothing and ended the stage.

::

   eco: round 1 starts at setup -103.9 ps (TNS -27119.6 ps), hold 2.2 ps, 9 limit violations, SLVT 17.0%
   eco: round 1: 147 late registers clocked later, setup -14.1 ps
   eco: round 2 starts at setup -13.9 ps (TNS -37.2 ps), hold 2.4 ps, 0 limit violations, SLVT 21.9%
   eco: round 3 starts at setup 0.5 ps (TNS 0.0 ps), hold 2.1 ps, 0 limit violations, SLVT 21.9%
   eco: round 4 starts at setup 3.0 ps (TNS 0.0 ps), hold 2.1 ps, 0 limit violations, SLVT 21.9%

The failing paths of the first round ran through the multipliers and dividers of
``u_transform`` and ``u_setup``, 14 to 19 gates deep, with 75 to 154 ps in wires and the
capture clock up to 59 ps early. In all the rounds added 3 buffers for slew, 7 hold
buffers and 147 clock-pin buffers, resized about 700 cells and swapped 3,243 cells to
SLVT. Every round routed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed lane
     - ECO
   * - standard cells (cell counter, no fill or taps)
     - 53,690
     - 62,951
   * - cell area (cell counter)
     - 8,324.6 um²
     - 9,385.8 um²
   * - utilization (cells, taps and macros over the core)
     - 67.1%
     - 73.8%
   * - SLVT share
     - 13.2%
     - 21.9%
   * - banned instances
     - 3,950
     - 0

Timing
------

``make eco-timing`` timed both databases on the updated extraction, one session per mode
and corner. Before is the closed database under the updated kit and the raised
capacitance. Figures in ps.

::

   mode   corner setup before   TNS before  hold before  setup after    TNS after   hold after  limits after
   func   SS             -4.6         -4.6         26.2          3.1          0.0         26.0             0
   func   FF            147.7          0.0          5.9        142.7          0.0          3.9             0
   shift  SS           2105.3          0.0         26.2       2102.2          0.0         26.0             0
   shift  FF           2257.6          0.0          5.9        2253.8          0.0          3.9             0

Before the ECO one register missed setup at SS, by 4.6 ps. The closed lane had passed
sign-off with +1.9 ps under the old kit.

The trial sign-off on the ECO read setup 2.1 ps better and hold 0.1 ps worse, with its
own extraction of the updated rules:

::

   PASS  frozen       4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      17 of 17 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.714 setup_slack_ns=0.005217 hold_slack_ns=0.00383

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ECO
   * - setup slack, func at SS, TT, FF
     - +5.2, +99.8, +143.4 ps
   * - hold slack, func at SS, TT, FF
     - +25.2, +13.3, +3.8 ps
   * - setup slack, shift at SS, TT, FF
     - +2,107.9, +2,203.6, +2,258.1 ps
   * - hold slack, shift at SS, TT, FF
     - +25.2, +13.3, +3.8 ps
   * - clock skew, port register skew, clock slew
     - 68.0 ps, 10.9 ps, 45.9 ps
   * - frozen: cells added, removed, resized, moved
     - 11,661, 2,400, 3,249, 13,875
   * - nets rerouted
     - 30,044

A second trial run took the layout and logic checks:

::

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   ERROR equiv        0 of 1 items passed
           error run: these cells are in no Liberty file and no [[macro]]: DFFHQNx1_ASAP7_75t_SL, DFFHQNx2_ASAP7_75t_SL, DFFHQNx3_ASAP7_75t_SL, FAx1_ASAP7_75t_L, FAx1_ASAP7_75t_R and 13 more
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed

The equivalence check compares the final netlist with the synthesis netlist, which holds
the banned cells, and the configuration gives only the ECO Liberty, which lacks them, so
the check cannot run there. The comparison with the RTL is the one that applies to the
ECO.

A third trial run compared the ECO's netlist with the RTL:

::

   PASS  rtl          7 of 7 items passed, 540 s
           note: not a full proof: 875 of 38902 compare points rest on 20000 random cycles (g_transform[0].u_transform.correction_high_q4[10], ...)

The closed lane's whole sign-off run left 874 points to the random cycles, led by the
same registers. The project's own proof has none left: ``make equiv-bin_lane``, run in a second scratch
build folder whose lane ``final.v`` is the ECO's, proved the ECO's netlist equal to the
RTL with ``scan_en`` held at 0:

::

   equiv: bin_lane exit 0 after 21 s: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up

``make scan-flush-eco`` shifted patterns through all 10 chains of the ECO's netlist and
found each in the order of the closed layout's description:

::

   chain  0 core_clk    1254 shifts, true out: 1254 flops, 0 inverters
   chain  1 core_clk    1255 shifts, inverted out: 1255 flops, 0 inverters
   SCAN FLUSH PASS
   scan flush of bin_lane passed: 10 chains

What failed on the way
----------------------

- The first mapping of ``FAx1`` and ``MAJIxp5`` used ``MAJx3`` and an inverter for the
  inverted carry. At SS in RVT with 2.5 fF, ``FAx1`` takes 49 ps from ``CI`` to ``CON``,
  ``MAJx3`` with ``INVx1`` 70 ps and ``AOI21x1`` from ``A1`` 28 ps. The ripple chains of
  the multipliers added the difference at every bit, and the swap read -234.9 ps (TNS
  -89,599 ps). The AOI21 with the late input on ``A1`` read -148.5 ps.
- With every unchanged cell locked, the new cells were legalized into the nearest holes,
  and the worst paths spent 100 to 155 ps in wires. Starting the new cells at the middle
  of their nets and letting cells within 2 um give way took the swap to -103.9 ps. A
  reach of 5 um gave -112.9 ps and was not kept.
- The repair's sizing alone stalled between -79 and -53 ps for every price of area from
  20 to 100, since the lane's ``dont_use`` bars the xp cells and with them their SLVT
  twins. The explicit SLVT passes took the TNS from -13,622 to -1,972 ps.
- With cell moves and five rounds the repair still ended at -11.4 ps, and the router's
  own routed repair from there at -8.5 ps. Most late registers had hundreds of ps in hand
  on the paths they start and 60 to 115 ps of hold at FF, so a clock-pin ``BUFx2`` on each
  one with 40 ps in hand on both closed setup.
- Those registers were first all taken for port registers, because ``scan_en`` reaches
  every one while it is free; the search now holds it.
- The repair's hold margin of 3 ps at FF is not met in the stage's two-corner session,
  which reads 2.1 ps into the SRAM ``u_store.g_bank[3].u_sram_high.u_macro`` and in which
  the hold repair gives up on the rest. One corner at a time the timing step reads
  3.9 ps, at a register of ``x_product_low_q6``, and sign-off 3.8 ps.

Not run
-------

- The sign-off checks beyond those listed above, among them DRC and LVS of the ECO's
  GDS, the gate-level simulation, the static drop and power. No whole sign-off run was made.
- The top was not timed with the ECO's views, and the top's own ECO is not written.
- The views were compared with the closed lane's only by shape: the LEF keeps the size
  of 91.152 by 181.17 um and all 404 pins with the same shapes, and each corner's Liberty
  the same 402 pins in the same order with 790 timing groups. Their delays were not
  compared.

Trial on the lane of the SRAM gate
----------------------------------

The same scripts ran again, unchanged, on the lane that is signed off with the SRAM gate
(run ``lane_s7_c``, commit ``934f130``), with ``make eco-bin_lane`` at ``THREADS=8`` in
4 minutes. That lane holds 3,809 banned instances: 2,217 full adders, 667 XNOR2, 579
XOR2, 248 inverted majority and 92 majority gates, and 6 SLVT scan flops. The swap
replaced all of them, and the banned-instance count of the ECO's netlist is 0.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -1.2          -1.3        27.4         -7.5         -24.2      15.9
func   FF      139.9         0.0         4.5          138.0        0.0        3.6
shift  SS      2,185.5       0.0         27.4         2,186.9      0.0        15.9
shift  FF      2,325.9       0.0         4.5          2,324.0      0.0        3.6
=====  ======  ============  ==========  ===========  ===========  =========  ==========

All figures are in ps, before being the closed database under the updated kit. Here the
ECO does not close: four rounds end at -7.5 ps at SS on four registers of
``g_transform[1]``'s product pipeline (``x_product_low_q6[20]`` worst, 497.7 ps of logic
and 99.3 ps of wire on 21 gates), where the swapped full adders sit. The fourth round's
Vt swaps and clock moves gained nothing. This layout leaves the ECO less room than the
earlier one, whose trial closed at +3.1 ps, and the ECO's repair needs further work
before the release record.
