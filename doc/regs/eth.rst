Host link and eth registers
===========================

The host link, ``host_link``, connects the engine to the image computer over
RGMII at 1 Gb/s. It answers ARP, takes register requests on UDP port 7000 and
passes them to the control unit, sends the responses, and sends records and
crops on port 7001 with the delivery rules of the specification. Its registers
are in the eth window at byte addresses 0x5000 to 0x5087, in the eth_tx domain.

The receive side runs on ``rgmii_rxc``. An IDDRX1F on every data pin and on
RX_CTL captures both edges, behind a DELAYF that starts at tap 0. The design
assumes that the PHY delays RXC by 2 ns (RGMII-ID), and RX_DELAY lets you add
a data delay if the insertion delay of the global clock behind RXC eats the
hold margin. The transmit side runs on eth_tx. TXD and TX_CTL leave through
ODDRX1F, and TXC from an ODDRX1F with data 1 and 0, so it is edge-aligned
with the data and the PHY must add the 2 ns transmit delay.

Frames
------

The receive MAC takes a frame from its start frame delimiter, so a frame that
was cut by a reset is never taken. It drops and counts frames with a bad FCS,
frames shorter than 64 bytes and frames with RX_ER. Of the good frames, the
host link takes:

* ARP requests for the engine's IP address, broadcast or to the engine's MAC
  address, which it answers;
* IPv4 datagrams to the engine's MAC and IP address with a header of 20 bytes,
  a correct header checksum, no fragment offset and no more-fragments flag,
  carrying UDP to port 7000 (12 bytes of payload at least) or port 7001 (an
  acknowledge or resend, 8 bytes at least).

Every other frame is counted in RX_IGNORED. The UDP checksum is not checked
on receive and is sent as zero, which IPv4 allows. The host's MAC and IP
address come from the last valid datagram on either port. The engine sends its
datagrams from port 7000 or 7001 to the same port of the host, with TTL 64, the
don't-fragment flag and an identification that counts every datagram.

The transmit side sends, in this order of priority, an ARP reply, a register
response, a records frame, a crop frame. The MAC pads frames to 60 bytes,
appends the FCS and keeps a gap of at least 12 bytes. Until the host is known,
register responses are dropped (counted in RESPONSES_NO_HOST) and records and
crops wait.

Records and crops
-----------------

Records are read from the record log in HyperRAM through its streamer port,
which the px memory registers describe. The host link keeps no copy of a
record beyond the frame it is about to send. It asks the log for runs of up to
40 consecutive records below the log's readable end and takes the answers,
eight beats per record, into a run buffer of 1,024 words (two block RAMs) on
eth_tx. A run becomes one records frame once all of its words have arrived,
so a frame never waits on HyperRAM and the frame builder never runs short. A
run is requested only when the buffer has room for all of it, and at most
four runs are held or awaited at once, the one being sent included, so the
answers never back up into the log.

A frame of 40 records is 320 words. The buffer holds the frame being sent,
the next one and a third, so the log has about two frame times (21.6 us) to
answer a request before the link idles. The sizing document puts the read of
a 40-record run at one burst of 182 mem clocks on each top device. The
parameter BUFFER_LOG2 (default 10) sets the buffer size. Its smallest value,
9, holds one frame in one block RAM, and the unit testbench runs it too.

The log's start, end and next numbers cross to eth_tx whenever they change.
After a reset of either side, delivery starts from the log's start, the oldest
record it holds. Each time the acknowledged number moves, it is passed to the
log's acknowledge port, and the log frees the entries below it. The log never
frees a record by itself, so a record that was sent but not acknowledged can
always be sent again.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - acknowledge ``a`` with ``acked <= a <= sent``
     - records below ``a`` are freed, requests continue from ``a`` if they
       were behind
   * - resend ``r`` with ``acked <= r <= sent``
     - records below ``r`` are freed and requests restart from ``r``
   * - resend ``r`` below ``acked``
     - requests restart from ``acked``
   * - acknowledge below ``acked``, or any number above ``sent``
     - ignored and counted in ACKS_IGNORED
   * - no progress of ``acked`` for RESEND_TIMEOUT while records are
       unacknowledged
     - requests restart from ``acked``, counted in RESEND_TIMEOUTS
   * - the log answers a run with its error beat
     - requests restart from the run's first record, or from ``acked`` if
       that is later, after about 1 us and with half as many records, counted
       in LOG_REFUSED

