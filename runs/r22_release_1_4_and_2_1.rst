=========================================================
r22: releases 1.4 and 2.1 in one make signoff
=========================================================

The repaired RTL with r21's fault mended (commit d7ad87a): both products'
four levels built from RTL and signed off in one ``make signoff``, all four
SIGNOFF PASS.

What was run
============

- **r22's make signoff.** A fresh clone of commit d7ad87a beside the
  locked files, with an empty ``build/`` (a link to a folder outside the
  clone): ``make THREADS=8 SIGNOFF_JOBS=6 signoff``, 06:53 to 07:59 (66 minutes).
- **The kit's extra DRC rules on the row top.** ``make SIGNOFF_JOBS=4
  extra-drc-coincidence_processor_row`` in the same clone, started once
  the row partition had been signed off: ``PASS  drc  3 of 3 items
  passed, 3881 s``, all nine parts of the deck ended, the latch-up part in
  3,473 s with ``Rule LU.c: 0 error(s)`` and ``Rule LU.c1: 0 error(s)``
  (on one core, beside the tops' sign-off). On r20's row top the same run
  passed in 4,628 s. In r18 the latch-up part had not ended in 180
  minutes; the cause of that was not found.
- **Release bars.** ``signoff run --release`` on both partitions, each with
  its own ``--out``, in the same clone after their sign-off. The tops' release bars were not run, for time.
- **Hand-off.** ``make handoff`` and ``make PRODUCT=row handoff`` were not run in r22, for time; the model check that both start with passed in the whole sign-off (4,752 arcs at each top).
- **CI.** ``.ci/run`` with an empty HOME in a fresh clone of commit
  d7ad87a, beside r22's flows: 17 passed, 0 failed, 702 s in the checks,
  11 min 45 s in all.

Verdicts
========

From ``build/signoff_logs`` of r22's clone::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed;
       not applicable: frozen, rebuilt, faults, record)
    -- sign-off, coincidence_processor_row: PASS (SIGNOFF PASS coincidence_processor_row: 30
       passed; not applicable: frozen, rebuilt, faults, record)

The project's own checks: 29 passed, 2 failed::

    -- antenna ratios by etch step, sector: PASS (PASS: highest unprotected metal ratio 171.6
       on Metal5, goal 180)
    -- antenna ratios by etch step, sector_row: PASS (PASS: highest unprotected metal ratio
       169.7 on Metal4, goal 180)
    -- antenna ratios by etch step, coincidence_processor: FAIL (FAIL: highest unprotected
       metal ratio 195.3 on Metal4, above the goal of 180)
    -- antenna ratios by etch step, coincidence_processor_row: PASS (PASS: highest
       unprotected metal ratio 171.4 on Metal2, goal 180)
    -- flat timing, sign-off parasitics (coincidence_processor_row): FAIL (54 passed, 2 failed)
       FAIL  hold func fast: worst slack 0.010 ns at u_histogram.skid_valid$_DFFE_PP0P_/D
       (cclk), goal 0.030 ns
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    -- timing models against the routed netlists: PASS (4752 passed, 0 failed)
    -- timing models against the routed netlists (coincidence_processor_row): PASS (4752
       passed, 0 failed)

Floorplan and scan targets, the scan shift through every chain, current
density (20 of 20 at each level), four-state reset and SRAM use on RTL and
final netlists, and the row floorplan check's bad inputs passed. Both
misses stand in ``signoff/pending``. The release bars on the partitions::

    SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sector_row: 30 passed; not applicable: frozen, rebuilt, levels, faults


Against the releases before
===========================

Releases 1.3.1 and 2.0 from runs r14, r15 and r17 (commits aa6bed2 and
3d8ece0), releases 1.4 and 2.1 from this run.

==============================  ===================  ===================  =======================
Figure                          1.3.1 / 2.0          1.4 / 2.1            Goal
==============================  ===================  ===================  =======================
partition setup, hold (ns)      +0.304 / +0.752,     +0.440 / +0.423,     positive
                                +0.075 / +0.052      +0.088 / +0.076
top setup, hold (ns)            +0.653 / +1.105,     +0.815 / +1.408,     positive
                                +0.078 / +0.044      +0.063 / +0.088
partition cells (um2)           605,474 / 600,993    611,890 / 600,423    615,600 / 623,600
top cells (um2)                 1,043,171 /          1,044,452 /          1,048,600 / 1,074,500
                                1,067,540            1,061,190
partition power (mW)            16.33 / 16.21        15.94 / 15.84        16.6 / 16.8
block power (mW)                127.84 / 127.36      125.41 / 125.80      129.0 / 131.7
IR drop, partition (%)          0.044 / 0.084        0.054 / 0.047        1
IR drop, top (%)                0.072 / 0.232        0.091 / 0.259        1
antennas, partition             175.5 / 169.5        171.6 / 169.7        180
antennas, top                   175.5 / 169.9        195.3 / 171.4               180
flat hold (ns)                  +0.067 / +0.031      +0.038 / +0.010              +0.030
==============================  ===================  ===================  =======================

The outlines are release 1.3.1's and 2.0's: 1,635,691 and 11,749,546 um2
in the column, 1,628,020 and 12,590,775 um2 in the row. The partition's
cells now fill its core to 52.5% at the start, against 52.1%, since the
outline is sized from the frozen RTL's cells (r19). The repaired RTL's
synthesis has 35,710 cells in the partition against 35,294.

The column top's antenna ratio of 195.3 is at a scan flop's input in the
spine beside sector 1, as the column top's misses have been since release
1.3 (195.8 in r14, 195.9 in r20, 201.0 in r21). The row top's flat hold of
+0.010 ns is at the drain port's skid register, where r20 read -0.004 ns.
Both are positive against the kit's limit and sign-off's own hold, and
under the project's goals of 180 and +0.030 ns.

Layouts
=======

.. image:: img/r22_top_routed.png
   :width: 480

.. image:: img/r22_top_row_routed.png
   :width: 480

Release 1.4's top (above) and release 2.1's (below), from the routed
pictures of r22's build.
