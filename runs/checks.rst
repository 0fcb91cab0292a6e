======================
Checks beside sign-off
======================

Checks of our own stand beside sign-off. The floorplan check reads a
level's placed DEF, the LEF views and the flow's settings, and holds them to
the floorplan and scan targets of the specification (*Coincidence processor:
specification and floorplan*, sections Scan, Floorplan, Clocks and Resets).
The reset check simulates the top from an all-X start and makes sure that no
control output is unknown after reset. Each was run on the design as placed
and on bad inputs, which it failed.

Floorplan and scan targets
==========================

``scripts/check_floorplan.py`` takes the placed DEF, the level's settings and
the LEF files (technology, standard cells, SRAMs, and at the top the
partition's abstract). It prints one PASS or FAIL line with its figure per
check and a last line with the counts. It exits 1 on a failure and also on
anything it cannot read, such as a missing file, an unknown DEF or LEF
statement, a missing section or setting, or a settings line other than a
plain ``set``.

=================  ==========================================================================
Check              Rule
=================  ==========================================================================
Utilization        The settings start at 0.52. Placed cells and macros fill 0.50 to 0.62 of
                   the core, because scan, buffering and repair add cells after the
                   floorplan. At the top only its own cells and banks count, over the core
                   less the partition column and less the spine fence, which is sized for
                   wires.
Keep-outs          No standard cell overlaps a macro's halo (``halo``, ``pin_halo`` on an
                   SRAM's pin edge, ``partition_halo``), and placement blockages cover every
                   halo inside the core.
Pin sides          Partition: ``sclk`` and ``link_*`` west, all other signals east. Top:
                   ``sclk*`` and ``link*`` west, ``triple_*`` and ``drain_*`` east,
                   ``axi_*``, ``aclk_phase``, ``cclk`` and ``rst_n`` north, ``scan_*`` and
                   ``test_mode`` south. The settings' side lists must agree.
Macro orientation  Each SRAM has at least ``pin_halo`` free in front of its pin edge, which
                   is taken from its LEF and turned by its orientation. At the top the
                   partitions stand ``link_column`` (at most 80 um) from the core's west
                   edge with their link pins facing west, sector 0 to 3 from north to
                   south, with channels of at most 40 um.
Chains             Each chain is traced in the nets from ``scan_in[i]`` through scan inputs
                   and buffers to ``scan_out[i]``. An own chain has one clock (traced back
                   through buffers and clock gates to a port, or to the aclk gate), at most
                   1,000 flops, and does not end on a synchronizer's first stage. Top bits
                   3k to 3k+2 pass through sector k's chains 0 to 2 alone. Every scan flop
                   is stitched and no flop lacks scan. The settings' chains must match the
                   specification and their limit must not exceed 1,000.
Routing layers     Signal pins of the level and its macros, and signal wires, go no higher
                   than Metal5. Supply pins are on TopMetal1 only. Nothing lies on
                   TopMetal2. ``signal_layers`` ends at Metal5.
=================  ==========================================================================

Run on the placed design
------------------------

Both levels were checked on the DEFs that detailed placement wrote, with
the partition's abstract from the same run.

=================  ======  ======  ==========================================================
Level              Passed  Failed  Failed lines
=================  ======  ======  ==========================================================
sector             15      3       chain limit setting 1,500; chains 1 and 2 with 1,500 flops
top                28      8       chain limit setting 2,000; chains 13 to 19 with 1,360 to 1,361 flops
=================  ======  ======  ==========================================================

::

  PASS  placed utilization: 0.569 of the core (577112 um2 cells, 342636 um2 macros, 1615110 um2), band 0.50 to 0.62
  FAIL  scan chain settings: 3 chains, limit 1500, first stages *stage1* (chain_limit 1500 exceeds 1000)
  PASS  scan chain 0: sclk, 549 flops, last u_front_end.word_q\[12\]$_DFF_PP0_
  FAIL  scan chain 1: cclk, 1500 flops, last u_window.entry\[20\].u_entry.data\[46\]$_DFFE_PP0P_ (over 1000 flops)
  15 passed, 3 failed

  PASS  placed utilization: 0.543 of the core less the spine fence and the partition column (874292 um2 cells, 1055785 um2 macros, 3554399 um2), band 0.50 to 0.62
  PASS  partition column: sectors 0 to 3 north to south on the west edge, channels 37.80, 37.80, 37.80 um (limit 40)
  PASS  scan chain 12: aclk, 294 flops, last u_axi_lite_slave.write_address\[2\]$_DFFE_PP0P_
  FAIL  scan chain 13: cclk, 1361 flops, last u_triple_pipeline.u_assembler.partner_time\[89\]$_DFFE_PP0P_ (over 1000 flops)
  PASS  every flop on a chain: 9820 of 9820 scan flops stitched, 0 without scan
  28 passed, 8 failed

The chain failures are real and come from the specification itself. It
fixes both the chain count (two cclk chains per partition, seven at the top)
and the limit of 1,000 flops. The partition has 3,000 flops on cclk and the
top 9,526, so the limit needs at least three cclk chains in the partition
and ten at the top. The flow's limits of 1,500 and 2,000 hide this. Either
the chain count (and the scan ports) or the limit must change in the
specification. This stays open.

Bad inputs
----------

``tests/cases/make_floorplan_cases.py`` edits the placed DEFs into
``build/checks/cases/``, and ``tests/cases/chain_faults.def`` is a small
hand-made partition. Each case failed on the check it aims at, and the rest
of its output matched the run on the design.

=====================  ==================================================
Case                   Edit
=====================  ==================================================
pin on wrong edge      ``scan_in[0]`` moved to the west edge
SRAM turned            crystal table turned from N to FS
cell in halo           an inverter moved 5 um below the crystal table
chain with two clocks  first flop of chain 1 moved from cclk onto sclk
wide channel           sector 1 moved 5 um south at the top
hand-made chains       chain 1 on two clocks, chain 2 ending on
                       ``u_sync.stage1``, one flop without scan
=====================  ==================================================

::

  FAIL  pin sides: 749 of 750 signal pins on their side (scan_in[0] on west, not east)
  FAIL  SRAM pin edges face their logic: 2 of 3 SRAMs (u_table.u_table.u_macro (FS) shows its pins north with 0.0 um free)
  FAIL  cells clear of macro halos: 1 of 41676 cells inside the halos of 3 macros (_33268_ in the halo of u_table.u_table.u_macro)
  FAIL  scan chain 1: cclk/sclk, 1500 flops, last u_window.entry\[20\].u_entry.data\[46\]$_DFFE_PP0P_ (clocks cclk, sclk, expected cclk; over 1000 flops)
  FAIL  partition column: sectors 0 to 3 north to south on the west edge, channels 42.80, 32.80, 37.80 um (limit 40) (the channel below sector 0 is 42.80 um)
  FAIL  scan chain 1: cclk/sclk, 2 flops, last u_window.second (clocks cclk, sclk, expected cclk)
  FAIL  scan chain 2: cclk, 2 flops, last u_sync.stage1 (ends on the synchronizer first stage u_sync.stage1)
  FAIL  every flop on a chain: 6 of 6 scan flops stitched, 1 without scan (u_window.plain)

The wide channel also opened the blockage over sector 1's new halo
(``halo left open at u_sector1 11840.2 um2``). A missing DEF, a DEF with an
unknown statement, a DEF without its SPECIALNETS section and a settings file
with an ``if`` command each gave ``FAIL  input: ...`` and exit 1.

Not yet checked
---------------

The placed DEFs hold no signal wires, so the wire layers are judged on the
pins alone. CI runs the check on the partition's placed DEF, and
``make signoff`` on both levels.

Four-state reset check
======================

``scripts/run_reset_x`` runs ``tests/reset_x_tb.sv`` on the RTL with the
kit's functional SRAM models and the behavioural clock gate. The simulator
command comes from ``SIM_RUN``. ``--replace FILE`` puts a copy in place of
the RTL file of the same name, and ``--files LIST`` takes the design from a
file list instead, for a netlist with its cell models.

The simulator starts every register at X. ``cclk`` runs at 10 ns and each
sclk at 9.999 ns from its own phase. ``rst_n`` is X for 1 ns, low for 8 cclk
cycles, and is released 2 ns after a cclk edge. The links are up and idle,
AXI is idle, ``drain_ready`` is high, and ``test_mode`` and ``scan_en`` are
low. From the first edge that samples ``rst_n`` high, every falling cclk
edge for 2,000 cycles checks that the control outputs (``axi_awready``,
``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``,
``triple_valid``, ``drain_valid``, ``aclk_phase``) are 0 or 1, and that
``axi_bresp``, ``axi_rresp`` with ``axi_rdata``, ``triple_data`` and
``drain_data`` are known whenever their valid is high. At cycle 20 it reads
``ID``, which must return 32'h4350_0001 with OKAY. The 2,000 cycles cover
the partitions' reset sequences, which stay in hold because no sector is
enabled.

========================================  ============================================================
Run                                       Result
========================================  ============================================================
RTL                                       ``RESET X CHECK PASS``, 0 unknown values, ID 32'h43500001 OKAY
``axi_bvalid`` reset removed              ``RESET X CHECK FAIL``, 2,000 unknown values from cycle 0, exit 1
patched RTL of release 1.1 (r10)          ``RESET X CHECK PASS``
final netlists of both levels (r10)       ``RESET X CHECK PASS``, the ECO'd top at the top level
========================================  ============================================================

The bad copy is made by ``tests/cases/make_reset_x_case`` and run with
``scripts/run_reset_x --replace build/checks/cases/axi_lite_slave.sv``::

  ERROR: tests/reset_x_tb.sv:149: cycle 0 after reset: axi_bvalid is unknown
  2000 cycles checked after reset, 2000 unknown values
  FATAL: tests/reset_x_tb.sv:269: RESET X CHECK FAIL

The kit's SRAM models have no time unit, so the simulator warns and gives
them the testbench's. On netlists the bench still takes its port widths
from the RTL package, which the script then reads ahead of the file list;
the first netlist run, in r09, failed to compile without it. In release
1.1 ``make signoff`` runs the check on the patched RTL (each file that the
patch changes given by ``--replace``) and on the final netlists, so the new
register is covered.

Window lock-step check
======================

Release 1.2 gates the clock of each window entry's single and selects
entries by a one-hot choice. ``scripts/run_window_lockstep`` runs
``tests/window_lockstep_tb.sv``, which drives the window unit and release
1.1's window unit (``tests/reference/``, written by
``tests/reference/make_reference`` from commit 3a9f4a8) with the same
inputs and compares all 18 outputs on every cycle. It also asserts that an
entry's single changes only after a cycle in which its gate was enabled.
Each seed starts with three full-rate phases (one time for every single,
falling times, rising times) and then random phases with rates from every
cycle to 0.5%, ticks around the late and early limits, same-tick bursts,
jumps and wraps of ``core_time``, changed windows and sector number, peers'
due singles and partner queries near the entries, and resets. A run fails
if any result kind, eviction, same-tick burst, expiry, late or early
single, due single or reset never happened. ``test_enable`` stays low: in
scan the new entries load every cycle, unlike release 1.1's.

