===================================
Carnforth-ACQ verification plan
===================================

1 Approach
==========

The block specification and a bit-exact reference model come before the RTL.
The model computes what every burst must produce and generates the test cases.
A self-checking top-level testbench, written from the specification and the
interface document without reading the RTL, drives the cases into
``acq_top`` and checks every port. The lane is tested where it stands, by the
top bench. The sign-off command then runs the bench on RTL and netlists and
judges coverage, mutants, equivalence, timing, layout and power. The
project's own scripts cover what that command does not measure.

2 Reference model
=================

``model/acq_model.py`` computes, bit for bit, the status and soft symbols of a
burst as sections 2 to 5 of the block specification define them. It takes the
window samples, the unique word, THRESHOLD, ``L`` and ``B``, and it models no
cycle timing. ``model/generate_cases.py`` builds the test cases from fixed
seeds and writes the expected results with the model.

The model's own tests (``model/test_model.py``, pytest) are listed below.

===============================================  ==================================================
Test                                             Check
===============================================  ==================================================
noiseless burst found at true timing and bin     peak at the true ``d`` and bin
data decided correctly at high SNR               every data symbol decides to its sent code
equal segment sums at zero offset pick bin 0     odd eighth turns have unit gain
vector search matches scalar correlation         the fast search equals the formula of section 3
peak order follows passes and lowest bin         search order and tie rule of section 3.5
CORDIC tables follow their formulas              ``a_i`` and the quarter-wave table
CORDIC angle of known vectors                    angle within its stated tolerance
frequency close to true offset                   ``F`` against the offset of the case
missed burst sends nothing                       no symbols below THRESHOLD
transfers hold four symbols of one direction     transfer packing and ``sym_keep``
===============================================  ==================================================

3 Test cases
============

Each case is a folder under ``tests/cases/`` with the ingress stream, the
descriptors and the expected statuses, symbols and counters, as plain
hexadecimal files that the bench reads. The format is described in
``tests/cases/README.rst``. The cases are generated and are rebuilt by
``model/generate_cases.py``.

The cases are as follows.

========  =======================================================================
Case      Content
========  =======================================================================
workload  eight carriers of 125 Msample/s, aligned 536-symbol bursts at the
          spacing ``2L + 512``, three bursts a carrier, no drop
edges     arrival at ``d`` = 0 and 511, bins 0, 15, 16 and 31, a burst without
          unique word, L = 64, 77 and 536, and eight clean bursts at 0.119 to
          0.1249 turn per symbol either way, with their sent offsets and codes
short     L = 64 on eight carriers at the full ingress rate and the spacing
          ``2L + 512``
envelope  bursts closer than the spacing, with exact DROP_LATE counts
late      a slot that still holds an older burst's unique word, then a
          descriptor that arrives after its window opened
timeout   a carrier that never streams and one that stops inside its window,
          with a small SLOT_TIMEOUT
invalid   descriptors with L = 63 and L = 537 among valid ones
reset     traffic for the three reset runs, with the reset point and the
          symbols of the bursts described before it, and a descriptor with
          L = 600 offered at the reset
finish    eight 96-symbol bursts that end together, for resets swept across
          the bursts' last transfers
wrap      a carrier whose sample time crosses ``2^24`` inside a window
handover  eight carriers with a 64-symbol, a 536-symbol and a 64-symbol burst
          each, every lane taking its second and third bursts from a slot that
          became full while it was busy
========  =======================================================================

4 Testbench runs
================

The bench instantiates ``acq_top`` as ``dut``, generates ``clk_core`` and
``scan_clk``, and drives ``div_sync`` from dividers of its own. It drives
each divided-clock port a little after its own divided edge and samples just
before the next one. Every run checks, wherever the specification fixes it:

* every symbol of a detected burst, exactly once, against the model by tag
  and index, with ``sym_keep``, ``sym_index``, ``sym_tag`` and ``sym_last``
* every status, read from the status queue over AXI4-Lite, which must
  belong to a burst whose ``sym_last`` has been taken, and a readable status
  for every ``sym_last`` taken unless a reset that clears the queue follows
* the counters at the end of the run
* the valid/ready rule on every handshake port
* every port closed from the first edge that samples a reset that closes it,
  no transfer taken at that edge, and nothing sent after it by a burst that
  was in flight

Each run has a watchdog and ends with the line ``BENCH PASS`` or
``BENCH FAIL`` and a reason. All runs together stay under 40 s of simulation.
The runs are listed below.

==========  ========  =====================================================================
Run         Case      Checks beyond the common ones
==========  ========  =====================================================================
workload    workload  ``sym_ready`` low at random times from a seed, no drop, every lane
                      gated between bursts; gives the activity for power
