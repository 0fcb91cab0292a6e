=========================================
r17: release 2.0, the row floorplan
=========================================

Release 2.0 is release 1.3.1's function on the row floorplan of the
specification (*Row floorplan*): the partition hardened again
as ``sector_row`` and the top ``coincidence_processor_row``, synthesized
from release 1.3.1's sources. It was judged in the same run as release
1.3.1's three levels: a fresh clone of commit 3d8ece0 with an empty
``build/``, ``make THREADS=8 SIGNOFF_JOBS=4 signoff``, which built all five
levels, signed off each and ran the project's own checks on both products.
The whole run took 139 minutes, on eight threads for the flows and four
cores for each sign-off run, with the kit's extra DRC rules running beside
it on the same row top's layout (below). The machine ran out of memory
while three tops, the antenna checks and the extra rules ran together: the
system stopped five processes, among them the sign-off run of release
1.3.1's ECO'd top and one part of the extra rules. Those two results are
missing from this run (*Not run*).

Release 1.3.1 unchanged
=======================

The clone's final DEFs of ``sector``, ``coincidence_processor`` and the
ECO'd top ``end_bins`` equal, byte for byte, those of a build of commit
aa6bed2 (release 1.3.1, runs r14 and r15) made with ``make THREADS=8 route
eco`` in a clone of that commit. The flow's changes for the row levels are
taken only where a level's settings give ``diode_reach`` or
``empty_channel_rows``, which release 1.3.1's levels do not.

Verdicts
========

From ``build/signoff_logs`` of the clone::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt,
       levels, faults, record)
    -- sign-off, sector_row: PASS (SIGNOFF PASS sector_row: 29 passed; not applicable: frozen,
       rebuilt, levels, faults, record)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed;
       not applicable: frozen, rebuilt, faults, record)
    -- sign-off, coincidence_processor_row: PASS (SIGNOFF PASS coincidence_processor_row: 30
       passed; not applicable: frozen, rebuilt, faults, record)
    -- sign-off, coincidence_processor_end_bins: FAIL (the run was stopped by the system for
       memory after its coverage check; no verdict)
    -- antenna ratios by etch step, sector_row: PASS (highest unprotected metal ratio 169.5
       on Metal4, goal 180)
    -- antenna ratios by etch step, coincidence_processor_row: PASS (highest unprotected metal
       ratio 169.9 on Metal3, goal 180)
    -- flat timing, sign-off parasitics (coincidence_processor_row): PASS (56 passed, 0 failed)
    -- timing models against the routed netlists (coincidence_processor_row): PASS (4752 passed,
       0 failed)
    -- row floorplan checks, on bad inputs: PASS (every bad input fails)
    37 passed, 3 failed

Every own check of release 2.0 passed: floorplan and scan targets (23 and
53), scan shift through every chain of the final netlists, current density
(20 of 20 at each level), four-state reset and SRAM use on the final
netlists, flat timing and the model check. The three failures are release
1.3.1's: its ECO'd top's sign-off run (stopped), the current-density check
of the released top, which reads that run's current files, and release
1.3's own top at 195.8 by etch step, which stays in ``signoff/pending``.
The ECO'd top passed its sign-off in r15 on the same DEF and GDS (byte for
byte, above), and its antenna check passed in this run (175.5).

``signoff run --release`` was not run on the row levels, and the 2.0
hand-off set (``make PRODUCT=row handoff``) was not written in this run
(*Not run*).

Release 2.0 against release 1.3.1
=================================

Sign-off's figures of this run (``runs/signoff.csv``) against release
1.3.1's (r14 and r15):

==============================================  ====================  ====================
Figure                                          release 1.3.1         release 2.0
==============================================  ====================  ====================
partition die (um)                              2339.04 x 699.30      1020.60 x 1595.16
top die (um), area                              4005.60 x 2933.28,    4216.32 x 2986.20,
                                                11.75 mm2             12.59 mm2 (goal 12.59)
partition cell area (um2)                       605,474               600,993 (goal 623,600)
top cell area (um2)                             1,043,171             1,067,540 (goal
                                                                      1,074,500)
partition power, block power (mW)               16.33, 127.84         16.21, 127.36 (goals
                                                                      16.8 and 131.7)
setup at the slow corner, partition / top (ns)  +0.304 / +0.653       +0.752 / +1.105
hold at the fast corner, partition / top (ns)   +0.075 / +0.078       +0.052 / +0.044
flat setup / hold (ns)                          +0.108 / +0.067       +0.586 / +0.031 (goal
                                                                      +0.030)
static IR drop, partition / top                 0.044% / 0.072%       0.084% / 0.232% (1%
                                                                      each)
throughput (singles/us)                         99.71                 99.71
coverage, lines and branches, top               98.4% / 97.6%         98.4% / 97.6%
mutants, all and control logic, top             86.7% / 95%           86.7% / 95%
antenna by etch step, partition / top           175.5 / 175.5         169.5 / 169.9
channels (um)                                   37.8                  37.8
==============================================  ====================  ====================

