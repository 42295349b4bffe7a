Release checks
==============

Two simulations of the whole engine run at a release and stay out of CI
because they take tens of minutes each. The four-state run starts the RTL of
``d2d_top`` from configuration in Icarus and shows that no output pin and no
output enable is unknown once the resets are released. The netlist smoke test
runs the synthesized netlist in Verilator through a short scenario with a
planted defect and compares the engine's records with the bit-exact model.
Both use the project's models of the sensor head, the HyperRAM devices, the
RGMII PHY and the ECP5 primitives.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulator
     - Design
     - Run time
   * - ``make fourstate``
     - Icarus 13
     - RTL (``RTL_ALL``) with ``tb/prims``
     - 20 min
   * - ``make netlist-smoke``
     - Verilator 5.046
     - ``build/syn/d2d_top.json`` written as Verilog
     - 50 min
   * - ``make fourstate-bad``
     - Icarus 13
     - RTL with the eth_tx reset net undriven
     - 23 min
   * - ``make netlist-smoke-bad``
     - Verilator 5.046
     - netlist with ``rec_data[5]`` tied to 0
     - 50 min
   * - ``make netlist-smoke-rtl``
     - Verilator 5.046
     - the smoke harness on the RTL
     - 7 min

The run times were taken on the development machine with two compile jobs.
Everything goes to ``build/release``. The netlist targets start from the
``synth`` target, so they also run synthesis (6 min) when the RTL has changed.

Place and route seeds
---------------------

``make release`` places and routes the committed seed (``SEED``, 1) and
seeds 2 to 4 side by side, and each seed runs the sign-off checks of
``make pnr``: utilization against the ceiling, global nets, every clock's
setup and hold, and the crossing check on the routed delays. Each seed leaves
the exit status of its checks in ``build/pnr/seedN/checks.status``, and
``scripts/release_gate.py`` stops the release unless the committed seed and at
least one other seed pass every check. A seed without a status file fails.

Four-state start-up run
-----------------------

The testbench ``tb/fourstate/tb_fourstate.sv`` instantiates the real top level
with its three PLL models on a 25 MHz oscillator, so every clock comes from the
PLLs as on the board. The inputs are held idle:

* The head model sends idle words, with its forwarded clock running. It still
  obeys the head control commands, so the link trains and locks on idle.
* The eight HyperRAM models answer what the controllers ask during power-up
  and training. Their arrays are cut to 2^16 words, which the start-up
  traffic does not reach beyond.
* The RGMII PHY model sends the in-band idle status on a running RXC. Nothing
  stands behind it, so the engine receives no frame.
* The pulls of the constraints file are applied: pull-down on every HyperRAM
  DQ and RWDS, pull-up on ``eth_mdio`` and ``flash_miso``.

The simulation starts at configuration and runs through the power-on count of
2^16 oscillator periods (2,621.4 us), the PLL locks and the release of every
domain reset. It then runs for a window of ``FOURSTATE_WINDOW_US`` (300 us by
default), which covers the HyperRAM power-up wait of 150 us, the first read
training of every bus and the training of the sensor link.

Every signal below must be 0 or 1 from the release of the last domain reset to
the end of the window, and every domain must be out of reset at both ends of
the window. A Z on an output counts as unknown, because every output here must
drive. For each group the log gives the first defined time, which is when its
last bit left X or Z for good.

.. list-table:: Watched signals and their first defined time
   :header-rows: 1

   * - Group
     - Bits
     - First defined
   * - hr_cs_n[3:0]
     - 4
     - 0
   * - hb_cs_n[3:0]
     - 4
     - 0
   * - hr_ck[3:0], hr_ck_n[3:0]
     - 8
     - 0
   * - hb_ck, hb_ck_n
     - 2
     - 0
   * - hr_reset_top_n, hr_reset_bot_n
     - 2
     - 0.620 us
   * - head_ctrl
     - 1
     - 0.627 us
   * - rgmii_tx_ctl
     - 1
     - 0.637 us
   * - rgmii_txc
     - 1
     - 0
   * - rgmii_txd[3:0]
     - 4
     - 0.645 us
   * - eth_reset_n
     - 1
     - 0.647 us
   * - eth_mdc
     - 1
     - 0.629 us
   * - fpga_reload_n
     - 1
     - 0.647 us
   * - flash_cs_n
     - 1
     - 0.647 us
   * - flash_mosi, flash_wp_n, flash_hold_n
     - 3
     - 0.647 us
   * - led[1:0]
     - 2
     - 0.647 us
   * - T of RWDS and DQ[7:0], buses 0 to 5
     - 54
     - 0.627 us
   * - mdio_enable
     - 1
     - 0.629 us
   * - domain resets (ctrl, word, px, mem, corr, eth_tx, eth_rx)
     - 7
     - 0.627 us

