Fowey-MCR interface
===================

Fowey-MCR routes multicast spike packets between a 16-core processor chip on its local port and six neighbours on its links. This note gives what is seen at the pins and registers, to the level a testbench needs. The architecture, floorplan and budgets are in the Fowey-MCR specification.

Pins
----

Every pin goes through a pad of the ring. Input pads are ``sg13g2_IOPadIn`` and output pads ``sg13g2_IOPadOut16mA``. Timing is given against the clock at its pad, with a board load of 5 pF and a ``sg13g2_buf_4`` driver on every input. A link output changes no sooner than 2 ns after the clock edge (output delay -2 ns), because it feeds the link input of a Fowey neighbour, which needs 2 ns of hold.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
     - Input delay (min / max)
     - Output delay (min / max)
   * - ``link0_rx_data[1:0]`` ... ``link5_rx_data[1:0]``
     - in
     - ``link_clk``
     - link receive data, scan-in in test mode
     - 2 / 11 ns
     -
   * - ``link0_rx_frame`` ... ``link5_rx_frame``
     - in
     - ``link_clk``
     - link receive frame
     - 2 / 11 ns
     -
   * - ``link0_tx_data[1:0]`` ... ``link5_tx_data[1:0]``
     - out
     - ``link_clk``
     - link transmit data, scan-out in test mode
     -
     - -2 / 11 ns
   * - ``link0_tx_frame`` ... ``link5_tx_frame``
     - out
     - ``link_clk``
     - link transmit frame
     -
     - -2 / 11 ns
   * - ``local_rx_data[7:0]``, ``local_rx_frame``
     - in
     - ``link_clk``
     - local port receive
     - 0 / 10 ns
     -
   * - ``local_tx_data[7:0]``, ``local_tx_frame``
     - out
     - ``link_clk``
     - local port transmit
     -
     - 0 / 10 ns
   * - ``spi_sclk``
     - in
     -
     - SPI clock, 10 MHz
     -
     -
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI select and data in
     - 0 / 40 ns
     -
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
     -
     - 0 / 40 ns
   * - ``core_clk``
     - in
     -
     - core clock, 140 MHz
     -
     -
   * - ``link_clk``
     - in
     -
     - link and local port clock, 50 MHz, system-synchronous from the board
     -
     -
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
     -
     -
   * - ``test_mode``
     - in
     - static
     - scan test mode
     -
     -
   * - ``scan_en``
     - in
     - static in each mode
     - scan shift enable
     -
     -

The ring also holds four ``VDD`` and four ``VSS`` core supply pads (one pair per edge) and two ``IOVDD`` and two ``IOVSS`` pads, 75 pads in all. ``test_mode`` and ``scan_en`` are 0 in functional use.

Packets
-------

A packet is 40 bits, or 72 bits when it carries a payload. Bit 0 goes first on every port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - parity: the whole packet (40 or 72 bits) has odd parity
   * - 1
     - payload flag: 1 for a 72-bit packet
   * - 3:2
     - time stamp, passed through unchanged
   * - 5:4
     - emergency mark: 00 normal, 01 first leg of a detour, 10 second leg, 11 invalid
   * - 7:6
     - type: 00 multicast; the router routes only multicast packets
   * - 39:8
     - routing key
   * - 71:40
     - payload

Link and local port protocol
----------------------------

Both directions of a link and of the local port run on ``link_clk``. Data and frame are launched and sampled on the rising edge. Each clock carries one beat.

Packet beats
~~~~~~~~~~~~

A packet is sent as consecutive beats with frame high.

.. list-table::
   :header-rows: 1

   * - Port and direction
     - Beats
     - Beat contents
   * - link, both directions
     - 20 or 36
     - beat i carries packet bits 2i+1:2i
   * - local port, into the router (``local_rx``)
     - 5 or 9
     - beat i carries packet bits 8i+7:8i
   * - local port, out of the router (``local_tx``)
     - 7 or 11
     - header, core mask bits 7:0, core mask bits 15:8, then the key and payload bytes, low byte first

The core mask names the cores of the processor chip that receive the packet. A receiver that sees a frame-high run of any other length reports a length error, which the router counts and captures as a drop (reason ``length``). Beats after the 36th (the 9th on the local port) are ignored. For such a frame the captured bits that never arrived read as 0, and the long bit is 1 when more than 20 beats (5 on the local port) arrived.

