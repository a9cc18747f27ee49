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
