Clock and reset plan
====================

The engine has nine clock domains. Only eclk and word depend on the sensor
head, so the memories, the host link and the registers keep running when the
sensor link is lost.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Logic
   * - eclk
     - 200 MHz
     - link_clk through ECLKSYNCB
     - IDDRX2F of the link lanes only
   * - word
     - 100 MHz
     - CLKDIVF of eclk by 2
     - link receiver, write side of the pixel and descriptor FIFOs
   * - px
     - 110 MHz
     - PLL B, CLKOP
     - line banks, memory scheduler, registration, compare, extraction,
       merge, px side of every memory FIFO
   * - mem
     - 150 MHz
     - PLL A, CLKOP
     - HyperRAM controllers and PHYs, read capture
   * - mem90
     - 150 MHz, 90 degrees
     - PLL A, CLKOS
     - ODDRX1F of CK and CK# only
   * - eth_tx
     - 125 MHz
     - PLL A, CLKOS2
     - MAC transmit, result streamer, eth registers
   * - eth_rx
     - 125 MHz
     - rgmii_rxc
     - MAC receive
   * - corr
     - 80 MHz
     - PLL C, CLKOP
     - overlap strip and correlator
   * - ctrl
     - 50 MHz
     - PLL A, CLKOS3
     - register bus, global registers, flash access, link monitor, head
       control

The 25 MHz oscillator (osc_25m) feeds the three PLLs and the power-on counter.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs (divider)
   * - A
     - 1
     - 6
     - 750 MHz
     - 150 MHz (5), 150 MHz at 90 degrees (5, one coarse and two fine
       phase steps), 125 MHz (6), 50 MHz (15)
   * - B
     - 5
     - 22
     - 660 MHz
     - 110 MHz (6)
   * - C
     - 5
     - 16
     - 640 MHz
     - 80 MHz (8)

Global networks
---------------

The device has 16 global networks, but only globals 0 to 7 reach block RAM
clocks, PLL inputs and other fabric inputs such as LSR. nextpnr 0.11.1 gives
every global buffer the lowest free global, in the reverse order of the
buffers' names, and any buffer that it adds itself comes first. With
nextpnr's own buffers, clocks without a fabric load took globals 0 to 7 and
corr_clk, which clocks block RAMs, was left on general routing.

The clock generator therefore holds a buffer (DCCA) for each of the eleven
global nets, and nextpnr adds none. Their names (``global_00_ctrl`` to
``global_10_px``) put the eight nets with fabric loads ahead of the three
without:

.. list-table:: Global networks
   :header-rows: 1

   * - Net
     - Fabric loads
   * - px_clk, mem_clk, corr_clk, eth_tx_clk
     - block RAM clocks
   * - word_clk (divided in the link receiver and returned through its buffer)
     - block RAM clocks of the link FIFOs
   * - osc_global
     - CLKI of PLLs B and C, which the oscillator pin cannot reach directly
   * - px_rst, px_keep_rst
     - LSR of more than 5,000 and 1,000 flip-flops across the die
   * - ctrl_clk, mem90_clk, rgmii_clk
     - none, they clock flip-flops, LUT RAM and I/O registers only

A block RAM on ctrl, mem90 or rgmii_clk would need a ninth fabric global, so
one of the two px resets would then have to leave its global. The place and
route check fails a run in which any net of the table is not on a global.

Resets
------

Every domain has its own reset, asserted asynchronously and released on its own
clock through a three-flop synchronizer. The power-on counter holds every
domain for 2^16 oscillator periods (2.6 ms) after configuration. A domain is
also held while its PLL is unlocked, and the global registers can hold px, mem,
corr and eth_tx on their own. The word domain is held by the link monitor
while the link is lost or disabled and until relock starts, and while the
global registers hold it. The word window's register crossing and its register
stage have a reset of their own from the link monitor, which follows the word
reset except while the link is disabled and the head's clock runs. That reset
passes three flip-flops on the word clock, so while the clock runs it asserts
on a clock edge and every register of the crossing, the stage and the link
registers' port sees it in the same clock. It also asserts at once when the
link monitor has seen no word clock activity for 1 us, because there is then
no edge for it to race. The link registers perform a write in the clock of
their answer, so a write and its answer are cut together or not at all.

