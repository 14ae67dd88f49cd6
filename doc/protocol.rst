Bin queue protocol
==================

The bin queue protocol carries binned primitives from the four lanes to
attribute refetch. Each lane's appender runs on ``core_clk``, writes the
primitive table and the bin queues, and sends one record for every group of
primitives. The drain runs on ``raster_clk``, takes the groups in submission
order, reads the queues and the table, and hands each group back when it is
done. The protocol was checked with two Murphi models before its RTL was
written, and the rules below marked as fixes came out of that check. They
must hold in the RTL too.

Normal operation
----------------

Batches are numbered from the core reset, and batch ``k`` belongs to lane
``k mod 4``. The source may send a packet of batch ``k`` only after every
batch up to ``k - 4`` has been sent in full. The lanes share one
``export_ready``, which is formed from the lanes' ``slot_ready`` registers of
the cycle before and never looks at the slots themselves.

A lane holds the packets of at most two unfinished batches, one in each half
of its position store. It keeps ``slot_ready`` high until it holds two
unfinished batches and has every packet of the newer one (fix 1 below). A
batch is finished in its lane when the appender has taken the batch's last
primitive beat.

For each primitive the appender allocates the next entry of the lane's
primitive table, writes it, and writes one queue entry (table index and
end-of-group flag) into the lane's segment of every bin that the primitive
covers. It takes a primitive only when the table has a free entry, every
covered segment has a free slot and the lane is below its group cap, so a
primitive is never half written. A group holds at most 32 primitives and
ends at the end of each batch. At a group's end the appender sets the flag
on the group's last entry in each bin it touched, moves that segment's write
pointer to the next row, and only then writes the group record (lane, batch
number, batch base, bin mask, end of batch) into the lane's asynchronous
FIFO.

A group that reaches 32 primitives without the batch's last beat stays
open, and the appender takes no beat until it has seen the lane's next one
on the valid/ready interface. If that beat is the end beat (the empty form
of the last beat), the appender takes it and closes the group as the end of
the batch. If it is a primitive beat, the appender closes the group without
taking the beat, and takes the beat into a new group once the record is
queued. The cut itself needs no free table entry, segment slot or group,
and the beat then waits for these as any primitive does. The 32nd primitive
of a group can also come with the carrying form of the last beat, and the
group then closes at once as the end of its batch.

The drain takes the groups of batch ``k`` from lane ``k mod 4`` into its
holder, and moves to batch ``k + 1`` after the record that ends batch ``k``.
For each bin of the mask, in ascending order, it reads the segment from its
read pointer up to the flagged entry, reads each entry's table entry, and
moves the captured primitive to the refetch port. When the table read of
the group's last entry has been captured, the drain steps the lane's
Gray-coded returned count by one. At the end of each bin's run it sends the
segment's new read pointer, which is the start of the next row, back through
the lane's second asynchronous FIFO. The appender frees a returned group's
table entries by the size list, and sets its full flags from the returned
read pointers.

An empty group comes only from a batch in which every triangle was culled.
It needs no read, so it never enters the holder, and it is returned as rules
7 and 8 below describe.

The following rules complete the plan where it was silent. The models
use them, and the RTL should too.

===  ===========================================================================
No.  Rule
===  ===========================================================================
1    A lane takes the next beat of its oldest unfinished batch only. Its last
     beat can come only after every packet of the batch has arrived, while
     earlier beats can come as soon as the header has.
2    A full group closes only when the lane's next beat is known. The end beat
     is taken and ends the group's batch, so no empty group follows a group of
     32. A primitive beat stays on the interface until the full group's record
     is queued. A batch in which every triangle was culled is one empty group.
3    The group record FIFO is as deep as the group cap (16), so it cannot
     overflow and the appender does not need its full flag.
4    Table entries are allocated in order. The size list holds the primitive
     count of each closed group, and the appender frees one returned group a
     cycle.
5    A segment slot counts as used from its write until the returned read
     pointer passes it. Slots skipped by the move to a fresh row count as used
     too, so the full flag is a plain pointer difference.
6    The drain returns a read pointer once per bin run, at the flagged entry.
     It waits while the read pointer FIFO is full.
7    An empty group makes no bin request and no queue or table read, and the
     drain takes its record without a holder, even while the holder still
     hands out the previous group's bins. Every empty group of a lane can wait
     to be returned, in the order taken, since the group cap (16) counts empty
     groups too. Each keeps the count of its lane's non-empty groups that were
     taken before it and are not yet returned, with a return in the same
     cycle already subtracted, and every return of one of the lane's
     non-empty groups counts down each waiting count that is above zero. The
     drain goes on taking the lane's later records meanwhile.
