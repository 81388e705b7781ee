==================================================================
Top run 18: the tree balanced on the routed layer mix and the wide rule
==================================================================

1 Changes
=========

Run 18 builds the top from the floorplan with the flow of commit
``d224fe5`` on the views of run lane-15. It is the first run with the
trunk's wide rule in effect (M6 at 0.16 um, design review row 37), and it
changes the estimate that the tree is balanced on (section 12.1 of the
specification):

* The register trees are estimated with the length-weighted resistance and
  capacitance of the layers that run top-17's routed register trees used,
  26.3 ohm/um and 0.166 fF/um (``scripts/clock_wire_mix.py``), where runs
  top-16 and top-17 used M6's 11.9 ohm/um.
* The wire delays of the nets on the trunk's rule are taken from an
  estimate of the wide wire and assigned to their arcs, in the tree stage
  and in the hold stages.

A review of this change before its route found that its first form derated
the assigned delays twice, used the slow corner's delays at the fast
corner, and left the drivers' delays and the loads' slews on the register
trees' estimate (design review rows 42 to 46). This run was built with that
first form; run top-19 has the corrected one.

2 Clock tree
============

.. code-block:: text

   [INFO FLW-0307] 19 trunk and H-tree nets on the wide rule
   [INFO FLW-0315] 41 wire delays of 19 trunk rule nets assigned, 0.1 to 40.9 ps
   [INFO FLW-0309] 78 clock gates moved up their trees, 46 delay buffers behind them
   [INFO FLW-0305] lane pins at 256.2 ps, lane insertion 267.4 ps, top registers 123.6 to 633.3 ps, target 523.5 ps
   [INFO FLW-0306] 144 delay buffers, top registers 251.5 to 625.1 ps, lane pins at 253.9 ps
   [INFO FLW-0308] 23 lockup latches on their flops' leaves, 5 leaf delay buffers, top registers 494.0 to 622.6 ps

On the new estimate the target falls from 549.0 ps (run top-17) to
523.5 ps, and the top's registers end 99.1 ps past it at the latest, where
run top-17's M6 estimate had shown 37.8 ps. Half of the top's registers lie
within 10 ps of the target (median 533.6 ps); 491 of 8,521 come after
560 ps. The latest hang on the descriptor queue's gate, which drives some
60 registers through three levels of its own tree, below a column tap of
``clk_half`` that is reached over 220 um of wire from the divider:

.. code-block:: text

   u_clocks/u_half_gate/u_icg             (261.4, 130.8)  in 118.0  out 148.2
   clk_half_column_2_0  BUFx24            (282.4, 130.3)  in 150.5  out 186.1
   clk_half_column_1_0  BUFx24            (151.2, 135.1)  in 227.6  out 281.3
   clk_half_column_0_1  BUFx24            (198.2, 140.8)  in 290.5  out 327.0
   clk_half_column_tap  BUFx24            (240.5, 130.5)  in 337.4  out 370.7
   three builder levels                                   in 371.3  out 461.3
   u_descriptor_queue/_1142_  ICGx2       (283.3, 133.8)  in 469.6  out 494.8
   three levels of the gate's tree                        in 494.9  out 593.0
   registers                                                         622.0

The paired join of the column taps sends the tap of a central column out to
x = 151 um and back, so every tap is reached over a wire as long as the way
to the die's edge. The gate could not move up to a net that meets the
target within its reach of 50 um. Run top-19 replaces the paired join.

Hold repair at the fast corner added:

=====================  ===========  ===========
Session                Run top-17   Run top-18
=====================  ===========  ===========
shift                  342          345
function               210          737
=====================  ===========  ===========

The function session found 1,224 endpoints below its margin. With the lanes
now estimated about 30 ps earlier, against run top-17's tree, the paths from
the lanes into the later top registers need the buffers that run top-17's
estimate had hidden; its routed function hold read -137.3 ps before the ECO.

3 Global route
==============

The spine of 1,227 nets was routed alone, 3,834 gcells of M6 and M7 kept
tracks for it, and the signal nets were routed in 30 rounds, in 66 minutes
on six threads. Two tracks of overflow remain (M2 and M6, one each), against
4 in run top-17:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              828680        278270           33.58%             1 /  0 /  1
   M6             1714766        550532           32.11%             1 /  0 /  1
   Total          8363261       1985960           23.75%             2 /  0 /  2

On the global route's parasitics at SS:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    456.9    522.6    767.6
   clk_half   registers      4598    482.9    537.6    767.6
   clk_qtr    registers      3894    456.9    504.8    552.6
   -          lane_pins         8    246.9    248.4    250.4

=========================================  ====================  ====================
Figure, SS, global route                   Run top-17            Run top-18
=========================================  ====================  ====================
lane pins                                  286.6 to 293.9 ps     246.9 to 250.4 ps
top registers, mean                        571.0 ps              522.6 ps
top registers, latest                      710.1 ps              767.6 ps
registers after 600 ps                                           93
=========================================  ====================  ====================

The lane pins come within 3.5 ps of each other and 5 ps before the tree's
estimate, and the lanes' registers sit about 248 + 259 = 507 ps from the
port; the top's registers average 522.6 ps. The 93 registers after 600 ps
hang on the gated trees of the descriptor queue, the scheduler and the
clock control and on one column leaf, all at the strip's centre (x 230 to
283 um), where the root, the
dividers and the H-tree's centre stand, and the latest six on one leaf of
the descriptor queue's tree at (261.2, 133.1) reach 767.6 ps, 85 ps after
the next leaf.

The worst setup paths on these parasitics are slew, as in run top-17: a
clk_half register of ``u_dispatch_6`` drives a lane's ``cmd_uw[1]`` through an
SDFHx1 and an INVx1 with 907 and 482 ps of slew (-343.0 ps), and the
clock control's ``phase[0]``, clocked at 530.7 ps with the top's registers,
reaches the ``clk_half`` divider's enable at the root through an INVx1 with
543 ps of slew (-269.1 ps). The global route stage repairs neither; the
slow ECO session repairs slew after routing. That the divider's enable
registers are balanced with the top's registers, 430 ps after the divider's
own clock pin, is left for a later run.

4 Detailed route
================

Not run. Detailed routing started and was stopped, since run top-19's tree,
built from the same placement, has the corrected trunk arcs and ends 83 ps
earlier at its latest register, and the machine could route one of the two.

5 Picture
=========

No picture of its own: run top-19 shares this run's placement.
