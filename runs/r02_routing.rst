===================================================
r02: clock trees, repair and routing of both levels
===================================================

The first routed databases of both levels, from commit b38fd50, with the
stages after detailed placement: clock trees, repair, global and detailed
routing, fill and GDS.

The grid's walls
================

The first global routes overflowed by about 36,500 tracks in the partition,
on 8,974 gcell edges. The vertical overflow lay exactly on the rows of the
Metal5 straps. Each strap lies over a rail of its own net and was joined to
it along its whole length, so a stack of vias from Metal1 to Metal5 ran the
width of the core every 34 to 42 um and closed Metal2 to Metal4 to vertical
wires. With one 10-cut via per strap (the rails are still fed from the
TopMetal1 straps at every crossing) the partition's global route ended
1,263 tracks over the adjusted capacity, all on edges that still had free
tracks, and the detailed router finished clean.

Results
=======

From ``build/<level>/reports/finish_*.rpt``, at the slow corner with
capacitance scaled by 1.12 (0.88 at the fast corner), as sign-off scales it:

=========================  ===========  ===========  ===========  ===========
Figure                     sector       sector       top          top
                           slow         fast         slow         fast
=========================  ===========  ===========  ===========  ===========
worst setup slack (ns)     +0.062       +1.213       +0.248       +2.177
worst hold slack (ns)      +0.179       +0.052       +0.282       +0.090
TNS (ns)                   0            0            0            0
=========================  ===========  ===========  ===========  ===========

==========  ======  ==========  ==========================  ==============
Clock       Level   Registers   Arrival, slow (ns)          Spread (ns)
==========  ======  ==========  ==========================  ==============
sclk        sector  552         0.773 to 0.841              0.067
cclk        sector  3,002       1.172 to 1.241              0.069
cclk        top     9,530       2.233 to 2.407              0.174
aclk        top     294         2.254 to 2.329              0.074
==========  ======  ==========  ==========================  ==============

The partitions' cclk pins are reached at 1.12 to 1.27 ns at the top, and
their own trees add about 1.2 ns, so their registers sit level with the
top's. Router violations, antenna violations and wiring faults are zero at
both levels. Utilization is 58.7% of the partition's core and 42.6% of the
top's own region. The placement's worst top path, a histogram bank's
write-data register driving an unbuffered load (-0.74 ns in r01), has
+3.62 ns after repair.

.. image:: img/r02_sector_routed.png

.. image:: img/r02_top_routed.png

Not judged here: DRC, LVS, IR drop and power (see the sign-off run r03).
The link inputs at the top run about 5 mm, because the channels between
partitions have no rows and the port buffers sit east of the spine. The
input delay of ``rst_n`` counts from the mean cclk arrival while the 8 ns
crossing bound ignores clock latency, which leaves about 1 ns for the route
to the partitions' sclk reset synchronizers.
