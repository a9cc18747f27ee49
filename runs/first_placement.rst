First placements of the full RTL
================================

These runs took the RTL from its first synthesis to a placed database with timing at the slow corner in mode ``func`` (``make place-report``). The RTL changed between some of them, which the table notes. Clocks are ideal at this stage, so hold is not judged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Util.
     - WNS (ns)
     - TNS (ns)
   * - 1
     - flat synthesis, ripple carries, stock ``repair_timing``
     - 31,347 synth
     - n/a
     - -3.949 (before repair)
     - -404.8
   * - 2
     - Kogge-Stone carries, ``clockgate`` on enable registers
     - 42,045
     - 56.2%
     - -2.160
     - -50.1
   * - 3
     - cells keep module paths; newer RTL (drop reason registered)
     - 44,375
     - 56.8%
     - -0.781
     - -2.843
   * - 4
     - rebuffer chains removed after repair
     - 44,375
     - 56.7%
     - -0.044
     - -0.540
   * - 5
     - core 1,758 um for 53% (was 1,730 um), clean build
     - 44,398
     - 55.0%
     - -0.554
     - -32.5
   * - 6
     - longer repair passes (``-repair_tns 100 -max_passes 1000``); newer RTL (one key copy per slot)
     - 44,862
     - 55.5%
     - +0.015
     - 0.000
   * - 7
     - signal layers held to Metal2 to Metal5 in the database, clean build
     - 44,921
     - 55.5%
     - +0.026
     - 0.000

Utilization is cells and SRAMs over the core after placement and repair; at the floorplan it is 53.1% ('Floorplan sizing from the first synthesis').

Run 1: ripple carries
---------------------

The first synthesis mapped every adder and incrementer as a ripple chain. The worst path ran from the header check through a 32-bit drop counter, 40 inverter and NOR stages in a row:

.. code-block:: text

   Startpoint: u_core.header_packet[30]$_DFF_P_
   Endpoint: u_core.u_registers.drop_count[232]$_DFF_PN0_
        2    0.143    4.143 ^ _33657_/Y (sg13g2_nor2_1)
        ...
        2    0.161   10.429 ^ _33760_/Y (sg13g2_a21oi_1)
                  -3.857   slack (VIOLATED)

The stock ``repair_timing`` then did not finish its first pass in over five minutes and was stopped. Synthesis now maps carry chains to ``lcu_kogge_stone.v`` of the flow scripts, and the placement repair names its moves.

Run 2: a weak driver on a long net
----------------------------------

With look-ahead carries the repair ended at -0.627 ns in its own log, but the saved database read -2.160 ns. An ``sg13g2_nor4_1`` in the header check drove a buffer 600 um away with a 2.96 ns slew, after ``improve_placement`` and the repair had moved and unbuffered its load. We dropped ``improve_placement`` and the ``unbuffer`` move.

Run 3: rebuffer chains
----------------------

The drop counter path now ran through 50 ``rebuffer*`` cells in a row, each ``sg13g2_buf_1``, 5 ns of a 7.14 ns period:

.. code-block:: text

   1    0.173    1.896 v rebuffer28822/X (sg13g2_buf_4)
   1    0.106    2.002 v rebuffer28821/X (sg13g2_buf_1)
   ...
   1    0.117    6.861 v rebuffer28778/X (sg13g2_buf_1)
                -0.781   slack (VIOLATED)

After the first repair the flow now removes every ``rebuffer`` cell that drives or follows another one and repairs again by sizing alone. Run 4 removed 45 such buffers and reached -0.044 ns (TNS -0.540 ns).

Run 5: the core at 53%
----------------------

The core grew from 1,730 to 1,758 um to hold 53% at the floorplan. With the same RTL the worst path moved to the walk's route select, -0.554 ns, and 216 endpoints still failed after repair. The repair had stopped after 391 iterations with only 67 cells resized, held by ``-repair_tns 20 -max_passes 100``. A trial on the same global placement with ``-repair_tns 100 -max_passes 1000`` reached -0.390 ns (TNS -7.7 ns) in 61 s, which run 6 takes into the flow.

The path that remains is in the RTL, not the placement:

