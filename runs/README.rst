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
   * - r02
     - b38fd50
     - sector
     - routed, filled, GDS
     - +0.062
     - 0
     - +0.052
     - 1,263 (free tracks)
     - 0 router markers
     - 951,385 (with SRAMs)
   * - r02
     - b38fd50
     - coincidence_processor
     - routed, filled, GDS
     - +0.248
     - 0
     - +0.090
     - 3,476 (free tracks)
     - 0 router markers
     - 2,093,799 (own region, with banks)
   * - r03
     - b38fd50
     - sector
     - whole sign-off
     - +0.028
     - 0
     - +0.073
     - not judged
     - drc pass
     - 608,750 (cells)
   * - r03
     - b38fd50
     - coincidence_processor
     - whole sign-off
     - slack check passed
     - 0
     - slack check passed
     - not judged
     - see r03
     - see r03
   * - r04
     - 055fb34
     - sector
     - whole sign-off
     - +0.170
     - 0
     - +0.073
     - not judged
     - drc pass
     - 606,857 (cells)
   * - r04
     - 055fb34
     - coincidence_processor
     - whole sign-off
     - slack check passed
     - 0
     - slack check passed
     - not judged
     - drc, lvs pass; ir fail
     - see r04
   * - r05
     - 2c36cc9
     - sector
     - make signoff
     - +0.056
     - 0
     - +0.090
     - not judged
     - drc pass
     - 603,760 (cells)
   * - r05
     - 2c36cc9
     - coincidence_processor
     - make signoff
     - min_period -0.092
     - -0.367
     - slack check passed
     - not judged
     - drc, lvs pass
     - see r05
   * - r06
     - 65e3a4b
     - sector
     - make signoff, SIGNOFF PASS
     - +0.309
     - 0
     - +0.090
     - not judged
     - drc pass
     - 603,785 (cells)
   * - r06
     - 65e3a4b
     - coincidence_processor
     - make signoff, SIGNOFF PASS
     - +0.637
     - 0
     - +0.094
     - not judged
     - drc, lvs pass
     - 1.048 million (cells)
   * - r07
     - e3d62aa
     - sector
     - whole sign-off with the extra DRC rules, SIGNOFF PASS
     - +0.291
     - 0
     - +0.090
     - not judged
     - drc pass, extra rules included
     - 603,909 (cells)
   * - r07
     - efa19a4
     - coincidence_processor
     - whole sign-off with the extra DRC rules; record failed on r06's figures
     - +0.595
     - 0
     - +0.099
     - not judged
     - drc, lvs pass, extra rules included
     - 1.040 million (cells)
   * - r08
     - 837c768
     - sector
     - make signoff from a clean build, SIGNOFF PASS, release bars
     - +0.291
     - 0
     - +0.090
     - not judged
     - drc, lvs pass
     - 603,909 (cells)
   * - r08
     - 837c768
     - coincidence_processor
     - make signoff from a clean build, SIGNOFF PASS, release bars
     - +0.595
     - 0
     - +0.099
     - not judged
     - drc, lvs pass
     - 1.040 million (cells)
   * - r09
     - e41304a
     - sector
     - make signoff from a clean build, SIGNOFF PASS
     - +0.291
     - 0
     - +0.090
     - not judged
     - drc, lvs pass
     - 603,909 (cells)
   * - r09
     - e41304a
     - coincidence_processor_eco1
     - ECO on the released top; lvs and levels failed on the configuration's partition GDS, stopped
     - passed, run stopped before its figures
     - 0
     - passed
     - not judged
     - lvs error inside the partition
     - not reported
   * - r10
     - 3a9f4a8
     - sector
     - make signoff from a clean build, SIGNOFF PASS
     - +0.291
     - 0
     - +0.090
     - not judged
     - drc, lvs pass
     - 603,909 (cells)
   * - r10
     - 3a9f4a8
     - coincidence_processor_eco1
     - make signoff from a clean build, ECO on the released top, SIGNOFF PASS
     - +0.595
     - 0
     - +0.099
     - not judged
     - drc, lvs pass
     - 1.040 million (cells)
   * - r11
     - 370ba11
     - sector
     - release 1.1's build measured: area by unit, buffers by cause, power 23.71 mW
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - 604,010 (cells)
   * - r12
     - 7dd1c6f
     - sector
     - window gates and one-hot selections, routed and signed off; goals fail on cell area
     - +0.316
     - 0
     - +0.079
     - 413 tracks at global route
     - drc, lvs pass
     - 603,442 (cells)
   * - r12
     - 7dd1c6f
     - coincidence_processor
     - routed and signed off; levels and goals fail, antenna check 212.3 of 200
     - +0.823
     - 0
     - +0.091
     - not judged
     - drc, lvs pass
     - 1.028 million (cells)
   * - r13
     - 841130d
     - sector
     - release 1.2: make signoff from a clean build, SIGNOFF OPEN (cell-area goal pending)
     - +0.316
     - 0
     - +0.079
     - not judged
     - drc, lvs pass; extra rules pass
     - 603,491 (cells)
   * - r13
     - 841130d
     - coincidence_processor
     - release 1.2: make signoff from a clean build, SIGNOFF OPEN (levels: the partition's goal)
     - +0.774
     - 0
     - +0.035
     - not judged
     - drc, lvs pass
     - 1.028 million (cells)
   * - r14
     - aa6bed2
     - sector
     - release 1.3: make signoff from a clean build, SIGNOFF PASS; --release PASS
     - +0.304
     - 0
     - +0.075
     - not judged
     - drc, lvs pass
     - 605,474 (cells)
   * - r14
     - aa6bed2
     - coincidence_processor
     - release 1.3: SIGNOFF PASS, --release PASS; own antenna goal missed (195.8 of 180)
     - +0.855
     - 0
     - +0.078
     - not judged
     - drc, lvs pass
     - 1.043 million (cells)
   * - r15
     - aa6bed2
     - coincidence_processor_end_bins
     - release 1.3.1: metal-only ECO on r14's top, SIGNOFF PASS, --release PASS
     - +0.653
     - 0
     - +0.078
     - not judged
     - drc, lvs pass
     - 1.043 million (cells)
   * - r16
     - 829cb9b
     - sector_row
     - first placement of the row floorplan (release 2.0)
     - +0.525
     - 0
     - not timed
     - 85 (after the router's iterations)
     - not routed
     - 909,051 (with SRAMs)
   * - r16
     - 829cb9b
     - coincidence_processor_row
     - first placement of the row floorplan (release 2.0)
     - +0.640
     - 0
     - not timed
     - 147 (after the router's iterations)
     - not routed
     - 2,055,920 (outside the partitions, with banks)
   * - r17
     - 3d8ece0
     - sector_row
     - release 2.0: make signoff from a clean build, SIGNOFF PASS; --release not run
     - +0.752
     - 0
     - +0.052
     - not judged
     - drc, lvs pass
     - 600,993 (cells)
   * - r17
     - 3d8ece0
     - coincidence_processor_row
     - release 2.0: SIGNOFF PASS; extra DRC rules stopped for memory; --release not run
     - +1.105
     - 0
     - +0.044
     - not judged
     - drc, lvs pass
     - 1.068 million (cells)
   * - r18
     - 80362f1
     - all five levels
     - make signoff from a clean build: five SIGNOFF PASS; DEFs byte for byte r17's
     - as r17 and r15
     - 0
     - as r17 and r15
     - not judged
     - drc, lvs pass
     - as r17 and r15
   * - r18
     - 3d8ece0 (r17's build)
     - sector_row, coincidence_processor_row
     - release 2.0's release bars: --release PASS (30 and 31 passed)
     - +0.752, +1.105
     - 0
     - +0.052, +0.044
     - not judged
     - drc, lvs pass; extra rules on the top: latch-up part not ended in 180 min
     - 600,993 and 1.068 million (cells)
   * - r19
     - 568b2d3
     - all four levels
     - make signoff of the repaired RTL, stopped: sector_row SIGNOFF FAIL on its outline goal (1,643,452 um2), top mutants 83.3% in CI
     - not kept
     - 0
     - not kept
     - not judged
     - sector_row drc, lvs pass
     - partitions four rows taller
   * - r20
     - 86b9505
     - all four levels
     - make signoff: sector_row SIGNOFF PASS; sector, both tops SIGNOFF FAIL on goals (power 17.14, 131.9, 134.9 mW; row top 1,105,791 um2)
     - +0.255, +0.713, +0.924, +0.513
     - 0
     - +0.099, +0.071, +0.075, +0.087
     - not judged
     - drc, lvs pass; extra rules on the row top pass (4,628 s)
     - 615,118, 603,945, 1.046 and 1.106 million (cells)
   * - r21
     - c07171f
     - all four levels
     - make signoff: both partitions SIGNOFF PASS; both tops SIGNOFF FAIL on gate-level runs (registers unreset behind the new clock gate)
     - +0.421, +0.673, +0.867, +1.421
     - 0
     - +0.081, +0.093, +0.068, +0.056
     - not judged
     - drc, lvs pass
     - 612,404, 602,869, 1.039 and 1.065 million (cells)
   * - r22
     - d7ad87a
     - all four levels
     - make signoff: releases 1.4 and 2.1, four SIGNOFF PASS; --release PASS on both partitions (30 passed)
     - +0.440, +0.423, +0.815, +1.408
     - 0
     - +0.088, +0.076, +0.063, +0.088
     - not judged
     - drc, lvs pass; extra rules on the row top pass (3,881 s)
     - 611,890, 600,423, 1.044 and 1.061 million (cells)
   * - r23
     - 4325773
     - all four levels
     - make signoff (row top's detailed route and on again, the rest as r22's): four SIGNOFF PASS; own checks 30 of 31 (column top antenna); row flat hold +0.066; --release PASS on both tops (31 passed); both hand-off sets written
     - +0.440, +0.423, +0.815, +1.408
     - 0
     - +0.088, +0.076, +0.063, +0.095
     - not judged
     - drc, lvs pass
     - 611,890, 600,423, 1.044 and 1.061 million (cells)
   * - r24
     - c93a15d
     - all four levels
     - make signoff from a fresh clone, databases byte for byte r23's: four SIGNOFF PASS; own checks 30 of 31 (column top antenna); --release PASS at all four levels (30, 30, 31, 31); both hand-off sets written
     - +0.440, +0.423, +0.815, +1.408
     - 0
     - +0.088, +0.076, +0.063, +0.095
     - not judged
     - drc, lvs pass; extra rules on the row top pass (r23's, the same layout, 3,737 s)
     - 611,890, 600,423, 1.044 and 1.061 million (cells)