===========================================  ==========================================================
Run                                          Result
===========================================  ==========================================================
8 seeds of 500,000 cycles (CI's run)         PASS, 24 s; per seed 136k to 181k singles accepted,
                                             107k to 155k evicted, 258k to 310k loads skipped for an
                                             empty neighbour, every result kind non-zero in 17k to
                                             33k cycles
8 seeds of 2,000,000 cycles                  PASS, 74 s
1 seed of 300 cycles                         FAIL: four kinds of event never happened
===========================================  ==========================================================

The bad copies are made by ``tests/cases/make_window_lockstep_cases`` and
run with ``--replace``. The first four failed all 8 seeds:

============================================  ================================================
Copy                                          First failure
============================================  ================================================
no match selects the last entry               cycle 3, all five result entries
the oldest selection takes the youngest       cycles 9 to 33, prompt result entries
an entry loads only the new single            cycles 4 to 33, for example
                                              ``cycle 33: opposite_pair_count is 0, release
                                              1.1 gives 2``
the single on the ungated clock, loading as   outputs equal, the assertion fires:
in release 1.1                                ``entry 19: single changed on a cycle without
                                              load``
entry 23's match bit inverted in the oldest   cycle 3, ``own_prompt_entry`` (1 seed of 50,000
selections' priority                          cycles)
entry 19's gate enable held at 1              cycle 4,469, ``opposite_prompt_entry`` (1 seed
                                              of 50,000 cycles)
