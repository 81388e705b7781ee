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
to 31 stand for the negative offsets ``(b-32)/128``.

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
``h``, all bins of one hypothesis in one ``clk_core`` cycle. The peak is the
largest metric met in that order; a later metric replaces the peak only when
it is strictly larger, and among the bins of one cycle the lowest bin wins a
tie. The burst is detected when the peak metric is at least THRESHOLD.

The result is the peak metric, the timing ``h*`` and the bin ``b*``. With
``B = 8`` a burst takes ``4 x (512 + refill)`` search cycles, where refill is
the unique-word span plus the segment skew.

4 Estimator
===========

The estimator runs on ``clk_half`` after a detected search. Burst symbol
``n`` lies on window sample ``s(n) = h* + 64 + 2n``.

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

=====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i      0     1     2     3    4    5    6   7   8   9   10  11  12  13
a_i    8192  4836  2555  1297 651  326  163 81  41  20  10  5   3   1
=====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

4.3 Frequency and start phase
-----------------------------

Frequency is a signed 16-bit phase step per symbol in units of ``2^-16``
turn. The bin gives the coarse step ``512 * b_s``, where ``b_s`` is ``b*``
for bins 0 to 15 and ``b* - 32`` otherwise. The pilot step ``angle(D)``
holds 32 symbols of phase advance and resolves the offset from the bin:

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

* ``y.I = sat((x.I * cos + x.Q * sin) >>> 7)``
* ``y.Q = sat((x.Q * cos - x.I * sin) >>> 7)``

``sat`` limits to -511 to 511, so every soft symbol fits 10 bits.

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
direction, the lowest index first. Backward transfers are always full,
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

An armed slot compares the first beat of its carrier that follows the arming.
With ``delta = (W - t) mod 2^24``, where ``t`` is the beat's sample time:

* ``delta = 0``: the window opens with this beat and the slot starts filling
* ``0 < delta < 2^23``: the window lies ahead and the slot waits for a later beat
* ``delta >= 2^23``: the window opened before the slot was armed, so the burst
  is dropped, DROP_LATE counts it and the slot returns to free

A descriptor is therefore served when it is armed at least one beat before its
window opens and no more than ``2^23 - 4`` samples ahead of it (67 ms at
125 Msample/s). Words already in a slot belong to an older burst, so a slot is
never filled from the middle of its window.

6.4 Filling
-----------

While filling, beats of the slot's carrier are taken in arrival order and
their sample time is not checked again. Two beats make one word: the first in
sample fields 0 to 3 and the second in fields 4 to 7. The slot becomes full
after its last word is written.

6.5 Timeout
-----------

Each armed or filling slot has a timer that restarts at arming and on every
beat of its carrier. When it reaches SLOT_TIMEOUT ``clk_qtr`` cycles, the
burst is dropped, DROP_TIMEOUT counts it and the slot returns to free. A
carrier that stops, or a descriptor that names an unused carrier, therefore
holds a slot for at most SLOT_TIMEOUT cycles.

6.6 Dispatch
------------

An idle lane with a full slot is given that slot. When both of its slots are
full, the one that became full first goes first. The slot is processing until
the lane reports the burst done, after its last symbol transfer has been
accepted. The slot then returns to free.

6.7 Traffic envelope
--------------------

The time plan places bursts on one carrier at least ``2L + 512`` samples
apart, so the windows of one carrier overlap by no more than the 64 samples
of the unique-word span. A lane that serves one carrier then fills one slot
while it processes the other.

7 Throughput
============

A lane's burst takes the search (``ceil(32/B) x (512 + refill)`` clk_core
cycles) and then the estimator and tracker, about 1,100 clk_core cycles for
536 symbols. The capacity ratio is eight times the elapsed time over the sum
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
is clocked by the ungated clk_core and changes only at the end of phase 3, so
the lane's root gate passes or stops whole clk_qtr periods and the lane's
counter, frozen while stopped, resumes in phase. While any reset is asserted,
``clk_run`` is high for every lane. The lane asserts that its counter agrees
with the strobe whenever both are present.

8.4 Modes
---------

In mode ``func`` the three functional clocks run. In mode ``shift``
``test_mode`` and ``scan_en`` are held at 1, the root multiplexer selects
``scan_clk`` for every domain, and every clock gate is open through its test
enable. The counters reload from the strobe after shift.

8.5 Resets
----------

Each functional domain has an active-low reset that is synchronous to its
clock: ``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n``. No flop has an
asynchronous reset. While any reset is asserted every root gate is open and
the dividers keep counting, and the top holds the resets that it passes on
for at least two edges of their own clocks.

Any reset aborts every burst in flight. Every lane is reset in all its
domains, and a slot returns to free only when its lane reports idle, so
``desc_ready`` stays low until then. The effect of each reset alone is given
below.

============  ==================================================================
Reset         Effect
============  ==================================================================
rst_core_n    every domain of the top and the lanes, including the dividers and
              the clock control
rst_half_n    descriptor queue, registers and counters, status queue, symbol
              arbiter, every lane; slots are freed once their lanes are idle;
              the clock phase is kept
rst_qtr_n     ingress writer, slot states and read paths, every lane; registers,
              counters, the descriptor queue and its contents are kept; the
              clock phase is kept
============  ==================================================================

9 Reference model
=================

The reference model computes, bit for bit, the status and symbols of a burst
from its window samples, the unique word, THRESHOLD, ``L`` and ``B``. It also
generates the bench's test cases. It models no cycle timing: the order of
transfers between bursts, and the cycle on which a status appears, are free.
