# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Final top of run top-34 (commit `507f9bb`), on the outline of section 11.5: the eight lanes
(blue), the 16 SRAMs (dark grey) in the strip, the slot pairs' cells (green)
and the other standard cells (light grey)](runs/top-34_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off notes are in `doc/integration.rst`, and the
results of the plan's reviews are in `doc/design_review.rst`.

## Status

The RTL is that of commit `27db2c8` and later. A burst's status is queued
at the edge at which the symbol port takes its `sym_last`, every reset
closes the ports that it closes from its first sampling edge without taking
a transfer there, the estimator resolves the sign of bin 16 from the pilot
pair turn, and the symbol arbiter and the status queue select among the
lanes through chains of one stage a lane column (specification, sections
4.3, 8.5 and 10.2; interface, sections 1 and 4).

The lane is **signed off** on its layout of run lane-17 (lane of
127.44 x 81.81 um): `SIGNOFF PASS acq_lane` with all 28 applicable checks,
the gate-level runs among them, first at commit `9515d83` and again on the
RTL of commit `c3e90d5` (run top-34's RTL with the lane's phase check
change, which changes no netlist), whose configuration also runs the top
RTL through its bench.

The top is **not signed off**, and no release is made. Run top-34
(`runs/top-34.rst`) laid out the current top RTL from synthesis to GDS.
The selection chains took the strip's first global route from 1,511
overflowing gcell edges (run top-33) to none, in 6 minutes instead of
1 hour 54 (design review row 67, fixed). Its sign-off on the final of stage
`5_9_eco_pins` (commit `507f9bb`) gave SIGNOFF FAIL: setup is met at every
corner, and DRC, LVS, routing, equivalence, IR drop and power (223.0 mW)
pass, but shift hold misses by 7.1 ps at FF on 17 endpoints from
`ing_carrier`, 280 data pins miss the slew limit at SS, 45 clock pins miss
60 ps at TT (91.1 ps), the gate-level phase run stopped on the lane's
simulation-only phase check, and `levels` found the lane's report stale (the lane has been signed off
again since).
The flow now ends with a slew session, a shift hold session that includes
the ingress ports, and a route of their edits (stages `5_10` to `5_12`,
commit `eab26e6`), and the phase check re-arms only on a real reset after
test mode. The sign-off of that final (commit `5c7f1f5`) meets setup and
hold at every corner in both modes and passes the gate-level runs (24 of
24); 108 data pins stay over the slew limit at SS, 45 clock pins over
60 ps at TT (91.3 ps), and the route of the last edits left 18 M6 spacing
violations beside `clk_root` that the earlier final did not have. Every miss stands in
`signoff/pending` with its figure and cause.

The within-clock skew of the flat check counts the SRAM clock pins with the
registers (specification, section 12.4). With them the skew within
`clk_core` and `clk_qtr` reads 219 and 213 ps at SS and 155 and 139 ps at
FF on run top-34 with lane-17, against the 100 ps limit, because section
12.1 clocks each SRAM about 140 ps ahead of its registers. This is a
listed miss. Flat setup and hold pass in both modes at both corners.

The RTL was frozen at commit `6b24b1b`. It has changed since for the
written reasons of commits `7c2ad04` (the phase check from a random start,
the reset ports into the symbol arbiter through a register), `cbd1748` and
`88a9bc8` (the word check after a reset, in simulation), `57c0ffe` (the sign
of bin 16, the checks off in test mode), `36c46c0` (handshakes refused at
reset edges, the status queued with its `sym_last`), `27db2c8` (the
selection chains) and `c7492aa` and `c3e90d5` (the phase check's re-arming
after test mode, in simulation).

