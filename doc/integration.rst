Fowey-MCR integration notes
===========================

Fowey-MCR is a multicast spike router built as one flat chip, pads included, on a 2,520 um square die with a ring of 75 pads. On the board it sits beside a 16-core processor chip on its local port and links to six neighbours, each link a two-bit data bus and a frame pin in each direction. A host reaches its registers over SPI. These notes cover what a board designer and a chip integrator need beyond the Fowey-MCR interface note, which defines the pins, packets, protocols and registers, and the Fowey-MCR pins table, which gives every pad with its position, function in each mode and board timing.

These notes describe the design at this commit, which is release 1.1's with two repairs: emergency routing keeps a dead link's traffic on its detour, and the link outputs hold for 2 ns after the clock edge. Its new layout gave SIGNOFF PASS, and every check of the project passed in the same run, the core clock's insertion and skew among them (2.973 ns and 0.480 ns at slow, against 3.5 ns and 0.6 ns; run record "Relayout after the emergency routing and link hold repairs", run 8). Release 1.1, commit ec62873, was signed off by ``make signoff`` from a clean checkout with its production test program (run record "Release 1.1"), and the layout figures in these notes are release 1.1's or release 1.0's where they say so. Release 1.1 adds the test program (section Production test) to release 1.0, commit a51976f (run record "Release 1.0"). What is open is listed under Sign-off status.

Release 1.2, a base-layer revision of release 1.1's design, was not signed off and is not continued (run record "Release 1.2 run"). Its steps run at commit c5e1470.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/fowey/handoff``. ``make handoff-check`` then reads them back as an integrator would.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``fowey.gds``
     - with seal ring and fill
   * - abstract
     - ``fowey.lef``
     - macro ``fowey``, 63 signal pins on the bond pads' TopMetal2 and the supply pins ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS``
   * - timing models
     - ``fowey_slow.lib``, ``fowey_typical.lib``, ``fowey_fast.lib``
     - cell ``fowey`` in mode func, from the board constraints without their driving cell
   * - netlists
     - ``fowey.v``, ``fowey.pg.v``
     - without and with supply connections
   * - parasitics
     - ``fowey_slow.spef``, ``fowey_typical.spef``, ``fowey_fast.spef``
     - the kit's nominal extraction, with capacitance scaled by 1.12 at slow and 0.88 at fast through ``*C_UNIT``
   * - constraints
     - ``fowey_func.sdc``, ``fowey_shift.sdc``, ``fowey_mbist.sdc``
     - the board, mode and crossing constraints of each mode, as sign-off reads them

The models and parasitics use these corners of the kit:

.. list-table::
   :header-rows: 1

   * - Corner
     - Core supply
     - Pad supply
     - Temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C (SRAMs -55 C)

The read-back links ``fowey.v`` against the kit's cell, pad and SRAM libraries, reads the abstract and the three models, and reads each corner's parasitics. On the views of release 1.0 (run record "Release 1.0") it passes with no read warning and no partly annotated net. At every corner 64 drivers have no parasitics, and the check accepts them by kind:

- 63 port nets, which join a pad to its bond pad by abutment and have no wire
- 1 output that drives no load

Note that the timing models list the four supply pins as plain inputs without timing, so an integrator's tool may report them as unconstrained inputs.

Board clocking
--------------

Both clock pads, ``core_clk`` and ``link_clk``, are the first two pads at the west end of the south edge, next to the southwest corner, where the board's clock buffer is placed. ``spi_sclk`` is pad 6 of the same edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Setup uncertainty
     - Source
   * - ``core_clk``
     - 140 MHz
     - 0.2 ns
     - any board oscillator
   * - ``link_clk``
     - 50 MHz
     - 0.6 ns
     - the board's system clock, shared with every neighbour and the processor chip
   * - ``spi_sclk``
     - 10 MHz
     - 3 ns
     - the host, during transfers only

The three clocks are asynchronous to one another inside the chip, so the board may derive them from unrelated sources. The link clock is system-synchronous: every node launches and samples its links on the rising edge of its own copy of the board's ``link_clk``, and no clock travels with the data. Scan shift is the exception, in which one 20 MHz source drives all three clock pads (see Production test).

IO budgets and board load
-------------------------

The input and output delays are given in the interface note's Pins section and per pin in the pin table. They count from the clock edge at Fowey's pad and rest on these board assumptions:

- A link input arrives at most 11 ns after the clock edge: a neighbour's 9 ns of clock-to-out plus 2 ns for the board trace and the clock skew between the two chips. The board must keep trace and skew within those 2 ns.
- A link input stays valid at least 2 ns after the clock edge. The neighbour's minimum clock-to-out, less any clock skew that makes Fowey's edge late, must cover it.
- Fowey's own link outputs must leave within 20 - 11 - 0.6 = 8.4 ns of the clock edge at the pad (specification, section Budgets), so a neighbour receives them within the same 11 ns.
- Fowey's own link outputs change no sooner than 2 ns after the clock edge at the pad (output delay -2 ns at every corner), so a Fowey neighbour's 2 ns of hold is met where the board trace's delay covers any clock skew that makes the neighbour's edge late.
- The local port has 10 ns each way, and its inputs may change at the clock edge (0 ns of hold). SPI has 40 ns each way.

Every output drives a 5 pF board load and every input is driven as if by a ``sg13g2_buf_4``. The outputs are ``sg13g2_IOPadOut16mA`` pads, whose largest load in the kit's I/O Liberty at the slow corner is 2.1 pF, so the delay into 5 pF rests on extrapolation beyond the pad's table (specification, section Budgets).

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Where
   * - ``VDD``, ``VSS`` (core)
     - 4 each
     - one pair on every edge
   * - ``IOVDD``, ``IOVSS`` (pad ring)
     - 2 each
     - one pair on the east edge and one on the west edge

The core pads feed a TopMetal1 and TopMetal2 ring round the core. The sign-off power check of release 1.0 reads 40.8 mW in the power virus's window, in which every input is saturated with 72-bit packets that each walk a four-row bucket, 12.7 mW of it in the pads (run record "Release 1.0"). At 1.25 times that power, the worst static drop is 3.39 mV on ``VDD`` and 2.92 mV on ``VSS`` against 24 mV (same record, ``make ir-report``).

Power-up and resets
-------------------

At power-up:

1. Hold ``rst_n`` low, ``spi_cs_n`` high, and ``test_mode`` and ``scan_en`` low while the supplies come up.
2. Start ``core_clk`` and ``link_clk``. Keep ``rst_n`` low for at least 16 link cycles (320 ns) with both clocks running, because the reset synchronizers and the link reset handshake need them.
3. Raise ``rst_n``. Every register holds its reset value and ``CTRL.enable`` is 0, so no packet is routed yet. Each port handshakes with its partner and shows in ``STATUS.port_up`` a few link cycles later.
4. Load the table and the bucket directory, then set ``CTRL.enable`` (next section).

Each clock domain can also be reset alone. The interface note's Resets section lists what each reset clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum
     - Effect at the board
   * - chip
     - ``rst_n`` low
     - 16 link cycles
     - every port goes down and its partner holds no credits
   * - router
     - ``CTRL.router_reset`` (bit 1) written 1, then 0
     - 1 us
     - packets in the FIFOs and pipeline are lost and every partner sees reset tokens, while the table, directory and counters stay
   * - link ``p``
     - ``CTRL.link_reset`` bit ``2 + p`` (port 6 is the local port) written 1, then 0
     - 1 us
     - port ``p`` goes down, its partner cuts short and later resends a packet in progress, and copies for it follow the wait, detour and drop rules
   * - SPI
     - ``spi_cs_n`` high
     - 200 ns between transfers
     - the SPI bit counter, shift register and ``spi_miso`` are cleared

The end that sends a reset token must sample the partner's acknowledge at most 8 beats after it launched that token. Fowey's own round trip is 3.

Table load and status over SPI
------------------------------

SPI runs in mode 0 at 10 MHz, most significant bit first. A write is 40 clocks and a read 48, so with the 200 ns gap a write takes 4.2 us and a read 5.0 us. The register fields are in the interface note's Registers section. After ``rst_n`` the table is loaded as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Transfer
     - Address
     - Data
   * - 1
     - read ``ID``
     - 0x00
     - 0x464F5759 expected
   * - 2
     - write ``CTRL``
     - 0x01
     - ``enable`` 0, ``key_shift`` as chosen
   * - 3
     - write ``WAIT`` if the defaults do not suit
     - 0x03
     - ``wait1``, ``wait2``
   * - 4
     - for every entry: write ``STAGE_KEY``, ``STAGE_MASK``, ``STAGE_ROUTE``, then ``TABLE_WRITE``
     - 0x08, 0x09, 0x0A, 0x0B
     - key, mask, route word with valid and even parity, then row and slot
   * - 5
     - for every bucket in use: write ``BUCKET[b]``
     - 0x40 + b
     - base row and row count
   * - 6
     - write ``CTRL``
     - 0x01
     - ``enable`` 1, the same ``key_shift``
   * - 7
     - read ``STATUS`` until the ports in use are up
     - 0x02
     - ``port_up``, bits 20:14

A full table of 1,536 entries and 64 buckets takes 6,208 writes, about 26 ms, computed from the transfer lengths above. Entries can also be changed while the router runs, because a walk sees an entry wholly before or wholly after its write. All six entries of a row must be written before a bucket points at the row.

