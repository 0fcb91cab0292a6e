==========================================
Coincidence processor: integration notes
==========================================

The coincidence processor is a hard block of the scanner's acquisition ASIC.
It contains four copies of the hardened sector partition, the top's own
logic and 16 SRAMs, and comes in two floorplans of one function, with the
same ports, registers, clocks and constraints:

- release 1.4, with the partitions in a column along the west edge and the
  links from the west (levels ``sector`` and ``coincidence_processor``);
- release 2.1, with the partitions in a row along the south edge and the
  links from the south, for a chip whose link receivers lie south of the
  block (levels ``sector_row`` and ``coincidence_processor_row``).

The row levels' hand-off files carry the module names ``sector`` and
``coincidence_processor``, as the column levels' do, so a chip takes one of
the two products. These notes give what the chip must provide around the
block and what the block guarantees. Figures are from runs r22 (commit
d7ad87a), r23 (commit 4325773) and r24 (a fresh clone of commit c93a15d),
each a ``make signoff`` that ended SIGNOFF PASS at all four levels, except
where another source is named. r23 rebuilt both partitions and release
1.4's top byte for byte as r22's, and changed release 2.1's top only by
five hold buffers of its detailed route and their wires. r24 built all four
levels byte for byte as r23. Except for the extra DRC rules (below), every
figure named r22 was read again in r23 and r24 and is the same there.
Earlier releases and what changed between them are in the run records
(*Runs*).

Outline and floorplan
=====================

.. list-table::
   :header-rows: 1

   * -
     - Release 1.4
     - Release 2.1
   * - Die (um)
     - 4,005.60 x 2,933.28 (11.75 mm2, ratio 1.37)
     - 4,216.32 x 2,986.20 (12.59 mm2, ratio 1.41)
   * - Partition (um)
     - 2,339.04 x 699.30
     - 1,020.60 x 1,595.16
   * - Partitions
     - a column along the west edge, sector 0 at the north
     - a row along the south edge, sector 0 at the west, at steps of
       1,058.40 um
   * - Channels between partitions
     - 37.80 um
     - 37.80 um
   * - Link ports' buffers
     - a column of rows 57.60 um wide west of the partitions
     - a row 37.80 um tall under the partitions
   * - Histogram banks
     - two pairs, at the north-east and south-east corners
     - one row along the north edge

The specification derives both floorplans (*Floorplan* and *Row
floorplan*).

Hand-off files
==============

``make handoff`` writes release 1.4's set to ``build/handoff/`` and ``make
PRODUCT=row handoff`` writes release 2.1's to ``build/handoff_row/``, each
with one folder per level, ``sector/`` and ``coincidence_processor/``. Each
target first builds whatever of the routed levels and views is out of date,
and holds every timing model to its routed netlist (the model check, below).
It then copies the files, reads each level's constraints, netlist and
models back in a plain timing session, checks the abstract's supply pins,
obstructions and antenna areas, and writes ``MANIFEST.txt``. The manifest
lists every file with its size and SHA-256, the commit, each level's
sign-off verdict and whether that run judged the copied GDS, and whether
the netlist holds every placed cell of the layout. Any failed step stops
the target.

Both sets were written in r23 and in r24. Each manifest records SIGNOFF
PASS for every level, from the run that judged the same GDS and DEF as the
set holds.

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

The partition's set is included because the top's netlist instantiates
``sector`` and the top's timing reads the partition's model. A GDS file
carries the date it was written, so a level streamed again gets a new
SHA-256 although its geometry is the same, and the manifest then reports
that GDS as changed since sign-off.

Timing models
-------------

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
otherwise time inputs that switch together as one faster edge. Where an
AXI valid input and a data bit do switch on one edge, the gate that joins
them is faster than any of these timers says, by up to 39 ps at the slow
corner as measured on release 1.0's top (run records, *Checks beside
sign-off*, *Timing models against the layout*). The chip's hold margin at
the AXI inputs should allow for that.

The model check times each model in a wrapper and the routed netlist with
its SPEF under the same constraints, and compares setup, hold and
clock-to-output of sampled ports of every interface, and of every AXI and
scan port. A model may differ from the layout by max(20 ps, 2%) either way.
In r22, r23 and r24 all 4,752 compared arcs of the twelve models of
each product passed.

Clocks
======

``cclk`` is the scanner's 100 MHz time stamp reference and enters on the
north edge. The block divides it by two into ``aclk`` with a clock gate
near the root. The chip's AXI4-Lite master should run on ``cclk`` and use
``aclk_phase``: the block samples AXI inputs and changes AXI outputs at
aclk rising edges, which are the cclk rising edges that end a cycle in
which ``aclk_phase`` is low.

Each ``sclk<k>`` comes from its sector's link receiver and enters beside
its link, on the west edge in release 1.4 and on the south edge under its
partition in release 2.1. It drives only that partition. The four are
asynchronous to ``cclk`` and to each other, and each may stop and restart
alone.

