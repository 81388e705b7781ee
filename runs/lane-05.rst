=======================================
Lane run 05: placed lane, checks passed
=======================================

1 Result
========

Run 05 placed the lane RTL in which acq_symbol_packer no longer keeps the
never-written backward slot. Synthesis gave 39,802 cells and 5,406.8 um2, with
6,505 flops, 39 clock gates, 18.3% LVT cells and no SLVT. The outline is
120.960 x 86.400 um and the core 119.880 x 84.780 um. The placed figures at
the slow corner are listed below.

==========  =========  ========  ==========
Clock       WNS (ps)   TNS (ps)  Hold (ps)
==========  =========  ========  ==========
clk_core    29.1       0.0       28.1
clk_half    9.5        0.0       28.0
clk_qtr     114.5      0.0       27.8
==========  =========  ========  ==========

The trial global route had no overflow, and the layout is shown below.

.. image:: lane-05_place.png

2 Paths
=======

The worst clk_half path ends at the sts_timing[2] port. Its register drives
14 loads through one inverter, the port's output buffer among them:

.. code-block:: text

   u_control/sts_timing[2]$_DFFE_PP_/QN (SDFHx1)   146.1  146.1
   u_control/_484_/Y (INVx4, fanout 14)              82.0  228.1
   output1556/Y (BUFx4)                             101.5  329.6
                                                    340.0   data required time
                                                      9.5   slack (MET)

It holds at placement, but the clock tree adds skew to a 9.5 ps margin. A
separate output register for each status port would take the internal loads
off the port path. The four worst clk_core paths are the scan outputs (29.1
to 80.7 ps), whose chains end on flops far from their pins. The worst path
inside the lane has 114.3 ps, from the held unique word into the segment
sums.

3 Checks
========

The early sign-off run passed lock, placement, exceptions, constrained and
sdc in both modes (SIGNOFF PARTIAL). The floorplan check passed, and failed
as it should when cmd_valid was moved to the north edge. The same run from a
clean copy of the repository gave the same figures.

4 Unchecked
===========

Clock tree, routing, hold at the fast corner and the shift mode's hold repair
were not run.