============================================  ================================================

The last two are mutants that survived sign-off's own mutant run of the
top in r13, whose bench rarely fills a window to 20 entries: the first in
one selection there, widened here to all oldest selections, and the second
as drawn, forced in a copy of the window unit.

Not checked by it: scan (``test_enable`` high), X on the inputs, the
partition's connection of ``test_enable``, glitches on the gated clocks,
and changes to the shared package, which would move both units alike.

Scan shift check
================

``scripts/run_scan_shift LEVEL NETLIST`` simulates a level's netlist in
shift mode and pushes a known sequence through every scan chain at once.
The chain table comes from the flow's ``scan_chains.rpt``, found beside the
netlist or one folder up for a routed netlist. At the top, sector k's chains
0 to 4 appear on bits 5k to 5k+4 with chain 0 on ``sclk<k>``, and the top's
netlist is simulated with the partition's netlist of the same stage (found
from the path, or given with ``--partition``). Before the run the script
makes sure that the reports give each chain exactly once, and that each
netlist holds as many scan flops as its own chains. It fails on a missing
netlist, report or simulator, and on any run that does not end in
``SCAN SHIFT PASS`` with one line per chain.

``tests/scan_shift_tb.sv`` runs the netlist from an unknown start with the
kit's cell models, their timing paths off, and the kit's functional SRAM
models. ``test_mode`` and ``scan_en`` are 1 and ``rst_n`` stays asserted, so
a reset that test mode fails to hold off would clear its chain. Every clock
runs at 25 MHz, cclk from time zero and sclk k 7(k+1) ns later, and aclk
follows cclk through its open gate. Each chain is read and driven on the
falling edge of its own clock. It gets zeros up to cycle 1,024, a single one
at cycle 1,024, zeros again, and from cycle 2,048 a pseudo-random sequence
of 1,200 bits of its own, for 4,264 cycles in all. The cycle at which the
one leaves ``scan_out`` gives the chain's length, and every later bit must
equal the input delayed by that length. A chain passes when no bit differs
and its length equals the flow's count.

