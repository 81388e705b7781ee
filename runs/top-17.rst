==================================================================
Top run 17: the spine routed first, on the lane of run lane-15
==================================================================

1 Changes
=========

Run 17 builds the top from synthesis with the flow of commit ``bba95bf``
on the early views of run lane-15, whose leaf chains are of BUFx6f. The
build folder of run top-16 was lost before its global route ended, so this
is the first route of the spine-first global route (section 12.1 of the
specification). Against run top-16 it changes:

* The global route routes the clock spine alone, then the signal nets
  with the spine set aside and a share of the M6 and M7 tracks along it
  kept free (commit ``ebeb580``).
* The tree and the hold stages estimate clock wires with M6's resistance,
  where the spine routes. Run top-16 built the tree on M5's 19 ohm/um
  and repaired hold on the platform's 51 ohm/um, so the hold stages timed
  the long H-tree on wires of 2.7 times the resistance that the tree stage
  had balanced.

The trunk's wide rule has not taken effect in this run either (design
review row 37): the trunk and the H-tree are drawn at the minimum width
with the default spacing.

2 Clock tree
============

.. code-block:: text

   [INFO FLW-0307] 19 trunk and H-tree nets on the wide rule
   [INFO FLW-0309] 2 clock gates moved up their trees, 140 delay buffers behind them
   [INFO FLW-0305] lane pins at 281.7 ps, lane insertion 267.4 ps, top registers 122.9 to 602.0 ps, target 549.0 ps
   [INFO FLW-0306] 411 delay buffers, top registers 278.3 to 594.9 ps, lane pins at 280.7 ps
   [INFO FLW-0311] 24 chain runs of 8474 flops put in leaf order, leaf changes along the chains 5144 -> 1155
   [INFO FLW-0308] 23 lockup latches on their flops' leaves, 159 leaf delay buffers, top registers 517.2 to 586.8 ps
   [INFO FLW-0312] 16 SRAM clocks moved ahead of their leaves by 110.0 to 174.5 ps

With the M6 estimate the lane pins come at 281.7 ps instead of 314.0 ps
(run top-16), and the target falls from 585.9 to 549.0 ps, 4.5 ps of it
from the lane's shorter insertion (267.4 against 271.9 ps). The top's
registers end 37.8 ps past the target at the latest, against 29.7 ps in
run top-16.

Hold repair at the fast corner then added the following buffers:

=====================  ===========  ===========
Session                Run top-16   Run top-17
=====================  ===========  ===========
shift                  472          342
function               1,366        210
=====================  ===========  ===========

3 Global route
==============

The spine of 1,613 nets was routed alone, and 4,822 gcells of M6 and M7
kept tracks for it while the signal nets were routed in 30 rounds. The
second pass took 1 hour 31 minutes on six threads and left 4 tracks of
overflow (2 on M4, 2 on M6):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1714808        543321           31.68%             1 /  0 /  2
   M7             2922625        326130           11.16%             0 /  0 /  0
   Total          8362894       1991693           23.82%             2 /  0 /  4

Timed on the global route's parasitics at SS, the lane pins stayed within
7.3 ps of each other and about 9 ps after the tree's estimate:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    530.0    571.0    710.1
   clk_half   registers      4598    530.0    569.5    710.1
   clk_qtr    registers      3894    542.3    572.6    640.5
   -          lane_pins         8    286.6    289.3    293.9

The lanes' registers sit about 289 + 259 = 548 ps from the port, the lane
pins plus the mean of the final lane view's clock tree paths. The top's
registers come 22 ps later on average, and 114 of them after 615 ps. Those
lie in the strip's middle (x from 159 to 420 um, y from 105 to 175 um), on
16 leaves, and the latest, 10 registers at up to 710.1 ps, hang on the
descriptor queue's gated tree (``clkbuf_3_1__f_u_descriptor_queue/_0655_``).

On these parasitics the worst setup path of ``clk_core`` runs from a scan
lockup latch over a long chain link (888 ps of slew at its output,
-229.0 ps), and the next from ``u_clocks/lane_rst_qtr_n[0]`` through
placement buffers to a lane's reset pin (-188.4 ps), slow for the same
reason. The global route stage repairs nothing, and the slow ECO session
repairs slew and setup after routing.

4 Detailed route
================

