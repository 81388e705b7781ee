========================
Lane run 09: routed lane
========================

1 Run
=====

Run 09 took the placed lane of run 07 (with the AND on each scan output)
through the clock tree stage of run 08 without its root buffers, hold repair
in shift alone, global route at a layer adjustment of 0.20 and detailed
route.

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

3 Hold at the fast corner
=========================

Timing of the global-routed database in one session for each mode and corner,
as sign-off times it, left small hold misses at FF that the two-corner
sessions did not show:

===========  ======  ==========  ==================
Mode         Corner  Hold (ps)   Failing endpoints
===========  ======  ==========  ==================
func         SS      1.9         0
func         FF      -8.8        144
shift        SS      1.6         0
shift        FF      -2.0        14
===========  ======  ==========  ==================

The worst are input ports whose capturing register sits later than the mean
arrival that the port's minimum delay counts from, such as ``cmd_uw[62]``
into ``u_control/search_uw[62]`` (-8.1 ps) and ``div_sync`` into
``u_clocks/strobe`` (-5.0 ps), and in shift the ``rd_data`` inputs (-2.0 ps).
Setup at SS in those sessions was 8.6 ps on clk_core, 34.6 ps on clk_half,
94.3 ps on clk_qtr and 3,319 ps on scan_clk. The routed ECO stage repairs
setup only, so these misses need a hold round in single-corner sessions.

4 Detailed route
================

Detailed route on eight threads took 10 to 20 minutes an iteration for its
first four iterations and ended clean, with no antenna violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11455.
   [INFO DRT-0199]   Number of violations = 1166.
   [INFO DRT-0199]   Number of violations = 699.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

The routed figures with extracted parasitics, one session for each mode and
corner, are listed below. Setup holds everywhere, so the routed ECO made no
change.

======  ======  =========  =========  =========  ==================
Mode    Corner  Clock      WNS (ps)   Hold (ps)  Failing hold ends
======  ======  =========  =========  =========  ==================
func    SS      clk_core   48.1       6.5
func    SS      clk_half   34.4       2.8
func    SS      clk_qtr    94.9       -1.4       1
func    FF      clk_core   188.1      -10.9
func    FF      clk_half   198.3      -10.0
func    FF      clk_qtr    194.3      -10.6      140 (all clocks)
shift   SS      scan_clk   3356.5     -7.3       88
shift   FF      scan_clk   3498.7     -9.3       89
======  ======  =========  =========  =========  ==================

The hold misses are input ports, as at global route, now about 2 ps worse
and joined by the ``rd_data`` inputs in shift. The routed lane is shown
below, cells coloured by module.

.. image:: lane-09_route.png

5 Sign-off
==========

The fill stage first stopped at ``No fillers found for LVTN``, because only
RVT fillers were named, and was run again with a filler of each threshold in
use. The GDS then streamed with every cell matched, and the views were
written in one session a corner. The full sign-off run was started on this
database last. Its first results, as far as they had come, are listed below.

================  ======  ====================================================
Check             Result  Figure
================  ======  ====================================================
placement         pass
grid              pass
crossings         pass
parasitics        pass
corners           pass
structure         fail    sym_index[0] and sym_index[1] constant
electrical        fail    scan_out[0] to [3] have no output buffer
slack             open    hold -7.3 ps at FF in func, -24.0 ps at SS in shift
lvs               fail    9 M2 wires or vias of the database missing in GDS
================  ======  ====================================================

The hold round in single-corner sessions, a buffer on each scan output, and
the cause of the missing M2 shapes are the next work. The remaining checks
(drc, routing, gatesim, equiv, power, ir, clocks and the rest) had not
reported when this record was written.
