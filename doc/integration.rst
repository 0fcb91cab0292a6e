==========================================
Coincidence processor: integration notes
==========================================

The coincidence processor is delivered in two floorplans of the same
function, each a hard block that contains four hardened sector partitions:

- release 1.4, 4,005.60 by 2,933.28 um, with the partitions in a column
  along the west edge and the links from the west;
- release 2.1, 4,216.32 by 2,986.20 um, with the partitions in a row along
  the south edge and the links from the south, for a chip whose link
  receivers lie south of the block (*Release 2.0* below).

This note gives the chip top what the block needs around it and what it
guarantees. Releases 1.4 and 2.1 are releases 1.3.1 and 2.0 with two
repairs (*Releases 1.4 and 2.1* below), and figures of both come from run
r22 where that section gives them. The sections after it describe releases
2.0 and 1.3.1, from runs r14, r15 and r17 (commit aa6bed2 and 3d8ece0),
and hold for releases 2.1 and 1.4 unless that section says otherwise.

Releases 1.4 and 2.1
====================

Ports, pins, outlines, clocks, modes, constraints and registers are those
of releases 1.3.1 and 2.0, and so is the ``ID`` register. The function
differs in two places (design review, *Defects found after release 2.0*):

- A preset, or a drain read, that waits at a histogram bank takes the
  bank's read slot after an increment (specification, *Read slots*). A
  drain with ``drain_ready`` held high and no preset written while it runs
  ends within 16,500 cycles of the write to ``DRAIN`` at any load, and a
  preset answers within a few tens of cycles (18 in the repairs' bench
  under the heaviest load on one bank). While a drain read or a preset
  waits at a bank, the bank serves an increment in at most every second
  read slot, so a bank that takes requests in more than half of its read
  slots can find its queue full. Those increments are dropped and counted
  in ``COUNT_HIST_DROP``. The order of a preset
  against increments and a drain read of one word is in the interface
  document, *Requests that meet*.
- Each single's arrival cycle is stamped from the sclk edge that samples
  its last word, so its measured lateness is the true one or one more at
  any phase of its link against cclk. Before, a single on a link at
  9.999 ns whose last word landed within 4 ps after a cclk edge was
  measured one cycle early.

For the chip:

- Both tops are built from RTL. Release 1.4's top is no longer a
  metal-only ECO of release 1.3's layout, so every mask of the column top
  changes, and its ``CONTROL[3]`` is a register of its own on chain 20
  (aclk), as in release 2.0.
- Every hand-off file of both products is new: GDS, netlists, abstracts,
  timing models, parasitics and constraints. The outlines and the pins'
  sides, layers and order are those of releases 1.3.1 and 2.0.
- Scan keeps its ports and clocks. Each partition's chains hold 556 flops
  (sclk) and 758, 758, 758 and 755 (cclk), and the top's 298 (aclk) and 868
  (cclk), 862 on the last.
- The partition's configuration registers and crystal data run on a clock
  gate that opens only for a register access (specification, *Clocks*).
- Both tops' clock trees are balanced to 0.3 ns (specification, *Row
  floorplan*, *Clocks and grid*).

=================================  ===============  ===============
Figure (run r22)                   Release 1.4      Release 2.1
=================================  ===============  ===============
workload power, block              125.41 mW        125.80 mW
workload power, each partition     15.94 mW         15.84 mW
flat hold at the fast corner       +0.038 ns        +0.010 ns
cclk skew, insertion (slow)        0.254, 2.88 ns   0.364, 2.92 ns
aclk skew, insertion (slow)        0.051, 2.70 ns   0.037, 2.87 ns
each sclk skew, insertion (slow)   0.059, 0.96 ns   0.063, 1.02 ns
=================================  ===============  ===============

Release 2.0
===========

Release 2.0 is release 1.3.1's function, registers, ports, clocks, modes
and constraints, built from release 1.3.1's sources from RTL to GDS on the
row floorplan of the specification (*Row floorplan (release 2.0)*). Its
levels are ``sector_row`` (module ``sector``) and
``coincidence_processor_row`` (module ``coincidence_processor``); the hand-off
files carry the modules' names, as release 1.3.1's do.

Outline and partitions
----------------------

The die is 4,216.32 by 2,986.20 um (12.59 mm2, ratio 1.41), the core
4,196.16 by 2,963.52 um. From the south edge up it holds a link row of
37.80 um, the row of the four partitions (each 1,020.60 by 1,595.16 um,
sector 0 at the west, at steps of 1,058.40 um with channels of 37.80 um),
a band of 483.84 um for the wires between sectors, and the north region
with the histogram banks in one row along the north edge.

