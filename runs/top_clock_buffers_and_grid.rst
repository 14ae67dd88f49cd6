Top: clock buffers in their regions, late lane clocks, grid ends and the ECO's slew split
==========================================================================================

The top's whole sign-off run on commit ``8e8af2d`` failed on four checks: the drop (1.79%
on VDD, 1.62% on VSS, limit 1.5%), one setup path (-5.5 ps, ``export_valid`` to lane 3's
``slot_valid``), the slew of one pin of the held ``scan_en`` tree (0.352 ns, limit 0.32),
and 175 markers of V7.M7.EN.1 in the power grid. Each cause below was found by reading the
reports, the drop and current files of sign-off's ``ir`` check and the layout, and every
fix that could be justified went into one layout run. Figures marked *sign-off* come from
``signoff run --only`` in folders of their own, or from the whole run at the end.

The drop at the strip's rows
----------------------------

Sign-off's voltage file put the worst VDD node at a core clock buffer at (376.0, 19.7) um
and a VSS hot spot at (256.6, 36.2) um. Both lay in clumps of clock buffers, not in the
grid's weakest place: 25 leaf buffers of ``raster_clk`` (about 20 uW each) stood within
2 x 3 um in the pin channel between ``u_queue10`` and ``u_queue11``, 15 um under the
registers that they clock, and the bin writer's leaf buffers in a column at x = 378.9 um
along the west edge of its box. The current file showed the cost: up to 98 uA through one
M5-to-M2 via stack (46 ohm) and 0.19 mA along a single-track M7 strap.

A probe of the tree stage found why. The tree builder legalizes its buffers as it inserts
them, and as members of no placement group all 1,261 of them were kept out of every box:

::

   after clock_tree_synthesis: clock buffers 1261, inside a region box 0

The tree stage now moves each clock buffer whose loads all belong to one region to the
centre of those loads, inside the box, adds it to the region's group, and lets detailed
placement legalize it (453 buffers moved). On that layout sign-off's ``ir`` check read
1.009% on VDD and 0.869% on VSS in the strip. An own drop model of the grid (the layout
tool's solver with sign-off's sheet and via resistances, sources on the M9 straps and the
per-instance power of sign-off's run), which reads the strip 10 to 20% high, had given
1.95% before the move and 1.18% after it. Straps of M5 every 2.16 um instead of 4.32 um
changed the model's figure by less than 0.01 point and were not taken.

The drop at the lanes' pins
---------------------------

All four lanes read the same 1.62% on VSS. Sign-off draws a lane's current from its M5
pins at the nodes of the lane's middle row (y = 169.69 um), and its current file showed
1.85 mA running each way along every 0.12 um pin from that row to the nearest M6 strap of
the lane's grid, 1.03 and 1.13 um away:

::

   M5  86.268 169.688 -> 86.268 170.814   1.851 mA
   M5  86.268 168.654 -> 86.268 169.688   1.851 mA
   (3.86 ohm/um of 0.12 um M5: about 7.4 of the 11.3 mV)

The lane grids' M6 pairs now repeat every 1.08 um instead of 2.16 um. The top routed only
122 um of M6 and 89 um of M7 over the lanes in the layout of commit ``8e8af2d``, so the
denser straps take no track that it uses. Sign-off, with the lanes' power from their own
whole run: 0.853% on VDD and 0.825% on VSS at the lanes, from 1.46% and 1.62%.

The via enclosure markers
-------------------------

The 175 markers at y = 35.26 um sat where the core's M7 straps began, 0.5 um above the
SRAM row, 44 nm inside the M8 strap that runs along the row's top edge, on a one-cut via
(``via7_8_32_44``) whose cut had 6 nm of M7 beyond it at the strap's end, against 11 nm.
With the SRAM grids reaching 0.7 um above the row, the straps begin in the gap between M8
straps and their first via is the one to M6 (``via6_7_32_288``), with its full enclosure.

The next run's ``drc`` (243 of 1,215 windows) found 152 markers of the same rule at
y = 263.40 um, the core's top edge. The last M8 pair there runs past the core, and the
lanes' grids kept a 0.2 um piece of its VSS strap over each lane (x = 18.5 to 116.5,
122.2 to 318.1 and 323.8 to 421.7 um), joined to the M7 straps below by vias of one and
three cuts (4 and 6 nm past the cut). The grid stage now drops M8 and M9 pieces narrower
than a strap, with the vias on them (3 pieces, 145 vias), and its connectivity check
still passes. A scan of the grid for V7 arrays of under 0.25 um found 71 before and none
after.

The setup path to lane 3
------------------------

The flow read the path at +0.5 ps and sign-off at -5.5 ps. Sign-off's report counts the
port budget from a register whose clock arrives at 651.1 ps, the flow's from one at
640.6 ps: sign-off's extraction gives the clock nets about 5% more capacitance on the
upper levels of the tree (``clknet_1_0_0_core_clk``: 17.19 against 16.41 fF), so every
port budget moves about 10 ps later, while lane 3's clock pin moves only 5.8 ps. Giving
the cut layers the kit's via resistances before the flow's extraction changed none of
its figures, so the flow's extraction was left as it was.

The flow's own timing of the routed layout gave:

::

   lane   out of the lane (setup / hold)   into the lane (setup / hold)
   0      +35.3 / +15.0 ps                 +6.1 / +35.8 ps
   3      +67.5 / +13.8 ps                 +0.5 / +33.3 ps

so the tree stage puts a ``BUFx4`` on the leaf net of ``u_lane0/core_clk`` and of
``u_lane3/core_clk`` after the tree is built, about 12 ps at SS.

The slew pin on the held ``scan_en`` tree
-----------------------------------------

