Wire capacitance against extraction
===================================

The routed design of record "Routed design and its sign-off" missed setup by 3.1 ns on extracted wires where the flow's own estimate after detailed routing read -0.6 ns. We compared every net's wire capacitance as the flow estimates it with sign-off's extraction at slow (the kit's rules, capacitance scaled by 1.12), on the same placement: the estimates on its global-route database, the extraction on its final database. ``make rc-correlation`` repeats the comparison on any build.

Before: the platform's figures
------------------------------

Extracted over estimated wire capacitance, signal nets grouped by routed length:

.. list-table::
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - Placement estimate
     - Global-route estimate
   * - 0 to 20
     - 23,847
     - 1.08
     - 0.62
   * - 20 to 50
     - 10,285
     - 1.14
     - 0.90
   * - 50 to 100
     - 5,012
     - 1.18
     - 0.99
   * - 100 to 200
     - 3,574
     - 1.20
     - 1.08
   * - 200 to 400
     - 1,973
     - 1.24
     - 1.20
   * - 400 to 800
     - 1,504
     - 1.43
     - 1.38
   * - 800 to 1,600
     - 743
     - 1.79
     - 1.48
   * - over 1,600
     - 83
     - 2.17
     - 1.45

Two causes show in the routed wires:

- Capacitance per layer. A least-squares fit of each net's extracted capacitance against its routed length on each layer gives 0.150, 0.193, 0.205, 0.204 and 0.234 fF/um on Metal1 to Metal5 (signal nets; clock nets 0.19 on Metal2 to Metal4). The platform's figures are 0.169, 0.183, 0.166 and 0.086 fF/um on Metal2 to Metal5, and the slow corner adds 12%. Metal5 reads 2.7 times low: it carries the long nets and runs beside the grid's Metal5 straps.
- Detours. Routed nets are 1% to 6% longer than their Steiner trees up to 400 um, but 1.16, 1.46 and 1.83 times longer at 400 to 800 um, 800 to 1,600 um and beyond, since upright wires cannot cross the SRAM strips on Metal2 to Metal4. Only the global route sees that.

Fix
---

``flow/parasitics.tcl`` sets the fitted capacitance per layer for each corner (slow as fitted, typical divided by 1.12, fast scaled by 0.88/1.12), a placement figure of 0.220 fF/um (the extracted 0.204 of a routed micron with 8% for detours) and clock wires of 0.196 fF/um across and 0.188 up. Resistance stays the platform's, which lumps the vias into the wire. Every flow stage reads it after the platform's settings.

The same nets estimated with the new figures, on the same global-route database:

.. list-table::
   :header-rows: 1

   * - Routed length (um)
     - Placement estimate
     - Global-route estimate
   * - 0 to 20
     - 0.85
     - 0.50
   * - 20 to 50
     - 0.90
     - 0.73
   * - 50 to 100
     - 0.93
     - 0.82
   * - 100 to 200
     - 0.95
     - 0.91
   * - 200 to 400
     - 0.98
     - 0.98
   * - 400 to 800
     - 1.12
     - 1.00
   * - 800 to 1,600
     - 1.41
     - 0.99
   * - over 1,600
     - 1.71
     - 0.96

The global-route estimate, which the repair after global routing uses, now matches extraction within 4% on every net over 200 um. Short nets read high there (global routing takes them to the grid cells' centres), which costs some sizing but hides no miss. Placement still reads the longest nets low, since it cannot see the detours, so those are left to the repair after global routing.

After: a route on the calibrated model
--------------------------------------

The next route was placed, clocked and repaired with these figures (records "Core clock insertion and skew" and "Global route repair"). Its estimates on the repaired global-route database (``7_grt_repair.odb``) against the ECO's extraction of its detailed route (``9_eco_input_slow.spef``), the same comparison as above:

.. code-block:: text

   signal nets, extracted wire capacitance over the estimate
   routed length um   nets       placement    global_route
   0 to 20           23393            0.86            0.51
   20 to 50          10254            0.90            0.74
   50 to 100          5261            0.94            0.83
   100 to 200         3877            0.95            0.93
   200 to 400         2189            0.98            0.99
   400 to 800         1873            1.16            1.02
   800 to 1600         740            1.43            1.00
   over 1600            56            1.78            0.95

   clock nets, extracted wire capacitance over the estimate
   routed length um   nets       placement    global_route
   100 to 200          763            0.89            0.83
   200 to 400          469            0.91            0.86
   400 to 800          116            1.04            0.96
   800 to 1600          35            1.10            0.93

The global-route estimate holds within 5% on every signal net over 200 um, and clock nets within about 10% on the placement estimate that the tree is built on. The routed core clock read 3.200 ns of insertion and 0.522 ns of skew on extracted wires (``make clock-report`` on ``8_route.odb``), where the tree had read 2.985 and 0.225 ns, against 3.707 and 0.836 ns on the earlier route.
