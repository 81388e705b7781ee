=====================================
Lane run 10: routed lane to sign-off
=====================================

1 Run
=====

Run 10 rebuilt the lane from synthesis with the fixes that run 09 called
for, routed it and ran the full ``signoff`` on it. The changes were:

* the four scan outputs get a BUFx4 each by name in the resize stage, since
  ``buffer_ports`` passes over outputs held constant in function
* each enable clock gate is tapped at the nearest branch net from which its
  registers are not late against the branch's ungated registers, then padded
  with delay buffers up to their mean (35 gates moved, 27 delay buffers)
* function-mode hold is repaired with the fast corner alone after the
  shift-mode repair (1,947 buffers in shift, then 232 in function)
* the routed ECO runs one mode a session (shift at SS and FF, function hold
  at FF alone, function setup and hold at SS), each on parasitics extracted
  in a session of its own, because extraction drops the router's patches
  from the database it runs on
* the GDS is streamed with KLayout's joined paths

Placement repeated run 07 exactly (clk_core +114.3, clk_half +59.7, clk_qtr
+114.5 ps). Global route had no overflow (M2 41.7%, M3 30.0%, M4 12.7%, M5
1.8%), and detailed route ended clean after six iterations in 48 minutes on
eight threads.

2 Clock balance
===============

Run 09 had measured the divided clocks at 221 to 463 ps in a session with
both corners loaded, which gives a divided clock the slow latency at the
fast corner as well. Timed with the slow corner alone, the routed lane of
this run with extracted parasitics reaches its registers as follows:

============================  ========  =========  =========
Group at SS                   Flops     Earliest   Latest
============================  ========  =========  =========
clk_core, ungated             4,414     234.2      276.4
clk_half, ungated             332       232.8      276.5
clk_qtr, ungated              196       245.4      257.7
all gated groups              1,559     228.0      313.6
clock control on the root     6         300.7      313.6
============================  ========  =========  =========

Every register of the lane lies within 86 ps (228 to 314 ps), against the
100 ps limit, which is judged on the flat design. ``signoff`` reports a mean
register arrival at SS of 235 ps on clk_core, 250 ps on clk_half and 242 ps
on clk_qtr, and a clock skew of 113 ps with the 5% derates applied.

3 First sign-off run
====================

The first full run gave the results below.

.. code-block:: text

   FAIL  lvs          fail pending/gds/wires: nothing fails under the pending row
   FAIL  electrical   fail pending/port_buffers: nothing fails under the pending row
   FAIL  slack        fail pending/hold/func/*: nothing fails under the pending row
                      fail hold/shift/SS: -0.00559 ns, cmd_threshold[1] to
                      u_control/search_threshold[1]$_DFF_P_/D; 17 of 13049 endpoints miss
                      fail hold/shift/FF: -0.005979 ns, cmd_length[4] to
                      u_control/command_length[4]$_DFF_P_/D; 84 of 13049 endpoints miss
   FAIL  rtl          fail outputs: 1 of 185 outputs differ from the RTL: sym_keep[0]
                      fail registers: 590 of 6513 registers' next states differ from the RTL

The GDS now holds every wire of the database, the scan outputs have their
buffers and function-mode hold is met at every corner (+7.4 ps at FF). The
routed ECO sessions had read +2.9 ps of shift hold at SS and FF, where
sign-off reads up to 6 ps less on the command inputs: its mean-arrival
reference register and its own extraction differ from the session's. The
ECO margin was raised from 5 to 15 ps, and the ECO's test for a repair was
corrected to compare against that margin rather than zero.

The ``rtl`` check compares the final netlist with the RTL. ``equiv`` (final
netlist against the synthesized one) and ``gatesim`` (all twelve bench runs
on the final netlist) pass, so the layout matches synthesis and behaves as
the RTL does on the bench. The 590 registers are 546 that the check leaves
unmatched (accumulator stages, segment-sum copies, the peak search metric
nodes, the tracker phase and five control registers beside the lane's state
register) and 44 peak-metric registers whose next state depends on them.
The cause is not found yet and the item is listed as open.

The other checks passed, among them drc (0 markers beyond the stock ones),
routing (0 router violations), ir (0.25% drop against the lane's 1.0%),
crossings, equiv, gatesim, clocks, constrained and power (20.0 mW over the
search window).

.. image:: lane-10_route.png

4 Shift-hold ECO attempt
========================

An ECO round at a 15 ps hold margin in the shift session inserted 668 hold
buffers across the scan links and the command inputs. Its incremental
detailed route stopped in the second iteration on a pin of an untouched
register:

.. code-block:: text

   [INFO RSZ-0032] Inserted 668 hold buffers.
   [INFO DRT-0199]   Number of violations = 1134.
   [ERROR DRT-1231] Pin u_packer/pending_data\[30\]$_DFFE_PP_/D does not have access point

The flow was returned to the run's 5 ps margin and repair only on a negative
slack, which reproduces the signed-off database, and the shift-mode miss is
listed as open. The next attempt is a larger shift margin ahead of routing,
where buffers cost no reroute, or an ECO that frees the wires of nets whose
pins lose access and routes again.

5 Figures
=========

The sign-off figures of the run, recorded in ``runs/signoff.csv``, are listed
below.

========================================  ==================
Figure                                    Value
========================================  ==================
placed cells                              41,529
cell area                                 6,126 um2 (60.6%)
wire length                               149,705 um
setup slack, func, SS / TT / FF           +14.3 / +132.7 / +181.6 ps
hold slack, func, SS / TT / FF            +12.8 / +11.7 / +7.4 ps
hold slack, shift, SS / TT / FF           -5.6 / -4.8 / -6.0 ps
mean register arrival at SS               235 / 250 / 242 ps (core, half, qtr)
power over the search window              20.0 mW
IR drop                                   0.25%
DRC markers beyond stock, router          0, 0
========================================  ==================