Runs
----

The stitched and routed netlists came from a run of the flow to the routed
level in a separate work folder, with the same scripts, because the main
build area held no netlist from the stitch stage and no routed level yet.
The simulator ran on two threads.

======================  =========  ======  ===============================  ========
Level                   Netlist    Chains  Result                           Run time
======================  =========  ======  ===============================  ========
sector                  stitched   5       ``SCAN SHIFT PASS``              3 s
coincidence_processor   stitched   32      ``SCAN SHIFT PASS``              14 s
sector                  routed     5       ``SCAN SHIFT PASS``              4 s
coincidence_processor   routed     32      ``SCAN SHIFT PASS``              12 s
======================  =========  ======  ===============================  ========

Every chain's measured length equalled the flow's count: 549 on each sclk
chain, 750 on the partition's cclk chains, 294 on aclk and 866 on the top's
cclk chains. From the routed top::

  chain 15  sclk3  length  549  flow  549  PASS
  chain 19  cclk   length  750  flow  750  PASS
  chain 20  aclk   length  294  flow  294  PASS
  chain 31  cclk   length  866  flow  866  PASS
  SCAN SHIFT PASS: 32 chains, 4264 shift cycles each

The routed netlists carry their clock trees, and the simulator lost no bit
behind them with zero-delay cells, so no clock-to-output delay had to be
added to the flops.

Bad inputs
----------

Each case is an edited copy of a stitched netlist, run with the report of
the original.

==========================  ==============================================  ===================================
Case                        Edit                                            Result
==========================  ==============================================  ===================================
partition, two swapped      ``SCD`` of the last flops of chains 2 and 3     chains 2 and 3 fail with 615 bits
                            exchanged (``u_window.late_limit[3]`` and       wrong each, exit 1
                            ``u_window.early_limit[16]``)
top, one cut                ``SCD`` of the last flop of chain 24 tied low   chain 24 fails, no marker, exit 1
top with swapped partition  the first case as the top's partition           chains 2, 3, 7, 8, 12, 13, 17 and
                                                                            18 fail, exit 1
==========================  ==============================================  ===================================

The swap leaves both chains at 750 flops, so only the chains' own
sequences show it::

  chain  2  cclk   length  750  flow  750  FAIL (615 bits wrong from cycle 2798)
  chain  3  cclk   length  750  flow  750  FAIL (615 bits wrong from cycle 2798)
  FATAL: tests/scan_shift_tb.sv:290: SCAN SHIFT FAIL: 2 of 5 chains

  chain 24  cclk   length    0  flow  866  FAIL (no marker left the chain, scan_out 0 at the end)
  FATAL: tests/scan_shift_tb.sv:290: SCAN SHIFT FAIL: 1 of 32 chains

A missing netlist, a missing report, a report of the wrong level and a
simulator command that fails each ended in ``SCAN SHIFT FAIL`` and exit 1.

Not checked
-----------

The cells have no delays, so the check proves the chains' connections and
order but not shift timing, which is left to sign-off's timing in shift
mode. Capture is not exercised. ``make signoff`` runs the check on both
levels' final netlists (from r05 on).

Flat timing across the hierarchy
================================

Sign-off times the top with the partition's Liberty views, so the paths
inside the partitions and the clock arrival at their registers stay out of
its sight. ``scripts/run_flat_timing`` times the routed top with the four
routed partitions inside it. Each session reads the Liberty files of one
corner and the final netlists of the partition and the top, links the top,
and reads the top's parasitics and then the partition's once for each
instance of the partition module (``read_spef -path u_sector0`` and so on).
It then reads the top's constraints of one mode as sign-off reads them, with
every clock propagated and the 5% derates that the constraints set. The four
sessions (``func`` and ``shift`` at the slow and the fast corner) run at once
on one thread each in the router's timer and take a little over a minute
together. The router's command comes from the tools' make include, or from
``PNR_RUN``.

The final SPEF of each level is a nominal extraction. We read it at the slow
corner with 1.12 times its wire capacitance and at the fast corner with 0.88
times, the ``capacitance_scale`` of the level's flow settings, as the finish
stage and sign-off do. ``--spef DIR`` takes a sign-off run's own parasitics
instead (``DIR/LEVEL/parasitics/slow*.spef`` and ``fast*.spef``), which
already carry the spread, and ``--levels DIR`` takes the levels from another
build folder. The script prints one PASS or FAIL line per item and a closing
count. It exits 1 on a failure, on a missing input, and on a session that
ends before its last item. Each session leaves its full paths, the boundary
paths and every register's clock arrival in ``build/flat/MODE_CORNER/``.

=================  ==========================================================================
Item               Rule
=================  ==========================================================================
parasitics         Every driver with a load has parasitics. Drivers without loads (the SRAMs'
                   unused outputs) are counted and left out.
setup, hold        The worst slack over every path group but the asynchronous one, crossing
                   bounds included, is not negative.
