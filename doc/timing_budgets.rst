External timing budgets
=======================

Each external interface of the engine has a budget below. A budget starts from
the time the interface gives (a unit interval or a clock period), takes off
every contribution, and ends with the margin that is left. Every figure comes
from one of the sources in the next table, cited by its short name and
section, or it is marked assumed with the reason. Where a margin is negative or
cannot be known from these sources, the budget says so and the item is listed
under open items at the end. Times are in picoseconds unless a unit is given.

nextpnr times none of these paths, because it does not check setup and hold at
the balls. The numbers here are therefore the only check of the ball timing
until the board is measured.

Sources
-------

.. list-table::
   :header-rows: 1

   * - Short name
     - Document
     - Used for
   * - HSIO note
     - Lattice, ECP5 and ECP5-5G High-Speed I/O Interface, technical note,
       sections Receive Centered Interface and Transmit Aligned Interface,
       which quote the ECP5 and ECP5-5G Family Data Sheet, External
       Switching Characteristics
     - IDDRX2F input window, DDR output skew
   * - Trellis speed 8
     - Project Trellis ECP5 timing database, speed grade 8, cell timings of
       IOLOGIC and PIO (the timing data that nextpnr uses)
     - IDDRX1F and IDDRX2F setup and hold, buffer delays
   * - HyperRAM model
     - Cypress S27KL0642/S27KS0642 HyperRAM Verilog model, timing set for
       200 MHz at 1.8 V (the part's data sheet figures as the vendor encoded
       them)
     - every HyperRAM figure
   * - RGMII 2.0
     - Reduced Gigabit Media Independent Interface, Version 2.0, Timing
       Specifics
     - RGMII skew, setup and hold, duty cycle
   * - Specification
     - this project's specification, and its pin plan and clock and reset
       plan
     - rates, clocks, lane protocol, controller behaviour

The fitted HyperRAM is a 256 Mb, 1.8 V, 200 MHz HyperBus part (for example the
S80KS2562). Its interface timing is assumed to equal that of the S27KS0642
200 MHz set, which belongs to the same 1.8 V, 200 MHz family. You must check
every HyperRAM row below against the data sheet of the part actually fitted.

Two ECP5 figures could not be found in the sources and are assumed for all
budgets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value used
     - Reason
   * - DELAYF step
     - 25 ps, 128 steps, range 3.2 ns
     - The ECP5 data sheet step was not in the material available. 25 ps is
       the step that the LiteEth ECP5 RGMII PHY uses to convert delays into
       taps. Every tap count in this document scales with it.
   * - PLL output duty cycle and jitter
     - duty 45 % to 55 %, jitter 100 ps peak to peak between two outputs of
       one PLL
     - The ECP5 sysCLOCK PLL timing table was not in the material
       available. These are the usual bounds of FPGA PLL outputs.

Sensor link
-----------

Each lane carries 400 Mb/s, so one unit interval is 2,500 ps. The forwarded
200 MHz clock enters on a PCLK ball, reaches the IDDRX2F of every lane through
ECLKSYNCB, and each lane passes its own DELAYF before the IDDRX2F. Training
sets each DELAYF to the middle of that lane's eye, so static skew between the
clock and a lane, and between lanes, costs nothing. The budget counts only
what training cannot remove.

.. list-table:: Lane eye
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - Unit interval at 400 Mb/s
     - 2,500
     - Specification, Sensor link
   * - IDDRX2F window at the balls, 320 setup and 320 hold
     - -640
     - HSIO note, GDDRX2_RX.ECLK.Centered at 400 MHz
   * - DELAYF placement, one step
     - -25
     - assumed step
   * - Head data jitter, total at the receiver
     - -300
     - assumed, allocation to the head, whose transmitter has no data sheet
   * - Forwarded clock duty-cycle distortion (both ECLK edges sample)
     - -100
     - assumed, allocation to the head
   * - Board intersymbol interference and crosstalk
     - -150
     - assumed, allocation to the board
   * - Drift of clock and lane delays between trainings, plus and minus 150
     - -300
     - assumed, no PVT figure for DELAYF or the ECLK tree
   * - Margin
     - 985
     -

The margin of 985 ps (39 steps) is shared between the two sides of the sample
point. The head and board allocations become requirements on those designs.

