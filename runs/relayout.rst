Relayout after the emergency routing and link hold repairs
==========================================================

Two faults changed what is laid out, so the design was laid out again with release 1.1's flow steps:

- Emergency routing dropped every copy marked 00 for a blocked link once that link's timer had passed ``wait1 + wait2``, however free the next link was, so a link that failed for good lost its traffic after less than a microsecond at the reset waits. Output control now diverts such a copy whenever the timer is at or past ``wait1``, and only the next link's timer can drop it (``rtl/fowey_output_control.sv``, commit 4c84e2b). The bench case ``dead_link`` (commit 4386e8d) holds link 2 full past ``wait1 + wait2`` and expects six copies on link 3 marked 01 and ``DIVERT_COUNT`` at 6, then four timeouts with link 3 full too. On the old rule it fails at its first check (``0 diverted copies seen, expected at least 6``), and every other bench run passes on both rules.
- The link outputs had a minimum output delay of 0 ns, though they feed a Fowey neighbour's link inputs, which need 2 ns of hold. ``constraints/func.sdc`` and ``constraints/mbist.sdc`` now set ``-min -2.0`` on ``link*_tx_*``, which the flow's hold repair meets at the fast corner.

The ECO also routes afresh the signal nets that the route stage leaves with violations (commit c111de0).

Run 1
-----

A clean clone of commit 4c84e2b ran ``make signoff THREADS=8`` from an empty build folder at 15:29 UTC on 2026-12-24. The clone was moved to commit c111de0 before its ECO began; the commits between change no file that a stage before the ECO reads. The stage figures (``reports/stages.txt``) followed release 1.1's closely:

.. code-block:: text

   cts        setup WNS  -0.582 TNS    -1.155 (2) hold WNS   0.050 TNS     0.000 (0) cells 48012
   grt_initial setup WNS  -3.676 TNS  -359.399 (546) hold WNS  -0.233 TNS    -2.719 (29) cells 51204
   grt        setup WNS  -2.301 TNS  -163.360 (422) hold WNS  -0.224 TNS    -1.990 (17) cells 52319 overflow 0 antennas 0
   grt_repair setup WNS  -2.363 TNS  -102.767 (195) hold WNS   0.051 TNS     0.000 (0) cells 52616 antennas 15 electrical 6

Every failing endpoint at the global route repair is a bit of the packet counter. Its saturation check is a 32-input AND that synthesis builds as a ripple chain shared with the incrementer, and the repair strung 17 ``rebuffer`` cells (2.3 ns) along it, which the ECO removes. Without them the path is about 0.3 ns inside the period on the placement estimate. The link outputs' hold was met at the global route repair, and their setup slack was +0.355 ns or more.

The detailed route fell from 37,838 violations to 3 (two Metal4 shorts and one Metal5 short) in 13 passes and to 1 by the 41st, and then held that one. From the 45th pass on each pass took 6 to 15 minutes, so ``make`` was stopped at 18:35 and the router left to end its 64 passes alone; it still held the one violation at its 58th pass at 19:08, when the machine stopped. The same signature, shorts that 50 passes do not move, was the SRAM edge fault of release 1.2's first release run (run record "Release 1.2 run"), so commit 44dae57 closes Metal5 over each SRAM's edges before the global route, as release 1.2's flow does.

Run 2
-----

A clean clone of commit 44dae57 ran ``make signoff THREADS=8`` from an empty build folder at 19:58 UTC on 2026-12-24. Every stage up to the clock tree gave run 1's figures. With the SRAM edges closed, the global route and its repair gave:

.. code-block:: text

   grt_initial setup WNS  -3.879 TNS  -357.112 (560) hold WNS  -0.234 TNS    -3.334 (41) cells 51204
   grt        setup WNS  -6.103 TNS  -346.578 (586) hold WNS  -0.334 TNS    -5.729 (39) cells 52406 overflow 0 antennas 0
   grt_electrical setup WNS  -3.022 TNS  -206.144 (514) hold WNS  -0.334 TNS    -5.730 (40) cells 52521 violations 6
   grt_repair setup WNS  -1.894 TNS   -42.635 (189) hold WNS   0.043 TNS     0.000 (0) cells 52726 antennas 23 electrical 6

