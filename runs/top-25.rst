=====================================================================
Top run 25: routed ECO sessions with one detailed route
=====================================================================

1 Changes
=========

Run 25 starts from run top-24's detailed route (``5_2_route.odb``) and
runs the routed ECO stages of commit ``76c9aff``:

* the slow session repairs slew, setup and then hold at SS;
* the fast session repairs function hold at FF;
* the shift session repairs shift hold at SS and FF, on the chain links
  and, new, on the paths from ``s_axi_*`` and ``desc_*`` into function D
  pins (design review row 62).

Each session reads parasitics extracted in a session before it. The first
two end at the incremental global routes of their edits, whose nets lose
their wires, and the last destroys every wire and routes the whole top
again on its guides. Run top-22's sessions, which kept the wires outside a
reach of each edit and routed after each session, did not converge (1,671
violations left). The sessions ran on seven threads, the detailed route on
twelve.

2 ECO sessions
==============

.. code-block:: text

   5_3_eco_slow  [INFO FLW-0322] routed slew misses 1065
                 [INFO FLW-0320] routed worst setup slack -138.6 ps
                 [INFO FLW-0320] routed worst hold slack -3.4 ps
                 [INFO RSZ-0039] Resized 179 instances.
                 [INFO RSZ-0038] Inserted 136 buffers in 329 nets.
                 [INFO RSZ-0032] Inserted 5 hold buffers.
                 [INFO FLW-0321] 321 cells added, resized or moved; 2384 nets of 1250 cells lose their wires
   5_4_eco_hold  [INFO FLW-0320] routed worst hold slack -42.3 ps
                 [INFO RSZ-0032] Inserted 127 hold buffers.
   5_5_eco       [INFO FLW-0337] shift hold repair: 294 function D pins from the ports s_axi_* desc_*
                 [INFO FLW-0320] routed worst hold slack -41.4 ps
                 [INFO RSZ-0032] Inserted 84 hold buffers.
                 [INFO FLW-0321] 84 cells added, resized or moved in this session; all 42302 routed nets routed again

The sessions' own figures before and after their repairs are as follows.

==================  =====  ==========================  ==========================
Session             Clock  Before: setup WNS / hold    After: setup WNS / hold
==================  =====  ==========================  ==========================
slow, func at SS    core   -113.3 / +57.6 ps           +5.0 / +57.6 ps
                    half   -138.6 / -3.4 ps            0.0 / +12.2 ps
                    qtr    +27.9 / +9.9 ps             +27.9 / +10.1 ps
fast, func at FF    core   hold +2.0 ps                hold +10.1 ps
                    half   hold -42.3 ps               hold +10.1 ps
                    qtr    hold -22.0 ps               hold +10.0 ps
shift at SS / FF    scan   hold -33.2 / -41.4 ps       hold +22.9 / +10.0 ps
==================  =====  ==========================  ==========================

The fast session read -42.3 ps of function hold at FF, against -12.0 ps on
run top-24's route. Its parasitics have no wire for the 2,384 nets that the
slow session released, and the slow session's 179 resized cells are faster,
so part of its 127 buffers may repair misses that the routed top does not
have. The same holds for the slow session's slew repair, which counted 437
slew violations where the timer counted 1,065 pins over the limit.

3 Detailed route
================

The detailed route of the whole top on its guides fell as run top-24's
did at first, then stayed at two violations (metal spacing, one on M2 and
one on M6):

.. code-block:: text

   28090 5201 4005 770 406 248 128 77 62 48 38 38 4 4 3 3 2 2 2 ... 2
   Viol/Layer          M2     M6
   Metal Spacing        1      1

Each late iteration took three to seven minutes on one thread. The route
had not ended, and the final views, GDS and sign-off of this run had not
run, at the commit that added this record.
