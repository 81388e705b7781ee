# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Placed top of run top-15 on the outline of section 11.5, lanes of
127.44 x 81.81 um: eight lanes (salmon), the 16 SRAMs as vertical bars in the
strip, standard cells coloured by module](runs/top-15_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the hand-off notes are in `doc/integration.rst`, and the
results of the plan's reviews are in `doc/design_review.rst`.

## Status

The lane is **signed off**: run lane-14 (flow of commit `44f0f2f`, lane of
127.44 x 81.81 um) gives `SIGNOFF PASS acq_lane` with all 28 applicable
checks. The top is **not signed off**, and no release is made. Its last full
`signoff` run is that of run top-13 (SIGNOFF FAIL, on an earlier outline);
run top-15 builds it on the outline of section 11.5 with the lane of run
lane-14; its global route after the tree and hold repair has no overflow
and its detailed route is clean (0 violations, 52 minutes on 14 threads),
but the routed H-tree is slow and unbalanced: the lane pins arrive at 409.5
to 536.8 ps at SS where the tree stage put them at 297.8 to 300.0 ps, and
routed hold reads -256.2 ps at FF. The trunk's wide rule does not keep its
nets on M6 and M7, and the router took the west arm through M3 to M7.
Every miss of the top's last sign-off run is listed with its figure and
cause in `signoff/pending`.

The RTL is frozen at commit `6b24b1b`, with two changes made since for
written reasons in commit `7c2ad04`: the lane's `phase_check` assertion
holds from a random start (the top's gate-level runs stopped on it), and the
reset ports reach the symbol arbiter through a register (the top's worst
clk_half setup path).

The table below compares the targets with the latest measured figures; each
figure names the run that gave it, and every run record is under `runs/`.
The lane's sign-off figures come from the flow of commit `44f0f2f`, the
top's from commit `e678e7d` (run top-13), and the figures of run top-15 from
the flow of commits `3e230f6` (placement to hold repair) and `c4a0f17`
(global route).

| Target | Limit | Measured | Run |
|---|---|---|---|
| bench, all twelve runs on the RTL | pass | pass at both levels | CI function check |
| capacity ratio, sustained workload | at least 2.0 | 2.766 | bench workload run |
| mutants caught, top | 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | function check of `10f4b1d` |
| mutants caught, lane | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | function check of `10f4b1d` |
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS acq_lane`, 28 checks | lane-14 sign-off |
| RTL against synthesized netlist (`rtl`) | pass | lane pass in sign-off; top pass on its synthesized netlist (6 of 6 items) | lane-14 sign-off; synthesis of `242d28a` |
| die area, top | at most 137,200 um2 | 137,183 um2 (523.8 x 261.9 um) | top-14 floorplan |
| die area, lane | at most 10,460 um2 | 10,426 um2 (127.44 x 81.81 um), 61.2% of the core routed | lane-14 sign-off |
| top starting utilization | 52% | 51.9% (52.1% with the lane of 120.96 x 86.40 um) | top-14 floorplan |
| lane global route after the tree, overflow | none | 0 tracks (3,936 without the pin band) | lane-14 (lane-13) |
| top global route after the tree and hold, overflow | none | 0 tracks after 30 rounds (5 rounds at placement: 2,071) | top-15 |
| top detailed route, violations | 0 | 0 (no antenna violation) | top-15 |
| top clock after routing, SS extracted | lane pins balanced; 600 ps | lane pins 409.5 to 536.8 ps, registers 607.0 to 1,172.3 ps | top-15 route |
| top routed hold, func at FF | 0 ps | -256.2 ps, 2,238 endpoints | top-15 route |
| lane leaves after balancing, SS estimate | | 300.9 to 338.6 ps (266.8 to 330.9 before) | lane-14 tree |
| top registers after balancing, SS estimate | lanes' registers, 577 ps | 547.2 to 617.5 ps (539 to 689 in run top-14) | top-15 tree |
| top hold buffers, shift and function | | 709 and 1,125 (6,825 and 11,733 in run top-14) | top-15 |
| lane setup, func at SS / TT / FF | 0 ps | +15.6 / +103.9 / +155.3 ps | lane-14 sign-off |
| lane hold, func and shift, worst | 0 ps | +9.0 ps (func, FF), +8.5 ps (shift, FF) | lane-14 sign-off |
| lane clock skew, port skew, clock slew | 50 ps (port), 60 ps (slew) | 53.0 ps, 22.5 ps, 47.6 ps | lane-14 sign-off |
| lane static IR drop | 1.0% | 0.22% | lane-14 sign-off |
| lane DRC, LVS, router violations | clean | clean, clean, 0 | lane-14 sign-off |
| lane power, workload window | | 21.2 mW | lane-14 sign-off |
| top setup, func at SS / TT / FF | 0 ps | 0.0 / 0.0 / +72.8 ps (0.0 is time borrowed at a lockup latch) | top-13 sign-off |
| top hold, func and shift, worst | 0 ps | -53.4 ps | top-13 sign-off |
| top DRC, LVS, router violations | clean | 2 markers (M7.W.3), clean, 0 | top-13 sign-off |
| top slew, data pins at SS | 320 ps | 49 pins over, worst 388 ps | top-13 sign-off |
| power, top with eight lanes, workload | | 209.3 mW | top-13 sign-off |
| flat timing, func at SS: setup / hold | 0 ps | +72 / -41 ps | flat timing on top-13 and lane-12 |
| insertion delay from the port, flat, SS | 600 / 700 ps | clk_core 741 ps, clk_half 685 ps, clk_qtr 741 ps | flat timing on top-13 |
| skew within a clock, flat, SS | 100 ps | clk_core 283 ps, clk_half 214 ps, clk_qtr 270 ps | flat timing on top-13 |
| idle power, share of full load | 15% | 2.5% of the busy window (165.9 mW); 13.3% of the whole run's average | idle power on top-13 and lane-12 |
| scan flush, four-state reset, SLVT share | pass, pass, at most 25% | pass, pass, 0% (lane scan flush also on lane-14) | own checks on lane-12, top-13; lane-14 |

Closed:

* the lane of section 11.5 (127.44 x 81.81 um, pins in the centre 34 um of
  its edge), signed off in run lane-14: global placement caps the density
  behind the pin span at 50%, which took its global route after the tree
  from 3,936 tracks of overflow to none
* the outline of section 11.5 in the flow: a 523.8 x 261.9 um die at 52%,
  with the SRAM pairs beside the lane pins and a band of rows above and
  below them; the floorplan check holds the die goal, the channels, the
  SRAMs' clearance of the lane pins and the pin spans, and fails on run
  top-13
* synthesis that keeps every register by its RTL name: `rtl` passes in the
  lane's sign-off and on the top's synthesized netlist
* scan chains put in leaf order after the tree (lane shift hold buffers
  1,803 to 799, top 6,825 to 709), lockup latches behind a lane on the clock
  root that they feed, and `clk_run`'s budget counted from the lane's clock
  pin (section 13.4 of the specification)
* the top's placement keeps the band north of the strip for the port
  buffers, and its SRAMs are clocked about 140 ps ahead of their registers:
  the top's registers now reach 547 to 618 ps against the lanes' 577 ps, and
  hold repair adds 1,834 buffers instead of 18,558 (run top-15)
* clock-tree steps in both levels: every leaf is delayed to a target, the
  top's trunk and H-tree are on a wide rule, clk_core's pin is a legal M7
  width, the top's scan outputs have port buffers, and the slow ECO session
  repairs slew
* idle power against the window in which every lane is busy, a purpose-built
  case that catches top mutant 97, and the hand-off views (`make views`)
  with their read-back check

Open (the items of `signoff/pending` and the following):

* the top's routed clock (run top-15): the trunk and H-tree must be held
  to M6 and M7, or drawn before the signal nets, and the tree balanced on
  that routing; routed, the lane pins spread 127 ps and the registers reach
  1,172 ps at SS, and hold misses by 256 ps at FF; its routed ECO sessions,
  GDS and sign-off have not run, and design review row 26 is open until its
  sign-off
* the top is routed on the lane's early abstract, whose obstructions end
  0.144 um below those of the final abstract (81.293 against 81.437 um), so
  the `macros` row of `signoff/pending` stays open until both abstracts
  cover the lane's full height
* the lane's routed clock spread is 59.0 ps at SS over all its registers
  (run lane-14), wider than the third of the 100 ps skew limit that the lane
  should use
* the top's last sign-off misses in `signoff/pending`: hold, port skew,
  clock and data slew, gate-level runs, `rtl`, the lane abstract, the
  M7.W.3 marker and the die-area goal (run top-13), each changed in the flow
  since but not yet signed off again
* the flat own checks (timing in both modes, insertion, skew, idle power,
  four-state reset, SLVT share, utilization) have not been run on the new
  lane with a routed top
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
its packages. On a clean clone of commit `d6edc56` with an empty HOME it
passed in 9 minutes 56 seconds on this 15-core machine. It runs `signoff run --only lock,design,bench,mutants,coverage` at
both levels, the model's tests, the lane through placement with `signoff run
--early` and the floorplan and scan check, and the top's synthesis with its
early check.

| Target | Result |
|---|---|
| `make lane-place` | lane through detailed placement, under `build/flow/lane/` |
| `make lane-final lane-gds lane-views` | lane through clock tree, routing, ECO, fill, GDS and views |
| `make lane-signoff` | the full `signoff` run of the lane |
| `make top-place` | top through detailed placement, under `build/flow/top/` |
| `make top-grt` | top clock tree, hold repair and global route |
| `make top-final top-gds` | top detailed route, ECO, fill and GDS |
| `make top-signoff` | the full `signoff` run of the top |
| `make signoff` | both levels to GDS, `signoff` on each, the own checks and the views |
| `make views` | hand-off views of both levels under `build/views/`, and `views-check` |
| `make scripts-now` | own checks that run on the current databases |

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
