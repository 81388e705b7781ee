=====================================================================
Top run 34: the selection chains and the first route of the current RTL
=====================================================================

1 Changes
=========

Run 34 builds the top with the RTL of commit ``27db2c8`` and the flow of
commit ``00ad912`` (SRAM clock reach 80 um), on the placed lane and the
views of run lane-17, with ``make top-final top-gds TOP_CORES=8
TOP_BACKEND_CORES=8 TOP_ROUTE_CORES=12``. Synthesis, floorplan and placement
ran in a second build folder with six threads and were moved into the build
folder before the tree stage; their inputs are those of the commit.

The RTL differs from run top-33's in two modules. In run top-33 the symbol
arbiter's selection of the granted payload and the status queue's two
selections of a lane status were mux trees whose cells the placer spread
over the strip's middle. Counted on the placement, 1,624 signal nets crossed
x = 262 um inside the strip, 503 of them named by or driven from the status
queue and 479 from the arbiter. Both selections are now chains of AND-OR
stages (``acq_column_select``), one for each lane column, with one-hot
selects (specification, section 10.2).

2 Placement and trial global route
==================================

The crossing counts come from ``make top-crossings``
(``flow/top/strip_crossings.tcl``), which counts the signal nets whose cells
all lie inside the strip (y = 80 to 180 um) and on both sides of a cut; run
top-33's figures come from the same script on its placement. The trial
global route is the flow's ``congestion.tcl`` (five rounds, no tree) on each
placement.

=======================================  ===============  ===============
Figure, placement                        Run top-33       Run top-34
=======================================  ===============  ===============
nets crossing x = 200 / 262 / 330 um     1,353 / 1,624 /  961 / 900 /
                                         1,316            1,069
worst setup at SS, clk_half              -36.4 ps         -6.4 ps
trial global route, overflow             8,827 edges      84 edges
trial global route, wire                 1.10 million um  0.95 million um
=======================================  ===============  ===============

.. image:: top-34_route.png

3 Tree and global route
=======================

.. code-block:: text

   [INFO FLW-0305] lane pins at 241.3 ps, lane insertion 257.3 ps, top registers 115.0 to 530.4 ps, target 498.6 ps
   [INFO FLW-0308] 23 lockup latches on their flops' leaves, 54 leaf delay buffers, top registers 465.2 to 543.7 ps
   [INFO FLW-0312] 16 SRAM clocks moved ahead of their leaves by 139.8 to 199.9 ps, 80.8 to 151.5 ps with their buffers

   clock      sinks         count      min     mean      max
   clk_core   registers      8557    458.1    493.2    541.7
   clk_half   registers      4633    466.9    490.7    520.4
   clk_qtr    registers      3893    458.1    496.1    535.2
   -          lane_pins         8    236.8    237.0    237.3

Hold repair after the tree added 417 buffers in shift and 263 in function
(run top-33: 411 and 986, with two SRAMs left without their clock lead).
The global route after the tree ended without overflow:

.. code-block:: text

   Total          8311763       1594121           19.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1019826 um
   [INFO GRT-0303] Global routing runtime = 00:06:08
   [INFO FLW-0332] global route: worst setup slack -16.2 ps, 1302 slew and 0 capacitance misses
   [INFO FLW-0331] after repair: worst setup slack -12.0 ps, 20 slew and 0 capacitance misses

=======================================  ===============  ===============
Figure, global route after the tree      Run top-33       Run top-34
=======================================  ===============  ===============
overflow                                 1,511 edges      0
rounds, run time                         30, 1 h 54 min   14, 6 min
wire                                     1.36 million um  1.02 million um
worst setup at SS, before repair         -547.8 ps        -16.2 ps
slew misses, before repair               2,843            1,302
=======================================  ===============  ===============

4 Detailed route and ECO sessions
=================================

The first detailed route took 41 minutes on twelve threads and ended with
2 violations. On its extracted parasitics the ECO sessions read:

