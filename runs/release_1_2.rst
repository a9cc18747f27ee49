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

What was not done
-----------------

- No GDS of release 1.2 exists, so no full sign-off run, no ``signoff run --release``, no ``--record`` rows for ``fowey-1.2``, no own checks on a final database (clock report, scan shift, xcheck of the netlist, floorplan, MBIST fault, IR, utilization), no ``make atpg`` or ``make atpg-sim`` on its netlist, no hand-off views, no layout picture and no IR maps.
- The targets are measured only on the route stage's database above: placed cells and power meet theirs there, slack does not until the ECO has removed the rebuffer chains, and none of them is a sign-off figure.
- The default release stays 1.1.
- The shorts at the SRAMs' edges are fixed: release run 2's route stage ended with 0 router and 0 antenna violations. Its ECO, GDS and sign-off had not ended when this record was written; the figures above are the whole of what it has shown. With 46,049 cells before its ECO, the placed-cell target of 46,000 is not yet shown to be met.
