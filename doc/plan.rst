=====================================================
Coincidence processor: specification and floorplan
=====================================================

The coincidence processor takes singles from the four detector sectors of a
multi-photon TOF-PET scanner, finds triples made of an opposite 511 keV pair
and a prompt gamma, computes the positronium lifetime of each triple and
histograms it per voxel. It serves all 2,048 crystals (512 per sector) and is
one block of the scanner's acquisition ASIC, built in IHP SG13G2 and signed
off at 100 MHz at the slow corner (1.08 V, 125 C).

This document is the specification. The ports and registers are listed in
the interface document (*Coincidence processor: interface*), the chip-level
rules in *Coincidence processor: integration notes*, and the review findings
in *Coincidence processor: design review*.

Levels and names
================

The block is built in two floorplans of one function, from the same
sources. Release 1.4 has its partitions in a column along the west edge
(*Floorplan*), and release 2.1 in a row along the south edge (*Row
floorplan*). Each floorplan has its own two levels:

=============================  ==========================  =========  ==============================
Level                          Module                      Floorplan  Instances
=============================  ==========================  =========  ==============================
``sector``                     ``sector``                  column     ``u_sector0`` to ``u_sector3``
``coincidence_processor``      ``coincidence_processor``   column     one
``sector_row``                 ``sector``                  row        ``u_sector0`` to ``u_sector3``
``coincidence_processor_row``  ``coincidence_processor``   row        one
=============================  ==========================  =========  ==============================

A partition is hardened once and placed four times. It takes no parameter
override, so its sector number comes in on the tied input ``sector_id``.
Sector k+1 (mod 4) is sector k's *next* sector, k+2 its *opposite* and k+3
its *previous*. The timing modes are ``func`` and ``shift``.

The constants below live in the package ``cp_pkg``.

=====================  =======  ===================================================
Constant               Value    Meaning
=====================  =======  ===================================================
``WINDOW_DEPTH``       24       entries of a sector's window
``EVAL_DELAY``         56       E, cycles from a single's tick to its evaluation
``LATE_LIMIT``         40       latest accepted arrival, cycles after the tick
``EARLY_LIMIT``        16       earliest accepted arrival, cycles before the tick
``EXPIRE_AGE``         90       age in cycles after which a window entry is cleared
``RELEASE_DELAY``      96       cycles from a triple's latest tick to its output
``WINDOW_MAX``         4095     largest pair or prompt window, in fine units
``RESULT_LATENCY``     4        partition, due single to match results
``PARTNER_LATENCY``    3        partition, partner query to partner count
=====================  =======  ===================================================

Time, singles and links
=======================

Time is counted in *ticks* of one cclk cycle (10 ns) and *fine units* of
10 ns / 1024 (9.766 ps). A time stamp is a 20-bit tick and a 10-bit fine time,
which together form the 30-bit time ``t = tick * 1024 + fine``. Ticks wrap
every 2^20 cycles (10.49 ms), so every time difference in this block is taken
modulo 2^30 (or 2^20 for ticks) and read as a signed number. No two times that
the block compares lie more than a few hundred ticks apart, so the difference
is always exact.

Core time
---------

``core_time`` is a 20-bit counter in the top. It is reset by ``rst_n`` alone
and never by a soft reset. Let R be the first cclk rising edge at which
``rst_n`` is sampled high. In the cycle that begins at edge R+2, ``core_time``
equals ``TIME_OFFSET`` (0 after reset), and it increments by one at every
later edge. ``core_time`` is the count of cycles since then plus
``TIME_OFFSET``, so a write to ``TIME_OFFSET`` moves it by the difference
between the new and old offset from the cycle after the register takes the
new value. Software normally writes it once, before the links start. The
singles' ticks share the epoch of ``core_time``. The chip releases ``rst_n``
on a cclk edge together with the scanner's time stamp counters, and ``rst_n``
has input delays on cclk so that this cycle is fixed (see the integration
notes).

A copy of ``core_time`` is sent to every partition through registers. Each
partition compensates the copy's lag, so every rule below is stated in the
top's ``core_time``.

Link words
----------

Each link carries 16-bit words on ``link_data``, one word per sclk cycle in
which ``link_valid`` is high. A single is four words. Bit 15 marks the first.

====  =========  =================================================
Word  Bit 15     Bits 14 to 0
====  =========  =================================================
w0    1          [8:0] crystal index (0 to 511), [14:9] ignored
w1    0          [14:0] tick[19:5]
w2    0          [14:10] tick[4:0], [9:0] fine time
w3    0          [11:0] raw energy, [14:12] ignored
====  =========  =================================================

Words may have gaps between them (``link_valid`` low). A w0 that arrives while
a single is incomplete discards the incomplete single and counts a framing
error. A word with bit 15 low while no single is in progress is discarded and
counted as a framing error. A link therefore delivers at most one single every
four sclk cycles, 25 M singles/s at its peak.

The *arrival* of a single is the sclk rising edge that samples its w3 into
the partition's input register. Its *arrival cycle* a is the value of
``core_time`` in the cclk cycle that contains that edge. Its *lateness* is
``a - tick``, with the tick after offset correction.

Crystal table
-------------

Each partition holds a 512x64 crystal table, indexed by crystal.

=========  ======  ==================================================
Bits       Field   Meaning
=========  ======  ==================================================
[63:52]    offset  time offset, signed, fine units
[51:40]    gain    energy gain, unsigned, 2 integer and 10 fraction bits
[39:30]    x       crystal position, signed millimetres
[29:20]    y       crystal position, signed millimetres
[19:10]    z       crystal position, signed millimetres
[9:0]              stored and read back, unused
=========  ======  ==================================================

Front end
---------

For each complete single the front end computes, in the sector clock:

1. The corrected time ``t' = (tick * 1024 + fine + offset) mod 2^30``, whose
   upper 20 bits are the corrected tick and lower 10 bits the corrected fine
   time.