The table gives clock insertion from the block's clock pin to its
registers, for the chip's balancing, from r22's flat timing of the whole
block on sign-off parasitics. Insertion is the latest arrival at a register
clock pin, and skew the spread of the arrivals across the hierarchy at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Limit (ns)
     - Release 1.4, slow / fast (ns)
     - Release 2.1, slow / fast (ns)
   * - ``cclk`` insertion (21,662 registers)
     - 5.1
     - 2.875 / 1.281
     - 2.917 / 1.380
   * - ``cclk`` skew
     - 0.7
     - 0.254
     - 0.364
   * - ``aclk`` insertion (298 registers)
     - 5.1
     - 2.703 / 1.183
     - 2.867 / 1.312
   * - ``aclk`` skew
     - 0.7
     - 0.051
     - 0.037
   * - ``sclk<k>`` insertion (556 registers each)
     - 4.6
     - 0.962 / 0.450
     - 1.017 / 0.424 on ``sclk0``, 0.973 / 0.407 on the others
   * - ``sclk<k>`` skew
     - 0.7
     - 0.059
     - 0.063

Reset and link sequencing
=========================

``rst_n`` must be released on a cclk edge together with the scanner's time
stamp counters, within the input delays of the block's constraints, so
that ``core_time`` starts in a known cycle. ``core_time`` equals
``TIME_OFFSET`` (0 after reset) in the cycle that begins at the second
cclk edge after the first edge at which ``rst_n`` is sampled high
(specification, *Core time*). ``rst_n`` is constrained as an input on cclk
with 4.5 ns outside the block, and its release is timed for recovery and
removal at the first flop of every reset synchronizer. Singles carry ticks
of the same epoch. If the chip cannot meet this, software sets
``TIME_OFFSET`` to the difference before any link is enabled.

A link receiver must drop ``link<k>_up`` at least 8 sclk cycles before it
stops ``sclk<k>``, and raise it only after 64 stable cycles of the
restarted clock. A sector whose link is down holds both sides of its
partition in reset. Once the link is up again, the sector rejoins with its
FIFO and window empty well within 2,000 cclk cycles (specification,
*Sector reset sequence*). After ``rst_n`` every sector stays in reset until
its link is up and software enables it, so ``rst_n`` may be released with
the links up or down.

Histogram drains and presets
============================

A preset, or a drain read, that waits at a histogram bank takes the bank's
read slot after an increment (specification, *Read slots*). A drain with
``drain_ready`` held high and no preset written while it runs ends within
16,500 cycles of the write to ``DRAIN`` at any load. While a drain read or
a preset waits at a bank, the bank serves an increment in at most every
second read slot, so a bank that takes requests in more than half of its
read slots can find its queue full. Those increments are dropped and
counted in ``COUNT_HIST_DROP``. The order of a preset against increments,
and of a preset and a drain read of one word, is in the interface document,
*Requests that meet*.

Ports
=====

Every signal pin is on Metal2 to Metal5 at the die's edge. Input budgets
are the delay outside the block, output budgets the delay the chip needs
after the block's port. They are the same in both releases.

==================================  =========  ==================================
Ports                               Clock      Budget outside the block
==================================  =========  ==================================
``link<k>_data``, ``_valid``,       sclk<k>    input 4.0 ns, from sclk<k> at its
``link<k>_up``                                 pin
``sclk<k>``                         clock
``triple_data``, ``_valid``         cclk       output 4.5 ns
``drain_data``, ``_valid``,         cclk       4.5 ns each way
``drain_ready``
``axi_*``                           aclk       10 ns each way
``aclk_phase``                      cclk       output 4.5 ns
``cclk``                            clock
``rst_n``                           cclk       input 4.5 ns, recovery and removal
``scan_in``, ``scan_out``           chain's    10 ns each way in shift mode
``scan_en``, ``test_mode``          static     held in each mode
==================================  =========  ==================================

Budgets count from the mean clock arrival at the block's port registers,
except the links', which count from ``sclk<k>`` at its pin. Each link runs
from a buffer beside its pin straight into its partition, which makes up
its own sclk insertion.

The pins' sides, layers and places differ between the releases. Places are
pin centres along their edge, in um from the die's south-west corner, as
r22's abstracts give them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.4
     - Release 2.1
   * - ``link<k>_data``, ``_valid``, ``_up``, ``sclk<k>``
     - west, Metal3, level with sector k's own pins: sector 0 at y = 2,480.1
       to 2,679.2, each further sector 737.1 lower
     - south, Metal2 and Metal4, under sector k's own pins: sector 0 at
       x = 812.6 to 838.6, each further sector 1,058.4 east
   * - ``triple_*``, ``drain_*``
     - east, Metal3 and Metal5, y = 1,411.6 to 1,666.1, at the middle of
       the edge
     - east, Metal3 and Metal5, y = 2,265.9 to 2,617.9, below the banks
   * - ``axi_*``
     - north, Metal2 and Metal4, x = 2,417.3 to 2,776.3, above the spine
     - north, Metal2 and Metal4, x = 10.6 to 958.1, west of the banks
   * - ``cclk``
     - north, Metal4, x = 2,459.5
     - north, Metal2, x = 997.4
   * - ``rst_n``
     - north, Metal2, x = 2,459.5
     - north, Metal4, x = 997.4
   * - ``aclk_phase``
     - north, Metal4, x = 2,776.3
     - north, Metal2, x = 996.5
   * - ``scan_in``, ``scan_out``
     - south, Metal2 and Metal4, x = 2,417.3 to 2,776.3
     - west, Metal3 and Metal5, y = 2,129.0 to 2,953.0, north of the band
       above the partitions
   * - ``scan_en``, ``test_mode``
     - south, Metal2, x = 2,417.3 and 2,679.4
     - west, Metal3, y = 2,129.0 and 2,168.5

