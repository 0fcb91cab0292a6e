=========================================
r01: first synthesis and placement
=========================================

The first full synthesis of both levels, and placement on the designed
floorplan, with the constraints of commit e418580 and ideal clocks.

Synthesis
=========

From ``build/<level>/synth/cell_counts.rpt``:

=========================  ========  ==========  =========  ========  ============
Level                      Cells     Without     Registers  Buffers   Cell area
                                     buffers                          (um2)
=========================  ========  ==========  =========  ========  ============
sector                     36,767    31,447      3,549      5,184     500,025
coincidence_processor      44,000    40,923      9,820      3,128     793,481
=========================  ========  ==========  =========  ========  ============

The plan estimated 15,000 cells per partition and 18,000 for the top (78,000
in all). The block comes out at about 191,000 cells. In the partition the 24
window entries take about 22,400 cells and the six priority selects about
9,200, because each entry compares every cycle against four due singles and
the partner query. In the top the spine's boundary registers and the triple
path's queue and stores take most of the 9,820 registers. The window depth
is set by the window budget of the specification (at least 22 entries), not
by size, so it stays at 24 and the size estimates are corrected instead.

Floorplan
=========

=========================  =========================  ==================================
Level                      Core (um)                  Derivation
=========================  =========================  ==================================
sector                     2342.88 x 691.74           cells and SRAMs at 52%, width 3.4
                                                      times the height
coincidence_processor      3937.92 x 2940.84          4 partitions and 3 channels of
                                                      37.8 um high; spine 360 um; east
                                                      region sized at 52%
=========================  =========================  ==================================

The die of the top is 3958.08 x 2963.52 um, a ratio of 1.34.

.. image:: img/r01_sector_placed.png

.. image:: img/r01_top_placed.png

Placement
=========

The partition placed at 56.8% of its core with +0.177 ns of setup slack. The
global route's estimate ended with 34,444 overflowed tracks, which is not
routable. The hot spots lie in the FIFO band and beside the south FIFO's
west corner::

    violation type: Horizontal congestion
        comment: capacity:22 usage:36 congestion:14
        bbox = (799.2000, 144.0000) - (806.4000, 151.2000) on Layer -

The top placed at 41.6% of its east region. Its worst path was a recovery
path from the core reset synchronizer to a histogram bank through a chain of
23 buffers, which the reset tree of the clock-tree stage replaces::

    Endpoint: u_histogram.g_bank[3].u_bank.read_word[9]$_DFF_PP0_
              (recovery check against rising-edge clock cclk)
    worst slack max -0.737
    tns max -8.091

The global route of the top overflowed by 115,181 tracks. The worst cells
(252% of capacity) lie beside the banks' pin edges and the west ends of the
bank pairs, where bank logic, the triple path and control meet.

Scan chains: the partition has 549 flops on sclk and four chains of 750 on
cclk, the top 294 on aclk and eleven chains of 866 on cclk.

Not run: clock trees, timing repair, routing, hold.
