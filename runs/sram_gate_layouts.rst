Layouts with the SRAM gate
==========================

Both levels were laid out again on the RTL with the SRAM enables gated in scan shift
(run record "SRAM enables in scan shift"). The lane's netlist grew by 491 cells, the top's
by 131. The flow had meanwhile gained the final stage's extraction in OpenROAD, so the
final figures below read what sign-off reads, where earlier records give the router's own
extraction. All runs are at ``THREADS=8``.

Lane
----

The first build (``lane_s7_a``) ended the timing ECO with hold at -24.4 ps at FF on five
paths from ``prim_ready`` into ``u_output.read_pointer``:

The hold repair found that the five ends could only take setup slack, and setup repair
did not win it back, so each attempt was undone (log lines in
``tools/logs/layout_excerpts.txt``).

The ECO timed the lane with the repair's aim at port hold, which asks 25 ps more hold of
``prim_ready`` than the SDC. The path needed 26 ps of delay against 34 ps of setup slack,
so every attempt was undone, and the SDC as written read -1.0 ps at the final stage. The
ECO now reads the SDC as sign-off reads it (``read_signoff_timing``), and one buffer gave
+4.1 ps (``lane_s7_b``).

Sign-off then failed the outline goal: the outline is derived from the netlist's area,
and the 491 new cells made the die 181.710 um high against the 181.170 um of RTL freeze.

::

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 16563 (at most 16520)

The lane's floorplan now keeps the outline of RTL freeze (``floorplan(outline)``), at
67.8% utilization after the ECO. On that outline the final stage read hold +0.7 ps at FF
into the SRAM data pins, where the ECO's own extraction had read +3.3 ps. The ECO now
ends with an extraction in OpenROAD and puts a buffer at each hold end under 2 ps; five
buffers gave +2.1 ps (``lane_s7_c``).

Top
---

=============  =================================================  ============  ==========
Run            Change                                             Global route  Final
=============  =================================================  ============  ==========
``top_s7_a``   SRAM gate, lane view of ``lane_s7_a``              +14.9 ps      +0.1 ps
``top_s7_b``   chains stitched by clock gate                      -52.2 ps      no route
``top_s7_c``   stitched by distance, lane view of ``lane_s7_c``   +5.2 ps       +3.4 ps
``top_s7_d``   ECO moves the cell under a wiring loop             (same)        +3.4 ps
=============  =================================================  ============  ==========

Setup at SS is given. Stitching each clock gate's flops together (run record "Scan hold
buffers") added 11% of wire. In ``top_s7_b`` global route read -52.2 ps on
``u_bin_writer.gen_bank[0].u_bank.command_row[0]`` to ``port_row[0]``, repair found no
rows for its cells, and detailed routing stopped with 18 violations, 14 of them
shorts on M6. The top is stitched by distance again.

``top_s7_c`` routed clean but kept one wiring fault after its ECO, a loop of
``clknet_leaf_245_core_clk`` on M1 at (433.674, 14.193) um. The loop runs through the 2.1 um M1 clock pin of an ``ICGx5p33DC`` at the top's east edge,
which the router reached at two points. Routing the net again drew the same loop, and
without its non-default rule it drew three. With the gate four sites to the west the net
routed without one. The ECO now routes a faulty net again once, and on a second attempt
moves the cell whose pin holds a loop, then routes the nets of every cell that moved.

``top_s7_d`` is the top's layout of this revision: 94,684 cells, 74.7% utilizat ion, setup
+3.4 ps at SS, hold +2.6 ps at FF, no router violation and no wiring fault.

=====================  ==============  ==============
Figure, final stage    ``lane_s7_c``   ``top_s7_d``
=====================  ==============  ==============
cells                  59,125          94,684
utilization            67.8%           74.7%
setup, SS              +6.4 ps         +3.4 ps
hold, FF               +2.1 ps         +2.6 ps
router violations      0               0
wiring faults          0               0
=====================  ==============  ==============

The sign-off runs on these layouts are in the lane's and the top's sign-off records.
