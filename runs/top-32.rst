=====================================================================
Top run 32: lane run enables placed beside their lanes (trial)
=====================================================================

1 Changes
=========

Run 32 follows the review of run top-31 (design review row 68): the
``lane_clk_run`` registers stay on the balanced tree, and each is placed
beside its lane's ``clk_run`` pin, so that the long wire falls on its
input side. After global placement, a scratch copy of the placement
stage put ``u_clocks/lane_clk_run[k]`` two rows into the strip at the x of
lane k's pin (for example lane 0 at 64.9 um, lane 3 at 457.5 um); resizing
and detailed placement then ran as in the flow, on run top-23's floorplan,
on four threads. The clocks are ideal at this stage, so only the data
paths differ.

2 Results
=========

Setup slack at SS from each register to its lane's ``clk_run`` pin, on
the placement's estimate, in ps:

=========================  =====  =====  =====  =====  =====  =====  =====  =====
Placement                  0      1      2      3      4      5      6      7
=========================  =====  =====  =====  =====  =====  =====  =====  =====
run top-23 (clock control) 526.8  654.0  577.5  443.9  530.8  536.7  615.8  462.3
beside the lane (run 32)   551.4  655.0  658.5  385.6  350.0  641.6  532.9  357.2
=========================  =====  =====  =====  =====  =====  =====  =====  =====

The global route without rounds overflowed 16,285 edges against 16,048.

3 Outcome
=========

Moving the registers alone does not shorten the paths: the inverter and
buffers between each register and its pin, which resizing places, stay
by the clock control, and lanes 3, 4 and 7 lost 58 to 181 ps. The trial is
not taken into the flow; the path needs its inverter placed with the
register, or the lane's input buffer (186 ps in flat timing) counted, and
it was not carried further in this session. Design review row 64 stays
open.
