Caribou-BIN interface specification
===================================

Caribou-BIN takes the position and connectivity stream of one geometry
engine's shader export, assembles triangles in four lanes, culls those that
cannot be seen, and writes each survivor into the queue of every screen bin
that its bounding box touches. A drain on the raster clock sends the
primitives of each bin to attribute refetch, two per word. This document
gives what you can see at the ports and registers, bit for bit, so that a
testbench or a reference model can be written from it alone.

Ports
-----

Top level (``caribou_bin``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============  ============================================
Port               Dir    Width  Clock         Meaning
=================  =====  =====  ============  ============================================
``core_clk``       in     1                    1.40 GHz, lanes, appenders, table and queue writes
``raster_clk``     in     1                    1.20 GHz, drain and refetch port, asynchronous to ``core_clk``
``core_rst_n``     in     1      async         core reset, active low
``raster_rst_n``   in     1      async         raster reset, active low
``export_valid``   in     1      ``core_clk``  an export beat is offered
``export_ready``   out    1      ``core_clk``  the block takes the beat
``export_data``    in     1088   ``core_clk``  four lane slots
``refetch_valid``  out    1      raster        a refetch word is offered
``refetch_ready``  in     1      raster        attribute refetch takes the word
``refetch_data``   out    272    raster        two primitive slots
``scan_en``        in     1                    scan shift enable
``scan_in``        in     52                   scan chain inputs
``scan_out``       out    52                   scan chain outputs
=================  =====  =====  ============  ============================================

Both ports use valid/ready handshakes. A transfer happens on a rising clock
edge at which valid and ready are both high. Once valid is high, the data
must stay unchanged until the transfer. ``export_ready`` is the AND of a
register, which holds the AND of the four lanes' ``slot_ready`` of the cycle
before, and of a flush register. It does not depend on ``export_valid`` or
``export_data``.

Lane partition (``bin_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ====================================================
Port              Dir    Width  Meaning
================  =====  =====  ====================================================
``core_clk``      in     1      lane clock
``core_rst_n``    in     1      synchronous reset, active low, from the top's synchronizer
``slot_valid``    in     1      the lane's export slot is offered
``slot_ready``    out    1      the lane can take a slot this cycle and the next (a register)
``slot_data``     in     272    export slot
``prim_valid``    out    1      a primitive beat is offered
``prim_ready``    in     1      the top takes the beat
``prim_data``     out    103    primitive beat
``scan_en``       in     1      scan shift enable
``scan_in``       in     10     scan chain inputs
``scan_out``      out    10     scan chain outputs
================  =====  =====  ====================================================

The top offers slot ``i`` of a beat to lane ``i`` exactly when it accepts the
beat, and ``export_ready`` is high only when all four ``slot_ready`` were
high in the cycle before. A lane therefore counts a slot as arriving both in
each cycle in which its ``slot_ready`` is high and in the cycle after it, and
lowers ``slot_ready`` while its slot buffer of four entries could not hold
both. A slot is never refused by a lane. The top registers the readiness
because the four ``slot_ready`` pins lie about 300 um apart, which leaves no
time for the AND to reach every lane's ``slot_valid`` within the cycle.

A lane holds the packets of two unfinished batches, one in each half of its
position store, with their indices in the index buffer. It keeps
``slot_ready`` high until it holds two unfinished batches and has every
packet of the newer one, or until its slot buffer is full. With only one
batch a lane, the shared ready deadlocks: a lane that holds all of batch 1
stops the beat that carries batch 0.

Export stream
-------------

Beat and slot
~~~~~~~~~~~~~

A beat holds four slots of 272 bits. Slot ``i`` is ``export_data[272*i+271 :
272*i]`` and always belongs to lane ``i``. A slot is a 16-bit header in bits
15 to 0 and a 256-bit payload in bits 271 to 16. In the tables below, payload
bit ``p`` is slot bit ``p + 16``.

============  ======  =========================================================
Header bits   Field   Meaning
============  ======  =========================================================
0             valid   the slot carries a packet; a slot with valid at 0 is ignored
2:1           type    0 positions, 1 batch header, 2 indices, 3 configuration
8:3           count   positions: 1 or 2; indices: 1 to 32; other types: 0
15:9                  zero
============  ======  =========================================================

Positions packet
~~~~~~~~~~~~~~~~

Position 0 is payload bits 127 to 0 and position 1 is payload bits 255 to
128. Within a position, x is bits 31 to 0, y bits 63 to 32, z bits 95 to 64
and w bits 127 to 96, each an IEEE 754 single. With count 1, position 1 is
ignored. Positions of a batch arrive in vertex order, vertex 0 first, and
position 0 of a packet precedes position 1.

Batch header packet
~~~~~~~~~~~~~~~~~~~

=============  ===============  =========================================================
Payload bits   Field            Meaning
=============  ===============  =========================================================
1:0            topology         0 unindexed list, 1 strip, 2 indexed list, 3 treated as 0
10:2           vertex count     0 to 256
19:11          index count      indexed lists: 0 to 384; otherwise 0
51:20          base             32-bit index of the batch's vertex 0 in the draw
255:52                          zero
=============  ===============  =========================================================

Indices packet
~~~~~~~~~~~~~~

Index ``j`` of the packet is payload bits ``8*j+7`` to ``8*j``, for ``j``
below count. Bytes at and above ``count`` are ignored. Indices arrive in
order and may arrive before the positions that they name.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

=============  ===============  =========================================================
Payload bits   Field            Meaning
=============  ===============  =========================================================
15:0           scale x          signed, 4 fraction bits, pixels
31:16          scale y          signed, 4 fraction bits, pixels
47:32          offset x         signed, 4 fraction bits, pixels
63:48          offset y         signed, 4 fraction bits, pixels
66:64          bin shift        a bin is ``8 << bin shift`` pixels wide and high
68:67          cull mode        bit 0 culls back-facing, bit 1 culls front-facing triangles
255:69                          zero
=============  ===============  =========================================================

After a core reset every lane holds scale x 0x1000 (256.0), scale y 0xF000
(-256.0), offset x 0x1000, offset y 0x1000, bin shift 3 and cull mode 0. A
configuration packet applies to every batch of its lane whose header follows
it, and to none that came before, even when that batch is still being
assembled.

Batches and the source rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Batches are numbered from 0 after a core reset, across draws. Batch ``k``
goes to lane ``k mod 4``, so the lane's own ``n``-th batch is batch
``4n + l``. In a lane's slots a batch is its header, then its positions and
indices (which may interleave), and configuration packets may stand only
between batches. A batch is complete in its lane when ``vertex count``
positions and ``index count`` indices have arrived.

The source must keep to these rules, and the behaviour is undefined if it
does not:

1. A packet of batch ``k`` may be sent only after every batch up to ``k - 4``
   has been sent in full. At most four consecutive batches are then in
   transmission, and no lane can stall the beat that an older batch needs.
2. Strips and unindexed lists carry no indices. An indexed batch holds at
   most 256 vertices and 384 indices.
3. Counts in headers and packets agree with the batch: no position or index
   beyond the batch's counts.

Triangles
---------

The triangles of a batch are numbered from 0, and their vertices are batch
vertex numbers.

================  =================  ======================================
Topology          Triangles          Vertices of triangle ``n``
================  =================  ======================================
unindexed list    vertex count / 3   ``3n``, ``3n+1``, ``3n+2``
strip             vertex count - 2   ``n``, ``n+1``, ``n+2`` for even ``n``; ``n+1``, ``n``, ``n+2`` for odd ``n``
indexed list      index count / 3    indices ``3n``, ``3n+1``, ``3n+2`` of the batch
================  =================  ======================================

Divisions round down, and a strip of fewer than 3 vertices has no
triangles. An indexed triangle with an index at or above the vertex count is
culled.

Transform arithmetic
~~~~~~~~~~~~~~~~~~~~

Each position is transformed alone, with the viewport of its batch. All
arithmetic below is exact integer arithmetic on the stated widths, so that
the reference model and the RTL agree bit for bit.

For each component ``c`` of x, y, z and w, let ``s`` be bit 31, ``e`` bits
30 to 23 and ``f`` bits 22 to 0.

* The component is non-finite when ``e`` is 255, and zero when ``e`` is 0
  (denormals are read as zero).
* Its mantissa ``M`` is 0 when it is zero, else ``2^23 + f``.
* Its key is 0 when it is zero, else ``c[30:0]`` for ``s`` at 0 and
  ``-c[30:0]`` for ``s`` at 1, a signed integer. Keys order the finite
  values as the numbers do.

The flags of a vertex are:

* ``bad``: any component is non-finite.
* ``wle0``: ``key(w) <= 0``.
* the outcode, six bits: left ``key(x) < -key(w)``, right ``key(x) >
  key(w)``, bottom ``key(y) < -key(w)``, top ``key(y) > key(w)``, near
  ``key(z) < 0`` and far ``key(z) > key(w)``.

When ``bad`` or ``wle0`` is set, X, Y and Z of the vertex are 0. Otherwise
the reciprocal of w is formed from a table and one Newton step:

=====  ==============================================  ============
Step   Value                                            Width
=====  ==============================================  ============
1      ``t = f(w)[22:16]``, ``d = 257 + 2t``            7, 10
2      ``r0 = floor((2^21 + d) / (2d))``                12
3      ``E = (M(w) >> 8) * r0``                          28
4      ``D = 2^28 - E``                                  28
5      ``R = (r0 * D) >> 23``                            16
=====  ==============================================  ============

For x, y and z, ``Q(c) = (M(c) >> 8) * R`` (32 bits) and ``d(c) = e(c) -
e(w)``. ``Q(c) * 2^(d(c) - 31)`` is then the quotient ``c / w`` in
magnitude.

The screen coordinate X is formed with scale x ``Sx`` and offset x ``Ox``
(both signed, in sixteenths of a pixel):

* ``P = Q(x) * |Sx|`` and ``mag = floor(P * 2^(d(x) - 31))``.
* The guard band is exceeded when ``mag >= 2^15``.
* The sign is ``s(x) xor s(w) xor (Sx < 0)``, and ``X = Ox + mag`` or ``X =
  Ox - mag``, a 17-bit signed number of sixteenths of a pixel.

Y is formed alike from y, ``Sy`` and ``Oy``. The vertex's ``clip`` flag is
``wle0``, or the guard band exceeded by X or Y. A vertex with ``clip`` set
has X, Y and Z at 0. The guard band is not evaluated for a vertex with
``bad`` or ``wle0`` set, so such a vertex has ``clip`` equal to ``wle0``.
Outcodes are formed for every vertex, from the keys as defined, also when a
component is non-finite.

Z is the single-precision value of ``z / w`` without viewport:

* Z is +0 (0x00000000) when ``M(z)`` is 0.
* Otherwise let ``n = Q(z)[31]``. The biased exponent is ``u = e(z) - e(w)
  + 126 + n`` and the fraction is ``Q(z)[30:8]`` when ``n`` is 1, else
  ``Q(z)[29:7]``.
* When ``u <= 0``, Z is +0 (0x00000000). When ``u >= 255``, Z is the largest finite value
  with sign ``s(z) xor s(w)`` (0x7F7FFFFF or 0xFF7FFFFF). Otherwise Z is
  ``{s(z) xor s(w), u[7:0], fraction}``.

Vertex record
~~~~~~~~~~~~~

The transform writes one record a vertex into the position store.

===========  =========  =================================================
Bits         Field      Meaning
===========  =========  =================================================
16:0         X          signed, sixteenths of a pixel
33:17        Y          signed, sixteenths of a pixel
65:34        Z          single-precision ``z / w``
66           clip       ``wle0`` or guard band exceeded
67           bad        a component is NaN or infinite
73:68        outcode    left, right, bottom, top, near, far (bit 68 is left)
127:74                  zero
===========  =========  =================================================

Triangle setup
~~~~~~~~~~~~~~

For the triangle's vertices 0, 1 and 2 in the order of the topology table,
and with the cull mode and bin shift ``b`` of its batch:

1. The triangle is culled when an index is out of range, when a vertex has
   ``bad``, or when the bitwise AND of the three outcodes is not zero
   (trivial reject).
2. When any vertex has ``clip``, the triangle needs clipping. It is never
   culled by the steps below, it covers every bin, its front bit is 0 and
   its minimum z is negative infinity (0xFF800000). No other triangle can
   carry that minimum z, so the value is the clip flag at the refetch port.
3. Otherwise the signed area is ``A = (X1 - X0) * (Y2 - Y0) - (X2 - X0) *
   (Y1 - Y0)``. The triangle is culled when ``A`` is 0. It is front-facing
   when ``A`` is positive, and is culled when cull mode bit 0 is set and it
   is not front-facing, or when bit 1 is set and it is front-facing.
4. The bin column of a coordinate is ``X >> (7 + b)``, an arithmetic shift.
   With the minimum and maximum X and Y of the three vertices, the triangle
   is culled when the column of the maximum X is below 0 or that of the
   minimum X is above 7, and alike for rows with Y. Otherwise it covers the
   columns from that of the minimum X to that of the maximum X, each clamped
   to 0 to 7, and the rows alike.
5. The minimum z is the least of Z0, Z1 and Z2 by key.

Bin ``(x, y)`` has the number ``8y + x``.

Primitive beat
~~~~~~~~~~~~~~

Each lane sends its batch's surviving triangles to the top in triangle
order, on ``prim_data``:

===========  ===========  ===============================================
Bits         Field        Meaning
===========  ===========  ===============================================
0            has          the beat carries a triangle
1            last         the batch ends with this beat
25:2         indices      batch vertex numbers of vertices 0, 1, 2 (8 bits each, vertex 0 in bits 9:2)
57:26        minimum z    as in triangle setup
58           front        front-facing
61:59        column min   first bin column
64:62        column max   last bin column
67:65        row min      first bin row
70:68        row max      last bin row
102:71       base         base index of the batch
===========  ===========  ===============================================

Every batch ends with exactly one beat that has ``last`` set. That beat
either carries the batch's last surviving triangle or, with ``has`` at 0, no
triangle, and a lane may use either form. A batch in which every triangle
was culled, or that has none, sends the empty form alone.

Binning and the drain
---------------------

Primitive table and bin queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns 128 primitive-table entries, used in order. An entry holds
the three batch vertex numbers in bits 23 to 0 (vertex 0 lowest), the
minimum z in bits 55 to 24 and the front bit in bit 56; bits 63 to 57 are
zero. The table is stored twice, so that the drain reads two entries a
cycle.

Each bin has one queue segment per lane, 64 entries of 8 bits: a 7-bit table
index in bits 6 to 0 and an end-of-group flag in bit 7. A segment is 8 rows
of 8 entries. Lane ``l``'s segment of bin ``(x, y)`` lives in bank ``4*((y +
l) mod 4) + ((x + l) mod 4)``, at segment index ``4l + 2*(y div 4) + (x div
4)`` of that bank. A segment's row ``r`` is bank row ``8 * segment index +
r``, and its entry ``e`` is byte ``e`` of the row.

