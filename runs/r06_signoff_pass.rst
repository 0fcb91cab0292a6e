====================================
r06: both levels pass the sign-off
====================================

``make signoff`` at commit 65e3a4b rebuilt both levels with the fixes of
r05 (the link column, the partition's pin-timed link inputs, the repair
margin after detailed routing) and ran the sign-off command on each level
and then the project's own checks. Every step passed::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed; not applicable: frozen, rebuilt, faults, record)
    -- floorplan and scan targets, sector: PASS (20 passed, 0 failed)
    -- scan shift, final netlist, sector: PASS
    -- current density, sector: PASS (20 passed, 0 failed)
    -- floorplan and scan targets, coincidence_processor: PASS (48 passed, 0 failed)
    -- scan shift, final netlist, coincidence_processor: PASS
    -- current density, coincidence_processor: PASS (20 passed, 0 failed)
    -- four-state reset, RTL: PASS (RESET X CHECK PASS)
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    10 passed, 0 failed

The whole run took 63 minutes on seven cores: 21 for the partition's
sign-off, 40 for the top's (DRC 38 of them), 2 for the own checks.

Figures
=======

=================================  ===============  ===============
Figure                             sector           top
=================================  ===============  ===============
setup slack, sign-off (ns)         +0.309           +0.637
hold slack, sign-off (ns)          +0.090           +0.094
IR drop VDD / VSS                  0.05% / 0.06%    0.08% / 0.10%
power (mW)                         23.7             157.5
cells, synthesized                 36,618           43,785
coverage, lines / branches         97.1% / 97.3%    98.4% / 97.5%
mutants, all / control             96.7% / 90%      93.3% / 95%
worst Metal1 current / limit       0.092            0.117
=================================  ===============  ===============

Against r05, the partition's setup slack rose from +0.056 ns to +0.309 ns
with the repair margin, the top's min_period miss at the partitions' cclk
pins (-0.092 ns) and its port buffer failure are gone, and flat timing went
from 54 to 56 of 56. The partition's coverage and mutant figures are those of
all its benches; by the top's bench alone, which is what counts at a
release, they are 96.7% and 96.2% of lines and branches and 93.3% and 90%
of mutants. The top's cell count is the sign-off command's; the
synthesis report gives 43,789 with its four histogram banks.

Flat timing across the hierarchy, both modes at the slow and fast corners,
on sign-off's parasitics: worst setup +0.139 ns (func, slow, inside sector
3's window), hold +0.071 ns (a bank's data input, fast), recovery
+1.180 ns and removal +0.223 ns. The link paths now run from a buffer
beside each port a few micrometres into the partition; ``link0_up`` into
sector 0's synchronizer, -0.211 ns in r04, has +3.269 ns of its 8 ns bound
at the fast corner and passes at the slow one. Skew at the slow corner is
0.252 ns for cclk over 21,526 registers, 0.039 ns for aclk and 0.038 ns for
each sclk; insertion is 2.91 ns (cclk), 2.70 ns (aclk) and 1.08 ns (sclk).

Release bars
============

The same layouts were then run with ``signoff run --release``, the
partition first, twelve jobs each::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS coincidence_processor: 31 passed; not applicable: frozen, rebuilt, faults

At a release the partition's coverage and mutants count the top's bench
alone, and the main figures are held to ``runs/signoff.csv``. The runs took
15 and 35 minutes.

.. image:: img/r06_top_routed.png

.. image:: img/r06_sector_routed.png

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``) and
the stricter antenna deck for nets across the partitions' edges. Not
judged by the sign-off command and not checked here: DRC inside the kit's
SRAMs, which it reads as black boxes.
