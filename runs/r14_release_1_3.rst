=====================================
r14: release 1.3, spare cells
=====================================

Release 1.3 is release 1.2's RTL (commit d21e22c) built again from RTL to
GDS with spare cells at both levels. It was judged in a fresh clone of
commit aa6bed2 with an empty ``build/``: ``make THREADS=8 SIGNOFF_JOBS=5
signoff``, which built the partition, the top and release 1.3.1's ECO on
it (run r15), signed off all three and ran the project's own checks on the
partition, release 1.3's top and the ECO'd top. The clone's final DEFs are
byte for byte those of the working build.

Verdicts
========

::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed;
       not applicable: frozen, rebuilt, faults, record)
    -- antenna ratios by etch step, sector: PASS (highest unprotected metal ratio 175.5 on
       Metal4, goal 180)
    -- antenna ratios by etch step, coincidence_processor: FAIL (highest unprotected metal
       ratio 195.8 on Metal4, above the goal of 180)
    -- flat timing, sign-off parasitics (base): PASS (56 passed, 0 failed)
    -- timing models against the routed netlists (base): PASS (4752 passed, 0 failed)

Every goal of release 1.3 in the sign-off configurations passed at both
levels: cell area, workload power and outline. Of the project's own
checks on release 1.3, all passed but the antenna goal of the top (below).
The whole run took 49 minutes.

The release bars were then applied on the same build, each level into a
folder of its own (``signoff run --release -j 4``)::

    SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults           (16 min 33 s)
    SIGNOFF PASS coincidence_processor: 31 passed; not applicable: frozen, rebuilt, faults

``make ECO= handoff`` then wrote release 1.3's set in
``build/handoff_1_3`` after the model check (4,752 of 4,752). Its manifest
names release 1.3's top's sign-off report as having judged the same GDS
and DEF. The manifest's commit reads ``aa6bed2-dirty``, because the
recorded figures had been written to ``runs/signoff.csv`` in the clone.

The spare cells
===============

From the spare stage's report (``build/LEVEL/reports/spares.rpt``), at
global placement:

=======================================  ==================  ==================
Figure                                   partition           top
=======================================  ==================  ==================
groups on sclk or aclk, and on cclk      8 and 22            6 and 34
spare gates                              450                 600
spare flops (every third group)          3 sclk, 8 cclk      2 aclk, 12 cclk
tie cells                                131                 174
share of the level's cells               1.05%               1.10%
area of spares and ties (um2)            5,873               7,894
farthest cell from a group               338 um              762 um
its wire at the slow corner              701 ohm, 58.6 fF    1,578 ohm, 132 fF
farthest register from a spare flop      384 um (sclk),      452 um (aclk),
of its clock                             615 um (cclk)       922 um (cclk)
=======================================  ==================  ==================

The area is the spares' share of the cell area by unit (the gates with
their outputs open and the flops, ties included). Each partition chain now
holds 552 (sclk) or 752 (cclk) flops, the top's aclk chain 297 and its
cclk chains 868 (858 on chain 31).

The first build put a flop in every group. The tree builder then
rebalanced the whole partition tree: 801 clock cells against 633 without
spares, and the workload drew 17.14 mW against the goal of 16.6. Gates
alone changed the tree little (647 cells, 16.39 mW). With a flop in every
third group, each beside the register of its clock nearest to its group,
the tree has 642 clock cells and the partition draws 16.33 mW.

Fixes that the build needed
===========================

- Flat hold at the fast corner was +0.007 ns in release 1.2, at a histogram
  SRAM's ``A_DIN[62]``. The routed repair extracted with the slow corner's
  capacitance (x1.12) and read that pin at +0.057 ns, above its margin of
  0.03 ns, while the fast corner's extraction (x0.88) reads it at +0.021
  ns. Detailed routing now repairs hold once more on the fast corner's
  extraction: at the top 13 hold buffers and 8 resized cells. Flat hold
  rose to +0.067 ns (goal +0.030).
- An antenna diode that the repair put on a full clock leaf (8 sinks)
  broke the fanout limit in a partition build. Such diodes come out again
  and their nets are mended by bridges alone.
- ``scan_en``'s port diode was handed on to a new buffer's net by the
  repair of limits, and the port's long Metal5 route read 195.7 of 200 by
  etch step and 254.2 at sign-off. The port diodes now come after the
  repairs, and the finish stage stops if a port's net lost its diode.
- Sign-off's antenna check then read one buffer input at 203.91 of 200 on
  Metal5, on a net into two partitions whose wire the router joins through
  a partition pin's shape. The 212 gates of the top on such nets whose
  ratio by the router's sums lies over the margin now get a diode, and
  sign-off's antenna check passes.

Before and after
================

Release 1.2's figures are r13's.

=====================================================  ======================  ==========================
Figure                                                 release 1.2 (r13)       release 1.3 (r14)
=====================================================  ======================  ==========================
partition cell area, sign-off (um2)                    603,491                 605,474 (goal 615,600)
top cell area, sign-off (um2)                          1,028,080               1,043,171 (goal 1,048,600)
partition power on the workload (mW)                   16.264                  16.335 (goal 16.6)
block power on the workload (mW)                       126.52                  127.84 (goal 129.0)
outlines (um2)                                         1,635,691 and           the same
                                                       11,749,546
