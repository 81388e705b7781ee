=================================
Top run 13: the top routed to GDS
=================================

1 Run
=====

Run 13 rebuilt the top from its floorplan with the SRAMs on the M4 track
pitch (run top-12), on the routed views of run lane-10, and took it through
the clock tree, hold repair, global route and detailed route, then fill,
parasitics and GDS. Detailed routing ran alone on twelve threads, in 1 hour
14 minutes, and ended clean after seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15517.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1701.
   [INFO DRT-0199]   Number of violations = 1067.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 804028 um.
   Total number of vias = 532440.

An earlier start of the same route, on seven threads beside other jobs, was
stopped by the kernel's out-of-memory killer at 35 GB in use on the machine,
most of it two router-checker sessions on the lane, run beside it for a
diagnosis. The route itself peaked near 19 GB.

The three routed ECO sessions (function hold at FF, shift hold, setup and
hold at SS) were not run in this run. Their databases are copies of the
routed one, so the sign-off figures below are those of the route with the
hold repair made before it. The GDS leaves the SRAMs as empty cells, since
the kit ships no layout for them.

2 Figures
=========

Clock arrivals at SS are in ps (minimum, mean, maximum), and setup and hold
come from the flow's sessions with both corners loaded, whose fast-corner
hold is not the sign-off figure. They are listed below.

====================================  ======================  ======================
Figure                                Global route            Final, extracted
====================================  ======================  ======================
lane pins                             297.5 / 316.8 / 359.4   276.1 / 293.2 / 324.9
clk_core registers                    285.4 / 599.0 / 744.4  264.7 / 572.1 / 740.9
clk_half registers                    500.5 / 591.4 / 744.4   471.0 / 564.4 / 702.8
clk_qtr registers                     492.5 / 609.0 / 736.7   483.6 / 582.2 / 740.9
setup WNS at SS, core / half / qtr    0.0 / -47.0 / -5.2      0.0 / -48.5 / +19.7
setup TNS at SS, clk_half             -1,139.3                -1,228.2
hold at SS, core / half / qtr         -28.8 / -19.2 / -2.5    -26.4 / -40.6 / -3.5
====================================  ======================  ======================

The tree put 303 delay buffers on the top's register trees and hold repair
inserted 4,502 buffers in shift and 4,919 in function (12,129 together in
run top-11). Every setup miss on clk_half runs from ``rst_core_n`` through
three hold buffers (60 ps) into the symbol arbiter.

3 Sign-off
==========

The full ``signoff`` run on the final database, with the lane of run
lane-12, gave SIGNOFF FAIL with 19 checks passed (flow of commit e678e7d,
recorded in ``runs/signoff.csv``):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1116 s
   PASS  routing      5 of 5 items passed, 2244 s
   FAIL  drc          3 of 4 items passed, 2427 s
         fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (274.51, 274.89) in acq_top, (274.51, 275.40) in acq_top; stock blocks have none
   FAIL  slack        30 of 36 items passed, 1268 s
         fail hold/func/FF: -0.053364 ns (at least 0), u_scheduler/processing_view[15]$_DFF_P_/QN to u_status_queue/entries[4][15]$_DFFE_PP_/SI; 372 of 21370 endpoints miss, by 4.366 ns in all
   SIGNOFF FAIL acq_top (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, macros, drc, slack, clocks, electrical, levels

Every setup item passes (0 ps at SS and TT is time borrowed at a lockup
latch), as do lvs, routing, grid, ir, power (209.3 mW), crossings,
constrained, sdc, coverage and mutants. The misses and their causes are
the rows of ``signoff/pending`` that name run top-13. Two of the failed
checks are settled in the configuration since the run: ``structure``
(lockup latches, the constant AXI responses and the inputs that the
interface leaves unused, under ``[[allow]]``) and ``equiv`` (the lanes'
scan inputs, which the chains rewire, held at 0 with scan_en). A run of
those two checks alone then passed both. ``levels`` failed because the
lane's report then still said FAIL on its stale pending row; the lane's
second run says OPEN.

Hold misses at every corner, which the skipped ECO sessions are there to
repair, a clock tree whose spread inside clk_core is about 280 ps, and the
assertion that stops every gate-level run are the main work left.

4 Own checks on the routed hierarchy
====================================

The project's scripts ran on the final databases and the sign-off
netlists and parasitics of runs lane-12 and top-13. Flat timing takes each
mode and corner in an sta session of its own, with every lane instance on
its own parasitics. Its results are listed below (ps).

====================  =================================  ==================================
Session               Setup, clk_core / half / qtr       Hold, clk_core / half / qtr
====================  =================================  ==================================
func, SS              +72 / +107 / +166                  +41 / -41 / -4
func, FF              +164 / +136 / +160                 +10 / -53 / -28
shift, SS             +3,927 (scan_clk)                  -66 (scan_clk)
shift, FF             +4,170 (scan_clk)                  -76 (scan_clk)
====================  =================================  ==================================

From the same sessions, clk_core reaches its registers 741 ps after the
port at SS (limit 600 ps), clk_half 685 ps and clk_qtr 741 ps (limit
700 ps), with skews of 283, 214 and 270 ps inside the clocks and up to
333 ps between clk_core and a divided clock at flops that exchange data
(limit 100 ps). At FF the insertion is 475 to 485 ps and the skews 170 to
231 ps.

The scan flush passes on all 8 top chains (7,572 to 7,573 flops, in
Verilator) and on the lane's 4 chains (in Icarus). The four-state reset
simulation passes on both final netlists (12 top and 7 lane control
outputs known for 2,000 cycles). No cell is SLVT. The utilization check
fails as expected on the top: the lane is at 60.8% and the top at 44.5%,
against 52% at the start.

Idle power, from Verilator runs of the bench on both final netlists and
the TT parasitics, passes:

.. code-block:: text

   workload  total    44.308 mW  SRAMs   12.833 mW  standard cells    31.475 mW
   idle      total    17.018 mW  SRAMs   12.823 mW  standard cells     4.195 mW
   IDLE POWER PASS: idle 4.195 mW is 13.3% of the workload's 31.475 mW (limit 15%)

The workload figure averages the whole run, the time before every lane is
busy included.
