=================================================
Top run 12: detailed route stops at the SRAM pins
=================================================

1 Run
=====

Run 12 took the top of run 11, with the scan outputs behind their AND with
scan_en, from the tree through global route on seven threads and started
detailed routing. Setup at global route was -26.4 ps on clk_half (TNS -184.2
ps), as in run 11. Detailed routing stopped in its first iteration, about
seven minutes in. From the tool's log:

.. code-block:: text

   [WARNING DRT-0418] Term u_sram_0/u_memory/rd_out[0] has no pins on routing grid
   ...
   Failed to find a path between pin u_sram_1/u_memory/rd_out[32] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net sram_read_data\[160\] in worker of routeBox ( 55860 103740 ) ( 59850 107730 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_4_15_0_clk_qtr_column_tap_net_09906 in worker of routeBox ( 55860 175560 ) ( 59850 179550 ).
   Error: route.tcl, 16 DRT-0255

2 Cause
=======

Every failing net ended on an SRAM pin, on both the mirrored and the
unmirrored SRAMs, and every SRAM pin drew DRT-0418. The SRAM's pins are
24 nm squares on M4 at its pin edge, spaced on the 48 nm M4 track pitch
from the macro's origin (rd_out[30] at 8.688 to 8.712 um, a centre 12 nm
above a multiple of 48 nm, as the M4 tracks are). The floorplan put the
SRAMs on the row grid at y = 94.77 um, which is 18 nm off the M4 pitch, so
each pin lay between two tracks and could be reached only by an off-track
access, which the router failed to find for some of them.

3 Fix
=====

The SRAMs' y is rounded up to the M4 pitch in place of the row height
(94.80 um). The strip's bands above and below the SRAMs stay over 8 um.
With the fix, the next run's detailed route reads no DRT-0418 (run top-13).