Detailed routing on seven threads took 1 hour 48 minutes (peak 17.1 GB),
beside the lane's routing and sign-off, and ended clean, with no antenna
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22806.
   [INFO DRT-0199]   Number of violations = 4387.
   [INFO DRT-0199]   Number of violations = 327.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 46.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1159924 um.

Timed at SS on the parasitics that the first ECO session extracted from
the routed database, the clock network reads:

.. code-block:: text

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    550.9    604.0    764.1
   clk_half   registers      4598    556.0    608.5    764.1
   clk_qtr    registers      3894    561.6    598.7    665.5
   -          lane_pins         8    299.3    307.0    314.2

=========================================  ====================  ====================
Figure, SS                                 Run top-15, routed    Run top-17, routed
=========================================  ====================  ====================
lane pins                                  409.5 to 536.8 ps     299.3 to 314.2 ps
spread at the lane pins                    127.3 ps              14.9 ps
top registers                              607.0 to 1,172.3 ps   550.9 to 764.1 ps
=========================================  ====================  ====================

The routed lane pins come 17 ps after the global route's estimate and
within 14.9 ps of each other, so the spine held its balance through
detailed routing. The whole network is slower than the tree's estimate,
and the top's registers now come about 38 ps after the lanes' registers
on average (about 307 + 259 = 566 ps against 604.0 ps), with the gated
subtrees in the strip's middle latest.

The routed wires of the 60 nets on the trunk's rule were read from the
database: the H-tree runs on M6 and M7 as intended, but the trunk from the
north edge into the root multiplexer (``clk_core_trunk_net_0``) runs
130.3 um on M5, and the west tap net 88.2 um on M5 beside 87.9 um on M7,
where the east tap net has 175.2 um on M7. Their global route guides are
on M5 already: the router holds only the nets that it counts as clock nets
to the clock layers, and the trunk into the multiplexer's data input is
not one of them. The global route's first pass is to close the signal
layers to the spine.

5 Routed ECO
============

The function hold session at FF read the routed hold before repair:

.. code-block:: text

   corner clock             wns          tns       hold
   FF     clk_core        102.0          0.0      -41.5
   FF     clk_half          0.0          0.0     -137.3
   FF     clk_qtr         132.6          0.0      -53.6

   [INFO RSZ-0046] Found 362 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10 hold buffers.

A separate timing session at FF on the same parasitics counts 147 hold
endpoints below zero, and shows where the worst come from:

.. code-block:: text

   Startpoint: desc_data[32] (input port clocked by clk_half)
   Endpoint: u_descriptor_queue/entries[30]$_DFFE_PP_
                  345.5  345.5   clock network delay (propagated)
                   0.0  345.5 v input external delay
                        406.5   data arrival time
                  530.3  530.3   clock network delay (propagated)
                       -137.3   slack (VIOLATED)

   Startpoint: u_clocks/reset_count[1]$_SDFFE_PP1P_
   Endpoint: u_clocks/reset_count[0]$_SDFFE_PP1P_ (scan input)
                  297.6  297.6   clock network delay (propagated)
                  400.6  400.6   clock network delay (propagated)
                        -41.5   slack (VIOLATED)

The descriptor queue's input budget counts from the ports' reference
arrival (345.5 ps at FF), while its registers hang on the late gated tree
seen at SS (up to 764.1 ps there, 530 to 548 ps here), so its inputs miss
hold by up to 137 ps; and two reset counter flops in the clock control lie
on branches 103 ps apart. Both are faults of the tree, not of the data
paths, and hold buffers on these paths would only hide them.

The session then released the nets of 1,163 edited and neighbouring
cells, and its incremental global route ran on one thread for 68 minutes
without an end; it was stopped. A copy of the session with the
incremental route limited to three rounds, congestion allowed, finished
that route in 207 s, with 71 tracks of overflow among the 861 nets that it
routed: the spine and the signal nets were routed apart, and together they
leave overflow that the incremental route cannot clear. The ECO sessions
now limit it so (commit ``c76b335``), and ``make`` ran them again from the
routed database.

Run again with the limit, the function hold session at FF made the same
edits (494 cells added, resized or moved, 10 of them hold buffers) and
routed the 1,176 released nets clean in 1 hour 7 minutes on seven threads
(11,390 router violations in the first pass, none after 12). Timed at FF
on the parasitics that the shift session extracted from its database, 7
hold endpoints remain below zero, the worst in the descriptor queue:

