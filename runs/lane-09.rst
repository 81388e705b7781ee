==================================
Lane run 09: routed lane and views
==================================

1 Run
=====

Run 09 took the placed lane of run 07 (with the AND on each scan output)
through the clock tree stage of run 08 without its root buffers, hold repair
in shift alone, global route at a layer adjustment of 0.20, detailed route,
fill, GDS and the timing views.

The clock tree stage sized the 39 clock gates, took four buffers off the root
net, moved 35 gates up their branch trees and balanced the branches to a mean
register arrival of 305 ps at the slow corner:

.. code-block:: text

   [INFO FLW-0163] 4 buffers taken off the root net
   [INFO FLW-0160] 35 clock gates moved up their branch trees
   [INFO FLW-0161] u_search_gate: 0 delay buffers, registers at 302.8 ps for 305.2
   [INFO FLW-0161] u_half_gate: 0 delay buffers, registers at 305.2 ps for 305.2
   [INFO FLW-0161] u_qtr_gate: 1 delay buffers, registers at 304.7 ps for 305.2
   [INFO FLW-0162] root registers on u_clocks/clk_root: 7 delay buffers

Hold repair in shift inserted 1,715 buffers and left 8.7 ps at FF. Global
route had no overflow:

.. code-block:: text

   M2              259248        107442           41.44%             0 /  0 /  0
   M3              367199        108213           29.47%             0 /  0 /  0
   M4              279141         32549           11.66%             0 /  0 /  0
   M5              266806          3684            1.38%             0 /  0 /  0

2 Timing at global route
========================

The function mode's figures after repair on global-route parasitics are
listed below. Hold in this two-corner session reads low at FF on paths into
the divided clocks (section 3 of run 08), so the hold column is not the
sign-off figure.

==========  ======  =========  ========  =========
Clock       Corner  WNS (ps)   TNS (ps)  Hold (ps)
==========  ======  =========  ========  =========
clk_core    SS      8.6        0.0       10.4
clk_half    SS      34.6       0.0       1.9
clk_qtr     SS      52.0       0.0       -4.8
clk_core    FF      162.6      0.0       1.0
clk_half    FF      203.4      0.0       -22.9
clk_qtr     FF      185.6      0.0       -62.7
==========  ======  =========  ========  =========

The register latencies at SS ran from 230 to 317 ps on clk_core, 221 to 463
ps on clk_half and 226 to 469 ps on clk_qtr, source latency included. The
divided clocks keep the spread of the gate taps. The placed area is 6,126 um2
(60% of the core).

3 Detailed route
================

Detailed route on eight threads began with 11,455 violations after its first
iteration, which alone took 15 minutes.
