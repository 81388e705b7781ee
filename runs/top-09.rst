=============================================
Top run 09: placement on the rst_qtr_n budget
=============================================

1 Run
=====

Run 09 took the top from synthesis (lanes as black boxes, read through the
placed lane's LEF and Liberty views) through floorplan, scan swap, power grid,
global placement, repair and detailed placement. The floorplan script sized
the die from the first synthesis and the lane outline:

.. code-block:: text

   [INFO FLW-0201] top cells 5380.1 um2 with scan flops, SRAMs 22471.7 um2
   [INFO FLW-0202] lanes 83607.6 um2, each 120.960 x 86.400 um
   [INFO FLW-0203] height 261.89 um for 52% of the top, 275.23 um for the strip
   [INFO FLW-0204] die 550.800 x 275.400 um, strip 100.17 um, top at 40.9%
   [INFO FLW-0205] lane channels 12.000 um at most, edges 15.480 um

The die is 550.8 x 275.4 um, a 2:1 outline. Its height is set by two lane rows
and the strip, which must hold the 84 um SRAMs, so the top's cells and SRAMs
fill only 40.9% of the die less the lane outlines, against the 52% starting
figure. Each SRAM pair's address registers and read multiplexer are fenced in
the channel between the pair (2,189 cells a pair).

.. image:: top-09_place.png

2 Cause and fix
===============

The earlier placements, up to run 08, missed clk_half by about 251 ps on one
path, from the rst_qtr_n port
to the descriptor queue's ready register:

.. code-block:: text

   Startpoint: rst_qtr_n (input port clocked by clk_qtr)
   Endpoint: u_descriptor_queue/desc_ready$_SDFF_PN0_ (... clocked by clk_half)
                     2000.0 2000.0 ^ input external delay
                            -250.6   slack (VIOLATED)

The queue samples rst_qtr_n on clk_half, at the clk_half edge in the middle
of a clk_qtr period, so a 2.0 ns budget left no time at all. The budget rule
of the Carnforth-ACQ block specification, section 13, now takes half the
period of the fastest clock that samples a control input, which gives
rst_qtr_n 1.0 ns. The SDC and the top's sign-off configuration follow it.

3 Result
========

The placed figures at the slow corner (ideal clocks, scan flops, clock gates,
5% derates, the setup uncertainties) are compared below.

==========  ============  ============
Clock       Run 08 (ps)   Run 09 (ps)
==========  ============  ============
clk_core    +90.6         +70.0
clk_half    -250.6        +6.9
clk_qtr     +130.9        +122.4
hold        +27.2         +27.2
==========  ============  ============

The worst clk_core path is now a lane run-enable register to a scan output.
A trial global route on M2 to M7 left 99 gcells over capacity, 42 on M2 and 52
on M4, most of them on the write bus and arming nets above the strip's centre.

4 Not checked
=============

The clock tree, routing and hold at the fast corner were not run. The lane
views were those of the placed lane, not of the routed lane of run lane-09.
