==========================================
Coincidence processor: design review
==========================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time once the specification stood.
Each row gives the failing case that was shown, its severity, the fix now in
the specification (or the reason for none), and the testbench run or flow
run that covers it. Run names are the testbench's plusargs (see the
testbench's README) or the run records.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pair A0, B2 with prompts P1, P3 gave two unflagged triples or one
       flagged triple depending on arrival order.
     - serious
     - Every single is evaluated once at a fixed delay after its tick, the
       triple is anchored on the later 511 keV single, and the multiple flag
       is decided on the full candidate set.
     - run ``directed`` (one event set replayed with permuted lateness)
   * - R2
     - A prompt arriving 35 cycles late anchored on the newest 511 keV
       entry and lost the true pair.
     - serious
     - Prompts never anchor; the partner is taken from all earlier
       entries of the opposite window.
     - run ``directed`` (unrelated newer 511 keV single in the prompt window)
   * - R3
     - Two triples with one latest tick were due on the one-lane
       ``triple_data`` in one cycle.
     - serious
     - Release store by release cycle; the lower anchor sector is sent with
       the shared flag, the other counted, both histogrammed.
     - run ``directed`` (shared release cycle, ``COUNT_SHARED``)
   * - R4
     - Hits at t and t+1 on one word could not be held; hits three cycles
       apart met a read and a write on one port.
     - serious
     - Per-bank queue of 4 with merging, reads and writes on fixed
       alternate cycles, forward from the write-data register.
     - run ``histogram`` (one bin, one word, one bank, point source with
       saturation)
   * - R5
     - A single 35 cycles late at the pins measured 43 at the pop and was
       dropped.
     - serious
     - Lateness counted from the pins; the window unit subtracts the fixed
       latency and the ``core_time`` lag; one-cycle band stated.
     - run ``directed`` (39 and 42 cycles late, ``COUNT_LATE``)
   * - R6
     - A core soft reset restarted ``core_time`` and every later single was
       dropped as late.
     - serious
     - ``core_time`` is reset by ``rst_n`` alone and has a programmable
       offset.
     - run ``resets`` (core soft reset in traffic)
   * - R7
     - A link drop cleared 300 output flops asynchronously, and a capture
       edge inside the spread took a torn entry.
     - serious
     - The core side enters reset on a cclk edge after a drain; the sclk
       side resets its pointer only while the core side is held.
     - runs ``stop_sector2`` and ``stop_all`` on RTL and netlists
   * - R8
     - Disable right after a due single froze ``due_valid`` high and one
       triple was emitted up to 64 times.
     - serious
     - Disable goes through the sector reset sequence before the clock gate
       closes; a sector in reset drives no valid output.
     - run ``resets`` (disable and enable in traffic)
   * - R9
     - A link drop cleared windows held in partition flops while control
       read back the programmed ones.
     - serious
     - The partition's configuration has its own reset, asserted by
       ``rst_n`` alone.
     - run ``stop_sector2`` (sector 2 triples after rejoin)
   * - R10
     - The top's budget left out the release store and the boundary
       registers, so its region was over 52%.
     - serious
     - The top's cells include them, and the die is re-derived from the
       first synthesis.
     - first synthesis cell counts and the floorplan's utilization per
       region (run records)
   * - R11
     - The spine beside a 784 um bank pair had too few vertical tracks.
     - serious
     - Spine about 360 um wide with boundary registers and repeaters only;
       control below the north-east bank pair.
     - global route of the top at first placement, congestion map in the
       run records

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sector 2 singles B (1000.0 ns) and C (1001.0 ns) and sector 0's A
       (1000.5 ns) with one prompt gave two unflagged triples sharing A,
       because only earlier entries were counted.
     - serious
     - Pair candidates are counted on both sides of the anchor, and the
       partner check counts the partner's own candidates in the anchor's
       sector; E covers the pair window.
     - run ``directed`` (second candidate after the anchor)
   * - S2
     - A prompt in one of the pair's own sectors never formed a triple, so
       about half of the valid triples were lost.
     - serious
     - Each partition matches its own due single and all three peers' due
       singles against its prompt entries.
     - run ``directed`` (prompt in the anchor's and in the partner's
       sector), workload run
   * - S3
     - After a tick wrap an old entry of a quiet sector matched new
       singles and made a false triple.
     - serious
     - Entries are cleared once ``core_time`` has passed their tick by
       ``EXPIRE_AGE``; early singles are dropped, so every entry lies near
       ``core_time``.
     - run ``directed`` (``TIME_OFFSET`` moved back over an aged entry)
   * - S4
     - ``rst_n`` had no input budget, so ``core_time`` could start one
       cycle off between corners.
     - serious
     - ``rst_n`` has minimum and maximum input delays on cclk, and recovery
       and removal are timed at every reset synchronizer's first flop with
       no exception.
     - timing in both modes at both corners (sign-off), flat timing script
   * - S5
     - A link drop reset sector 2's window before other sectors' anchors
       had used its prompts, so their triples lost the multiple flag.
     - serious
     - The sector reset sequence drains for ``EXPIRE_AGE`` plus 16 cycles
       before the core side is reset.
     - runs ``stop_sector2`` and ``stop_all``
   * - S6
     - A sector soft reset or disable with the link up reset only the read
       pointer, so old entries and late drops followed the restart.
     - serious
     - Every reset cause resets both FIFO sides, and the core side is
       released only after the sclk side reports its reset.
     - run ``resets`` (punctual singles right after the restart are not
       late)

