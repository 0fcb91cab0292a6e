=====================================
r13: release 1.2
=====================================

Release 1.2 was built from a fresh clone of commit 841130d with an empty
``build/``: ``make THREADS=8 SIGNOFF_JOBS=7 signoff``, 37 minutes on
this machine, both levels from RTL to GDS and then ``scripts/signoff_all``.
The flow itself took under three minutes; sign-off took the rest.

Verdicts
========

::

    -- sign-off, sector: SIGNOFF OPEN sector (not signed off): 28 passed; open: goals
    -- sign-off, coincidence_processor: SIGNOFF OPEN coincidence_processor (not signed off):
       29 passed; open: levels
    ...
    -- antenna ratios by etch step, coincidence_processor: PASS (highest unprotected metal
       ratio 171.4 on Metal4)
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    -- timing models against the routed netlists: PASS (4752 passed, 0 failed)
    15 passed, 0 failed

The partition's one open item is its cell-area goal::

    OPEN  goals        3 of 4 items passed
          fail cell_area_um2: 6.0349e+05 (at most 5.13e+05) [open: three attempts missed ...]

and the top's ``levels`` check is open because it reads the partition's
verdict. Every locked limit passes at both levels, and so do the goals of
power and outline. ``signoff run --release`` and the kit's extra DRC rules
were run apart on the same build (below).

Before and after
================

Release 1.1's figures are r10's (commit 3a9f4a8, its power r08's and
r11's); release 1.2's are this run's unless marked.

=====================================================  ====================  ====================
Figure                                                 release 1.1           release 1.2
=====================================================  ====================  ====================
partition cells, synthesized                           36,618                35,294
partition cell area, synthesized (um2)                 497,868               484,067
partition cell area, final (um2)                       603,909               603,491
  of which the window's entries (final, r11 / r12)     291,617               287,553
  of which the selections and their registers          130,064               129,753
partition repair buffers and inverters (um2)           91,248                about 92,000 (r12)
partition clock tree buffers (um2)                     11,024                about 10,900 (r12)
partition registers behind a clock gate                78.6%                 78.6%, 41.3% behind two
top cell area, final (um2)                             1,039,860 (ECO'd top) 1,028,080
partition power on the workload (mW)                   23.712                16.264
  registers / clock tree / logic / SRAMs               13.47 / 6.36 /        8.89 / 4.36 /
                                                       2.83 / 1.05           1.96 / 1.05 (r12)
block power on the workload (mW)                       157.2                 126.52
partition die (um)                                     2364.96 x 703.08      2339.04 x 699.30
top die (um)                                           4028.16 x 2948.40     4005.60 x 2933.28
setup slack, slow corner, partition / top (ns)         +0.291 / +0.595       +0.316 / +0.774
hold slack, fast corner, partition / top (ns)          +0.090 / +0.099       +0.079 / +0.035
flat timing, worst setup (func, slow)                  +0.091                +0.126, sector 3's
                                                                             ``entry[14].valid``
flat timing, worst hold (func, fast)                   +0.060                +0.007, a histogram
                                                                             SRAM's ``A_DIN[62]``
flat timing, recovery / removal                        +0.755 / +0.223       +1.502 / +0.235
skew cclk / aclk / sclk (slow, ns)                     0.240 / 0.040 /       0.208 / 0.050 /
                                                       0.038                 0.058
IR drop, partition / top                               0.058% / 0.087%       0.052% / 0.091%
highest antenna ratio by etch step, partition / top    not run / 200.0       169.1 / 171.4
mutants caught, top (all)                              93.3%                 86.7%
flow to GDS, both levels                               not recorded          under 3 minutes
``make signoff``                                       41 minutes            37 minutes
=====================================================  ====================  ====================

The partition's antenna figure comes from a scratch build of the same
commit whose DEFs are byte for byte this run's. Top hold at the fast corner
fell from +0.099 to +0.035 ns and flat hold to +0.007 ns, both at a
histogram SRAM's data input, with the same hold margin in the flow; both
pass.

Cause and effect
================

Power fell because each window entry's single, 1,464 flip-flops, now loads
behind a clock gate: registers draw 8.89 mW against 13.47, and the clock
tree 4.36 against 6.36. Area did not follow, as r12 shows: the gated
registers lost their hold multiplexers at synthesis (-13,800 um2), but the
window's logic and the fanout repair took the place back after layout.

The antenna margin comes from the routed repair that r12 added, with
diodes first and bridges last, a margin of 15% and a diode on each of the
top's input ports. Diodes and bridges added 0.05% to the partition's cells.

Release runs
============

``signoff run --release`` on each level of this build, with the release
bars (an open item fails)::

    SIGNOFF FAIL sector (not signed off): 29 passed; failed: goals
            fail cell_area_um2: 6.0349e+05 (at most 5.13e+05)
    SIGNOFF FAIL coincidence_processor (not signed off): 30 passed; failed: levels
            fail sector: build/signoff/sector/report.json says OPEN

Both fail on the partition's cell-area goal alone: every other check of
both levels passes at the release bars (the partition's in 18 minutes, the
top's in 34). Release 1.2 therefore stands as built and signed off on
every locked limit, with this one goal of its own open.

Hand-off
========

``make handoff`` on this build wrote the 1.2 set (GDS, LEF, Liberty for
both modes at three corners, netlist, SPEF of each corner, SDC of each
mode) for both levels in ``build/handoff``, after the model check (4,752
passed, 0 failed) and a read-back of every file (28 passed). The
manifest's commit reads ``841130d-dirty`` because sign-off had written the
run's figures to ``runs/signoff.csv`` in that clone; they are committed
since. Its partition netlist holds all 103,682 placed cells, 10 of them
antenna diodes.

CI
==

A fresh clone of commit 6a7e8b9 ran ``.ci/run`` with an empty HOME in
11 min 58 s (9 passed, 0 failed), beside the top's release run and its
extra DRC rules on the same machine.

Extra DRC rules
===============

``signoff run --only drc`` with a copy of each configuration that sets
``extra_rules = true``, on this build's layouts:

===========  ========  =========  ============
Level        markers   time (s)   verdict
===========  ========  =========  ============
sector       0         1,053      pass
top          0         1,198      pass
===========  ========  =========  ============

The top's run takes the partitions as black boxes and their inside from
the partition's sign-off report; the partition's own run above covers them
with the extra rules.

Not run
=======

The top's mutant rate fell to 86.7% (bar 85%). Two of its survivors are in
release 1.2's new logic and unseen by the locked bench, whose workload
rarely fills a window to 20 entries: an entry's match bit inverted in one
selection's priority and entry 19's gate enable stuck at 1. The window
lock-step check catches both (``runs/checks.rst``).