The output enables are the T inputs of the 54 BB pads of the HyperRAM buses
(``g_pin[p].out_tristate`` in each PHY, RWDS and DQ[7:0]) and
``mdio_enable`` of the MDIO pad.

.. code-block:: text

   make fourstate
   make fourstate FOURSTATE_WINDOW_US=1000

The log is ``build/release/fourstate/fourstate.log`` and ends with the count
line. The target fails when Icarus cannot compile the top level, when vvp
stops with an error or a time-out (``FOURSTATE_TIMEOUT``, 7,200 s), or when a
check fails.

Netlist smoke test
------------------

The netlist is the JSON that the ``synth`` target leaves in
``build/syn/d2d_top.json``. A separate Yosys run reads it and writes it with
``write_verilog -noattr``, so the simulated netlist is the one that place and
route gets. Yosys maps 36-bit memories to DP16KD in its 36-bit pseudo
dual-port mode, which the primitive model does not cover, so that run renames
those cells to ``DP16KD_X36`` (``tb/netlist/DP16KD_X36.sv``). That wrapper
keeps each 18-bit half of a word in an 18-bit DP16KD of the primitive model
and refuses initial contents. The netlist logic is not changed.

.. list-table:: Cells of the netlist and their models
   :header-rows: 1

   * - Cell
     - Count
     - Model
   * - TRELLIS_FF
     - 38,181
     - ``cells_sim.v`` (Yosys), also the pad registers OFS1P3DX and IFS1P3DX, which synthesis maps to it
   * - LUT4
     - 32,238
     - ``cells_sim.v``
   * - CCU2C
     - 5,399
     - ``cells_sim.v``
   * - PFUMX
     - 3,192
     - ``cells_sim.v``
   * - TRELLIS_DPR16X4
     - 732
     - ``cells_sim.v``
   * - L6MUX21
     - 5
     - ``cells_sim.v``
   * - $_TBUF_ (eth_mdio)
     - 1
     - ``simcells.v`` (Yosys)
   * - DP16KD, 36-bit
     - 103
     - ``tb/netlist/DP16KD_X36.sv`` over ``tb/prims/DP16KD.sv``
   * - DP16KD, 1, 2, 9 and 18-bit
     - 31
     - ``tb/prims``
   * - MULT18X18D
     - 36
     - ``tb/prims``
   * - ODDRX1F
     - 70
     - ``tb/prims``
   * - DELAYF
     - 68
     - ``tb/prims``
   * - IDDRX1F
     - 59
     - ``tb/prims``
   * - TRELLIS_IO (HyperRAM BB)
     - 54
     - ``tb/prims``
   * - IDDRX2F
     - 9
     - ``tb/prims``
   * - EHXPLLL
     - 3
     - ``tb/prims``
   * - ECLKSYNCB, CLKDIVF, USRMCLK
     - 1 each
     - ``tb/prims``

The cells that Yosys's ``cells_sim.v`` does not simulate are covered as
follows. Its DP16KD holds only the port list, and MULT18X18D has no model
there at all, so both come from ``tb/prims``. Its TRELLIS_IO tests
``T === 1'bz``, which Verilator rejects, so the project's TRELLIS_IO is used.
The primitive models are read first and ``cells_sim.v`` as a library after
them, with ``-Wno-MODDUP``, so the first definition wins.

The testbench ``tb/netlist/tb_netlist.sv`` connects the head, the eight
HyperRAM devices and the PHY with the host as the top-level testbench does,
with lane skews of 0 to 26 taps and 0 to 2 whole bits at the head and read
delays of 60 to 108 taps in the devices. The harness ``tb/netlist/smoke.cpp``
uses only the pins, so it needs no internal names of the netlist. It runs the
scenario below and prints a line for every check.

.. list-table:: Scenario
   :header-rows: 1

   * - Step
     - Checks
   * - Power-on count and PLL locks, ARP requests every 100 us until the
       engine answers
     - ARP reply
   * - Register read of the identification register, write and read of the
       scratch register
     - 0x43443244, the written value
   * - Poll the link STATUS register
     - LOCKED within 2 ms
   * - Poll the STATUS of the eight HyperRAM controllers
     - each READY and not FAILED within 2 ms
   * - Write thresholds, the offsets table, the link CRC limit and the
       geometry of the ``tb`` preset
     - geometry and table entry 1 read back
   * - Stream one swath of three dies (48 lines, 25,152 words) from the
       bit-exact model with one planted 3x3 defect on the test die (seed 1,
       line 1,025, column 1,628, bottom bus 4)
     - every record byte against the model (except the crops-dropped field
       and the log overflow flag of the swath record), the crop with its top
       line and left column, and the defect and swath record counters
   * - End of run
     - no error in any HyperRAM model, the head model, the PHY model and the
       host