.. code-block:: text

   Startpoint: u_descriptor_queue/entries[14]$_DFFE_PP_
   Endpoint: u_descriptor_queue/entries[23]$_DFFE_PP_
                        -32.8   slack (VIOLATED)
   Startpoint: desc_data[10] (input port clocked by clk_half)
   Endpoint: u_descriptor_queue/entries[64]$_DFFE_PP_
                        -13.4   slack (VIOLATED)
   Startpoint: u_pair_6/sram_write_low[93]$_DFFE_PP_
   Endpoint: u_ingress/write_high[23]$_DFF_P_
                        -22.4   slack (VIOLATED)

   clock      sinks         count      min     mean      max
   clk_core   registers      8521    553.2    606.6    764.5
   clk_half   registers      4598    558.6    611.0    764.5
   clk_qtr    registers      3894    564.1    601.4    668.6
   -          lane_pins         8    304.1    311.0    317.3

The shift session then read shift hold at -9.3 ps (SS) and -32.8 ps (FF)
on 8 endpoints, added 15 hold buffers, released 97 nets and routed them
clean. The slow session read 3,471 slew misses and setup at -236.1 ps,
and its repair found 1,133 slew and 11 capacitance violations on the
global route's parasitics, resized 413 cells and added 466 buffers on 924
nets. It released 5,101 nets of 2,988 cells, and its incremental global
route, held to three rounds with congestion allowed, ended with congestion
(GRT-0115). Detailed routing of those nets took 1 hour 4 minutes on seven
threads and ended clean. The final database was then written with its
views, fill and GDS.

6 Sign-off
==========

``signoff run signoff/acq_top.toml -j 6`` on the final database (43
minutes) gave SIGNOFF FAIL: 21 checks pass, among them ``equiv``,
``lvs``, ``ir``, ``sdc``, ``constrained``, ``routing``, ``mutants`` and the
die, and ``drc`` with no marker outside the rules that stock blocks
break. The failures, with their worst figures:

=================================  =====================================================
Check                              Figure
=================================  =====================================================
setup, func, SS / TT / FF          -339.1 / -97.0 / -54.6 ps (62 / 2 / 1 endpoints)
hold, func, TT / FF                -30.2 / -56.7 ps (2 / 6 endpoints)
hold, shift, SS / TT / FF          -17.6 / -52.0 / -73.0 ps (8 / 12 / 53 endpoints)
data slew at SS                    1,895 pins over 320 ps, worst 1.931 ns
capacitance                        4 pins, worst 113.6 fF against 92.16 fF
port skew, clk_half                147.9 ps at SS (limit 100 ps)
clock slew at TT                   423.8 ps (limit 60 ps), 402 of 8,521 clock pins
gate-level runs                    every case stops on the lane's assertion
                                   at acq_search.sv line 173
record                             figures differ from run top-13's
=================================  =====================================================

Five rows of ``signoff/pending`` matched nothing and are removed: the
M7.W.3 marker on ``clk_core``'s pin, the die-area goal, the scan outputs'
port buffers, ``rtl`` and the lane abstract now pass. Power reads
225.4 mW (220.0 mW of it the lanes and SRAMs as their views state) and the
static drop 1.17% (8.2 mV) against 1.5%.

The slews and the setup misses at SS come from the slow ECO session. Its
new buffers' nets were routed along detours that its bounded incremental
global route left: the net from ``load_slew12071`` (x = 283 um) to
``place7504`` (x = 153 um) and an AND gate between them, 131 um apart on
one row, was routed over 687 um, 389 um of it on M7, and its driver
carries 113.6 fF. Bounding the incremental route (commit ``c76b335``) ended
the hour-long route of section 5 but let it leave congestion on the
signal nets; the slow session's repair therefore needs a route that clears
its overflow, or repair before the global route, in a later run. The hold
misses and the port skew come from the descriptor queue's late gated tree
(section 4). The worst clock slew is at a leaf of that tree: its net
(``clknet_3_1__leaf_u_descriptor_queue/_0655_``) joins 10 registers within
51 by 3 um and is routed over 318 um, 169 um of it on M7. The other 401
clock pins over the limit are not yet traced.

