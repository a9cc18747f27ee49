Release 1.2 recovery
====================

Release 1.2 is a base-layer revision of release 1.1: the RTL, the synthesized netlist, the outline, the pad ring, the macro placement and the power grid are release 1.1's, and only cells that the flow adds after synthesis change. This record gives release 1.1's cells and power as the baseline, then each recovery step with its cause, its fix and its figures at the stage that judged it. The release run itself is in runs/release_1_2.rst.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Used for
   * - baseline build
     - ``make gds`` on a clean clone of commit 434948d (release 1.1's design and flow, the commit that recorded release 1.1), empty ``build/``, 2026-12-22 20:40 to 2026-12-23 00:19 UTC; ``signoff run signoff/fowey.toml --only power`` and ``make cell-report`` on its final database
     - the baseline below and the checksums of release 1.1's final netlist and layout (``runs/release_1_1.sha256``, ``scripts/release_checksums.py``)
   * - release 1.1 rebuild
     - ``make gds RELEASE=1.1`` on a clean clone of commit 10fd485 with the default release set to 1.2 in a local commit, empty ``build/``, started 2026-12-23 00:00 UTC; the same stage figures as the baseline build through the global route repair (``reports/stages.txt`` equal line for line); stopped in detailed routing by the end of the session
     - none beyond the stage figures
   * - release 1.1 rebuild 2 (A1)
     - ``make gds release-checksums RELEASE=1.1 THREADS=8`` on a clean clone of commit 813a45e with the default release set to 1.2 in a local commit (the one-line change to the Makefile that the release commit makes), empty ``build/``, 2026-12-23 02:40 to 06:42 UTC, beside the release run; every line of ``reports/stages.txt`` equal to the baseline build's, the ECO changed 554 cells
     - the A1 test: final.v, final.def and final.gds equal ``runs/release_1_1.sha256`` (``release-checksums PASS``)
   * - trial 1
     - release 1.2's global placement script on a copy of the baseline's power grid database, every buffer that global placement kept taken out, then release 1.2's tie, tree and clock steps by hand, through the clock tree
     - fanout trees, attempt 1; clock leaves, first sizing
   * - trial 2
     - release 1.2's steps on a copy of the baseline's globally placed database: fanout splits of every net over 8 loads rebuilt, buffers sized for 250 ps at typical; through the clock tree and into global route, stopped there
     - fanout trees, attempt 2
   * - trial 3
     - the steps of commit 10fd485 (fanout trees, attempt 3) on a copy of the baseline's globally placed database, through the initial global route, stopped in the repair at global route when the release run took over
     - fanout trees, attempt 3, the congestion figures
   * - release run attempt
     - ``make signoff RELEASE=1.2 THREADS=8`` on a clean clone of commit 10fd485 (fanout trees, attempt 3), empty ``build/``, started 2026-12-22 23:20 UTC; stopped at 01:11 in the repair at global route, which had run 69 minutes (release 1.1's whole global route stage took 16 minutes in the baseline build)
     - fanout trees, attempt 3; every release 1.2 figure up to global route
   * - trial 4
     - release 1.2's steps of commit 10fd485 with no tree rebuilt (ties shared, SRAM pin diodes by length, clock leaves by load, downsizing at global route) on a copy of the baseline's globally placed database, through the global route repair stage
     - fanout trees, attempt 4; downsizing
   * - trial 5
     - as trial 4, with the trees of the three nets over 1,000 loads (``scan_en``, ``core_rst_n``, ``link_rst_n``) rebuilt and release 1.1's global route repair script (no downsizing), through the global route repair stage
     - fanout trees, attempt 5, the flow that this commit holds
   * - stage estimates
     - the baseline's and the release run's clock tree databases with placement parasitics, at typical, with the switching activity of the baseline's sign-off power run (the activity of the power-virus window, by pin name); pins that the baseline lacks, new tie and tree cells among them, take the tool's default activity
     - the clock power budget before routing; these are estimates, not sign-off figures

The trials ran the stage scripts by hand with ``openroad`` on copies of databases, not through ``make``. The release run of commit 813a45e (runs/release_1_2.rst) repeated trial 5's figures through the global route repair and is the only run of release 1.2 that reached detailed routing. Trial 3 was the release run's own steps on a copy, run ten minutes ahead of it; its figures equal the release run's wherever both reached.

Baseline: release 1.1
---------------------

Cells that the flow added to the 32,979 instances of the synthesized netlist, from ``make cell-report`` on the baseline's final database (31,247 of those instances are kept; synthesis buffers are removed at the floorplan). Sign-off counts 52,951 placed cells in the same layout (``placed_cells``, release 1.1's record).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Cause
   * - ``repair_design`` buffers
     - 8,827 (6,403 ``sg13g2_buf_1``)
     - 7,781 kept from the timing-driven rounds of global placement, nearly all fanout splits: ``scan_en`` 1,565, ``core_rst_n`` 478, ``link_rst_n`` 203, then data nets; the rest from slew, capacitance and long wires at placement and global route
   * - tie cells
     - 6,548
     - ``repair_tie_fanout`` gives each tied pin its own tie: reset pins of flops without a reset and 1,164 SRAM inputs
   * - antenna diodes
     - 3,664
     - 3,192 SRAM pin diodes (one beside every SRAM input and every gate that an SRAM output drives), 472 from antenna repair
   * - clock leaf buffers
     - 1,585 (1,253 ``sg13g2_buf_8``, 289 ``sg13g2_buf_16``)
     - leaf trees of at most 8 loads, sized at 5 fF a pin and 1.5 times the wire
   * - clock delay cells
     - 449
     - balancing to the latest register
   * - hold cells
     - 362
     - hold repair at the tree, at global route and in the ECO
   * - scan cells, setup buffers, trunk, ECO drivers
     - 144, 112, 19, 81
     - scan stitching, setup repair, the designed trunks, eco 8

Power in the virus window, from the per-instance file of ``signoff run --only power`` on the baseline's final database, summed by ``scripts/power_groups.py`` (40.829 mW in all, equal to the sign-off figure; 28.145 mW without the pads):

.. code-block:: text

   group                          cells       mW
   pads                             341   12.684
   SRAMs                             12    8.931
   clock trunk                       19    0.891
   clock leaf buffers              1585    6.425
   clock delay cells                449    0.798
   clock gates                      207    0.457
   repair_design buffers           8827    0.965
   setup buffers and clones         112    0.001
   scan cells                       144    0.028
   hold and delay cells             362    0.038
   flops and latches               8686    8.875
   ties and diodes                10212    0.000
   other logic                    22348    0.734
   without pads                           28.145
   sign-off: clock_power_mw 8.572, sequential_power_mw 8.875, combinational_power_mw 1.767, macro_power_mw 8.931,
   leakage_power_mw 0.014

The target of 26.7 mW without pads asks for 1.45 mW. Ties and diodes draw nothing, and the quiet ``scan_en`` and reset trees almost nothing, so removing them saves cells, not power. The budget lies in the clock leaves (6.43 mW), which drive the flops' clock pins; the flops' own 8.9 mW is mostly their clock pins and does not fall with the buffers.

1. Shared tie cells
-------------------

Cause: ``repair_tie_fanout -max_fanout 8`` in the floorplan stage gives every tied pin a tie of its own, 6,557 at global placement.

Fix: release 1.2's global placement stage (``flow/release_1.2/global_place.tcl``, ``recovery.py share``) groups the tied pins of each value by placement: halves of their spread into groups of at most 8 (the fanout bar), split further while a group spans more than 150 um (half perimeter) or overlaps an SRAM, so that no tie reaches across a strip; one tie at each group's centre, legalized with the rest.

.. list-table::
   :header-rows: 1

   * - Half perimeter of a group
     - ``sg13g2_tiehi`` cells for 6,528 pins
   * - 60 um
     - 1,420
   * - 100 um
     - 934
   * - 150 um (chosen)
     - 886
   * - no limit
     - 870 (816 if groups may cross a strip)

Result at global placement: 6,557 ties to 904 (886 ``sg13g2_tiehi``, 18 ``sg13g2_tielo``); 901 after scan stitching frees three. The tie nets' half perimeters sum to 105 mm against 299 mm for release 1.1's ties, which global placement had left up to tens of microns from their pins. With ties shared and no tree rebuilt (trial 4), global routing needed 16 extra congestion iterations for no overflow, release 1.1 17.

2. Fanout trees
---------------

Cause: global placement's timing-driven rounds keep ``repair_design``'s fanout splits, mostly ``sg13g2_buf_1``: 7,781 buffers on its database, 6,385 of them in the trees of nets of more than 8 loads. A tree of fanout 8 needs ceil((n - 8) / 7) buffers for n loads, 5,088 for those nets together.

Fix: ``recovery.py share`` takes the splits out of a net's tree and builds the tree again by placement, level by level: loads in groups of at most 8 by halves of their spread, a buffer at each group's centre sized for its group's pins and estimated wire, and at the last level the driver keeps the loads nearest to it beside the fewest buffers that meet the bar.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rebuilt
     - Buffers
     - Detailed placement WNS (ns)
     - Global route
   * - release 1.1
     - none
     - 7,896 ``repair_design`` at placement
     - -0.032
     - -3.964 ns, TNS -367.1 ns (559) before repair
   * - 1 (trial 1): every kept buffer out, long-wire repeaters too
     - 903
     - 5,153 trees + 1,075 ``repair_design``
     - -1.159, an SPI read path whose long wires had lost their repeaters
     - not run
   * - 2 (trial 2): splits of nets over 8 loads out, trees sized for 250 ps
     - 903
     - 5,153 trees + 1,396 kept + 371
     - -0.043
     - -6.424 ns, TNS -1,284 ns (3,178) before repair; ``repair_design`` at global route had not ended after 35 minutes and the trial was stopped
   * - 3 (trial 3 and the release run attempt): splits of nets over 64 loads out, trees sized for 100 ps
     - 100
     - 3,625 trees + 3,298 kept + 118
     - -0.068
     - -5.810 ns, TNS -958.9 ns (1,188) before repair, after 73 extra congestion iterations (release 1.1: 17); the repair at global route had not ended after 69 minutes and the run was stopped
   * - 4 (trial 4): no tree rebuilt
     - 0
     - 7,781 kept + 115
     - -0.032
     - -3.675 ns, TNS -318.4 ns (532) before repair, 16 extra congestion iterations; the stage ended in 15 minutes at -3.825 ns
   * - 5 (trial 5): the trees of ``scan_en``, ``core_rst_n`` and ``link_rst_n`` rebuilt
     - 3
     - 1,735 trees + 5,555 kept + 104
     - -0.058
     - -3.757 ns, TNS -479.1 ns (967) before repair, 15 extra congestion iterations at 14.97% of the routing resources; the stage ended at -10.037 ns on the estimate, and the global route repair (release 1.1's script) at -1.789 ns, TNS -35.9 ns (143), hold +0.023 ns, 45,630 cells, 7 pins over their limits

Attempt 2 put every small net's tree after the placement that had placed the logic round the old one, with weaker buffers: the rebuilt trees met the bar with 1,230 fewer cells but routed round the SRAM block far slower. Attempt 3 kept global placement's trees on the 803 nets of 9 to 64 loads, where minimal trees would save about 400 cells in all, and rebuilt the 100 nets over 64 loads (``scan_en``, the resets, the MBIST pattern and expected buses, the bucket and slot selects): 4,483 splits became 3,625 tree buffers. Its global route needed 73 extra congestion iterations for no overflow, at 16.2% of the routing resources against release 1.1's 14.7%, although the nets' half perimeters summed to 3,146 mm against 3,223 mm on the globally placed database: the rebuilt trees' buffers sit at their groups' centres, which the placer never saw. Attempt 4 below ties the congestion to the rebuilt trees; where in the channels they crowd was not mapped. Its worst path at global route ran from ``table_read_slot[0]`` through its tree (two ``sg13g2_buf_16`` levels) into a long SRAM read-out net (``u_walk._675_``, 0.46 pF at 6.2 ns slew before repair). The repair at global route then spent over an hour in incremental routing of the nets it buffered, against 16 minutes for the whole stage at release 1.1, and the release run was stopped there.

Attempt 4 left every tree as global placement made it and kept the other steps. Its global route matched release 1.1's (16 extra iterations, -3.675 ns before repair against -3.964 ns), so the congestion and the slow repair of attempt 3 came from the rebuilt trees, not from the shared ties. Attempt 5 rebuilds only the three control nets of over 1,000 loads, whose trees carry no timing in the virus window and meet the bar with 491 fewer buffers (2,226 to 1,735). The flow of this commit takes attempt 5 (``TREE_LOADS = 1000`` in ``flow/release_1.2/lib/recovery.py``). Its global route repair ended at -1.789 ns (TNS -35.9 ns on 143 endpoints) against release 1.1's -0.928 ns (TNS -14.0 ns on 52). In both releases the ten worst paths of the stage report (``reports/grt_repair_setup.rpt``) run from a low bit of the 64-bit packet counter in ``u_registers`` along its carry, and each passes through rebuffer cells that the repair strung in series: 38 and 44 on release 1.2's two worst paths (-1.789 and -1.564 ns), 38 on release 1.1's worst (-0.928 ns), and 3 to 5 on the next eight of each. The first path outside the counter has +0.001 ns in release 1.2 and +0.029 ns in release 1.1. The ECO takes chained rebuffer cells out before it repairs (runs/eco_route.rst), as it did at release 1.1, so the figure at this stage overstates what the ECO has to close.

3. SRAM pin diodes
------------------

Cause: release 1.1 put a diode beside every SRAM input and every gate that an SRAM output drives, 3,192 of its 3,664 diodes, because the kit's antenna deck counts an SRAM output as a driver although only a higher metal joins it inside the macro. By kind, on the baseline's clock tree database:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Net length (1.3 times the pins' half perimeter)
   * - SRAM inputs driven by logic
     - 1,452
     - 1,368 over 150 um: they run from the channels
   * - SRAM inputs on tie nets
     - 1,164
     - each tie beside its pin at release 1.1; with shared ties 271 over 75 um
   * - gates driven by SRAM outputs
     - 576
     - 407 over 40 um, 100 over 150 um

Fix (``flow/release_1.2/route.tcl``): a diode stays beside every SRAM input driven by logic, beside an SRAM input on a tie net over 75 um (the tie's diffusion joins the net on Metal1; 75 um of 0.2 um wire on the SRAM's gate of 0.2 um2 is a ratio of 75, 120 with the macro's own 45 on Metal2, against 200), and beside a gate that an SRAM output drives where that net is over 40 um (8 um2 of wire, under half the ratio of 200 for the kit's smallest gate of 0.0975 um2). Shorter nets are left to the antenna check. Antenna violations that remain after global route are repaired first by layer changes (``repair_antennas -jumper_only``) and only then by diodes.

Result: 2,114 SRAM pin diodes against 3,192 in the release run attempt (1,078 pins on short nets without one), 2,107 in trial 4. Antenna violations after the global route of trial 4, by the layer where the cumulative ratio of 200 is broken (a net can break it on several): 336 nets before repair, with 248 items on Metal4, 158 on Metal3, 89 on Metal2 and 3 on Metal1. Jumpers (288 on 205 nets) left 140 nets, 153 items on Metal4, 3 on Metal3 and 1 on Metal2: layer changes cure the lower layers, while a long Metal4 run has no higher signal layer but Metal5 to hop to. Diodes took the rest, 231 against release 1.1's 268 at the same stage, and the stage ended with no antenna violation. SRAM pin and repair diodes together: 2,338 at global route against 3,460.

4. Clock leaves
---------------

Cause: release 1.1's leaf sizing took 5 fF a pin (the flops' clock pins have 2.97 fF) and 1.5 times the wire, so every full group of 8 got ``sg13g2_buf_8`` or larger. The leaves drew 6.43 mW in the virus window.

Fix (``flow/release_1.2/clock.tcl``): each leaf is sized for its group's load as the kit's Liberty gives its pins, with the wire at 0.21 fF/um over 1.3 times the half perimeter of its pins and driver, taking the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` whose output slew at typical stays near 110 ps at that load (from the kit's tables: 104 ps at 47, 94 and 187 fF for ``_2``, ``_4`` and ``_8``), against the limit of 150 ps at the clock pins. A group that holds an SRAM clock pin keeps release 1.1's rule: at ``sg13g2_buf_8`` the SRAMs' clock pins saw 0.146 ns of slew at slow against 0.094 ns (trial 1).

.. list-table::
   :header-rows: 1

   * - At the clock tree
     - Release 1.1 (baseline build)
     - Release 1.2, release run attempt
     - Release 1.2, trial 5
   * - leaf buffers
     - 1,253 ``_8``, 289 ``_16``, 43 ``_4``
     - 1,071 ``_4``, 259 ``_2``, 190 ``_8``, 65 ``_16``
     - the same
   * - delay cells
     - 449
     - 482
     - 469
   * - ``core_clk`` insertion, skew (``make clock-report``, limits 3.5 and 0.6 ns)
     - 2.985 ns, 0.225 ns
     - 3.037 ns, 0.224 ns
     - 3.037 ns, 0.224 ns
   * - ``link_clk`` insertion, skew, port registers' spread
     - 2.409 ns, 0.220 ns, 0.131 ns
     - 2.488 ns, 0.216 ns, 0.115 ns
     - 2.498 ns, 0.207 ns, 0.114 ns
   * - stage estimate: leaf buffers, delay cells, flops
     - 6.165, 0.780, 8.846 mW
     - 4.497, 0.758, 8.765 mW
     - 4.498, 0.743, 8.760 mW

The clock pin slew at typical (limit 150 ps, 106 ps at release 1.1) is measured by sign-off's clocks check on a finished layout, which no run of release 1.2 has reached.

The stage estimate puts the core without pads at 27.51 mW for release 1.1's tree database, 25.74 mW for the release run attempt's and 25.70 mW for trial 5's (leaf buffers 4.498 mW, delay cells 0.743, flops 8.760), leaving out the 3.05 mW that the estimate gives the new tie cells at the tool's default activity (a tie's output does not switch). Against release 1.1's sign-off figure of 28.15 mW, the 1.81 mW that trial 5 saves at this stage would give about 26.3 mW, under the target of 26.7 mW; only the sign-off power check on the finished layout decides it. Delay cells rose by 20 to 33: the smaller leaves are slower, and balancing adds to the early branches.

5. Downsizing
-------------

Cause: repair sizes cells up on estimates and never back down.

Attempt (commit 10fd485, trial 4): before the electrical rounds of the global route repair, ``repair_timing -recover_power 100`` sized down cells on paths with positive slack, with pads, clock tree cells, clock gates, delay and hold cells, ties, scan cells, drivers of SRAM inputs and drivers of nets whose pins span over 300 um held (6,874 cells). It resized 815 cells, and setup at the estimate went from TNS -350.2 ns on 377 endpoints to TNS -784.7 ns on 1,769 endpoints with the worst path unchanged at -3.825 ns: the command's own slack view did not hold on the global route's parasitics. The stage ended at -1.037 ns, TNS -48.3 ns (188), against release 1.1's -0.928 ns, TNS -14.0 ns (52), which its ECO needed 554 cells to close. Downsizing is therefore taken out of release 1.2 (its global route repair is release 1.1's script again). The budget did not count on it: the report's group of switching logic and repair buffers drew 1.7 mW at release 1.1.
