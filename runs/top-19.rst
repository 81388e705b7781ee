==================================================================
Top run 19: column taps on lines from the divider, trunk arcs per corner
==================================================================

1 Changes
=========

Run 19 builds the top's tree, hold repair and route on run top-18's
placement, with the flow of commit ``2bdea6d`` on the views of run
lane-15. Against run top-18 it changes:

* The nets on the trunk's rule get their wire and driver arcs for each
  corner without derates, and the slews at their loads, from the wide
  wire's estimate, before each measurement of the tree stage (design
  review rows 42 to 44).
* The column taps of ``clk_half`` and ``clk_qtr`` hang on a line of buffers
  west and east of the divider, one buffer at each column, instead of the
  paired join that reached every tap over a wire as long as the way to the
  die's edge (section 12.1 of the specification).

2 Clock tree
============

.. code-block:: text

   [INFO FLW-0309] 20 clock gates moved up their trees, 235 delay buffers behind them
   [INFO FLW-0305] lane pins at 241.2 ps, lane insertion 267.4 ps, top registers 116.3 to 563.7 ps, target 508.6 ps
   [INFO FLW-0306] 486 delay buffers, top registers 239.0 to 556.5 ps, lane pins at 241.2 ps
   [INFO FLW-0308] 23 lockup latches on their flops' leaves, 87 leaf delay buffers, top registers 475.8 to 539.9 ps
   [INFO FLW-0312] 16 SRAM clocks moved ahead of their leaves by 45.9 to 180.1 ps

With the corrected trunk arcs the lane pins read 241.2 ps (253.9 ps in run
top-18) and the target 508.6 ps. Before padding the latest top register
comes at 563.7 ps, 69.6 ps earlier than with the paired join, and after
the leaves are balanced the top's registers lie 32.8 ps before to 31.3 ps
after the target (run top-18: 29.5 ps before to 99.1 ps after). After the
setup repair and detailed placement that end the stage:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    471.5    504.8    568.9
   clk_half   registers      4598    478.5    503.7    542.8
   clk_qtr    registers      3894    471.5    506.1    568.9
   -          lane_pins         8    237.2    237.6    237.8

Hold repair at the fast corner added:

=====================  ===========  ===========  ===========
Session                Run top-17   Run top-18   Run top-19
=====================  ===========  ===========  ===========
shift                  342          345          383
function               210          737          219
=====================  ===========  ===========  ===========

The last step of the stage moves each SRAM clock up its leaf's buffer
chain, and with the lines those chains are the padding chains of the near
columns: 9 of the 16 SRAM clocks land on single BUFx4 in them, and on
``clk_qtr`` column 3 one such stage takes 95 ps instead of 27 ps. That step
takes the latest register from 539.9 to 568.9 ps, and with the SRAM clock
pins taken off, a test session on this tree reads the registers at 431.3
to 539.6 ps (design review row 47, a reading made after this run's route
had started).

A trial on this placement, dropped before the route, copied every clock
gate with more than 16 registers (92 gates, 379 copies) so that each copy
drives one leaf cluster. The copies moved up to the column trees' leaves
and loaded them, and the tree stage ended with the top's registers at
476.4 to 642.4 ps against 494.0 to 622.6 ps without copies (paired join,
first form of the trunk arcs), so the copies were not kept.

The first start of the shift session stopped with FLW-0319: mode shift
disables the root multiplexer's ``clk_core`` input by case analysis, so
that arc has no delay to read. A disabled cell arc is now skipped and
counted (commit ``2bdea6d``).

A second trial on this placement let the SRAM step pass over nets driven
by a delay-chain buffer (BUFx4) on its way up the leaf's chain. The tree
stage then ended with the top's registers at 471.5 to 552.9 ps (568.9 ps
without it), but 4 of the 16 SRAM clocks stayed on their leaves with no
lead, since every net within their reach was a chain net, and one moved
222.2 ps ahead. An SRAM clocked with its registers needs hold buffers on
its inputs again (section 12.1), so the change was not kept; the SRAM
step must run before the padding or be padded itself.

3 Global route
==============

