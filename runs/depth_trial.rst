FIFO depth from the first synthesis
===================================

``PORT_FIFO_DEPTH`` sizes all 14 port FIFOs and moves the cell count more than any other choice. We synthesized the whole chip with ``flow/synth.tcl`` at each depth from 3 to 6, from the same RTL (commit after "Take packet parity and the bucket index off the core's critical paths"), changing only the parameter's default in a copy of ``fowey_core.sv``. Counts are Yosys ``stat`` after mapping, pads and SRAMs included, before scan flops are swapped in and before placement buffers.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Clock gates
     - Cell area (um\ :sup:`2`)
     - Credit cover (beats)
   * - 3
     - 31,625
     - 7,316
     - 192
     - 578,000
     - 63
   * - 4
     - 32,606
     - 8,375
     - 206
     - 633,000
     - 84
   * - 5
     - 34,829
     - 9,567
     - 220
     - 706,000
     - 105
   * - 6
     - 41,538
     - 10,619
     - 234
     - 803,000
     - 126

Depth 3 lands 375 cells under the planned 32,000 and depth 4 lands 606 over, so on cell count alone depth 3 is the nearer. We keep depth 4. The credit round trip of 57 beats in the plan assumes a 40-bit packet in the way on the reverse direction. A 72-bit packet in the way adds 16 beats, about 73 beats in all, which depth 3 (3 x 21 = 63 beats of 40-bit traffic) cannot cover and depth 4 (84 beats) can. The bench run ``link_rate`` measures 0.994 of line rate in with 72-bit packets out at depth 4.

A bench run at depth 3 (all 12 runs, signoff ``--only bench`` on a copy of the tree) also failed in every run. The partners in the bench grant the 4 credits that the interface note gives, and a depth-3 transmitter's credit count is only two bits wide, so it wrapped. That is a property of the chosen depth, which the interface note states, not a fault of the design at depth 4.

The figures were made by the trial commands in this record's commit. They were not repeated at RTL freeze.
