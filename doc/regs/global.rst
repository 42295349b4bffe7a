Control unit and global registers
=================================

The control unit, ``ctrl_unit``, runs in the ctrl domain at 50 MHz. It takes
the host's register requests from the host link, performs one access at a time
and hands the response back. Window 0x0000 lives in the unit itself and always
answers. Windows 0x1000 to 0x5000 are reached through one ``reg_cdc`` crossing
each, and the unit brings their domain-side ports out so that the top level
connects them to the other units. Offsets 0x0100 to 0x01FF of window 0x0000
are passed on to the link block in the ctrl domain, described with the link
registers.

Sequence numbers
----------------

The unit keeps the last response and its sequence number. A request is taken
as follows.

.. list-table::
   :header-rows: 1

   * - Sequence number against the last one
     - Outcome
   * - equal
     - the stored response is sent again, nothing is accessed
   * - 1 to 32,767 ahead (modulo 65,536), or no response stored since the
       ctrl reset
     - the access is performed and its response stored
   * - 32,768 to 65,535 ahead, that is behind
     - no answer, counted in REG_STALE, because it is a late copy from the
       network

A host that starts afresh and does not know the last sequence number gets no
answer when its first number happens to lie behind. It then adds 32,768 and
tries again. A request with an op other than 1 or 2, address bits 31 to 16 not
zero or an address that is not a multiple of four ends with status 2. A
response that finds the queue to the transmit side full, or the eth domain in
reset, is dropped and counted. The host's repeat then gets the stored
response.

An access to a domain in reset, or whose clock has stopped, ends with status 1
after 1,024 ctrl clocks. The same holds for the link block when it does not
answer.

Unit ports
----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Clock
     - Meaning
   * - ``ctrl_clk``, ``ctrl_rst``
     - 1, 1
     - ctrl
     - clock and reset of the unit
   * - ``request_valid``, ``request_ready``, ``request_data``
     - 1, 1, 88
     - ctrl
     - requests from the host link: sequence number in bits 87:72, op in
       71:64, byte address in 63:32, write data in 31:0
   * - ``response_valid``, ``response_ready``, ``response_data``
     - 1, 1, 96
     - ctrl
     - responses to the host link: sequence number in 95:80, op with bit 7
       set in 79:72, status in 71:64, address in 63:32, data in 31:0
   * - ``<d>_clk``, ``<d>_rst`` for ``d`` in word, px, mem, corr, eth
     - 1, 1
     - own
     - clock and synchronized reset of each window's domain (eth is eth_tx)
   * - ``word_window_rst``
     - 1
     - word
     - reset of the word window's crossing, which the link block releases
       while the link is disabled
   * - ``<d>_rb_req``, ``<d>_rb_we``, ``<d>_rb_addr``, ``<d>_rb_wdata``
     - 1, 1, 12, 32
     - own
     - one-cycle request to the domain's register file
   * - ``<d>_rb_ack``, ``<d>_rb_rdata``, ``<d>_rb_err``
     - 1, 32, 1
     - own
     - one-cycle answer, ``rb_err`` for no such register
   * - ``link_rb_req``, ``link_rb_we``, ``link_rb_addr``, ``link_rb_wdata``
     - 1, 1, 12, 32
     - ctrl
     - request to the link block, address relative to 0x0100
   * - ``link_rb_ack``, ``link_rb_rdata``, ``link_rb_err``
     - 1, 32, 1
     - ctrl
     - answer of the link block
   * - ``eth_rx_clk``, ``eth_rx_rst``
     - 1, 1
     - eth_rx
     - receive clock and reset, watched for the status registers only
   * - ``word_hold``, ``px_hold``, ``mem_hold``, ``corr_hold``, ``eth_hold``
     - 1 each
     - ctrl
     - reset requests, held while set. The word hold goes to the link block's
       sequencer, the others to the reset controller.
   * - ``pll_locked``
     - 3
     - any
     - lock of PLL A, B and C
   * - ``eth_reset_n``, ``led``, ``fpga_reload_n``
     - 1, 2, 1
     - ctrl
     - PHY reset, status LEDs, configuration restart (open drain)
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``,
       ``flash_hold_n``
     - 1 each
     - ctrl
     - configuration flash, SCK through USRMCLK; WP# and HOLD# are driven high

Configuration flash
-------------------

The flash master shifts in SPI mode 0 at 12.5 MHz and starts a byte every 34
ctrl clocks, or every 33 inside a held program or erase.
You open a transaction with FLASH_CONTROL bit 0, write the command bytes
through FLASH_DATA or FLASH_DATA4, read what came back, and close it by
clearing bit 0. A write to a data register is answered when its bytes are out.
To read the identification, for example, you write 1 to FLASH_CONTROL,
0x0000009F to FLASH_DATA4, read FLASH_DATA4 (the three identification bytes in
bits 15:8, 23:16 and 31:24) and write 0 to FLASH_CONTROL.

The first byte of a transaction decides what happens to it.