2. The energy ``e = min((raw * gain) >> 10, 4095)`` in keV.
3. The class: 511 keV if ``E511_LO <= e <= E511_HI``, otherwise prompt if
   ``EPROMPT_LO <= e <= EPROMPT_HI``. A single in neither window is counted as
   an energy reject and dropped.

It then writes the single into the FIFO. A full FIFO drops the single and
counts it. While ``link_up`` is low, or while the front end is blocked by the
sector's reset sequence (below), it writes nothing and discards any
incomplete single. A complete single is still in the front end's pipeline
for a few sclk cycles after its w3, and one that is there when ``link_up``
falls or the block takes effect is discarded too. The testbench keeps 16
idle sclk cycles between the last single and a drop.

The single
----------

A single is 64 bits from the FIFO on.

=========  ======  ==============================================
Bits       Field   Meaning
=========  ======  ==============================================
[63:44]    tick    corrected tick
[43:34]    fine    corrected fine time
[33]       class   1: 511 keV, 0: prompt
[32:23]    x       signed millimetres, from the crystal table
[22:13]    y
[12:3]     z
[2:1]      sector  the sector's ``sector_id``
[0]                0
=========  ======  ==============================================

In the FIFO, bits 1 and 0 hold the arrival tag (*Acceptance*) and bit 2
is 0. The window unit puts the sector number and the 0 of bit 0 back in
their place.

The *key* of a single is its 30-bit time followed by its sector number.
Singles are ordered by key. Two singles of one sector with equal times are
ordered by arrival.

Window unit
===========

Acceptance
----------

The window unit pops at most one single per cycle from the FIFO. A single with
lateness greater than ``LATE_LIMIT`` is counted as late and dropped. A single
whose tick lies more than ``EARLY_LIMIT`` ticks ahead of its arrival cycle is
counted as early and dropped. Every other single is *accepted*, counted, and
inserted into the window.

The arrival cycle is measured from the arrival edge itself. The FIFO's write
pointer moves four sclk cycles after that edge, which at 100 ppm can be 4 ps
shorter than four cclk cycles, so near a cclk edge the pointer alone would
give an arrival one cycle early. The front end counts the sclk edges that
sample a word which can end a single, in a two-bit Gray code that crosses to
cclk through a two-flop synchronizer, and each single carries the count
through the FIFO as its tag. The core side stamps each step
of the count with its cycle, and the window unit judges a single against the
stamp of its tag. The synchronizer adds zero or one cycle, so the measured
lateness is the true one or one more at any phase of sclk against cclk. A
single that is 39 or fewer cycles late is always accepted, one that is 41 or
more is always dropped, and one that is exactly 40 cycles late may go either
way. Tests keep their singles off 40 except where they aim at it.

The window
----------

The window holds up to ``WINDOW_DEPTH`` accepted singles in flip-flops,
sorted by key. An entry is cleared once ``core_time - tick`` exceeds
``EXPIRE_AGE``. When a single arrives at a full window, the oldest entry is
pushed out. That entry is always expired at the specified link rate; if it is
not, the window counts an eviction. The window is empty after the sector's
core-side reset.

Entry 0 holds the youngest single and entry 23 the oldest. A new single
goes in at its place by key, the older entries move up by one, and a full
window pushes out entry 23, or drops the new single if that is older still.
Either way the new single is counted as accepted, and the lost single in
``COUNT_EVICTED``.
Every compare of an entry (insertion, expiry, evaluation and all match
flags) is qualified by the entry's valid flag.

Each entry's single sits behind a clock gate of its own, which opens only in
a cycle in which the entry loads: it takes the new single, or it takes its
neighbour's while the neighbour holds one. An entry that would take an empty
neighbour's single keeps its own instead. It is then empty too, and no
output reads an empty entry's single, because its flags are clear and a
selection without a match falls back to entry 0, which never takes a
neighbour's. The singles are cleared only by the core side's asynchronous
reset, which does not need the clock. They are 1,464 of the partition's
3,575 flip-flops (*Size*), and each accepted single clocks only the occupied entries
from its place up. The flags (valid, evaluated, match) change in most
cycles and stay on the sector's core clock.

The evaluation candidate and the five results are each picked from the
entries by priority. Each selection makes a one-hot choice from the match
flags (entry 0 when nothing matches) and then ORs together the entries
that the choice enables, 61 bits wide.

Evaluation
----------

Every 511 keV entry is *evaluated* exactly once, in key order, in the first
cycle in which ``core_time - tick >= EVAL_DELAY`` and no older 511 keV entry
of the sector is waiting. It is then the sector's *due single* for that cycle
and leaves on ``due_data``. Prompt entries are never evaluated. At most one
single per sector is due in a cycle. A sector that receives several 511 keV
singles with one tick evaluates them in consecutive cycles.

Matching
--------

Each partition compares four due singles every cycle against its own entries:
its own due single and those of its next, opposite and previous sectors. The
three peers' due singles come through the top's spine registers, and the
partition delays its own by the same amount. For a due single S of sector s
and an entry N of partition p, let ``d = t(N) - t(S)``.

- N is a *prompt match* if N is a prompt and ``|d| <= PROMPT_WINDOW``.
- If p is the opposite of s, N is a *pair candidate* if N is 511 keV and
  ``|d| <= PAIR_WINDOW``, and an *earlier pair candidate* if, in addition,
  N's key is below S's.

The windows are those of partition p. Software sets them equal in all four
sectors, and the reference model assumes so.

For each of the four due singles the partition returns:

- the number of prompt matches, saturated at 2 (0, 1, or 2 meaning two or
  more), and the earliest prompt match by key;
- for its opposite's due single only, the number of pair candidates on both
  sides of S, saturated at 2, and the latest earlier pair candidate by key,
  which is S's *partner*.

