Timing constraints
==================

Caribou-BIN is timed in two levels. The top ``caribou_bin`` holds two clocks and four
copies of the hardened lane ``bin_lane``, which is timed on its own against budgets
derived from the top's. Every level has one SDC file for each mode, and the files share
their common parts by ``source``, with paths from the project's root. All times are in
ps and all loads in fF, the units of the ASAP7 Liberty.

=========================  ============================  ===========================
File                       Level and mode                Shared part
=========================  ============================  ===========================
``bin_lane.func.sdc``      lane, functional              ``bin_lane.common.sdc``
``bin_lane.shift.sdc``     lane, scan shift              ``bin_lane.common.sdc``
``caribou_bin.func.sdc``   top, functional               ``caribou_bin.common.sdc``
``caribou_bin.shift.sdc``  top, scan shift               ``caribou_bin.common.sdc``
=========================  ============================  ===========================

The derates in ``common.sdc`` are read by every file. Synthesis reads the functional
file of its level.

Clocks
------

``core_clk`` and ``raster_clk`` come from unrelated sources, so neither has a fixed phase
to the other. The lane sees ``core_clk`` only.

==============  ==========  ==========  =============  ============
Clock           func (ps)   shift (ps)  setup margin   hold margin
==============  ==========  ==========  =============  ============
``core_clk``    714         5000        20             8
``raster_clk``  833         5000        25             8
==============  ==========  ==========  =============  ============

The margins are set with ``set_clock_uncertainty``. Cells and wires are derated by 5%
(0.95 early, 1.05 late). The SRAM macro ``fakeregfile_128x64`` has only a typical view,
so its cell delays are derated by 10% instead. Its read of 218 ps then counts as 240 ps.

Before the clock tree exists the clocks are ideal. The flow sources the SDC again after
clock tree synthesis with ``::clock_tree_built`` set to 1, and the files then propagate
every clock. Port delays count from the mean clock arrival at the registers, through
``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, which adds a reference pin once the
tree is built. Loads, drivers, derates and case analysis are set ahead of that call,
because the mean arrival depends on them.

The budgets belong to the top's ports, so they always count from the top's own
registers. At the top's sign-off the lanes are blocks and their flip-flops are not
sinks. Flat timing links the lanes' netlists in place, so it sets ``flat_lanes`` and
``port_reference`` (in ``caribou_bin.common.sdc``) then takes the top register nearest
the mean arrival of the top's registers alone, in place of ``at_mean_arrival``.

Modes
-----

In the functional mode ``scan_en`` is held at 0 by case analysis. In scan shift it is
held at 1, both clocks run at 5.0 ns, and every port gets 2000 ps at the top. Chains
never mix clocks. The lanes' chains (``scan_in`` and ``scan_out`` bits 0 to 39) and the
top's chains 40 to 48 shift on ``core_clk``, and the top's chains 49 to 51 shift on
``raster_clk``, because the top holds far more core flops than raster flops. Scan insertion must keep to that split, or the scan port delays name the
wrong clock.

Top port budgets
----------------

Inputs are driven by ``BUFx4_ASAP7_75t_R``, clocks included. Every minimum delay is 0.

=====================================  ==========  ==========  ==============  ===========
Ports                                  Clock       func (ps)   shift (ps)      Load (fF)
=====================================  ==========  ==========  ==============  ===========
``export_valid``, ``export_data``      core_clk    in 290      in 2000         
``export_ready``                       core_clk    out 290     out 2000        4
``refetch_ready``                      raster_clk  in 375      in 2000         
``refetch_valid``, ``refetch_data``    raster_clk  out 375     out 2000        10
``scan_in``, ``scan_out`` 0 to 48      core_clk    357         2000            4
``scan_in``, ``scan_out`` 49 to 51     raster_clk  417         2000            4
``core_rst_n``, ``raster_rst_n``       none        see below   see below       
``scan_en``                            none        held at 0   held at 1       
=====================================  ==========  ==========  ==============  ===========

The scan ports get half the period of their clock in the functional mode, which is the
least that sign-off accepts for ports without a budget of their own.

Lane port budgets
-----------------

The lane's budgets are the top's, less what the top's own wiring needs. From the
``export_data`` pin to the first lane register the top allows

