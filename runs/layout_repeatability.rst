Layout repeatability
====================

The run record "Top: clock buffers in their regions, late lane clocks, grid ends and the
ECO's slew split" (section Runs) reported two builds of one placement that parted from the
tree stage on (-358.9 against -336.1 ps of setup after the tree's repair,
+16.9 against -34.1 ps at global route), and ``signoff/pending`` kept a rebuild that could
end a few ps short as an open item. Both levels were therefore laid out twice from
identical inputs at ``THREADS=8``, and every stage's DEF, database and figures were
compared. Every layout stage repeated exactly, at both levels. The differences came from
outside the layout steps: the top's netlist in a clean build, and the time stamps in the
GDS. Both are removed, and two clean builds now give the same files at every stage that
they reach.

Builds from one set of inputs
-----------------------------

Builds A and B ran the layout flow of commit ``903efaa`` one after the other, each from the
floorplan to the final database, with copies of the same kit, synthesized netlists and lane
views, in build folders of their own reached through the same ``build`` link. Build B ran
while other layout runs kept the machine busy (load average 14.7 on 15 cores).

=====  ======================  ==================  ================
Build  Started                 Top, floorplan to   Lane, floorplan
                                final               to final
=====  ======================  ==================  ================
A      24 December, 23:30      16 min 26 s         2 min 45 s
B      24 December, 23:55      18 min 27 s         2 min 52 s
=====  ======================  ==================  ================

The DEF of every stage was the same in both builds. The table gives the first 16 digits of
each file's sha256, as ``make compare-builds`` prints them.

==================  ================  ================  ================  ================
Stage               Top, build A      Top, build B      Lane, build A     Lane, build B
==================  ================  ================  ================  ================
synthesis           7687733b6b305bc6  7687733b6b305bc6  6995edea76a07575  6995edea76a07575
1_floorplan         89c074bd221d681e  89c074bd221d681e  848114b53dcacd64  848114b53dcacd64
2_scan_swap         983f4b7833ea4878  983f4b7833ea4878  ceb56d7627f3d383  ceb56d7627f3d383
3_pdn               7b7efb2846b93dfb  7b7efb2846b93dfb  68eef11453e9e25a  68eef11453e9e25a
4_1_global_place    4ca5e5b307bfa904  4ca5e5b307bfa904  c86d670d45785641  c86d670d45785641
4_2_scan_stitch     84371059f5a6ebad  84371059f5a6ebad  925f560ef63e330c  925f560ef63e330c
4_3_place           61c7459a7d9924a8  61c7459a7d9924a8  8e92ada57d986ae1  8e92ada57d986ae1
5_cts               eb30734bef6272c6  eb30734bef6272c6  9a4674fa007c7fb3  9a4674fa007c7fb3
6_1_global_route    e523f230078c641b  e523f230078c641b  2074955ae714f15a  2074955ae714f15a
6_2_route           b59a4e15911df800  b59a4e15911df800  d8414849c2c1cfd9  d8414849c2c1cfd9
6_3_eco             4cdf79ef12771bf0  4cdf79ef12771bf0  d8414849c2c1cfd9  d8414849c2c1cfd9
final               e18ff4a5d46f3b27  e18ff4a5d46f3b27  faf4c4bcd61b01cb  faf4c4bcd61b01cb
final.v             802244bcf3552eae  802244bcf3552eae  ea527dfc0e030ea2  ea527dfc0e030ea2
final.gds           b0c27b41f2e23c2b  b0c27b41f2e23c2b  b0469efd1d3526fd  b0469efd1d3526fd
==================  ================  ================  ================  ================

The lane's ECO found nothing to mend, so its ``6_3_eco`` DEF equals its routed one. The
databases (``.odb``) of all 22 stages, the SPEF files, the scan chain records and the stage
figures without their run time were the same as well. The top's figures after the tree's
repair were -350.0 ps of setup at SS in both builds, +12.4 ps after global route and
+7.8 ps at the end. The project's main build folder, made earlier from the same netlists
on another path, holds the same DEF at every stage.

Scheduling and thread count
---------------------------

To look for steps that depend on thread scheduling, the top's tree, global route, detailed
route and ECO stages were run again from build A's databases with their threads held to
two or three cores (``taskset``), and with fewer threads. Every run gave build A's DEF.

