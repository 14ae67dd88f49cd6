Full and empty groups at the drain
==================================

The drain missed its goal of 1,900 primitives per 1,000 raster cycles on batches of
exactly 32 survivors and on wholly culled batches, although the next group in order was
always closed. Two causes added up. The lane always ends a batch with the empty form of
its last beat, and the appender closed a group at its 32nd primitive, so that beat made
an empty group of its own. The drain then spent about two raster cycles on every empty
group at the refetch port: the fetch took a request only when no fetch had fired in the
cycle before, also for an empty one, and the unpack gave the empty row an issue cycle.

The fix, in the RTL (plan, RTL freeze):

- The appender keeps a group of 32 open until the lane's next beat. It takes an end beat
  and closes the group as the end of its batch. A primitive beat stays on the interface
  while the group is cut and recorded, in the same cycle when the bin writer has room, so
  a cut costs no more core cycles than before.
- The drain's order unit takes an empty group record for one cycle and makes no bin
  request. It returns the group once every earlier group of its lane is back, in a raster
  cycle with no other return, and takes no further record of that lane meanwhile. The
  fetch and the unpack lost their empty-row paths, and the request FIFO grew from two to
  four entries so that the order unit stays ahead of the fetch over a run of empty groups.

Both protocol models follow the new rules (Bin queue protocol, rules 2, 7 and 8, and
fix 3). ``make model`` passes at the same sizes, and the new counterexample, an empty
group returned before an earlier group of its lane, frees a table entry that a read
still refers to.

Drain over full and empty groups
--------------------------------

``make test-drain-groups``, 80 unindexed-list batches rotating over the lanes, runs of
``r`` triangles a bin, ``refetch_ready`` low for the first 3,000 core cycles, primitives
per 1,000 raster cycles over 400 raster cycles:

====================================================  ========  ======  =====
Stream                                                Expected  Before  After
====================================================  ========  ======  =====
32 survivors a batch, runs of 4                       1,900     1,790   2,000
32 survivors a batch, runs of 8                       1,900     1,880   2,000
32 survivors a batch, runs of 1                       493       485     500
32 survivors a batch, runs of 2                       986       940     1,000
32 survivors and two zero-area triangles, runs of 4   1,900     1,790   2,000
28 survivors and a wholly culled batch in turn        1,900     1,770   2,000
====================================================  ========  ======  =====

The bench's 12 runs pass on the new RTL. The workload's drain figure went from 1,993 to
2,000, and ``make probe-drain`` now reads 500, 1,000, 1,500 and 2,000 from lane 0 alone
as well as with batches rotating over the lanes (493, 986, 1,479 and 1,972 from lane 0
before). Runs of one to three entries still miss, for the fetch's reason that the plan's
Throughput section gives.

Layout of the top
-----------------

Only the top changed. The lane was built again in a new build folder from the same
netlist and scripts, and its layout, views and ECO equal those of runs ``lane_s7_c`` and
``lane_eco_s9`` file for file (the digests of ``final.def``, ``final.v`` and
``eco/final.def`` in the layout repeatability record). The top's netlist has 49,858 cells
by sign-off's count (49,268 before). All runs are at ``THREADS=8``.

==============  =====================================================  ==========  ==========
Run             Change                                                 Final, SS   Final, FF
==============  =====================================================  ==========  ==========
``top_s10_a``   the mended RTL                                         +3.2 ps     +4.8 ps
``top_s10_b``   the clock gate under a wiring loop moved further       +3.2 ps     +4.8 ps
``top_s10_c``   long wires behind strong drivers split halfway         -2.6 ps     +4.7 ps
``top_s10_d``   short paths on OpenROAD's extraction to a faster Vt    +2.6 ps     +4.7 ps
``top_s10_e``   clock drivers quickened for slew at SS                 +2.6 ps     +4.7 ps
==============  =====================================================  ==========  ==========

Placement read +24.5 ps of setup at SS, the tree +12.0 ps and global route +33.4 ps with
no overflow. The ECO stage of ``top_s10_a`` left one wiring fault, a loop of
``clknet_leaf_84_core_clk`` through the M1 clock pin of a read-row clock gate of bank 7.
Its second attempt moved the gate four sites west, and the legalizer put it back on its
own vacated sites. The stage now tries wider steps to either side, and a third attempt.

Sign-off on ``top_s10_b`` failed only the slew limit, at one input:

::

   FAIL  electrical   7 of 13 items passed, 919 s
           fail slew/func/SS: 1 pins over; worst _079740_/A 0.428 ns (at most 0.32)

