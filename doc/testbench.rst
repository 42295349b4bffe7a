Testbench models
================

The top-level testbench surrounds the engine with models of everything outside
the FPGA: the sensor head on the left, eight HyperRAM devices on the top and
bottom buses, and an RGMII PHY with the image computer behind it on the right.
Inside the engine, the ECP5 primitives that the RTL instantiates are replaced
by simulation models of their own. The models are written from the
specification and from the device data, not from the RTL, so a difference
between the RTL and the specification shows up as a model error or a wrong
result.

Every model is event driven at 1 ps resolution and runs in Verilator 5.046
with ``--timing``. The SystemVerilog parts also run in Icarus 13, except for
the two small DPI modules that connect C++. The pin-level models keep their
work per clock edge, so a full 2,048-pixel line costs a few thousand events
per pin group, and the per-pin delay queues add at most three events per bit.

.. list-table:: Files
   :header-rows: 1

   * - Path
     - Contents
   * - ``tb/prims/``
     - ECP5 primitive models, ``prims.f`` file list, ``lint.vlt`` waivers,
       ``ecp5_delay_step.vh``
   * - ``tb/models/head_model.sv``
     - sensor head
   * - ``tb/models/head_feed.h``, ``head_feed.cpp``, ``head_feed_dpi.sv``
     - word feed of the head from C++, line framer
   * - ``tb/models/hyperram_model.sv``, ``hyperram_errors.svh``
     - HyperRAM device
   * - ``tb/models/rgmii_phy_model.sv``, ``rgmii_errors.svh``
     - RGMII PHY
   * - ``tb/models/host_model.h``, ``host_model.cpp``, ``host_dpi.cpp``
     - image computer (host) in C++ and its DPI glue
   * - ``tests/unit/tbmodels/``
     - unit tests of all of the above
   * - ``mk/tbmodels.mk``
     - ``make -f mk/tbmodels.mk test-tbmodels``

Building with the models
------------------------

Add the primitive models ahead of the RTL and give every file without a
timescale the models' one:

.. code-block:: text

   verilator --binary --timing --timescale 1ps/1ps -Itb/prims -Itb/models \
     tb/prims/lint.vlt tb/models/lint.vlt -f tb/prims/prims.f ...

The tap step is ``ECP5_DELAY_STEP_PS`` (25 ps unless you define it), and the
head model, the HyperRAM model and DELAYF all read it, so every tap count in
the testbench stays consistent when you change it. The PLL model locks after
``ECP5_PLL_LOCK_CYCLES`` reference cycles (16).

Define ``TBM_HOST_DPI`` and compile ``host_model.cpp`` and ``host_dpi.cpp``
with the design when the PHY is to trade frames with the C++ host. Compile
``head_feed.cpp`` and ``head_feed_dpi.sv`` when the head takes its words from
C++. Without these the models run on their SystemVerilog ports alone, as they
do in Icarus.

Yosys's own ECP5 simulation library does not serve here. Its DP16KD holds only
the parameter list and drives no output, MULT18X18D exists only as a black box,
and its BB and TRELLIS_IO use a ``T === 1'bz`` test that Verilator rejects as a
tristate top-level port. For a netlist simulation read
``yosys-config --datdir``/lattice/cells_sim_ecp5.v with ``-v`` after
``prims.f`` and add ``-Wno-MODDUP``. Verilator then keeps the models here and
takes LUT4, TRELLIS_FF, CCU2C and the other logic cells from Yosys.

The models are simulation models. Yosys read_slang rejects their timing
controls by design, and nothing under ``tb/`` is synthesized.

Delay taps and data eyes
------------------------

Source-synchronous capture is modelled in time, not in bits. A source model
drives each bit for one slot on the pin. The slot starts at the launching edge
plus the pin's arrival delay and lasts one bit period. The middle part of the
slot, the eye, carries the bit, and the two margins on either side carry its
complement, so a sample outside the eye returns a corrupted bit every time.
With no eye width set, the eye fills the slot. DELAYF delays every edge by its
tap count times the step, and IDDRX1F and IDDRX2F sample like ideal flip-flops
on their clock edges. A tap count therefore moves the sampling point through
the slot exactly as the hardware does, and an eye search, a bit slip or a
capture-edge choice in the RTL sees the same pass and fail pattern cycle by
cycle.

