Clock trunks, leaf trees and balancing
======================================

These runs built the clock structure of the specification's section Clock structure on a copy of the placed database (44,945 cells, placement WNS +0.026 ns with ideal clocks) and measured it with ``make clock-report`` (``scripts/clock_report.tcl``): late arrival of the rising edge at every ``core_clk`` clock pin, SRAM pins included, at the slow corner, mode ``func``, with placement parasitics. Limits are 3.5 ns of insertion and 0.6 ns of skew, and link port registers within 0.4 ns of their mean.

The trunks were the same in every run: ``sg13g2_buf_16`` at most 850 um apart, from a root in the southwest corner up the west band, into the middle channel and on to the east band, with seven ``core_clk`` taps (three channels, four bands) and four ``link_clk`` taps (one a band), each placed at the median of its region's sinks. ``core_clk`` has 609 sinks on the pad net (447 registers, 24 SRAM pins, 138 clock gates) and ``link_clk`` 882 (817 registers, 65 gates).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Leaves and balancing
     - Clock wire RC
     - Insertion (ns)
     - Skew (ns)
     - Link ports off mean (ns)
   * - a
     - tree builder under the taps and the 207 gated nets, clusters of 8 within 60 um
     - platform default
     - 3.911
     - 2.047
     - 0.507
   * - b
     - as a, clusters within 200 um, buffers 400 um apart, ``-balance_levels``
     - platform default
     - 3.706
     - 1.861
     - 0.463
   * - c
     - own leaves, ``sg13g2_buf_4`` at every level, gates drive their trees
     - platform default
     - 4.673
     - 2.860
     - 0.549
   * - e
     - own leaves sized by load, a buffer beside each gate, balancing
     - platform default
     - 4.698
     - 0.919
     - 0.513
   * - g
     - as e, balancing timed once a pass, tolerance 0.15 ns below the taps
     - Metal3 to Metal5
     - 2.997
     - 0.225
     - 0.055
   * - h
     - as g, tolerance 0.25 ns below the taps (461 delay cells)
     - Metal3 to Metal5
     - 2.975
     - 0.246
     - 0.047

Run a: the tree builder's leaves
--------------------------------

With ``clock_tree_synthesis -clk_nets`` on the taps and on every gated net, each net is a tree of its own and is balanced alone (``CTS-0036 inserted 0 delay buffers`` for each). A register behind a gate got six buffer levels under its gate, on top of three under the tap:

.. code-block:: text

     2    0.027    0.042    0.146    8.964 ^ clkbuf_0_clock_trunk_core_north/X (sg13g2_buf_8)
     ...
     1    0.009    0.077    0.244    9.678 ^ u_core.u_output.u_packet_gate.u_cell/GCLK (sg13g2_slgcp_1)
     2    0.027    0.043    0.126    9.804 ^ clkbuf_0_u_core.u_output.packet_clk/X (sg13g2_buf_8)
     ...
     6    0.178    0.111    0.144   10.418 ^ clkbuf_4_14_0_u_core.u_output.packet_clk/X (sg13g2_buf_8)

while ungated registers under the same tap were 1 ns earlier. Wider clusters (run b) did not change the depth. We therefore build the leaves by script: the sinks of each tap or gate are halved along their longer spread into groups of at most 8, a buffer sized for the group's wire goes at each group's centre, and so on up until the driver sees at most 8. Gates hang on a shallower branch of their own, and each gate drives one strong buffer beside it (run c showed ``sg13g2_slgcp_1`` driving 0.154 pF at 0.72 ns with a 0.97 ns slew).

Runs d to h: balancing
----------------------

Balancing walks the tree from the pad and puts delay cells (``sg13g2_dlygate4sd3_1`` to ``sd1``, ``sg13g2_buf_2``) at the input of every trunk buffer, gate or leaf buffer whose latest register is earlier than the clock's latest, so whole taps and gate branches move at once. Three faults in the measurement came up on the way:

- Run d timed the tree before the clocks were propagated, and ``estimate_parasitics`` gives ideal clock nets no wires: the balancer saw 1.79 ns where the report saw 3.74 ns.
- Run e timed the tree again after each insertion, but a net edited through odb has no wire estimate until the next ``estimate_parasitics``, so later siblings looked early and were over-padded (958 cells, insertion up 1 ns).
- The first delay cell of a chain is slower than its light-load figure (0.80 ns against 0.60 ns), and chasing the new latest each pass ran away.

The balancer now times the whole tree once a pass, before any edit, chooses cells by their longest delay so that a pass falls short, keeps the first pass's target and stops when a pass adds nothing (four passes). From run g on, clock nets are estimated with the Metal3 to Metal5 resistance and capacitance on which global routing puts them (``set_routing_layers -clock Metal3-Metal5``), in place of the platform's 2.49 ohm/um, so runs g and h are not comparable with the earlier ones in absolute terms. A tolerance of 0.25 ns below the taps (run h) halved the delay cells for 0.02 ns of skew.

Open
----

All of these figures are placement estimates. The routed figures are judged by the same report on extracted parasitics; the trunks are not held to Metal4 and Metal5, since the router has no layer range for single nets.