Idle beats
~~~~~~~~~~

Every packet ends with at least one beat with frame low. Such an idle beat carries a code in data bits 1:0.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 00
     - none
     - nothing
   * - 01
     - credit
     - one credit on a link; on the local port data bits 3:2 hold the count less one (1 to 4 credits)
   * - 10
     - token
     - reset token
   * - 11
     - ack
     - reset acknowledge

The other data bits of an idle beat are sent as 0 and ignored on receipt.

Credits
~~~~~~~

Each receiver has an input FIFO of ``PORT_FIFO_DEPTH`` packets (4). A transmitter starts with no credits, spends one at the first beat of each packet and starts a packet only while it holds one.

- A receiver grants one credit for each FIFO entry that is free and not already granted. A packet being received holds its entry from its first beat, so the receiver grants while the depth less the entries in use, less one for a packet in progress, less the granted credits not yet used, is above zero. Its transmitter sends the grants in idle beats. The count of granted credits not yet used falls by one at the first beat of each arriving packet.
- A transmitter that owes credits sends them all before it starts its next packet: one idle beat for each credit on a link, one beat with up to four on the local port. A transmitter therefore never starves the opposite direction, whatever the packet lengths.
- A transmitter removes a packet from its output FIFO after its last beat. A packet cut short by a reset token stays at the head of the FIFO and is sent again later.
- A receiver grants nothing while its port is down (see below).
- A partner must grant at most ``PORT_FIFO_DEPTH`` credits, which is also the width of the transmitter's credit count. A packet sent without a credit is not guarded against.

Reset handshake
~~~~~~~~~~~~~~~

Each end of a link is in one of three states: down, waiting for an acknowledge, and running.

- An end is down while its link-side logic is reset (``rst_n``, or its link reset bit), or while either of its FIFOs is in reset (``rst_n``, the router reset bit, or its link reset bit). While down with its link logic running, it sends a token in every beat. While its link logic is itself in reset, it sends idle beats with code none. A down end ignores every beat it receives.
- An end that goes down with its link logic running sends at least 8 tokens before it may leave down, even when the reset that took it down is shorter. A link reset bit takes effect on the link side only after one token has gone out, so the partner cuts its packet short rather than counting a length error.
- When an end leaves down, it sends one idle beat with code none and then repeats the token, waiting for an acknowledge. While waiting, it ignores frames and credits. A token run that began while the end was down is not a new run when it comes up.
- Every reset holds an end down at least until the acknowledge to its last token could have come back. For a reset that sends tokens, the 8 tokens cover it. For a link reset or ``rst_n``, the reset itself must last at least 16 link cycles, which any reset bit written over SPI does (a write takes 4 us).
- The end that sends a token must sample the partner's acknowledge at most 8 beats after it launched that token (Fowey's own round trip is 3). The acknowledge to the tokens sent while down then arrives while the end is still down and is ignored, so it is never taken for the acknowledge of the later run. Without this bound the partner's first grants would be counted as well as its second, and its FIFO could overflow.
- A run of tokens is a series of consecutive token beats. An end acts only on the first token of a run: it drops any packet it is receiving, a frame whose idle beat is this token included, cuts short any packet it is sending, sets its credits and its granted count to zero, sends an acknowledge and enters the running state. It then grants every free entry again.
- An acknowledge received while waiting puts the end into the running state, and it then grants its free entries. An acknowledge received while running is ignored.

A reset of the chip's core alone therefore stops both partners of every port at once. They hold no credit for a FIFO in reset, so no packet is sent into it, and every credit is granted afresh when the core leaves reset.

SPI
---

The SPI target runs in mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes on the falling edge. A transfer starts when ``spi_cs_n`` falls. Data go most significant bit first.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bits on ``spi_mosi``
     - Bits on ``spi_miso``
   * - write
     - command byte ``1aaaaaaa``, then 32 data bits
     - zeros
   * - read
     - command byte ``0aaaaaaa``, then 8 turnaround bits and 32 bits of any value
     - 16 zeros, then the 32 data bits

