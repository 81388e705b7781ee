=====================================================================
Top run 31: lane run enables clocked early (tree trial, withdrawn)
=====================================================================

1 Changes
=========

Run 31 is a trial of the tree stage (``flow/top/cts.tcl``) on run
top-23's placement (``3_3_place.odb`` of the main build), on four
threads, with one step added after the balance: every gate of the clock
control whose registers drive nothing but gate enables, lane ``clk_run``
pins, scan inputs and the scan outputs' gates was hung above the
single-load delay buffers ahead of it. The aim was design review row 64:
in flat timing of run top-27 with lane-16, ``u_clocks/lane_clk_run[3]``,
clocked at 512 ps at SS behind eleven BUFx4 (294 ps of them), misses
setup into lane 3's root gate by 81 ps.

.. code-block:: text

   [INFO FLW-0308] 23 lockup latches on their flops' leaves, 87 leaf delay buffers, top registers 475.8 to 539.9 ps
   [INFO FLW-0314] u_clocks/_148_: 8 enable-only registers, 11 delay buffers ahead of it removed
   [INFO FLW-0312] 16 SRAM clocks moved ahead of their leaves by 46.5 to 201.3 ps, -10.6 to 154.4 ps with their buffers

The first form of the step found no gate: ``lane_clk_run[3]`` ends scan
chain 6 and also drives ``scan_out_gate_6``, which the step then learned
to pass. The stage ran 25 minutes.

2 Review
========

The changed section 12.3 was read against the requirements before any
further run (design review rows 68 and 69). The eight registers stay
``clk_core`` flops behind a gate that ``phase`` enables, so the skew
figures of section 12.4 count them, and they exchange data with
``reset_active`` and the dispatchers on the balanced trees. Moved about
290 ps earlier at SS and 170 ps at FF, they take the spread within
``clk_core`` from 116 to about 342 ps at SS and from 83 to at least
170 ps at FF (run top-27's flat figures), and the dispatcher to
``lane_clk_run`` pairs to at least 269 and 109 ps, against 100 ps. The
setup miss is therefore not fixed at the clock.

3 Outcome
=========

The step is withdrawn and the flow keeps the registers balanced. The
lanes' ``clk_run`` slacks range from +57.5 to +469 ps at SS on the same
abstract at the ends of equal H-tree branches, so the miss lies in the
top's own wire from the clock control, in the strip's middle, to lane 3's
pin. Run top-32 places each register beside its lane's pin instead.
