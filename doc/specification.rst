Fowey-MCR specification
=======================

Fowey-MCR is a standalone multicast spike router in IHP SG13G2. Each board node pairs one Fowey with a 16-core processor chip on the local port, and Fowey links the node to six neighbours in a triangular mesh. Packets are 40 or 72 bits (8-bit header, 32-bit key, optional 32-bit payload). The router looks each key up in a ternary table of 1,536 entries held in 12 SRAMs and sends copies to any set of the six links and the local cores, with default routing on a miss and emergency detours around blocked links.

We build the chip as one flat level named ``fowey``, pads included. At about 32,000 cells a flat run fits one OpenROAD session, the core clock insertion delay is measured from the pad in one database, and the IR-drop limit is not shared between levels. The pins, packet format, protocols and registers are given in the Fowey-MCR interface note, which the testbench is written from.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``core_clk``
     - 7.14 ns (140 MHz)
     - 0.2 / 0.05 ns
     - arbiter, walk, output control, core side of the FIFOs, registers, MBIST
   * - ``link_clk``
     - 20 ns (50 MHz)
     - 0.6 / 0.05 ns
     - receivers, transmitters, link side of the FIFOs, for the six links and the local port
   * - ``spi_sclk``
     - 100 ns (10 MHz)
     - 3 / 0.05 ns
     - SPI shift register and request hold

The three clocks are mutually asynchronous. Every crossing is one of three kinds, each behind a wrapper: a two-flop synchronizer (``fowey_sync``) on a level, a Gray-coded FIFO pointer through ``fowey_sync``, or held data qualified by a synchronized toggle (SPI requests and answers). Crossings and ``rst_n`` are bounded by ``set_max_delay 7.14 -ignore_clock_latency``, with the hold check removed, so that no crossing takes longer than one core period.

Modes are ``func``, ``shift`` and ``mbist``. In ``shift`` all three clock pads run at 20 MHz and ``test_mode`` and ``scan_en`` are 1. In ``mbist`` the clocks run at their functional rates and the SRAM BIST ports are active, which is a register setting and needs no pin.

Resets
~~~~~~

``rst_n`` asserts all three domain resets asynchronously, and each domain leaves reset through its own ``fowey_reset_sync``. Each domain can also be reset alone: the core datapath by ``CTRL.router_reset``, each port's link side by its ``CTRL.link_reset`` bit, and the SPI bit counter and shift register by ``spi_cs_n`` high. The interface note gives what each reset clears.

An asynchronous FIFO is emptied when either of its sides is reset. A single-domain reset never clears the other side's flops directly. It asks the other side to stop through a synchronizer, and each side clears its own pointers once both have stopped, so no running flop sees a pointer change under it. Reads, writes and credit grants resume only when both sides are out of reset. A port whose FIFOs are in reset is down: its transmitter sends reset tokens, so the partner cuts short its packet and holds no credits, and its output FIFO reads as full to output control, so copies for it take the normal wait, detour and drop rules.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
   * - 1
     - round-robin grant over the seven input FIFOs, registered
     - ``fowey_input_arbiter``
   * - 2
     - head read, header check (type, length, mark, and the parity that the receiver accumulated), bucket index
     - ``fowey_input_arbiter``
   * - 3
     - bucket directory read, row address registered
     - ``fowey_bucket_directory``, ``fowey_walk``
   * - 4
     - row address at the 12 SRAM pins
     - ``fowey_walk``
   * - 5
     - SRAM access, outputs registered in the channel with each slot's copy of the key
     - ``fowey_walk``, ``fowey_slot_compare``
   * - 6
     - six ternary compares, first-hit priority, route word select
     - ``fowey_slot_compare``, ``fowey_walk``
   * - 7
     - route parity, default and emergency routing
     - ``fowey_output_control``
   * - 8
     - output FIFO writes
     - ``fowey_output_control``

