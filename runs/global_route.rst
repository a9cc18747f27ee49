Global routing round the SRAM block
===================================

The first global route of the clock-tree database stopped making progress. ``global_route`` ran its extra iterations at about one a minute and was stopped after eleven of fifty. A route with no extra iterations shows why:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          315168         98719           31.32%             0 /  6 / 9173
   Metal4          764162        116156           15.20%             0 /  7 / 36781
   Total          2911728        433331           14.88%             5 / 15 / 46570

Usage is low, but the overflow sits in gcells over the SRAM block with no vertical capacity (10,264 markers with ``capacity:0``). The SRAMs close Metal1 and Metal3 whole, Metal2 nearly so, and on Metal4 their obstruction stripes (2.29 um) alternate with their supply pins (2.81 um) at a 5.62 um pitch, so no upright track crosses a strip. The nets in overflow run from the channels to the bands (``header_packet``, ``out_word``, ``route_word``, ``drop_packet``), and every one of them has to leave its channel at the block's west or east end or through the 10 um gap between the key and route SRAMs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layer adjustments Metal1 to Metal5
     - Extra iterations
     - Overflow
     - Wire length (mm)
   * - 1
     - 0.5, 0.65, 0.5, 0.15, 0.15
     - 0
     - 46,570
     - 4,031
   * - 2
     - 0.1 on all
     - 0
     - 44,075
     - 4,005
   * - 3
     - 0.1 on all
     - 15
     - 2,020
     - 5,201
   * - 4 (flow)
     - 0.3, 0.25, 0.15, 0.1, 0.1
     - 10 of 80
     - 0
     -

Run 3 left its overflow in the middle channel and the SRAM rows beside it, where the walk controller's nets leave. The flow (run 4) keeps most of the vertical capacity for the global router, holds a little of Metal2 back for the detailed router, and allows 80 extra iterations; it reached no overflow after ten.

Timing on routed parasitics
---------------------------

The detours cost setup time. On the clock-tree database (setup WNS -0.158 ns at placement), global-route parasitics gave -2.430 ns and 429 failing endpoints. The worst path ran from a slot compare in channel 0 to a walk register in channel 2, with a 3.07 ns slew on one wire round the block:

.. code-block:: text

     1    0.158    3.073    1.957    9.712 ^ u_core.u_walk._1347_/Y (sg13g2_a221oi_1)
                                    -2.430   slack (VIOLATED)

``repair_design`` (481 buffers) and sizing brought this to -0.985 ns (TNS -100.3 ns, 238 endpoints), with hold at the fast corner at -0.131 ns (58 endpoints). What is left is the drop counters' increment, a ripple of 25 NAND and NOR stages from ``u_arbiter.header_error`` to ``u_registers.drop_count[*]``, which routing does not change.

.. list-table::
   :header-rows: 1

   * - Repair after global route
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - none
     - -2.430 / -247.6 (429)
     - -0.364 / -34.1 (242)
   * - ``repair_design``, sizing, hold
     - -0.985 / -100.3 (238)
     - -0.131 / -2.5 (58)
   * - ``repair_design``, buffering, rebuffer chains removed, sizing, hold
     - -365.6 / -11,599 (209)
     - -0.031 / -0.1 (4)
   * - ``repair_design``, buffering, hold (the flow)
     - -0.765 / -68.2 (175)
     - -0.492 / -50.0 (146)

Buffering reached -0.669 ns in its own log. Taking the rebuffer chains out afterwards, as the clock-tree stage does, read -365 ns: ``remove_buffers`` inside an incremental global route leaves the merged nets without routed parasitics, so the chains now stay at this stage.

The flow's hold figure comes from the clock, not the data. After the last incremental route one leaf net under the output control's packet gate reads 0.84 ns at the fast corner (``clock_leaf_570``, a ``sg13g2_buf_16`` into 0.309 pF), so ``u_output.out_word[*]`` is clocked 1 ns after the walk registers that feed it. The leaf builder's groups are at most 8 sinks but of any spread, and the placement estimate did not see that wire.

Open
----

- The placer sees wire lengths straight across the SRAM block, so channel-to-channel logic is placed as if the block were open. Blockages or fences that keep such logic at the channel ends belong to the placement stage.
- The drop counter's increment needs a faster adder in the RTL or synthesis.
- The clock tree should be balanced again on global-route parasitics, inside the incremental route, and the leaf groups should have a largest spread.
