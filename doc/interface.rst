=====================================
Coincidence processor: interface
=====================================

This document gives what is seen at the coincidence processor's ports and
registers, fully enough to verify the block from. Formats, arithmetic and
timing rules that it refers to are in *Coincidence processor: specification
and floorplan*. All ports are active high unless their name ends in ``_n``.

Top ports
=========

=========================  =====  ======  ========  =========================================
Port                       Dir    Width   Clock     Function
=========================  =====  ======  ========  =========================================
``cclk``                   in     1                 core clock, 100 MHz
``rst_n``                  in     1       cclk      block reset, released on a cclk edge
``sclk0`` .. ``sclk3``     in     1                 sector link clocks, 100 MHz +/-100 ppm
``link<k>_data``           in     16      sclk<k>   link word
``link<k>_valid``          in     1       sclk<k>   ``link<k>_data`` holds a word
``link<k>_up``             in     1       sclk<k>   the link is up
``triple_data``            out    64      cclk      finished triple
``triple_valid``           out    1       cclk      ``triple_data`` holds a triple (no ready)
``drain_data``             out    64      cclk      histogram word
``drain_valid``            out    1       cclk      ``drain_data`` holds a word
``drain_ready``            in     1       cclk      the receiver takes the word
``axi_awaddr``             in     12      aclk      AXI4-Lite write address (byte)
``axi_awvalid``            in     1       aclk
``axi_awready``            out    1       aclk
``axi_wdata``              in     32      aclk
``axi_wstrb``              in     4       aclk      byte strobes; a register takes only full writes
``axi_wvalid``             in     1       aclk
``axi_wready``             out    1       aclk
``axi_bresp``              out    2       aclk
``axi_bvalid``             out    1       aclk
``axi_bready``             in     1       aclk
``axi_araddr``             in     12      aclk
``axi_arvalid``            in     1       aclk
``axi_arready``            out    1       aclk
``axi_rdata``              out    32      aclk
``axi_rresp``              out    2       aclk
``axi_rvalid``             out    1       aclk
``axi_rready``             in     1       aclk
``aclk_phase``             out    1       cclk      high in the cclk cycle that starts with an aclk rising edge
``scan_in``                in     32      chain's   scan chain inputs
``scan_out``               out    32      chain's   scan chain outputs
``scan_en``                in     1                 scan shift enable
``test_mode``              in     1                 holds resets off and opens clock gates
=========================  =====  ======  ========  =========================================

A transfer on a port is never accepted while the logic behind it is in reset:
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the control
reset is asserted, ``drain_valid`` is low while the core reset is asserted,
and link words are not taken while the sector's sclk side is in reset or
blocked.

AXI4-Lite
---------

The slave serves one transaction at a time. It takes a write when it has
both the address and the data, which may arrive in either order or together,
and answers on the B channel. It takes a read on the AR channel and answers
on the R channel. When a write (address and data) and a read are both
waiting in one aclk cycle, the write is served first. Register writes take
effect before the B response, and a read that follows the response returns
the new value.

A partition register access, a crystal table access and a histogram preset
hold their response until the access has finished. Responses:

==========  =========================================================
``xresp``   Meaning
==========  =========================================================
0 OKAY      done
2 SLVERR    a write without all four strobes, or the logic behind the register is in reset or its link is down (as given with each register); reads 0
3 DECERR    no register at that address; nothing written, reads 0
==========  =========================================================

A write with ``axi_wstrb`` other than ``4'hF`` answers SLVERR and writes
nothing, at any address, mapped or not, RO registers included. A full write
to an RO register is ignored and answers OKAY, also while the logic behind
the register is in reset. WO registers (``HIST_PRESET`` and
``CRYSTAL_COMMAND``) read 0. Registers are word aligned, and address bits 1
and 0 are ignored.

Top registers
=============

Byte addresses 0x000 to 0x0FF. Reset values are 0 unless given. Bits that no
field names read 0 and must be written as 0, since a later release may give
them a function. Counters are 32 bits, wrap, and are cleared by the core
reset. Reading a counter, starting a drain or starting a preset while the
core reset is asserted answers SLVERR and does nothing.