Findings while writing the specification
========================================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With 16 entries and one single every four cycles, an entry that the
       partner check still needs 84 cycles after its tick is pushed out
       after about 64 cycles.
     - serious
     - ``WINDOW_DEPTH`` is 24 (accepted range 12 to 24); windows are held
       to ``WINDOW_MAX`` (under 4 ticks). Evictions of live entries are
       counted.
     - workload run at peak rate with ``COUNT_EVICTED`` zero
   * - D2
     - Eleven 511 keV singles of one sector with one tick, arriving four
       cycles apart up to 40 cycles late, are evaluated over 11 cycles, so
       the last can finish after its release cycle.
     - minor
     - None in the design: the case needs a physically implausible burst.
       Such a triple is counted in ``COUNT_LATE`` and histogrammed, and
       the specification states the budget.
     - run ``directed`` (burst, counter only)
   * - D3
     - Singles 16 cycles early at the peak link rate can keep 25 entries
       live, one more than the window holds.
     - minor
     - None in the design: early singles come only from a wrong offset
       setting. The eviction is counted in ``COUNT_EVICTED`` and the
       specification states the bound.
     - run ``review`` (early singles at low rate); the workload checks that
       no sector goes over 24
   * - D4
     - A single whose last word arrived two sclk cycles before ``link_up``
       fell was lost with the triples it belonged to, while the reference
       model had kept it.
     - minor
     - The specification now states that a single still in the front end's
       pipeline when the link drops is discarded; the model and the
       testbench keep the last single clear of the drop.
     - runs ``stop_sector2`` and ``stop_all``


Release 1.1 review
==================

``CONTROL[2]``, which keeps multiples out of the histogram, was reviewed
against the specification, the interface document and the patch, apart
from their writing. The review also ran the patched bench on three broken
copies of the RTL (the new value one cclk late, one aclk early, and the
flag taken without the partner answer), and each failed a run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Two multiple anchors of one tick in sectors 0 and 1 both "find the
       emission queue empty", so the rule read both at tick plus 75, but
       the queue takes the sector-1 triple a cycle later, where it takes the
       bit's new value.
     - minor
     - The interface document counts a triple's wait in the queue in sector
       order and gives this example.
     - run ``skip_multiple`` (the write's edge, from both sides)
   * - E2
     - Release 1.0 software that wrote ones to unused ``CONTROL`` bits, as
       release 1.0's own register test did (32'hFFFF_FFFD), now keeps
       multiples out of the histogram.
     - minor
     - Unnamed register bits must be written as 0; the interface document
       and the integration notes say so.
     - run ``registers`` (reads bit 2 back)
   * - E3
     - With ``CONTROL[2]`` set, two multiples on one release cycle, or a
       late multiple, are not histogrammed, while older sentences said
       "both are histogrammed" and the triple's bit 12 was named
       "histogrammed".
     - minor
     - Those sentences name the exception, and bit 12 is named "in range".
     - run ``skip_multiple`` (multiples sent and not histogrammed); shared
       and late multiples are not tested apart