``aaaaaaa`` is the register address. A write is requested after the 40th rising edge and a read after the 8th. The core answers a read well within the 8 turnaround bits. ``spi_cs_n`` high clears the bit counter and the shift register at once, and drives ``spi_miso`` low. ``spi_cs_n`` must be high while ``rst_n`` is low, because ``spi_sclk`` runs only during transfers and so cannot release a reset synchronizer. The request flag and its held fields leave reset during the first transfer after ``rst_n``, in time for that transfer's request. A request already made, with its address and data, stays until the core has acknowledged it, so ``spi_cs_n`` may rise as soon as 10 ns after the last rising edge. ``spi_cs_n`` must stay high for at least 200 ns between transfers. Extra bits beyond the end of a transfer are ignored.

Registers
---------

All registers are 32 bits wide. Bits not listed read as 0 and ignore writes. Reads of the write-only registers and of addresses not in the table return 0. Reset values hold after ``rst_n``. The router reset bit does not change any register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x464F5759
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: the arbiter reads input FIFOs; bit 1 ``router_reset``; bits 8:2 ``link_reset`` (bit 2 + p for port p, local port is 6); bits 13:9 ``key_shift`` (0 to 26, larger values are stored as 26)
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - bit 0 ``mbist_done``; bit 1 ``mbist_busy``; bits 13:2 ``mbist_fail`` (bit 2 + s for key SRAM s, bit 8 + s for route SRAM s); bits 20:14 ``port_up`` (bit 14 + p)
   * - 0x03
     - ``WAIT``
     - RW
     - 0x00400040
     - bits 15:0 ``wait1``, bits 31:16 ``wait2``, in core cycles; a value of 0 is stored as 1
   * - 0x04
     - ``MBIST``
     - W
     -
     - write 1 to bit 0 to start MBIST; see below
   * - 0x08
     - ``STAGE_KEY``
     - RW
     - 0
     - key of the entry to write
   * - 0x09
     - ``STAGE_MASK``
     - RW
     - 0
     - mask of the entry to write
   * - 0x0A
     - ``STAGE_ROUTE``
     - RW
     - 0
     - route word of the entry to write
   * - 0x0B
     - ``TABLE_WRITE``
     - W
     -
     - bits 7:0 row, bits 10:8 slot (0 to 5): writes the staged entry; slots 6 and 7 are reserved and a write to them does nothing
   * - 0x0C
     - ``TABLE_READ``
     - W
     -
     - bits 7:0 row, bits 10:8 slot: reads one entry into the three registers below; a read of slot 6 or 7 returns an undefined value
   * - 0x0D
     - ``READ_KEY``
     - R
     - 0
     - key read by ``TABLE_READ``
   * - 0x0E
     - ``READ_MASK``
     - R
     - 0
     - mask read by ``TABLE_READ``
   * - 0x0F
     - ``READ_ROUTE``
     - R
     - 0
     - route word read by ``TABLE_READ``
   * - 0x10 to 0x17
     - ``DROP_COUNT[r]``
     - R
     - 0
     - dropped packets or copies of reason r, saturating at 0xFFFFFFFF
   * - 0x18
     - ``PACKET_COUNT``
     - R
     - 0
     - packets accepted by the header check
   * - 0x19
     - ``DIVERT_COUNT``
     - R
     - 0
     - copies sent on an emergency detour
   * - 0x1A
     - ``CYCLE_COUNT``
     - R
     - 0
     - free-running core cycle count, wraps
   * - 0x1B
     - ``WALK_FIRST``
     - R
     - 0
     - ``CYCLE_COUNT`` at the first row read of the first packet walked since the counters were cleared
   * - 0x1C
     - ``WALK_LAST``
     - R
     - 0
     - ``CYCLE_COUNT`` at the first row read of the last packet walked
   * - 0x1D
     - ``WALK_COUNT``
     - R
     - 0
     - packets walked since the counters were cleared: packets that read at least one row
   * - 0x1F
     - ``COUNT_CLEAR``
     - W
     -
     - any write clears 0x10 to 0x19 and 0x1B to 0x1D
   * - 0x20
     - ``DROP_INFO``
     - RW
     - 0
     - bit 0 ``valid``; bits 3:1 arrival port; bits 6:4 reason; bit 7 long packet; any write clears ``valid`` and leaves the other fields
   * - 0x21 to 0x23
     - ``DROP_PACKET[i]``
     - R
     - 0
     - captured packet bits 31:0, 63:32 and 71:64
   * - 0x40 to 0x7F
     - ``BUCKET[b]``
     - RW
     - 0
     - bucket directory entry b: bits 7:0 base row, bits 10:8 row count (0 to 4, larger values are stored as 4)

