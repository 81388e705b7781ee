================================
Lane run 08: clock tree balance
================================

1 Cause
=======

The first clock trees were built on the placed lane of run 07 with LVT
buffers, wires estimated on M5 and the tree builder's own latency balancing.
The builder balanced each clock against its slowest gated register, and for
clk_core it did so by delaying the branch gates, so that the divided clocks
reached their registers about 900 ps after the port. Hold repair at the fast
corner then faced 1,390 endpoints:

.. code-block:: text

   Clock clk_half
     376.0   746.8 source latency
     935.7  1745.6 latency
   [INFO RSZ-0046] Found 1390 endpoints with hold violations.
           0 |  -643.276 | -187841.828 | u_control/sts_bin[0]$_DFFE_PP_/D

Without the builder's balancing (``-no_insertion_delay``) the latencies were
short but uneven. A register behind one of the 35 synthesized clock gates sat
at a leaf of its branch tree and came late by the x1 gate and its own two
buffer levels, so clk_core spread from 108 ps (clock control) to 453 ps
(unique-word registers behind a gate) at the slow corner.

2 Fix
=====

The clock tree stage now sizes the clock gates, builds the trees without the
builder's balancing and balances the branches itself:

* the root and branch gates become ICGx4 and the synthesized gates ICGx2,
  both LVT,
* the four buffers that the builder put between the root gate and its nine
  loads are taken out,
* each synthesized gate is moved up its branch tree to the net whose arrival,
  plus the gate's own delay, best meets the mean of the branch's ungated
  registers,
* delay buffers go ahead of the faster branch gates and of the clock control
  registers on the root until every group meets the latest branch.

The register latencies at the slow corner, from the earliest (5% early
derate) to the latest (5% late derate), are compared below for the three
ways of building the trees.

=====================================  ===========  ===========  ===========
Figure                                 Builder      Unbalanced   Own balance
=====================================  ===========  ===========  ===========
clk_core registers (ps)                380 to 481   108 to 453   221 to 301
clk_half registers (ps)                936 to 1746  253 to 591   212 to 434
clk_qtr registers (ps)                 881 to 1645  236 to 566   214 to 447
clk_core WNS after repair (ps)         not run      -36.8        14.6
=====================================  ===========  ===========  ===========

The worst clk_core path after the tree is the clk_run port into the root
gate's enable. Its input delay counts from the mean register arrival, so
every picosecond of lane latency comes off that path, and it only closed once
the root net's buffers were taken out.

3 Hold
======

Hold is repaired in the shift stage alone. With SS and FF loaded together, a
divided clock keeps its slow latency up to its gate at the fast corner, which
left 95 ps of false hold misses into clk_qtr and hid real ones on paths out
of clk_half and clk_qtr. Shift has one clock through the same gates and
trees. Repair there took 1,715 buffers, against 3,901 for repair in both
modes.

4 Global route
==============

Run 08 took hold repair in both modes (3,901 buffers) into global route,
which stopped after 50 extra iterations with eight gcells one track over:

.. code-block:: text

   M3              358525        127602           35.59%             1 /  1 /  3
   M4              276242         52405           18.97%             1 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

All eight lie in the symbol packer beside the symbol pins at the east end of
the pin edge (x from 97 to 110 um, y under 12 um), while the whole lane used
27% of its derated tracks. Run 09 has 2,186 fewer hold buffers and a layer
adjustment of 0.20 in place of 0.25, and routed with no overflow.

5 Unchecked
===========

The gate taps land within about 80 ps of their branch mean, so clk_half and
clk_qtr keep more spread than clk_core. Moving a late gate up one more level
or delaying an early one was not tried.
