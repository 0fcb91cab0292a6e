=================================================
r11: where release 1.1's area and power go
=================================================

Release 1.1 was rebuilt at commit 370ba11 (``make THREADS=4 route views
eco`` with an empty ``build/``), which gives r10's layouts. The figures
below come from that build. They are the baseline of release 1.2, which
keeps release 1.1's function and must bring the partition's placed cells
from 603,909 to at most 513,000 um2 and the power 10% down.

Cell area by unit
=================

``scripts/cell_area_by_unit.py`` reads a netlist and the Liberty files.
Registers and macros belong to the unit in their instance name. Each logic
cell is shared equally among the units whose registers, macros or ports
its output reaches through logic; a cell that reaches only ports is given
to the units that drive it. ``u_window.selectors`` holds the six
selectors with the registers they load (due single, spill, five result
entries). Figures in um2, standard cells only.

Partition, synthesized (build/sector/synth/sector.v) and final
(build/sector/final/sector.v):

=====================  ===========  ==========  =============  ==========
Unit                   registers    synthesized final          growth
=====================  ===========  ==========  =============  ==========
u_window.entries       1,680        260,848     291,617        +12%
u_window.selectors     445          113,295     130,064        +15%
u_window.rest          516          48,826      67,238         +38%
u_front_end            237          24,111      29,258         +21%
u_fifo                 217          14,905      25,511         +71%
u_registers            230          18,502      23,589         +27%
u_table                201          14,953      23,008         +54%
clock tree             0            256         11,326
other                  26           1,830       2,400
total                  3,549        497,525     604,010        +21%
=====================  ===========  ==========  =============  ==========

The window is 82% of the partition's cells: the 24 entries alone are
48%, about 12,150 um2 each after layout, and the selectors 22%.
Sequential cells grow from 173,872 to 225,960 um2 when every register
becomes a scan flop (sg13g2_sdfrbpq_1 at 63.5 um2 against 49.0).

Top, synthesized and final (build/eco1):

=====================  ===========  ==========  =============
Unit                   registers    synthesized final
=====================  ===========  ==========  =============
u_triple_pipeline      5,179        482,719     576,891
u_histogram            1,614        137,712     186,893
u_spine                2,423        118,869     179,707
clock tree             0            180         31,914
u_control_registers    193          18,273      21,773
u_event_counters       231          16,318      20,497
other                  183          13,950      25,255
total                  9,823        788,024     1,042,929
=====================  ===========  ==========  =============

Buffers the flow adds, partition
================================

