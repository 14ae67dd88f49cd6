Top ECO trial
=============

This is the first trial of the top's kit-update ECO, on copies of the closed layouts of
both levels (runs ``top_s7_d`` and ``lane_s7_c``) in a scratch build folder, which the ECO
read and never rebuilt. The lanes are the trial lane ECO of the run record Lane ECO
trial, section Trial on the lane of the SRAM gate, whose own setup ends at -7.5 ps at SS.
After two trials whose results changed the repair, ``make eco-caribou_bin THREADS=4`` ran
the whole ECO once more from an empty ``build/caribou_bin/eco`` on the branch's last
scripts, and wrote the same ``final.def``, ``final.v`` and ``final.gds`` as the trial
before it, byte for byte.

That call first ran the lane's ECO again, because its scripts had changed, and the lane's
``final.def``, ``final.v``, GDS and views came out the same as before, byte for byte. It
took 20 min 55 s in all on four threads, and no session used more than 3.0 GB.

===========================  ==========
Step                         Time
===========================  ==========
lane ECO, with its views     3 min 53 s
top swap                     2 min 27 s
top repair, three rounds     4 min 8 s
top route check              58 s
top final stage              1 min 9 s
GDS merges of both levels    43 s
top timing, before           3 min 49 s
top timing, after            3 min 47 s
===========================  ==========

Each extraction of the top in OpenROAD takes about a minute. The stages extract it eight
times and the timing step eight times.

Swaps
-----

The swap stage found the 750 banned instances that the count of the closed top gives,
and left none:

::

   check_banned: caribou_bin: 750 instances of 16 banned cells among 838569 instances (FA 54, MAJ 10, MAJI 13, XNOR2 383, XOR2 286, sequential 4)
   check_banned: caribou_bin: 0 instances of 0 banned cells among 836849 instances

The first line is ``make test-eco-banned-caribou_bin`` on the closed top's ``final.v``,
where the check must fail, and did with exit 1. The second is the count of the ECO's
``final.v``. Both counts include the fill.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Instances (LVT, RVT, SLVT)
     - Became
   * - ``XNOR2xp5``
     - 383 (162, 199, 22)
     - ``XNOR2x1``, in place
   * - ``XOR2xp5``
     - 286 (155, 113, 18)
     - ``XOR2x1``, in place
   * - ``FAx1``
     - 54 (34, 16, 4)
     - ``XOR2x1``, ``XNOR2x1``, ``AND2x2``, ``OR2x2`` and ``AOI21x1`` each, but two RVT
       adders whose carry drives nothing, which got the sum cells alone
   * - ``MAJIxp5``
     - 13 (4, 3, 6)
     - ``AND2x2``, ``OR2x2`` and ``AOI21x1`` each
   * - ``MAJx2``
     - 10 (7, 2, 1)
     - ``MAJx3``, in place
   * - ``SDFHx1`` (SLVT)
     - 4
     - its LVT twin, in place

In all 683 instances changed their master in place, 67 were removed and 303 added, each
in the flavour of the cell that it replaced. Legalization freed 8,254 cells near the
changes, and 2,603 of the 2,788 touched nets lost their wires. The route was clean.

Timing on sign-off's extraction barely moved with the swaps, from -11.9 to -11.8 ps of
setup at SS. What the top loses is the heavier wire: the closed top had passed sign-off
with +3.5 ps of setup at SS under the old kit.

Repair
------

Three rounds ran, and the third found nothing to mend:

::

   eco: round 1 starts at setup -11.8 ps (TNS -111.9 ps), hold 0.7 ps, 0 limit violations, SLVT 6.5%
   eco: round 1:   -11.8 ps at u_export_steer.header_count[31]$_DFFE_PP_/D (logic 56.7, wire 95.5, skew -83.8 ps, 3 gates)
   eco: round 1:   -11.7 ps at u_bin_writer.gen_lane[1].u_request.link_data[1]$_DFF_P_/D (logic 8.9, wire 82.5, skew -84.1 ps, 1 gates)
   eco: round 1:    -8.8 ps at u_return_fifo.read_hold$_DFF_P_/D (logic 50.2, wire 112.3, skew -68.7 ps, 2 gates)
   eco: round 1:    -4.8 ps at u_lane2/slot_valid (logic 16.5, wire 6.4, skew -415.9 ps, 1 gates)
   eco: round 1:    -4.3 ps at u_lane0/slot_valid (logic 18.3, wire 15.1, skew -371.0 ps, 1 gates)
   eco: round 1:    -3.8 ps at u_lane1/slot_valid (logic 18.0, wire 11.0, skew -419.5 ps, 1 gates)
   eco: round 1: 3 blocks clocked later, setup 3.4 ps
   eco: round 2 starts at setup 1.9 ps (TNS 0.0 ps), hold -1.2 ps, 0 limit violations, SLVT 6.5%
   eco: round 3 starts at setup 3.5 ps (TNS 0.0 ps), hold 3.1 ps, 0 limit violations, SLVT 6.5%

The 12 failing ends of the first round lay on the long wires across the strip: the
export handshake's header counts, the lane requests, the return FIFO, the drain's fetch
pointers, a record FIFO and the export bus into the lanes. Apart from the lanes' inputs,
their paths spent 54 to 120 ps in wire, and most had the capture clock 39 to 84 ps early.
Setup repair sized 31 cells (13 up, 5 down, 13 to another threshold) and brought every
end but the lanes' ``slot_valid`` inputs to the margin. Those paths are an input buffer,
one or two buffers and an AND2x4, all SLVT already, and the threshold pass found nothing
to swap. Lanes 0, 2 and 3 then got a ``BUFx4`` on their clock pins. Their outputs had
90.0, 84.6 and 48.6 ps in hand at SS, and every input whose hold fell short had the setup
slack for its hold buffers. Hold repair added 20 hold buffers over two rounds and resized
158 cells. No register got a clock-pin buffer, and the SLVT share stayed at 6.5%. The
crossbar from the lane requests to the bank ports, which missed by up to 7.2 ps on the
closed top under the router's extraction, did not fail on sign-off's, and it holds the
worst setup end after the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closed top
     - ECO
   * - standard cells (no fill or taps)
     - 94,684
     - 94,943
   * - cell area
     - 13,298.6 um²
     - 13,358.0 um²
   * - utilization (cells, taps and macros over the core)
     - 74.74%
     - 74.80%
   * - SLVT share
     - 6.5%
     - 6.5%
   * - banned instances
     - 750
     - 0

The route check found no wiring fault and no antenna violation, and the final stage no
router violation or wiring fault. The lanes' and SRAMs' places,
the pins, the obstructions (the reserved M7 tracks and the SRAM pin edges), the supply
nets, rows and tracks of the ECO's ``final.def`` are the same as in the closed top's.

Timing
------

``make eco-timing-caribou_bin`` timed the closed top with the closed lane views and the
ECO with the lane ECO's views, one session per mode and corner, on OpenROAD's extraction
of the updated rules. Figures in ps.

=====  ======  ============  ==========  ===========  ===========  =========  ==========
Mode   Corner  Setup before  TNS before  Hold before  Setup after  TNS after  Hold after
=====  ======  ============  ==========  ===========  ===========  =========  ==========
func   SS      -11.9         -107.0      20.9         3.5          0.0        20.7
func   FF      165.5         0.0         -2.7         165.6        0.0        2.6
shift  SS      145.5         0.0         20.9         145.1        0.0        20.7
shift  FF      439.4         0.0         -2.7         439.2        0.0        2.6
=====  ======  ============  ==========  ===========  ===========  =========  ==========

No slew, capacitance or fanout limit is broken after the ECO. Before the ECO the closed
top missed hold at FF too, by 2.7 ps.

The registers on port paths stay where they were against the clock's mean arrival, read
on the same extraction at SS. The mean of ``core_clk`` moved from 591.8 to 592.1 ps and
that of ``raster_clk`` from 412.9 to 412.7 ps. No port register is more than 10 ps early,
and the latest is 31.2 ps after the mean (31.5 ps before the ECO), within the 35.7 ps
that sign-off allows.

