=====================================
Carnforth-ACQ integration notes
=====================================

1 Block
=======

Carnforth-ACQ is delivered as one hard block, ``acq_top``, which contains
eight placed copies of the hardened lane ``acq_lane`` and 16
``fakeram_256x128`` SRAMs. The hub carries four such blocks behind its
wideband channelizer, 32 lanes in all. Ingress enters on the west edge,
symbols leave on the east edge, and descriptors, AXI4-Lite, clocks, resets
and test ports sit on the north edge. The block routes on M1 to M7 and takes
its supplies on its M7 straps.

The top is not signed off, and no release is made. The lane is signed off.
Every figure in these notes names the run that gave it, and a figure that no
run record gives is stated as not measured or not recorded. The state of
each level is as follows.

=====  =======  =============================================================
Level  Run      State
=====  =======  =============================================================
lane   lane-16  signed off, ``SIGNOFF PASS acq_lane`` with 28 checks passed,
                the gate-level runs among them
top    top-27   not signed off, ``SIGNOFF FAIL acq_top`` with 25 checks
                passed (``lvs``, ``drc``, ``equiv``, ``rtl``, ``gatesim``,
                ``levels``, ``power``, ``ir`` among them), after the routed
                ECO sessions, a global route from the start, a clean
                detailed route and threshold swaps
top    top-23   not signed off, ``SIGNOFF FAIL acq_top`` with 25 checks
                passed, routed without its routed ECO sessions
=====  =======  =============================================================

Run top-27 reads the lane of run lane-16. The misses that keep the top from
sign-off are listed below with their figures from run top-27's sign-off,
and they stand in ``signoff/pending``.

=============================  ======================================  ==============
Check                          Figure, run top-27 (run top-23)         Limit
=============================  ======================================  ==============
setup, func at SS              -50.7 ps on 10 of 21,289 endpoints,     0 ps
                               from ``rst_core_n`` (-245.3 ps on 7);
                               met at TT and FF
hold, func at SS / TT / FF     met (-0.6 / -3.8 / -8.7 ps)             0 ps
hold, shift at SS / TT / FF    -12.9 / -9.9 / -9.5 ps on               0 ps
                               ``desc_data[52]`` (-43.0 / -33.1 /
                               -33.3 ps)
clock slew at TT               97.4 ps, 69 of 8,521 clock pins over    60 ps
                               (134.2 ps, 167 pins)
data slew at SS                785 pins over, worst 0.992 ns (3,152,   320 ps
                               worst 1.952 ns)
capacitance                    5 pins over, worst 59.4 fF (29, worst   46.08 fF
                               60.86 fF)
=============================  ======================================  ==============

The setup misses start at the input port ``rst_core_n``, whose buffer tree
crosses the strip; the shift hold miss is on a path from the input port
``desc_data[52]``; the data slews are on nets that the final global route
detours round the strip's middle (design review row 66).

2 Floorplan and pins
====================

2.1 Outline
-----------

The outline is the 2:1 rectangle derived in the Carnforth-ACQ
specification, section 11.5. Lanes 0 to 3 form the north row and lanes 4 to
7 the south row, with lane ``i+4`` below lane ``i``. The north lanes are
placed R0 with their pin edge facing south onto the central strip, and the
south lanes are mirrored (MX) to face north. Each lane column holds two SRAM
pairs beside the lane pin span, the north lane's pair (SRAMs ``2c`` and
``2c+1``) in the west and the south lane's pair (``2c+8`` and ``2c+9``) in
the east. The two SRAMs of a pair face each other across a channel that
holds the pair's read registers.

The sizes of the current outline are given below.

