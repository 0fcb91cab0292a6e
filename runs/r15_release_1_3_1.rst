===========================================
r15: release 1.3.1, a metal-only ECO
===========================================

Release 1.3.1 adds ``CONTROL[3]`` (interface document, *End bins*) to
release 1.3's routed top as an ECO that rewires spare cells and changes
only metal and via masks. It was built and judged in the same run as
release 1.3 (r14): a fresh clone of commit aa6bed2 with an empty
``build/``, ``make THREADS=8 SIGNOFF_JOBS=5 signoff``. The ECO's own part
of the build, from the patched sources to GDS and views, takes about a
minute.

The steps
=========

``make`` applies ``eco/end_bins.patch`` to a copy of ``rtl/`` and ``tb/``
and synthesizes the patched RTL. ``eco/end_bins.py`` then writes the gate
change for the routed top, in spare kinds only:

- The eight output registers of the emission-time unit keep their old data
  logic. One multiplexer each, selected by the old ``out_outside`` data
  (a valid triple out of range), takes the clamped case: ``C & V & ~s`` for
  the bin bits, ``C & V`` for ``hist_valid`` and ``out_histogrammed``, and
  ``~(C & V)`` for ``out_outside``. C is the new bit, V the voxel-inside
  flag of the last root stage, and s the bin's sign, which the script
  finds as net ``_11028_`` by its function over 1,536 random patterns.
- The new register copies ``CONTROL[2]``'s write logic with write data bit
  3 (three gates).
- The read-back adds the term ``select & C`` to the gate that reads
  ``LIFETIME_ORIGIN[3]`` into ``access_rdata[3]``, with the select that
  reads ``CONTROL[2]`` (two gates).

Sixteen gates and one register. ``flow/eco.tcl`` takes for each the
nearest free spare of its kind and a spare flop on aclk, moves the changed
registers' data pins, wires the spares, and routes the 46 nets whose pins
changed again on Metal2 to Metal5 with no cell added. One changed net,
the clamp to 31 (``end_bins_s2``, five multiplexer inputs), reached 92% of
the antenna limit after the first route, and one round of bridges took it
below the margin. The new register's reset would have been the ninth load
of its net, so it took another net of the same reset buffer tree.

Spares used
===========

From ``build/end_bins/reports/eco.rpt``; places in um, the lower left
corner. The picture marks them in red (``runs/img/r15_end_bins_spares.png``,
the top's east half around the emission-time unit and the control
registers; ``runs/img/r15_end_bins_top.png`` the whole die).

=======================  ====================  =============================  ====================
Spare                    Kind                  Serves                         Place
=======================  ====================  =============================  ====================
``spare_aclk_00_15``     ``sg13g2_sdfrbpq_1``  the register ``CONTROL[3]``    (3171.1, 2152.7)
``spare_cclk_21_03``     ``sg13g2_nand2_1``    ``~(C & V)``                   (3365.3, 1808.7)
``spare_cclk_21_00``     ``sg13g2_inv_1``      ``C & V``                      (3367.0, 1808.7)
``spare_cclk_21_06``     ``sg13g2_nor2_1``     ``C & V & ~s``                 (3373.4, 1808.7)
``spare_cclk_21_11``     ``sg13g2_mux2_1``     ``out_bin[0]``                 (3380.6, 1805.0)
``spare_cclk_21_12``     ``sg13g2_mux2_1``     ``out_bin[1]``                 (3382.1, 1808.7)
``spare_cclk_25_12``     ``sg13g2_mux2_1``     ``out_bin[2]``                 (3615.8, 1740.7)
``spare_cclk_25_11``     ``sg13g2_mux2_1``     ``out_bin[3]``                 (3612.5, 1736.9)
``spare_cclk_23_11``     ``sg13g2_mux2_1``     ``out_bin[4]``                 (3500.2, 1566.8)
``spare_cclk_23_12``     ``sg13g2_mux2_1``     ``hist_valid``                 (3504.5, 1570.6)
``spare_cclk_20_12``     ``sg13g2_mux2_1``     ``out_histogrammed``           (3282.2, 1608.4)
``spare_cclk_20_11``     ``sg13g2_mux2_1``     ``out_outside``                (3277.4, 1600.8)
``spare_cclk_13_03``     ``sg13g2_nand2_1``    write logic                    (3050.9, 2251.0)
``spare_cclk_13_02``     ``sg13g2_inv_1``      write logic                    (3051.1, 2254.8)
``spare_cclk_13_10``     ``sg13g2_o21ai_1``    write logic                    (3060.7, 2247.2)
``spare_cclk_13_00``     ``sg13g2_inv_1``      read-back                      (3052.6, 2254.8)
``spare_cclk_13_07``     ``sg13g2_a21oi_1``    read-back                      (3054.5, 2247.2)
=======================  ====================  =============================  ====================

The gates of the write logic and the read-back come from a cclk group
beside the control registers; a gate's group only tells where it stands.

Sign-off
========

::

    -- sign-off, coincidence_processor_end_bins: PASS (SIGNOFF PASS coincidence_processor_end_bins:
       31 passed; not applicable: rebuilt, faults, record)

``signoff run --release`` on the same build::

    SIGNOFF PASS coincidence_processor_end_bins: 32 passed; not applicable: rebuilt, faults