Static skew is removed in three stages, so any skew within these limits is
corrected, and skew beyond them makes training fail:

.. list-table:: Deskew range
   :header-rows: 1

   * - Stage
     - Range
     - Source
   * - DELAYF, 128 steps of 25 ps
     - 3,200 ps, more than one unit interval, so every phase is reachable
     - assumed step
   * - Bit slip inside the nibble
     - 0 to 3 bits
     - Specification, Training pattern
   * - Word delay against the framing lane
     - up to 3 words (30 ns) either way
     - link training default

Training measures each lane's eye in steps and must fail when the eye is
narrower than 700 ps, that is 28 steps. The figure covers, on each side of the
chosen step, the drift (150 ps), the jitter tails that a check of 32 words per
step does not see (150 ps, half the allocation) and one step each for the edge
and the centre. With the budget above a lane shows an eye of about 1,310 ps
(52 steps) at training, so the threshold leaves 24 steps.

Relock
~~~~~~

A lost link must relock within 64 line times, 327.7 us. The time is counted
from the moment the loss is detected. The steps below use the defaults of the
link control state machine.

.. list-table:: Relock budget
   :header-rows: 1

   * - Step
     - Time, us
     - Source
   * - Loss seen (word clock stopped, seen from ctrl)
     - 1
     - Specification, Link loss
   * - Word clock present and steady
     - 2
     - link control default
   * - Edge clock stop and divider reset
     - 0.3
     - link control, 16 ctrl clocks
   * - Training request, 10 bits at 1 Mbaud
     - 10
     - Specification, Head control
   * - Head switches to the training pattern
     - 2
     - assumed, the head has no data sheet
   * - Training, 128 steps of 52 words, slip and skew search
     - 80 (time-out), 67 typical
     - link training defaults
   * - Normal-frame request, 10 bits at 1 Mbaud
     - 10
     - Specification, Head control
   * - Head resumes at its next line, first good frame
     - 16 (time-out)
     - link control default
   * - One attempt, worst case
     - 121.3 (23.7 line times)
     -
   * - Failed attempt, head reset and second attempt
     - 121.3 + 22 + 121.3 = 264.6 (51.7 line times)
     -

One failed attempt still meets the 64-line budget with 12 line times to spare.
A second failed attempt does not, and the swath stays invalid until relock.
Loss detection itself takes longer for some causes (more than CRC_LIMIT failed
lines needs at least five lines), and that time is spent before the budget
starts.

HyperRAM buses
--------------

The six buses run at 150 MHz, so a clock is 6,667 ps and a data half period is
3,333 ps. DQ, RWDS and CS# leave ODDRX1F on the mem clock. CK and CK# are two
LVCMOS18 outputs of ODDRX1F on mem90 with opposite data, so CK lags the data
by a quarter period (1,667 ps) and centres the write data. Reads are captured
by IDDRX1F on the mem clock after a DELAYF on every DQ and RWDS pin, without
DQS logic. Training moves the DELAYF of a bus together.

.. list-table:: Device figures, 1.8 V, 200 MHz class
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tACC, initial access
     - 35 ns
     - HyperRAM model
   * - tCKD, CK transition to DQ valid, maximum
     - 5.0 ns
     - HyperRAM model
   * - tCKDI, CK transition to DQ invalid
     - 4.2 ns
     - HyperRAM model
   * - tCKDS, CK transition to RWDS valid, maximum
     - 5.0 ns
     - HyperRAM model
   * - tDSV, CS# low to RWDS valid
     - 5.0 ns
     - HyperRAM model
   * - tIS, tIH, input setup and hold
     - 0.5 ns, 0.5 ns
     - HyperRAM model
   * - tCSS, CS# setup to the first CK rising edge
     - 4.0 ns
     - HyperRAM model
   * - tCSH, CS# hold after the last CK falling edge
     - 0 ns
     - HyperRAM model
   * - tCSHI, CS# high between transactions
     - 6.0 ns
     - HyperRAM model
   * - tRWR, read-write recovery
     - 35 ns
     - HyperRAM model
   * - tOZ, tDSZ, CS# high to DQ and RWDS high impedance
     - 5.0 ns
     - HyperRAM model
   * - tCSM, CS# low maximum
     - 4 us (industrial), 1 us (industrial plus)
     - HyperRAM model

