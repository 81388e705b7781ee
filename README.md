# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Final top of run top-27 on the outline of section 11.5: the eight lanes
(blue), the 16 SRAMs (dark grey) in the strip, the slot pairs' cells (green),
the clock control (black) and the other standard cells (light grey)](runs/top-27_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off notes are in `doc/integration.rst`, and the
results of the plan's reviews are in `doc/design_review.rst`.

## Status

The lane is **signed off**: run lane-16 (commit `94bc09d`, the flow of
`bba95bf` with the lane RTL of `88a9bc8`, lane of 127.44 x 81.81 um) gives
`SIGNOFF PASS acq_lane` with all 28 applicable checks, the gate-level runs
among them, and the figures of run lane-15.

The top is **not signed off**, and no release is made. Its latest state is
run top-27 (commits `fe17fff` to `18a3ce5`, on run top-25's first two
routed ECO sessions): the routed ECO sessions now all end at the
incremental global routes of their edits, and the edited top is routed
globally from the start, spine and leaves first (the leaves from M4), and
detailed-routed whole, which ended clean in 1 hour 8 minutes on twelve
threads (design review row 65). A new stage then repairs setup and slew
at SS by swaps from RVT to the LVT cell of the same outline and pins,
which keep every wire, with a hold guard at FF and in shift. Sign-off:
SIGNOFF FAIL; `lvs`, `drc`, `equiv`, `rtl`, `gatesim`, `mutants`, `ir`
(1.17%), `power` (225 mW), `levels` and `goals` pass, setup is met at TT
and FF and misses at SS by 50.7 ps on 10 endpoints of the `rst_core_n`
tree (run top-25: -771.7 ps on 50), function hold is met at every corner,
shift hold misses by 12.9 ps on `desc_data[52]`, clock slew at TT is
97.4 ps on 69 pins (136.1 ps on 187), and 785 data pins miss the slew
limit on nets that the new route detours (design review row 66). Run
top-28 tried one more round of ECO sessions on that route with the other
nets' wires kept: its detailed route stopped on a pin without an access
point (DRT-1231), as run top-22's had.

Runs top-29 and top-30 trace those detours to their cause, on global
routes without overflow rounds (commit `2f9fadb`, trials in scratch
copies of the stages). The first routing of run top-27's edited top
overflows 12,768 gcell edges, 10,563 of them horizontal in the strip
between x = 150 and 325 um, where only M6 over the SRAMs and two 6 um
bands carry horizontal wire; the router's 30 rounds then take 2,252 nets
round them, over the lanes, and the wire grows from 1.07 to 1.26 million
um. Neither the tracks kept for the clock spine nor the layer
adjustments are the cause (9,358 edges with the adjustments almost off),
and 795 of the 1,358 nets that cross the middle are the own wiring of the
symbol arbiter, the status queue and the register file. Fencing the
arbiter at the east end, as section 10.2 places it, did not lower the
overflow (design review row 67). Runs top-31 and top-32 tried the clock
control's lane run enables (row 64): clocked above their padding they
break the skew limit (row 68, withdrawn before any route), and placed
beside their lanes they gained nothing on the placement's estimate.

Run top-23 (commit
`94bc09d`, built from an empty build folder) is the first top on the
current clock tree (SRAM clocks on buffers of their own, leaves routed with
the spine) to reach the sign-off command. It was routed clean and signed
off without its routed ECO sessions, whose detailed routes had not
converged on run top-22: SIGNOFF FAIL, with 25 checks passing (among them
`equiv`, `rtl`, `lvs`, `drc`, `routing`, `gatesim`, `ir` at 1.17%, port
skew at 41.3 ps in function and 52.3 ps in shift, and the die goal) and misses in setup at SS (-245.3 ps on
7 endpoints, in the clock control), hold (-8.7 ps in function at FF and
-43.0 ps in shift at SS, on input ports into function registers), data
slew (3,152 pins, from the global route's detours) and capacitance
(29 pins), and clock slew at TT (134.2 ps, 167 pins). Its `gatesim` and
`clocks` groups failed only on pending rows that no longer matched
anything; those rows are removed. Every miss is listed with its figure and
cause in `signoff/pending`.

From commit `6554ae4` the flow repairs slew, setup and hold on the global
routes and then routes the repaired database globally again from the
start (design review rows 52, 58 and 61, section 13.5). The detailed
routes of runs top-20 and top-21, on the guides of the repair's own bounded
incremental route, had not converged; run top-24 (these stages on run
top-23's global route, commit `9b2a870` with the stages on) routed clean in
1 hour 39 minutes on eight threads, and extracted at SS it reads 1,056
slew misses and -138.6 ps of setup against 3,140 and -245.3 ps for run
top-23 by the same script, with hold within 4 ps of top-23's. Its clock
slew, routed ECO sessions, final views and sign-off have not run. Run
top-23 is rebuilt by `make` with `TOP_GRT_REPAIR=0` up to its detailed
route; its ECO databases were copies of the route, made by hand (section 1
of its record).

Run top-25 (commit `76c9aff`, on run top-24's detailed route) is the first
to run the routed ECO sessions as the flow now orders them (section 13.5):
slew, setup and hold at SS, then function hold at FF, each ending at the
incremental global routes of its edits, then shift hold at SS and FF, now
with the paths from `s_axi_*` and `desc_*` (design review row 62), and one
detailed route of the whole top on its guides (3 hours 59 minutes, one
spacing violation left at an SRAM's edge). Its sign-off is SIGNOFF FAIL
with 24 checks passing: function hold is met at every corner, shift hold
misses on one endpoint by 16.0 ps (75 by 43.0 ps on run top-23), and data
slews and capacitance fell to 671 and 5 pins (3,152 and 29), but setup at
SS fell to -771.7 ps on 50 endpoints of the symbol arbiter. Nets that lost
their wires in the slow session took guides from its bounded incremental
global route up to ten times their span, and no later session saw them
(design review row 65). Power is 225.5 mW and the static drop 1.17%
(`--only levels,power,ir` with the lane's sign-off linked in). Its own
checks pass but for flat timing at SS (setup and skew); flat shift timing
at both corners and all clock figures at FF pass for the first time.

From commit `3932613` the global route holds the clock leaves to M4 and up.
On run top-23's tree (run top-26, global route only) this took the clock
pins over 60 ps at TT on the global route's estimate from 261 to 60, with
no overflow (2 tracks before), and it has not been through a detailed
route (design review row 63). The clock control's setup misses come from
registers clocked on the register trees (about 528 ps at SS) that drive
gate enables near the root (about 99 ps), which is open (row 64).

The flat skew check now leaves the SRAM clock pins out, as section 12 of
the specification defines it (commit `71a8ed9`): they had been the
earliest arrivals. On run top-23 with lane-16 the skew within `clk_core`
reads 144 ps and within `clk_qtr` 127 ps at SS (259 and 242 ps before),
and the clock figures at FF pass.

The RTL is frozen at commit `6b24b1b`, with three changes made since for
written reasons. In commit `7c2ad04` the lane's `phase_check` assertion
holds from a random start (the top's gate-level runs stopped on it), and the
reset ports reach the symbol arbiter through a register (the top's worst
clk_half setup path). In commits `cbd1748` and `88a9bc8` the lane search's word
check starts after a reset in simulation, since every gate-level case
started at ones stopped on it (design review row 57); synthesis reads the
check as implemented, and the synthesized lane netlist differs only in
source line attributes. Runs lane-16 and top-23 pass the gate-level runs
in sign-off with it.

The table below compares the targets with the latest measured figures; each
figure names the run that gave it, and every run record is under `runs/`.
The lane's sign-off figures come from commit `94bc09d` (run lane-16), the
top's sign-off and flat figures from commit `94bc09d` (run top-23, no
routed ECO session), the tree figures of run top-18 from commit `d224fe5`,
those of run top-19 from commit `2bdea6d`, those of run top-21 from commit
`29c35ad`, the routed figures of run top-22 from commit `6446b63`, and
those of run top-24 from commit `9b2a870` with `TOP_GRT_REPAIR=1`, those
of run top-25 from commit `76c9aff`, those of run top-26 from commit
`3932613`, and those of runs top-27 and top-28 from commit `18a3ce5`
(with the first two ECO sessions of run top-25), and the trials of runs
top-29 to top-32 from commit `2f9fadb`. The flat checks name the runs whose netlists they read, and
their clock figures come from the check of commit `71a8ed9`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bench, all twelve runs on the RTL | pass | pass at both levels | CI function check |
| capacity ratio, sustained workload | at least 2.0 | 2.766 | bench workload run |
| mutants caught, top | 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | function check of `10f4b1d` |
| mutants caught, lane | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | function check of `10f4b1d` |
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS acq_lane`, 28 checks (gate-level runs included) | lane-16 sign-off (lane-15) |
| RTL against synthesized netlist (`rtl`) | pass | pass at both levels (6 of 6 items each) | lane-16 and top-23 sign-off |
| die area, top | at most 137,200 um2 | 137,183 um2 (523.8 x 261.9 um) | top-14 floorplan |
| die area, lane | at most 10,460 um2 | 10,426 um2 (127.44 x 81.81 um), 6,207 um2 of cells | lane-15 sign-off |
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
| lane setup, func at SS / TT / FF | 0 ps | +50.5 / +128.5 / +173.8 ps | lane-16 sign-off |
| lane hold, func and shift, worst | 0 ps | +9.5 ps (func, FF), +8.4 ps (shift, FF) | lane-16 sign-off |
| lane clock skew, port skew, clock slew | 50 ps (port), 60 ps (slew) | 42.4 ps, 18.0 ps, 42.0 ps | lane-15 sign-off |
| lane static IR drop | 1.0% | 0.23% | lane-15 sign-off |
| lane DRC, LVS, router violations | clean | clean, clean, 0 | lane-15 sign-off |
| lane power, workload window | | 21.9 mW | lane-15 sign-off |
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
| skew within a clock, flat, SS | 100 ps | clk_core 144 ps, clk_half 87 ps, clk_qtr 127 ps; clk_core to clk_half 112 ps; at FF 99, 74 and 78 ps, all pass (SRAM pins counted before commit `71a8ed9`: 259 and 242 ps at SS) | flat timing on top-23 and lane-16 |
| idle power, share of full load | 15% | 2.8% of the busy window (182.2 mW); 14.5% of the whole run's average (top-23: 2.7% and 14.0%) | idle power on top-27 and lane-16 |
| scan flush, four-state reset, SLVT share, utilization | pass, pass, at most 25%, 58 to 75% and 52 to 85% | pass (8 top and 4 lane chains), pass, 0%, lane 61.6% and top 55.2% (top-23: 54.5%) | own checks on top-27 and lane-16 |

Closed:

* the lane of section 11.5 (127.44 x 81.81 um, pins in the centre 34 um of
  its edge), signed off in runs lane-14 and lane-15: global placement caps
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
* the gate-level runs in sign-off at both levels (runs lane-16 and top-23),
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

* the top's sign-off: run top-27 misses setup at SS (-50.7 ps on 10
  endpoints of the `rst_core_n` tree, every cell on them already LVT),
  shift hold on one endpoint (-12.9 ps), 785 data slews and 5
  capacitance pins on nets that its global route from the start detours
  (on 279 of the 342 slew nets the routed wire is over twice the span of the net's cells), and
  clock slew at TT (97.4 ps on 69 pins); design review row 66
* the strip's middle lacks horizontal tracks for the top's own wiring
  (12,768 edges overflow on the first routing, run top-29): the symbol
  arbiter's selection, the status queue and the register file cross it
  (design review row 67), and a fence of the arbiter at the east end did
  not help (run top-30); the arbiter's selection as a chain along the
  strip is the next change to try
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
* the SRAMs' 140 ps clock lead: -9.7 to 155.4 ps with the buffer beside
  the pin (design review rows 50 and 56)
* the `scan_clk` trunk into the root multiplexer routes 130.6 um on M3
  (run top-19)
* flat timing of run top-27 with lane-16 fails in function at SS: setup
  -81 ps from `u_clocks/lane_clk_run[3]` into lane 3's root gate (design
  review row 64), skew within `clk_core` 116 ps and `clk_qtr` 113 ps and
  112 ps from `clk_core` to `clk_half`; function at FF and shift pass
* mutant survivors: lane 11 and 104, top 4, 12, 15, 96, 98, 100 and 109,
  each with its reason in section 6.2 of the verification plan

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
its packages. On a clean clone of commit `15c60e7` with an empty HOME it
passed in 9 minutes 9 seconds on this 15-core machine. It runs `signoff run --only lock,design,bench,mutants,coverage` at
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

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
