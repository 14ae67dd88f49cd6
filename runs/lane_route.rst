Lane routing
============

The lane was taken from placement to a routed, filled database, its GDS and its views,
first on a netlist of 52,195 cells that was current when the routing stages were written,
then on the 45,680-cell netlist of the first synthesis of both levels. Every run ended
with no router violation and with setup and hold met at SS and FF on extracted wires.
Three settings were decided on the way.

Clock tree skew
---------------

Without a skew limit the tree builder spent skew on timing, and the registers' latencies
spread from 127 to 241 ps. A limit of 30 ps (``cts(args)``) gave a balanced tree, with
the SRAM clock pins among the registers:

=========  ==================  ========  ==========================
Tree       Latency             Skew      Largest slew at a register
=========  ==================  ========  ==========================
no limit   127.0 to 241.1 ps   114.1 ps  39.9 ps
30 ps      218.8 to 231.4 ps   12.6 ps   40.0 ps
=========  ==================  ========  ==========================

The balanced tree asked for more hold buffers, 3,186 against 1,929 at a 10 ps margin. The
hold margin was then lowered to 6 ps, what the lane needs for the top's flat timing, and
the tree stage now adds 2,200 to 2,550 hold buffers, about half of them on scan inputs.

Hold after routing
------------------

The first routed lane missed the 6 ps hold margin at FF by 0.2 ps after extraction:

After extraction the routed lane read +2.3 ps of setup and +5.8 ps of hold, and the
repair inserted 878 hold buffers (the log lines are in ``tools/logs/layout_excerpts.txt``).

The repair on extracted wires padded every end near the margin. It now aims at 3 ps and
mends only the ends that miss it (``-hold_missed_only``); on the same design it added
none.

Inputs from the top
-------------------

The lane's timing model asked the top for about 5 ps more hold at each ``slot_data`` pin
than the top's registers give at FF, so the top's repair put a buffer on each
``export_data`` net, in the channels beside the lanes, and their wires crowded the
lanes' top edge (see the run record on the top's routing). The lane's inputs are now
repaired as if they could change earlier than the SDC says (``repair(port_hold_margin)``).
15 ps was not quite enough: the top still buffered 690 of the 1,088 nets on the older
netlist and 95 on the current one. 25 ps left 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells, area
     - Setup worst slack at SS
     - Hold worst slack at FF
     - Router violations
     - Run time to GDS
   * - older netlist, no skew limit, hold margin 10 ps (tree stage only)
     - 62,674, 8,548 um²
     - met
     - +9.4 ps
     - not routed
     -
   * - older netlist, input margin 15 ps
     - 64,213, 8,659 um²
     - +11.5 ps
     - +5.6 ps
     - 0
     - 75 s
   * - current netlist, input margin 15 ps
     - 56,580, 8,263 um²
     - +2.5 ps
     - +9.0 ps
     - 0
     - 161 s
   * - current netlist, input margin 25 ps (final settings)
     - 56,501, 8,259 um²
     - +1.1 ps
     - +8.3 ps
     - 0
     - 101 s

Global routing ended without overflow in every run, with its tightest area between the
two rows of SRAMs at 120 to 122% of what detailed routing can fill; detailed routing
closed it each time. The run times differ mostly by the load of the machine.

Not checked here: the shift-mode SDC, which the flow does not time, and sign-off's own
timing, clock and layout checks, which were not run. The lane's setup slack of +1.1 ps
leaves nothing for the difference between the router's extraction and sign-off's.