=======  ====================  ====  ==================================================
Address  Name                  Type  Fields
=======  ====================  ====  ==================================================
0x000    ``ID``                RO    32'h4350_0001
0x004    ``CONTROL``           RW    [0] histogram enable; [1] core soft reset, reads 0; [2] multiples left out of the histogram; [3] out-of-range lifetimes in the end bins
0x008    ``STATUS``            RO    [3:0] sector k running; [4] drain busy
0x00C    ``TIME_OFFSET``       RW    [19:0] added to ``core_time``
0x010    ``LIFETIME_ORIGIN``   RW    [15:0] signed, fine units
0x014    ``BIN_SHIFT``         RW    [3:0]
0x018    ``GRID_ORIGIN``       RW    [9:0] x, [19:10] y, [29:20] z, signed mm
0x01C    ``VOXEL_SHIFT``       RW    [2:0]
0x020    ``DRAIN``             RW    write [0]=1 starts a drain, [1] clears each word after reading; reads [0] busy, [1] clear
0x024    ``HIST_ADDR``         RW    [11:0] word number for a preset
0x028    ``HIST_DATA_LO``      RW    preset word bits 31:0
0x02C    ``HIST_DATA_HI``      RW    preset word bits 63:32
0x030    ``HIST_PRESET``       WO    write [0]=1: write the word
0x040    ``COUNT_TRIPLES``     RO    triples sent on ``triple_data``
0x044    ``COUNT_SHARED``      RO    triples not sent because another had their release cycle
0x048    ``COUNT_LATE``        RO    triples finished in or after their release cycle
0x04C    ``COUNT_QUEUE_DROP``  RO    triples dropped at a full emission queue
0x050    ``COUNT_HIST_DROP``   RO    increments dropped at a full bank queue
0x054    ``COUNT_OUTSIDE``     RO    triples with bin or voxel out of range (voxel only, while ``CONTROL[3]`` as read for the triple is set)
0x058    ``COUNT_MULTIPLE``    RO    triples with the multiple flag that leave the emission-time unit, sent or not
=======  ====================  ====  ==================================================

A triple dropped at the emission queue counts only in ``COUNT_QUEUE_DROP``.

``rst_n`` clears ``CONTROL[2]`` and ``CONTROL[3]`` through the control reset,
and the core reset leaves them as they are. ``ID`` does not show whether a
block has these bits, so software finds either one by writing 1 to it and
reading it back. A block without the bit reads it as 0, like any bit that
no field names, and a write of 1 to it as such a probe is allowed. Software
that writes ones to bits of ``CONTROL`` that it does not use sets both bits:
a write of 32'hFFFF_FFFD reads back as 32'h0000_000D and leaves multiples
out of the histogram and lifetimes beyond its range in the end bins.

A soft reset written to ``CONTROL`` resets the core, not ``core_time``, the
control registers or the partitions (specification, *Resets*), and
completes before the B response. The same write sets bits 0, 2 and 3,
which the core reset leaves as they are, so it must carry their wanted
values. The soft reset ends a running drain, and ``STATUS[4]`` falls. The
words after the last one taken on ``drain_data`` are lost, and a clearing
drain may already have cleared some of them (specification, *Resets*).

A write to ``DRAIN`` while a drain runs is ignored as a whole, its clear bit
too. ``STATUS[4]`` falls after the last word has been taken on the drain
port.

Multiples and the histogram
---------------------------

``CONTROL[2]`` keeps triples with the multiple flag out of the histogram.
While it is set, such a triple reaches no bin and is never counted in
``COUNT_HIST_DROP``. It is still sent on ``triple_data`` with bit 7 set and
counted in ``COUNT_MULTIPLE``, and in ``COUNT_OUTSIDE`` when its bin or
voxel is out of range (*End bins*). The bit has no effect on triples without
the flag.

