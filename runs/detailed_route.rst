First detailed routes
=====================

Two detailed routes ran from global-routed databases of the scan-stitched placement, with fill cells placed first and signals on Metal1 to Metal5. Run A converged in five passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Passes
     - Violations after each pass
     - Time a pass
   * - A
     - repair by sizing (setup WNS -0.985 ns)
     - 5, then antenna rounds
     - 30,548, 8,388, 7,627, 119, 0
     - 23.5, 20.7, 10, 5 and 4 min
   * - B
     - the flow's repair with buffering (setup WNS -0.765 ns)
     - stopped in pass 3 of 3 (``ROUTE_ITERATIONS=3``)
     - 30,240, 8,131
     - 24 and 19 min

After the first pass of run A the violations were mostly on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8388.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4 Metal5
   Metal Spacing       69   2620     35     51     11
   Short               56   4579    584    148    226

The third and fourth passes, which rip up more widely, cleared them. Metal2 carries 1,202 mm of the 4,081 mm of wire. The global route holds back only a quarter of Metal2 (adjustment 0.25), because the channels' traffic must go round the SRAM block upright ('Global routing round the SRAM block'), and the closing notes' 0.65 on Metal2 overflowed there. The detailed router then finds Metal2 as crowded as the global route left it.

Open
----

- The first two passes take 45 minutes. Less upright traffic round the block, from placement that keeps channel-to-channel logic at the channel ends, would let the global route hold back more of Metal2.
- Run B was stopped to give run A the machine, so the flow's own global-route repair has not been routed in detail yet.
