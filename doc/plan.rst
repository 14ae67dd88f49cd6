Caribou-BIN implementation plan
===============================

Caribou-BIN is the primitive binning assembler of one geometry engine of a
desktop GPU that renders in tiled immediate mode. The chip carries two of
them, for eight triangles a clock in all. The block takes clip-space
positions and connectivity from the shader export, assembles triangles in
four identical lanes, culls those that cannot be seen, and writes every
survivor into the queue of each screen bin that it touches. A drain on the
raster clock sends the primitives of each bin to attribute refetch, two a
cycle, in submission order within the bin.

The block is built in ASAP7 as four hardened lane partitions and a top that
joins them. What is seen at the ports and registers is given in the
Caribou-BIN interface specification. This plan gives the structure, the
clocking, the floorplan and the budgets that the implementation follows.

Levels
------

=================  ===============  =========================  ==============
Level              Module           Instances                  Clocks
=================  ===============  =========================  ==============
Top                ``caribou_bin``  one                        ``core_clk``, ``raster_clk``
Lane partition     ``bin_lane``     ``u_lane0`` to ``u_lane3``  ``core_clk``
=================  ===============  =========================  ==============

The four lanes are placed R0 and share one database. The lane is signed off
with the top's testbench, with ``dut.u_lane0`` as its instance.

Clocks and modes
----------------

==============  ==========  ==========  ==================  ==========================================
Clock           Frequency   Period      Setup uncertainty   Reaches
==============  ==========  ==========  ==================  ==========================================
``core_clk``    1.40 GHz    714 ps      20 ps               lanes, appenders, write side of every top SRAM
``raster_clk``  1.20 GHz    833 ps      25 ps               drain, read side of the table and queues, refetch port
both, shift     200 MHz     5.0 ns      as above            every scan chain
==============  ==========  ==========  ==================  ==========================================

The core clock is one sixteenth of the 22.4 Gb/s GDDR pin rate. Hold
uncertainty is 8 ps everywhere. The two functional clocks are asynchronous,
and they stay asynchronous in shift mode, where both run at 200 MHz and
``scan_en`` is 1. Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip
variation, and hold also at FF.

Each reset input is synchronized in its own domain and every flop has a
synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. The raster domain is reset by a synchronized copy of ``core_rst_n``
itself, so that neither domain can hold the other in reset. A raster reset
alone flushes the top's queues, table and group state through a handshake in
which each side clears its crossing pointers only once the other side is
known to be in reset. The interface specification gives the bounds in clock
edges.

Clock gates are ``ICGx1`` cells behind a wrapper, with their test enable on
``scan_en``. Every register is a scan flop. Each chain holds flops of one
clock domain only, so no lockup latch is needed. The lane has 10 chains and
the top 12, of at most 1,500 flops each.

The lane
--------

==================  ===========================================================
Unit                Function
==================  ===========================================================
Slot input          buffers the slot, decodes packets, keeps the configuration and the batch headers
Transform units     ``U`` of them, one position a cycle each: outcodes, flags, reciprocal, divide, viewport, snap
Position store      four banks of 128 vertices, each two SRAMs wide, in two halves of 256 vertices
Index buffer        384 entries of 8 bits across batches
Assembler           vertex numbers by topology, waits for written vertices, reads three a cycle
Triangle setup      trivial reject, area, facing and zero-area cull, bins, minimum z
==================  ===========================================================

``U`` is the sizing parameter, between 1 and 2. It is 2, because the first
synthesis gave 45,680 cells for a lane with two units and 34,235 with one,
and two come nearest the first estimate of 70,000. The planned lane size is
therefore about 46,000 cells.
With two positions a cycle at the input, a lane assembles one strip triangle
a cycle and ``U/3`` unindexed-list triangles a cycle. Indexed lists have no rate goal. The transform units
fill one store half while the assembler reads the other. Vertex ``v`` of a
batch is in bank ``v mod 4``, so strips and unindexed lists never read one
bank twice in a cycle.

A lane takes every packet of its oldest unfinished batch without waiting for
the top. Positions go into their store half and never wait for the
assembler, and indices go into the index buffer. A lane can therefore stop
the shared beat only for a packet of a later batch. By the source rule every
batch up to its own unfinished one has then been sent in full, so the drain
can finish them without more input.

The assembler's three 128-bit vertex reads reach the triangle register in
the SRAM's own cycle. The SRAM view is typical only, so its 218 ps read takes
the 10% derate and counts as 240 ps. From 714 ps, the 20 ps of uncertainty,
about 25 ps of setup and about 20 ps of skew leave about 410 ps for the 4:1
bank select and the wire. The eight SRAMs are therefore placed with their
pins facing the triangle register, within about 40 um of it.