A packet whose bucket has no rows is not counted and does not move ``WALK_FIRST`` or ``WALK_LAST``.

Drop reasons
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Reason
     - Counted per
   * - 0
     - ``parity``: packet parity error
     - packet
   * - 1
     - ``length``: a frame of the wrong length, or a payload flag that disagrees with the length
     - packet
   * - 2
     - ``type``: not a multicast packet
     - packet
   * - 3
     - ``mark``: mark 11, or any mark on a packet from the local port
     - packet
   * - 4
     - ``local_miss``: no entry matches a packet from the local port
     - packet
   * - 5
     - ``route_parity``: the route word of the matching entry fails its parity
     - packet
   * - 6
     - ``no_destination``: the matching entry has no link and no core bit set
     - packet
   * - 7
     - ``timeout``: a copy held past ``wait1 + wait2`` at a full output
     - copy

The header check applies the reasons 1, 0, 2, 1, 3 in that order (a bad frame length first, then parity, type, payload flag and mark) and reports the first that fails. A matching entry is checked for route parity before its destination bits.

Drop capture
~~~~~~~~~~~~

The first drop after ``DROP_INFO.valid`` is cleared is captured whole: the 72 packet bits as received (zeros above bit 39 for a 40-bit packet), the arrival port, the reason and the length. Later drops are only counted until software clears ``valid``.

Lookup table
~~~~~~~~~~~~

The table has 256 rows of six entries. An entry has a 32-bit key, a 32-bit mask and a route word.

.. list-table::
   :header-rows: 1

   * - Route word bits
     - Field
   * - 5:0
     - link bits, bit j for link j
   * - 21:6
     - core bits, bit 6 + c for core c of the local processor
   * - 22
     - valid
   * - 23
     - parity: bits 23:0 have even parity
   * - 31:24
     - stored and read back by ``TABLE_READ`` but ignored by the router, and software writes 0 there except in the production test's read-back

An entry matches a key where every bit with mask 1 equals the entry's key bit and the valid bit is 1. Bits with mask 0 match anything. Software writes the parity bit. The hardware checks it on every hit and never computes it.

A packet's bucket is ``BUCKET[(key >> key_shift) & 63]``. The walk reads rows base, base + 1 and so on, ``count`` rows in all (row numbers wrap at 255). The first matching entry wins, in row order and then in slot order 0 to 5. A count of 0 is a miss. Software writes all six entries of a row before a bucket points at it.

Routing
-------

Links are numbered 0 to 5 clockwise. Port 6 is the local port. For a packet arriving on port a:

.. list-table::
   :header-rows: 1

   * - Arrival mark
     - Lookup
     - Result
   * - 00
     - yes
     - a hit sends a copy to every link whose bit is set, marked 00, and one copy to the local port if any core bit is set; a miss sends the packet to link (a + 3) mod 6, marked 00, or drops it as ``local_miss`` if a is the local port
   * - 01 (links only)
     - no
     - the packet leaves on link (a + 1) mod 6, marked 10
   * - 10 (links only)
     - yes
     - the mark is cleared and the packet is routed as if it had arrived on link (a + 1) mod 6 with mark 00

Whenever the mark changes, the router recomputes the parity bit so that the packet keeps odd parity.

Full outputs
~~~~~~~~~~~~

Each output o has a blocked timer, which counts the core cycles in which output o is full and clears in any cycle in which it is not full. It saturates. An output FIFO whose port is down reads as full. A copy for output o is written in the first cycle in which o is not full. While o is full:

- a copy marked 00 for link j is diverted once the timer reaches ``wait1``, however long o has been full: it leaves instead on link (j + 1) mod 6, marked 01, and ``DIVERT_COUNT`` counts it in the cycle in which it is written to that link;
- a copy for the local port or a copy already marked is never diverted, and is dropped as ``timeout`` once the timer reaches ``wait1 + wait2``;
- otherwise the copy waits.

A diverted copy is dropped as ``timeout`` once link (j + 1) mod 6 is full and its timer has reached ``wait1 + wait2``, and it is then counted in ``DROP_COUNT`` and not in ``DIVERT_COUNT``. A copy marked 00 for a link is therefore dropped only when the link and its detour are both blocked.