Flat hold at the fast corner is the tightest figure: +0.031 ns at a
histogram SRAM's data input (``u_histogram.g_bank[3].u_bank.u_sram.u_macro/A_DIN[50]``)
against the goal of +0.030 ns. The top's own sign-off, with the partition
as its model, reads +0.044 ns.

Clocks through the hierarchy
============================

From the flat timing of both netlists with sign-off's parasitics
(``build/flat_row/func_slow/results.txt``), at the slow corner, with the
sink that sets each figure:

=========  =========  ===========================================  =========  =============================================
Clock      Insertion  Set by                                       Skew       Between
=========  =========  ===========================================  =========  =============================================
``cclk``   2.970 ns   ``u_histogram.g_bank[0].u_bank.              0.324 ns   2.460 ns at sector 3's ``energy_511_high[8]``
                      captured_count[6]``                                     and bank 0's ``captured_count[6]``
``aclk``   2.848 ns   ``u_axi_lite_slave.axi_rvalid``              0.029 ns   ``lifetime_origin[11]`` to ``axi_rvalid``
``sclk0``  0.985 ns   ``u_sector0/u_table.table_word[15]``         0.094 ns   ``table_data_q[5]`` to ``table_word[15]``
``sclk1``  0.942 ns   ``u_sector1/u_table.table_word[11]``         0.094 ns   the same registers of sector 1
to 3       to 0.943
=========  =========  ===========================================  =========  =============================================

Limits: 5.1 ns for cclk and aclk, 4.6 ns for each sclk, skew 0.7 ns. The
cclk insertion is set by bank 0, at the banks' west end next to the clock
entry but behind the bank clock gate, and the earliest cclk sinks are in
sector 3, the farthest partition, whose tree the top feeds early (the
partitions' cclk pins at 1.08 to 1.30 ns, inside them 1.29 to 1.42 ns).
The specification expected 3.1 to 3.4 ns. Unlike release 1.3, no spare
flop sets an sclk figure: the table's registers at the far end of the
table set them.

Antennas and diodes
===================

Each row level's flow holds every diode within 20 um of the gate it
serves, and stops a stage otherwise: 55 diodes in the partition (farthest
17.7 um) and 1,656 at the top (farthest 19.5 um). The first routed tops of
this release read 194.2 on Metal3 and then 193.4 on Metal2 by etch step:
a band register's scan input on a net into one partition, and a gate whose
diode the router joined only from Metal3 after the net was routed again.
The row flow therefore gives diodes to the gates of nets into partitions
and SRAMs (one or more), in up to three rounds, before the general antenna
rounds and bridges, which then judge the rerouted nets (commit 3d8ece0).
``scripts/check_antennas.py`` now reads 169.9 at the top and 169.5 in the
partition, under the goal of 180.

Findings of this release
========================

- **Sign-off's placement check and the partition row.** The first sign-off
  of the row top stopped in its placement check: OpenROAD's
  ``check_placement`` ended with a vector range error (index 464 of 364)
  on a core whose 422 row positions under the partitions had no row. The
  row top's finish stage now adds empty rows in the three channels after
  fill (``empty_channel_rows``), which hold no cell, and the check passes.
- **A bad floorplan input that passed.** The row floorplan check's case
  with a band 200 um taller passed on the final placement, since the
  north region read 0.608 of its 0.62 bound. The check now also holds the
  band's fence to the settings' band, and the case fails on it.
- **Diodes beside gates are not yet protection.** A diode within 20 um of
  its gate protects it at an etch step only if the router joins it below
  that metal. The flow's reach check measures distance only; the etch-step
  check of the GDS is what judges protection.
- **More diodes than the ratios need.** The search for gates on partition
  nets takes the highest of all the router's cumulative ratios, side-area
  ratios among them, so nearly every top gate on such a net gets a diode
  (about 920 of the top's 1,656). They cost about 5,000 um2 of the 7,000
  left under the cell-area goal.

Pictures
========

.. image:: img/r17_top_row_routed.png

.. image:: img/r17_sector_row_routed.png

Not run
=======

- The sign-off run of release 1.3.1's ECO'd top in this run, stopped by
  the system for memory after its coverage check, and the current-density
  check of the released top that reads it. They passed in r15 on the same
  DEF and GDS.
- The kit's extra DRC rules on the row top: ``make extra-drc-coincidence_processor_row``
  ran for 8,464 s on the same layout (the clone's GDS has the same geometry
  by KLayout's LayoutDiff; only the header's date differs); two of its
  three items passed, and the part ``extra4`` was stopped by the system for
  memory, so the extra rules are not judged.
- ``signoff run --release`` on ``sector_row`` and
  ``coincidence_processor_row``, and ``make PRODUCT=row handoff`` with its
  model check and read-back.
- CI (``.ci/run``) from a fresh clone with the row steps.
- A run of ``make signoff`` that fits in memory: with three tops at four
  cores each, the antenna checks and the extra rules, the machine's 48 GB
  were not enough; the tops should run two at a time.

Run r18 ran each of these on the same layouts (``runs/r18_release_2_0_signoff.rst``).