Release 1.2 review
==================

The clock gate on each window entry's single and the one-hot selections
were reviewed against the requirements and the changed plan alone, apart
from the RTL. No case was found in which the partition's ports change.
The rows give what the review asked to be shown, and where it now is.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Empty entries now keep their own stale single instead of a shifted
       copy. Any compare of an entry that is not qualified by its valid
       flag (insertion, expiry, eviction, evaluation, counts) would then
       differ from release 1.1, for example after a sector restarts half a
       time wrap later.
     - none in design
     - Every compare of an entry is qualified by its valid flag; the plan
       now says so.
     - window lock-step check (258k to 310k skipped loads a seed, resets
       and wraps of ``core_time``, every output equal)
   * - G2
     - The plan did not state the window's order, on which the claim that
       entry 0 never takes a neighbour's single rests.
     - minor
     - The plan states the order (entry 0 youngest) and the push-out of
       entry 23 or of the new single.
     - window lock-step check (full-rate phases, 107k to 155k evictions a
       seed, new singles dropped as oldest)
   * - G3
     - The load decision now ends at the gate's latch, ahead of the
       flip-flops by the gated branch, and could lose setup.
     - minor
     - None needed.
     - sign-off timing, r12: worst enable setup +1.305 ns at the slow
       corner (``entry[9]``), against +0.316 ns for the partition
   * - G4
     - Skew between gated and free branches costs setup from the singles
       into the match flags and hold into the singles.
     - minor
     - The tree is built through the gates with the partition's skew bound.
     - sign-off clocks, slack and skew in both modes at both corners, r12
   * - G5
     - Synthesis might have gated the singles already, or put an inferred
       gate in series with the new one.
     - none in design
     - The singles have no enable behind the gate. Synthesis gives 32
       gates: 24 entries, the core gate and 7 inferred on other registers.
     - synthesis report, r12
   * - G6
     - The gates' test enable is ``test_mode``, so in capture they stay
       open and a stuck-at-1 enable is not seen by a scan test.
     - minor (test coverage)
     - None: every clock gate of the block follows this rule. Listed as a
       known limit of scan test.
     - not covered
   * - G7
     - The neighbour term of the enable cannot be seen at the ports, so its
       mutants survive.
     - minor
     - The lock-step check asserts that a single changes only behind an
       open gate.
     - window lock-step check (a copy that loads on the free clock fails
       only by this assertion); sign-off's mutant bar, r12
   * - G8
     - The plan's activity figures (one cycle in four at peak, one in 40 on
       the workload) are averages, and the second needs a stated rate.
     - minor
     - The plan gives no rate. The effect is taken from the workload's
       power run instead.
     - power on the workload, r12 (registers 13.47 to 8.89 mW)
   * - G9
     - A synchronous clear of a single would be lost while its gate is
       closed.
     - none in design
     - The singles are cleared only by the asynchronous reset; the plan
       says so.
     - window lock-step check (resets mid-run); four-state reset check
   * - G10
     - A gated clock written with a non-blocking assignment would let the
       singles sample after the free registers have changed.
     - none in design
     - The wrapper is the kit's cell, whose model drives the gated clock
       combinationally.
     - window lock-step check on the kit's model; the locked bench at RTL
       and gate level in sign-off, r12

Release 1.3.1 review
====================