The top
-------

==========================  ===============================================
Unit                        Function
==========================  ===============================================
Export steer                splits the beat into slots and forms ``export_ready``
Appender, one a lane        table entry, bin range expansion, groups and records
Bank arbiter and crossbar   one lane a cycle per bin-queue bank, write-pointer update
Primitive table             512 entries of 64 bits, stored twice
Bin queues                  64 bins, one segment a lane, in 16 banks
Drain                       groups in batch order, two primitives a raster cycle
==========================  ===============================================

Lane ``l``'s segment of bin ``(x, y)`` lies in bank ``4*((y + l) mod 4) +
((x + l) mod 4)``. Any 4 x 4 window of one lane's bins then falls in 16
banks, and the four lanes' segments of one bin fall in four banks, so a
primitive whose range fits one window is written in one cycle without
contention.

Bank arbitration and the write-pointer update form a one-cycle loop,
because a lane's next primitive can need the pointer that this cycle moved.
The request registers, the arbiter, the 256 write pointers and the full
flags are kept together beside the banks, so that no long wire lies inside
the loop.

The top holds three sets of 256 segment pointers and four 16-deep group
record FIFOs of 97 bits, about 12,000 flops between them. Its first synthesis
gave 44,049 cells, which replaces the first estimate of 20,000 and the
revised 30,000 as its planned size. That is above the locked limit of
40,000 cells but within the sign-off bar of 60,000, so neither was the
function cut nor was the limit changed.

Bin queue protocol
~~~~~~~~~~~~~~~~~~

The ordering rules are the main job of the top, and they were model-checked
before the appender, arbiter and drain were written (see the bin queue
protocol chapter). A lane's primitives are cut into groups of at most 32,
and a group also ends at the end of every batch. The appender writes the
table entry, then the queue entries, and at a group's end flags the group's
last entry in each bin that it touched and moves that segment's write
pointer to a fresh row. It then sends a group record through the lane's
asynchronous FIFO. The drain takes groups in submission order, reads each
bin's run up to its flag, and returns the group and the new read pointers
once its last primitive's table reads are captured. A lane may hold at most
16 groups open, closed or in the drain.

Memories
--------

All 56 SRAMs are ``fakeregfile_128x64``, 1R1W with a bit mask and separate
read and write clocks, 8.36 x 33.6 um, with every pin on the west edge on
M4. Each sits behind one wrapper with its own behavioural model, because the
shipped model has other ports. The model returns an unknown word and flags
an error when one row is read and written less than 0.7 ns apart.

====================  =====  ================================  ============  ============
Use                   Count  Organisation                      Write clock   Read clock
====================  =====  ================================  ============  ============
Position store        8      a lane: 4 banks x 2 SRAMs wide    ``core_clk``  ``core_clk``
Primitive table       8      2 copies x 4 lane segments        ``core_clk``  ``raster_clk``
Bin queues            16     one bank each                     ``core_clk``  ``raster_clk``
====================  =====  ================================  ============  ============

Budgets
-------

=====================================  ==========================================================
Path                                   Budget
=====================================  ==========================================================
Export input to the first lane flop    (714 - 290 - 20 - 25 setup - 30 port spread) / 1.05 = 330 ps, about 100 ps of it in the top
Refetch output flop to pin             833 - 375 - 25 = 433 ps
SRAM read to the triangle register     about 410 ps after the SRAM
Crossings between the clocks           at most 714 ps, by ``set_max_delay``
=====================================  ==========================================================

SLVT cells are at most 28% of the cells at every level. The cell limits are
twice the first estimates, 140,000 for a lane and 40,000 for the top, with a
sign-off bar of 1.5 times that. A level must also stay under about 110,000
synthesized cells, or its sign-off run does not fit the build machine.

Static IR drop is 2% per rail in all. Because the drops of the two levels
add, the lane is held to 0.5% and the top to 1.5%. Every SRAM counts 3 mW in
IR analysis, so every SRAM, in the lanes too, has a strap over its middle
and not only at its edge.

Room for the kit update
~~~~~~~~~~~~~~~~~~~~~~~

A late kit release is absorbed by ECO, without new synthesis. It bans the
weakest drive of every XOR, XNOR, majority and full-adder cell in all three
Vt flavours and every SLVT sequential cell, and it raises wire capacitance by
10% on M1 to M4 and 6% on M5 to M7. Every synthesis counts the instances
that it would ban. A full adder is replaced by about three cells, and the
62% lane utilization leaves room for that. Closure keeps about 3% of the
period of setup slack at SS on long low-metal routes, and about 20 ps on
paths launched by SLVT flops, because LVT flops are 13 to 16 ps slower.

