==============================================
r19: the repaired RTL's first build, stopped
==============================================

The first build of the two repairs (commits 6b9b9a3 and bcb1532) on both
floorplans. It found four faults in the flow and the bench before any level
was signed off, and was stopped once the partitions' sign-off had shown the
first of them. Run r20 is the build with all four mended.

What was run
============

- **Working build.** ``make THREADS=8 route views release-levels`` and
  ``make THREADS=8 PRODUCT=row release-levels`` in the working checkout,
  while the commits landed.
- **r19's make signoff.** A fresh clone of commit 568b2d3 in a folder
  beside no locked files, ``make THREADS=8 SIGNOFF_JOBS=6 signoff``. The
  flows took 9 minutes and the partitions' sign-off 13. The tops' runs were
  stopped after 9 minutes, once the mutant rate below was known. A second
  start in the same clone at commit 0f2cbf0 was stopped in the partitions'
  sign-off once the outlines below were seen.
- **Landing checks.** ``.ci/run`` in a fresh clone of commit 568b2d3:
  16 passed, 1 failed, 877 s.

Findings
========

1. **The ECO does not map the repaired top.** With release 1.3.1 still
   made as a metal-only ECO on release 1.3's routed top, the patch writer
   stopped on the repaired top::

       end_bins: patch
       _036193_ (sg13g2_and2_1) is no inverting AND-OR gate

   The synthesized cone of the end bins now holds an AND gate where the
   writer takes only inverting AND-OR gates. Rather than teach the writer
   a new gate, both tops are now built from the sources with the end bins,
   as release 2.0's top already was (commit 568b2d3). The ECO's scripts
   stay in the tree and run at commit 7b33662.

2. **A diode on a spare tie net.** The row partition's routing stopped::

       [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_sclk_00_high

   A spare flop's reset input on the spare cells' tie net was over the
   antenna margin, and the database refuses a new load on a net marked to
   keep. The diode is now joined with the mark lifted for the connection
   (commit 8d09e04).

3. **The partitions grew by four rows.** The repaired RTL synthesizes to
   490,539 um2 of cells against the frozen RTL's 484,067 um2, and the
   partitions' floorplans sized the core from the netlist at hand. Both
   partitions came out 15.12 um taller, which r19's sign-off of the row
   partition read as::

       FAIL  goals        2 of 3 items passed, 0 s
               fail die_area_um2: 1.6435e+06 (at most 1.6281e+06)
       SIGNOFF FAIL sector_row (not signed off): 27 passed; failed: goals

   The column partition was 2,344.32 x 703.08 um (1,648,226 um2 against
   the goal of 1,636,000), which made the column top 4,004.64 x 2,948.40
   um, over its goal of 11,750,000 um2. The limits size the outline from
   the frozen RTL's cells, so the floorplans now take those cells from
   the settings (484,067 um2, commit d21e22c) and every outline is the
   earlier releases' again (commit a6fbb63).

4. **A mutant in the arrival offset survived.** The top's mutant run
   caught 25 of 30 (83.3%, at least 85 needed). Among the survivors was
   one of the new logic::

       survivor 19 (all): rtl/arrival_stamps.sv:54: bit 1 of 'time_q - stamp[single_load_tag]
       - OFFSET_BIAS' stuck at 1 ... in the logic of u_sector3.u_arrival_stamps.arrival_offset

   It moves sector 3's bounds by two cycles, and the bench sends no single
   within two cycles of either bound. Commit 0f2cbf0 adds a run phase with
   prompts 39, 41, 42 and 43 cycles late and 15, 16, 18 and 19 early on
   every link to the bench copy. A copy of the RTL with that bit held at 1
   in sector 3 then fails it on ``COUNT_LATE`` (4 for 12).

After the outline change, the column top's route stopped at the finish
stage on one buffer with 9 loads over the limit of 8: three gates of one
net into several partitions had each been given a diode. Those diodes now
stop at the fanout limit, and the one gate left without a diode is named
in the log (commit 86b9505).

What was not kept
=================

r19's sign-off log of the column partition was overwritten when a second
start in the same clone was stopped, so only its row partition's verdict
stands above.
