=======================================
Lane run 01: first synthesis and layout
=======================================

1 Run
=====

This was the first run of the lane RTL through synthesis, floorplan, scan
swap, power grid, global placement with scan stitching, repair and detailed
placement. It fixed the lane outline and gave the cell count from which the
plan sets B.

2 Synthesis
===========

Synthesis at the slow corner, with RVT and LVT cells, gave 40,909 cells and
5,416.6 um2 at B = 8, against the plan's 26,000 cells. The modules are
listed below, with submodules included in their parent.

==============================  ======  ==========
Module                          Cells   Area (um2)
==============================  ======  ==========
acq_lane                        40,909  5,416.6
u_search/u_accumulators         12,170  1,630.1
u_search/u_segments              9,618  1,190.0
u_search/u_peak                  3,640    491.1
u_search/u_window                2,403    372.6
u_tracker                        3,588    439.9
u_estimator                      2,307    296.1
u_fetch                          1,264    146.9
u_packer                         1,232    190.8
u_control                          492     76.1
u_read_port                        339     55.1
==============================  ======  ==========

The netlist held 5,938 flops and 39 clock gates, 35 of them from register
enables. The bin accumulators and segment sums are over half of the lane. The
count is 57% over the plan, so the planned lane size is to be corrected in the
specification. The choice of B from these counts is recorded in "Bins per
cycle: choice from synthesis".

3 Floorplan and placement
=========================

The floorplan stage sized the core for 58% utilization of the cell area after
the scan swap (5,849.5 um2), with the aspect that puts four lanes and three
12 um channels across a 2:1 die over two lane rows and a 94 um strip. The
outline came out at 120.690 x 86.130 um, against the plan's first estimate of
96 x 61 um.

Placed timing at the slow corner, with ideal clocks, met every clock. The
worst clk_core path ran from the unique-word register through the segment
sums:

.. code-block:: text

   Startpoint: u_search/uw_held[2]$_DFFE_PP_
   Endpoint: u_search/u_segments/g_segment[0].segment_q[10]$_DFF_P_
                                930.9   data arrival time
                                938.5   data required time
                                  7.6   slack (MET)

4 Unchecked
===========

The per-clock summary of this run printed zero for positive slacks, so only
the worst clk_core path is recorded. The report was mended for later runs.
