Equivalence and flat timing
===========================

Two checks follow the layout of each level. The equivalence check proves that the last
netlist of the flow does what the RTL says, after scan insertion, clock trees, repair
buffers and fill. Flat timing times the top with the four lanes' routed netlists in
place of their timing models, so that paths and clock arrivals across the partition
boundary are seen as one design. Both read the build folders and never start a layout
stage, so you run them after ``make place`` or ``make route``.

Equivalence
-----------

Each level is proved on its own. The reference is written from the files that
``designs/<level>.json`` lists, and the netlist is the newest that layout has written:

- ``build/<level>/layout/final.v`` when it exists and is not older than
  ``4_3_place.odb``,
- else a netlist written from ``build/<level>/layout/4_3_place.odb`` into
  ``build/<level>/equiv/placed.v``.

A ``final.v`` older than the placement belongs to an earlier layout, so the placed netlist
is proved instead and the run says so.

Synthesis is run once more with its inner stages kept, under the same settings as
``make synth``, and the stages guide the proof. This run is repeated whenever a source is
newer than the stages or its netlist no longer matches ``build/<level>/synth/<level>.v``,
and it prints whether the two netlists are the same. When they differ, the stages belong
to another synthesis than the one that layout started from, and the proof can take longer
or stay open. Rerun synthesis before layout to avoid this.

==========================  ==================================================
Command                     Result
==========================  ==================================================
``make equiv-bin_lane``     proof of the lane
``make equiv-caribou_bin``  proof of the top
``make equiv``              both levels
``make test-equiv``         the check run on a netlist with one gate changed
==========================  ==================================================

``EQUIV_THREADS`` (3) sets the threads and ``EQUIV_WALL_S`` (3600) the time limit of one
proof. Only a proof that ends in "equivalent" passes. No answer within the limit fails
the target, as does a missing netlist or reference.

Files
~~~~~

Everything is written under ``build/<level>/equiv``.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``synth/``, ``stages/``             synthesis run with its inner stages
``input/ref.v``, ``ref.v.boxes``    reference from the RTL, and the black boxes
``input/findings.txt``              what the reference writer noted in the RTL
``input/equiv.v``                   copy of the netlist that is proved
``equiv.yaml``                      job of the proof
``equiv.out``, ``equiv.log``        progress, verdict and diagnosis
``equiv.result``                    level, netlist, exit status, seconds, verdict
==================================  ==============================================

How the proof is set up
~~~~~~~~~~~~~~~~~~~~~~~

- ``scan_en`` is held at 0, which is the functional mode. The scan chains exist only in
  the layout, so ``scan_out`` is removed from the reference and from the copy of the
  netlist, where it becomes a plain wire.
- Fill, tap and decap cells (instances without connections) are dropped from the copy,
  since some of them have no Liberty model.
- The SRAMs are compared at their pins. At the top, ``bin_lane`` is a black box in both
  designs, so the top's proof says nothing about the lanes' contents, which the lane's own
  proof covers. Synthesis of the top reads the lane's timing view
  (``build/bin_lane/views/bin_lane_SS.lib``) once layout has written it, and the proof
  reads the same view, because the inner stages name ``bin_lane`` as a library cell.
  Without the view, the lane is a black box made from its RTL ports.
- The netlist's registers need not pair one to one with the RTL's, and the RTL may power
  up in any state that matches the netlist. At the top, ``core_rst_n`` and
  ``raster_rst_n`` are held low for the first 16 ticks.
- The lane has one clock. The top has two, and the rule on glitches of clocks and resets
  is turned off there, so glitches and the clock domain crossings are not checked by the
  proof. The crossings are covered by the constraints and the testbench.
- In the lane, an ``x`` in the RTL (a ``case`` without default, for example) must be
  matched by the netlist for every value that it can take. At the top, an ``x`` may take
  any value, because the request queues of the bin writer are read past their sixth
  entry, where the RTL gives ``x`` and synthesis chooses a value in states that the design
  never reaches. ``input/findings.txt`` lists the ``x`` places. The top's allowed places
  are listed with the proof's set-up, and a new one stops the proof until it is reviewed.
  A pass of the top therefore says nothing about the values at those places.

Runs to date
~~~~~~~~~~~~

All runs used 3 threads on 23 December.

=============  ================================  ==========  ===================================
Level          Netlist                           Time        Verdict
=============  ================================  ==========  ===================================
bin_lane       routed, layout of 16:03           17 s        equivalent
bin_lane       routed, layout of 17:22           17 s        equivalent
bin_lane       17:22, one buffer inverted        56 s        not equivalent, at ``prim_valid``
caribou_bin    placed, stages unread             1,112 s     no answer
caribou_bin    placed, stages read               998 s       no answer
caribou_bin    routed, reset named               1,081 s     no answer, time share used up
caribou_bin    placed, reset named, unset
               registers chosen after reset      1,296 s     no answer, time share used up
caribou_bin    synthesized, x matched            797 s       no answer
caribou_bin    synthesized, x as don't-care      14 s        equivalent
caribou_bin    routed, layout of 22:25           13 s        equivalent
caribou_bin    placed, layout of 22:25           15 s        equivalent
caribou_bin    22:25, one buffer inverted        117 s       not equivalent, at ``refetch_valid``
=============  ================================  ==========  ===================================