recovery, removal  The worst slack of the asynchronous path group is not negative.
reset pins         Every asynchronous set or clear pin of a register has both checks, or is
                   held at a constant (tied off, or by ``test_mode`` in shift). A pin whose
                   reset is launched by another clock keeps only its recovery bound, because
                   the constraints cut hold between asynchronous clocks, and is counted apart.
                   Any other pin fails.
boundary           The worst late path (setup and recovery) and the worst early path (hold and
                   removal) through any port of a partition instance are not negative.
skew               In ``func``, for each clock over both levels, the arrivals at its register
                   clock pins spread by at most 0.7 ns. A pin's arrival is midway between its
                   early and late arrival, as the port budgets take it. SRAM clock pins and
                   clock gates are not counted, as in sign-off's own measure.
insertion delay    In ``func``, the latest late arrival at a register clock pin, counted from
                   the clock port, is at most 5.1 ns for cclk and aclk and 4.6 ns for each
                   sclk (*Coincidence processor: integration notes*, section Port timing).
=================  ==========================================================================

Run on the trial layout
-----------------------

The final databases were not finished, so the check ran on a trial routing
of both levels from the same flow, whose netlists and SPEF sat in a scratch
build folder (``scripts/run_flat_timing --levels DIR``). It gave 51 passed
and 5 failed.

==========  ======  ======  ========  =======  =================  ================
Mode        Setup   Hold    Recovery  Removal  Boundary, late     Boundary, early
==========  ======  ======  ========  =======  =================  ================
func slow   -0.053  +0.203  -0.481    +0.657   -0.481             +0.457
shift slow  -0.053  +0.204  none      none     -0.053             +0.457
func fast   +2.302  +0.079  +1.870    +0.222   +1.870             +0.163
shift fast  +2.302  +0.079  none      none     +2.302             +0.163
==========  ======  ======  ========  =======  =================  ================

Slacks are in ns. In ``func`` 24,008 reset pins have both checks and 8 have
recovery alone (the two stages of each sector's sclk reset synchronizer,
launched by cclk). In ``shift`` all 24,016 are held by ``test_mode``. The
268 drivers without parasitics are the unused SRAM outputs, 67 in each
partition.

==============  =========  ==========  ===============  ==========  ===============
Clock           Registers  Skew, slow  Insertion, slow  Skew, fast  Insertion, fast
==============  =========  ==========  ===============  ==========  ===============
cclk            21,526     0.179       2.239            0.063       0.937
aclk            294        0.018       2.223            0.008       0.919
sclk0 to sclk3  549 each   0.073       0.908            0.012       0.355
==============  =========  ==========  ===============  ==========  ===============

Both misses come from the 8 ns bound that the top's constraints put on
paths between cclk and the sector clocks, and neither can show in sign-off
of a level alone. The block reset misses recovery at the sclk reset
synchronizers of sectors 2, 3 and 0 (-0.481, -0.480 and -0.258 ns), and
``link2_up`` misses the first stage of sector 2's link synchronizer by
0.053 ns::

  4.500    6.714 ^ input external delay
  0.000    6.714 ^ rst_n (in)
  0.162    6.876 ^ input11526/X (sg13g2_buf_8)
  ...
  0.225    7.793 ^ rebuffer21306/Y (sg13g2_inv_4)
  0.202    7.995 ^ u_sector2/input13740/X (sg13g2_buf_16)
  0.261    8.256 ^ u_sector2/_66149_/X (sg13g2_a21o_2)
  8.000    8.000   max_delay
 -0.224    7.776   library recovery time
           -0.481   slack (VIOLATED)

  4.000    5.165 ^ input external delay
  0.582    5.747 ^ load_slew29071/X (sg13g2_buf_1)
  ...
  0.882    7.665 ^ u_sector2/input13656/X (sg13g2_buf_1)
  8.000    8.000   max_delay
 -0.385    7.615   library setup time
           -0.053   slack (VIOLATED)

The input delay of ``rst_n`` (4.5 ns) counts from cclk's mean arrival at
the top (2.21 ns), and the top then spends 1.08 ns on seven buffers and
inverters from its port to sector 2's pin, where the partition adds 0.46 ns.
The partition's own constraints give ``rst_n`` 6 ns from its own clock
arrival, so they never see this path whole. ``link2_up`` loses 1.62 ns in
the top's four buffers, two of them of strength 1, and 0.88 ns in the
partition's input buffer, also of strength 1. Both stay open until the top's
repair or its constraints are changed.

Bad inputs
----------

``tests/cases/make_flat_timing_cases LEVELS_DIR OUTPUT_DIR`` makes the
first two cases from routed levels, and the third points ``--levels`` at an
empty folder. Each failed, with exit 1.

================  ============================================  ==========================================
Case              Edit                                          Result
================  ============================================  ==========================================
slow clock        the top's buffer that drives sector 0's cclk  ``FAIL  skew cclk slow: 1.343 ns over
                  becomes ``sg13g2_dlygate4sd3_1``              21526 registers``, 50 passed, 6 failed
