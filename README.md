# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Routed lane, cells coloured by unit (run lane-09)](runs/lane-09_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the results of the plan's review are in
`doc/design_review.rst`.

## Status

The design is **not signed off**. The table below compares the targets with
the latest measured figures; each figure names the run that gave it, and
every run record is under `runs/`.

The figures come from the runs named, built from the RTL of commit
`b77fd37` (unchanged since) and the flow scripts of commit `a700765`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bench, all twelve runs on the RTL | pass | pass at both levels | CI function check |
| capacity ratio, sustained workload | at least 2.0 | 2.766 | bench workload run |
| mutants caught, top | 85% and 70% | 28 of 30, 15 of 20 | bench mutant run |
| mutants caught, lane | 85% and 70% | 29 of 30, 18 of 20 | CI function check |
| lane placed timing, clk_core / clk_half / clk_qtr | within 5% of the period | +114 / +60 / +115 ps | lane-07 |
| lane routed setup at SS, clk_core / clk_half / clk_qtr | 0 ps | +48 / +34 / +95 ps | lane-09 |
| lane routed hold, func at FF / shift at SS | 0 ps | -7.3 / -24.0 ps (sign-off) | lane-09 |
| lane router violations | 0 | 0 | lane-09 |
| lane skew at SS, clk_core / divided clocks | 100 ps | 84 / 212 ps (lane alone) | lane-09 |
| insertion delay, clk_core / divided clocks | 600 / 700 ps | not measured flat; lane share 284 / 415 ps | lane-09 |
| top placed timing, clk_core / clk_half / clk_qtr | within 5% of the period | +70 / +7 / +122 ps | top-09 |
| SLVT share, whole design | at most 25% | 0% | placed databases |
| lane utilization | 58% start | 57.8% placed, 60% routed | lane-07, lane-09 |
| top utilization (die less lane outlines) | 52% start | 40.9% at floorplan | top-09 |
| static IR drop, lane / top | 1.0% / 1.5% | not run | |
| idle power | at most 15% of full load | not run | |
| DRC and LVS | kit deck clean | lane LVS: 9 M2 shapes missing in GDS | lane sign-off run |

Closed and open items are listed below.

Closed:

* specification, interface and review table, with the three cases of a second
  reading of the plan
* bit-exact reference model and its tests, generated bench cases
* full-size RTL of both levels; B = 8, chosen from synthesis (`runs/b-choice.rst`)
* self-checking bench: twelve runs pass at both levels, mutant bars met
* lane through placement on its designed floorplan with every clock met, in CI
  with `signoff run --early`, and the floorplan and scan check
* top placed on its designed floorplan with every clock met (run top-09)
* lane routed to GDS with its LEF and per-corner Liberty views
* own checks written, each with a planted-fault target: four-state reset
  simulation (passes on the RTL), SLVT share, utilization, scan shift
  simulation (passes on the placed lane), flat timing, skew and insertion,
  idle power

Open (the items of `signoff/pending` and the following):

* lane hold at FF in function and at SS in shift (input ports into late
  registers), the scan outputs' port buffers and 9 M2 shapes missing from the
  lane's GDS
* the lane's divided clocks spread 212 ps against the 100 ps skew limit
* the top's clock tree, routing, GDS and full sign-off; flat timing, skew,
  insertion, idle power and IR drop, which need both routed levels
* the four-state reset simulation on the netlists, the top's scan flush
* the top's utilization (40.9%) sits under its 52% starting figure, because
  the strip height is set by the SRAMs
* the top's trial global route leaves 99 gcells over capacity above the
  strip's centre (run top-09)
* the top's early check on its placed database fails `constrained` on 32
  scan endpoints: the lane's `scan_out` is gated with `scan_en`, so the
  lane's timing view has no arc to it in function
* `rst_core_n` reaches about 1,000 symbol-arbiter registers on clk_half
  directly, with +7 ps placed; a reset register ahead of them is planned
* clock gates are inferred for register enables of four or more flops only;
  smaller enables keep a feedback multiplexer
* mutant survivors left after better tests: lane 11, 103, 104 and top 4, 13,
  96, 97, 98, 100, 108, each with its reason in the bench's run notes
* `make signoff`, which is to rebuild every level to GDS and run `signoff`
  and the own checks, is not written yet, because the top's flow ends at
  placement
* the RTL is not frozen and coverage is not yet in CI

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
packages. It runs `signoff run --only lock,design,bench,mutants` at both
levels, the model's tests, the lane through placement with `signoff run
--early` and the floorplan and scan check, and the top's synthesis with its
early check.

| Target | Result |
|---|---|
| `make lane-place` | lane through detailed placement, under `build/flow/lane/` |
| `make lane-final` | lane through clock tree, routing, fill and GDS |
| `make top-place` | top through detailed placement, under `build/flow/top/` |
| `make scripts-now` | own checks that run on the current databases |
| `make lane-views` | the lane's LEF and one Liberty view per corner |
| `make lane-signoff` | the full `signoff` run of the lane |

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
