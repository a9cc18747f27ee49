Routed design and its sign-off
==============================

This is the first route of the frozen RTL on the 1,800 um core, with the clock tree of record "Clock pin slew and propagated clocks", and the first whole sign-off of the current design. The build folder was ``build/fowey``; the final views were written from its detailed route into ``build/fowey_pre`` and judged with ``signoff run signoff/fowey.toml -j 6 -D build=fowey_pre``.

Route
-----

Global route of the tree's database reached no overflow (80 extra iterations allowed), with 110 antenna violations repaired to none:

.. code-block:: text

   Metal2          687426        166307           24.19%             0 /  0 /  0
   Metal3          972522        205719           21.15%             0 /  0 /  0
   Metal4          818366         85247           10.42%             0 /  0 /  0
   Metal5         1029846         77278            7.50%             0 /  0 /  0
   Total          3920694        553954           14.13%             0 /  0 /  0

Detailed routing on eight threads took 70 minutes to zero violations (32,101, 10,198, 8,789, 196, 4 and 0 after its passes), and three antenna rounds took the 70 antenna violations that it left to 5, 1 and 0. The design has 4,133,807 um of wire and 372,419 vias, none on TopMetal1 or TopMetal2.

Extraction against the estimate
-------------------------------

The flow's own timing after detailed routing, on global-route estimates, read setup -0.611 ns (TNS -2.8 ns) and hold -0.302 ns. Extracted with the kit's rules and with capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off does, the same database read setup -3.135 ns (TNS -253.7 ns, 413 endpoints) and hold -0.158 ns. The worst paths were the table read-back from the walk to ``u_registers.read_key``, ``read_mask`` and ``spi_read_data``, with long nets on single-strength cells:

.. code-block:: text

     1    0.230    3.093    2.466    8.555 v u_core.u_walk._614_/Y (sg13g2_nand3_1)
     1    0.281    1.451    1.811   10.366 v u_core.u_walk._615_/X (sg13g2_a21o_1)
     1    0.312    1.964    1.506   12.263 ^ place21920/X (sg13g2_buf_1)

Over a sample of 487 nets the extracted wire capacitance was 1.12 times the global-route estimate on the whole, but 1.26 times on the 19 nets over 80 fF, and 1.6 to 2.2 times on the nets above. The platform's layer capacitances, which the flow's repair uses, therefore read long wires low.

ECO on extracted parasitics
---------------------------

``flow/eco.tcl`` (``make eco``) repairs on the extracted parasitics and routes only what it changes. Three tries on this database:

.. list-table::
   :header-rows: 1

   * - Try
     - Outcome
   * - sizing, buffering and cloning, wire capacitance as the platform's
     - buffering failed on extracted nets (RSZ-0075), and the legalizer's padding check failed on antenna diodes that the router had placed without padding (DPL-0033)
   * - changed nets estimated with 1.4 times the wire capacitance, no padding
     - setup -1.328 ns predicted, but repair strung 40 rebuffer cells along a counter's carry, and removing them inside the incremental route stopped the global router (GRT-0703)
   * - sizing and cloning only
     - setup -1.693 ns and hold +0.050 ns predicted, 1,201 cells changed and 4,205 nets to route again; the detailed router then stopped with DRT-1010 (non-orthogonal wire) on 7 nets whose wires the ECO had kept, among them ``scan_out_link5_tx_data_1`` and ``u_core.port[5].tx_frame``

The nets that the router stopped on show no slanted segment in the routed database itself, so the ECO moves or changes something on them that its own tracking misses. Until that is found, the final database is taken from the detailed route, and ``make eco`` runs alone. The scan-in delay cells of the ECO are therefore not in the final layout either.

Sign-off
--------

The whole run on the GDS of this route (``-D build=fowey_pre``, six jobs). Every check but drc had given its result after 61 minutes. The drc check's density, front-end, back-end, well and five of its six extra-rule parts had ended after 80 minutes; the sixth extra-rule part was still running at 85 minutes, when this record was written, so the command's own drc verdict is not in it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure or item
   * - lock, design, size, structure, bench, placement, antenna, coverage, crossings, equiv, parasitics, corners, exceptions, grid, macros, gatesim, power, ir, lvs, rtl, mutants, clocks, sdc
     - pass
     - antenna, rtl, clocks and sdc failed the run only on their stale pending rows, which are removed; gatesim 24 of 24 with MBIST on the routed netlist; lvs 24 of 24; crossings 12 of 12; clock pin slew at typical within 150 ps
   * - slack
     - open
     - setup -3.055 ns in func and mbist at slow (311 of 18,783 endpoints, TNS -195.2 ns) on the table read-back; hold -0.127 ns at fast (16 scan inputs), -0.055 ns at typical (2 SRAM address pins), -0.157 ns in shift at slow (5 core chain heads)
   * - electrical
     - open
     - 226 pins over their slew limit at slow, worst 4.208 ns against 2.507 ns; 43 over 300 fF, worst 600 fF; 24 over at typical
   * - routing
     - open
     - ``top_layer`` only, the command's reading of pad pins (signoff/pending); the router's rules, opens and shorts pass
   * - constrained
     - fail, fixed since
     - 7 chain outputs on link transmit pins had lost their hold check in shift; with the shift constraints of this commit, ``--only constrained,exceptions,slack`` gives constrained 26 of 26 and exceptions 3 of 3
   * - drc
     - open, not ended
     - 3 markers in the parts that ended, all M2Fil.h: Metal2 covers 23.7% and 24.6% (and one more window) of 800 um windows over the SRAM block, against 25%; the kit's bond pad against its I/O cell gives 834 Pad.fR markers, which the command notes and does not count; one extra-rule part had not ended
   * - record
     - fail
     - runs/signoff.csv has no row; the run was made without ``--record``

The power check reads 41.0 mW in the power virus's window (internal 25.4, switching 15.6 mW, summed from its per-instance file). The project's scripts on the same design:

.. code-block:: text

   scan-shift PASS           12 chains, 1622 shift cycles, 109 s
   xcheck PASS               RTL and routed netlist, 11366 output samples, 0 errors
   check-floorplan PASS      scan chain links: 8577, chain heads: 12, flops in no chain: 0
   mbist-fault PASS          STATUS mbist_fail bit 11 set alone, 40 reads
   ir-report PASS            VDD worst drop 3.24 mV, VSS 2.69 mV at 1.25 times the workload power
   utilization               55.9% routed
   clock-report FAIL         core_clk insertion 3.707 ns over 3.5, skew 0.836 ns over 0.6

What follows
------------

- Make the ECO's detailed route run through: find what moves under the 7 nets that it kept, then repair slew, capacitance, setup and hold and add the scan-in delay cells on the routed database.
- Raise the flow's wire capacitance to what extraction gives on long wires, so that placement and global-route repair buffer them, and register the table read-back between the walk and the register block if the path still misses (an RTL change with this record as its reason).
- Balance the clock leaves again on routed parasitics: the tree read 3.105 ns and 0.216 ns on placement parasitics and 3.707 ns and 0.836 ns routed.
- Metal2 coverage over the SRAM block, and the ring offset of 7 um that keeps TopMetal2 straps clear of the ring on any core size.
- ``make signoff`` from a clean checkout has not been run in one piece for this design; each of its steps was run as above.

DRC run time
------------

The extra-rule part that had not ended was the first of six (``drc/extra0.drc``, flat, one thread). Run again alone from the command line that sign-off recorded for it, on the same checked GDS, it ended after 6,243 s (104 minutes) with no marker. The configuration's ``patience`` is raised from 4 to 8 so that the drc check can end within its time-out; a check that times out has failed.