The spine of 1,772 nets was routed alone (1,227 in run top-18: the lines
of column buffers and the padding add spine nets), 5,354 gcells of M6 and
M7 kept tracks for it, and the signal nets were routed in 30 rounds. Two
tracks of overflow remain, one on M2 and one on M6, as in run top-18. On
the global route's parasitics at SS:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    483.3    516.9    634.5
   clk_half   registers      4598    488.7    516.9    625.4
   clk_qtr    registers      3894    483.3    516.6    634.5
   -          lane_pins         8    247.1    249.0    251.2

=========================================  ============  ============  ============
Figure, SS, global route                   Run top-17    Run top-18    Run top-19
=========================================  ============  ============  ============
lane pins                                  286.6-293.9   246.9-250.4   247.1-251.2
top registers, mean                        571.0         522.6         516.9
top registers, latest                      710.1         767.6         634.5
registers after 580 ps                                                 62
worst setup, ps                            -229.0        -343.0        -276.3
worst hold, ps                             -18.9         -33.4         -3.9
=========================================  ============  ============  ============

The lane pins come 11 ps after the tree's estimate of the wide rule and
within 4.1 ps of each other, and the lanes' registers sit about
249 + 259 = 508 ps from the port, 9 ps before the top's registers on
average. The 62 registers after 580 ps hang on padded column leaves and
on two leaves of the descriptor queue's tree, between x = 158 and 261 um
in the strip's middle, at 590 to 634.5 ps. The worst setup path is a
lockup latch's long chain link into ``u_clocks/phase[0]`` (859 ps of slew
at its output), which the slow ECO session is to repair.

4 Detailed route
================

Detailed routing on six threads took 1 hour 16 minutes (peak 17.0 GB) and
ended clean, with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22495.
   [INFO DRT-0199]   Number of violations = 4090.
   [INFO DRT-0199]   Number of violations = 379.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1154343 um.

Timed at SS on the parasitics that the first ECO session's extraction
writes from the routed database (``flow/common/extract.tcl``), the clock
network reads:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    480.4    518.6    636.4
   clk_half   registers      4598    485.0    518.7    636.4
   clk_qtr    registers      3894    480.4    518.4    619.4
   -          lane_pins         8    252.5    258.1    265.1

=========================================  ====================  ====================
Figure, SS, routed and extracted           Run top-17            Run top-19
=========================================  ====================  ====================
lane pins                                  299.3 to 314.2 ps     252.5 to 265.1 ps
top registers                              550.9 to 764.1 ps     480.4 to 636.4 ps
top registers, mean                        604.0 ps              518.6 ps
lanes' registers, mean (pins + 259 ps)     about 566 ps          about 517 ps
=========================================  ====================  ====================

The top's registers now average the lanes' registers to within 2 ps, and
the latest comes 119 ps after them, on the leaves that row 47 traces.

The routed layers of the 56 nets on the trunk's rule were read from a DEF
of the routed database: 553.6 um on M6 and 497.0 um on M7, 174.4 um on M3
and about 41 um each on M4 and M5. The trunk from the north edge into the
root multiplexer (``clk_core_trunk_net_0``) runs 129.7 um on M7 (130.3 um
on M5 in run top-17), and the west and east tap nets run 125.0 and
121.1 um on M6 with 177.3 and 172.7 um on M7, so design review row 41 is
met for ``clk_core``. The ``scan_clk`` trunk into the multiplexer runs
130.6 um on M3. The routed register trees' layer mix gives 27.5 ohm/um and
0.166 fF/um (``scripts/clock_wire_mix.py``), against the 26.3 ohm/um and
0.166 fF/um of run top-17 that the tree stage used.

Timed at FF in mode ``func`` on the same parasitics, 96 hold endpoints miss
before any ECO (147 in run top-17), the worst at -95.1 ps (-137.3 ps),
from ``desc_data`` into the descriptor queue, whose registers are clocked
at 425.1 ps against the ports' reference of 271.6 ps.

The routed ECO sessions, the final views, GDS and sign-off of this run
have not been run.

5 Picture
=========

``top-19_route.png`` shows the routed top's cells: the eight lanes in blue,
the 16 SRAMs in dark grey, the slot pairs' cells in green, the clock control
in black and the other standard cells in light grey.