wrong parasitics  ``--spef`` folder that gives the top's SPEF   every session stops at the partition's
                  to the partition as well                      ``read_spef``, whose nets the partition
                                                                lacks, 4 failed
no netlist        ``--levels`` on a folder without levels       ``FAIL  input: no single file matches
                                                                .../sector/final/sector.v``
================  ============================================  ==========================================

To try ``--spef`` on sign-off's own files, we gave it the partition's
parasitics from a sign-off run of the trial partition, beside scaled copies
of the top's SPEF. Every figure matched the run above within 0.08 ns, and the
same five items failed.

Not yet checked
---------------

``make signoff`` times the final layouts on the sign-off run's own
parasitics (from r05 on). The typical corner is not timed. Skew and insertion delay are
measured in ``func`` only, since ``shift`` runs the same trees.

Current density
===============

``scripts/check_current_density.py`` holds the supply currents of a static
IR run to the DC current limits of the technology LEF. Sign-off's ir check
writes ``ir/NET.current.csv`` for each supply net, with one row per resistor
of the solver's grid: the layer and position of its two nodes, and its
current in amperes. The script reads the file by its header and fails if
the columns are not the seven it expects (``Node0 Layer``, ``Node0 X
location``, ``Node0 Y location``, the same three for ``Node1``, and
``Current``). A row with both nodes on one layer is a piece of wire, and its
limit is the layer's ``DCCURRENTDENSITY`` in mA per um times the width of
its metal. A row that joins two layers is a via, and its limit is the cut
layer's value times the cuts of the via array.

The current file has no widths, so the script also reads the level's routed
DEF and the LEF files (technology first, then standard cells and macros, and
at the top the partition's abstract). It collects the supply wires and via
arrays of the special nets, the level's supply pins, and the supply pins of
the placed macros and cells on the nets that the special nets join them to.
A wire row along one wire or pin takes that shape's width across it (0.44 um
for a rail, 2.2 um for a strap). The solver also links nodes inside the
cells' pins on a rail and sends part of the rail's current over these links,
so a link is judged at the width of the widest wire that meets the cell pins
at its ends, which is the rail. A via row takes the cut count of the array
at its nodes. A row that lies on no shape fails the geometry line, since its
limit cannot be known.

=============  ===============
Layer          Limit
=============  ===============
Metal1         1 mA/um
Metal2 to 5    2 mA/um
TopMetal1      15 mA/um
Via1 to Via4   0.4 mA per cut
TopVia1        1.4 mA per cut
=============  ===============

We take the cut layers' values per cut. Read per square micron of cut, as
the LEF standard defines ``DCCURRENTDENSITY`` on a cut layer, Via1 would
allow only 0.014 mA per cut.

::

  scripts/check_current_density.py --def build/LEVEL/final/LEVEL.def \
    --lef TECH.lef --lef STDCELL.lef --lef MACRO.lef ... \
    build/signoff/LEVEL/ir/VDD.current.csv build/signoff/LEVEL/ir/VSS.current.csv

It prints one line per net and layer with the worst ratio of current to
limit and where it lies, a geometry line per net and the closing count. It
exits 1 on any wire or via over its limit, on a row that it cannot place and
on any input that it cannot read.

Hand-made case
--------------

``tests/cases/current_density/layout.def`` holds a 20 um Metal1 rail, a 2 um
Metal2 strap joined to it by a Via1 array of two cuts, a Metal2 supply pin
and an inverter on the rail. Each folder beside it holds a ``VDD.current.csv``
written by hand, and the runs used the kit's technology and cell LEFs.

============  ==========================================  ============================================
Case          Rows                                        Result
============  ==========================================  ============================================
good          rail, cell pin, via and strap rows within   4 passed, 0 failed, exit 0 (worst Metal1,
              their limits                                0.909 of its limit)
over_limit    one rail row raised from 0.4 to 0.5 mA      ``FAIL  VDD Metal1: worst 1.136 of the
                                                          limit``, exit 1
bad_header    ``Current`` renamed ``Current (A)``          ``FAIL  input: ... columns``, exit 1
off_layout    one more row 3 um beside the rail           ``FAIL  VDD geometry: 1 segments or vias
                                                          on no shape of the layout``, exit 1
============  ==========================================  ============================================

Trial current files
-------------------

No whole sign-off run has written current files yet. To try the check at
full size we ran the solver's static analysis ourselves on the trial
layouts, with each net fed over all its TopMetal1 straps and the power that
the timer gives the typical libraries without a workload. These currents are
estimates of the right kind, not sign-off's.

=================  ========  =====  ===================================================================
Level and net      Rows      Time   Result
=================  ========  =====  ===================================================================
sector, VDD        207,245   15 s   Metal1 worst 1.179, 1 of 189,557 wire rows over. Vias at most
                                    0.205, Metal5 0.117.
