=====================================================================
Top run 28: ECO sessions on run top-27's route, wires kept (trial)
=====================================================================

1 Changes
=========

Run 28 is a trial, not a flow stage: it ran the three routed ECO sessions
of ``flow/top/eco.tcl`` (commit ``18a3ce5``) once more on run top-27's
final threshold database (``5_8_eco_vt.odb``, with its extracted
parasitics), and then the detailed route stage (``flow/top/route.tcl``) on
the result, without a global route from the start. The nets of the edited
cells and of their neighbours within 1 um lost their wires; every other
net kept its wire from run top-27. The aim was the last misses of run
top-27 (design review row 66): the ``rst_core_n`` tree's setup, 785 slew
pins and the shift hold on ``desc_data[52]``. The commands were given by
hand in a scratch folder; ``make`` does not run them. The sessions ran on
six threads and the route on twelve, beside run top-27's sign-off and own
checks.

2 Sessions
==========

.. code-block:: text

   slow, func at SS   [INFO FLW-0322] routed slew misses 785
                      [INFO FLW-0320] routed worst setup slack -50.7 ps
                      [INFO RSZ-0034] Found 350 slew violations.
                      [INFO RSZ-0039] Resized 70 instances.
                      [INFO RSZ-0038] Inserted 93 buffers in 316 nets.
                      [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
                      [WARNING RSZ-0062] Unable to repair all setup violations.
                      after: clk_core +0.7, clk_half 0.0, clk_qtr -41.1 ps
                      [INFO FLW-0321] 167 cells added, resized or moved; 1333 nets of 656 cells lose their wires
   fast, func at FF   [INFO FLW-0320] routed worst hold slack -49.1 ps
                      [INFO RSZ-0032] Inserted 46 hold buffers.
                      [INFO FLW-0321] 46 cells added, resized or moved; 227 nets of 161 cells lose their wires
   shift at SS / FF   [INFO FLW-0320] routed worst hold slack -31.1 ps
                      [INFO RSZ-0032] Inserted 26 hold buffers.
                      [INFO FLW-0321] 26 cells added, resized or moved; 43 nets of 73 cells lose their wires

The slow session buffered the ``rst_core_n`` tree: clk_half setup met and
clk_qtr's miss on ``u_ingress/beat_valid`` fell from -50.7 to -41.1 ps.
The later sessions read no wire for the 1,333 released nets, so their
hold figures before repair (-49.1 ps at FF) are not those of a routed top.

3 Detailed route
================

The detailed route kept the other nets' wires but worked over the whole
die, and stopped in its first iteration:

.. code-block:: text

   Completing 10% with 0 violations.       elapsed time = 00:01:36
   Completing 50% with 7080 violations.    elapsed time = 00:11:41
   Completing 80% with 10028 violations.   elapsed time = 00:17:22
   [ERROR DRT-1231] Pin u_pair_1/g_slot\[0\].u_slot/drop_late$_SDFF_PP0_/SE does not have access point

This is the failure of run top-22's sessions, which kept the wires
outside a reach of each edit: there the first route stopped on DRT-1231
as well, and the second, with the nets round that pin released, stayed at
about 1,670 violations. No further attempt was made in this run, and it
has no final database, sign-off or own checks.

4 Outcome
=========

Keeping the wires of the untouched nets does not give a cheap last ECO on
this top: the route still takes the whole die's first iteration, meets
pins that the kept wires block, and had 10,028 violations at 80% of that
iteration against 22,115 at its end for run top-27's route from the
start. The last misses of run top-27 stay open (design review row 66).