.. list-table::
   :header-rows: 1

   * - First byte
     - Handling
   * - 0x03, 0x0B, 0x05, 0x35, 0x9F, 0x90, 0xAB, 0x4B, 0x5A, 0x06, 0x04
     - sent at once, the transaction passes
   * - 0x02 (page program), 0x20, 0x52, 0xD8 (erase 4, 32 and 64 KiB)
     - held until the three address bytes are in. The command is sent only
       when the address lies below FLASH_PRIMARY_SIZE
   * - any other
     - refused
   * - a checked command above the primary image
     - refused

Chip select is never asserted for a refused command, so the flash sees
nothing. The rest of the transaction is dropped, reads give 0xFF, FLASH_CONTROL
bit 2 is set and FLASH_REFUSED counts it. The primary image size is a multiple
of 64 KiB, so an address below it keeps the whole page or sector below it. The
golden image, the jump in the last page and the status registers are thus out
of reach. The flash layout and the update steps are in the specification,
section "Configuration flash".

A program or erase runs on in the flash after its transaction closes. You read
the status register (0x05) in a transaction of its own, for example by writing
0x00000005 to FLASH_DATA4 and reading bit 8 of FLASH_DATA4, and you send the
next command only when that busy bit is 0. The flash ignores every other
command while it is busy.

A ctrl reset closes an open transaction at once. CS# then rises wherever the
byte stood, so a flash command cut inside a byte is not carried out, and
FLASH_CONTROL reads 0 after the reset. A program or erase that had already
started completes in the flash.

Reload
------

Writing 0x52454C44 to RELOAD pulls ``fpga_reload_n`` low for 1 ms, starting
100 us after the write so that the response leaves first. Any other value is
ignored, and so is a second key while a reload is pending.

Registers
---------

Registers are 32 bits wide. Unused bits read as zero, and writes to read-only
registers are ignored. An address that is not listed answers with status 2. A
write to a counter sets it, so writing zero clears it. An event in the cycle of
the write may be counted on top of the written value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - IDENT
     - RO
     - 0x4344_3244
     - Identification, 'D2DC'.
   * - 0x0004
     - VERSION
     - RO
     - 0x0000_0100
     - Version of the design.
   * - 0x0008
     - SCRATCH
     - RW
     - 0
     - Free for the host.
   * - 0x000C
     - RESET_HOLD
     - RW
     - 0
     - Bits 0 to 3 hold the word, px, mem and corr domains in reset while
       set. Bit 0 holds the link receiver through its sequencer, which relocks
       after the release, and the link registers keep their values. Writing 1 to bit 4 holds the eth domain for 1,024 ctrl clocks and
       then releases it, and bit 4 reads 1 meanwhile. Writing 1 to bit 5
       holds the PHY in reset for 10 ms (500,000 ctrl clocks) in the same
       way. Neither hold can stay set, because the host reaches the engine
       through the PHY and the eth domain.
   * - 0x0010
     - RESET_STATUS
     - RO
     - 
     - Bits 0 to 5 the word, px, mem, corr, eth_tx and eth_rx domains are in
       reset. Bit 8 the PHY reset is asserted.
   * - 0x0014
     - CLOCK_STATUS
     - RO
     - 
     - Bits 0 to 5 the word, px, mem, corr, eth_tx and eth_rx clocks run
       (a divided toggle seen within 64 ctrl clocks). Bits 8 to 10 PLL A, B
       and C are locked.
   * - 0x0018
     - LEDS
     - RW
     - 0
     - Bits 1:0 drive ``led``.
   * - 0x0020
     - FLASH_CONTROL
     - RW
     - 0
     - Bit 0 the transaction is open. Bit 1 (RO) a byte is being sent. Bit 2
       (RO) the open or last transaction was refused.
   * - 0x0024
     - FLASH_DATA
     - RW
     - 
     - A write sends bits 7:0. A read gives the last byte received in bits
       7:0.
   * - 0x0028
     - FLASH_DATA4
     - RW
     - 
     - A write sends four bytes, bits 7:0 first. A read gives the last four
       bytes received, the earliest in bits 7:0.
   * - 0x002C
     - FLASH_PRIMARY_SIZE
     - RO
     - 0x0040_0000
     - Bytes of the primary image. Program and erase above it are refused.
   * - 0x0030
     - RELOAD
     - RW
     - 0
     - A write of 0x52454C44 restarts configuration. Bit 0 reads 1 while the
       reload is pending.
   * - 0x0040
     - FLASH_REFUSED
     - RW
     - 0
     - Refused flash commands.
   * - 0x0044
     - REG_REPLAYS
     - RW
     - 0
     - Requests answered from the stored response.
   * - 0x0048
     - REG_STALE
     - RW
     - 0
     - Requests dropped with a sequence number behind the last one.
   * - 0x004C
     - REG_RESPONSES_DROPPED
     - RW
     - 0
     - Responses that found no room towards the transmit side.
   * - 0x0050
     - REG_TIMEOUTS
     - RW
     - 0
     - Accesses that ended with status 1.
   * - 0x0054
     - REG_NO_REGISTER
     - RW
     - 0
     - Requests that ended with status 2.
   * - 0x0100 to 0x01FF
     - link block
     - 
     - 
     - See the link registers.

The PHY reset is also asserted for 10 ms after the ctrl reset, and RESET_HOLD
bit 5 reads 1 meanwhile.
