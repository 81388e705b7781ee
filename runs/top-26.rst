=====================================================================
Top run 26: clock leaves routed from M4, global route trial
=====================================================================

1 Changes
=========

Run 26 is a trial of the global route stage alone, on run top-23's tree
and hold repair (``4_3_hold.odb``), which run top-24 shares.
It holds the clock leaves to M4 and up while the spine and leaves are
routed (``TOP_LEAF_MIN_LAYER = M4``, commit ``3932613``), and leaves the
signal nets on M2 to M7.

Extracted on run top-24's route, 214 clock pins miss the 60 ps slew limit
at TT, on 23 leaf nets whose drivers switch in 8 to 63 ps. Their guides run
on M2 and M3, since the leaves took the signal layers (design review row
63). The stage ran on two threads beside run top-25's detailed route.

2 Spine and leaf pass
=====================

The spine and leaf pass was first run alone from both floors, on run
top-24's database after its hold repair on the global routes
(``5_1_hold.odb``, the same tree), and clock pin slews were read on its
routes' estimate at TT:

.. code-block:: text

   LEAF floor M2: 400 leaves, clock pins over 60 ps at TT 260, worst 129.824493;
     leaf guides by layer M1 3804 M2 5833 M3 2813 M4 206 M5 137 M6 44
   LEAF floor M4: 400 leaves, clock pins over 60 ps at TT 62, worst 86.101685;
     leaf guides by layer M1 3804 M2 3804 M3 3804 M4 5916 M5 2745 M6 49

3 Global route
==============

The complete stage took 1 hour 12 minutes on two threads. Both global
routes were timed by the same script on their own parasitics:

=========================================  ==============  ==============
Figure, global route                       Leaves from M2  Leaves from M4
                                           (run top-23)    (run top-26)
=========================================  ==============  ==============
overflow                                   2 tracks (M4)   none
wire length                                1,252,915 um    1,238,931 um
gcells keeping tracks for clock nets       8,645           17,717
clock pins over 60 ps, TT                  261             60
worst setup, func at SS                    -190.7 ps       -267.1 ps
total negative setup, func at SS           -372.5 ps       -977.2 ps
slew misses, SS                            2,940           2,749
capacitance misses                         1               5
=========================================  ==============  ==============

The remaining clock slew misses are on a BUFx4 that drives 14 registers
(72.4 ps at its own output), on two clk_half column tap nets and on the
descriptor queue's leaves, which span up to 62 x 42 um. The worse setup
comes from the clock control, whose nets detour further in the crowded
centre: ``u_clocks/phase[1]`` into clk_qtr's gate enable misses by
267.1 ps (-29.4 ps from M2) through a NOR2x1 on 49 fF with 620 ps of slew.
These paths are repaired on the global routes in the flow (run top-24: to
0.0 ps), and their launch latency is the larger cause (design review row
64).

4 Not run
=========

The repair on the global routes, the hold stages, the detailed route and
sign-off were not run on this global route. The flow takes the leaves from
M4 from commit ``3932613``.
