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

Findings on the signed-off layouts
----------------------------------

These were found by reading the records of the first signed-off layouts (lane of commit
``e47f263``, top of commit ``6a6a990``) against the plan, and each was then worked on at
its cause.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The drops of the two levels, added, were held to the top's share of
       1.5%, so 0.413% in the lane and 1.141% at the top on VDD read as a
       miss of 1.554%, where the plan's bar is 2% per rail in all.
     - minor
     - The summed-drop check holds the sum to the 2% total of the plan's
       power section. Its bad case adds to 2.05%.
     - ``make check-ir-sum``, ``make test-ir-sum``
   * - 23
     - Two builds of one placement of the top read -358.9 and -336.1 ps after
       the tree's repair, so a clean checkout need not build the layout that
       was signed off, nor the start of a later ECO.
     - serious
     - Every layout step repeats at a fixed thread count. A clean build
       synthesized the top from the lane's RTL and the next make call from
       the lane's view, and the GDS held time stamps. The top now always
       reads the view, and the GDS has none.
     - ``runs/layout_repeatability.rst``, ``make compare-builds``
   * - 24
     - The flow read long wires 20 to 30% faster than sign-off (lane 3's scan
       output +60.8 ps against -4.0 ps) and hold into the record FIFOs about
       9 ps better, so it could not judge a 6 to 10% change in wire
       capacitance.
     - serious
     - The final stage extracts in OpenROAD as sign-off does and times gate
       inputs on one net one by one. The timing ECO ends on that extraction
       and buffers the hold ends still under 2 ps. Output port budgets still
       read 28 to 64 ps pessimistic in the flow.
     - ``runs/flow_signoff_correlation.rst``, ``make compare-timing``
   * - 25
     - Flat hold missed by 1.3 ps at FF on five ``scan_in`` paths, because the
       flat session counted their input delay from the mean clock arrival of
       all flops, the lanes' included.
     - minor
     - The flat session counts port budgets from the top's own registers, as
       the top's sign-off does (constraints chapter). No repair was needed.
     - ``make flat-timing``
   * - 26
     - The drain sends 500 primitives per 1,000 raster cycles on bins that
       hold one entry per group, a quarter of its rate, on the ordinary case
       of small triangles.
     - serious
     - Still open and listed. A drain that fetches the next run while a row
       read is in flight and reads two runs a cycle in different banks was
       specified, reviewed and model-checked, but it adds about 9,000 cells
       and needs two more raster scan chains, and it is not in this revision.
     - ``make probe-drain`` (eight sparse cases)
   * - 27
     - The SRAMs were read and written during scan shift, which corrupts
       their contents and draws their access power at the shift clock.
     - serious
     - ``bin_sram`` holds both enables off while ``scan_en`` is high, at both
       levels. The scan flush fails on any SRAM access in shift.
     - ``make scan-flush``, ``make test-scan-flush``
   * - 28
     - The top grows from about 49,000 synthesized cells to about 94,000, and
       global-route hold repair adds about 4,000 hold buffers on the record
       FIFOs' scan paths.
     - moderate
     - The cause is the stitch order: 9,510 of 17,704 hops cross from one
       clock gate's branch to another, where the derates cost about 12 ps of
       hold. Stitching each gate's flops together cut these buffers to 1,528
       but left 18 router violations, so it is not taken. Still open.
     - ``runs/cell_census.rst``, ``runs/scan_hold_buffers.rst``
   * - 29
     - The plan keeps about 3% of the period on long M1 to M4 routes and about
       20 ps on paths launched by SLVT flops for the kit update, and neither is
       kept.
     - moderate
     - Not re-closed. The endpoints within 25 ps of zero are listed by the Vt
       of the launching flop and the layer that carries most of the wire, as
       the kit-update ECO's starting point.
     - ``runs/near_critical_endpoints.rst``

Findings on the kit-update ECO
------------------------------

