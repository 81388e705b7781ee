=====================================================================
Top run 27: the ECO-edited top routed again from the start
=====================================================================

1 Changes
=========

Run 27 starts from run top-25's first two routed ECO sessions
(``5_3_eco_slow.odb`` and ``5_4_eco_hold.odb``, made on run top-24's
detailed route) and runs the stages of commits ``fe17fff`` to ``18a3ce5``
after them:

* the shift session (``5_5_eco_shift``) now ends, as the first two do, at
  the incremental global route of its edits;
* the edited top is routed globally from the start by the global route
  stage, spine and leaves first, with every wire destroyed
  (``5_6_eco_grt``), and detailed-routed whole (``5_7_eco_route``), in
  place of run top-25's detailed route on the sessions' own bounded
  incremental guides (design review row 65);
* the setup misses that this route leaves are repaired at SS by swaps from
  RVT to the LVT cell of the same function and drive, and the drivers of
  pins over the slew limit swap likewise (``5_8_eco_vt``); the kit's two
  cells have the same outline and pins, so no wire changes. A hold guard
  then reads function hold at FF and shift hold at SS and FF, each in a
  session of its own, and puts a swapped cell back to RVT where a path
  through it has less than 5 ps of hold slack.

The global route stage of this flow holds the clock leaves to M4 and up
(commit ``3932613``, judged on a global route in run top-26), so this is
the first detailed route with that rule. The run was made in a second
build folder whose stages up to run top-24's detailed route predate that
rule; ``make`` from a clean checkout routes the first global route with it
too. The stages ran on seven threads and the detailed route on twelve.

2 ECO sessions and global route
===============================

The shift session repaired as run top-25's had (``-41.4`` to ``+10.0`` ps
at FF, 84 buffers, 294 port-fed D pins in scope). The global route from
the start took 53 minutes:

.. code-block:: text

   [INFO FLW-0325] 680936 guides of an earlier global route cleared, 42098 nets' wires destroyed
   [INFO FLW-0323] 1772 clock spine nets and 400 leaves routed alone, 71653 guides
   [INFO FLW-0324] 17703 gcells keep tracks for the clock nets
   M6             1711379        552483           32.28%             1 /  0 /  3
   [INFO GRT-0018] Total wirelength: 1261954 um
   [INFO GRT-0303] Global routing runtime = 00:53:17