Partner check
-------------

Whether the partner Y has a second candidate of its own can only be judged in
the anchor's sector. The top therefore sends the partner's time back to the
anchor's partition on ``partner_time``. That partition counts its 511 keV
entries within ``PAIR_WINDOW`` of Y on both sides, saturated at 2, and
returns the count on ``partner_count``. The anchor itself is always among
them, so the count is at least 1.

The cycles in which the match results and the partner count reach the
partition's pins (``RESULT_LATENCY`` and ``PARTNER_LATENCY``) are given in
the interface document (*Partition ports*).

Budgets
-------

The evaluation delay E must let every single that can join a triple arrive
and reach the window before the comparison. A candidate of S has a tick at
most ``WINDOW_MAX`` fine units (under 4 ticks) after S's tick, arrives at
most ``LATE_LIMIT`` cycles after its tick, and needs F cycles from its
arrival to the window. The comparison takes place two cycles after S is due.
So ``E + 2 >= 4 + 40 + F``, and with the front end's F of at most 14 cycles,
E = 56 holds.

An entry is needed until the last partner check that can name it: its
anchor is due at most 4 ticks later plus the sector's evaluation backlog
(at most 10 cycles, for eleven singles of one tick arriving four cycles
apart), and the partner check runs about 10 cycles after that. That is at
most 4 + 4 + 56 + 10 + 10 = 84 cycles after its tick, which ``EXPIRE_AGE``
of 90 covers. At one single every four cycles, at most
(90 - 8) / 4 + 1 = 22 singles arrive while an entry is needed (8 cycles is
the front end's shortest latency), so a window of 24 never pushes out a live
entry while singles arrive at or after their tick. Singles that arrive up to
``EARLY_LIMIT`` cycles ahead of their tick live that much longer, and at the
peak rate they can need 25 entries; the window then pushes out a live entry
and counts it in ``COUNT_EVICTED``. A window of 16 entries would hold pair
and prompt windows of about one tick only.

A triple must be finished before its release cycle, 96 cycles after its
latest tick. From the anchor's evaluation the path takes
``RESULT_LATENCY``, the assembler, the queue in front of the emission-time
unit and that unit's pipeline, P cycles in all (P is stated with the
pipeline in *Emission-time unit*). The condition is ``E + P + backlog <= 96``.
A triple that misses it is counted as late and histogrammed but not sent
(a multiple is not histogrammed while ``CONTROL[2]`` is set).

Triple assembler
================

A triple is anchored on the later 511 keV single of its pair by key. Every
due 511 keV single S of sector s is an anchor candidate. The top takes, from
the partitions' results for S:

- the partner Y and the pair count from the opposite partition;
- the prompt counts and earliest prompt matches of all four partitions.

S forms a triple if it has a partner and at least one prompt match in any
sector. The triple's prompt G is the earliest of the four partitions' prompt
matches by key. The *multiple* flag is set if any of these holds:

- S has two or more pair candidates;
- Y has two or more pair candidates (the partner check);
- the prompt counts add up to two or more.

Prompts never anchor. All four sectors' anchors of one cycle are accepted,
and enter the emission queue in sector order. The queue holds 8 triples,
the one that the unit takes in that cycle included. A triple that arrives in
that cycle can take its place, so a triple waits at most 7 cycles in the
queue. A triple that finds no place is dropped and counted in
``COUNT_QUEUE_DROP``.

Emission-time unit
==================

The unit takes one triple per cycle. All arithmetic is on integers; ``>>``
is an arithmetic shift (rounding toward minus infinity) and ``isqrt`` is the
integer square root rounded down. X is the anchor, Y the partner and G the
prompt, with positions in millimetres and times in fine units.

1. ``dtY = t(Y) - t(X)`` (from -4095 to 0) and ``dtG = t(G) - t(X)``
   (from -4095 to 4095).
2. ``d = Y - X`` per axis, and ``L = isqrt(dx^2 + dy^2 + dz^2)``, the line
   length.
3. ``n = -dtY * 2998``. 2998 is the light path of one fine unit in
   millimetres, times 1024.
4. ``s = 0`` if L is 0, otherwise ``s = min(n / (8 * L), 128)`` rounded down.
   s is the emission point's offset from the line's middle, as a fraction of
   d in units of 1/256.
5. ``w = 128 + s``, and the emission point is ``P = X + ((d * w) >> 8)`` per
   axis. P lies on the line, on Y's side of the middle.
6. ``g = G - P`` per axis, and ``D = isqrt(gx^2 + gy^2 + gz^2)``, the
   prompt's flight path.
7. The annihilation time relative to X is
   ``(dtY >> 1) - ((L * 350) >> 11)``, and the prompt's emission time
   ``dtG - ((D * 350) >> 10)``. 350/2048 is 1/(2c) in fine units per
   millimetre.
8. The lifetime is the annihilation time less the emission time, a signed
   16-bit number of fine units.
9. The bin is ``(lifetime - LIFETIME_ORIGIN) >> BIN_SHIFT`` and must lie in
   0 to 31. While ``CONTROL[3]`` is set and the voxel lies in the grid, a
   bin below 0 becomes 0 and one above 31 becomes 31.
10. The voxel index per axis is ``(P - GRID_ORIGIN) >> VOXEL_SHIFT`` and must
    lie in 0 to 7. The voxel number is ``vz * 64 + vy * 8 + vx``.

A triple whose bin or voxel is out of range after step 9 is sent but not
histogrammed, and counted in ``COUNT_OUTSIDE``. The unit reads
``CONTROL[3]`` in the step that forms the bin, one cycle before the triple
leaves the unit. The interface document gives the cycle from which a write
takes effect (*End bins*).

