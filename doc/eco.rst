ECO
===

The foundry's late kit release is absorbed by an ECO on the routed layouts of both
levels, without new synthesis, as the plan sets out in its section Room for the kit
update. The release bans some cells and makes wires heavier. The ECO swaps the banned
instances for allowed ones, repairs timing on the heavier wires and signs both levels off
against the updated views. The ECO stage itself is not written yet. Its input, the
updated kit, is built and checked as described here.

Kit update
----------

The kit update is a second run-time copy of the installed ASAP7 kit, written at build
time beside the pre-ECO copy. ``flow/kit_update.py`` first builds the copy from the
installed files exactly as ``make kit`` does, and then applies the two changes of the
release to it. Nothing installed is edited, and no kit file is committed. The pre-ECO kit
in ``build/kit`` is left as it is, so the current flow builds the same layouts as before,
and only a later ECO stage reads the update.

Banned cells
~~~~~~~~~~~~

The release bans the weakest drive of each XOR, XNOR, majority and full-adder cell in
LVT, RVT and SLVT, and every SLVT sequential cell. The script finds these cells by
function. It parses the output functions of every cell in each corner's Liberty files,
computes their truth tables and classes the cell as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Function of the cell
     - Banned in each of LVT, RVT, SLVT
   * - ``XOR2``
     - one output, the exclusive OR of two inputs
     - ``XOR2xp5``
   * - ``XNOR2``
     - one output, its complement
     - ``XNOR2xp5``
   * - ``MAJ``
     - one output, the majority of three inputs
     - ``MAJx2``
   * - ``MAJI``
     - one output, its complement
     - ``MAJIxp5``
   * - ``FA``
     - two outputs over three inputs, a sum (or its complement) and a carry (or its
       complement)
     - ``FAx1``
   * - sequential
     - a flop, latch, state table or clock gate group (SLVT only)
     - all 33 SLVT cells of the SEQ library

Within each class and flavour the cell with the lowest drive in its name is banned. This
is the rule of the cell counter, which counts the banned instances after every synthesis,
and the script calls it with the class found from the functions in place of the family
found from the name. The half adder ``HAxp5`` has an XNOR output, but as a cell with two
outputs over two inputs it is in no class and stays allowed. Every corner must give the
same list, and every class must be found in every flavour, or the script stops. The
release bans 48 cells, and the script prints each of them.

A banned cell is ``dont_use`` in the flow. The flow's Liberty copies under ``lib`` keep
it, so that the ECO can still time the instances that it replaces. The Liberty files that
the ECO's sign-off reads are under ``lib_eco``, with the banned cells taken out. The SLVT
sequential library loses every cell and is left out of that folder, because the timer
warns on a library without cells.

Wire capacitance
~~~~~~~~~~~~~~~~

The release raises wire capacitance by 10% on M1 to M4 and by 6% on M5 to M7. The script
scales it in every view that the flow and sign-off read.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Change
   * - estimates
     - ``rc/setRC.tcl``
     - ``-capacitance`` of ``set_layer_rc`` on M1 to M7, and of ``set_wire_rc -signal``
       and ``-clock`` by 1.10
   * - extraction
     - ``rc/rcx_patterns.rules``
     - coupling and fringe columns of the ``OVER``, ``UNDER``, ``DIAGUNDER`` and
       ``OVERUNDER`` tables of Metal 1 to 7
   * - technology LEF
     - ``lef/asap7_tech_1x_201209.lef``
     - ``CAPACITANCE CPERSQDIST`` and ``EDGECAPACITANCE`` of M1 to M7 where given

Resistance, vias, M8, M9 and the spacing columns of the rules stay as they are. The
``set_wire_rc`` lines give no layer, so they take the larger factor, which never
underestimates a wire on M1 to M7. ASAP7 has one set of extraction rules, which the flow
and sign-off read at SS, TT and FF alike, so one rules file serves all three corners. The
installed technology LEF gives no capacitance in any layer, so no step reads capacitance
from it and its copy is unchanged.

Outputs
~~~~~~~