The last five runs used 4 threads. The earlier runs of the top gave no answer because the
netlist had to match every value of the ``x`` that the RTL reads past the end of each
lane's request queue. That needed the invariant that the read index stays below 6, which
the search did not find. On the synthesized netlist every point that it could not prove
had the read index at 6. With the ``x`` taken as a don't-care, the top is proved in about
13 s. The stage synthesis took about 10 s at each level and is not counted above.

Failing on purpose
~~~~~~~~~~~~~~~~~~

``make test-equiv`` copies the lane's netlist, turns the buffer that drives
``prim_valid`` into an inverter of the same drive, and runs the proof. The target passes
only when the proof ends with "not equivalent" and names ``prim_valid``. The changed copy
is deleted after the run. Set ``EQUIV_TEST_LEVEL=caribou_bin`` to do the same at the top,
at ``refetch_valid``.

Flat timing
-----------

``make flat-timing`` reads the top's netlist and the lane's, links the top flat with the
lane's netlist in each of ``u_lane0`` to ``u_lane3``, and reads each level's extracted
parasitics, the lane's once for each instance. The top's SDC of each mode is then read
with the clock trees taken as built, so every clock propagates through both levels.
One session is run for each corner and mode, and no session loads two corners.

=======  ======  =========================================================
Corner   Mode    Reported
=======  ======  =========================================================
SS       func    setup and hold: worst slack and total negative slack
SS       shift   the same
FF       func    the same
FF       shift   the same
=======  ======  =========================================================

Each session also reports the earliest and the latest arrival of ``core_clk`` at the
top's flip-flops and at the lanes' flip-flops, and of ``raster_clk`` at the top's. Clock
gates and SRAMs are left out, because they are not sinks of the trees. The difference
between the two levels' arrivals shows how much of the lanes' own tree the top's tree has
to make up.

Inputs
~~~~~~

==========================  ===========================================================
Input                       Taken from
==========================  ===========================================================
cell libraries              ``build/kit/kit.tcl``, the corner of the session only
top netlist                 ``build/caribou_bin/layout/final.v``
lane netlist                ``build/bin_lane/layout/final.v``
parasitics                  ``build/signoff/<level>/parasitics/<corner>.spef``, else
                            ``build/<level>/layout/final.spef``
constraints                 ``constraints/caribou_bin.func.sdc``, ``caribou_bin.shift.sdc``
==========================  ===========================================================

Sign-off's parasitics are taken only where that run's report lists the digest of the
level's ``final.def`` among its inputs, so that a run of an earlier layout is never read
for this one, and the session's log names the file it read. The sessions time with
sign-off's timer settings (``tools/final_timing.tcl``), which take the inputs of a gate on
one net one by one. A missing input stops the session with an error, and the target fails. So
does a cell type of the netlists that no library read holds, other than fill and tap
cells, which the link would otherwise leave as an empty box.

Until the top is routed, its netlist is written from ``4_3_place.odb`` and its own wires
have no parasitics. The summary then begins with ``ESTIMATE``. Before the clock tree is
built, the top's clock nets drive thousands of pins through no buffer, so clock arrivals
and slacks of such a run are far off. ``FLAT_TOP_STAGE=5_cts`` takes the top's netlist
after its clock tree instead, which gives a closer estimate.

Results are written to ``build/flat``: ``summary.txt`` and ``summary.json`` for all
sessions, and for each session ``<mode>_<corner>.log`` with its progress and
``<mode>_<corner>.rpt`` with the five worst paths of each group, the clock latency and
the skew. ``FLAT_THREADS`` (3) sets the threads.

Latest run
~~~~~~~~~~

The routed top and lanes of commit ``330686d`` (runs ``top_s7_d`` and ``lane_s7_c``), each
with sign-off's parasitics, with port budgets counted from the top's own registers
(``runs/flat_timing.txt``).

==========  ============  ===========  ============  ==========
Session     Setup worst   Setup TNS    Hold worst    Hold TNS
==========  ============  ===========  ============  ==========
func SS     3.4           0.0          21.7          0.0
func FF     168.2         0.0          2.1           0.0
shift SS    156.6         0.0          21.7          0.0
shift FF    444.6         0.0          2.1           0.0
==========  ============  ===========  ============  ==========

==================  ===========  ===========  ===========  ===========
Arrival at          SS earliest  SS latest    FF earliest  FF latest
==================  ===========  ===========  ===========  ===========
core_clk, top       511.9        670.8        293.7        408.5
core_clk, lanes     503.1        661.3        293.5        389.5
raster_clk, top     355.5        454.1        199.5        272.3
==================  ===========  ===========  ===========  ===========

All times are in ps. The worst setup path at SS ends in the top's export steer, as in the
top's own timing, and the worst hold path at FF runs into an SRAM data pin of a lane's
position store, as in the lane's own. A run on the earlier layouts counted the port
budgets from the mean arrival of all flops, the lanes' included, and read -1.3 ps of hold
on five ``scan_in`` paths, because their input delay then started from a lane register
at 306.8 ps. Each session took under 20 s with 3 threads.

What the flat run leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Fill and tap cells have no timing and become empty boxes.
- Crosstalk and the TT corner are not timed. The kit update's wire capacitance is timed
  on the ECO layouts by ``make flat-timing-eco`` (chapter Scan flush and unknown outputs,
  section Checks of the ECO layouts).
