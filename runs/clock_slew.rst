Clock pin slew and propagated clocks
====================================

The sign-off trial found 230 register clock pins over the 150 ps slew limit at typical, worst 638 ps, and a routed core_clk skew of 0.795 ns. These runs rebuilt the tree on the 1,800 um core (record "RTL freeze") to find the causes. Slews below are at the slow corner, which reads about a third higher than typical, from a short script that lists every register clock pin over 150 ps with the cell that drives its net.

Ideal clocks after the tree
---------------------------

Reading the constraints creates the clocks afresh, and ideal. The SDC had propagated them while port delays were written from the mean arrival; once they were written against the pad edge, nothing did. So the repair after the tree, the repair at global route and ``make clock-report`` all worked on ideal clocks, which hid the tree's skew from hold repair. Every stage after the tree now calls ``set_propagated_clock [all_clocks]`` after reading the constraints, as sign-off does, and the clock report fails on an ideal clock as it was written to.

Weak drivers
------------

.. code-block:: text

   SLEW driver sg13g2_IOPadIn: 3 pins over 150 ps at slow, worst 0.696223
   PIN u_core.u_spi.u_command_gate.u_cell/CLK slew 0.696223 net pad_spi_sclk driver u_pad_spi_sclk/p2c fanout 5

The SPI clock pad drove its three clock gates and two leaf buffers alone, a millimetre away. Clock gates (``sg13g2_slgcp_1``, the kit's only size) with eight registers or fewer also drove them alone. Each weak driver (a gate, an inverter from synthesis or a pad) now drives through a buffer beside it, and a pad through a second buffer amid its loads.

A first try put that buffer at the centre of the loads. The gate of ``u_output``'s packet registers stands in the east band, 900 um from its registers in the north band, and then drove the whole distance itself: 1.229 ns of slew at the buffer's input, and the balancing raised every core register to the latest, 3.919 ns of insertion against the limit of 3.5. The buffer now stands beside the gate and is sized for the distance too (``sg13g2_buf_16``), and leaf buffers step up at 40 and 100 fF of estimated load.

Groups across the SRAM strips
-----------------------------

On global-route parasitics 78 pins were still over 150 ps, worst 0.549 ns, and hold missed by 0.190 ns behind the slowest:

.. code-block:: text

   NET clock_leaf_705_out sigtype CLOCK
     u_core.u_walk.entry\[0\].packet\[16\]$_DFF_P_ sg13g2_sdfrbpq_1 CLK 1020000 1258740
     u_core.u_walk.entry\[0\].packet\[69\]$_DFF_P_ sg13g2_sdfrbpq_1 CLK 1254240 918540
     clock_leaf_705 sg13g2_buf_16 X 1174080 1213380

A walk entry's packet registers lie in the middle channel and in the lower one, and a leaf group split by halves took registers from both. No wire crosses an SRAM strip upright, so the net detoured round the block. Registers below a gate are now split by region (the four bands and three channels) before they are grouped, and each region hangs from one buffer of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins over 150 ps at slow, placement
     - Pins over 150 ps at slow, global route
     - core_clk insertion, skew (ns)
   * - buffer beside a gate with few registers
     - 62, worst 0.696 (SPI pad)
     - not run
     - not measured (clocks ideal)
   * - and beside the SPI pad
     - 62, worst 0.508 (SPI)
     - not run
     - 2.944, not recorded
   * - buffer at the centre of the loads
     - none
     - not run
     - 3.919, 0.221
   * - buffer beside the driver, sized for the distance
     - 13, worst 0.397 (SPI)
     - not run
     - 2.946, 0.205
   * - and a second buffer below a pad
     - 2 over 170 ps, worst 0.183
     - 78, worst 0.549
     - not measured
   * - and groups by region
     - 8, worst 0.183
     - 21, worst 0.183
     - 3.105, 0.216

Insertion and skew are from ``make clock-report`` on the tree's database with placement parasitics. Global route of the last tree had no overflow, setup -0.626 ns and hold -0.129 ns in func. Slew at typical and on extracted wires is judged by the sign-off run of the routed design (record "Sign-off of the routed design").