==========================  ==================================  ===================
Item                        Value                               Source
==========================  ==================================  ===================
die                         523.8 x 261.9 um (137,183 um2)      top-23 sign-off
die area goal               at most 137,200 um2                 specification
top core                    523.8 x 261.36 um                   top-23 sign-off
lane outline                127.44 x 81.81 um (10,426 um2)      lane-16 sign-off
lane area goal              at most 10,460 um2                  specification
lane core                   126.36 x 80.19 um                   lane-16 sign-off
channel between lanes       3.456 um, lanes on a 0.432 um grid  floorplan check,
                                                                top-14
strip between the rows      82.08 to 177.93 um (95.85 um)       floorplan check,
                                                                top-14
band above and below SRAMs  5.9 um each                         specification
SRAM                        16.72 x 84.00 um                    kit
SRAM pair with its channel  44.44 um (11 um channel)            specification
open centre of a column     38.56 um                            specification
north port band             eight rows (2.16 um) above the      specification
                            north lanes
utilization, lane and top   61.6% and 54.5%                     own checks on
                                                                lane-16, top-23
==========================  ==================================  ===================

The south lanes stand on the first row, at 0.27 um, and the north lanes
start at the top of the strip. The floorplan check holds the die goal, the
channels, the SRAMs' clearance of the lane pins and the pin spans. The
records give its figures for run top-14, on the same outline settings, and
not for run top-23. The lanes use M1 to M5 and the top M1 to M7 (sign-off
routing checks of runs lane-16 and top-23).

2.2 Block pins
--------------

The top has 412 signal ports, of which 97 are on the west edge, 202 on the
north edge and 113 on the east edge. The south edge has no pins. The pin
placer orders the pins within the regions below, which follow the placed
lanes (Carnforth-ACQ specification, section 10.1).

==============================================  =====  =====  =====  =============================
Ports                                           Edge   Pins   Layer  Region
==============================================  =====  =====  =====  =============================
``ing_*``                                       west   97     M4     height of the strip
``sym_*``                                       east   113    M4     height of the strip
``desc_*``                                      north  66     M7     over lane 1
``clk_core``                                    north  1      M7     centre of the channel between
                                                                     lanes 1 and 2
``div_sync``, ``rst_*``, ``scan_clk``,          north  7      M7     channel between lanes 1 and 2
``test_mode``, ``scan_en``
``s_axi_*``                                     north  112    M7     over lane 2
``scan_in[i]``, ``scan_out[i]``,                north  16     M7     channel east of lane column
``scan_in[i+4]``, ``scan_out[i+4]``                                  ``i``, or for column 3 between
                                                                     lane 3 and the east edge
==============================================  =====  =====  =====  =============================

The north ports lie on M7, because each lane owns M1 to M5 within its
outline. The positions of the individual pins of run top-23 are not
recorded in the run records, and the top's abstract gives them. VDD and VSS
each have 49 pin shapes on the M7 straps (run top-23, IR analysis).

2.3 Lane pins
-------------

All 436 signal pins of the lane lie in the centre 34 um of its south edge in
its own frame, on M3 and M5 alternately. VDD and VSS each have 24 M5 straps
as pins (run lane-16, IR analysis). The abstract obstructs M1 to M5 and the
threshold implant layers over the lane's whole die, so that the same
abstract serves placement, the clock tree and the final views. The pins are
grouped along the edge from west to east in the R0 frame as follows.

==============================================  =====  ==============================
Pins                                            Count  Place
==============================================  =====  ==============================
``cmd_*``                                       106    west half of the span
``rd_*``                                        138    west half of the span
``clk_run``, ``div_sync``                       2      west half, next to the centre
``clk_core`` (M5)                               1      centre of the edge
``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``   3      east half, next to the centre
``sts_*``                                       63     east half of the span
``sym_*``                                       113    east half of the span
``test_mode``, ``scan_en``, ``scan_*``          10     east end of the span
==============================================  =====  ==============================

3 Clocks
========

3.1 Clock inputs and phase strobe
---------------------------------

