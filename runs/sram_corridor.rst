Routing corridor through the SRAM block
=======================================

The SRAMs close Metal1 to Metal3 and leave no upright Metal4 track across a strip. In the plan's floorplan the only north-south paths across the 1,053 um block were the 10 um gaps between each strip's key and route SRAMs, and the block ends. The first global route of the clock-tree database (record "Global routing round the SRAM block") showed the cost:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          315168         98719           31.32%             0 /  6 / 9173
   Metal4          764162        116156           15.20%             0 /  7 / 36781
   Total          2911728        433331           14.88%             5 / 15 / 46570

That route used no extra iterations. The nets in overflow ran from the channels to the bands (``header_packet``, ``out_word``, ``route_word``, ``drop_packet``).

Change
------

The key and route SRAMs of each strip now stand 100 um apart, with a placement blockage over the gap beside each SRAM row, so its Metal2 and Metal4 tracks carry only those buses (``flow/floorplan.tcl``). The block grows from 1,211 to 1,301 um wide in the same 1,758 um core, and the standard cells lose 71,000 um\ :sup:`2` of rows.

Result
------

Global routing of the corridor floorplan, with the flow's layer adjustments (0.3, 0.25, 0.15, 0.1, 0.1 on Metal1 to Metal5) and up to 80 extra iterations, reached no overflow after 9 extra iterations:

.. code-block:: text

   Metal2          692419        155928           22.52%             0 /  0 /  0
   Metal4          823524         68659            8.34%             0 /  0 /  0
   Total          3940778        523272           13.28%             0 /  0 /  0

The same settings also cleared the 10 um floorplan after 10 iterations, so this record does not show that the corridor was needed for routability. It shortens the buses that crossed the block. Setup on global-route parasitics after repair was -1.644 ns (TNS -23.6 ns, 71 endpoints), and the worst path was not a corridor net: it ran from one input FIFO's valid flag through the arbiter's priority to another port's read pointer, which the RTL then registered ("Register the arbiter's grant").

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow, no extra iterations
     - Overflow, flow settings
     - Setup WNS after global route (ns)
   * - 10 um gap (plan)
     - 46,570
     - 0 after 10 iterations
     - -0.985
   * - 100 um corridor
     - not run
     - 0 after 9 iterations
     - -1.644 (other RTL and clock tree)

The two setup figures come from different RTL and clock trees and are not a comparison of the floorplans.

Placement of the corridor floorplan, with the counters' events and the arbiter's grant registered, gives setup WNS +0.019 ns and TNS 0 in ``func`` at the slow corner with ideal clocks, 45,034 cells and 55.6% utilization (``make place-report``). The worst path is now a drop counter's saturating add behind its registered event, 32 stages.

.. code-block:: text

      slack  launch    capture   stages  start -> end
      0.019  core_clk  core_clk      32  u_core.u_registers.header_event_reason[0]$_DFF_PN0_/Q -> u_core.u_registers.drop_count[164]$_DFF_PN0_/D
      0.019  core_clk  core_clk      32  u_core.u_registers.header_event_reason[0]$_DFF_PN0_/Q -> u_core.u_registers.drop_count[165]$_DFF_PN0_/D
      0.020  core_clk  core_clk      32  u_core.u_registers.header_event_reason[0]$_DFF_PN0_/Q -> u_core.u_registers.drop_count[188]$_DFF_PN0_/D
      0.022  core_clk  core_clk      32  u_core.u_registers.header_event_reason[0]$_DFF_PN0_/Q -> u_core.u_registers.drop_count[163]$_DFF_PN0_/D
      0.023  core_clk  core_clk      32  u_core.u_registers.header_event_reason[0]$_DFF_PN0_/Q -> u_core.u_registers.drop_count[161]$_DFF_PN0_/D

The clock tree of that placement (``make cts``) reaches setup WNS +0.001 ns and hold +0.050 ns at the fast corner on placement parasitics, with ``core_clk`` insertion 2.919 ns and skew 0.183 ns, and the ``link_clk`` port registers within 0.088 ns of their mean (``make clock-report`` on the global-routed database, placement estimate). A band of the core without ``core_clk`` registers, the west band here, gets no tap. After global routing, with no overflow, setup is -1.876 ns (TNS -15.9 ns, 155 endpoints) and hold -0.701 ns (TNS -11.5 ns) before detailed routing.