and ``make handoff`` wrote release 1.3.1's set in ``build/handoff``, its
manifest naming the ECO's sign-off report as having judged the ECO'd
GDS and DEF (commit ``aa6bed2-dirty``, for the recorded figures).

The ``frozen`` check against release 1.3's routed top passed all 11 items
(ports, pins, pin order, outline, placement, base layers, clock tree, and
TopVia1, TopMetal1, TopVia2 and TopMetal2 held), and the goals read::

    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 57 (at most 100)

The 57 nets are the 46 that the patch touched and 11 more that the router
routed again beside them. ``equiv`` proved the ECO'd netlist against the patched
RTL's synthesized netlist, and ``rtl`` compared it with the patched RTL
(150 of 32,047 points rest on random cycles, among them the emission
unit's output registers, as in earlier releases). The bench ran its twelve runs
at RTL and on the gate-level netlists, the stop and restart of sector 2
and of all four sectors among them.

Masks
=====

Comparing the routes of every net of the two final DEFs, the changed
wiring lies on Metal1 (46 nets), Metal2 (49), Metal3 (48), Metal4 (38) and
Metal5 (22) and on Via1 (51), Via2 (44), Via3 (34) and Via4 (22). Nine
masks change: Metal1 to Metal5 and Via1 to Via4. Every other layer,
TopMetal1 and TopMetal2 included, is release 1.3's.

Setup and hold at the changed registers
=======================================

``make eco-endpoints`` on both layouts, extracted, with the corners'
spread on wire capacitance (ns):

==========================================  ===============  ===============  ===============  ===============
Data pin                                    setup slow,      setup slow,      hold fast,       hold fast,
                                            1.3              1.3.1            1.3              1.3.1
==========================================  ===============  ===============  ===============  ===============
``u_emission.out_bin[0]``                   +1.375           +0.429           +0.465           +0.631
``out_bin[4]``                              +1.338           +0.316           +0.386           +0.651
``hist_valid``                              +1.559           +0.366           +0.409           +0.564
``out_histogrammed``                        +1.420           +0.322           +0.288           +0.503
``out_outside``                             +1.504           +0.196           +0.456           +0.502
``u_control_registers.access_rdata[3]``     +5.061           +5.060           +0.299           +0.299
``spare_aclk_00_15`` (``CONTROL[3]``)       untimed (tied)   +14.001          untimed          +0.390
==========================================  ===============  ===============  ===============  ===============

The old out-of-range data now drives the selects of eight multiplexers
spread over four spare groups up to 340 um apart, which costs the
emission registers about 1 ns of their setup slack at the slow corner;
the worst, ``out_outside``, keeps +0.196 ns by the flow's extraction and
the top's sign-off reads +0.653 ns overall (release 1.3: +0.855). Hold
rose, since the new gates add delay, and no hold repair was needed.

Own checks on the ECO'd top
===========================

::

    -- scan shift, final netlist, coincidence_processor: PASS
    -- floorplan and scan targets, coincidence_processor: PASS (48 passed, 0 failed)
    -- current density, coincidence_processor: PASS (20 passed, 0 failed)
    -- antenna ratios by etch step, coincidence_processor_end_bins: PASS (highest unprotected
       metal ratio 175.5 on Metal4, goal 180)
    -- four-state reset, RTL: PASS       (patched sources)
    -- four-state reset, final netlists: PASS
    -- SRAM use, RTL / final netlists: PASS
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    -- timing models against the routed netlists: PASS (4752 passed, 0 failed)

The scan shift check flushed every chain of the ECO'd top; chain 20 still
holds 297 flops, ``spare_aclk_00_15`` among them. The highest antenna
ratio is that of the partitions' inside (175.5); release 1.3's 195.8 at
``load_slew14200`` is gone, because the ECO's route moved that net.

Models
======

``make eco-model-changes`` compares the ECO'd top's timing models with
release 1.3's, table by table. In every mode and corner the same tables
exist; these moved by more than 1 ps (func slow):

==================================================  ============
Table                                               moved
==================================================  ============
cclk minimum period, rise and fall                  +607 ps
``aclk_phase`` clock-to-output, rise and fall       +2.3 ps
``rst_n`` hold                                      +1.1 ps
==================================================  ============

The minimum period reads the new worst path inside the top (still under
the 10 ns period). No AXI, triple or drain port moved by more than 1 ps at
any corner; the shift models moved the same tables.

Extra DRC rules and CI
======================

``signoff run --only drc`` with a copy of the ECO's configuration that
sets ``extra_rules = true`` passed on the ECO'd top in 4,482 s, the
partitions as black boxes judged by the partition's own run. A fresh clone
of commit c50e8c3 ran ``.ci/run`` with an empty HOME in 13 min 8 s, 11
passed and 0 failed, the ECO's bench (36 s on four cores in a run alone)
and its faults (72 to 84 s) among them, beside the extra DRC run.

Not run
=======

The stage's own stops (no free spare, no net with room, antennas after
three rounds of bridges) were not driven by a bad input. The stage's
report of this run noted the old data nets as read by nothing, because it
looked before the spares were wired; every one of them feeds a
multiplexer or an inverter of the patch, so no gate was left unread. The
stage now looks after the wiring.
