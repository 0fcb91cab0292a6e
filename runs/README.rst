====
Runs
====

One row per run that reached a stage and decided something. Slack is the
worst setup slack at the slow corner (1.08 V, 125 C) with 5% derates and
3% uncertainty, in ns; TNS in ns; hold at the fast corner. Overflow is the
global router's overflowed tracks. Area is the level's standard-cell area
after the stage, in um2. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - e418580
     - sector
     - detailed placement
     - +0.177
     - 0
     - not timed
     - 34,444
     - not routed
     - 919,787 (with SRAMs)
   * - r01
     - e418580
     - coincidence_processor
     - detailed placement
     - -0.737
     - -8.09
     - not timed
     - 115,181
     - not routed
     - 2,046,030 (east region, with banks)
