==============================================
r09: the first ECO on the released top, trial
==============================================

Release 1.1 adds ``CONTROL[2]``, which keeps triples with the multiple flag
out of the lifetime histogram (interface document, *Multiples and the
histogram*). The change was made as an ECO on the routed top of release
1.0: the RTL and bench changes are the patch ``eco/eco1.patch``, applied to
a copy of ``rtl/`` and ``tb/``, and ``rtl/``, ``tb/`` and the flow's stage
scripts are those of release 1.0, so ``make`` still builds the 1.0
database. The partition did not change.

How the ECO is made
===================

``make eco`` synthesizes the patched RTL with the release's script and
settings. The equivalence checker then compares the released and the
patched synthesized netlists register by register, with the new register a
free input of both, and lists the points that differ::

    Found difference for PO: u_histogram.request_valid$_DFF_PP0_:data (index 0)
    Found difference for PO: u_control_registers.access_rdata[2]$_DFFE_PP0P_:data (index 1)
    Verdict: NOT-EQUIVALENT (exit 1)

``scripts/eco_cones.py`` copies the data cones of these two registers and of
the new register from the patched netlist onto the routed netlist. It stops
at each net that the routed top already carries with the same function over
1,536 random patterns and the same inputs, so most of the cones are reused
(a match by simulation is no proof; the sign-off ``equiv`` check proves the
result). The patch holds the new register and 15 gates::

    registers changed       2
    registers added         1
    cells copied            15

``flow/eco.tcl`` then works on the released top's routed database. It
removes the fill, adds the cells, makes the new register a scan flop on
the aclk chain ahead of ``u_control_registers.hist_data[40]`` (with the
clock leaf and reset net of that register, which have a load to spare),
moves the two changed registers' data pins to the new cones, and removes
the 11 gates that nothing reads any more, naming each. The new cells start
at the mean of the pins that they join and are legalized into free sites
with every other cell locked. The 50 nets that the patch touches lose their
wires and are routed again, incrementally. One changed net, the multiple
flag ``_027460_`` that now also feeds the new gating, reached 93% of an
antenna limit; the stage held every changed net 10% below the limits, as
the global route's repair does, so it got a diode and was routed again. The
finish stage then filled the rows and wrote DEF, netlist and parasitics.

The run
=======

``make THREADS=4 signoff`` ran in a fresh clone of commit e41304a with an
empty ``build/``. The flows rebuilt both levels of release 1.0, their final
DEFs byte for byte those of earlier builds at four threads, and the ECO on
top. The partition's sign-off passed::

    -- sign-off, sector: PASS (SIGNOFF PASS sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)

The ECO'd top passed every check up to lvs, frozen and the mutants
included, and lvs failed at the partition::

    ERROR lvs          11 of 12 items passed, 1108 s
            error inside/sector: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

A run of ``levels`` alone failed the same way ("no run of its own has
judged this GDS"). The cause was in the ECO's configuration: it was made
from the top's by replacing the ``gds`` line of ``[files]``, and the same
replacement also pointed the partition's ``[[macro]]`` at the top's GDS, so
no run of the partition had judged "its" GDS. With the partition's own GDS
restored, ``levels`` passed at once. The run was stopped during drc, and
the own checks then ran on its build:

======================================================  ================================================
Own check                                               Result
======================================================  ================================================
floorplan and scan targets, both levels                 pass (20 and 48 checks)
scan shift through every chain, final netlists          pass
current density, both levels                            pass
antenna ratios by etch step, ECO'd top                  pass, highest 200.0 of 200 on Metal4
four-state reset, patched RTL                           pass
four-state reset, final netlists                        failed to compile: the bench names ``cp_pkg``,
                                                        which a netlist list does not hold
SRAM use, patched RTL and final netlists                pass
flat timing, sign-off parasitics                        pass, 56 of 56
timing models against the routed netlists               pass, 4,752 of 4,752 at max(20 ps, 2%)
======================================================  ================================================

The reset check on netlists now reads the RTL package before the netlists.
Run r10 repeated the whole run on the fixed configuration.
