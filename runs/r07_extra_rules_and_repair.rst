===========================================================
r07: the kit's extra DRC rules, and repair on the slow RC
===========================================================

Three questions were open after r06: whether the layouts pass the kit's
extra DRC rules, whether the repair after detailed routing can read the
parasitics that sign-off reads instead of keeping 0.6 ns in hand, and why
flat timing's worst setup path (+0.139 ns) is worse than the partition's
own (+0.309 ns).

Extra DRC rules
===============

The sign-off configurations of both levels now set ``extra_rules = true``.
We first ran ``signoff run --only drc`` with the extra rules on the r06
GDS of each level, then a whole run of each level on the layouts of the
repair change below.

===========================================  =========  =========  =========
Run                                          markers    time (s)   verdict
===========================================  =========  =========  =========
sector, r06 GDS, drc alone                   0          2,322      pass
top, r06 GDS, drc alone                      0          4,716      pass
sector, commit e3d62aa, whole run            0          3,310      SIGNOFF PASS
top, commit efa19a4, whole run               0          5,334      record fails
===========================================  =========  =========  =========

No rule of the main deck or of the extra rules fired, before or after, so
no rule needed a fix. The extra rules run in six parts, each on one core;
the longest part takes most of the time. The top's DRC leaves the
partitions as black boxes and takes their inside from the partition's own
run, which is why each level needs its own run with the extra rules. The
partition's whole run, 30 checks with ``goals`` among them, passed in 59
minutes on four cores::

    PASS  drc          3 of 3 items passed, 3310 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's whole run took 89 minutes on eight cores. DRC with the extra
rules, LVS, the goals and every other check passed; only ``record`` failed,
because the run table still held r06's figures and the top's wire length
had grown by 2.6% with the repair change below, against a bound of 2%::

    PASS  lvs          11 of 11 items passed, 2303 s
    PASS  drc          3 of 3 items passed, 5334 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 6.8538e+06, recorded as 6.6823e+06 (within 1.34e+05)

Run r08 recorded the new figures. Its layouts are the same as these (r08
compares them), so the extra rules hold for the release.

Repair after detailed routing on the slow corner's parasitics
=============================================================

The repair after detailed routing extracted with the kit's nominal rules,
while the finish stage, the views and sign-off read the slow corner with
12% more wire capacitance (sign-off notes that the rules are nominal only
and takes the corners as the capacitance times 1.12 and 0.88). Setup was
therefore repaired to 0.6 ns. The route stage now writes a run-time copy
of the extraction rules with every capacitance table scaled by the slow
corner's factor (total net capacitance of the partition 589.2 pF nominal,
659.9 pF scaled, a factor of 1.120), hands it to the repair, and keeps
0.05 ns of setup in hand. Hold is repaired on the same extraction; the
fast corner reads 0.88 of nominal, so hold keeps its 0.03 ns margin.

==================================  =============  =============  =============  =============
Figure                              sector before  sector after   top before     top after
==================================  =============  =============  =============  =============
setup margin of the repair (ns)     0.6            0.05           0.6            0.05
repair's last setup slack (ns)      +0.676 (nom.)  +0.147 (slow)  n/a            +0.414 (slow)
finish stage, setup at slow (ns)    +0.179         +0.147         +0.427         +0.414
finish stage, hold at fast (ns)     +0.067         +0.071         +0.082         +0.090
sign-off setup (ns)                 +0.309         +0.291         +0.637         +0.595
sign-off hold (ns)                  +0.090         +0.090         +0.094         +0.099
cells resized / buffers added       9 / 2          10 / 18        9 / 33         4 / 1
route_detail stage (s)              18             27             36             77
==================================  =============  =============  =============  =============

"Before" is r06 (commit 65e3a4b), "after" a trial at commit 1e60f90 with
sign-off's timing groups, and the partition's whole run above. The
repair's own figure now equals the finish stage's, which is the point of
the change. Setup gives up 18 ps (partition) and 42 ps (top) of its slack,
and the partition's repair now pads hold with 16 buffers, since it reads
hold on the slow extraction too.

The worst flat path
===================

Flat timing's worst setup path and the partition's own worst are the same
path, inside the window unit (``u_window.entry[12].u_entry.data[38]`` to
``data[22]``, through ten ``a221oi`` stages and a chain of seven slew
buffers). The clock side is not the cause: the launch arrives 0.985 ns
after the capture at the flat level against 0.166 ns in the partition, and
reconvergence gives back 0.239 ns against 0.106 ns, so the clocks cost
flat timing 15 ps. The data path is 155 ps longer, and every cell on it is
about 1% slower.

The cause is the cell library. The flow and flat timing read the kit's
standard-cell Liberty (revision 0.1.4), while the sign-off command reads
the flow platform's copy of the slow corner (revision 0.1.3), which is
faster on this path. Timed alone on the partition's sign-off parasitics
and constraints, the path has::

    kit library (0.1.4)       0.1380 ns   (timer of the flow and sta alike)
    platform library (0.1.3)  0.3087 ns   (equal to the sign-off report)

So the difference is not between the partition's model and its place in
the top, and nothing in the views or the top's tree needs to change. The
project's own timing, on the newer library, is the stricter of the two.
The next lever on this path is the slew-buffer chain after
``_44119_``, a ``nand2b_1`` whose loads were buffered as a chain of seven
``buf_2`` (2.3 ns in all): a two-level tree or a stronger driver there
would save over 1 ns.
