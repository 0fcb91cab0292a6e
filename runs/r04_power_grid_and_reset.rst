============================================================
r04: power grid, sclk reset and the partition's first pass
============================================================

Both levels were built again from commit 055fb34, which holds two fixes
from r03: the sclk side's reset now comes from the partition's reset
sequence alone (commit 313a3ea), and the core grids have no Metal5 straps
(commit 055fb34). The partition then had two whole sign-off runs, the
second one through ``make signoff`` at commit 2bc8f62, and the top one.

Rails fed at one place
======================

The IR reports of r03 did not show drop in an area but in single rails.
Per row, the worst drop of the partition was about 0.8 mV on most rails
and 18.9 mV (VDD, y = 238.14 um) or 25.6 mV (VSS, y = 272.16 um) on a few,
with the drop along such a rail smallest at the middle of the core and
rising towards both ends. Those were the rails under the core grid's
Metal5 straps. The grid builder joined each of them to its strap with one
via along the overlap, 2,342 um long, which the 10-column limit set in r02
against blocked routing tracks then cut down to 10 cuts at the middle. The
other rails had a via stack at each TopMetal1 strap. The r02 record's
statement that all rails were still fed at every TopMetal1 crossing was
wrong for these rails.

The Metal5 core straps carried nothing else, so they were removed at both
levels. Each partition rail now has 31 via stacks (counted on the power
database), and the SRAMs keep their own Metal5 grid.

Reset of the sclk side
======================

The sclk reset synchronizer took ``rst_n`` directly, which gave the path
from the top's ``rst_n`` port into each partition's sclk domain that flat
timing failed in r03 (-0.377 ns of recovery). It now takes only the reset
sequence's request. The configuration reset sets that request at once, so
``rst_n`` still resets the sclk side asynchronously, also with sclk
stopped, and the release starts from a cclk flop inside the partition.

Results
=======

===============================  ================  ================
Figure                           r03               r04
===============================  ================  ================
Partition IR drop, VDD           1.57%             0.05%
Partition IR drop, VSS           2.13%             0.06% (0.695 mV)
Partition setup, sign-off        +0.028 ns         +0.170 ns
Partition hold, sign-off         +0.073 ns         +0.073 ns
Partition power                  22.85 mW          23.73 mW
Partition cells (synthesized)    36,767            36,618
Flat timing, recovery func slow  -0.377 ns         +1.574 ns
Flat timing, all checks          54 of 56          56 of 56
===============================  ================  ================

Flat timing here ran on the flow's own parasitics of the r04 layouts. The
flow's own figures after routing were +0.031 ns setup and +0.048 ns hold
(fast corner) for the partition, and +0.583 ns and +0.038 ns for the top.

The partition's second run, the first step of ``make signoff``::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its first run had failed only because the pending list still held the two
IR rows that no longer failed.

The top's run
=============

The top's run on the same layouts failed two checks::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 2 of 8 exceptions match no path in any mode: set_max_delay at
            constraints/coincidence_processor_common.tcl:62 ..., set_false_path at ...:66
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 20.534 % (at most 1), 246 mV at u_sector0 (1165.36, 2585.52)
            fail drop/VSS: 12.773 % (at most 1), 153 mV at u_sector0 (1203.16, 2585.52)

The exceptions were the cclk-to-sclk bound and its hold false path, which
only the removed ``rst_n`` path used at the top. Flat timing still needs
them for the crossings inside the partitions, so it now reads them from a
file of its own (commit a87c8e3).

The drop was in the partitions. The top draws TopMetal1 straps right over
the partitions' own supply pins, but these straps were plain wires, so the
chip's supply reached the partitions only through the Metal5 straps in the
channels. In r03, with the core grid's Metal5 straps still in place, the
partitions did not show among the worst points. Solved again on the same database with those straps
as feeds, the drop fell to 0.09% on VDD. The top now makes them supply
pins (power stage of the top), which is how the chip will feed the
partitions.

Everything else at the top passed: DRC (34 minutes), LVS with the
partition's run on record, and the levels check.

This run was the first one of ``make signoff`` (commit 2bc8f62), whose own
checks on the same layouts gave:

=========================================  ===================================
Check                                      Result
=========================================  ===================================
floorplan and scan targets, both levels    20 of 20, 48 of 48
scan shift, final netlists                 5 chains, 32 chains, pass
current density                            partition 20 of 20; top 14 of 20
four-state reset                           pass
flat timing, sign-off parasitics           52 of 56
=========================================  ===================================

The top's current density failed where the partitions drew their current
through the channel straps (TopVia1 at 6.8 times its limit), which the
supply pins over the partitions remove. Flat timing failed the path from
``link0_up`` into sector 0's synchronizer (-0.211 ns, in both modes): the
top had buffered the link port east of the partition column, the nearest
rows, so its wire ran about 5 mm. On the flow's own parasitics the same
path had read +0.188 ns. Run r05 takes this up.