CS# against a running CK
~~~~~~~~~~~~~~~~~~~~~~~~

The four bottom devices share one CK pair, and either bottom bus may start or
end a transaction while the other is in the middle of one. CK therefore never
stops for a CS# edge. A bus pulses CK in every clock from its first command
clock to its last clock with CS# low, and the shared CK is the OR of the two
buses' pulses. Each bus places its CS# edges between CK edges, so a device
sees CK run without a gap from its first command edge to the end of its
transaction, whatever the other bus does. The top buses use the same
sequencer with their own CK.

Take a clock at the balls to start at the mem rising edge (0). CK rises at a
quarter period (1,667 ps) and falls at three quarters (5,000 ps). CS# leaves an
ODDRX1F, so it can change at 0 or at half a period:

* CS# falls at half a period in the clock before the first command clock. The
  first command edge follows 5,000 ps later. A CK pulse of the other bus may
  rise 1,667 ps before CS# falls and fall 1,667 ps after it.
* CS# rises at 0 in the clock after the last CK clock of the transaction,
  1,667 ps after the last falling edge and 1,667 ps before the next rising
  edge that the other bus may send.
* A read keeps CS# low for one more clock after its last word, with CK
  running, so the device launches one more word. The last word of the burst
  therefore stays valid until tCKDI after the next edge, as every other word
  does, and the extra word is not captured. A write ends on its last word.

The scheme relies on the figures below. The skew between CS# and CK at the
device takes 360 ps on a bottom bus: the DDR output skew (160, HSIO note),
the mem90 phase error (50, assumed), half the mem to mem90 jitter (50,
assumed) and the board mismatch of CS# against the CK tree (100, assumed).
A 45 % duty cycle moves the CK falling edge and the mid-clock CS# edge by
333 ps (assumed duty).

.. list-table:: CS# and CK at the device, bottom bus
   :header-rows: 1

   * - Figure
     - Required
     - Design, less duty and skew
     - Margin
     - Source
   * - tCSS, CS# low to the first CK rising edge
     - 4,000 min
     - 5,000 - 333 - 360 = 4,307
     - 307
     - HyperRAM model, not checked against a data sheet
   * - tCSH, last CK falling edge to CS# high
     - 0 min
     - 1,667 - 333 - 360 = 974
     - 974
     - HyperRAM model, not checked against a data sheet
   * - CS# high after the CK rising edge of the other bus before it falls
     - 500 min
     - 1,667 - 333 - 360 = 974
     - 474
     - assumed, tIH of the other inputs
   * - CS# high ahead of the next CK rising edge after it rises
     - 500 min
     - 1,667 - 360 = 1,307
     - 807
     - assumed, tIS of the other inputs
   * - CK low at CS# fall
     - not required
     - CK may be high
     - none
     - assumed. The device starts at the first rising edge at least tCSS
       after CS# falls and ignores a falling edge before it.
   * - CK edges while CS# is high
     - ignored by the device
     - the other bus's pulses
     - none
     - assumed, the usual rule of a bus with several HyperBus devices
   * - CK gap between CS# fall and the first data edge
     - none
     - none, CK runs in every clock
     - none
     - no data sheet that was read allows a pause there, so none is made
   * - CK after the last word of a read
     - one more clock
     - one clock
     - none
     - assumed. The device continues the linear burst, and at the top of the
       array it fetches one word from elsewhere without harm.
   * - CK while RESET# is low
     - may run or stop
     - stopped low, CS# high
     - none
     - design choice, no requirement read

The top buses see the same figures with 50 ps less board mismatch. The device
model checks the same rules in every testbench run (tCSS 4,000 ps, a 500 ps
gap between a CS# edge and a CK rising edge that belongs to no transaction,
and no CK gap longer than 1.5 half periods before the first data edge).
Rounded to 150 MHz clocks, a write still costs 22 + bytes / 2 clocks, as when
the shared CK was paused for a CS# edge. The extra CK clock at the end of a
read raises a read to 23 + bytes / 2 clocks, which the sizing document uses
under Transaction cost.

Transaction timing
~~~~~~~~~~~~~~~~~~

