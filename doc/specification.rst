=================================
Carnforth-ACQ block specification
=================================

1 Design
========

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It receives matched-filtered samples of all return carriers from
the channelizer, stores the window of each planned burst in one of 16 SRAM
slots and hands each full slot to one of eight lanes. A lane finds the unique
word in time and frequency, estimates the residual frequency from the pilot
blocks, tracks the carrier phase outward from the burst middle and emits
10-bit soft symbols with the burst tag. The block is built in ASAP7 at
1.0 GHz as two levels.

The levels are listed below.

=========  ============  ===============================================================
Level      Module        Contents
=========  ============  ===============================================================
lane       ``acq_lane``  correlator, peak selection, estimator, tracker, symbol packing,
                         lane clock control; hardened once and placed eight times
top        ``acq_top``   16 slot SRAMs, ingress writer, slot states, descriptor queue,
                         scheduler, read multiplexers, registers, symbol arbiter,
                         clock and reset control, eight ``acq_lane`` instances
=========  ============  ===============================================================

The ports and registers are specified in the interface document
(Carnforth-ACQ interface, all sections). This document fixes the signal
processing, the burst and slot rules, the clocking and the physical plan.

2 Signal format
===============

2.1 Samples
-----------

A sample is a complex value with 8-bit two's-complement I and Q. Samples are
taken at two per symbol after the matched filter, so the symbol of a burst
falls on every second sample. Within a 16-bit sample field, I occupies the low
byte and Q the high byte.

2.2 Symbols
-----------

Every symbol of a burst (unique word, pilots and data) is a QPSK point on the
axes, written as a code ``c`` in 0 to 3 with the value ``j^c``. Code 0 is
``+1``, code 1 is ``+j``, code 2 is ``-1`` and code 3 is ``-j``. Placing QPSK
on the axes makes despreading by a known symbol a sign change and a swap of
I and Q.

2.3 Burst layout
----------------

A burst on air is a unique word of 32 symbols followed by ``L`` symbols, with
``L`` from 64 to 536. The ``L`` symbols are numbered 0 to ``L-1``. Symbol
``n`` is a pilot when ``n mod 32`` is 0, 1, 2 or 3, and its code is 0. The
other symbols carry data. The unique word is a register of 32 codes (UW_LO
and UW_HI, code ``i`` in bits ``2i+1:2i``).

2.4 Window
----------

The descriptor gives the window start ``W``, a 24-bit sample time whose two
low bits are taken as zero. The burst may arrive anywhere in the first 512
samples of its window: its unique word starts at window sample ``d`` with
``d`` from 0 to 511. The window is ``576 + 2L`` samples long (unique word 64,
uncertainty 512, burst ``2L``), at most 1,648 samples, and is stored from
window sample 0 as ``72 + ceil(L/4)`` words of eight samples.

Window sample ``m`` lies in slot word ``m div 8`` at sample field
``m mod 8`` (bits ``16(m mod 8)+15`` down to ``16(m mod 8)``). ``x[m]``
denotes window sample ``m`` below.

3 Correlator
============

3.1 Hypotheses and bins
-----------------------

The correlator tests the 512 timing hypotheses ``h`` from 0 to 511 against
the 32 frequency bins ``b`` from 0 to 31. Hypothesis ``h`` places unique-word
symbol ``n`` on window sample ``h + 2n``. Bin ``b`` corrects a phase advance
of ``b/32`` turn per four symbols, that is ``b/128`` turn per symbol; bins 16
to 31 stand for the negative offsets ``(b-32)/128``. The search therefore
covers offsets from -1/8 up to, but not including, +1/8 turn per symbol.

3.2 Segment sums
----------------

The unique word is cut into eight segments of four symbols. For each
hypothesis and segment ``k`` (0 to 7):

* despread ``z_n = x[h+2n] * j^(-c_n)``: code 0 gives ``(I, Q)``, code 1
  ``(Q, -I)``, code 2 ``(-I, -Q)``, code 3 ``(-Q, I)``; 9 bits a rail
* segment sum ``S_k = z_{4k} + z_{4k+1} + z_{4k+2} + z_{4k+3}``; 11 bits a
  rail
* scaled copy ``T_k = (181 * S_k) >>> 8`` on each rail (arithmetic shift,
  rounding toward minus infinity); 11 bits a rail

The scaled copy carries the 1/sqrt(2) gain that the odd eighth turns need
(181/256 = 0.7070), so that every rotation has unit gain.

3.3 Eighth-turn rotation
------------------------

Segment ``k`` in bin ``b`` is rotated back by ``r = ((b*k + 2) >> 2) mod 8``
eighths of a turn, which is ``b*k/32`` turn rounded to the nearest eighth
(halves up). The rotation ``R_r`` uses ``S`` for even ``r`` and ``T`` for odd
``r``, and is a sign change and at most one add a rail, as follows.

===  =====================  ==============================
r    I                      Q
===  =====================  ==============================
0    ``S.I``                ``S.Q``
1    ``T.I + T.Q``          ``T.Q - T.I``
2    ``S.Q``                ``-S.I``
3    ``T.Q - T.I``          ``-T.I - T.Q``
4    ``-S.I``               ``-S.Q``
5    ``-T.I - T.Q``         ``T.I - T.Q``
6    ``-S.Q``               ``S.I``
7    ``T.I - T.Q``          ``T.I + T.Q``
===  =====================  ==============================

3.4 Accumulation and metric
---------------------------

The correlation is ``C(h,b) = R_{r(b,0)}(S_0) + ... + R_{r(b,7)}(S_7)``,
14 bits a rail, which cannot overflow. The metric is
``M = max(|C.I|, |C.Q|) + (min(|C.I|, |C.Q|) >> 1)``, 14 bits unsigned.

3.5 Search order and peak
-------------------------

The search makes ``P = ceil(32/B)`` passes. Pass ``p`` evaluates bins
``pB`` to ``min(pB+B, 32) - 1`` for every hypothesis in increasing order of
``h``, all bins of one hypothesis in one ``clk_core`` cycle. The first metric
of the search loads the peak, and a later metric replaces it only when it is
strictly larger. Among the bins of one cycle the lowest bin wins a tie. The burst is detected when the peak metric is at least THRESHOLD.

The result is the peak metric, the timing ``h*`` and the bin ``b*``. With
``B = 8`` a search takes at most 2,335 clk_core cycles from start to done:
``ceil(32/B) x 576 - 64`` hypothesis cycles and 95 cycles of read latency and
pipeline. A start is taken only while the search is idle.

4 Estimator
===========

The estimator runs on ``clk_half`` after a detected search. Burst symbol
``n`` lies on window sample ``s(n) = h* + 64 + 2n``. A burst that is not
detected skips the estimator and reports the peak metric, timing and bin of
its search with a frequency of 0.

4.1 Pilot sums and phase step
-----------------------------

There are ``M = floor((L-4)/32) + 1`` pilot blocks. Block ``m`` sums its four
pilot samples, ``P_m = x[s(32m)] + x[s(32m+1)] + x[s(32m+2)] + x[s(32m+3)]``,
10 bits a rail. The phase step is the sum over ``m`` from 0 to ``M-2`` of
``P_{m+1} * conj(P_m)``:

* ``D.I = sum(P_{m+1}.I * P_m.I + P_{m+1}.Q * P_m.Q)``
* ``D.Q = sum(P_{m+1}.Q * P_m.I - P_{m+1}.I * P_m.Q)``

Both are 25-bit signed values.

4.2 Angle
---------

Angles are unsigned 16-bit fractions of a turn. ``angle(X, Y)`` is the
following vectoring CORDIC, on 27-bit signed values:

1. ``A = 0``. If ``X < 0``, then ``X = -X``, ``Y = -Y`` and ``A = 32768``.
2. For ``i`` from 0 to 13: if ``Y >= 0``, then ``X, Y = X + (Y >>> i),
   Y - (X >>> i)`` and ``A = A + a_i``; otherwise ``X, Y = X - (Y >>> i),
   Y + (X >>> i)`` and ``A = A - a_i``. Both updates use the old ``X`` and
   ``Y``.
