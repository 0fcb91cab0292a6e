==========================================
Coincidence processor: integration notes
==========================================

The coincidence processor is delivered as a hard block with its GDS, LEF
abstract, Liberty timing models per corner, gate netlist, SPEF per corner
and SDC per mode (``make handoff`` collects them for the top and for the
partition, whose netlist the top's instantiates). This note gives what the
chip top must provide around it.

Clocks
======

``cclk`` is the scanner's 100 MHz time stamp reference and enters on the north
edge. The block divides it by two into ``aclk`` with a clock gate near the
root. The chip's AXI4-Lite master should run on ``cclk`` and use
``aclk_phase``: the block samples AXI inputs and changes AXI outputs at aclk
rising edges, which are the cclk rising edges that end a cycle in which
``aclk_phase`` is low.

Each ``sclk<k>`` comes from its sector's link receiver and enters on the west
edge beside its link. The four are asynchronous to ``cclk`` and to each
other, and each may stop and restart alone. A receiver must drop
``link<k>_up`` at least 8 sclk cycles before it stops the clock and raise it
only after 64 stable cycles.

Reset
=====

``rst_n`` must be released on a cclk edge together with the scanner's time
stamp counters, within the input delays of the block's constraints, so that
``core_time`` starts in a known cycle. ``core_time`` is 0 in the cycle that
begins at the second cclk edge after the first edge at which ``rst_n`` is
sampled high. ``rst_n`` is constrained as an input on cclk with 4.5 ns
outside the block, and its release is timed for recovery and removal at the
first flop of every reset synchronizer. Singles carry ticks of the same
epoch. If the chip cannot meet
this, software sets ``TIME_OFFSET`` to the difference before any link is
enabled.

Port timing
===========

=============================  =========  =========================================
Ports                          Clock      Budget outside the block
=============================  =========  =========================================
``link<k>_*``                  sclk<k>    input 4.0 ns
``triple_*``                   cclk       output 4.5 ns
``drain_*``                    cclk       4.5 ns each way
``axi_*``                      aclk       10 ns each way
``aclk_phase``                 cclk       output 4.5 ns
``rst_n``                      cclk       input, timed for recovery and removal
``scan_*``                     chain's    10 ns each way, shift mode
=============================  =========  =========================================

Budgets count from the mean clock arrival at the block's port registers,
except the links', which count from ``sclk<k>`` at its port. Each link runs
straight into its partition, which makes up its own sclk insertion. The
block's insertion delay targets are 5.1 ns for cclk and aclk and 4.6 ns for
each sclk.

Test
====

In shift mode ``test_mode`` is 1, holding every reset off and opening every
clock gate, and ``scan_en`` is 1. Each chain is on one clock and holds at
most 1,000 flops. The chains of sector k are on ``scan_in[5k+4:5k]`` (the
first on ``sclk<k>``, the others on ``cclk``), and chains 20 to 31 are the
top's own (20 on aclk, which equals cclk in shift, and 21 to 31 on cclk).
Shift runs at 25 MHz.

Floorplan and power
===================

Signals use Metal1 to Metal5. The block's power grid is on Metal1 (rails)
and TopMetal1 (straps), with Metal5 over the SRAMs and in the channels, and
its supply pins are all its TopMetal1 straps, those over the four
partitions included. TopMetal2 is left to the chip, which must connect to
every TopMetal1 strap. The static IR-drop
limit of 2% per rail is shared as 1% in the partitions and 1% in the top, so
the chip's own grid must add none beyond its own budget at the block's
TopMetal1 pins.
