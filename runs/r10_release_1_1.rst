============================================
r10: release 1.1, the ECO from a clean build
============================================

``make THREADS=4 signoff`` ran in a fresh clone of commit 3a9f4a8 with an
empty ``build/``. It rebuilt both levels of release 1.0, applied the ECO of
release 1.1 to the released top (run r09 describes its steps), ran the
sign-off command on the partition and on the ECO'd top (with ``--record``),
and then the project's own checks on the partition and the ECO'd top.
Every step passed::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
    -- sign-off, coincidence_processor_eco1: PASS (SIGNOFF PASS coincidence_processor_eco1: 31 passed; not applicable: rebuilt, faults, record)
    -- floorplan and scan targets, sector: PASS (20 passed, 0 failed)
    -- scan shift, final netlist, sector: PASS
    -- current density, sector: PASS (20 passed, 0 failed)
    -- floorplan and scan targets, coincidence_processor: PASS (48 passed, 0 failed)
    -- scan shift, final netlist, coincidence_processor: PASS
    -- current density, coincidence_processor: PASS (20 passed, 0 failed)
    -- antenna ratios by etch step, coincidence_processor: PASS (PASS: highest unprotected metal ratio 200.0 on Metal4)
    -- four-state reset, patched RTL: PASS (RESET X CHECK PASS)
    -- four-state reset, final netlists: PASS (RESET X CHECK PASS)
    -- SRAM use, patched RTL: PASS (SRAM USE CHECK PASS: run histogram, 4000 idle macro clock edges)
    -- SRAM use, final netlists: PASS (SRAM USE CHECK PASS: run histogram, 4000 idle macro clock edges)
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    -- timing models against the routed netlists: PASS (4752 passed, 0 failed)
    15 passed, 0 failed

The run took 41 minutes. The final DEFs of the partition, the released top
and the ECO'd top are byte for byte those of r09, built in another clone.
The ECO's sign-off applied the ``frozen`` table and its goals::

    goals cells_added     pass 16 (at most 20)
    goals cells_removed   pass 11 (at most 16)
    goals cells_moved     pass 0 (at most 0)
    goals nets_rerouted   pass 94 (at most 100)
    frozen ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
    note: placement: frozen.except allows 11 changes
    note: clock_tree: frozen.except allows 1 changes

``equiv`` proved the ECO's final netlist against the patched RTL's
synthesized netlist, and ``rtl`` compared it with the patched RTL (150 of
32,044 points rest on random cycles, as in release 1.0). ``gatesim`` ran all
eleven bench runs, the stop and restart of sector 2 and of all four sectors
among them, on the synthesized and the final netlist. The sign-off run
counts the diode among the placed cells but not among the cells added.

The release bars were then applied to the ECO'd top and to the partition
on the same build (``signoff run --release``, seven and eight cores, each
into a folder of its own): the figures are compared with those just
recorded, and nothing may be pending::

    SIGNOFF PASS coincidence_processor_eco1: 32 passed; not applicable: rebuilt, faults   (21 min 56 s)
    SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults        (8 min 9 s)

``make THREADS=4 handoff`` on the same build then wrote the release 1.1 set
in 127 s. Its manifest names the ECO's sign-off report as having judged the
same GDS and DEF::

    coincidence_processor
      sign-off  PASS, 2026-12-22 06:07 UTC, build/release_signoff/coincidence_processor/report.json;
                judged: build/eco1/final/coincidence_processor.gds same; build/eco1/final/coincidence_processor.def same

``build/release_signoff/coincidence_processor`` is a link to the ECO's
sign-off folder. The manifest's commit reads ``3a9f4a8-dirty`` because the
recorded figures had been written to ``runs/signoff.csv`` in that clone.

Before and after
================

Release 1.0's top is the layout that the ECO started from, rebuilt in this
run byte for byte. Its sign-off slack comes from
``signoff run signoff/coincidence_processor.toml --only slack`` on r10's
build, its other sign-off figures from r08, and its flat timing and
antenna figures from runs on the same layout. The endpoint figures come
from ``make eco-endpoints``, which times the changed registers on both
layouts with extracted wires at both corners.

=====================================================  ===================  ===================
Figure                                                 release 1.0 top      ECO'd top (r10)
=====================================================  ===================  ===================
setup slack, sign-off, slow / fast corner (ns)         +0.5950 / +3.4186    +0.5951 / +3.4186
hold slack, sign-off, slow / fast corner (ns)          +0.2258 / +0.0988    +0.2258 / +0.0988
flat timing, worst setup (func, slow)                  +0.091 (r08)         +0.091 ns at
                                                                            ``u_sector1/u_window.next_prompt_entry[20]``
flat timing, worst hold (func, fast)                   +0.060 (r08)         +0.060 ns at
                                                                            ``u_spine.anchor_delay_data[987]``
flat timing, recovery / removal                        +0.755 / +0.223      +0.755 / +0.223
``u_histogram.request_valid`` D, setup slow / fast     +6.779 / +8.584      +3.172 / +7.428
``u_histogram.request_valid`` D, hold slow / fast      +1.217 / +0.431      +1.772 / +0.536
``u_control_registers.access_rdata[2]`` D, setup       +4.448 / +7.468      +4.642 / +7.529
``u_control_registers.access_rdata[2]`` D, hold        +1.197 / +0.382      +1.088 / +0.346
``u_control_registers.hist_skip_multiple`` D           (new register)       setup +12.463 / +16.851,
                                                                            hold +1.708 / +0.556
highest antenna ratio by etch step                     200.0 of 200,        200.0 of 200, the same net
                                                       Metal4
highest antenna share of a changed net (router)        (none)               74.2% after one diode
IR drop VDD / VSS                                      0.075% / 0.087%      0.075% / 0.085%
power on the workload (mW)                             157.2 (r08)          157.2
cells added / removed / resized / moved                                     16 / 11 / 0 / 0, and one diode
nets routed again                                                           94 (50 touched by the patch)
aclk chain (chain 20)                                  294 flops            295 flops
=====================================================  ===================  ===================

The new path into ``request_valid`` runs from the multiple flag at the
emission-time unit and from the new register through two new gates, and
takes 3.6 ns of its 6.8 ns of setup slack at the slow corner; it does not
come near the worst path. The gates that the ECO removed included the hold
buffer ``hold24189`` on the old data net of ``request_valid``; its new data
arrives later, and hold there rose from +0.431 to +0.536 ns at the fast
corner.

Run time
========

==============================================  ==========
Step (r10, four threads)                        seconds
==============================================  ==========
full rebuild of the top, synthesis to GDS       137
ECO, patched sources to GDS                     42
  synthesis of the patched RTL                  6
  equivalence run of the two netlists           8
  patch of the cones                            6
  ECO stage (place, route, diodes)              6
  finish stage (fill, checks, extraction)       8
  GDS                                           8
==============================================  ==========

Not run
=======

The kit's extra DRC rules are not part of ``make signoff``. A drc run alone
with them passed on the ECO'd top of r09's build, whose DEFs are this
run's (``signoff run --only drc`` with a copy of the ECO's configuration
that sets ``extra_rules = true``; 862 KLayout rules, no marker, 5,008 s).
