Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan, and a second set of cases was raised later from the same two documents. Each row gives a failing case that they showed, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Per-packet waits held the whole pipeline at every full output, so the virus walked about 1.1 M packets/s and the IR run would have been signed off at a twentieth of the SRAM power.
     - serious
     - Each output has its own blocked timer; copies are diverted or dropped in the cycle they reach output control; the virus sets the waits to their minimum.
     - ``workload`` (prints and checks its walk rate, fails below 12 M/s); ``emergency`` (other outputs keep their rate beside a dead one)
   * - R2
     - A default-routed packet detoured around a blocked link and then missed left 60 degrees off its line.
     - serious
     - A packet marked 10 arriving on link a is routed as if it had arrived on (a + 1) mod 6.
     - ``emergency``
   * - R3
     - Changing the emergency mark flipped one bit under the packet parity, so the next node dropped every detoured packet.
     - serious
     - Output control recomputes the parity whenever it changes the mark.
     - ``emergency`` (every packet leaving passes a header check)
   * - R4
     - A zeroed or tested slot (key 0, mask 0, route 0) matched every key with no destination, and the packet vanished uncounted.
     - moderate
     - Valid bit in the route word; a hit with no destination is a counted drop.
     - ``drops`` (zeroed table, partly filled row)
   * - R5
     - Two back-to-back packets with frame held high could not be told apart.
     - moderate
     - Every packet ends with at least one idle beat; other frame lengths are a length error.
     - ``framing``; every run checks the idle beat
   * - R6
     - A FIFO depth of 2 covered 42 of the 57 beats of the credit round trip, so a link ran at 74% of line rate.
     - moderate
     - ``PORT_FIFO_DEPTH`` is 4.
     - ``link_rate`` (fails below 95% of line rate)
   * - R7
     - With staggered resets, tokens and credits sent to a partner still in reset were lost, and a transmitter with stale credits could overrun the FIFO.
     - serious
     - Token and acknowledge handshake; an end acts on the first token of a run, zeroes its credits and granted count, acknowledges and grants afresh.
     - Murphi model (``make model``); ``reset_link``
   * - R8
     - ``spi_cs_n`` through an sclk synchronizer lost the first two command bits, and its rise cleared a request before the core took it.
     - serious
     - ``spi_cs_n`` clears only the bit counter and shift register, directly; a request and its address and data stay until acknowledged.
     - ``spi``; ``reset_spi_chip``
   * - R9
     - The two halves of an asynchronous FIFO reset apart, so the core read stale entries and the receiver granted credits for full ones.
     - serious
     - A FIFO is emptied as a whole by either side's reset; reads and grants wait until both sides are out of reset.
     - ``reset_core``; ``reset_link``
   * - R10
     - Per-packet timers let one output without credits queue every other output behind it.
     - serious
     - As R1, per-output timers.
     - ``emergency``
   * - R11
     - A local packet marked 01 bypassed the lookup and left on a link; mark 11 had no rule.
     - moderate
     - The header check drops and counts local packets with any mark and every packet marked 11.
     - ``drops``
   * - R12
     - After MBIST the directory still pointed at rows that now held March data.
     - moderate
     - The directory is cleared when MBIST starts; the valid bit of R4.
     - ``mbist`` (traffic after MBIST sees only misses)
   * - R13
     - The flop count and the core size disagreed (8,550 against 7,800 flops).
     - moderate
     - Area redone from 8,550 scan flops; the core is sized from the synthesized netlist.
     - trial synthesis, recorded in runs/
   * - R14
     - The virus power was set by the waits, and the local input was credit-limited to 4.17 M/s.
     - moderate
     - Per-output timers, minimum waits in the virus, credit counts of up to 4 on the local port.
     - ``workload``
   * - R15
     - A stock clock tree over 3.5 mm of route from the southwest pad reached about 3.8 ns, over the 3.5 ns insertion limit.
     - moderate
     - Designed trunks placed by script, the tree builder only under the taps.
     - clock tree run with the insertion and skew report
   * - R16
     - The 5 pF board load exceeds every output pad's Liberty limit.
     - moderate
     - The output pads' outside pins are held to the pads' table range, with the board load as the reason.
     - sign-off electrical check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A router reset alone left the partners' credits valid, so they could send packets into a FIFO held in reset, or hold eight credits for four entries afterwards.
     - serious
     - A port whose FIFOs are in reset is down and sends tokens, so the partner cuts its packet short and zeroes its credits; it grants afresh when the core is released.
     - Murphi model (core-only reset); ``reset_core``
   * - S2
     - A diverted copy and a normal copy of one packet needed the same link in the same cycle, and a single pending mask could keep only one of them.
     - serious
     - Separate pending masks; the normal copy is written first and the diverted copy in a later cycle.
     - ``emergency``
   * - S3
     - An output FIFO held in link reset read as empty, so output control wrote copies into it and they vanished uncounted.
     - serious
     - An output FIFO reads as full while its port is down, so the wait, detour and drop rules apply.
     - ``reset_link``
   * - S4
     - A single-domain reset cleared FIFO flops asynchronously while logic in the other domain was sampling them.
     - serious
     - A single-domain reset stops the other side through a synchronizer, and each side clears its own flops once both have stopped; only ``rst_n`` clears both sides directly.
     - ``reset_core``; ``reset_link``
   * - S5
     - A link sending 72-bit packets returned one credit per 37 beats, which held 40-bit traffic the other way to 57% of line rate.
     - moderate
     - A transmitter sends all credits it owes, one idle beat each, before it starts its next packet.
     - ``link_rate`` (72-bit out, 40-bit in)

