ECO detailed route and DRT-1010
===============================

The ECO of record "Routed design and its sign-off" repaired the routed database on extracted parasitics and then stopped in its detailed route:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1851.2, 1309.77) end=(1851.36, 1309.14), layer Metal1 on net net23927
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2060.64, 319.855) end=(2059.2, 320.46), layer Metal3 on net scan_out_link5_tx_data_1

Cause
-----

The routed database itself holds no slanted segment: decoding every net's wire in ``8_route.odb`` finds none. The two ends that the router names are real points of the net, but of two different paths. ``net23927`` ends on an SRAM data pin with a short Metal2 path whose last point carries an extension (``(1851200, 1309140)`` to ``(1851200, 1309770)``), and the next path starts at ``(1851200, 1309140)`` and runs to ``(1851360, 1309140)``. The router's reader joined the extended end of one path to the end of the next.

We repeated the ECO's route on copies of the routed database, each with one change, and stopped each after its first pass:

.. list-table::
   :header-rows: 1

   * - Session before ``detailed_route``
     - DRT-1010
   * - fillers out, incremental global route, nothing rerouted
     - none
   * - as above, with the wires of the 7 nets named in the ECO destroyed
     - none
   * - as the first, with ``extract_parasitics`` run first, as the ECO did
     - on ``net26341`` (also named in the ECO) and others, within the first 10% of the pass

Extraction rewrites the routed wires in the database (its RC segments split the paths at pins and junctions), and the router cannot read back some of the rewritten paths. The final stage already wrote its database before extracting, for a related reason: extraction drops the router's patches.

Fix
---

``flow/eco.tcl`` now runs in two sessions. ``ECO_STEP=extract`` reads the routed database, extracts it and writes the parasitics of the three corners. ``ECO_STEP=repair`` reads the routed database afresh with those files, repairs, routes the changed nets and writes ``9_eco.odb`` before it extracts the result for its report. The ECO is back in the chain: ``flow/finish.tcl`` starts from ``9_eco.odb``. The scan-in delay cells that the ECO used to add are now placed by the scan stage.

Result
------