These figures fix the controller's clock counts at 150 MHz. The clock counts
feed the transaction cost in the sizing document.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Design
     - Margin
   * - tACC 35 ns
     - latency code 6 clocks (40 ns), fixed double latency, so data starts
       2 + 12 clocks after the first CA clock. Code 5 gives 33.3 ns and
       fails.
     - 5 ns
   * - tCSS 4.0 ns
     - CS# falls three quarters of a clock before the first CK rising edge
       (5.0 ns), as derived above
     - 0.3 ns
   * - tCSH 0 ns
     - CS# rises at the start of the clock after the last CK clock, 1.67 ns
       after the last CK falling edge, as derived above
     - 0.97 ns
   * - tRWR 35 ns and tCSHI 6 ns
     - CS# high for 7.5 clocks (50 ns): the clock in which it rises, five
       recovery clocks, the clock that takes the next request and half of
       the next clock. Six clocks (40 ns) would meet tRWR by 5 ns, and the
       controller keeps more.
     - 15 ns
   * - tOZ, tDSZ 5 ns
     - the controller drives DQ again only in the START clock, at least
       6 clocks after CS# rises
     - 35 ns
   * - tCSM 4 us
     - the controller ends a burst before 590 clocks (3.93 us). The longest
       ring transfer, a top read of 87 beats, keeps CS# low for
       0.5 + 14 + 174 + 1 = 189.5 clocks (1.26 us).
     - 67 ns

The devices must be of the industrial grade (tCSM 4 us). An industrial-plus
part allows only 1 us (150 clocks), and every ring transfer would have to be
split.

Write
~~~~~

Data leaves on the mem edges and CK crosses a quarter period later. With a
45 % duty cycle the short half period is 3,000 ps, so the edge leaves 1,667 ps
before it and 1,333 ps after it. Setup is taken on the long side and hold on
the short side.

.. list-table:: Write budget at the device
   :header-rows: 1

   * - Contribution
     - Setup
     - Hold
     - Source
   * - CK edge inside the data half period
     - 1,667
     - 1,333
     - quarter period, assumed duty
   * - FPGA DDR output skew, data to clock
     - -160
     - -160
     - HSIO note, GDDRX2_TX aligned, taken for ODDRX1F
   * - mem90 phase error
     - -50
     - -50
     - assumed, phase steps are whole VCO fractions
   * - Jitter between mem and mem90
     - -50
     - -50
     - assumed PLL figure, half of the peak to peak
   * - CK and CK# crossing shift from two single-ended drivers
     - -80
     - -80
     - assumed, half of the output skew
   * - Board, top bus (CK to DQ matched to 50 ps)
     - -50
     - -50
     - assumed, requirement on the board
   * - Board, bottom bus (CK tree and shared DQ, 100 ps)
     - -100
     - -100
     - assumed, requirement on the board
   * - tIS, tIH
     - -500
     - -500
     - HyperRAM model
   * - Margin, top bus
     - 777
     - 443
     -
   * - Margin, bottom bus
     - 727
     - 393
     -

The CK enable crosses from mem into a falling-edge mem90 register, three
quarters of a period (5,000 ps) after the mem edge, and a rising-edge mem90
register beside the pads then feeds both ODDRX1F. nextpnr reports the crossing
but does not check it. In the out-of-context runs of the sequencer, PHY and CK
outputs (the netlists of ``make ooc-hyperram-bus`` at commit 56dbfad, seeds 1
and 2, static placer and router2) it routed in 0.78 ns to 1.44 ns including
clock-to-output, and those runs reached 214 MHz and 244 MHz on mem for a top
bus and 250 MHz and 215 MHz for a bottom bus against the 200 MHz aim. With the
controllers attached (``make ooc-hyperram``) it took 1.45 ns to 2.12 ns. The
placed full design has not been checked.

Read
~~~~

The device launches each byte from a CK edge, so the byte is valid from tCKD
after one CK edge until tCKDI after the next. At one device and one moment the
eye at its balls is therefore the half period less (tCKD - tCKDI). The shorter
half period of a 45 % duty cycle limits it.

