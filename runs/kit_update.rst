Kit update
==========

The kit update was built from the installed ASAP7 kit with ``make kit-update``, checked
against a fresh pre-ECO kit with ``make check-kit-update`` and ``make test-kit-update``,
and shown on two routed nets of the lane with ``make kit-update-nets``, on the lane's
final database in the main tree's build folder, read and not written. The pre-ECO kit was
rebuilt in this build folder with ``make kit``; its files have the same digests as those
of the current build's kit. All runs used two threads.

Banned cells
------------

The script found the same 48 cells at SS, TT and FF:

::

   kit_update: SS: 48 cells banned
   kit_update: TT: 48 cells banned
   kit_update: FF: 48 cells banned
   kit_update: SS: 3 Liberty files written without the banned cells, 1 left out whole

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Banned
     - In the routed lane
     - In the routed top
   * - ``XOR2``
     - 3
     - ``XOR2xp5`` in LVT, RVT, SLVT
     - 703
     - 326
   * - ``XNOR2``
     - 3
     - ``XNOR2xp5``
     - 731
     - 296
   * - ``MAJ``
     - 3
     - ``MAJx2``
     - 102
     - 6
   * - ``MAJI``
     - 3
     - ``MAJIxp5``
     - 248
     - 14
   * - ``FA``
     - 3
     - ``FAx1``
     - 2,152
     - 51
   * - SLVT sequential
     - 33
     - 17 flops (8 of them scan flops), 6 latches, 10 clock gates
     - 14 (``SDFHx1``, ``SDFHx2``)
     - 2 (``SDFHx1``)
   * - all
     - 48
     -
     - 3,950
     - 695

The instance counts come from the cell counter on each level's ``final.v``. The top's
count leaves out its four lanes. These are the instances that the ECO has to replace.
The ban agrees with the cell counter's families, which find the same 48 cells by name.

Capacitance and resistance
--------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Estimate before (``set_layer_rc``)
     - After
     - Rules, capacitance
     - Resistance
   * - M1
     - 1e-10
     - 1.1e-10
     - x1.1000 (185 values)
     - x1.0000
   * - M2
     - 0.184542
     - 0.202996
     - x1.1000 (331)
     - x1.0000
   * - M3
     - 0.153955
     - 0.169351
     - x1.1000 (416)
     - x1.0000
   * - M4
     - 0.189434
     - 0.208377
     - x1.1000 (514)
     - x1.0000
   * - M5
     - 0.171593
     - 0.181889
     - x1.0600 (546)
     - x1.0000
   * - M6
     - 0.176146
     - 0.186715
     - x1.0600 (562)
     - x1.0000
   * - M7
     - 0.147030
     - 0.155852
     - x1.0600 (496)
     - x1.0000
   * - M8
     - not set
     - not set
     - x1.0000 (351)
     - x1.0000
   * - M9
     - not set
     - not set
     - x1.0000 (365)
     - x1.0000
   * - ``set_wire_rc -signal``
     - 0.173323
     - 0.190655
     -
     - x1.0000
   * - ``set_wire_rc -clock``
     - 0.144549
     - 0.159004
     -
     - x1.0000

Every via resistance (V1 to V8) is unchanged, and so are the rules' spacing columns and
their ``RESOVER`` tables. Each ratio is exact to four places, since the values are
written with six significant digits. The technology LEF gives no capacitance, and its
copy equals the installed file. The M1 estimate stays the kit's tiny placeholder.

Two nets
--------

The lane routes signals on M2 to M5. The longest net wholly on M1 to M4 and the longest
with at least 95% of its wire on M5 to M7 were picked from its 55,459 routed signal nets
and extracted with both rules files:

::

   nets: M1-M4 picks net1253, 74.05 um
   nets: M5-M7 picks net880, 103.88 um
   ok   net net1253 (M1-M4, 74.1 um, 100.0% on M1-M4, 0.0% on M5-M7): wire 12.0614 fF -> 13.2675 fF, x1.1000; x1.1000 by its layers, x1.10 stated
   ok   net net880 (M5-M7, 103.9 um, 3.7% on M1-M4, 96.3% on M5-M7): wire 16.8113 fF -> 17.8467 fF, x1.0616; x1.0615 by its layers, x1.06 stated

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (um) on M2, M3, M4, M5
     - Pins
     - Wire capacitance before (fF)
     - After (fF)
     - Ratio
     - Expected
   * - ``net1253``
     - 14.74, 30.40, 28.91, 0
     - 36
     - 12.0614
     - 13.2675
     - 1.1000
     - 1.1000
   * - ``net880``
     - 0.50, 0.22, 3.15, 100.01
     - 5
     - 16.8113
     - 17.8467
     - 1.0616
     - 1.0615

The upper net's ratio lies above 1.06 by the weight of its pin stubs on M2 to M4. The
figures are the SPEF totals, which hold no pin capacitance. In a separate session
``report_net`` after each extraction read the same wire capacitance and an unchanged pin
capacitance (11.87 to 13.46 fF on ``net1253``, 1.51 to 1.93 fF on ``net880``). With the
pins counted, ``net1253`` would have read only x1.05.

Bad cases
---------

On the wrongly scaled copy of ``make test-kit-update`` the check failed with exit 1 on
each of its six faults:

::

   FAIL setRC layer M2: resistance 0.0462311 -> 0.0508542, x1.1000 (x1.00)
   FAIL rules M3 (Metal 3): capacitance x1.0600 over 416 values (x1.10), resistance x1.0000 (x1.00)
   FAIL rules M8 (Metal 8): capacitance x1.0600 over 351 values (x1.00), resistance x1.0000 (x1.00)
   FAIL banned list: 47 cells (XOR2 3, XNOR2 3, MAJ 3, MAJI 3, FA 2, sequential 33), 48 expected by the cell counter's families; missing FAx1_ASAP7_75t_SL
   FAIL kit_dont_use: 47 cells, 48 expected; differs by FAx1_ASAP7_75t_SL
   FAIL ECO Liberty SS: 560 cells, 559 standard cells of 558 unbanned, 1 banned; banned left XOR2xp5_ASAP7_75t_R
   check_kit_update: FAILED 6 checks

The net check was run once by hand on the same copy's rules. With M3 scaled by 1.06,
``net1253`` read x1.0845 against x1.1000 and failed, while ``net880``, which has almost
no M3, passed at x1.0614. This case needs a routed lane, so it is not part of
``make test``.

The first run of the net check wrote its SPEF files inside ``build/kit_update``, and the
manifest check failed on the unlisted files. The net extraction now writes
``build/kit_update_nets``.

Not run
-------

- No sign-off run read the update. The ``[[corner]]`` entries that would point sign-off
  at the ECO Liberty and the new rules were only read by ``signoff validate`` in a
  configuration that is not committed.
- No layout step ran with the new estimates or ``kit_dont_use``; only the files were
  compared.
- M6 and M7 were checked in the files alone, because the lane has no wire there. The
  top's database was not extracted.
- The ECO that replaces the banned instances is not started.

``make kit-update`` took 21 s, the check 6 s and the net extraction 12 s.