3. The result is ``A mod 65536``.

The constants ``a_i`` are ``round(65536 * atan(2^-i) / 2pi)``, as listed
below.

=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i      0     1     2     3     4    5    6    7   8   9   10  11  12  13
a_i    8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

4.3 Frequency and start phase
-----------------------------

Frequency is a signed 16-bit phase step per symbol in units of ``2^-16``
turn. The bin gives the coarse step ``512 * b_s``, where ``b_s`` is ``b*``
for bins 0 to 15 and ``b* - 32`` for bins 17 to 31. Bin 16 takes offsets
near either end of the search range, -1/8 and +1/8 turn per symbol, whose
rotations and pilot steps are the same. Its sign is taken from the pair sums
of each pilot block, 9 bits a rail:

* ``U_m = x[s(32m)] + x[s(32m+1)]``
* ``V_m = x[s(32m+2)] + x[s(32m+3)]``

The pair turn is the imaginary part of the sum over ``m`` from 0 to ``M-1``
of ``V_m * conj(U_m)``, a 23-bit signed value:

* ``E = sum(V_m.Q * U_m.I - V_m.I * U_m.Q)``

For bin 16, ``b_s`` is 16 when ``E >= 0`` and -16 otherwise. Two symbols
apart, the ends of the range differ by a half turn, so the pair step lies
near +1/4 or -1/4 turn and the sign of ``E`` has a quarter turn of margin
either way. The pilot step ``angle(D)`` holds 32 symbols of phase advance
and resolves the offset from the bin:

* ``F = 512 * b_s + (wrap16(angle(D.I, D.Q) - 16384 * b_s) >>> 5)``

where ``wrap16`` takes a value modulo 65536 into -32768 to 32767.

The tracker starts at the middle symbol ``mid = 32 * floor(L/64)``, which is
the first symbol of pilot block ``m0 = floor(L/64)``. Its start phase is the
angle of that block less one and a half symbols of advance:

* ``theta0 = (angle(P_m0.I, P_m0.Q) - ((3 * F) >>> 1)) mod 65536``

5 Tracker
=========

5.1 Order
---------

The tracker runs two directions from ``mid``. The forward direction takes
symbols ``mid`` to ``L-1`` in increasing order and the backward direction
symbols ``mid-1`` down to 0. It serves the two directions on alternate
``clk_half`` cycles. The order in which the directions interleave does not
change any result, because each direction has its own loop state.

5.2 Derotation
--------------

For a symbol at phase ``theta``, the derotation index is
``q = ((theta + 512) >> 10) mod 64``, the nearest of 64 phases. The
quarter-wave table ``Q[k] = round(256 * sin(2pi k/64))`` for ``k`` = 0 to 16
holds the values below.

==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
0   25  50  74  98  121  142  162  181  198  213  226  237  245  251  255  256
==  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

With quadrant ``u = q >> 4`` and ``k = q mod 16``, cosine and sine are
``(Q[16-k], Q[k])`` for ``u`` = 0, ``(-Q[k], Q[16-k])`` for 1,
``(-Q[16-k], -Q[k])`` for 2 and ``(Q[k], -Q[16-k])`` for 3. The soft symbol
is the on-time sample ``x = x[s(n)]`` turned back by that phase:

* ``y.I = (x.I * cos + x.Q * sin) >>> 7``
* ``y.Q = (x.Q * cos - x.I * sin) >>> 7``

A sample has a magnitude of at most 181, so ``|y|`` is at most 362 and
every soft symbol fits 10 bits without saturation.

5.3 Decision and loop
---------------------

The decision is the nearest axis point: if ``|y.I| >= |y.Q|`` it is code 0
for ``y.I >= 0`` and code 2 otherwise; else code 1 for ``y.Q >= 0`` and code
3 otherwise. The phase error is the imaginary part of ``y * conj(d)``:
``y.Q`` for code 0, ``-y.I`` for code 1, ``-y.Q`` for code 2 and ``y.I`` for
code 3.

Each direction keeps a phase ``theta`` and the error ``e_prev`` of its
previous symbol, zero at the start. After symbol ``n`` it updates
``theta = (theta + step + 4 * e_prev) mod 65536`` and then sets ``e_prev`` to
the error of symbol ``n``, so that an error steers the symbol after next. The
step is ``F`` forward and ``-F`` backward. The forward direction starts at
``theta0`` with symbol ``mid``; the backward direction starts at
``(theta0 - F) mod 65536`` with symbol ``mid-1``.

5.4 Output
----------

Soft symbols leave in transfers of four consecutive indices of one
direction, with the lowest index in symbol position 0. Backward transfers are always full,
because ``mid`` is a multiple of 32. The last forward transfer holds
``L mod 4`` symbols when that is not zero, and the others are marked off by
``sym_keep``. A burst that is not detected emits no symbols.

6 Slots and scheduling
======================

6.1 Slot states
---------------

Slot ``k`` (0 to 15) is SRAM ``k``, and lane ``i`` owns slots ``2i`` and
``2i+1``. A slot moves through the states below.

==========  ================================================  ===================
State       Meaning                                           Leaves to
==========  ================================================  ===================
free        holds nothing in use                              armed
armed       holds a descriptor; waits for its window          filling, free (drop)
filling     written as the carrier's beats arrive             full, free (drop)
full        window complete; waits for its lane               processing
processing  read by its lane                                  free
==========  ================================================  ===================

6.2 Arming
----------

The scheduler takes the descriptor at the head of the queue when a slot is
free. It takes the lowest-numbered free slot whose partner slot is free or
processing, and otherwise the lowest-numbered free slot. A descriptor whose
``L`` lies outside 64 to 536 is discarded and counted in DESC_INVALID.

6.3 Window open, lead time and drops
------------------------------------

An armed slot compares the first beat of its carrier that follows the arming
(a beat in the clk_qtr cycle of the arming is not compared).
With ``delta = (W - t) mod 2^24``, where ``t`` is the beat's sample time:

* ``delta = 0``: the window opens with this beat and the slot starts filling
* ``0 < delta < 2^23``: the window lies ahead and the slot waits for a later beat
* ``delta >= 2^23``: the window opened before the slot was armed, so the burst
  is dropped, DROP_LATE counts it and the slot returns to free

A descriptor is therefore served when it is armed at least one beat before its
window opens and no more than ``2^23 - 4`` samples ahead of it (67 ms at
125 Msample/s). With the queue empty, a slot free and enable set, a
descriptor accepted at least one ``clk_qtr`` cycle (four ``clk_core``
cycles) before the edge that samples the first beat of its window is armed
in time. Words already in a slot belong to an older burst, so a slot is
never filled from the middle of its window.

6.4 Filling
-----------

While filling, beats of the slot's carrier are taken in arrival order and
their sample time is not checked again. Two beats make one word: the first in
sample fields 0 to 3 and the second in fields 4 to 7. When the window ends
halfway through a word, that word is written after the beat that completes
the window. The slot becomes full
after its last word is written.

6.5 Timeout
-----------

Each armed or filling slot has a timer that restarts at arming and on every
beat of its carrier. When it would reach SLOT_TIMEOUT ``clk_qtr`` cycles, the
burst is dropped, DROP_TIMEOUT counts it and the slot returns to free. A
carrier that stops, or a descriptor that names an unused carrier, therefore
holds a slot for at most SLOT_TIMEOUT cycles. A beat in the cycle in which
the timer would reach SLOT_TIMEOUT restarts it. SLOT_TIMEOUT 0 acts as 1,
which drops the burst in the first ``clk_qtr`` cycle without a beat of its
carrier, and a value written below a running timer drops it in the next
such cycle.

6.6 Dispatch
------------

An idle lane with a full slot is given that slot. When both of its slots are
full, the one that became full first goes first. The slot is processing until
the lane reports the burst done, after its last symbol transfer has been
accepted. The slot then returns to free. A lane is given its next burst
only once the status of its last one has been queued or counted in
STATUS_LOST, because the lane's status outputs change with the command.

6.7 Traffic envelope
--------------------