.. list-table:: Sizes in taps at 25 ps
   :header-rows: 1

   * - Interface
     - Slot
     - Slot in taps
   * - Sensor lane, 400 Mb/s
     - 2,500 ps
     - 100
   * - HyperRAM read data at 150 MHz
     - 3,333 ps
     - 133
   * - DELAYF range, 128 taps
     - 3,200 ps
     - 128

Every delay is a transport delay kept in a per-pin queue, so a pulse shorter
than the delay still arrives. Verilator treats an intra-assignment delay as
inertial and would swallow such pulses, which is why the models never use one.

A sample taken at exactly the instant of a transition returns either bit,
depending on the order in which the simulator runs the two processes. Tests
that compare pass and fail per tap allow for the tap on each eye edge. Jitter,
duty-cycle distortion, drift of the tap step with temperature, metastability
and intersymbol interference are not modelled. The margins of the timing
budget must come from the eye width you set.

ECP5 primitives
---------------

The models keep the port and parameter names of the Lattice library that
Yosys's ``synth_ecp5`` uses (``cells_bb_ecp5.v``). A parameter value that a
model does not follow stops the simulation with ``$fatal`` and the message
"is not modelled", so a design never runs on a silently wrong model.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Behaviour
     - Limits
   * - DELAYF
     - Starts at and reloads ``DEL_VALUE`` while LOADN is low. Each rising edge
       of MOVE steps one tap, up when DIRECTION is 0 and down when it is 1,
       and stops at 0 and 127. CFLAG is high at the limit in the current
       direction. The tap count of a delay line is readable as ``tap``.
     - The DEL_MODE values other than USER_DEFINED start at ``DEL_VALUE``
       too. Modes outside the six factory ones stop the simulation.
   * - ECLKSYNCB
     - Passes ECLKI. STOP, taken while the clock is low, holds the output low
       without a glitch.
     - One cycle of latency on STOP.
   * - CLKDIVF
     - Divides by 2. A rising edge of ALIGNWD holds the output for one
       input cycle, which slips the word clock by one edge clock cycle.
     - ``DIV`` other than "2.0" stops the simulation.
   * - IDDRX2F
     - Samples D on both ECLK edges and hands the four bits taken before each
       SCLK rising edge to Q0 to Q3, oldest in Q0. A rising edge of ALIGNWD
       slips the word by one bit, four slips return to the start.
     - SCLK must come from ECLK through CLKDIVF, no other phase is modelled.
   * - IDDRX1F
     - Samples D on both SCLK edges and shows the rising and falling samples
       of a cycle on Q0 and Q1 at the next rising edge.
     -
   * - ODDRX1F
     - Sends D0 while SCLK is high and D1 while it is low, both taken at the
       rising edge.
     - No output latency beyond that.
   * - EHXPLLL
     - Measures CLKI, locks after 16 reference cycles and makes every enabled
       output from the dividers: the feedback output at CLKI times
       ``CLKFB_DIV / CLKI_DIV``, the VCO at that times its divider, and each
       output at the VCO over its divider. The phase of an output against
       the feedback output is ``CPHASE + FPHASE / 8`` VCO periods minus the
       feedback output's. A VCO outside 400 MHz to 800 MHz is counted in
       ``errors`` and printed. RST, and STDBY when STDBY_ENABLE is set, drop
       LOCK and stop the outputs.
     - Frequency follows a drifting reference without a phase step. No jitter,
       no dynamic phase shift, no output divider muxes, CLKFB is not used.
   * - MULT18X18D
     - Product of A and B, each signed by SIGNEDA and SIGNEDB, with the input,
       pipeline and output registers that the REG parameters name, on the
       named clock, enable and reset. SOURCEA and SOURCEB select the shift
       inputs. ROA, ROB, ROC, SROA and SROB show the registered inputs.
     - No cascade match, no MULT_BYPASS, C is only passed to ROC.
   * - DP16KD
     - Widths 1, 2, 4, 9 and 18 per port, INITVAL in 18 of every 20 bits,
       NORMAL, WRITETHROUGH and READBEFOREWRITE, NOREG and OUTREG, SYNC and
       ASYNC reset of the output, chip-select decode, inverted clock, enable,
       write enable and reset through the MUX parameters. In x18 mode ADx1
       and ADx0 are the byte write enables of bits 17:9 and 8:0, as Yosys
       maps them. A synchronous reset also blocks the write of its port, as
       Yosys's memory library assumes.
     - Narrow widths reach the eight data bits of each 9-bit byte in order
       (assumed). A write and a read of one word from the two ports in one
       cycle returns whichever the simulator runs first.
   * - OFS1P3DX, IFS1P3DX
     - Pad register with asynchronous clear CD and clock enable SP.
     -
   * - BB, TRELLIS_IO
     - Tristate pad, T high releases the pad. An open T on TRELLIS_IO means
       drive, as synthesis leaves it.
     -
   * - USRMCLK
     - Exposes ``mclk``, ``mclk_enabled`` and ``rising_edges`` for a flash
       model that reaches it through the hierarchy.
     - No pin is modelled.

