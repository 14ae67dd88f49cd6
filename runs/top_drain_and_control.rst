Top placement: drain, control and the final layout
==================================================

The remaining functional misses were in the drain's row fetch, the FIFO read
multiplexers, the reset controller's fanout and the header counts:

::

   u_queue14.u_macro -> u_drain.u_fetch.queue_raddr[3]   -129.5 (raster_clk)
   u_reset_core.flush -> u_bin_writer.gen_lane[0].u_appender.flush_copy   -257.9
   u_export_steer.header_count[1] -> u_export_steer.header_count[6]   -460.9

The row's flags selected between the next fetch's sources for about 100 flops spread
across the drain. The OR that forms the flush's next state was placed among the
writer's copies at the east end, so the wire back to appender 0 crossed the strip twice.
The header counters were pulled apart towards four lanes' header flops.

Changes
-------

- The fetch works out both outcomes before the row arrives and keeps both, with the
  flags' choice in one flop; the flags drive only the address, the read enables and
  that flop. The request FIFO keeps its entries in place.
- The FIFOs select the oldest word with a one-hot register beside their storage.
- The reset controllers and the header counts are fenced in the middle of the band,
  the export handshake flops in the channel between lanes 1 and 2, and each lane's
  header flop beside its first export pins. Small units fence their flops only: a
  propagated gate of appender 0 in the handshake box had cost 495 ps.
- The writer's flush copy runs a cycle behind the flush, from its own wire.

Two tries were dropped. Cutting the rows across the SRAM row, to keep gates out of its
pin channels, left the band too full (WNS −495.3 ps, TNS −55.5 ns). Putting all bin
queues at the east end of the row, beside the writer, made the table writes from the
east appenders fail by 338 ps, so the queues went back to the middle.

=========================  ==========  ==========  ==========  ==========  ==========
Run                        WNS (ps)    TNS (ns)    Functional  Cells       Util.
=========================  ==========  ==========  ==========  ==========  ==========
rows cut (dropped)         −495.3      −55.5       −495.3      80,081      74.6%
queues in the middle       −275.4      −10.9       −257.9      79,769      74.4%
late select in the fetch   −282.3      −7.6        −149.8      80,038      74.3%
final                      −287.2      −7.6        −66.6       79,835      74.3%
=========================  ==========  ==========  ==========  ==========  ==========

"Functional" leaves out the scan ports and the lanes' slot handshake.

Final state
-----------

=========================  ==============  ============================================
Group                      Worst (ps)      Target
=========================  ==============  ============================================
``raster_clk``             +11.2           −42, met
crossings (max delay)      +203.6          −36, met
``core_clk``, functional   −66.6           −36, missed by the writer's link and loop
``core_clk``, handshake    −189.7          lane pins and lane timing, see below
``core_clk``, scan ports   −287.2          functional SDC gives them half the period
=========================  ==============  ============================================

Worst hold is +30.4 ps. The top synthesizes to 49,103 cells (44,049 before) with 17,715
flops (15,713). The floorplan check passes; the longest core chain holds 1,493 flops.

Left open
---------

- The scan ports' paths run from the west edge to the lanes' scan pins at their south
  edges, up to 400 um, against half a period. They are timed in the functional mode
  only because the SDC gives them a delay there.
- ``slot_ready`` to ``slot_valid`` must cross up to 380 um of the north edge, where only
  the channels and the side margins have rows, in about 300 ps. It depends on where
  the lane puts its handshake pins and how late its ``slot_ready`` is.
- Placement varies by 100 ps and more between runs after small netlist changes, so the
  last functional miss of −66.6 ps is not a stable figure.
