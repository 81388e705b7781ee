=====================================================
Top run 15: north keep-out, SRAM clock lead, routing
=====================================================

1 Changes
=========

Run 15 builds the top on the outline of section 11.5 with the lane of run
lane-14 (its placed abstract, and its early views for the tree and the
routing). Four changes came from trials on the placed top of run top-14
(the outline with bands) and are in the flow from commit ``3e230f6``:

* Global placement keeps every cell out of the band above the north lanes
  and the gaps beside them, which hold the north ports' buffers
  (section 10.2), and the target density is 0.50.
* After the tree, the scan chains are put in leaf order (section 16.1),
  and a lockup latch behind a lane takes the leaf of the clock root that it
  feeds.
* Each SRAM is clocked ahead of its registers by about 140 ps at SS
  (section 12.1).
* The global route takes the tree builder's spacing rule off its nets and
  reports overflow instead of stopping.

2 Trials on placement and the tree
==================================

The trials ran on four threads from run top-14's database after its power
grid, with five rounds of global route on the placed database for the
overflow.

=====  ==========================================  ========  =================  ===================
Trial  Placement                                   Overflow  Top registers, SS  Hold buffers
=====  ==========================================  ========  =================  ===================
14     run top-14, density 0.60                    467       548 to 807 ps      6,825 / 11,733
T1     north keep-out, density 0.60                3,249     534 to 642 ps      588 / 6,346
T2     north keep-out, density 0.50                2,071     not run            not run
T3     T2 with the symbol arbiter held east        10,127    not run            not run
=====  ==========================================  ========  =================  ===================

Hold buffers are given for shift and function. Trial T1 also carried the
chain order by leaf, which took the shift hold buffers from 6,825 to 588.

The keep-out is a member-less exclusive region. Placement blockages over the
same area made the global placer count their area into every pair fence
(1,090 um2 of fixed area in a fence of 756 um2) and diverge (GPL-0304 and
GPL-0305), and a region without members diverged as well, so a filler cell
holds it during global placement. Cells that the north ports still pull
over the north lanes (567 in trial T1) are put on the strip's edge below
their place before legalization. With the descriptor queue and the register
file in the strip, the top's registers end at 642 ps instead of 807 ps.

The cost is the centre of the strip. At a target density of 0.60 the centre
columns filled to it while the west and east columns stayed half empty, and
the overflow (M4 1,250, M6 1,886 tracks) lay between x = 200 and 350 um.
A density of 0.50 spread them (M4 618, M6 1,373). Holding the symbol
arbiter in the last column (trial T3), as section 10.2 places it, made the
lanes' symbol buses run the length of the strip, and the overflow rose to
10,127 tracks (M6 6,635); it was dropped.

Trial T1's function hold repair at the fast corner, taken apart by
endpoint, was mostly SRAM inputs:

.. code-block:: text

   243 {lane -> u_symbol_arbiter}
    74 {u_pair_0 -> u_sram_1}
    74 {u_pair_2 -> u_sram_4}
    ...  (about 70 for each of the 16 SRAMs)
    53 {lane -> u_dispatch_2}

The SRAM model holds each input 50 ps after its clock, at every corner.
Moving each SRAM's clock up its leaf's chain, on trial T1's tree, took the
failing SRAM inputs at FF from 1,188 (-55.3 ps) to 64 (-12.8 ps), with the
read registers' hold at +148.9 ps.

Trial T1's tree also showed a fault of the lockup latch behind a lane: it
took the leaf of the nearest top register, which was on clk_qtr, and fed a
clk_core flop, so that function setup read -2,466 ps on that scan link
(design review row 28).

3 Clock tree and hold
=====================

.. code-block:: text

   [INFO FLW-0305] lane pins at 305.2 ps, lane insertion 271.9 ps, top registers 132.6 to 633.5 ps, target 577.0 ps
   [INFO FLW-0311] 24 chain runs of 8474 flops put in leaf order, leaf changes along the chains 5144 -> 1155
   [INFO FLW-0308] 23 lockup latches on their flops' leaves, 33 leaf delay buffers, top registers 547.2 to 617.5 ps
   [INFO FLW-0312] 16 SRAM clocks moved ahead of their leaves by 98.5 to 166.6 ps