top, VSS           397,022   26 s   Metal1 worst 1.665, 104 of 336,155 wire rows over. Vias at most
                                    0.191, Metal5 0.130.
=================  ========  =====  ===================================================================

::

  FAIL  VDD Metal1: worst 1.179 of the limit, 0.5189 mA in 0.44 um (limit 0.44 mA) at (1178.7, 464.27) to (1178.87, 464.94), 1 of 189557 segments over
  PASS  VDD Via1: worst 0.205 of the limit, 0.8201 mA in 10 cuts (limit 4 mA) at (1178.87, 464.94), 0 of 1947 vias over
  FAIL  VSS Metal1: worst 1.665 of the limit, 0.7326 mA in 0.44 um (limit 0.44 mA) at (3157.96, 2014.74) to (3158.22, 2014.74), 104 of 336155 segments over

In both the weak point is the rail beside a via stack. One stack takes up to
0.82 mA from its rail, and 0.44 um of Metal1 carries only 0.44 mA on each
side. If sign-off's currents show the same, the rails need more stacks.

Not yet checked
---------------

``make signoff`` reads the current files of each level's sign-off run, both
nets (from r05 on). The trial figures above are kept as the first look.

Antenna ratios by etch step
===========================

The router's antenna check reads a hardened partition's pins from its
abstract, and the kit's antenna deck joins every layer before it looks for
diffusion. A gate that a partition's driver reaches only through a higher
metal is then counted as protected while the lower metals are etched.
``scripts/check_antennas.py`` reads the top's GDS with KLayout and, for each
metal in the order of manufacture, extracts nets from the layers up to that
metal and the cut on top of it. A gate (GatPoly over Activ) counts as
protected at a step only if 0.16 um2 of source or drain diffusion is joined
by then. Metal and cut areas are summed over the steps and held to the
kit's limits: 200 for metal and 20 for cuts without protection (Ant.b,
Ant.d), 20,000 and 500 with it (Ant.e, Ant.f). The poly and contact ratios
do not depend on the metals and stay with the kit's deck. The script prints
a line per net and layer over a limit and the highest unprotected ratio of
each step, exits 1 on a violation, and exits 2 on a missing or unreadable
file, an empty device layer or any message of KLayout.

``tests/cases/make_antenna_cases.py`` writes two small layouts: a gate on
400 um of Metal2 whose driver joins only through Metal3, and the same with
the driver joined on Metal2. On a 1 by 1.5 mm clip of the top, where nets
are cut off their drivers, the script flagged the same 730 gates as a
stricter variant of the kit's deck, made at run time outside the project.

=====================  ===================================================  ==========
Input                  Result                                               Time
=====================  ===================================================  ==========
bad case               ``Ant.b Metal2 ratio 927.7 (limit 200)``, exit 1;     seconds
                       the kit's deck gives no marker
clean case             highest unprotected ratio 2.8, exit 0                seconds
r06 top                no violation; highest unprotected metal ratio 199.4  20 min
                       (Metal4, a net of the top alone), cuts 1.98
=====================  ===================================================  ==========

On the r06 top, 187 net and layer entries lie between 190 and 200: 103 are
top gates driven by a partition output (worst 195.9), 4 are partition
inputs (196.6), 13 are inside a partition and 67 are the top's own. Nets
across a partition's edge are no worse than others, because the router's
repair reads the gate areas that the abstract states on every layer. The
margin is thin everywhere, since the repair works up to the limit, so a
later layout can fail this check. ``make signoff`` runs it beside the
sign-off runs.

SRAM use
========

The specification allows an SRAM to be enabled only in a cycle that reads
or writes it, and the banks of a disabled histogram get no clock edges. No
port shows a violation of this, so the sign-off bench, which may not reach
inside the design, cannot see it. ``tb/sram_use_checker.sv`` binds a check
to each of the kit's three SRAM models: while the bench holds the block
idle (no link words, AXI access, drain or preset, histogram disabled),
every macro clock edge must find the enable low, and a bank clock must not
run at all; in every run a bank enable must not move at a falling edge of
the bank clock. ``scripts/run_sram_use`` runs the bench's histogram run,
which ends with 200 idle cycles, in the four-state simulator with the
checker, on the RTL or (``--files``) on netlists, and passes only on
``BENCH PASS``, no error and a nonzero count of checked idle edges.

======================================  =================================================  ======
Input                                   Result                                             Time
======================================  =================================================  ======
RTL                                     pass, 4,000 idle macro clock edges                 3.5 s
r06 final netlists of both levels       pass, 4,000 idle macro clock edges                 23 s
bank clock enable held on               20 errors, bank clock running while idle, exit 1   4 s
(``tests/cases/make_sram_use_case``)
======================================  =================================================  ======

The same checker caught each of the four mutants that survive sign-off's
bench for this reason (the crystal table's and the FIFO's enables held on,
the bank clock enable held on, a bank SRAM on the inverted clock), in the
four-state simulator, on the histogram run.