The pin ``rebuffer14/A`` ends a 170 um wire driven by a ``BUFx3``. With the case on
``scan_en`` lifted, the flow read it at 391 ps, sign-off at 352 ps. The ECO stage had
reported no pin over the limit after its rounds because its timing from SPEF read the SDC
again, which set the case on ``scan_en`` again and hid the held tree. The stage now lifts
the case after every reading while it repairs.

The ECO's slew split
--------------------

With the case kept lifted, the ECO found four pins over the limit after its rounds and
split three long wires. On the second layout a ``BUFx4`` halfway along a bin writer wire
drove the far 31 fF in 124 ps and took the path from
``u_bin_writer.gen_bank[2].u_bank.command_byte[0]`` to ``port_byte[0]`` from +7.3 to
-4.4 ps; a second set of repair rounds after the split did not move it. With a
``BUFx12f`` for the split the same routed database ended at +9.1 ps.

The scan output of lane 3
-------------------------

The whole run on ``top_s4_c`` passed slack everywhere but one endpoint:

::

   FAIL  slack  setup/func/SS: -0.004003 ns, u_lane3/scan_out[2] to u_scan_stage_out.q[32]$_DFF_P_/D

where the flow read +60.8 ps. The path ran from lane 3's south edge (x about 370 um) to a
repeater at x = 80 um, back to x = 337 um and then west to the scan stage at x = 13 um,
about 850 um of wire for 360 um of distance. Its repeaters had joined the groups of the
appender boxes that they stood in at placement (``appender0`` and ``appender3``), and the
repair at the tree stage chained them in the other order; sign-off's delay of its two
longest stages (102 and 125 ps) stood 20 to 30% above the flow's (85 and 94 ps). A cell
now joins a region only if one of its neighbours belongs to it. At placement 1,094 cells
joined and 849 did not; the tree stage read +7.3 ps after its repair instead of -336 ps.
The same whole run stopped after its ``ir`` and ``gatesim`` checks; ``ir`` had passed at
1.274% on VDD.

The slew pin behind a weak gate
-------------------------------

On the next route (``top_s4_d``) the whole run passed ``slack`` (36 of 36, ``export_valid``
to lane 3 at +10.3 ps) and failed ``electrical`` on one pin, ``eco_slew482541/A`` at
449 ps, the input of the ECO's split buffer on a wire driven by a ``NOR4xp25``. The flow
had counted that pin too. Splitting again halfway, three times, left it over and took
setup to -53.4 ps; a split 15 um from the driver with a ``BUFx12f`` left it over as well.
The split now stands at most 15 um from the driver with a ``BUFx3`` there, and the stage
splits again only while the count of pins over the limit falls. That changed nothing on
this wire (``top_s4_f``): it is under 30 um long, so the split stays halfway with a
``BUFx12f``, and the whole run read the same pin at 449 ps. The ``NOR4xp25`` cannot drive a
``BUFx12f`` input within the limit; a light buffer at every split behind a weak gate, or a
stronger gate there, is the fix that was not made. The miss stands in ``signoff/pending``.

Runs
----

============  ==========================================================  ==========  ==========  =========
run           change                                                      route SS    final SS    final FF
                                                                          setup (ps)  setup (ps)  hold (ps)
============  ==========================================================  ==========  ==========  =========
top_s4_a      buffers in regions, late lanes 0 and 3, SRAM halo 0.7 um,   +22.1       +7.3        +8.9
              lane M6 every 1.08 um, ECO case kept lifted
top_s4_b      M8 and M9 slivers dropped (rebuilt from the floorplan)      +7.3        -4.4        +9.2
top_s4_c      split buffer BUFx12f, ECO and final stages only             +7.3        +9.1        +9.2
top_s4_d      a cell joins a region only through a neighbour in it        -4.3        +8.0        +8.1
              (rebuilt from placement)
top_s4_e      three splits halfway, ECO only (stopped)                    -4.3        -53.4       +8.1
top_s4_f      split within 15 um of the driver, BUFx3 there, ECO only     -4.3        +8.0        +8.1
============  ==========================================================  ==========  ==========  =========

Runs ``top_s4_a`` and ``top_s4_b`` placed alike (+37.9 ps, 82,655 cells) but parted from
the tree stage on (-358.9 against -336.1 ps after the tree's repair, +16.9 against
-34.1 ps at global route), so the top's layout does not repeat exactly;
``signoff/pending`` keeps that as an open item of the routed check.

Sign-off ``--only`` on ``top_s4_a`` (with the lane's run of the earlier lane layout):
``slack`` 36 of 36, ``electrical`` 13 of 13, ``ir`` 1.009% and 0.869% with the lanes'
power left out, ``drc`` 152 markers at the core's top edge. ``ir`` on the same layout
after the lane's whole run: lanes 0.853% and 0.825%, worst 1.009% and 0.869%.

The drain on sparse bins
------------------------

A testbench case kept out of the bench, ``make probe-drain``, replays the backpressure
vectors' 36 batches of one clipped triangle, each of which puts one entry in every bin,
with ``refetch_ready`` high, and measures the drain over them:

::

   sparse window: batch 72 (epoch 0) to batch 107 (epoch 0), 36 batches, 2304 primitives
   sparse window closes: 2304 primitives over 4599 raster cycles
   FIGURE drain_sparse_prim_per_kcycle 500

The drain's fetch takes a new bin run only when no row read is in flight, since the
flags of the row just read decide whether the run continues, so a run that fits in one
queue row costs two raster cycles. Scratch vectors that were not committed gave 1,002,
1,500 and 2,000 for runs of two, three and four entries. The plan's goal of 1,900 holds
only for runs of four entries or more; the miss stands in ``signoff/pending``.