The ten worst endpoints at the global route repair (``reports/grt_repair_setup.rpt``) are all counters that share the saturating add: the packet counter at -1.894 ns behind a string of ``rebuffer`` cells, a drop counter at -0.742 ns and eight bits of ``WALK_COUNT`` from -0.672 to -0.584 ns. The next endpoints, SPI read data, have +0.025 ns or more, and the link outputs' setup slack is +0.355 ns or more.

The detailed route went from 27,703 violations after its first pass to 30 after the 13th and 1 after the 17th, and held that one through the 21st, each late pass taking 5 to 6 minutes. The run was stopped there at 22:22.

Counter trial
-------------

A trial on a local commit, not landed, wrote the counters' saturating add as one 33-bit sum, so that synthesis maps its carry to the look-ahead that the flow uses for adders. The old and new functions were proved equal by a SAT miter in Yosys (and a miter against a copy without the saturation failed, as it should). On the synthesised netlist at slow, with ideal clocks and no wires, the packet counter's worst path went from 35 gates and +1.93 ns to 24 gates and +2.84 ns, for 0.15% more area. ``make test`` passed on it (lock, design, bench, coverage and mutants; survivors 90 and 103, as before). Its placement differed, and after the clock tree setup was +0.005 ns; but the global route repair's buffering met a crowded spot by the western clock trunk (near (750, 1260) um): its incremental route first stopped with GRT-0232 after 30 minutes, and once allowed to continue it left setup at -10.98 ns on an SRAM enable, hold at -0.561 ns and 154 overflowed cells. The trial was stopped at 23:27 and the design is laid out with the add as it was.

Run 3
-----

Commit c8cd6e1 stops the route stage after 18 passes, since the router had come down to one violation by pass 16 in run 2 and by pass 41 in run 1 and then held it, and the ECO routes afresh the nets that the route leaves with violations. The same clone, moved to c8cd6e1, ran ``make signoff THREADS=8`` again at 22:24 UTC; the global route was rerun because its script changed and gave run 2's figures exactly, so the repair stage, whose input database was the same to the byte, was not rerun.

The route stage stopped after its 18 passes at 00:24 UTC with one violation and 90 antenna nets, which wait for a clean route:

.. code-block:: text

   route      setup WNS  -1.894 TNS   -42.649 (189) hold WNS   0.043 TNS     0.000 (0) cells 189273 violations 1 antennas 90
   eco_input  setup WNS  -1.880 TNS   -26.245 (95) hold WNS  -0.076 TNS    -0.084 (3) cells 52726

   violation type: Short
   	srcs: net:u_core.u_registers.read_word\[6\] net:VSS
   	bbox = (1492.6000, 854.8300) - (1492.8600, 854.9900) on Layer Metal1

The ``eco_input`` line is the routed database's extraction. The ECO removed 138 rebuffer cells (25 merged nets), marked ``read_word[6]`` to be routed afresh, enlarged 46 cells and added 8 repair and 28 hold buffers, 545 cells changed and 1,793 nets to route again. Its setup repair ended at -0.495 ns on ``walk_count[4]`` by its own estimate, and its hold repair at -0.007 ns on ``link0_tx_frame``.

The counters decide setup. On the extracted routed database (a separate OpenROAD session reading the ECO's input SPEF), the worst path to ``walk_count[4]`` runs from ``walk_count[0]`` through 33 gates of the saturation chain and 8 buffers, 6.46 ns from its output to the data input at slow, and 46 of the 60 worst endpoints are ``PACKET_COUNT``, ``WALK_COUNT`` or drop counter bits. Sizing alone cannot remove a chain of that depth, and the chain is a loop through the same registers, so clock skew cannot help it either. The counter trial above removes the chain in synthesis but crowded the global route.

The link outputs' hold under the new -2 ns minimum output delay is met at all but one pin. On the same extraction at fast, ``link0_tx_frame`` arrives 2.04 ns after the edge against 2.05 ns required (2 ns and 0.05 ns of hold uncertainty), -0.01 ns, ``link5_tx_frame`` has +0.01 ns and every other link output +0.05 ns or more.

The ECO's route had come down to 98 violations after its seventh pass at 01:02 UTC, when this record was written, so the run had no final database, GDS or sign-off result by then. The design at this commit is therefore not signed off, and ``signoff/pending`` lists the slack item with these figures.

What was not run: the sign-off command on any database of the relayout, the project's own checks after layout (scan shift, four-state netlist simulation, IR and clock reports), the production test program on the new netlist, and the hand-off views.
