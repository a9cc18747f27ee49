Route C: sign-off of timing, electrical, clocks and constraints
===============================================================

Route C is the first route of the flow with the calibrated wire model (record "Wire capacitance against extraction"), the clock tree of record "Core clock insertion and skew", the global route repair of record "Global route repair" and the ECO in the chain (record "ECO detailed route and DRT-1010"). Its final database was judged with:

.. code-block:: text

   signoff run signoff/fowey.toml -j 6 --only parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,crossings

.. code-block:: text

   PASS  crossings    12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   22 of 28 items passed
   PASS  corners      15 of 15 items passed
   OPEN  slack        55 of 57 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          34 of 34 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Route B (whole sign-off)
     - Route C
   * - setup at slow, func and mbist
     - -3.055 ns, 311 endpoints, TNS -195.2 ns
     - -0.429 ns, 25 of 18,978 endpoints, TNS -2.55 ns
   * - hold, every mode and corner
     - -0.157 ns (shift), -0.127 ns (fast), -0.055 ns (typical)
     - met
   * - slew and capacitance at slow
     - 226 and 43 pins
     - 3 and 1 pins
   * - core clock insertion and skew (``make clock-report``)
     - 3.707 ns, 0.836 ns
     - 3.202 ns, 0.524 ns (pass)

The remaining setup misses are the carry of the register block's 32-bit packet counter:

.. code-block:: text

   -0.4287 Startpoint: u_core.u_registers.packet_count[0]$_DFF_PN0_ -> Endpoint: u_core.u_registers.packet_count[12]$_DFF_PN0_
   -0.1853 Startpoint: u_core.u_registers.packet_count[0]$_DFF_PN0_ -> Endpoint: u_core.u_registers.packet_count[10]$_DFF_PN0_

The worst of them runs through 38 ``rebuffer`` cells in series, about 4 ns of the path, that the setup repair of the global route repair stage strung along the carry: the trap that ``remove_rebuffer_chains`` (``flow/stage.tcl``) already answers after the clock tree. The global route repair stage does not call it, since removing buffers inside an incremental route leaves the merged nets without routed parasitics (noted in ``flow/route.tcl``). Two ways remain to be tried at global route: setup repair there without buffering (sizing, swapping and cloning only, as the ECO does), or the chains taken out after the incremental route ends and the merged nets routed in one more incremental round. Either needs the route, the ECO and the sign-off again, which did not fit in the time of that run. The 3 slew pins and the 1 capacitance pin are within 8% of their limits; the ECO repairs with 10% margins on its own extraction, and these ended just over.

The project's own checks on the same final database all pass: ``make clock-report`` (above), ``make scan-shift`` (12 chains, 1,622 shift cycles), ``make xcheck-netlist``, ``make check-floorplan``, ``make utilization`` (56.4%, 52,967 cells) and ``make pins``.

The same checks were run again with ``--record``, which wrote their figures to runs/signoff.csv (setup slack -0.429 ns, hold slack +0.073 ns, 63,688 timed endpoints, 21 exceptions).

The rest of the sign-off
------------------------

After landing the figures above, the remaining checks were run on the same final database and GDS in two parts of their own (``--only lock,design,bench,gatesim,size,equiv,rtl,structure,placement,macros,grid,routing,antenna,power,ir,lvs,goals,levels,rebuilt,faults`` and ``--only drc``). The first part passed every check that it ran, 17 of them: lock, design, size, structure, placement, bench, antenna, grid, equiv, macros, routing (5 of 5), gatesim (24 of 24, MBIST included, on the routed netlist), power, ir, rtl, lvs (24 of 24) and goals (die area 6,350,400 um2); rebuilt, levels and faults have nothing to judge here. Power in the power-virus window is 40.8 mW: 25.3 mW internal, 15.6 mW switching and 0.014 mW leakage, of which the SRAMs take 8.9 mW, the pads 12.7 mW and the clock network 8.6 mW. ``make ir-report`` on its ir files gives 3.32 mV of drop on VDD and 2.93 mV on VSS at 1.25 times the power-virus power, against 24 mV, both near the lowest logic channel (maps ``runs/ir_vdd_route_c.png`` and ``runs/ir_vss_route_c.png``).

``make handoff`` then built the hand-off views of route C (GDS, LEF abstract, Liberty at slow, typical and fast, netlists, SPEF of each corner and the SDC of each mode), and ``make handoff-check`` read each back into OpenROAD and passed: at every corner the only nets without parasitics are the 63 pad-to-bond-pad nets, which meet by abutment, and 1 output with no load.

DRC
---

The drc part (``signoff run signoff/fowey.toml -j 4 --only drc``, patience 8) was started on route C's GDS at the same time. An hour and a half in, every part but the first extra-rule deck had ended, and their marker files held:

.. list-table::
   :header-rows: 1

   * - Part
     - Markers
   * - density
     - none: M2Fil.h passes with the own Metal2 fill
   * - front end, wells
     - none
   * - back end
     - 834, all Pad.fR (the kit's bond pad against its I/O cell, which the command notes and does not count)
   * - extra rules, decks 2 to 6
     - none

The first extra-rule deck then ended too, and the drc check found no counted marker after 5,978 s (within patience 8). Its only failing item was the pending row that still listed drc, which is removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5978 s
           fail pending/*: nothing fails under the pending row fowey:drc: remove the row
           note: not counted: 834 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
