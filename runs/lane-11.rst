=================================================
Lane run 11: shift hold at 20 ps ahead of routing
=================================================

1 Question
==========

Run lane-10 left shift-mode hold at -6.0 ps at FF on 84 endpoints at
sign-off, all of them command inputs into the control registers. Run 11
asked whether a larger shift-hold margin ahead of routing (20 ps in place
of 10 ps, in the stage that repairs shift hold after the tree) would carry
them to sign-off without a routed ECO.

2 Result
========

The shift-hold stage found 3,048 endpoints under the margin and inserted
4,568 hold buffers (1,947 at 10 ps in run lane-10); function hold at FF then
took 79 more. Setup at global route at SS stayed positive (+8.4 ps on
clk_core, +11.4 ps on clk_half, +36.8 ps on clk_qtr).

Detailed routing did not converge. From the tool's log:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14073.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2457.
   [INFO DRT-0199]   Number of violations = 319.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M2
   Short                1

It stayed at one M2 short for the last iterations (13 in all, about 100
minutes on eight threads), and the run was stopped there. It has no routed
database, no sign-off run and no entry in the sign-off table.

3 Decision
==========

The margin ahead of routing stays at 10 ps. The 2,600 extra buffers bought
a margin on every shift path where only the command inputs missed, and the
denser placement kept the router from closing. The miss is taken by a
routed ECO instead (run lane-12), at the fast corner alone and with the
parasitics read ahead of the constraints, since the port budgets choose
their reference register from the arrivals present when the SDC is read.
