======================================
Lane run 04: placed lane, early checks
======================================

1 Result
========

Run 04 is the current lane RTL (40,084 cells, 5,429.6 um2, 6,525 flops, 40
clock gates) through detailed placement. The outline is 121.176 x 86.670 um
and the core 120.096 x 85.050 um. The placed figures at the slow corner with
ideal clocks, scan flops, clock gates, 5% derates and the setup uncertainties
are listed below.

==========  =========  ========  ==========
Clock       WNS (ps)   TNS (ps)  Hold (ps)
==========  =========  ========  ==========
clk_core    19.0       0.0       27.7
clk_half    70.3       0.0       27.9
clk_qtr     109.9      0.0       28.0
==========  =========  ========  ==========

The worst clk_core path is the scan output of chain 3, whose last flop sits
in the peak selection, 351 ps against a 370 ps requirement. A trial global
route on M2 to M5 found no overflow, with M2 at 40% and M3 at 29% of their
capacity. The floorplan check passed: 57.8% utilization, every pin on the
south edge on M3 or M5 with clk_core at its centre, four chains of 1,631 or
1,632 flops with a lockup latch at each of the three changes of clock root,
and supply pins on the M5 straps alone.

.. image:: lane-04_place.png

2 Early sign-off
================

The lock, placement, exceptions and sdc groups passed. constrained failed on
18 scan inputs in each mode:

.. code-block:: text

   fail endpoints/func: 18 endpoints are unconstrained:
        u_packer/assembly_backward[20]$_DFFE_PP_/SI, ...

Each of them follows one of the 20 flops of acq_symbol_packer's
assembly_backward slot 0 in its chain. The RTL loads that slot only when
``store && !completes && direction`` holds at position 0, where completes is
always true, so synthesis gives the slot a clock gate with its enable tied
low and the flops never see a clock in function. The fix belongs in the RTL:
the backward assembly needs slots 1 to 3 only, because the completing symbol
goes straight into the merged word.

3 Unchecked
===========

Clock tree, routing, hold at the fast corner and the shift mode's hold repair
were not run.
