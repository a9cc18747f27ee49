Relayout after the emergency routing and link hold repairs
==========================================================

Two faults changed what is laid out, so the design was laid out again with release 1.1's flow steps:

- Emergency routing dropped every copy marked 00 for a blocked link once that link's timer had passed ``wait1 + wait2``, however free the next link was, so a link that failed for good lost its traffic after less than a microsecond at the reset waits. Output control now diverts such a copy whenever the timer is at or past ``wait1``, and only the next link's timer can drop it (``rtl/fowey_output_control.sv``, commit 4c84e2b). The bench case ``dead_link`` (commit 4386e8d) holds link 2 full past ``wait1 + wait2`` and expects six copies on link 3 marked 01 and ``DIVERT_COUNT`` at 6, then four timeouts with link 3 full too. On the old rule it fails at its first check (``0 diverted copies seen, expected at least 6``), and every other bench run passes on both rules.
- The link outputs had a minimum output delay of 0 ns, though they feed a Fowey neighbour's link inputs, which need 2 ns of hold. ``constraints/func.sdc`` and ``constraints/mbist.sdc`` now set ``-min -2.0`` on ``link*_tx_*``, which the flow's hold repair meets at the fast corner.

The ECO also routes afresh the signal nets that the route stage leaves with violations (commit c111de0). Runs 1 to 3 used release 1.1's flow steps otherwise. For runs 4 to 6 the counters' add, the placement of the SRAM channels, the link outputs' delay cells and a second ECO round changed, and for runs 7 and 8 the clock gates of the tree and the second round's buffers, as their sections say.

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

A trial on a local commit, not landed, wrote the counters' saturating add as one 33-bit sum, so that synthesis maps its carry to the look-ahead that the flow uses for adders. The old and new functions were proved equal by a SAT miter in Yosys (and a miter against a copy without the saturation failed, as it should). On the synthesised netlist at slow, with ideal clocks and no wires, the packet counter's worst path went from 35 gates and +1.93 ns to 24 gates and +2.84 ns, for 0.15% more area. ``make test`` passed on it (lock, design, bench, coverage and mutants; survivors 90 and 103, as before). Its placement differed, and after the clock tree setup was +0.005 ns; but the global route repair's buffering met a crowded spot by the western clock trunk (near (750, 1260) um): its incremental route first stopped with GRT-0232 after 30 minutes, and once allowed to continue it left setup at -10.98 ns on an SRAM enable, hold at -0.561 ns and 154 overflowed cells. The trial was stopped at 23:27, and run 3 was laid out with the add as it was.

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

Channel placement trials
------------------------

The counter trial's placement put 41,100 um2 of walk logic into the middle SRAM channel (y 1210 to 1310 um), where run 3 had 29,039 um2 of walk and 13,831 um2 of register logic, at about the same density (cell area summed by centre on the clock tree databases). Its first global route had no overflow, but needed 27 extra iterations against run 3's 14 and left 0.8 pF on a clock leaf net and 0.37 pF on a single-strength gate, and the congestion report of its repair lists overflow along the whole middle channel in the horizontal direction. Such a channel carries its two slots' key and route buses along its length on Metal3 and Metal5 only, and leaves upright only at its ends and through the corridor. Three placements of the counter RTL were run side by side from the same floorplan, on clones at the trial's commit, to the global route repair (``make build/fowey/7_grt_repair.odb``), from 01:32 UTC on 2026-12-25:

.. list-table:: Channel placement trials, from each build's ``reports/stages.txt``; setup at slow, hold at fast, in func
   :header-rows: 1

   * - Placement
     - After the clock tree (ns)
     - First global route (ns)
     - Global route repair
   * - each channel filled to half its rows by a partial blockage, target density 0.60
     - -0.460
     - -3.956 (890 endpoints)
     - setup -0.525 (50 endpoints), hold -0.060
   * - target density 0.55, no blockage
     - -0.226
     - -4.027 (263 endpoints)
     - the global route stage's repair left 99 overflowed cells, and the stage then stopped with EST-0005
   * - both
     - +0.003
     - -2.780 (292 endpoints)
     - setup -0.542 (64 endpoints, TNS -7.4), hold +0.041, no overflow

The third is in the design (commit 3eb5270): the partial blockages are lifted after global placement, so the legaliser and every later repair see all rows. Its worst endpoints at the global route repair are no longer counters: a slot 2 key bit to the MBIST key compare at -0.542 ns, then the walk's route entries from -0.230 ns. The second trial's stop is a weakness of the global route script: when its repair leaves overflow, the parasitic estimate after the antenna repair finds no global route and the stage stops with EST-0005, not with a message of its own. The stage stops either way, and the script was not mended.

