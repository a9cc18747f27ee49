Global route repair
===================

The first global route with the calibrated wire model (record "Wire capacitance against extraction") and the clock tree of record "Core clock insertion and skew" showed the loads that sign-off had seen before, this time ahead of the detailed route:

.. code-block:: text

   grt_initial setup WNS  -3.964 TNS  -367.132 (559) hold WNS  -0.245 TNS    -4.589 (87) cells 51255
   grt         setup WNS  -5.163 TNS  -124.572 (378) hold WNS   0.005 TNS     0.000 (0) cells 52535 overflow 0 antennas 0

The stage's repair took setup to -0.467 ns (100 endpoints) and hold to +0.05 ns on its own estimate, but after its incremental route 284 pins were over their slew, capacitance or fanout limits at slow, 194 of them SRAM inputs, and the worst path read -5.163 ns:

.. code-block:: text

     7    0.704    0.626    0.639    5.268 ^ place25701/X (sg13g2_buf_4)
                   7.990    3.160    8.428 ^ u_core.u_walk.slot[2].u_route.u_macro/A_DIN[14] (RM_IHPSG13_1P_256x32_c2_bm_bist)

Cause
-----

Between ``global_route -start_incremental`` and ``-end_incremental`` the resizer estimates the nets that it changes on Steiner trees. The staging registers' write data and the SRAM address and BIST buses reach SRAM pins in all three channels, and their routes detour round the SRAM strips, so a buffer placed for a straight wire ends up driving two to three times its estimate once the incremental route has run.

Fix
---

``flow/grt_repair.tcl`` is a stage of its own after the global route (``7_grt_repair.odb``), so that its inputs and run time show apart. It repairs slew, capacitance and fanout in rounds, each on the routes that the last incremental route gave, until none is left or a round gains nothing, and then repairs setup and hold once more. The output pads' outside pins, which carry the 5 pF board load, are not counted. Two things tried in this stage were taken out again:

- a full global route after the repair, since its incremental route left a few cells congested (GRT-0115): it took 80 congestion iterations, 35 minutes, and still left 2 overflowed edges;
- antenna repair after that route: each of its passes reran the 80 congestion iterations, and the first two passes (261 violations, then 72) took over half an hour. Antennas on the repaired nets are left to the detailed route's antenna rounds.

Result
------

.. code-block:: text

   grt_electrical setup WNS  -1.847 TNS   -76.004 (333) hold WNS   0.005 TNS     0.000 (0) cells 52709 violations 9
   grt_repair     setup WNS  -0.928 TNS   -14.030 (52) hold WNS   0.050 TNS     0.000 (0) cells 52757 antennas 14 electrical 9

The electrical rounds took the 228 pins over their limits (284 with the pads' board load counted) to 8 in one round; the next found 9 and ended the loop. The setup repair took -1.847 ns to -0.928 ns (52 endpoints) and hold stayed met at every corner. The stage took 7 minutes. Its incremental route warned of congestion (GRT-0115) without a count; the detailed route followed from this database.

Where the rebuffer chains come from
-----------------------------------

The ECO removes chained ``rebuffer`` cells (record "ECO detailed route and DRT-1010"), and earlier records put them on this stage. Counting them in each database of the eco 8 build shows that most come from the repair inside the global route stage (``flow/route.tcl``, step global), which uses the same setup sequence with buffering:

.. list-table::
   :header-rows: 1

   * - Database
     - ``rebuffer`` cells
     - fed by another ``rebuffer``
   * - ``6_cts.odb``
     - 2
     - 0
   * - ``7_grt.odb``
     - 215
     - 103
   * - ``7_grt_repair.odb``
     - 247
     - 117

Two trials on copies of that build, with both stages' scripts changed only in the setup sequence (``sizeup,swap,clone``, no ``buffer``) and run on four threads instead of eight:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``grt`` setup
     - ``grt_repair`` setup
     - ``grt_repair`` hold
     - ``rebuffer`` cells
   * - as built (eco 8 chain)
     - -5.163, TNS -124.6 (378)
     - -0.928, TNS -14.0 (52)
     - +0.050
     - 247
   * - no buffering in ``grt_repair`` alone, from the same ``7_grt.odb``
     - -5.163, TNS -124.6 (378)
     - -0.783, TNS -3.2 (45)
     - +0.050
     - 215
   * - no buffering in either stage, from ``6_cts.odb``
     - -8.017, TNS -582.8 (587)
     - -1.146, TNS -86.1 (233)
     - -0.164
     - 2

Without buffering in the global route stage, sizing alone leaves the long detours round the SRAM block slow, and its hold repair then meets routes that the incremental route changes (357 hold endpoints after the stage). So that stage keeps its buffering and the ECO keeps removing the chains on the routed database. Leaving buffering out of this stage alone is better on every figure at global route and adds no chain. It changes every later stage, so it waits for the next full build and sign-off and is not in this flow.
