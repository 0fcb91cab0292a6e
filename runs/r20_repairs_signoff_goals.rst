=============================================================
r20: the repairs signed off, three levels over their goals
=============================================================

The first whole sign-off of the repaired RTL, with the four faults of r19
mended. Every check of the sign-off command passed at all four levels
except the goals: the column partition's power, and the row top's cell
area and power. Run r21 follows with the fixes below.

What was run
============

A fresh clone of commit 86b9505 beside the locked files, with an empty
``build/`` (a link to a folder outside the clone): ``make THREADS=8
SIGNOFF_JOBS=6 signoff``, 04:35 to 06:00. The kit's extra DRC rules were
started on this run's row top once its partition had been signed off
(``make SIGNOFF_JOBS=4 extra-drc-coincidence_processor_row``, see r21).

Verdicts
========

From ``build/signoff_logs``::

    -- sign-off, sector: FAIL (SIGNOFF FAIL sector (not signed off): 28 passed; failed: goals)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed)
    -- sign-off, coincidence_processor: FAIL (SIGNOFF FAIL coincidence_processor (not signed off):
       28 passed; failed: levels, goals)
    -- sign-off, coincidence_processor_row: FAIL (SIGNOFF FAIL coincidence_processor_row (not
       signed off): 29 passed; failed: goals)

    sector                     fail power_mw: 17.136 (at most 16.6)
    coincidence_processor      fail power_mw: 131.93 (at most 129)
                               fail sector: build/signoff/sector/report.json says FAIL
    coincidence_processor_row  fail cell_area_um2: 1.1058e+06 (at most 1.0745e+06)
                               fail power_mw: 134.87 (at most 131.7)

The top's mutant run caught 26 of 30 with the bench's new phase (86.7%),
and the outlines were release 1.3.1's and 2.0's. The project's own checks:
25 passed, 6 failed, the three sign-offs above and these three::

    -- antenna ratios by etch step, coincidence_processor: FAIL (FAIL: highest unprotected
       metal ratio 195.9 on Metal4, above the goal of 180)
    -- antenna ratios by etch step, coincidence_processor_row: FAIL (FAIL: highest unprotected
       metal ratio 191.5 on Metal2, above the goal of 180)
    -- flat timing, sign-off parasitics (coincidence_processor_row): FAIL (54 passed, 2 failed)
       FAIL  hold func fast: worst slack -0.004 ns at u_histogram.skid_valid$_DFFE_PP0P_/D (cclk),
       goal 0.030 ns

Power of the column partition
=============================

To find where the 0.8 mW came from, the unrepaired RTL of commit 7b33662
was built with this run's flow and its power taken by ``signoff run
signoff/sector.toml --only power``: 16.335 mW, release 1.3's figure. Per
group of instances, from sign-off's ``power/instances.tsv``:

=====================  ============  ============  =======
Group (mW)             Unrepaired    Repaired      Change
=====================  ============  ============  =======
clock tree (buffers)   4.319 (642)   4.654 (684)   +0.335
arrival stamps         0             0.124         +0.124
inverters, buffers     1.324         1.489         +0.165
other logic                                        +0.177
total                  16.335        17.136        +0.801
=====================  ============  ============  =======

The registers behind the register bus, 230 flops, took 0.774 mW on the
free-running cclk, although they change only on a register access. Commit
2d2b35e puts the configuration registers and the crystal data on a clock
gate that opens only then. In a trial build of the column partition that
took its power to 16.20 mW.

The tops' clock trees
=====================

The row top's tree had 1,813 buffers and 16 levels against the column
top's 1,582 and 15, and the row top 2,277 hold delays (``sg13g2_dlygate4sd3``)
against 390. Its own cells and wires drew 69.05 mW against the column
top's 63.38, 5.44 mW of it in the clock tree. The top's tree is balanced
to 0.15 ns against the partitions' own insertion, which sits some 1.5 ns
behind their clock pins. The row partition's rose to 1.55 to 1.74 ns
against 1.27 to 1.39 ns in an earlier working build, and the top's registers were
clocked 2.67 to 2.83 ns after its port. Trial builds showed the same swing
at either top. Commit c07171f builds both tops' trees to 0.3 ns, of the
domain's 0.7 ns: both then stayed near 1,550 buffers, the row top at
1,064,581 um2 and the column top at 1,039,010 um2 (trial builds at six
threads).

Not mended here
===============

The column top's antenna ratio of 195.9 is at an inverter near the spine
between sectors 1 and 2, as release 1.3's 195.8 was; the row top's 191.5
and its flat hold miss are at a hold delay and at the drain port's skid
register of a tree that r21 builds anew.