Only ``clk_core`` (1.0 GHz, from the hub PLL) and ``scan_clk`` (100 MHz,
mode ``shift`` only) enter the block. The block divides ``clk_core`` into
``clk_half`` and ``clk_qtr`` with its own dividers, which are clock gates on
the root, so both divided clocks keep the 0.5 ns high phase of
``clk_core``.

The hub must drive ``div_sync`` from a register on ``clk_core``, high in
phase 3 of its own dividers, which is the ``clk_core`` cycle that ends at
each ``clk_qtr`` rising edge (Carnforth-ACQ specification, section 8.2). The
block's phase counter loads from its registered copy of the strobe and has
no reset. ``div_sync`` must therefore run whenever ``clk_core`` runs, through
every reset and after scan shift. Each of the four blocks takes its own copy
of the strobe from the same generator. The block's divided clocks are then
in phase with the hub's, and the hub times the ports on ``clk_half`` and
``clk_qtr`` against its own divided clocks. Each lane reloads its counter
from a strobe that the top registers again, so the lanes stay in phase
across every stop of their clocks.

3.2 Insertion and skew
----------------------

Insertion and skew are measured on the flat timing of the top with its eight
lanes, from the ``clk_core`` port, root gates included, as late rising
arrivals with the constraints' 5% late derate (Carnforth-ACQ specification,
section 12.4). The network of ``clk_core`` runs on through the divider
gates, so its figures cover every register of the block. The figures of the
flat timing of runs top-23 and lane-16 are given below, in ps.

=========================================  ======  ==============  ======  =======
Figure                                     SS      FF              Limit   At SS
=========================================  ======  ==============  ======  =======
insertion, ``clk_core``                    594     not recorded    600     met
insertion, ``clk_half``                    594     not recorded    700     met
insertion, ``clk_qtr``                     577     not recorded    700     met
skew within ``clk_core``                   259     not recorded    100     missed
skew within ``clk_half``                   87      not recorded    100     met
skew within ``clk_qtr``                    242     not recorded    100     missed
skew ``clk_core`` to ``clk_half``          112     not recorded    100     missed
skew ``clk_half`` to ``clk_core``          --      not recorded    100     met
skew ``clk_core`` to ``clk_qtr``           --      not recorded    100     met
skew ``clk_qtr`` to ``clk_core``           --      not recorded    100     met
=========================================  ======  ==============  ======  =======

At SS the block misses three skew limits, within ``clk_core``, within
``clk_qtr`` and from ``clk_core`` to ``clk_half``. The insertion limits are
met at SS, that of ``clk_core`` by 6 ps. The flat-timing check reports only
these three misses at SS, so the directions marked "--" are within their
limit, but their figures are not in the run records. The flat timing was
also run at FF, and it fails, but its clock figures are not in the run
records, so nothing is stated here for FF. The cause of the skew misses of run top-23
has not been traced in the records. The same limits hold at both corners.

The ``clk_core`` insertion of 594 ps matches the latest top register of run
top-23 at SS after routing and extraction (449.7 to 594.0 ps). The lane's
own late arrivals spread 35.6 ps at SS (run lane-15, section 7.2), so most
of the block's spread lies in the top's tree and in its balance against the
lanes.

4 Port timing
=============

4.1 Budgets in mode func
------------------------

A port budget is the delay outside the block. It is counted from the mean
clock arrival at the block's registers, and the block keeps the rest of the
period less the setup uncertainty (Carnforth-ACQ specification, section
13.2). Ports on ``clk_half`` and ``clk_qtr`` are timed against the block's
divided clocks, which ``div_sync`` keeps in phase with the hub's. The
minimum delay is 0 ns on every port.

The budgets of mode ``func`` are as follows. They stand in
``constraints/acq_top_func.sdc`` and, for the sign-off command, in the
``[[timing.port]]`` tables of ``signoff/acq_top.limits.toml`` (the five
given by the requirements) and ``signoff/acq_top.toml`` (the others).

