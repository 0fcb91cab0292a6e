===================================
Floorplan, scan and reset checks
===================================

Two checks of our own stand beside sign-off. The floorplan check reads a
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