Timing models against the layout
================================

``scripts/run_model_check`` holds each level's timing model of each mode
and corner to its routed netlist. For each of the twelve it runs two timer
sessions, one on a wrapper that instances the model and one on the routed
netlist with the corner's SPEF, under the same constraints taken from the
hand-off SDC (its clocks, case analysis, loads and derates; budgets,
uncertainty and driving cells left out, and the generated aclk replaced by
cclk in the wrapper). It samples up to six connected ports per direction of
every interface, all scan ports and every unconnected port, and compares
setup, hold and the latest and earliest clock-to-output as arcs. The AXI
ports are taken whole as well, because a sample of six missed the valid
inputs, whose arcs differ most from those of the data bits. A model may
differ from the layout by max(20 ps, 2%) either way. Anything the timer
cannot read, an unknown SDC command and a session that ends early fail it.
``make handoff`` and ``make signoff`` run it, on the partition and the
ECO'd top of release 1.1.

Up to release 1.0 a pessimistic model was allowed max(50 ps, 5%), after the
first bound of max(20 ps, 2%) failed four arcs: the top's model asked 25 to
39 ps more hold at ``axi_wvalid`` than the routed netlist gave. The cause is
in the data path. The router, which writes the models, times the inputs of
a gate that switch together as one edge, which is faster than either input
alone. ``axi_wvalid`` and ``axi_wdata[29]`` meet at ``_037906_``
(``sg13g2_a22oi_1``), where the delay report of a timing session on
release 1.0's top reads::

    Table value = 0.1092 ... Inputs that switch together: delay -0.0349, slew -0.0185

so the model's hold path was 39 ps shorter (0.5298 against 0.5689 ns) than
in the plain timer, which takes each input alone, as sign-off does.
``axi_arvalid`` loses 37 ps the same way at ``_037954_``. Clock latency
(2.5714 against 2.5718 ns), port slew and load, parasitics and derates
agreed. The views are now written with each input timed alone (the hook
``time_inputs_apart`` in ``tools/route_hooks.tcl``), the partition's models
came out byte for byte the same, and both directions went back to
max(20 ps, 2%). Where two AXI inputs do switch on one edge, such a gate is
faster than sign-off and the models say, by up to 39 ps at the slow corner,
which the chip's hold margin at these inputs has to allow for.

The cases below were last run on r10's hand-off set.

============================================  ================================================
Case (``tests/cases/make_model_cases``)        Result
============================================  ================================================
setup of ``link_data[0]`` 100 ps late         ``FAIL ... difference +0.100 ns, pessimistic
                                              (tolerance 0.024)``, exit 1
the same 30 ps early                          ``FAIL ... difference -0.030 ns, optimistic
                                              (tolerance 0.024)``, exit 1
the same 30 ps late                           ``FAIL ... difference +0.030 ns, pessimistic
                                              (tolerance 0.024)``, exit 1; it passed the
                                              bound of release 1.0
model cut off in the middle                   the model's session fails to read it, exit 1
functional SDC that sources a machine file    the read-back fails: the SDC names a file
                                              outside the hand-off set
============================================  ================================================

On the layouts of commit 1e60f90 (r07) all 3,660 comparisons passed under
the bounds of release 1.0; the largest differences were 30 ps of
pessimistic hold at the top's AXI inputs and 16 ps at its scan outputs. In
r10, on the partition and the ECO'd top with the models written input by
input and the AXI ports taken whole, all 4,752 comparisons passed at
max(20 ps, 2%); the largest difference was 16 ps (clock-to-output of
``scan_out[3]``), and 4 ps at the AXI ports.


ECO steps
=========

The ECO of release 1.1 rests on three steps of our own, each of which stops
``make eco`` when it cannot do its part.

``tools/eco_compare.sh`` runs the equivalence checker on the released and
the patched synthesized netlists, registers paired by name and each new
register a free input of both. It expects the verdict NOT-EQUIVALENT with a
complete list of differing points. ``scripts/eco_cones.py patch`` takes the
changed registers from that list, and accepts only differences at a
register's data, since the stage does not move clocks or resets. Its
matches of nets by simulation are no proof. The sign-off ``equiv`` check
proves the ECO's final netlist against the patched synthesized one, and
``frozen`` compares the layout with its start.

``scripts/compare_models.py`` lists the timing tables that moved between
two models of one cell. It is a report, not a check, but it fails on a
model that it cannot read.

======================================================  ====================================================
Bad input                                               Result
======================================================  ====================================================
the released synthesized netlist compared with itself   ``Verdict: EQUIVALENT (exit 0)``, then "the netlists
                                                        are equal", exit 1
patch from the report of that run                       "no complete list of differences (exit 0)", exit 1
a model cut off after 20,000 bytes                      ``FAIL  unbalanced braces``, exit 1
======================================================  ====================================================