==========================================  =========  ====  ======  ================================
Ports                                       Clock      Dir   Budget  Source
==========================================  =========  ====  ======  ================================
``ing_*``                                   clk_qtr    in    1.8 ns  requirements
``desc_valid``, ``desc_data``               clk_half   in    0.9 ns  requirements
``desc_ready``                              clk_half   out   0.9 ns  other direction of the interface
``s_axi_*``                                 clk_half   in    1.0 ns  requirements
``s_axi_*``                                 clk_half   out   1.0 ns  requirements
``sym_*`` outputs                           clk_half   out   0.8 ns  requirements
``sym_ready``                               clk_half   in    0.8 ns  other direction of the interface
``div_sync``, ``rst_core_n``                clk_core   in    0.5 ns  half period
``rst_half_n``                              clk_half   in    1.0 ns  half period
``rst_qtr_n``                               clk_qtr    in    1.0 ns  half period of clk_half, which
                                                                     also samples it
``test_mode``, ``scan_en``, ``scan_in``     clk_core   in    0.5 ns  half period
``scan_out``                                clk_core   out   0.5 ns  half period
==========================================  =========  ====  ======  ================================

In mode ``func`` ``test_mode`` and ``scan_en`` are held at 0 by case
analysis. The scan ports keep a bounded path in this mode, so their
budgets on ``clk_core`` serve the implementation flow.

4.2 Budgets in mode shift
-------------------------

In mode ``shift`` ``test_mode`` and ``scan_en`` are held at 1, and
``scan_clk`` is the only clock. Every input except ``clk_core`` and
``scan_clk``, and every output, has 5.0 ns against ``scan_clk``, half of its
period (``constraints/acq_top_shift.sdc``). ``clk_core`` reaches only the
root multiplexer, which case analysis closes.

4.3 Reference of the budgets
----------------------------

The constraints take the reference of each budget through a procedure that
the sign-off command supplies (``at_mean_arrival``). It chooses the register
whose arrival lies nearest the mean arrival of the clock at every loaded
corner, and each budget is set with that register as its reference pin. The
hand-off SDC names the register that the slow corner chooses, so it reads
without that procedure.

The mean arrivals at the top's registers from the ``clk_core`` port (or the
``scan_clk`` port in mode ``shift``) are given below, in ps, from run
top-23's sign-off. They count the lanes as their timing views, so the lanes'
registers are not among them.

==========  =====  =====  =====  ==========================
Clock       SS     TT     FF     Port skew at SS (limit)
==========  =====  =====  =====  ==========================
clk_core    494.9  367.1  293.2  7.7 ps (50 ps)
clk_half    499.6  373.3  302.8  41.3 ps (100 ps)
clk_qtr     475.6  359.0  292.0  37.6 ps (200 ps)
scan_clk    548.3  415.3  338.6  52.3 ps (500 ps)
==========  =====  =====  =====  ==========================

Port skew is the largest distance of a port register from the mean, and it
passes at every corner. At the ports themselves run top-23 meets output
setup (+264.5 ps at SS) and output hold (+106.0 ps at FF), and it misses
input hold as listed in section 1.

4.4 Drivers and loads
---------------------

The drivers and loads assumed at the ports are listed below (Carnforth-ACQ
specification, section 13.3). The constraints of both modes and the
sign-off configuration of the top apply the same values.

==================================  ======================  ===========================================
Ports                               Driver or load          Meaning
==================================  ======================  ===========================================
top inputs                          BUFx4_ASAP7_75t_R       a hub register's buffer at the block's edge
top ``clk_core`` and ``scan_clk``   BUFx4_ASAP7_75t_R       the last buffer of the hub's clock tree
top outputs                         10 fF                   a receiving buffer and about 50 um of wire
lane inputs                         BUFx4_ASAP7_75t_R       the top's boundary register and its buffer
lane ``clk_core``                   none in the views       driven by the top's H-tree
lane outputs                        10 fF                   wire to the top's boundary register
==================================  ======================  ===========================================