Here ``acked`` is the highest number acknowledged, ``sent`` the number after
the last record sent, and the comparisons are modulo 2^32. A restart drops
every run that was requested and not yet taken for sending, and answers that
are still on their way are thrown away as they arrive. A frame already taken
by the frame builder goes out whole.

The log refuses only a run that lies outside the records it holds, which the
host link never asks for while its copy of the numbers is current. Halving the
run after a refusal still sends every readable record ahead of the one that
failed, and nothing beyond it, because a later run is dropped with the refused
one. Each run answered in full doubles the length again, up to 40.

Crops enter as 131 beats: the record number, the top row's line number, the
left column, then 128 words of pixels (256 test bytes row by row, then 256
reference bytes, four to a word, the first in bits 7:0). The crop queue holds
1,024 words, so 7 crops. A crop that does not fit whole when its first beat
arrives is dropped whole and counted, so ``crop_ready`` is low only during a
px reset. ``crop_dropped`` pulses in the px domain for every dropped crop, for
the swath record, at most once every eight px clocks. A crop's place in the
queue is handed back to px only after its frame has left the MAC.
``crop_granted`` pulses once for every crop that the extraction grants, and
``crop_withdrawn`` once for every granted crop that the extraction drops
itself before its first beat, so that the crops which a px reset loses before
they reach the queue are counted too, and only once.

The read and write positions of the queue are kept through the resets of
both sides. After a reset of either side, eth_tx reports its read position
once the crop frame that it was sending has ended, and px takes no crop until
that report has arrived. px then drops and counts every crop that it had
written beyond that position.

The frame builder reads one word every four clocks. A word that is missing is
sent as zero and counted in TX_UNDERRUNS. Records and crops are both held
whole before their frame starts, so the count should stay at zero.

Crossings
---------

Every crossing of the host link has its own reset bridge. Streams cross in a
dual-clock FIFO with Gray pointers. Values that cross one at a time, or of
which only the latest matters, cross as a held register with request and
acknowledge toggles, which costs no LUT RAM. A counted event crosses as a
toggle.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Contents
     - Depth and width
   * - eth_tx
     - px
     - run requests to the log
     - one at a time, 38
   * - px
     - eth_tx
     - answer beats with their last and error flags
     - 16 x 34
   * - eth_tx
     - px
     - acknowledged number
     - latest value, 32
   * - px
     - eth_tx
     - the log's start, end and next numbers
     - latest value, 96
   * - px
     - eth_tx
     - whole-crop write positions, then the read position back
     - 8 x 11, 2 x 11
   * - eth_rx
     - ctrl
     - register requests
     - 4 x 88
   * - ctrl
     - eth_tx
     - register responses
     - 4 x 96
   * - eth_rx
     - eth_tx
     - acknowledges, resends, ARP requests and the host address
     - 8 x 114
   * - eth_tx
     - eth_rx
     - the engine's addresses
     - latest value, 80

The px end of the log port counts the requests that the log has taken and the
answers it has given. When the crossing resets, the answers still owed are
counted out and dropped as the log delivers them, so a reset of eth_tx alone
never leaves the log blocked and never passes an old answer on.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What the host link does
   * - eth (eth_tx and eth_rx together)
     - Frames in flight are cut off on the cable. The register requests and
       responses in flight are lost. The runs in the buffer and the answers
       still owed by the log are dropped, and delivery restarts from the
       oldest record the log holds, so records the host already has are sent
       again and it ignores them. No record is lost, because the log keeps
       every record until it is acknowledged. The crops in the queue, the one
       being sent and the one px is handing over are dropped and counted,
       both on ``crop_dropped`` and in CROPS_DROPPED. The host address
       survives, and so does the last register response, which the control
       unit keeps.
   * - px
     - The log keeps its records and numbers. The runs in the buffer are
       dropped except one already taken for sending, and delivery starts
       again from the log's start, so the host gets the records it has not
       acknowledged again, with the same numbers and contents. A crop
       frame that has started is sent whole. The other crops in the queue,
       the one px is handing over and those that the extraction has granted
       but not yet handed over are dropped and counted, both on
       ``crop_dropped`` and in CROPS_DROPPED.
   * - mem
     - The log reads again every record it owes, so the host link only waits
       longer. If that wait passes RESEND_TIMEOUT while frames are
       unacknowledged, requests restart from ``acked`` as usual.
   * - ctrl
     - The register queues are emptied and the stored response is lost.