Sensor head
-----------

``head_model`` takes one word per word clock from its word inputs and sends
it on eight data lanes and the framing lane with a forwarded clock, each bit of
a nibble on one forwarded clock edge, first bit the MSB. Pixel ``j`` of the
word goes to lanes ``2j + 1`` (high nibble) and ``2j`` (low nibble). The
forwarded clock rises with the first and third bit of a word, edge aligned
with the data at the head, so a receiver with no lane delay samples on the
transitions and must train.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``clock_p``, ``clock_n``
     - out
     - forwarded 200 MHz clock
   * - ``lane_p[7:0]``, ``lane_n[7:0]``
     - out
     - data lanes
   * - ``frame_p``, ``frame_n``
     - out
     - framing lane
   * - ``head_ctrl``
     - in
     - head control UART from the engine, idle high
   * - ``word_clock``
     - out
     - the head's own 100 MHz word clock
   * - ``word_pixels[31:0]``, ``word_frame[3:0]``, ``word_start``, ``word_valid``
     - in
     - next word, taken at every rising edge of ``word_clock``. ``word_start``
       marks the first word of a frame and ``word_valid`` low sends idle
       (every lane at zero).

The head takes a word on every word clock whatever it sends, because the scan
does not stop. Feed it from ``head_feed_dpi`` and a ``tbm::HeadSource`` in C++,
or from any SystemVerilog source that updates the word inputs after each rising
edge of ``word_clock``. ``tbm::HeadFramer`` builds the frames of the
specification from lines (``add_line``, ``end_swath``, ``add_idle``), chains
the CRC of each line into the next frame, and can corrupt the next CRC or break
the next synchronization word. Attach it with ``tbm::attach_head_source``.

.. list-table:: Knobs, indexed by pin: 0 to 7 data lanes, 8 framing lane, 9 clock
   :header-rows: 1

   * - Knob
     - Default
     - Effect
   * - ``ppm``
     - 0.0
     - head clock offset from 200 MHz, positive is faster, may change at any
       time
   * - ``skew_taps[pin]``
     - 0
     - arrival delay of the pin in taps
   * - ``skew_bits[pin]``
     - 0
     - delay of the lane in whole bits, up to 63, not for the clock
   * - ``eye_taps[pin]``
     - 0 (whole slot)
     - eye width in taps
   * - ``stopped``
     - 0
     - holds clock and lanes, while the word clock keeps running
   * - ``reset_words``
     - 8
     - idle words after 0x52
   * - ``uart_tolerance_ps``
     - 30,000
     - allowed distance of every head control edge from its nominal time

Head control follows the specification exactly. 0x54 starts the training
cycle at the next word, all lanes in step at the head. 0x4E keeps the training
cycle going until the next word that starts a frame or is idle, and sends
frames from there. 0x52 clears training and sends idle for ``reset_words``
words and until the next frame start. The receiver arms after the line has
been high for ten bit times, samples each bit in its middle and rejects a
character whose start bit is not low, whose stop bit is not high, or that has
an edge more than the tolerance from a multiple of 1 us after the start edge.
With 30 ns this rejects a baud rate about 0.3 % away from 1 Mbaud once a late
bit of the character changes.

.. list-table:: Results
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``training``
     - the head is sending the training cycle
   * - ``training_requests``, ``normal_requests``, ``reset_requests``
     - commands obeyed
   * - ``uart_errors``
     - malformed characters, each printed
   * - ``unknown_commands``
     - well-formed characters other than the three commands, each printed
   * - ``words_sent``
     - words taken from the feed

