================================
Lane run 06: setup repair margin
================================

1 Cause
=======

In run 05 the placed lane met timing, but two port paths had less than the
skew that a clock tree adds. The sts_timing[2] output had 9.5 ps and the
scan_out[0] output 29.1 ps. Setup repair had stopped at zero slack, since no
endpoint failed.

2 Fix
=====

The resize stage now repairs setup to a margin of 30 ps (LANE_SETUP_MARGIN),
the size of the clk_core setup uncertainty. Repair found the two endpoints
inside the margin and inserted two buffers:

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 2 buffers.

3 Result
========

The placed figures of the two runs are compared below. Area and congestion
did not move.

==========================  ========  ========
Figure                      Run 05    Run 06
==========================  ========  ========
clk_core WNS (ps)           29.1      37.8
clk_half WNS (ps)           9.5       59.7
clk_qtr WNS (ps)            114.5     114.5
hold, ideal clocks (ps)     27.8      27.8
placed area (um2)           5,875     5,875
global route overflow       0         0
==========================  ========  ========

The early sign-off run and the floorplan check passed on the new database as
before. The clock tree is still to be built, so the margin is not yet
checked against real skew.

4 Later change
==============

Run 07 followed a change to the stitching, after which each chain leaves
through an AND with scan_en, so that scan_out is low outside shift. The
scan output paths are then held by the functional case analysis, and the
worst clk_core path became the held unique word into the segment sums at
114.3 ps. The other figures did not move, and the early sign-off run and the
floorplan check passed again.