The build ran as ``make signoff`` orders it, from an empty build folder:
the lane through placement (5 minutes), then the lane's back end, views and
picture beside the top's synthesis, placement, tree, hold repair, global
route and detailed route, which ended 4 hours 4 minutes later. The top's
routed ECO sessions, final views and GDS follow in ``make signoff``; the
first ECO session's incremental global route ran for 68 minutes on one
thread before it was stopped (section 5).

The project's flat timing (``make flat-timing``) read both netlists and
their sign-off parasitics, with run lane-15's lane:

.. code-block:: text

   FLAT FAIL func SS: setup/hold slack clk_core -190/23 ps, clk_half -339/11 ps, clk_qtr -181/25 ps
   CLOCK FAIL SS: clk_core insertion 762 ps, skew 297 ps, clk_half insertion 762 ps, skew 210 ps, clk_qtr insertion 674 ps, skew 209 ps, clk_core to clk_half skew 112 ps, clk_half to clk_core skew 85 ps, clk_core to clk_qtr skew 47 ps, clk_qtr to clk_core skew 92 ps (limits 600/700 ps, 100 ps)
   FLAT FAIL func FF: setup/hold slack clk_core 97/2 ps, clk_half 47/-57 ps, clk_qtr -66/10 ps
   CLOCK FAIL FF: clk_core insertion 547 ps, skew 233 ps, clk_half insertion 547 ps, skew 182 ps, clk_qtr insertion 465 ps, skew 151 ps, clk_core to clk_half skew 69 ps, clk_half to clk_core skew 95 ps, clk_core to clk_qtr skew 54 ps, clk_qtr to clk_core skew 56 ps (limits 600/700 ps, 100 ps)
   FLAT FAIL shift SS: setup/hold slack scan_clk 3580/-22 ps
   FLAT FAIL shift FF: setup/hold slack scan_clk 4029/-80 ps

The insertion of 762 ps is the descriptor queue's latest leaf (the same
figure as the top's own latest register at SS), and the skew within
``clk_core`` runs from the lanes' earliest registers to it.

The other own checks passed on the same netlists (``make -k reset-sim
slvt-share utilization scan-sim idle-power``): four-state reset at both
levels, no SLVT cell, utilization 61.6% in the lane and 54.6% in the top,
all 8 top and 4 lane scan chains flushed bit for bit, and idle power of
4.950 mW, 2.7% of the 182.1 mW of the window in which all eight lanes are
busy (14.3% of the whole workload run's average of 34.7 mW).

7 Trials on the tree and hold database
======================================

Two changes were tried on a copy of this run's database after hold repair,
in a separate build folder, with the flow otherwise unchanged:

* The trunk's rule written as layer and value pairs (M6 at 0.16 um with
  0.072 um spacing, M7 at 0.032 um with 0.064 um), read back before use
  (design review row 37). The tree stage then reports no ODB warning, and
  its estimate is unchanged, since the clock wire estimate does not read
  the rule. The global route (30 rounds for the signal nets) left 6 tracks
  of overflow, all on M6, and on its parasitics at SS:

  .. code-block:: text

     clock      sinks         count      min     mean      max
     clk_core   registers      8521    518.3    558.9    779.5
     clk_half   registers      4598    518.3    558.7    779.5
     clk_qtr    registers      3894    527.4    559.0    618.4
     -          lane_pins         8    247.0    248.8    250.6

  The lane pins come 40 ps earlier than without the rule and within
  3.6 ps of each other, and the trunk's and the tap nets' guides lie on M6
  and M7. The tree was balanced for lane pins at 281.7 ps, so the top's
  registers would now come about 50 ps after the lanes' registers: the
  tree stage must estimate the wide wire before the rule is routed. The
  lane pins plus the lane's latest register (284.7 ps) would give about
  535 ps, about 562 ps with the 5% late derate, inside the 600 ps limit.
* With that rule, the spine's pass of the global route closed to every
  layer but M6 and M7 (design review row 41). The router stopped in that
  pass with ``GRT-0229`` (a vertical gcell edge used 902 times against its
  limit of 800), so the trunk must be held to the clock layers another way.

8 Picture
=========

``top-17_route.png`` shows the routed top's cells: the eight lanes in blue,
the 16 SRAMs in dark grey, the slot pairs' cells in green, the clock control
in black and the other standard cells in light grey.