The specification does not say how the forwarded clock sits against the
data, what the head sends between 0x4E and its next line, or what a link
reset does on the wire. The model's choices are those above, and a lane's
whole-bit delay shows in the training cycle as a rotation of the 64-bit cycle.

HyperRAM device
---------------

``hyperram_model`` is one 256 Mb HyperBus device. Connect one instance per
device. The two devices of a bottom bus share every pin but CS#. The model
follows the HyperBus protocol of the 1.8 V, 200 MHz class part that the
timing budget assumes, and it reports every departure from the protocol as a
numbered error.

.. list-table:: Ports and parameters
   :header-rows: 1

   * - Name
     - Use
   * - ``ck``, ``ck_n``, ``cs_n``, ``reset_n``, ``dq[7:0]``, ``rwds``
     - device pins
   * - ``DEVICE``
     - number in messages
   * - ``ADDRESS_BITS``
     - word address bits the instance stores, 24 for the whole 16 Mword
       (32 MiB) array. Icarus needs fewer (the unit test uses 16).
   * - ``CR0_DEFAULT``, ``CR1_DEFAULT``
     - 0x8F2F and 0xFFC1
   * - ``ID0_VALUE``, ``ID1_VALUE``
     - 0x0E81 and 0x0001
   * - ``READ_DELAY_TAPS``, ``EYE_TAPS``
     - initial values of the two read knobs below

Eight instances with the full array take 256 MiB of memory in Verilator plus
2 MiB each for the written map.

A transaction starts when CS# falls with CK low. Six command-address bytes
follow on the first six CK edges, rising first: R/W# in bit 47, register space
in bit 46, linear burst in bit 45, the upper word address in bits 44:16 and the
lower three word address bits in bits 2:0. During the command RWDS shows the
latency: high for a doubled latency, which fixed latency (CR0 bit 3) always
gives and a refresh collision gives in variable mode. With latency code ``L``
and multiplier ``m`` the first data byte is on the rising edge of CK cycle
``mL + 3``, counting the first command clock as 1. A register write takes its
one word in cycle 4. Every CK edge then moves one byte, the rising edge the
first byte of a word. Writes take RWDS high as a mask of the byte on that
edge. Reads return the bytes after the CK-to-DQ delay, with RWDS high for the
first byte of each word and low for the second, and with the complement
outside the eye. Linear bursts run on until CS# rises. Wrapped bursts wrap in
the group that CR0 bits 1:0 give, and with CR0 bit 2 low the first wrap is
followed by a linear burst from the next group.

.. list-table:: Knobs
   :header-rows: 1

   * - Knob
     - Default
     - Effect
   * - ``read_delay_taps``
     - ``READ_DELAY_TAPS`` (40)
     - start of each read slot after its CK edge
   * - ``eye_taps``
     - ``EYE_TAPS`` (0, whole half period)
     - width of the read eye
   * - ``collision_period``
     - 0
     - every n-th transaction meets a refresh and doubles its latency in
       variable mode, 0 never
   * - ``power_up_ps``
     - 0
     - CS# before this time is an error
   * - ``check_clock_pair``
     - 1
     - CK# must be the complement of CK 200 ps after every CK edge
   * - ``trace``
     - 0
     - prints every transaction
   * - timing limits
     - table below
     - each is a variable of the same name