The time plan places bursts on one carrier at least ``2L + 512`` samples
apart, so the windows of one carrier overlap by no more than the 64 samples
of the unique-word span. A lane that serves one carrier then fills one slot
while it processes the other.

7 Throughput
============

A lane's burst takes the search (``ceil(32/B) x (512 + refill)`` clk_core
cycles) and then the estimator and tracker, about 1,400 clk_core cycles for
536 symbols. The tracker takes ``2(L - mid)`` clk_half cycles and the
estimator about 310 clk_core cycles. The capacity ratio is eight times the elapsed time over the sum
of the lanes' busy time, with time spent waiting for the symbol port counted
as busy.

8 Clocks, modes and resets
==========================

8.1 Clocks
----------

Only ``clk_core`` and ``scan_clk`` enter the block. The clocks are listed
below.

============  =====================  ========  =========================================
Clock         Source                 Period    Logic
============  =====================  ========  =========================================
clk_core      port ``clk_core``      1.0 ns    correlator, peak selection, clock control
clk_half      gate on clk_core root  2.0 ns    descriptors, registers, symbols,
                                               estimator, tracker
clk_qtr       gate on clk_core root  4.0 ns    ingress, slots, SRAMs, read paths
scan_clk      port ``scan_clk``      10 ns     every flop, in mode ``shift``
============  =====================  ========  =========================================

8.2 Dividers and phase
----------------------

The clk_core cycle that begins at a clk_qtr rising edge is phase 0, and the
following cycles are phases 1, 2 and 3. ``div_sync`` is high in phase 3 of
the hub's own dividers. Each level counts the phase with a two-bit counter on
its root clock, enables the clk_qtr gate in phase 3 and the clk_half gate in
phases 1 and 3, so each divided clock keeps the 0.5 ns high phase of
clk_core. The top loads its counter from its registered copy of ``div_sync``
and sends each lane a registered strobe, which is high at the lane's
``div_sync`` port in phase 1. The lane loads its counter from it. The clk_core
branch of each level passes through a clock gate of the same kind, so that
the three branches leave the root through one gate delay.

8.3 Lane run enable
-------------------

The top raises a lane's ``clk_run`` when it dispatches a burst to the lane and
lowers it once the lane has reported the burst done. The ``clk_run`` register
is clocked from the top's clock root ahead of the dividers, through the clock
gate of its own load enable (section 16.2), and changes only at the end of
phase 3, so
the lane's root gate passes or stops whole clk_qtr periods and the lane's
counter, frozen while stopped, resumes in phase. While any reset is asserted,
``clk_run`` is high for every lane. The lane checks on its root clock that
its counter reads 2 whenever its registered strobe is high, outside
``rst_core_n`` and from test mode until the next ``rst_core_n``.

Inside the lane the clk_core branch gate is enabled from the burst command
until the search is done, and while ``rst_core_n`` is asserted. The search
results are held while that branch is stopped.

8.4 Modes
---------

