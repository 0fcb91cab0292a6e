====================================
r08: release 1.0, from a clean build
====================================

``make THREADS=4 signoff`` ran in a fresh clone of commit 837c768 with an
empty ``build/``. It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and then on the top (with ``--record``),
and then the project's own checks. Every step passed::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
    -- sign-off, coincidence_processor: PASS (SIGNOFF PASS coincidence_processor: 30 passed; not applicable: frozen, rebuilt, faults, record)
    -- floorplan and scan targets, sector: PASS (20 passed, 0 failed)
    -- scan shift, final netlist, sector: PASS
    -- current density, sector: PASS (20 passed, 0 failed)
    -- floorplan and scan targets, coincidence_processor: PASS (48 passed, 0 failed)
    -- scan shift, final netlist, coincidence_processor: PASS
    -- current density, coincidence_processor: PASS (20 passed, 0 failed)
    -- antenna ratios by etch step, coincidence_processor: PASS (PASS: highest unprotected metal ratio 200.0 on Metal4)
    -- four-state reset, RTL: PASS (RESET X CHECK PASS)
    -- SRAM use, RTL: PASS (SRAM USE CHECK PASS: run histogram, 4000 idle macro clock edges)
    -- SRAM use, final netlists: PASS (SRAM USE CHECK PASS: run histogram, 4000 idle macro clock edges)
    -- flat timing, sign-off parasitics: PASS (56 passed, 0 failed)
    -- timing models against the routed netlists: PASS (3660 passed, 0 failed)
    14 passed, 0 failed

The run took 76 minutes: 11 for both flows on four threads, 18 for the
partition's sign-off and 40 for the top's on seven cores, and 7 for the own
checks, with the antenna check (23 minutes) running beside the sign-off
runs. The ``goals`` check applied at both levels: the outlines are
1,662,756 um2 (goal 1,670,000) and 11,876,627 um2 (goal 11,900,000).

The flow is deterministic at a fixed thread count. The final DEFs of both
levels are byte for byte those of the r07 trial built at four threads, and
KLayout's layout comparison finds the GDS of both levels equal to r07's,
which passed the kit's extra DRC rules in whole sign-off runs.

The release bars were then applied to the same build
(``signoff run --release``, twelve cores, each level into a folder of its
own): at a release the partition's coverage and mutants count the top's
bench alone, the recorded figures are compared, and nothing may be
pending::

    SIGNOFF PASS sector: 30 passed; not applicable: frozen, rebuilt, levels, faults          (816 s)
    SIGNOFF PASS coincidence_processor: 31 passed; not applicable: frozen, rebuilt, faults   (2,114 s)

``make THREADS=4 handoff`` on the same build then wrote the hand-off set in
222 s: the model check, the copies, the read-back of every SDC and model
in a plain timer session, and the manifest, which names both sign-off
reports as having judged the same GDS and DEF.

Figures
=======

=====================================  ===================  ===================
Figure                                 sector               top
=====================================  ===================  ===================
setup slack, sign-off (ns)             +0.291               +0.595
hold slack, sign-off (ns)              +0.090               +0.099
IR drop VDD / VSS                      0.054% / 0.058%      0.075% / 0.087%
power on the workload (mW)             23.7                 157.2
cells, synthesized                     36,618               43,785
cell area (um2)                        603,909              1,039,762
coverage, lines / branches             97.1% / 97.3%        98.4% / 97.5%
mutants caught, all / control          96.7% / 90%          93.3% / 95%
worst Metal1 current / limit           0.092                0.109
=====================================  ===================  ===================

The partition's coverage and mutants count both of its benches. By the
top's bench alone, which is what counts at a release, they are 96.7% and
96.2% of lines and branches and 93.3% and 90% of mutants. Against r06,
setup gave up 18 ps at the partition and 42 ps at the top to the smaller
repair margin (r07), hold is unchanged, and power and the other figures
moved by under 1%.

