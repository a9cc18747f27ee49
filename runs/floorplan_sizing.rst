Floorplan sizing from the first synthesis
=========================================

The die and core were set from the first full synthesis of the RTL, with every flop swapped to its scan twin and the ABC buffers removed, as the floorplan stage leaves the netlist (``make floorplan``).

Area
----

The floorplan stage reports, for that netlist:

.. code-block:: text

   scan flops: 8375 swapped
   [INFO RSZ-0026] Removed 1713 buffers.
   [INFO RSZ-0042] Inserted 6334 tie sg13g2_tiehi instances.
   Design area 1637066 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - 6 key and 6 route SRAMs
     - 856,014
   * - standard cells (scan flops, clock gates, logic, tie cells)
     - 781,052
   * - total
     - 1,637,066

At 53% this needs 1,637,066 / 0.53 = 3.089 mm\ :sup:`2` of core, a square of 1,757.5 um. We set ``core_size`` to 1,758 um, and the floorplan snaps it to 1,757.76 x 1,753.92 um (site width 0.48 um, row height 3.78 um), 3,082,970 um\ :sup:`2`, so 53.1%.

About 5,100 of the tie cells hold the reset pin of flops that have no reset, because every sg13g2 flop has one. They count in the area above.

Die
---

The south edge carries 23 pads: 23 x 80 + 2 x 180 (corners) + 2 x 140 (bond pad and seal ring) = 2,480 um. Supply pads must not abut a neighbour, so each of the 24 gaps in the row needs at least a 1 um filler, which gives 2,504 um. The core side needs 1,758 + 2 x (180 + 140) = 2,398 um before any room for the supply ring, so the die is pad-limited.

We keep the planned 2,520 um square die. The south row then has 40 um of fillers, and the core sits 61 um inside the pad rows on every side, which holds the TopMetal1/TopMetal2 core ring (5 um offset, two 10 um rings with 3 um spacing, 28 um in all) with room to widen it for IR drop without moving the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Set
   * - die
     - 2.52 mm square
     - 2,520 x 2,520 um
   * - core
     - about 1.80 mm square
     - 1,757.76 x 1,753.92 um
   * - core utilization at floorplan
     - 53%
     - 53.1%
   * - gap from core to pad rows
     - 40 um
     - 61 um

The plan's 1.80 mm core assumed 0.85 mm\ :sup:`2` of cells at 69 um\ :sup:`2` per flop. The flops map to ``sg13g2_sdfrbpq_1`` (64 um\ :sup:`2`) and the logic came out smaller, so the core shrank. The RTL of the last placement run has 8,567 flops and reads ``Design area 1650582 um^2`` at the floorplan, 53.5% of the same core. The figure must be derived again at RTL freeze: the synthesized cell count moved from 31,347 to 32,814 over the runs in the placement record, with RTL and synthesis changes together.

Not checked
-----------

The core ring width and strap pitch are not sized for IR drop yet; only connectivity of the grid is checked (``check_power_grid`` in the grid stage).