8    The drain returns the oldest waiting empty group of a lane once its count
     is zero, and only in a raster cycle in which no other group is returned,
     so at most one group is returned a raster cycle across all lanes (fix 3
     below). If empty groups of several lanes can go, the lowest lane's goes
     first. A non-empty group is returned when the table read of its last
     entry has been captured, and a refetch word holds at most one group end.
===  ===========================================================================

A later non-empty group of a lane can be returned before an older empty group
whose count is already zero, when another return has held the empty group
back. This is safe because a return is an anonymous step of the lane's
returned count, and the appender frees returned groups in the order of its
size list. The returned count therefore never exceeds the number of the
lane's leading groups whose table reads have all been captured, and the
empty group needs no read.

Raster reset
------------

A raster reset alone resets the drain. The core side starts its flush in
the first core cycle in which it sees the raster side in reset. It then
clears the appenders' pointers, counts, table and group state and empties
both FIFOs of every lane. ``export_ready`` stays low for the whole flush,
until the raster side has left reset and the core side has seen it. The
drain clears its own pointers and returned counts only once it knows that
the core side is flushing, as the interface specification's rule on
crossing counts requires (fix 2 below). The drain reset also drops the empty
groups that wait to be returned, with their counts, because the flush frees
every group of the lane anyway.

Every batch whose header a lane took before the flush ended is dropped.
Because no header is taken during the flush, these are the batches that the
lane held when the flush started, whether they end during the flush or
after it. A dropped batch sends nothing to the drain, neither a group for
its primitives nor one for its end. The lanes keep running through the
flush, and each lane's first kept batch is the first one whose header comes
after the flush. The registers below carry this.

=================  ======  ==================================================
Register           Clock   Use
=================  ======  ==================================================
``header_count``   core    Batch headers taken by each lane since the core
                           reset, 8 bits a lane.
``keep_count``     core    ``header_count`` as the flush ends.
``ended``          core    Last beats that the lane's appender has accepted
                           since the core reset, kept or not.
``catching_up``    core    Set in the flush, and cleared once ``ended``
                           equals the lane's ``keep_count``.
``first``          raster  Each lane's first kept batch,
                           ``{keep_count, lane}``, latched when the drain
                           sees the flush acknowledge fall.
``pending``        raster  Set as the drain starts, and cleared when the
                           drain reaches the lane's ``first``.
=================  ======  ==================================================

From the flush on, the appender drops every beat while ``catching_up`` is
set and ``ended`` differs from ``keep_count``, and it bins normally once the
two are equal. The drain starts at the lowest ``first`` of the four lanes
(compared by wrap-around difference) and steps past each batch of a lane
whose ``pending`` bit is set and whose ``first`` it has not reached,
without waiting for a record. A lane's bit is cleared when the drain
reaches the lane's ``first``, so the comparison never has to span a wrap of
the batch counter.

For example, lane 0 has taken the headers of batches 0 and 4 and is partway
through batch 0, a strip of 256 vertices, when the raster reset comes.
``keep_count`` for lane 0 is 2 and ``first`` is 8. Batch 0 ends after the
flush, and its end beat steps ``ended`` from 0 to 1, which is short of 2,
so the beat is not kept and no record is made. Batch 4 is dropped in the
same way, and the drain takes lane 0's next record from batch 8.

The models
----------

Both models are in ``formal``. ``messages.m`` treats every handshake and
memory access as one atomic step, and a table read together with its
capture as one step too. It covers two lanes, their shared
``export_ready``, the raster reset and the drain's batch order.
``pipeline.m`` steps each clock edge as one rule, in which every register of
that clock domain takes its next value, and covers one lane's appender and
the drain cycle by cycle, with their synchronizers and the SRAM read and
write timing. The other lanes appear in ``pipeline.m`` only as a return that
can come at any raster edge and hold back the lane's waiting empty group.

============================  ====================  ====================
Constant                      ``messages.m``        ``pipeline.m``
============================  ====================  ====================
Lanes                         2                     1
Bins                          2                     2
Segment entries, row entries  2, 2                  4, 2
Table entries a lane          2                     2
Group size limit              2                     2
Group cap                     1                     2
Primitives in a batch         0 to 2                0 to 3
Packets in a batch            1 or 2                (not modelled)
Read pointer FIFO depth       1                     2
Waiting empty groups a lane   1 (the group cap)     2 (the group cap)
Raster reset                  yes                   no
============================  ====================  ====================

Each model checks these properties:

* Order within each bin. Every entry that the drain reads must belong to the
  batch that it is on, must come later in that batch than the last entry read
  from the same bin, and must belong to a group whose record has been sent.