From the due single to the release store the path takes P = 19 cycles
without queue wait: 5 to the top's aligned inputs, 2 in the assembler and
the queue, and 12 in the emission-time unit. With E = 56 a triple whose
anchor holds the latest tick can wait 96 - 56 - 19 = 21 cycles for the
evaluation backlog and the queue before it is late.

Triple format
-------------

=========  ================================================================
Bits       Field
=========  ================================================================
[63:48]    lifetime, signed fine units
[47:38]    emission point x, signed millimetres
[37:28]    emission point y
[27:18]    emission point z
[17:13]    bin (valid when bit 12 is set)
[12]       in range: voxel and bin in range, the bin taken after ``CONTROL[3]`` has moved it to 0 or 31
[11:10]    anchor's sector
[9:8]      prompt's sector
[7]        multiple
[6]        shared: another triple had the same release cycle and was not sent
[5:0]      latest tick, bits 5 to 0
=========  ================================================================

Release store
=============

The release store holds finished triples by release cycle, the latest tick
of the anchor, partner and prompt plus ``RELEASE_DELAY``. It has 32 slots,
one per release cycle modulo 32. A triple is finished at least E plus the
shortest path (19 cycles) after its anchor's tick, and its release cycle is
at most 4 ticks after that tick plus 96, so it waits at most 25 cycles and
32 slots never alias. ``triple_valid`` is high with
``triple_data`` in exactly the cycle in which ``core_time`` equals the
release cycle.

When two triples have one release cycle, the one whose anchor has the lower
sector number is sent, with the shared flag set. If both anchors are in one
sector, the one evaluated first is sent. The other triple is counted and not
sent. Both are histogrammed, unless they are multiples and ``CONTROL[2]`` is
set. A triple that is finished in or after its
release cycle is counted as late and not sent.

Histogram
=========

The histogram holds 16,384 saturating 16-bit bins, 32 per voxel of the 8x8x8
grid, in four banks of 1024 64-bit words. A bin's 14-bit number is
``voxel * 32 + bin``. Its word number is ``{voxel, bin[4:2]}`` (12 bits) and
its lane within the word ``bin[1:0]`` (lane j in bits 16j+15 to 16j). The
word lies in bank ``bin[3:2]`` at bank address ``{voxel, bin[4]}``, so a
point source spreads over the four banks by lifetime.

A finished triple that is in range becomes an increment request as it
leaves the emission-time unit, whether it is sent or not, while the
histogram is enabled (``CONTROL[0]``). While ``CONTROL[2]`` is set, a
triple with the multiple flag makes no request. Both bits are read in the
cycle in which the triple leaves the unit, and the interface document gives
the cycle from which a write takes effect (*Multiples and the histogram*).
Each bank:

- keeps a queue of 4 requests. A request for a word that is already queued
  and not yet started is merged into that entry, which holds a count of up
  to 7 for each of the word's four lanes. A request that finds the queue
  full and nothing to merge with is dropped and counted.
- reads on even cycles and writes on odd cycles of a free-running phase, so
  one read-modify-write finishes every two cycles. A word is read, captured
  in the next cycle, incremented (each lane saturating at 65535) into the
  write-data register, and written on the following odd cycle. The phase
  restarts with the core reset and is not tied to ``core_time``, so it is
  free. A request is in its bank's queue two cycles after its triple leaves
  the emission-time unit, and its word is read at the earliest in the next
  cycle.
- forwards the write-data register in place of the memory's output when the
  word just read is the one being written, so back-to-back requests for one
  word count exactly.

Drain
-----

A drain, started from ``DRAIN``, reads all 4096 words in order of word
number and sends each on ``drain_data`` with ``drain_valid``, waiting for
``drain_ready``. With the clear bit set, each word is written to zero in the
same read-modify-write, so every increment that its bank takes is counted
in exactly one drain, unless a core soft reset ends the drain (*Resets*).

Preset
------

Software can write any word through ``HIST_PRESET``. The write goes through
the bank pipeline like an increment.

Read slots
----------

Drain reads and presets go through the bank pipeline and forward like
increments. In each read slot a bank serves the oldest request of its queue,
or else a waiting preset, or else a waiting drain read. While a preset or a
drain read waits, the slots alternate: after an increment issued while it
waits, the next read slot goes to the preset, or to the drain read if no
preset waits. Whatever the increment load, a preset waits for at most one
increment and takes a read slot at most four cycles after it reaches its
bank. A drain read waits for at most one increment, or for two and the
preset when a preset waits too, so it takes a read slot at most eight cycles
after it reaches its bank. A drain, with ``drain_ready`` held high and no
preset written while it runs, ends within 16,500 cycles of the write to
``DRAIN``. While a drain read or a preset waits at a bank, the bank serves
an increment in at most every second read slot, so a bank that takes
requests in more than half of its read slots can find its queue full. Those
increments are dropped and counted in ``COUNT_HIST_DROP``.

Increments issued before a preset's read slot are overwritten by it, and those
still queued then add to the preset value. The order of a preset and a drain
read of one word is free, so the drain sends the word as it was before or
after the preset.

Clocks
======

============================  ==========  ===================  =====================
Clock                         func        shift                Domain
============================  ==========  ===================  =====================
``sclk0`` to ``sclk3``        9.999 ns    40 ns                front end, FIFO write
``cclk``                      10 ns       40 ns                core
``aclk`` (generated)          20 ns       40 ns (equals cclk)  AXI, control
============================  ==========  ===================  =====================

The sclk domains and cclk are asynchronous. aclk is cclk through a clock gate
that opens every other cycle, so it rises on every second cclk rising edge
and paths between cclk and aclk are timed. The output ``aclk_phase``
(interface document, *Top ports*) is registered on cclk and marks aclk's
rising edges, so the chip's AXI master can run on cclk.

Clock gates sit behind the wrapper ``clock_gate`` on ``sg13g2_slgcp_1``,
whose test enable is ``test_mode``. The instantiated gates are:

- aclk, on cclk at the root;
- each sector's core side, open while the sector is enabled or in its reset
  sequence;
- each sector's configuration registers and crystal data, open in the cycle
  after a register request, while a crystal command or an sclk counter read
  waits for its answer, and while the partition's reset is asserted and
  for one cycle after;
- the histogram banks, open while the histogram is enabled or a drain or
  preset is running;
- each window entry's single, open in a cycle in which the entry loads (24
  in each partition, see *The window*).

Synthesis infers further gates on register enables.

An SRAM is enabled only in a cycle in which it is read or written. The bank
gate closes once the histogram is disabled and has no increment, drain or
preset left, so the banks of a disabled histogram get no clock edges.

Resets
======

Every reset is asserted asynchronously at its flops and released through its
own synchronizer (``reset_sync``, two flops).

====================  ==============================================  ==========
Reset                 Asserted by                                     Released on
====================  ==============================================  ==========
Core time             ``rst_n`` low                                   cclk
Core                  ``rst_n`` low, core soft reset                  cclk
Control               ``rst_n`` low                                   aclk
Sector configuration  ``rst_n`` low                                   cclk
Sector core side      ``rst_n`` low, the sector's reset sequence      cclk
Sector sclk side      the sector's reset sequence (``rst_n`` low      sclk
                      sets its request at once)
====================  ==============================================  ==========

The core reset clears the triple assembler, emission-time unit, release
store, histogram pipelines and the top's counters. The control reset clears
the AXI slave and the top's registers, which a core soft reset leaves as
they are. A core soft reset ends a running drain. The words that a clearing
drain has cleared but not sent are then lost. They are at most six: the word
on the drain port, one in the port's skid register and one in each bank's
drain buffer, since a drain holds at most four words in the banks. The
sector configuration reset clears the partition's registers (energy and
match windows, enable, crystal access registers), which survive link drops.
No reset clears the crystal tables or the histogram memory.

Sector reset sequence
---------------------

A state machine in each partition, on the ungated cclk and reset only by
the sector configuration reset, takes the sector through a drop and rejoin.
Its causes are ``link_up`` low (brought onto cclk), the sector being
disabled, and a sector soft reset.

1. *Block.* The front end stops writing at once, and discards an incomplete
   single. For a link drop it does so itself when ``link_up`` falls. For the
   other causes the state machine raises a block request that the front end
   takes through a synchronizer.
2. *Drain.* For ``EXPIRE_AGE`` plus 16 cycles the core side goes on: it pops
   what is in the FIFO, evaluates its due singles and answers its peers. So
   every single that the sector accepted before the cause is still used by
   the other sectors' triples.
3. *Reset.* The core side's reset is asserted on a cclk edge, which clears
   its outputs between two of the top's capture edges. The sclk side's reset
   is requested at the same time. It is asserted asynchronously and so
   takes effect with sclk stopped, and clears the FIFO's write pointer. The
   state machine waits until the sclk side reports that it is in reset.
4. *Hold.* Both sides stay in reset for at least 16 cycles, and then while
   the link is down or the sector is disabled. A soft reset in hold
   restarts the 16 cycles.
5. *Release.* Once ``link_up`` is high and the sector enabled, the sclk
   side's reset request is dropped. It releases after two sclk edges and
   reports so. The core side's reset is then released, last, with FIFO and
   window empty, and the state machine lifts the block by raising
   ``running`` (``SECTOR_STATUS[4]``, and ``STATUS[k]`` one cycle later).
   ``running`` reaches the front end through a two-flop synchronizer, so a
   link word that the input register samples at the second sclk edge after
   ``running`` rises can be taken, and every word from the third edge on is
   taken. Counted from the rise of ``STATUS[k]``, every word from the
   second sclk edge on is taken.

A receiver drops ``link_up`` 8 sclk cycles before stopping its clock and
raises it after 64 stable cycles. A cause that arises in release returns
the sequence to reset (2). A cause that arises in block and drain, reset or
hold keeps the sector in hold until it ends. The sector rejoins
(``running`` rises) at most 106 + 3 + 16 + 9 = 134 cycles after the last
cause ends, or for a link drop after ``link_up`` rises. The terms are the
drain, the sclk side's reset reaching cclk, the hold, and the release
through the sclk side's reset synchronizer, its report's synchronizer and
the core side's reset synchronizer. While the link is up, a crystal access
still in flight at the end of the drain lengthens the drain until it is
answered. The bound lies well inside 2,000 cclk cycles.

Singles that complete at the pins while the sector is blocked or in reset
are lost and not counted. A sector whose core side is in reset has
``due_valid`` low and all its counts zero, so the top needs no separate
mask. The sector's core-side clock gate closes only while the sector is
disabled and held in reset.

Scan
====

In ``shift`` mode ``test_mode`` holds every reset off and opens every clock
gate, and ``scan_en`` is 1. Chains never mix clocks, hold at most 1,000
flops, and never end on a synchronizer's first stage. A partition has about
560 sclk flops and 3,030 cclk flops, and the top about 300 aclk flops and
9,540 cclk flops, spare flops included (chain reports of run r22). So the
partition has five chains (``scan_in[4:0]``): chain 0 on sclk and chains 1
to 4 on cclk, about 750 flops each. The top brings the partitions' chains
to ``scan_in[19:0]`` and ``scan_out[19:0]`` (sector k on bits 5k to 5k+4)
and has twelve chains of its own on bits 20 to 31: chain 20 on aclk and
chains 21 to 31 on cclk, about 870 flops each. Both floorplans have the
same chains.

Size
====

In run r22 sign-off counted these cells in the synthesized netlists, which
are the same for both floorplans. The last column is the size that was
planned for each level.