4.5 Lane boundary
-----------------

Every lane port is registered on both sides, and every boundary path closes
in one ``clk_core`` period at the slow corner, of which the lane keeps
400 ps (Carnforth-ACQ specification, section 13.4). The lane's constraints
(``constraints/acq_lane_func.sdc`` and ``acq_lane_shift.sdc``) and the
``[[timing.port]]`` tables of ``signoff/acq_lane.toml`` give each port its
clock's period less 400 ps, as follows.

===============================================  ==========  ========  ============
Lane ports                                       Clock       Delay     Lane's time
===============================================  ==========  ========  ============
``clk_run``, ``div_sync``, ``rst_core_n``        clk_core    600 ps    370 ps
``test_mode``, ``scan_en``, ``scan_*`` (func)    clk_core    600 ps    370 ps
``cmd_*``, ``sts_*``, ``sym_*``, ``rst_half_n``  clk_half    1,600 ps  340 ps
``rd_*``, ``rst_qtr_n``                          clk_qtr     3,600 ps  280 ps
every port, mode ``shift``                       scan_clk    6,000 ps  3,700 ps
===============================================  ==========  ========  ============

Each delay counts from the mean clock arrival at the lane's registers,
except that of ``clk_run``, which counts from the lane's ``clk_core`` pin
because it enables the lane's root gate at the pin edge. Flat timing of the
routed hierarchy is the reference for these paths. The lane's port skew is
18.0 ps at SS (run lane-16).

5 Resets
========

