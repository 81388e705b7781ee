================================================================
Top run 33: the first layout of the top's current RTL (partial)
================================================================

1 Changes
=========

Run 33 builds the top from an empty build folder with the RTL of commit
``f3a854d`` and the flow of commit ``18a3ce5``: ``make top-final top-gds
TOP_CORES=8 TOP_BACKEND_CORES=8 TOP_ROUTE_CORES=12``, started at commit
``f3a854d`` on the placed lane of run lane-17 and, from the tree on, the
lane's early views. Its RTL differs from run top-27's in five modules:

* ``acq_descriptor_queue`` and ``acq_registers`` refuse a handshake at a
  ``clk_half`` edge that samples a reset which closes the port, so the
  reset ports now reach the queue's pointers and the register file's
  channel flags through one gate
* ``acq_symbol_arbiter`` closes the symbol port on ``rst_qtr_n`` too, and
  each of its four buffer entries carries its lane number (12 flops)
* ``acq_status_queue`` takes a detected burst's status at the edge at which
  the port takes its ``sym_last``, so ``sym_ready`` reaches the queue's
  pointers, count and flags from the arbiter at the east end
* ``acq_dispatch`` loads the lane's status while the burst runs and sends no
  new command until the previous status is queued

The comment on ``rst_qtr_n``'s budget in the top's constraints changed at
commit ``523c6e5`` while the run went on; the constraints themselves did
not change, and the stages before the tree were not run again.

2 Placement and tree
====================

Synthesis, floorplan and placement took 4 minutes 41 seconds, and the tree
stage 25 minutes 46 seconds. The tree reads:

.. code-block:: text

   [INFO FLW-0305] lane pins at 244.7 ps, lane insertion 257.3 ps, top registers 116.6 to 586.2 ps, target 502.0 ps
   [INFO FLW-0306] 440 delay buffers, top registers 244.5 to 573.1 ps, lane pins at 244.7 ps
   [INFO FLW-0308] 24 lockup latches on their flops' leaves, 25 leaf delay buffers, top registers 469.3 to 539.3 ps
   [INFO FLW-0312] 14 SRAM clocks moved ahead of their leaves by 0.0 to 201.3 ps, -12.8 to 151.7 ps with their buffers

   clock      sinks         count      min     mean      max
   clk_core   registers      8550    464.5    501.8    541.1
   clk_half   registers      4625    472.4    501.3    541.1
   clk_qtr    registers      3894    464.5    502.4    526.6
   -          lane_pins         8    243.3    243.5    243.8

Two SRAMs, ``u_sram_14`` and ``u_sram_15`` at the east end, found no
driver on their leaf's chain within the 40 um reach and stay on their leaf
(run top-23 moved all 16). On the placement's parasitics after hold repair
no ``clk_half`` or ``clk_qtr`` path misses setup at SS, so the new paths
from the reset ports and from ``sym_ready`` are not critical at this stage.

Hold repair added 411 buffers in shift and 986 in function (run top-23: 386
and 333). Before the function repair, 296 endpoints had less than 10 ps of
hold at FF, worst -48.4 ps on ``clk_qtr``: the write pins of the SRAMs of
pairs 0 and 7 (194 endpoints), the ingress ports into
``u_ingress/beat_data``, ``beat_time`` and ``beat_carrier`` (94) and the
symbol arbiter's buffer entries, shifted from entry to entry (8). Only the
last group lies in a module that the RTL change touched. Why the SRAMs of
pair 0, which did move ahead, need more hold buffers than in run top-23 has
not been traced.

3 Global route
==============

GRTSECTION
