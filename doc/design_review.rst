Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and worked concrete cases through it. A second review of the plan added
four cases, and a third review took the architecture changes that followed the
HyperRAM bus findings. Each row gives the failing case, its severity, the fix,
and the test or run that covers it. A row whose test is not yet in the project
says pending.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Bank 4 has single-ended standards only, so CK and CK# planned as
       LVCMOS18D would fail in ecppack after the board is laid out.
     - critical
     - CK and CK# are two LVCMOS18 outputs from two ODDRX1F on mem90 with
       opposite data.
     - The pin stub run (``make pins``), recorded in the pin stub run record.
   * - DR-02
     - Block ``b``'s alignment is known only after block ``b + 1`` has
       started, so the RTL and the model would differ at every block boundary.
     - major
     - The offsets of block ``b`` take effect together at line ``D`` of block
       ``b + 1``, in RTL and model alike.
     - Top-level scenario ``basic``: the offsets table changes from block to
       block, and every line descriptor and offset in effect is matched with
       the model across line ``D``. The px memory unit test of correlator
       mode.
   * - DR-03
     - A record frame lost on the cable loses its records, and a burst of 40
       records a line for 31 lines overflows a queue of 640 records.
     - major
     - Records go through a record log in HyperRAM with acknowledged delivery
       and resend from the oldest missing record. The sizing document derives
       the sustained rate and the burst bounds.
     - Host protocol model. The px memory unit tests of the record log and the
       host link unit tests of a dropped frame, a resend, log-full and refused
       runs. Top-level scenarios ``records`` (a burst above the link rate
       with lost, repeated and corrupted frames) and ``overflow`` (a burst
       beyond the staging buffer).
   * - DR-04
     - The two devices of a bottom bus share every DELAYF, and retuning per
       device would overrun the line slot.
     - major
     - One delay per bottom bus inside both devices' eyes, capture edge and
       cycle per device, and training fails below 20 steps of shared eye.
     - HyperRAM unit tests of two devices at different delays and of a shared
       eye that is too narrow, and the top-level scenario ``training``.
   * - DR-05
     - With a 512-byte stride the ring held 65,536 lines, and at the largest
       pitch with an offset of -3 the kernel rows were already overwritten.
     - major
     - A 384-byte stride, 66,560 slots, the earlier reference read at
       ``L - 2P + a_t + a_e``, and the largest pitch derived.
     - Scheduler model (``make model-pitch``), the assertion in the scheduler
       that no read targets an overwritten slot (``test-sched-bad`` shows it
       firing one line past the limit), and the top-level scenario
       ``largest``.
   * - DR-06
     - A reset of one domain cleared only its own FIFO pointers, so stale
       words reached the ring, and a register read of a stopped link domain
       hung the bus.
     - major
     - A reset bridge on every crossing, and a register access to a domain in
       reset or without a clock ends with an error after 1,024 ctrl clocks.
     - Unit tests of each domain reset in mid-traffic with an access in the
       first cycle after it, and the top-level scenario ``resets`` (every
       domain held alone through the global registers, and a register read
       with the head clock stopped).
   * - DR-07
     - After a link loss the invalid swath kept sending records and filling
       the merge table, so the next swath lost real defects as duplicates.
     - major
     - From the loss to the end of the swath, no records, no merge entries
       and no strip tags. The next swath uses only rows and entries of a
       preceding swath that ended valid.
     - Model test of a loss followed by a valid swath, link unit tests of
       relock time, and the top-level scenario ``loss``.
   * - DR-08
     - One failed line CRC left a stale slot that was later compared as a
       full-width defect, and the last line of a swath never got its CRC.
     - major
     - The slot comes from the line number, a line-valid map marks bad slots,
       flags near an invalid row are suppressed and counted, and a swath
       trailer carries the last CRC.
     - Link unit tests of CRC errors and the trailer, and the top-level
       scenario ``errors`` (CRC errors in each of the three dies, on the last
       line of a swath, a flipped line-number bit and a missing line).
   * - DR-09
     - A seam and merge scenario needs at least 8,192 lines, which does not
       fit a twenty-minute CI on the full design.
     - minor
     - Pitch, block length, alignment line and ring size are registers, so CI
       runs a small geometry with full lines.
     - CI time, recorded in the README for every landing.
   * - DR-10
     - The extraction unit's 32 RAMs left nothing for blob labels and open
       blobs.
     - minor
     - The sizing document's budget adds labels, the line-valid map and the
       record staging, 179 of 208 block RAMs.
     - Synthesis utilization against the sizing budget (``make synth``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Swath 7 loses its link halfway. Its first half's strip rows stay tagged
       7 and its merge entries stay in the table. Swath 8 then either merges
       real defects into the invalid swath's records or seams to rows of swath
       6, with which it shares no columns.
     - major
     - A swath accepts strip rows and merge entries only of the swath numbered
       one below its own, and only when that swath ended valid. A loss
       discards every merge entry of its swath, earlier ones included.
     - Model test of a loss followed by the next swath, the merge unit test of
       a loss in the previous swath, and the correlator unit test of strip
       rows with a wrong tag.
   * - DR-12
     - A Gray pointer from px to corr with bit 0 routed at 12 ns and bit 3 at
       1 ns passes a one-destination-period limit, yet a corr edge can sample
       9 while only 8 words were written.
     - major
     - Every bit of a Gray-coded crossing is bounded by the shorter of the two
       clock periods, clock-to-output and setup included.
     - The crossing check of the routed design (``scripts/check_crossings.py``),
       run on the first full place and route: 1,303 bounded endpoints, the
       worst at 70 % of its bound.
   * - DR-13
     - Line 100,000 arrives with a flipped bit in its line number and a failed
       CRC. Placing it by its header overwrites slot 672, which holds a good
       line, and leaves a stale slot that later gives a full-width defect.
     - major
     - The line CRC covers the header. A failed line is placed at the last
       good number plus one, and the next good header confirms it.
     - Model test and link unit test of a flipped line-number bit.
   * - DR-14
     - Four records waiting in a controller's write FIFO are lost when the mem
       domain alone is reset, and old log entries are then sent in their
       place.
     - major
     - A record stays in px staging until its write completion returns, the
       log's readable end advances only on completions, and a mem reset writes
       the unconfirmed records again.
     - The px memory unit case ``mem reset in mid-traffic``, which carries
       records through the log across the reset; without the rewrite of
       unconfirmed records a case of the unit test fails.

HyperRAM bus findings
---------------------

The faults below were found by the HyperRAM testbenches after the second
review, not by a review. Their fixes change how the buses drive the pins and
have not yet had an independent review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Bus 4 raises CS# while bus 5 is in its initial latency. The shared CK
       stops for a clock inside bus 5's latency, a pause that no data sheet
       that was read allows, so device 5 may count its latency wrong.
     - major
     - CK pulses in every clock of a transaction and never stops for a CS#
       edge. CS# leaves an ODDRX1F and falls in the middle of a clock, 5 ns
       ahead of the first CK rise, and rises at the start of the clock after
       the last CK clock. A read ends with one more CK clock.
     - The device model's CS_GAP and CLOCK_PAUSE checks in every
       ``make test-hyperram`` run, and its planted late-CS# and missing-pulse
       faults.
   * - DR-16
     - The global mem hold arrives while device 3 is in a write. RESET# falls
       and CS# rises in the same clock, in the middle of a word.
     - major
     - A mem reset first ends every transaction with the protocol kept and
       holds CS# high and CK low for eight clocks. Only then are the
       sequencers, PHYs and RESET# reset.
     - The unit test ``reset``, which checks the clocks from the request to
       RESET# and that every CS# is high then, and the top-level ``resets``
       scenario's check of the HyperRAM models.
   * - DR-17
     - A px reset holds controller 6's port while its read is in the command.
       The bus raises CS# after two command clocks.
     - major
     - An abandoned transaction runs through its command and latency and ends
       at the first beat boundary after its first data beat, with every later
       write byte masked.
     - The unit test ``reset`` against the device model, px reset in
       mid-traffic.

Third review
------------

The third review took the changes that followed the HyperRAM bus findings,
from the record log kept through a px reset to the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The host has acknowledged records up to 4,900 of 5,000 and resets px.
       The RTL keeps the log (``px_keep_rst``), so the next record is 5,000
       and 4,900 to 4,999 are sent again. The clock and reset plan says that
       the log restarts empty at record 0, the px register document numbers
       records from 0 after a px reset, and the merge register document says
       that up to four records inside the unit are lost. A host built to
       these documents waits for record 0 and asks for a resend from 0,
       which the engine answers from 4,900, so no record is accepted again.
     - major
     - State the kept log, the continued numbering and the merge's flush of
       whole records in the reset table and in both register documents, and
       add ``log_rst`` and the merge's ``hold`` to their port tables.
     - The host link unit case ``px_reset``, the px reset case of
       ``make test-log`` and the merge unit test's ``reset`` case check the
       RTL. The clock and reset plan (Records across a px reset), the px
       memory registers (Record log), the px merge registers (Ports, Reset)
       and the specification's scheduler ports now state it.
       ``make check-docs`` only parses the documents and does not compare
       them with the RTL.
   * - DR-19
     - A px reset arrives in the second command clock of a read on
       controller 6. The mem register document says that the transaction
       ends at the next clock with CS# rising, which is the fault of DR-17,
       while the specification lets it run through the latency to the first
       beat boundary. A checker written from the register document fails the
       correct RTL.
     - minor
     - Replace the sentence with the abandoned-transaction rule of the
       specification.
     - The unit test ``reset`` of the HyperRAM controllers, px reset in
       mid-traffic, checks the RTL against the device model. The mem
       registers (Controller port) now give the rule of the specification.
       ``make check-docs`` only parses the document.
   * - DR-20
     - Swath 7 is at line 50,000 when px is held for 10 us. After the hold
       the scheduler has no open swath, so line 50,003, the first good line
       of swath 7 it sees, opens swath 7 again with F = 50,003. The trailer
       then gives a swath record of swath 7 flagged valid that counts only
       the records made after the hold, the records made before it have no
       swath record, and swath 8 accepts swath 7 as its valid predecessor.
       The reset table says that the swath in progress is invalid.
     - major
     - The link receiver flags a swath's first good line in descriptor bit
       89. After a px reset the scheduler opens a swath only at such a line
       and drops the rest of the interrupted swath, so swath 7 is not opened
       again and swath 8 has no predecessor. The scheduler keeps the number
       of the swath it drops, because a link loss in it makes the receiver
       flag a later line of swath 7. The interrupted swath gets no
       swath record, because the extraction has restarted, and the
       specification tells the host to treat a swath without one as invalid.
     - The px memory cases ``px reset in mid-traffic`` (the rest of the swath
       is dropped and the next swath opens without a predecessor) and
       ``px reset in the first line of a swath`` (a swath whose first line
       the reset cut is dropped whole) in ``make test-sched`` fail on the
       scheduler before the fix. The case ``px reset, then a link reset in
       the same swath`` fails on a scheduler that does not keep the number
       of the dropped swath. The link unit case ``crc`` checks the
       flag. The specification (Px reset) and the clock and reset plan now
       state the behaviour. In the top-level scenario ``inflight`` swath 1
       makes no record after the px reset, and the same two checks fail as
       without the fix. In ``resets`` the check that no transfer crosses at
       the px end during the word reset now fails, because the lost
       descriptor that the specification sends during that reset now falls
       inside it.
   * - DR-21
     - Thirteen planted 3x3 defects lie in the same three rows, 150 columns
       apart. Every row has 13 runs, the labeller drops the thirteenth run of
       each, and the thirteenth defect gets no record. The swath record is
       flagged valid, and only the label-drop counter shows the loss. The
       record log had room, 13 records against 18.19 a line sustained. The
       requirements never allow a record to be dropped.
     - major
     - End a swath invalid when the labeller drops a run, as the record log
       does past its own limits. Its swath record has the valid flag clear
       and the labeller overflow flag (bit 2) set, in the RTL and in the
       model alike, and the merge then treats the swath as lost. The row
       marker from the run extractor carries whether its row dropped a run.
       The limit of 12 runs a row stays, so the defect itself is still lost,
       and the host inspects the swath again.
     - The lanes unit case ``ext_overrun`` (13 defects of 3x3, 150 columns
       apart) checks the flags in the RTL against the lanes model, and its
       corrupted expectation ``bad_swath_flags`` must fail. The RTL before
       the fix failed the case with the valid flag set. The specification
       (Labeller limits, Records) and the sizing document (Labeller) state
       the rule. The bit-exact model's change is compared with the RTL only
       in the top-level testbench.
   * - DR-22
     - The host stops acknowledging, the log fills with 983,040 records and
       the staging buffer then drops 12 defect records. The log numbers only
       the records it takes, but the extraction's counter counts all of them
       and is reloaded from ``LOG_NEXT`` only after a px reset. Every crop of
       every later swath then carries the number of the record 12 above its
       own, so the host attaches it to another defect.
     - major
     - Open. Reloading the counter from ``LOG_NEXT`` is exact only when no
       record is on its way to the log, and the extraction cannot see that.
       It gets ``LOG_NEXT`` and the overflow pulse, and the log raises the
       pulse also for records that it keeps while full. The fix needs a drop
       event from the log at the extraction. The extraction then numbers
       each record from ``LOG_NEXT`` plus the records still on their way,
       sends a crop only once the log has numbered its record, and drops
       and counts the crop when the log drops a record before that.
     - pending
   * - DR-23
     - With at most 12 runs a row, at most 12 blobs close on one row. The
       ``records`` scenario asks for at least 40 records a line for 31 lines
       and ``overflow`` for about 80 a line, so neither can now reach the
       burst or the staging overflow that DR-03 cites. The staging depth is
       still argued from 512 labels closing at once.
     - minor
     - Reach the log and staging limits in those scenarios through a host
       that stops acknowledging, and derive the staging depth from the
       labeller's limit. DR-21's fix keeps the limit of 12 runs a row and
       marks the swath invalid past it.
     - The burst and the overflow beyond the staging buffer are driven
       directly in ``make test-log``. The scenarios are pending.
   * - DR-24
     - A swath of five dies at pitch 32,768 closes 12 blobs on output row
       40,000, which empties the crop allowance, and the next 12 blobs close
       on row 105,537. The labeller takes the row gap in 16 bits, sees 1
       row and grants 2 crops, so it drops 10 crops after 65,537 quiet rows.
       The model refills to 12, and the crop queue would have dropped at
       most 2.
     - minor
     - The labeller counts the rows since the last record and stops at 12,
       and the refill takes that count in place of the 16-bit difference of
       row numbers. The model already refilled from the whole difference.
     - The lanes unit case ``ext_gap`` closes 12 blobs, then 12 more
       65,537 rows later, and expects every crop. The RTL before the fix
       granted 2 crops to the second group and dropped 10. The specification
       (Crop allowance) and the sizing document (Crop path rate) state the
       rule.
   * - DR-25
     - The read cost rose by one clock, but the sizing document's labeller
       section still quotes a sustained 18.48 records a line, where the
       record log derives 18.19. The timing budgets still give the longest
       ring transfer as 188 clocks (a top read now keeps CS# low for 189.5
       clocks), and say that the running CK keeps the previous transaction
       cost, although reads cost 23 clocks instead of 22.
     - minor
     - Correct the three figures.
     - The sizing document already gave 18.19 under Labeller. The timing
       budgets now give 189.5 clocks (1.26 us) for a top read under
       Transaction timing and 22 and 23 clocks under CS# against a running
       CK. In the sizing document the borrowed slot is now 197 clocks, and
       the sustained record rate leaves a defect every 113 pixels and 0.04
       crops a line. The figures were recomputed by hand from the sizing
       document's derivation, and ``make check-docs`` only parses the
       documents.

The review also checked these changes and found them sound: the merge unit's
clearing of its previous swath and table halves after a px reset, the bus time
of 590 and 607.25 clocks and the record log rate that follows, the unchanged
largest die pitch, the drain before RESET#, whose 45 mem clocks are far inside
the register time-out of 1,024 ctrl clocks, the zero rows of lost reads in the
registration and in the correlator's usable bits, the px-side lost descriptor
at a clock stop, the crop allowance against the crop queue and the link for
bursts within one swath, the die alignment line rule and its sum widths, the
early ready of three free entries behind one register and a registered ready,
the clearing of the credit and response stages with the controller FIFO ends
on a mem reset, the floorplan regions against the device's block RAM and logic
rows, and the logic ceiling of 66,912 cells. It also passed a crop history of
24 rows, which let the labeller's lead of 9 rows overtake granted crops of
tall blobs; the history now keeps 32 rows (Sizing, Crop path rate).