The table below compares the targets with the latest measured figures; each
figure names the run that gave it, and every run record is under `runs/`.
The lane's figures come from run lane-17 (commit `9515d83`). The top's
figures marked top-34 come from the current top RTL (commit `507f9bb` for
its sign-off and flat timing); the other top rows come from runs on the top
RTL before commit `f3a854d`: run top-23 (commit `94bc09d`), top-17 to
top-22 (commits `d224fe5` to `6446b63`), top-24 to top-28 (commits
`9b2a870` to `18a3ce5`) and the trials of runs top-29 to top-32 (commit
`2f9fadb`). The flat checks name the runs whose netlists they read. The
bench, mutant and capacity figures come from commit `9515d83`, and the
top's coverage and mutant figures also from commit `27db2c8`, where they
are unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bench, all twelve runs on the RTL | pass | pass at both levels | CI function check |
| capacity ratio, sustained workload | at least 2.0 | 2.733 (2.60 with the port always ready, `make lane-time`) | bench workload run, commit `9515d83` |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30, 16 of 20 | function check of `9515d83` |
| mutants caught, lane | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | function check of `9515d83` |
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS acq_lane`, 28 checks (gate-level runs included) | lane-17 sign-off |
| RTL against synthesized netlist (`rtl`) | pass | pass at both levels (6 of 6 items each) | lane-17 and top-23 sign-off |
| die area, top | at most 137,200 um2 | 137,183 um2 (523.8 x 261.9 um) | top-14 floorplan |
| die area, lane | at most 10,460 um2 | 10,426 um2 (127.44 x 81.81 um), 6,242 um2 of cells | lane-17 sign-off |
| top starting utilization | 52% | 51.9% (52.1% with the lane of 120.96 x 86.40 um) | top-14 floorplan |
| lane global route after the tree, overflow | none | 0 tracks (3,936 without the pin band) | lane-14 (lane-13) |
| top global route after the tree and hold, overflow | none | 0 gcell edges after 14 rounds in 6 min, 1.02 million um (top-33: 1,511 after 30 rounds in 1 h 54 min) | top-34 |
| top slew misses and setup at SS on the global route, before and after its repair | 0, 0 ps | 2,872 and -231.2 ps before, 37 and +38.6 ps after | top-21 |
| top registers on the global route, SS | 600 ps | 442.1 to 572.9 ps, mean 520.2 ps, lane pins 247.1 to 250.5 ps (top-19: 483.3 to 634.5 ps) | top-21 |
| top gate-level runs (`gatesim`) | pass | 24 of 24 (the final of stage `5_9_eco_pins`, before the phase check's re-arming was corrected: 23 of 24) | top-34 sign-off of the last final |
| top trial global route of the placement, five rounds | no overflow | 84 gcell edges (top-33's RTL: 8,827); signal nets across the strip's centre 900 (1,624) | top-34 placement |
| top detailed route, violations | 0 | 0 after the pin stage (2 before it, `clk_core` to `scan_clk` at the north edge), 41 min on 12 threads | top-34 |
| top clock after routing, SS extracted | lane pins balanced; 600 ps | lane pins 259.1 to 284.2 ps, registers 442.0 to 587.7 ps, mean 522.1 ps (top-19: 252.5 to 265.1 and 480.4 to 636.4 ps) | top-22 route |
| top clock slew after routing, TT extracted | 60 ps | 204 of 8,545 clock pins over, worst 139.8 ps (top-19: 468, 365.7 ps) | top-22 route |
| top routed setup and slew at SS, before the ECO | 0 ps, 320 ps | -182.3 ps on 16 endpoints, 3,127 pins over 320 ps (top-19: -319.7 ps on 152, 3,162) | top-22 route |
| top routed hold, func at FF | 0 ps | -11.5 ps on 19 endpoints before the ECO (top-19: -95.1 ps on 96; top-17: -137.3 ps on 147 before it, -32.8 ps on 7 after its FF session) | top-22 route; top-17 ECO |
| top lane pins and registers after the tree, SS estimate | lanes' registers | lane pins 237.2 to 237.8 ps, registers 437.3 to 542.8 ps, mean 503.5 ps, against about 505 ps | top-21 tree |
| lane leaves after balancing, SS estimate | | 306.8 to 329.7 ps (300.9 to 338.6 with BUFx4 chains in run lane-14) | lane-15 tree |
| top registers after balancing, SS estimate | lanes' registers | 475.8 to 539.9 ps against 508.6 ps before the SRAM clocks move, 542.8 ps at the latest after (top-19: 568.9 ps; top-18: 494.0 to 622.6 against 523.5) | top-21 tree |
| top hold buffers, shift and function | | 388 and 321 (top-19: 383 and 219; top-17: 342 and 210) | top-21 |
| lane setup, func at SS / TT / FF | 0 ps | +45.5 / +126.1 / +171.3 ps | lane-17 sign-off |
| lane hold, func and shift, worst | 0 ps | +8.9 ps (func, FF), +9.7 ps (shift, FF) | lane-17 sign-off |
| lane port skew, clock slew | 50 ps (port), 60 ps (slew) | 18.8 ps, 46.6 ps | lane-17 sign-off |
| lane static IR drop | 1.0% | 0.24% (VDD), 0.25% (VSS) | lane-17 sign-off |
| lane DRC, LVS, router violations | clean | clean, clean, 0 | lane-17 sign-off |
| lane power, workload window | | 21.6 mW | lane-17 sign-off |
| top setup, func at SS / TT / FF | 0 ps | met / met / met (top-27: -50.7 ps on 10 endpoints of the `rst_core_n` tree) | top-34 sign-off |
| top hold, func and shift, worst | 0 ps | met in both modes at every corner (the final of stage `5_9_eco_pins`: -7.1 ps, shift at FF, 17 endpoints from `ing_carrier`; top-27: -12.9 ps) | top-34 sign-off of the last final |
| top DRC, LVS, router violations | clean | clean, clean, 0 | top-34 sign-off |
| top slew and capacitance, data pins at SS | 320 ps | 108 pins over, worst 0.634 ns (280 before the last slew session); no capacitance pin over (top-27: 785 and 5) | top-34 sign-off of the last final |
| top clock skew (reported), port skew in func (shift), clock slew | -, 100 ps (500 ps), 60 ps | 157.8 ps, 41.3 ps on clk_half (52.3 ps on scan_clk), 134.2 ps at TT on 167 pins (top-25: 136.1 ps on 187 pins; top-17: 199.7, 147.9, 423.8 ps) | top-23 sign-off |
| top clock pins over 60 ps at TT | 0 | 45 of 8,557, worst 91.3 ps on `scan_lockup_2_6/CLK` (top-27: 69, 97.4 ps) | top-34 sign-off |
| top routed ECO sessions, on their own parasitics: setup and hold at SS, hold at FF, shift hold | 0 ps | -138.6 ps and -3.4 ps to met at SS (136 buffers, 179 resized); FF hold -42.3 ps, 127 buffers; shift hold -41.4 ps to +10.0 ps, 84 buffers (top-25); on the new route, threshold swaps -61.2 to -50.7 ps at SS (390 cells) | top-25 and top-27 ECO sessions |
| top static IR drop | 1.5% | pass (top-27: 1.17%, 8.2 mV) | top-34 sign-off |
| power, top with eight lanes, workload | | 223.0 mW (top-27: 225.5 mW) | top-34 sign-off |
| flat timing, run top-34 with lane-17 | pass | setup and hold pass in func and shift at SS and FF (func at SS +57 / +41 ps); the clock checks fail on the skew within a clock with the SRAM pins (row below) (top-27: setup -81 ps from `u_clocks/lane_clk_run[3]`) | own checks on top-34 |
| flat timing, func at SS: setup / hold | 0 ps | -245 / +1 ps (FF: +113 / -9 ps; shift hold -27 ps at SS, -14 ps at FF) (top-17: -339 / +11 ps) | flat timing on top-23 and lane-16 |
| insertion delay from the port, flat, SS | 600 / 700 ps | clk_core 547 ps, clk_half 546 ps, clk_qtr 542 ps (top-23: 594, 594, 577 ps) | flat timing on top-34 and lane-17 |
| skew within a clock, flat, SRAM clock pins counted | 100 ps | SS: clk_core 219 ps, clk_qtr 213 ps, clk_half 85 ps; FF: 155, 139 and 70 ps (**miss**, the SRAMs' 140 ps lead); clk_core to clk_half 90 ps, clk_qtr to clk_core 95 ps at SS | flat timing on top-34 and lane-17 |
| idle power, share of full load | 15% | 2.8% of the busy window (182.2 mW); 14.5% of the whole run's average (top-23: 2.7% and 14.0%) | idle power on top-27 and lane-16 |
| scan flush, four-state reset, SLVT share, utilization | pass, pass, at most 25%, 58 to 75% and 52 to 85% | pass (8 top and 4 lane chains), pass, 0%, lane 61.6% and top 55.2% (top-23: 54.5%) | own checks on top-27 and lane-16 |

Closed:

* the strip's congestion (design review row 67): the symbol arbiter and
  the status queue select through chains of one stage a lane column, and
  run top-34's global route after the tree ends without overflow in 6
  minutes (run top-33: 1,511 edges after 1 hour 54 minutes); its setup is
  met at every corner in sign-off and flat setup passes
* the lane of section 11.5 (127.44 x 81.81 um, pins in the centre 34 um of
  its edge), signed off in runs lane-14, lane-15 and, on the current RTL,
  lane-17: global placement caps
  the density behind the pin span at 50%, which took its global route after
  the tree from 3,936 tracks of overflow to none
* the lane's clock spread: leaf chains of BUFx6f bring the late register
  arrivals at SS within 35.6 ps (run lane-15), about a third of the 100 ps
  skew limit, and the sign-off clock skew from 53.0 to 42.4 ps
* the outline of section 11.5 in the flow: a 523.8 x 261.9 um die at 52%,
  with the SRAM pairs beside the lane pins and a band of rows above and
  below them; the floorplan check holds the die goal, the channels, the
  SRAMs' clearance of the lane pins and the pin spans, and fails on run
  top-13
* synthesis that keeps every register by its RTL name: `rtl` passes in the
  lane's sign-off and on the top's synthesized netlist
* scan chains put in leaf order after the tree, lockup latches on the
  leaves of the flops that they follow, and `clk_run`'s budget counted from
  the lane's clock pin (section 13.4 of the specification)
* the top's placement keeps the band north of the strip for the port
  buffers, and its SRAMs are clocked about 140 ps ahead of their registers
* the top's clock spine (section 12.1): every clock net above the leaves is
  held to M6 and M7 and routed alone before the signal nets, which keeps
  the lane pins within 7.3 ps of each other on the global route (run
  top-17) and within 3.5 ps with the wide rule (run top-18)
* the trunk's wide rule in effect (M6 at 0.16 um, read back), and a tree
  stage that balances the register trees on the routed layer mix and the
  trunk on its own arcs (run top-18, corrected in run top-19)
* the top's equivalence to its RTL (`rtl`), DRC, LVS, the static drop and
  the die goal in the sign-off of run top-17
* one lane abstract for placement, tree and final views, obstructing the
  lane's whole die
* clk_core's pin is a legal M7 width, the top's scan outputs have port
  buffers, and the slow ECO session repairs slew
* the clock leaves' detours: routed with the spine, no clock net of run
  top-22 runs over 1.5 times its span plus 20 um (27 in run top-19)
* the SRAM clocks off the delay chains (design review row 47): each has a
  buffer of its own, and the latest top register of run top-22 comes at
  587.7 ps extracted (636.4 ps in run top-19)
* the gate-level runs in sign-off at both levels (runs lane-17 and top-23),
  with the word check of design review row 57
* the top's port skew (41.3 ps on clk_half and 52.3 ps on scan_clk at SS,
  run top-23; 147.9 ps in run top-17)
  and the flat insertion limits at SS (`clk_core` 594 ps, run top-23)
* the detailed route after the repair on the global routes: routed again
  from the start, it converges as an unrepaired route (run top-24, design
  review rows 58 and 61)
* idle power against the window in which every lane is busy, a purpose-built
  case that catches top mutant 97, and the hand-off views (`make views`)
  with their read-back check

Open (the items of `signoff/pending` and the following):

* the top's sign-off: run top-34's final misses the data slew limit on 108
  pins at SS and the clock slew limit at TT (45 pins, 91.3 ps), and has 18
  M6 spacing violations beside `clk_root` from the route of the last ECO
  sessions' edits; none yet traced
* skew within `clk_core` and `clk_qtr` with the SRAM clock pins counted
  (219 and 213 ps at SS, 155 and 139 ps at FF on run top-34 with lane-17,
  limit 100 ps): the SRAMs' 140 ps clock lead (design review rows 50 and 56)
  breaks the limit by itself
* clock slew at TT: 45 pins over 60 ps on run top-34's route (design review
  row 63); not yet traced
* the top's `test_mode_q`, which resets every lane when mode shift ends
  (specification, section 8.4), is itself a scan flop, so that reset
  depends on the chain data; the three resets that must follow shift reset
  the lanes in any case (found in the gate-level phase run; no test checks
  the reset on leaving shift alone)
* the pin placer can put a port on the track next to `clk_core`'s pin; the
  flow moves it afterwards on the routed database (stage `5_9_eco_pins`)
  instead of keeping the track free in the floorplan
* the lane pins spread over about 21 ps extracted (256.1 to 277.3 ps in run
  top-24, design review row 59)
* the `scan_clk` trunk into the root multiplexer routes 130.6 um on M3
  (run top-19)
* mutant survivors: lane 11 and 104, top 4, 12, 96, 98, 100 and 108,
  each with its reason in section 6.2 of the verification plan
* an undetected burst whose status pulse reaches its dispatch in the one
  or two cycles between a reset's first edge and the recovery is still
  queued and counted in BURSTS_MISSED (found by reading the RTL; no test
  covers it)
* the bench checks that a `sym_last` taken before `rst_half_n` or
  `rst_core_n` has a status only when the status is read before the reset
  clears the queue, and a descriptor or AXI4-Lite access offered at the
  first edge of those resets leaves no trace at the ports, so those cases
  run but cannot fail
* the phase run's idle shift excursion applies only `rst_half_n` and
  `rst_qtr_n` after mode `shift`, where section 8.4 of the specification
  asks for all three; its mid-traffic shift applies all three
* a lane now waits for its previous status to be queued before its next
  burst, so a stalled symbol port also holds back the lanes' next searches
  (specification, section 6.6)
* in a sweep of the reference model over the whole offset range at noise 2
  (3,006 bursts), two bursts at about -0.12 turn per symbol were found 12
  samples late in bin 2, before and after the bin 16 repair; not traced

## Tools

The project needs the installed tools below. CI installs the Debian and Python
packages it uses itself (`.ci/run`).

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, clock tree, routing |
| Verilator 5, Icarus Verilog 13 | bench, four-state reset and scan shift simulations |
| OpenSTA (`sta`), KLayout | flat timing, layout pictures |
| Python 3 with NumPy and pytest | reference model, case generator, model tests |

## Use

The test command is `make -j4 ci`, which `.ci/run` calls after installing
its packages. On a clean clone of commit `5c575c7` with an empty HOME it
passed in 9 minutes 41 seconds on this 15-core machine, beside a top sign-off. It runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels, the model's tests, the lane through placement with `signoff run
--early` and the floorplan and scan check, and the top's synthesis with its
early check.

| Target | Result |
|---|---|
| `make lane-place` | lane through detailed placement, under `build/flow/lane/` |
| `make lane-final lane-gds lane-views` | lane through clock tree, routing, ECO, fill, GDS and views |
| `make lane-signoff` | the full `signoff` run of the lane |
| `make top-place` | top through detailed placement, under `build/flow/top/` |
| `make top-grt` | top clock tree, hold repair, global route, repair and hold on the global routes, and a new global route (`TOP_GRT_REPAIR=0` stops after the first global route) |
| `make top-final top-gds` | top detailed route, ECO, fill and GDS |
| `make top-signoff` | the full `signoff` run of the top |
| `make signoff` | both levels to GDS, `signoff` on each, the own checks and the views |
| `make views` | hand-off views of both levels under `build/views/`, and `views-check` |
| `make scripts-now` | own checks that run on the current databases |
| `make top-crossings` | signal nets across three cuts of the top's placed strip, by module (design review row 67) |
| `make lane-time` | lane time per burst and capacity ratios on the testbench (specification, section 15) |

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