.. code-block:: text

   make netlist-smoke

Writing the netlist takes 15 s. The Verilator build takes 35 min with two jobs
(66 to 75 min with one) and needs about 4 GB of memory, and the run takes 14 to 19 min for
3.6 ms of simulated time. The log is ``build/release/netlist/good/smoke.log``.
The target fails when synthesis, the netlist writing or the Verilator build
fails, when the run ends without a clean count line, or after
``NETLIST_TIMEOUT`` (10,800 s). ``make netlist-smoke-rtl`` builds and runs the
same harness on the RTL in about 7 min.

The first column of results below uses the ODDRX1F model in ``tb/prims``, the
second the corrected model described under known problems. The same harness on
the RTL gives the same records and the same counts in every HyperRAM model
with either ODDRX1F model, so synthesis kept the behaviour that the scenario
sees.

.. list-table:: Results of the smoke scenario
   :header-rows: 1

   * - Check
     - Netlist, ``tb/prims``
     - Netlist, corrected ODDRX1F
   * - ARP reply
     - pass, at 2,701.3 us
     - pass, at 2,701.3 us
   * - Identification and scratch registers
     - pass
     - pass
   * - Sensor link locked
     - pass
     - pass
   * - Eight controllers trained
     - pass, delays 67, 64, 58, 52, 52, 52, 46, 46
     - pass, same delays
   * - Geometry and offsets table
     - pass
     - pass
   * - Record count
     - fail, 1 of 2
     - pass
   * - Defect record
     - fail, not sent
     - pass, bit-exact
   * - Swath record
     - fail, received as record 0 with no defect
     - pass, bit-exact
   * - Crop
     - fail, none
     - pass, record 0, top line 1,017, left column 1,620
   * - Record counters
     - fail, 0 and 1
     - pass, 1 and 1
   * - HyperRAM models without error
     - fail, 2,870 errors
     - pass
   * - Head, PHY and host models without error
     - pass
     - pass
   * - Count line
     - 17 passed, 6 failed
     - 23 passed, 0 failed

Bad runs
--------

Each check has a bad target that must fail, and the bad target passes only when
it does.

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Expected failure
     - Result
   * - ``fourstate-bad``
     - ``FOURSTATE_UNDRIVEN_RESET`` forces the eth_tx reset net to Z from time
       0, and the run stops at 3 ms
     - ``FAIL rgmii_txd``
     - fails as required: 20 passed, 5 failed (every domain out of reset,
       rgmii_txd, eth_mdc, eth_mdio enable, domain resets)
   * - ``netlist-smoke-bad``
     - ``connect -set rec_data[5] 1'b0`` in the netlist writing run, which
       clears bit 5 of every record word between extraction and the host link
     - ``FAIL swath record 1 matches the model: differs``, after the register
       checks passed
     - fails as required with the corrected ODDRX1F model (below): 21 passed,
       2 failed, byte 12 of the defect record 0xC1 for 0xE1 and byte 8 of the
       swath record 0xC8 for 0xE8

Configuration flash image
-------------------------

``make release`` builds the configuration flash image right after the
bitstream and checks it. ``make flash-image`` does the same on its own, from
``build/pnr/d2d_top.bit``, and writes ``build/flash/d2d_top_flash.bin``, a
16 MiB file that you program into the flash at address 0. The layout is the
one of the specification, section "Configuration flash".

Two ``ecpmulti`` runs build the image. The first places the primary and the
golden bitstream and sets their next boot addresses. The second places the
golden bitstream three times with ``--golden``, and only its last page, the
jump page, is kept. The installed ``ecpmulti`` writes the jump page only
together with a third bitstream, because without ``--address`` it stops on
``std::out_of_range``. The bytes of the two runs are joined with ``dd`` on a
file of 0xFF bytes.

``scripts/check_flash_image.py`` then reads the layout table from the
specification and checks the image.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Layout
     - primary region from 0, golden region above the primary region, both
       on 64 KiB boundaries, jump page in the last page
   * - RTL
     - every ``PRIMARY_SIZE`` in ``flash_spi``, ``global_regs``,
       ``ctrl_unit`` and ``d2d_top`` equals the primary region
   * - Size
     - the image fits the flash and reaches the jump page
   * - Each bitstream
     - its header follows one erased page after its address, it ends inside
       its region, and the rest of the region is erased
   * - Jump
     - the jump command reads with 0x03 from the golden address, which lies
       above the primary region
   * - Unpacking
     - ``ecpunpack`` reads both bitstreams with every frame CRC, both are for
       the LFE5U-85F, and the next boot address is the golden address in the
       primary and 0 in the golden image