``CONTROL[3]`` was reviewed against the requirements and the changed plan
alone, apart from the RTL and the testbench. The reviewer worked the read
cycle against ``CONTROL[2]`` and a write in traffic, bins just outside the
range for several shifts and origins (including origins where a 16-bit
wrap would pick the wrong end), a voxel outside the grid, multiples with
both bits set, saturation, back-to-back hits and each reset, and found no
fault in the arithmetic. Every row below is a fault of the text, and each
is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - CONTROL holds 32'h0000_000D and software issues a core soft reset
       with 32'h0000_0007, following the rule that the write must carry
       bits 0 and 2. The plan keeps bit 3 at the written value, so the end
       bins are switched off unseen.
     - medium
     - The soft-reset rule names bits 0, 2 and 3.
     - ECO bench run ``end_bins``: resets in traffic with the bit set
   * - E2
     - Release 1.3 software that writes 32'hFFFF_FFFD now reads back
       32'h0000_000D, and a lifetime below the range lands in bin 0
       instead of ``COUNT_OUTSIDE``. Only the release 1.1 note said so.
     - medium
     - *End bins* states it, and the release 1.1 note says bits 2 and 3.
     - ECO bench runs ``end_bins`` and ``registers``: read-back
   * - E3
     - A write that also requests a core soft reset: the c - 1 / c - 2
       rule and "the same edge as ``CONTROL[2]``" disagree when the reset
       ends early, since the reset's length is not stated.
     - low
     - *End bins* takes the rule of ``CONTROL[2]``: the bit changes when
       the write is taken, and every triple finished after the B response
       takes the new value.
     - ECO bench run ``end_bins``: core soft reset in traffic
   * - E4
     - Triple format bit 12 read as "the bin is an end bin".
     - low
     - Reworded.
     - ECO bench run ``end_bins``: triple_data bits 17 to 12 against the model
   * - E5
     - The plan clamped the bin whatever the voxel, the interface only for
       a voxel in the grid, and neither said that bits 17 to 13 are free
       while bit 12 is clear.
     - low
     - Both clamp only for a voxel in the grid, and the interface says the
       bits carry no meaning while bit 12 is clear.
     - ECO bench run ``end_bins``: voxel outside the grid with the bit set
   * - E6
     - Older sentences still called any bin outside 0 to 31 out of range,
       and the ``COUNT_OUTSIDE`` row did not say which value of the bit
       counts.
     - low
     - The sentences point to *End bins*, and the row says "as read for the
       triple".
     - ECO bench run ``end_bins``: the bit written in traffic
   * - E7
     - ``ID`` is unchanged, so software can only find the bit by writing a
       reserved bit.
     - low
     - Writing 1 to bit 3 and reading it back is allowed as a probe. ``ID``
       stays, since the change is metal-only and the ID's constant bits are
       not rewired.
     - ECO bench runs ``end_bins`` and ``registers``: read-back
   * - E8
     - Bin 0 is in bank 0 and bin 31 in bank 3, so lifetimes beyond the
       range no longer spread over the banks, and one bank can run at its
       limit.
     - low
     - *End bins* states the load and points to ``COUNT_HIST_DROP``.
     - not covered by a run of its own; the bench compares
       ``COUNT_HIST_DROP`` in every run

Row floorplan (release 2.0)
===========================