Hold repair then added 709 buffers in shift (358 endpoints) and 1,125 in
function at the fast corner (1,068 endpoints), against 6,825 and 11,733 in
run top-14.

4 Global route
==============

The global route of the database after hold repair, with the builder's
spacing rule taken off 362 tree nets and the trunk's rule kept, ended with
no overflow after 30 rounds of rip-up, which took 1 hour 21 minutes on six
threads:

.. code-block:: text

   Layer  Resource   Demand   Usage (%)  Max H / Max V / Total Overflow
   M2      866890    291788     33.66%        0 /  0 /  0
   M4      850253    227642     26.77%        0 /  0 /  0
   M6     1750442    553466     31.62%        0 /  0 /  0
   M7     2937154    335380     11.42%        0 /  0 /  0
   Total  8561617   2028865     23.70%        0 /  0 /  0

The picture ``top-15_place.png`` shows the placed top, a micron to a pixel:
the lanes as labelled blocks, the SRAMs as the solid vertical bars in the
strip, and the standard cells coloured by module (the colours are the
layout viewer's own). The band above the north lanes now holds only the
north ports' buffers.

The stage then ran ``repair_design`` on the global route's parasitics. Each
repeater that it adds re-runs the incremental global router over the whole
grid (the stack showed ``FastRouteCore::check2DEdgesUsage`` below
``updateDirtyRoutes`` and ``repairNetWire``), and after two hours on one
thread it had not left its first iteration. The same global route without
the repair, started beside it on eight threads, finished in 1 hour
17 minutes with the same result (no overflow), and the flow now leaves slew,
capacitance and setup to the routed ECO session at the slow corner (commit
``c4a0f17``). That database is the one routed.

Timed on the global route's parasitics, in the two-corner session of the
stage, the clock network reads far later than at the tree stage:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    591.4    906.3   1162.4
   clk_half   registers      4598    846.1    939.9   1162.4
   clk_qtr    registers      3894    783.8    868.4    990.7
   -          lane_pins         8    399.0    436.3    504.8

   corner clock             wns          tns       hold
   SS     clk_core       -425.1      -5449.8      -98.2
   SS     clk_half       -396.3     -14023.5     -206.2
   SS     clk_qtr         -44.8        -44.8     -129.9

The tree was balanced with the clock wires estimated on M5, as before. In
run top-13 the same estimate at global route put the lane pins at 297.5 to
359.4 ps, and extraction after detailed routing at 276.1 to 324.9 ps, so the
global route's estimate of the clock wires is pessimistic; how far this one
is, only the routed and extracted database shows. The lane pins' spread of
106 ps at this stage, against 2.2 ps at the tree stage, is the figure to
watch: it is the H-tree's, on the wide rule.

5 Detailed route
================

Detailed routing on 14 threads took 52 minutes (peak 19.5 GB) and ended
clean, with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 236.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The extracted route confirms the global route's estimate of the clock, not
the tree stage's. At SS, from the parasitics that the first ECO session
extracted:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    607.0    899.8   1172.3
   clk_half   registers      4598    837.3    928.5   1172.3
   clk_qtr    registers      3894    793.8    867.6    990.2
   -          lane_pins         8    409.5    455.5    536.8

   lane pins: u_lane_0 414.7, u_lane_1 429.0, u_lane_2 536.8, u_lane_3 494.1,
              u_lane_4 409.5, u_lane_5 416.8, u_lane_6 461.2, u_lane_7 482.2

The first ECO session read a routed hold slack of -256.2 ps at FF in
function, on 2,238 endpoints.

The cause is the trunk and the H-tree. On the path to lane 0, the hop from
the west arm's driver through the west tap takes 190.8 ps. The arm's net
carries the wide rule, but the router took it through every layer from M3 to
M7 (37 segments on M3, 30 on M4, 24 on M5, 36 on M6, 10 on M7), so its
extracted resistance is 5.5 kohm over about 131 um (42 ohm/um) against
51 fF, where the tree was balanced with M5's 19 ohm/um (about 2.5 kohm over
that length). The rule gives M6 a wide wire, but nothing keeps the net on M6
and M7. The trunk and H-tree need their routes held to M6 and M7 (or drawn
before the signal nets), and the tree balanced on that routing; until then
the top cannot meet hold or the insertion limit. The routed ECO sessions
were started on this route but not finished in the session, and GDS and
sign-off were not run.