An image is taken to end where a whole page of 0xFF bytes begins. The two
unpacking runs take about 10 s each and run side by side. They are left out
when a layout check has already failed.

``make test-flash-image`` builds a small test design
(``tests/cases/flash/blink.sv``) in about 5 s, makes its flash image, checks
it and then checks five bad images that
``tests/cases/flash/make_bad_images.py`` makes from it. Each bad image must
fail with its own message. It runs in CI, in 38 s with the field update test
beside it on the loaded development machine (commit c51e92f).

.. list-table:: Image check on the test design, commit c51e92f
   :header-rows: 1

   * - Image
     - Change from the good image
     - Result
   * - good
     - none
     - pass, each bitstream 1,927,721 bytes with 2,266,327 bytes spare in its
       region
   * - ``truncated``
     - cut 1 MiB after the golden address
     - fails, the image does not reach the jump page (and the missing bytes
       count as a golden region that is not erased)
   * - ``jump_elsewhere``
     - jump address 0x80_0000
     - fails, the jump does not go to the golden address
   * - ``golden_in_primary``
     - golden bitstream and jump moved to 0x3F_0000
     - fails five checks: the primary region is not erased after its image,
       the golden region has no header at 0x40_0100 and no sync word, and
       the jump goes to 0x3F_0000 in the primary region
   * - ``primary_erased``
     - primary region erased
     - fails, no primary image
   * - ``golden_frame_flipped``
     - one bit flipped 1 MiB into the golden bitstream
     - fails, ``ecpunpack`` reports a CRC error

The release image itself has not been built yet, because no routed release
bitstream exists at this commit.

Known problems
--------------

The ODDRX1F model in ``tb/prims`` drives ``Q = SCLK ? first : second`` and
updates ``first`` with a non-blocking assignment, so at the rising edge after
the last CK pulse of a burst Q shows the old D0 for one delta cycle. CK gets a
pulse of zero width, and CK# a matching one. An Icarus run of
``hyperram_clock_out`` with three requested pulses shows a fourth:

.. code-block:: text

   69993 ck=1 ck_n=0
   73326 ck=0 ck_n=1
   76659 ck=1 ck_n=0
   76659 ck=0 ck_n=1

Every HyperRAM model reports it as CLOCK_PERIOD ("CK half period of 0 ps"),
128 times per device during the start-up training. On the shared bottom CK
the pulse of one bus lands a quarter period after the other bus lowers CS#, so
that device takes it as its first command clock. It reports CS_SETUP ("first
CK rise 1667 ps after CS# fell"), RESERVED_BITS and REGISTER errors, and
devices 4 to 7 count 48 or 49 writes where the controllers issued 25. In the
smoke scenario this loses the planted defect, which lies on bus 4. The RTL run
(``make netlist-smoke-rtl``) fails the same six checks with the same counts,
so the fault is in the model and not in synthesis. With an ODDRX1F model that
registers its output once per clock edge, kept outside the repository, the RTL
and the netlist pass every check. Until ``tb/prims/ODDRX1F.sv`` changes,
``make netlist-smoke`` and ``make netlist-smoke-rtl`` fail. The bad netlist
was run only with the corrected model, because with the one in ``tb/prims``
its swath record would not arrive either and the target could not show the
tie-off. The four-state run prints the same CLOCK_PERIOD counts, which are not
one of its checks.

The DP16KD model in ``tb/prims`` refuses DATA_WIDTH 36, which Yosys uses for
103 of the 134 DP16KD cells. ``DP16KD_X36`` stands in until the model covers
that mode.

What is not covered
-------------------

* The netlist runs without delays, so it shows that synthesis kept the
  behaviour of the RTL, not that the timing closes.
* The four-state run is an RTL run. Icarus takes the false branch of an
  ``if`` on X, so a control register that is X but enters no output can pass.
  The run does not cover the netlist, the sensor stream or host traffic.
* Before the PLLs lock, the reset synchronizers hold X, because the RTL gives
  them no initial value. The word domain reset therefore reads as released
  from 0.120 us to 0.627 us, until the ctrl reset reaches it. On the device the
  flip-flops start at their set value, so this happens in simulation only.
* Icarus prints 24 notes on constant selects in ``always_*`` processes of the
  px units. They widen the sensitivity lists and do not change the results.
