===================================
Floorplan, scan and reset checks
===================================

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
                   partitions stand flush with the core's west edge with their link pins
                   facing west, sector 0 to 3 from north to south, with channels of at most
                   40 um.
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

The placed DEFs hold no signal wires, so the wire layers were judged on
nothing. The landing flow stops after scan stitching, which writes no DEF,
so the check cannot run in CI until that stage writes one or CI places in
detail.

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
========================================  ============================================================

The bad copy is made by ``tests/cases/make_reset_x_case`` and run with
``scripts/run_reset_x --replace build/checks/cases/axi_lite_slave.sv``::

  ERROR: tests/reset_x_tb.sv:149: cycle 0 after reset: axi_bvalid is unknown
  2000 cycles checked after reset, 2000 unknown values
  FATAL: tests/reset_x_tb.sv:269: RESET X CHECK FAIL

The kit's SRAM models have no time unit, so the simulator warns and gives
them the testbench's. A netlist run has not been made yet.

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
mode. Capture is not exercised. The main build area's routed netlists did
not exist yet, so their run is still to be made.