Throughput
----------

The drain sends two primitives a raster cycle, which is 1.71 a core cycle.
The four lanes can therefore bin one triangle a cycle each only while at
most about 40% of the triangles survive culling, as in typical scenes. With
fewer culled, the drain sets the rate, and each lane can run ahead of the
batch order by its 128 table entries and its 64-entry segments. The lane's
rate is therefore defined, and measured, on strips in which three triangles
of four are culled and the survivors spread over the bins.

==============================  ==========================================================  ================
Figure                          Meaning                                                     Goal
==============================  ==========================================================  ================
``strip_tri_per_kcycle``        strip triangles per 1,000 core cycles, slowest lane         at least 950
``list_tri_per_kcycle``         the same for unindexed lists                                at least 950 x U / 3
``transform_units``             ``U`` as built
``drain_prim_per_kcycle``       primitives per 1,000 raster cycles while the next group     at least 1,900
                                in submission order is closed and ``refetch_ready`` is high
==============================  ==========================================================  ================

The drain's goal holds on the bench's workload (2,000, and 2,000 on runs of two queue
rows), where a bin's run in a group holds many entries. It also holds on batches of 32
survivors in runs of four or eight entries a bin, and where every other batch of a lane
is wholly culled (``make test-drain-groups``, 2,000 on each). A group that reaches 32
primitives stays open until the lane's next beat shows whether the batch ends there, so
a batch of exactly 32 survivors makes one group. An empty group makes no bin request and
is returned by the drain's order unit in a raster cycle without another return, once
every earlier group of its lane has returned. Every empty group of a lane can wait in the
order unit, which takes an empty record even while its holder still hands out the
previous group's bins, and takes the lane's later records meanwhile, so the wait costs the
refetch port nothing. Lane 0 alternating groups of 64 primitives over 4 x 2, 2 x 2 or
4 x 4 bins with one to three wholly culled batches, while the other lanes send one culled
triangle or a header-only batch each, reads 2,000 on all nine such streams.

The figure names no pattern, and it depends on one: the drain's fetch takes a new bin run
only when no row read is in flight, since the flags of the row just read decide whether
the run continues, so a run that fits in one queue row costs two raster cycles. On bins
that hold one, two and three entries per group (``make probe-drain``) the drain reaches
500, 1,000 and 1,500, with batches rotating over the lanes and from lane 0 alone, and
2,000 on runs of four. The miss is open; fetching the next run's first row while a row
read is in flight would close it, and is an RTL change after freeze that this miss gives
a reason for.

RTL freeze
----------

The RTL is frozen at commit ``bea934e`` ("Register export readiness and retime the lane
scan chains at the top"). A change after freeze needs a reason from a report, a review or
a failing test, and is listed here with it. The scan widths are fixed with the freeze: 10
chains in the lane and 12 at the top.

- ``bin_sram`` holds its read and write enables at 0 while ``scan_en`` is 1, because the
  scan flush reported read and write collisions in the SRAM model during shift ("Scan
  flush and unknown outputs", section "Scan flush").
- The appender keeps a group of 32 open until the lane's next beat, and the drain returns
  an empty group from its order unit without a bin request, because batches that ended
  on a full group, or were wholly culled, made empty groups that each cost the refetch
  port about two raster cycles (``make test-drain-groups`` read 485 to 1,880 against
  expected figures of 493 to 1,900).
- The drain's order unit keeps every waiting empty group of a lane, each with the count of
  its lane's earlier groups, takes the lane's later records meanwhile, and takes an empty
  record while the holder is busy, because an empty group that waited for its lane's
  earlier groups held back the records behind it, and empty records taken only after the
  holder's last bin request left the fetch without work, so the drain ran dry
  (``make test-drain-groups`` read 1,415 to 1,770 against 1,900).

The outline follows from the frozen netlists. The lane synthesizes to 45,655 cells
(6,608 um² of logic, 12,543 flops). Sized for 62% utilization with its scan flops, taps
and eight SRAMs, its core is 15,930 um² and its die 91.152 x 181.170 um (1:1.99). After
the clock tree, repair and routing the lane's cells take 8,442 um², 67.1% of the core.
Four lanes in a row with channels of about 10 um and the south strip give the block an
outline of 437.184 x 262.440 um (5:3.00) at freeze. A band of rows above the lanes for
the port buffers later widened it to 441.072 x 264.600 um (5:3.00), with the strip's
height unchanged.

