Top placement: export handshake and scan ports
==============================================

The previous placement missed ``core_clk`` by 287.2 ps, and every path beyond the
5% target ran between the top and the lanes:

::

   scan_in[25] -> u_lane2 (scan_in[5])        -287.2   input at half the period, 400 um
   u_lane3 (slot_ready) -> u_lane3 (slot_valid)  -189.7   AND of four lanes, 300 um each way
   u_lane2 (scan_out[9]) -> scan_out[29]       -233.7   output at half the period

The scan ports sit on the west edge and keep half the period on each side, as the
specification's port budgets ask in the functional mode too. The lanes' chains start
and end on their south edges, up to 400 um away, so the wire alone took most of what
was left. The lanes' ``slot_ready`` registers met in one AND that fed every lane's
``slot_valid`` in the same cycle, so a path ran from one end of the lane row to the
middle and back.

Changes
-------

- Each lane chain passes one pipeline flop on the way in and one on the way out,
  placed beside the ports (``u_scan_stage_in``, ``u_scan_stage_out``). They are scan
  flops whose scan input takes their own data input, so they shift the same in both
  modes, and they belong to no chain of the top. A lane chain is two flops longer at
  the top's ports than in the lane.
- The top registers the AND of the four ``slot_ready`` beside ``export_ready``. A lane
  now counts a slot as possible in the cycle after its ``slot_ready`` falls, so it
  lowers ``slot_ready`` one slot earlier. The slot buffer keeps its four entries, and
  the bench's figures did not move (strip 1,120, list 660, drain 1,993).

That left −117.3 ps. Two causes showed in the paths:

::

   u_reset_core.flush -> u_reset_core.keep_count[23]           -117.3
   u_export_steer.gen_count[0].is_batch -> scan_out[48]         -87.8

Synthesis shares the inverter of ``flush`` between the reset control and the bin
writer, and the placer put it 160 um east of both ends of the first path. The placement
stage did no setup repair, which would copy the gate. The top's chain 48 covers the
northern strip of its flops, and its second half ended on the westernmost of them, a
header flop at the north edge, 200 um from ``scan_out[48]``.

- The placement stage repairs setup after the design repair. Its buffer removal is
  barred, because it merged nets of the ``scan_en`` tree (held constant in the
  functional SDC) up to 97 loads, which the check on that tree refused.
- The top orders each chain's halves by distance from the scan ports, so a chain
  starts and ends on its flops nearest to them.

=============================  ==========  ==========  ==========  ==========
Run                            core_clk    TNS (ns)    Cells       Util.
=============================  ==========  ==========  ==========  ==========
before                         −287.2      −7.6        79,835      74.3%
ready register, scan stages    −117.3      −3.0        80,624      74.4%
setup repair, chain order      −30.4       −0.08       80,924      74.7%
=============================  ==========  ==========  ==========  ==========

Final state
-----------

==========================  ===========  ====================
Group                       Worst (ps)   Target (ps)
==========================  ===========  ====================
``core_clk``                −30.4        −36, met
``raster_clk``              +66.4        −42, met
crossings (max delay)       +217.3       −36, met
lane ``core_clk``           +14.1        −36, met
==========================  ===========  ====================

Five endpoints miss: ``export_valid`` to the ``slot_valid`` of lanes 3 and 0 (−30.4 and
−18.9 ps, the port's 290 ps input delay and 200 um to the lane), and three bits of the
bin writer's request counts (−9.5 to −14.4 ps). Hold at placement is taken with ideal
clocks and is not a result. The figures are from the flow's own timing at SS with wires
estimated from placement, not from sign-off.

Later placements
----------------

The placement moves with the lane's views and the pins. On the current flow (denser lane
straps, spread refetch pins) the same stage ends at −64.8 ps on ``core_clk``, beyond the
36 ps target, in the bin writer's request loop of lane 3 (``u_request.window[1]`` to
``u_request.count[2]``, and ``pending`` to ``pending``). ``raster_clk`` has +75.1 ps. The
tree stage's repair takes the loop to a met slack, and the routed top meets setup and
hold, so no change was made for it. It is the first place to look if the routed slack
closes in.