The specification's section on the row floorplan was reviewed twice before
any of its scripts were written, each time by a reviewer who had only the
requirements and the plan. The first review (F1 to F3) worked from the
plan's first estimates of cell area and die size, which the built design had
superseded, and its rows keep what was wrong in them. The second review
(F4 to F8) read the specification's own derivation, with the kit's LEF
files for sizes, layers and obstructions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The strap pitch of 75.6 um is 157.5 tracks of 0.48 um. A step of 15
       pitches (1,134 um) starts copies 1 and 3 2,362.5 and 7,087.5
       tracks from copy 0, so their north-edge pins sit 0.24 um off the
       top's tracks, and moving them onto the grid takes their TopMetal1
       supply pins off the top's straps.
     - serious
     - The step is an even number of strap pitches: 14 (1,058.4 um) with a
       37.8 um channel, a partition 1,020.6 um wide.
     - the row top's floorplan check (step and every partition pin on the
       top's tracks); the row top's DRC and LVS in sign-off
   * - F2
     - The plan said the partition's core is 1.59 mm2 "as in the base",
       while its first estimate (270,000 um2 of cells) gives 1.18 mm2, so a
       partition of 1,096 x 1,490 um would start at 37.5%. The estimate was
       out of date (release 1.3's synthesis gives 484,067 um2), so the
       figure was wrong, but the plan gave no source for its own.
     - medium
     - The specification cites release 1.3's synthesized cell area and the
       base core, and derives the height from them.
     - the row partition's floorplan check (utilization) at its first
       placement, run r16
   * - F3
     - The band is sized by its busiest cut, so its area grows with the
       row's 4.2 mm, and "each region at 52%" had no reading the top could
       meet. The utilization figures of 25 to 36% used the first estimates
       and overstate the gap.
     - medium
     - The region north of the band is held to 52%, the band and the link
       row are routing regions sized by tracks, and the specification gives
       the utilization by region.
     - the row top's floorplan check by region, and the band's congestion
       map at global route, run r16
   * - F4
     - The 512x64 table has all 348 signal pins on Metal2 along its bottom
       edge, and Metal1 to Metal4 are obstructed over it with Metal5 straps
       on top, so its 142 signal wires run east under it to the corridor. A
       south band of 8 rows gives them 144 tracks on Metal3 and Metal5, 79
       to 99% full.
     - serious
     - The south band is 16 rows (60.48 um), at half the tracks as the
       other bands, taken from the window region.
     - the row partition's congestion map at global route, run r16
   * - F5
     - The band's count of "about 60" for the register bus and
       ``core_time`` left out the shared write side, two sectors' read data,
       and the scan and test wires from the west edge: 121 to 156 wires, so
       the band carries 1,109 to 1,144 and needs 124 to 128 rows, not 117.
     - low
     - The band counts 1,144 wires and is 128 rows (483.84 um); the die is
       4216.32 x 2986.20 um.
     - the band's congestion map at global route, run r16
   * - F6
     - The links on the south edge, the row and a ratio of 1.41 break the
       requirement of links on the west, a column and about 1.3:1, while
       the plan said every target stays.
     - low
     - These three are stated as the row chip's own, with the reason for
       the ratio (12 pitches gives 1.07). The floorplan check holds each
       row level to its own sides and regions.
     - the floorplan check of both row levels in CI and in sign-off
   * - F7
     - The plan put the triple and drain pins on the bank block's west
       side "next to the east edge", 1,579 um from it. The output budget of
       4.5 ns leaves 2.37 ns for clock-to-output and wire at an insertion of
       2.7 ns, and 2.1 mm from the release store costs about 0.9 ns, so the
       budget fails once the insertion passes about 3.6 ns.
     - low
     - The pins sit on the east edge with their output registers beside
       them, and the specification states the insertion limit of about
       3.6 ns at those registers. They stood first at the band between two
       rows of banks, which overflowed at global route (run r16), and now
       stand below the single row of banks.
     - sign-off's port budgets of the row top, run r17
   * - F8
     - The link row's 76 buffers are 1,557 um or more from the nearest
       spare group, about 1.2 ns on an inverter.
     - low
     - None: a fix on a link port's way is a change of its buffer, and the
       specification says so. The front end's fixes use the partition's
       spares.
     - not covered by a run

Defects found after release 2.0
===============================

Two defects of the function that releases 1.3, 1.3.1 and 2.0 share, found
with legal input after release. Releases 1.4 and 2.1 carry the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With a triple into one bank every second cycle, each arriving while
       the bank starts the one before, a drain sent no word in 30,000
       cycles and a preset's B response did not come, so the AXI slave
       answered nothing else, ``SECTOR_CONTROL`` included. Presets and drain
       reads took a read slot only when the bank's queue was empty.
     - serious
     - A waiting preset or drain read takes the read slot after each
       increment issued while it waits (specification, *Read slots*).
     - ``make check-repairs``, drain and preset under that load at both
       bank phases, and drops during a drain under lighter loads
   * - D2
     - On a link at 9.999 ns, a single whose w3 edge fell within 4 ps after
       a cclk edge was measured one cycle less late than it was: 41 late
       was accepted and 16 early was dropped as early. The arrival cycle
       was the pop cycle less a fixed delay, while the FIFO's pointer moves
       four sclk cycles after the w3 edge.
     - serious
     - The arrival cycle is stamped on the core side from the w3 edge, by
       an arrival count in Gray code and a tag that each single carries
       through the FIFO (specification, *Acceptance*).
     - ``make check-repairs``, singles at 9.999, 10.000 and 10.001 ns at
       the top and the partition, and just before a cclk edge at 10.001 ns
       at both
