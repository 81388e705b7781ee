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
did at first, then stayed at two violations and ended at one after 3 hours
59 minutes on twelve threads (the late iterations ran on one thread for up
to seven minutes each):

.. code-block:: text

   28090 5201 4005 770 406 248 128 77 62 48 38 38 4 4 3 3 2 (x 31) 1 (x 7)
   violation type: Metal Spacing
           srcs: inst:u_sram_5/u_memory net:u_registers/net6024
           bbox = (291.2270, 165.9960) - (291.2400, 166.0140) on Layer M2
   Total wire length = 1163535 um.   (run top-24: 1160196 um)

The final views and GDS followed in 3 minutes, and sign-off ran on twelve
jobs in 29 minutes.

4 Sign-off
==========

``SIGNOFF FAIL acq_top``, with 24 checks passing (``equiv``, ``rtl``,
``lvs``, ``drc``, ``gatesim``, ``mutants``, ``ir``, ``power``, ``goals``
among them). The run was made in a second build folder, which held no
sign-off run of the lane, so ``levels`` failed ("no run of its own has
judged this GDS"), and ``power`` and ``ir`` counted the lanes without
their own figures (50.3 mW, 0.58%). With run lane-16's sign-off linked
into that folder (the same lane database), ``signoff run --only
levels,power,ir`` then passed all three: 225.5 mW on the workload at TT,
and a static drop of 1.05% on VDD and 1.17% on VSS (limit 1.5%).

.. code-block:: text

   FAIL routing  rules/Metal_Spacing/M2 | 1: inst:u_sram_5/u_memory and u_registers/net6024 at 291.233 166.005 um
   OPEN slack    setup/func/SS | -0.77166 ns, u_symbol_arbiter/granted_index[1]/QN to u_symbol_arbiter/sym_data[68]/D; 50 of 21289 endpoints miss
   OPEN slack    hold/shift/SS | -0.016034 ns, desc_data[52] to u_descriptor_queue/entries[106]/D; 1 of 21289 endpoints miss
   OPEN clocks   slew/func/TT | 136.06 ps (at most 60), u_descriptor_queue/entries[13]/CLK; 187 of 8521 pins over
   OPEN electrical slew/func/SS | 671 pins over; worst u_symbol_arbiter/_5510_/B 2.081 ns
   OPEN electrical capacitance/func/SS | 5 pins over; worst u_symbol_arbiter/place6250/Y 115.2 fF (at most 92.16)

===================================  ==================  ==================
Figure, sign-off                     Run top-23          Run top-25
===================================  ==================  ==================
setup, func at SS / TT / FF          -245.3 / met / met  -771.7 / -238.7 /
                                                         0.0 ps
endpoints missing setup at SS        7                   50
hold, func at SS / TT / FF           -0.6 / -3.8 /       +10.5 / +12.6 /
                                     -8.7 ps             +5.4 ps
hold, shift at SS / TT / FF          -43.0 / -33.1 /     -16.0 / -11.1 /
                                     -33.3 ps            -9.9 ps
data slew pins over at SS            3,152               671
capacitance pins over                29                  5
clock slew at TT                     134.2 ps, 167 pins  136.1 ps, 187 pins
router violations                    0                   1
DRC, LVS                             clean, clean        clean, clean
===================================  ==================  ==================

The ECO sessions did what they were set: function hold is met at every
corner, shift hold misses on one endpoint by 16.0 ps against 75 by 43.0 ps,
and the data slews and capacitance fell to about a fifth. Setup at SS is
far worse, on 50 endpoints of the symbol arbiter. Its worst path runs
through ``u_symbol_arbiter/place6250`` (BUFx3), whose two-pin net spans
96 x 10 um and carries 115 fF, and which then takes 1.26 ns in an
OA211x2. That net's guides run 926 um (482 um on M7) against 303 um on run
top-24's route, and the next worst (``place6235``) 791 um against 331 um.
Both nets lost their wires in the slow session, as neighbours within 1 um
of an edited cell, and took their guides from its incremental global
route, which is bounded to three rounds and ended with congestion
(GRT-0115). The later sessions read no wire for them, so no session saw
the detour. This is the failure of runs top-20 and top-21 again, on fewer
nets (design review row 65).

5 Own checks
============

``make -k scripts-final scripts-faults`` ran on run top-25 with run
lane-16. Each fault case failed as it must.

.. code-block:: text

   FLAT FAIL func SS: setup/hold slack clk_core -55/41 ps, clk_half -772/17 ps, clk_qtr 145/11 ps
   CLOCK FAIL SS: clk_core insertion 576 ps, skew 120 ps, clk_half insertion 576 ps, skew 77 ps,
     clk_qtr insertion 573 ps, skew 117 ps, clk_core to clk_half skew 112 ps, ...
   FLAT PASS func FF: setup/hold slack clk_core 186/9 ps, clk_half 108/5 ps, clk_qtr 130/10 ps
   CLOCK PASS FF: clk_core insertion 371 ps, skew 89 ps, clk_half insertion 371 ps, skew 68 ps, ...
   FLAT PASS shift SS: setup/hold slack scan_clk 3523/0 ps
   FLAT PASS shift FF: setup/hold slack scan_clk 4015/9 ps
   SCAN PASS acq_top: chain 0..7, 7737 or 7738 flops, 15508 shift cycles, every bit out as sent
   RESET PASS acq_top: 12 control outputs known in all 2000 clk_core cycles after release
   SLVT PASS lane 0.00%, top 0.00%, design 0.00% (limit 25.0%)
   UTILIZATION PASS lane 61.6% (58 to 75%), top 55.2% (52 to 85%)
   IDLE POWER PASS: idle 5.066 mW is 2.8% of the busy window's 182.214 mW (limit 15%)

Flat timing in shift mode passes at both corners for the first time, and
the clock figures pass at FF. At SS the setup miss of the symbol arbiter
and the skew within ``clk_core`` (120 ps) and ``clk_qtr`` (117 ps) and
from ``clk_core`` to ``clk_half`` (112 ps) remain. The idle share of the
whole workload run's average is 14.6%.

6 Next
======

The ECO sessions' edits need guides that do not detour: a global route of
the edited top from the start, as the stage after the repair on the
global routes does, in place of the bounded incremental routes. The one
spacing violation at ``u_sram_5``'s edge was not traced.
