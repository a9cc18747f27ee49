Release 1.0
===========

Release 1.0 is commit a51976f, built and signed off from a clean checkout. We cloned the repository into an empty folder, linked an empty ``build/`` and ran ``make signoff THREADS=8``, which builds every stage from the committed files, runs ``signoff run signoff/fowey.toml --record`` and then the project's own checks. Its design is eco 8 (record "Sign-off of the ECO routes"), since no flow, constraint, RTL or testbench file has changed since that run.

Build
-----

Every stage ran from nothing. The build took 3 h 55 min to GDS at the flow's fixed thread counts:

.. list-table::
   :header-rows: 1

   * - Stages
     - Minutes
   * - synthesis, floorplan, power grid
     - 1
   * - global placement, detailed placement, scan stitching
     - 12
   * - clock tree
     - 5
   * - global route and its repair stage
     - 24
   * - detailed route
     - 123
   * - ECO (extraction, repair and incremental route)
     - 60
   * - final database and GDS with seal ring and fill
     - 10

The flow is deterministic at these thread counts. The global route repair stage ended at -0.928 ns setup (TNS -14.030 ns) and +0.050 ns hold on the flow's estimate, and the ECO changed 554 cells and ended at -0.030 ns setup and +0.043 ns hold on its own extraction, the figures of eco 8. The GDS, the pin table (``make pins`` rewrote doc/pins.rst unchanged) and the layout picture (``make layout-picture`` wrote a file identical to runs/layout_release.png) match eco 8's.

Sign-off
--------

``make signoff`` ended with status 0 after 5 h 46 min, 1 h 51 min of it after the GDS. The sign-off run passed every check, DRC with the kit's extra rules included. The lock check compared signoff/fowey.limits.toml with the locked limits and passed. ``--record`` wrote the run's 17 figures to runs/signoff.csv, which came out identical to eco 8's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 319 s
   PASS  slack        57 of 57 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 592 s
   PASS  ir           2 of 2 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1236 s
   PASS  lvs          24 of 24 items passed, 2120 s
   PASS  drc          3 of 3 items passed, 6367 s
           note: not counted: 834 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PASS fowey: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures of every check, the timing per mode and corner with the worst endpoints, and the power are in runs/release_summary.rst, which ``make handoff-reports SUMMARY_RUN="release 1.0"`` generated from the run's report. Setup is +0.061 ns at slow in func and mbist, at the enable of the walk's clock gate, and hold is +0.073 ns at fast. Power in the power-virus window is 40.8 mW (25.3 mW internal, 15.6 mW switching, 0.014 mW leakage; SRAMs 8.9 mW, pads 12.7 mW, clock network 8.6 mW). MBIST on all twelve SRAMs passes in the gate-level simulation of the final netlist (gatesim, 24 of 24 bench runs).

The project's own checks ran next in the same ``make signoff`` and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - core_clk insertion 3.206 ns (limit 3.5), earliest 2.685 ns, skew 0.521 ns (limit 0.6), 5,475 clock pins; link_clk port registers within 0.141 ns of their mean (limit 0.4)
   * - ``make scan-shift``
     - all 12 chains shift through on the final netlist, 780 to 785 flops in the core and link chains and 84 in the SPI chain
   * - ``make xcheck``, ``make xcheck-netlist``
     - no unknown output after reset on the RTL and on the final netlist
   * - ``make check-floorplan``
     - pass
   * - ``make mbist-fault``
     - the stuck-bit model of route SRAM 3 is reported by STATUS ``mbist_fail`` bit 11 alone, in 40 reads
   * - ``make ir-report``
     - 3.39 mV on VDD at (1265.0, 903.4) um, 2.92 mV on VSS at (1263.8, 899.6) um, at 1.25 times the workload power (limit 24 mV); maps runs/ir_vdd_release.png and runs/ir_vss_release.png
   * - ``make utilization``
     - 56.4%

Release bars
------------

When the GDS was written, ``signoff run signoff/fowey.toml -j 6 --release --out build/signoff/release`` was started in the same checkout, beside the sign-off of ``make signoff``. It gave SIGNOFF PASS with 30 checks in 39 minutes. At a release the kit's extra DRC rules are left out for a design of over 10,000 cells, and the extra bench with the stuck-bit SRAM does not count for mutants. The lock check compared signoff/fowey.limits.toml with the locked limits (PASS), and the record check found the run's 19 figures within 2% of runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 340 s
   PASS  electrical   28 of 28 items passed, 334 s
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 2043 s
           note: survivor 9 (all): rtl/fowey_mbist.sv:59: 'element == 3'd0' stuck at 1, in the logic of u_core.u_mbist.operation_write
           note: survivor 20 (all): rtl/fowey_registers.sv:110: 'count[i] ^ (low[3] & upper_ones[i - 3])' stuck at 0, in the logic of u_core.u_registers.divert_count
           note: survivor 90 (control): rtl/fowey_async_fifo.sv:251: u_core.port[5].u_port.u_in_fifo.read_valid is never reset
           note: survivor 103 (control): rtl/fowey_port_rx.sv:92: u_core.port[6].u_port.u_rx.running stuck at 1 in '!running', in the logic of u_core.port[6].u_port.u_rx.beat_count
   PASS  lvs          24 of 24 items passed, 2095 s
   PASS  drc          3 of 3 items passed, 2323 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fowey: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off
--------

``make handoff`` wrote the views from the release's final database, and ``make handoff-check`` read them back and passed: the netlist linked against the kit's libraries, the abstract and the three timing models read, and each corner's parasitics annotated every net but the 63 pad to bond pad nets and one unloaded output. The views are built in ``build/fowey/handoff`` and are not committed.

``make handoff-reports`` then wrote the sign-off timing reports of every mode and corner, the clock report and the IR maps beside the views.

What was not done: no scan capture patterns were generated, so fault coverage is not known. Mutants 20, 90 and 103 survive within the bars (record "Mutant survivors"). Two bench items stand in signoff/pending with their reasons.
