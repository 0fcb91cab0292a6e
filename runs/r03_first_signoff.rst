==================================================
r03: first whole sign-off run of both levels
==================================================

Both levels were run whole with the sign-off command on the routed
databases of r02 at commit b38fd50, the partition and the top side by side,
seven cores each. The fixes below came in commit 6e5fe3a and later.

Verdicts
========

=============  ==========================================  ==================================
Check          sector                                      coincidence_processor
=============  ==========================================  ==================================
lock, design   pass                                        pass
size           pass (36,767 cells, bar 45,000)             pass (44,000 cells, bar 54,000)
bench          pass, 99.71 singles/us                      pass
coverage       pass (95.6% lines, 95.1% branches by the    pass
               top's bench alone)
mutants        pass (29 of 30, 18 of 20 with the           pass (27 of 30, 19 of 20)
               partition bench; 20 and 16 without)
gatesim        pass (synthesized and final netlists)       pass
equiv, rtl     pass                                        pass
structure      fail, 144 then 11 unread input bits         fail, 4 unread address bits
crossings      pass (16 items)                             pass (6 items)
slack          pass, setup +0.028 ns, hold +0.073 ns       pass (42 items)
clocks, sdc,   pass                                        pass
electrical
placement,     pass                                        pass
grid, routing,
antenna
power          pass, 22.85 mW                              pass
ir             fail, VDD 1.57%, VSS 2.13% (limit 1%)       fail, VDD 1.18%, VSS 6.22%
drc            pass (extra rules left out, as at a         still running when this record was
               release above 10,000 cells)                 written (over 30 minutes)
lvs            pass                                        error: the partition's GDS had no
                                                           clean run on record when the check
                                                           looked
levels         not applicable                              not reached
=============  ==========================================  ==================================

The partition's run took 21 minutes. Its IR figures::

    FAIL  ir           0 of 2 items passed, 1172 s
            fail drop/VDD: 1.5723 % (at most 1), 18.9 mV at input13650 (11.542, 237.804)
            fail drop/VSS: 2.1329 % (at most 1), 25.6 mV at input13651 (9.665, 272.376)

and the top's::

    FAIL  ir           0 of 2 items passed, 1486 s
            fail drop/VDD: 1.1842 % (at most 1), 14.2 mV at load_slew14327 (2394.79, 1829.24)
            fail drop/VSS: 6.2196 % (at most 1), 74.6 mV at hold27721 (3945.09, 1485.33)

Fixes that followed
===================

The unread input bits are the peers' due singles and the partner query
beyond the low time bits that the window compares, and the byte offset of
the word-aligned AXI registers. They are now listed with their reason, and
``--only structure`` then passed at the partition (7 of 7). The top's
configuration now names the partition's own run as the record of its GDS's
DRC and LVS.

The IR drop is open at both levels. The partition's worst points lie at its
west core edge, where the first VSS strap on TopMetal1 is 42 um of Metal1
rail away; the VDD worst point is 2 um from its strap, so its cause is not
yet found. The next attempt is TopMetal1 straps every 37.8 um per net with
one beside each core edge, which the top follows.

Own checks on the same layout
=============================

=======================================  ===========================================
Check                                    Result
=======================================  ===========================================
scan shift, final netlists               pass, 5 chains (partition), 32 chains (top)
floorplan and scan targets, final DEFs   20 of 20 (partition), 48 of 48 (top)
current density, partition               20 of 20, worst Metal1 at 0.49 of its limit
flat timing, both modes and corners      54 passed, 2 failed
=======================================  ===========================================

Flat timing found what neither level's run can see::

    FAIL  recovery func slow: worst slack -0.377 ns at u_sector3/u_sclk_reset.stage2$_DFF_PP0_/RESET_B
    FAIL  boundary setup and recovery func slow: worst slack -0.377 ns from rst_n to u_sector3/u_sclk_reset.stage2$_DFF_PP0_/RESET_B

The path starts 4.5 ns late at the ``rst_n`` port and crosses 2.5 mm to the
southern partition's sclk reset synchronizer, under the 8 ns bound of the
cclk-to-sclk crossing. The fix is in the RTL: the sclk side's reset is to
take the partition's configuration reset, which is already synchronized on
cclk and lies beside it. Skew and insertion delay through the hierarchy
pass everywhere (cclk 0.179 ns spread and 2.24 ns insertion at the slow
corner, each sclk 0.073 ns and 0.91 ns).

Not run: the typical corner's own checks and a second whole run after the
fixes above.
