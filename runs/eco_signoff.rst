Sign-off of the ECO routes
==========================

Route C was finished by the ECO of record "ECO detailed route and DRT-1010" (section Rebuffer chains and long wires) and signed off by ``make signoff``, which runs ``signoff run signoff/fowey.toml --record`` and then the project's own checks. The run reused an earlier build. Every stage up to the detailed route matched the committed files by content (make's sha256 stamps of each stage's inputs), so make rebuilt only the ECO's result, the final database and the GDS. It was not run from a clean checkout.

Eco 7
-----

``make signoff THREADS=6`` on commit 25fe1e8 (eco 7, taken into the build by hand as that record says):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 627 s
   OPEN  electrical   25 of 28 items passed, 607 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_walk.slot[0].u_route.u_macro/A_DIN[3] 0.639 ns (at most 0.5952)
   PASS  gatesim      24 of 24 items passed, 979 s
   PASS  lvs          24 of 24 items passed, 2514 s

Timing per mode and corner, from sign-off's reports (slack in ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup endpoint
     - Hold
     - Worst hold endpoint
   * - func and mbist, slow
     - +0.083
     - ``u_registers.u_walk_first_gate`` clock gate enable
     - +0.256
     - ``u_arbiter.packet[2]`` scan data
   * - func and mbist, typical
     - +2.746
     - ``u_registers.packet_count[21]``
     - +0.137
     - ``u_arbiter.packet[2]`` scan data
   * - func and mbist, fast
     - +4.176
     - ``u_registers.packet_count[21]``
     - +0.056
     - ``u_arbiter.packet[2]`` scan data
   * - shift, slow, typical and fast
     - +4.972, +7.318, +8.484
     - ``spi_miso`` output
     - +0.256, +0.137, +0.056
     - ``u_arbiter.packet[2]`` scan data

The rest of the run passed, 28 checks in all, among them drc (8,262 s, only the uncounted Pad.fR markers where a bond pad meets its I/O cell), lvs (24 of 24), gatesim (24 of 24, MBIST included, on the routed netlist), routing, antenna, power, ir, equiv and rtl. The verdict:

.. code-block:: text

   SIGNOFF OPEN fowey (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Power in the power-virus window is 40.8 mW (25.3 mW internal, 15.6 mW switching, 0.014 mW leakage; SRAMs 8.9 mW, pads 12.7 mW, clock network 8.6 mW). ``--record`` wrote the run's figures to runs/signoff.csv. The project's own checks that ``make signoff`` runs next all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - core_clk insertion 3.220 ns (limit 3.5), skew 0.536 ns (limit 0.6), 5,475 clock pins; link_clk port registers within 0.146 ns of their mean (limit 0.4)
   * - ``make scan-shift``
     - all 12 chains shift through on the final netlist
   * - ``make xcheck``, ``make xcheck-netlist``
     - no unknown output after reset on the RTL and on the final netlist (11,366 samples each)
   * - ``make check-floorplan``
     - pass
   * - ``make mbist-fault``
     - the stuck-bit SRAM model is reported by STATUS bit 11 alone
   * - ``make ir-report``
     - 3.39 mV on VDD at (1268.6, 903.4) um, 2.92 mV on VSS at (1263.8, 899.6) um, at 1.25 times the workload power (limit 24 mV)
   * - ``make utilization``
     - 56.4%, 52,938 cells

Eco 8
-----

Eco 8 differs from eco 7 only in the ECO's rule for SRAM inputs (record "ECO detailed route and DRT-1010", section Rebuffer chains and long wires). ``make eco`` and then ``make signoff THREADS=8`` were run in a second checkout, on a copy of the same build. Its flow, constraints, RTL, testbench, scripts and sign-off configuration are those of the commit that records this run (compared with ``diff -r`` after the run). That checkout has no lock folder beside it, so the run's lock check had nothing to compare (N/A). The lock was compared in the main checkout by ``signoff run signoff/fowey.toml --only lock`` (PASS, 2 of 2 items).

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 492 s
   PASS  slack        57 of 57 items passed, 498 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  lvs          24 of 24 items passed, 2528 s
   PASS  drc          3 of 3 items passed, 7544 s
   SIGNOFF PASS fowey: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Timing per mode and corner, from sign-off's reports (slack in ns, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup endpoint
     - Hold
     - Worst hold endpoint
   * - func and mbist, slow
     - +0.061
     - ``u_registers.u_walk_first_gate`` clock gate enable
     - +0.257
     - ``u_walk.slot[3].u_compare.key[0]`` scan data
   * - func and mbist, typical
     - +2.742
     - ``u_registers.packet_count[21]``
     - +0.149
     - ``u_walk.slot[3].u_compare.key[0]`` scan data
   * - func and mbist, fast
     - +4.173
     - ``u_registers.packet_count[21]``
     - +0.073
     - ``u_arbiter.packet[2]`` scan data
   * - shift, slow, typical and fast
     - +4.972, +7.318, +8.484
     - ``spi_miso`` output
     - +0.257, +0.149, +0.073
     - ``u_walk.slot[3].u_compare.key[0]`` and ``u_arbiter.packet[2]`` scan data

Every check passed, 28 in all, DRC with only the uncounted Pad.fR markers where a bond pad meets its I/O cell. Power in the power-virus window is 40.8 mW (25.3 mW internal, 15.6 mW switching, 0.014 mW leakage; SRAMs 8.9 mW, pads 12.7 mW, clock network 8.6 mW). ``--record`` wrote the run's figures to runs/signoff.csv. The project's own checks in the same ``make signoff`` all passed, and the target ended with status 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - core_clk insertion 3.206 ns (limit 3.5), skew 0.521 ns (limit 0.6), 5,475 clock pins
   * - ``make scan-shift``
     - all 12 chains shift through on the final netlist
   * - ``make xcheck``, ``make xcheck-netlist``
     - no unknown output after reset on the RTL and on the final netlist
   * - ``make check-floorplan``
     - pass
   * - ``make mbist-fault``
     - the stuck-bit SRAM model is reported by STATUS bit 11 alone
   * - ``make ir-report``
     - 3.39 mV on VDD at (1265.0, 903.4) um, 2.92 mV on VSS at (1263.8, 899.6) um, at 1.25 times the workload power (limit 24 mV); maps runs/ir_vdd_release.png and runs/ir_vss_release.png, which release 1.0 reproduced byte for byte
   * - ``make utilization``
     - 56.4%, 52,951 cells

``make handoff`` and ``make handoff-check`` (PASS) were run on the same final database, and ``make pins`` gave the committed pin table unchanged.

The release bars were then tried on the same build in the main checkout (commit 34f630e, whose flow, constraints, RTL, bench and sign-off configuration are eco 8's): ``signoff run signoff/fowey.toml -j 4 --release --out build/signoff/release_preview`` gave SIGNOFF PASS with 30 checks in 48 minutes. At a release the kit's extra DRC rules are left out for a design of over 10,000 cells (drc 2,519 s), and the extra bench does not count for mutants, which still passed with survivors 9, 20 and 90 noted. The record check found the run's 19 figures within 2% of runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2519 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2818 s
   PASS  lvs          24 of 24 items passed, 2885 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fowey: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not done: the run was not repeated from a clean checkout, so the stages up to the detailed route come from an earlier build (their inputs match the committed files by their sha256 stamps).