edges       edges     the limits of timing, bin and length, a missed burst; the first
                      descriptor repeated under a second tag, which lands in slot 1 so
                      that both slots of lane 0 become full in the same cycle and give
                      equal results; a slow symbol port (``sym_ready`` high one
                      ``clk_half`` cycle in 16), so that the last forward transfer of a
                      burst with L mod 4 = 1 meets a waiting transfer; the case again
                      with THRESHOLD at the median detected peak, so that one burst is
                      detected at equality and lanes take a detected burst straight after
                      a missed one; ``F`` of each clean burst within 64 units of its sent
                      offset and every decision equal to its sent code
short       short     no drop at the shortest length; THRESHOLD and the unique word
                      changed while every lane searches and held past the end of the
                      searches
envelope    envelope  drops counted exactly, no corrupted symbol
late        late      DROP_LATE, no symbol of the old burst under the new tag
timeout     timeout   DROP_TIMEOUT for both slots, later bursts correct
invalid     invalid   DESC_INVALID = 2, valid descriptors served
reset_core  reset,    ``rst_core_n`` alone in mid-traffic, with a descriptor offered at
            finish    its first edge, then an access on every port in the first cycle
                      after it ends, ``desc_ready`` low until every slot is free; then
                      the finish case once freely, again with the reset first sampled
                      from 14 edges before to 4 edges after its last transfers (every
                      offset reached), and once with the last transfer held at the
                      port while software reads the status queue; each finish pass
                      opens with a reset at idle that meets a valid descriptor and an
                      AXI4-Lite access at its first edge
reset_half  reset,    as reset_core, for ``rst_half_n``
            finish
reset_qtr   reset,    as reset_core, for ``rst_qtr_n``, without the AXI4-Lite access,
            finish    which ``rst_qtr_n`` does not close
registers   wrap      reset values, RW and ``wstrb``, unmapped addresses, a read and a
                      write of one register in one cycle, counter clear against an event,
                      STATUS_POP collisions, back-to-back transactions
phase       short,    a lane restart after idle and a return from mode ``shift``, after
            reset,    which bursts still decode correctly; then the handover case twice,
            handover  with ``sym_ready`` held low while any window fills and otherwise
                      high in one ``clk_half`` cycle of each ``clk_qtr`` period, the first
                      cycle in one pass and the second in the other; last, the reset
                      case with mode ``shift`` entered at its reset point with no reset,
                      while lanes search, send and fill, followed by all three resets
                      and a check of the bursts after them
==========  ========  =====================================================================

The sign-off command takes twelve runs at most, so the wrap case is read by
the registers run, the handover case by the phase run and the finish case by
the reset runs rather than by runs of their own.

The handover passes follow the dispatch rule of the block specification,
section 6.6. A lane that reports a burst done while its other slot is full
is given that slot at once, so its next search starts in step with its last
symbol transfer, in either ``clk_half`` cycle of a ``clk_qtr`` period. Each
handover pass gives every lane two such back-to-back starts in a row, both in
the same ``clk_half`` cycle, and the two passes cover both cycles.

5 Figures
=========

The workload and short runs print the figures below. The expected values
are those of the RTL and testbench of commit ``c0857c2``, and the block
specification, section 15, derives them.

====================  ========  =======================================  ===============  ===========
Figure                Run       Meaning                                  Required         Expected
====================  ========  =======================================  ===============  ===========
capacity_ratio        workload  8 x elapsed time over the summed lane    at least 2.0     2.733
                                busy time, waiting for the port counted
                                as busy
burst_cycles          workload  ``clk_core`` cycles from a slot          none             4,938
                                becoming full to its burst's last
                                transfer, for the fastest burst
burst_cycles_max      workload  as burst_cycles, for the slowest burst   none             5,048
short_capacity_ratio  short     as capacity_ratio, at L = 64             at least 1.0     2.043
search_start_ns,      workload  window of the lane's sign-off power,     none             --
search_end_ns                   2,000 clk_core cycles inside the first
                                round's searches
====================  ========  =======================================  ===============  ===========

The bench cannot see inside the design, so it measures lane busy time by
polling LANE_BUSY a few ``clk_half`` cycles apart, and it takes the elapsed
time from the length of the ingress stream. The limit on ``capacity_ratio`` is a goal of the top's sign-off configuration.
``scripts/lane_time.py`` measures the lane time of section 15.1 of the block
specification in the same way, on the bench built by the sign-off command,
with the symbol port held ready by the plusarg ``+port_ready``.

6 Sign-off
==========