A lane's primitives are cut into groups of at most 32, and a group also ends
at the end of each batch, even an empty one. A group of 32 stays open until
the lane's next beat, and ends the batch when that beat is the batch's last,
so only a batch without a surviving triangle makes an empty group. A group's
run of entries in a bin starts on a fresh row of that segment. At most 16 groups of a lane can
be open, closed or in the drain at once.

Refetch word
~~~~~~~~~~~~

``refetch_data`` holds slot 0 in bits 135 to 0 and slot 1 in bits 271 to
136.

==========  ============  ===================================================
Slot bits   Field         Meaning
==========  ============  ===================================================
0           valid         the slot carries a primitive
1           front         front-facing
7:2         bin           bin number ``8y + x``
39:8        minimum z     single precision; 0xFF800000 means the triangle needs clipping
71:40       vertex 0      ``base + vertex number``, modulo ``2^32``
103:72      vertex 1
135:104     vertex 2
==========  ============  ===================================================

Slot 0 is valid in every word, and slot 1 only when slot 0 is. A slot with
valid at 0 is all zeros. In stream order slot 0 of a word precedes its slot
1.

Order
~~~~~

Every surviving triangle leaves the block once for each bin that it covers,
and nothing else leaves. The stream keeps these orders:

* Every primitive of batch ``k`` leaves before any primitive of batch
  ``k + 1``.