These were found by setting the flow's final timing of the first ECO layouts (runs
``lane_eco_s8`` and ``top_eco_s8``) beside their whole sign-off runs, and by timing the top
flat on sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The lane's ECO timed every stage on the router's own extraction, which put about
       10% more capacitance on the lane's wires than sign-off's. The lane views that the top
       read were written from it, so the top read hold into the lanes about 4 ps better
       than flat timing on sign-off's parasitics, which read -0.1 ps at FF from
       ``export_data`` into lane 2's slot input registers.
     - serious
     - The lane's ECO extracts in OpenROAD at every stage, as the top's does, and times
       the gates' inputs one by one as sign-off does.
     - ``make compare-timing-eco``, ``make flat-timing-eco``
   * - 31
     - The ECO's views were written with the router's default timer settings, under which
       the lane read -1.0 ps at SS where its sign-off read +3.3 ps. The lane's SS view then
       gave ``core_clk`` a minimum period of 715.0 ps against the 714 ps clock, and the
       top's sign-off failed its slack check at every lane. Flat timing read the same
       -1.0 ps inside each lane.
     - serious
     - The ECO's views and flat timing take sign-off's timer settings
       (``tools/final_timing.tcl``). ``make check-views`` holds each corner's view to its
       own clock-to-output delays.
     - top sign-off, ``make flat-timing-eco``
   * - 32
     - Flat timing took a level's sign-off parasitics only when their file was newer than
       the level's ``final.v``. A rerun that wrote ``final.v`` again left the recorded flat
       run on the router's extraction, and a clean build orders the files differently.
     - moderate
     - Sign-off's parasitics are taken where the run's report lists the digest of the
       layout's ``final.def`` among its inputs, else the layout's own.
     - ``make flat-timing-eco`` (its log names the file it read)
   * - 33
     - ``make test-eco-checks`` ran the post-ECO flat timing against missing files with the
       real work folder, whose summary the target clears first, so the test removed the
       recorded post-ECO flat result in a build folder that held one.
     - minor
     - The post-ECO checks' work folders are named by ``ECO_CHECKS_ROOT``, which the test
       moves under its missing folder.
     - ``make test-eco-checks``

Findings on the drain's group handling
--------------------------------------

The change that keeps a full group open and returns empty groups without a read
(plan, RTL freeze) was reviewed in the same way, against the plan, the interface
specification and the protocol chapter, before its layout was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - Batches of exactly 32 survivors, and wholly culled batches, each made an empty
       group, and the drain spent about two raster cycles on every empty group at the
       refetch port. Runs of four read 1,790 and a culled batch in turn with 28 survivors
       1,770 against 1,900.
     - serious
     - The appender keeps a group of 32 open until the lane's next beat, and the drain's
       order unit returns an empty group without a bin request, in a raster cycle without
       another return, once every earlier group of its lane is back.
     - ``make test-drain-groups``, ``make model``
   * - 35
     - An empty group holds its lane's next record until the lane's earlier groups have
       returned. With lane 0 alternating 64-primitive batches and wholly culled ones and
       the other lanes sending one culled triangle each, the drain runs dry while it
       waits and reads 1,550 (1,415 with two culled batches between).
     - moderate
     - The order unit lets a lane's empty groups wait, each with the count of its
       lane's earlier groups not yet returned, and takes the lane's later records
       meanwhile. Finding 38 covers the cases that this left.
     - ``make test-drain-groups``, ``make model``
   * - 36
     - The safety half of rule 8 was not tested: a drain that returns an empty group at
       once passed all 12 bench runs, and the testbench never looked at the returned
       counts.
     - moderate
     - A checker of the returned counts at every raster edge in the bench and probe
       builds, and fix 3's directed test.
     - ``make bench``, ``make test-drain-returns``
   * - 37
     - The protocol chapter and ``messages.m`` let a dropped batch that ends after the
       flush send an empty group and start the drain at each lane's oldest unfinished
       batch. The RTL drops every dropped batch's end and starts each lane at the count
       of headers taken before the flush ended, so the model checked a flush path that
       the RTL never takes.
     - minor
     - The chapter's Raster reset section and ``messages.m`` follow the RTL.
     - ``make model``
   * - 38
     - Two cases of finding 35 were left. A third empty group of a lane in a row stayed
       in the lane's record FIFO while two waited, and the order unit, which follows
       batch order, took no later record of any lane until one was returned. The order
       unit also took an empty record only after the holder had pushed the previous
       group's last bin request, when the request FIFO held at most four requests. With
       lane 0 alternating 64-primitive batches and three culled ones, the drain read
       1,480 over 200 raster cycles, and with runs of four entries over 4 x 4 bins and
       two culled batches between, 1,770.
     - moderate
     - The order unit keeps each lane's taken groups in order as a one-bit list, as long
       as the group cap, and takes an empty record while the holder is still busy. The
       top laid out from this RTL is run ``top_s14``, and its kit-update ECO run
       ``top_eco_s14``. Both are signed off by whole runs: SIGNOFF PASS with 29 checks
       before the update and 30 after the ECO.
     - ``make test-drain-groups``, ``make model``
