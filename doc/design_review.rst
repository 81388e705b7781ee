=============================
Carnforth-ACQ design review
=============================

1 Method
========

The plan was reviewed before any design work, with the requirements and the
plan as the only input. Concrete cases were worked through it step by step:
area and pin counts against the floorplan, timing budgets across the lane
boundary and the corners, the clock and power plans, and the design's own
hazards. Its budgets were recomputed, and only faults that could be shown with
a failing case were kept. A review of the plan found the first ten faults
below, after overlapping reports were merged, and a second reading of the plan
found the last three. Every fix is part of the Carnforth-ACQ block
specification, and a later change to the architecture is reviewed the same
way. Rows 14 to 19 come from a reading of the changed outline and clock
plan (sections 10 to 12 of the specification) before its first run, rows
20 to 26 from a reading of the outline with the lane's changed aspect. Rows
27 and 29 come from a reading of the lane's pin band, the top's north
keep-out, the ``clk_run`` budget and the chain order by leaf (sections 10.2,
11.3, 13.4 and 16.1) before run lane-14, row 28 from the top's trial
that preceded it, and row 30 from the top's routed run top-15. Rows 31 to
36 come from a reading of the clock layers of the global route and the
lane abstract over the whole die (sections 12.1 and 11.5) before run
top-16, and rows 37 to 40 from a reading of the lane's BUFx6f chains and
the top's clock estimate on M6 (sections 12.1 and 12.3) during runs
lane-15 and top-17. Row 41 comes from the routed run top-17. Rows 68
and 69 come from a reading of the tree stage's change for row 64 (section
12.3) after its trial at the tree (run top-31) and before any route.

2 Findings
==========

