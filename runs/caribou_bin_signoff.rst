Top sign-off
============

``signoff run signoff/caribou_bin.toml -j 4 --record``, whole, on the top routed through
the timing ECO stage, after the lane's third whole run had passed on the same lane GDS.

First run
---------

The first whole run, on the route before the ECO stage lifted the case on ``scan_en``,
was stopped after its slack, electrical and crossings checks had reported:

::

   FAIL  crossings    unlisted/func: 6409 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 43 pins over; worst u_bin_writer.gen_bank[0].u_bank.port_row[0]$_DFF_P_/SE 0.6977 ns (at most 0.32)
                      port_buffers: 1089 ports meet logic with no buffer or pad between

The crossings are now listed by scheme in the configuration (Gray pointers, the flush
handshake, both resets, FIFO words and the kept batch counts). The ECO stage repairs slew
with the case on ``scan_en`` lifted. The port buffers need a row band above the lanes and
stand in ``signoff/pending``.

Second run
----------

::

   PASS  crossings    9 of 9 items passed
   OPEN  electrical   12 of 13 items passed (port_buffers listed)
   FAIL  slack        setup/func/SS: -0.004771 ns, export_valid to u_lane3/slot_valid; 2 of 40272 endpoints miss
                      hold/func/FF: -0.003896 ns, u_lane2/prim_data[10] to u_bin_writer.gen_lane[2].u_appender.table_wdata[8]; 10 of 40199 endpoints miss
   FAIL  ir           drop/VDD: 12.303 % (at most 1.5), 86.1 mV at u_lane1
                      drop/VSS: 20.515 % (at most 1.5), 144 mV at u_lane2
   PASS  gatesim      24 of 24 items passed
   PASS  bench, coverage, rtl, equiv, lvs, routing, clocks, sdc, constrained, exceptions

The setup miss is the export handshake that the placement record names: the port's
290 ps input delay and 200 um of wire to lane 3. The hold misses are the lanes'
``prim_data`` outputs into appender 2, where the lane's view gives less hold than the
flow's routed margin of 3 ps allowed for. Both are small enough for a hold-and-setup round
of the ECO stage on sign-off's own parasitics, which was not run.

The drop lies inside the lanes. Each lane draws 105 mW at TT on the workload, and the
top feeds its M5 pins from M9 through single-track M7 straps every 5.76 um (the M7
reservation leaves 0.096 um between reserved tracks) and M6 pairs every 10.8 um. The
top's grid over the lanes needs straps on the free M7 tracks there, and denser M6 and
M8, which was not done. The misses stand in ``signoff/pending`` with their figures.
