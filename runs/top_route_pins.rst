Top routing: strap pairs over the lanes' pins, and packed refetch pins
======================================================================

The top was routed three times on the frozen RTL. The first run was clean, with setup
+6.0 ps at SS and hold +3.5 ps at FF in the flow's timing. The next two were not.

M6 straps over the lanes' south pins
------------------------------------

The lane's outline moved, and the first route on it stopped with 45 violations, all
between y = 79.0 and 79.2 um:

::

   Short  net:_017910_ net:VSS   (50.293, 79.168) - (50.387, 79.200) on M6
   Short  net:_017910_ inst:u_lane0  (50.352, 79.110) - (50.376, 79.211) on M5

The lanes' bottoms stood at 79.11 um, and a VSS pair of the top's M6 straps ran from
79.064 to 79.352 um, over every ``prim_`` and scan pin of all four lanes, so the router
could reach them from above only beside the strap. The grid now moves each horizontal
strap pair until it stands at least 1 um from every lane edge (M6 offset 2.000 to
3.458 um).

Refetch pins packed over the SRAM row
-------------------------------------

After the lane's denser M5 grid, the route left 294 violations, all in x = 260 to
300 um and y = 0 to 30 um, over the SRAM row:

::

   143 Short   92 Lef58EolKeepOut   23 Lef58SpacingEndOfLine   17 Cut Spacing

The pin placer had put the 274 refetch pins into 28 um of the south edge, and every
refetch wire crosses the SRAM row to reach its pin. The floorplan now spreads them
evenly over their 175 um span, on M5 tracks.

=============================  ============  ===========  ===========  ==========
Run                            Violations    Setup, SS    Hold, FF     Cells
=============================  ============  ===========  ===========  ==========
first route on frozen RTL      0             +6.0 ps      +3.5 ps      89,038
strap pair over lane pins      45            not reached  not reached
straps moved                   0             −29.7 ps     +3.8 ps      87,567
refetch pins packed            294           not reached  not reached
pins spread, timing ECO        0             +21.9 ps     +5.8 ps      87,586
ECO with held-net slew         0             +3.6 ps      +3.3 ps      90,266
=============================  ============  ===========  ===========  ==========

The run at −29.7 ps missed on ``u_table_b0`` to the drain's output words (227 um at
1,696 ps/mm against a best of 332), which the timing ECO stage added after it was meant
to take. The last row comes from a rebuild after the lane changed in its own ECO stage,
so it is a different placement, not a step from the row above. Slacks are the flow's
own, on extracted wires; sign-off's are in the run records of the sign-off runs.