The histogram reads the bit once for each triple (specification,
*Histogram*). Counted in ``core_time``, that *read cycle* is the anchor's
evaluation cycle plus P = 19 (specification, *Emission-time unit*) plus the
triple's wait in the emission queue. A triple whose anchor waits behind no
older 511 keV single of its sector, and which waits no cycle in the
emission queue (no anchor of a lower sector in its evaluation cycle and no
older triple queued), is read when ``core_time`` equals its anchor's tick
plus 75. The queue takes one triple a cycle in sector order, so of two such
anchors of one tick in sectors 0 and 1, the second is read one cycle later.

A write to ``CONTROL`` changes the bit at the aclk edge one aclk cycle (two
cclk cycles) before ``axi_bvalid`` rises. If ``axi_bvalid`` is first high in
the cycle with ``core_time`` c, every triple read in cycle c - 2 or later
takes the new value, and every triple read in cycle c - 3 or earlier the old
one. For example, with c = 1000, a lone multiple whose anchor has tick 923 is
read in cycle 998 and takes the new value, while one whose anchor has tick
922 is read in cycle 997 and takes the old value.

Seen from ``triple_data``, a triple is read 21 + (latest tick - anchor tick)
cycles before its release cycle, less its wait for evaluation and in the
queue, which is 1 to 25 cycles before it is sent. Software that does not
follow the read cycles can count on every triple sent in cycle c + 23 or
later having the new value, and every triple sent in cycle c - 2 or earlier
the old one.

A write that also requests a core soft reset changes the bit when the write
is taken, before the core reset. Triples in flight at the reset may be lost
as with any soft reset, and every triple finished after the B response takes
the new value.

End bins
--------

``CONTROL[3]`` keeps lifetimes below the histogram's range in bin 0 and
those above it in bin 31, for triples whose voxel lies in the grid
(specification, *Emission-time unit*, step 9). Such a triple is in range: it
is histogrammed like any other, it is sent with bit 12 of ``triple_data``
set and the end bin in bits 17 to 13, and it is not counted in
``COUNT_OUTSIDE``. A triple whose voxel lies outside the grid is counted in
``COUNT_OUTSIDE`` and not histogrammed, whatever its bin. Bits 17 to 13 of
``triple_data`` carry no meaning while bit 12 is clear.

Bin 0 lies in bank 0 and bin 31 in bank 3, so while the bit is set the
lifetimes beyond the range load only those two banks. Requests for one
word merge in the bank's queue, but where most lifetimes fall beyond the
range and the voxels differ, one bank can take every request, and a burst
above one request every two cycles can be counted in ``COUNT_HIST_DROP``.

The bit acts before ``CONTROL[2]``: a multiple that is given an end bin is
in range and not counted in ``COUNT_OUTSIDE``, but while ``CONTROL[2]`` is
set it makes no increment request, as any multiple.

The bin is formed one cycle before the triple leaves the emission-time
unit, so ``CONTROL[3]`` is read once for each triple, in the cycle before
its read cycle (*Multiples and the histogram*). A write to ``CONTROL``
changes the bit at the same aclk edge as ``CONTROL[2]``. If ``axi_bvalid``
is first high in the cycle with ``core_time`` c, every triple whose read
cycle is c - 1 or later takes the new value of ``CONTROL[3]``, and every
triple read in cycle c - 2 or earlier the old one. A write of both bits
thus splits the triples read in cycle c - 2, which take the new
``CONTROL[2]`` and the old ``CONTROL[3]``. For example, with c = 1000, a lone
triple whose anchor has tick 923 is read in cycle 998 and takes the old
``CONTROL[3]``, while one whose anchor has tick 924 is read in cycle 999 and
takes the new one. Seen from ``triple_data``, every triple sent in cycle
c + 24 or later has the new value, and every triple sent in cycle c - 1 or
earlier the old one.

A write that also requests a core soft reset changes the bit when the
write is taken, before the core reset, as it changes ``CONTROL[2]``, and
every triple finished after the B response takes the new value.

Sector registers
================

