===============================================================
r12: window gates, the area attempts and the antenna margin
===============================================================

Release 1.2's first build with the new window (commit d21e22c and the
flow of 7dd1c6f) went from RTL to GDS at both levels in 2 minutes 46
seconds (``make THREADS=8 all``), and ``make signoff`` then ran both
levels and the project's checks in 37 minutes. The flow's stages take
seconds at this size, so each idea below was judged on a full route of
the partition in a scratch build, not at placement alone.

What changed in the RTL
=======================

Each window entry's single (61 flip-flops) now sits behind its own clock
gate, opened only when the entry loads a new single or an occupied
neighbour's single. The six priority selections became a one-hot choice
and an AND-OR of the entries. Both were reviewed (rows G1 to G10 of the
design review) and are held to release 1.1's window unit, output by
output and cycle by cycle, by the window lock-step check.

Registers behind clock gates, partition (``scripts/clock_gate_share.py``
on the synthesized netlists; the top's RTL did not change):

==============================  ==============  ==============
Clock gates above a register    release 1.1     release 1.2
==============================  ==============  ==============
none                            761 (21.4%)     761 (21.4%)
one (core gate or inferred)     2,788 (78.6%)   1,324 (37.3%)
two (core gate and entry gate)  0               1,464 (41.3%)
==============================  ==============  ==============

At the top, 1,904 of 9,821 registers (19.4%) are behind a gate, as before.

Power
=====

``signoff run --only power`` on the workload, the sign-off method, gives
the partition 16.264 mW against release 1.1's 23.712 (-31%). The block
came to 126.79 mW in the whole run's top sign-off, against 157.2 (-19%).
Both power goals are met, and their pending rows were removed.

======================  ===============  ===============
Partition group (mW)    release 1.1      release 1.2
======================  ===============  ===============
registers               13.470           8.892
clock tree              6.358            4.363
logic                   2.832            1.955
SRAMs                   1.052            1.053
total                   23.712           16.264
======================  ===============  ===============

The clock tree's figure holds its 665 buffers and gates. The registers
save most: the entries' singles are clocked only on a load.

Area: three attempts
====================

The goal is 513,000 um2 of placed cells in the partition. It was not
reached. The gated window is kept; every other attempt was taken back.

=====================================================  =============  ================  ==============
Attempt                                                synthesis um2  final cells um2   verdict
=====================================================  =============  ================  ==============
release 1.1 (r10)                                      497,868        603,909
entry gates and one-hot selections (kept)              484,067        603,442           -0.1%
windows compared by low bound and span                 500,925        not routed        +13,755 at
(with the gates)                                                                        synthesis
lanes compared without muxed bounds                    486,199        602,952           no gain
repair without inverters                               484,067        repair +8,800,    taken back
                                                                      setup -1.174 ns
placement not timing-driven                            484,067        612,959           taken back
the same with synthesis buffers removed first          484,067        608,690           taken back
=====================================================  =============  ================  ==============

The low bound and span form tested ``value - low <= 2 * span``, which is
the same function, but it needs the full 19-bit difference where release
1.1's two compares need only carry chains, so the entry grew. Comparing
each lane's two bounds apart and picking the hit by the prompt bit saved
the 76 bound multiplexers of each entry but added four compares. Without
inverters, repair built the same trees from buffers alone, which cost
more area and left setup short. Placement without timing kept or rebuilt
more buffers than the timing-driven placement does.

Where the area goes, partition, final (``build/sector/finish.odb`` by
instance name, um2)::

    logic                 22,259 cells   247,430
    registers (scan)       3,549         225,641   (173,872 before scan)
    synthesis inverters    4,966          28,007
    repair inverters       4,149          25,126   (placement's trees)
    fanout repair          3,256          24,763
    slew repair            2,767          21,219
    capacitance repair       720           5,532
    other rebuffering        468           3,957
    port buffers             583           4,823
    hold buffers             268           1,947
    clock tree               461          10,889

Repair adds about 92,000 um2, full scan 52,000 and the clock tree 11,000
on top of 484,067 um2 of synthesized cells, of which the window's 24
entries and six selections are 361,000. The kit's fanout limit of 8
alone asks for about 6,400 buffers on the placed netlist (counted net by
net), so the repair trees are within 1.3 to 1.8 times of the least
count. The logic is close to what the function needs, and the goal
stays pending with the best figure, 603,442 um2.

Antennas
========

The project's antenna check (``scripts/check_antennas.py``, the kit's
rule by etch step) read 199.5 of 200 in the partition (Metal4) and 212.3
in the top, on a net from the top's wires into a partition input. The
router's own antenna avoidance works to the limit, and its repair with a
margin ran only on global routes. Detailed routing now repairs the
routed wires to the margin and routes again, up to three rounds. The top
then read 195.7 on the net of a south input port: nothing drives a port
until the chip routes to it, but the router counts it as driven. Each of
the top's 169 input ports now gets a diode beside its buffer.

======================================  ============  ============
Highest ratio by etch step (of 200)     partition     top
======================================  ============  ============
r12 build (margin on global route)      199.5         212.3 (fail)
routed repair, margin 10                179.5         195.7
and input port diodes                   179.5         180.0
======================================  ============  ============

The rule's ratio read off the layout came out up to 0.5% above the
router's own, so the margin went to 12% for the release (r13).

Sign-off of this build
======================

The partition passed 28 checks; ``goals`` failed on the cell area and
on the power row still pending though met. The top passed 28; it failed
``levels`` (the partition's report) and ``goals`` (the same stale row).
Of the project's checks, the top's antenna ratio failed (212.3, fixed
above) and the model check failed at the typical corner on one port::

    FAIL  coincidence_processor func typ scan scan_in[1] cclk setup: model 0.976 netlist 0.956
          difference +0.021 ns, pessimistic (tolerance 0.020)

With the input port diodes the same port read 0.887 against 0.887, and
all 4,752 comparisons passed in the scratch build. Release 1.2's figures
are r13's.

Not run
=======

The gates on the window unit's bound, result and counter registers (item
2 of r11's list) and the top's spine (item 5) were not tried: the power
goals were met without them, and neither could close the area goal,
which is the partition's.