``make kit-update`` writes ``build/kit_update``. It holds everything that ``make kit``
writes, with the files below edited or added.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``banned.tsv``
     - the banned cells with their class and flavour
   * - ``kit.tcl``, ``kit.mk``
     - the lists of the pre-ECO kit, pointing into the update, and ``kit_dont_use``
       (``KIT_DONT_USE``) and ``kit_eco_libs(<corner>)`` (``KIT_ECO_LIBS_<corner>``)
   * - ``lib_eco/<corner>/``
     - every standard-cell Liberty file of the corner that keeps a cell, without the
       banned cells (files without a banned cell are links to the flow's copy)
   * - ``<corner>.eco.libs``
     - the corner's ECO Liberty files and the SRAM's, one a line
   * - ``rc/setRC.tcl``, ``rc/rcx_patterns.rules``
     - the scaled estimates and extraction rules
   * - ``manifest.json``
     - every file written, with its source, digest and edits, and the release's factors
       and banned cells under ``updates``

Running it
~~~~~~~~~~

You build and check the update with these targets. None of them touches ``build/kit`` or
the layouts.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make kit-update``
     - writes ``build/kit_update`` (about 20 s) and prints the banned cells and every edit
   * - ``make check-kit-update``
     - compares the update with ``build/kit``
   * - ``make test-kit-update``
     - runs the check on the update, on a wrongly scaled copy and on a missing folder, and
       fails unless the first passes and the others fail (part of ``make test``)
   * - ``make kit-update-nets``
     - extracts two routed nets of the lane with the old and the new rules and checks
       their capacitance (CI runs it on the lane that it routes)

The check holds the capacitance ratio of every layer in the estimates, the rules and the
technology LEF to 1.10 on M1 to M4, 1.06 on M5 to M7 and 1.00 elsewhere, and every
resistance and via to 1.00, each within 0.001. It compares the banned list and
``kit_dont_use`` with the cells that the cell counter finds by name in the pre-ECO kit,
reads every ECO Liberty file for banned and missing cells, and compares the manifest with
the folder. The wrongly scaled copy has M3 scaled by 1.06, M8 scaled at all, the M2
resistance raised, ``FAx1`` of SLVT left out of the ban and ``XOR2xp5`` of RVT put back
into the SS Liberty, and the test expects each of these six faults to be reported.

``make kit-update-nets`` reads the lane's ``final.odb`` (``KIT_UPDATE_NETS_ODB`` names
another), measures the wire of every routed signal net on each layer and picks the
longest net wholly on M1 to M4 and the longest with at least 95% of its wire on M5 to
M7. Both are extracted with each rules file, and their wire capacitance is taken from the
SPEF totals, which hold no pin capacitance. A net's ratio must lie within 0.002 of
1 + 0.10 x (its share on M1 to M4) + 0.06 x (its share on M5 to M7). The lane routes on
M2 to M5, so its upper net lies on M5, with its pin stubs below.

A later release
~~~~~~~~~~~~~~~

When the installed kit is replaced by a later release, run ``make kit`` and
``make kit-update`` again, then ``make test-kit-update`` and ``make kit-update-nets``.
Because the cells are found by their functions, new or renamed drives are taken in
without any change. Give ``--platform`` to ``flow/kit_update.py`` when the kit is
installed outside ``$FLOW_HOME``.

When a release changes the factors or the banned classes, change them in three places:
``CAP_SCALE`` and ``WIRE_RC_SCALE`` in ``flow/kit_update.py``, ``UPDATE_FAMILIES`` in
``scripts/count_cells.py`` (which also sets what every synthesis counts as banned), and
``CAP_RATIO`` and ``WIRE_RC_RATIO`` in ``scripts/check_kit_update.py``. The check keeps
its own figures on purpose, so that a wrong factor in the script is caught. Note that
the ban of every SLVT sequential cell is part of the counter's rule.

The ECO's sign-off
~~~~~~~~~~~~~~~~~~

The sign-off configurations do not read the update yet. For the ECO, each level's
configuration needs a ``[[corner]]`` entry for each of SS, TT and FF (with its role),
whose ``lib`` names that corner's ECO Liberty (``build/kit_update/lib_eco/SS/*.lib``)
and whose ``rcx`` names ``build/kit_update/rc/rcx_patterns.rules``. ``signoff validate``
accepts such entries, but no sign-off run has used them. ``[platform]`` is not needed
while the technology LEF is unchanged. The ECO stage must also add ``kit_dont_use`` to
the ``dont_use`` list of its repairs, and the lane's views for the top must be written
again from the lane's ECO.