Run 4
-----

Commit ac8d109 holds the counters' 33-bit add (commit 17d1679), the global route script that lets the repair's route updates leave a few overflowed cells for the detailed router (commit 7f8101d), the channel placement (commit 3eb5270) and, in the ECO, a delay cell ahead of the pad of each link output under 0.1 ns of hold slack (commit ac8d109), since repair_timing buffers no net at a pad. A clean clone of it ran ``make signoff THREADS=8`` at 01:54 UTC on 2026-12-25, in a build folder that began as a copy of the third placement trial's. Global placement ran again, since its script's comments had changed, and wrote the trial's database again to the byte, so the stages after it up to the global route repair kept the trial's results.

.. code-block:: text

   route      setup WNS  -0.642 TNS   -11.547 (68) hold WNS  -0.250 TNS    -4.006 (45) cells 190675 violations 0 antennas 0
   eco_input  setup WNS  -0.699 TNS    -1.740 (8) hold WNS  -0.047 TNS    -0.436 (18) cells 53071
   eco        setup WNS  -0.339 TNS    -0.916 (15) hold WNS   0.042 TNS     0.000 (0) cells 190663 violations 0 antennas 0 changed 597

The detailed route took 37 minutes and ended with no violation and no antenna net, against 18 passes and 1 h 50 min in run 3. The ECO removed 46 chained rebuffer cells, enlarged or buffered 123 of 156 slow drivers, put delay cells ahead of 8 link output pads (``link0_tx_frame`` from -0.005 to +0.141 ns by its estimate), changed 597 cells and routed them clean. Its repair estimated setup at -0.048 ns, but on its own extraction at slow three arbiter endpoints missed, worst ``in_read[6]`` to ``header_drop_reason[1]`` at -0.339 ns (the other misses in the ``eco`` line are ``scan_en`` inputs under the flow's own 2 ns input delay, which sign-off does not use). That path ran through a ``sg13g2_dlygate4sd3_1`` hold cell of 0.68 ns at the register's output and a repaired gate whose new net was routed longer than its estimate.

``make signoff`` went on to the sign-off command on this database, which gave setup -0.249 ns in ``func`` and ``mbist`` at slow on the same path (2 of 18,978 endpoints) and passed every other check that had ended when it was read (lock, design, size, structure, bench, equiv, crossings, antenna, placement, coverage, parasitics, electrical, corners, grid, macros, constrained, exceptions, clocks, sdc, routing, gatesim, power, ir, rtl, mutants and lvs; the hold items of slack passed too). Its ``make`` was stopped by a mistaken command at about 03:05 UTC while the sign-off command went on, so the project's own checks did not run, and the command's ``drc`` check was stopped unfinished at 03:47, once later runs had superseded this one.

Run 5
-----

A second ECO round (commit 507ba6e, ``flow/eco2.tcl``) repairs on the first round's extraction: it enlarges slow drivers, makes each hold delay cell on a path that misses setup smaller while the hold slack through it stays at 0.05 ns or more, and keeps the link outputs' hold. On run 4's database it turned both delay cells on the failing path into ``sg13g2_buf_2`` (hold slack through them +0.298 and +0.906 ns), and its repair estimated +0.074 ns; but its electrical repair had split ``key_word[29]`` for its fanout, which is over 8 only by its four antenna diodes (sign-off leaves diodes aside), with a ``sg13g2_buf_1`` that drove 0.25 pF once routed, and its extraction read -0.189 ns on that net's paths. This first try, on a clone of 507ba6e whose build folder was a copy of run 4's, was stopped in its sign-off. The round now resizes only, with no electrical repair and no setup buffering (commit 0ee8173).

The same clone, moved to commit 0ee8173, ran ``make signoff THREADS=8`` again at 03:05 UTC; only the second round and the stages after it ran:

.. code-block:: text

   eco2_input setup WNS  -0.339 TNS    -0.916 (15) hold WNS   0.042 TNS     0.000 (0) cells 53229
   eco2_repair setup WNS   0.074 TNS     0.000 (0) hold WNS   0.050 TNS     0.000 (0) cells 53238
   eco2       setup WNS   0.011 TNS     0.000 (0) hold WNS   0.050 TNS     0.000 (0) cells 190669 violations 0 antennas 0 changed 26

The round gave back the same two delay cells, enlarged 4 slow drivers and buffered 4, added delay cells ahead of the pads of ``link0_tx_frame`` and ``link0_tx_data[1]`` (whose hold had fallen under 0.1 ns on the first round's extraction), changed 26 cells and routed them clean. Its extraction at slow agreed with its repair's estimate within 0.063 ns. In the sign-off command's slack check every setup and hold item passed, and the check failed only because ``signoff/pending`` still held the slack row, under which nothing failed any more (``nothing fails under the pending row fowey:slack: remove the row``). Commit 94c10f1 removes the row. The command's other 28 checks passed, ``drc`` in 66 minutes. Of the project's checks that ``make signoff`` runs after the command, ``make clock-report`` failed (run 6 below), and the scan shift, the four-state simulations of the RTL and the final netlist, the floorplan check, the MBIST fault case, the IR report, the utilization report and the production test program (``make atpg`` and ``make atpg-sim``) passed. ``make handoff`` and ``make handoff-check`` on this build passed.


Run 6
-----

A clean clone of commit 94c10f1 ran ``make signoff THREADS=8`` from an empty build folder at 03:29 UTC on 2026-12-25. Every stage gave the figures of the runs above to the last digit, and its final netlist, DEF and database were the same to the byte as run 5's:

.. code-block:: text

   cts        setup WNS   0.003 TNS     0.000 (0) hold WNS   0.049 TNS     0.000 (0) cells 48155
   grt_repair setup WNS  -0.542 TNS    -7.355 (64) hold WNS   0.041 TNS     0.000 (0) cells 52847 antennas 9 electrical 4
   route      setup WNS  -0.642 TNS   -11.547 (68) hold WNS  -0.250 TNS    -4.006 (45) cells 190675 violations 0 antennas 0
   eco        setup WNS  -0.339 TNS    -0.916 (15) hold WNS   0.042 TNS     0.000 (0) cells 190663 violations 0 antennas 0 changed 597
   eco2       setup WNS   0.011 TNS     0.000 (0) hold WNS   0.050 TNS     0.000 (0) cells 190669 violations 0 antennas 0 changed 26

The sign-off command gave **SIGNOFF PASS** at level ``fowey`` with 29 checks passed (``drc`` in 61 minutes) and wrote its figures to runs/signoff.csv: setup +0.111 ns in ``func`` and ``mbist`` at slow (``in_read[5]`` to ``bucket[0]`` in the arbiter), hold +0.075 ns at fast, the link outputs' hold +0.115 ns at fast (``link5_tx_frame``), 33,191 cells after synthesis, 40.9 mW in the power virus's window and 4.62 m of wire. Beside it ``make atpg`` gave 99.57% stuck-at test coverage with 1,903 patterns and ``make atpg-sim`` passed. After it the scan shift (12 chains), the four-state simulations of the RTL and the final netlist, the floorplan check, the MBIST fault case, the utilization report (56.4%) and the IR report (2.98 mV on VDD at (1342, 1258) um and 2.54 mV on VSS at (1326, 900) um at 1.25 times the workload's power; maps since replaced by run 8's) passed, and ``make clock-report`` failed, so ``make signoff`` ended with an error at 06:07 UTC, 2 h 38 min after it began. ``make layout-picture`` on its GDS wrote the README's picture, which run 8's has since replaced, as its IR maps have replaced run 6's. Commit d07a860 then changed only comments in ``flow/eco2.tcl``; ``make gds`` on run 6's build at that commit ran the second round again, which wrote the same database to the byte, so the final database, netlist, DEF and GDS were not built again.

The core clock misses the specification's insertion and skew on the routed design. ``make clock-report`` on the databases of run 5's build (whose stages up to the route are run 4's) read, at slow:

.. code-block:: text

   database                        insertion  earliest  skew
   6_cts.odb (placement estimate)   3.084 ns   2.904 ns  0.180 ns
   7_grt_repair.odb (estimate)      3.084 ns   2.903 ns  0.181 ns
   8_route.odb (extracted)          3.737 ns   2.664 ns  1.072 ns
   final.odb (extracted)            3.749 ns   2.667 ns  1.082 ns

The tree is balanced on the placement estimate and comes apart once routed. Of 5,475 core clock pins, 39 arrive more than 0.6 ns after the earliest, all under leaves fed by ``clock_leaf_868``, the buffer after the arbiter's word clock gate at (1108, 1797) um. That one net runs to six branch buffers from (585, 1382) to (982, 701) um, on both sides of the SRAM block, and extraction gives it 0.766 pF of wire. Its way from the driver to the branch below the block passes round the SRAMs or through the corridor, which the placement estimate that balanced the tree does not see. The branch to ``clock_leaf_858`` takes about 0.8 ns of wire delay. Sign-off's own clock checks passed, since they measure slew and the spread of the port registers, and its ``clock_skew_ns`` figure read 1.040 ns. The setup paths into the late registers are met with the help of that late clock (``in_read`` to ``header_drop_reason`` in the arbiter), so shortening the branch will move setup there. Runs 7 and 8 mend the miss.


Run 7
-----

Commit 1abd890 copies a ``core_clk`` gate into each region that holds some of its registers, other than the region that holds most of them, and clocks each copy from that region's tap, so that no gated branch runs from one region to another. The copies share the gate's enable and test inputs. On run 6's scan-stitched database, 30 gates got 57 copies. The arbiter's word gate, whose 85 registers lay in six of the seven regions, got five. The leaf trees then had their latest register at 2.944 ns on the placement estimate, against 3.160 ns in run 6.

The placement estimate does not see a branch go round the block, so it could not judge the change. An ad hoc timing session with the parasitics of the global routes (not part of the flow) read ``core_clk`` at every register clock pin:

.. code-block:: text

   global route of    earliest   latest    skew
   run 6 (7_grt_repair)  2.966 ns  4.352 ns  1.386 ns   latest: u_arbiter.port[0], packet[69], bucket[5]
   run 7 (7_grt)         2.685 ns  3.084 ns  0.399 ns   latest: port[6] output FIFO entries

Run 7 ran in a clone of d572cde with the tree script of 1abd890 in its work tree, in a build folder that began as a copy of run 6's stages up to scan stitching, which have the same inputs. ``make`` built the tree and the global route stages from 07:03 UTC on 2026-12-25, the clone was moved to commit 1abd890, which holds the same script, and ``make signoff THREADS=8`` went on from the detailed route:

.. code-block:: text

   cts        setup WNS   0.000 TNS     0.000 (0) hold WNS   0.051 TNS     0.000 (0) cells 48079
   grt_repair setup WNS  -0.032 TNS    -0.099 (5) hold WNS   0.050 TNS     0.000 (0) cells 52586 antennas 10 electrical 4
   route      setup WNS  -0.500 TNS    -2.235 (12) hold WNS  -0.118 TNS    -0.933 (18) cells 190315 violations 0 antennas 0
   eco_input  setup WNS  -0.228 TNS    -1.253 (10) hold WNS  -0.040 TNS    -0.103 (7) cells 52766
   eco        setup WNS  -0.479 TNS    -1.577 (17) hold WNS   0.051 TNS     0.000 (0) cells 190315 violations 0 antennas 0 changed 488
   eco2       setup WNS  -0.303 TNS    -0.303 (1) hold WNS   0.051 TNS     0.000 (0) cells 190321 violations 0 antennas 0 changed 26

The global route repair ended 0.51 ns better than run 6's, and the detailed route was clean in 31 minutes. The arbiter's header registers no longer took their clock 0.8 ns late, and the path from ``in_read`` to ``header_drop_reason`` had lost the margin that the late clock gave it, while it no longer needed hold delay cells such as the 1.2 ns one that run 6 had on the path from ``in_read[5]`` to ``bucket[0]``. ``make clock-report`` on the final database passed with insertion 2.902 ns and skew 0.403 ns. The sign-off command failed three checks and was stopped before its ``drc`` check ended:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_walk.slot[0].u_key.u_macro/A_DIN[59] 0.6063 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_walk.slot[3].u_key.u_macro/A_DOUT[10] 66.68 fF (at most 64)
   FAIL  slack        55 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.18501 ns (at least 0), u_core.u_arbiter.in_read[3]$_DFF_PN0_/Q to u_core.u_arbiter.header_drop_reason[0]$_SDFF_PP1_/D; 1 of 19035 endpoints miss, by 0.185 ns in all
   FAIL  clocks       24 of 27 items passed
           fail slew/func/typ_1p20V_25C: 152.44 ps (at most 150), u_core.u_arbiter.packet[8]$_DFF_P_/CLK; 1 of 8686 pins over

The checks lock, design, size, structure, placement, antenna, crossings, bench, equiv, coverage, parasitics, corners, grid, macros, constrained, exceptions, sdc, gatesim, routing, power, ir, rtl and mutants passed, equiv among them with the copied gates proved as enables. Each miss had one cause on the routed wires:

- On the setup path a ``sg13g2_a221oi_1`` drove 67 fF at 1.35 ns of slew (1.16 ns) and the ``sg13g2_nand2_2`` after it 170 fF at 1.0 ns (1.26 ns). Neither has a larger size, and the second round repairs by sizing alone.
- The SRAM input was driven by a hold delay cell 125 um away, which the slow-driver rule of both rounds leaves alone.
- The SRAM output fed a register in the west band 190 um from its pin.
- The clock pin hung on a channel leaf net of 0.231 pF whose seven registers spread over 900 um of the middle channel.

Commit 036b859 gives the second round three more rules: a ``sg13g2_buf_4`` after each gate slower than 0.8 ns on a path that misses setup at slow and after a delay cell slow at an SRAM input, one beside each SRAM output whose net is within 5% of the 0.064 pF limit, and one beside each flop clock pin slower than 0.18 ns at slow (the 152 ps pin read 0.196 ns at slow). On run 7's database, with the same rules, the round buffered 10 slow outputs and enlarged 6 buffers, buffered 3 SRAM outputs and 2 clock pins, and changed 43 cells, which routed clean:

.. code-block:: text

   eco2_repair setup WNS   0.053 TNS     0.000 (0) hold WNS   0.051 TNS     0.000 (0) cells 52924
   eco2       setup WNS   0.029 TNS     0.000 (0) hold WNS   0.051 TNS     0.000 (0) cells 190337 violations 0 antennas 0 changed 43

``signoff run --only slack,electrical,clocks,corners`` on that database passed all four checks, with setup +0.135 ns at slow, hold +0.069 ns at fast and a clock pin slew of 144.8 ps at typical, and ``make clock-report`` passed with insertion 2.973 ns and skew 0.480 ns. A first try that also buffered SRAM clock pins over 0.18 ns at slow was stopped, since sign-off holds only the flops' clock pins to the 150 ps limit.


Run 8
-----

A clean clone of commit 1abd890 ran ``make signoff THREADS=8`` from an empty build folder at 07:17 UTC on 2026-12-25, beside run 7, and reached the GDS at 08:21. Its stage figures were run 7's to the last digit, its scan-stitched database was run 6's to the byte, and its routed and first-round databases were run 7's to the byte. Its ``make`` was stopped in the sign-off command at about 08:45, since it repeated run 7. The clone was then moved to commit 036b859, which changes only ``flow/eco2.tcl`` among the files that the stages read, and ran ``make signoff THREADS=8`` again at 08:48. The second round and the stages after it ran again, and wrote the same second-round and final databases to the byte as the trial on run 7's build:

.. code-block:: text

   eco2_repair setup WNS   0.053 TNS     0.000 (0) hold WNS   0.051 TNS     0.000 (0) cells 52924
   eco2       setup WNS   0.029 TNS     0.000 (0) hold WNS   0.051 TNS     0.000 (0) cells 190337 violations 0 antennas 0 changed 43

The sign-off command gave **SIGNOFF PASS** at level ``fowey`` with 29 checks passed (``drc`` in 55 minutes) and wrote its figures to runs/signoff.csv: setup +0.135 ns in ``func`` and ``mbist`` at slow (``slot[1].u_compare.key_word[4]`` to ``entry[1].route[20]`` in the walk), hold +0.069 ns at fast, the link outputs' hold +0.116 ns at fast (``link0_tx_frame``), a clock pin slew of 144.8 ps at typical, 33,191 cells after synthesis, 41.7 mW in the power virus's window and 4.63 m of wire. Beside it ``make atpg`` gave 99.56% stuck-at test coverage with 1,931 patterns and ``make atpg-sim`` passed. After it every check of the project passed:

.. code-block:: text

   clock-report     core_clk insertion 2.973 ns (limit 3.5), earliest 2.493 ns, skew 0.480 ns (limit 0.6)
                    link_clk port registers 0.167 ns from their mean (limit 0.4)
   scan-shift       12 chains
   xcheck           RTL and final netlist
   check-floorplan  PASS
   mbist-fault      STATUS mbist_fail bit 11 set alone
   ir-report        VDD 3.29 mV at (1344.5, 1258.7) um, VSS 2.55 mV at (1302.7, 892.1) um, at 1.25 times the workload's power
   utilization      52,927 cells, 56.3%

``make signoff`` ended without error at 10:05 UTC, 1 h 17 min after its second start. ``make layout-picture`` on its GDS wrote runs/layout.png, and the IR maps are runs/ir_vdd_relayout.png and runs/ir_vss_relayout.png. ``make pins`` wrote doc/pins.rst unchanged, and ``make handoff`` and ``make handoff-check`` on the same build passed. ``signoff run --release`` on that build, with its own output folder, passed with 30 checks at 10:32 UTC, the record check among them.

.. list-table:: Core clock at slow, ``make clock-report`` on the extracted final database
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
     - Setup (ns, sign-off)
   * - 6
     - 3.749
     - 2.667
     - 1.082
     - +0.111
   * - 8
     - 2.973
     - 2.493
     - 0.480
     - +0.135