Flat timing on the sign-off parasitics, both modes at the slow and fast
corners: worst setup +0.091 ns (func, slow, inside sector 1's window unit),
hold +0.060 ns (the scan input of a spine flop, fast), recovery +0.755 ns,
removal +0.223 ns, boundary paths +0.211 ns late and +0.237 ns early. The
setup figure is lower than the partition's sign-off slack because flat
timing reads the kit's newer cell library (r07). Clock skew and insertion
at the slow corner:

========  ===========  ==============  ==================  ==================
Clock     registers    skew (ns)       insertion slow      insertion fast
========  ===========  ==============  ==================  ==================
cclk      21,526       0.240           2.991               1.368
aclk      294          0.034           2.890               1.295
sclk<k>   549 each     0.038           1.075               0.471
========  ===========  ==============  ==================  ==================

The model check compared 3,660 arcs of the twelve models. The largest
differences are the top's AXI input hold, which the model states 30 ps
above the layout at the slow corner (pessimistic, bound 87 ps), and 16 ps
at the top's scan outputs; every other interface agrees within 10 ps.

The antenna check's highest unprotected ratio is exactly at the kit's
limit of 200, on Metal4 in the top. No net is over it, but there is no
margin left: the router repairs to the limit, and a net of the next layout
may need a diode that this check will ask for.

Timing models by mode
=====================

Each level now has a model for each mode and corner, written in a session
of its own. The arcs of a few ports, read from the r08 slow models (related
pin and timing type)::

    sector_shift_slow   scan_in[0]     sclk  hold_rising, setup_rising
    sector_shift_slow   scan_in[1]     cclk  hold_rising, setup_rising
    sector_shift_slow   scan_out[1]    cclk  rising_edge
    sector_shift_slow   rst_n          (none)
    sector_func_slow    link_data[0]   sclk  hold_rising, setup_rising
    sector_func_slow    scan_in[1]     cclk  hold_rising, setup_rising
    sector_func_slow    rst_n          cclk  hold_rising, setup_rising
    coincidence_processor_shift_slow  scan_in[0]   sclk0  hold_rising, setup_rising
    coincidence_processor_shift_slow  scan_out[20] cclk   rising_edge
    coincidence_processor_func_slow   triple_data[0] cclk rising_edge

The shift models, with ``scan_en`` and ``test_mode`` at 1, carry setup and
hold on every scan input and clock-to-output on every scan output. The
functional models carry the same arcs: the kit's scan flops check their
scan input whatever the enable is, and each ``scan_out`` is wired straight
to its chain's last flop. So the top's sign-off, which times the partitions
with their functional models in both modes, does not lose the chains'
boundary in shift mode. Timed against the shift-mode netlist, the
functional model's scan arcs agree within 7 ps at the partition and 10 ps
at the top. The one difference is ``rst_n``: the functional model keeps its
recovery and removal, which ``test_mode`` removes in shift, so the top's
shift-mode sign-off checks a reset path that does not exist while
shifting. That is pessimism, not a hidden path, and flat timing on the
sign-off parasitics times both modes on the netlists themselves.

Surviving mutants
=================

The caught figures are the same as in r06 at both levels, 96.7% and 90%
at the partition (93.3% and 90% by the top's bench alone) and 93.3% and
95% at the top. Sign-off's benches may not reach inside the design, and
the seven survivors change nothing at the ports:

=========================================  ========  =====================================
Survivor                                   Level     Test
=========================================  ========  =====================================
crystal table SRAM enable held on (92)     sector    SRAM use check, caught
FIFO SRAM write enable held on (111)       sector    SRAM use check, caught
bank clock enable held on (94)             top       SRAM use check, caught
bank SRAM on the inverted clock (27)       top       SRAM use check, caught
FIFO valid flag without reset (5)          sector    equivalent: every reset path clocks
                                                     it clear before release
crystal table serving flag inverted (16)   top       equivalent: a repeated request rereads
                                                     or rewrites the same word
opposite pair count 3 for 2 (2)            sector    caught by the partition's bench; the
                                                     top reads only the count's upper bit
=========================================  ========  =====================================

The numbers are the sign-off command's mutant numbers. The SRAM use check
of ``make signoff`` catches the first four in the four-state simulator
(``runs/checks.rst``).

Continuous integration
======================

A fresh clone of the release commit a60bf49 (tag ``v1.0``) ran ``.ci/run``
with an empty HOME: 8 passed, 0 failed, in 864 s, with coverage at both
levels among the sign-off groups.

What was not run
================

The kit's extra DRC rules were left out (``extra_rules = false``); they
passed on the same layouts in r07. DRC inside the kit's SRAMs, density and
fill were not run. Power comes from a simulation without cell delays.
