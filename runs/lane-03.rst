===============================
Lane run 03: scan enable fanout
===============================

1 Cause
=======

Run 03 placed the current lane RTL with timing met, but the electrical report
after detailed placement listed 6,571 slew violations, all on the scan enable
pins of the scan flops:

.. code-block:: text

   Pin                                               Limit    Slew     Slack
   u_search/u_segments/g_segment[1]...five_i[10]/SE  320.00 41746.27 -41426.27 (VIOLATED)
   [WARNING GRT-0281] Net scan_en_buffered1826 has a large fanout of 6563 terminals.

The functional constraints hold scan_en and test_mode at 0 by case analysis,
and repair_design passes over nets with a constant value, so the port buffer
drove all 6,563 loads alone.

2 Fix
=====

The resize stage now lifts the case analysis on test_mode and scan_en while
repair_design runs and restores it for setup repair. The two nets then get
buffer trees like any other high-fanout net.

3 Result
========

The figures of run 03 and of run 04, which has the fix, are compared below.

============================  ========  ========
Figure                        Run 03    Run 04
============================  ========  ========
slew violations               6,571     0
buffers from repair_design    7         107
clk_core WNS (ps)             19.0      19.0
clk_half WNS (ps)             70.3      70.3
clk_qtr WNS (ps)              111.2     109.9
placed area (um2)             5,854     5,899
utilization                   57%       58%
============================  ========  ========
