===================================================
r23: the row top's flat hold, and the release bars
===================================================

Release 2.1's flat hold read +0.010 ns at the fast corner in r22, against
the goal of +0.030 ns. This run repairs it in the row top's detailed route
and judges all four levels again, with the release bars on the tops and
both hand-off sets.

Cause
=====

The worst path in r22's flat timing ran from ``drain_ready`` through its
input buffer and one NOR gate to ``u_histogram.skid_valid``::

    0.002    1.071 ^ u_sector0/u_fifo.single[59]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.000    1.071 ^ input external delay
    ...
    0.001    1.289 v u_histogram.skid_valid$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    0.002    1.327 ^ u_histogram.skid_valid$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
            0.010   slack (MET)

The constraints count the cclk ports' budgets from the register whose
clock arrival is nearest the mean over all registers of the clock. In the
top's own session the partitions are models, so that register is a
histogram flop (``u_histogram.g_bank[0].u_bank.drain_word[15]``, also in
the hand-off constraints). Flat timing sees the partitions' 16,000 flops
too, and its reference is a FIFO flop in sector 0, whose clock arrives
0.084 ns earlier at the fast corner (1.071 against 1.155 ns). The same
path read about +0.094 ns in the top's own timing, so the flow had nothing
to repair there.

Fix
===

- Commit a773c6e: where a level's settings give ``port_hold_allowance``,
  detailed route's hold repair at the fast corner lowers the listed cclk
  inputs' minimum input delay by it. The row top lists ``drain_ready`` and
  ``rst_n`` with 0.1 ns, the measured 0.084 rounded up. This acts in the
  flow's session only; the sign-off constraints are unchanged.
- The first build (clone of 7baa4a3 with a773c6e) stopped in the row
  top's detailed route at the diode reach check::

      Error: route_detail.tcl, 243 1 diodes lie more than 20.0 um from the
      input they serve: {port_diode_9 28.7 um from input13151/A}

  The repair had found three endpoints and inserted five hold buffers.
  Commit a5b2105 held the two ports' buffers as placed, which was the
  wrong cause: the second build stopped at the same check. Reading both
  databases showed that ``axi_araddr[9]``'s diode had moved from
  (958.08, 2971.08) beside its port to (958.08, 2819.88), while its buffer
  stayed at (980.16, 2812.32). Legalizing the new hold buffers had moved
  it. Commit 4325773 holds every port diode in place (FIRM) through that
  repair where ``diode_reach`` is set, and drops the buffers' hold.

Commit 4ad88a7 also gave the GDS merge, the layout pictures, the band-path
report and the congestion maps stamps of their inputs' content. A checkout
of r22's build merged every GDS again because the scripts were newer, and
the new GDS dates spoiled a release run of r22's tops started on it (see
*What failed*).

What was run
============

- **Build and sign-off.** A clone of commit 7baa4a3 with an empty
  ``build/`` (a link outside the clone), ``make THREADS=8 SIGNOFF_JOBS=6
  signoff``. It stopped twice at the row top's detailed route (above).
  After each fix the clone was pulled and the same command run again on
  the same build; the stages redo on content, so only the four levels'
  detailed route stages ran again, and the row top from there on. The
  third run, at commit 4325773, ran 11:21 to 12:20 (58 minutes).
- **Release bars on the tops.** ``signoff run --release`` on both tops in
  the same clone after their sign-off, each with its own ``--out``, five
  cores each.
- **Hand-off.** ``make THREADS=8 handoff`` and ``make THREADS=8
  PRODUCT=row handoff`` in the same clone.
- **The kit's extra DRC rules on the row top**, ``make SIGNOFF_JOBS=4
  extra-drc-coincidence_processor_row`` in the same clone once the build
  was done: ``PASS  drc  3 of 3 items passed, 3737 s``, LU.c and LU.c1
  with 0 errors.
- Not run: the extra DRC rules on the column top, and ``--release`` on
  the partitions, which passed on the same partition layouts in r22 (and
  in r24).

The partitions' and the column top's detailed route databases came out
byte for byte as r22's (their finish stages did not run again), so their
layouts and every figure of them are r22's.

Results
=======

Verdicts, from ``build/signoff_logs``::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; ...)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed; ...)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed; ...)
    -- sign-off, coincidence_processor_row: PASS (SIGNOFF PASS coincidence_processor_row: 30 passed; ...)

The project's own checks: 30 passed, 1 failed. The failure is the column
top's antenna ratio, as in r22::

    -- antenna ratios by etch step, coincidence_processor: FAIL (FAIL: highest unprotected
       metal ratio 195.3 on Metal4, above the goal of 180)
    -- flat timing, sign-off parasitics (coincidence_processor_row): PASS (56 passed, 0 failed)

The row top's flat timing at the fast corner::

    PASS  hold func fast: worst slack 0.066 ns at u_sector0/u_table.u_table.u_macro/A_DIN[2] (sclk0), goal 0.030 ns
    PASS  removal func fast: worst slack 0.147 ns at u_clock_reset_control.u_control_reset.stage1$_DFF_PP0_/RESET_B

Release bars on the tops::

    SIGNOFF PASS coincidence_processor: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS coincidence_processor_row: 31 passed; not applicable: frozen, rebuilt, faults

Both hand-off sets were written (exit status 0). Each manifest records a
SIGNOFF PASS for every level that judged the same GDS and DEF as the set
holds, the model check's 4,752 arcs per product, and a read-back of every
constraint, model and abstract. The manifests name the commit as
``4325773-dirty``, because sign-off's ``--record`` had rewritten
``runs/signoff.csv`` in the clone.

========================================  ============  ============  ==========
Row top (release 2.1)                     r22           r23           Goal
========================================  ============  ============  ==========
flat hold, fast corner (ns)               +0.010        +0.066        +0.030
flat removal, fast corner (ns)            +0.056        +0.147        positive
sign-off hold, fast corner (ns)           +0.087        +0.095        positive
sign-off setup, slow corner (ns)          +1.408        +1.408        positive
cell area (um2)                           1,061,190     1,061,241     1,074,500
workload power (mW)                       125.80        125.80        131.7
antenna ratio by etch step                171.4         171.4         180
hold buffers, routed fast repair          0             5             -
========================================  ============  ============  ==========

Flat setup (+0.247 ns), skew and insertion through the hierarchy, IR drop
and current density are r22's.

What failed
===========

- The two builds that stopped at the diode reach check (above).
- In the morning, ``signoff run --release`` was run on r22's tops in a
  checkout of r22's build. Before it, ``make`` had merged every GDS again
  on dates, so the partition GDS carried a new hash that no partition run
  had judged. The row top failed ``levels`` and ``lvs`` on it ("no run of
  its own has judged this GDS"), ``record`` on a power that left the
  partitions out, and ``drc`` when KLayout was killed at 10.8 GB beside
  r23's build. The column top's run was stopped. Neither result says
  anything about the layouts; the stamps of commit 4ad88a7 keep it from
  happening again.

Layout
======

.. image:: img/r23_top_row_routed.png
   :width: 480

Release 2.1's top from r23's routed picture.