``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` are active low and
synchronous to ``clk_core``, ``clk_half`` and ``clk_qtr`` as the hub's own
dividers give them. A reset must be held across at least one rising edge of
each clock whose ports it closes, and ``rst_core_n`` for at least two
``clk_core`` cycles (Carnforth-ACQ interface, section 1). Any reset aborts
every burst in flight. An aborted burst sends no ``sym_last``, and transfers
already sent stand, so the decoder must discard a burst that it received in
part. A detected burst's status is queued at the edge at which its
``sym_last`` is taken, so every status in the queue belongs to a burst that
the decoder received whole. After any reset ``desc_ready`` stays low until every lane reports idle
and every slot is free again, and ``sym_valid`` stays low until every lane
is idle. A descriptor whose window opens in that time is dropped and counted
in DROP_LATE.

The release edge of a reset is the first rising edge of its own clock at
which it is sampled high. What each reset alone does at the ports, and the
first transfer taken after it ends, are given below. The first column
follows the Carnforth-ACQ specification, section 8.5, and the second is
read from the RTL under ``rtl/top``.

==============  ======================================  =================================================
Reset alone     While asserted                          First transfer taken after the release edge
==============  ======================================  =================================================
``rst_core_n``  Every port is closed. Every domain of   The block holds its internal reset until the
                the top and the lanes is reset, and     seventh ``clk_core`` edge after the release edge.
                the dividers keep counting in phase     AXI4-Lite is then taken at the second
                with ``div_sync``.                      ``clk_half`` edge after the first one that
                                                        samples the hold released, 12 or 13
                                                        ``clk_core`` edges after the release edge,
                                                        and ingress at the ``clk_qtr`` edge after
                                                        the first one that samples it released.
``rst_half_n``  The descriptor, AXI4-Lite and symbol    AXI4-Lite is taken at the second ``clk_half``
                ports are closed. Registers, counters,  edge after the release edge. Ingress is not
                the descriptor and status queues, the   interrupted.
                symbol arbiter and every lane are
                reset. Ingress beats are still taken.
``rst_qtr_n``   Ingress is ignored, and ``desc_ready``  Ingress is taken at the first ``clk_qtr`` edge
                and ``sym_valid`` are low. The          after the release edge.
                ingress writer, slot
                states, read paths and every lane are
                reset. AXI4-Lite stays open, and
                registers, counters, the descriptor
                queue and the status queue are kept.
==============  ======================================  =================================================

A valid/ready access presented in the first cycle after a reset ends stalls
until its ready is high and is then taken (Carnforth-ACQ interface, section
6). The first descriptor after any reset is taken only once ``desc_ready``
rises at the end of the recovery, so its cycle depends on when the lanes
report idle.

The bench's three reset runs assert each reset alone in mid-traffic. For
``rst_core_n`` and ``rst_half_n`` they hold an AXI4-Lite access across the
end of the reset and fail if it is taken at or before the release edge. For
``rst_qtr_n`` they check that the registers stay open and keep their
values. The runs pass on the RTL and on both netlists in run top-23's
sign-off. The cycle counts in the table above come from the RTL and are not
checked cycle by cycle by the bench.

Scan shift overwrites every flop. All three resets must therefore be
applied after each return to mode ``func``, with ``clk_core`` and
``div_sync`` running (Carnforth-ACQ specification, sections 8.4 and 16.2).

6 Power
=======

6.1 Workload and idle power
---------------------------

Power is computed at TT from the activity of the bench's sustained
workload, without glitch power. The top's figure counts each lane at its search
power, with all eight lanes searching at once, so it is an upper bound for
the workload. The figures are as follows.

===============================================================  ==========  ============================
Figure                                                           Value       Run
===============================================================  ==========  ============================
lane, search window of the workload (15,965.8 to 17,965.8 ns)    21.90 mW    lane-16 sign-off
top with eight lanes and 16 SRAMs, whole workload run            225.3 mW    top-23 sign-off
top's share, its own standard cells                              5.2 mW      top-23 sign-off
top's share, eight lanes at 21.90 mW                             175.2 mW    top-23 sign-off
top's share, 16 SRAMs (estimate)                                 44.9 mW     top-23 sign-off
idle standard-cell power, share of the busy window (182.0 mW)    2.7%        idle power, top-23, lane-16
idle standard-cell power, share of the whole run's average       14.0%       idle power, top-23, lane-16
===============================================================  ==========  ============================

The limit on the idle share is 15% (Carnforth-ACQ specification, section
14.3), and both shares are within it. The idle figure leaves the SRAMs out.
The top's own standard cells split into 2.5 mW of clock, 1.0 mW of
sequential and 1.8 mW of combinational power. The SRAM figure is what
remains of the top's macro power (220.0 mW) after the eight lanes, which is
2.8 mW for each SRAM. That is the 2 mW allowance of the sign-off
configuration and about 0.8 mW from the SRAM's typical-only Liberty, so the
SRAM figures are estimates.

Each lane is taken at the one search power of run lane-16. The search power
of each lane instance in the top was not measured separately. An idle lane
stops its clocks at its root gate, and the sustained workload gates every
lane between bursts, so the block's power follows its traffic.

6.2 Static IR drop
------------------

The limit of 2.5% of the supply on each rail is shared as 1.0% in the lane
and 1.5% in the top (Carnforth-ACQ specification, section 14.1). The top's
analysis loads each lane's M5 supply pins with the lane's search power and
each SRAM with the 2 mW allowance and what its typical-only Liberty states,
so the top's drop is an estimate. Both analyses are static, with ideal
supplies at the level's own pins (24 M5 pin shapes per rail in the lane, 49
M7 pin shapes per rail in the top), so the drop in the hub's grid above the
block's M7 straps comes on top of them. The worst drops at 0.70 V are as
follows.

=====  =======================  =======================  ==============  ================
Level  VDD                      VSS                      Limit           Run
=====  =======================  =======================  ==============  ================
lane   0.21% (1.48 mV)          0.23% (1.58 mV)          1.0% (7.0 mV)   lane-16 sign-off
top    1.05% (7.38 mV),         1.17% (8.17 mV),         1.5% (10.5 mV)  top-23 sign-off
       at ``u_lane_2``          at ``u_lane_6``
=====  =======================  =======================  ==============  ================

Both levels are within their shares. The worst drops of the two levels add
to 1.39% on VSS and 1.27% on VDD, against 2.5% for the block.

7 Hand-off views and lane abstract
==================================

7.1 Views
---------

``make views`` writes the views of both levels from their final databases
(``build/flow/lane/6_final.odb`` and ``build/flow/top/6_final.odb``) into
``build/views/acq_lane`` and ``build/views/acq_top``. Nothing in them is
edited by hand. ``make views-check`` reads every view back, and
``make views-check-fault`` shows that the check fails on a lane LEF that has
lost a pin and on a Liberty file that is cut short. The run records hold no
hand-off views of runs lane-16 and top-23. The top's views of run top-23
would carry the misses of section 1.

The files of each level are listed below, where ``LEVEL`` is ``acq_lane`` or
``acq_top``, ``CORNER`` is ``SS``, ``TT`` or ``FF`` and ``MODE`` is ``func``
or ``shift``.

======================  ===================================================================
File                    Contents
======================  ===================================================================
``LEVEL.gds``           the layout streamed by the flow, in which the top's SRAMs are
                        empty cells because the kit ships no layout
``LEVEL.lef``           abstract with signal pins, VDD and VSS pins and obstructions
``LEVEL_CORNER.lib``    timing model at the corner
``LEVEL.v``             final netlist, without fillers and tap cells
``LEVEL_CORNER.spef``   parasitics of the final database
``LEVEL_MODE.sdc``      constraints of the mode, with each budget's reference register
                        named
``clock_latency.rpt``   lane only: clock latency from the lane's clock pin to its
                        registers, by clock and corner
======================  ===================================================================

Each Liberty file is written in an OpenROAD session that loads its corner
alone. With several corners loaded, the fast view took the slow
clock-to-output delay and hid hold misses. The constraints are read without
the driving cell on the lane's ``clk_core``, which the timing model would
count into every arc, and the model holds no OCV derate. Only clocks that
enter at a port are kept, so every arc of a level refers to ``clk_core``,
and the divided clocks reach their registers through the divider gates.
``scan_en`` is left free, so that each scan chain keeps its arc into
``scan_out`` for the chain links beyond the block.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level carry the same parasitics. The top's SPEF covers the top's own
nets, and each lane instance takes the lane's SPEF. The SRAM has a typical
timing view alone, which every corner of the top's views shares.

7.2 Lane clock latency
----------------------

Every boundary path closes in one ``clk_core`` period, so the lane's Liberty
times every port against ``clk_core`` alone and needs no multicycle
exception at the top. The clock latency from the lane's clock pin to its
registers is the clock tree path pair on the ``clk_core`` pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), which spans the
earliest and the latest register of all three clocks. The format has no
place for a latency of each internal clock, so ``clock_latency.rpt`` gives
them.

The latencies that the run records give for the hub are listed below, in
ps. The minimum and maximum at SS are late rising arrivals with the
constraints' 5% late derate, from the lane's clock pin with no driving cell
(run lane-15). The means are the sign-off's mean arrivals, midway between
early and late, with the assumed BUFx4 driving the lane's ``clk_core`` pin
(run lane-16). The minimum and maximum at FF were not measured on run
lane-16 and are not in any run record.

===========  ================  ============  =============  ===========
Clock        SS min to max     SS mean       FF min to max  FF mean
             (lane-15)         (lane-16)                    (lane-16)
===========  ================  ============  =============  ===========
clk_core     263.3 to 292.6    284.4         not measured   166.2
clk_half     265.6 to 298.9    288.1         not measured   169.8
clk_qtr      269.1 to 296.1    286.1         not measured   158.0
===========  ================  ============  =============  ===========

Without derates, from the earliest early arrival to the latest late one,
the lane's final SS view gives 234.1 to 284.7 ps over all three clocks (run
lane-15). ``clk_core`` clocks 4,691 registers, ``clk_half`` 1,180 and
``clk_qtr`` 804 (run lane-15). The late arrivals spread 35.6 ps at SS, and
the sign-off clock skew is 42.4 ps (runs lane-15 and lane-16). Run lane-16
repeats every sign-off figure of run lane-15, and its latencies were not
measured apart from the sign-off means.

7.3 Balancing the top to the lane
---------------------------------

The top builds its trees so that its registers meet the lanes' registers,
which sit the lane's own latency after the lane clock pins (Carnforth-ACQ
specification, section 12.3). The clock tree stage takes that latency as the
middle of the clock tree path pair of the slow lane view, and pads every
earlier part of the top's tree to the mean arrival at the lane pins plus
that figure. The top's tree and routing read the lane's early views,
written from the lane after its hold repair. Their pair was 246.5 and
288.2 ps at SS (run lane-15), against 234.1 to 284.7 ps in the final view.

The figures of run top-23's tree and route at SS are as follows.

==============================================  ======================  ===================
Figure                                          Value                   Stage
==============================================  ======================  ===================
lane pins                                       241.2 ps                tree
lane latency read from the early view           267.4 ps                tree
target for the top's registers                  508.6 ps                tree
top registers after leaf balancing              475.8 to 539.9 ps       tree
SRAM clock lead over their registers            -9.7 to 155.4 ps        tree
top registers, lane pins                        445.6 to 573.1 ps,      global route
                                                247.2 to 250.6 ps
top registers, lane pins                        449.7 to 594.0 ps,      route, extracted
                                                258.6 to 277.2 ps
==============================================  ======================  ===================

The lane pins of run top-23 spread over about 19 ps after extraction, and
they arrive up to 36 ps later than the tree stage placed them. Run top-24
gives 256.1 to 277.3 ps at the lane pins. The lane's early views must be
written after the lane's own tree and hold repair and before the top's clock
tree is built, because a view written before the lane's tree gives a
different latency, and a top balanced to it can miss hold on the final
views. Flat timing of the routed hierarchy is the reference for every
boundary path.

8 Scan
======

Every flop is a scan flop on ``scan_clk`` (100 MHz) in mode ``shift``, with
``test_mode`` and ``scan_en`` held at 1 (Carnforth-ACQ specification,
section 16). Each lane has four chains. Top chain ``i`` first threads the
four chains of lane ``i`` in order, then passes an eighth of the top's flops
and ends at ``scan_out[i]`` through an AND with ``scan_en``, so
``scan_out`` is 0 outside shift. A lockup latch (DLLx1) follows the last
lane chain of each top chain and every change of clock root among the top's
flops. The tree stage of run top-23 puts 23 lockup latches on the leaves of
the flops that they follow. The kit's scan flop has only an inverting
output, so a chain with an odd number of flops inverts its data.

The chain lengths in the run records are as follows. The records give no
chain lengths for runs lane-16 and top-23.

=====  ======  =============================  ========================================
Level  Chains  Flops in each                  Run
=====  ======  =============================  ========================================
lane   4       1,668 and 1,669                lane-14, scan shift simulation
top    8       7,572 and 7,573                top-13, scan shift simulation, before
                                              later RTL and flow changes
=====  ======  =============================  ========================================

A full load takes as many ``scan_clk`` cycles as the longest chain has
flops. The scan shift simulation passes on all 8 top chains and 4 lane
chains of runs top-23 and lane-16. In run top-23's sign-off mode ``shift``
meets setup (+3,553 ps at SS) and misses hold by 43.0 ps at SS on input
ports into function registers. The port skew of ``scan_clk`` is 52.3 ps
against 500 ps. Flat timing of runs top-23 and lane-16 in mode ``shift``
misses hold by 27 ps at SS and 14 ps at FF.
