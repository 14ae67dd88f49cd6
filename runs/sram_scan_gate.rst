SRAM enables in scan shift
==========================

The scan flush of the top reported read and write collisions in the SRAM model while it
shifted, in the position stores of lanes 0 and 2:

::

   fakeregfile_128x64 scan_flush_tb.dut.u_lane0.u_store.g_bank[3].u_sram_low.u_macro: row 43 read 0.000 ns after its write
   fakeregfile_128x64 scan_flush_tb.dut.u_lane0.u_store.g_bank[3].u_sram_high.u_macro: row 43 written 0.000 ns after its read

``bin_sram`` passed the functional enables straight to the macro, and during shift they
follow whatever the chains hold. Every shift cycle could therefore write a row and draw
the macros' access power at the shift clock. The flush did not fail on it, and in the
lane's own run a low ``core_rst_n`` held the enables off, so nothing showed there.

Changes
-------

- ``bin_sram`` takes ``scan_en`` and holds ``wen`` and ``ren`` at 0 while it is 1. The
  position store and the top's table and queue instances connect it to their level's
  ``scan_en``. The SRAM clocks are not gated, and no port of ``bin_lane`` or
  ``caribou_bin`` changed.
- The flush counts every clock edge in shift at which a macro sees an enable at 1 or
  unknown, names the macro, and fails on any. Its testbench now holds the resets
  inactive.
- ``make test-scan-flush`` runs the lane once more on a copy of its netlist in which the
  gate's ``scan_en`` input is tied off, and expects the SRAM failure alone.

Flush results
-------------

The netlists before the gate are the layouts of 24 December 2026 (lane routed at 04:10,
top routed at 14:21). Those with the gate are the lane routed at 23:36 and the top placed
at 23:54 on it, built from the new RTL at 3 threads.

===================================  =======  ================================  ========
Run                                  Chains   SRAMs accessed in shift           Verdict
===================================  =======  ================================  ========
lane, before the gate                10 pass  8 of 8, in 2,541 clock cycles     FAIL
top, before the gate                 52 pass  56 of 56, in 5,778 clock cycles   FAIL
lane, with the gate                  10 pass  none                              PASS
top, with the gate                   52 pass  none                              PASS
lane, gate undone in a copy          10 pass  8 of 8, in 2,541 clock cycles     FAIL
top, gate undone in a copy           52 pass  56 of 56, in 6,118 clock cycles   FAIL
===================================  =======  ================================  ========

The lane's run before the gate ends with:

::

   sram: 8 macros watched, 8 accessed in shift, in 2541 clock cycles
   SCAN FLUSH FAIL: 0 of 10 chains, 8 of 8 SRAM macros accessed in shift

In the lane's copy one gate input is tied, because synthesis merges ``scan_en`` with the
reset pin in one OR gate that feeds all 16 enable pins. The top's copy ties 44. Before
the gate about half of the counted edges had an unknown enable, from flops that had not
yet been shifted to a known value.

Layout figures
--------------

=========================================  ==================  ==================
Figure                                     Before the gate     With the gate
=========================================  ==================  ==================
lane cells, synthesized                    45,655              46,146
top cells, synthesized                     48,988              49,119
lane cells after the timing ECO            57,741              58,390
lane cell area after the timing ECO        8,442.7 um²         8,440.1 um²
lane setup worst slack, SS                 +0.8 ps             +3.0 ps
lane hold worst slack, SS / FF             +26.3 / +0.6 ps     -1.5 / -24.4 ps
top setup / hold worst slack, placed, SS   +36.9 / +16.0 ps    +43.9 / +15.6 ps
=========================================  ==================  ==================

The gate itself is that one OR cell in the lane. The other 490 cells of the lane's
difference come from synthesis laying out the transform arithmetic differently, spread
over full adders and AOI and OAI gates. Equivalence with the new RTL, with ``scan_en``
held at 0, was proved for the routed lane and for the placed top (18 s and 14 s).

What failed or was not run
--------------------------

- The routed lane misses hold by 24.4 ps at FF (1.5 ps at SS) on five paths from
  ``prim_ready`` into ``u_output.read_pointer``, which the timing ECO could not repair.
  They do not pass through the gate. The RTL before the gate, built again with the same
  flow and threads, gave the recorded figures exactly (hold +0.6 ps at FF), so the miss
  comes with the new synthesized netlist. The lane needs hold closure on those input
  paths before sign-off.
- The top was built through placement only, so it has no routed figures.
- No sign-off run was made on the new layouts. The sign-off runs on record are of the
  RTL before the gate.
- Capture cycles, in which the enables follow the logic again, are not simulated.