setup slack, slow corner, partition / top (ns)         +0.316 / +0.774         +0.304 / +0.855
hold slack, fast corner, partition / top (ns)          +0.079 / +0.035         +0.075 / +0.078
flat timing: setup / hold (ns)                         +0.126 / +0.007         +0.108 / +0.067
flat timing: recovery / removal (ns)                   +1.502 / +0.235         +1.472 / +0.252
skew cclk / aclk / sclk (ns)                           0.208 / 0.050 / 0.058   0.181 / 0.073 / 0.121
insertion cclk / aclk / sclk (ns)                      2.62 / 2.48 / 0.89      2.71 / 2.61 / 1.02
IR drop, partition / top                               0.052% / 0.091%         0.044% / 0.072%
antenna ratio by etch step, partition / top            169.1 / 171.4           175.5 / 195.8
mutants caught, partition / top                        96.7% / 86.7%           96.7% / 86.7%
timing models against the layout                       4,752 of 4,752          4,752 of 4,752
=====================================================  ======================  ==========================

The sclk skew and insertion now end at a spare flop
(``spare_sclk_06_15``), which hangs at the far end of its leaf.

Cell area by unit
=================

``scripts/cell_area_by_unit.py`` on the synthesized and final netlists
(um2, standard cells; release 1.1's figures are r11's, release 1.2's were
measured on r13's build for this record). Logic shared by several units is
split among them, and the spares are the gates whose outputs are open and
the spare flops, ties included.

Partition:

=====================  ==========  ==========  ==========  ==========  ==========
Unit                   1.1 synth.  1.2 synth.  1.1 final   1.2 final   1.3 final
=====================  ==========  ==========  ==========  ==========  ==========
u_window.entries       260,848     249,756     291,617     287,553     286,572
u_window.selectors     113,295     111,016     130,064     129,753     128,686
u_window.rest          48,826      47,885      67,238      67,519      66,746
u_front_end            24,111      23,921      29,258      29,311      29,180
u_fifo                 14,905      14,939      25,511      25,909      25,550
u_registers            18,502      18,542      23,589      23,999      23,710
u_table                14,953      14,819      23,008      23,025      23,188
clock tree             256         1,050       11,326      14,646      14,319
other                  1,830       1,835       2,400       2,471       2,395
spares                 --          --          --          --          5,873
total                  497,525     483,765     604,010     604,187     606,220
=====================  ==========  ==========  ==========  ==========  ==========

Top:

=====================  ==========  ==========  ==========
Unit                   1.1 final   1.2 final   1.3 final
=====================  ==========  ==========  ==========
u_triple_pipeline      576,891     575,974     576,162
u_histogram            186,893     186,183     187,252
u_spine                179,707     170,988     172,299
clock tree             31,914      28,047      30,442
u_control_registers    21,773      21,734      21,760
u_event_counters       20,497      20,354      20,272
other                  25,255      25,489      26,524
spares                 --          --          7,894
total                  1,042,929   1,028,771   1,042,604
=====================  ==========  ==========  ==========

Release 1.2's synthesis saved 13,760 um2 of the partition's cells against
release 1.1 (497,525 to 483,765), 11,092 of them in the window's entries
and 2,279 in the selections. After layout the partition was 177 um2
larger than release 1.1's, because every unit grew more from synthesis to
layout than before (13,937 um2 more in all):

- 10,218 um2 in the window: the entries grew by 37,797 um2 (release 1.1:
  30,769), the selections by 18,737 (16,769) and the rest of the window by
  19,634 (18,412), in repair buffers, scan and sizing around the gated
  entries.
- 2,526 um2 in the clock tree: the per-entry clock gates' branches took
  the tree from 11,326 to 14,646 um2, of which only 794 um2 of gate cells
  stood in the synthesized netlist.
- 1,194 um2 in the other units, layout to layout.

Release 1.3 adds 5,873 um2 of spares to the partition and 7,894 to the top.
The top's clock tree grew by 2,395 um2 and the top gained 212 diodes on
nets into the partitions (1,153 um2), which the table counts among the
units whose nets they sit on.

Not met, not run
================

- The top's antenna ratio by etch step is 195.8 of 200 on Metal4, over
  release 1.3's goal of 180, at a buffer input (``load_slew14200``) on a
  net into sectors 1 and 2. That gate got its partition-net diode, but the
  legalizer found no free site near it beside the partitions' edge and put
  the diode 360 um away, so it protects the gate only from Metal5 on. The
  kit's limit and sign-off's antenna check pass. Release 1.3.1's top,
  whose route moved this net, reads 175.5. The miss stands in
  ``signoff/pending``.
- Release 1.3's mutants: the partition's four survivors and the top's
  four are those of release 1.2 (r13).
- Power is from a zero-delay simulation of the workload, without glitches.