The HyperRAM block delays the mem reset at its pins. It synchronizes
``mem_rst`` again with two flip-flops, because the reset asserts
asynchronously, drains every bus, and only then resets the bus sequencers,
the PHYs, the CK outputs and the RESET# counter. Its trainers stay in reset
until then. The delay runs on the mem clock itself, so a mem clock that stops
holds the pins where they are until it runs again.

Every reset synchronizer is kept as its own flip-flops, because synthesis
would otherwise merge all synchronizers of the same request into one net
across the die. For the same reason each HyperRAM bus has its own copies of
the pin reset and of the unit reset, each memory stage its own mem reset
synchronizer, and each px unit its own register bus stage.

Every crossing has a reset bridge. A reset on either side holds both ends of
the crossing, and each end is released on its own clock. Both ends restart
from empty pointers, so a pointer is never compared against a reset copy of the
other side. Every port reports not-ready while the logic behind it is in reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Domain
     - Effect
   * - word
     - The line in flight is lost. If the swath was open, the px side sends
       a lost descriptor with the oldest line that it had started without a
       descriptor, or with an empty line buffer, the other such lines are
       dropped, the swath is invalid from there on, and the pixel and
       descriptor FIFOs restart empty. Registers of the link window answer
       with status 1 until the domain runs again, except while the link is
       disabled. The link registers keep their values.
   * - px
     - Line banks, scheduler state, registration, compare and extraction
       restart. Outstanding memory transfers are dropped, and every FIFO to
       mem, word and eth_tx restarts empty. A crop frame that has started
       is sent whole, and every other crop granted and not yet sent is
       dropped and counted. The swath in progress is invalid
       and gets no swath record. The scheduler drops the rest of it and opens
       the next swath only at its first good line, without a predecessor for
       the strip and the merge, as the specification states under Px reset.
       The record log and the merge unit keep their records, as described
       below, so record numbering continues and no record is lost.
   * - mem
     - Controllers restart with power-up, configuration and training. Every
       HyperRAM bus first ends its transaction with the device protocol kept
       and holds CS# high, and only then does RESET# fall, as the
       specification states under HyperRAM controller port. The px side
       drops its outstanding transfers, marks the lines whose writes did not
       complete invalid, and writes again every staged record whose write had
       not completed. Until every controller serves again, it goes on at the
       line rate without reads or ring writes, as the px memory registers
       page describes. Rows of the lost reads reach the registration as zeros
       flagged lost, so every output row built from them is invalid and flags
       whose window touches it are suppressed and counted.
   * - eth_tx
     - Frames in flight are lost. Records stay in the record log in HyperRAM
       until acknowledged, and delivery starts again from the oldest
       unacknowledged record, so none is lost. Crops in flight are
       dropped and counted.
   * - eth_rx
     - Follows rgmii_rxc and the eth reset. A frame in flight is lost.
   * - corr
     - The correlator restarts and reports no offsets for the block in
       progress, so the offsets in effect are held for one more block. The
       px side goes on at the line rate and drops the correlator's streams
       of the lines that pass while corr is held, as the px memory registers
       page describes.
   * - ctrl
     - Resets the register bus and the global registers, which releases every
       register hold. A register request in flight gets no response, and the
       register bus takes no request until the reset has ended. It happens
       only with PLL A's lock.

Records across a px reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The record log and the merge unit run on px but take their reset from
``px_keep_rst``, which only configuration and a loss of PLL B's lock assert.
The px reset reaches them as a hold, and while it lasts they take these steps:

* The merge unit takes no record from the extraction and drops the one that
  was half handed over, which the extraction's reset has lost anyway. It
  decides every record it holds whole, passes it to the log and then clears
  its swath state, as its reset would, before it takes a new record or seam
  update.