In mode ``func`` the three functional clocks run. In mode ``shift``
``test_mode`` and ``scan_en`` are held at 1, the root multiplexer selects
``scan_clk`` for every domain, and every clock gate is open through its test
enable. Leaving mode ``shift`` resets every lane, as any reset does, so that
the lane counters reload from the strobe on running clocks. Shift leaves the
flops undefined, so ``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` must
be applied after it, while the dividers regain their phase from
``div_sync`` alone.

8.5 Resets
----------

Each functional domain has an active-low reset that is synchronous to its
clock: ``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n``. No flop has an
asynchronous reset. While any reset is asserted every root gate is open and
the dividers keep counting, and the top holds the resets that it passes on
for at least two edges of their own clocks.

Any reset aborts every burst in flight, and an aborted burst is not counted.
A detected burst is in flight until the symbol port takes its ``sym_last``
transfer, and its status is queued at that edge, so a reset discards the
transfers still held by the symbol arbiter together with their bursts'
statuses.
Every lane is reset in all its domains. Every slot that is not free returns
to free, whatever its state, but only once its lane reports idle, so
``desc_ready`` stays low until then. The effect of each reset alone is given
below.

============  ==================================================================
Reset         Effect
============  ==================================================================
rst_core_n    every domain of the top and the lanes, including the clock
              control; the dividers keep counting in phase with ``div_sync``
rst_half_n    descriptor queue, registers and counters, status queue, symbol
              arbiter, every lane; slots are freed once their lanes are idle;
              the clock phase is kept
rst_qtr_n     ingress writer, slot states and read paths, every lane; registers,
              counters, the descriptor queue and its contents and the status
              queue are kept; the clock phase is kept
============  ==================================================================

9 Reference model
=================

The reference model computes, bit for bit, the status and symbols of a burst
from its window samples, the unique word, THRESHOLD, ``L`` and ``B``. It also
generates the bench's test cases. It models no cycle timing: the order of
transfers between bursts, and the cycle on which a status appears, are free.

10 Floorplan
============

10.1 Outline and rows
---------------------

The outline is a 2:1 rectangle. Lanes 0 to 3 form the north row and lanes 4
to 7 the south row, with lane ``i+4`` below lane ``i``. A central strip
between the rows holds the SRAMs and the top's logic. All signal pins of a
lane lie on one long edge. The north lanes are placed R0 with that edge facing
south onto the strip, and the south lanes are placed MX so that it faces
north. Plain channels between lanes are at most 12 um wide.

The top's ports are placed by interface as follows.

=====  ==================================================================
Edge   Ports
=====  ==================================================================
west   ingress (``ing_*``), at the west end of the strip
north  descriptors above lane 1 and AXI4-Lite above lane 2
north  ``clk_core``, ``div_sync``, the resets, ``scan_clk``, ``test_mode`` and
       ``scan_en``, in the channel between lanes 1 and 2
north  ``scan_in`` and ``scan_out`` of chains ``i`` and ``i+4``, in the
       channel east of lane column ``i``, and for column 3 between lane 3
       and the east edge
east   symbols (``sym_*``), at the east end of the strip
south  none
=====  ==================================================================

10.2 Strip
----------

The strip holds the SRAMs with a band of about 22 rows above and below them.
Over an SRAM only M6 runs east and west, because the SRAMs block M1 to M4 and
M5 and M7 are vertical. M6 has about 1,300 tracks across the strip, which the
write bus, the read buses, the H-tree and the M6 straps share, and the bands
add about 550 tracks of M2 and M4.
The bands are too narrow to lead a lane's boundary nets past an SRAM, so a
lane's signal pins take only the centre 34 um of its pin edge (section 11.3),
and each lane column holds two SRAM pairs beside that span: the north lane's
pair under the west part of the column and the south lane's pair under the
east part. The column of lanes ``c`` and ``c+4`` holds SRAMs ``2c`` and
``2c+1`` in the west and ``2c+8`` and ``2c+9`` in the east. The macro has all
its signal pins on its left edge, on M4. The two SRAMs of a pair face each
other, the western one placed MY, so that both pin edges open onto one 11 um
channel between them. That channel holds the pair's slot address register and
read multiplexer, and the pair's read bus leaves it for its lane's pins in the
open centre of the column, about 20 um away.

The top's other logic fills the bands, the open centre of each column, 38 um
wide, and the narrow channels between the south lanes. The band of eight
rows above the north lanes holds the north ports' buffers, whose nets run
down to the strip over the lanes on M6 and M7. Global placement keeps every
other cell out of that band and out of the gaps beside the north lanes (the
channels between them and the strips at the west and east edges):
left open, they drew 514 cells of the descriptor queue and the register file
next to their ports (run top-14), whose clock trees then ended up to 220 ps
late across a lane. The ingress writer sits at the
west end of the strip and the symbol arbiter at the east end. The descriptor
queue, the scheduler and the registers sit at the centre, below the
north-edge ports.

The strip's horizontal tracks cannot carry a selection among the eight lanes
as a mux tree, whose branches cross the middle of the strip several words at
a time. The symbol arbiter and the status queue therefore select with a
chain of AND-OR stages, one for each lane column, with one-hot selects. The
granted payload (111 bits) runs from the west column to the arbiter's output
buffer at the east end. The selected lane status (61 bits) runs from both
ends of the strip and the two halves meet at the status queue in the centre.
Each cut across the strip then carries one payload and at most one status.
On the same floorplan this took the signal nets that cross the strip at its
centre from 1,624 to 900, and a five-round trial global route of the
placement from 8,827 overflowing gcell edges to 84 (runs top-33 and top-34).

10.3 Slot read path
-------------------

A lane's read of a slot passes through the registers below.

=====  ================================  =====  ================
Stage  Register                          Level  Place
=====  ================================  =====  ================
0      read address (``rd_*``)           lane   lane pin edge
1      slot address and enable           top    pair channel
2      SRAM read                         top    SRAM
3      read multiplexer output           top    pair channel
4      read data input (``rd_data``)     lane   lane pin edge
=====  ================================  =====  ================

Stage 4 is loaded at the fourth ``clk_qtr`` edge after stage 0, as the
interface fixes (Carnforth-ACQ interface, section 7). The requirements allow
five stages, and the fifth is held in reserve for a repeater register. Using
it would move ``rd_data`` to the fifth edge, and the interface would change
with it.

10.4 Layers
-----------

The routing layers and the supply grid of each level are as follows.

=====  ==============  ==========================================================
Level  Signal routing  Supply grid
=====  ==============  ==========================================================
lane   M1 to M5        M1 and M2 rails, M5 straps that are the lane's supply pins
top    M1 to M7        M6 and M7 straps, M6 joined to every lane's M5 straps,
                       M5 straps over the SRAMs to their M4 supply pins
=====  ==============  ==========================================================

The lane's signal pins are on M3 and M5. The top's north ports that lie over
a lane are on M7, because the lane owns M1 to M5 within its outline.

11 Sizes and margins
====================

11.1 First estimate
-------------------

The first estimate takes 0.13 um2 per placed cell, from the kit's flop and
gate areas, with 26,000 placed cells in a lane at B = 8, 15,000 in the top
and 16 SRAMs of 16.72 x 84 um (1,404 um2). Utilization starts at 58% in the
lanes and 52% in the top, whose area is the die less the lane outlines. Every
figure in this section is recomputed from the first synthesis of both levels,
and the die area then becomes a fixed goal at RTL freeze.

The sizes follow from these figures as shown below.

==================  ======================================  ======================
Item                Derivation                              Result
==================  ======================================  ======================
lane cell area      26,000 x 0.13 um2                       3,380 um2
lane outline area   3,380 / 0.58                            5,828 um2
top cell area       15,000 x 0.13 um2                       1,950 um2
SRAM area           16 x 16.72 x 84 um                      22,472 um2
top area            (1,950 + 22,472) / 0.52                 46,965 um2
die area            46,965 + 8 x 5,828                      93,590 um2
die                 width sqrt(2 x 93,590), height half     433 x 216 um
lane outline        four lanes and three channels per row   96 x 61 um
lane row            4 x 96 + 3 x 12                         420 um, 6.5 um free
                                                            at each end
strip height        216 - 2 x 61                            94 um
==================  ======================================  ======================

11.2 Strip
----------

The strip leaves 5 um above and below the 84 um SRAMs. A pair with its
channel is 2 x 16.72 + 12 = 45.4 um wide, so the two pairs under a lane column
take 90.9 um of its 96 um and every read bus stays within its column. The
strip less the SRAMs, 433 x 94 - 22,472 = 18,230 um2, takes the top's
1,950 um2 of cells at about 11%. Its ends are narrow at this estimate, so the
writer and the arbiter extend along the rows above and below the SRAMs. Their
area is checked against the ends after the first synthesis.

11.3 Pins
---------

A lane has 436 signal pins in the centre 34 um of its 127.44 um pin edge,
alternately on M3 and M5, one for every 0.078 um. Each layer then has a pin
every 0.156 um, about 4.3 tracks of M3 (pitch 0.036 um) and 3.3 tracks of M5
(pitch 0.048 um). The span leaves 2 um of clearance to the SRAM pairs on
either side in the top.

Inside the lane, the nets of those pins turn along the edge on M2 and M4, the
lane's only horizontal layers. With the rows behind the pins filled to the
placement density, the lane's global route after its tree and hold repair
overflowed 3,936 tracks there (run lane-13). Global placement therefore caps
the cell density at 50% in a band 14 um high over the pin span and 16 um
beyond each end of it; the same lane then routes globally without overflow
(run lane-14). The top has 412 ports, of which 97 are on the west
edge, 202 on the north edge and 113 on the east edge.

11.4 Sizes from the first synthesis
-----------------------------------

The first synthesis at B = 8 gave the sizes below, which replace the
estimate. The lane is about 1.5 times the planned 26,000 cells, because the
segment sums and the accumulators alone take 22,000 cells. The top is about
2.5 times the planned 15,000 cells, because its flops are set by the
architecture (write buffers, read registers, status queue and the boundary
registers of eight lanes). The planned sizes are corrected here rather than
met by cutting or padding the design.

===========================================  ==============  ==================
Figure                                       Lane            Top
===========================================  ==============  ==================
synthesized cells                            39,802          --
placed cells, taps left out                  38,639          36,016
cell area with scan flops (um2)              5,881           5,380
outline or die (um)                          120.96 x 86.40  550.8 x 275.4
utilization at the floorplan                 58%             40.9%
===========================================  ==============  ==================

At the first synthesis the die height was set by two lane rows and a strip of
100 um, which held the 84 um SRAMs between two bands of read registers, so the
top's cells and SRAMs filled only 40.9% of the die less the lane outlines.
Section 11.5 moves the read registers beside the SRAMs and gives the outline
that the design holds.

11.5 Outline at RTL freeze
--------------------------

The outline is derived from the frozen netlists as shown below. Flops are
counted at the size of their scan twins, and the lane outline keeps the
0.432 um grid of its pins. The floorplan stages take the lane outline and
the die height as settings and print the utilization that each level then
has (FLW-0110 in the lane, FLW-0201 to FLW-0206 in the top).

=====================================  ========================================  ==================
Item                                   Derivation                                Result
=====================================  ========================================  ==================
lane cell area                         synthesized lane with scan flops          5,881 um2
lane core at 58%                       5,881 / 0.58                              10,140 um2
top cell and SRAM area                 5,380 + 16 x 1,404.5                      27,852 um2
top area at 52%                        27,852 / 0.52                             53,562 um2
die area for the utilizations          53,562 + 8 x 10,451                       137,170 um2
2:1 die                                height sqrt(137,170 / 2) on 0.54 um       523.8 x 261.9 um
strip with two bands                   84 + 2 x 5.9                              95.8 um
lane height                            (261.9 - 0.27 - 2.16 - 95.8) / 2          81.81 um
lane width                             at most 10,460 / 81.81, on 0.432 um       127.44 um
lane outline                           127.44 x 81.81                            10,426 um2
strip                                  261.9 - 0.27 - 2 x 81.81 - 2.16           95.85 um
lane channels and edges                (523.8 - 4 x 127.44) / 4, rest to edges   3.51 um, 1.76 um
SRAM pair                              2 x 16.72 + 11                            44.44 um
open centre of a lane column           127.44 - 2 x 44.44                        38.56 um
=====================================  ========================================  ==================

The die height counts one row under the south lanes, which stand on the first
row, and eight rows above the north lanes for the buffers of the north ports.
The lane's core of 126.36 x 80.19 um takes the frozen cell area at 58.0%. Its
aspect follows from the strip: with the lane of 120.96 x 86.40 um that the
first derivation gave, the strip had no room for bands, and the global route
of the placed top overflowed by 4,013 tracks, 1,915 of them on M6 over the
SRAMs, against 467 with the bands (run top-14). The die area of 137,183 um2 is
within the goal of 137,200 um2, and the lane outline of 10,426 um2 within its
goal of 10,460 um2. The channels are narrow because the north ports' nets
cross the lanes on M6 and M7.

12 Clock tree and insertion budget
==================================

12.1 Distribution
-----------------

``clk_core`` enters at the centre of the north edge, in the channel between
lanes 1 and 2, and runs 132 um south to the root multiplexer and the top's
dividers at the centre of the strip. From there a balanced H-tree on M6 and
M7 reaches the eight lane clock pins, which sit at the centre of each lane's
pin edge. Every branch of the H-tree is 244 um long (131 um to the tap of a
half, then 44 um across and 70 um along the strip's edge to a leaf buffer
beside the lane pin), so the path from the port to a lane clock pin is
376 um for every lane.

The trunk, the root nets and the H-tree are drawn on a non-default rule: on
M6 0.16 um wide, the first width above the minimum in the layer's width
table, with the 0.072 um spacing that a wide wire needs, and on M7 at the
minimum width with double spacing. A standard V6 cut under a wide M7 wire
breaks the deck's via rules, so M7 keeps its width. The M6 part of the
tree, about half of its length, has a fifth of the resistance. Up to the
flow of run top-17 the rule was written with the wrong syntax and read as
the minimum width and spacing, so every routed top up to that run has
minimum-width clock wires (design review row 37). On run top-17's tree,
the corrected rule put the lane pins at 247.0 to 250.6 ps on the global
route's parasitics, against 286.6 to 293.9 ps without it, so the tree must
be balanced on an estimate of the wide wire. The rule does not choose the
layers.

The tree is balanced on two estimates. The register trees route on every
layer from M2 to M7 (in run top-17, 17% of their length on M2, 29% on M3
and 37% on M6 and M7), and estimated on M6 alone their registers were
extracted 55 ps later on average than the tree had put them. They are now
estimated with the length-weighted resistance and capacitance of that
routed mix, 26.3 ohm/um and 0.166 fF/um, which the script
``scripts/clock_wire_mix.py`` derives from a routed design and the
platform's layer values. On run top-17's tree, with the slow corner alone
loaded and its minimum-width trunk estimated with the same mix, that
estimate puts the top registers at 550 to 671 ps (mean 611 ps) against 551
to 764 ps (mean 604 ps) extracted; the tail past 671 ps is not explained by
it. The nets on the trunk rule take M6's resistance scaled by the ratio of
the widths and M7's as it is, with each layer's capacitance per micron.
With that estimate loaded, the delays of their wire arcs and of their
drivers' cell arcs are read for each corner without derates, with the
slews at their loads, and assigned to them, and every other clock net
returns to the register trees' estimate. The tree stage does this before
each measurement and the hold stages once. On run top-18's tree, with both
corners loaded, the lane pins read 236.3 to 236.9 ps late and 123.8 to
124.3 ps early with the assigned arcs, against 237.3 to 237.9 ps and 123.8
to 124.3 ps with the wide estimate on every clock net and 330.7 to 332.5 ps
late on the register trees' estimate. Run top-18 itself was built with a
first form that assigned only the wire delays, from late arrivals, which
left its lane pins at 253.9 ps (design review rows 42 and 43). The wider
wire's higher area capacitance and its lower coupling at double spacing are
not modelled. The global route holds every clock net above the leaves (the trunk,
the root nets, the H-tree and the upper levels of the register trees) to M6
and M7, and the leaf nets take the signal layers. With M4 to M7 open to them, the router's rounds of rip-up moved the
west arm of the H-tree down to M3 to M5, and the extracted lane pins spread
over 127 ps at SS (run top-15). The router counts a net that reaches a lane
pin as a leaf, so every lane pin has a leaf buffer of its own beside it.
Held to M6 and M7 but sharing the rip-up rounds with the signal nets, the
H-tree was bent around the strip's congestion and the lane pins reached up
to 449 ps at SS (run top-16). The global route therefore routes the clock
spine first and alone: every clock net from the ports that drives a buffer,
an inverter, a clock gate or the root multiplexer. From run top-21 the
leaves, which the spine's cells drive, are routed with it. Routed with the
signal nets, 27 leaves of run top-19 were bent to up to six times the span
of their pins (260 um for 43 um), which broke the clock slew limit and the
port skew of the descriptor queue's registers in run top-17. The signal nets
are then routed with the clock nets set aside, a share of the M6 and M7
tracks along the spine and two tracks of each gcell that a leaf takes from
M3 up kept free, so that the rounds of rip-up cannot move them. M2 keeps no
tracks for the leaves, since a strip of obstruction there would cover the
cells' pins.

The top's own registers hang on the divider gates at the root. Each
divided clock is split into eight columns across the die, each with a tap
buffer at the centre of its registers, and the taps hang on two lines of
buffers, west and east of the divider, one buffer at each column. The
clock tree builder grows a tree below each tap and each clock gate, and the
early parts of the tree are then padded with delay buffers up to the
lanes' registers. Up to run top-18 the taps were joined in pairs to the
same number of stages, so that the tap of a central column was reached
over a wire as long as the way to the die's edge: once the leaves were
balanced, the latest top registers came 99 ps after the target on the
tree's estimate (run top-18), and 31 ps after it with the lines (run
top-19). The SRAM clocks then move up their leaves' chains, which with the
lines are the delay chains of the near columns, and their load puts the
latest register 60 ps after the target at the end of the tree stage and
126 ps after it on the global route (run top-19, design review row 47).

In each level the three clocks leave the root through one gate delay
(section 8.2). In a lane the root gate, enabled by ``clk_run``, comes first.
The SRAM clock pins are taken off the macro tree before clock tree synthesis
and joined to the ``clk_qtr`` register tree after it. Once the leaves are
balanced, each SRAM's clock pin moves up the buffer chain of its leaf until it
leads the pair channel's registers by 140 ps at the slow corner, and from run
top-21 it is driven there by a BUFx8 of its own. The buffer stands beside the
SRAM pin, and the search counts 35 ps for it (after run top-21, where the
buffer stood beside the net's driver and took 46 to 66 ps of the lead). On
the chain itself the SRAM's 25 fF clock pin slowed a delay buffer sized for
one load from 27 to 95 ps and put the latest register 60 ps after the target
(run top-19, design review row 47). The SRAM
model holds every input 50 ps after its clock at every corner, and clocked
with its registers an SRAM needed about five hold buffers on each input at
the fast corner. Its inputs have nearly a ``clk_qtr`` period of setup slack,
and its read output leaves 218 ps after the clock, which keeps the read
registers' hold. A scan lockup latch is clocked from the leaf net of the flop
whose output it holds and is placed beside it, and one that follows a lane's
chain from the leaf of the nearest top register of the clock root that it
feeds, which is balanced to the lanes' registers. In mode ``shift`` the same
trees carry ``scan_clk``, which has no insertion limit.

12.2 Insertion budget
---------------------

The insertion limits of 600 ps on ``clk_core`` and 700 ps on the divided
clocks include the root gates. They are measured as late arrivals at the
slow corner with the 5% late derate of the constraints on every clock cell
and net (section 12.4), so the segments below are stated the same way, and
a segment of 100 ps drawn without the derate measures 105 ps. The divided
clocks' registers also count against the 600 ps of ``clk_core``, which
reaches them through their gates, so every register is held to 600 ps.

===============================  ==============  ===========================
Segment                          derated         drawn, without the derate
===============================  ==============  ===========================
port to lane clock pin           300 ps          286 ps
lane root gate and branch gate   60 ps           57 ps
lane tree                        220 ps          210 ps
sink latency                     580 ps          552 ps
margin                           20 ps           19 ps
limit                            600 ps          571 ps
===============================  ==============  ===========================

The first segment holds the trunk, the root multiplexer and the H-tree. A
lane's latest register therefore sits no more than about 270 ps after its
clock pin as drawn, and the top's registers are balanced to the lanes'.

12.3 Skew
---------

Skew stays within 100 ps within each clock, and between ``clk_core`` and
either divided clock at flops that exchange data. All three clocks of a lane
are built to the same latency, so the skew between ``clk_core`` and a divided
clock is the spread of the trees alone. The top's trees are built to the
lanes' registers, because its boundary registers exchange data with the
lanes and its other registers exchange data with the boundary registers.
With 5% OCV on the part of a clock path below the root multiplexer, up to
about 460 ps, the early and late derates take about 46 ps of the limit in a
path check. That leaves about 54 ps for the spread of the trees.

Each level balances its trees after clock tree synthesis. In a lane, the
three branch gates are delayed to the latest branch. In the top, each clock
gate's clock pin is moved up the tree above it to the nearest net from which
its registers meet the target, but not to a net whose driver stands more
than 50 um away, and every subtree is then padded to the lanes' registers,
which sit the lane view's clock path after the lane clock pins. Last, every
leaf net, the net that clocks a group of registers, gets a chain of delay
buffers ahead of its driver up to the same target, the latest leaf in a lane
and the lanes' registers in the top. A chain is never longer than the leaf's
lag divided by the delay of a buffer, so no leaf passes the target. The
spread left is that within a leaf, up to one buffer delay, the leaves that
are later than the target and what routing adds. A lane's spread is to stay
within about a third of the limit. The lane's chains are therefore built of
BUFx6f, which adds about 16 ps a stage at the slow corner, and the top's of
BUFx4, about 25 ps a stage. With BUFx4 chains the lane's leaves spread over
37.7 ps after balancing (run lane-14). A chain's length is first estimated
with a fixed step (22 ps in the lane, 30 ps in the top), so a leaf that is
less than a step early gets no buffer.

12.4 Measurement
----------------

Insertion and skew are measured on the flat timing of the top with its eight
lanes, which the project's own flat-timing script builds from the netlists and
parasitics of the sign-off runs. The measurement is made in mode ``func``, in
one session at the slow corner and one at the fast corner. Each session reads
that corner's Liberty, the parasitics extracted at that corner for both levels
and the top's functional constraints. These derate every cell and net delay,
clock paths included, by 0.95 early and 1.05 late (0.90 and 1.10 on the SRAM).
The divided clocks are defined at the outputs of all nine divider gates of
each kind, the top's and the lanes', and every clock is propagated.

The figures are built from late rising arrivals at clock pins, measured from
the ``clk_core`` port through the root multiplexer, the trunk, the H-tree and
every clock gate on the way. All clocks rise at time 0, so an arrival is an
insertion delay. The figures are defined as follows.

=====================  =========================================================
Figure                 Definition
=====================  =========================================================
insertion of a clock   latest arrival at the register clock pins that the clock
                       reaches
skew within a clock    latest minus earliest arrival at the same pins
skew between clocks    largest absolute difference between the arrival at a
                       flop that captures data from the other clock and the
                       arrival at any flop of that clock in the fan-in of its
                       data pin
=====================  =========================================================

The pins that a clock reaches are those that the timer finds in the clock's
network. The network of ``clk_core`` runs on through the divider gates, so its
figures cover every register of the block, those on the divided clocks
included, and its 600 ps limit is applied to all of them. The SRAM clock pins
are counted with the registers, although section 12.1 clocks them about
140 ps ahead of their registers. A register behind a gate that constants
hold shut has no arrival and is left out.

Skew between clocks is measured in four directions, from ``clk_core`` to each
divided clock and back. The capturing flops are the endpoints of the timed
paths in that direction. An SRAM is counted where it captures but not where it
launches. Pairs between ``clk_half`` and ``clk_qtr`` are not measured.

Both arrivals of a skew figure are late arrivals. The figures therefore hold
no difference between the early and late derates, and common-path pessimism
removal has no part in them. They are compared with the whole 100 ps of
section 12.3, not with the 54 ps that it leaves for the spread of the trees.
Pessimism removal is on in the timer, as by default, and applies to the setup
and hold slacks of the same sessions.

A session fails if any figure is over its limit, if a clock reaches no
register, or if a direction has no flop pair. The same limits hold at both
corners. No insertion or skew is measured in mode ``shift``.

13 Timing budgets
=================

13.1 Corners and uncertainty
----------------------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
at the slow and fast corners. Setup uncertainty is 3% of each period, which
is 30 ps on ``clk_core``, 60 ps on ``clk_half``, 120 ps on ``clk_qtr`` and
300 ps on ``scan_clk``. Hold uncertainty is 10 ps. Every path among the
functional clocks is timed, and no clock groups are declared.

13.2 Top ports
--------------

A port budget is the delay outside the block, counted from the mean
arrival of its clock at the block's registers. The block keeps the rest of its
clock's period less the setup uncertainty. Ports on ``clk_half`` and
``clk_qtr`` are timed against the block's own divided clocks, which
``div_sync`` keeps in phase with the hub's. The requirements give five
budgets, and the others are derived by two rules. A handshake signal that the
requirements leave open gets the budget of the other direction of its
interface, as AXI4-Lite already has in both. Any other input gets half its
clock's period, because the block registers it beside the port, or half the
period of a faster clock that also samples it, and the scan
ports get half of the ``scan_clk`` period in each direction.

The budgets of the top's ports are as follows.

=========================================  =========  ====  ========  =======  ===============
Ports                                      Clock      Dir   Budget    Inside   Source
=========================================  =========  ====  ========  =======  ===============
``ing_*``                                  clk_qtr    in    1.8 ns    2.08 ns  requirements
``desc_valid``, ``desc_data``              clk_half   in    0.9 ns    1.04 ns  requirements
``desc_ready``                             clk_half   out   0.9 ns    1.04 ns  other direction
``s_axi_*``                                clk_half   in    1.0 ns    0.94 ns  requirements
``s_axi_*``                                clk_half   out   1.0 ns    0.94 ns  requirements
``sym_*`` outputs                          clk_half   out   0.8 ns    1.14 ns  requirements
``sym_ready``                              clk_half   in    0.8 ns    1.14 ns  other direction
``div_sync``, ``rst_core_n``               clk_core   in    0.5 ns    0.47 ns  half period
``rst_half_n``                             clk_half   in    1.0 ns    0.94 ns  half period
``rst_qtr_n``                              clk_qtr    in    1.0 ns    0.94 ns  clk_half samples
``scan_in``, ``scan_en``, ``test_mode``    scan_clk   in    5.0 ns    4.70 ns  half period
``scan_out``                               scan_clk   out   5.0 ns    4.70 ns  half period
=========================================  =========  ====  ========  =======  ===============

The minimum delay is 0 ns on every port. In mode ``func`` ``test_mode`` and
``scan_en`` are held at 0 by case analysis, and in mode ``shift`` at 1. Their
budgets serve the implementation flow, which leaves them free so that hold is
repaired on the shift paths.

13.3 Drivers and loads
----------------------

The drivers and loads assumed at the ports of both levels are listed below.

==================================  ======================  ===========================================
Ports                               Driver or load          Reason
==================================  ======================  ===========================================
top inputs                          BUFx4_ASAP7_75t_R       a hub register's buffer at the block's edge
top ``clk_core`` and ``scan_clk``   BUFx4_ASAP7_75t_R       the last buffer of the hub's clock tree
top outputs                         10 fF                   a receiving buffer and about 50 um of wire
                                                            at 0.17 to 0.19 fF/um
lane inputs                         BUFx4_ASAP7_75t_R       the top's boundary register and its buffer
lane ``clk_core``                   none                    driven by the top's H-tree
lane outputs                        10 fF                   about 50 um of wire to the top's boundary
                                                            register and its input
==================================  ======================  ===========================================

The lane's timing views are written from its SDC without a driving cell on
``clk_core``, because the timing model would count that cell's delay into
every arc.

13.4 Lane boundary
------------------

Every lane port is registered on both sides, and every path across the lane
boundary closes in one ``clk_core`` period at the slow corner, whatever its
clocks. A path between ``clk_core`` and a divided clock has only that period,
and holding every boundary path to it lets the lane's timing view serve at the
top without multicycle exceptions. The period is shared as 400 ps to the lane
and 600 ps to the top. The top takes the larger share because its side
carries the longer wire, from the lane's pin edge into the strip, and the
skew between the two levels' trees. In the lane's SDC each port gets an input
or output delay of its clock's period less 400 ps, against that clock, and
in mode ``shift`` the scan ports keep the same 40% share of the scan period.

The lane's port delays are as follows.

===============================================  ==========  ========  ============
Lane ports                                       Clock       Delay     Lane's time
===============================================  ==========  ========  ============
``clk_run``, ``div_sync``, ``rst_core_n``        clk_core    600 ps    370 ps
``cmd_*``, ``sts_*``, ``sym_*``, ``rst_half_n``  clk_half    1,600 ps  340 ps
``rd_*``, ``rst_qtr_n``                          clk_qtr     3,600 ps  280 ps
``test_mode``, ``scan_en``, ``scan_*`` (shift)   scan_clk    6,000 ps  3,700 ps
===============================================  ==========  ========  ============

The lane's time is what remains of the period after the delay and the setup
uncertainty.

Each delay counts from the mean clock arrival at the lane's registers, except
``clk_run``'s, which counts from the ``clk_core`` pin. ``clk_run`` enables the
lane's root gate, and the clock reaches that gate at the pin edge, about
300 ps before the registers at the slow corner. Counted from the mean
register arrival, the top's 600 ps would leave the gate less than its own
setup time (placed lane of run lane-14: -32.3 ps). Counted from the pin, the
gate keeps the lane's 370 ps, and the top's share is still met: its
run-enable register is clocked with the lanes' registers, about 270 ps after
the lane's pin edge, and reaches the pin about 100 ps later, inside the
600 ps.

The lane's side of a boundary path is a register beside its pin edge, with
about 90 ps from clock to output at the slow corner in RVT, and a short wire,
so 280 ps is enough. Flat timing of the routed hierarchy is the reference for
these paths.

13.5 Placement
--------------

Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
the uncertainties above, must be within 5% of each period before routing
starts. That is 50 ps of negative slack on ``clk_core``, 100 ps on
``clk_half`` and 200 ps on ``clk_qtr``.

The top's global route sends nets round crowded gcells of the strip, up to
three times the length that placement estimated (run top-19: 71 fF on a net
whose pins span 135 um), so a repair on the placement estimate does not see
them. Slew, capacitance and setup are therefore repaired once more on the
global routes at the slow corner, before detailed routing, with the other
cells locked. On run top-19's global route this took the slow corner from
2,882 slew misses and -276.3 ps of setup to 219 and no setup miss, with
1,503 buffers (run top-20). The repair's own incremental global route is
bounded to a few rounds, since around the clock spine it does not clear
all overflow, and the detailed routes on its guides converged far too
slowly (runs top-20 and top-21: about 43,000 violations in the first
iteration against about 24,000). With the repair on (TOP_GRT_REPAIR),
hold is then repaired on the global routes in each mode as after the tree
(function at FF, shift at SS and FF on the chain links), and the repaired
database is routed globally again from the start, spine first, by the
global route stage. The new global route detours other nets in turn (run
top-24: 939 slew misses and -110.9 ps at SS, against 2,940 and -190.7 ps
before the repair), but its detailed route converges as an unrepaired one
does (24,547 violations, then 4,439, clean at the eleventh iteration), and
extracted at SS the routed top of run top-24 reads 1,056 slew misses and
-138.6 ps against 3,140 and -245.3 ps for run top-23, routed without these
stages.

What remains after routing is repaired by three ECO sessions on the
extracted top, one mode and corner set a session as before routing. The
slow session repairs slew, setup and then hold at SS, the next function
hold at FF, and the last shift hold at SS and FF. In shift mode the hold
repair also covers the paths from ``s_axi_*`` and ``desc_*`` into function
D pins, whose function budgets leave 0.94 ns or more inside the block.
Each session ends at the incremental global route of its edits, and the
edited top is then routed globally from the start, spine first, and
detailed-routed whole, so that the three sessions cost one detailed route.
Detailed routes that kept the wires outside a small reach of each edit did
not converge (run top-22: 1,671 violations left), and a detailed route of
the whole top on the sessions' own incremental guides ran 3 hours 59
minutes to one violation, with guides bent round the congestion that the
bounded rounds left (run top-25: 926 um of guide for a 96 um net and
-771.7 ps of setup at SS).

The setup misses that the new route leaves are repaired at SS by
threshold swaps alone, from RVT to the LVT cell of the same function and
drive. The kit's two cells have the same outline and pins, so the swaps
keep every wire; the session fails on any other change, pin swaps
included, and on any net that loses its wire. A hold guard at FF in
function and at SS and FF in shift, each in a session of its own, puts a
swapped cell back to RVT where a path through it has less than 5 ps of
hold slack. On run top-27 the swaps took setup at SS from -61.2 to
-50.7 ps and the slew misses from 1,015 to 785 pins; the rest needs
buffers (design review row 66).

13.6 Threshold voltages
-----------------------

At most 25% of the cells of each level are SLVT. The bin accumulate loop takes
about 590 ps at the slow corner in RVT by the kit's tables. It is built in
RVT, with LVT where a path fails and SLVT only where LVT fails. At B = 8 the
128 accumulator rails are about 6,400 cells, a quarter of the lane, so SLVT
on the whole loop would use the entire allowance.

14 Power and IR drop
====================

14.1 Drop budget
----------------

Static IR drop stays within 2.5% of the supply on each rail. A lane's cells
see the drop of the top's grid down to the lane's M5 supply pins and the drop
of the lane's own grid on top of it, so the limit is shared between the
levels as follows.

=====  =====  ===============  ==============================
Level  Share  At 0.70 V        Fed at
=====  =====  ===============  ==============================
lane   1.0%   7.0 mV           its M5 supply pins
top    1.5%   10.5 mV          its M7 straps
block  2.5%   17.5 mV
=====  =====  ===============  ==============================

The millivolt figures are taken at 0.70 V, the typical corner at which the
drop is analysed.

14.2 Loads
----------

Each SRAM is taken at 2 mW, which is 32 mW for the 16 or about 46 mA along
the strip. The lanes' currents flow through the top's straps to the lanes'
M5 supply pins. The top's analysis therefore loads each lane's M5 supply pins
with the lane's measured search power, with all eight lanes searching
together. The search power is the lane's power over a part of the sustained
workload in which its correlator runs, taken from the lane's own power run and
written into the top's sign-off configuration. The lane's own analysis is made
at the same power.

14.3 Idle power
---------------

With no bursts and ingress streaming at the full rate, the standard-cell power
is at most 15% of that of the sustained workload. In that state no slot is
armed and every lane's clocks are stopped at its root gate, so the ingress
registers, the slot comparisons and the top's clock trees carry most of the
power. SRAM power is left out of both figures.

15 Throughput budget
====================

15.1 Lane time per burst
------------------------

A lane spends ``T`` ``clk_core`` cycles on a burst. The search takes
``ceil(32/B) x (512 + 64 + s)`` cycles, where ``64 + s`` is the refill of
each pass (the unique-word span plus the segment skew ``s``), which is
2,304 cycles plus ``4s`` at B = 8. The estimator and the tracker follow
(section 7), and a lane that waits for the symbol port stays busy.

The testbench measures ``T`` from the poll of LANE_BUSY that first reads the
lane busy to the one that first reads it idle, so the figures include the
dispatch's registers and the poll interval of a few ``clk_half`` cycles. The
table below gives them with the symbol port always ready, from
``scripts/lane_time.py`` on the testbench of the RTL of commit ``c0857c2``.
Staggered traffic opens the windows of carrier ``k`` ``k/8`` of the spacing
after those of carrier 0, and aligned traffic opens them together.

=========================  =====  ======  ===============
Traffic                    L      T       Range of ``T``
=========================  =====  ======  ===============
one burst                  64     2,628   --
one burst                  300    3,312   --
one burst                  536    3,786   --
envelope, staggered        64     2,647   2,628 to 2,678
envelope, staggered        536    3,812   3,792 to 3,840
envelope, aligned          64     2,803   2,730 to 2,940
envelope, aligned          536    4,867   4,788 to 4,952
=========================  =====  ======  ===============

The workload run, whose port stalls at random, reads a mean ``T`` of 5,036
at L = 536, and its figures ``burst_cycles`` and ``burst_cycles_max``, from
a slot becoming full to the burst's last transfer, are 4,938 and 5,048.

15.2 Symbol port
----------------

A transfer carries up to four symbols, so the port carries 2,000 Msymbol/s,
four times the ingress symbol rate of 500 Msymbol/s. When eight lanes finish
their searches together, their 8 x 536 = 4,288 symbols leave in 1,072
transfers, about 1,100 ``clk_half`` cycles, so each lane's output takes
longer than its tracker. At L = 536 aligned bursts therefore take about
1,050 cycles more than staggered ones (4,867 against 3,812).

15.3 Capacity ratio
-------------------

Ingress at the full rate carries one sample per ``clk_core`` cycle over all
carriers. When the traffic brings one burst per ``G`` samples of ingress, each
lane must finish a burst every ``8G`` cycles, and the capacity ratio of
section 7 is ``8G / T``. Its value at B = 8 for three kinds of traffic is
given below, with ``T`` from section 15.1.

=========================  ==========  =======  ======
Traffic                    G           L = 536  L = 64
=========================  ==========  =======  ======
envelope, staggered        2L + 512    3.32     1.93
envelope, aligned          2L + 512    2.60     1.83
back to back, staggered    2L          2.25     0.39
=========================  ==========  =======  ======

Envelope traffic places the bursts of each carrier at the closest spacing of
section 6.7, and the sustained workload is its aligned form. The last row
takes ``T`` of staggered envelope traffic, whose lanes also seldom meet at
the port. It compares the lanes' symbol rate with the ingress symbol rate,
and it is the sense in which eight lanes run at least twice the ingress rate.
At 536 symbols it is 2.25. The sustained workload must reach a capacity
ratio of 2.0 or more. With the port always ready its steady value is 2.60.
The workload run reads 2.733, because its elapsed time includes the filling
of the first windows.

15.4 Shortest burst
-------------------

With bursts back to back a lane must finish a burst every ``16L`` cycles.
Between the measured lengths of section 15.1 that holds from about L = 190,
and the ratio reaches 2.0 near L = 450. Such traffic needs more slots than
there are, because each window holds its slot for 1.54 burst periods at
L = 536, so it is not a supported case. Within the spacing of section 6.7
the ratio is at least 1.83, at aligned L = 64, so full-rate ingress sustains
every legal burst length. The short run (L = 64), whose port stalls at
random, must drop no burst and print a ratio of at least 1.0. It prints
2.043, which includes the filling of the first windows.

The slots keep up too. A lane that serves one carrier has
``8 x (2L + 448)`` cycles, less the arming lead, from the end of one window
until its slot must be armed for the window after next. That is 12,160 cycles
at L = 536 and 4,608 at L = 64, against the longest aligned ``T`` of 4,952
and 2,940.

15.5 Choice of B
----------------

B is set after the first synthesis. It is the value nearest 26,000 placed lane
cells among those that keep the back-to-back ratio at 536 symbols at 2.0 or
more. The table below takes the measured ``T`` of section 15.1 at B = 8 and
changes only the search cycles, which adds 1,508 cycles to the search for
staggered bursts and 2,563 for aligned ones. Only 8, and 9 and 10, which
need as many passes and gain nothing, keep the ratio at 2.0.

=====  ======  =============  ===========  ============  =========
B      Passes  Search cycles  T at 536     Back to back  Workload
=====  ======  =============  ===========  ============  =========
4      8       4,608          6,116        1.40          1.77
5      7       4,032          5,540        1.55          1.92
6      6       3,456          4,964        1.73          2.11
7      5       2,880          4,388        1.95          2.33
8      4       2,304          3,812        2.25          2.60
9, 10  4       2,304          3,812        2.25          2.60
=====  ======  =============  ===========  ============  =========

If the lane is still off 26,000 cells at the chosen B, the planned size in this
specification is corrected, and the lane is neither padded nor cut.

16 Scan
=======

16.1 Chains
-----------

Every flop is a scan flop, and scan is added after synthesis by the project's
own scan script. Each lane has four chains, on ``scan_in[3:0]`` and
``scan_out[3:0]``, stitched by placement. The top has eight chains, on
``scan_in[7:0]`` and ``scan_out[7:0]``. Top chain ``i`` first threads the four
chains of lane ``i`` in order, then passes an eighth of the top's flops and
ends at ``scan_out[i]``. The lane's ``scan_out[j]`` is wired at the top to its
``scan_in[j+1]``, with no flop between them.

The chains are stitched at global placement, sorted by clock root (the RTL
clock gate or port that a flop's clock comes from) and then in serpentine
bands of rows. A lockup latch (DLLx1) is placed wherever a chain passes from
one clock root to another, and after the last lane chain of a top chain.
Within a level the three clocks come from one source and are built to one
latency, so hold is repaired in mode ``shift``.

Once the clock tree is built, each run of directly linked flops between two
other chain elements (a port, a lane, a lockup latch, a buffer or the output
gate) is put in a new order in which the flops of one leaf net of the tree
follow each other: leaves are taken nearest first from where the run enters,
and flops within a leaf nearest first. A run keeps its flops, its entry and
its exit, so chain lengths, clock roots and lockup latches stay as they were,
and a link between flops of one leaf carries no skew between leaves into
shift hold. In run lane-14 this cut the changes of leaf along the lane's
chains from 3,318 to 489, and in the top's trial on the outline of
section 11.5 from 5,037 to 1,129.

The kit's scan flop has only an inverting output, so each flop inverts the
shift data. The scan shift simulation predicts each chain's output from its
flop count, which comes from the inserted netlist.

16.2 Clock gates and modes
--------------------------

The root, branch and divider gates of each level are instantiated in the RTL
through ``acq_clock_gate``. Synthesis turns register enables into clock gates
of its own. Every set of at least four flops that share a clock and an enable
gets an ICGx1 cell, and an enable of one to three flops stays a multiplexer in
front of each flop. A flop whose synchronous reset takes priority over its
enable also keeps the multiplexer, whatever the size of its set, because a
stopped clock would hold off the reset.

The limit of four follows from the kit's cell areas in its Liberty and LEF.
The kit has no multiplexer cell, and the recirculation of one flop costs about
one AO22x1 (0.131 um2), less where synthesis merges it into the next-state
logic. The ICGx1 is 0.262 um2 (0.972 x 0.270 um) and is sized to an ICGx2 of
0.277 um2 in the clock tree stage. Each gate also starts a branch of its own,
which is buffered and balanced against the ungated registers. With the
smallest clock buffer (BUFx4, 0.102 um2) a gate takes about 0.38 um2, as much
as three multiplexers (0.39 um2), while four multiplexers take 0.52 um2. The
enable sets of lane run 12 all hold 15 flops or more, and each of their gates
drives a BUFx12 (0.233 um2).

The following table gives the flops of the synthesized netlists of lane run
12 and top run 13 by the cell that drives their clock pin. The clock net of
each flop is followed through the hierarchy to that cell.

================================  ===============  ===============
Clock pin driven by               Lane             Top
================================  ===============  ===============
enable gate from synthesis        1,559 (24.0%)    7,684 (90.0%)
branch or divider gate            4,941            851
root gate or root multiplexer     5                3
all flops                         6,505            8,538
enable gates                      35               132
flops per enable gate             15 to 158        8 to 128
================================  ===============  ===============

Of the flops on branch and divider gates, 238 in the lane and 198 in the top
keep an enable multiplexer, 236 and 155 of them because their synchronous
reset takes priority. These counts are taken from the register names that
synthesis gives.

The test enable of every RTL gate is driven from ``test_mode`` and
``scan_en``. Synthesis ties the test enable of its own gates low, and the scan
stage joins it to ``scan_en``. In mode ``shift`` both are 1, so the root
multiplexers select ``scan_clk`` and every gate passes it to every flop. In
mode ``func`` both are 0. Scan shift overwrites every flop, so all three
resets are applied after a return to mode ``func``, and the dividers take
their phase from ``div_sync`` again (section 8.4).
