# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Routed lane, cells coloured by unit (run lane-10)](runs/lane-10_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the results of the plan's review are in
`doc/design_review.rst`.

## Status

The design is **not signed off**. The lane is routed to GDS and has a full
`signoff` run on record (SIGNOFF FAIL, with its misses listed in
`signoff/pending`). The top is placed and its clock tree and global route are
built, but it is not routed, so it has no GDS and no full sign-off run.

The RTL is frozen at commit `6b24b1b`. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

The table below compares the targets with the latest measured figures; each
figure names the run that gave it, and every run record is under `runs/`.
The lane figures come from the flow of commit `c0a92fa`, the top figures
from commit `ccd7b45`, both on the RTL of `6b24b1b`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bench, all twelve runs on the RTL | pass | pass at both levels | CI function check |
| capacity ratio, sustained workload | at least 2.0 | 2.766 | bench workload run |
| line and branch coverage, top / lane | 90% | 99.8% and 99.8% / 100% and 100% | CI function check |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30, 15 of 20 | CI function check |
| mutants caught, lane | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | lane-10 sign-off |
| lane setup, func at SS / TT / FF | 0 ps | +14.3 / +132.7 / +181.6 ps | lane-10 sign-off |
| lane hold, func at SS / TT / FF | 0 ps | +12.8 / +11.7 / +7.4 ps | lane-10 sign-off |
| lane hold, shift at SS / TT / FF | 0 ps | -5.6 / -4.8 / -6.0 ps | lane-10 sign-off |
| lane DRC, LVS, router violations | clean | clean, clean, 0 | lane-10 sign-off |
| lane register arrivals at SS, all clocks | 100 ps spread | 228 to 314 ps (86 ps, lane alone) | lane-10 |
| lane IR drop | 1.0% | 0.25% | lane-10 sign-off |
| lane power over the search window | | 20.0 mW | lane-10 sign-off |
| lane RTL against final netlist (`rtl`) | pass | 546 registers unmatched | lane-10 sign-off |
| top setup at global route, clk_core / clk_half / clk_qtr | 0 ps | 0.0 / -25.3 / 0.0 ps | top-11 |
| top clock arrivals at SS, global route | 600 ps insertion, 100 ps spread | lane pins 311 to 423 ps, clk_half registers 543 to 867 ps | top-11 |
| top global-route overflow | 0 | 0 | top-11 |
| insertion delay from the port, flat | 600 / 700 ps | not measured flat; worst lane about 700 ps (423 + 276) | top-11 |
| SLVT share | at most 25% | 0% | lane-10, top-10 databases |
| lane utilization | 58% start | 57.8% placed, 60.6% routed | lane-10 |
| top utilization (die less lane outlines) | 52% start | 40.9% at floorplan | top-10 |
| scan flush, routed lane | pass | 4 chains of 1,626 to 1,627 flops pass | lane-10 database |
| top IR drop, idle power, flat timing | 1.5%, 15%, pass | not run (top not routed) | |

Closed:

* specification, interface and review table; bit-exact reference model with
  its tests and the generated bench cases
* full-size RTL of both levels, frozen at `6b24b1b`; B = 8, chosen from
  synthesis (`runs/b-choice.rst`); the die outline that the utilizations and
  the 2:1 shape give is derived in section 11.5 of the specification
* self-checking bench: twelve runs pass at both levels, coverage and mutant
  bars met, both in CI
* lane from synthesis to GDS with its LEF and per-corner Liberty views, full
  sign-off run recorded in `runs/signoff.csv` (run lane-10): placement,
  grid, routing, drc, lvs, ir, equiv, gatesim, crossings, clocks, sdc,
  constrained, power and the function-mode timing pass
* the lane's clock gates are tapped and padded so that every register lies
  within 86 ps at SS
* top placed on its designed floorplan, with clock tree, hold repair in both
  modes and global route without overflow (runs top-10 and top-11); its
  early check on the placed database passes with the routed lane's views,
  whose scan_out arcs the view keeps by leaving scan_en free
* four-state reset simulation on the netlists: passes on the lane's final
  netlist and on the top placed with the scan-enable AND on its scan outputs
  (the top placed in runs top-10 and top-11 had none, and scan_out[0] and
  scan_out[7] were unknown after reset)
* own checks, each with a planted-fault target: four-state reset simulation,
  SLVT share, utilization, scan shift simulation (passes on the routed lane),
  flat timing with skew and insertion, idle power; `make signoff` runs both
  levels to GDS, `signoff` on each and the own checks

Open (the items of `signoff/pending` and the following):

* lane shift-mode hold, -6.0 ps on command inputs at sign-off, where the
  routed ECO session read +2.9 ps; an ECO at a larger margin stopped at
  DRT-1231 (run lane-10)
* the lane's `rtl` check leaves 546 registers unmatched against the RTL while
  `equiv` and `gatesim` pass; the cause is not found
* the top's clock tree: with column taps (run top-11) the lane pins arrive
  at 311 to 423 ps at global route, the west lanes late because the long
  clock wires route slower than estimated, so the worst lane's registers
  are near 700 ps against 600 ps and the top's clk_half spread is over
  100 ps; the remaining setup miss (-25.3 ps) runs from `rst_core_n`
* the top's detailed route, ECO, GDS and full sign-off; flat timing, skew and
  insertion across the hierarchy, idle power and the top's IR drop, which
  need the routed top
* the top's scan flush, which takes hours in Icarus and has not run
* the top's utilization (40.9%) sits under its 52% starting figure, because
  the strip height is set by the SRAMs (specification section 11.5)
* clock gates are inferred for register enables of four or more flops only;
  smaller enables keep a feedback multiplexer
* mutant survivors left after better tests: lane 11, 104 and top 4, 13, 96,
  97, 98, 100, 108, each with its reason in section 6.2 of the verification
  plan; top 97 can be caught by a purpose-built case that is not written
* CI took 20 to 22 minutes on clean clones against the 20-minute aim, mostly
  the top's mutants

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

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs `signoff run --only lock,design,bench,mutants,coverage` at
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
| `make top-final top-gds` | top detailed route, ECO, fill and GDS (not yet run to the end) |
| `make signoff` | both levels to GDS, `signoff` on each and the own checks |
| `make scripts-now` | own checks that run on the current databases |

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
