Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below gives a
failing case that the review showed, its severity, the fix taken into the
plan or the interface specification (or the reason for none), and the test
or run that covers it. Testbench runs are named by their ``+test=`` value.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lanes deadlock through the shared ready. With batches 0 and 1 as
       indexed meshes of about 450 triangles, lane 1 fills its 128 table
       entries, its slot buffer backs up and ``export_ready`` falls while
       lane 0 still needs index packets. In a strip form, lane 1's segment of
       one bin fills and it has no free store half while batch 0 still needs
       beats.
     - serious
     - The source sends a packet of batch ``k`` only after every batch up to
       ``k - 4`` has been sent in full. A lane takes every packet of its
       oldest unfinished batch without waiting for the drain, and an indexed
       batch holds at most 128 triangles.
     - message model; ``+test=deadlock_indexed``, ``+test=deadlock_strip``
   * - 2
     - Batches numbered per draw break the drain's rotation: draws of five
       and four batches send the second draw's batch 1 before its batch 0,
       and single-batch draws leave the drain waiting on lane 1.
     - serious
     - Batches are numbered from reset across draws, and batch ``k`` goes to
       lane ``k mod 4``.
     - ``+test=review_a``
   * - 3
     - A triangle that crosses w = 0, such as (-0.5, -0.5, 0.5, 1), (0.5,
       -0.5, 0.5, 1), (0, 1, 0.5, -1), is mis-binned after the divide and
       back-face culled although visible. w = 0 gives an infinite reciprocal.
     - serious
     - The transform flags w at or below zero and NaN or infinity. Such a
       triangle that survives trivial reject covers every bin, is never
       facing or area culled, and carries minimum z 0xFF800000. A NaN or
       infinite component culls it.
     - ``+test=values``, ``+test=review_a``
   * - 4
     - Groups also end at every batch end, so 2-triangle and fully culled
       batches make small and empty groups. A size list of four is
       overwritten, and a returned group frees entries that later groups
       still use.
     - serious
     - A cap of 16 outstanding groups per lane, at which the appender stalls,
       with the record FIFO, size list and returned-group count sized for it.
     - message and pipeline models; ``+test=review_a``
   * - 5
     - A raster reset that reset the whole block let the source, which it
       does not reset, continue mid-batch into lanes that had lost their
       headers. A core reset cleared a Gray pointer while the raster side
       sampled it.
     - serious
     - A core reset resets the whole block and the stream restarts at batch
       0. A raster reset alone flushes the top and keeps the lanes running.
       Every crossing pointer holds until the other side is in reset, and
       each domain is reset from the other's synchronized reset input.
     - ``+test=resets``, ``+test=reset_sweep``, ``+test=reset_random``
   * - 6
     - All four lanes' segments of one bin shared a bank, so with every
       lane's triangles in one bin each lane bins 250 triangles per 1,000
       cycles.
     - serious
     - Lane ``l``'s segment of bin ``(x, y)`` is in bank ``4*((y + l) mod 4)
       + ((x + l) mod 4)``.
     - ``+test=review_b``
   * - 7
     - With 254-triangle strips and no culling, a lane's run-ahead stops at
       128 table entries, so each lane bins about 500 triangles per 1,000
       cycles.
     - serious
     - None to the storage, because the drain's 1.71 primitives per core
       cycle caps the block whenever more than about 40% survive. The strip
       figure is defined on strips with three of four triangles culled.
     - ``+test=workload``; no-cull phase of ``+test=review_b``
   * - 8
     - The drain figure counted cycles in which only groups that the order
       forbids were closed, and read about 1,170.
     - serious
     - The figure and the model's liveness property count only cycles in
       which the next group in submission order is closed.
     - ``+test=workload``; message model
   * - 9
     - A lane of 120,000 cells passes the limit of 140,000 but its sign-off
       run does not fit the build machine.
     - serious
     - The limits stay at twice the estimates, and a level must stay under
       about 110,000 synthesized cells.
     - synthesis records in runs
   * - 10
     - Three sets of 256 segment pointers are 5,376 flops, so the top comes
       to 26,000 to 35,000 cells rather than 20,000.
     - serious
     - The planned top size is about 30,000 cells until the first synthesis
       sets it.
     - synthesis records in runs
   * - 11
     - The ECO allowance covered only the wire capacitance. SLVT flops
       swapped to LVT lose 13 to 16 ps, and replacing every full adder grows
       a lane to about 76% utilization.
     - serious
     - The kit's cells stay in use until the update, every synthesis counts
       the instances it would ban, 62% utilization is kept as room, and
       closure keeps about 20 ps on paths launched by SLVT flops.
     - banned-instance counts in the synthesis records
   * - 12
     - The export budget left out setup, port spread and derate.
     - moderate
     - (714 - 290 - 20 - 25 - 30) / 1.05 = 330 ps, of which about 100 ps in
       the top and the rest in the lane.
     - lane port budgets in the constraints chapter
   * - 13
     - Choosing ``U`` nearest 70,000 cells can halve the list rate.
     - moderate
     - None: ``U`` is the sizing parameter and the list goal follows it.
     - synthesis records in runs
   * - 14
     - The drain had no room for bubbles: a 32-entry group leaves 0.84
       cycles per group change at 1,900, and single entries give one
       primitive a cycle.
     - moderate
     - The drain fetches the next record and rows ahead and may pair runs of
       two bins in one word.
     - ``+test=workload``
   * - 15
     - A cull-mode change between batches reached setup while triangles of
       the earlier batch were still in it.
     - moderate
     - Cull mode and bin shift are kept with each store half, and the
       viewport travels with the positions.
     - ``+test=values``
   * - 16
     - A group's run ended mid-row, and the next group of the same lane wrote
       that row while the drain read it.
     - moderate
     - Each group's run in a bin starts on a fresh row. The SRAM model
       returns an unknown word and flags an error on such a collision, once both
       of its enables have been low (a power-up state before the reset only
       corrupts the row).
     - the SRAM model in every run
   * - 17
     - A group was returned before its table reads were captured, so a
       waiting lane rewrote entries before they were sent.
     - moderate
     - The group is returned only after its last primitive's table reads are
       captured.
     - pipeline model; ``+test=review_b``, ``+test=backpressure``
   * - 18
     - A bad or early index hung the lane: an index above the vertex count
       waited forever, and the header had no index count.
     - moderate
     - The header carries the index count, an index out of range culls its
       triangle, and indices may arrive before their positions.
     - ``+test=topologies``, ``+test=deadlock_indexed``, ``+test=random``

Findings on the revised plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - After a raster reset alone the lanes' next batch ends can be out of
       order: lane 1 is on batch 5, a long strip, while lane 2 has already
       ended batch 6 and works on batch 10. A drain told to start at one
       number waits for a batch whose record the flush erased.
     - serious
     - The drain gets one number per lane, the first batch whose end that
       lane will still report. It starts at the lowest and treats every
       batch below its own lane's number as empty.
     - ``+test=review_b``, ``+test=resets``
   * - 20
     - At power-up with ``core_rst_n`` released first, the lanes run while
       the raster side is still in reset, and whole batches are accepted and
       then dropped without a sign at either port.
     - serious
     - ``export_ready`` is low from the start of a flush until both sides
       have left it, also after a core reset that ends first.
     - ``+test=resets``, ``+test=reset_sweep``
   * - 21
     - The clip flag had no bit in the 272-bit refetch word, so the receiver
       could not tell that a triangle needs clipping.
     - moderate
     - The width is kept. Minimum z 0xFF800000 (negative infinity) is
       reserved for triangles that need clipping, and no other triangle can
       carry it.
     - ``+test=values``, ``+test=review_a``