* Within a batch, the primitives of one bin leave in triangle order.

The order between different bins of one batch is otherwise free.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===================================================  ==================================================================
Case                                                 Outcome
===================================================  ==================================================================
Two or three vertices of an indexed triangle in      The triangle waits one extra cycle for each extra read of a bank.
one position-store bank                              Strips and unindexed lists never conflict.
A triangle whose vertex is not yet written           The assembler waits until the transform has written it; indices
                                                     may lead their positions by a whole batch.
Several lanes write the same queue bank in a cycle   One lane a cycle per bank, in rotation. Lanes write different
                                                     segments, so the order between lanes is free and invisible.
A table entry or segment slot freed and reused       An entry is reused only after the drain has captured the table
                                                     reads of its group's last primitive. A segment slot is reused only
                                                     after the drain's read pointer has passed it.
A full segment, a full table or 16 groups in flight  That lane's appender waits. Other lanes go on.
Two groups finish in one raster cycle               Never: the drain returns at most one group a cycle. A group
                                                     with primitives returns when the table read of its last entry
                                                     is captured, and an empty group, which is read nowhere, once
                                                     every earlier group of its lane has returned.
A read and a write of one SRAM row in different      Never happens: a group's rows are read only after its record has
clocks                                               crossed to the drain, and the next group starts on a fresh row.
===================================================  ==================================================================

