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

The flow is deterministic at these thread counts. The global route repair stage ended at -0.928 ns setup (TNS -14.030 ns) and +0.050 ns hold on the flow's estimate, and the ECO changed 554 cells and ended at -0.030 ns setup and +0.043 ns hold on its own extraction, the figures of eco 8. The GDS, the pin table (``make pins`` rewrote doc/pins.rst unchanged) and the layout picture (``make layout-picture`` wrote a file identical to runs/layout.png) match eco 8's.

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
