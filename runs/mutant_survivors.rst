Mutant survivors
================

The mutant check of the routed design's sign-off (record "Routed design and its sign-off") left six survivors, within the bars. Each was answered with a better test where one could reach it. The run that counts is ``signoff run signoff/fowey.toml -j 4 --only design,bench,coverage,mutants`` on the bench of this commit: design 14 of 14, bench 17 of 17, coverage 99.64% of lines and 97.97% of branches, mutants 29 of 30 over all modules and 18 of 20 in control logic (2 proved equivalent).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 9
     - ``fowey_mbist``: ``element == 3'd0`` stuck at 1 in the logic of ``operation_write``
     - caught by the extra bench ``+test=mbist_fault``, which puts a route SRAM with data bit 31 stuck at 0 in place of route SRAM 3 and expects ``mbist_fail`` bit 11 alone. With healthy SRAMs the mutant changes no output, since every read becomes a write of the expected word. The extra bench counts for coverage and mutants, not at a release, where the main bench alone catches 28 of 30.
   * - 17
     - ``fowey_sram_key``: MBIST address bit 2 inverted at key SRAM 3
     - caught by the mbist run: MBIST is cut by ``rst_n`` between rows 34 and 36, and all six slots must then hold the same words in those rows
   * - 20
     - ``fowey_registers``: bit 17 of ``DIVERT_COUNT`` stuck at 0
     - caught by ``make bench-long`` (case ``divert_count``), not by sign-off. The case diverts 135,174 copies in 9.6 ms of traffic and checks ``DIVERT_COUNT`` against the diverted copies received; a build with bit 17 of the counter's next value held at 0, which is what the mutant does short of saturation, fails it ("DIVERT_COUNT reads 4102, but 135174 diverted copies were seen", ``make bench-long-fault``). The run takes 22 to 24 s of wall time, which with the twelve runs would break the bench's 40 s bar, so sign-off's mutation check does not run it and still counts the mutant as a survivor
   * - 90
     - ``fowey_async_fifo``: ``read_valid`` of port 5's input FIFO never reset
     - proved equivalent with ``test_mode`` held at 0, as in functional use (Fowey-MCR interface, Pins), by ``make survivor-proofs``: k-induction over the core reset synchronizer, port 5 and the input arbiter closes at length 1 (base case depth 4, 83 register pairs, 16 s). Its next value is 0 whenever the read side is in reset, and the arbiter is held in reset through that first cycle. The same target shows that the mutated register does differ (step 0), that a variant with ``read_valid`` reset to 1 changes the output ``in_read`` at step 6, and, with ``SURVIVOR_VARIANT=unassumed``, that with ``test_mode`` free the difference reaches an output, since the ``rst_n`` bypass then releases the reset with the clocks at rest. Whether the production test's reset patterns catch it on the netlist was not checked. Sign-off's mutation check still counts it as a survivor
   * - 103
     - ``fowey_port_rx``: ``running`` stuck at 1 in ``!running``, logic of ``beat_count``
     - proved equivalent with ``scan_en`` held at 0 by ``make survivor-proofs``: k-induction over ``fowey_port`` with port 6's parameters closes at length 1 (base case depth 4, 71 register pairs, 6 s). A receiver starts running only on an idle beat, which clears ``beat_count`` anyway. The mutated register does differ (step 4), a variant that keeps ``beat_count`` on an idle beat changes the output ``in_word`` at step 24, and with ``scan_en`` free the difference shows. Sign-off's mutation check still counts it as a survivor
   * - 108
     - ``fowey_reset_sync``: the SPI acknowledge synchronizer's reset stuck at 1
     - caught by the mbist run: MBIST is cut twice by ``rst_n``, once a request later, and STATUS must then show MBIST stopped; with the mutant a request made before ``rst_n`` is carried out again after it

The sign-off command's own proof did not settle 20, 90 and 103 within its time. Mutant 20 is answered by the long bench case; 90 and 103 by ``make survivor-proofs`` (scripts/survivors), which ran at commit ec62873 in 209 s of wall time and passed. With ``SURVIVOR_VARIANT=detectable`` the detectable variants go through the proof in place of the mutants, and the target fails, as it must. With ``SURVIVOR_VARIANT=unassumed`` the pins are left free and each mutant shows at an output (90 at ``in_read``, step 2; 103 at ``in_word``, step 14). The target is not in CI or in ``make signoff``.