Drops and counters are read as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Transfer
     - Address
   * - 1
     - read ``DROP_INFO``, and if ``valid`` is 1, read ``DROP_PACKET[0]`` to ``DROP_PACKET[2]``
     - 0x20, then 0x21 to 0x23
   * - 2
     - write ``DROP_INFO`` to capture the next drop
     - 0x20
   * - 3
     - read ``DROP_COUNT[0]`` to ``DROP_COUNT[7]``, ``PACKET_COUNT`` and ``DIVERT_COUNT``
     - 0x10 to 0x19
   * - 4
     - write ``COUNT_CLEAR`` to start a new interval
     - 0x1F

MBIST
-----

MBIST tests all 12 SRAMs at once over their BIST ports at the core clock, and is started and read over SPI. It leaves the table all zero and clears the bucket directory, so it is run before the table is loaded, or followed by a reload.

.. list-table::
   :header-rows: 1

   * - Step
     - Transfer
     - Address
     - Data
   * - 1
     - write ``CTRL``
     - 0x01
     - ``enable`` 0
   * - 2
     - write ``MBIST``
     - 0x04
     - 1
   * - 3
     - read ``STATUS`` until ``mbist_done`` (bit 0) is 1
     - 0x02
     -
   * - 4
     - check ``mbist_fail``: bit 2 + s for key SRAM s, bit 8 + s for route SRAM s
     - 0x02
     -
   * - 5
     - load the table and directory, then set ``enable``
     -
     -

The run takes 5,380 core cycles, 38.4 us at 140 MHz, after the pipeline has drained. This is computed, not measured: March C- makes 10 accesses per word, the checkerboard pass adds a write of zero to every word in its last element, so the two passes make 21 accesses on each of the 256 words, one a cycle in ``fowey_mbist``, plus four cycles to start, enter and leave the BIST ports. The bench's ``mbist`` run checks the result but does not time it. With reads of ``STATUS`` every 5 us, the answer comes within about eight reads. MBIST passes on the release's final netlist (sign-off gatesim), and ``make mbist-fault`` shows that a stuck bit in route SRAM 3 sets ``mbist_fail`` bit 11 alone (run record "Release 1.0").

Production test
---------------

The design has full scan in twelve chains and MBIST on all twelve SRAMs. Chain 2N + b runs from ``linkN_rx_data[b]`` to ``linkN_tx_data[b]``, and no chain mixes clock domains: seven chains are on ``core_clk``, four on ``link_clk`` and one (chain 9) on ``spi_sclk``. The pin table gives every chain's length, 780 to 785 flops and 84 on chain 9. The production test program applies, in this order, the chain test, the capture patterns, the reset patterns, the SPI table read-back and MBIST.

Power-up into test mode
~~~~~~~~~~~~~~~~~~~~~~~

Hold ``rst_n`` low, ``spi_cs_n`` high and ``scan_en`` low while the supplies come up, with ``test_mode`` high from the start. The three clock pads rest high and take one 20 MHz source for the scan parts. In test mode every reset synchronizer passes ``rst_n`` straight through and every clock gate is enabled by ``scan_en``. Raise ``rst_n`` with the clocks running and ``scan_en`` high before the chain test starts.

Scan parts
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift cycle
     - Capture cycle
     - Reset pattern
   * - ``test_mode``
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0 from 10 ns
     - 0
   * - ``rst_n``
     - 1
     - 1
     - 0 from 10 ns of the first cycle to 10 ns of the second
   * - ``core_clk``, ``link_clk``, ``spi_sclk``
     - fall at 25 ns, rise at 50 ns
     - the pattern's clock falls at 25 ns and rises at 50 ns, the others stay high
     - high
   * - ``linkN_rx_data[b]``
     - scan data from 10 ns
     - pattern value from 10 ns
     - pattern value
   * - ``linkN_tx_data[b]``
     - scan data, strobed at 40 ns
     - strobed at 20 ns
     - not strobed
   * - other inputs
     - 0, ``spi_cs_n`` 1
     - pattern value from 10 ns
     - pattern value
   * - other outputs
     - not strobed
     - strobed at 20 ns
     - not strobed

Every cycle is 50 ns. A load of the longest chain takes 785 shift cycles (39.3 us), and each unload overlaps the next load. The chain test loads every chain twice (a marker with the chain number followed by 0011 repeated, then random bits) and compares each unload. Each capture pattern loads the chains, pulses one clock in its capture cycle and unloads. A reset pattern loads the chains, pulses ``rst_n`` with all clocks at rest, and unloads, and ``rst_n`` rises 65 ns before the first unload edge.

