=====================================================
r18: both products in one make signoff, release 2.0
=====================================================

Run r17 built all five levels in one ``make signoff`` but lost the ECO'd
top's sign-off to the machine's memory, and left release 2.0's release
bars, its hand-off set and the kit's extra DRC rules on its top unrun.
This run takes them up: all end but the extra rules, whose latch-up part
had not ended at sign-off's time-out. Each part below names its commit
and folder.

What was run
============

- **r18's make signoff.** A fresh clone of commit 80362f1 with an empty
  ``build/`` (a link to a folder outside the clone), ``make THREADS=8
  SIGNOFF_JOBS=6 signoff``. Commit 80362f1 runs the partitions' sign-off
  runs first, side by side with their antenna checks, then the two
  released tops side by side, then the ECO'd top beside the tops' antenna
  checks, so that no more than two tops are judged at once. A first start
  with ``SIGNOFF_JOBS=7`` was stopped after four minutes, in the
  partition's GDS step, and started again with 6 in the same clone; make
  redid the GDS step and went on from there.
- **Release bars of release 2.0.** ``signoff run signoff/sector_row.toml
  --release -j 4`` and the same for ``coincidence_processor_row``, each
  with its own ``--out``, on r17's build (the fresh clone of commit
  3d8ece0). r18's five final DEFs equal r17's byte for byte, and KLayout's
  LayoutDiff finds the same geometry in both runs' GDS of each row level
  (their headers' dates differ).
- **The kit's extra DRC rules on the row top.** ``make SIGNOFF_JOBS=4
  extra-drc-coincidence_processor_row`` on r17's build, the same layout.
- **Release 2.0's hand-off set.** ``make THREADS=8 PRODUCT=row handoff``
  in r18's clone after its sign-off.
- **CI.** ``.ci/run`` with an empty HOME in a fresh clone of commit
  80362f1 with the landing checks' new schedule copied in, which commit
  ea0cc49 then committed unchanged.

Verdicts
========

From ``build/signoff_logs`` of r18's clone::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed;
       not applicable: frozen, rebuilt, faults, record)
    -- sign-off, coincidence_processor_row: PASS (SIGNOFF PASS coincidence_processor_row: 30
       passed; not applicable: frozen, rebuilt, faults, record)
    -- sign-off, coincidence_processor_end_bins: PASS (SIGNOFF PASS
       coincidence_processor_end_bins: 31 passed; not applicable: rebuilt, faults, record)
    -- antenna ratios by etch step, sector: PASS (PASS: highest unprotected metal ratio 175.5
       on Metal4, goal 180)
    -- antenna ratios by etch step, sector_row: PASS (PASS: highest unprotected metal ratio
       169.5 on Metal4, goal 180)
    -- antenna ratios by etch step, coincidence_processor: FAIL (FAIL: highest unprotected
       metal ratio 195.8 on Metal4, above the goal of 180)
    -- antenna ratios by etch step, coincidence_processor_row: PASS (PASS: highest
       unprotected metal ratio 169.9 on Metal3, goal 180)
    -- antenna ratios by etch step, coincidence_processor_end_bins: PASS (PASS: highest
       unprotected metal ratio 175.5 on Metal4, goal 180)
    -- the ECO stage's own stops, on bad patches: PASS (ECO STOPS PASS: 4 of 4 cases
       stopped on their own error)
    -- flat timing, sign-off parasitics (coincidence_processor_row): PASS (56 passed, 0 failed)
    -- timing models against the routed netlists (coincidence_processor_row): PASS (4752
       passed, 0 failed)
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    -- timing models against the routed netlists: PASS (4752 passed, 0 failed)
    failed: antenna ratios by etch step, coincidence_processor
    39 passed, 1 failed

