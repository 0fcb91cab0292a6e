=============================================
r05: make signoff, and the links into the top
=============================================

This run of ``make signoff``, at commit 2c36cc9, rebuilt both levels and
ran the sign-off command on each and then the project's own checks. The
partition passed. The top failed two checks, and what they showed changed
the top's floorplan.

The partition
=============

::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS sector: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: ... power_mw=23.706 period_ns=10 setup_slack_ns=0.055699 hold_slack_ns=0.089623 ...

Its IR drop was 0.058% (0.694 mV). Coverage by the top's bench alone was
96.7% of lines and 96.2% of branches. The new ``deep`` run (commit
e2a0047) raised the share of the partition's mutants that the top's bench
catches on its own from 66.7% to 93.3%, so the partition's mutants check
now also holds at a release, where the partition bench does not count.

The top
=======

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 72 ports meet logic with no buffer or pad between: link0_data[0], ...
    FAIL  slack        41 of 42 items passed
            fail min_period/func/slow_1p08V_125C: -0.09183 ns (at least 0), u_sector0/cclk; 4 of 4 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL coincidence_processor (not signed off): 28 passed; failed: slack, electrical

The IR drop of the top passed with its straps over the partitions as
supply pins. LVS and the levels check passed for the first time, with the
partition's run on record.

Both failures came from the fixes of r04. The link ports had been left
unbuffered, because their only rows were east of the partition column, and
sign-off wants a buffer at every port that switches. The partition's
timing model carried the partition's own view of its worst path, -0.092 ns
after the 12% of wire capacitance that the views add at the slow corner,
where the detailed route's repair, on the nominal extraction, had read
+0.415 ns. The sign-off run of the partition, on its own extraction, read
+0.056 ns on the same layout.

The own checks
==============

=========================================  ===================================
Check                                      Result
=========================================  ===================================
floorplan and scan targets, both levels    20 of 20, 48 of 48
scan shift, final netlists                 5 chains, 32 chains, pass
current density, both levels               20 of 20, 20 of 20
four-state reset                           pass
flat timing, sign-off parasitics           54 of 56
=========================================  ===================================

Flat timing failed one path in the functional mode, from sector 0's last
scan flop to ``scan_out[1]`` (-0.034 ns), whose wire runs about 2.5 mm from
the northern partition to the south edge. The link paths passed.

Fixes
=====

- A column of rows 57.6 um wide west of the partitions holds a buffer
  beside each link port (commit 65e3a4b). It takes one VDD and one VSS
  strap of the grid's pitch, the channel straps start at the core's edge
  to join its rails to the grid, and a soft blockage keeps global
  placement out of it. A first try without the blockage filled the column
  with logic, and global routing overflowed on the nets that then had to
  cross the partition column.
- The partition counts its link inputs from sclk at its pin (commit
  2c36cc9), so it makes up its own sclk insertion for hold beside its link
  pins, and the top's link path is a buffer and a few micrometres of wire.
- The detailed route's repair keeps 0.6 ns of setup in hand at both levels
  (commit 9f41673). The partition's routed views then read +0.179 ns, and
  the top +0.427 ns.
- The cclk scan ports of the top get 4 ns outside the block in the
  functional mode, as the sclk ones and the partition's have. The chains
  of sector 0 run about 2.5 mm to the south edge and missed by 0.17 ns at
  4.5 ns.

.. image:: img/r05_sector_routed.png

The picture is the partition as routed for this run. The top's layout
changed with the link column; its picture is in r06.
