First synthesis and the choice of U
===================================

Both levels were synthesized at SS from the RTL of this landing, with the
project's own synthesis rules (``make synth``, medium effort, four threads).
The lane was also synthesized with one transform unit from a copy of the RTL
in which only ``TRANSFORM_UNITS`` was changed, to set the sizing parameter.

===========================  ==========  ==========  ==========
Figure                       Lane, U=2   Lane, U=1   Top
===========================  ==========  ==========  ==========
Standard cells               45,680      34,235      44,049
Cell area (um2)              6,612.8     5,181.2     6,960.7
Flops                        12,542      10,625      15,713
Clock gates                  415         415         652
SLVT share                   15.0%       8.8%        3.5%
Cells the kit update bans    3,906       2,498       787
SRAM macros                  8           8           24
Estimated slack at 714 ps    +1 ps       not read    -75 ps
===========================  ==========  ==========  ==========

The lane comes to 45,680 cells with two transform units, which is the
highest value of the range, and to 34,235 with one. Two units come nearest
the planned 70,000 cells, so ``U`` is 2. The planned lane size is corrected
to about 46,000 cells. The top comes to 44,049 cells, above both the first
estimate of 20,000 and the revised 30,000. Its four 16-deep group record
FIFOs of 97 bits alone hold 6,208 flops, and the three sets of 256 segment
pointers, the group lists and the drain's row and word buffers make up most
of the rest. The top stays under the sign-off bar of 60,000 cells (1.5 times
the locked 40,000), so no function was cut and nothing was padded.

Of the cells that the kit update will ban, the lane holds 2,483 ``FAx1``, 1,135
XOR and XNOR cells, 161 majority cells and 127 SLVT flops, nearly all in the
transform units and the setup area multiplier. The top holds 787, mostly XOR
and XNOR cells in the pointer and Gray-code logic.

The top's estimate misses 714 ps by 75 ps on the path from a lane's
``slot_ready`` to ``export_ready``. At this synthesis the lane is a black box
without a timing view, so the lane's side of that path is not yet known.
Placement with the lane's placed view gives the real figure.

The synthesis log lines behind these figures are kept with the tool notes.