* No reuse while referenced. The appender may write a segment slot only when
  the drain has read it, and may allocate or free a table entry only when no
  queue entry or drain read still refers to it. A table read refers to its
  entry until its data has been captured.
* No segment overflow, measured against the drain's own read pointer.
* Expected messages only. A group record of another batch, a return of a group
  that was never closed, an empty group that follows a cut, or a read pointer
  outside the written entries is an error.
* The drain takes the next group in submission order as soon as it is
  closed, an empty group at once and a non-empty group once the holder is
  free. A lane's waiting empty groups never number more than its group cap.
* In ``pipeline.m``, one return a raster cycle. The returned count steps at
  most once in a raster cycle, so its Gray code changes one bit at a time.
* No deadlock. In ``messages.m`` a beat that cannot be taken while no step of
  the block itself is possible is an error, and so is a state with no step at
  all. In ``pipeline.m`` a state in which no clock edge changes anything is an
  error.
* Liveness, on the smaller configurations below. From every reachable state,
  a state can be reached in which everything sent has been drained.
* In ``pipeline.m``, no read and write of one SRAM row (queue row or table
  entry) at two edges with no edge of the other clock between them. The
  macro's behavioural model flags a read and a write of one row less than
  0.70 ns apart, which is shorter than either clock period.

Cover properties check that the stalls were reached: a full segment, a full
table, the group cap, a full group held open, a group cut by a primitive beat,
a row left partly empty by a group's end, a beat held up by a lane, a held
table read under ``refetch_ready`` low, a full read pointer FIFO, a kept batch
held behind a dropped batch that ends after the flush, and the drain skipping
a dropped batch. For the empty groups they check that one waits while the
drain reads another lane's group, that one waits for an earlier group's
capture, that one waits while the drain reads a later group of its own lane,
that as many of a lane wait as the group cap allows, that an empty record is
taken while the holder still has bins to hand out, and that a later group's
last table read is held while an empty group waits with a count of zero. With
a group cap of 3 they also check that a later group is read while an empty
group waits for an earlier one, and that two empty groups wait with the
younger one's count above zero. With a group cap of 2, ``messages.m`` checks
that an empty group waits for its lane's group in the holder. The check fails if a cover is never reached.

Running the checks
------------------

``make model`` runs the six checks below on 4 threads, each limited to 300 s.
It writes each configured model, its generated C verifier and its log to
``build/formal``, and fails on any error, uncovered cover or time-out. The
verifier is compiled with ``cc -O2 -mcx16``. If Rumur is missing, the target
says so and stops, and ``make model-tools`` installs it with ``apt-get``.

=========================  ==========================================  ============  ========
Check                      Configuration                               States        Time
=========================  ==========================================  ============  ========
``messages``               one bin, otherwise as in the table above    2,037,525     22 s
``pipeline``               as in the table above                       13,558,584    151 s
``pipeline_three_groups``  group cap of 3, segments of 2 entries       10,678,144    106 s
``messages_two_groups``    group cap of 2, one bin, one table entry,   14,258,720    174 s
                           batches of one primitive, no raster reset
``messages_liveness``      without raster reset, with liveness         2,132,616     101 s
``pipeline_liveness``      segments of 2 entries, with liveness        1,694,072     79 s
=========================  ==========================================  ============  ========

The times are wall times on 4 threads of a 15-core machine that was running
other jobs (load average about 10 to 11). ``make model`` took 12.2 minutes in
all, with the generation and compilation of the verifiers. A later group read
while an empty group waits for an earlier one needs a group cap of 3, so
``pipeline_three_groups`` raises the cap to 3. With segments of 4 entries
that check passed 33 million states without finishing in 300 s, so it runs
on segments of 2. With two bins and the raster reset,
``messages`` passed 23 million states without finishing in 300 s, so it runs
on one bin. The drain's walk over two bins is still checked, without the
raster reset, by ``messages_liveness``. The liveness checks run on smaller
configurations because the verifier proves liveness in a separate pass after
the search, at roughly 20 s a million states. The raster reset is left out
of the liveness check for a second reason, because a reset can always clear
a deadlock and would hide it. The deadlock invariant covers the raster reset
instead.

``make model-counterexamples`` runs the checks below, each with one rule
removed, and passes only when each run fails with its own message. The
whole target took 68 s. Each log in ``build/formal`` holds the full trace,
and a trace can differ from run to run because the search runs on several
threads.

