Lane sign-off
=============

``signoff run signoff/bin_lane.toml -j 4 --record``, whole, on the lane routed through the
timing ECO stage. The first whole run failed five checks, and the second passed.

First run
---------

::

   FAIL  structure    unread_input: slot_data[10], slot_data[11], ... and 2 more
   FAIL  ir           drop/VDD: 0.90614 % (at most 0.5), 6.34 mV at clkbuf_leaf_187_core_clk
   FAIL  gatesim      0 of 24: fails from ones: fakeregfile_128x64 ... u_table_b0.u_macro:
                      row 127 written 0.146 ns after its read
   FAIL  drc, lvs     1027046 wires, vias or pins of the database are missing from the GDS

- Header bits 15 to 9 of a slot are zero by the interface and never read; the
  configuration lists them under ``[[allow]]`` with that reason.
- The drop was worst among the clock buffers between the SRAM columns, 2 um from the
  nearest M5 strap. The lane's M5 straps now stand every 2.16 um instead of 4.32 um.
- From the all-ones start, the top's table SRAM was read and written on one row before
  the reset reached its enable registers. The SRAM model now reports a collision only
  once both its enables have been low, and only corrupts the row before that.
- The GDS was older than the DEF: the run started while the layout was being rebuilt.

Second run
----------

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bin_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================  ================
Figure                                 Result              Limit
=====================================  ==================  ================
setup, func, SS                        +7.2 ps             >= 0
hold, func, FF                         +5.6 ps             >= 0
setup, shift, SS                       +2,111 ps           >= 0
static drop, VDD and VSS               0.414%, 0.409%      0.5%
port register skew, func, SS           7.8 ps              35.7 ps
power at TT on the workload            104.9 mW            (estimate)
synthesized cells                      45,655              140,000
die                                    91.152 x 181.17 um
=====================================  ==================  ================

The SRAM views are typical only, so paths through the SRAMs and the power and drop
are estimates. Mutants: survivors 20, 21 and 98 stand as before. The figures are in
``runs/signoff.csv``.

Third run
---------

The timing ECO stage, added for the top, also ran on the lane and changed 0.2 um² of its
cells, so the lane was signed off whole once more on the layout that the top now holds:
SIGNOFF PASS, 27 checks, setup +7.2 ps at SS and hold +5.6 ps at FF, as before.

Fourth run
----------

The workload run gained a drain phase, which changes the activity. On the unchanged
layout the lane was signed off whole with ``--record``: SIGNOFF PASS, 27 checks, setup
+7.2 ps at SS, hold +5.6 ps at FF, static drop 0.413%, power 104.7 mW. Mutants: 28 of 30
and 19 of 20 in control logic. Survivors 20 and 98 change no output, which a k-induction proof of the
mutated unit against the original and identical ports in all 12 runs show. Survivor 21
moves only the cycle in which an indexed batch's last beat leaves relative to its last
indices, which the interface specification does not fix, so no test can catch it.

Fifth run
---------

The ECO stage now times the routed lane from the SPEF file, one annotation a corner, and
then reads setup +0.8 ps and hold +0.6 ps, so it repairs nothing. The round that it ran
before, which changed 0.2 um² of cells, is gone, and the lane was signed off whole again
on this layout, with ``--record``:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bin_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==================  ================
Figure                                 Result              Limit
=====================================  ==================  ================
setup, func, SS                        +1.9 ps             >= 0
hold, func, FF                         +5.6 ps             >= 0
setup, shift, SS                       +2,112 ps           >= 0
static drop                            0.413%              0.5%
port register skew, func, SS           7.7 ps              35.7 ps
power at TT on the workload            104.7 mW            (estimate)
mutants, all and control               28 of 30, 19 of 20  26, 14
=====================================  ==================  ================

Setup at sign-off fell from +7.2 to +1.9 ps without the ECO round. This is the lane that
the top now holds.

Sixth run
---------

The shared layout scripts changed for the top (clock buffers returned to their placement
regions, grid slivers at the core's edge, the ECO's handling of ``scan_en``); none of it
acts in the lane, which has no regions, no strap pieces to drop and no slew pins after its
rounds, and the rebuilt lane read the same figures (setup +0.8 ps, hold +0.6 ps in the
flow). Its whole run before the top's:

::

   SIGNOFF PASS bin_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +1.9 ps at SS and hold +5.6 ps at FF in the functional mode, drop 0.413% on VDD and
0.409% on VSS, power 104.7 mW, mutants 28 of 30 and 19 of 20, as in the fifth run.

Seventh run
-----------

The first whole run on the layout with the SRAM gate (run ``lane_s7_b``) passed every
check but the outline goal, which the locked limits now hold:

::

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 16563 (at most 16520)
   SIGNOFF FAIL bin_lane (not signed off): 27 passed; failed: goals

The floorplan had derived a die 181.710 um high from the larger netlist. It now keeps the
outline of RTL freeze (run record "Layouts with the SRAM gate").

Eighth run
----------

On the layout of run ``lane_s7_c`` (commit ``330686d``; the GDS is written without time
stamps since commit ``82eb9ef``), with ``--record``:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS bin_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ================
Figure                                 Result              Limit
=====================================  ==================  ================
setup, func, SS                        +6.0 ps             >= 0
hold, func, FF                         +2.1 ps             >= 0
setup, shift, SS                       +2,187 ps           >= 0
static drop, VDD / VSS                 0.347% / 0.313%     0.5%
port register skew, func, SS           6.6 ps              35.7 ps
die area                               16,514 um²          16,520 um²
power at TT on the workload            105.1 mW            (estimate)
mutants, all and control               28 of 30, 19 of 20  26, 14
=====================================  ==================  ================

The worst setup end is ``slot_data[162]`` into ``u_slot_input.beat[162]``, and the worst
hold end an SRAM data pin of bank 3, which the ECO's last step buffered. The flow's final
stage read +6.4 and +2.1 ps on the same layout.

Ninth run, in a clean build
---------------------------

``make signoff`` in a clean clone rebuilt the same layout file for file and ran the whole
sign-off again (runs/layout_repeatability.rst, section Clean build through sign-off and
the ECO). It gave the eighth run's verdict and figures to the last digit. Its run did not
write ``runs/signoff.csv``.

Tenth run, from a clean clone
-----------------------------

``make signoff`` in a clean clone of commit ``ecf56c6`` (28 December 2026) built the lane
of run ``lane_s7_c`` again, file for file (Layout repeatability, section Clean clone
through sign-off and both ECOs), and ran the whole sign-off with six jobs while the top was
built beside it. It passed (SIGNOFF PASS, 28 checks, the lock compared) with the eighth
run's figures, and wrote them to ``runs/signoff.csv`` unchanged. Sign-off names its
surviving mutants 21 and 22 of all and 99 of the control draw (README, weaknesses).
