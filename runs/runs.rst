Runs
====

The table has one row for each run that decided something. Timing is setup in mode ``func`` at the slow corner with 5% derates and ideal clocks until the tree is built. Area is cells and SRAMs over the core. The records hold the details.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - place 1
     - global placement
     - -3.949
     - -404.8
     - not run
     - not run
     - not run
     - not measured
     - First placements of the full RTL
   * - place 2
     - detailed placement
     - -2.160
     - -50.1
     - not run
     - not run
     - not run
     - 56.2%
     - First placements of the full RTL
   * - place 3
     - detailed placement
     - -0.781
     - -2.843
     - not run
     - not run
     - not run
     - 56.8%
     - First placements of the full RTL
   * - place 4
     - detailed placement
     - -0.044
     - -0.540
     - not run
     - not run
     - not run
     - 56.7%
     - First placements of the full RTL
   * - place 5
     - detailed placement
     - -0.554
     - -32.5
     - not run
     - not run
     - not run
     - 55.0%
     - First placements of the full RTL
   * - place 6
     - detailed placement
     - +0.015
     - 0.000
     - not run
     - not run
     - not run
     - 55.5%
     - First placements of the full RTL
   * - place 7
     - detailed placement
     - +0.026
     - 0.000
     - +0.390 (fast, ideal clocks)
     - 13.6% of tiles (placer estimate)
     - not run
     - 55.5%
     - First placements of the full RTL
   * - place 8
     - detailed placement
     - +0.019
     - 0.000
     - not run
     - not run
     - not run
     - 55.6%
     - Routing corridor through the SRAM block
   * - cts 1
     - clock tree (10 um gap floorplan)
     - -0.158
     - -1.90
     - +0.050 (fast)
     - not run
     - not run
     - not measured
     - Clock trunks, leaf trees and balancing
   * - grt 1
     - global route, repair by sizing
     - -0.985
     - -100.3
     - -0.131 (fast)
     - 0
     - not run
     - not measured
     - Global routing round the SRAM block
   * - grt 2
     - global route, repair with buffering
     - -0.765
     - -68.2
     - -0.492 (fast)
     - 0
     - not run
     - not measured
     - Global routing round the SRAM block
   * - route A
     - detailed route of grt 1, three antenna rounds
     - -3.511 (extracted)
     - -214.5
     - -0.101 (fast)
     - 0
     - 0 router, 2 antenna nets
     - not measured
     - First detailed routes
   * - grt 3
     - global route, corridor floorplan
     - -1.644
     - -23.6
     - -0.151 (fast)
     - 0
     - not run
     - not measured
     - Routing corridor through the SRAM block
   * - cts 2
     - clock tree, corridor floorplan, registered grant
     - +0.001
     - 0.000
     - +0.050 (fast)
     - not run
     - not run
     - not measured
     - Clock trunks, leaf trees and balancing
   * - grt 4
     - global route of cts 2
     - -1.876
     - -15.9
     - -0.701 (fast)
     - 0
     - not run
     - not measured
     - Routing corridor through the SRAM block
   * - place 9
     - detailed placement, 1,800 um core
     - -0.006
     - not measured
     - not run
     - not run
     - not run
     - 53.0%
     - RTL freeze
   * - cts 3
     - clock tree split by region, clocks propagated
     - -0.011
     - -0.017
     - +0.040 (fast)
     - not run
     - not run
     - not measured
     - Clock pin slew and propagated clocks
   * - grt 5
     - global route of cts 3
     - -0.626
     - -9.9
     - -0.129 (fast)
     - 0
     - not run
     - not measured
     - Clock pin slew and propagated clocks
   * - route B
     - detailed route of grt 5, three antenna rounds
     - -3.135 (extracted)
     - -253.7
     - -0.158 (fast)
     - 0
     - 0 router, 0 antenna
     - not measured
     - Routed design and its sign-off
   * - eco 1 to 3
     - repair of route B on extracted parasitics; stopped (DPL-0033, GRT-0703, DRT-1010)
     - -1.693 (predicted)
     - not measured
     - +0.050 (predicted)
     - not run
     - not run
     - not measured
     - Routed design and its sign-off
   * - sign-off B
     - whole sign-off of route B's GDS
     - -3.055
     - -195.2
     - -0.157 (shift, slow)
     - 0
     - 0 router, 3 DRC (M2Fil.h)
     - 55.9%
     - Routed design and its sign-off
   * - eco 4
     - repair of route B on extracted parasitics, extraction in its own session; routed through
     - -2.386 (extracted)
     - -130.6
     - +0.009 (fast)
     - not run
     - 0 router, 0 antenna
     - not measured
     - ECO detailed route and DRT-1010
   * - cts 4
     - tree of the registered read-back RTL on the calibrated wire model
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - Core clock insertion and skew (insertion 3.406 ns, skew 0.200 ns)
   * - cts 5
     - as cts 4, gates at their loads, one depth a region, trunk repeaters up to 1,050 um
     - -0.371
     - -0.7
     - +0.050 (fast)
     - not run
     - not run
     - not measured
     - Core clock insertion and skew (insertion 2.985 ns, skew 0.225 ns)
   * - grt 6
     - global route of cts 5, calibrated wire model
     - -5.163
     - -124.6
     - +0.005 (fast)
     - 0
     - not run
     - not measured
     - Global route repair
   * - grt repair 1
     - electrical rounds, setup and hold on grt 6's global routes
     - -0.928
     - -14.0
     - +0.050 (fast)
     - congestion warned, not counted
     - not run
     - not measured
     - Global route repair
   * - route C
     - detailed route of grt repair 1, three antenna rounds
     - -0.617 (extracted)
     - -7.6
     - -0.082 (fast)
     - not counted
     - 0 router, 1 antenna
     - not measured
     - Wire capacitance against extraction; Core clock insertion and skew (routed insertion 3.200 ns, skew 0.522 ns)
   * - eco 5
     - ECO of route C in the chain, 193 cells changed, two antenna rounds
     - -0.544 (extracted)
     - -7.0
     - +0.052 (fast)
     - not run
     - 0 router, 0 antenna
     - not measured
     - ECO detailed route and DRT-1010
   * - sign-off C (part)
     - timing, electrical, clocks, constraints and crossings of route C's final database
     - -0.429
     - -2.55
     - met (every mode and corner)
     - not run
     - not run
     - 56.4%
     - Route C: sign-off of timing, electrical, clocks and constraints
   * - eco 6
     - ECO of route C with chains removed and drivers added for outputs over 1 ns (412 buffers inserted, 131 enlarged); stopped in detailed route
     - not reached
     - not reached
     - not reached
     - not run
     - 678 router violations after five passes
     - not measured
     - ECO detailed route and DRT-1010 (section Rebuffer chains and long wires)
   * - eco 7
     - ECO of route C with chains removed and drivers added for outputs over 1.5 ns and SRAM drivers over 0.5 ns (80 inserted, 11 enlarged), three antenna rounds
     - -0.007 (extracted)
     - -0.007
     - +0.035 (fast)
     - not run
     - 0 router, 0 antenna
     - not measured
     - ECO detailed route and DRT-1010 (section Rebuffer chains and long wires)
   * - sign-off 7 (part)
     - parasitics, corners, slack, electrical and clocks of eco 7's final database
     - +0.083
     - 0
     - +0.056
     - not run
     - not run
     - not measured
     - ECO detailed route and DRT-1010 (section Rebuffer chains and long wires)
   * - sign-off 7
     - ``make signoff`` of eco 7: 28 checks pass, electrical open (1 SRAM input), own checks pass
     - +0.083
     - 0
     - +0.056
     - not run
     - 0 (drc)
     - 56.4%
     - Sign-off of the ECO routes
   * - eco 8
     - ECO of route C as eco 7, with the SRAM rule on the slew at the SRAM pin (81 inserted, 24 enlarged), three antenna rounds
     - -0.030 (extracted)
     - -0.030
     - +0.043 (fast)
     - not run
     - 0 router, 0 antenna
     - not measured
     - ECO detailed route and DRT-1010 (section Rebuffer chains and long wires)
   * - sign-off 8
     - ``make signoff`` of eco 8: SIGNOFF PASS, 28 checks, own checks pass
     - +0.061
     - 0
     - +0.073
     - not run
     - 0 (drc)
     - 56.4%
     - Sign-off of the ECO routes
   * - release bars on eco 8
     - ``signoff run --release`` on eco 8 in the main checkout: SIGNOFF PASS, 30 checks
     - +0.061
     - 0
     - +0.073
     - not run
     - 0 (drc without the extra rules)
     - 56.4%
     - Sign-off of the ECO routes
   * - release 1.0
     - ``make signoff`` on a clean checkout of a51976f: SIGNOFF PASS, 29 checks, own checks pass
     - +0.061
     - 0
     - +0.073
     - not run
     - 0 (drc)
     - 56.4%
     - Release 1.0
   * - release 1.0 bars
     - clean checkout of a51976f, built to GDS, then ``signoff run --release``: SIGNOFF PASS, 30 checks
     - +0.061
     - 0
     - +0.073
     - not run
     - 0 (drc without the extra rules)
     - 56.4%
     - Release 1.0
   * - production test
     - ``make atpg`` and ``make atpg-sim`` on an exact rebuild of release 1.0: 99.60% stuck-at test coverage, 1,861 patterns, every pattern through the pads, injected faults all seen, removed classes proved by the miter; the whole sign-off on the rebuild: SIGNOFF PASS, 29 checks, own checks pass
     - +0.061
     - 0
     - +0.073
     - not run
     - 0 (drc)
     - 56.4%
     - Production test
   * - release 1.1
     - clean checkout of ec62873, ``make signoff THREADS=8`` in 2 h 05 min: SIGNOFF PASS, 29 checks, own checks pass, 99.60% stuck-at test coverage with 1,861 patterns proved on the final netlist; ``signoff run --release``: SIGNOFF PASS, 30 checks
     - +0.061
     - 0
     - +0.073
     - not run
     - 0 (drc)
     - 56.4%
     - Release 1.1
   * - grt trial A
     - global route repair stage without buffering in its setup repair, from eco 8's ``7_grt.odb`` (4 threads)
     - -0.783
     - -3.2
     - +0.050
     - 0
     - not run
     - not measured
     - Global route repair (section Where the rebuffer chains come from)
   * - grt trial B
     - global route and its repair stage both without buffering, from eco 8's ``6_cts.odb`` (4 threads)
     - -1.146
     - -86.1
     - -0.164
     - 0
     - not run
     - not measured
     - Global route repair (section Where the rebuffer chains come from)
   * - release 1.2 baseline
     - clean clone of 434948d, ``make gds``; ``signoff run --only power`` and ``make cell-report`` on its final database: release 1.1's layout again (same figures at every stage), 40.829 mW, 28.145 mW without pads, by group
     - -0.928 (grt repair)
     - -14.03
     - +0.050
     - 0
     - not run
     - 56.4%
     - Release 1.2 recovery (Baseline)
   * - release 1.2 trial 2
     - fanout splits of every net over 8 loads rebuilt after global placement, trees sized for 250 ps; stopped in the repair at global route
     - -6.424 (grt, before repair)
     - -1,284
     - -0.482
     - 0
     - not run
     - not measured
     - Release 1.2 recovery (Fanout trees)
   * - release 1.2 attempt
     - clean clone of 10fd485, ``make signoff RELEASE=1.2 THREADS=8``, trees of 100 nets over 64 loads rebuilt: 73 extra congestion iterations at global route, stopped after 69 minutes in the repair at global route
     - -5.810 (grt, before repair)
     - -958.9
     - -0.803
     - 0
     - not run
     - not measured
     - Release 1.2 recovery (Fanout trees)
   * - release 1.2 trial 4
     - no tree rebuilt, downsizing at global route: global route as release 1.1's; downsizing took TNS from -350 to -785 ns
     - -1.037 (grt repair)
     - -48.28
     - +0.042
     - 0
     - not run
     - not measured
     - Release 1.2 recovery (Fanout trees, Downsizing)
   * - release 1.2 trial 5
     - the trees of ``scan_en``, ``core_rst_n`` and ``link_rst_n`` rebuilt, no downsizing: the flow of this commit, through the global route repair
     - -1.789 (grt repair)
     - -35.85
     - +0.023
     - 0
     - not run
     - not measured
     - Release 1.2 recovery (Fanout trees)
   * - release 1.1 rebuild 2
     - clean clone of 813a45e with the default release set to 1.2, ``make gds release-checksums RELEASE=1.1 THREADS=8``: every stage figure as the baseline's, final netlist, DEF and GDS equal to release 1.1's checksums
     - -0.030 (ECO)
     - -0.03
     - +0.043
     - 0
     - not run
     - release 1.1's (the same DEF)
     - Release 1.2 recovery (Runs)
   * - release 1.2 run
     - clean clone of 813a45e, ``make signoff RELEASE=1.2 THREADS=8``: trial 5's figures through the global route repair; detailed route ended with 3 Metal5 shorts at SRAM edges and 112 antenna nets; the ECO (523 cells changed) held 3 to 5 shorts and was stopped; sign-off's size, power, slack and placement checks on the route stage's database: 45,630 placed cells, 26.41 mW without pads
     - -1.580 (route, sign-off slack)
     - -8.80
     - +0.047
     - 0
     - 3 shorts (route)
     - 54.7%
     - Release 1.2 run
   * - release 1.2 run 2
     - clean clone of e8b6385 (Metal5 closed at the SRAM edges before the global route), ``make signoff RELEASE=1.2 THREADS=8``, stages through the clock tree taken from the first run's build by hash: route stage clean (first route clean after 23 iterations, two antenna rounds with 286 diodes, 0 violations and 0 antennas, 3 h 53 min); the ECO changed 769 cells and was routing when recorded; GDS and sign-off not reached
     - -1.492 (route stage)
     - -3.15
     - -0.128
     - 0
     - 0 (route stage)
     - not measured
     - Release 1.2 run (Release run 2)
   * - release 1.2 run 2, ECO rounds
     - the same clone: release 1.1's ECO resumed from the route stage (769 cells changed, its route held 2 Metal4 shorts of one net at its limit), then release 1.2's second round (commit f35ac30: 3 rebuffer cells in series removed, the shorted net routed afresh, 84 cells changed, route clean, no antenna); GDS built; sign-off: every check but ``drc`` ended, all passed but ``slack`` (setup -0.1715 ns at slow in func and mbist on the packet counter's carry, 13 endpoints); 46,091 core cells, 26.459 mW without pads
     - -0.1715 (sign-off)
     - -1.37
     - +0.079 (sign-off)
     - 0
     - 0 (route); sign-off ``drc`` not ended when recorded
     - not read
     - Release 1.2 run (Release run 2: the ECO and its second round)
   * - relayout run 1
     - clean clone of 4c84e2b (emergency routing and link hold repairs), ``make signoff THREADS=8``: global route repair, then a detailed route that held 1 violation from pass 41 to pass 58, when the machine stopped
     - -2.363 (global route repair)
     - -102.8
     - +0.051
     - 0
     - 1 (route, pass 58)
     - not measured
     - Relayout after the emergency routing and link hold repairs (Run 1)
   * - relayout run 2
     - clean clone of 44dae57 (Metal5 closed at the SRAM edges): detailed route at 1 violation from pass 17 to 21, stopped
     - -1.894 (global route repair)
     - -42.6
     - +0.043
     - 0
     - 1 (route, pass 21)
     - not measured
     - Relayout after the emergency routing and link hold repairs (Run 2)
   * - relayout counter trial
     - local commit, not landed: the counters' saturating add as one 33-bit sum; the global route repair stopped with GRT-0232, then left 154 overflowed cells
     - -10.98 (global route repair)
     - not read
     - -0.561
     - 154
     - not run
     - not measured
     - Relayout after the emergency routing and link hold repairs (Counter trial)
   * - relayout run 3
     - clone of c8cd6e1 (route stage stopped after 18 passes), ``make signoff THREADS=8``: route stage with 1 Metal1 short and 90 antenna nets; the ECO removed 138 rebuffer cells and changed 545, its repair estimate -0.495 ns on ``walk_count[4]``; its route at 98 violations after 7 passes when recorded, no sign-off
     - -1.880 (routed extraction)
     - -26.2
     - -0.076 (routed extraction)
     - 0
     - 1 (route stage)
     - not measured
     - Relayout after the emergency routing and link hold repairs (Run 3)
   * - relayout channel trials
     - three placements of the counter RTL to the global route repair: channels at half their rows with target density 0.60, density 0.55 alone, and both
     - -0.525, stopped (99 overflowed cells), -0.542 (global route repair)
     - -17.4, not read, -7.4
     - -0.060, not read, +0.041
     - 0, 99, 0
     - not run
     - not measured
     - Relayout after the emergency routing and link hold repairs (Channel placement trials)
   * - relayout run 4
     - clone of ac8d109 (counter add, channel placement, link output delay cells), ``make signoff THREADS=8``: route clean in 37 minutes, one ECO round, sign-off setup -0.249 ns on two arbiter endpoints
     - -0.249 (sign-off)
     - -0.486 (sign-off)
     - met (sign-off)
     - 0
     - 0 (route); sign-off ``drc`` stopped unfinished
     - not measured
     - Relayout after the emergency routing and link hold repairs (Run 4)
   * - relayout run 5
     - clone with run 4's build: second ECO round at 507ba6e (extraction -0.189 ns, stopped), then at 0ee8173 by sizing alone; sign-off failed only on the pending slack row, which nothing failed under
     - +0.111 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (sign-off ``drc`` passed)
     - 56.4%
     - Relayout after the emergency routing and link hold repairs (Run 5)
   * - relayout run 6
     - clean clone of 94c10f1, ``make signoff THREADS=8`` from an empty build folder: SIGNOFF PASS; ``make clock-report`` fails (core clock insertion 3.749 ns, skew 1.082 ns)
     - +0.111 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 56.4%
     - Relayout after the emergency routing and link hold repairs (Run 6)
   * - relayout run 7
     - clone of 1abd890 on run 6's scan-stitched database, ``make signoff THREADS=8``: sign-off failed slack, electrical and clocks, stopped before ``drc``; ``make clock-report`` passed (insertion 2.902 ns, skew 0.403 ns)
     - -0.185 (sign-off)
     - -0.185
     - +0.051 (second ECO round)
     - 0
     - not run
     - not measured
     - Relayout after the emergency routing and link hold repairs (Run 7)
   * - relayout run 7, second round trial
     - the second ECO round with the rules of 036b859 on run 7's database; ``signoff run --only slack,electrical,clocks,corners`` passed; ``make clock-report`` passed (insertion 2.973 ns, skew 0.480 ns)
     - +0.135 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0 (router)
     - not measured
     - Relayout after the emergency routing and link hold repairs (Run 7)
   * - relayout run 8
     - clean clone of 1abd890, ``make signoff THREADS=8`` from an empty build folder to the GDS, then at 036b859 from the second ECO round: SIGNOFF PASS, and every check of the project passed (core clock insertion 2.973 ns, skew 0.480 ns)
     - +0.135 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 0
     - 0 (sign-off ``drc``)
     - 56.3%
     - Relayout after the emergency routing and link hold repairs (Run 8)
