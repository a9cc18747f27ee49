Release 1.2 run
===============

The release run of release 1.2: ``make signoff RELEASE=1.2 THREADS=8`` on a clean clone of commit 813a45e (the flow of commit 2d3e8c4; 813a45e changed only records and documents), with ``build/`` linked to an empty folder, started 2026-12-23 02:38 UTC. It was stopped at 09:01 in the ECO's detailed route, which like the route stage's could not clear a few shorts at the SRAMs' edges, so there is no GDS and no sign-off of release 1.2. Beside it, on the same machine, ``make gds release-checksums RELEASE=1.1 THREADS=8`` rebuilt release 1.1 from an empty folder (runs/release_1_2_recovery.rst, run "release 1.1 rebuild 2"), so both ran with 16 threads on 15 cores until 06:42.

Build
-----

The times are those of the stage databases and reports in ``build/fowey-1.2``:

.. list-table::
   :header-rows: 1

   * - Stages
     - Minutes
     - Release 1.1 (baseline build)
   * - synthesis, floorplan, power grid, global placement with release 1.2's tie and tree steps, detailed placement, scan stitching
     - 10
     - 10
   * - clock tree
     - 5
     - 4
   * - global route and its repair stage
     - 58
     - 24
   * - detailed route
     - 187
     - 116
   * - ECO (extraction, repair and incremental route)
     - stopped after 123, in the 61st of at most 64 route iterations, with 3 to 5 violations since the seventh
     - 59

Stage figures (``reports/stages.txt``) equal trial 5's (runs/release_1_2_recovery.rst) at every stage through the global route repair:

.. code-block:: text

   cts_tree   setup WNS  -2.073 TNS   -43.084 (238) hold WNS  -0.806 TNS   -47.312 (461) cells 41720
   cts        setup WNS  -0.384 TNS    -1.192 (30) hold WNS   0.027 TNS     0.000 (0) cells 41945
   grt_initial setup WNS  -3.757 TNS  -479.059 (967) hold WNS  -0.268 TNS    -8.774 (103) cells 44052
   grt        setup WNS -10.037 TNS  -150.913 (287) hold WNS  -0.978 TNS   -23.664 (53) cells 45389 overflow 0 antennas 0
   grt_electrical setup WNS  -2.563 TNS   -61.467 (217) hold WNS  -0.120 TNS    -0.330 (5) cells 45554 violations 7
   grt_repair setup WNS  -1.789 TNS   -35.854 (143) hold WNS   0.023 TNS     0.000 (0) cells 45630 antennas 27 electrical 7
   route      setup WNS  -1.789 TNS   -35.854 (143) hold WNS   0.023 TNS     0.000 (0) cells 179355 violations 3 antennas 112
   eco_input  setup WNS  -1.697 TNS   -15.113 (38) hold WNS   0.022 TNS     0.000 (0) cells 45630

Detailed route
--------------

The detailed route converged as release 1.1's did for its first 15 iterations (44,182 violations after the first, 14 after the fifteenth; release 1.1: 37,720, and 0 after the eleventh), then spent its remaining 49 iterations, about an hour, on 3 shorts that it never removed, and stopped at its limit of 64 iterations. Its report (``reports/route_drc.rpt``):

.. code-block:: text

   violation type: Short
   	srcs: net:VDD net:net30505
   	bbox = (1257.8200, 850.4200) - (1258.0200, 852.2200) on Layer Metal5
   violation type: Short
   	srcs: net:VDD net:net25659
   	bbox = (1704.7000, 850.4200) - (1704.9000, 852.2200) on Layer Metal5
   violation type: Short
   	srcs: net:VDD net:net31130
   	bbox = (655.9000, 1207.9800) - (656.1000, 1209.7800) on Layer Metal5

Each is an upright signal wire 0.2 um wide crossing a horizontal ``VDD`` strap of the SRAMs' macro grid, 1.8 um tall, that lies on the top edge of an SRAM (slot 0's key and route SRAMs end at y = 852.1 um, slot 2's key SRAM at 1,209.66 um), where Metal2 to Metal4 are closed over the macro. All three nets leave or reach the channel just above that edge:

