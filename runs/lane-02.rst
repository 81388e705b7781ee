==================================
Lane run 02: SAT flop optimization
==================================

1 Cause
=======

The early sign-off run on lane run 01 found scan inputs timed in no mode. They
follow 20 flops of the symbol packer (assembly_backward, slot 0) whose clock
gate has its enable tied low. The RTL never writes that slot, but synthesis
learns that the enable is constant only after the clock gates are made, so
the flops stay behind a gate that never opens in function.

2 Trial
=======

Run 02 added ``opt_dff -sat`` ahead of the clock gate pass, to remove flops
that never load before they are gated. It did not remove the packer's flops,
whose enable is constant only through the direction and position logic. It
did merge equal registers across the lane, which cut the cell count as
follows.

=========================  ========  ========
Figure                     Run 01    Run 02
=========================  ========  ========
cells                      40,909    39,503
flops                      5,938     5,869
clk_core WNS (ps)          7.6       20.5
clk_half WNS (ps)          --        29.1
clk_qtr WNS (ps)           --        107.6
placed area (um2)          5,808     5,644
=========================  ========  ========

3 Decision
==========

The option was taken out again. Merged registers are a change that the RTL
does not ask for, and it left the fault that it was meant to cure. The dead
slot is an RTL matter and is reported against acq_symbol_packer.
