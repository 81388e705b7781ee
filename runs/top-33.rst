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

.. image:: top-33_place.png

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
last group lies in a module that the RTL change touched. At FF the clock
of ``u_sram_0`` and ``u_sram_1`` arrives at 322.7 and 322.9 ps through
their own buffers, no earlier than their write registers (data at 326.5
ps), so the SRAM's 50 ps hold time misses by 17 ps on every write pin;
``u_sram_2``'s clock arrives at 235.6 ps and meets hold by 50.3 ps, and
``u_sram_14`` on its leaf misses by 5.5 ps. The SRAM clocks of the pairs at
the two ends of the strip therefore lost their lead in this tree, which is
where the extra hold buffers went (section 12.1 of the specification asks
for about 140 ps); why the lead search found no earlier net for them has
not been traced.

3 SRAM clock reach
==================

The lead search walks up the SRAM leaf's driver chain only to drivers
within ``TOP_SRAM_REACH`` of the SRAM pin. A trial of the tree, shift hold
and function hold stages on this run's placement with the reach at 80 um
instead of 40 um (the stage scripts of the flow, run by hand into a scratch
folder) moved all 16 SRAM clocks:

.. code-block:: text

   [INFO FLW-0312] 16 SRAM clocks moved ahead of their leaves by 131.4 to 201.3 ps, 72.6 to 151.7 ps with their buffers

=====================================  ==============  ==============
Figure                                 40 um (run)     80 um (trial)
=====================================  ==============  ==============
SRAM clocks moved                      14              16
hold buffers, shift / function         411 / 986       417 / 415
function hold at FF after repair       +9.7 ps         +10.0 ps
register arrivals at SS (tree)         464.5 to 541.1  464.5 to 541.1
setup at SS, clk_qtr (tree estimate)   -52.7 ps        -47.5 ps
=====================================  ==============  ==============

The flow takes 80 um from commit ``00ad912``. The trial's databases are the
tree, shift and hold stages of that flow on this run's placement.

4 Global route
==============

The first global route of this run (tree of section 2, 40 um reach) took
1 hour 54 minutes, beside the lane's sign-off and CI runs, and ended with
overflow after its 30 rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              803999        241015           29.98%             2 /  0 / 134
   M6             1710117        561988           32.86%             2 /  0 / 1301
   Total          8323417       2094562           25.16%             8 /  2 / 1511
   [INFO GRT-0018] Total wirelength: 1360139 um
   [INFO FLW-0332] global route: worst setup slack -547.8 ps, 2843 slew and 65 capacitance misses

==========================================  ================  ================
Figure                                      Run top-27        Run top-33
==========================================  ================  ================
overflow after 30 rounds, gcell edges       3                 1,511
wire length                                 1.26 million um   1.36 million um
setup at SS on the global route, clk_half   (not recorded)    -547.8 ps
setup at SS on the global route, clk_core   (not recorded)    -203.8 ps
==========================================  ================  ================

Of the 1,511 edges, 1,003 lie in the strip's middle (x = 150 to 325 um,
y = 82 to 178 um), and the nets named at them are those of the status
queue, the symbol arbiter and the register file, as in design review row
67. The paths behind the setup figure were not read: the repair stage was
stopped when it began, because the flow's tree changes (section 3), and a
session reloading the database does not see the global route's parasitics.

The stage's database and logs of the 40 um tree are kept outside the
build folder. The build folder holds the trial's tree, shift and hold
databases in their place, and a global route of them was started by hand
with the flow's stage script (section 5).

5 Global route of the 80 um tree
================================

The global route of the trial's hold database, with the flow's stage
script and settings, had run its 30 rounds to round 22 after 1 hour 6
minutes, each round taking about 10 minutes, when the session was closed,
so it has no result. It ends with the session, and the next run of
``make top-final top-gds`` starts at this stage.

6 Not run
=========

The repair and hold stages on the global route, the detailed route, the
routed ECO sessions, the final views, GDS and sign-off of the top, and the
flat timing and the own checks on it have not run for the current RTL.