.. code-block:: text

   Startpoint: u_core.u_walk.compare_entry$_DFFE_PN0N_
   Endpoint: u_core.u_walk.entry[0].route[10]$_DFF_P_
        1    0.087    1.315    1.049    1.830 ^ u_core.u_walk._1618_/Y (sg13g2_o21ai_1)
        6    0.161    0.186    0.569    2.399 ^ place22495/X (sg13g2_buf_8)
        ...
        1    0.091    0.909    0.867    4.461 ^ u_core.u_walk.slot[1].u_compare._103_/Y (sg13g2_nor3_2)
        ...
        1    0.050    0.918    0.802    6.754 v u_core.u_walk._1427_/Y (sg13g2_nand4_1)
                                    -0.554   slack (VIOLATED)

``compare_entry`` selects one of the two packet entries, and the selected key is carried to all six slot compares in the three channels in the same cycle as the compare, the first-hit priority and the route word select (21 stages). Registering the selected key once per channel would take the 700 um broadcast out of this cycle. The RTL of run 6 gives each slot its own copy of the key.

Runs 6 and 7: timing met at placement
-------------------------------------

Run 6 took the longer repair passes and an RTL that gives each slot its own copy of the lookup key, and met setup with +0.015 ns. Run 7 is the same flow from a clean build, with the signal layers now set in the database (``set_routing_layers -signal Metal2-Metal5``):

.. code-block:: text

   die_um            2520.00 x 2520.00
   core_um           1757.76 x 1753.92
   cells             44921
   scan_flops        8567
   cell_area_um2     854321
   macro_area_um2    856014
   utilization_pct   55.5
   setup_wns_ns      0.026
   setup_tns_ns      0.000

The margin is thin. 560 endpoints lie within 0.3 ns, almost all on counters of the register block and on the walk's route select:

.. list-table::
   :header-rows: 1

   * - Endpoints within 0.3 ns
     - Registers
   * - 376
     - ``u_core.u_registers.drop_count[*]``
   * - 60
     - ``u_core.u_walk.entry[*].route[*]``
   * - 58
     - ``u_core.u_registers.packet_count[*]``
   * - 46
     - ``u_core.u_registers.divert_count[*]``
   * - 20
     - others (arbiter packet and bucket, walk, cycle and timeout counters)

The worst path runs from the arbiter's decision through the drop reason into a 32-bit drop counter, 40 stages:

.. code-block:: text

   0.026  core_clk  core_clk  40  u_core.u_arbiter.occupied$_DFF_PN0_/Q -> u_core.u_registers.drop_count[214]$_DFF_PN0_/D
   0.032  core_clk  core_clk  25  u_core.u_registers.cycle_count[0]$_DFF_PN0_/Q -> u_core.u_registers.cycle_count[31]$_DFF_PN0_/D
   0.270  spi_sclk  core_clk  11  u_core.u_spi.address[4]$_DFF_PN0_/Q -> u_core.u_registers.spi_read_data[19]$_DFF_PN0_/D
   0.673  core_clk  link_clk  20  u_core.port[2].u_port.u_out_fifo.entries[72]$_DFF_P_/Q -> u_core.port[2].u_port.u_out_fifo.read_valid$_DFF_PN0_/D

Registering the drop event and its reason one cycle ahead of the counters would take the arbiter and output control out of the counter paths. Setup usually loses some margin with the clock tree and global routing, so these paths are the first to watch.

Hold at the fast corner with ideal clocks is +0.390 ns, which says little before the tree.

Congestion
----------

The placer's own estimate does not reach its target:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 16613 (13.56%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

It read 3.1% while the database still allowed signals on TopMetal1 and TopMetal2 (run 5), and 13.7% with a placement density of 0.50 in place of 0.60, so spreading the cells does not help.

A global route of run 7 tells more. The 71 nets of over 60 pins (clocks before the tree, ``scan_en``, resets) were set aside, and the layer adjustments were 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. It took 256 s and ended with ``GRT-0115 Global routing finished with congestion``: 6,051 gcells over on vertical tracks (7,359 tracks in all) and 922 on horizontal ones (1,310). Summed over 20 um bands of the core, the vertical overflow lies over the SRAMs of the middle and upper pairs, and the horizontal overflow in the middle and upper channels:

.. list-table::
   :header-rows: 1

   * - Band (um)
     - What lies there
     - Vertical
     - Horizontal
   * - 1080 to 1200
     - middle pair, lower SRAMs
     - 1,468
     - 131
   * - 1200 to 1300
     - middle channel
     - 62
     - 602
   * - 1300 to 1420
     - middle pair, upper SRAMs
     - 3,096
     - 200
   * - 1440 to 1560
     - upper pair, lower SRAMs
     - 1,700
     - 51
   * - 1560 to 1660
     - upper channel
     - 3
     - 248
   * - 1660 to 1790
     - upper pair, upper SRAMs
     - 839
     - 70

The SRAMs block Metal1 to Metal4 and only Metal5 runs over them, horizontally. A net between two channels, such as the route words of slots 4 and 5 on their way to the priority logic in the middle channel (``u_core.u_walk.route_word[*]`` heads the list of congested nets), has no vertical track across the block except the 10 um gap between key and route SRAMs and the ends of the block, 600 um away. The lower pair shows no overflow.

The named nets that appear most often in congested gcells are ``u_core.u_walk.route_word[*]`` (1,055), ``u_core.out_word[*]`` (713), ``u_core.header_packet[*]`` (669), ``u_core.u_registers.drop_packet[*]`` (372), ``u_core.u_walk.slot[*].route_data[*]`` (190) and ``u_core.u_walk.key_word[*]`` (172): the buses between the channels and the port logic above the block.

A trial with a 50 um gap between the key and route SRAMs of every strip, kept free of cells, gives the channels a vertical corridor of Metal2 and Metal4 through the block (block 1,251 um wide). On the same netlist and flow it met setup at placement (+0.021 ns) and the same global route probe gave:

.. list-table::
   :header-rows: 1

   * - Strip gap
     - Vertical gcells over (tracks)
     - Horizontal gcells over (tracks)
   * - 10 um (plan)
     - 6,051 (7,359)
     - 922 (1,310)
   * - 50 um, free of cells
     - 2,761 (2,772)
     - 562 (741)

One corridor halves the overflow but does not clear it. The flow keeps the plan's 10 um gap, which the project's floorplan check also holds (0 to 20 um), until the block arrangement is settled.

Checks in the flow
------------------

Each check of ``make ci-flow`` was shown to fail once, on a scratch copy of the flow and of the global placement:

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Result
   * - ``set_max_delay`` from a pin that does not exist
     - ``Error: checks.tcl, 2 constraints of mode func name objects that do not exist``
   * - link output delays removed
     - ``FAIL: check_setup is not clean``
   * - key SRAM of slot 0 moved 3 nm off grid onto slot 1 and unflipped
     - ``FAIL: ... is off the 5 nm manufacturing grid``, ``has orientation R0, expected MX``, ``overlaps u_core.u_walk.slot\[1\].u_key.u_macro``
   * - ``VDD`` of one NAND gate disconnected
     - ``FAIL: supply pin u_core.port\[0\].u_port._9_/VDD is not on a supply net``
   * - SRAM grid left out of the grid stage
     - ``[WARNING PSM-0038] Unconnected shape on net VDD ... layer: Metal4`` and the stage stops

The supply pin check found a real fault before that: on the first trial netlist the timing-driven placer's buffers had no supply connection (1,546 pins). Each placement stage now ends with ``global_connect``.

A clean ``make ci-flow`` (synthesis, floorplan, grid, global placement and the checks) took 6 min 36 s on 4 threads, and ``make place-report`` 1 min 42 s more. A second clean build, after edits to comments and to the join of the new clock gates' test enable, took 6 min 26 s and 1 min 44 s and gave the same figures (44,921 cells, +0.026 ns). ``make check-floorplan CHAINS=0`` passes on its global placement, and ``signoff run signoff/fowey.toml --early`` on its placed database passes lock, exceptions, constrained and sdc.

Not checked
-----------

- The vertical crossing of the SRAM block is the open floorplan risk; see Congestion.
- Hold, clock trees and the SRAM pin hold padding come with clock tree synthesis.
- The port logic is placed where its connections pull it. The directory landed west and the register block north-west instead of south, and output control east instead of north. Timing did not need guides, so none were added.
