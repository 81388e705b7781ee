=======================================
Top run 10: clock tree and global route
=======================================

1 Run
=====

Run 10 took the top from synthesis through placement, its clock tree, hold
repair in both modes and global route, with the lane's placed views. The
symbol arbiter now clears its head payload from a registered copy of the
flush (commit 6b24b1b), which took clk_half at placement from +6.9 to
+13.3 ps. Detailed route was started and stopped unfinished (section 5).

2 Clock tree
============

The clock stage moves the root multiplexer, the top's dividers and the
registers on the root net to the centre of the eight lane clock pins
(274.5, 136.8 um) and puts a BUFx16f after the multiplexer, whose AO22 had
driven the root net with a 216 ps slew. Buffered trunks bring clk_core and
scan_clk down from the north edge, and a hand-built H-tree reaches the lane
clock pins. The SRAM clock pins are taken off before the tree builder runs
and joined to the nearest clk_qtr leaf net after it. Early subtrees are then
padded with BUFx4 chains to one target arrival.

The tree reaches the top's registers late and unevenly at SS:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8561    545.1    653.7    702.7
   clk_half   registers      4600    548.7    656.7    690.4
   clk_qtr    registers      3927    545.1    649.9    693.3
   -          lane_pins         8    653.1    677.4    686.3

The register trees take 450 to 500 ps below the root across the 550 um
strip, so insertion (703 ps on clk_core against 600 ps) and the top's
register spread (about 160 ps against 100 ps) both miss. The placed lane's
timing view has no clock tree, so the target took no lane insertion; the
routed lane's views give 183 to 276 ps at SS and were not used in this run.
Moving the enable gates up their branch trees, as the lane does, put long
wires on the upper nets (247 ps at FF on one) and is not used at the top.

3 Hold
======

Shift hold is repaired on the chain links alone. Repairing every shift
endpoint put buffers on function paths that the shift session does not
time, which cost up to 440 ps of clk_half setup at SS in a trial. Function
hold is repaired with the fast corner alone. A trial with both corners
loaded inserted 23,411 buffers and stopped at RSZ-0060 on misses that the
divided clocks' mixed latencies create.

========================  =====================  ==================
Stage                     Worst hold before      After
========================  =====================  ==================
shift, SS / FF            -99.3 / -125.5 ps      +13.9 / +0.5 ps
function at FF            -119.6 ps              +9.7 ps
========================  =====================  ==================

The two stages inserted 12,370 hold buffers (50,738 cells after them).

4 Global route
==============

The trial route of run 09 had left 99 to 109 gcells over capacity, mostly on
M2, M4 and M6 over the SRAMs and the centre gap, on the write bus. Over the
SRAMs M6 is the only horizontal layer, and its power straps take part of
each gcell row, so the flat 25% adjustment left two or three tracks there.
With 0.25 on M2 to M5 and 0.10 on M6 and M7 the trial route and the real
one have no overflow:

.. code-block:: text

   M2             1260541        250991           19.91%             0 /  0 /  0
   M6             2055046        464127           22.58%             0 /  0 /  0
   M7             3253982         53537            1.65%             0 /  0 /  0
   Total         10833834       1442882           13.32%             0 /  0 /  0

Timing at global route, from the two-corner session (so FF hold is not a
sign-off figure), is listed below.

======  =========  =========  ==========  ===========
Corner  Clock      WNS (ps)   TNS (ps)    Hold (ps)
======  =========  =========  ==========  ===========
SS      clk_core   +11.1      0.0         -91.7
SS      clk_half   -169.4     -6,872.4    -102.3
SS      clk_qtr    -122.9     -122.9      -83.8
FF      clk_core   +139.9     0.0         -12.0
======  =========  =========  ==========  ===========

Every failing path in the report (the worst ten of each clock) starts at
``rst_core_n``. Its input delay counts from the mean clk_core arrival, which
the lane pins and the late registers raise, and it ends on a clk_half
register of the symbol arbiter or the register bank, or on the ingress beat
register (clk_qtr), which the tree reaches earlier. After the clock tree the
worst of them had 126 ps from the port to the register, against about 290 ps
of logic and wire across the strip. The tree's spread, not the port budget,
is the first thing to fix.

.. image:: top-10_grt.png

5 Detailed route
================

Detailed route on four threads spent 8 minutes on pin access and reached
10% of the first iteration after 13 minutes. A first attempt also stopped
on DRT-0255 (no path for ``clknet_leaf_14_clk_qtr`` beside the SRAMs of pair
5). The run was stopped, so the routed ECO, fill, GDS and the top's sign-off
have not run.

6 Next
======

* register trees tapped from the H-tree by column, to bring insertion under
  600 ps and the top's spread under 100 ps
* the routed lane's views for the tree target and for timing
* detailed route on eight threads once setup is within reach