Test plan review
----------------

The plan for the production test patterns of release 1.1 was read against the requirements, the released documents, the constraints, the scan flow and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With ``rst_n`` held high in every capture, a RESET_B stuck at 1 on any flop with a real reset, or on the ``rst_n`` tree, is never seen, and a generator that takes ``rst_n`` = 1 as a constant hides those faults in the denominator. Leaving test mode with ``rst_n`` high lets scan data in the SPI toggles make an unrequested register write.
     - serious
     - Reset patterns pulse ``rst_n`` with the clocks at rest and release it a full period before the unload; ``rst_n`` is a pattern input; the program ends with ``rst_n`` low for 16 link cycles before ``test_mode`` falls.
     - ``make atpg-sim``: injected RESET_B and ``rst_n``-tree faults fail the reset patterns (groups "reset RESET_B" and "reset rst_n tree"); integration notes, section Production test
   * - T2
     - SCD and SCE pins, the ``scan_en`` tree, head gates and tail muxes matter only in shift, so capture-only patterns top out near 90%, or inflate the figure if ``scan_en`` = 0 is taken as a constant.
     - serious
     - A chain test opens the program and is credited as its own class, fault-simulated on its own shift cycles.
     - ``make atpg-sim``: injected SCD, SCE and ``scan_en``-tree faults fail the chain test (groups "chain scan pins" and "chain scan_en tree")
   * - T3
     - MBIST drives only the BIST port and scan treats the SRAMs as black boxes, so a stuck ``A_BM`` tie or a stuck address driver on the functional port escapes while MBIST passes.
     - serious
     - An SPI write and read-back of every slot through the functional port, credited per pin; MBIST credited for the BIST-port drivers and the DOUT register inputs.
     - ``make atpg-sim``: injected functional-port faults fail the read-back, and BIST-port and DOUT faults fail MBIST (``scripts/atpg/readback.py``)
   * - T4
     - Fault injection from the detected set checks only the numerator, not the faults that the generator removes as undetectable.
     - serious
     - ``test_mode`` = 1 is the only constant; every removed fault is listed with its class; samples of each removed class are proved again by an independent miter, and one it can detect fails the run.
     - ``make atpg-sim``: SymbiYosys miter on a sample of each removed class and on one known detectable fault (``scripts/atpg/miter.py``)

Release 1.2 recovery review
---------------------------