The sign-off command runs the bench on the RTL and on the netlists after
synthesis and after layout, and it judges line and branch coverage, mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners, placement, routing, the power grid, static IR drop, DRC and LVS. Its
configurations are ``signoff/acq_lane.toml`` and ``signoff/acq_top.toml``, and
the lane is run before the top because the top reads its views. The project
writes no copy, wrapper or test of these checks.

6.1 Coverage
------------

Coverage is taken on the RTL over the twelve runs of section 4, by
``signoff run signoff/acq_top.toml --only coverage`` and the same command on
``signoff/acq_lane.toml``. The lane is measured through the top bench, and the
top's figure covers every module of the block, each counted once. The bar is
90% of lines and 90% of branches at each level. The lane's figures are of
commit ``9515d83`` and the top's of commit ``27db2c8``, whose selection
chains (specification, section 10.2) left one line fewer to count.

=====  ===========================  =========================
Level  Lines                        Branches
=====  ===========================  =========================
lane   100% (744 of 744)            100% (323 of 323)
top    99.83% (1,187 of 1,189)      99.81% (538 of 539)
=====  ===========================  =========================

The points below are excluded in the top's configuration, because no input
reaches them.

==============  ===============  ==========================================================
Module          Point            Reason
==============  ===============  ==========================================================
acq_slot        ``default`` arm  the state is reset to FREE and every assignment names one
                of the state     of the five codes of ``slot_state_t``, so codes 5 to 7
                case             never occur
acq_dispatch    ``default`` arm  the state is reset to IDLE and every assignment names
                of the state     IDLE, WAKE or BUSY, so code 3 never occurs
                case
==============  ===============  ==========================================================

The one branch left uncovered is the saturation of the 32-bit counters in
``acq_registers``. It needs 2^32 events and lies far beyond a bench run, but
it can be reached, so it is not excluded. The repeated descriptor of the edges
run covers the dispatch's choice between two slots that become full in the
same cycle.

6.2 Mutants
-----------

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and the bench must catch 26 and 14 of them. The results
of ``signoff run signoff/acq_top.toml --only lock,design,bench,mutants`` and
of the same command on the lane, with the default draw, are as follows.
The lane's figures are of commit ``9515d83`` and the top's of commit
``27db2c8``, where the draw and its results are those of commit
``9515d83``.

=====  =======  ===========  =======
Level  Draw     Caught       Bar
=====  =======  ===========  =======
lane   all      29 of 30     26
lane   control  19 of 20     14
top    all      28 of 30     26
top    control  16 of 20     14
=====  =======  ===========  =======

The edges run catches lane mutant 103, in which the symbol packer takes a
transfer's closing symbol while the transfer before it still waits for the
port, through its slow symbol port and its bursts with L mod 4 = 1.

The phase run catches top mutant 97, in which lane 6's search keeps
requesting slot words after its last one, through its handover passes. A
search that starts in the second ``clk_half`` cycle of a ``clk_qtr`` period
stops with a request still raised. When the next search of the lane starts
in that cycle too, the read port takes the stale request ahead of the new
search's first, and the search loads that word as its first. In the second
handover pass every lane starts two searches in a row in that cycle, and the
third burst of lane 6 leaves with wrong symbols.

The survivors are listed below with the reason that no test catches them.
Each lane survivor was also simulated with its change written into the RTL
in all eight lanes, and each top survivor with its change written into a
copy of the RTL in the instance that the draw names. Every run still passed.

=====  ======  ===================================  =========================================
Level  Mutant  Change                               Reason
=====  ======  ===================================  =========================================
lane   11      test enable of the search clock      The search clock also runs between
               gate stuck at 1                      bursts. A search then starts one
                                                    ``clk_core`` cycle earlier, and every
                                                    result and port value is unchanged.
lane   104     bit 1 of the backward read count     A burst reads ``8 floor(L/64)`` backward
               cleared while the fetch is stopped   groups, a multiple of 8, so the 3-bit
                                                    count is 0 whenever the fetch is stopped.
top    4       backward queue of lane 1 shows a     It differs only when that queue is empty
               group when empty (write pointer      while the tracker waits on it. The fetch
               bit 1 stuck at 1)                    fills both queues before tracking starts
                                                    and reads twice as fast as the tracker
                                                    takes groups, so that never happens.
top    12      bit 0 of L stuck at 1 in the         ``L | 1 >= 64`` holds exactly when
               lower length check                   ``L >= 64``, so the check is unchanged.
