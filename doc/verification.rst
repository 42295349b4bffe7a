Top-level verification
======================

The top-level testbench runs the real top level, ``d2d_top`` with every
source under ``rtl/``, in Verilator and surrounds it with the testbench
models: the 25 MHz oscillator, the sensor head with eight skewed lanes and a
drifting clock, eight HyperRAM devices with their own CK-to-DQ delays, and
the RGMII PHY with the image computer behind it. The bit-exact model
generates the wafer of a scenario, and the head sends the model's own link
words. The testbench then drives the engine as a user would, through
register accesses from the host, and compares everything that the engine
reports with the model's expected results.

Files
-----

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``tb/top/tb_top.sv``
     - the SystemVerilog top: engine, models, knobs, probes and the DPI calls
   * - ``tb/top/bench.hpp``, ``bench.cpp``
     - the harness: scenario settings, word feed, register access, bring-up,
       comparisons and the closing count
   * - ``tb/top/scenarios.cpp``
     - the scenario scripts
   * - ``tb/top/task.hpp``
     - the coroutine type that the scripts are written in
   * - ``tb/top/crossing_watch.sv``, ``crossing_watch_test.sv``
     - the count of transfers at a crossing's px end around a reset, and its
       self-test
   * - ``tb/top/main.cpp``
     - the Verilator main loop and the DPI glue
   * - ``tb/top/run_scenarios.sh``
     - runs several scenarios side by side and prints the summary
   * - ``tests/cases/top/*.txt``
     - one scenario per file
   * - ``mk/top.mk``
     - ``test-top``, ``test-top-checker``, ``test-top-bad`` and
       ``test-top-coverage``

A scenario file holds the keys of the bit-exact model (see its README), which
set the wafer, the link impairments and the engine configuration, and keys
that start with ``bench.`` for the testbench.

.. list-table:: Testbench keys
   :header-rows: 1

   * - Key
     - Meaning
   * - ``bench.name``, ``bench.script``
     - the scenario's name in the log and the script it runs
   * - ``bench.limit_us``
     - simulated time after which the run stops and fails
   * - ``bench.head_ppm``
     - head clock offset against the oscillator
   * - ``bench.head_skew_taps``, ``bench.head_skew_bits``
     - arrival delay of data lanes 0 to 7 and the framing lane, in DELAYF
       taps of 25 ps and in whole bits
   * - ``bench.memory_delay``, ``bench.memory_eye``
     - CK-to-DQ delay and read eye of devices 0 to 7, in taps (eye 0 is the
       whole half period)
   * - ``bench.memory_collision``, ``bench.memory_timing``
     - refresh collision period of each device, and the value written to
       each controller's TIMING register before the traffic
   * - ``bench.narrow_delay``, ``bench.narrow_eye``
     - the devices whose shared eye the training scenario narrows
   * - ``bench.reset_after_lines``, ``bench.reset_hold_us``,
       ``bench.reset_domains``
     - when the resets scenario starts its resets, how long each hold lasts,
       and which domains it holds (px, mem, corr, word and eth by default)
   * - ``bench.losses``
     - link losses that the loss scenario expects
   * - ``bench.host_faults``
     - frames that the host loses, repeats or corrupts, for example
       ``engine records 3 drop, host acknowledge 4 drop`` (direction, frame
       kind, occurrence, action)
   * - ``bench.resend_timeout_us``
     - RESEND_TIMEOUT written before the stream (1,000 us after reset)
   * - ``bench.burst_records``, ``bench.burst_lines``
     - the record burst that the wafer must reach, in records a line over a
       number of consecutive output rows
   * - ``bench.label_limit``
     - blobs that the labeller keeps open at once
   * - ``bench.mem_after_lines``, ``bench.px_after_lines``
     - lines after which the inflight scenario holds mem and then px
   * - ``bench.quiet_us``
     - time without a record after which the drain looks at the log (200 us)
   * - ``bench.end_reset_delay_us``
     - time from the last line of the swath entering px to the px hold of
       the crop_end scenario
   * - ``bench.phy_reset_clocks``, ``bench.phy_release_limit_us``
     - the ctrl clocks to which the link_control scenario cuts the PHY's
       reset count, and how long it waits for eth_reset_n to rise after
       RESET_HOLD bit 5
   * - ``bench.stop_clocks``, ``bench.stop_rounds``, ``bench.stop_attempts``
     - the stops of the writestop scenario, listed in word clocks after the
       word crossing sends the write, how many times the list runs, and how
       many writes a stop gets when it lands on another clock (3)
   * - ``bench.lead_clocks``
     - the first and last aim of the writeloss scenario, in word clocks by
       which the word window takes the write ahead of its reset
   * - ``bench.relock_limit_us``
     - how long writestop and writeloss wait for the link to lock again after
       each write (500 us)

How a run works
---------------

Every scenario brings the engine up the same way. The host sends an ARP
request and reads the identification register. It sends an acknowledge on
the data port, so that the engine learns where records go, and writes the
thresholds, the offsets table and the geometry registers (pitch, ring slots,
block length, alignment line), reading each back, while the sensor link locks
and the controllers train. It then waits for the lock, writes the CRC limit
and waits until every controller has trained. Only then does the head start
the model's word stream. While the engine asks for
training, the head holds the stream, and it resumes at the next frame, as the
model's README describes. A word that the model marks as clock-stopped stops
the head's clock for that word time.

After the last word the testbench waits until every expected record has
arrived, or until no record has come for 200 us. It then reads LOG_NEXT and
waits on while the log still owes records or the last swath record has not
arrived, for at most two more such periods without a new record. It then
reads the engine's counters and compares. Each comparison is one check. The log prints a line
for every check with PASS or FAIL and, at the end, the failed checks again
and the line ``N passed, M failed``. A run that stops on an exception, that
passes its time limit, or that ends without its count line has failed.

.. list-table:: Comparisons
   :header-rows: 1

   * - Check
     - Rule
   * - line descriptors
     - Every 96-bit descriptor from the link receiver into the px domain
       equals the model's, in order. After a descriptor with the lost flag
       the rest of that swath is skipped, because it depends on how fast the
       engine relocks.
   * - offsets in effect
     - For every registration descriptor, TX, TY, EX and EY equal the
       model's offsets of the block in effect at that live line, and the
       test line, the earlier row and the swath's first line follow from
       them. This covers the switch at line D of every block.
   * - records
     - Records are taken in number order. The model groups the records that
       close on one output row, and each group is compared as a set sorted by
       first row and first column, with consecutive numbers. In a swath
       record the crops-dropped field and the overflow flag are left out,
       because they depend on the host link.
   * - crops
     - Every crop that arrived equals the model's crop of the matching
       record. Records of one closing row take the crop allowance in any
       order, so a crop may belong to a record that the model's allowance
       left without one, and the model keeps those crops too, but no closing
       group may have more crops than the model grants it. Defect records
       without a crop must equal, in number, the crops dropped that the swath
       records report, which count the allowance's drops as well. In a
       scenario judged whole, the granted crops that did not arrive must
       equal the crop queue's drop counter (CROPS_DROPPED).
   * - counters
     - Failed, missing and dropped lines, link losses, suppressed pixels,
       defect and swath records and the next record number equal the
       model's counters. Crops captured at the extraction equal the model's
       granted crops, and crops dropped there equal the model's allowance
       drops.
   * - models
     - The HyperRAM models, the head model, the PHY model and the host report
       no error.
   * - numbering
     - The host holds every record once, record ``i`` carrying number ``i``.
   * - swath flags
     - The swath record of a swath has the valid and overflow flags that the
       scenario expects.
   * - records kept
     - For a swath that loses records on purpose, every defect record that
       arrived equals a model record of the same or a later closing group
       than the one before it, so the engine invents and reorders none.
   * - records near the model
     - For a swath whose rows a reset cut, every defect record that arrived
       overlaps a model defect of that swath within two rows and columns, so
       no defect comes from rows built from lost reads.
   * - crossings in reset
     - No transfer is taken at the px end of a domain's crossings while that
       domain is in reset (crops and log answers to eth_tx excepted, which
       the px end drops by design).

Scenarios
---------

The test geometry is the specification's: 2,048-pixel lines, a pitch of 16
lines, blocks of 32, D of 16 and a ring of 48 slots, except where a scenario
says otherwise. Each swath's first two dies and its last die are not
inspected, so a swath needs five dies to inspect two.

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it does
     - Design review rows
   * - ``basic``
     - Three swaths of 6, 5 and 6 dies, the second mirrored, with planted
       defects and an offsets table that changes from block to block. The
       head runs 300 ppm fast with every lane skewed, and the devices have
       eight different delays.
     - DR-02
   * - ``stalls``
     - Two swaths with every controller's bursts cut to 48 beats and its
       recovery raised to 10 clocks, so each line costs two bursts per chunk
       and the slots borrow bus time. The head runs 250 ppm slow.
     - none
   * - ``errors``
     - Line CRC errors in dies that then act as live die, test die and
       earlier reference, a failed CRC on the last line of a swath, a flipped
       line-number bit, a flipped CRC field and a missing line.
     - DR-08, DR-13
   * - ``loss``
     - The head clock stops for 300 words in the middle of swath 1. The link
       must relock within 64 line times (RELOCK_TIME) with one loss counted,
       and swath 2, behind the invalid swath, must match the model.
     - DR-07, DR-11
   * - ``resets``
     - A register read while the head clock is stopped must end with status
       1 after the time-out. Then, during swath 1, the px, mem, corr and word
       domains are each held alone through the hold register, with an access
       while held and one right after the release, and eth_tx is held by its
       timed pulse while the host repeats its request. No transfer may cross
       at the px end of a held domain's crossings. Swath 0 must match
       exactly, the last swath by content, and the offsets of every swath but
       swath 1.
     - DR-06, DR-14
   * - ``largest``
     - A ring of 80 slots at pitch 31 with integer offsets of -8 lines in TY
       and EY, so 2P + 2A + 2 equals the ring size. The wafer has large flat
       tiles (feature scale 2, one gray level), so the misregistration of 8
       lines against the true offsets gives about 70 records, not 2,000.
     - DR-05
   * - ``training``
     - Training with the two devices of each bottom bus at different delays
       and read eyes of 96 steps, then bus 5 with a shared eye of 4 steps,
       which must be reported as a failure in the status of controllers 6
       and 7, then the eyes restored and trained again for one swath of five
       dies that must match the model.
     - DR-04
   * - ``records``
     - A swath of four dies with GAIN 0 and the region floors at 11 and 12,
       so that noise alone made 1,292 records in 30 inspected lines, at least
       the 40 records a line for 31 lines that the record log must take
       without a drop (Sizing, Bursts), before the labeller's limit of 12
       runs a row. Under that limit it makes 236, and the check of the burst
       fails until the wafer is redrawn. The host loses records frames 3 and
       25, repeats frame 9, corrupts the FCS of frame 14, and loses its
       fourth acknowledge and its first resend request, with RESEND_TIMEOUT
       at 100 us. Every record must arrive once and in order, match the
       model, and the swath must end valid without an overflow.
     - DR-03
   * - ``overflow``
     - A swath of six dies at FLOOR 6, which made about 80 records a line
       for 62 lines, beyond the staging buffer, before the labeller's limit
       of 12 runs a row. Under that limit it makes 317 records and no longer
       overflows, so its two overflow checks fail until the wafer is redrawn. The swath must end invalid with the
       overflow flag, the dropped records must be counted, every record
       taken into the log must reach the host, and those that arrive must be
       the model's with the dropped ones left out.
     - DR-03
   * - ``labeller``
     - A swath of three dies at FLOOR 3, dense enough that most rows have
       more than the 12 runs that the labeller takes (Specification,
       Labeller limits). The runs dropped must equal the model's, and
       everything else must match the model.
     - DR-10
   * - ``inflight``
     - The mem domain held for 5 us at line 40 of swath 0 (of 7 dies),
       while the registration collects rows, and the controllers must serve
       again before swath 1 begins. Then the host stops acknowledging, loses
       the next records frame, and the px domain is held at line 20 of swath
       1, so that the log holds records that the host has neither
       acknowledged nor received. The head sends swath 2 only after the
       settings are written again. Swath 0 may lose records near the mem
       reset but must have none off the model's defects. The record number
       after the px reset must not be below LOG_NEXT before it, every record
       logged before the reset must arrive with its own contents, the
       records of swath 1 made before the reset must arrive in order, swath
       2 must match by content, and every other swath record's count must
       match the records that arrived. Swath 1 gets no swath record, so the
       record of swath 2 also counts the crops of the swath 1 records that
       arrived without one.
     - DR-06
   * - ``holds``
     - With the head's clock idle from power-up, 16 accesses to the word
       window, then after bring-up eight each to the px, mem and corr windows
       while that domain alone is held. The accesses go one at a time, each
       after the answer to the one before, and every one must end with status
       1 after 1,024 ctrl clocks (20.48 us) at its first send. After the
       release no register written during the hold may read the written
       value.
     - none
   * - ``crop_cable``
     - One swath of six dies at GAIN 0 and FLOOR 24, about 1.3 crops a line
       with none dropped by the allowance, so the crop queue is full at the
       swath's end. The px domain is held as soon as a crop has arrived after
       the swath record, and TX_CTL must show that a crop frame was on the
       cable. Every crop that arrives must carry the model's data,
       TX_UNDERRUNS must stay 0, and the crops received plus CROPS_DROPPED
       must equal the crops that the model grants to the records received.
     - none
   * - ``crop_end``
     - The wafer of crop_cable with the px domain held as the swath's last
       line enters px, while its last crops are captured and queued. The
       records made before the reset must be the model's, and the crops are
       judged as in crop_cable.
     - none
   * - ``link_control``
     - CONTROL 0x0901 and the five link counters written, then a pulse of
       RESET_HOLD bit 0, after which all must read back unchanged. Then
       CONTROL 0x400 and 0x401, which must be performed and lock the link
       again. Last, with the PHY following eth_reset_n and passing no frame
       while it is low, RESET_HOLD 0x20, after which eth_reset_n must rise by
       itself and the host's repeated write must be answered.
     - none
   * - ``cropdepth``
     - One swath of 36 dies whose offsets table steps the integer offsets at
       every 24-line block as far as the 546-slot ring allows, so blobs of
       misregistration close on most rows and the labeller runs rows behind
       the registration. Every crop that the allowance grants must be
       captured, and every granted crop that does not arrive must be counted
       by the crop queue.
     - none
   * - ``writestop``
     - After bring-up, writes to CRC_FAILS, each of its own value from
       0x4000 on, with the word clock stopped 2 to 9 word clocks after the
       ctrl side sends the write to the word window, one word clock apart in
       two rounds. The bench counts word clocks from the send and stops the
       head clock early by the word clocks that still run after a stop. It
       learns that figure for each phase of the word clock against the head,
       because a relock can move the phase by 5 ns. A stop that lands on
       another clock is made again with a new write, so a run has 16 writes
       or a few more. The testbench reports on which word clock after the
       window took the write each stop landed. The clock runs again 1 us
       after the answer, or 3 us after the stop if that is later, and
       CRC_FAILS is read once the link has locked. A write that ends with
       status 1 must read back the value before it, and one that ends with
       status 0 its own value. The stops must land before the window takes
       the write and on each clock until the crossing records its answer.
       That clock is measured in the writes whose answer was recorded before
       the stop and printed with the check.
     - DR-06
   * - ``writeloss``
     - The writes and checks of writestop with the head clock running, timed
       against link losses at 16 line frames of one swath whose
       synchronization word is broken. The first loss and two plain writes
       time the paths from the head and from the host to the word window, and
       each later write is sent for the window to take it from 2 clocks after
       to 4 clocks before the loss resets the window, corrected by the
       landings so far. The send and the request for the window reset both
       come on ctrl clock edges, 20 ns apart, so a reset lands an odd number
       of word clocks after the send and reaches only every other clock
       after the write. The resets must land before the window takes the
       write, between the write and its answer, and at or after the answer,
       whose clock is measured as in writestop.
     - DR-06

Running a scenario
------------------

``make test-top`` builds the testbench in ``build/top/`` and runs every
scenario of the CI set at once (``TOP_JOBS`` sets how many run together). The progress lines of every run go to the terminal as they
come, each starting with the scenario's name, and the logs stay in
``build/top/runs/``. The target fails when any scenario fails.

To run one scenario, name it:

.. code-block:: text

   make test-top SCENARIO=basic
   make test-top SCENARIO="errors loss"

You can also call the binary yourself, with a scenario file, settings that
change both the engine and the model, settings that change only the expected
results, and a folder for the record tables:

.. code-block:: text

   build/top/verilator/tb_top +case=tests/cases/top/basic.txt +set=seed=9 \
       +set=bench.head_ppm=-400 +out=build/top/runs

``make test-top-checker``, part of the unit tests in CI, runs ``checker_test``
(below) and a self-test of the crossing watch in Icarus, which must count two
transfers taken during a reset and place a transfer in the first cycle after
one. ``checker_test`` also feeds the kept, near and numbering comparisons the
model's records of basic (they must pass, also with every third record left
out) and four wrong inputs (they must fail): two records of different
closing groups swapped, a peak strength changed, a record moved 1,024
columns, and a record missing in the middle. The crop counters are fed
the model's counts (they must pass), and crops dropped at capture and
counted, a crop lost uncounted, a crop captured that the allowance drops and
a crop counted twice (they must fail). The crop queue check is fed a missing
granted crop with a queue count of 1 (it must pass) and of 0 (it must fail).

``make test-top-bad`` shows that the checks can fail. It first runs
``checker_test``, which feeds the record and crop comparison the model's own
results (they must pass, also with the records of every closing group in
reverse order) and five wrong inputs (they must fail): the records of a model
with FLOOR 48 instead of 50 in region 3, a peak column off by one, one
reference pixel of a crop, a crop lost without its count, and a missing last
record. It then runs ``basic`` against expected results made with that FLOOR
(``+expect-set=floor=50,50,50,48,50,50,50,50``). That run must fail in the
record comparison, and the target passes only when it does. GAIN 21 would not
do here, because it changes no record of this wafer.

Reading a failure
-----------------

Every failed check names the first difference. A record difference gives the
engine's record number, the fields that differ with both values, and both
records in hex:

.. code-block:: text

   basic: FAIL records match the model: 35 differences, first: record 1:
   flags 0 (model 3), peak line 1021 (model 1022), ...

With ``+out`` the run also writes ``NAME_engine_records.txt`` and
``NAME_model_records.txt``, one decoded record a line, which you can compare
with any diff tool. A crop difference names the image (test or reference),
the row and the column. A descriptor difference prints both descriptors
decoded, and an offsets difference prints the live line, the offsets in
effect and the model's block.

Work back from the earliest stage that differs: the line descriptors belong
to the link receiver, the offsets in effect to the scheduler, the records to
the registration, comparison and extraction, and the model errors to the
memory or host protocol. The HyperRAM models print their first four errors of
each kind with the time, and the check lists the count of every kind per
device.

Simulation shortcuts
--------------------

Three things in the testbench differ from the board, to save simulated time
or to work around a model:

* The power-on counter starts at 0xFF00 instead of 0, which saves 2.6 ms.
* The PHY model is never reset. Its receive clock comes back half a cycle
  out of step with its data after a reset, and eth_reset_n would hold it for
  10 ms.
* CK and CK# reach the HyperRAM models 1 ps late and only after they have
  settled, because the ODDRX1F model lets a stopping CK through as a pulse of
  zero width.

Limits
------

A register access in the first cycle after a reset ends cannot be made
from the pins. The px, mem, corr and word holds end with a write to
RESET_HOLD, the control unit performs one access at a time, and the next
request frame follows at least one frame time (672 ns) behind on the cable,
so it reaches the domain 60 or more of its clocks after the release even when
the host breaks the one-outstanding rule. The eth hold ends on a timer, but
every request enters through eth_rx, which is reset with it. With the host
keeping one request outstanding, the access after a release reaches the
register port about 120 to 230 clocks of the domain after its reset ends, and
the run prints the figure for every domain. The first cycle is covered by the
unit tests of the crossings and the controllers. The top level checks the
other half of the rule, that no crossing takes a transfer at the px end while
the domain behind it is in reset, and prints the px cycle of the first
transfer after each release.

The head's clock offset is constant within a scenario. A lane's skew is set
in whole bits and in two tap values, not in nine, because every distinct
arrival time adds events on the head side and in the receiver and slows the
run by about half.

Speed
-----

A scenario spends about 0.34 ms of simulated time on bring-up, most of it in
the HyperRAM power-up wait and training, which the register writes of the px
window now overlap. During the stream one run alone makes about 1.6 line
times per second of wall time on a quiet machine. The testbench costs the
same on a busy one, but each run then gets only a share of a core, so the
wall times below depend on the load average that the run reports.

.. list-table:: Simulated time of the CI set at commit fbffd5b
   :header-rows: 1

   * - Scenario
     - Simulated
     - Scenario
     - Simulated
   * - ``resets``
     - 3.31 ms
     - ``inflight``
     - 2.04 ms
   * - ``largest``
     - 2.04 ms
     - ``errors``
     - 1.92 ms
   * - ``basic``
     - 1.84 ms
     - ``loss``
     - 1.84 ms
   * - ``overflow``
     - 1.61 ms
     - ``training``
     - 1.40 ms
   * - ``records``
     - 1.35 ms
     - ``stalls``
     - 1.29 ms
   * - ``labeller``
     - 0.87 ms
     -
     -

Before the bring-up change the old scenarios took 0.16 ms more each (basic
1.99 ms, resets 3.46 ms at commit 0b9e58f).

CI time
-------

``make ci`` runs ``scripts/run_ci.sh``. It builds the model library first,
because the unit tests and the testbench share it. It then starts synthesis
and the top-level scenarios side by side, runs lint, the unit tests and the
planted faults meanwhile, and packs once synthesis is done. Every step
prints its wall time, and from commit c262717 on also its CPU time, and the
run ends with the load average. The critical path is the longest of three
chains: synthesis and pack, the testbench build and its longest scenario
(``resets``), and lint, unit tests and planted faults.

Before this order the steps ran one after the other, except synthesis, so
the testbench and the planted faults added up on the critical path. The
table gives the clean-clone runs of ``CI=true .ci/run``, with the CPU time of
each step where the script printed it.

.. list-table::
   :header-rows: 1

   * - Step
     - 0b9e58f, one after the other
     - fbffd5b, side by side
     - e623997, side by side
   * - Model library
     - in the unit tests
     - 14 s
     - 15 s, 14 s of CPU
   * - Lint
     - 28 s
     - 60 s
     - 66 s, 26 s of CPU
   * - Unit tests
     - 149 s
     - 371 s
     - 918 s, 1,051 s of CPU
   * - Top-level scenarios (7, then 11)
     - 751 s
     - 1,927 s, beside
     - 1,853 s, 3,019 s of CPU, beside
   * - Planted faults
     - 394 s
     - 1,408 s
     - 855 s, 794 s of CPU
   * - Synthesis
     - 630 s, beside
     - 2,142 s, beside
     - 2,018 s, 747 s of CPU, beside
   * - Pack
     - 22 s
     - 26 s
     - 21 s, 21 s of CPU
   * - Whole run
     - 1,344 s
     - 2,182 s
     - 2,054 s
   * - Load average during the run
     - 10 to 25
     - 40 to 77
     - 20 to 50

Neither run of the new order measures it. Other work on the machine kept the
load average far above its 15 cores, so synthesis, which needs one core for
about 630 s, took more than 2,000 s in both. The CPU times of the run at
e623997 give the work instead: 5,672 s in all, of which 2,754 s are the
eleven scenarios (resets 458 s, the longest, and labeller 98 s, the
shortest) and the rest the testbench build, lint, unit tests, planted faults,
synthesis and pack. On 15 cores of its own the run cannot end before about
380 s (the work over the cores), and its longest chain is the model library,
synthesis and pack, about 670 s, while the testbench build and resets take
about 520 s and lint, unit tests and planted faults 571 s at the wall times
of the run at 0b9e58f. The new
order should therefore finish in 700 to 800 s on a quiet machine, against
1,344 s for the old one, but neither that estimate nor the target of 1,200 s
has been verified by a run on a quiet machine.

The clean-clone run at commit 5ede9d5, after the merge, passed in 1,416 s
with the load average between 15 and 30: model library 14 s, lint 34 s, unit
tests 685 s (1,453 s of CPU), planted faults 669 s (5,090 s of CPU), synthesis
1,089 s beside (582 s of CPU), pack 14 s, and the eleven scenarios 1,202 s
beside (3,480 s of CPU). Its critical path is now lint, unit tests and
planted faults (1,402 s), because the merge brought more unit tests and
planted faults, so the target of 1,200 s is not met by that run.

A run at commit 379ad2d also started the planted faults beside the rest.
With the load average near 80, the unpatched copy's ``make test-hyperram``
passed the 1,200 s time-out of the planted faults, so that run failed, and
commit e623997 put the planted faults back behind the unit tests. That run's
CPU times were 36 s for lint and 1,224 s for the unit tests.

The testbench is built once for all scenarios, with eight compile jobs
(``TOP_BUILD_JOBS``), and nothing is cached between CI runs. Other build
options were tried on the first 0.45 ms of the training scenario, three
builds run side by side, and left out because none saves more than 3 % of
CPU time: C++ at -O3 instead of -O2 (57.7 s against 59.1 s of user time) and
``--x-assign fast --x-initial fast`` (57.6 s). A profile of basic puts about
half of the time in Verilator's evaluation of triggers and active processes
at every time slot, which grows with the number of distinct event times of
the clocks and pin delays. The clocked logic (the NBA region, which
``--threads`` would spread over cores) takes about 5 %, so threads were not
tried.

Results
-------

The table gives the run of ``make test-top`` on commit fce0981, 24
scenarios twelve at a time (15 cores). Every
failing scenario stays in the set, and every failing check is a listed known
miss. A known-miss entry in ``tests/cases/top/known_misses.txt`` names the
scenario, the check and the failure's detail exactly, and waives that one
failure, so another failure of the same check, or the same check with other
numbers, fails CI.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Checks
     - Wall time, CPU time
     - First difference
   * - ``cropdepth``
     - 33 passed
     - 536 s, 537 s
     -
   * - ``resets``
     - 53 passed
     - 371 s, 371 s
     -
   * - ``inflight``
     - 38 passed
     - 247 s, 247 s
     -
   * - ``overflow``
     - 21 passed, 2 failed
     - 121 s, 121 s
     - the labeller's limit of 12 runs a row keeps the wafer to 317 records,
       which the log takes, so the swath ends with the labeller overflow flag
       and nothing is dropped at the log. The scenario no longer goes beyond
       the accepted burst.
   * - ``largest``
     - 31 passed
     - 300 s, 301 s
     -
   * - ``errors``
     - 31 passed
     - 280 s, 280 s
     -
   * - ``basic``
     - 31 passed
     - 264 s, 264 s
     -
   * - ``records``
     - 34 passed, 2 failed
     - 93 s, 93 s
     - the wafer makes 236 records in its densest 31 rows, not the 1,240 of
       the burst, because of the labeller's limit, and the swath ends invalid
       with the labeller overflow flag. Every record arrives once and in
       order through the lost, repeated and corrupted frames.
   * - ``loss``
     - 33 passed
     - 243 s, 244 s
     -
   * - ``labeller``
     - 32 passed
     - 82 s, 82 s
     -
   * - ``stalls``
     - 39 passed
     - 173 s, 174 s
     -
   * - ``training``
     - 47 passed
     - 163 s, 163 s
     -
   * - ``holds``
     - 32 passed
     - 103 s, 103 s
     -
   * - ``crop_cable``
     - 21 passed
     - 129 s, 130 s
     -
   * - ``crop_end``
     - 20 passed
     - 127 s, 127 s
     -
   * - ``link_control``
     - 25 passed
     - 56 s, 57 s
     -
   * - ``lossstall``
     - 20 passed
     - 185 s, 184 s
     -
   * - ``lossbehind``
     - 22 passed
     - 147 s, 147 s
     -
   * - ``corrhold``
     - 33 passed
     - 117 s, 116 s
     -
   * - ``memhold``
     - 30 passed
     - 170 s, 170 s
     -
   * - ``steps``
     - 33 passed
     - 302 s, 302 s
     -
   * - ``densecrops``
     - 33 passed
     - 241 s, 241 s
     -
   * - ``writestop``
     - 18 passed
     - 196 s, 196 s
     -
   * - ``writeloss``
     - 18 passed
     - 224 s, 224 s
     -

In ``writestop`` every write whose head clock stop landed before the
crossing recorded its answer, two word clocks after the window took the
write, ended with status 1 and was not performed, and every later one ended
with status 0 and was performed, and ``writeloss`` shows the same with the
window reset. On the design of commit cd88912, before the link registers
performed a write in the clock of their answer, both failed their rule check:
8 of 16 and 7 of 15 writes ended with status 1 although the window had
performed them.

Before the crop checks followed the specification's crop allowance (records
of one closing row take it in any order, and the swath record counts its
drops), ``records``, ``labeller``, ``densecrops`` and ``inflight`` failed
their crop checks, and ``steps`` and ``densecrops`` their crop counter. The
earlier run at fbffd5b failed 36 checks in all: the px pipeline fell behind
the link under the bursts of records and overflow (pixel FIFO overflow,
LOSS_CAUSE bit 5), the extraction had made 112 of 840 records of the
labeller wafer 600 us after the stream, the px hold restarted numbering at
0, and rows built from reads lost to the mem hold made 4 records off the
model's defects.

Coverage plan
-------------

The release needs 90 % of the RTL's lines covered by this testbench.
``make test-top-coverage`` builds the testbench with Verilator line coverage,
runs the CI set, merges the results and prints the covered share of every
file under ``rtl/``, and it fails below 90 %. The last run of the CI set,
at 8589fe1, covered 8,479 of 9,010 lines, 94.1 %. The files below 75 % are
the ones the scenarios do not aim at yet, and the table names the scenario
that will.

.. list-table::
   :header-rows: 1

   * - Part
     - Lines covered
     - Not reached
     - Planned scenario
   * - ``flash_spi``, ``mdio_master``
     - 29 %, 33 %
     - flash access, reload, MDIO
     - register tests of the global and eth windows
   * - ``hyperram_unit``
     - 46 %
     - the error and limit paths of a controller
     - a scenario with a short CS# limit and a device that corrupts data
   * - ``sched_offsets``
     - 59 %
     - correlator mode
     - a correlator scenario of the model's correlator preset at a small
       geometry
   * - ``merge_regs``
     - 57 %
     - registers that no scenario reads
     - register tests of every window
   * - ``link_lane``
     - 66 %
     - training failure, head reset, link disable and forced retrain
     - a scenario with a lane eye below 28 taps and with RETRAIN
   * - ``skid_buffer`` (host link)
     - 73 %
     - not analysed
     - not planned yet
   * - host link
     - above 75 %
     - lost, repeated and corrupted frames, resend requests, crop queue
       overflow
     - a host-faults scenario with the host model's frame faults

Field update
------------

The field update is tested apart from the top-level testbench, on
``ctrl_unit`` alone with the SPI flash model ``tb/models/spi_flash_model.sv``
on its flash pins. The model takes SCK from the USRMCLK primitive model and
holds a 16 MiB array, preset with an old primary image, a golden image of
1,927,721 bytes at 0x40_0000 and a jump page. The testbench
``tests/unit/flash/tb_flash.sv`` drives the unit's request port as the host
link does, with sequence numbers, and compares the whole array with the
contents it expects. ``make test-flash`` builds it in Verilator (about 25 s)
and runs it in under a second. It runs in CI.

The model implements the commands that an update uses: 0x9F, 0x05, 0x35,
0xAB, 0x06, 0x04, 0x03, 0x0B, 0x02, 0x20, 0x52 and 0xD8. Program and erase
are shortened to 20 us to 80 us. It reports an error for each rule below
that is broken. A command that breaks one of the rules from OPCODE to BUSY
is not carried out, as in a flash.

.. list-table:: SPI flash model checks
   :header-rows: 1

   * - Error
     - Rule
   * - CLOCK_STATE
     - SCK low when CS# falls (mode 0)
   * - SETUP_HOLD
     - MOSI stable 2 ns before and 3 ns after a rising SCK edge
   * - CS_TIMING
     - CS# low 5 ns before the first rising edge, high 5 ns after the last,
       high for 50 ns between commands
   * - CLOCK_PERIOD
     - SCK period at least 9.6 ns, 20 ns for the plain read
   * - UNKNOWN_LEVEL
     - CS#, SCK and MOSI known while selected
   * - OPCODE
     - an opcode outside the list above
   * - COMMAND_LENGTH
     - whole bytes and the command's byte count at CS# rise
   * - WRITE_ENABLE
     - write enable latch set for a program or erase
   * - BUSY
     - no command but 0x05 while a program or erase runs
   * - NOT_ERASED
     - a program only clears bits
   * - CONTROL_PINS
     - WP# and HOLD# high during a command

A command whose CS# rises inside a byte is counted as cut and not carried
out, as a flash does, without an error. The figures are the assumed ones of
the timing budgets, section "Configuration flash".

.. list-table:: Field update test, commit be24107
   :header-rows: 1

   * - Step
     - Checks
     - Result
   * - First access after the ctrl reset, FLASH_PRIMARY_SIZE, JEDEC ID
     - 0x43443244, 0x40_0000, the model's ID
     - pass
   * - 64 KiB erase at 0x01_0000, two page programs, read back of 768 bytes
       across the block boundary, 4 KiB erase of 0x3F_F000
     - busy seen in 25 status reads, contents
     - pass
   * - Write enable, then a 64 KiB erase at 0x40_0000, a 32 KiB erase at
       0x7F_8000, a page program of 0xFF_FF00, a 4 KiB erase of 0xFF_F000, a
       status register write (0x01) and a chip erase (0xC7)
     - each refused with FLASH_CONTROL bit 2 and no CS#, FLASH_REFUSED
       counts 6, the flash unchanged
     - pass
   * - Write disable, then a page program at 0x01_1000
     - the model reports WRITE_ENABLE, the page unchanged
     - pass
   * - Host stops after 16 bytes of a page at 0x02_0000
     - 16 bytes programmed, the rest of the page erased
     - pass
   * - ctrl reset 300 ns into a byte of a page program at 0x02_0100
     - the register access ends, the model counts one cut command, the
       page unchanged, JEDEC ID in the first transaction after the reset,
       FLASH_CONTROL 0
     - pass
   * - Update in the specified order: 64 KiB erase at 0, page at 0x00_0100,
       ctrl reset inside the page program at 0x00_0200
     - the first page stays erased, so no bitstream header is left
     - pass
   * - End of the update steps
     - golden region, erased region and jump page unchanged, the whole
       array as expected, no other model error
     - pass
   * - Opcode 0x90 through the register bus, then SCK, CS# and MOSI forced
       on the idle bus
     - the model reports OPCODE, CLOCK_STATE, CS_TIMING and SETUP_HOLD once
       each
     - pass

The count line reads ``tb_flash: 32 passed, 0 failed``. ``make
test-flash-coverage`` builds the same test with line coverage, outside CI.
It covers 93 of 102 lines of ``flash_spi`` and 45 of 58 of ``global_regs``.
In ``flash_spi`` the two opcode lists show no count, although the passed
and refused commands show them at work, and the drop of data written while
no transaction is open is not reached. The lines of ``global_regs`` not
reached are the scratch register, the reset holds, the LEDs and RELOAD,
which are outside the update.

The fallback to the golden image happens in the device's configuration logic
and cannot be simulated here. What is checked instead is the layout of the
flash image (see the release checks), the write protection of the golden
region and the jump page, and the update over the register bus. The test
cuts the specified update order only before the first page is programmed,
not the whole update of an image, and the model has no block protection of
its own, because the design leaves WP# high and never writes the status
register. The checks COMMAND_LENGTH, BUSY, NOT_ERASED, CLOCK_PERIOD,
UNKNOWN_LEVEL and CONTROL_PINS have not been seen to fail on a bad input.