The two-session ECO (``make eco FOWEY_BUILD=build/ecotest2`` on a copy of the same routed database, this commit's flow) ran through. It changed 1,120 cells and routed 4,106 nets again. The router's passes ended with 0 violations, and two antenna rounds took 15 antenna violations to 1 and then 0. The whole stage took 39 minutes on eight threads, most of it in the detailed route.

.. list-table::
   :header-rows: 1

   * - Extracted, slow and fast
     - Before the ECO
     - After the ECO
   * - setup WNS / TNS (endpoints)
     - -3.135 ns / -253.7 ns (413)
     - -2.386 ns / -130.6 ns (195)
   * - hold WNS
     - -0.158 ns
     - +0.009 ns
   * - slew, capacitance and fanout violations
     - 364
     - 222

Setup repair there only sizes and clones, and the worst paths of that design, the table read-back, need the register that the RTL now has. The remaining slew and capacitance misses are long nets that sizing alone cannot drive. Those are now repaired after global routing, on the calibrated wire model (record "Wire capacitance against extraction").

Rebuffer chains and long wires
------------------------------

Route C's sign-off missed setup by 0.429 ns on the packet counter's carry, and 3 slew pins and 1 capacitance pin were over their limits (record "Route C: sign-off of timing, electrical, clocks and constraints"). Both causes lie in the routed database, where the ECO did not look for them.

The carry runs through 38 ``rebuffer`` cells in series, left by the global route repair stage's setup repair. Removing them with ``remove_buffers`` inside the ECO's incremental route stopped the global router, as on route B:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Removed before ``global_route -start_incremental`` instead, the chains went (135 cells in all, 17 merged nets), but the router kept the merged nets' old guides. Checking every pin of those nets against their guides after the incremental route found 16 of 17 with a pin outside. Disconnecting and reconnecting a pin, or moving a load, inside the incremental route changed nothing. Moving each merged net's pins to a new net inside the incremental route, which then takes the old name, left 3. Untouched nets show the same share (51 of 3,001, pins on a gcell border). The ECO now does this.

The electrical misses are 2-pin nets from single-strength gates, 150 to 340 um long, that the router takes round SRAMs. ``repair_design`` with 20% margins left them, since it buffers a net along its Steiner tree, on which these nets are several times shorter. On route C's ECO extraction 588 outputs switched slower than 1 ns at slow and 112 slower than 1.5 ns. Once the chains were gone, the same kind of net set the worst setup path: ``u_walk._675_`` (``sg13g2_nand3_1``) drives 181 fF with a 2.43 ns slew, 1.95 ns of a path at -0.115 ns.

The ECO now finds these drivers on the extracted parasitics and gives each a ``sg13g2_buf_4`` at the driver, or enlarges a 1- or 2-strength driving buffer. Pad, clock tree and delay cells are left alone.

.. list-table::
   :header-rows: 1

   * - ECO of route C (own extraction, slow and fast)
     - Cells changed, nets routed again
     - Detailed route
     - Setup WNS
     - Hold WNS
   * - eco 5: no chain removal, margins of 10%
     - 193, 1,090
     - 0 violations, 0 antennas, 32 min
     - -0.544 ns
     - +0.052 ns
   * - chains removed, margins of 20%, no drivers added
     - 424, 2,558
     - 0 violations, 0 antennas, 62 min
     - -0.115 ns (``_675_`` above)
     - +0.049 ns
   * - eco 6: and drivers for outputs over 1 ns and SRAM drivers over 0.45 ns (412 inserted, 131 enlarged)
     - 1,372, 4,687
     - stopped: 30,323 violations in the first pass, 678 after the fifth pass, single workers running for minutes
     - not reached
     - not reached
   * - eco 7: drivers for outputs over 1.5 ns and SRAM drivers over 0.5 ns (80 inserted, 11 enlarged)
     - 578, 2,902
     - 0 violations, 0 antennas after three antenna rounds, 41 min
     - -0.007 ns (one clock-gate enable, ``u_walk_first_gate``)
     - +0.035 ns

Eco 6 rerouted every long net it buffered, and those nets are the ones that crowd the SRAM channels, so its first pass had 30,323 violations and it was stopped after an hour. Eco 7 was run with the same script and thresholds of 1.5 and 0.5 ns, by hand in a folder of its own (``BUILD_DIR=... ECO_STEP=repair openroad ... flow/eco.tcl`` on copies of the routed database and its extracted parasitics), and its database was taken into the build as ``9_eco.odb``. Its extraction still shows one SRAM input over its limit, ``u_walk.slot[0].u_route`` ``A_DIN[3]`` at 0.65 ns against 0.60 ns. Its driver's output switches in under 0.5 ns, and the slew grows along 150 um of wire, so a rule on the driver's own slew does not catch it.

Sign-off's timing checks on eco 7's final database (``signoff run signoff/fowey.toml --only parasitics,corners,slack,electrical,clocks``) give:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 344 s
   OPEN  electrical   25 of 28 items passed, 345 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_walk.slot[0].u_route.u_macro/A_DIN[3] 0.639 ns (at most 0.5952)
   PASS  corners      15 of 15 items passed, 348 s
   PASS  clocks       27 of 27 items passed, 576 s
   figures: period_ns=7.14 setup_slack_ns=0.083082 hold_slack_ns=0.056428

Setup is met in every mode at slow (+0.083 ns, from -0.429 ns on route C) and hold at every corner (+0.056 ns). The slack check failed only on its pending row, which is removed. The SRAM input above stayed open in signoff/pending until eco 8.

Eco 8 judges an SRAM input by the slew at the SRAM pin rather than at its driver. It gives a buffer to every output slower than 1.5 ns and to every net whose slew at an SRAM input exceeds 0.5 ns. ``make eco`` in a second checkout with this rule changed 554 cells (81 buffers inserted, 24 enlarged, 26 from ``repair_design`` and 18 for hold) and routed 2,456 nets again. The router reached 0 violations and 3 antenna rounds left 0 antennas, in 71 minutes, about 20 of them in passes where one worker ran alone. Its own extraction shows setup at -0.030 ns on the same clock-gate enable, hold at +0.043 ns, and no slew or capacitance pin over its limit.

.. list-table::
   :header-rows: 1

   * - ECO of route C (own extraction, slow and fast)
     - Cells changed, nets routed again
     - Detailed route
     - Setup WNS
     - Hold WNS
   * - eco 8: drivers for outputs over 1.5 ns and for SRAM inputs over 0.5 ns (81 inserted, 24 enlarged)
     - 554, 2,456
     - 0 violations, 0 antennas after three antenna rounds, 71 min
     - -0.030 ns
     - +0.043 ns