A first-row hit takes 7 cycles from the input FIFO read in cycle 2 to the output FIFO write in cycle 8, within the limit of 9, plus one per extra row, and the walk releases a packet at its first hit. The grant is registered because the path from one port's FIFO through the priority to another port's read crosses the die twice. The SRAM clock-to-output is 5.15 to 5.45 ns at the slow corner, so nothing but a register follows it in cycle 5. The row loop is one cycle: the next row address comes from registered state only (row counter and bucket end). Rows are read back to back to the end of the bucket, and the next packet's first row follows the last row with no bubble. A four-row bucket therefore costs four cycles, and the walk sustains 140 / 4 = 35 M packets/s against the 22.6 M/s of 40-bit packets that all seven ports can deliver (six links at 50 M / 21 beats plus the local port at 50 M / 6 beats).

Lookup table
~~~~~~~~~~~~

The table has 256 rows of six ternary entries. Slot s of every row lives in key SRAM ``u_key`` (``RM_IHPSG13_1P_256x64_c2_bm_bist``) and route SRAM ``u_route`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``) of slot s. The key SRAM word interleaves key bit i (column 2i) and mask bit i (column 2i + 1), so each compare bit takes two neighbouring DOUT pins and the compare logic sits under the pins. The route word carries a valid bit, so a zeroed or tested SRAM holds no entries, and an even parity bit that software writes and the hardware checks on every hit.

The bucket directory is 64 entries of 11 bits in flops (base row and a row count of 0 to 4), indexed by six key bits at the position in ``CTRL.key_shift``. It is cleared by reset and when MBIST starts. Software writes a whole entry from three staging registers in one cycle to both SRAMs of its slot. The write takes priority over the walk, which waits that cycle, so a walk sees an entry before or after the write, never half of it.

Routing rules
~~~~~~~~~~~~~

The interface note gives the rules in full. In short, a hit sends a copy to every link and core in the route word, a miss leaves on the link opposite its arrival, and a local-port miss is dropped. Each output has its own blocked timer. Once it reaches ``wait1`` a copy for link j is diverted to link (j + 1) mod 6 marked 01, and the diverted copy is dropped only if that link's timer reaches ``wait1 + wait2``. A copy that cannot be diverted (to the local port, or already marked) is dropped once its own output's timer reaches ``wait1 + wait2``. A dead output therefore holds the pipeline once, for at most ``wait1 + wait2`` cycles, and never throttles the other outputs, and the traffic of a dead link keeps leaving on its detour for as long as the next link takes it. A packet marked 01 takes its second detour leg without a lookup, and a packet marked 10 is routed as if it had arrived one link further clockwise, so a miss after a detour keeps its line. The parity bit is recomputed whenever the mark changes.

Where a diverted copy and a normal copy of one packet need the same link, output control writes the normal copy first and the diverted one in a later cycle, keeping separate pending masks for the two kinds.

Link protocol
-------------

A link carries 20 or 36 two-bit beats a packet, the local port 5 or 9 bytes in and 7 or 11 out (the core mask follows the header). Credits and the reset handshake travel in idle beats. The protocol was model-checked in Murphi before its RTL was written (``make model``). The model holds both ends and both directions of one link at a FIFO depth of 2, with link resets and core-only resets at either end at any time, staggered releases and tokens sent into a partner in reset. It checks that no FIFO overflows, that no credit is lost (no deadlock), and that packets arrive whole and in order. The results and what the model leaves out are in the section Protocol model results below.

Throughput of one link
~~~~~~~~~~~~~~~~~~~~~~

A 40-bit packet takes 20 beats and one idle beat, so a link carries at most 50 M / 21 = 2.38 M packets/s each way (line rate). A credit returns in an idle beat, and a transmitter sends all credits it owes before its next packet, so a stream of 72-bit packets out (37 beats each) still returns one credit per incoming 40-bit packet. The credit round trip is about 57 beats for 40-bit packets: 20 beats of packet, two synchronizers each way, arbitration, and a reverse packet in the way. A depth of 2 (42 beats of credit) would run a link at about 74% of line rate, so ``PORT_FIFO_DEPTH`` is 4 (84 beats).

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Contents
   * - ``fowey``
     -
     - chip top, the 75 pads grouped by edge
   * - ``fowey_core``
     - all
     - reset synchronizers and the units below
   * - ``fowey_port`` x7
     - both
     - one port: ``fowey_port_rx``, ``fowey_port_tx`` and two ``fowey_async_fifo``
   * - ``fowey_port_rx``
     - link
     - deserializer, frame length check, credit grants, token and acknowledge decode
   * - ``fowey_port_tx``
     - link
     - serializer, core mask insertion, credit insertion, handshake state
   * - ``fowey_async_fifo`` x14
     - both
     - ``PORT_FIFO_DEPTH`` entries of flops, Gray pointers with a cycle of twice the depth, coordinated single-side reset
   * - ``fowey_input_arbiter``
     - core
     - round-robin grant, header check
   * - ``fowey_bucket_directory``
     - core
     - 64 x 11 bits
   * - ``fowey_walk``, ``fowey_slot_compare`` x6
     - core
     - row issue, SRAM wrappers, DOUT registers, ternary compares, priority, MBIST result check
   * - ``fowey_output_control``
     - core
     - routing rules, blocked timers, pending masks
   * - ``fowey_registers``
     - core
     - register map, staging, counters, drop capture
   * - ``fowey_spi_target``
     - SPI
     - shift register, request hold
   * - ``fowey_mbist``
     - core
     - March C- with solid and checkerboard backgrounds
   * - wrappers
     -
     - ``fowey_sram_key``, ``fowey_sram_route``, ``fowey_clock_gate``, ``fowey_sync``, ``fowey_reset_sync``

Clock gates (``sg13g2_slgcp_1`` behind ``fowey_clock_gate``) sit on the FIFO entries, the serializer and deserializer shift registers, the bucket directory entries and the SRAM output registers.

Test
----

The design has full scan. There are twelve chains, from ``linkN_rx_data[b]`` to ``linkN_tx_data[b]``, stitched by placement. A chain never mixes clock domains (seven core, four link, one SPI), so no lockup latch is needed. In test mode every clock gate is enabled by ``scan_en``, every reset synchronizer passes ``rst_n`` straight through, and the link transmit data pads carry the chain outputs. Each chain's receive pad reaches its first flop through an AND with ``test_mode``, so in the functional modes no board input reaches another domain's scan input. A core-domain chain head can clock up to about 3.2 ns after the pad edge at slow (the tree's insertion in release 1.0), later than the board's 2 ns of input hold, so the scan stage puts a delay cell in front of each core chain's AND.

Shift is timed with all three clocks at 20 MHz from one source. Paths between registers of different clocks end at data inputs that shift does not use, or at clock gates that ``scan_en`` holds open, so they keep their setup check and lose their hold check.

``fowey_mbist`` drives the BIST ports of all 12 SRAMs at the core clock, with one idle cycle before and after ``A_BIST_EN`` changes. Each slot compares its own DOUT registers with the expected word, so only twelve fail flags run back to the register block. Software starts MBIST over SPI with the router disabled. The table is left all zero and must be reloaded. ``A_DLY`` is tied to 1, the setting that the kit's SRAM datasheets recommend (section Macro Interface Signal List).

Production test
~~~~~~~~~~~~~~~

Release 1.1 adds a stuck-at test program for the final netlist. ``test_mode`` is 1 from power-up to the exit, and it is the only pin held constant: ``scan_en`` and ``rst_n`` change within the program, so no fault is dropped from the count because of them. The program runs in five parts, in this order:

.. list-table::
   :header-rows: 1

   * - Part
     - Pins
     - What it does
   * - chain test
     - ``scan_en`` = 1, ``rst_n`` = 1, all three clock pads from one 20 MHz source, ``linkN_rx_data[b]`` in and ``linkN_tx_data[b]`` out
     - two loads of every chain, a marker with the chain number and 0011 repeated, then random bits, each unloaded and compared
   * - capture patterns
     - as the chain test for load and unload; in the capture cycle ``scan_en`` = 0, every input from the pattern, outputs strobed, one clock pad pulsed
     - one domain per pattern
   * - reset patterns
     - as the chain test for load and unload; clocks at rest, ``scan_en`` = 0, ``rst_n`` pulsed low
     - checks every asynchronous reset pin and the ``rst_n`` tree
   * - SPI table read-back
     - ``test_mode`` = 0, functional SPI
     - writes and reads back every slot of all 12 SRAMs through the functional port
   * - MBIST
     - ``test_mode`` = 0, functional SPI
     - March C- and checkerboard on every SRAM through the BIST port, read from ``STATUS``

The waveform of every cycle is 50 ns. The clock pads rest high. In a shift cycle the scan inputs change at 10 ns, all three clocks fall at 25 ns, the scan outputs are strobed at 40 ns and the clocks rise at 50 ns, as in ``make scan-shift``. In a capture cycle ``scan_en`` falls and every input takes the pattern's value at 10 ns, every output is strobed at 20 ns, and the pattern's clock falls at 25 ns and rises at 50 ns while the other two stay high. A reset pattern takes two cycles with all clocks high: ``rst_n`` falls at 10 ns of the first and rises at 10 ns of the second, 65 ns before the first unload edge. Unload overlaps the next load.

The program ends with ``rst_n`` low for at least 16 link cycles with the clocks running, and only then does ``test_mode`` fall. Scan data left in the reset synchronizers and in the SPI request and acknowledge toggles is cleared that way, so no unrequested register write can follow the exit.

Capture timing
^^^^^^^^^^^^^^

Stuck-at capture at 20 MHz needs no sign-off mode of its own. Every capture path is a functional path with ``test_mode`` = 1. The launch is the last shift edge of all three clocks and the capture is one period later on one clock, so a path between domains has 50 ns and no hold race, because the other clocks do not pulse. A path inside one domain uses the same tree and cells as in ``func`` and has its hold check there. The SPI domain's falling-edge flop captures at the falling edge of the capture cycle, and its value is overwritten by the first unload edge, so the generator does not compare it, nor the flops that take its output in the same cycle. With ``test_mode`` = 1 the ``rst_n`` bypass reaches the latest of the 8,686 reset pins 3.79 ns after the pad at slow (``make reset-tree`` on the final database, run record "Production test"), and the pin's recovery time is 0.26 ns. A reset pattern raises ``rst_n`` 65 ns before the first unload edge, so the release has more than 60 ns of margin, although no sign-off mode times the bypass. At-speed (transition) patterns are not part of release 1.1.

Fault model and coverage
^^^^^^^^^^^^^^^^^^^^^^^^

The fault universe is a stuck-at-0 and a stuck-at-1 on every pin of every standard cell of the final netlist, and on the core pin of every signal pad (``p2c``, ``c2p``). Bond pads, fillers, antenna diodes and the SRAM macros carry no faults, and the SRAM arrays are MBIST's. Faults are collapsed by equivalence (a fanout-free net's driver and load pins, and an input value that forces a cell's output). Every fault ends in one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - Counts in
   * - detected
     - by the chain test, capture patterns, reset patterns, SPI read-back or MBIST, credited to the first part that detects it
     - both figures, as detected
   * - unused
     - no path to any flop or clock gate input, output pad or SRAM input
     - neither
   * - tied
     - the pin is constant at the stuck value with ``test_mode`` = 1
     - neither
   * - blocked
     - every path passes a gate that ``test_mode`` = 1 holds at its controlling value
     - neither
   * - redundant
     - proved undetectable by SAT with only ``test_mode`` = 1 fixed, every other input and every flop free, and every flop and clock gate input, output pad and SRAM input observed
     - neither
   * - ATPG-untestable
     - a test exists in that relaxed model, but not within the program's protocol
     - both, as undetected
   * - aborted
     - the solver ran out of its budget
     - both, as undetected

Fault coverage is detected faults over all faults, and test coverage is detected faults over all faults less the four removed classes. The target is at least 98% test coverage, judged on the lower of the collapsed and uncollapsed figures. On release 1.0's final netlist the program reaches 99.60% test coverage of the 196,972 collapsed faults (99.69% of all 319,110) with 1,861 patterns, 73.3 ms of scan at 20 MHz (run record "Production test").

The SRAMs are black boxes to scan: their outputs are unknown, so the DOUT registers capture X and the generator masks them. Faults that only an SRAM can see are credited by a per-pin rule and shown by fault injection. A fault that reaches an SRAM input through buffers and inverters only is credited by the pin and the value the pin then sticks at. The functional port's address, data, bit-mask, memory and write enables and clock go to the SPI read-back at either value, and so does a BIST enable stuck at 1, which takes the functional port away. The BIST port's pins go to MBIST, except its write, read and memory enables stuck at 1: MBIST drives the expected word on the BIST data pins during its reads, so those faults cannot show. A read enable stuck at 1 cannot show either, because software never writes and reads in one access, and ``A_DLY`` changes timing only. These faults stay ATPG-untestable. A pin fed by an SRAM output the same way (a DOUT register input) goes to MBIST, and a DOUT register's scan enable stuck at 1 to the read-back, whose walking one shows the scan input in place of the word.

Generator and pattern file
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make atpg`` runs the project's own generator (``scripts/atpg``) on ``build/fowey/final.v``, with the cell functions read from the kit's Liberty at run time. It models one capture frame of the full-scan design, three-valued, with the clock network carrying "the clock pulses" so that a stuck clock net never pulses. The chain test is fault-simulated on its own shift cycles. Random patterns with fault simulation and dropping come next, then SAT-based generation (Glucose from the PySAT package, pinned in ``scripts/atpg/requirements.txt``) with a budget of 20,000 conflicts per fault and pattern kind, with test cubes merged into open patterns, and then the proofs of the removed classes. Reverse-order fault simulation drops patterns that detect nothing new. The run is deterministic at a fixed seed and thread count.

The patterns are written to ``build/atpg/final/patterns.stil`` in a subset of STIL 1.0 (IEEE 1450): ``Signals``, ``SignalGroups`` (``_pi`` and ``_po``), ``ScanStructures`` with each chain's length, ports and cells, and a ``Pattern`` block of annotations and ``Call`` statements of the procedures ``load_unload``, ``capture_core_clk``, ``capture_link_clk``, ``capture_spi_sclk`` and ``reset_pulse``. Every statement is on one line. Scan strings are in shift order, and expected values are ``H``, ``L`` or ``X`` (not compared). The SPI chain's falling-edge head flop shares a position with the rising-edge flop after it, since both hold the same bit after any shift, so that chain's length is one less than its cell count. The file carries no ``Timing`` block, since the waveforms are those above.

Floorplan
---------

Area
~~~~

The 12 SRAMs cover 6 x 93,181 + 6 x 49,489 = 856,000 um\ :sup:`2`. The planned 8,550 flops, as ``sg13g2_sdfrbp_1`` scan flops of 69 um\ :sup:`2`, cover 590,000 um\ :sup:`2`, and about 24,000 other cells about 260,000 um\ :sup:`2`, so about 0.85 mm\ :sup:`2` of standard cells. At 53% utilization the core is (0.856 + 0.85) / 0.53 = 3.22 mm\ :sup:`2`, about 1.80 mm square. Placement adds buffers and repairs to the synthesized netlist, so the core is sized for 53% of the placed design: 1,800 by 1,795.5 um, whole rows, at RTL freeze (run record "RTL freeze"). The final database of release 1.0 holds 52,951 cells at 56.4% utilization, with 966,000 um\ :sup:`2` of standard cells (record "Release 1.0").

Pad ring
~~~~~~~~

Pads are 80 um wide and 180 um deep, corners 180 um, and the bond pad and seal ring take another 140 um outside each pad row. The south edge holds the most pads:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads, in order
     - Count
   * - south (west to east)
     - ``core_clk``, ``link_clk``, ``rst_n``, ``test_mode``, ``scan_en``, SPI (4), ``VDD``, ``VSS``, link 4 (6), link 5 (6)
     - 23
   * - east
     - link 0 (6), ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, link 1 (6)
     - 16
   * - west
     - link 2 (6), ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, link 3 (6)
     - 16
   * - north
     - local port (18), ``VDD``, ``VSS``
     - 20

The south edge needs 23 x 80 + 2 x 180 + 2 x 140 = 2,480 um. A 1.80 mm core with the pad rows, offsets and a 40 um gap on each side gives 1.80 + 2 x (180 + 140 + 40) = 2.52 mm. The die is the larger of the two and square. Both clock pads sit at the west end of the south edge, beside the southwest corner, where the board's clock buffer is.

SRAM block
~~~~~~~~~~

The SRAMs stand in the middle of the core as three face-to-face pairs of strips. A strip is ``u_key`` beside ``u_route`` of one slot, 784 + 417 = 1,201 um plus a 100 um routing corridor between them. The lower strip of each pair is flipped so that both pin edges face a 100 um logic channel, which holds the DOUT registers, compares and address drivers of those two slots. Pairs stand back to back with a 20 um gap, so the block is 1,301 by 3 x (2 x 118.8 + 100) + 2 x 20 = 1,053 um.

The SRAMs close Metal1 to Metal3 and leave no upright track on Metal4 across a strip, so nothing crosses the block from north to south except through gaps. The 100 um corridor between the key and route SRAMs carries the buses between the three channels and between the north and south port logic, which would otherwise go round the block ends with slews of about 3 ns (record "Routing corridor through the SRAM block"). The corridor takes no cells, so its Metal2 and Metal4 tracks serve those buses alone. The walk controller and the priority logic sit in the middle channel near the address pins. Port logic sits beside its pads: links 0 and 1 east of the block, 2 and 3 west, 4 and 5 south with SPI, MBIST and the reset logic, and the local port, arbiter and output control north.

Clock structure
~~~~~~~~~~~~~~~

The clock pads are at the southwest corner, and the loads of ``core_clk`` are spread over the SRAM channels up to 3.5 mm of route away. A stock tree at 200 um buffer spacing reaches about 3.8 ns at the far loads, over the 3.5 ns insertion limit. The trunks are therefore placed by script, with large buffers at most 1.05 mm apart on Metal4 and Metal5 from the pad to tap points. The ``core_clk`` trunk reaches the three channels and the bands around the block, and the ``link_clk`` trunk the four edges. Below each tap and each clock gate the flow builds the leaf levels itself, with a fanout of at most 8, split by region so that no leaf net crosses an SRAM strip. A ``core_clk`` gate whose registers lie in several regions is copied into each further region, and the region's tap clocks the copy, because a gated branch from one region to another routes round the block, which the placement estimate does not see (run 6 of the record "Relayout after the emergency routing and link hold repairs"). Each gate and copy is placed at the median of its registers, so its branch is short and the long wires carry the enable. Branches are then balanced with delay cells to the latest one. The ``core_clk`` budget was 0.2 ns in the pad, about 1.0 ns of trunk and about 1.2 ns of leaves, about 2.4 ns. As built, the pad takes about 0.5 ns with its input, the trunk to the farthest tap about 1.3 ns and a gated leaf branch about 1.2 ns, 2.985 ns at the latest register on the calibrated placement estimate (record "Core clock insertion and skew"), against the 3.5 ns limit, with skew within 0.6 ns. On the routed and extracted final database of the relayout the latest register is at 2.973 ns and the skew is 0.480 ns at slow (``make clock-report``, run 8 of the same record), against 3.206 ns and 0.521 ns in release 1.0 (record "Release 1.0").

Power grid
~~~~~~~~~~

A TopMetal1/TopMetal2 core ring is fed by the four core pad pairs. TopMetal1 straps run vertically and TopMetal2 straps horizontally across the core. Metal5 straps cross the SRAMs (whose supply pins are Metal4) and the logic channels, and Metal1 followpins feed the rows. Signals route on Metal1 to Metal5.

Budgets
-------

IR drop
~~~~~~~

The limit is 2% (24 mV) at 1.25 times the power-virus power, which is 1.6% at the workload's own power, the sign-off limit. A walk step reads all 12 SRAMs, 454 pJ at typical (49.6 and 26.0 pJ each), which would be 64 mW if every cycle. In the power virus the waits are at their minimum, so output control never holds the pipeline and the inputs limit the walk to about 13 M packets/s of 72-bit packets, four rows each, about 24 mW in the SRAMs. We estimate 60 to 80 mW in all, about 80 mA at 1.25 times. These figures rest on typical SRAM energies. Sign-off's power check of release 1.0 reads 40.8 mW in the power virus's window, well under the estimate. At 1.25 times that power the worst drop is 3.39 mV on ``VDD`` and 2.92 mV on ``VSS`` (``make ir-report``, record "Release 1.0").

.. list-table::
   :header-rows: 1

   * - Part of the release 1.0 virus-window power
     - mW
   * - internal
     - 25.3
   * - switching
     - 15.6
   * - leakage
     - 0.014
   * - of which in the SRAMs
     - 8.9
   * - of which in the pads
     - 12.7
   * - of which in the clock network
     - 8.6
   * - total
     - 40.8

Ports
~~~~~

A link output must leave within 20 - 11 - 0.6 = 8.4 ns of the clock edge at the pad: clock pad and tree (under 3 ns), clock-to-output, and the 16 mA pad into 5 pF (3.4 ns at slow). A link output must also hold for 2 ns after that edge, since a Fowey neighbour's link input needs 2 ns of hold: the clock pad and tree (about 2 ns at slow, less at fast) and the pad's own delay (about 1 ns at fast) cover most of it, and the flow's hold repair adds delay where they do not. Link inputs have 2 ns of hold from the board and local inputs have none, and the link tree's insertion of about 1.6 ns at slow must be covered by delay on the data path. No sg13g2 output pad is rated for 5 pF at slow (16 mA: 2.1 pF), so the output pads' outside pins are held to the pads' own table range in sign-off, with the board load as the reason.

SRAM pins need hold padding: ``A_ADDR`` has -0.74 ns setup and 0.85 ns hold at slow.

Verification
------------

The testbench and the reference model are written from the interface note, independently of the RTL. The bench's twelve runs cover normal traffic, emergency routing, drops, SPI access during traffic, each domain's reset alone in mid-traffic with an access at the earliest time the pins allow after it ends (for the router reset, MBIST's own SRAM accesses in the first cycle after its release), MBIST, the walk rate, the link rate and the power-virus workload. The Python reference model in ``model/`` generates the directed cases and their expected results. A thirteenth case, ``divert_count``, runs outside sign-off's bench (``make bench-long``), because a diverted copy counts only once a link takes it and reaching bit 17 of ``DIVERT_COUNT`` then takes 9.6 ms of traffic, over that bench's time bar. Its reference for ``DIVERT_COUNT`` is the number of diverted copies the bench receives, since which copies find an output free is not modelled; the model gives the other counters. The design review table lists the test that covers each finding.

Protocol model results
~~~~~~~~~~~~~~~~~~~~~~

``make model`` checks ``murphi/link.m`` with Rumur: both ends and both directions of one link, each direction a wire of up to three beats in flight, a receive FIFO of depth 2 at each end, and up to three link or core-only resets at either end at any time after power-up. Packets are two beats long and every packet is followed by an idle beat. The run of the committed model explores 1,290,663 states in about 33 s on four threads and finds no error. It checks these properties:

- no FIFO overflows
- no end holds more credits than the depth
- no packet arrives without a granted credit or is built from two packets' beats
- packets arrive in order, with gaps only across a reset
- credits held plus credits and packets in flight equal the partner's granted count whenever both ends run
- each end can always reach a packet start again

Seven cover points must be reached, so a model that stops producing traffic fails.

The model found three faults in the plan's protocol, each now a rule of the interface note:

- A receiver lowered its granted count at a packet's first beat but filled the entry only at the last, and granted the entry again in between. A packet in progress now holds its entry.
- After two quick resets of one end, leftover tokens from the partner's earlier run completed the handshake before the end had sent a token of its own. A token run that began while an end was down is not a new run when it comes up.
- An acknowledge does not say which reset it answers, and the idle codes have no room to say so. An acknowledge to tokens sent before a short reset completed the next handshake, and the partner's grants were then counted twice. Every reset now holds an end down until the acknowledge to its last token could have come back: at least 8 tokens for a reset that sends tokens, and at least 16 link cycles for a link reset. This rests on the fixed latency of the system-synchronous link.

Each counterexample failed the model again when its fix was taken out. The model leaves out the packet length (two beats, not 20 or 36), the local port's multi-credit beats, the FIFO's clock crossing and grant delay, a reset hitting an end that is already down, and more than three resets. The two ends share no clock in the model, so it allows more timings than the real link. The liveness check shows that a packet start can always be reached, not that it happens under fair scheduling.