Clocks and resets
-----------------

The two clocks are asynchronous. Each clock can run at any frequency up to
its rated one, in any ratio to the other. Each reset input is sampled by a
synchronizer in its own domain, and every flop behind it has a synchronous
reset.

* A core reset (``core_rst_n`` low) resets the whole block, the raster side
  included. The source must start again at batch 0.
* A raster reset alone (``raster_rst_n`` low) resets the drain and the
  refetch port, and flushes the queues, the primitive table and the group
  state. The lanes, their configuration and the batch count keep running.
* Every pointer and count that crosses between the clocks holds its value
  until the other side is known to be in reset, and only then do both sides
  clear it.

A flush lasts from the first core cycle in which the core side sees the
raster side in reset until both sides have left it. ``export_ready`` is low
for the whole flush, so no beat is accepted while the table, queues or drain
are in reset. Every batch whose header was accepted before the flush ends is
dropped whole: none of its primitives leaves after the reset. The first
batch of each lane whose header is accepted after the flush is binned as
usual, and the drain skips the dropped batches of each lane.

==========================================================  ====================================
Event                                                       Bound
==========================================================  ====================================
``export_ready`` low after ``core_rst_n`` falls             by the 3rd ``core_clk`` rising edge
``refetch_valid`` low after ``core_rst_n`` falls            by the 4th ``raster_clk`` rising edge
``refetch_valid`` low after ``raster_rst_n`` falls          by the 4th ``raster_clk`` rising edge
``export_ready`` low after ``raster_rst_n`` falls           by the 4th ``raster_clk`` edge and then the 3rd ``core_clk`` edge
``export_ready`` high again after both resets are high      within 12 ``raster_clk`` cycles and then 12 ``core_clk`` cycles, when every lane can take a slot
Minimum length of ``core_rst_n`` low                        4 cycles of ``core_clk`` and 4 of ``raster_clk``
Minimum length of ``raster_rst_n`` low                      4 cycles of ``raster_clk``
==========================================================  ====================================

A signal that must be low by an edge can still be high at that edge and is
low after it, so a transfer can still happen there. A refetch word
transferred at that edge stands.

Words that were transferred before a reset took effect stand. A refetch word
that was offered but not taken when ``refetch_valid`` falls is lost.

Scan
----

Every register is a scan flop. Scan chains hold flops of one clock domain
only, with at most 1,500 flops each. The lane has 10 chains and the top 12.
``scan_in[10*l+9 : 10*l]`` and ``scan_out[10*l+9 : 10*l]`` serve lane ``l``,
and bits 51 to 40 serve the top's own chains. In shift mode ``scan_en`` is 1
and both clocks run at 200 MHz. In functional mode ``scan_en`` must be 0.

While ``scan_en`` is 1, every SRAM wrapper holds its macro's read and write
enables at 0, in the lanes and at the top alike. Shift therefore never reads
or writes any of the 56 SRAMs, although their clocks keep running. The
contents that you load before shift are still there after it, but the
capture cycles between shifts run with ``scan_en`` at 0, and the SRAMs can
then be read and written as in functional mode.
