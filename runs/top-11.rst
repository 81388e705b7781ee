========================================
Top run 11: column taps in the top's tree
========================================

1 Cause
=======

Run 10 reached the top's registers at 545 to 703 ps and the lane pins at
about 680 ps (SS, at the tree). Reading the tree showed four causes:

* the trunk took 176 ps from the port to the root buffer's output, 62 ps of
  it in an RVT AO22x2 root multiplexer that legalization had moved 22 um off
  the centre
* the tree builder's single tree for each divider across the 550 um strip
  stopped after two levels, with single buffers driving 10 to 15 leaf
  buffers over 74 to 180 um at 40 to 85 ps a stage, so the registers spread
  from 179 to 685 ps before padding
* the padding target was the latest top register, so the lane H-tree took
  12 BUFx4 delay buffers
* the placed lane's view carries no clock tree, so the lane's own latency
  counted as 0; the routed lane's views give 229.5 ps (183 to 276 ps)

2 Fix
=====

* the root multiplexer is swapped to LVT and kept at the centre (33 to 40 ps)
* the clk_core trunk has one buffer in place of two (``TOP_TRUNK_STEP`` 140)
* each divider output is split into four columns, each with a BUFx24 tap at
  the centre of its sinks, joined in pairs back to the divider; the builder
  gets the tap nets and the gated nets as ``-clk_nets``, and BUFx24 is kept
  out of its own buffer list, since it skips a net already driven by one of
  its buffer sizes (CTS-0105)
* the padding target is the lane registers' arrival (mean lane pin arrival
  plus the view's 229.5 ps), and later registers are left where they are
* the run used the routed lane's views (run lane-10)

Trials that were not kept: BUFx24 in the H-tree (lane pins 12 ps later),
eight columns (30 ps later), a builder fanout of 8 (10 ps later), a BUFx16f
trunk buffer (no gain) and separate taps for each column's gates (no gain).

3 Figures
=========

Arrivals at SS in ps (minimum, mean, maximum) and setup at global route,
before and after, are listed below.

====================================  ===========================  ===========================
Figure                                Run 10                       Run 11
====================================  ===========================  ===========================
lane pins at the tree                 653 / 677 / 686              300 / 310 / 326
clk_core registers at the tree        545 / 654 / 703              281 / 556 / 696
lane pins at global route             671 / 695 / 710              311 / 367 / 423
clk_core registers at global route    565 / 699 / 757              302 / 695 / 914
clk_half registers at global route    581 / 700 / 733              543 / 708 / 914
clk_qtr registers at global route     565 / 697 / 757              618 / 681 / 766
setup WNS, clk_core / half / qtr      +11.1 / -169.4 / -122.9      0.0 / -25.3 / 0.0
setup TNS, clk_half                   -6,872.4                     -135.2
hold buffers                          12,370                       12,129
global-route overflow                 0                            0
====================================  ===========================  ===========================

The 914 ps maxima are scan lockup latches hung on distant gated nets, which
matter in shift alone; without them clk_half runs from 543 to 867 ps. The
0.0 on clk_core is time borrowed at lockup latches. Every remaining setup
miss runs from ``rst_core_n``.

4 Still open
============

The clock wires route slower than the tree builder's estimate: the west
lanes' pins arrive at 399 to 423 ps at global route against 311 to 343 ps
in the east, and leaf buffers of one clk_half column see about 400 ps of
slew against the 320 ps limit, where one branch still drives 11 leaf buffers
over 100 um. The worst lane's clk_core registers are then at about 700 ps
against 600 ps, and the top's spread within clk_half is over 100 ps. The
next step is a non-default rule on M6 and M7 for the H-tree and the tap
joins, or repeaters along them. Detailed route and sign-off were not run.
