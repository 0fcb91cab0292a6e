=============================================
r24: releases 1.4 and 2.1 from a fresh clone
=============================================

r23 built its layouts in a clone that was pulled twice and made again on
the same build. This run builds commit c93a15d, which holds r23's flow and
sources, from a fresh clone with an empty ``build/``, and runs the release
bars on all four levels and both hand-off sets.

What was run
============

- **Build and sign-off.** A fresh clone of commit c93a15d beside the
  locked files, ``build/`` a link to an empty folder outside it: ``make
  THREADS=8 SIGNOFF_JOBS=6 signoff``, 13:00 to 13:57 (57 minutes).
- **Release bars.** ``signoff run --release`` on all four levels in the
  same clone after the sign-off, each with its own ``--out``: the tops on
  five cores each, the partitions on two.
- **Hand-off.** ``make THREADS=8 handoff`` and ``make THREADS=8
  PRODUCT=row handoff`` in the same clone.
- **The kit's extra DRC rules** ran on r23's row top
  (``make SIGNOFF_JOBS=4 extra-drc-coincidence_processor_row`` in r23's
  clone), whose database is the same as this run's (below). They were not
  run on release 1.4's top.

Results
=======

Every level's finished database is byte for byte r23's, and so are the
final DEFs (``sha256sum`` of ``finish.odb`` and ``cmp`` of the DEFs), and
``make signoff`` left ``runs/signoff.csv`` as r23 recorded it. The figures
of r23's record therefore hold for this run.

Verdicts, from ``build/signoff_logs``::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; ...)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed; ...)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed; ...)
    -- sign-off, coincidence_processor_row: PASS (SIGNOFF PASS coincidence_processor_row: 30 passed; ...)

The project's own checks: 30 passed, 1 failed, as in r23::

    -- antenna ratios by etch step, coincidence_processor: FAIL (FAIL: highest unprotected
       metal ratio 195.3 on Metal4, above the goal of 180)

Flat hold at the fast corner is +0.038 ns for release 1.4 and +0.066 ns for
release 2.1 (goal +0.030).

Release bars::

    SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sector_row: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS coincidence_processor: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS coincidence_processor_row: 31 passed; not applicable: frozen, rebuilt, faults

Both hand-off sets were written (exit status 0), each manifest naming
commit c93a15d and, for every level, the sign-off run that judged the same
GDS and DEF::

    sign-off  PASS, 2026-12-24 13:18 UTC, build/release_signoff/sector/report.json;
      judged: build/sector/final/sector.gds same; build/sector/final/sector.def same

The kit's extra DRC rules on r23's row top::

    PASS  drc          3 of 3 items passed, 3737 s

All nine parts of the deck ended, the latch-up part with ``Rule LU.c: 0
error(s)`` and ``Rule LU.c1: 0 error(s)``.
