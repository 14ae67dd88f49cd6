Top timing after routing
========================

The top routes clean but misses setup at SS. On the netlists of the first synthesis of
both levels (lane 45,680 cells, top 44,049), with the lane's routed views, the final
figures on extracted wires are:

================================  ==============
Figure                            Top
================================  ==============
setup worst slack at SS           −178.7 ps
setup TNS at SS                   −15,856 ps
failing registers and ports       79
hold worst slack at FF            +2.2 ps
router violations                 0
================================  ==============

Hold is met at FF and SS. The figures after the tree (−222 ps, −30.8 ns) and after global
routing (−206 ps, −21.2 ns) came down only by what the repair could do on wires and
sizes; what is left needs changes in the RTL or the constraints. From
``reports/final_failing.tsv``, by register:

.. list-table::
   :header-rows: 1

   * - Failing paths
     - Worst slack
     - Cause
     - Change needed
   * - ``scan_in[*]`` to the lanes' ``scan_in``, and ``u_lane3`` ``scan_out`` to
       ``scan_out[*]``
     - −178.7 ps
     - 100 to 400 um between the west-edge scan ports and the lanes; the lane and the
       top each have half the period, and the top's wire alone takes up to 250 ps
     - a retiming flop on ``core_clk`` in the top for each lane chain, in and out, near
       the lane; or lane scan ports on the south edge under each lane
   * - ``u_bin_writer.gen_lane[*].u_request.window`` and ``current_close`` to the
       request state, the bank commands, the appenders' ``record_state`` and the write
       pointers' clock gates
     - −118.2 ps
     - 6 to 16 gates and 250 to 420 ps of buffers, the request state being spread over
       the 16 banks
     - a register stage between the request window and its decode into bank commands
   * - ``export_data`` header bits (0 to 2, 272 to 274, 544 to 546, 816 to 818) to
       ``u_export_steer.header_count``
     - −85.8 ps
     - 400 um from the north-edge pins, over the lanes, to the strip, and 7 gates, in
       what the input delay of 290 ps leaves of the period
     - count from a registered copy of the header fields, for instance taken from the
       lanes, which register their slots anyway
   * - ``u_drain.u_order.batch``, ``held_base``, ``held_mask`` and
       ``u_drain.u_output.u_words.storage`` (``raster_clk``)
     - −57.2 ps
     - 6 to 11 gates and 360 to 420 ps of buffers
     - a register stage in the drain's order and output selection
   * - ``u_record_fifo*.g_entry[*].u_gate.u_icg/ENA`` from ``u_read_sync.q`` and
       ``u_reset_core.flush``
     - −39.2 ps
     - the clock gates take their clock 140 to 180 ps before their registers, and 7 to 12
       gates lie before their enables
     - enables from registers, computed a cycle earlier
   * - ``export_valid`` to ``u_lane3/slot_valid``, ``u_lane3/slot_ready`` to
       ``export_ready``
     - −12.3 ps
     - the export handshake joins the four lanes, 250 um apart
     - each lane's ``slot_valid`` straight from ``export_valid``, and ``export_ready``
       from registered lane readiness
   * - ``u_lane0``, ``u_lane2`` ``prim_data`` to their appenders
     - −11.3 ps
     - 130 to 240 um from the lane's south pins to its appender
     - placement: the appenders under their own lanes

The top's clock skew adds to this: with the lanes' own insertion counted, its
``core_clk`` registers spread from 339 to 442 ps at SS, because some record FIFO entries
sit behind deep clock gates (see the chapter on clock trees).

The figures move between runs. The same flow on the older netlists (52,195 and 49,713
cells) ended at −115.6 ps and −16.8 ns in one run, and at −180.6 ps and −30.3 ns in a run
that differed only in the routing rule of 48 clock nets into SRAMs. The paths were the
same kinds in both. Judge a change at the top by the failing paths, not by a single
slack figure.

Not checked here: the shift-mode SDC, sign-off's own timing and clock checks, and flat
timing of the top with the lanes' netlists and parasitics. The top's synthesis read the
lane as a black box, not through the routed lane's views.