Ports
-----

Every signal pin is on Metal2 to Metal5 at the die's edge; the budgets and
clocks are those of release 1.3.1 (*Ports* below). Places are the pins'
positions along their edge, from the south-west corner:

==================================  ======  ===============  ===========================================
Ports                               Side    Layer            Place (um)
==================================  ======  ===============  ===========================================
``sclk<k>``, ``link<k>_data``,      south   Metal2, Metal4   under sector k: sector 0 at x = 812.6 to
``_valid``, ``_up``                                          829.0, each further sector 1,058.40 east
``axi_*``                           north   Metal2, Metal4   x = 10.6 to 958.1, west of the banks
``cclk``, ``rst_n``,                north   Metal2, Metal4   x = 996.5 to 997.4, at the banks' west end
``aclk_phase``
``triple_data``, ``_valid``         east    Metal3, Metal5   y = 2,322 to 2,602, below the banks
``drain_data``, ``_valid``,         east    Metal3, Metal5   y = 2,481 to 2,544
``drain_ready``
``scan_in``, ``scan_out``,          west    Metal3, Metal5   y = 2,129 to 2,953, north of the band
``scan_en``, ``test_mode``
==================================  ======  ===============  ===========================================

Each link's buffers stand in the link row between the link's pins and its
partition's pins, and each ``sclk<k>`` drives only its partition.

Power
-----

The grid is release 1.3.1's: Metal1 rails, TopMetal1 straps of 2.20 um,
VDD and VSS each at a 75.60 um pitch (56 VDD and 55 VSS straps across the
die, and short VDD straps in the three channels at the link row and the
band's edge), and Metal5 over the SRAMs. Every TopMetal1 strap is a supply
pin. Since the row's step is 14 strap pitches, the top's straps lie over
all four partitions, whose own straps are their supply pins. TopMetal2 is
left to the chip, which joins every TopMetal1 strap of both nets by
TopVia2 from its own TopMetal2 grid, as for release 1.3.1.

The static IR-drop limit of 2% per rail is shared as for release 1.3.1:
1% for the block and 1% for the chip's grid. The top drops at most 0.232%
from its pins and a partition 0.084% from its own, 0.316% of the block's
1% (run r17). Power on the testbench's workload, from a zero-delay
simulation at the typical corner: 127.4 mW for the block, of which
16.2 mW in each partition.

Clocks
------

``cclk``, ``rst_n`` and ``aclk_phase`` are on the north edge at the banks'
west end; each ``sclk<k>`` is on the south edge under its partition and
drives only that partition. Clock insertion from the block's clock pin to
its registers, from flat timing on sign-off parasitics (run r17):

============  ==========  ==========  ============  ==========
Clock         slow (ns)   fast (ns)   target (ns)   skew (ns)
============  ==========  ==========  ============  ==========
``cclk``      2.97        1.33        5.1           0.324
``aclk``      2.85        1.27        5.1           0.029
``sclk<k>``   0.99        0.42        4.6           0.094
============  ==========  ==========  ============  ==========

Skew is the spread at the slow corner across the hierarchy, against 0.7 ns
per domain. Flat hold at the fast corner is +0.031 ns at a histogram SRAM's
data input, against the goal of +0.030 ns.

What else differs from release 1.3.1
------------------------------------

- The partition is hardened again, 1,020.60 by 1,595.16 um against
  2,339.04 by 699.30 um, with its link pins on its south edge and every
  other pin on its north edge; its LEF, GDS, netlist and models are its
  own.
- Scan keeps 32 chains on the same ports and clocks. The top's aclk chain
  (20) holds 298 flops, one more than release 1.3's, since the register
  ``CONTROL[3]`` is synthesized from release 1.3.1's sources rather than
  made of a spare flop; the cclk chains hold 868 (858 on chain 31), and each
  partition's chains 552 (sclk) and 752 (cclk).
- Its netlist has 1,665 antenna diodes at the top and 55 in each partition,
  each within 20 um of the gate that it protects.
- The kit's extra DRC rules pass on release 2.1's top (run r22, 3,881 s),
  the latch-up rules LU.c and LU.c1 among them. ``signoff run --release``
  passes on both row levels of release 2.0 (run r18) and on release 2.1's
  partition (run r22).

Release 1.3.1
=============

Release 1.3.1 adds one register bit, ``CONTROL[3]``, which keeps the
lifetimes beyond the histogram's range in its end bins (interface
document, *End bins*). It resets to 0, so software that writes 0 to the
bits of ``CONTROL`` that it does not use sees release 1.3. Software that
writes ones there now sets it, and can probe for it by writing 1 and
reading it back. The change is a metal-only ECO on release 1.3's routed
top, made with the spare cells that release 1.3 placed, and the chip sees
it as follows:

- Only the masks of Metal1 to Metal5 and Via1 to Via4 change. The base
  layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are those of release
  1.3, and so is every cell: no cell was added, removed, moved or resized.
- No port, pin shape, pin order, outline or supply pin changed, and the
  abstract LEF is release 1.3's. The partition and its hand-off files are
  release 1.3's, byte for byte.
- Scan chains keep their ports, clocks and lengths. The new register is a
  spare scan flop that was on chain 20 (aclk) already.
- The top's timing models move only at the AXI ports (*Models* of run
  r15 lists the tables).

Release 1.3
===========

Release 1.3 keeps release 1.2's function, RTL, ports and registers and was
built again from RTL to GDS with spare cells in both levels (specification,
*Spare cells*), so that a later fix can change the metal masks alone. For
the chip it changes the following:

- The outlines, pins, sides, layers and pin order are release 1.2's.
- Each partition holds 461 spare cells and 131 tie cells, the top 614 and
  174. The spare flops are on the clock trees and the scan chains, so the
  chains are longer (table under *Test*).
- The timing models have release 1.2's arcs, with new values from the new
  layout, and pass the model check.
- Power on the workload is 16.3 mW in each partition and 127.8 mW for the
  block (release 1.2: 16.3 and 126.5 mW).
- Each gate of the top on a net into two or more partitions whose ratio by
  the router's sums lies over the antenna margin has a diode beside it (212
  of them), and every input port keeps its diode after the flow's repairs.

Release 1.2
===========

Release 1.2 keeps release 1.1's function, ports and registers and was
built again from RTL to GDS. For the chip it changes the following:

- The outline shrinks from 4,028.16 x 2,948.40 um to 4,005.60 x 2,933.28
  um (11,749,546 um2), and each partition from 2,364.96 x 703.08 um to
  2,339.04 x 699.30 um. Pins stay on the same sides, on the same layers and
  in the same order; their positions along each edge move with the
  outline, so the chip takes them from the new LEF.
- The timing models have the same arcs as release 1.1's at every port, in
  both modes and at every corner, with new values from the new layout.
  All 4,752 compared arcs agree with the routed netlists within
  max(20 ps, 2%).
- Scan chains keep their ports, clocks and lengths (table under *Test*).
- Power on the workload falls from 157.2 to 126.5 mW, 16.3 mW in each
  partition (23.7 before), because each window entry's single is now
  clocked only when it loads.
- Each of the block's 169 input ports has an antenna diode beside its
  buffer, so the chip's route to a port is judged against a protected net.
  Inside the block, every antenna ratio by etch step is at most 171.4 of
  the kit's 200.

Release 1.1
===========

Release 1.1 adds one register bit, ``CONTROL[2]``, which keeps triples with
the multiple flag out of the histogram (interface document, *Multiples and
the histogram*). It resets to 0, so software that writes 0 to the
bits of ``CONTROL`` that it does not use sees release 1.0. Software that
wrote ones there (release 1.0's own register test wrote 32'hFFFF_FFFD) now
sets the bit. The change was made as an ECO on release 1.0's routed top, and
the chip sees it as follows:

- No port, pin shape, pin order, outline or supply pin changed, and the
  abstract LEF is the same as release 1.0's. The partition and its hand-off
  files did not change.
- The top holds one more scan flop, on chain 20 (aclk), which now has 295
  flops.