Output control writes all of a packet's copies whose outputs are free in one cycle and holds the packet, stopping the pipeline behind it, until every copy has been written or dropped. Where a diverted copy and a normal copy of the same packet need the same link, the normal copy is written first and the diverted one in a later cycle, so both are delivered.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - table write (or table read) and a walk read in the same cycle
     - the table access goes first and the walk waits one cycle, so a walk sees an entry wholly before or wholly after the write
   * - ``BUCKET`` write and a lookup of the same bucket in the same cycle
     - the lookup sees the old entry
   * - register read and counter increment in the same cycle
     - the read returns the value before the increment
   * - ``COUNT_CLEAR`` and an increment in the same cycle
     - the clear wins and the increment is lost
   * - two drops in the same cycle
     - both are counted; the one from output control (the older packet) is captured
   * - ``DROP_INFO`` write and a drop in the same cycle
     - ``valid`` is cleared and the drop is counted but not captured
   * - credit and packet on one link
     - credits go only in idle beats; credits owed are all sent before the next packet starts
   * - MBIST start and traffic
     - MBIST starts only while ``enable`` is 0; it waits until no packet is in the pipeline, clears the bucket directory and then runs; table writes and reads are ignored while it runs
   * - router reset and a packet in flight
     - packets in the input FIFOs, the pipeline and the output FIFOs are lost; partners see tokens and hold no credits until the core leaves reset
   * - link reset and a packet in flight
     - that port's two FIFOs are emptied; its output reads as full, so copies for it are diverted or dropped by the normal rules; the partner cuts its packet in progress short and sends it again after the handshake
   * - SPI request and ``spi_cs_n`` rising early
     - a write whose 40th bit was taken, or a read whose command byte was taken, is carried out

MBIST
-----

Software clears ``CTRL.enable``, writes 1 to ``MBIST`` bit 0 and polls ``STATUS`` until ``mbist_done`` is 1. ``mbist_busy`` is 1 meanwhile. MBIST runs a March C- test on all twelve SRAMs at once, first with all-zero background data and then with a checkerboard, through the SRAMs' BIST ports at the core clock. A ``mbist_fail`` bit is set for each SRAM that read a wrong word. The table is left all zero, so every entry is invalid, and the bucket directory is cleared at the start: software must reload both. A new start clears ``mbist_done`` and ``mbist_fail``. A start while ``enable`` is 1 or while MBIST runs is ignored. Setting ``enable`` while MBIST runs takes effect only when it is done. ``BUCKET`` writes are carried out while it runs. A router reset or a link reset does not stop MBIST, which runs to its end.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Release
   * - ``rst_n`` low
     - everything, asynchronously
     - each clock domain through its own synchronizer
   * - ``CTRL.router_reset``
     - the arbiter, the walk, output control and the core side of all 14 FIFOs (so all FIFOs, see below); not the registers, counters, drop capture, bucket directory or table
     - when software clears the bit
   * - ``CTRL.link_reset[p]``
     - the link-side logic of port p and both of its FIFOs
     - when software clears the bit
   * - ``spi_cs_n`` high
     - the SPI bit counter, shift register and ``spi_miso``, and nothing else; ``rst_n`` does not clear them, so ``spi_cs_n`` is high during ``rst_n``
     - when ``spi_cs_n`` falls

A FIFO is emptied when either of its sides is reset. A reset of one side alone first stops the other side, through a synchronizer, and the FIFO is emptied once both sides have stopped, so no running logic sees a pointer change under it. The FIFO is read, written or granted credits only once both sides are out of reset again. Software must hold ``router_reset`` and ``link_reset`` for at least 1 us. The register block is not reset by ``router_reset``, so a register access is served in any cycle after the router reset ends. No request can reach the core in the very first of them from the pins, since the write that clears the bit is itself the last request. A port is usable once ``STATUS.port_up`` shows it, a few link cycles after its handshake.

Test modes
----------

In test mode (``test_mode`` = 1) every reset synchronizer passes ``rst_n`` straight through, every clock gate is enabled by ``scan_en``, and the twelve scan chains run from ``linkN_rx_data[b]`` to ``linkN_tx_data[b]``. Scan shift runs at 20 MHz on all three clock pads. No chain mixes clock domains.