=============================  ================  ==========================================  ==================================================  =========
Check                          Model             Change                                      Error                                               States
=============================  ================  ==========================================  ==================================================  =========
``one_batch_lane``             ``messages.m``    one batch a lane, groups of 1               invariant "no deadlock" failed                      2,959
``count_cleared_at_reset``     ``messages.m``    count cleared at reset, cap of 2            group returned that was never closed                387,035
``two_returns_per_cycle``      ``pipeline.m``    no one-return-a-cycle condition, cap of 3   returned-group count stepped twice in one cycle     502,352
``empty_return_out_of_order``  ``pipeline.m``    no earlier-groups condition                 table entry freed while referenced                  7,095
``shared_row``                 ``pipeline.m``    no fresh row for each run                   queue row read and written in the same window       2,767
``short_empty_queue``          ``pipeline.m``    two waiting places, cap of 3                empty group queue overflow                          61,759
=============================  ================  ==========================================  ==================================================  =========

The waiting counts and the take past a busy holder were also checked on four
changed copies of the models, which are not kept. Each change is caught.

=====================================================  ==========================  ===============================================================
Change                                                 Check                       Result
=====================================================  ==========================  ===============================================================
empty records taken only into a free holder            ``pipeline``                cover "empty record taken while the holder has bins to hand out"
                                                                                   not reached
a count that leaves out the group in the holder        ``pipeline``                table entry freed while referenced
records taken only into a free holder                  ``messages``                invariant "drain takes the next closed group" failed
a count that leaves out the group in the holder        ``messages_two_groups``     table entry freed while referenced
=====================================================  ==========================  ===============================================================

To change a size, edit the constant at the top of the model. A larger
model must still finish in under five minutes on 4 threads, so cut
another size when you grow one.

What the models leave out
-------------------------

* The lanes' inner work (transform, assembly, culling, binning). A lane is a
  source of primitive beats with a bin mask, and of an end beat.
* Packet contents and the batch base. A batch is a header packet and at most
  one more packet.
* The bank arbiter. Each segment is a bank of its own, so no write waits for
  another lane.
* Two primitives a refetch word. The drain captures one primitive a word and
  issues one SRAM read a raster cycle, and it does not overlap the queue and
  table reads.
* The close's path through the bin writer. A model queues a group's record in
  the step that closes the group, so after a cut the primitive beat can be
  taken in the next core cycle.
* The beat that cut a group, in ``messages.m``. The model marks the lane
  after a cut so that its next step takes a primitive, because that beat is
  still on the interface, but it chooses the primitive's bin mask and last
  bit only when the beat is taken.
* The cut by a primitive beat in the ``messages`` check. A batch there holds
  at most two primitives, as many as a group, so a full group is always
  followed by the end beat. ``pipeline.m`` reaches the cut, and so does the
  fix 1 counterexample, which limits groups to one primitive.
* The waiting counts of rule 7 in the ``messages`` check. A table read and
  its capture are one step there, and with a group cap of 1 no other group
  of the lane is in flight while its empty group waits, so the count is
  always zero. ``messages_two_groups`` raises the cap to 2 on
  a smaller configuration, in which an empty group waits for its lane's group
  in the holder. ``pipeline.m`` checks the counts and the later records at
  full size, and the counterexample for the count condition runs there.
* Return arbitration across lanes. ``pipeline.m`` has one lane, whose empty
  group another lane's return can hold back at any raster edge, and
  ``messages.m`` has no cycles, so neither model checks that two lanes never
  return a group in the same raster cycle or that the lowest lane goes first.
  The testbench checks the RTL for the first at every raster edge (Testbench
  vectors, Returned counts).
* In ``pipeline.m``, the second lane, the raster reset and the core reset. The
  lanes' interplay and the flush are in ``messages.m`` only.
* Synchronizer depth. Each synchronizer is one flop in ``pipeline.m`` and a
  copy that may lag by any amount in ``messages.m``. One flop gives the least
  time between a write and the read that it allows, so it is the harder case
  for the SRAM row check. The RTL uses two flops.
* Batch number width. Batch numbers are kept relative to the drain, so the
  models say nothing about the width of the batch field. The RTL must compare
  batch numbers by wrap-around difference.
* The core reset.

To keep the state count down, a model sets the pointers of an empty segment,
the table pointer of an empty table and the counts of an idle lane back to
zero. The protocol cannot tell these states apart.

Counterexamples and fixes
-------------------------

Each entry gives the trace that the model found, the rule that removed it,
and the directed test for the testbench.

