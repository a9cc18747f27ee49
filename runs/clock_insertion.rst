Core clock insertion and skew
=============================

The routed design of record "Routed design and its sign-off" had a core clock insertion of 3.707 ns and a skew of 0.836 ns at slow on extracted wires (``make clock-report``), against 3.5 ns and 0.6 ns, where the tree had read 3.105 ns and 0.216 ns on placement parasitics. This record follows the tree through three builds on the same placement, each judged by ``make clock-report`` on ``6_cts.odb``.

Cause
-----

Two causes showed in the tree's own paths:

- The flow's clock wires were estimated at 0.134 and 0.166 fF/um, where the routed clock nets extract at 0.19 (record "Wire capacitance against extraction"). The tree was sized and balanced on loads a third too light.
- Clock gates stayed where placement left them, near their enable logic. The latest branch without delay cells ran from the east tap to the DOUT gate of slot 3, placed in the east band, and then 0.45 ns of leaf wire back into the channel where its 96 registers sit:

.. code-block:: text

     7    0.188    0.097    0.313    8.724 ^ clock_trunk_core_east/X (sg13g2_buf_16)
     8    0.133    0.072    0.177    8.901 ^ clock_leaf_64/X (sg13g2_buf_16)
     1    0.016    0.117    0.206    9.107 ^ u_core.u_walk.slot[4].u_compare.u_dout_gate.u_cell/GCLK (sg13g2_slgcp_1)
     5    0.315    0.061    0.154    9.261 ^ clock_leaf_819/X (sg13g2_buf_16)
     8    0.144    0.097    0.628    9.889 ^ clock_leaf_817/X (sg13g2_buf_16)

Balancing pads every other branch up to the latest one, so the latest branch sets the insertion delay.

Fixes
-----

- ``flow/parasitics.tcl`` gives clock wires the extracted 0.196 and 0.188 fF/um, and leaf buffers are sized for 0.2 fF/um of wire.
- Each clock gate moves to the median of its loads before the taps are assigned, so it joins its registers' region and the long wire, if any, is its enable, which timing repair sees.
- Below a gate whose registers span two regions, each region's subtree ends in its share of the driver's fanout, and at one depth, where it used to end in one buffer and add a level.
- Trunk repeaters stand up to 1,050 um apart, so the east tap is one stage from the middle hub.

.. list-table::
   :header-rows: 1

   * - Tree on the calibrated placement estimate
     - Insertion
     - Skew
   * - calibrated wires only
     - 3.406 ns
     - 0.200 ns
   * - and trunk spacing, region shares
     - 3.42 ns (latest register at the first balance pass)
     - not measured
   * - and gates at their loads, one depth a region
     - 2.985 ns
     - 0.225 ns

Moving the gates lengthens their enable nets: setup after the tree was -1.921 ns before timing repair, on enables of walk and FIFO gates, and -0.371 ns (2 endpoints) after it. The routed figure is in record "Global route repair".
