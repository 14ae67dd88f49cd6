Clock trees
===========

Each level builds its own clock trees after detailed placement. The lane has one tree,
``core_clk``, fed from its pin on the south edge. The top has two, ``core_clk`` and
``raster_clk``, fed from the west edge, and its ``core_clk`` tree also clocks the four
lanes through their ``core_clk`` pins. The top treats each lane pin as a sink whose
insertion delay is the lane's own, read from the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the lane's timing model. Those models come from the routed
lane, so the lanes must be routed, and their views written, before the top's tree is built.

Building the tree
-----------------

The tree stage (``5_cts``, ``flow/cts.tcl``) builds every tree with one call of the tree
builder and then reads the SDC again with ``::clock_tree_built`` set to 1. The clocks are
then propagated, and the port budgets count from the registers' mean clock arrival, as
sign-off counts them. Setup is repaired at SS and hold at FF in the same session, since
both corners are loaded, and the stage ends with detailed placement.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - clock wire estimate
     - M5 (``set_wire_rc -clock -layer M5``)
     - the platform's estimate for clock wires is 2.7 times as resistive as M5, which
       carries most of the trees
   * - skew limit
     - 30 ps (``-max_skew``)
     - without a limit the builder spends skew on timing; the lane's registers then
       spread over 114 ps instead of 13 to 18 ps
   * - setup margin
     - 0 ps
     -
   * - hold margin
     - 6 ps in the lane, 5 ps at the top
     - hold inside a block reads a few ps worse in flat timing than alone

The tree builder legalizes its buffers as it inserts them, and as members of no
placement group they are kept out of every region of the top's floorplan. All 1,261 clock
buffers of the top then stood outside the region boxes: the drain's leaf buffers in a
clump of 25 in the SRAM pin channel under the drain's box, 15 um from their registers,
and the bin writer's in a column along its box's west edge. Sign-off read its worst
supply drop, 1.8%, at those clumps. The stage therefore moves each clock buffer whose
loads all belong to one region to the centre of its loads, inside the box, and adds it
to the region's group, leaves first, so that the buffers above them follow; detailed
placement then legalizes them among their registers. About 450 buffers move.

At the top, ``u_lane0/core_clk`` and ``u_lane3/core_clk`` each get a ``BUFx4`` on their
leaf net after the tree is built, about 12 ps at SS. The export handshake reaches those
two lanes over 152 um from its pins above lane 2, and their ``slot_valid`` paths had the
least setup slack at the top (lane 3: +0.5 ps in the flow, -5.5 ps at sign-off), while
the paths out of them had 35 and 67 ps and hold into them 33 ps. The tree builder takes
no ``set_clock_latency`` on a pin, so the delay is a cell.

Sign-off holds the registers on port paths (105 on ``core_clk`` and 284 on
``raster_clk`` at the top) within 5% of the period of the mean clock arrival of the
level's registers, the mean that the SDC counts port budgets from. One build of the top's
tree clocked five export steer registers on the north edge 49 to 51 ps before that mean
at sign-off, against 35.7 ps allowed. The tree stage therefore finds the registers on port
paths, takes each one's arrival midway between early and late at SS, and puts a
``BUFx2`` on the clock pin of each one more than 15 ps before the mean, re-estimating and
repeating up to four times; the ECO stage does the same on the extracted wires of the
routed design with 10 ps. The flow read those five registers 16 ps early after the tree
and 35 ps early on its own extraction, so the tree stage alone does not see the whole
gap. A register late by more than the window is only reported: a buffer cannot make a
clock earlier.

The SRAM clock pins need no tree of their own. With the skew limit the builder balances
them against the registers, so the SRAMs' read and write paths see little skew:

.. list-table::
   :header-rows: 1

   * - Level
     - Pins at SS (early to late)
     - Registers' mean at SS
   * - lane, ``wclk`` and ``rclk``
     - 201 to 251 ps
     - 226 ps
   * - top, ``wclk`` (``core_clk``)
     - 336 to 393 ps
     - 382 ps
   * - top, ``rclk`` (``raster_clk``)
     - 220 to 252 ps
     - 210 to 255 ps (all registers)

The SRAM inputs need about 50 ps of hold, which the repair gives them with buffers. Most
hold buffers of both levels, though, stand on scan inputs, between chained flops that hang
on different branches of the tree.

Lane inputs
-----------

The lane's inputs from the top (``slot_*``, ``prim_ready``, ``core_rst_n`` and
``scan_in``) are repaired as if they could change 25 ps earlier than the SDC says. The
lane's timing model then asks the top for correspondingly less hold at those pins.
Without this, the top met hold at most of the 1,088 ``export_data`` nets with a buffer of
its own. The lane pins have no rows near them, so those buffers stood in the channels
beside the lanes, and their wires crowded the lanes' top edge. With 25 ps the top needs 5
such buffers. Only the repair sees the earlier inputs, because the views and sign-off read
the SDC as it is.

Tree figures
------------

Latencies are those of a rising edge at SS, with the early and late derates, on the
extracted wires of the routed design.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Latency at the registers
     - Note
   * - lane, ``core_clk``
     - 223 to 240 ps (the builder's figure, before derates)
     - 577 buffers feed ``scan_en``'s 12,957 loads
   * - lane view, ``core_clk`` pin to registers
     - 203 to 264 ps
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``bin_lane_SS.lib``
   * - top, ``core_clk`` at the lane pins
     - from 138 ps
     -
   * - top, ``core_clk`` at the top's and lanes' registers
     - 339 to 442 ps
     - lanes' registers counted with their own insertion delay
   * - top, ``raster_clk``
     - 210 to 255 ps
     -

The top's ``core_clk`` tree starts at the west edge (x = 1.2 um, y = 44 um), and its
first levels run east at y = 54 to 64 um, along the strip's top edge just under the
lanes, whose south edges stand at y = 66.7 um. The builder chose this path itself, so no
hand-placed trunk is needed. Its registers spread over 103 ps with the derates, more than
the lane's, because a few record FIFO entries sit behind deep clock gates. Chained scan
flops on branches that far apart need hold buffers on their scan inputs: of the top's
8,803 hold buffers, the chains that end at a scan input hold about two thirds.

Each tree stage checks that ``scan_en`` reaches its loads through a tree of buffers and
stops if one net drives more than 80 of them, because case analysis holds ``scan_en`` at
0 in the functional SDC and a repair that sees only that SDC leaves it unbuffered.

Where the clock tree stage leaves its results
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - File in ``build/<level>/layout``
     - Contents
   * - ``5_cts.odb``, ``5_cts.def``
     - the placed design with its trees, repaired
   * - ``5_cts_tree.json``, ``5_cts.json``
     - cells, area and slack at SS and FF, before and after the repair
   * - ``reports/5_cts_clocks.rpt``
     - latency and skew of every clock, one corner at a time