top    96      lane 7's search follows UW and       The top holds ``cmd_uw`` and
               THRESHOLD after its start instead    ``cmd_threshold`` from the command to
               of holding them                      the status (Carnforth-ACQ interface,
                                                    section 7), so both values are equal.
top    98      lane 6 keeps stage 2 of the peak     The search clock runs one cycle after a
               pipeline's valid bits through a      reset, which moves the bit to stage 3.
               reset                                The next search moves it to stage 4 in
                                                    the cycle of its start, whose clear of
                                                    the peak takes priority.
top    100     lane 1 loads the burst tag and       The top holds ``cmd_tag`` and
               length in every cycle                ``cmd_length`` while the lane holds a
                                                    burst, so the same values are loaded.
top    108     lane 1's estimator loads the start   The tracker takes the start phase one
               phase in every cycle outside state   cycle after the estimator's done, when
               PHASE instead of in it               the register holds the final value
                                                    again.
=====  ======  ===================================  =========================================

7 Project scripts
=================

The scripts below cover the rest. A script that cannot run fails.

=====================  ========================================================  =======================
Script                 Check                                                     Make target
=====================  ========================================================  =======================
scan shift simulation  a pattern longer than the longest chain flushed through   ``scan-sim``
                       every chain of a level's scan netlist, allowing for the
                       inverting scan flops; the lane in Icarus, the top in
                       Verilator, which is two-state
reset simulation       four-state Icarus simulation of the RTL or a netlist      ``reset-sim``
                       with all lanes idle: no control output unknown in the
                       2,000 clk_core cycles after the resets
flat timing            setup and hold of the routed hierarchy at both corners,   ``flat-timing``
                       each lane instance with its own parasitics
skew and insertion     from the flat timing: insertion at most 600 ps on         ``flat-timing``
                       clk_core and 700 ps on the divided clocks, skew within
                       100 ps
idle power             standard-cell power with no bursts and ingress            ``idle-power``
                       streaming, at most 15% of full load, which is the power
                       while all eight lanes search the workload's first round
                       (``search_start_ns`` to ``search_end_ns``); the activity
                       comes from Verilator runs of the bench on the final
                       netlists: the workload, two copies of it that stop at
                       the window's start and end, and ``+test=idle``, which
                       is not one of the twelve sign-off runs
SLVT share             at most 25% SLVT cells in each level and in the whole     ``slvt-share``
                       design
utilization            lane cells over the lane core; top cells and SRAMs over   ``utilization``
                       the die less the lane outlines
floorplan check        die area against its goal, the 2:1 outline, four lanes    ``lane-check``,
                       and three channels of at most 12 um per row, SRAMs in     ``top-check``
                       the strip clear of the lane pins, utilization against
                       the starting figure, keep-outs, pin sides and spans,
                       macro orientation, scan chains and routing layers of
                       the placed design
=====================  ========================================================  =======================

Each script has a target with the suffix ``-fault`` that plants a fault in a
copy and passes only when the script fails on it. In Verilator the kit's flop
primitive becomes a blocking update, so that a flop later on the clock tree
takes its neighbour's new value in the same edge. The Verilator runs read a
flop primitive, or flop models, with a nonblocking update in its place. Flat timing, skew, insertion
and idle power need the routed databases of both levels and fail while those
are missing.

Verilator writes a SAIF file only when its run ends, counted from time 0, so
the idle-power script takes the search window as the difference between the
two runs that stop at its ends. It checks that they stop at the window that
the full workload run prints, and it reports the whole run's average power
beside the window's. Its fault target takes the search window's activity for
the idle run, which must give exactly 100%.

8 Continuous integration
========================

Every landing will run ``make -j4 ci``. It runs the sign-off command with its lock,
design and bench checks at both levels, the model's tests, the lane's flow
through global placement with the sign-off command's early checks on it, the
early checks on the top's synthesized netlist, and the floorplan check. Mutants
join from the first landing whose bench passes, and coverage from RTL freeze.
``make signoff`` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the scripts of section 7. It takes hours and runs outside
continuous integration.

9 State
=======

The reference model, its tests, the test cases, the top bench with its design
files, the sign-off configurations and both modes' constraints at both levels
are written, as are the project scripts of section 7, the ``ci`` and
``signoff`` targets and the CI entry. CI runs the function checks with
coverage and mutants at both levels. Every section 7 script but the
floorplan check, which reads placed databases, has run on the
routed hierarchy of runs lane-12 and top-13: the scan flush and the
four-state reset simulation pass at both levels, the SLVT share passes, and
flat timing, skew, insertion, utilization and idle power give the figures
in the README. Beyond the coverage and mutant results of section 6, this
plan claims no result. Runs and their figures are recorded under ``runs/``.
