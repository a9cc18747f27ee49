Production test
===============

We generated the stuck-at test program for the final netlist of release 1.0 and proved it on that netlist. The netlist is this record's rebuild: an empty ``build/`` and ``make gds THREADS=8`` at commit c2ea60a, whose flow, constraint, RTL and bench files are those of a51976f. The rebuild reproduced release 1.0 stage by stage (global route repair -0.928 ns with TNS -14.030 ns, and ECO 554 cells, -0.030 ns setup and +0.043 ns hold on its extraction) and took 4 h 17 min to GDS, longer than the release's 3 h 55 min because the test scripts were being developed on the same machine.

Generation
----------

``make atpg`` (commit f351304, 8 threads, seed 1) read ``build/fowey/final.v`` and the kit's typical Liberty and finished in 5 min 5 s:

.. code-block:: text

   model: 384917 nodes, 8686 flops, 8721 inputs, 55381 observation points, 12 chains of depth up to 785
   faults: 319110 in the universe, 196972 collapsed (13 s)
   structural: tied 6583, unused 24, blocked 41 (34 s)
   chain test: 64576 collapsed faults detected (44 s)
   random: 39 blocks of 64, 85524 collapsed faults detected, 1268 patterns kept (49 s)
   credit rules: spi 2160, mbist 2408 (277 s)
   proofs: redundant 202, untestable 755, aborted 0 (278 s)
   compaction: 2559 -> 1861 patterns (1850 capture, 11 reset) (280 s)
   atpg PASS: test coverage 99.60% (the lower of collapsed and uncollapsed), target 98.0%

The coverage report is runs/atpg_coverage.rst, and runs/atpg_patterns_excerpt.stil shows the start of the pattern file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Uncollapsed
     - Collapsed
   * - faults
     - 319,110
     - 196,972
   * - detected by the chain test
     - 89,571
     - 64,576
   * - detected by capture patterns
     - 203,505
     - 116,218
   * - detected by reset patterns
     - 4,751
     - 4,005
   * - detected by the SPI read-back
     - 4,280
     - 2,160
   * - detected by MBIST
     - 3,638
     - 2,408
   * - removed (unused, tied, blocked, redundant)
     - 12,427
     - 6,850
   * - ATPG-untestable, aborted
     - 938, 0
     - 755, 0
   * - fault coverage
     - 95.81%
     - 96.14%
   * - test coverage
     - 99.69%
     - 99.60%

The program has 1,861 patterns: 1,300 capture on ``core_clk``, 525 on ``link_clk``, 25 on ``spi_sclk`` and 11 reset patterns. With the chain test, one load and unload of 785 shift cycles per pattern and the 16-cycle exit it takes 1,465,128 cycles, 73.3 ms at 20 MHz.

Most removed faults are the stuck-at-1 on the reset pins of flops without a reset, which the tie cells hold high (5,355 collapsed), and the tie cells themselves. The ATPG-untestable faults are mostly scan enables stuck at 0 (582) on flops whose data input equals their scan input in every shift cycle of the chain test (a flop that follows its own data source in the chain through logic, or a DOUT register whose data input is unknown), the scan-enable buffers that feed only such flops, the SRAM enables that neither the read-back nor MBIST can show stuck active (below), and the 12 ``A_DLY`` ties, whose stuck-at-0 changes the SRAM timing only.

Development
-----------

The generator was developed on the scan-stitched netlist. Three changes came from reading its results:

- The first blocking rule treated every gate held constant as a barrier, so 6,594 reset-pin and tie faults counted as blocked although a stuck-at-0 on a tie changes the constant. A gate now blocks a fault only through a side input at its controlling value, and blocked fell to 41.
- With a chain test of 0011 only, 1,904 scan-enable stuck-at-0 faults stayed untestable, because 0011 shifted past neighbouring cells gives a data input equal to the scan input. A second load of random bits brought them to 582.
- The miter (below) found 2 of 8 sampled redundant faults visible at a flop's D pin behind a closed clock gate. The redundancy proofs now observe every flop and clock gate input pin as well, which moved 57 collapsed faults from redundant to ATPG-untestable (test coverage 99.64% to 99.61% on that netlist).

Test cubes first went into patterns only within a round of 512 faults, which gave 4,656 patterns. Keeping cubes open across rounds, simulated with their unset inputs unknown, and tracing each SAT solution back to the inputs it needs gave 1,822. The run is deterministic: on the scan-stitched netlist, 4 and 6 threads wrote byte-identical fault lists and pattern files.

Proof on the netlist
--------------------

``make atpg-sim`` on the first generation's output (commit c14dabd, whose pattern file and chain, capture and reset classes are byte-identical to the final ones) passed in 52 min:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - every pattern through the pads, Verilator
     - 1,862 patterns with the chain test, 1,465,129 cycles, 0 mismatches
     - 349 s (111 s compile)
   * - Icarus, four states, patterns 0 to 3 and 1,859 to 1,861
     - 0 mismatches (chain test, core captures, reset patterns)
     - 350 s and 190 s
   * - injection, 7 groups of up to 8 faults (seed 1)
     - 51 of 51 seen: chain 8, chain scan pins 8, chain ``scan_en`` tree 8, capture 8, reset 8, reset RESET_B 8, reset ``rst_n`` tree 3 (all there are)
     - 1,662 s on 4 jobs
   * - SPI read-back and MBIST, 8 faults each (seed 1)
     - fault-free runs pass (9,216 reads in 109.6 ms simulated, MBIST 60 us), 16 of 16 caught
     - 563 s
   * - miter, 8 faults of each removed class and one known detectable
     - 32 proved, the known fault found
     - 21 s machine time