All five levels end SIGNOFF PASS in one run. Every own check of both
products passes, among them floorplan and scan targets (20, 48, 23 and 53
items), scan shift through every chain of the final netlists, current
density (20 of 20 at each of the five levels' checks), four-state reset,
SRAM use and the row floorplan check's bad inputs. The one failure is
release 1.3's own top at 195.8 by etch step against the goal of 180, which
stands in ``signoff/pending`` with its cause (release 1.3.1's top, the
ECO'd one, reads 175.5). The whole run took 178 minutes on eight threads
for the flows and six cores for each sign-off run; the flows took about
fifteen of them. The extra DRC rules ran beside it throughout.

Sign-off's figures equal r17's at every level, and so do the final DEFs of
all five levels, byte for byte. Release 1.3.1's DEFs therefore stay those
of commit aa6bed2 (r17's comparison), and r17's tables of release 2.0
against release 1.3.1, of the clocks and of the diodes stand for this run.

The partition's GDS is the one that its sign-off judged: in r17, the ECO
stops' check ran make with ``THREADS=4``, whose stages name their thread
count in their inputs, so both base levels were routed again after their
sign-off and the partition's GDS was written anew (the same DEF, a new
date in the GDS header). A sign-off run of the ECO'd top on that build,
started for this record, then failed LVS and was stopped, since the partition's report no longer judged the
GDS in its views (``nothing shows that this macro is clean``). Commit
80362f1 runs the check at make's own thread count, and r18's partition
GDS has the hash that ``build/signoff/sector/report.json`` lists.

Release bars of release 2.0
===========================

``signoff run --release`` on r17's build, whose DEFs equal r18's::

    SIGNOFF PASS sector_row: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coincidence_processor_row: 31 passed; not applicable: frozen, rebuilt, faults

Both runs note that the kit's extra rules are left out of a release of
over 10,000 cells and that density was not checked; the extra rules ran
on their own (below).

The hand-off set of release 2.0
===============================

``make THREADS=8 PRODUCT=row handoff`` in r18's clone took 3 min 36 s
and wrote ``build/handoff_row``: for each level its GDS, LEF, netlist,
Liberty by mode (func, shift) and corner (slow, typ, fast), SPEF by
corner and SDC by mode. The model check before it passed 4,752 of 4,752
arcs, and the manifest lists both levels' sign-off as PASS with the GDS
and DEF that it judged the same as those handed off (manifest excerpt)::

    Hand-off set of the coincidence processor
    commit   80362f1
    sector
      sign-off  PASS, 2026-12-23 16:30 UTC, build/release_row_signoff/sector/report.json;
                judged: build/sector_row/final/sector.gds same; build/sector_row/final/sector.def same
      netlist   holds all 100434 placed cells of the layout (fillers 56682, decaps 0,
                antenna diodes 55, taps 0)
    coincidence_processor
      sign-off  PASS, 2026-12-23 17:21 UTC, build/release_row_signoff/coincidence_processor/report.json;
                judged: build/coincidence_processor_row/final/coincidence_processor.gds same; ...
      netlist   holds all 315892 placed cells of the layout (fillers 257853, decaps 0,
                antenna diodes 1656, taps 0)

The kit's extra DRC rules on the row top
========================================

``make SIGNOFF_JOBS=4 extra-drc-coincidence_processor_row`` on r17's
build ran from 15:39 to 18:52 beside the whole sign-off and the CI runs,
with sign-off's default patience::

    ERROR drc          2 of 3 items passed, 11909 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples
            every time-out); see .../extra_drc/coincidence_processor_row/drc/extra4.log
            note: black boxes, not checked inside: sector (passed in
            build/signoff/sector_row/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
            note: density was not checked

The deck runs in nine parts. Eight ended, between 37 and 161 minutes in
(the parts ``front``, ``back``, ``wells`` and ``extra0`` to ``extra3``
and ``extra5``); the part ``extra4``, which holds the latch-up rules
LU.c and LU.c1 (the largest extension of an abutted well or substrate tie
beyond its contact), ran for the whole 180 minutes at one core and about
2.6 GB, and was stopped by the time-out. In r17 the same part was stopped
for memory. The extra rules are therefore not judged on the row top.
Commit 6cc3f2b gives the configuration's copy a patience of 8 (480
minutes a tool); that run, alone on the machine, is still to be made. On
release 1.3.1's ECO'd top the same deck ended in 4,482 s (r15).

Pictures
========

The layouts are r17's (the same DEFs and GDS geometry); its pictures
stand for this run.

CI
==

``.ci/run`` from a fresh clone with an empty HOME took 13 min 32 s, 808 s
of it in the landing checks: 18 passed, 0 failed, with the kit's extra
rules and the row hand-off running beside it. The landing checks before
commit ea0cc49 ran each step after the other and took 1,268 s; the top's
mutants (662 s) now set the time, with the syntheses and both partition
flows built beside the benches, and the early sign-offs of all four
levels, equivalence and the floorplan checks side by side after them.

Findings of this run
====================

- **A thread count is part of a stage's inputs.** Any make call with
  another ``THREADS`` rebuilds the levels and writes their GDS anew, so a
  report that judged the old GDS no longer matches. Every make call in the
  whole sign-off and in CI now repeats the build's count.
- **Memory.** Sampled every 30 s, the machine's used memory reached
  45.6 GB of 48 while the two released tops' sign-off runs, the extra
  rules and a CI run went side by side; that CI run was stopped, and the
  rest of the run stayed under 39.1 GB. Two tops and the extra rules fit;
  a CI run beside them does not leave a margin.
- **CI runs stopped.** Two earlier CI runs beside this one were stopped
  before their end: one of the serial schedule at load 28 (its steps'
  times showed the early sign-offs, about 100 s each, running one after
  the other), and one of an earlier form of the new schedule for the memory above. Neither
  had failed a step.