From the stage logs (build/sector/*.log) and reports/finish_cells.rpt::

    place_global   Timing-driven: repair_design delta area: 67735.184 um^2 (+13.37%)
    repair_timing  7006 buffers of placement taken out
    repair_timing  [INFO RSZ-0038] Inserted 8105 buffers in 3242 nets.
    repair_timing  [INFO RSZ-0059] Removed 1851 buffers.  [INFO RSZ-0040] Inserted 1618 buffers.
    repair_timing  [INFO RSZ-0051] Resized 6426 instances: 2154 up, 0 up match, 4272 down, 0 VT
    repair_timing  [INFO RSZ-0032] Inserted 7 hold buffers.  ... Inserted 198 hold buffers.
    route_global   [INFO RSZ-0038] Inserted 434 buffers in 434 nets.  ... Inserted 16 hold buffers.
    cts            Created 116 clock buffers.  Created 516 clock buffers.

    Timing Repair Buffer        8863     68246.84
    Timing Repair inverter      3965     23001.15
    Clock buffer                 632     11024.29
    Sequential cell             3549    225488.19

By cause: slew, load and fanout repair (the kit's fanout limit of 8, which
sign-off holds) adds about 8,500 buffers; setup repair takes out 233 net;
hold repair adds 221; the clock trees have 632 buffers. The repair buffers
and inverters together are 91,248 um2, 15% of the placed cells. The high
fanout comes from the window: each lane bound fans out to 24 entries, and
each entry's time bits feed ten compares and six selectors.

Power, partition
================

``signoff run signoff/sector.toml --only power`` on the final partition,
the method of every sign-off run::

    PASS  power        4 of 4 items passed, 191 s
    figures: power_mw=23.712

======================  =======  =====
Group                   mW       share
======================  =======  =====
sequential              13.470   57%
clock tree              6.358    27%
combinational           2.832    12%
SRAMs                   1.052    4%
total                   23.712
======================  =======  =====

Internal power is 17.83 mW, switching 5.87 and leakage 0.008. Registers
and the clock tree draw 84% of the partition's power. The partition has
8 clock gates, none of them in the window, so the 1,464 entry data flops
see every clock edge although they load only on an insertion.

The same run on release 1.1's top stopped: its configuration takes the
partition's power from the partition's full sign-off report, which this
build does not have (``error run: macro.report: there is no file
build/signoff/sector/report.json``). The block's power stays r08's 157.2
mW until the next full sign-off run.

Recovery list
=============

Expected gains are estimates from the tables above, to be judged at
synthesis and placement:

1. A clock gate for each window entry's single, opened only when the
   entry takes a new single or an occupied neighbour's single. Removes the
   hold arm of 1,464 three-way multiplexers (about 10,000 um2 at
   synthesis) and most of the clock and internal power of those flops,
   which are 41% of the partition's registers: an expected 3 to 5 mW of
   the partition's 23.7.
2. Clock gates on the window unit's bound, result and counter registers,
   which load only on a valid due single or an increment: about 900
   flops, an expected 1 to 2 mW.
3. Fewer high-fanout nets into the entries (lane bounds muxed once per
   lane instead of by each entry's prompt bit, 76 multiplexers per entry),
   to cut both logic and the fanout repair: up to 20,000 um2 of logic and
   part of the 68,000 um2 of repair buffers.
4. The flow's fanout repair and setup up-sizing, recovered once timing is
   met (2,154 cells sized up), and hold buffers on shift paths: part of
   the 91,000 um2 of repair cells.
5. The top's spine (2,423 registers, 180,000 um2 after layout, almost all
   pipeline registers) and its clock tree (31,900 um2), where the latency
   budget allows fewer stages.

First step tried
================

Item 1 was written and judged at synthesis: the locked bench passes on
it at the partition (``--only lock,design,bench``: lock 3 of 3, design
14 of 14, bench 13 of 13, 99.71 singles/us) and at the top (bench 16 of 16, 99.71 singles/us),
and the synthesized
partition goes from 36,621 cells and 497,868 um2 to 35,789 cells and
487,170 um2 (-2.1%), with 32 clock gates and 405 fewer buffers. The gate's enable is
``take_new || (take_before && occupied_before)``, where ``occupied_before``
is the neighbour's raw ``valid``, and its test enable is the partition's
``test_mode``. An empty neighbour's single is not copied; no port can see
that, because every match flag needs the entry's own ``valid`` and entry 0
only takes new singles. The change has not been placed, its scan shift
and equivalence were not run, no power figure was taken, and it is not
yet in ``rtl/``: it waits for the design review of the window's changes.

A cut of the expiry compare from 20 to 8 tick bits was refuted: an
assertion on the distance failed in the locked bench's ``deep`` run
(sector 0, entry 0, at 63,275 ns, distance -264), which moves core time
back below its filler entries. The compares keep their full width.

Flow try at placement
=====================

A rebuild of the partition with main's flow gave 603,743 um2 at global
route (setup +0.771 ns slow, hold +0.087 ns fast, 305 overflowed tracks).
Synthesis leaves only 17 nets above a fanout of 8, but placement drops its
5,319 buffers and rebuilds the trees; the repair's trees are near the
least count for the fanout limit, so the loss is elsewhere: 3,965 repair
inverters (23,001 um2) that survive the removal of placement's buffers by
name, and 1,954 cells on nets with a fanout of 8 or less. scan_en (3,550
loads) and two window nets of 2,752 and 548 loads take about 1,200 cells.
Logic, scan flops and clock buffers alone come to about 512,000 um2, so the
flow cannot reach 513,000 um2 by itself: the netlist has to shrink too.

A try that kept placement from repairing (to keep the synthesis trees) was
worse in every figure and was taken back: 619,701 um2 at global route,
setup -188.3 ns at detailed placement, 12,242 overflowed tracks. Next
flow steps: take placement's inverters out with its buffers, recover area
and power once setup is met, and keep the synthesis trees from being
rebuilt.

Not run
=======

Power on the top, the share of registers behind a gate counted register
by register, placement of item 1, and items 2 to 5.