.. list-table:: Timing figures
   :header-rows: 1

   * - Figure
     - Variable
     - Value
     - Source
   * - CS# low, most
     - ``cs_low_max_ps``
     - 4 us
     - Specification, HyperRAM controller port. Datasheet: Efinix Ti60 data
       sheet, HyperRAM Characteristics, Distributed Refresh Interval (tCSM
       equals the 4 us refresh interval below 85 degrees C)
   * - tRWR, previous CS# rise to the falling edge of command clock 2
     - ``recovery_ps``
     - 35 ns
     - assumed, Infineon S27KS0642 200 MHz figures as the vendor's Verilog
       model encodes them (the HyperRAM model of the timing budget)
   * - tCSS, CS# fall to first CK rise
     - ``cs_setup_ps``
     - 4 ns
     - same
   * - CS# edge to a CK rise that belongs to no transaction, either side
     - ``cs_gap_ps``
     - 0.5 ns
     - assumed, tIS and tIH of the other inputs
   * - tCSHI, CS# high
     - ``cs_high_min_ps``
     - 6 ns
     - same
   * - tIS, tIH on DQ and RWDS at every sampling edge
     - ``input_setup_ps``, ``input_hold_ps``
     - 0.5 ns, 0.5 ns
     - same
   * - CK half period, least
     - ``clock_half_min_ps``
     - 2.5 ns (200 MHz)
     - same
   * - tRP, RESET# low
     - ``reset_low_min_ps``
     - 200 ns
     - same
   * - tRH, RESET# high to CS# low
     - ``reset_recovery_ps``
     - 200 ns
     - same
   * - Command-address layout, CR0 and CR1 fields and defaults, latency
       codes 5, 6, 7, 3 and 4 clocks, wrap lengths
     -
     -
     - same
   * - ID0 of the 256 Mb part, 15 row and 9 column bits
     - ``ID0_VALUE``
     - 0x0E81
     - assumed

The device figures are those of the 64 Mb part, because the data sheet of a
256 Mb HyperBus part was not available. Check them against the part that is
fitted.

.. list-table:: Errors, in ``errors[]`` by kind and in ``error_count``
   :header-rows: 1

   * - Kind
     - Reported when
   * - CS_LOW_TIME
     - CS# stays low beyond ``cs_low_max_ps``
   * - RECOVERY
     - a command comes within ``recovery_ps`` of the last CS# rise
   * - CS_SETUP
     - the first CK rise is within ``cs_setup_ps`` of CS# falling
   * - CS_HIGH_TIME
     - CS# is high for less than ``cs_high_min_ps``
   * - SETUP_HOLD
     - DQ or RWDS from the host changes within setup or hold of a sampling edge
   * - CLOCK_PAIR
     - CK# equals CK
   * - CLOCK_STATE
     - CK is high when CS# rises, so the last word has only its first edge
   * - COMMAND_CUT
     - CS# rises inside the command
   * - RESERVED_BITS
     - command bits 15:3 are not zero
   * - ADDRESS
     - a word address beyond 2^24
   * - MODEL_ARRAY
     - an access beyond ``ADDRESS_BITS``
   * - REGISTER
     - a write to ID0, ID1 or an unknown register, a read of an unknown
       register, a reserved latency code, CR0 bits 11:8 not all ones, deep
       power-down, CR1 bits 15:7 not all ones, hybrid sleep or partial refresh
   * - PARTIAL_WORD
     - a write or register write ends after the first byte of a word
   * - LATENCY_CUT
     - CS# rises before the first data word
   * - RESET
     - RESET# pulse shorter than ``reset_low_min_ps``, CS# during reset or
       within ``reset_recovery_ps`` after it, RESET# during a transaction
   * - CONTENTION
     - DQ or RWDS differs from the read data in the middle of the eye
   * - CLOCK_PERIOD
     - a CK half period below ``clock_half_min_ps``, or a read delay longer
       than eight CK edges
   * - BURST_END
     - a linear burst crosses the top of the array, by more than one word on
       a read
   * - CS_GAP
     - CS# falls within ``cs_gap_ps`` after a CK rise, or CK rises within
       ``cs_gap_ps`` after CS# rises
   * - CLOCK_PAUSE
     - CK pauses for more than 1.5 half periods between the first command
       edge and the first data edge

CS# may fall while CK is high, as on a bottom bus whose other bus is running,
and a CK falling edge before the first rising edge is ignored. A CS# that is
low from time zero starts no transaction. A pause in the data phase is
allowed and counted in ``data_pauses``. The first four errors of each kind
are printed with the time and the device number, the rest are counted. Byte address ``2w`` of the backdoor is the
first byte of word ``w`` on the wire (the rising-edge byte), because the
specification numbers bytes but not the order of a word's two bytes on the
bus. ``peek_byte``, ``poke_byte`` and ``was_written`` take byte addresses.
Reads of words that were never written are counted in ``unwritten_reads``,
because the scheduler reads slots before it has filled them. ``transactions``,
``memory_reads``, ``memory_writes``, ``register_reads``, ``register_writes``,
``bytes_read``, ``bytes_written`` and ``collisions`` count traffic, and
``last_word_address``, ``last_words``, ``last_was_read``,
``last_was_register`` and ``last_multiplier`` describe the last transaction.