=========================  =========  ========================  ==========  ========
Level                      Cells      Without buffers and ties  Registers   Planned
=========================  =========  ========================  ==========  ========
sector (each of four)      35,728     30,840                    3,575       15,000
coincidence_processor      43,508     40,576                    9,826       18,000
=========================  =========  ========================  ==========  ========

The block holds about 186,000 cells, where about 78,000 were planned. The
window depth cannot come down to meet the plan, because the window budget
above needs 22 entries and the accepted range ends at 24. Most of the
partition is the window: 24 entries of about 930 cells (an insertion
compare, expiry, four compare lanes and the partner lane) and six priority
selects of 61 bits.

Spare cells
===========

Every level carries spare cells, so that a late fix can be made in the
metal masks alone. A fix uses the spares as they are placed: its gates are
rewired from their tie cells, and only the changed nets are routed again.

A register bit added to the top, with its decode, read-back and use, takes
about 16 gates and one register. So a *group* holds 15 gates, about one
such fix with some choice of gate, and a few groups near one another hold
a fix of any likely kind:

======================  =====  ====================================================
Cell                    Count  Serves
======================  =====  ====================================================
``sg13g2_inv_1``        3      inversions, the cheapest delay
``sg13g2_nand2_1``      2      AND and OR terms
``sg13g2_nor2_1``       2      AND and OR terms
``sg13g2_a21oi_1``      2      an AND-OR term, one more product on a sum
``sg13g2_o21ai_1``      2      an OR-AND term, a gated write enable
``sg13g2_mux2_1``       2      a selection, or an OR that selects its own term
``sg13g2_buf_2``        2      a long wire, or a hold delay
``sg13g2_sdfrbpq_1``    1      a new register with reset (every third group only)
======================  =====  ====================================================

Every gate input is tied low, at most eight to a ``sg13g2_tielo`` for the
fanout limit, and every output is left open. The gates and ties are kept
from sizing and removal. A spare flop has its reset tied high through a
``sg13g2_tiehi``, its clock on the tree of its region's clock and its scan
pins on that clock's chain, so a fix that uses it changes neither the tree
nor the chains. The flops go into every third group only, because the tree
builder reacts to new sinks as a whole. In run r14 a flop in each of the
partition's 30 groups made it rebalance the tree to 801 clock cells (633
without spares), and the workload drew 17.14 mW against 16.26 mW. With 11
flops the tree had 642 clock cells.

The groups follow the data flow. The spare stage clusters the placed logic
of a level by k-means into as many clusters as the level has groups, and
puts a group at each cluster's centre. Each clock's groups take the
clusters that hold most of that clock's registers, and a group's flop sits
beside the register of its clock nearest to the group. The partition has 8
groups on sclk, which fall in the front end, and 22 on cclk, in the window.
The top has 6 on aclk, which fall among the control registers, and 34 on
cclk, over the triple path and the histogram banks' logic. The row
floorplan's levels have the same mix, groups and ties, placed by the same
rule in their own floorplans. Its link row holds none (*Row floorplan*,
*Top*).

The figures below are the spare stage's report at global placement and the
cell counts at the end of the flow, of run r22.

=======================================  ===============  ===============  ===============  ===============
Figure                                   ``sector``       ``sector_row``   Top (column)     Top (row)
=======================================  ===============  ===============  ===============  ===============
groups on sclk or aclk, and on cclk      8 and 22         8 and 22         6 and 34         6 and 34
spare gates and flops                    450 and 11       450 and 11       600 and 14       600 and 14
tie cells                                131              131              174              174
area, ties included (um2)                5,732            5,732            7,595            7,595
share of the level's cells               1.03% of 44,847  1.06% of 43,487  1.10% of 55,743  1.07% of 57,376
farthest cell from a group (um)          295              437              831              736
its wire at the slow corner              612 ohm,         905 ohm,         1,723 ohm,       1,526 ohm,
                                         51.1 fF          75.6 fF          143.9 fF         127.5 fF
farthest register from a spare flop      374 and 597      685 and 704      244 and 1,286    276 and 1,057
of its clock, sclk or aclk and cclk
(um)
=======================================  ===============  ===============  ===============  ===============

Every group holds every kind of gate, so the farthest cell from a group is
the longest wire a spare gate needs. The partition's longest such wire adds
12 ps of its own at the slow corner (26 ps in ``sector_row``), and the
gate that drives it adds more. For scale, a partition wire of 338 um added
about 0.21 ns to an ``sg13g2_inv_1`` and 0.14 ns to an ``sg13g2_buf_2``
(run r14). The tops' farthest cells are repeaters placed by timing repair:
in the column top at the north end of the spine (94 ps of wire of its own),
and in the row top at the band's west end beside sector 0's pins (74 ps).

Floorplan
=========

In the column floorplan (release 1.4) the partitions stand in a column
along the west edge, sector 0 at the north, with channels of 37.8 um
(10 rows) between them. Each partition follows its
data flow from west to east. The crystal table sits at the west end on the
north edge, beside the link pins. The two FIFO SRAMs sit in the middle, one
on the north edge and one on the south edge, mirrored so that both pin edges
face the band between them, where the FIFO's registers are placed. The
window unit fills the east end next to the east pins. Every SRAM's halo is a
placement blockage.

A partition's core is sized from the cells of the RTL as it was frozen
(commit d21e22c) and the SRAMs, at 52% starting utilization and a width 3.4
times its height, which makes four of them with their channels as tall as
the top needs for its banks. The outline stays fixed while the RTL changes
after the freeze. The RTL of this checkout synthesizes to 488,749 um2 of
cells, which fill the same core to 52.3% (run r22).

=====================  ===============  ==================================
Quantity               Value            From
=====================  ===============  ==================================
cells                  484,067 um2      synthesis of commit d21e22c
SRAMs                  342,636 um2      one 512x64 and two 256x32
core                   2323.68 x        (484,067 + 342,636) / 0.52
                       684.18 um        = 1.59 mm2, width 3.4 x height
