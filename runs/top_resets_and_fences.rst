Top placement: resets, crossings and the first fences
=====================================================

The first placement of the top missed ``raster_clk`` by 735.7 ps, ``core_clk`` by
455.1 ps and the crossings' 714 ps bound by 110.1 ps. Three causes stood out in
``placed_setup.rpt``:

::

   u_reset_raster.u_flush_ack_sync.q -> u_drain.u_order.held_mask[17]   -735.7 (raster_clk)
   u_bin_writer.gen_lane[0].u_request.window[0] -> ...u_request.current[11]   -455.1 (core_clk)
   u_record_fifo0.g_entry[6].word[95] -> u_drain.u_order.held_base[31]   -110.1 (path delay)

The raster reset and the synchronized flush acknowledge fanned out from the west edge
into the drain's next-state logic, through chains of ``load_slew`` buffers across the
strip. The bank arbiters and write pointers were placed by their SRAMs along 200 um of
the row and the request registers by the appenders, so the one-cycle loop crossed the
row twice. The record FIFOs' 16:1 read multiplexers fed the drain's lane multiplexer and
batch logic directly.

Changes
-------

- Each unit keeps its own copy of the raster reset, loaded from the controller's
  next-state signal, so every copy changes in the same cycle as ``raster_in_reset``
  and no latency is added. The core side does the same with the flush; the appenders
  hold one cycle past the flush, by which time their copy of the kept batch count is
  valid. The crossing pointer clears are formed in each FIFO side from its own copy.
- The appenders register their operations and get credits back, the bin writer
  registers its answers, and the writer's block of request queues, arbiters, write
  pointers and full flags is fenced.
- Each FIFO read side captures the oldest word through the multiplexer alone into a
  head register; the drain reads the head.
- Only the flag bits of a fetched row decide whether the run goes on; the row itself
  is captured and handed on a cycle later. A full capture stage cost a cycle per row
  and dropped ``strip_tri_per_kcycle`` from 1121 to 972, so it was not kept.
- The table word is captured through the lane multiplexer alone; the vertex numbers
  are added as the word leaves the buffer.
- ``export_ready`` is one AND of the slot_ready inputs and one ``closed`` flop, and the
  header counts run a cycle behind the beat from flops beside the export pins.
- The die grows to 437.184 × 262.440 um (side margins of 20 um) and the SRAM row moves
  to the strip's south edge, leaving one 42 um band of logic.

The first run's fence held almost nothing: the scan swap rebuilds every flop, which
drops it from its group. The regions are now laid just before global placement. With
flops alone in the fence, the writer's gates were kept out of it and piled up on its
edge. Giving each unnamed cell the unit of most of its neighbours brought them in.

=========================  ==========  ==========  ==========  ==========
Run                        WNS (ps)    TNS (ns)    Cells       Util.
=========================  ==========  ==========  ==========  ==========
first placement            −735.7      −304.1      71,984      80.6%
fence emptied by the swap  −543.6      −247.1      76,915      73.7%
fence refilled, flops      −405.9      −179.6      78,272      73.8%
fence with its logic       −335.8      −95.9       78,155      73.9%
=========================  ==========  ==========  ==========  ==========

All 12 testbench runs passed after each RTL change, with the throughput figures
unchanged (1121, 660 and 1993).
