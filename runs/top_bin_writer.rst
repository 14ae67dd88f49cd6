Top placement: the bin writer and its wires
===========================================

With the drain and the bin writer fenced, the writer sat at the east end of the strip
and the worst paths became the wires into and out of it:

::

   u_bin_writer.gen_lane[0].u_appender.op_data[2] -> ...u_request.queued[0][2]   -199.2
   u_bin_writer.gen_bank[3].u_bank.command_entry[7] -> u_queue3.u_macro/wdata_in[7]   -215.5
   u_bin_writer.gen_lane[2].u_appender.flush_copy -> ...u_appender.ready   -335.8

Repair builds a long wire from ``BUFx2`` cells about every 25 um, at about 2 ps per
micron, so 300 um from appender 0 to the writer does not fit a cycle. Appenders that
were not fenced were pushed out from under their lanes by the drain's box, and their
flush copies were placed by the flush's source, not by their loads.

Changes
-------

- Each appender has a box under its lane's primitive pins, with the lane's reset flop.
- A link flop sits on each wire between an appender and the writer, both ways. The
  credit loop grows to six cycles, so the appender has six credits and the writer's
  queue six places.
- Each queue SRAM gets a second write register beside it, and the byte mask is decoded
  after it. The record still leaves after the last write, since the appender hears of
  it two cycles late.
- The top's core domain must fit nine chains of 1,500 flops. The first version of these
  changes needed 13,856 core flops and failed the scan stitch, so the mask copy and the
  write registers were narrowed: 13,433 core flops remain, 67 under the limit.
- ``BUFx2`` is barred from repair at the top. The functional worst went from −144.0 to
  −137.5 ps and the long buffer chains shortened.

=====================================  ==========  ==========  ==========
Run                                    WNS (ps)    TNS (ns)    Cells
=====================================  ==========  ==========  ==========
fence with its logic                   −335.8      −95.9       78,155
appender boxes, queue write registers  −289.7      −27.3       79,748
link flops, six credits                −274.5      −8.4        78,475
``BUFx2`` barred                       −338.3      −7.2        78,260
=====================================  ==========  ==========  ==========

From here the worst path of each run is a scan port; the WNS column follows those, and
the functional worst is given in the notes of ``top_placement.csv``. Hold was not read
for the last run.