================  =======  =========  ======  ================
Stage             Threads  Cores      Time    DEF
================  =======  =========  ======  ================
5_cts             8        all        30 s    eb30734bef6272c6
5_cts             8        2          47 s    eb30734bef6272c6
5_cts             4        all        37 s    eb30734bef6272c6
5_cts             1        all        65 s    eb30734bef6272c6
6_1_global_route  8        3          251 s   e523f230078c641b
6_1_global_route  4        all        215 s   e523f230078c641b
6_2_route         8        3          313 s   b59a4e15911df800
6_2_route         4        all        250 s   b59a4e15911df800
6_3_eco           8        3          806 s   4cdf79ef12771bf0
================  =======  =========  ======  ================

No step of the layout tool was found that depends on scheduling, so no command is pinned
to one thread, and pinning costs no run time. The project's own Tcl was read for unordered
iteration as well. The placement regions, the ECO's split of slow nets and the choice
between units of equal votes go through Tcl arrays. Their order follows the names of nets
and units and is the same in every session. Objects are looked up by handle but never
ordered by it. The stage's ``clock seconds`` only gives ``elapsed_s`` in the figures, which the
comparison leaves out.

The earlier pair of builds
--------------------------

The two builds of that record were ``top_s4_a`` and ``top_s4_b``. According to the record
and the table of runs, ``top_s4_b`` was rebuilt from the floorplan with the M8
and M9 slivers of the grid dropped, so its database at placement was not that of
``top_s4_a``, although both placed alike (+37.9 ps, 82,655 cells). The tree stage and all
after it read the whole database, grid included. Neither database was kept, so that pair
cannot be compared again.

The top's netlist in a clean build
----------------------------------

The top's synthesis took the lane's view only where it already existed when make read the
makefiles (``LANE_LIB ?= $(wildcard ...)`` in ``tools/synth.mk``). In a clean build that
is never the case. A run of ``.ci/run`` in a fresh clone of commit ``4ac0fa5`` shows the
result. ``make route`` synthesized the top from the lane's RTL, with ``LANE_LIB`` and
``LANE_LEF`` empty, before the lane's views were written, and routed it. Synthesis
reported 48,997 cells, 17,796 of them registers, and a clock missed by 36 ps by its
estimate, and only then were the lane's views written.

The next call, ``make check-floorplan``, found the views newer than the netlist,
synthesized the top again from them (49,016 cells, the netlist of builds A and B) and laid
it out again through placement. That build then held a placement of one netlist and
routed stages of the other: its ``5_cts.sum`` names ``4_3_place.odb`` with sha256
``bd8bb99c...``, while the database beside it is ``e697fca3...``, the one of builds A and B.
Its routed check read the top at -0.7 ps of setup at SS, where builds A and B read +7.8 ps:

::

   FAIL setup worst slack at SS (ps): -0.7
   check_route: caribou_bin FAILED 1 checks

The views are now prerequisites of the top's netlist in every build, so make lays out the
lane and writes its views before it synthesizes the top. ``make -n route`` in an empty
build folder lists the views before the top's synthesis, which reads
``LANE_LIB=build/bin_lane/views/bin_lane_SS.lib``.

Time stamps in the GDS
----------------------

``flow/gds.py`` let KLayout write the time of writing into the library and cell headers
(BGNLIB and BGNSTR). The lane's GDS of the main build folder and of the fresh clone above came
from the same DEF and differed in those 352 headers alone. The merge now writes none, and
the GDS of builds A and B are byte-identical at both levels.

Synthesis
---------

``make synth`` was run twice in scratch builds with the same kit and lane views
(21 and 22 s). Both netlists of each level were the same, and the same as those of the
main build folder: ``6995edea76a07575`` for the lane and ``7687733b6b305bc6`` for the top.

Comparing two builds
--------------------

To compare your build with another, run ``make compare-builds OTHER=DIR``. It compares the
build folder with the other one, for both levels:
the synthesized netlist, the DEF of each of the 11 stages, the figures of the six stages
that record them (without ``elapsed_s``), the routed netlist and the GDS. It prints a
checksum table and fails on any difference and on any missing or unreadable file. On
builds A and B it printed ``40 same, 0 differ, 0 missing, 0 unreadable``. On a copy of
build B with one clock buffer of the top's tree stage moved by one site, and the lane's
GDS removed, it failed:

::

   bin_lane     layout/final.gds                 b0469efd1d3526fd missing          MISSING
   caribou_bin  layout/5_cts.def                 eb30734bef6272c6 9b0611068dbf75cc DIFFERS
   caribou_bin layout/5_cts.def: first difference at line 47268
     build:     - clkbuf_0__020049_ BUFx16f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 75438 51570 ) FS ;
     other:     - clkbuf_0__020049_ BUFx16f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 75492 51570 ) FS ;
   compare-builds: 38 same, 1 differ, 1 missing, 0 unreadable

``make test`` runs ``test-compare-builds``, which expects a pass on two small equal folders
whose run times differ, and a failure on an altered DEF, on a missing one and, with
``ECO=1``, on an altered ECO view. The lane's views (LEF, netlist and one Liberty a corner)
were added to the comparison after the builds above, and ``ECO=1`` adds, for each level, the
ECO's swapped synthesis netlist, the DEF and figures of its four stages, its netlist, GDS
and views.

Clean builds
------------

Builds E and F ran ``make route`` one after the other in empty build folders, kit and
synthesis included, on commit ``409b4a7`` with the two fixes and the comparison target
above. That commit's RTL, constraints and scan stitching are newer than those of builds A
and B. E started on 25 December at 00:57 and F at 01:23, and they took 26 and 25 minutes.
In both, make laid out the lane and wrote its views before it synthesized the top, which
read ``LANE_LIB=build/bin_lane/views/bin_lane_SS.lib``. Every file of the lane was the same
in both builds, from the netlist to the views and the GDS (``compare_builds.py --levels
bin_lane``: ``20 same, 0 differ, 0 missing, 0 unreadable``).

The top at this commit does not route clean. Detailed routing stopped in both builds on
the same 18 violations (14 shorts, 2 of cut spacing, one of corner spacing and one of
end-of-line spacing, most of them on M6 at x = 253 um, 20 to 33 um above the die's south
edge), so the ECO and final stages were not reached. The top's netlist, every stage's DEF
through global route, the route that the stage kept and the router's violation report were
the same in both builds:

======================  ================  ================
File                    Build E           Build F
======================  ================  ================
synthesis               2df77e6b4e86734a  2df77e6b4e86734a
1_floorplan             ae81de9f2eb9b980  ae81de9f2eb9b980
2_scan_swap             052c5eaf3c84a83f  052c5eaf3c84a83f
3_pdn                   1df4feb4d0e56200  1df4feb4d0e56200
4_1_global_place        131700e7b2e75063  131700e7b2e75063
4_2_scan_stitch         f6cbc8d869e1ef09  f6cbc8d869e1ef09
4_3_place               1dc80e541190958b  1dc80e541190958b
5_cts                   aec63fd10be1b4ae  aec63fd10be1b4ae
6_1_global_route        f6e03f3955a6528d  f6e03f3955a6528d
6_2_route_failed        7176b096ac068cb6  7176b096ac068cb6
6_2_route_drc.rpt       da4eb4e3878043c1  da4eb4e3878043c1
======================  ================  ================

After build F, ``make check-floorplan`` ran the two floorplan checks and rebuilt nothing,
where the CI run of ``4ac0fa5`` had synthesized and placed the top again at that point.

Before and after
----------------

==============================  ======================================  ========================
Item                            Before                                  After
==============================  ======================================  ========================
top's netlist, clean build      from the lane's RTL (48,997 cells),     from the lane's views
                                synthesized again from the views        in the first call, and
                                (49,016 cells) and placed again by      not rebuilt by the next
                                the next make call
GDS of two merges of one DEF    352 headers differ                      byte-identical
next make call, clean build     synthesis and placement of the top      nothing rebuilt
                                again
==============================  ======================================  ========================

Builds of the signed-off commit
-------------------------------