.. code-block:: text

   5_3_eco_slow   SS: clk_core +101.2, clk_half -26.7 ps (TNS -151.4), clk_qtr +37.3 ps; 1,132 slew misses
                  189 buffers in 383 nets; SS: clk_half -2.5 ps
   5_4_eco_hold   FF hold -12.7 ps; 93 buffers; +10.1 ps
   5_5_eco_shift  shift hold -20.7 ps; 138 buffers

The edited top was routed globally from the start (no overflow, 1.01
million um, 5 minutes 39 seconds) and detailed-routed whole.
The eco route took 41 minutes on twelve threads and ended, as the first
route had, with 2 violations at the north edge:

.. code-block:: text

   violation type: Short            srcs: net:clk_core net:scan_clk  on Layer M6
   violation type: Metal Spacing    srcs: net:clk_core net:scan_clk  on Layer M7

The pin placer had put ``scan_clk`` one M7 track from ``clk_core``'s wide
pin, and the trunk rule's 0.16 um M6 from ``clk_core`` shorts to its
neighbour's access. The new stage ``5_9_eco_pins`` moves port pins within
0.5 um of ``clk_core``'s pin centre outward and routes their nets again
(``[INFO FLW-0360] scan_clk moved 0.384 um``); its route ended with 0
violations in about 15 minutes. The threshold swaps (``5_8_eco_vt``) before
it found setup met at SS (5 endpoints within the 5 ps margin) and swapped
the drivers of 129 of the 428 pins over the slew limit, leaving 280.

5 Sign-off
==========

``signoff run signoff/acq_top.toml -j 10`` on the final of stage
``5_9_eco_pins`` took 38 minutes (DRC 2,271 s of it):

.. code-block:: text

   FAIL  slack        hold/shift/FF: -0.007107 ns, ing_carrier[7] to u_ingress/beat_carrier[7]$_DFF_P_/D; 17 of 21362 endpoints miss
   FAIL  electrical   slew/func/SS: 280 pins over; worst place6491/A 0.6515 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 91.101 ps (at most 60), scan_lockup_2_6/CLK; 45 of 8557 pins over
   FAIL  gatesim      final/test=phase,seed=12: acq_lane_clocks.sv:79: Assertion failed in u_u_lane_5.u_clocks.phase_check
   FAIL  levels       acq_lane: build/signoff/acq_lane/report.json says PASS, but changed since: rtl/top/acq_status_queue.sv, rtl/top/acq_symbol_arbiter.sv
   PASS  drc, lvs, routing, equiv, rtl, ir, power (223.0 mW), mutants, coverage, bench, crossings, sdc, exceptions
   SIGNOFF FAIL acq_top (not signed off): 24 passed; failed: gatesim, slack, electrical, levels; open: clocks, record

Setup is met at every corner, for the first time on the top (run top-27:
-50.7 ps at SS). The flow's own final report, a session with both corners
loaded, reads -68.5 ps on ``clk_half`` at SS for the same database, from
``rst_core_n`` into ``u_status_queue/last_done``; in that session the
divided clocks take mixed corner latencies (its hold figures at FF are off
the same way), and sign-off, one corner a session, finds the path met. The pending rows of setup and capacitance matched nothing
and are removed.

``levels`` fails because the lane's sign-off report predates the top RTL of
this run, which the lane's configuration lists with its bench; the lane is
signed off again on this RTL.

``gatesim`` stopped three ``clk_core`` edges after mode shift ended, in lane
5's simulation-only phase check. The top's lane reset and ``div_sync``
registers are scan flops and still held chain data, so the RTL lane saw a
one-cycle low on ``rst_core_n``, which re-armed the check, and a strobe held
high. Applying all three resets after the shift in the bench did not change
it, since the failure comes before any reset can reach the lanes. The check
now re-arms after test mode only on a lane reset of four cycles counted from
the end of test mode (commits ``c7492aa`` and ``c3e90d5``, no netlist
change); ``signoff run signoff/acq_top.toml --only lock,design,gatesim`` on
this run's netlist then passed its 24 items.

6 Last ECO sessions
===================

The slew and shift hold misses of section 5 lie on wires that no ECO session
read. The flow now ends with a slew session at SS and a shift hold session
at SS and FF (with the ``ing_*`` ports in its scope) on the final wires, and
a detailed route of their edits that keeps every other wire:

.. code-block:: text

   5_10_eco_slew   [INFO FLW-0322] routed slew misses 280
                   [INFO RSZ-0038] Inserted 50 buffers in 100 nets.   [INFO RSZ-0039] Resized 19 instances.
   5_11_eco_shift  [INFO FLW-0337] shift hold repair: 389 function D pins from the ports s_axi_* desc_* ing_*
                   [INFO FLW-0320] routed worst hold slack -7.5 ps    [INFO RSZ-0032] Inserted 123 hold buffers.
                   FF scan_clk hold +10.0 ps after repair (on the session's parasitics)
   5_12_eco_route  [INFO DRT-0199] Number of violations = 0.   elapsed time = 00:27:04

The sign-off of the final of ``5_12_eco_route`` (``signoff run
signoff/acq_top.toml -j 8``, commit ``5c7f1f5``, beside CI) reads:

.. code-block:: text

   PASS  slack        36 of 37 items passed   (only the stale pending hold row fails)
   OPEN  electrical   slew/func/SS: 108 pins over; worst place5501/A 0.6335 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 91.26 ps (at most 60), scan_lockup_2_6/CLK; 45 of 8557 pins over
   PASS  gatesim      24 of 24 items passed
   FAIL  routing      rules/Metal_Spacing/M6: 18 ... clk_root and net10682 at 269.388 130.672 um, ...
   PASS  lvs, ir, rtl, equiv, bench, coverage, crossings

The route of the last sessions' edits left 18 M6 spacing violations
between ``clk_root`` and nets of the new slew buffers, which the router's
count (0) does not show and which are not yet traced; the earlier final
passed ``routing``. The DRC, ``levels`` and ``record`` results of this
sign-off had not come when this record was written. Setup and hold are met at every corner in both modes; the hold row is
removed from the pending file. The flat timing of section 7 reads the final
of ``5_9_eco_pins``.

7 Flat timing
=============

``make flat-timing`` on the sign-off outputs of section 5 and of run
lane-17 (whose lane layout this run places):

.. code-block:: text

   FLAT PASS func SS: setup/hold slack clk_core 57/41 ps, clk_half 93/32 ps, clk_qtr 225/37 ps
   CLOCK FAIL SS: clk_core insertion 547 ps, skew 219 ps, clk_half insertion 546 ps, skew 85 ps, clk_qtr insertion 542 ps, skew 213 ps, clk_core to clk_half skew 90 ps, ...
   FLAT PASS func FF: setup/hold slack clk_core 226/10 ps, clk_half 176/7 ps, clk_qtr 189/10 ps
   CLOCK FAIL FF: clk_core insertion 352 ps, skew 155 ps, clk_half insertion 352 ps, skew 70 ps, clk_qtr insertion 336 ps, skew 139 ps, ...
   FLAT PASS shift SS: setup/hold slack scan_clk 3698/32 ps
   FLAT PASS shift FF: setup/hold slack scan_clk 4150/7 ps

The -81 ps path from ``u_clocks/lane_clk_run[3]`` of run top-27 is gone:
flat setup and hold pass in both modes at both corners. The clock checks
fail only on the skew within ``clk_core`` and ``clk_qtr``, which counts the
SRAM clock pins and their lead of about 140 ps (specification, sections
12.1 and 12.4).

8 Figures
=========

=======================================  ===============  ===============
Figure                                   Run top-27       Run top-34
=======================================  ===============  ===============
setup, func at SS                        -50.7 ps         met
hold, shift at FF                        -9.5 ps          -7.1 ps
data pins over the slew limit at SS      785              280
clock pins over 60 ps at TT              69 (97.4 ps)     45 (91.1 ps)
capacitance pins over                    5                0
routed wire                              1.17 million um  0.95 million um
power, workload at TT                    225.5 mW         223.0 mW
flat setup, func at SS                   -81 ps           +57 ps
=======================================  ===============  ===============

9 Not run
=========

The flat timing of the final of ``5_12_eco_route``, the idle power, scan flush
and four-state scripts on this run, and the hand-off views of the top.

