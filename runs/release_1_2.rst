Release 1.2 run
===============

The release run of release 1.2: ``make signoff RELEASE=1.2 THREADS=8`` on a clean clone of commit 813a45e (the flow of commit 2d3e8c4; 813a45e changed only records and documents), with ``build/`` linked to an empty folder, started 2026-12-23 02:38 UTC. Beside it, on the same machine, ``make gds release-checksums RELEASE=1.1 THREADS=8`` rebuilt release 1.1 from an empty folder (runs/release_1_2_recovery.rst, run "release 1.1 rebuild 2"), so both ran with 16 threads on 15 cores until 06:42.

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
     - RUNNING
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

The detailed route converged as release 1.1's did for its first 15 iterations (44,182 violations after the first, 14 after the fifteenth; release 1.1: 37,720 and 0 after the tenth), then spent 48 iterations, about an hour, on 3 shorts that it never removed, and stopped at its limit of 64 iterations. Its report (``reports/route_drc.rpt``):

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

Each is an upright signal wire 0.2 um wide crossing a horizontal 1.8 um ``VDD`` strap on Metal5 at an edge of the SRAM block. ``net30505`` runs from the hold cell ``hold30506`` at (1294.6, 727.6) um to ``place25850`` (``sg13g2_buf_1``) at (1273.0, 856.4) um, on the far side of the strap; the other two nets were not traced. Release 1.1 routed clean here. Because the route ended with violations, its antenna rounds did not run (they wait for a clean route), and 112 antenna nets were left to the ECO's detailed route and its antenna rounds.

At the extraction before the ECO, setup is -1.697 ns (TNS -15.1 ns on 38 endpoints) and hold +0.022 ns. The ten worst paths are the packet counter's carry through chained rebuffer cells, as at the global route repair. The ECO took out 167 chained rebuffer cells (release 1.1: 135), found 153 slow drivers (26 buffers enlarged, 98 inserted), and changed 523 cells in all (release 1.1: 554), with 1,559 nets to route again.