The layouts that were signed off with the SRAM gate (run record "Layouts with the SRAM
gate") were built in the project's main build folder, stage by stage, as the flow
changed. A clone of commit ``934f130`` then ran ``make route`` at ``THREADS=8`` from an
empty build folder, and ``make compare-builds`` set it beside the main build: 40 of 40
files the same, the synthesized netlists, every stage's DEF and figures, the final
netlists and the GDS of both levels. Later commits up to the one the README names
change documents and records only.

=============  ================================  ================  ================  ======
Level          File                              Clean build       Main build        Result
=============  ================================  ================  ================  ======
bin_lane       synth/bin_lane.v                  d17c1ab548dc81d9  d17c1ab548dc81d9  same
bin_lane       layout/1_floorplan.def            8abbceb6bc8a3cda  8abbceb6bc8a3cda  same
bin_lane       layout/2_scan_swap.def            68088f0fd62cb20d  68088f0fd62cb20d  same
bin_lane       layout/3_pdn.def                  f7179151d9607026  f7179151d9607026  same
bin_lane       layout/4_1_global_place.def       7c9e8792dc6f5468  7c9e8792dc6f5468  same
bin_lane       layout/4_2_scan_stitch.def        5c96c9dd9f9ae118  5c96c9dd9f9ae118  same
bin_lane       layout/4_3_place.def              47a8922704d6a8b4  47a8922704d6a8b4  same
bin_lane       layout/5_cts.def                  7589ab7aa16c955c  7589ab7aa16c955c  same
bin_lane       layout/6_1_global_route.def       6b6fd31d25faeff8  6b6fd31d25faeff8  same
bin_lane       layout/6_2_route.def              be64df20b3b4f1a9  be64df20b3b4f1a9  same
bin_lane       layout/6_3_eco.def                968fb974baed9c01  968fb974baed9c01  same
bin_lane       layout/final.def                  707fb35f23243c85  707fb35f23243c85  same
bin_lane       layout/final.v                    a2667471c2744733  a2667471c2744733  same
bin_lane       layout/final.gds                  0129e9f671e9a3d5  0129e9f671e9a3d5  same
caribou_bin    synth/caribou_bin.v               d116dde925aad7bc  d116dde925aad7bc  same
caribou_bin    layout/1_floorplan.def            06e36e49c83f5f44  06e36e49c83f5f44  same
caribou_bin    layout/2_scan_swap.def            42d77db6a7eee38b  42d77db6a7eee38b  same
caribou_bin    layout/3_pdn.def                  5f0f93e1fad71d9c  5f0f93e1fad71d9c  same
caribou_bin    layout/4_1_global_place.def       8dd3a830b5c7928e  8dd3a830b5c7928e  same
caribou_bin    layout/4_2_scan_stitch.def        6734c20594dcceaf  6734c20594dcceaf  same
caribou_bin    layout/4_3_place.def              1710d4055b853eb7  1710d4055b853eb7  same
caribou_bin    layout/5_cts.def                  96ef4a74fdc27a4a  96ef4a74fdc27a4a  same
caribou_bin    layout/6_1_global_route.def       b976a1aa1e3caad1  b976a1aa1e3caad1  same
caribou_bin    layout/6_2_route.def              18e18decd297d49c  18e18decd297d49c  same
caribou_bin    layout/6_3_eco.def                f59bee0bb483c058  f59bee0bb483c058  same
caribou_bin    layout/final.def                  a219eecb8b2c9f55  a219eecb8b2c9f55  same
caribou_bin    layout/final.v                    88501ccb0fe5bcc6  88501ccb0fe5bcc6  same
caribou_bin    layout/final.gds                  caa376439cbb3ed4  caa376439cbb3ed4  same
=============  ================================  ================  ================  ======

The scan flush, the four-state check, the equivalence proofs and the floorplan and routed
checks were run on the clean build and passed. A second clean clone, of commit
``c962673`` (records only since ``934f130``), ran ``.ci/run`` with an empty ``HOME``: 16 of
16 steps passed in 2,736 s, and ``make compare-builds`` set its build beside the first
clean one with 40 of 40 files the same. Three builds of this code, two of them from empty
folders, hold the same netlists, stage DEFs, figures and GDS.

Clean build through sign-off and the ECO
----------------------------------------

A clone of the project ran ``make signoff`` at ``THREADS=8`` in an empty build folder, with
an empty ``HOME``, on 25 December from 12:37. The target builds both levels to GDS, signs
each off whole, runs the own checks, builds the kit update, runs both ECOs, signs both
ECO configurations off whole and runs ``make eco-checks``. Its verdicts match those of the
README's table:

=============================================  ====================================  ======================
Step of ``make signoff``                       Verdict in the clean clone            README
=============================================  ====================================  ======================
``signoff run signoff/bin_lane.toml``          SIGNOFF PASS, 28 checks               PASS, 28 checks
``signoff run signoff/caribou_bin.toml``       SIGNOFF PASS, 29 checks               PASS, 29 checks
own checks before the update                   all pass, flat +3.4 / +2.1 ps         the same
``make eco-bin_lane``, ``eco-caribou_bin``     0 banned instances at both levels     0 and 0
``signoff run signoff/bin_lane_eco.toml``      SIGNOFF PASS, 29 checks               PASS, 29 checks
``signoff run signoff/caribou_bin_eco.toml``   SIGNOFF PASS, 30 checks               PASS, 30 checks
``make eco-checks``                            all pass, flat +3.4 / +1.5 ps         the same
=============================================  ====================================  ======================

The sign-off figures before the update equal those of the runs of record to the last digit
(lane +6.0 and +2.1 ps, top +3.5 and +2.5 ps, drops 0.347% and 1.424% on VDD), and
the summed drop read 1.772% and 1.228%. From the first call's start at 12:37 to the end of
the second at 16:19 the run took 3 hours and 42 minutes, beside other runs on the same
machine.

How the run went:

- The clone was made at commit ``18f8b81``. Its first call built both levels to GDS and
  stopped at the lane's first sign-off run, whose folder held a report that a process of
  an earlier, stopped run in a removed folder of the same path had written. That folder
  was removed and ``make signoff`` was called again. Make found every layout stage
  built and rebuilt none, and went on.
- While that call ran its first two sign-off runs, the clone was moved forward to commit
  ``48856de``. The commits between change the ECO's views script, flat timing's choice of
  parasitics and its timer settings, the post-ECO checks' work folders and documents.
  No layout stage before the ECO and no sign-off configuration reads any of them
  (``git diff --stat 18f8b81 48856de``). The own checks, the kit update, both ECOs,
  their sign-off runs and ``make eco-checks`` ran with the files of ``48856de``.

``make compare-builds ECO=1`` then set the clean build beside the main build folder, in
which the same ECO had been run by ``make eco-bin_lane`` and ``make eco-caribou_bin``:

=============  ================================  ================  ================  ======
Level          File                              Clean build       Main build        Result
=============  ================================  ================  ================  ======
bin_lane       layout/final.def                  707fb35f23243c85  707fb35f23243c85  same
bin_lane       layout/final.gds                  0129e9f671e9a3d5  0129e9f671e9a3d5  same
bin_lane       eco/final.def                     0915c88151f52561  0915c88151f52561  same
bin_lane       eco/final.v                       9bf1250587e5173a  9bf1250587e5173a  same
bin_lane       eco/final.gds                     cc22ba47425d7fbe  cc22ba47425d7fbe  same
bin_lane       eco/views/bin_lane_SS.lib         e9fee57088574686  e9fee57088574686  same
caribou_bin    layout/final.def                  a219eecb8b2c9f55  a219eecb8b2c9f55  same
caribou_bin    layout/final.gds                  caa376439cbb3ed4  caa376439cbb3ed4  same
caribou_bin    eco/final.def                     bb728aa2db487197  bb728aa2db487197  same
caribou_bin    eco/final.v                       66cc32f3d2d179e1  66cc32f3d2d179e1  same
caribou_bin    eco/final.gds                     3e4671414d944a25  3e4671414d944a25  same
caribou_bin    eco/views/caribou_bin_SS.lib      6ff6718d3850aa09  6ff6718d3850aa09  same
=============  ================================  ================  ================  ======

All 77 files compared were the same (``77 same, 0 differ, 0 missing, 0 unreadable``): the
synthesized netlists, every layout stage's DEF and figures, the final netlists, GDS and
lane views before the update, and the ECO's swapped synthesis netlists, the DEF and
figures of its four stages, its netlists, GDS and views at both levels. The closed layouts
are those of commit ``934f130`` signed off before, so the clean build also repeats the
layouts that the pre-ECO sign-off runs of the README were made on.

What was not checked
--------------------

- The whole flow ran at 8 threads only. Other thread counts were tried on the top's tree,
  global route and detailed route stages, not on the others or the lane.
- The pictures and the lane's views were not compared in builds A and B, which took the
  views as copies.
- The equivalence targets still take the lane's view only where it exists when make
  starts (``tools/equiv.mk``). This chooses how a check is set up, not a layout.
- At commit ``409b4a7`` the top's ECO and final stages were not reached, since its
  detailed route does not close. Those stages repeat at commit ``903efaa`` (builds A
  and B).
- No sign-off was run on builds A to F. One other machine was tried, with the same tool
  versions (Rebuild on another machine, below); no other tool version was tried.

Top from the new order unit
---------------------------

The rehearsal of the CI run on a clean clone of commit ``2bde9f1`` (``.ci/run`` with an
empty ``HOME``, 18 steps passed) laid out both levels again from nothing at 8 threads.
Its files were set beside those of the build in which run ``top_s11_c`` was made and
signed off:

=============  ==========================  ================  ================  ======
Level          File                        This build        CI clone          Result
=============  ==========================  ================  ================  ======
bin_lane       synth/bin_lane.v            d17c1ab548dc81d9  d17c1ab548dc81d9  same
bin_lane       layout/final.def            707fb35f23243c85  707fb35f23243c85  same
bin_lane       layout/final.v              a2667471c2744733  a2667471c2744733  same
bin_lane       layout/final.gds            0129e9f671e9a3d5  0129e9f671e9a3d5  same
caribou_bin    synth/caribou_bin.v         14b8f50ca4435807  14b8f50ca4435807  same
caribou_bin    layout/final.def            24893b4084690770  24893b4084690770  same
caribou_bin    layout/final.v              d0ee24a6b44b3c25  d0ee24a6b44b3c25  same
caribou_bin    layout/final.gds            9990941453ed7db3  9990941453ed7db3  same
=============  ==========================  ================  ================  ======

The ``final.spef`` files differ only in their ``*DATE`` line. The CI run does not take
the ECO, so the ECO's files were built once, and ``make compare-builds`` was not run on
this pair.

Rebuild on another machine
--------------------------

The build folder of the runs above was lost with its machine. On a new machine with the
same tool versions (``tools/README.rst``), an empty build folder was filled from commit
``cdbb090``, whose layout and ECO scripts are those of ``2bde9f1``, by ``make THREADS=8
route-bin_lane views``, ``make THREADS=8 route-caribou_bin``, ``make THREADS=8
eco-bin_lane`` and ``make THREADS=8 eco-caribou_bin``. The files were set beside the
digests that this record gives above for the signed-off build and the CI clone, and beside
the lane ECO of run ``lane_eco_s9``:

=============  ==========================  ================  ================  ======
Level          File                        Earlier build     New machine       Result
=============  ==========================  ================  ================  ======
bin_lane       synth/bin_lane.v            d17c1ab548dc81d9  d17c1ab548dc81d9  same
bin_lane       layout/final.def            707fb35f23243c85  707fb35f23243c85  same
bin_lane       layout/final.v              a2667471c2744733  a2667471c2744733  same
bin_lane       layout/final.gds            0129e9f671e9a3d5  0129e9f671e9a3d5  same
bin_lane       eco/final.def               0915c88151f52561  0915c88151f52561  same
bin_lane       eco/final.v                 9bf1250587e5173a  9bf1250587e5173a  same
bin_lane       eco/final.gds               cc22ba47425d7fbe  cc22ba47425d7fbe  same
caribou_bin    synth/caribou_bin.v         14b8f50ca4435807  14b8f50ca4435807  same
caribou_bin    layout/final.def            24893b4084690770  24893b4084690770  same
caribou_bin    layout/final.v              d0ee24a6b44b3c25  d0ee24a6b44b3c25  same
caribou_bin    layout/final.gds            9990941453ed7db3  9990941453ed7db3  same
=============  ==========================  ================  ================  ======

The top's ECO of run ``top_eco_s11`` had no digest written down before. On the new machine
its log gave the same replacements (652 banned instances), the same single split of a load
over its slew limit and the same setup and hold (+17.7 ps at SS, +6.9 ps at FF) as the
earlier build, and its files read:

=============  ==========================  ================
Level          File                        New machine
=============  ==========================  ================
caribou_bin    eco/synth.v                 363032bf1a426ae2
caribou_bin    eco/final.def               5e3183d615657179
caribou_bin    eco/final.v                 1be95c11cfb5f936
caribou_bin    eco/final.gds               ec809e5bdcf0a3ba
=============  ==========================  ================

These are the first 16 digits of each file's sha256. ``make compare-builds`` was not run,
since the earlier build folder is gone.

Clean clone of the order unit's group list
------------------------------------------

``make signoff`` in a clean clone at commit ``e92acb3`` and the CI rehearsal in another
clean clone of a later commit with the same RTL and scripts built the top of run
``top_s13`` with the same files, and the lane once more with the same files as every
earlier build. ``make signoff`` also built the lane ECO with the same DEF and GDS as run
``lane_eco_s9``. CI runs no ECO, so the top ECO of run ``top_eco_s13`` was built once.

=============  ==========================  =============================  ================
Level          File                        ``make signoff``               CI rehearsal
=============  ==========================  =============================  ================
bin_lane       layout/final.def            707fb35f23243c85               707fb35f23243c85
bin_lane       layout/final.gds            0129e9f671e9a3d5               0129e9f671e9a3d5
bin_lane       eco/final.def               0915c88151f52561               not built
bin_lane       eco/final.gds               cc22ba47425d7fbe               not built
caribou_bin    synth/caribou_bin.v         d516e9d7caaf7a10               d516e9d7caaf7a10
caribou_bin    layout/final.def            07c4ccd3ec3c87b3               07c4ccd3ec3c87b3
caribou_bin    layout/final.v              44cca32533538b53               44cca32533538b53
caribou_bin    layout/final.gds            f7f65e358dd81b75               f7f65e358dd81b75
caribou_bin    eco/final.def               9c9e5f1119838dfb               not built
caribou_bin    eco/final.gds               c2f4da9b3e88d7aa               not built
=============  ==========================  =============================  ================

Main build and clean clone of ungated chain ends and split clock leaves
-----------------------------------------------------------------------

The project's main build folder, with the layout scripts of commit ``d198ab1``, and the CI
rehearsal in a clean clone of commit ``8451ac3``, whose scripts differ from them in comments
alone, built the top of run ``top_s14`` with the same files, and the lane once more with the
same files as every earlier build. The main build also made the lane ECO with the same DEF
and GDS as run ``lane_eco_s9``. CI runs no ECO, so the top ECO of run ``top_eco_s14`` was
built once. The synthesis netlist of the top is that of run ``top_s13``.

=============  ==========================  =============================  ================
Level          File                        Main build                     CI rehearsal
=============  ==========================  =============================  ================
bin_lane       layout/final.def            707fb35f23243c85               707fb35f23243c85
bin_lane       layout/final.gds            0129e9f671e9a3d5               0129e9f671e9a3d5
bin_lane       eco/final.def               0915c88151f52561               not built
bin_lane       eco/final.gds               cc22ba47425d7fbe               not built
caribou_bin    synth/caribou_bin.v         d516e9d7caaf7a10               d516e9d7caaf7a10
caribou_bin    layout/final.def            31effd8ac63424ad               31effd8ac63424ad
caribou_bin    layout/final.v              aac036e945306c63               aac036e945306c63
caribou_bin    layout/final.gds            870f8069dd92d04f               870f8069dd92d04f
caribou_bin    eco/final.def               909e29a97203702b               not built
caribou_bin    eco/final.gds               ab926bb2c5aedf66               not built
=============  ==========================  =============================  ================

Clean clone through sign-off and both ECOs
------------------------------------------

``make signoff`` in a clean clone of commit ``ecf56c6`` (28 December 2026, a build folder of
its own, eight threads), whose layout and ECO scripts are those of the main build above,
built every file below equal to the main build's: the lane and the top before the update
(runs ``lane_s7_c`` and ``top_s14``) and both ECOs (runs ``lane_eco_s9`` and
``top_eco_s14``).

=============  ==========================  =============================  ================
Level          File                        Main build                     Clean clone
=============  ==========================  =============================  ================
bin_lane       layout/final.def            707fb35f23243c85               707fb35f23243c85
bin_lane       layout/final.gds            0129e9f671e9a3d5               0129e9f671e9a3d5
bin_lane       eco/final.def               0915c88151f52561               0915c88151f52561
bin_lane       eco/final.gds               cc22ba47425d7fbe               cc22ba47425d7fbe
caribou_bin    synth/caribou_bin.v         d516e9d7caaf7a10               d516e9d7caaf7a10
caribou_bin    layout/final.def            31effd8ac63424ad               31effd8ac63424ad
caribou_bin    layout/final.v              aac036e945306c63               aac036e945306c63
caribou_bin    layout/final.gds            870f8069dd92d04f               870f8069dd92d04f
caribou_bin    eco/final.def               909e29a97203702b               909e29a97203702b
caribou_bin    eco/final.gds               ab926bb2c5aedf66               ab926bb2c5aedf66
=============  ==========================  =============================  ================