- ``net30505`` runs from the hold cell ``hold30506`` at (1294.6, 727.6) um, below slot 0's key SRAM, to ``place25850`` (``sg13g2_buf_1``) at (1273.0, 856.4) um, above it;
- ``net25659`` runs from ``place25660`` (``sg13g2_buf_4``) at (1518.6, 860.1) um, above slot 0's route SRAM, to a buffer beside it and to an SRAM pin diode at (1510.7, 1302.0) um, at the foot of slot 3's route SRAM, across slots 1 and 2;
- ``net31130`` runs from ``load_slew31131`` (``sg13g2_buf_8``) at (927.4, 856.1) um to ``wire31129`` at (827.6, 1215.5) um, just above slot 2's key SRAM, and to a diode at (923.7, 946.7) um.

Release 1.1 routed clean here. Because the route ended with violations, its antenna rounds did not run (they wait for a clean route), and 112 antenna nets were left to the ECO's detailed route and its antenna rounds.

At the extraction before the ECO, setup is -1.697 ns (TNS -15.1 ns on 38 endpoints) and hold +0.022 ns. The ten worst paths are the packet counter's carry through chained rebuffer cells, as at the global route repair. The ECO took out 167 chained rebuffer cells (release 1.1: 135), found 153 slow drivers (26 buffers enlarged, 98 inserted), and changed 523 cells in all (release 1.1: 554), with 1,559 nets to route again. Its detailed route went from 9,918 violations after the first iteration to 4 after the seventh, and then held 3 to 5 up to the sixty-first, shorts on Metal4 and Metal5; as at the route stage its antenna rounds would not have run. With no prospect of a clean route, and too little of the session left for the final stage, the GDS and a sign-off run (about an hour more), the run was stopped at 09:01.

Partial sign-off on the route stage's database
----------------------------------------------

To measure the targets that do not need a GDS, sign-off ran on the route stage's database (``8_route.odb``, before the ECO) in the same checkout: ``signoff run signoff/fowey.toml -j 6 -D release=-1.2 -D build=fowey-1.2 -D stage=8_route --only size,power,slack`` and ``--only placement`` (2026-12-23 08:55 to 09:00 UTC). These are sign-off's own figures on a database that the ECO would still change (it removes 167 chained rebuffer cells and changes 523 cells in all), not a sign-off of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off)
     - Release 1.2, route stage
     - Target
   * - ``placed_cells``
     - 52,951
     - 45,630
     - at most 46,000
   * - ``power_mw`` less ``pad_power_mw``
     - 40.829 less 12.684, 28.145 mW
     - 39.095 less 12.684, 26.411 mW
     - at most 26.7 mW
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 8.57, 8.88, 1.77
     - 6.914, 8.788, 1.779
     -
   * - ``cell_area_um2``, utilization
     - 965,990 um2, 56.4%
     - 911,409 um2, 54.7%
     -
   * - setup, hold (worst of every mode and corner)
     - +0.061 ns, +0.073 ns
     - -1.580 ns in func and mbist at slow (25 endpoints, 8.8 ns in all, the packet counter's chained rebuffer cells), +0.047 ns
     - no negative slack

By group (``python3 scripts/power_groups.py power/instances.tsv --report report.json``), release 1.2's route stage against release 1.1's sign-off: clock leaf buffers 4.780 mW against 6.425, clock delay cells 0.852 against 0.798, clock trunk 0.853 against 0.891, clock gates 0.430 against 0.457, flops 8.788 against 8.875, SRAMs 8.930 against 8.931, ``repair_design`` buffers 0.959 against 0.965, fanout tree buffers 0.001, other logic 0.732 against 0.734; ties and diodes draw nothing in either. The leaves' 1.645 mW is most of the 1.734 mW saved. The ECO's 98 inserted and 26 enlarged drivers and its hold cells would add to the figure, and the 167 chained rebuffer cells it removes take a little away; by how much was not measured.

Rerouting the shorted nets
--------------------------

On a copy of the route stage's database (``8_route.odb``), by hand with ``openroad`` at 6 threads, 2026-12-23 07:54 to 08:30 UTC: the three nets' wires destroyed inside an incremental global route, then ``detailed_route`` with at most 20 iterations. The new guides of ``net30505`` run along the gcell rows that straddle the SRAM's edges (Metal3 and Metal5 in the row from y = 849.6 to 856.8 um, whose lower 2.5 um lie over the macro, then Metal4 down the corridor between the key and route SRAMs, then Metal3 in the row from 727.2 to 734.4 um across the SRAM's lower edge at 733.32 um). The Metal5 shorts went, but after 20 iterations 2 shorts were left, both of ``net30505`` against ``VSS`` on Metal4 at x = 1,281.0 um between y = 849.9 and 852.1 um, where the SRAM's own supply pins run upright on Metal4 up to its top edge: rerouting the nets alone does not clear them.

