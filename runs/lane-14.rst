==================================================
Lane run 14: pin band, chains in leaf order, route
==================================================

1 Changes
=========

Run 14 takes the lane of section 11.5 of the specification (127.44 x
81.81 um, pins in the centre 34 um of the south edge) through routing, with
three changes made after run lane-13 left 3,936 tracks of global-route
overflow behind its pins:

* Global placement caps the cell density at 50% in a band 14 um high over
  the pin span and 16 um beyond each end of it (section 11.3). The cap is a
  partial blockage that exists for global placement alone.
* Once the tree is built, the scan chains are put in leaf order
  (section 16.1).
* ``clk_run``'s input delay counts from the ``clk_core`` pin instead of the
  mean register arrival (section 13.4).

The run is of the flow at commit ``44f0f2f``. Synthesis and the netlist are
those of run lane-13 (5,949.5 um2 of cells with scan flops, 58.7% of the
core).

2 Pin band
==========

Three placements were judged at global route after the tree and hold repair,
on four threads each, against run lane-13's placement at a density of 0.70:

=================================  =====================  ==========  ==================
Placement                          Shift / function hold  Overflow    SS setup, worst
=================================  =====================  ==========  ==================
none (run lane-13)                 1,920 / 31 buffers     3,936       -252.0 ps
band 14 um, margin 16 um, 50%      1,803 / 126            0           -32.3 ps
band 20 um, margin 20 um, 35%      3,159 / 84             0           -35.1 ps
no band, density 0.62              1,833 / 187            1,484       not run
=================================  =====================  ==========  ==================

The worst setup path of both banded placements was the same, ``clk_run``
into the root gate, and led to the budget change below. The first band was
kept, since it took fewer hold buffers. Before it, the rows behind the pins
held cells at 83% of their area (16 x 6 um bins); the global placer reads the
band as 427 um2 of fixed cells.

3 clk_run
=========

.. code-block:: text

   Startpoint: clk_run (input port clocked by clk_core)
   Endpoint: u_clocks/u_root_gate/u_icg
                         337.9  337.9   clock network delay (propagated)
                         600.0  937.9 ^ input external delay
                                969.9   data arrival time
                          20.4 1020.4   clock network delay (propagated)
                                -32.3   slack (VIOLATED)

The root gate is clocked at the pin edge, while the delay counted from the
registers' mean arrival, 318 ps later. Counted from the pin, as the
specification now gives it, the gate keeps 370 ps.

4 Chains in leaf order
======================

The chains are stitched at global placement, before the tree exists. After
the tree, each run of directly linked flops is ordered leaf by leaf:

.. code-block:: text

   [INFO FLW-0167] 7 chain runs of 6674 flops put in leaf order, leaf changes along the chains 3318 -> 489

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
leaf changes along the chains           3,318         489
shift hold endpoints, placed estimate   1,349         488
shift hold buffers                      1,803         799
function hold buffers                   126           101
chain links over 20 um                  20            34
chain wire (links, Manhattan)           14.0 mm       14.8 mm
======================================  ============  ============

The first version ended a run wherever its tour of the leaves ran out, and
one output gate was then fed over 91 um (design review row 27). The flop
nearest the run's exit now comes last.

5 Tree, global route and route
==============================

The leaves were balanced from 266.8 to 330.9 ps to 300.9 to 338.6 ps at SS
by the placement estimate, with 360 delay buffers. The global route after
hold repair has no overflow on any layer, and its SS setup estimate is
positive on every clock:

.. code-block:: text

   Total          1168041        265787           22.75%             0 /  0 /  0

   corner clock             wns          tns       hold
   SS     clk_core         29.3          0.0       -5.9
   SS     clk_half         37.8          0.0       27.6
   SS     clk_qtr           5.2          0.0      -18.7

The hold figures of this two-corner session carry the slow latency of the
divided clocks at the fast corner, and the routed ECO sessions repair hold
one corner at a time. Detailed routing on eight threads took 25 minutes and
ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11139.
   [INFO DRT-0199]   Number of violations = 1250.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 0.

The shift ECO session read -1.7 ps of routed hold and added 98 buffers.
The function session at FF read +9.0 ps and made no edit. The slow session
read -1.6 ps of setup at SS, on the read address ``rd_address[6]`` into its
output port, swapped one cell to LVT, and routed every net again on its
guides (25 minutes each for the two sessions that edited).

6 Sign-off
==========

The first ``signoff`` run failed only ``record``, because ``runs/signoff.csv``
still held run lane-12's figures (power 19.98 mW, 26,468 timed endpoints,
151.5 mm of wire). With the figures of this run recorded, a second full run
gave:

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

===========================================  =====================  =====================
Figure                                       Run lane-12            Run lane-14
===========================================  =====================  =====================
die                                          120.96 x 86.40 um      127.44 x 81.81 um
utilization of the core                      60.8%                  61.2%
setup, func at SS / TT / FF                  +15.3 / +133.3 / +182.2  +15.6 / +103.9 / +155.3 ps
hold, func at SS / TT / FF                   +13.0 / +12.0 / +9.1   +32.4 / +16.3 / +9.0 ps
hold, shift at SS / TT / FF                  +16.7 / +14.2 / +9.1   +20.2 / +13.9 / +8.5 ps
clock arrival (mean), clk_core at SS         not recorded           282.1 ps
clock skew / port skew                       not recorded           53.0 / 22.5 ps
clock pin slew                               not recorded           47.6 ps
``rtl``                                      546 registers open     pass (6 of 6)
power, workload window                       19.98 mW               21.22 mW
static IR drop                               not recorded           0.22% (1.54 mV)
router violations, DRC, LVS                  0, clean, clean        0, clean, clean
===========================================  =====================  =====================

The scan shift simulation passes on the routed lane (four chains of 1,668
and 1,669 flops, every bit out as sent). The other own checks read both
levels and were not run on this lane alone.

The pictures ``lane-14_place.png`` and ``lane-14_route.png`` show the placed
and the routed lane, the pin edge at the bottom. Standard cells are coloured
by module: accumulators red, segment sums light red, sample window pink,
peak search purple, the rest of the search lavender, read port cyan, sample
fetch blue, estimator green, tracker olive, packer orange, control brown,
clock control black, and buffers, the tree and other cells grey.