die                    2339.04 x        core plus the grid's margin
                       699.30 um
=====================  ===============  ==================================

The top's core is 3985.44 x 2910.60 um (die 4005.60 x 2933.28 um, a ratio of
1.37). Its height is four partitions and three channels. West of the
partitions a column of rows 57.6 um wide holds the link ports' buffers, each
beside its port and its partition's pin, and one VDD and one VSS strap. East
of the partitions run a 10 um gap and the spine, 360 um wide, which holds
only boundary registers and repeaters: the due broadcast, the results, the
partner check, ``core_time`` and the register buses. The east region,
1218.72 um wide, is sized for the top's own cells and the four histogram
banks at 52%. The banks stand as two pairs at the north-east and south-east
corners with their bank logic between them, the triple path lies in the
middle level with the boundary between sectors 1 and 2, and the triple and
drain pins sit at the middle of the east edge. Control lies below the
north-east pair, with the AXI pins on the north edge above the spine,
``cclk`` and ``rst_n`` on the north edge and the scan pins on the south
edge.

Signals use Metal1 to Metal5. The grid has Metal1 rails and TopMetal1
straps, 2.2 um wide, VDD and VSS each at a 75.6 um pitch. Every rail has a
via stack at each strap of its net, so no point of a rail is more than
37.8 um from a feed. Metal5 straps at a 20 um pitch cross every SRAM's
Metal4 supply pins, and at the top a VDD and a VSS strap on Metal5 run
along each channel into the spine. TopMetal2 is left to the chip. The
partition's supply pins are its TopMetal1 straps, and the top's TopMetal1
straps fall on the same pitch and offset over them. All the top's TopMetal1
straps, those over the partitions included, are its supply pins, so the
chip feeds the partitions from above. The static IR-drop limit of 2% per
rail is shared as 1% in the partition and 1% in the top.

Row floorplan
=============

The row floorplan (release 2.1) serves a chip whose link receivers lie
south of the block. The partitions stand in a row along the south edge,
sector 0 at the west, and the top's own logic lies north of them. Its
levels are ``sector_row`` (module ``sector``, hardened for this floorplan
and placed four times) and ``coincidence_processor_row``. Function, clocks,
modes, port names, constraints, scan and every target other than the
floorplan's are those of the column floorplan.

Three of the block's floorplan requirements belong to the column
floorplan's chip and do not hold for this one: the links come in from the
south, not the west, the partitions stand in a row, not a column, and the
die's ratio is 1.41, not about 1.3. On the grid of 151.2 um steps the row
can only be 14 strap pitches a step (ratio 1.41) or 12 (about 1.07, with
partitions too narrow for the SRAM stack and its corridor). The floorplan
check holds each row level to the sides and regions below, and to every
other target of the column floorplan.

Pin sides
---------

==========  =====================================================  =======
Edge        Top ports                                              Pins
==========  =====================================================  =======
south       ``sclkN``, ``linkN_data[15:0]``, ``linkN_valid``,       76
            ``linkN_up``, each group right below its partition
east        ``triple_*``, ``drain_*``                              131
north       ``axi_*``, ``aclk_phase``, ``cclk``, ``rst_n``         109
west        ``scan_in*``, ``scan_out*``, ``scan_en``,              66
            ``test_mode``
==========  =====================================================  =======

The partition has its link and ``sclk`` on its south edge (19 pins) and
every pin towards the top on its north edge: 297 inputs and 438 outputs,
735 pins in all. Pins on the south and north edges use the vertical layers
Metal2 and Metal4. The north edge of a 1,005 um core holds 2,094 tracks on
each of them, and with one free track between pins 2,094 places in all, so
the pins take 35% of the places. No pin lies on the partition's east or west
edge, because the neighbouring copy stands there.

Partition
---------

The SRAMs obstruct Metal1 to Metal4, and of the signal layers only Metal5,
which is horizontal, crosses them. A south-to-north flow therefore can't
cross an SRAM, and the SRAMs stand in a stack on the partition's west side
with a corridor of rows east of it, through which every vertical wire runs.
From the south edge up:

=======================  =============  ====================================
Item                     Height (um)    Contents
=======================  =============  ====================================
south band               60.48          16 rows: the table's 142 signal
                                        wires run east in it to the
                                        corridor, and the link registers
                                        sit under the corridor
crystal table (R0)       191.34         512x64, pins facing south
halo                     10
FIFO low half (MX)       136.97         256x32, pins facing north
FIFO band                60.48          16 rows: the FIFO's registers, both
                                        halves' pins facing it
FIFO high half (R0)      136.97         256x32, pins facing south
halo, window region      about 984      window unit, the north pins
=======================  =============  ====================================

The corridor's busiest cut lies beside the table and the FIFO's low half.
It carries the link words to the front end (19 wires), the front end's
writes to the FIFO (64 data bits with address and enables, about 75), the
register bus down to the table and front end (crystal address and data,
command and result, about 150 with the energy windows) and the FIFO's read
side towards the window (about 75), some 320 wires. Metal2 and Metal4 give
4.2 tracks per um together, so at half the tracks the corridor needs
150 um. It is 210 um wide beside the 512x64 SRAM (the core's width less
784.48 um of SRAM and its halo), so the front end's cells, about
25,000 um2, fit there too. The table's pins all lie on Metal2 along its
bottom edge, and the Metal5 straps over it leave its signals no way up, so
its 142 signal wires run east in the south band on Metal3 and Metal5. At
half the tracks that takes 60 um, 16 rows.

The partition's width follows from the row's step. The top's TopMetal1
straps must lie over every copy's straps, so the step is a multiple of the
75.6 um strap pitch. That pitch is 157.5 tracks of 0.48 um, and a step of an
odd number of pitches would put copies 1 and 3 half a track off the top's
tracks and sites. The step is therefore an even number of pitches, a
multiple of 151.2 um (315 tracks). Seven such steps, 14 pitches or
1,058.4 um, with a channel of 37.8 um leave a partition 1,020.6 um wide.