Trial sign-off
--------------

Two trial runs took chosen checks of ``signoff/caribou_bin_eco.toml`` on this layout,
without the lane's whole run, which does not exist yet. The timing checks read the ECO
within 0.7 ps of the timing step, and fail on one item:

::

   PASS  electrical   13 of 13 items passed, 578 s
   FAIL  slack        35 of 36 items passed, 580 s
   figures: period_ns=0.714 setup_slack_ns=0.003535 hold_slack_ns=0.003251

The item that fails is ``min_period/func/SS`` at the four lanes' ``core_clk`` pins,
-7.5 ps each. It is the lane's own miss: the lane ECO's views carry the -7.5 ps of setup
at SS inside the lane as a minimum period of its clock pin, which no change at the top can
mend.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ECO
   * - setup slack, func at SS, TT, FF
     - +3.5, +116.6, +166.2 ps
   * - hold slack, func at SS, TT, FF
     - +20.1, +9.7, +3.3 ps
   * - setup slack, shift at SS, TT, FF
     - +145.2, +334.6, +439.2 ps
   * - hold slack, shift at SS, TT, FF
     - +20.1, +9.7, +3.3 ps

The worst setup end at SS is the crossbar's
``u_bin_writer.gen_bank[6].u_bank.port_byte[2]``, and the worst hold end at FF is
``u_lane2/slot_data[214]`` from ``export_data[758]``.

The second run took the frozen items:

::

   PASS  frozen       8 of 8 items passed, 194 s

Ports, pins, pin order and outline are unchanged, and so are the wires and vias of V7,
M8, V8 and M9. The ECO added 326 cells (303 from the swaps, 20 hold buffers and 3 clock
buffers), removed 67, resized 870 and moved 684, and 4,499 nets were routed again.

What failed on the way
----------------------

- In the first trial the repair's first round began with limit repair, which works from
  its own estimate of the wires. It buffered 2,089 nets for slew and length that the
  extraction held within their limits, many of them over the lanes and SRAMs, and setup
  fell from -16.5 to -1,350 ps (the log lines are in ``tools/logs/layout_excerpts.txt``).
  The top now runs limit repair only in a round whose extraction finds a limit broken, and
  none did.
- The first trial timed every stage on the router's own extraction. Run again without
  that limit repair, it ended at +6.4 ps of setup at SS and +8.2 ps of hold at FF in the
  timing step and routed clean, but its trial sign-off read -4.6 ps at
  ``u_export_steer.header_count[31]``, and OpenROAD's extraction of the same layout gave
  -4.8 ps in the router's timer. Every stage and the timing step now extract in
  OpenROAD, as sign-off does, and the margins are 3 ps as in the lane.
- The first rule for clocking a lane later took the ``BUFx4`` for a 12 ps delay and asked
  for 20 ps in hand on both sides. On lane 0 the tree stage's ``BUFx4`` takes 50 ps at SS
  and 31 ps at FF. In the second trial lanes 1 and 2 got one each, which took setup from
  -5.4 to -24.2 ps, and 12 registers clocked later mended that. Lane 0, with 17.2 ps of
  hold on ``slot_data[153]``, was refused, and the repair ended at -0.4 ps there. The
  rule now counts the measured delays, and lets an input whose hold falls short through
  where its setup slack pays for the hold buffers.

Not run
-------

- The whole sign-off run of the top's ECO, and the lane ECO's whole run in
  ``build/signoff/bin_lane_eco`` that its ``levels`` check needs.
- The ``clocks`` check: in the first trial its audit ran 30 minutes for one mode and
  corner and was stopped. The port registers were compared with the mean as above.
- DRC and LVS of the top's GDS, the RTL and equivalence checks, the gate-level
  simulation, the scan flush of the top's ECO netlist, power and the static drop.
- The lane's own miss at SS, which its ECO must close first.