Fix 1, a lane holds two batches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With room for one unfinished batch a lane, ``messages.m`` deadlocks once a
batch needs more groups than the group cap, which the counterexample
arranges with a group size limit of 1. Lane 1 receives batch 1 in full
before any packet of batch 0, which the source rule allows. Lane 1's
appender puts batch 1's first primitive into a group, cuts the full group
when the second primitive is offered, and waits for the drain because the
group cap is reached. Lane 1 now holds a complete unfinished batch and lowers
``slot_ready``. The source offers the header of batch 0 in slot 0, but
``export_ready`` is low, so batch 0 never arrives and the drain waits for it
forever.

The fix lets a lane hold two unfinished batches, one in each half of its
position store and index buffer, and keeps ``slot_ready`` high until both are
taken and the newer one is complete. A packet that the lane then refuses is
of a batch ``k + 4`` or later, and batch ``k + 4`` can be sent only after every
batch up to ``k`` has been sent in full. The batch that the drain waits for
has then arrived.

Directed test: send batch 1 (lane 1) in full first, as a strip of 256
vertices whose 254 triangles all cover bin 0, so that lane 1's segment of bin
0 fills at 64 entries. Then send batch 0 (lane 0), a short list, with
``refetch_ready`` high. ``export_ready`` must rise again, batch 0's
primitives must leave first, and then all of batch 1's.

Fix 2, crossing counts clear on the handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If the drain clears its returned-group count at the raster reset itself,
``messages.m`` (run with a group cap of 2) returns a group that was never
closed. Batch 0 (lane 0) has made one group, and batch 2 has started, with
one primitive appended. The drain returns batch 0's group, so the count goes
from 0 to 1, and the appender frees it. The raster reset then clears the
count to 0 while the core side is not yet flushing. The appender sees the
count move from 1 to 0, which is three steps forward in a count of four, and
frees groups that do not exist.

The fix is the interface specification's rule that every pointer and count
that crosses between the clocks holds its value until the other side is known
to be in reset. The drain clears its side only when it sees the core side
flushing.

Directed test: batch 0 all culled, batch 4 of lane 0 with its first
triangles binned, then ``raster_rst_n`` low for 4 raster cycles right after
the drain has returned batch 0. No table entry may be freed before the
flush. After it, every batch begun after the flush must leave whole and in
order.

Fix 3, one return a raster cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both traces start the same way in ``pipeline.m``. Batch 0 makes one group
with two queue entries (two triangles in one bin, or one triangle in both
bins), and the lane's next batch is all culled, so it is one empty group.
The drain takes the empty group while the table read of batch 0's last
entry is held under ``refetch_ready`` low, so the empty group waits with a
count of 1.

The first trace needs a group cap of 3. The drain goes on to batch 2, one
triangle in one bin, and reads its queue row. The capture of batch 0's last
read brings the empty group's count to 0, and in the same cycle the drain
reads batch 2's table entry. If the drain returns the empty group in the
next cycle, in which it also captures batch 2's read, the returned count
steps twice in one raster cycle. Two bits of the Gray-coded count change
together, and the appender's synchronizer can see a value that the count
never held.

If the drain returns the empty group without waiting for its count to reach
zero, it does so while batch 0's last read is still held. The appender takes
the step as the return of batch 0's group, the oldest in its size list, and
frees that group's table entries although the last one's read has not been
captured.

The fix is the count of rule 7 together with rule 8. An empty group is
returned only once its count of earlier groups is zero, and only in a raster
cycle in which no other group is returned.

Directed test: lane 0 sends batch 0 as 34 triangles in bin 0, of which the
last two are culled, and batches 1 to 4 are all culled. Hold
``refetch_ready`` low from the first refetch word until the drain has taken
batch 4's record, and then raise it. Batch 0 must make one group of 32 and
no empty group, so lane 0's returned count ends at 2. Every returned count
must change one bit at a time, no two lanes' counts may change in the same
raster cycle, and lane 0's count must not reach 2 before the table read of
batch 0's last triangle has been captured. The testbench runs this test as
the case ``drain_returns`` (Testbench vectors, One return a raster cycle).

Fresh rows, confirmed
~~~~~~~~~~~~~~~~~~~~~

The plan already starts each group's run in a bin on a fresh row. With the
rule removed, ``pipeline.m`` finds a read and a write of one queue row within
one cycle. Batch 0 ends with a triangle in one bin, and the lane's next
batch starts with a triangle in the same bin. Its entry goes into the same
row, and the appender writes it while the drain reads that row for batch 0.
This test should stay in the testbench even though the rule holds, because
the behavioural SRAM model flags the collision.

Directed test: batch 0 is one triangle in bin 1. Lane 0's next batch (batch 4)
starts with a triangle in bin 1 and is sent so that it is binned while the
drain reads batch 0.
