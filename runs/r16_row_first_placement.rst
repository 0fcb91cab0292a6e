=====================================================
r16: release 2.0, first placement of the row levels
=====================================================

The first placement of release 2.0's levels on the row floorplan of the
specification (*Row floorplan*): ``sector_row``, the
partition hardened again for a row along the south edge, and
``coincidence_processor_row``, the top synthesized from release 1.3.1's
sources. Built at commit 829cb9b with ``make THREADS=8 PRODUCT=row
release-levels``, and the figures below with ``make THREADS=8
row-placement-figures``. Figures at placement are on wires estimated from
a global route of the placement (``place_detail``), before the clock tree,
as for every level since r01.

Floorplans
==========

From each level's ``reports/floorplan.rpt``:

===========================  ==========================  ===================================
Figure                       sector_row                  coincidence_processor_row
===========================  ==========================  ===================================
die                          1020.60 x 1595.16 um        4216.32 x 2986.20 um (12.59 mm2,
                             (1.628 mm2)                 ratio 1.41)
core                         1005.12 x 1580.04 um        4196.16 x 2963.52 um
row step                     1,058.40 um (14 strap       1,058.40 um
                             pitches)
utilization                  52.1% (cells and SRAMs)     north region 52.0% (790,616 um2 of
                                                         cells and 1,055,785 um2 of banks)
band, link row               --                          483.84 um and 37.80 um, routing
                                                         regions; 1,639 boundary registers
                                                         in the band's fence
===========================  ==========================  ===================================

The partition's width follows from the step less a 37.8 um channel, its
height from release 1.3's synthesized cells (484,067 um2) and SRAMs
(342,636 um2) at 52%, as review row F2 asks. The floorplan check
(``make check-floorplan-sector_row``) holds the row's own targets at this
placement: pin sides, the step in even strap pitches and whole tracks, the
SRAM stack and its corridor, and utilization.

Placement
=========

============================================  ==============  ==========================
Figure                                        sector_row      coincidence_processor_row
============================================  ==============  ==========================
worst setup slack, placement (ns)             +0.525          +0.640
worst setup slack, placement's route (ns)     +0.512          +1.182
overflow of the first routes (tracks)         13,178          75,976
congestion after the router's iterations      85 (Metal2      147 (Metal2 122, Metal3 2,
(tracks)                                      75, Metal3 2,   Metal4 21, Metal5 2)
                                              Metal4 8)
wire length (m)                               3.93            8.37
============================================  ==============  ==========================

Congestion maps, from ``reports/congestion.rpt`` of each placement by
``scripts/congestion_picture.py``: outlines of the die, SRAMs and partitions
in blue, congested routing cells from yellow (one track) to dark red (eight
or more). The pictures in ``runs/img`` are make's pictures reduced to 900
pixels by ImageMagick's ``convert``.

.. image:: img/r16_top_row_congestion.png

.. image:: img/r16_sector_row_congestion.png

At the top, the congested cells lie at the north edge west of the first
bank, where the AXI, ``cclk`` and ``rst_n`` pins come down beside the bank
into control (Metal2, vertical). The band and the link row show none
(review rows F3 and F5). In the partition they are single cells over the
logic and a strip on Metal2 along the west end of the upper FIFO SRAM
(``u_fifo.u_low``); the table's south band of 16 rows, which carries its
signal wires east under it to the corridor (review row F4), shows one
congested cell at each of its ends.

The placed levels:

.. image:: img/r16_top_row_placed.png

.. image:: img/r16_sector_row_placed.png

The band's worst paths
======================

From ``build/coincidence_processor_row/reports/band_paths.rpt``
(``scripts/band_paths.tcl``): for each of the band's 1,639 registers the
worst setup path that ends at it and the one that starts at it, 4,888
paths with a slack. The worst ten, places in um:

::

    Slack     Dir   Startpoint (place)                                Endpoint (place)
    +2.045    in    scan_in[28] (port)                            u_spine.peer_due_data[181] (2607, 1682)
    +2.160    out   u_spine.own_prompt_entry_q[35] (773, 1973)    u_triple_pipeline.u_assembler.prompt_position[7]
                                                                      (2494, 2177)
    +2.246    out   u_spine.own_prompt_entry_q[36] (774, 2053)    the same
    +2.318    out   u_spine.next_prompt_entry_q[226] (2727, 2064) the same
    +2.324    out   u_spine.own_prompt_entry_q[34] (760, 2079)    the same
    +2.367    out   u_spine.previous_prompt_entry_q[227]          u_triple_pipeline.u_assembler.prompt_position[67]
                    (2330, 2090)                                      (2160, 2242)
    +2.374    out   u_spine.own_prompt_entry_q[37] (753, 2034)    ...prompt_position[7] (2494, 2177)
    +2.375    in    scan_in[29] (port)                            u_spine.peer_due_data[145] (2850, 1686)
    +2.377    out   u_spine.opposite_prompt_entry_q[36] (739,     ...prompt_position[67] (2160, 2242)
                    1935)
    +2.377    out   u_spine.opposite_prompt_entry_q[34] (758,     the same
                    1913)

The worst are sector 0's prompt entries, read from the band's west end into
the triple path's assembler above sectors 1 and 2 (about 1.7 mm), with
2.2 ns to spare; the paths along the band from partition to partition have
more. The band has timing to spare at placement, so it was kept at its
planned height.

Findings
========

- **The plan's first bank block overflowed.** The specification's first
  top floorplan put the banks in a 2x2 block at the north-east corner, with
  the bank logic and the triple and drain pins in a 90.72 um band between
  the two rows. Its first global route after the tree (``route_global``)
  overflowed there: 109 thousand tracks after the first routes and 8,613
  gcell edges short of tracks, all where four banks' pins and the triple
  and drain wires met. That trial's database was not kept; the figures are
  from its log. The banks now stand in one row along the north edge, and the
  same stage of this build ends with 307 tracks of congestion and no edge
  short; detailed routing ends with no violation (run r17). The
  specification and review row F7 say so.
- **Diodes far from their gates.** Release 1.3's top misses its antenna
  goal because a partition-net diode was legalized 360 um from its gate. A
  probe of release 1.3's routed top counted 366 of its 632 diodes more than
  20 um from every gate of their nets, the farthest 703 um away: 200 of the
  router's own diodes, 121 on partition nets (up to 407 um) and 45 at ports
  (up to 45 um). Repairs that buffer a net strand its diode on the driver's
  side, and fences push new diodes out. The row levels set ``diode_reach``
  = 20 um: the flow places each diode on the free site nearest its gate or
  port, removes stray ones after the routed repairs, and a diode beyond
  reach stops the stage. In this build the partition has 54 diodes, at most
  17.7 um away, and the top 867, at most 19.5 um away
  (``reports/finish_diodes.rpt``).
- **Clock insertion below the plan's estimate.** The plan expected 3.1 to
  3.4 ns at the top. The routed top's tree reaches its registers in 2.39 to
  2.66 ns at the slow corner, and the partitions' ``cclk`` pins in 1.08 to
  1.30 ns, so that the partitions' own 1.29 to 1.42 ns make up the rest
  (``reports/finish_timing.rpt``). Run r17 gives the flat figures.