Unit ports
----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Clock
     - Meaning
   * - ``rgmii_rxc``, ``rgmii_rxd``, ``rgmii_rx_ctl``
     - 1, 4, 1
     - rgmii_rxc
     - RGMII receive, pins
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - 1, 4, 1
     - eth_tx
     - RGMII transmit, pins
   * - ``eth_mdc``, ``eth_mdio_out``, ``eth_mdio_enable``, ``eth_mdio_in``
     - 1 each
     - eth_tx
     - PHY management, the top level places the MDIO buffer
   * - ``eth_rx_rst``, ``eth_tx_clk``, ``eth_tx_rst``
     - 1 each
     - own
     - receive reset on rgmii_rxc, transmit clock and its reset
   * - ``ctrl_clk``, ``ctrl_rst``, ``px_clk``, ``px_rst``
     - 1 each
     - own
     - clocks and resets of the ctrl and px sides
   * - ``request_valid``, ``request_ready``, ``request_data``
     - 1, 1, 88
     - ctrl
     - register requests to the control unit
   * - ``response_valid``, ``response_ready``, ``response_data``
     - 1, 1, 96
     - ctrl
     - register responses from the control unit
   * - ``rb_req``, ``rb_we``, ``rb_addr``, ``rb_wdata``, ``rb_ack``,
       ``rb_rdata``, ``rb_err``
     - 1, 1, 12, 32, 1, 32, 1
     - eth_tx
     - register port of the eth window
   * - ``log_read_valid``, ``log_read_ready``, ``log_read_first``,
       ``log_read_count``
     - 1, 1, 32, 6
     - px
     - run requests to the log's streamer port
   * - ``log_data_valid``, ``log_data_ready``, ``log_data``,
       ``log_data_last``, ``log_data_error``
     - 1, 1, 32, 1, 1
     - px
     - the log's answers
   * - ``log_ack_valid``, ``log_ack_number``
     - 1, 32
     - px
     - acknowledged number, one clock each
   * - ``log_start``, ``log_end``, ``log_next``
     - 32 each
     - px
     - the log's numbers
   * - ``crop_valid``, ``crop_ready``, ``crop_data``, ``crop_dropped``
     - 1, 1, 32, 1
     - px
     - crops, 131 beats each, and a pulse per dropped crop
   * - ``crop_granted``, ``crop_withdrawn``
     - 1, 1
     - px
     - a pulse per crop that the extraction grants, and per granted crop
       that it drops before the first beat