Every input port but the five clock inputs and the ignored address bits
``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which connect to nothing, has
an antenna diode beside its buffer (169 ports in each top), so the chip's
route to such a port is judged against a protected net. The abstract gives
the antenna gate and diffusion areas of every connected pin.

Test
====

In shift mode ``test_mode`` is 1, holding every reset off and opening
every clock gate, and ``scan_en`` is 1. Shift runs at 25 MHz, and aclk
equals cclk. Each chain is on one clock. The counts below are r22's, spare
flops included, and are the same in both releases.

==============================  ============  ==========  ======================
Chains                          Ports         Clock       Flops per chain
==============================  ============  ==========  ======================
sector k, chain 0               ``5k``        sclk<k>     556
sector k, chains 1 to 4         ``5k+1`` to   cclk        758, 758, 758 and 756
                                ``5k+4``
top, chain 20                   ``20``        aclk        298
top, chains 21 to 31            ``21`` to     cclk        868 (862 on chain 31)
                                ``31``
==============================  ============  ==========  ======================

Port numbers are bits of ``scan_in`` and ``scan_out``. A scan shift
simulation through every chain of both products passed in r22.

Power grid and IR drop
======================

The block routes its signals on Metal1 to Metal5, and its abstract
obstructs Metal1 to TopMetal1 over the whole outline. Its power grid is on
Metal1 (rails) and TopMetal1 (straps 2.20 um wide, VDD and VSS each at a
75.60 um pitch), with Metal5 straps over the SRAMs. Every TopMetal1 strap of
the top, those over the partitions included, is a supply pin, and the
partitions are fed through them from above. TopMetal2 is left to the chip,
which must join every TopMetal1 strap of both nets by TopVia2 from its own
TopMetal2 grid. The chip may route TopMetal2 anywhere over the block.

The static IR-drop limit of 2% per rail is shared out between the block's
levels, whose drops add: 1% in the top from its TopMetal1 pins and 1% in a
partition from its own (specification, *Floorplan*). The analysis starts
from ideal supplies at those pins, so the drop in the chip's grid down to
the block's TopMetal1 pins adds to the figures below.

Power is from the testbench's workload, all four links at their peak, in a
zero-delay simulation at the typical corner (glitches left out). The
block's figure counts each of the four partitions at the partition's own
figure.

.. list-table::
   :header-rows: 1

   * - Figure (run r22)
     - Release 1.4
     - Release 2.1
   * - Static IR drop of the top, worst rail
     - 0.091% (VSS)
     - 0.259% (VDD)
   * - Static IR drop of a partition, worst rail
     - 0.054% (VDD)
     - 0.047% (VDD)
   * - Both levels added, worst rail
     - 0.142% (VDD)
     - 0.306% (VDD)
   * - Workload power of the block
     - 125.41 mW
     - 125.80 mW
   * - Workload power of each partition
     - 15.94 mW
     - 15.84 mW
   * - DC current density against the technology LEF's limits
     - 20 of 20 checks pass at each level
     - 20 of 20 checks pass at each level

What was not run or not judged
==============================

- DRC inside the kit's SRAMs. The sign-off command takes them as black
  boxes and checks only their pins, spacing and shorts against them.
- The kit's extra DRC rules, which are left out of ``make signoff`` for
  their run time (``make extra-drc-LEVEL`` runs them). They passed on
  release 2.1's top as r23 and r24 built it, all nine parts of the deck
  with the latch-up rules LU.c and LU.c1 at 0 errors, in 3,737 s (r23).
  They were not run on release 1.4's top.
- Release 1.4's top reads an antenna ratio of 195.3 by etch step on Metal4,
  at a scan flop's input in the spine beside sector 1 (r22). That is over
  the project's goal of 180 and under the kit's limit of 200, and
  sign-off's antenna check passes.
- ``signoff run --release`` passed at all four levels in r24.
- Density rules were not checked. The block has no metal fill, and its
  rows hold filler cells only, so the chip's fill must keep out of the
  block or be checked with it.
- Nothing was measured on silicon. The SRAMs are timed with the kit's
  models as given, and power comes from a zero-delay simulation.