* The log keeps its numbers, its staging buffer and its entries in HyperRAM.
  It drops the writes and reads in flight, because the controllers' px ports
  restart empty, and writes every staged record again from the readable end,
  as after a mem reset. The streamer's requests and the records not yet
  delivered are dropped.
* Every port of the log and the merge towards other px logic is idle, except
  the merge's record output into the log.

The extraction restarts with px, and its record counter follows the log's
next number until it makes its first record, so a crop carries the number
that the log gives its record. This holds because the merge has drained
within about 700 px clocks (four records and the clearing of two table
halves), and the restarted pipeline needs two output rows, 1,126 clocks,
before it can close a blob.

The host link sees the log port's crossing reset. It drops its runs and
starts delivery again from the oldest record not acknowledged, so the host
gets records that it already has again, with the same numbers and contents,
and ignores them. The host needs no action of its own. The numbering starts
again at 0 only with configuration or a loss of PLL B's lock. A host that
then reads a LOG_START below the next number it expects starts again from
LOG_START.

Crossings
---------

Every crossing uses one of three mechanisms: a dual-clock FIFO, a request and
acknowledge handshake for multi-bit registers, or a two-flop synchronizer for a
single quasi-static bit or a toggle. A FIFO passes its pointers in Gray code,
except the HyperRAM controller FIFOs, which pass a held binary copy behind a
request and acknowledge toggle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
   * - word
     - px
     - pixels, 33 bits
     - dual-clock FIFO, 1,024 entries, block RAM
   * - word
     - px
     - line descriptors, 96 bits
     - dual-clock FIFO, 16 entries
   * - word
     - ctrl
     - word clock activity
     - toggle, two-flop synchronizer
   * - ctrl
     - word, px, mem, corr, eth_tx
     - register requests and responses
     - request and answer numbers in Gray code, one request outstanding,
       fields held until answered, no send in the last 128 of the 1,024
       ctrl clocks of the time-out
   * - px
     - mem, eight times
     - commands and write data
     - dual-clock FIFOs, pointers by handshake
   * - mem
     - px, eight times
     - test, earlier and other responses
     - dual-clock FIFOs, pointers by handshake
   * - px
     - eth_tx
     - record answers, crops
     - dual-clock FIFOs
   * - eth_tx
     - px
     - record run requests, acknowledged number
     - request and acknowledge toggles, one value at a time
   * - px
     - eth_tx
     - the record log's start, end and next numbers
     - request and acknowledge toggles, the latest value
   * - eth_rx
     - ctrl
     - register requests
     - dual-clock FIFO
   * - ctrl
     - eth_tx
     - register responses
     - dual-clock FIFO
   * - eth_tx
     - eth_rx
     - the engine's addresses
     - request and acknowledge toggles, the latest value
   * - eth_rx
     - eth_tx
     - acknowledges, resend requests, ARP requests
     - dual-clock FIFO
   * - px
     - corr, corr to px
     - strip rows, offsets
     - dual-clock FIFOs
   * - mem reset request, mem
     - px
     - every controller serving again, for the scheduler
     - reset synchronizer on the request or a low ``serving`` flip-flop,
       asserted asynchronously and released on px, then one more flip-flop
   * - corr reset request
     - px
     - corr held, for the scheduler's correlator streams
     - reset synchronizer, asserted asynchronously and released on px,
       then two more flip-flops
   * - mem
     - mem90
     - CK enable
     - same PLL, timed as related clocks

Routed delay of a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr does not honour false paths, so it neither times nor cuts the
crossing paths in a useful way. The routed delay of every bit of a Gray-coded
pointer, from the source flop's clock to the destination flop's input including
clock-to-output and setup, must stay below the shorter of the two clock
periods. Otherwise two bits of one pointer step can arrive in the wrong order:
with bit 0 routed at 12 ns and bit 3 at 1 ns, a px-to-corr pointer that steps
from 6 to 7 and then to 8 within 9.09 ns can be sampled as 9. A script reads the
routed delays of every crossing net from nextpnr's report and fails when one
exceeds its bound or when a crossing net is missing from the report.
