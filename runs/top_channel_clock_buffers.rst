Top: clock buffers in the SRAM pin channels, and weak gates across the SRAM row
===============================================================================

The top passed its sixth whole sign-off run on the layout of commit ``6a6a990``, but
its drop added to the lane's missed the project's own limit: 0.413% in the lane and
1.141% at the top on VDD make 1.554% against 1.5%. Sign-off's voltage file put every
node over the share left to the top (7.61 mV) at one place:

::

   7.99 mV  clkbuf_leaf_30_raster_clk  BUFx16f  (180.5, 32.7)  23.3 uW
   7.99 mV  hold37676, fillers          same rail
   7.79 mV  clkbuf_leaf_92_core_clk    BUFx16f  (180.3, 32.7)  27.2 uW
   7.60 mV  clkbuf_leaf_115_core_clk   BUFx16f  (258.5, 32.1)  27.3 uW
   worst node outside the pin channels: 6.65 mV, at the top of the strip's logic band

Cause
-----

The rows of a pin channel between facing SRAMs are 3.2 um long, and each rail segment
there reaches the grid through one M2-to-M5 via stack at the M5 pair down the
channel's middle. The channel's other rows read about 4 mV, and the power file showed
why one rail read twice that: the clock buffers draw nearly all of a channel's current,
and three ``BUFx16f`` leaf buffers (78 uW) stood on the VDD rail at y = 32.67 um between
``u_queue4`` and ``u_queue5``. Eleven other channel rails held two clock buffers each
(51 to 56 uW).

Fix
---

The tree stage now moves each clock buffer in a pin channel to the nearest row at least
two rows from every other clock buffer of that channel, and fixes it there:

::

   channels: 171 clock buffers in 12 macro channels on rails of their own, moved up to 48 rows

Two other ideas were built and dropped. Lifting the channels' clock buffers to the rows
above the channels (run ``top_s6_a``) moves leaves up to 35 um from their registers. A
repair margin of 12 ps on the core scan inputs, meant for the flat session's hold on five
``scan_in`` paths, was built with both (runs ``top_s6_a`` and ``top_s6_b``). With the
spread buffers, global route read +0.9 ps of setup with the margin (``top_s6_b``) and
+14.7 ps without it (``top_s6_c``), so it was left out, and the flat hold stays open.

Weak gates across the SRAM row
------------------------------

The first build with the spread buffers (``top_s6_c``) ended with two pins over the slew
limit in the flow's own check, where the layout of commit ``6a6a990`` had none:

::

   eco_slew516027/A   320.00  415.33  -95.33 (VIOLATED)
   eco_slew516026/A   320.00  373.58  -53.58 (VIOLATED)

Both are the loads of ``NOR4xp25`` gates in the pin channel between ``u_queue6`` and
``u_queue7`` that drive 24 um across ``u_queue7`` and ``u_queue8``. The ECO stage's split
put its buffer halfway, over the SRAMs, and the legalizer moved it into the next channel
beside the loads, so each split left the gate's wire as long as before. Putting the
buffer beside the driver (``top_s6_d``) did not help either: the channel rows there were
full, and the legalizer put the buffer 23 um away, at x = 181.0 um (430 ps). The ECO
stage now makes a weak driver (a cell of the kit's fractional strengths) at least twice
as strong when its split point lies over a macro or its halo, and gives any other driver
its buffer beside it. In ``top_s6_e`` both gates became ``NOR4xp75`` and no pin was left
over the limit.

That build ended with one wiring fault, which the router does not count as a violation
and the project's routed check does:

::

   Loop net1175 M2 (204.417, 41.085)
   final: 0 router violations, 1 wiring faults

The ECO stage now removes the wire of each net with a wiring fault, connects one of its
pins again and routes it anew; tried on that database, the route ended with no
violation and no fault.

Results
-------

All runs start from the placement of commit ``6a6a990``; ``top_s6_d`` to ``top_s6_f``
rerun only the ECO stage of ``top_s6_c``. Setup is at SS, hold at FF, in the flow's own
timing of the routed design.

========  =====================================================  =====  ====  ======  ====
Run       Change                                                 Setup  Hold  Cells   Slew
========  =====================================================  =====  ====  ======  ====
top_s5_c  layout of commit ``6a6a990``                           +7.8   +8.0  88,874  0
top_s6_a  channel clock buffers lifted, scan input margin 12 ps  +4.3   +2.3  92,705  0
top_s6_b  channel clock buffers spread, scan input margin        +0.8   +8.1  92,934  27
top_s6_c  channel clock buffers spread                           +7.8   +8.2  92,129  2
top_s6_d  ECO: split buffer beside the driver over a macro       +7.9   +8.1  92,171  2
top_s6_e  ECO: weak driver made stronger over a macro            +7.5   +8.1  92,241  0
top_s6_f  ECO: nets with a wiring fault routed again             +7.5   +8.1  92,241  0
========  =====================================================  =====  ====  ======  ====

Sign-off of ``top_s6_f``
------------------------

The whole sign-off run on ``top_s6_f`` (commit ``76a5326``, the lane's sixth whole run
standing) read the drop this work aimed at, but failed on hold and slew:

::

   PASS  ir           2 of 2: 0.88% on VDD (6.19 mV), 0.83% on VSS (5.78 mV)
   FAIL  slack        34 of 36: hold/func/FF and hold/shift/FF -0.7 ps,
                      u_bin_writer.gen_lane[2].u_appender.u_record.q[13] to
                      g_record[2].u_record_fifo.g_entry[5].word[13]/D, 3 of 40199 endpoints, -1.9 ps in all
   FAIL  electrical   7 of 13: slew/func/SS 3 pins over, rebuffer14/A 0.4134 ns, rebuffer13/A 0.3796 ns
   PASS  drc, lvs, mutants, clocks, sdc, routing, levels, grid, macros, power and the rest
   SIGNOFF FAIL caribou_bin (not signed off): 27 passed; failed: slack, electrical

The flow read the same layout at +8.1 ps of hold at FF. ``rebuffer14`` and ``rebuffer13``
load a 120 um net of an ``eco_slew`` buffer across the SRAM row, whose splits over the
SRAMs the ECO stage had put beside the driving buffer, which only lengthened the chain. The
spread of the channel clock buffers is therefore taken back, and the tree stage is again
that of the layout of commit ``6a6a990``. The ECO stage keeps the stronger weak driver and
the wiring repair, and the halfway split for other drivers. The ECO log of that layout
shows no split and no wiring fault, so these changes would not have altered it; the
layout was not built again with them. The summed drop stays open in
``signoff/pending``. The next build with the spread needs its last hold and slew misses
mended before its whole run.

Sign-off's ``ir`` check, run alone on ``top_s6_b``, read 0.880% on VDD (6.16 mV at a
core clock leaf of the bin writer at (376.5, 65.6) um) and 0.826% on VSS (at the lanes'
pins), so the two levels' drops add to 1.293% on VDD.

Repair at global route put about 5,000 hold buffers on the record FIFOs' scan paths in
every one of these runs, where the build of commit ``6a6a990`` put 1,233 and reported
rows too packed for the rest; the build of commit ``f3c1763`` had 92,186 cells.
