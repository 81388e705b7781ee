==============================================================
Lane run 17: the lane of the bin 16 sign rule, signed off
==============================================================

1 Changes
=========

Run 17 builds the lane from an empty build folder with the flow of commit
``bba95bf`` and the lane RTL of commit ``57c0ffe``, on eight threads
(``make lane-place``, then ``make lane-final lane-gds lane-views
lane-route-image`` at commit ``c6705e4``). The RTL differs from run
lane-16's in two places:

* the estimator sums the pilot pair turn ``E`` over every pilot block and
  takes ``b_s`` = +16 for bin 16 when ``E >= 0`` (specification, section
  4.3); two more products per block run on its own multiplier, and 61 flops,
  a 23-bit accumulator and a six-way operand select are added
* the search's word check and the clock control's phase check stay off from
  test mode until the next ``rst_core_n``; this is simulation code, and the
  search takes ``test_mode`` as a port without a load

Before the repair a burst at +0.1235 turn per symbol (8,094 units, L = 128)
came out at ``F`` = -8,294 with three quarters of its decisions wrong. The
model now gives 8,092, and the edges run holds eight clean bursts at 0.119
to 0.1249 turn per symbol either way to their sent offsets and codes.

2 Build
=======

Placement ended 4 minutes after the start, and the final database, GDS,
views and picture 58 minutes 32 seconds after it. The first detailed route
took 15 minutes 36 seconds and ended with no violation and no antenna
violation. The routed ECO sessions ended at 45.5 ps of setup and 31.9 ps
of hold at SS on their own parasitics.

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0150] eco_slow: routed setup 45.5 ps, hold 31.9 ps

.. image:: lane-17_route.png

3 Sign-off
==========

``signoff run signoff/acq_lane.toml -j 4`` at commit ``9515d83`` (the
testbench with the new reset, burst end, frequency range and mid-traffic
shift tests) took 22 minutes 49 seconds and gave:

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The gate-level runs pass all 24 items from three random starts and from
ones. The figures against run lane-16's are as follows.

==========================================  =======================  =======================
Figure                                      Run lane-16              Run lane-17
==========================================  =======================  =======================
synthesized cells                           39,940                   40,373
cell area                                   6,207 um2                6,242 um2
setup, func at SS / TT / FF (worst)         +50.5 / +128.5 /         +45.5 / +126.1 /
                                            +173.8 ps                +171.3 ps
hold, func at SS / TT / FF                  +34.8 / +17.2 / +9.5 ps  +31.9 / +17.0 / +8.9 ps
hold, shift at SS / TT / FF                 +20.3 / +13.6 / +8.4 ps  +26.2 / +15.0 / +9.7 ps
port skew, worst (clk_half at FF)           18.0 ps                  18.8 ps
clock pin slew, TT                          42.0 ps                  46.6 ps
power, workload window                      21.90 mW                 21.58 mW
static IR drop, VDD / VSS                   0.23%                    0.24% / 0.25%
router violations, DRC, LVS                 0, clean, clean          0, clean, clean
==========================================  =======================  =======================

The worst setup is the output path from ``u_read_port/rd_address[2]`` at
every corner. Mutants at this level are caught 29 of 30 and 19 of 20
(function check of commit ``9515d83``).

The sign-off was run a second time with ``--record`` to write these figures
to ``runs/signoff.csv``.

4 Not run
=========

The lane's flat timing with the top has not run, since the top of the
current RTL has no routed layout yet.
