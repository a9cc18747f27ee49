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