Before the final rules, every one of the 4,308 faults that the first rules credited to MBIST was injected into the final netlist (``scripts/atpg/readback.py --sample 0 --mbist-sample 100000``, 14.5 min): 4,213 failed MBIST. The 95 others were BIST write, read and memory enables stuck active (80), which MBIST cannot see because it drives the expected word on the BIST data pins during its reads, and BIST enables stuck active (14) and one DOUT register's scan enable stuck at 1, whose scan input is MBIST's own expected bit. The read-back catches those 15. The read-back also let through 30 sampled and hand-picked read enables stuck active, since software never writes and reads together. The credit rule now takes each SRAM pin with the value it sticks at: read and BIST enables stuck active stay ATPG-untestable, BIST enables stuck active and DOUT scan enables stuck at 1 go to the read-back, which comes first in the program. Every fault MBIST now holds was among the 4,213 caught.

With the final list the read-back and MBIST samples and the miter were run again by the same commands as in ``make atpg-sim`` (seed 1): see the section Final samples.

Final samples
-------------

With the final fault list (commit f351304), ``scripts/atpg/readback.py`` and ``scripts/atpg/miter.py`` ran with the arguments of ``make atpg-sim`` (8 faults a part or class, seed 1):

.. code-block:: text

   good spi: pass, 9216 reads, 109611 us simulated
   spi: 8 of 8 faults caught
   mbist: 8 of 8 faults caught
   readback PASS (451 s)
   class              listed sampled proved detectable error largest cone  seconds
   unused                 56       8      8          0     0            0      0.0
   tied                11986       8      8          0     0            1      4.2
   blocked                79       8      8          0     0           77      4.8
   redundant             306       8      8          0     0          539      6.6
   known-detectable        -       1      0          1     0           10      0.8
   miter PASS

Two larger miter runs on the first list, whose removed classes are the final ones, proved every sampled fault: 200 a class (seed 7, 120 s wall) and 1,000 a class (seed 11, every unused, blocked and redundant fault and 1,000 tied, 273 s wall), each with a known detectable fault found. The chain, capture and reset injection of ``make atpg-sim`` above did not need repeating, since the patterns and those classes are unchanged.

Wider samples
-------------

Two samples wider than those of ``make atpg-sim`` ran on the same netlist and pattern file with the scripts of commit 7ca913f, beside release 1.1's build.

Four states: 16 windows of 3 patterns, their first patterns drawn by Python's ``random.Random(1).sample`` from patterns 4 to 1,856 (133, 245, 279, 433, 526, 781, 924, 971, 1018, 1169, 1338, 1562, 1568, 1619, 1647 and 1739), and, since none of them held an ``spi_sclk`` capture, 3 of the 25 SPI patterns drawn the same way (74, 1314 and 1320), each by ``scripts/atpg/apply.py --simulator icarus --first N --count 3`` (or ``--count 1``). All 51 patterns passed with no mismatch: 31 core, 17 link and 3 SPI captures, 8,233 to 8,713 compared bits a pattern, 885 s on 4 processes and 116 s on 3. With the 7 of ``make atpg-sim``, 58 of the 1,862 patterns have now run in four states.

Read-back and MBIST: ``scripts/atpg/readback.py --sample 64 --seed 2 --jobs 3`` drew 64 faults of each part with another seed. The fault-free runs passed, and 64 of 64 read-back faults and 64 of 64 MBIST faults were caught, in 2,419 s.

Sign-off of the rebuild
-----------------------

On the same build, ``signoff run signoff/fowey.toml -j 6 --record`` (started at commit c14dabd; the commits made while it ran changed only test scripts and documents) gave SIGNOFF PASS at level ``fowey`` with 29 checks in 96 min, setup +0.061 ns and hold +0.073 ns, DRC with the kit's extra rules in 5,749 s, and rewrote runs/signoff.csv unchanged. The project's own checks of ``make signoff`` then passed on it one by one: clock-report (3.206 ns insertion, 0.521 ns skew), scan-shift (12 chains), xcheck, xcheck-netlist, check-floorplan, mbist-fault (``mbist_fail`` bit 11 alone), ir-report (3.39 mV on VDD, 2.92 mV on VSS, the maps in runs/) and utilization (56.4%). This is every step of ``make signoff``, run in parts on this checkout's build, not one run of the target on a clean checkout of a release commit.

What was not checked
--------------------

- Verilator is two-state, so X masking is checked in four states only in the Icarus windows: 7 patterns in ``make atpg-sim`` and 51 in the wider sample, 58 of 1,862.
- The read-back was injected with 8 sampled faults in ``make atpg-sim``, 64 in the wider sample and 24 on the scan-stitched netlist, out of 4,280 credited, since each takes 70 to 325 s.
- The simulations are zero-delay. Capture timing rests on the argument in the specification (section Production test) and on the reset bypass's 3.79 ns at slow (``make reset-tree``).
- The pattern file was not applied on a tester, and no silicon exists.
- This record's own runs were made in parts; ``make signoff`` with the test program ran in one piece on a clean checkout of ec62873, and ``signoff run --release`` on its build, in the record "Release 1.1".
