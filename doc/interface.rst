Interface
=========

You see the engine through its pins, its host protocol and its registers. The
pins and their balls are in the pin plan, the datagrams and record formats in
the specification. This document lists every top-level port and every
register, and it says what happens wherever two requests can meet on one
address or resource.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Clock
     - Function
   * - osc_25m
     - in
     - LVCMOS25
     - own
     - 25 MHz board oscillator, reference of the three PLLs
   * - link_clk
     - in
     - LVDS, 100 ohm on die
     - own
     - 200 MHz forwarded clock of the sensor head
   * - link_data[7:0]
     - in
     - LVDS, 100 ohm on die
     - link_clk, both edges
     - pixel lanes, 400 Mb/s each
   * - link_frame
     - in
     - LVDS, 100 ohm on die
     - link_clk, both edges
     - framing lane
   * - head_ctrl
     - out
     - LVDS
     - ctrl
     - head control UART, 1 Mbaud
   * - hr_ck[3:0], hr_ck_n[3:0]
     - out
     - LVCMOS18
     - mem90
     - HyperRAM clock of top buses 0 to 3, CK# as a second single-ended
       output with inverted data
   * - hr_cs_n[3:0]
     - out
     - LVCMOS18
     - mem, both edges
     - chip select of devices 0 to 3
   * - hr_rwds[3:0]
     - inout
     - LVCMOS18
     - mem
     - read strobe and write mask of buses 0 to 3
   * - hr_dq[31:0]
     - inout
     - LVCMOS18
     - mem, both edges
     - data of buses 0 to 3, bus ``k`` on bits ``8k + 7`` to ``8k``
   * - hr_reset_top_n, hr_reset_bot_n
     - out
     - LVCMOS18
     - mem
     - RESET# of the top and the bottom devices
   * - hb_ck, hb_ck_n
     - out
     - LVCMOS18
     - mem90
     - HyperRAM clock shared by the four bottom devices, pulsing while either
       bottom bus has a transaction
   * - hb_cs_n[3:0]
     - out
     - LVCMOS18
     - mem, both edges
     - chip select of devices 4 to 7
   * - hb_rwds[1:0]
     - inout
     - LVCMOS18
     - mem
     - read strobe and write mask of buses 4 and 5
   * - hb_dq[15:0]
     - inout
     - LVCMOS18
     - mem, both edges
     - data of bus 4 (bits 7 to 0) and bus 5 (bits 15 to 8)
   * - rgmii_rxc
     - in
     - LVCMOS25
     - own
     - 125 MHz receive clock from the PHY
   * - rgmii_rx_ctl, rgmii_rxd[3:0]
     - in
     - LVCMOS25
     - rgmii_rxc, both edges
     - receive control and data
   * - rgmii_txc
     - out
     - LVCMOS25
     - eth_tx
     - forwarded transmit clock
   * - rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - LVCMOS25
     - eth_tx, both edges
     - transmit control and data
   * - eth_mdc, eth_mdio
     - out, inout
     - LVCMOS25
     - ctrl
     - PHY management
   * - eth_reset_n
     - out
     - LVCMOS25
     - ctrl
     - PHY reset
   * - fpga_reload_n
     - out
     - LVCMOS25
     - ctrl
     - pulled low for 1 ms to restart configuration from the flash
   * - led[1:0]
     - out
     - LVCMOS25
     - ctrl
     - status LEDs
   * - flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n
     - out, out, in, out, out
     - LVCMOS18
     - ctrl
     - configuration flash after configuration, clock through USRMCLK

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Ring slot
     - a read of the row it holds and the write of the line that replaces it
     - The read is always served first. The scheduler queues the write of
       line ``L`` behind every read of the slot of line ``L`` that any line
       up to ``L`` needs, in the same device queue, and the queue is served in
       order.
   * - Ring slot
     - reads of the same row for two lines (test row of one line, earlier row
       of another)
     - Order is free. Both return the same data.
   * - Line buffer
     - the write of an arriving line and the read of a released line
     - They never share a buffer. A buffer is written only when it is free,
       and it is freed only after both consumers have read it. When no buffer
       is free the pixel FIFO fills, and an overflow of the pixel FIFO ends the
       swath as a link loss.
   * - Strip row
     - the read of the previous swath's row and the write of the new swath's
       row
     - The read is always served first, because the new swath reads each row
       ahead of its current row by the seam search range and writes it only
       when it reaches it.
   * - Record log entry
     - the write of a new record and the read for sending
     - A record is readable only after its write completion. Writes go to
       the controllers ahead of reads, and reads for sending wait while 128 or
       more records wait for a write that their free entries allow. When 18
       or fewer of the 1,024 staging places are free, new defect records are
       dropped and counted at 0x20D4, and the swath ends invalid with the
       overflow flag. The last 16 staging places are kept for swath records.
       The overflow flag is also raised while the log holds 983,040
       unacknowledged records, and the records then wait in staging until
       acknowledgements free their entries.
   * - Record log
     - a px reset while records are staged, written, read or acknowledged
     - Numbering continues and no record is lost. Writes in flight are made
       again, and the host gets the unacknowledged records again with the same
       numbers and contents. The clock and reset plan gives the steps.
   * - Record log entry
     - an acknowledge and a resend request crossing on the link
     - Order is free. An acknowledge frees up to its number, and a resend
       restarts from its number when that record is still held, otherwise from
       the oldest held record.
   * - Register in a domain
     - an access while the domain is in reset or its clock has stopped
     - The access is not performed. The response has status 1 after 1,024
       ctrl clocks.
   * - Register in a domain
     - a write to the link registers, with the head's clock stopping or the
       word window's reset asserting in the clocks around the one in which
       the write takes effect
     - The answer is recorded at the clock edge at which the write takes
       effect. A write that took effect ends with status 0, and one that did
       not ends with status 1 after 1,024 ctrl clocks.
   * - Register in a domain
     - an access in the first cycle after the domain's reset ends
     - The access is performed once. A request that was pending during the
       reset was absorbed by the reset and timed out, so it is never performed
       late.
   * - Register in a domain
     - an access while the request of an earlier, timed-out access is still
       unanswered
     - The access is sent only once the domain has answered or absorbed the
       earlier request, and only in the first 896 of its 1,024 ctrl clocks, so
       that the domain's answer comes back within them. Otherwise it is not
       performed and ends with status 1. The earlier request's answer never
       ends it, however many accesses in a row time out.
   * - Register
     - a host write and the hardware's own update of the same register
       (counters, status)
     - The hardware update of that cycle is lost and the written value holds.
       Counters are cleared by writing zero.
   * - Configuration flash
     - a program or erase at or above FLASH_PRIMARY_SIZE, or a command
       outside the flash master's list
     - Refused. CS# is never asserted, FLASH_CONTROL bit 2 is set and
       FLASH_REFUSED counts it, so the golden image and the jump page never
       change.
   * - Configuration flash
     - a flash transaction and a ctrl reset
     - CS# rises at once. A command cut inside a byte is dropped by the
       flash, and a program or erase already started completes.
   * - Configuration flash
     - a command while a program or erase runs
     - The flash ignores it, except a status read. The host polls the busy
       bit before each command.
   * - Register request
     - a repeated sequence number
     - The stored response is sent again and the access is not repeated.

Registers
---------

The register bus is described in the specification. Addresses below are byte
addresses, every register is 32 bits, and an address with no register answers
with status 2.

.. include:: regs/global.rst
.. include:: regs/link.rst
.. include:: regs/px_scheduler.rst
.. include:: regs/px_compare.rst
.. include:: regs/px_merge.rst
.. include:: regs/mem.rst
.. include:: regs/corr.rst
.. include:: regs/eth.rst
