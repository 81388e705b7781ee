=====================================
Carnforth-ACQ integration notes
=====================================

1 Block
=======

Carnforth-ACQ is delivered as one hard block, ``acq_top``, which contains
eight placed copies of the hardened lane ``acq_lane`` and 16 SRAMs. The hub
carries four blocks behind its wideband channelizer, 32 lanes in all. The
first estimate of the outline is 433 x 216 um (Carnforth-ACQ block
specification, section 11). Ingress enters on the west edge from the
channelizer, symbols leave on the east edge for the decoder, and descriptors,
AXI4-Lite, clocks, resets and test ports sit on the north edge (section 10.1).
The block routes on M1 to M7 and takes its supplies on its M7 straps.

The views handed over are listed below.

=============================  =================================================
View                           Contents
=============================  =================================================
databases                      the signed-off lane and top
GDS, LEF, netlist, SPEF        the top
Liberty                        the top, one file for each corner
lane timing abstract           LEF and Liberty of the lane (section 5)
SDC                            both levels, one file for each mode
=============================  =================================================

2 Clocks and phase strobe
=========================

Only ``clk_core`` (1.0 GHz, from the hub PLL) and ``scan_clk`` (100 MHz, shift
only) enter the block. The block divides ``clk_core`` into ``clk_half`` and
``clk_qtr`` with its own dividers and takes their phase from ``div_sync``.
The hub must drive ``div_sync`` from a register on ``clk_core``, high for one
cycle in phase 3 of its own dividers, which is the ``clk_core`` cycle before
each ``clk_qtr`` rising edge. It must run whenever ``clk_core`` runs, during
reset and after scan shift too, because every divider in the block reloads
from it. Each of the four blocks takes its own copy of the strobe from the
same generator.

The block's divided clocks are then in phase with the hub's, so the hub times
the ports on ``clk_half`` and ``clk_qtr`` against its own divided clocks. The
block's insertion delay is at most 600 ps on ``clk_core`` and 700 ps on the
divided clocks, root gates included, and every functional sink is built to a
target of 560 ps from the ``clk_core`` port (section 12). The channelizer's
and decoder's port registers are balanced to the latency that the block's
Liberty views give. No measured latency is available yet.

3 Resets
========

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are active low and
synchronous to ``clk_core``, ``clk_half`` and ``clk_qtr`` as the hub's own
dividers give them. The block registers each one beside its port. What each
reset does is given in section 8.5 of the specification, and the behaviour of
the ports around a reset in the Carnforth-ACQ interface, section 6. Three
rules matter to the hub.

* Any reset aborts every burst in flight. An aborted burst sends no
  ``sym_last``, and transfers already sent stand, so the decoder must discard
  a burst that it has received in part.
* ``desc_ready`` stays low after a reset until every slot is free again.
  A descriptor whose window opens in that time is dropped and counted in
  DROP_LATE.
* Scan shift overwrites every flop, so ``rst_core_n`` must be applied, with
  ``clk_core`` and ``div_sync`` running, after each return to mode ``func``.

4 Port timing
=============

The port budgets are given in section 13.2 of the specification and the
drivers and loads that they assume in section 13.3. A budget is the delay
outside the block, counted from the mean clock arrival at the block's port
registers. The hub closes its side against the block's Liberty views, which
are written for the slow and the fast corner, each from a session with that
corner alone.

5 Lane timing abstract
======================

The lane's abstract is its LEF and one Liberty file for each corner. The LEF
has the outline (96 x 61 um in the first estimate), all signal pins on one
long edge on M3 and M5, the supply pins as M5 straps, and obstructions on M1
to M5. The Liberty files time every port against the lane's own clocks, with
a share of 400 ps of the ``clk_core`` period on the lane's side of each
boundary path (section 13.4). They are written from an SDC with no driving
cell on ``clk_core``, because that cell's delay would be counted into every
arc.

The clock latencies from the lane's clock pin to its registers are as follows.

===========  ===========  ===========
Clock        Target (SS)  Measured
===========  ===========  ===========
clk_core     260 ps       not yet
clk_half     260 ps       not yet
clk_qtr      260 ps       not yet
===========  ===========  ===========

The top balances its boundary registers to the latency in the final views. A
view written before the lane is routed gives a different latency, and a top
balanced to it can miss hold on the final views, so the final top is built
against views of the routed lane. Flat timing of the routed hierarchy is the
reference for every boundary path.

6 Power
=======

Static IR drop inside the block stays within 2.5% of the supply on each rail,
of which 1.0% is the lane's and 1.5% the top's (section 14.1). The drop in the
hub's grid above the block's M7 straps comes on top of it. Each SRAM is taken
at 2 mW, and each lane at its measured search power with all eight lanes
searching together.

An idle lane stops its clocks at its root gate, and the sustained workload
gates every lane between bursts, so the block's power follows its traffic.
With no bursts and ingress streaming, the standard-cell power is at most 15%
of that of the sustained workload. No power figure has been measured yet.