Contention is seen only where the host's level differs from the device's in
the simulator's resolution, which in Verilator means where the host drives a
one over a zero. Hybrid sleep, deep power-down, partial refresh, the
distributed refresh itself and data loss without refresh are not modelled.

RGMII PHY and host
------------------

``rgmii_phy_model`` stands for the PHY with its internal delays on. It
samples TXD and TX_CTL on both TXC edges after ``tx_sample_delay_ps``, the
low nibble and TX_EN on the rising edge and the high nibble and TX_EN xor
TX_ER on the falling edge, and turns them into frames. Towards the engine it
sends each queued frame with preamble, SFD and FCS on RXD and RX_CTL, launched
on its own 125 MHz clock and with RXC ``rx_clock_delay_ps`` later. Between
frames it sends the in-band status of a full-duplex 1000 Mb/s link (RXD
0b1101). RXC stops while ``phy_reset_n`` is low, and it resumes in step with
the data. A frame that the reset cuts off is lost in either direction.

.. list-table:: Knobs
   :header-rows: 1

   * - Knob
     - Default
     - Source
   * - ``tx_sample_delay_ps``
     - 2,000
     - assumed, RGMII 2.0, Timing Specifics, delay added inside the PHY
   * - ``tx_setup_ps``, ``tx_hold_ps``
     - 1,000 and 800
     - assumed, RGMII 2.0, Timing Specifics
   * - ``tx_period_ps``, ``tx_period_tolerance_ps``
     - 8,000 and 8
     - 125 MHz within 1,000 ppm
   * - ``rx_clock_delay_ps``
     - 2,000
     - assumed, as the transmit side
   * - ``rx_ppm``
     - 0.0
     - offset of the PHY's receive clock
   * - ``rx_gap_bytes``
     - 12
     - inter-frame gap towards the engine

The PHY checks setup and hold at its sampling points, the TXC period, the
preamble of seven 0x55 and 0xD5, the FCS, a length of 64 to 1,522 bytes with
FCS, TX_ER inside and outside frames, and an inter-frame gap of at least 12
bytes. A pause of TXC longer than two periods is not a period error. The
errors are counted by kind as in the HyperRAM model. Frames from the engine
stay in a ring of 16 for the host, and frames for the engine are queued with
``push_byte`` and ``push_end``, padded to 60 bytes. With ``TBM_HOST_DPI`` the
PHY hands every frame to ``tbm::Host`` and takes the host's frames on every
RXC rising edge. Attach the host with ``tbm::attach_host(phy, &host)``.

``tbm::Host`` is the image computer. Its addresses are in ``tbm::HostConfig``
(host 192.0.2.1 with MAC 02:00:00:00:00:01, engine 192.0.2.2), assumed
because the engine's addresses are registers that the interface document
sets.

.. list-table:: Host API
   :header-rows: 1

   * - Call
     - Effect
   * - ``send_arp_request()``
     - asks for the engine's MAC. Traffic sent before the answer waits for it.
   * - ``read_register(address)``, ``write_register(address, value)``
     - queue a request on port 7000 and return an id. One request is
       outstanding at a time, each with the next sequence number, and a
       request without an answer in ``register_timeout_ps`` (100 us) goes
       again with the same number, up to ``register_retries`` (8) times.
   * - ``result(id)``
     - ``done``, ``status``, ``data``, ``sends``
   * - ``records()``, ``next_record()``
     - records taken, in number order, and the next number expected
   * - ``crops()``
     - record number, top line, left column, test and reference images
   * - ``acknowledge_now()``, ``request_resend(from)``
     - send 0x81 or 0x82 on port 7001
   * - ``add_fault({direction, kind, occurrence, action})``
     - drop, duplicate or corrupt the FCS of the n-th frame of a kind after
       this call, from or to the engine. Kinds: ARP, register request or
       response, records, crop, acknowledge, resend, any.
   * - ``tick(now_ps)``, ``receive_frame``, ``next_frame``
     - the link side, driven by the PHY through DPI
   * - ``errors()``, ``counters()``, ``engine_mac()``
     - what went wrong and what moved