Two more trials on the copy, by hand, 2026-12-23 09:03 to 09:24 UTC: moving ``place25850`` one row (7.56 um) further from the SRAM's edge and routing its two nets again left the same 2 shorts, now at x = 1,277.2 um against ``VDD``; Metal4 and Metal5 obstructions over the top 2.6 um of every SRAM, with ``net30505`` routed again, made the wires of other nets already in those strips count as shorts (19 after 4 iterations), and that trial was stopped. An obstruction of that kind would have to be in place before the route stage, which no run has tried. In every trial the global route guides of ``net30505`` were the same, running along the gcell row that straddles the SRAM's top edge.

At the time of these trials the cause was not known (it is given under "Release run 2" below). One guess was that release 1.2 puts more cells in the 4.7 um between an SRAM's top edge and the next gcell row (``place25850`` sits 2.2 um above slot 0's key SRAM), where a pin shares a gcell with the macro's edge and its straps. A count of placed cells other than fill whose outline starts within 4.7 um above an SRAM's top edge, or ends within 4.7 um below its bottom edge, argues against it: 474 and 506 in release 1.1's route stage database (the A1 rebuild), 293 and 289 in release 1.2's. What the three nets share is that each runs between the channels on either side of an SRAM row, past the edges of the macros. Possible next steps, none tried in a route stage: obstructions on Metal4 and Metal5 over the top strip of each SRAM placed before global routing, or less global routing capacity in the gcell rows that straddle SRAM edges, so that guides keep off them.

Release run 2: Metal5 closed at the SRAM edges
----------------------------------------------