On the global route's parasitics at SS the detailed route stage read a
worst setup slack of -0.2 ps (run top-24's new global route: -110.9 ps).

3 Detailed route
================

.. code-block:: text

   violations by iteration: 22115 3961 3099 532 108 63 30 24 18 5 5 0
   Total wire length = 1167637 um.   (run top-25: 1163535 um, run top-24: 1160196 um)
   Total number of vias = 666661.
   [INFO DRT-0267] cpu time = 09:56:15, elapsed time = 01:08:21

The detailed route of the whole top ended clean in 1 hour 8 minutes on
twelve threads (run top-25, on the incremental guides: 3 hours 59 minutes
to one violation; run top-24, from a global route from the start: 1 hour
39 minutes).

4 Threshold swaps
=================

The first version of the stage used ``repair_timing -sequence vt_swap``.
It destroyed the wires of the 20 nets of the 8 cells that it swapped
while it updated their global routes (``rst_core_n`` and
``u_symbol_arbiter/net6413`` among them), and that run's sign-off failed
``lvs`` and ``routing`` on those 20 open nets; it was stopped before its
DRC ended and is not counted. The stage now makes the swaps itself and
fails if any net loses its wire (commit ``18a3ce5``):

.. code-block:: text

   5_8_eco_vt_setup  SS clk_core -25.3 ps, clk_half -58.3 ps (TNS -399.4), clk_qtr -61.2 ps
                     [INFO FLW-0348] setup swap round 1: 22 endpoints below the margin, 27 cells swapped, worst slack -50.7 ps
                     [INFO FLW-0348] setup swap round 2: 16 endpoints below the margin, 0 cells swapped, worst slack -50.7 ps
                     [INFO FLW-0347] 1015 pins over the slew limit, 363 of their drivers swapped to LVT, 785 pins over after
                     [INFO FLW-0345] 390 cells swapped to their other threshold
                     SS clk_core +0.7 ps, clk_half -47.7 ps (TNS -267.5), clk_qtr -50.7 ps
   5_8_eco_vt_func   [INFO FLW-0351] 0 of 390 swapped cells back to RVT for hold below 5.0 ps
                     FF hold: clk_core +20.0, clk_half +5.0, clk_qtr +8.8 ps
   5_8_eco_vt        [INFO FLW-0351] 0 of 390 swapped cells back to RVT for hold below 5.0 ps
                     shift hold: SS -15.9 ps, FF -10.8 ps

The setup misses that remain all start at ``rst_core_n``: an input port
with 500 ps of external delay whose buffer tree (``input9204`` BUFx6f,
then ``wire2470`` BUFx16f on 78.7 fF and a BUFx16f per branch) crosses the
strip to the symbol arbiter's ``lane_sym_ready``, ``sym_valid`` and
``flush_data`` and to ``u_ingress/beat_valid``. Every cell on those paths
is already LVT, so no swap is left; the tree's wires need buffers, which
need a route.

5 Sign-off
==========

``signoff run signoff/acq_top.toml -j 10`` on the final database, in the
second build folder with run lane-16's sign-off linked in, took 28
minutes.

.. code-block:: text

   OPEN slack      setup/func/SS | -0.050728 ns, rst_core_n to u_ingress/beat_valid/D; 10 of 21289 endpoints miss, 0.3182 ns in all
   OPEN slack      hold/shift/SS | -0.012934 ns, desc_data[52] to u_descriptor_queue/entries[106]/D; 1 endpoint
   OPEN slack      hold/shift/TT | -0.00988 ns, 2 endpoints;  hold/shift/FF | -0.009495 ns, 3 endpoints
   OPEN clocks     slew/func/TT | 97.437 ps (at most 60), u_descriptor_queue/entries[13]/CLK; 69 of 8521 pins over
   OPEN electrical slew/func/SS | 785 pins over; worst u_symbol_arbiter/_5585_/B 0.9924 ns (380 at TT, 312 at FF)
   OPEN electrical capacitance/func/SS | 5 pins over; worst u_pair_3/_1165_/Y 59.43 fF (at most 46.08)
   FAIL routing    pending/rules/* | nothing fails under the pending row acq_top:routing:rules/*: remove the row

.. code-block:: text

   SIGNOFF FAIL acq_top (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical, record

``routing`` failed only on the pending row of run top-25's spacing
violation, which this route does not have; the row is removed. ``lvs``,
``drc``, ``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``levels`` and
``goals`` pass, ``power`` gives 225.5 mW on the workload at TT and ``ir``
a static drop of 1.05% on VDD and 1.17% on VSS (limit 1.5%).

===================================  ==================  ==================
Figure, sign-off                     Run top-25          Run top-27
===================================  ==================  ==================
setup, func at SS / TT / FF          -771.7 / -238.7 /   -50.7 / met / met
                                     0.0 ps
endpoints missing setup at SS        50                  10
hold, func at SS / TT / FF           +10.5 / +12.6 /     met at every corner
                                     +5.4 ps
hold, shift at SS / TT / FF          -16.0 / -11.1 /     -12.9 / -9.9 /
                                     -9.9 ps             -9.5 ps
data slew pins over at SS            671                 785
capacitance pins over                5                   5
clock slew at TT                     136.1 ps, 187 pins  97.4 ps, 69 pins
router violations                    1                   0
DRC, LVS                             clean, clean        clean, clean
detailed route                       3 h 59 min          1 h 8 min
===================================  ==================  ==================

The slew nets were measured on the detailed route's DEF by a scratch
script (not in the repository): of the 342 nets that carry the 1,015 slew
misses before the swaps, 279 run over twice, and 147 over three times,
the span of their cells' origins; the median is 220 um of wire for 83 um
of span on two pins. The 279 detoured nets all have their centres in the
strip (y 80 to 200 um), and 155 of them between x = 200 and 300 um, the
middle of the die, where the clock root, the clock control and the
trunk's end sit and the clock spine keeps tracks in 17,703 gcells.

The global route from the start removed the detours of the sessions'
incremental guides: setup at SS went from -771.7 to -50.7 ps, TT is met,
and the route ended clean in less than a third of the time. With the
leaves from M4, the clock pins over 60 ps at TT fell from 187 to 69 and
the worst from 136.1 to 97.4 ps. The new route detours other nets in
turn, which the sessions, made on run top-24's wires, did not see: 1,015
data pins over the slew limit at SS before the swaps and 785 after them,
on nets such as ``u_symbol_arbiter/_5585_`` (0.99 ns), and the
``rst_core_n`` tree's setup misses. The shift hold miss on ``desc_data[52]``
is the one of run top-25, 3 ps smaller: the shift session repairs it to
+10 ps on the wires it reads, and the new route takes that margin away.

6 Own checks
============

``make -k scripts-final scripts-faults`` ran on run top-27 with run
lane-16. Only ``flat-timing`` failed, and each fault case (reset, SLVT,
utilization, lane and top scan chains) failed as it must.

.. code-block:: text

   RESET PASS acq_top: 12 control outputs known in all 2000 clk_core cycles after release
   SLVT PASS lane 0.00%, top 0.00%, design 0.00% (limit 25.0%)
   UTILIZATION PASS lane 61.6% (58 to 75%), top 55.2% (52 to 85%)
   SCAN PASS acq_top: chain 0 to 7, 7737 or 7738 flops, 15508 shift cycles, every bit out as sent
   FLAT FAIL func SS: setup/hold slack clk_core -81/41 ps, clk_half 94/18 ps, clk_qtr 151/10 ps
   CLOCK FAIL SS: clk_core insertion 564 ps, skew 116 ps, clk_half insertion 564 ps, skew 73 ps,
     clk_qtr insertion 561 ps, skew 113 ps, clk_core to clk_half skew 112 ps, ...
   FLAT PASS func FF: setup/hold slack clk_core 201/9 ps, clk_half 273/5 ps, clk_qtr 247/9 ps
   CLOCK PASS FF: clk_core insertion 360 ps, skew 83 ps, clk_half insertion 360 ps, skew 61 ps,
     clk_qtr insertion 341 ps, skew 63 ps, clk_core to clk_half skew 69 ps, ...
   FLAT PASS shift SS: setup/hold slack scan_clk 3631/4 ps
   FLAT PASS shift FF: setup/hold slack scan_clk 4071/7 ps

The idle power check ran last:

.. code-block:: text

   busy      total   195.060 mW  SRAMs   12.855 mW  standard cells   182.205 mW  (15965.8 to 17965.8 ns)
   idle      total    17.883 mW  SRAMs   12.823 mW  standard cells     5.060 mW
   idle is 14.5% of the whole workload run's 34.793 mW
   IDLE POWER PASS: idle 5.060 mW is 2.8% of the busy window's 182.205 mW (limit 15%)

Flat shift timing passes at SS with 4 ps of hold slack, while sign-off
reads -12.9 ps on ``desc_data[52]`` from its own port budgets; the two
were not compared here.

Flat timing at SS misses setup by 81 ps on ``u_clocks/lane_clk_run[3]``
into lane 3's root gate enable, which sign-off times against the lane's
abstract and passes. The register is clocked at 512 ps, behind eleven
BUFx4 delay buffers that pad the clock control's leaf up to the lanes'
registers, and it drives a gate that the lane clocks at its pin: the case
of design review row 64.

7 Picture
=========

``runs/top-27_route.png``: the final top, the eight lanes (blue), the 16
SRAMs (dark grey) in the strip, the slot pairs' cells (green), the clock
control (black) and the other standard cells (light grey).
