Release 1.1
===========

Release 1.1 is commit ec62873. It adds the production test program (specification, section Production test) to release 1.0 and leaves the design as it was: no flow, constraint, RTL or layout file differs from release 1.0 (commit a51976f). We cloned the repository into an empty folder, checked out ec62873, linked an empty ``build/`` and ran ``make signoff THREADS=8``, which builds every stage from the committed files, runs ``signoff run signoff/fowey.toml --record``, and runs ``make atpg`` and ``make atpg-sim`` beside it, then the project's own checks. When the GDS was written, ``signoff run signoff/fowey.toml --release -j 4 --out build/signoff/release`` was started in the same checkout, seven minutes later.

``make signoff`` started at 11:43 and ended with status 0 at 13:48 UTC on 2026-12-22: 2 h 05 min in all, within the goal of about 5 hours.

Build
-----

Every stage ran from nothing. The times are those of the stage databases:

.. list-table::
   :header-rows: 1

   * - Stages
     - Minutes
     - Release 1.0
   * - synthesis, floorplan, power grid
     - 0.4
     - 1
   * - global placement, detailed placement, scan stitching
     - 3.6
     - 12
   * - clock tree
     - 1.6
     - 5
   * - global route and its repair stage
     - 8.5
     - 24
   * - detailed route
     - 41.6
     - 123
   * - ECO (extraction, repair and incremental route)
     - 20.7
     - 60
   * - final database and GDS with seal ring and fill
     - 4.5
     - 10

The GDS was written after 1 h 21 min. Every stage was about three times as fast as at release 1.0, with the same results: the global route repair stage ended at -0.928 ns setup (TNS -14.030 ns) and +0.050 ns hold on the flow's estimate, and the ECO changed 554 cells and ended at -0.030 ns setup and +0.043 ns hold on its own extraction, the figures of release 1.0 and of eco 8. The cause of the speed lies outside the committed files and was not looked into.

Sign-off
--------

The sign-off run passed every check, DRC with the kit's extra rules included, and ``--record`` rewrote runs/signoff.csv unchanged. Setup is +0.061 ns and hold +0.073 ns, power in the virus window 40.8 mW, as at release 1.0.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 12 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  bench        17 of 17 items passed, 76 s
   PASS  crossings    12 of 12 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  grid         11 of 11 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   28 of 28 items passed, 112 s
   PASS  corners      15 of 15 items passed, 112 s
   PASS  slack        57 of 57 items passed, 114 s
   PASS  macros       11 of 11 items passed, 133 s
   PASS  clocks       27 of 27 items passed, 163 s
   PASS  constrained  26 of 26 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 166 s
   PASS  sdc          34 of 34 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 237 s
   PASS  power        5 of 5 items passed, 335 s
   PASS  routing      5 of 5 items passed, 352 s
   PASS  ir           2 of 2 items passed, 397 s
   PASS  rtl          7 of 7 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 594 s
   PASS  lvs          24 of 24 items passed, 801 s
   PASS  drc          3 of 3 items passed, 2558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fowey: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran next in the same ``make signoff`` and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - core_clk insertion 3.206 ns (limit 3.5), skew 0.521 ns (limit 0.6); link_clk port registers 1.997 to 2.216 ns, skew 0.219 ns
   * - ``make scan-shift``
     - all 12 chains shift through on the final netlist (780 to 785 flops, 84 in the SPI chain), 1,622 shift cycles, 37 s
   * - ``make xcheck``, ``make xcheck-netlist``
     - no unknown output after reset on the RTL and on the final netlist
   * - ``make check-floorplan``
     - pass; 8,674 scan chain links, 12 chain heads, no flop outside a chain
   * - ``make mbist-fault``
     - the stuck-bit model of route SRAM 3 is reported by STATUS ``mbist_fail`` bit 11 alone, in 40 reads
   * - ``make ir-report``
     - 3.39 mV on VDD at (1265.0, 903.4) um, 2.92 mV on VSS at (1263.8, 899.6) um, at 1.25 times the workload power (limit 24 mV)
   * - ``make utilization``
     - 56.4%

Test program
------------

``make atpg`` and ``make atpg-sim`` ran beside the sign-off command from the GDS on, and ended about 22 minutes later (log ``build/atpg/signoff.log``).

``make atpg`` (seed 1, 8 threads) took 115 s: 319,110 faults, 196,972 collapsed; the chain test detects 64,576 collapsed faults, random patterns 85,524 more (1,268 patterns kept), and deterministic generation fills 1,291 cubes; compaction leaves 1,861 patterns (1,850 capture, 11 reset). Test coverage is 99.60% of the collapsed faults and 99.69% of all faults, fault coverage 96.14% and 95.81%, against the target of 98% test coverage. The coverage report is runs/atpg_coverage.rst word for word, but for its run time.

``make atpg-sim`` took 1,231 s and passed:

- Verilator, every pattern through the pads of the final netlist, 1,465,129 cycles: chain test 17,370 compared bits, 1,300 ``core_clk`` captures 10,769,044 bits, 525 ``link_clk`` captures 4,574,325 bits, 25 ``spi_sclk`` captures 217,800 bits, 11 reset patterns 95,535 bits, no mismatch (132 s).
- Icarus, four states, patterns 0 to 3 and 1,859 to 1,861: no mismatch.
- Injected faults, seed 1: 8 each of chain, chain scan pins, the ``scan_en`` tree, capture, reset and ``RESET_B``, and the 3 faults of the ``rst_n`` tree; 51 of 51 seen (624 s).
- SPI read-back and MBIST, 8 faults each: the fault-free runs pass, and 8 of 8 and 8 of 8 are caught (301 s).
- Miter, 8 faults of each removed class (56 unused, 11,986 tied, 79 blocked, 306 redundant listed): all 32 proved undetectable, and the known detectable fault is found (33 proofs, 5 s wall).

Release bars
------------

``signoff run --release`` gave SIGNOFF PASS with 30 checks in 20 minutes (13:11 to 13:31 UTC). At a release the kit's extra DRC rules are left out for a design of over 10,000 cells, and the extra bench with the stuck-bit SRAM does not count for mutants, whose survivors are 9, 20, 90 and 103 as at release 1.0. The record check found the run's 19 figures within 2% of runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 13 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  crossings    12 of 12 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  grid         11 of 11 items passed, 100 s
   PASS  bench        17 of 17 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  electrical   28 of 28 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  macros       11 of 11 items passed, 288 s
   PASS  slack        57 of 57 items passed, 312 s
   PASS  corners      15 of 15 items passed, 312 s
   PASS  power        5 of 5 items passed, 393 s
   PASS  constrained  26 of 26 items passed, 403 s
   PASS  clocks       27 of 27 items passed, 403 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  sdc          34 of 34 items passed, 403 s
   PASS  ir           2 of 2 items passed, 655 s
   PASS  lvs          24 of 24 items passed, 813 s
   PASS  routing      5 of 5 items passed, 833 s
   PASS  gatesim      24 of 24 items passed, 904 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  mutants      2 of 2 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1173 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fowey: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not done
-----------------

- ``make handoff`` and ``make handoff-check`` were not run on this build; the views of release 1.0 (record "Release 1.0") come from the same design.
- The program has stuck-at patterns only. At-speed (transition) patterns do not exist, so delay faults are not tested.
- Of the 1,862 patterns (chain test included), 58 have run in four states (record "Production test"), and none has run on a tester.
- Mutants 20, 90 and 103 still count as survivors in sign-off's mutation check (record "Mutant survivors").