The plan for release 1.2, a base-layer revision that removes cells and power that the flow added without cause, was read against the requirements, the released flow, its records and the sign-off configuration. Each row names the test or run that covers the fix and says how far it has run; the figures are in runs/release_1_2_recovery.rst. Release 1.2 is not signed off, so the rows that rest on its sign-off run are open. It is not continued: the design changed after it (emergency routing and the link outputs' hold) and was laid out again with release 1.1's steps, and release 1.2's steps stay in ``flow/release_1.2/``, outside the build and CI, and run at commit c5e1470.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A settings switch inside release 1.1's flow scripts (tie fanout in the floorplan, repair margins, buffering at global route, clock balancing) changes 1.1's build with nothing to show it, and once the default moves nothing rebuilds 1.1.
     - serious
     - Every file that release 1.1's stages read stays byte-identical; release 1.2's steps live in ``flow/release_1.2/``, chosen by ``RELEASE``, which every stage's hash stamp names.
     - ``make gds release-checksums RELEASE=1.1 THREADS=8`` from an empty build folder on a clean clone of commit 813a45e with the default set to 1.2 (the Makefile line that the default switch changes), against the checksums of release 1.1's own build (``runs/release_1_1.sha256``): final.v, final.def and final.gds equal, every stage figure equal to the baseline build's (runs/release_1_2_recovery.rst, run "release 1.1 rebuild 2"); pass. Repeated on a clean clone of c5d1f27 with the default set to 1.2 in a local commit (2026-12-23 18:27 to 23:02 UTC): the three files equal again (runs/release_1_2.rst); the switch itself has not landed
   * - A2
     - With ``make signoff`` kept on 1.1, a variant run of the revision still points the own checks at ``build/fowey/final.*``, and ``make atpg`` overwrites 1.1's patterns.
     - serious
     - ``RELEASE`` also sets the sign-off variant (``fowey-1.2``) with its own rows in ``runs/signoff.csv``, the database of every own check and the test program's folder (``build/fowey-1.2``, ``build/checks-1.2``, ``build/atpg-1.2``); ``make signoff`` builds one release per run.
     - ``make signoff RELEASE=1.2 THREADS=8`` on a clean checkout: the runs of commits 10fd485 and 813a45e built only release 1.2's paths (``build/fowey-1.2``; the second through the ECO, stopped there), and a partial sign-off on the second's route stage database reported as ``fowey-1.2``; open until a run passes and records its rows
   * - A3
     - Slack targets set at release 1.1's figures sit inside the flow's own error, so a revision closed where the scripts aim can miss them by chance, and chasing them adds hold buffers.
     - serious
     - The flow's margins stay as released (0.05 ns); sign-off needs no negative slack in any mode or corner, and 1.1's +0.061 / +0.073 ns are reported beside the revision's, with the path of a smaller figure.
     - the ECO report and the slack check of the release 1.2 sign-off run: open; the run of 813a45e reached the ECO (523 cells changed against eco 8's 554) but was stopped in its detailed route on shorts at the SRAM edges (runs/release_1_2.rst); release run 2's first ECO round changed 769 cells and left -1.339 ns, its second round (``flow/release_1.2/eco2.tcl``) 84 cells, and sign-off on its final database reads -0.1715 ns on the packet counter's carry against release 1.1's +0.061 ns, and +0.079 ns of hold against +0.073 ns: open
   * - A4
     - The power target had no budget, and clock trims were judged on skew and insertion only, though leaf buffers were sized up to meet the 150 ps clock pin slew at typical.
     - serious
     - The saving is budgeted by group from release 1.1's per-instance power (``scripts/power_groups.py``); clock changes are also held to the clock pin slew and the port registers' spread.
     - the baseline by group (``scripts/power_groups.py`` on release 1.1's sign-off power run), ``make clock-report`` at the clock tree of trial 5 (pass), and sign-off's power check on the route stage's database of the run of 813a45e (26.41 mW without pads, clock leaves 4.78 mW against 6.43; runs/release_1_2.rst); the clocks check and the power check on a final layout are open
   * - A5
     - Lower repair margins and unguarded downsizing reopen electrical misses that the ECO cannot absorb: routes round the SRAM block run 1.16 to 1.83 times their estimate.
     - serious
     - The 20% margins stay where nets are repaired on estimates. Downsizing ran before the electrical rounds at global route and held pads, clock and delay cells, drivers of SRAM inputs and nets whose pins span over 300 um, but it still took setup from TNS -350 to -785 ns on the estimate, so release 1.2 does not downsize. The ECO's changed cells are to be reported against eco 8's 554.
     - trial 4's global route repair (downsizing, then 8 pins over their limits after the electrical rounds) and trial 5's (without it); the ECO of the run of 813a45e changed 523 cells against eco 8's 554; release run 2's first round changed 769 and its second 84, and sign-off's electrical check on its final database passed (28 of 28 items, runs/release_1_2.rst)
