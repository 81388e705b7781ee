# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Final top of run top-27, on the top RTL before commit `f3a854d`, on the outline of section 11.5: the eight lanes
(blue), the 16 SRAMs (dark grey) in the strip, the slot pairs' cells (green),
the clock control (black) and the other standard cells (light grey)](runs/top-27_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off notes are in `doc/integration.rst`, and the
results of the plan's reviews are in `doc/design_review.rst`.

## Status

The RTL is that of commit `f3a854d` and later. A burst's status is queued
at the edge at which the symbol port takes its `sym_last`, every reset
closes the ports that it closes from its first sampling edge without taking
a transfer there, and the estimator resolves the sign of bin 16 from the
pilot pair turn (specification, sections 4.3 and 8.5; interface, sections
1 and 4).

The lane is **signed off** on this RTL: run lane-17 (commit `9515d83`,
lane of 127.44 x 81.81 um) gives `SIGNOFF PASS acq_lane` with all 28
applicable checks, the gate-level runs among them.

The top is **not signed off**, and no release is made. No layout of the
top's current RTL has been routed. Run top-33 (`runs/top-33.rst`) built it
from an empty build folder with the flow of commit `18a3ce5` through its
first global route: 1,511 gcell edges overflow after the router's 30
rounds (run top-27: 3), 1,003 of them in the strip's middle, with -547.8 ps
of setup at SS on the global route. Its tree left the SRAMs of the two end
pairs without their clock lead, which took 986 function hold buffers; with
the lead search reaching 80 um (commit `00ad912`) all 16 SRAMs lead and
415 buffers are enough. The detailed route, the ECO sessions and the
sign-off of the current top RTL have not run. Every top layout
figure below comes from runs top-13 to top-32, on the RTL before commit
`f3a854d`, which differs in the descriptor queue, the register file, the
dispatch, the status queue and the symbol arbiter. The latest top sign-off,
run top-27 (commit `18a3ce5`), gave SIGNOFF FAIL: setup at SS misses by
50.7 ps on 10 endpoints of the `rst_core_n` tree, shift hold by 12.9 ps on
`desc_data[52]`, clock slew at TT is 97.4 ps on 69 pins, and 785 data pins
miss the slew limit on nets that the global route detours round the
strip's middle, which lacks horizontal tracks for the top's own wiring
(12,768 gcell edges overflow on the first routing, run top-29; design review
rows 66 and 67). Every miss stands in `signoff/pending` with its figure and
cause.

The within-clock skew of the flat check counts the SRAM clock pins with the
registers (specification, section 12.4). With them the skew within
`clk_core` and `clk_qtr` reads 259 and 242 ps at SS on run top-23 with
lane-16, against the 100 ps limit, because section 12.1 clocks each SRAM
about 140 ps ahead of its registers. This is a listed miss; the FF figures
with the SRAM pins have not been measured.

The RTL was frozen at commit `6b24b1b`. It has changed since for the
written reasons of commits `7c2ad04` (the phase check from a random start,
the reset ports into the symbol arbiter through a register), `cbd1748` and
`88a9bc8` (the word check after a reset, in simulation), `57c0ffe` (the sign
of bin 16, the checks off in test mode) and `36c46c0` (handshakes refused at
reset edges, the status queued with its `sym_last`).

The table below compares the targets with the latest measured figures; each
figure names the run that gave it, and every run record is under `runs/`.
The lane's figures come from run lane-17 (commit `9515d83`). The top's
layout figures come from runs on the top RTL before commit `f3a854d`: run
top-23 (commit `94bc09d`), top-17 to top-22 (commits `d224fe5` to
`6446b63`), top-24 to top-28 (commits `9b2a870` to `18a3ce5`) and the
trials of runs top-29 to top-32 (commit `2f9fadb`). The flat checks name the
runs whose netlists they read. The bench, mutant and capacity figures come
from commit `9515d83`.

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
| top global route after the tree and hold, overflow | none | 0 tracks (2 in runs top-18 and top-19, 4 in run top-17) | top-21 |
| top slew misses and setup at SS on the global route, before and after its repair | 0, 0 ps | 2,872 and -231.2 ps before, 37 and +38.6 ps after | top-21 |
| top registers on the global route, SS | 600 ps | 442.1 to 572.9 ps, mean 520.2 ps, lane pins 247.1 to 250.5 ps (top-19: 483.3 to 634.5 ps) | top-21 |
| top gate-level runs (`gatesim`) | pass | 24 of 24 items | top-23 sign-off |
| top first routing of the strip, no overflow rounds | no overflow | 12,768 gcell edges (10,563 in the strip between x = 150 and 325 um); 3 after the stage's 30 rounds, with 2,252 nets detoured | top-29 on top-27's input |
| top detailed route, violations | 0 | 0 (no antenna violation), 1 h 8 min on 12 threads after the ECO sessions and a global route from the start (top-25, on the sessions' incremental guides: 1 after 3 h 59 min; top-23: 0 in 1 h 4 min) | top-27 |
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
| top setup, func at SS / TT / FF | 0 ps | -50.7 ps (10 endpoints, the `rst_core_n` tree) / met / met (top-25: -771.7 ps on 50 / -238.7 ps / met; top-23 without ECO sessions: -245.3 ps on 7 / met / met) | top-27 sign-off |
| top hold, func and shift, worst | 0 ps | -12.9 ps (shift, SS, 1 endpoint, `desc_data[52]`); func met at every corner (top-25: -16.0 ps; top-23: -43.0 ps on 75, func -8.7 ps at FF) | top-27 sign-off |
| top DRC, LVS, router violations | clean | clean, clean, 0 (top-25: clean, clean, 1) | top-27 sign-off |
| top slew and capacitance, data pins at SS | 320 ps | 785 pins over, worst 0.992 ns (1,015 before the swaps to LVT); 5 capacitance pins (top-25: 671 and 5; top-23: 3,152 and 29) | top-27 sign-off |
| top clock skew (reported), port skew in func (shift), clock slew | -, 100 ps (500 ps), 60 ps | 157.8 ps, 41.3 ps on clk_half (52.3 ps on scan_clk), 134.2 ps at TT on 167 pins (top-25: 136.1 ps on 187 pins; top-17: 199.7, 147.9, 423.8 ps) | top-23 sign-off |
| top clock pins over 60 ps at TT | 0 | 69 of 8,521 routed and extracted with the leaves from M4, worst 97.4 ps (top-25 from M2: 187, 136.1 ps); 60 on run top-26's global route estimate | top-27 sign-off |
| top routed ECO sessions, on their own parasitics: setup and hold at SS, hold at FF, shift hold | 0 ps | -138.6 ps and -3.4 ps to met at SS (136 buffers, 179 resized); FF hold -42.3 ps, 127 buffers; shift hold -41.4 ps to +10.0 ps, 84 buffers (top-25); on the new route, threshold swaps -61.2 to -50.7 ps at SS (390 cells) | top-25 and top-27 ECO sessions |
| top static IR drop | 1.5% | 1.17% (8.2 mV) | top-27, top-25 and top-23 sign-off |
| power, top with eight lanes, workload | | 225 mW (top-25: 225.5 mW; top-23: 225.3 mW) | top-27 sign-off |
| flat timing, run top-27 with lane-16 | pass | func at SS fails (setup -81 ps from `u_clocks/lane_clk_run[3]` into lane 3's root gate, design review row 64; skew 116 / 73 / 113 ps, clk_core to clk_half 112 ps); func at FF and shift at SS and FF pass | own checks on top-27 |
| flat timing, func at SS: setup / hold | 0 ps | -245 / +1 ps (FF: +113 / -9 ps; shift hold -27 ps at SS, -14 ps at FF) (top-17: -339 / +11 ps) | flat timing on top-23 and lane-16 |
| insertion delay from the port, flat, SS | 600 / 700 ps | clk_core 594 ps, clk_half 594 ps, clk_qtr 577 ps (top-17: 762, 762, 674 ps) | flat timing on top-23 and lane-16 |
| skew within a clock, flat, SS, SRAM clock pins counted | 100 ps | clk_core 259 ps, clk_qtr 242 ps (**miss**, the SRAMs' 140 ps lead); without the SRAM pins clk_core 144 ps, clk_half 87 ps, clk_qtr 127 ps, clk_core to clk_half 112 ps; FF without them 99, 74 and 78 ps, with them not measured | flat timing on top-23 and lane-16 |
| idle power, share of full load | 15% | 2.8% of the busy window (182.2 mW); 14.5% of the whole run's average (top-23: 2.7% and 14.0%) | idle power on top-27 and lane-16 |
| scan flush, four-state reset, SLVT share, utilization | pass, pass, at most 25%, 58 to 75% and 52 to 85% | pass (8 top and 4 lane chains), pass, 0%, lane 61.6% and top 55.2% (top-23: 54.5%) | own checks on top-27 and lane-16 |

Closed:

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

* a routed and signed-off top of the current RTL: run top-33 stopped
  after its first global route, which overflows 1,511 gcell edges after 30
  rounds (`runs/top-33.rst`); until a route exists, the top's rows above
  describe layouts of the earlier top RTL
* the top's sign-off: run top-27 misses setup at SS (-50.7 ps on 10
  endpoints of the `rst_core_n` tree, every cell on them already LVT),
  shift hold on one endpoint (-12.9 ps), 785 data slews and 5
  capacitance pins on nets that its global route from the start detours
  (on 279 of the 342 slew nets the routed wire is over twice the span of
  the net's cells), and clock slew at TT (97.4 ps on 69 pins); design
  review row 66
* the strip's middle lacks horizontal tracks for the top's own wiring
  (12,768 edges overflow on the first routing, run top-29): the symbol
  arbiter's selection, the status queue and the register file cross it
  (design review row 67), and a fence of the arbiter at the east end did
  not help (run top-30); the arbiter's selection as a chain along the
  strip is the next change to try. The current RTL adds a lane number to
  each of the arbiter's four buffer entries and a path from `sym_ready` at
  the arbiter to the status queue, and `rst_core_n` now also reaches the
  descriptor and status queues' pointers
* skew within `clk_core` and `clk_qtr` with the SRAM clock pins counted
  (259 and 242 ps at SS on run top-23 with lane-16, limit 100 ps): the SRAMs'
  140 ps clock lead (design review rows 50 and 56) breaks the limit by
  itself; FF has not been measured with the SRAM pins
* a last ECO after the final route: the ECO sessions are made on one
  route and the global route from the start then detours other nets, and
  a route that keeps the untouched nets' wires stopped on a pin without an
  access point (runs top-22 and top-28)
* shift hold on `desc_data[52]`: the shift session repairs it to +10 ps
  on the wires it reads, and the new route takes the margin away
  (design review rows 62 and 66)
* clock slew at TT: with the leaves from M4, 69 pins stay over 60 ps on
  run top-27's route (design review row 63); they are not yet traced
* the clock control's registers that drive gate enables near the root are
  clocked on the register trees, about 430 ps after the gates at SS, which
  is the cause of its setup misses (design review row 64); clocking them
  early breaks the skew limit (run top-31, row 68), so the path must be
  shortened, which placement alone did not do (run top-32)
* the lane pins spread over about 21 ps extracted (256.1 to 277.3 ps in run
  top-24, design review row 59)
* the `scan_clk` trunk into the root multiplexer routes 130.6 um on M3
  (run top-19)
* flat timing of run top-27 with lane-16 fails in function at SS: setup
  -81 ps from `u_clocks/lane_clk_run[3]` into lane 3's root gate (design
  review row 64), skew within `clk_core` 116 ps and `clk_qtr` 113 ps and
  112 ps from `clk_core` to `clk_half` without the SRAM pins; function at
  FF and shift pass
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
its packages. On a clean clone of commit `35c9c12` with an empty HOME it
passed in 8 minutes 58 seconds on this 15-core machine. It runs `signoff run --only lock,design,bench,mutants,coverage` at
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
| `make lane-time` | lane time per burst and capacity ratios on the testbench (specification, section 15) |

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
