Whole sign-off on the routed trial database
===========================================

The first whole ``signoff run`` read route A (record "First detailed routes"): the 10 um floorplan, before the arbiter's grant and the counters' events were registered, routed to zero router violations with three antenna rounds and streamed to a GDS with the seal ring and metal fill (``build/backend``, run with ``-D build=backend``). The RTL and the bench are the current ones, so the checks that compare the layout with the RTL judge an older netlist. It was a trial to find what the back end must still do, not a sign-off of the current design.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure or item
   * - lock, design, size, structure, placement, crossings, coverage, grid, bench, equiv, parasitics, corners, macros, constrained, exceptions, gatesim, power, ir, lvs
     - pass
     - gatesim: all 12 bench runs, MBIST among them, pass on the synthesized and the routed netlist from four starts (24 of 24); lvs: 24 of 24 items on the GDS
   * - antenna
     - open
     - 2 nets, antenna ratios 368 and 478 against 200
   * - electrical
     - fail
     - 216 pins over their slew limit at slow (worst 4.47 ns against 2.51 ns) and 56 over 300 fF: no repair after detailed routing yet
   * - slack
     - open
     - setup -8.06 ns in ``func`` at slow, from ``link2_rx_data[1]`` through a scan chain head to a scan data input in the core domain; hold -0.81 ns in ``shift``, functional paths into data inputs that shift does not use
   * - clocks
     - open
     - clock pin slew 638 ps at typical against 150 ps on 230 of 8,567 pins
   * - sdc
     - fail
     - port delays were written from the mean clock arrival; against the pad edge the link inputs read 3.99 to 12.99 ns (fixed since: "Board budgets count from the clock edge at the pad")
   * - rtl
     - fail
     - 475 of 8,535 registers' next states differ from the RTL, the input FIFO read pointers and their synchronizers: the trial's netlist predates the registered grant
   * - mutants
     - pass
     - as in ``make test``
   * - routing
     - fail
     - ``top_layer``: the 63 signal ports' pins sit on the bond pads' TopMetal2, which the limit of Metal5 counts as routing

The run ended ``SIGNOFF FAIL``: 21 checks passed; rtl, routing, electrical, sdc and record failed; antenna, drc, slack and clocks were open. DRC found 11 markers: the global Activ (AFil.g) and GatPoly (GFil.g) densities, Metal2 coverage in six 800 um windows (M2Fil.h), two NW.b1 spacings between n-wells at (1002.3, 853.1) and (1702.5, 853.1) um, and one TopMetal2 spacing (TM2.bR) at (1264.1, 2138.4) um. record failed because runs/signoff.csv has no row yet, which only a sign-off run of the current design should write.

Power was 18.5 mW (clock 6.7, macros 0.9, pads 4.0 mW). That figure is the average over the whole ``workload`` run, 445 us, of which the first 232 us load the table over SPI with the SRAMs idle, so it is well under the power virus's own power. The configuration now takes the window between the bench's ``virus_start_ns`` and ``virus_end_ns`` figures, and ``signoff --only power,ir`` on the same database then gives:

.. code-block:: text

   PASS  power        5 of 5 items passed, 271 s
           note: activity is counted from 232400 to 370400 ns of the run's 445000
   PASS  ir           2 of 2 items passed, 480 s
   figures: power_mw=39.679

That is 39.7 mW: internal 24.3, switching 15.4, clock 7.7, SRAM macros 8.9 and pads 12.7 mW. The SRAMs draw less than the plan's 24 mW estimate, which rested on typical energies per access, and sign-off's own drop at that power is 2.31 mV (0.19% against the 1.6% limit). Static IR drop at 1.25 times that power, from the voltage files of the windowed run (``make ir-report IR_FOLDER=build/signoff/backend_power/ir``):

.. code-block:: text

   VDD: 180129 points, worst drop 2.88 mV at (763.7, 1602.7) um at 1.25 times the workload power, 0.24% of 1.2 V
   VSS: 180117 points, worst drop 2.38 mV at (1919.0, 1765.3) um at 1.25 times the workload power, 0.20% of 1.2 V
   ir-report PASS

The maps (``ir_vdd_trial.png``, ``ir_vss_trial.png``, blue none and red the net's worst) show the drop gathering over the north band, farthest from the core pads' straps. The activity comes from the bench's ``workload`` run on the routed netlist without cell delays, so glitch power is left out, and the netlist is the trial's.

What follows
------------

- Post-route repair of slew, capacitance and setup, and rebalancing of the leaves on routed parasitics.
- In ``func`` and ``mbist`` the scan data inputs are timed although ``scan_en`` is 0, and in ``shift`` the functional data inputs although it is 1. A false path to every such pin overrides the crossing bounds, which the early sign-off then fails, so the fix is still open.
- ``routing:top_layer`` is listed as a fault of the check's reading of pad pins (signoff/pending).