.. list-table:: Read eye at the IDDRX1F, one device
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - Short CK half period, 45 % duty
     - 3,000
     - assumed duty
   * - tCKD maximum
     - -5,000
     - HyperRAM model
   * - tCKDI
     - +4,200
     - HyperRAM model
   * - Valid window at the device, tDV
     - 2,200
     -
   * - IDDRX1F setup 305 and hold 197
     - -502
     - Trellis speed 8
   * - Skew between the nine pins of a bus (board 100, FPGA inputs and
       DELAYF 50)
     - -150
     - assumed, one delay setting serves the whole bus
   * - Jitter between mem and mem90 over the round trip
     - -100
     - assumed PLL figure
   * - Eye left at the capture flip-flops
     - 1,448 (57 steps)
     -
   * - Required by training
     - -500 (20 steps)
     - derived below
   * - Margin, top bus
     - 948 (37 steps)
     -

Training runs at start-up and between swaths, so the sample point must stay
inside the eye until the next training. The specification's training failure
threshold is a measured eye of 20 DELAYF steps (500 ps at 25 ps a step), so
training must fail, and say so, below it. The figure covers, on each side of
the chosen step, drift between trainings of 150 ps (assumed, since the data
sheet gives tCKD only as one bound over process, voltage and temperature
together), 50 ps of jitter tails that the short training reads do not see, and
one step each for the edge and the centre. A trained delay must also keep at
least 10 steps from each measured edge, counting the ends of the DELAYF range
as edges.

The DELAYF range (3,200 ps) is slightly shorter than the half period
(3,333 ps). An eye split by the end of the range is found again one half
period later through the choice of capture edge, so at least 29 steps of one
eye are always reachable.

On a bottom bus the two devices share every DELAYF, and only the capture edge
and cycle are chosen per device. The shared eye is the single-device eye less
the CK tree mismatch (200 ps, assumed) and less the offset between the two
devices' data timing, taken modulo a half period. The shared eye reaches
20 steps only while that offset is at most 748 ps. The data sheets do not
bound the difference between two devices at one temperature (the tCKD bound
covers all parts and conditions), so a bottom bus can fail training on a
board whose parts differ more. The controller then reports the failure, as
the specification requires. This is an open item for the board.

RGMII
-----

The PHY adds the clock delay in both directions, as the pin plan states. The
engine therefore sends TXC edge-aligned with TXD and TX_CTL from ODDRX1F on
eth_tx, and it captures RXD and RX_CTL on rgmii_rxc with IDDRX1F and no input
delay. The clock period is 8 ns and each edge carries data.

.. list-table:: Transmit, skew at the engine's balls
   :header-rows: 1

   * - Contribution
     - Value
     - Source
   * - TskewT allowed, data to clock, either way
     - 500
     - RGMII 2.0
   * - FPGA DDR output skew, data to clock
     - -160
     - HSIO note, taken for ODDRX1F
   * - Board trace mismatch of TXD and TX_CTL to TXC
     - -50
     - assumed, requirement on the board
   * - Margin, either way
     - 290
     -

TXC is an ODDRX1F with data 1 and 0, so its duty cycle is that of eth_tx.
RGMII 2.0 requires 45 % to 55 %, which the assumed PLL figure meets only at
its bounds (open item).

On receive the PHY, with its internal delay, holds each data nibble valid
1.2 ns before and 1.2 ns after each RXC edge at its balls (TsetupT and TholdT,
RGMII 2.0), and the board takes 50 ps (assumed), which leaves 1,150 ps on each
side at the engine's balls. The IDDRX1F needs 305 ps of setup and 197 ps of
hold at its own pins (Trellis speed 8). Both RXC and the data pass the same
LVCMOS25 input buffer (826 ps to 876 ps, Trellis speed 8), but RXC then runs
through the PCLK path, a DCC and the global network. Let D be that extra clock
insertion delay. Capture works only for

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
   * - Setup
     - 1,150 + D >= 305, so D >= -845 ps
   * - Hold
     - 1,150 - D >= 197, so D <= 953 ps

nextpnr reports no insertion delay for a global clock from a PCLK ball, and the
Trellis database holds no delay for the global network, so D is unknown. A
global clock insertion of more than 953 ps is likely, and then receive fails
hold. The usual cure on ECP5 is a DELAYF or DELAYG on RXD and RX_CTL that
delays the data by about D. That adds no pin and leaves the pin plan as it
is. This is an open item with a negative margin until D is measured or the
delay is added.