The ``log_*`` ports match the ports of ``px_memory`` with the same names, with
the direction reversed.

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
   * - 0x5000
     - ENGINE_MAC_HIGH
     - RW
     - 0x0000_0200
     - Bits 15:0 the first two bytes of the engine's MAC address.
   * - 0x5004
     - ENGINE_MAC_LOW
     - RW
     - 0x0000_0001
     - The last four bytes of the MAC address, 02:00:00:00:00:01 after reset.
   * - 0x5008
     - ENGINE_IP
     - RW
     - 0xC0A8_0A02
     - The engine's IP address, 192.168.10.2 after reset.
   * - 0x500C
     - RESEND_TIMEOUT
     - RW
     - 1,000
     - Bits 15:0 RESEND_TIMEOUT in microseconds. A write of 0 stores 1.
   * - 0x5010
     - MDIO
     - RW
     - 0
     - A write starts a clause 22 access when none is running: bits 4:0 the
       PHY register, 9:5 the PHY address, bit 10 read, 31:16 the write data.
       A read gives bit 31 busy and bits 15:0 the data of the last read. MDC
       runs at 1.95 MHz.
   * - 0x5014
     - HOST_MAC_HIGH
     - RO
     - 0
     - Bits 15:0 the first two bytes of the host's MAC address.
   * - 0x5018
     - HOST_MAC_LOW
     - RO
     - 0
     - The last four bytes of the host's MAC address.
   * - 0x501C
     - HOST_IP
     - RO
     - 0
     - The host's IP address.
   * - 0x5020
     - LINK_STATUS
     - RO
     - 0
     - Bit 0 the host is known. Bit 1 the log's numbers have crossed since
       the last reset of either side.
   * - 0x5024
     - LOG_END
     - RO
     - 0
     - The log's readable end, as last seen.
   * - 0x5028
     - LOG_START
     - RO
     - 0
     - Oldest record the log holds, as last seen.
   * - 0x502C
     - RECORD_ACKED
     - RO
     - 0
     - Highest number the host acknowledged.
   * - 0x5030
     - RECORD_SEND_NEXT
     - RO
     - 0
     - Next record to request from the log.
   * - 0x5034
     - RECORD_SENT
     - RO
     - 0
     - Number after the last record sent.
   * - 0x5038
     - RX_DELAY
     - RW
     - 0
     - Bits 6:0 the DELAYF taps wanted on RXD and RX_CTL, bits 14:8 the taps
       reached. The delay moves one tap every 16 eth_tx clocks.
   * - 0x5040
     - RX_GOOD
     - RW
     - 0
     - Frames received with a good FCS.
   * - 0x5044
     - RX_BAD_FCS
     - RW
     - 0
     - Frames dropped for their FCS.
   * - 0x5048
     - RX_ERRORS
     - RW
     - 0
     - Frames dropped as short or with RX_ER.
   * - 0x504C
     - RX_IGNORED
     - RW
     - 0
     - Good frames that were not for the engine or not understood.
   * - 0x5050
     - RX_OVERFLOW
     - RW
     - 0
     - Requests, acknowledges and ARP requests dropped for a full queue.
   * - 0x5054
     - ARP_REPLIES
     - RW
     - 0
     - ARP replies sent.
   * - 0x5058
     - RESPONSE_FRAMES
     - RW
     - 0
     - Register responses sent.
   * - 0x505C
     - RESPONSES_NO_HOST
     - RW
     - 0
     - Register responses dropped before the host was known.
   * - 0x5060
     - RECORD_FRAMES
     - RW
     - 0
     - Records frames sent.
   * - 0x5064
     - RESEND_TIMEOUTS
     - RW
     - 0
     - Restarts after RESEND_TIMEOUT.
   * - 0x5068
     - RESEND_REQUESTS
     - RW
     - 0
     - Resend requests from the host.
   * - 0x506C
     - ACKS_IGNORED
     - RW
     - 0
     - Acknowledges and resends outside the range sent.
   * - 0x5070
     - CROP_FRAMES
     - RW
     - 0
     - Crop frames sent.
   * - 0x5074
     - CROPS_DROPPED
     - RW
     - 0
     - Crops dropped whole, at the queue or by a reset of px or eth, including
       those that the extraction had granted and lost in a px reset.
   * - 0x5078
     - CROPS_QUEUED
     - RW
     - 0
     - Crops taken whole into the queue.
   * - 0x507C
     - TX_UNDERRUNS
     - RW
     - 0
     - Frames in which a record or crop word was missing.
   * - 0x5080
     - LOG_NEXT
     - RO
     - 0
     - The log's next record number, as last seen.
   * - 0x5084
     - LOG_REFUSED
     - RW
     - 0
     - Runs that the log answered with its error beat.

The counters of eth_rx and px events cross into eth_tx as toggles and are
counted there. A receive count reaches its register at most 28 eth_tx clocks
after the frame's last byte at the pins, and one clock later for each access
to this window in that time, so a register access can be answered before the
count of the frame that carried it. All counters restart from zero after an eth reset.