Sector k's registers lie at byte address ``0x100 + 0x100*k + offset``. They
are held in partition k and reached over its register bus. Configuration
registers are cleared only by ``rst_n``. Counters are 32 bits and wrap. The
core-side counters are cleared by the sector's core-side reset and the
sclk-side counters by its sclk-side reset. Reading a core-side counter while
the core side is in reset answers SLVERR. The sclk-side counters are read
through the sclk side, with the rules of a crystal command (below).

=======  ======================  ====  ==============================================
Offset   Name                    Type  Fields
=======  ======================  ====  ==============================================
0x00     ``ENERGY_511``          RW    [11:0] low, [27:16] high, keV
0x04     ``ENERGY_PROMPT``       RW    [11:0] low, [27:16] high, keV
0x08     ``PAIR_WINDOW``         RW    [11:0] fine units
0x0C     ``PROMPT_WINDOW``       RW    [11:0] fine units
0x10     ``SECTOR_CONTROL``      RW    [0] enable; [1] soft reset, reads 0
0x14     ``SECTOR_STATUS``       RO    [2:0] reset sequence state; [3] link up; [4] running
0x20     ``COUNT_ACCEPTED``      RO    accepted singles (core side)
0x24     ``COUNT_LATE``          RO    singles dropped as late (core side)
0x28     ``COUNT_EARLY``         RO    singles dropped as early (core side)
0x2C     ``COUNT_EVICTED``       RO    live singles lost at a full window, pushed out or dropped (core side)
0x30     ``COUNT_ENERGY``        RO    singles outside both energy windows (sclk side)
0x34     ``COUNT_FIFO_FULL``     RO    singles dropped at a full FIFO (sclk side)
0x38     ``COUNT_FRAMING``       RO    framing errors (sclk side)
0x40     ``CRYSTAL_ADDR``        RW    [8:0] crystal
0x44     ``CRYSTAL_DATA_LO``     RW    table word bits 31:0
0x48     ``CRYSTAL_DATA_HI``     RW    table word bits 63:32
0x4C     ``CRYSTAL_COMMAND``     WO    write 1: write the table word; 2: read it into the data registers
=======  ======================  ====  ==============================================

Software must change ``ENERGY_511`` and ``ENERGY_PROMPT`` only while the
sector is disabled. The front end reads them in the sector clock without a
synchronizer, and they reach the FIFO's write enable and the increments of
``COUNT_ENERGY`` and ``COUNT_FIFO_FULL`` with no register on sclk between.
A change near an sclk edge can therefore advance only some bits of the
FIFO's nine-bit write pointer or of those counters. With a wrong write
pointer the FIFO passes up to several hundred stale entries to the window
unit, and can overwrite singles not yet read, until its read pointer has
caught up. A wrong counter stays wrong until the sector's next reset.

``SECTOR_STATUS[2:0]`` reads 0 run, 1 block and drain, 2 reset, 3 hold,
4 release. A sector is *running* in state 0. After ``rst_n`` a sector is in
hold (3) until its link is up and it is enabled, and for at least 16 cycles.
``SECTOR_STATUS[3]`` is ``link_up`` after its cclk synchronizer.

A crystal command is served in the sector clock in a cycle in which the front
end does not read the table, and its B response waits for it. Values of
``CRYSTAL_COMMAND`` other than 1 and 2 do nothing and answer OKAY. While
``SECTOR_STATUS[3]`` reads 0, in reset (2) and hold (3), and in release (4)
until the sclk side has left reset, a crystal command or a read of an
sclk-side counter answers SLVERR and does nothing. One already sent to the
sclk side when ``link_up`` falls answers OKAY if the sclk side serves it
before its clock stops. Otherwise it answers SLVERR once the sclk side is
reset at the end of the drain (106 cycles), and a table write may have been
done.