The ``rst_n`` bypass is timed in no sign-off mode, since ``func`` and ``mbist`` hold ``test_mode`` low and ``shift`` holds ``rst_n`` high. The procedure gives it margin instead: ``rst_n`` changes only with every clock at rest, and it rises 65 ns before the first unload edge, against 3.79 ns from the pad to the latest of the 8,686 reset pins at slow and 0.26 ns of recovery time (``make reset-tree``, run record "Production test"). A capture pulses one clock a full period after the last shift edge, so paths between domains have 50 ns and no hold race, and paths inside a domain are those timed in ``func``.

Exit from test mode
~~~~~~~~~~~~~~~~~~~

After the last unload, hold ``rst_n`` low for at least 16 link cycles with all three clocks running, then take ``test_mode`` low, then release ``rst_n``. Scan data left in the reset synchronizers and in the SPI request and acknowledge toggles is cleared this way, so no unrequested register write can follow the exit.

SPI read-back and MBIST
~~~~~~~~~~~~~~~~~~~~~~~

After the exit the chip is used through SPI as in Table load and status over SPI. The read-back makes two passes over all 1,536 entries. The first writes every entry, in row and slot order, with a key SRAM word that holds a one walking over columns 47 to 0 and the row and slot numbers above it, and a route word that holds a one walking over bits 23 to 0 and the row number above it, and then reads every entry back with ``TABLE_READ`` and compares every bit. The second does the same with the complements, in reverse order. It exercises every address, data and bit-mask pin of the 12 SRAMs' functional ports, and takes 24,577 SPI transfers, 109.6 ms in simulation of the final netlist (run record "Production test"). MBIST then runs as in the section MBIST, which leaves the table all zero, so the table is loaded afresh after the test.

Pattern file and test time
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make atpg`` writes the patterns to ``build/atpg/final/patterns.stil`` in the subset of STIL 1.0 that the specification describes (section Production test): the pins in the groups ``_pi`` and ``_po``, each chain's length, ports and cells, and one ``Call`` of ``load_unload`` and one of a capture or reset procedure per pattern, with scan strings in shift order and expected values as ``H``, ``L`` or ``X``. The file carries no timing block, since the waveforms are those above.

The program of release 1.1 (run records "Production test" and "Release 1.1") has 1,861 patterns: 1,300 capture patterns on ``core_clk``, 525 on ``link_clk``, 25 on ``spi_sclk`` and 11 reset patterns. The scan parts take 1,465,128 cycles, 73.3 ms at 20 MHz. Their stuck-at test coverage, with the SPI read-back and MBIST, is 99.60% of the collapsed faults and 99.69% of all faults, and the fault coverage is 96.14% and 95.81% (runs/atpg_coverage.rst).

Sign-off status
---------------

The README's Status section and the pending list of the sign-off configuration (``signoff/pending``) hold the current state. ``make signoff`` of the relayout on a clean checkout (run 8 of the run record "Relayout after the emergency routing and link hold repairs") gave SIGNOFF PASS at level ``fowey``, and every project check passed in the same run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Effect for integration
   * - setup
     - +0.135 ns at slow in func and mbist
     - the core clock is met at 140 MHz in every corner
   * - hold
     - +0.069 ns, met in every mode at every corner; the link outputs hold +0.116 ns past the 2 ns that a Fowey neighbour needs
     - none
   * - slew and capacitance
     - no pin over its limit
     - none
   * - core clock tree
     - insertion 2.973 ns against 3.5 ns, skew 0.480 ns against 0.6 ns, clock pin slew 144.8 ps at typical against 150 ps
     - none
   * - DRC and LVS
     - pass (DRC with the kit's extra rules, LVS 24 of 24)
     - none
   * - stuck-at test coverage
     - 99.56% with 1,931 patterns on the relayout's final netlist, every pattern passing through the pads in simulation
     - the tester program of section Production test

Release 1.1 (commit ec62873), whose figures the sections above quote where they name it, was signed off by ``make signoff`` on a clean checkout with the same figures as release 1.0, and ``signoff run --release`` on its build passed (run record "Release 1.1"). The hand-off views were built from release 1.0's final database and read back by ``make handoff-check`` (pass). For the relayout they were built from run 8's final database, and ``make handoff-check`` passed on them. ``signoff run --release`` on run 8's build passed too.

Open now:

- The production test program has stuck-at patterns only; at-speed (transition) patterns are not part of it, so delay faults are not tested. The section Production test describes release 1.1's program; for the relayout's netlist ``make atpg`` gave 1,931 patterns and 99.56% test coverage, and ``make atpg-sim`` passed (run 8). No pattern file has run on a tester.
- Mutants 90 and 103 of sign-off's mutation check survive, within its bars, and are proved equivalent in functional use (run record "Mutant survivors"). Mutant 20 of release 1.1 was a line of the counters' old saturating add and no longer exists.
- No request can reach the core in the first core cycle after the router reset ends, so the bench's access after that reset is made at the earliest time the pins allow. The item stands in ``signoff/pending``.