Records are taken only in number order. A record below the next expected
number must equal its first copy and is counted as a duplicate. A record
beyond it stops the datagram and sends a resend request from the next expected
number, again only after ``resend_holdoff_ps`` (50 us) for the same number.
Every records datagram that makes progress is acknowledged, or every
``acknowledge_every`` datagrams, unless ``acknowledge`` is false. A response
that answers a repeated request must equal the first answer, and one that
answers a request whose response was dropped must equal the dropped one.
Those two checks are how the testbench sees that a replay repeated no access.

The host reports as an error any frame from the engine with a bad FCS, under
60 bytes, of another EtherType, not addressed to the host MAC or from another
MAC than the engine's, an ARP packet with wrong fields or addresses, an IPv4
header that is not 20 bytes, has a wrong checksum, is fragmented, has TTL 0,
is not UDP or has other addresses, a UDP length or checksum that is wrong,
other ports than 7000 to 7000 and 7001 to 7001, a register response that is
not 12 bytes, has another op, address or written data, a status above 2 or an
unknown sequence number, a records datagram with a count outside 1 to 40,
non-zero bytes 2 and 3, a length other than 4 plus 32 per record, numbers out
of order or a record type other than 1 or 2, a crop that is not 528 bytes or
has non-zero padding, an unknown data type, and a request that is never
answered. The first 20 errors are printed.

Use in the top-level testbench
------------------------------

The top-level testbench sets the knobs above through ``tb_top`` and reads the
models' error counts at the end of every scenario. It drives the host
through ``tbm::Host`` alone: register accesses, acknowledges, and the frame
faults of ``add_fault``, which the ``records`` scenario uses to lose, repeat
and corrupt records frames and to lose an acknowledge and a resend request.
It also turns ``acknowledge`` off for a while in the ``inflight`` scenario,
so that records sit in the log unacknowledged when px is reset. The PHY is
held out of reset unless a scenario lets it follow ``eth_reset_n``, as the
``link_control`` scenario does, which also cuts the engine's 10 ms PHY reset
count to save simulated time. The
scenarios, their checks and the CI time are described in Top-level
verification.

Unit tests
----------

``make -f mk/tbmodels.mk test-tbmodels`` builds everything in
``build/tbmodels/`` and runs the tests below in order. It stops with a
non-zero exit at the first failing test, and every test prints a line per
check and a closing count. From a clean build the whole target took 2 min 45 s
with two compile jobs on the development machine.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulators
     - What it shows
     - Checks
   * - ``test-tbmodels-prims``
     - Icarus, Verilator
     - each primitive against hand-computed values, PLL A of the clock plan,
       the VCO range error, and five refused settings
     - 31 and 5
   * - ``test-tbmodels-hyperram``
     - Icarus, Verilator
     - a small master built from ODDRX1F, DELAYF and IDDRX1F: registers,
       linear and wrapped bursts, masks, refresh collisions, a 128-tap read
       sweep of two devices on one bus at 20 and 70 taps with 60-tap eyes
       (shared window around tap 88) and with a 20-tap eye (no shared tap),
       and every error kind once
     - 38
   * - ``test-tbmodels-head``
     - Icarus, Verilator
     - a receiver from ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F: eye search per
       lane, whole-bit skews from the training cycle, lines, trailer and CRC
       chain decoded back, 300 ppm drift, link reset, and the UART checks
     - 15
   * - ``test-tbmodels-rgmii``
     - Icarus, Verilator
     - frames both ways, padding, in-band status, receive clock drift, and
       every PHY error kind once
     - 17
   * - ``test-tbmodels-host``
     - C++
     - the host against engine frames that the test builds from the host
       link section, lost and repeated responses, gaps and resends, and every
       host check once
     - 56
   * - ``test-tbmodels-host-link``
     - Verilator with DPI
     - the PHY and host joined through DPI with an engine stub, a lost
       response replayed, a resend on a gap and after the engine's time-out
     - 10
   * - ``test-tbmodels-head-feed``
     - C++, Verilator with DPI
     - the framer against a separate CRC, and the head fed through DPI
     - 9 and 3

The PARTIAL_WORD, CLOCK_STATE, CLOCK_PERIOD and CS_HIGH_TIME cases of the
HyperRAM test force the bus pins, because the master cannot produce them. No
test here runs the models against the engine's RTL, which is the work of the
top-level testbench.