Each fault is listed below with its severity, its fix and the test or run
that shows the fix. Sections are those of the block specification unless the
interface is named.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At one symbol per ``clk_half`` cycle the symbol port carries
       500 Msymbol/s, no more than the ingress. With eight aligned carriers
       the searches end together and 8 x 536 symbols need 8.6 us of port
       time, so the lanes stay busy about 10.7 us a burst and the capacity
       ratio falls to about 1.2.
     - high
     - A transfer carries up to four symbols of one burst (``sym_data[79:0]``,
       ``sym_keep[3:0]``), and time spent waiting for the port counts as busy
       (sections 7 and 15.2, interface section 4).
     - Workload run with eight aligned carriers and ``sym_ready`` low at
       times, ``capacity_ratio`` at least 2.0.
   * - 2
     - With back-to-back bursts each 1,648-sample window holds 1.54 slots
       while it fills, so eight fully booked carriers need more than 16 slots
       and bursts are dropped.
     - high
     - The time plan places the bursts of one carrier at least ``2L + 512``
       samples apart, so its windows overlap by at most the unique-word span
       and a lane fills one slot while it processes the other (sections 6.7
       and 15.4).
     - Workload run with no drop. Envelope run beyond the spacing, with exact
       drop counts and no corrupted symbol.
   * - 3
     - Each of the ``ceil(32/B)`` passes refills the window, so the search at
       B = 8 takes about 2,300 cycles rather than 2,048. B = 9 or 10 needs as
       many passes as 8, and B = 4 to 6 leaves the capacity ratio under 2.0.
     - medium
     - The search takes ``ceil(32/B) x (512 + refill)`` cycles. B is the value
       nearest 26,000 lane cells among those that keep the ratio at 2.0 or
       more (7 or 8), and the planned size is corrected if the lane is still
       off it (sections 3.5, 15.1 and 15.5).
     - Figure ``burst_cycles`` against the formula. The choice of B, with its
       synthesis counts, in a run record.
   * - 4
     - The claim of twice the ingress rate holds only for long bursts. With a
       fixed search the ratio is ``16L / (2,404 + 2L)``, which is 1.44 at 264
       symbols and 1.0 at 175.
     - medium
     - The claim is stated for 536-symbol bursts, and the shortest burst that
       full-rate ingress sustains is derived (sections 15.3 and 15.4).
     - Workload run at 536 symbols. Short run at 64 symbols, which prints its
       ratio against the stated bound.
   * - 5
     - A slot armed after its window opened still holds an older burst's
       words. Their unique word can win the peak and leave under the new tag,
       because the drop rule used the burst start rather than the window
       start.
     - high
     - A slot must be armed before its window opens, or the burst is dropped
       and counted in DROP_LATE. The lead-time horizon of the 24-bit sample
       time is stated (section 6.3).
     - Late run with an old unique word left in the slot. No symbol of the
       old burst leaves.
   * - 6
     - After ``rst_core_n`` the idle lanes keep their root gates closed, and
       the scan flops have no reset, so the lane outputs stay unknown. A
       divider held in reset gives either no divided edges or 1 GHz edges.
     - high
     - Every root gate is open and the dividers keep counting while any reset
       is asserted. The half and qtr resets are held for two edges of their
       own clocks, and the run-enable register is on the ungated clock
       (sections 8.3 and 8.5).
     - Four-state reset simulation in Icarus with all lanes idle. Runs
       reset_core, reset_half and reset_qtr.
   * - 7
     - A reset of one domain splits a burst. ``rst_qtr_n`` frees a slot that
       a lane still reads, and the writer then writes it during the read.
       ``rst_half_n`` resets a lane's tracker while its correlator searches
       on.
     - high
     - Any reset aborts every burst in all three domains. A slot returns to
       free only when its lane reports idle, and ``desc_ready`` stays low
       until then (section 8.5, interface section 6).
     - Each reset alone in mid-traffic, then an access in the first cycle
       after it ends. An assertion that no slot is written while it is read.
   * - 8
     - The divided clocks have no phase reference. The top's divider phase
       follows the cycle in which ``rst_core_n`` is released, so ``clk_qtr``
       can sit 1 to 3 ns from the channelizer's and the 1.8 ns ingress budget
       fails. Lanes reset through two boundary registers lag the top by 2 ns
       and read one word off.
     - high
     - The input ``div_sync`` loads the top's counter, a registered strobe
       loads each lane's counter with its delay taken out, and the counters
       reload after scan shift. An assertion checks the phase (sections 8.2
       to 8.4).
     - Every bench run drives ``div_sync``. Phase run with a lane restart and
       a return from shift, checked by the assertion and by correct symbols.
   * - 9
     - The insertion split put the lane's ``clk_core`` sinks at 540 ps and
       its divided sinks at 630 ps, 90 ps apart by design. That left 10 ps of
       the 100 ps skew limit for tree spread and OCV.
     - medium
     - The ``clk_core`` branch passes through a gate like the divider gates,
       and all three lane trees are built to one latency of 560 ps
       (sections 8.2 and 12).
     - Flat skew and insertion script on the routed hierarchy.
   * - 10
     - SLVT on the accumulate loop alone is not enough. At B = 8 the 128
       accumulator rails are about 6,400 cells, a quarter of the lane, so
       SLVT there reaches the 25% cap. The kit's tables put the loop at about
       590 ps at SS in RVT.
     - medium
     - The loop is built in RVT, with LVT where a path fails and SLVT only
       where LVT fails, counted against the cap (section 13.6).
     - SLVT share script on both final netlists.
   * - 11
     - Odd eighth turns have a gain of sqrt(2). At zero frequency offset with
       equal segment sums, bin 1 sums to 6 - 6j for a unit segment sum
       (magnitude 8.49) and beats bin 0 (8), and the noise power differs
       between bins.
     - high
     - A copy of each segment sum scaled by ``T = 181/256`` is registered
       ahead of the loop and used for the odd turns (sections 3.2 and 3.3).
     - Model test with equal segment sums at zero offset, which must pick
       bin 0. Edges run with bins 0, 15, 16 and 31.
   * - 12
     - A slot whose carrier stops streaming, or whose descriptor names an
       unused carrier, is never released. Sixteen such slots stop the block.
     - high
     - Each armed or filling slot has a timeout (section 6.5, register
       SLOT_TIMEOUT).
     - Timeout run, with one carrier that never streams and one that stops
       inside its window.
   * - 13
     - The top's IR-drop analysis carries no lane load, so the drop in the
       top's straps that feed the lanes is not seen.
     - medium
     - The top's sign-off configuration loads each lane's M5 supply pins with
       the lane's measured search power, all eight lanes at once
       (section 14.2).
     - The top's ir check. It has not been run yet.

   * - 14
     - The clock rule of the outline change drew M7 at 0.096 um. The kit's
       DRC deck flags every V6 cut that is narrower than the M7 wire it
       lands on (V6.M7.AUX.2), and the standard V6 cut is 0.032 um wide, so
       each change from M6 to M7 in the trunk and the H-tree would give an
       error class that a stock block does not have. M6.W.3 and M7.W.3 pass
       at 0.096 um.
     - high
     - The rule draws M6 at 0.096 um and keeps M7 at its minimum width with
       the wider spacing (section 12.1).
     - The top's drc check, with no V6.M7.AUX.2 marker.
   * - 15
     - The technology LEF requires 0.072 um of spacing on M6 and M7 beside
       any wire wider than 0.033 um, so a spacing of 0.064 um beside the
       0.096 um wire cannot be drawn, and the wire blocks five tracks.
     - low
     - The rule states 0.072 um on M6 (section 12.1).
     - The top's route, with no spacing violation on the clock nets.
   * - 16
     - The H-tree lengths of section 12.1 came from the first estimate of a
       433 x 216 um die. On the 523.8 x 261.9 um outline the trunk is
       131 um rather than 108 um and a branch about 240 um rather than
       209 um, so the path from the port to a lane clock pin is about 372 um
       rather than 317 um, and the 300 ps segment rests on 17% less wire
       than is drawn.
     - medium
     - The lengths are derived from the outline of section 11.5, with the
       root at the strip centre, so that both legs of a branch are equal
       (section 12.1).
     - Arrival at each lane clock pin in the top's clock tree run and in
       flat timing.
   * - 17
     - The segments of section 12.2 sum to 560 ps, but the flat measurement
       derates every clock cell and net by 1.05 from the port, so a tree that
       meets each segment measures 588 ps. A lane whose latest leaf is at
       217 ps then puts its registers at 1.05 x 577 = 606 ps against 600 ps.
       Balancing the other leaves up to the latest does not move the latest,
       but it leaves no register early enough to hide it.
     - high
     - The budget is stated as late-derated arrivals at the slow corner, and
       the lane's latest leaf is held to its segment (sections 12.2 and
       12.3).
     - Flat insertion script at both corners, ``clk_core`` at most 600 ps.
   * - 18
     - The lockup latch that follows a lane's chain was clocked from the
       H-tree leaf, at about 300 ps, while the lanes' and the top's registers
       sit near 560 ps. The flat figures count every clock pin that
       ``clk_core`` reaches, latches included, so the skew within
       ``clk_core`` would be at least 260 ps.
     - medium
     - The latch takes the leaf of the nearest top register, which the
       balancing brings to the lanes' registers, and stands beside that
       register (section 12.1).
     - Flat skew script with the lockup latches counted. Scan shift
       simulation through every chain.
   * - 19
     - The write bus was planned east on M5 to M7 over the SRAMs, but M5 and
       M7 are vertical layers and the SRAMs block M1 to M4. Over an SRAM only
       M6 runs east, with about 1,300 tracks that the write bus shares with
       the read buses, the H-tree and the M6 straps.
     - low
     - Section 10.2 names M6 as the write bus layer and counts its tracks.
     - Global route of the top with no M6 overflow over the strip.

   * - 20
     - Section 12.1 still drew the clock rule at 0.096 um with 0.064 um
       spacing on both M6 and M7, which rows 14 and 15 had changed in the
       flow. A 0.096 um M7 wire gives V6.M7.AUX.2 in the kit's deck, and a
       wide wire needs 0.072 um of spacing.
     - high
     - Section 12.1 states the rule as the flow draws it: M6 at 0.096 um with
       0.072 um spacing, M7 at its width with double spacing, and the
       resistance gain on the M6 half of the path only.
     - The top's drc check, with no V6.M7.AUX.2 marker.
   * - 21
     - Section 12.1 still clocked the lockup latch after a lane's chain from
       the H-tree leaf, about 300 ps against registers near 580 ps, which
       row 18 had changed in the flow.
     - medium
     - Section 12.1 states the flow's rule: the leaf of the nearest top
       register, balanced to the lanes' registers.
     - Flat skew script with the lockup latches counted.
   * - 22
     - The rewritten section 10.2 dropped row 19's count of the M6 tracks
       over the SRAMs. Past one SRAM the bands give about 552 tracks of M2
       and M4, and the write word with six lanes' symbol buses alone would
       need more than 600 if every lane bus crossed there.
     - medium
     - Section 10.2 counts M6 over the SRAMs (about 1,300 tracks) with the
       bands' 550.
     - Global route of the top on the outline of section 11.5, by layer.
   * - 23
     - The outline of section 11.5 still overflowed by 467 tracks in the
       global route of the placed top, and the global route stops with
       GRT-0116 unless congestion is allowed.
     - high
     - The band above the north lanes is kept for the port buffers, the
       placement density is 0.50, and hold buffers fell from 18,558 to
       1,834; the global route after the tree and hold repair ends without
       overflow after 30 rounds (run top-15), and detailed routing starts
       from it.
     - Global route of the top on the outline of section 11.5 with no
       overflow (run top-15).
   * - 24
     - Lane origins taken straight from the outline (1.755 um and steps of
       130.95 um) sit off the top's M3 and M5 tracks, which are on-grid only,
       so the lane pins would miss their tracks.
     - medium
     - The floorplan stage puts every lane origin on the 0.432 um grid that
       the site and the M3 and M5 tracks share, so the channels come out
       near 3.46 um.
     - The floorplan check and the top's route without off-track pins.
   * - 25
     - The clock root and dividers at the strip centre, and the H-tree's
       half taps, fall in the gaps between the SRAM pairs of neighbouring
       columns, 3.5 um wide less the SRAM halos, where on the earlier
       outline the gaps were 10 um.
     - medium
     - The clock tree stage of run top-15 legalized the root, the dividers
       and the taps without error and reached the eight lane pins within
       2.2 ps of each other (297.8 to 300.0 ps at SS, estimated wires); the
       routed arrival is still to be measured.
     - Clock arrival at the lane pins in the top's clock tree run (run
       top-15).
   * - 26
     - No section says how rail segments in the narrow channels and edges
       reach the supply grid; M6 runs along the rails, M5 straps exist only
       over the SRAMs, and a channel may hold no M7 strap.
     - medium
     - Open. The top's grid check on the outline's own run shows whether
       every placed cell is reached; channels without a strap take no
       cells.
     - The top's grid check.
   * - 27
     - The chain order by leaf ends a run wherever its tour of the leaves
       runs out, while the element after the run (a lockup latch, the output
       gate) stays in place: the lane's ``scan_out_gate_3`` was fed over
       91 um from a flop whose output also drives four loads of the
       accumulate loop.
     - low
     - The flop nearest the run's exit comes last, and its leaf last among
       the leaves. The greedy tour still jumps between leaves; the lane's
       chains grew from 14.0 to 14.8 mm of links (run lane-14).
     - Link lengths of the reordered lane chains on run lane-14's tree.
   * - 28
     - A lockup latch behind a lane takes the leaf of the nearest top
       register, which can belong to another clock: in the top's trial on
       the outline of section 11.5 the latch after lane 2 took a clk_qtr
       leaf and fed a clk_core flop, and setup in function read -2,466 ps
       on that scan link.
     - high
     - The latch takes the nearest register of the clock root of the flop
       that it feeds.
     - Function setup at the top's clock tree stage (run top-15).
   * - 29
     - Section 16.1 said that the three clocks of a level share one root,
       while the chains count four clock roots in a lane (the root gate and
       the three branch gates) and place three latches; section 10.2 still
       gave the channels between the north lanes to the top's logic.
     - low
     - Both sections are reworded.
     - Reading.
   * - 30
     - The trunk's non-default rule gives M6 a wide wire but does not keep
       the trunk and H-tree nets on M6 and M7: in run top-15 the router took
       the west arm through M3 to M7 (5.5 kohm over about 131 um), and the
       routed lane pins spread from 409.5 to 536.8 ps at SS against 2.2 ps
       at the tree stage.
     - high
     - The global route holds every clock net above the leaves to M6 and
       M7 (section 12.1). On run top-15's tree, a trial global route of three
       rounds put the lane pins at 280.9 to 299.7 ps at SS.
     - Routed and extracted arrival at the lane pins of the top (run
       top-16).
   * - 31
     - The router counts a net as a leaf when a register clock pin is among
       its loads, and the lane's ``clk_core`` is one in its timing view. The
       four H-tree nets from the row buffers to the lane pins, each about
       130 um along the strip's edge, keep every layer; in run top-15
       ``htree_west_north_net`` had 18.6 um on M2 and 5.5 um on M3.
     - high
     - Each lane pin has its own leaf buffer beside it, so that only a
       stub of about 4 um is a leaf net and the runs along the edge are held
       to M6 and M7.
     - Tree stage and routed lane-pin arrivals of run top-16.
   * - 32
     - An SRAM clock pin moved up its leaf's chain makes that upper net a
       leaf net for the router, so 12 nets of the ``clk_qtr`` register trees,
       four of them driving tree buffers, keep every layer.
     - medium
     - Left as it is. The nets lie inside one pair channel, and the SRAM
       lead is measured after extraction.
     - SRAM clock lead at SS after extraction (run top-16).
   * - 33
     - The figures behind the clock layers come from a global route of three
       rounds that ended with 4,548 tracks of overflow; a converged route
       with the rule had not been run.
     - medium
     - The stage's route of 30 rounds on run top-16's database is the
       measure, and its overflow and arrivals go into the run record.
     - Global route of run top-16.
   * - 34
     - With the lane obstructed over its whole die, the M5 straps above the
       north lanes start a halo above the lane's top edge, and at the M6
       offset of 0.513 um the top M6 pair fell over the halo: two 32 nm
       slivers were left, and 194 M5 straps had no via to M6 (PDN-0110), so
       the rows above the north lanes reached the grid only through their
       rails.
     - medium
     - The M6 pattern moves to an offset of 1.563 um, which puts the top
       pair in those rows. The grid stage then reports no PDN-0110 and one
       PDN-0195 (7 vias of an M7 strap beside the ``clk_core`` pin).
     - Grid stage log of run top-16 and the top's ``ir`` item.
   * - 35
     - At the old M6 offset, the lowest M6 pair lost 96 vias to the south
       lanes' M5 supply pins (PDN-0195), and an M5 pair in the channel
       between lane columns 0 and 1 was cut over both lane rows.
     - low
     - The same offset of 1.563 um removes the via conflict.
     - Grid stage log of run top-16.
   * - 36
     - The pin table of the integration notes (section 3.3) gives spans of
       1.12 to 119.82 um and ``clk_core`` at 60.49 um, while the lane's
       abstract has its pins between 46.728 and 80.694 um and ``clk_core``
       at 63.696 um.
     - low
     - The table is written again from the pin shapes of run lane-14's
       abstract, which the three abstracts now share.
     - Comparison of the table with the abstract's pin boxes.
   * - 37
     - The trunk's rule is written as ``-width {M6:0.096}`` and
       ``-spacing {M6:0.072 M7:0.064}``, which ``create_ndr`` reads as
       layer and value pairs: the tree stage prints ODB-1009 and ODB-1002
       (layer 0.072 not found), and the rule read back holds M6 and M7 at
       0.032 um with no extra spacing. The trunk and the H-tree have been
       drawn at the minimum width since the rule was added, so section
       12.1's wide M6 wire and rows 14 and 15 describe no drawn wire, and
       the M6 estimate of the tree matches the route only because of it.
       The technology LEF's width table also lists 0.032, 0.16 and 0.288 um
       on M6 and M7, but not 0.096 um.
     - medium
     - The rule is written as layer and value pairs and read back (since
       the flow that follows run top-17). Run top-17 is built with the old
       rule, and the record says so. Written as
       ``-width {M1:Pad *1 M6 0.16}`` and
       ``-spacing {M6 0.072 M7 0.064}``, the rule reads back as written,
       and a small routing test drew a two-pin net at 0.096 and at 0.16 um
       on M6 with no router violation and no deck marker of its own; 0.16
       um is in the width table too. In the same test, M6 neighbours in the
       net's own row made the detailed router move 17 um of it to M4 at the
       minimum width with no violation reported, so a wide rule needs a
       check of the routed layers of the held nets. On run top-17's tree
       the corrected rule gave 6 tracks of global-route overflow (4
       without), and put the lane pins at 247.0 to 250.6 ps at SS on the
       global route's parasitics, 40 ps earlier than without it, so the
       tree stage's estimate must take the wide wire into account.
     - Tree stage log of run top-17 (ODB-1009); the rule read back; the
       routed layers of the trunk and H-tree nets.
   * - 38
     - The lane's chain step of 22 ps is the first estimate of a BUFx6f
       stage, which adds about 16 ps at SS. A leaf with no chain whose lag
       is under 22 ps gets no buffer, and run lane-15's balancing ended with
       its earliest leaf 21.9 ps ahead of the target (306.8 against
       328.7 ps), more than the one buffer delay that section 12.3 gave.
     - low
     - Section 12.3 states the step and what it leaves. A step of 17 ps
       is left for the next lane run, since the top of run top-17 is
       balanced to this lane's views.
     - Leaf passes of the lane's tree stage (FLW-0165) and the routed
       spread (run lane-15).
   * - 39
     - A one-buffer BUFx6f chain measures 14.2 ps, less than the later
       stages, and the second leaf pass sizes chains from that figure: the
       latest leaf of run lane-15 reaches 329.7 ps against its target of
       328.7 ps, so a leaf can pass the target.
     - low
     - Left as it is for run lane-15 (1.0 ps over). The next lane run
       takes the larger of the measured step and the set step.
     - Leaf passes of the lane's tree stage (FLW-0165).
   * - 40
     - The first text of the BUFx6f change cited a routed lane spread of
       46.8 ps for run lane-14, which no run record holds, and a tree
       estimate of 310 to 312 ps for the lane pins where run top-16's record
       gives 312.6 to 314.0 ps.
     - low
     - The figures are cited from the run records.
     - Section 12.3 and the flow comments against runs lane-14 and top-16.
   * - 41
     - The global route holds to M6 and M7 only the nets that it counts as
       clock nets. It counted the trunk from the north edge into the root
       multiplexer's data input as a signal net, and routed it 130.3 um on
       M5; the west tap net ran 88.2 um on M5 beside 87.9 um on M7, where
       the east tap net ran 175.2 um on M7 (run top-17).
     - medium
     - Open. Closing every layer but M6 and M7 in the spine's pass of the
       global route was tried on run top-17's database and stopped the
       router with GRT-0229 (a vertical gcell edge used 902 times against
       its limit of 800). With the corrected rule of row 37 instead, the
       trunk's global route guides lie on M6 and M7 (four on M6, one on
       M7) and the two tap nets have the same guides, so the wide rule
       holds them.
     - Routed layers of the trunk and H-tree nets in the next top run. In
       run top-19, with the rule, the trunk runs 129.7 um on M7 and the
       tap nets on M6 and M7; the ``scan_clk`` trunk runs 130.6 um on M3.
   * - 42
     - The first form of the trunk rule's assigned delays took them as
       differences of late arrivals, which already hold the 1.05 net
       derate, so the derate applied twice, and in the sessions with both
       corners the slow corner's delay was assigned at the fast corner too.
     - medium
     - The arcs are read with report_edges, which gives each corner's
       early and late delay without derates, and each corner gets its own.
     - Lane pins on run top-18's tree: 236.3 to 236.9 ps late and 123.8 to
       124.3 ps early with the assigned arcs, against 237.3 to 237.9 and
       123.8 to 124.3 ps with the wide estimate on every clock net.
   * - 43
     - Only the wire delays were assigned. The slews at the trunk's loads
       and the delays of its drivers still came from the register trees'
       estimate, whose resistance shields the driver from the wire's
       capacitance: the slews at the H-tree buffers' inputs read 108 and
       140 ps instead of 31 and 61 ps, and the lane pins about 13 ps late.
     - medium
     - The drivers' cell arcs and the loads' slews are assigned as well.
     - As row 42. Run top-18 was built with the first form, and its tree
       put the lane pins at 253.9 ps.
   * - 44
     - The tree stage assigned the delays once, before the delay buffers,
       lockup latches and detailed placement changed or added nets on the
       trunk rule; 41 of 60 such nets of run top-17's tree came after it.
     - low
     - The tree stage assigns them again before each measurement, and each
       call first removes the earlier assignments.
     - Tree stage log (FLW-0315 before each balance step).
   * - 45
     - The figures in the flow's comments (338 ps on the mix, 256 ps on
       the rule, a target 70 ps late) match neither section 12.1 nor a run
       of the code with both corners loaded.
     - low
     - The comments give no figures; section 12.1 cites them with the
       corners and the tree they were taken on.
     - Section 12.1 against the test sessions named there.
   * - 46
     - Section 12.1 compared the mix estimate (550 to 671 ps, mean 611) of
       run top-17's tree with its extracted registers, but with both
       corners loaded the same tree reads 545 to 661 ps, and with the
       trunk assigned 526 to 645 ps (mean about 582), while top-17's trunk
       was routed at the minimum width.
     - low
     - Section 12.1 states the corner of each figure and that the
       comparison is with a minimum-width trunk.
     - Extraction of the next top run against its tree stage.
   * - 47
     - The lines of column buffers reach a near tap through one buffer, so
       the padding puts chains of up to six BUFx4 high in the near
       columns, and the SRAM clock pins, moved up their leaves' chains
       after the padding, land on single BUFx4 in those chains (9 of 16).
       On clk_qtr column 3 one such stage takes 95 ps instead of 27 ps,
       and the latest register comes 57 ps after the target; nothing is
       balanced again afterwards. This reading came after run top-19's
       route had started.
     - high
     - Open. Test on run top-19's tree: with the 16 SRAM clock pins taken
       off, the registers read 431.3 to 539.6 ps, none after 540 ps;
       as built, 465.7 to 565.9 ps. A trial that let the SRAM step skip
       delay-chain nets ended the tree stage at 552.9 ps (568.9 ps), but
       left 4 SRAM clocks with no lead, so it was not kept (run top-19's
       record). Each moved SRAM clock pin now gets a BUFx8 of its own, and
       the tree stage of run top-21 ends at 437.3 to 542.8 ps; the lead
       that the buffers leave is row 56.
     - Tree stage of run top-21; global route of run top-19
       (registers up to 634.5 ps).
   * - 48
     - Section 12.1 and the commit of the lines quoted the tree stage
       before its last steps (31 ps past the target), while the stage's
       own report reads 60 ps past it.
     - medium
     - Section 12.1 gives both points and the global route's figure.
     - Section 12.1 against cts_latency.rpt of run top-19.
   * - 49
     - The line buffers stand at the divider's height, in the middle of the
       SRAM row, and 4 of the 16 were requested on a macro; the legalizer
       moved them 1.7 to 6.1 um. The clk_half line buffers of the final
       database stand 20 to 27 um from their taps.
     - low
     - Open; no electrical limit is broken (line slews at most 73 ps).
     - Tree stage of the next top run.
   * - 50
     - The SRAM clocks of run top-19 lead their leaves by 45.9 ps at the
       least, against the 140 ps of section 12.1 (at least 98.5 ps in
       runs top-15 to top-17).
     - low
     - Open, cause not traced; it follows from row 47 where an SRAM
       stops on a chain.
     - FLW-0312 of the next top run.
   * - 51
     - Two comments of the column taps gave 30 um for a 21 um distance and
       a buffer count one short.
     - low
     - Corrected.
     - The comments against run top-18's record.
   * - 52
     - The routed top had 3,162 slew misses and -319.7 ps of setup at SS
       after extraction (run top-19), while the tree stage and the global
       route reported few. The global router sends nets round crowded
       gcells of the strip at up to three times their placed length, and
       the flow repaired only on the placement estimate, which does not see
       it. The global route's own parasitics do (2,882 slew misses).
     - high
     - A repair stage on the global routes at the slow corner, with the
       other cells locked and a bounded incremental route (section 13.5).
     - Run top-20: 2,882 slew misses and -276.3 ps became 219 and no setup
       miss on the global route; its detailed route and extraction are in
       its record.
   * - 53
     - assign_trunk_wire_delays estimates every net from placement before it
       assigns the trunk's arcs, so a session that calls it after the
       global route's estimate or a parasitics file reads placement
       parasitics. A first test of the repair stage counted 57 slew misses
       instead of 2,882 for that reason.
     - medium
     - The repair stage does not call it, and its comment says why. The
       tree and hold stages call it on the placement estimate, as before.
     - Slew misses of run top-19's global route with and without the call.
   * - 54
     - Of the repair stage's 219 remaining slew misses, 149 are scan enable
       pins: the function mode holds scan_en at 0, and the repair skips a
       constant net. Nothing later repairs them, since the slow ECO session
       reads the same constraints. 50 data pins also stay over the limit
       after one round.
     - low
     - The scan controls are freed for the slew repair, as in the
       placement's repair, and a second round repairs what the incremental
       route bent.
     - The repair stage on run top-19's global route (FLW-0333).
   * - 55
     - 27 of the 1,699 clock nets of run top-19 were routed at more than 1.5
       times their pins' span plus 20 um (260 um for 43 um), all of them
       leaves, which the global route routed with the signal nets. Such a
       leaf of the descriptor queue gave run top-17 its clock slew and port
       skew misses.
     - high
     - The leaves are routed with the spine, and each keeps two tracks of
       its gcells from M3 up while the signal nets route (section 12.1).
     - Run top-22: no clock net over 1.5 times its span plus 20 um (27 in
       run top-19), 204 clock pins over 60 ps at TT with the worst at
       139.8 ps (468 and 365.7 ps in run top-19).
   * - 56
     - An SRAM clock pin's own BUFx8 (row 47) stands beside the chosen net's
       driver and drives the whole wire to the 25 fF pin, and the search
       for the 140 ps lead does not count its delay (46 to 66 ps). On run
       top-21's tree the SRAMs lead their leaves by -14.9 to 108.5 ps, and
       u_sram_14 is clocked about 7 ps after the registers below the
       buffer's input. At the fast corner after hold repair the SRAM inputs
       keep 9.8 to 38.8 ps of hold slack with no hold buffer.
     - medium
     - Partly done: the search counts 35 ps for the buffer, which stands
       beside the SRAM pin. A trial tree stage on run top-21's placement
       gives leads of -9.7 to 155.4 ps. Open for SRAMs 0, 1, 8, 9, 14 and
       15, which the 40 um reach holds before the buffer (row 50).
     - FLW-0312 of run top-21 and of the trial in its record; a session on
       run top-21's tree.
   * - 57
     - The gate-level runs start every register at ones, so rst_core_n and
       streaming in the lane's search read 1 before any reset, and the
       word check fired at the first clock edges of every case.
     - medium
     - The check starts after a reset seen on clk_core, in a flag that only
       simulation has; a read port that drops a word still fires it once.
       The lane's synthesized netlist differs only in source line
       attributes.
     - The twelve top gate-level tests from ones and from a seed on run
       top-17's netlist.
   * - 58
     - The global-route repair puts its buffers where the long nets run:
       of the 1,384 that it added on run top-21's global route, 291 stand in
       the 12 um channel between the middle lanes outside the strip (up to
       32 in a 10 x 10 um square) and 347 in the strip's edge bands. The
       detailed routes after it began at about 43,000 violations, against
       22,495 for run top-19, mostly shorts and end-of-line keep-outs on M2
       and M4, and run top-20's route had 15,752 left at its fifth
       iteration. Barring the five largest buffers moved none of them out
       of the channel (278).
     - high
     - Closed by run top-24: the channel between the middle lane columns
       is 3.46 um wide (x = 260.1 to 263.5 um), and with 361 of the repair's
       cells in it outside the strip the detailed route after a new global
       route converged as an unrepaired one (24,547 violations in the first
       iteration, clean at the eleventh). The slow routes came from the
       guides of the repair's bounded incremental route (row 61).
     - Buffer positions of runs top-20 and top-21's repair and of a trial
       without BUFx10 to BUFx24; detailed routes of runs top-20 and top-21.
   * - 59
     - With the leaves routed in the spine's pass, the extracted lane pins
       of run top-22 spread over 25.1 ps at SS (259.1 to 284.2 ps), against
       12.6 ps in run top-19; lanes 1 and 5 come 19 to 20 ps later than
       there, while the global route read them within 3.4 ps.
     - medium
     - Open, cause not traced. The H-tree's leaf nets now route with the
       spine, and the leaves' two tracks on M3 to M7 are new.
     - Extracted lane pins of runs top-19 and top-22.
   * - 60
     - ``make signoff`` gives ``TOP_BACKEND_CORES=6`` on the command line of
       its second step, and a command-line variable overrides the route
       stage's own assignment from ``TOP_ROUTE_CORES``: the top's detailed
       route ran on six threads, not the seven that the target named or
       the twelve of the stage. By the time the top's route starts, the
       lane's back end has ended (run top-23: the lane's GDS after 54
       minutes, the top's route after 1 hour 41 minutes).
     - low
     - The route stage's thread count is an ``override`` assignment, and
       ``make signoff`` gives the route twelve threads.
     - Run top-23's first route start (six threads).
   * - 61
     - Routed again from the start after the repair on the global routes,
       the global router detours other nets: on run top-24's new global
       route 939 pins miss the slew limit at SS and setup reads -110.9 ps,
       against 2,940 and -190.7 ps before the repair and 36 and 0.0 ps on
       the repair's own bounded incremental route. The new global route
       ends with 3 tracks of overflow (2 before the repair).
     - medium
     - Partly done: the repaired database is routed globally again from
       the start after hold repair on the global routes, and its detailed
       route ends clean (run top-24, 1 hour 39 minutes on eight threads).
       Extracted at SS it reads 1,056 slew misses and -138.6 ps against
       3,140 and -245.3 ps without the repair (run top-23). Open for the
       detours of the new global route, which the slow ECO session must
       repair.
     - Run top-24's global route, timed on its own parasitics, and its
       routed and extracted database.
   * - 62
     - In shift mode the routed top misses hold on function D pins fed by
       input ports (``s_axi_wdata`` into the register file, ``desc_data``
       into the descriptor queue), by up to 43.0 ps at SS on 75 endpoints
       (run top-23). The shift hold repairs are held to the chain links,
       since buffers on function paths cost function setup, and the
       function repair covers these pins only by its own margin.
     - medium
     - Open.
     - Run top-23's sign-off, hold in shift at SS, TT and FF.
   * - 63
     - The clock slew misses at TT come from the leaf nets' wires, not
       their drivers. Extracted on run top-24's route, 214 clock pins exceed
       60 ps, on 23 leaf nets of the symbol arbiter, the descriptor queue,
       a dispatcher and the clk_half column taps, whose BUFx16f and BUFx4
       drivers switch in 8 to 63 ps. The nets span up to 65 x 46 um with 4
       to 24 sinks, and their guides run on M2 and M3 (for example 76 um of
       M2 and 27 um of M3 for 24 sinks over 46 x 11 um), so the clock
       layer range (M6 and M7) did not hold them.
     - medium
     - Partly done: the global route holds the leaves to M4 and above
       (TOP_LEAF_MIN_LAYER). On run top-24's tree this took the clock pins
       over 60 ps at TT on the global route's estimate from 261 to 60
       (worst 129.8 to 86.1 ps on the spine pass alone), and the global
       route ended with no overflow (2 tracks before) and 1.1% less wire.
       The remaining pins need smaller leaf clusters. Not yet through a
       detailed route.
     - Clock pin slews and leaf nets of run top-24's route, extracted, at
       TT; global route trials on run top-24's tree with the leaves from
       M2 and from M4.
   * - 64
     - The clock control's worst setup paths launch from registers on the
       register trees and end at gates near the root. On the global route
       of run top-26 ``u_clocks/phase[1]`` is clocked at 528.4 ps and the
       enable of clk_qtr's gate at the root at 99.0 ps at SS, so the path
       has 430 ps less than a period before any logic, and its NOR2x1 on a
       49 fF detoured net then misses by 267.1 ps. The same holds for
       ``lane_clk_run`` into the lanes' root gates (run top-23's sign-off:
       -100.3 ps on the first, run top-24's route: -114.8 ps on the second).
     - high
     - Open. Clocking ``lane_clk_run`` early was tried at the tree and
       withdrawn (run top-31, row 68), and placing its registers beside
       the lanes' pins did not shorten the paths on the placement's
       estimate (run top-32). In run top-27's sign-off the lane 3 path
       passes by 0.7 ps on the lane's abstract, and flat timing misses by
       81 ps.
     - Worst setup paths of runs top-23, top-24 and top-26; runs top-31
       and top-32.
   * - 65
     - The deferred ECO sessions give their edited nets guides from an
       incremental global route bounded to three rounds, which ended with
       congestion. On run top-25 two-pin nets of the symbol arbiter that
       lost their wires in the slow session took guides of 926 and 791 um
       for spans of 96 um (303 and 331 um on run top-24's route), and setup
       at SS fell to -771.7 ps on 50 endpoints. The later sessions read no
       wire for these nets and did not see it.
     - high
     - Done: every ECO session ends at its incremental global route, and
       the edited top is routed globally from the start, spine first, and
       detailed-routed whole. On run top-27 setup at SS went from -771.7 to
       -50.7 ps at sign-off (TT met), and the detailed route ended clean in
       1 hour 8 minutes on twelve threads (3 hours 59 minutes to one
       violation before). The new route detours other nets, which row 66
       covers.
     - Run top-25's sign-off and the guides of its final database; run
       top-27's sign-off.
   * - 66
     - Each global route from the start detours nets round the strip's
       congestion, and the ECO sessions before it were made on other wires.
       On run top-27's route 1,015 data pins miss the slew limit at SS
       (785 after the drivers' swaps to LVT), and the ``rst_core_n`` tree
       (a BUFx16f on 78.7 fF across the strip) misses setup into the symbol
       arbiter and ``u_ingress`` by up to 50.7 ps with every cell already
       LVT. The shift hold repair's 10 ps margin on ``desc_data[52]`` is
       lost to the new route as well (-12.9 ps at SS). The detoured nets
       (routed wire over twice their cells' span: 279 of the 342 slew
       nets) sit in the strip, 155 of them in the middle 100 um of the
       die, where the clock root and control sit and the spine keeps
       tracks.
     - high
     - Open. Threshold swaps keep the wires and took setup from -61.2 to
       -50.7 ps and the slew pins from 1,015 to 785; what remains needs
       buffers, and so a route that keeps the other nets' wires. The
       detours are the global route's overflow rounds at work (row 67):
       routed once without rounds, the same top overflows 12,768 gcell
       edges, and the 30 rounds take 2,252 nets round them, against 1,137
       without rounds (run top-29). Neither the tracks kept for the spine
       nor the layer adjustments are the cause. The guides that the ECO
       sessions' incremental routes give their own nets detour as well
       (395 of run top-28's 1,772 released nets over twice their span).
     - Run top-27's threshold session and sign-off; run top-29's global
       route trials.
   * - 67
     - The strip's middle has fewer horizontal tracks than the top's
       wiring there needs. Between two SRAM columns only M6 over the
       macros and the two 6 um bands of rows carry horizontal wire, and
       1,358 signal nets cross x = 262 um inside the strip on run top-27's
       first routing. 795 of them are the internal nets of the symbol
       arbiter (whose selection, 4,292 cells, spreads from x = 210 to
       446 um between its payload registers beside the lanes and its queue
       at the east end), the status queue and the register file. The
       first routing overflows 12,768 edges, 10,563 of them in the strip
       between x = 150 and 325 um, and with the layer adjustments almost
       off still 9,358.
     - high
     - Fixed. Fencing the arbiter at the east end does not lower the
       overflow (16,381 against 16,048 edges on run top-23's placement),
       fencing the status queue and the register file in column centres
       raises it to 21,270 (run top-30), and routing the nets over 100 um
       first costs more wire than the rounds do (run top-29). The demand
       fell at its source instead: the arbiter's payload and the status
       queue's lane status are selected by chains of one AND-OR stage a
       lane column (section 10.2). On run top-33's RTL and floorplan the
       signal nets crossing the strip's centre went from 1,624 to 900, and
       a five-round trial global route of the placement from 8,827
       overflowing edges to 84. The flow's global route after the tree
       then ends with no overflow after 14 rounds in 6 minutes, with
       1.02 million um of wire and -16.2 ps of setup at SS (run top-33:
       1,511 edges after 30 rounds in 1 hour 54 minutes, 1.36 million um,
       -547.8 ps) (run top-34).
     - Run top-29's global route trials, run top-30's placement trials
       and run top-34.
   * - 68
     - Clocking the enable-only registers of the clock control from above
       their padding (section 12.3 as changed for row 64) moves the eight
       ``lane_clk_run`` flops about 290 ps earlier at SS and 170 ps at FF.
       They stay ``clk_core`` flops behind a gate that ``phase`` enables,
       and they take data from ``reset_active`` and the dispatchers on the
       balanced trees, so the spread within ``clk_core`` goes from 116 to
       about 342 ps at SS and from 83 to at least 170 ps at FF (run
       top-27's flat figures), and the dispatcher to ``lane_clk_run``
       pairs reach 269 and 109 ps, against 100 ps.
     - high
     - Done: the step is withdrawn, and the registers stay balanced. The
       miss is to be taken from the data path, whose delay differs by up
       to 411 ps between the lanes on equal H-tree branches.
     - Run top-31's tree trial and the flat figures of run top-27.
   * - 69
     - Section 13.4 says that the run-enable register is clocked with the
       lanes' registers and reaches the lane pin about 100 ps later. In
       flat timing of run top-27 the path from the register's clock to the
       lane 3 root gate's setup takes about 799 ps, which is how it misses
       by 81 ps.
     - low
     - Open. The section's figures are to be rewritten from the routed
       path of the worst lane once row 64 is fixed.
     - Flat timing of run top-27 with lane-16.

The state of every run and script named above is kept in the Carnforth-ACQ
verification plan.
