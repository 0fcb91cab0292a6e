=================================================================
r21: every goal met, the tops' gate-level runs failed on a reset
=================================================================

Run r20's goals mended: the partition's configuration registers on a
clock gate of their own, fewer flops and a narrower adder for the arrival
offset, and the tops' clock trees balanced to 0.3 ns. Every goal of all
four levels was met, and both partitions were signed off. Both tops failed
one check, the gate-level runs, on a fault that the new clock gate brought
in. Run r22 follows with it mended.

What was run
============

A fresh clone of commit c07171f beside the locked files, with an empty
``build/``: ``make THREADS=8 SIGNOFF_JOBS=6 signoff``, 06:00 to 07:00. The
kit's extra DRC rules were started on its row top and stopped once r22 was
under way, since r22 lays out every level again.

Verdicts
========

::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed)
    -- sign-off, coincidence_processor: FAIL (SIGNOFF FAIL coincidence_processor (not signed off):
       29 passed; failed: gatesim)
    -- sign-off, coincidence_processor_row: FAIL (SIGNOFF FAIL coincidence_processor_row (not signed
       off): 29 passed; failed: gatesim)

    FAIL  gatesim      22 of 24 items passed, 1150 s
            fail synth/test=registers: fails from seed3: BENCH FAIL: 12 errors in run registers,
            first: read 0x008 STATUS after reset: 0x00000008, expected 0x00000000

=================================  =================  =================  ===========
Figure                             r20                r21                Goal
=================================  =================  =================  ===========
sector cell area, power            615,118 / 17.14    612,404 / 16.55    615,600 / 16.6
sector_row cell area, power        603,945 / 16.45    602,869 / 15.77    623,600 / 16.8
column top cell area, power        1,046,390 / 131.9  1,039,011 / 127.0  1,048,600 / 129.0
row top cell area, power           1,105,791 / 134.9  1,064,581 / 125.8  1,074,500 / 131.7
=================================  =================  =================  ===========

Areas are um2 and powers mW on the workload.

Cause and fix
=============

The gate-level runs start every flop at a random value (seed 3 here), and
a flop's reset, low from the start, acts in them only at a clock edge.
With the configuration registers' gate closed through the reset, they kept
their random values: sector 3's enable came up set, so ``STATUS`` read
0x8 right after reset, and sectors 0 and 2 read their random windows. On
silicon the reset clears them without a clock, so the fault is the
simulation's, but the check stands. Commit d7ad87a keeps the gate open
while the reset is asserted and for a cycle after.