The pin is a bin writer port input of bank 2, 225 um from the BUFx12f that drives it. The
ECO stage had found four such pins after its repair rounds and split each wire, but its
15 um reach, meant for weak drivers, held for every driver, so a BUFx3 stood 15 um along
wires of 120 to 260 um and no pin came under the limit. The reach now holds only behind
weak drivers, and one split round left no pin over the limit (``top_s10_c``). The splits
moved enough cells that OpenROAD's extraction read bank 4's ``command_entry[7]`` to
``port_entry[7]`` path, 540 um of wire, at -2.6 ps, where the router's extraction read it
8 ps better and the repair rounds had stopped. The stage now swaps the cells of paths
under 2 ps on OpenROAD's extraction to the next faster Vt, which keeps every wire; ten
cells gave +2.6 ps (``top_s10_d``).

Sign-off on ``top_s10_d`` then failed clock slew at TT, 62.9 ps against 60 ps, at four
registers of one gated leaf of record FIFO 2 (the top's sign-off record, twelfth run). The
flow had no clock-slew repair, and only the kit-update ECO held clock sinks to 66 ps at
SS. The ECO stage now gives the driver of any clock sink over 66 ps at SS the next faster
threshold, or at SLVT the next stronger buffer. In ``top_s10_e`` it took
``clkbuf_leaf_102_core_clk`` to LVT and the gated leaf's ``BUFx10`` to SLVT, with timing as
before.

Sign-off
--------

On ``top_s10_e`` every check of the top passed in its thirteenth whole run (the top's
sign-off record): setup +2.5 ps at SS and hold +4.7 ps at FF, clock slew 59.1 ps at TT,
port register skew 19.8 and 17.7 ps, drop 1.187% on VDD. The run failed ``levels``
because no lane run stood in the build when it ended; the lane's whole runs then passed
(28 and 29 checks), and so did ``levels``, power and drop run alone. The kit-update ECO
of this top is run ``top_eco_s10`` (the kit-update ECO record). Its whole sign-off run fails clock slew
at TT, 61.7 ps against 60 ps at the same gated leaf of record FIFO 2, which stays open.

Empty groups that wait in their own lane
----------------------------------------

Lane 0 alone binning groups of 64 primitives, each followed by one or two culled
batches, still left the drain short of 1,900 (1,550 and 1,415). An empty group must be
returned after every earlier group of its lane, and the order unit took no further
record of that lane while one waited. With the other lanes holding nothing to read, the
fetch, the unpack and the output ran empty for about nine raster cycles at each wait.

In the RTL, up to two empty groups of a lane now wait at once, each with the count of
its lane's non-empty groups that were taken before it and are not yet back. Every return
of the lane counts them down, and the older one is returned at zero in a raster cycle
with no other return. The lane's later records are taken meanwhile. A third empty group
stays in the lane's record FIFO until one of the two has been returned.

Three streams were added to ``make test-drain-groups``, each expecting 1,900:
``groups_header_only``, ``groups_16_over_2x2`` and ``groups_4_over_4x4`` (Testbench
vectors, Full and empty groups). Their block of bins is placed at random for each
group, and they hold ``refetch_ready`` low for the first 4,000 core cycles, where the
other eight streams hold it for 3,000. Either hold gives the same figure for each of
the five lane-0 streams on both RTLs. The target no longer reads ``signoff/pending``, so
a short stream fails it like any other failure.

You can repeat the comparison by building the probe's testbench in a folder of its own
from a file list in which the earlier ``top_drain_order.sv`` replaces the current one,
and pointing ``BUILD`` at that folder:

::

   make test-drain-groups BENCH_JOBS=4
   make test-drain-groups BENCH_JOBS=4 BUILD=<folder with the earlier testbench>

==========================  ========  ======  =====
Stream                      Expected  Before  After
==========================  ========  ======  =====
``groups_runs4``            1,900     2,000   2,000
``groups_runs8``            1,900     2,000   2,000
``groups_runs1``            493       500     500
``groups_runs2``            986       1,000   1,000
``groups_zero_area``        1,900     2,000   2,000
``groups_culled``           1,900     2,000   2,000
``groups_one_empty``        1,900     1,550   2,000
``groups_two_empty``        1,900     1,415   2,000
``groups_header_only``      1,900     1,550   2,000
``groups_16_over_2x2``      1,900     1,550   2,000
``groups_4_over_4x4``       1,900     1,550   1,950
==========================  ========  ======  =====

On both RTLs the target's two checks at its start behaved as intended: the starved
groups were refused (110, with two groups closed after the drain began the group ahead
of them) and an expected figure of 2,001 was missed at 2,000. On the earlier RTL the
streams then failed the target:

::

   FAIL  groups_one_empty     2.24 s  [3409.378 ns] ERROR drain_groups below the expected figure: 1550 primitives per 1000 raster cycles against 1900
   groups window: 620 primitives over 400 raster cycles, batches 0 to 72
   short of the expected figure: groups_one_empty groups_two_empty groups_header_only groups_16_over_2x2 groups_4_over_4x4
   test-drain-groups: failed, some stream is short of its expected figure

On the new RTL it passed:

::

   groups_4_over_4x4    1950      1900  met     batches 0 to 96
   every stream reaches its expected figure
   test-drain-groups: passed

``groups_4_over_4x4`` reads 1,950 where the other lane-0 streams read 2,000. It meets
its figure. The likely cause, from reading the RTL and not from a trace, is the order
unit's pace of one record a raster cycle: between two of lane 0's groups it takes seven
empty records, while its four queued requests of four entries each hold the fetch for
about eight raster cycles, so the fetch can run dry for about one cycle a group.

On the new RTL ``make test-drain-returns`` passed, with lane 0's returned count at 1 in
raster cycle 283 and at 2 in 284, after batch 0's last table read was captured in 282.
``make bench`` passed its 12 runs (12 passed, 0 failed) but took 42 s and 43 s against
its budget of 40 s, and 40 s in a third run. The bench built from the earlier RTL took
42 s on the same machine, which had a load average of about 5 from other work, so the
overrun does not come from this change.

``make probe-drain`` reads 500, 1,000, 1,500 and 2,000 on the sparse cases on the new
RTL, as before. The ``probe_drain_empty_wait`` row left ``signoff/pending``.

Layout of the top from the new order unit
-----------------------------------------

Only the top changed again. The lane was built once more in a new build folder, and its
layout, views and ECO came out equal to those of runs ``lane_s7_c`` and ``lane_eco_s9``
(the same ``final.odb``, ``final.def`` and ``final.spef`` digests before and after its
ECO stage and route stage ran again on the edited scripts). Synthesis gave the top 49,891
cells. All runs are at ``THREADS=8``.

==============  ===========================================================  ==========  ==========
Run             Change                                                       Final, SS   Final, FF
==============  ===========================================================  ==========  ==========
``top_s11_a``   the new order unit, clock sinks held to 62 ps at SS          stopped     stopped
``top_s11_b``   the route stage moves the cells that router violations name  stopped     stopped
``top_s11_c``   a long wire split along its length behind a driver over       +28.3 ps    +7.0 ps
                the limit whose loads are over it too
==============  ===========================================================  ==========  ==========

Global route read +20.4 ps at SS with no overflow. The detailed route of ``top_s11_a``
ended with three end-of-line violations on M2 at one write-pointer flop of bank 8, in a
dense patch of OAI22 cells near the east edge, after seven rounds:

::

   [WARNING DRT-9910] 3 violations are left after 7 rounds; this layout does not close.
   violation type: Lef58EolKeepOut
           srcs: net:net18144 inst:u_bin_writer.gen_bank\[8\].u_bank.gen_segment\[0\].u_write_pointer.q\[6\]$_DFF_P_

The route stage now moves each cell that the check names a few sites aside, routes the
nets of every cell that moved and the named nets again, and does so twice at most. In
``top_s11_b`` one move and nine nets cleared it, and the route read +23.3 ps at SS and
+8.8 ps at FF. Its ECO stage then found 13 scan-enable pins of record FIFO 2 over the
slew limit, all on one net that a BUFx3 drove from about 130 um away. Because the driver
was over the limit too, the split step put its buffer beside the driver, which left the
wire as it was, twice. A net whose loads are over the limit is now split between driver
and loads, and in ``top_s11_c`` one split round left no pin over the limit. No clock sink
was over 62 ps at SS on OpenROAD's extraction, so the clock-slew step changed nothing.


Empty groups behind a group, and a third in a row
-------------------------------------------------

Two cases of the same cause were left. With lane 0 following each group with three
culled batches, the third empty record of lane 0 found two empty groups of its lane
waiting and stayed in the record FIFO, and since the order unit follows batch order,
every later record of every lane waited behind it until lane 0's previous group had been
returned. The order unit also took any record, empty or not, only into an empty holder,
so the empty records behind a group were taken one a raster cycle only after the holder
had pushed the group's last bin request. By then the request FIFO held at most four
requests, about eight raster cycles of work with runs of four entries, while the eleven
empty groups between two of lane 0's groups of 4 x 4 bins took eleven cycles.

In the RTL each lane now keeps its groups that are taken and not yet returned as a list
of 16 bits in take order, one bit set for each empty group, with a count of 5 bits. The
group cap of 16 counts empty groups too, so the list never fills and an empty record is
never held back. A returned non-empty group is the lane's oldest non-empty group, so it
leaves the list at the first clear bit, and the empty group at the head of the list is
returned in a raster cycle without another return, lowest lane first. An empty record is
taken while the holder is still handing out the previous group's bins. Rule 7 of the
protocol changed with it, and both models follow (Bin queue protocol, rules 7 and 8).

A first version of the mend kept a queue of 16 due counts of 6 bits a lane. It met every
stream below, but it added 416 flops to ``raster_clk``, and the top's scan stitch stopped
in the first ``make signoff`` run of this work:

::

   raster_clk     4840 flops, at least 4 chains
   Error: scan_stitch.tcl, 368 chain 49 on raster_clk has 1613 flops, over 1500

The top's 12 chain widths are fixed since RTL freeze, three of them on ``raster_clk``, so
the domain must hold at most 4,500 flops. The list takes 84 flops for the four lanes,
against 68 for the two waiting places and counts that it replaces, and the domain now
holds 4,440 flops in three chains of 1,480.

Four streams were added to ``make test-drain-groups``, each expecting 1,900 over 200
raster cycles, a window short enough that lane 0's next record is closed throughout it:
``groups_three_empty`` and ``groups_three_header_only`` (groups over 4 x 2 bins, then
three culled batches, the other lanes sending culled or header-only batches), and
``groups_4x4_two_empty`` and ``groups_4x4_three_empty`` (groups of runs of four entries
over 4 x 4 bins, then two or three culled batches). A stream now names its window as
``STREAM=EXPECTED:WINDOW``, and the testbench's closed-group check also judges the empty
groups up to the first primitive after the window. The other streams keep their window
of 400 raster cycles and read the same on the earlier RTL as before the change to the
testbench.

==============================  ========  ======  ======  =====
Stream                          Expected  Window  Before  After
==============================  ========  ======  ======  =====
``groups_runs4``                1,900     400     2,000   2,000
``groups_runs8``                1,900     400     2,000   2,000
``groups_runs1``                493       400     500     500
``groups_runs2``                986       400     1,000   1,000
``groups_zero_area``            1,900     400     2,000   2,000
``groups_culled``               1,900     400     2,000   2,000
``groups_one_empty``            1,900     400     2,000   2,000
``groups_two_empty``            1,900     400     2,000   2,000
``groups_header_only``          1,900     400     2,000   2,000
``groups_16_over_2x2``          1,900     400     2,000   2,000
``groups_4_over_4x4``           1,900     400     1,950   2,000
``groups_three_empty``          1,900     200     1,480   2,000
``groups_three_header_only``    1,900     200     1,480   2,000
``groups_4x4_two_empty``        1,900     200     1,770   2,000
``groups_4x4_three_empty``      1,900     200     1,480   2,000
==============================  ========  ======  ======  =====

On the earlier RTL the target failed on exactly the four new streams, and on the new RTL
it passed. The starved groups were refused over 400 and over 200 raster cycles, and an
expected figure of 2,001 was missed. On the new RTL the four new streams also read 2,000
over 400 raster cycles.

``make bench`` passed its 12 runs on the new RTL in 37 s, ``make test-drain-returns``
passed, and ``make probe-drain`` reads 500, 1,000, 1,500 and 2,000 on the sparse cases,
as before.

The top laid out from this RTL is run ``top_s13``, built by ``make signoff`` in a clean
clone at commit ``e92acb3`` with the layout scripts unchanged. Global route read +5.6 ps
of setup at SS with no overflow, the detailed route left no violation, and the final
stage read +3.4 ps at SS and +2.2 ps at FF, with 93,764 cells at 74.7% utilization. Its
whole sign-off run failed clock slew and port skew at record FIFO 2's gated leaf (Top
sign-off, fifteenth run), and its kit-update ECO, run ``top_eco_s13``, misses setup by
2.4 ps at lane 0's ``slot_valid`` (Kit-update ECO record). Both are open.