Configuration flash
-------------------

The SPI master runs in the ctrl domain at 50 MHz and spends four ctrl clocks on
every bit, so SCK is 12.5 MHz (80 ns a bit). MOSI changes with the falling edge
of SCK, SCK rises two ctrl clocks later, and MISO is sampled two ctrl clocks
after the falling edge, just before the rising edge. SCK leaves through USRMCLK
on the dedicated MCLK pin. Its delay against the other flash pins is not in the
sources (assumed within 10 ns either way). The rate is chosen so that every
setup and hold exceeds one ctrl clock even with that unknown delay. A higher
rate gains nothing, because flash writes arrive through the register bus at
four bytes per request with one request outstanding.

The flash figures are assumed typical values of a 1.8 V quad SPI NOR flash
rated for 104 MHz or more, because no 1.8 V flash data sheet was in the
material available. You must check them against the part fitted. The margins
are large enough that any such part fits.

.. list-table:: Flash timing at 12.5 MHz, ns
   :header-rows: 1

   * - Check
     - Available
     - Required (assumed)
     - Margin
   * - MOSI setup to SCK rising, tDVCH
     - 40 - 10 (USRMCLK) = 30
     - 2
     - 28
   * - MOSI hold after SCK rising, tCHDX
     - 40 - 10 = 30
     - 3
     - 27
   * - MISO valid before the sample, from SCK falling
     - 40 - 10 (USRMCLK) - 1.5 (input buffer and setup) = 28.5
     - tCLQV 7
     - 21.5
   * - CS# low to first SCK rising, tSLCH
     - 40
     - 5
     - 35
   * - Last SCK rising to CS# high, tCHSH
     - 40
     - 5
     - 35
   * - CS# high between commands, tSHSL
     - 300 (15 ctrl clocks)
     - 50 (after program or erase)
     - 250
   * - SCK rate for the plain read command (03h)
     - 12.5 MHz
     - 50 MHz maximum
     - 4 times

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Status
     - What closes it
   * - DELAYF step
     - assumed 25 ps. Every step count here (28 for the link, 20 for the
       HyperRAM buses) scales with it. A smaller real step makes the
       thresholds too lenient.
     - the ECP5 data sheet figure, or a measurement of the step on the board
   * - ECP5 PLL duty cycle and jitter
     - assumed 45 % to 55 % and 100 ps. The 150 MHz outputs use an odd
       divider (5), whose duty cycle is not known.
     - the data sheet figure or a measurement
   * - RGMII receive hold
     - negative or unknown, D not known
     - a data delay on RXD and RX_CTL, or a measured D below 953 ps
   * - Bottom-bus shared eye
     - holds only while the two devices differ by at most 748 ps modulo a
       half period, which no data sheet bounds
     - board measurement. A failing bus reports the failure at training.
   * - CK enable transfer from mem to mem90
     - 0.91 ns to 1.16 ns routed out of context against 5,000 ps, not yet
       read from a placed full design
     - the crossing check of the full place and route
   * - HyperRAM figures
     - taken from the S27KS0642 200 MHz set for the 256 Mb part
     - the fitted part's data sheet
   * - CS# against a running CK
     - assumed that a deselected device ignores CK, that CS# may fall while
       CK is high, and that a read may run one word past its end. The tCSS
       margin is 307 ps.
     - the fitted part's data sheet, interface timing and bus sharing
       sections
   * - CS# low before the first mem clock
     - the CS# ODDRX1F holds 0 from configuration until the mem clock runs,
       while RESET# is low. Assumed harmless.
     - the data sheet's power-up and reset rules, or a CS# pull-up with the
       register released later
   * - Head and board allocations
     - head jitter 300 ps, clock duty distortion 100 ps, board 50 ps to
       150 ps
     - the head and board designs must meet them
   * - ECP5 LVDS input thresholds
     - not found in the sources. The budget assumes TIA/EIA-644 levels at
       the head and at the receiver.
     - the ECP5 data sheet, sysI/O differential DC characteristics
   * - Flash and USRMCLK figures
     - assumed
     - the fitted flash's data sheet, the ECP5 data sheet