.. math::

   \frac{714 - 290 - 20 - 25 - 30}{1.05} \approx 332\ \text{ps}

of delay before derating, after the 20 ps margin, 25 ps of setup and 30 ps for the
capturing register's distance from the mean clock arrival. The top's wiring across the
strip and down to the lane keeps 100 ps of it (105 ps derated), so the lane's input delay
on ``slot_valid`` and ``slot_data`` is 290 + 105 = 395 ps. The lane then has
714 − 20 − 395 = 299 ps (derated) from the pin to the register, which leaves about 230 ps
of logic and wire once setup and the register's own clock offset are taken off.

``slot_ready`` leaves the lane for the top's readiness register beside ``export_ready``.
The lane keeps the same share as on its inputs, so its output delay is also 395 ps, and
the top has the rest of the cycle for the wire across up to two lanes and one gate.

``prim_valid``, ``prim_data`` and ``prim_ready`` cross from the lane into the top's
appender, which lies just south of its lane. One ``core_clk`` cycle less the margin is
694 ps, and it is split at the lane's south edge: the top keeps 400 ps (its wire, logic,
setup and clock offset), and the lane keeps 294 ps (clock to output, its output wire
and the offset of its launching register). ``prim_ready`` is split the other way round,
400 ps for the top's register and logic and 294 ps for the lane's enable fan-out.

``core_rst_n`` comes from the top's reset synchronizer and is synchronous in the lane.
The top keeps 300 ps to reach all four lanes, and the lane keeps 394 ps for its reset
tree and the reset gates in front of its registers.

In scan shift every lane port gets 2500 ps, the top's 2000 ps plus 500 ps for the top's
wiring to the farthest lane.

=================================  ==========  ==============  ===========
Lane ports                         func (ps)   shift (ps)      Load (fF)
=================================  ==========  ==============  ===========
``slot_valid``, ``slot_data``      in 395      in 2500         
``slot_ready``                     out 395     out 2500        10
``prim_valid``, ``prim_data``      out 400     out 2500        10
``prim_ready``                     in 400      in 2500         
``core_rst_n``                     in 300      in 2500         
``scan_in``                        in 357      in 2500         
``scan_out``                       out 357     out 2500        10
``scan_en``                        held at 0   held at 1       
=================================  ==========  ==============  ===========

The lane's inputs are driven by ``BUFx4_ASAP7_75t_R``, and each output drives 10 fF for
the top's wire and buffer. Every minimum delay is 0.

These budgets bind the RTL. ``slot_ready`` must come straight from a register, since an
input of 395 ps and an output of 395 ps leave no time for a path through the lane, and
``prim_valid`` and ``prim_data`` should come from registers for the same reason.

When you write the lane's timing views, set ``::sdc_views`` to 1 before reading the
SDC. The input drivers are then left out, because the view writer would otherwise count
the driver's delay into every arc, the clock's too.

Exceptions
----------

Every exception in the files has its reason in a comment above it.

===============================================  =====================================================
Exception                                        Reason
===============================================  =====================================================
``set_case_analysis`` on ``scan_en``             0 in the functional mode and 1 in shift, so each mode
                                                 times only its own paths.
``set_max_delay 714 -ignore_clock_latency``      The resets are asynchronous to both clocks and go
from ``core_rst_n`` and ``raster_rst_n``         only to the first stage of their synchronizers. The
                                                 bound keeps the wire from the pin short.
``set_false_path -hold`` from the same ports     The synchronizer samples the reset at any time.
``set_max_delay 714 -ignore_clock_latency``      Every crossing goes through a two-flop synchronizer
between ``core_clk`` and ``raster_clk``,         or a Gray count, whose bits must arrive within one
both ways                                        ``core_clk`` period of each other.
``set_false_path -hold`` between the clocks,     The clocks have no fixed phase, so hold between
both ways                                        them is met by the synchronizers, not by delay.
===============================================  =====================================================

The bound of 714 ps is the longest maximum delay that the sign-off limits allow. There
are no clock groups and no false paths for setup, so every crossing stays timed. The lane
has no exception but the case analysis.

No ``set_max_transition`` or ``set_max_fanout`` is set. The sign-off limits ask for
neither, and the Liberty limits of the cells and the SRAM apply as they are.