- The top's timing models differ from release 1.0's at the AXI ports
  alone. Against the release 1.0 models, on the layouts of r09
  (``scripts/compare_models.py``),
  115 of 1,530 tables of the functional slow model move by more than 1 ps.
  The hold asked at ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` is
  32 to 38 ps lower, because the models are now written with each gate
  input timed alone (see *Hand-off files*), and the hold at the address and
  data inputs moves by 20 ps at most. Of these, the ECO itself moved 11
  tables by 12 ps at most: setup and hold of ``axi_wdata[0]`` and
  ``axi_wdata[19]``, and clock-to-output of ``axi_rdata[3]`` and
  ``axi_rdata[6]`` by under 2 ps.

Hand-off files
==============

``make handoff`` builds release 1.3.1's set in ``build/handoff/<level>/``
for the top (``coincidence_processor``, the ECO'd top) and for the
partition (``sector``), whose netlist and models the top's netlist and GDS
use. ``make ECO= handoff`` builds release 1.3's set, with release 1.3's own
top. Before it copies
anything it holds every timing model to its routed netlist (see below),
and afterwards it reads the constraints and models back in a plain timing
session. ``build/handoff/MANIFEST.txt`` lists every file with its size and
SHA-256, the commit, and the sign-off report that judged the GDS.

=================================  ===============================================================
File                               Use
=================================  ===============================================================
``LEVEL.gds``                      layout; the top's holds the partitions and the SRAMs
``LEVEL.lef``                      abstract: pins, supply pins on TopMetal1, obstructions,
                                   antenna gate and diffusion areas of every connected pin
``LEVEL.v``                        routed netlist, every placed cell included (fillers and
                                   antenna diodes too; the layout has no tap or decap cells)
``LEVEL_MODE_CORNER.lib``          timing model, modes ``func`` and ``shift``, corners ``slow``
                                   (1.08 V, 125 C), ``typ`` (1.2 V, 25 C), ``fast`` (1.32 V, -40 C)
``LEVEL_CORNER.spef``              extracted parasitics, the corner's wire capacitance applied
``LEVEL_MODE.sdc``                 the level's constraints of each mode, self-contained
``model_check.txt``                models against the routed netlists, per interface
=================================  ===============================================================

The chip uses the ``func`` models in its functional modes and the
``shift`` models while its scan chains shift. The shift models hold
``scan_en`` and ``test_mode`` at 1, so they carry setup and hold on every
``scan_in`` bit and clock-to-output on every ``scan_out`` bit. The
functional models carry them too, because the scan flops check their scan
input whatever ``scan_en`` is, so the boundary of the chains is timed in
both. The functional models also keep ``rst_n``'s recovery and removal,
which the shift models leave out because ``test_mode`` holds every reset
off.

The models are written from the routed layout with each gate input timed
alone, as sign-off and the chip's timer time them. The router would
otherwise time inputs that switch together as one faster edge, which made
the release 1.0 models ask up to 38 ps more hold at the AXI valid inputs
than the layout gives. Where an AXI valid input and a data bit do switch on
one edge, the gate that joins them is faster than any of these timers says,
by up to 39 ps at the slow corner, and the chip's hold margin at the AXI
inputs should allow for that.

The model check times each model in a wrapper and the routed netlist with
its SPEF under the same constraints, and compares setup, hold and
clock-to-output of sampled ports of every interface, and of every AXI and
scan port. A model may differ from the layout by max(20 ps, 2%) either way.
In r14 all 4,752 compared arcs of the twelve models passed, for release
1.3's top and for the ECO'd top.

Clocks
======

``cclk`` is the scanner's 100 MHz time stamp reference and enters on the
north edge. The block divides it by two into ``aclk`` with a clock gate
near the root. The chip's AXI4-Lite master should run on ``cclk`` and use
``aclk_phase``: the block samples AXI inputs and changes AXI outputs at
aclk rising edges, which are the cclk rising edges that end a cycle in
which ``aclk_phase`` is low.

Each ``sclk<k>`` comes from its sector's link receiver and enters on the
west edge beside its link. The four are asynchronous to ``cclk`` and to
each other, and each may stop and restart alone.

Clock insertion from the block's clock pin to its registers, from flat
timing on sign-off parasitics, for the chip's balancing:

============  ==========  ==========  ============  ==========
Clock         slow (ns)   fast (ns)   target (ns)   skew (ns)
============  ==========  ==========  ============  ==========
``cclk``      2.71        1.21        5.1           0.181
``aclk``      2.61        1.16        5.1           0.073
``sclk<k>``   1.02        0.48        4.6           0.121
============  ==========  ==========  ============  ==========

Insertion is the latest arrival at a register clock pin, and skew the
spread of the arrivals at the slow corner across the hierarchy, against a
limit of 0.7 ns per domain. The spare flops count among the registers: the
latest sclk arrival is at a spare flop at the far end of its leaf.

Reset and link sequencing
=========================

``rst_n`` must be released on a cclk edge together with the scanner's time
stamp counters, within the input delays of the block's constraints, so
that ``core_time`` starts in a known cycle. ``core_time`` is 0 in the
cycle that begins at the second cclk edge after the first edge at which
``rst_n`` is sampled high. ``rst_n`` is constrained as an input on cclk
with 4.5 ns outside the block, and its release is timed for recovery and
removal at the first flop of every reset synchronizer. Singles carry ticks
of the same epoch. If the chip cannot meet this, software sets
``TIME_OFFSET`` to the difference before any link is enabled.

A link receiver must drop ``link<k>_up`` at least 8 sclk cycles before it
stops ``sclk<k>``, and raise it only after 64 stable cycles of the
restarted clock. A sector whose link is down holds both sides of its
partition in reset, and once the link is up again it rejoins within 2,000
cclk cycles with its FIFO and window empty. After ``rst_n`` every sector
stays in reset until its link is up and software enables it, so ``rst_n``
may be released with the links up or down.

Ports
=====

Every signal pin is on Metal2 to Metal5 at the die's edge. Input budgets
are the delay outside the block, output budgets the delay the chip needs
after the block's port.

==================================  ======  ===============  =========  ==================================
Ports                               Side    Layer            Clock      Budget outside the block
==================================  ======  ===============  =========  ==================================
``link<k>_data``, ``_valid``,       west    Metal3           sclk<k>    input 4.0 ns, from sclk<k> at its
``link<k>_up``                                                          pin
``sclk<k>``                         west    Metal3           clock
``triple_data``, ``_valid``         east    Metal3, Metal5   cclk       output 4.5 ns
``drain_data``, ``_valid``,         east    Metal3, Metal5   cclk       4.5 ns each way
``drain_ready``
``axi_*``                           north   Metal2, Metal4   aclk       10 ns each way
``aclk_phase``                      north   Metal4           cclk       output 4.5 ns
``cclk``                            north   Metal4           clock
``rst_n``                           north   Metal2           cclk       input 4.5 ns, recovery and
                                                                        removal
``scan_in``, ``scan_out``           south   Metal2, Metal4   chain's    10 ns each way in shift mode
``scan_en``, ``test_mode``          south   Metal2           static     held in each mode
==================================  ======  ===============  =========  ==================================

Budgets count from the mean clock arrival at the block's port registers,
except the links', which count from ``sclk<k>`` at its pin. Each link
runs from a buffer beside its pin straight into its partition, which
makes up its own sclk insertion.

Test
====

In shift mode ``test_mode`` is 1, holding every reset off and opening
every clock gate, and ``scan_en`` is 1. Shift runs at 25 MHz. Each chain is
on one clock:

==============================  ============  ==========  ===================
Chains                          Ports         Clock       Flops per chain
==============================  ============  ==========  ===================
sector k, chain 0               ``5k``        sclk<k>     552
sector k, chains 1 to 4         ``5k+1`` to   cclk        752
                                ``5k+4``
top, chain 20                   ``20``        aclk        297
top, chains 21 to 31            ``21`` to     cclk        868 (858 on
                                ``31``                    chain 31)
==============================  ============  ==========  ===================

aclk equals cclk in shift mode. Port numbers are bits of ``scan_in`` and
``scan_out``.

Floorplan and power
===================

The partitions stand in a column along the west edge, the SRAM banks of
the histogram east of them. The block routes its signals on Metal1 to
Metal5 and blocks them inside its outline. Its power grid is on Metal1
(rails) and TopMetal1 (straps of 2.20 um at a 75.60 um pitch, VDD and VSS
alternating), with Metal5 over the SRAMs and in the channels. Every
TopMetal1 strap, those over the partitions included, is a supply pin.
TopMetal2 is left to the chip, which must join every TopMetal1 strap of
both nets by TopVia2 from its own TopMetal2 grid. The chip may route
TopMetal2 anywhere over the block.

The static IR-drop limit of 2% per rail is shared: 1% for the block and 1%
for the chip's grid down to the block's TopMetal1 pins. Within the block
the drops of its two levels add. The top drops at most 0.072% from its
pins, and a partition 0.044% from its own, so the block uses at most
0.116% of its 1%.

Power on the testbench's workload, all four links at their peak, from a
zero-delay simulation at the typical corner (glitches left out): 127.8 mW
for the block, of which 16.3 mW in each partition (release 1.2: 126.5 and
16.3 mW; release 1.1: 157.2 and 23.7 mW). The spare cells are counted.

What was not run or not judged
==============================

- DRC inside the kit's SRAMs: the sign-off command takes them as black
  boxes and checks only their pins, spacing and shorts against them.
- The kit's extra DRC rules: left out of ``make signoff`` for their run
  time. They were run once on the ECO'd top of r15 (see that record), and
  passed on both of r13's layouts.
- Release 1.3's top reads an antenna ratio of 195.8 by etch step at one
  buffer input, over release 1.3's goal of 180 and under the kit's limit of
  200; release 1.3.1's top reads 175.5.
- Density rules and metal fill: the block has no fill; the chip's fill
  must keep out of the block or be checked with it.
- The four histogram SRAMs and the partitions' SRAMs are timed with the
  kit's models as given; nothing was measured on silicon.