**Cause.** The wires of the three shorted nets in ``8_route.odb`` of the first run (read with OpenROAD's ``odb`` in Python, 2026-12-23 10:40 to 11:00 UTC) show the path. ``net30505`` climbs Metal4 in the corridor between the key and route SRAMs (x = 1,416.0 um) to y = 849.76 um, runs west on Metal5 at y = 849.56 to 849.76 um, which is over slot 0's key SRAM and below its outermost macro-grid stripe (``VDD``, y = 850.42 to 852.22 um, across the SRAM's top edge at 852.1 um), and at x = 1,257.8 um turns up across that stripe on Metal5 to reach its load above the edge. ``net25659`` runs the same way on Metal5 at y = 849.14 to 849.34 um over slot 0's route SRAM. Over an SRAM, Metal4 holds only the macro's own supply pins and obstructions, so a Metal5 track between the two outermost stripes can be left only along Metal5 to the SRAM's side; the global router's gcell row from y = 849.6 to 856.8 um straddles the edge and offers that track to nets that turn into the rows above. The detailed router then has no legal way out and crosses the stripe. Release 1.1 had the same tracks open and routed clean; why none of its nets was caught so was not studied.

**Fix** (commit e8b6385, ``flow/release_1.2/route.tcl``, global step). Before the global route, Metal5 is closed over each SRAM between its edge and its outermost stripe and between the two outermost stripes, at both edges: 36 routing obstructions, each as wide as the SRAM (for slot 0, y = 733.32 to 736.42, 738.22 to 742.42 and 846.22 to 850.42 um). Both routers and the ECO's route read them from the database. The kit's layer map has no blockage layer, so the GDS gets no shape from them: a DEF holding only such an obstruction, read with the flow's technology and map as ``flow/gds.py`` reads the final DEF, gave no shape on any layer but the outline (2026-12-23, by hand with ``$PYTHON_EXE``).

**Run.** ``make signoff RELEASE=1.2 THREADS=8`` on a clean clone of e8b6385, started 2026-12-23 12:18 UTC, with ``build/`` linked to a copy of the first run's build folder: the stages through the clock tree, whose inputs are unchanged by content, were taken from it by their hash stamps, and the run began at the global route. Stage figures:

.. code-block:: text

   grt_initial setup WNS  -3.757 TNS  -479.059 (967) hold WNS  -0.268 TNS    -8.774 (103) cells 44052
   grt        setup WNS  -7.011 TNS  -209.397 (449) hold WNS  -0.317 TNS    -0.648 (8) cells 45387 overflow 0 antennas 0
   grt_electrical setup WNS  -2.161 TNS   -67.278 (258) hold WNS  -0.868 TNS   -21.948 (39) cells 45576 violations 9
   grt_repair setup WNS  -1.612 TNS   -31.189 (144) hold WNS  -0.048 TNS    -0.118 (4) cells 45763 antennas 21 electrical 9

The first global route is the first run's to the micrometre (5,344,329 um of wire, overflow 0 after 15 extra iterations), so the closed tracks cost it no capacity that it used; the repair's incremental routes then differ. The global route repair ends with setup -1.612 ns (first run -1.789), hold -0.048 ns on 4 endpoints (first run +0.023) and 45,763 cells (first run 45,630), both left to the ECO, which repairs hold and takes out the chained rebuffer cells. The detailed route (8 threads) went from 46,053 violations after its first iteration to 28 after the 16th, 5 after the 21st (3 shorts on Metal5, 1 on Metal4, 1 on Metal1) and **0 after the 23rd**, in 2 h 24 min (first run: 3 shorts left after 64 iterations). 124 antenna nets were then left, and the stage's antenna rounds, which wait for a clean route, began. The first round put 274 diodes on those 124 nets; its route went from 6,188 violations to 0 in 9 iterations and 1 h 18 min, its guides and stubborn tiles iterations taking 7 to 21 minutes each with about one thread busy (the CPU time equals the elapsed time), since the few violations left lay together. The second round put 12 diodes on the 7 nets left; its route went from 371 violations to 0 in 6 iterations and 7 minutes, and no antenna violation was left. The stage ended at 16:56 UTC:

.. code-block:: text

   route      setup WNS  -1.492 TNS    -3.150 (4) hold WNS  -0.128 TNS    -1.636 (49) cells 179665 violations 0 antennas 0
   eco_input  setup WNS  -1.503 TNS   -13.467 (30) hold WNS  -0.012 TNS    -0.045 (5) cells 46049

The route stage thus ends with 0 router violations and 0 antenna violations, its first clean route of release 1.2 (3 h 53 min for the stage, against 116 minutes for release 1.1's baseline build: 2 h 24 min for the first route, the rest in the two antenna rounds). Before the ECO the core holds 46,049 cells other than fill, 49 over the target of 46,000, of which 286 are this run's antenna diodes; the ECO removes the counter's chained rebuffer cells. The ECO (``flow/eco.tcl``, release 1.1's) removed 165 chained rebuffer cells (20 nets merged), found 152 slow drivers (23 buffers enlarged, 99 inserted), inserted 26 hold buffers, and changed 769 cells in all (eco 8: 554), with 1,622 nets to route again; its detailed route was running when this record was written.

A second clone (a commit beside e8b6385 on a local branch, not on main) added global route adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 (in place of 0.25, 0.15, 0.1 and 0.1) to shorten the detailed route, as the tool notes on this kit suggest. Its global route was still removing overflow at its 32nd extra iteration after 30 minutes (the run above needed 15 in about 3 minutes), and it was stopped at 12:47 UTC; the adjustments are not used.

Release run 2: the ECO and its second round
-------------------------------------------

**First round.** The run's ECO (``flow/eco.tcl``, release 1.1's) was stopped by the end of a session at its sixth route iteration and resumed from the route stage's database the next day (``make signoff RELEASE=1.2 THREADS=8`` in the same clone, at c5d1f27, 2026-12-23 18:20 UTC; the route stage was taken from its hash stamp). Its repair is the one recorded above (769 cells changed). Its detailed route went from 10,730 violations after the first iteration to 71 after the fifth, 1 (a Metal1 short) after the eighth and 0 after the seventeenth, its stubborn tiles iterations taking 18 to 23 minutes each. Its antenna round put 20 diodes on 17 nets; that route went from 581 violations to 2 and held 2 to 8 until its limit of 64 iterations, so the round ended at 22:14 UTC (3 h 54 min after it resumed) with two Metal4 shorts of one net against an SRAM's ``VDD`` pin (``reports/eco_drc.rpt``):

.. code-block:: text

   violation type: Short
   	srcs: net:VDD net:fanout_tree_659_out
   	bbox = (1521.0200, 843.6350) - (1521.2200, 852.1000) on Layer Metal4

   eco        setup WNS  -1.339 TNS   -16.011 (47) hold WNS   0.038 TNS     0.000 (0) cells 179470 violations 2 antennas 0 changed 769

**Cause of the setup miss.** Setup after the first round is worse than before it on a new set of paths: an SPI address register to ``spi_read_data``, a crossing from ``spi_sclk`` to ``core_clk`` under its 7.14 ns maximum delay, at -1.349 ns on a trial copy of the same round (below). On that path ``fanout32357``, a ``sg13g2_buf_1`` that the round's ``repair_design`` inserted, drives 0.417 pF with a slew of 2.61 ns (2.136 ns of delay), and ``fanout32368`` another 0.309 pF. Both split nets of the register read logic whose loads lie across the SRAM block (y = 712 to 1,268 um) and that had gone over the fanout limit of 8 because the route stage's antenna rounds put diodes on them (``place23565`` drove 14 pins, 7 of them ``ANTENNA_389`` to ``ANTENNA_395``). The buffers were sized on the placement estimate of their new nets, which the routes round the SRAM block exceed, as finding A5 warned. The ECO's slow-driver rule ran before ``repair_design`` and so never saw them. The packet counter's carry still missed by up to 0.33 ns, through a rebuffer cell driven by a placement buffer (``place22523``, ``rebuffer31492``, ``place22518``, all ``sg13g2_buf_16``, 0.75 ns in series), which the first round's rule (rebuffer cells driven by rebuffer cells) does not remove.

**Fix** (``flow/release_1.2/eco2.tcl``, commit f35ac30, a second round for release 1.2 only; release 1.2's final stage reads its database through ``flow/release_1.2/finish.tcl``). On the first round's extraction it:

- removes each rebuffer cell on a path that misses setup at slow and is driven by another buffer, where the merged net keeps at most 8 loads, before the incremental route begins;
- makes each signal net named in the first round's routing violation report afresh inside the incremental route, so that both routers route it again from its pins;
- applies the first round's slow-driver rule to the routed wires, enlarging a driving buffer of strength 1 or 2 to ``sg13g2_buf_4`` and one of strength 4 to ``sg13g2_buf_8``;
- then runs ``repair_design`` with the 20% margins, setup repair by sizing, buffering and cloning, and hold repair, and routes only what changed, as the first round does.

Trials on a copy of the first round's database from a run capped at five route iterations (2026-12-23 19:45 to 21:15 UTC, by hand with ``ROUTE_ITERATIONS=5`` and then ``ROUTE_ITERATIONS=1``; the route of that copy still had 71 violations) gave, before routing: -0.179 ns with sizing and cloning only, -0.070 ns with buffering as well, and +0.054 ns with the rebuffer cells in series removed too.

**Second round in the run.** ``make signoff RELEASE=1.2 THREADS=8`` in the same clone at 3be72a7 (a local commit with the files of f35ac30 and, beneath it, the one-line Makefile change that sets the default to 1.2; no stage reads the default), started 2026-12-23 22:17 UTC, took the route stage and the first round from their hash stamps and began at the second round:

.. code-block:: text

   eco2_input setup WNS  -1.339 TNS   -16.011 (47) hold WNS   0.038 TNS     0.000 (0) cells 46071
   eco2_repair setup WNS   0.056 TNS     0.000 (0) hold WNS   0.050 TNS     0.000 (0) cells 46091

It removed 3 rebuffer cells in series (``rebuffer31473``, ``rebuffer31492``, ``rebuffer32117``), routed ``fanout_tree_659_out`` afresh, found 47 slow drivers (10 buffers enlarged, 7 buffers inserted), and changed 84 cells in all, with 666 nets to route again. (``eco2_repair`` reads the placement estimate on the changed nets.)

Its route went from 3,279 violations after the first iteration to 13 after the fourth, 2 Metal3 shorts after the fifth and sixth, and 0 after the seventh (a stubborn tiles iteration), and its antenna check found no violation, so no diode was added. The round and the final stage report, on their own extractions:

.. code-block:: text

   eco2       setup WNS  -0.369 TNS    -5.798 (25) hold WNS   0.051 TNS     0.000 (0) cells 179478 violations 0 antennas 0 changed 84
   final      setup WNS  -0.118 TNS    -0.761 (13) hold WNS  -0.001 TNS    -0.001 (1) cells 179478

The GDS was then built, and the sign-off run began (``make signoff``'s ``signoff run signoff/fowey.toml -j 8 -D release=-1.2 -D build=fowey-1.2 --record``).

Sign-off of release run 2
-------------------------

.. image:: layout_1_2_run2.png
   :width: 320
   :alt: Release run 2's final GDS of release 1.2 (Metal1 to Metal5), not signed off

The picture is ``make layout-picture RELEASE=1.2`` of the run's final GDS (2026-12-24 00:12 UTC); the layout is not signed off.

When this record was written, every sign-off check but ``drc`` had ended, and all of them but ``slack`` passed: lock, design, size, structure, placement, bench, antenna, coverage, crossings, equiv, grid, parasitics, electrical, corners, macros, clocks, exceptions, constrained, sdc, gatesim, power, routing, ir, rtl, mutants and lvs (24 of 24 items, 2,251 s). ``slack`` failed 2 of its 57 items:

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 328 s
           fail setup/func/slow_1p08V_125C: -0.1715 ns (at least 0), u_core.u_registers.packet_count[0]$_DFF_PN0_/Q to u_core.u_registers.packet_count[21]$_DFF_PN0_/D; 13 of 18978 endpoints miss, by 1.373 ns in all
           fail setup/mbist/slow_1p08V_125C: -0.1715 ns (at least 0), u_core.u_registers.packet_count[0]$_DFF_PN0_/Q to u_core.u_registers.packet_count[21]$_DFF_PN0_/D; 13 of 18978 endpoints miss, by 1.373 ns in all

So release run 2 gives **no SIGNOFF PASS**, whatever ``drc`` reports. The miss is the packet counter's 24-bit carry, the same path that the global route repair left at -1.6 ns: its gates are at their largest size (``sg13g2_nand2_2`` and ``sg13g2_nor2_2``), and its launch register's clock arrives about 0.19 ns after the capture register's, through a leaf delay buffer at the end of a long wire (``clock_delay_443``, 0.339 ns, against ``clock_delay_441``, 0.150 ns, both under ``clock_leaf_912``). The worst hold figure of every mode and corner is +0.079 ns (sign-off's timing reports).

Figures of this run's final database, from the sign-off power run's per-instance file (``python3 scripts/power_groups.py build/signoff/fowey-1.2/power/instances.tsv``), against release 1.1's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (sign-off)
     - Release 1.2, release run 2 (final database)
     - Target
   * - core cells other than fill, pads and SRAMs
     - 52,951 (``placed_cells``)
     - 46,091 (the power file's instances; ``placed_cells`` not yet read from the report)
     - at most 46,000: **missed by 91**
   * - power in the virus window without pads
     - 28.145 mW
     - 26.459 mW (39.143 less 12.684 in the pads)
     - at most 26.7 mW: met
   * - by group
     - clock leaves 6.43, flops 8.88, SRAMs 8.93, clock trunk, delay cells and gates 2.15, repair buffers and other logic 1.70
     - clock leaves 4.773, flops 8.781, SRAMs 8.929, clock trunk 0.881, delay cells 0.855, gates 0.429, ``repair_design`` buffers 0.966, other logic 0.746, hold cells 0.061, scan cells 0.030, setup buffers 0.006
     -
   * - setup, hold
     - +0.061 ns, +0.073 ns
     - -0.1715 ns (func and mbist, slow), +0.079 ns
     - no negative slack: **missed**

The cells: 46,091 against 46,000. Release run 2's route stage ended with 46,049 cells, of which 286 are the diodes of its antenna rounds, which release 1.2 adds after the detailed route; the ECO's two rounds then added 42 more net of their removals. The first release run, whose route stage never reached its antenna rounds, held 45,630 at the same point. The target is counted as missed after these attempts: the shared ties, the fanout trees (three attempts, runs/release_1_2_recovery.rst) and diodes only where the wire is long.

What was not done
-----------------

- Release 1.2 is not signed off: release run 2's sign-off fails ``slack`` by -0.1715 ns of setup on the packet counter's carry, so no ``--record`` rows for ``fowey-1.2`` are kept, and no ``signoff run --release`` was made.
- Release run 2's sign-off and own checks (clock report, scan shift, xcheck of the netlist, floorplan, MBIST fault, IR report, utilization) and its test program (``make atpg``, ``make atpg-sim``) were still running when this record was written; their results are not recorded here. No hand-off views, layout picture or IR maps of release 1.2 are committed.
- The placed-cell target (46,091 against 46,000) and the slack target are missed; the power target is met on the final database (26.459 mW).
- The default release stays 1.1. A rebuild of release 1.1 from an empty build folder, on a clean clone of c5d1f27 with the default set to 1.2 in a local commit (``make gds release-checksums RELEASE=1.1 THREADS=8``, 2026-12-23 18:27 to 23:02 UTC, beside the release run), gave final.v, final.def and final.gds equal to ``runs/release_1_1.sha256`` (``release-checksums PASS``); the switch itself did not land.