The height comes from the same cells as the column partition's core
(484,067 um2 at the RTL freeze) and the SRAMs' 342,636 um2, so the core at
52% starting utilization is 1.59 mm2, as in the column floorplan.

=====================  ===============  ====================================
Quantity               Value            From
=====================  ===============  ====================================
die width              1020.60 um       step 1,058.4 um less the channel
core width             1005.12 um       2,094 sites; west margin 7.68 um on
                                        the track grid, east margin 7.80 um
core height            1580.04 um       (484,067 + 342,636) / 0.52 /
                                        1005.12, rounded to 418 rows
die                    1020.60 x        core plus the grid's margins,
                       1595.16 um       1.628 mm2
utilization            52.1%            the frozen RTL's cells and the SRAMs
                                        over the core; this checkout's
                                        cells fill it to 52.3% (run r22)
=====================  ===============  ====================================

Top
---

From the south edge up the top holds a link row, the row of partitions, a
horizontal band and the north region.

The link row is 37.8 um (10 rows) of cells for the link ports' buffers, each
between its port and its partition's pin. It holds no spare cells. A fix on
a link port's way is a change of its buffer, which the partition's spares
can't serve from 1.5 mm away, and fixes of the front end use the partition's
own spares. The ports stand level with their pins. The partitions stand at
steps of 1,058.4 um from the core's west edge (10.08 um from the die's, 21
tracks), so every copy's pins lie on the top's tracks. The channels hold no
rows: nothing is placed between the copies and no wire needs to cross them.

The band carries what runs along the row: each sector's due single to the
three others and to the triple path (4 x 65 wires at any cut), the results
of the sectors on one side of the triple path towards it (2 x 333 at the
busiest cut, with the prompt entries and counts, the pair entry and the
partner count of each), the partner times back (2 x 31), the register bus
of two sectors (the shared write side of about 44 wires and 2 x 35 of read
data and status), ``core_time`` (20) and the scan and test wires of two
sectors from the west edge (22), some 1,144 wires. Metal3 and Metal5 give
4.76 tracks per um together, so at half the tracks the band is 483.84 um
(128 rows) tall. It holds only the boundary registers and repeaters, in a
fence, as the column top's spine does.

The north region holds the top's cells and the histogram banks at 52%:
(788,351 + 1,055,785) um2 / 0.52 = 3.55 mm2, over the core's width of
4196.16 um that is 846.72 um (224 rows). The banks stand in one row along
the north edge, flush with the east edge, with their pins facing south and
their bank logic under each bank. The row is 3,197.92 um long (20 um between
banks for their halos), so 978 um remain at the north-west for control, with
the AXI pins above it. A 2x2 block of banks at the north-east corner does
not fit: its bank logic would stand in a 90.72 um band between the two rows
of banks, with the triple and drain pins at that band, and four banks' pins
and the triple and drain wires overflow those 90 um at global route (run
r16). The triple and drain pins sit on the east edge below the banks, and
their output registers beside them. The output budget of 4.5 ns leaves
10 - 0.3 - 4.5 = 5.2 ns for the clock's insertion at those registers, their
clock-to-output and the wire to the pin, so their insertion must stay under
about 3.6 ns (against 5.1 ns for the domain). The triple path and release
store lie in the middle, above the boundary between sectors 1 and 2.

=====================  ===============  ====================================
Quantity               Value            From
=====================  ===============  ====================================
core width             4196.16 um       four partitions and three channels,
                                        4,195.8 um, rounded up to sites
core height            2963.52 um       37.8 + 1595.16 + 483.84 + 846.72
die                    4216.32 x        core plus margins of 10.08 and
                       2986.20 um       11.34 um
die area, ratio        12.59 mm2, 1.41  die; the column top is 11.75 mm2
                                        and 1.37
north region           51.9%            top cells and banks over 3.553 mm2
band, link row         routing          sized by tracks
partition row          52.1%            each copy's own core
whole top              67.2%            top cells, banks and partitions
                                        over the core (14.8% without the
                                        partitions)
=====================  ===============  ====================================

Clocks and grid
---------------

``cclk`` and ``rst_n`` enter on the north edge at the west end of the banks,
about 1.0 mm from the west edge, where their wires come down clear of the
banks and next to control and the aclk gate. The tree reaches the triple
path, the banks along the north edge, and the partitions' ``cclk`` pins on
their north edges across the band. The farthest pin, sector 3's, lies about
2.7 mm east and 1.3 mm south of the entry, 4.0 mm in all (about 2.9 mm in
the column top), which gives an estimated insertion delay of 3.1 to 3.4 ns
against the limit of 5.1 ns. Both tops' trees are built to a skew of 0.3 ns,
because with a target of 0.15 ns the builder answered a rise of 0.2 ns in a
partition's own insertion with 1,813 buffers and 2,277 hold delays at the
row top (run r20). Each ``sclkN`` enters on the south edge under its
partition and drives only that partition's ``sclk`` pin, through one buffer
in the link row, so its insertion stays near 1.0 ns, as in the column
floorplan.

The grid is the column floorplan's: Metal1 rails, TopMetal1 straps of
2.2 um, VDD and VSS each at a 75.6 um pitch, and Metal5 straps over the
SRAMs. The partition's TopMetal1 straps are its supply pins. Since the step is a
multiple of the pitch, the top's straps fall over all four copies at once
and are drawn across them, and every strap of the top is a supply pin, so
the chip feeds the partitions from above. The link row's rails are crossed
by the straps of both nets. The IR-drop limit of 2% per rail is shared as 1%
in the partition and 1% in the top.