Requests that meet
==================

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
AXI write and read in one cycle                write first, then read
Crystal command against a front-end lookup     the lookup goes first, the command waits one or more sclk cycles; the front end never stalls
Crystal command while the sclk side is reset   SLVERR, nothing written or read, also while ``SECTOR_STATUS[3]`` is 0
Crystal command in flight at a link drop       OKAY if served before sclk stops, otherwise SLVERR after the drain (*Sector registers*)
Counter read while its side is in reset        SLVERR, reads 0 (sclk-side counters also while ``SECTOR_STATUS[3]`` is 0)
Drain against increments on one bank           in read-slot order; the drain counts every increment issued before its read of the word (specification, *Read slots*)
Preset against increments on one word          in read-slot order, with the outcome that the specification gives (*Read slots*)
Preset against a drain read of one word        order free (specification, *Read slots*)
Two triples on one release cycle               lower anchor sector sent with the shared flag, the other counted in ``COUNT_SHARED`` (specification, *Release store*)
Same-tick singles of one sector                evaluated in consecutive cycles (specification, *Evaluation*), each triple released by its own latest tick
Anchors of several sectors in one cycle        all accepted, queued in sector order (specification, *Triple assembler*)
Sector disable or soft reset in traffic        block, drain, reset, hold, release (specification, *Sector reset sequence*)
Core soft reset in traffic                     triples in flight are lost; ``core_time`` runs on
``CONTROL[2]`` written in traffic              each triple takes the value of its read cycle (*Multiples and the histogram*)
``CONTROL[3]`` written in traffic              each triple takes the value of the cycle before its read cycle (*End bins*)
Both bits set, multiple with an end bin        given an end bin and not counted outside, but no increment (*End bins*)
Hits on one end bin in consecutive cycles      each counted, up to saturation, as on any bin
=============================================  ====================================================

Partition ports
===============

Every partition port except the link ports is on cclk, and every one is
registered inside the partition. The top registers its side too.

=========================  =====  ======  =====================================================
Port                       Dir    Width   Function
=========================  =====  ======  =====================================================
``sclk``                   in     1       sector link clock
``link_data``              in     16      link word
``link_valid``             in     1
``link_up``                in     1
``cclk``                   in     1
``rst_n``                  in     1
``core_time``              in     20      top's ``core_time``, one cycle late
``sector_id``              in     2       tied at the top
``next_due_data``          in     64      next sector's due single, from the spine
``next_due_valid``         in     1
``opposite_due_data``      in     64
``opposite_due_valid``     in     1
``previous_due_data``      in     64
``previous_due_valid``     in     1
``partner_time``           in     30      partner check query
``partner_valid``          in     1
``cfg_request``            in     1       register bus request, one cycle
``cfg_write``              in     1
``cfg_address``            in     6       register offset / 4
``cfg_wdata``              in     32
``due_data``               out    64      this sector's due single
``due_valid``              out    1
``own_prompt_count``       out    2       results for this sector's due single
``own_prompt_entry``       out    64
``next_prompt_count``      out    2       results for the next sector's due single
``next_prompt_entry``      out    64
``opposite_prompt_count``  out    2
``opposite_prompt_entry``  out    64
``previous_prompt_count``  out    2
``previous_prompt_entry``  out    64
``opposite_pair_count``    out    2       pair candidates of the opposite sector's due single
``opposite_pair_found``    out    1       a partner exists
``opposite_pair_entry``    out    64      the partner
``partner_count``          out    2       answer to ``partner_time``
``cfg_done``               out    1       register bus answer, one cycle
``cfg_error``              out    1
``cfg_rdata``              out    32
``running``                out    1
``scan_in``                in     5
``scan_out``               out    5
``scan_en``                in     1
``test_mode``              in     1
=========================  =====  ======  =====================================================

``core_time`` reaches the partition's pin one cycle after the top's counter
(a spine register). A due single on ``due_data`` in cycle c reaches the peers'
``*_due_data`` pins in cycle c+1 (a spine register). The results for it
appear on the result ports of every partition in cycle c + ``RESULT_LATENCY``.
A partner query on ``partner_time`` in cycle q is answered on
``partner_count`` in cycle q + ``PARTNER_LATENCY``.

The register bus carries one access at a time. ``cfg_request`` is high for
one cycle with the address, the write flag and data. ``cfg_done`` is high for
one cycle some cycles later, with ``cfg_error`` and, for a read,
``cfg_rdata``.
