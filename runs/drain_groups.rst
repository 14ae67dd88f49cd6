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

==================================================  ========  ======  =====
Stream                                              Expected  Before  After
==================================================  ========  ======  =====
32 survivors a batch, runs of 4                     1,900     1,790   2,000
32 survivors a batch, runs of 8                     1,900     1,880   2,000
32 survivors a batch, runs of 1                     493       485     500
32 survivors a batch, runs of 2                     986       940     1,000
32 survivors and two zero-area triangles, runs of 4 1,900     1,790   2,000
28 survivors and a wholly culled batch in turn      1,900     1,770   2,000
==================================================  ========  ======  =====

The bench's 12 runs pass on the new RTL. The workload's drain figure went from 1,993 to
2,000, and ``make probe-drain`` now reads 500, 1,000, 1,500 and 2,000 from lane 0 alone
as well as with batches rotating over the lanes (493, 986, 1,479 and 1,972 from lane 0
before). Runs of one to three entries still miss, for the fetch's reason that the plan's
Throughput section gives.
