# Carnforth-ACQ

Carnforth-ACQ is the burst carrier acquisition block of a DVB-RCS2 hub
demodulator. It stores the window of each planned burst from the channelizer
in one of 16 SRAM slots and hands each full slot to one of eight lanes. A lane
searches 512 timing hypotheses against 32 frequency bins with eighth-turn
rotations, estimates the residual frequency from the pilot blocks, tracks the
carrier phase outward from the burst middle and emits 10-bit soft symbols.
The block is built in ASAP7 at 1.0 GHz as two levels: the lane (`acq_lane`),
hardened once and placed eight times, and the top (`acq_top`) with the SRAMs.

![Routed top with its eight lanes and 16 SRAMs (run top-13)](runs/top-13_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the results of the plan's review are in
`doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are routed to GDS and each has
a full `signoff` run on record. The lane's misses are the `rtl` check alone
(run lane-12). The top (run top-13) meets setup at every corner and passes
lvs, routing, grid, ir and power, but misses hold, its clock tree's spread,
slew, one M7 width rule, the gate-level runs and the `rtl` check. Every miss
is listed with its figure and cause in `signoff/pending`.

The RTL is frozen at commit `6b24b1b`. A later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

The table below compares the targets with the latest measured figures; each
figure names the run that gave it, and every run record is under `runs/`.
The lane figures come from the flow of commit `ae54fac`, the top figures
from commit `e678e7d`, both on the RTL of `6b24b1b`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| bench, all twelve runs on the RTL | pass | pass at both levels | CI function check |
| capacity ratio, sustained workload | at least 2.0 | 2.766 | bench workload run |
| line and branch coverage, top / lane | 90% | 99.8% and 99.8% / 100% and 100% | CI function check |
| mutants caught, top | 26 of 30 and 14 of 20 | 28 of 30, 15 of 20 | top-13 sign-off |
| mutants caught, lane | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | lane-12 sign-off |
| lane setup, func at SS / TT / FF | 0 ps | +15.3 / +133.3 / +182.2 ps | lane-12 sign-off |
| lane hold, func at SS / TT / FF | 0 ps | +13.0 / +12.0 / +9.1 ps | lane-12 sign-off |
| lane hold, shift at SS / TT / FF | 0 ps | +16.7 / +14.2 / +9.1 ps | lane-12 sign-off |
| lane DRC, LVS, router violations | clean | clean, clean, 0 | lane-12 sign-off |
| lane RTL against final netlist (`rtl`) | pass | 546 registers unmatched | lane-12 sign-off |
| top setup, func at SS / TT / FF | 0 ps | 0.0 / 0.0 / +72.8 ps (0.0 is time borrowed at a lockup latch) | top-13 sign-off |
| top hold, func at SS / TT / FF | 0 ps | -45.8 / -47.5 / -53.4 ps | top-13 sign-off |
| top hold, shift at SS / TT / FF | 0 ps | -42.7 / -50.3 / -53.4 ps | top-13 sign-off |
| top DRC, LVS, router violations | clean | 2 markers (M7.W.3), clean, 0 | top-13 sign-off |
| top slew, data pins at SS | 320 ps | 49 pins over, worst 388 ps | top-13 sign-off |
| top IR drop, static | 1.5% | pass, with ideal supplies at the M7 pins | top-13 sign-off |
| power, top with eight lanes, workload | | 209.3 mW | top-13 sign-off |
| flat timing, func at SS: setup / hold | 0 ps | +72 / -41 ps | flat timing on top-13 and lane-12 |
| insertion delay from the port, flat, SS | 600 / 700 ps | clk_core 741 ps, clk_half 685 ps, clk_qtr 741 ps | flat timing |
| skew within a clock, flat, SS | 100 ps | clk_core 283 ps, clk_half 214 ps, clk_qtr 270 ps | flat timing |
| idle power, share of the workload's | 15% | 13.3% (4.20 of 31.48 mW in standard cells; full load is the whole workload run's average) | idle power on top-13 and lane-12 |
| scan flush, routed lane and routed top | pass | 4 lane chains and 8 top chains (7,572 to 7,573 flops) pass | own check on lane-12, top-13 |
| four-state reset simulation, final netlists | pass | pass at both levels | own check on lane-12, top-13 |
| SLVT share | at most 25% | 0% | lane-12, top-13 databases |
| lane utilization | 58% start | 60.8% routed | lane-12 |
| top utilization (die less lane outlines) | 52% start | 44.5% routed | top-13 |

Closed:

* specification, interface and review table; bit-exact reference model with
  its tests and the generated bench cases
* full-size RTL of both levels, frozen at `6b24b1b`; B = 8, chosen from
  synthesis (`runs/b-choice.rst`); the die outline that the utilizations and
  the 2:1 shape give is derived in section 11.5 of the specification
* self-checking bench: twelve runs pass at both levels, coverage and mutant
  bars met, both in CI
* lane from synthesis to GDS with its LEF and per-corner Liberty views, and
  a full sign-off run (run lane-12, SIGNOFF OPEN) in which every check passes but `rtl`;
  its routed shift ECO reads its constraints after the parasitics, as
  sign-off does, and routes every net again on its guides
* top from floorplan to GDS (run top-13): SRAMs on the M4 track pitch,
  clock tree with column taps, hold repair in both modes, detailed route
  clean after seven iterations, fill and GDS with the SRAMs as empty cells;
  full sign-off run recorded, setup met at every corner, lvs, routing, grid,
  ir and power pass
* own checks run on the routed hierarchy: scan flush (the top in Verilator),
  four-state reset simulation, SLVT share, utilization, flat timing with
  skew and insertion, idle power; each has a planted-fault target, and
  `make signoff` runs both levels to GDS, `signoff` on each and the own checks

Open (the items of `signoff/pending` and the following):

* top hold at every corner in both modes (-53.4 ps worst, 372 endpoints at
  FF): the three routed ECO sessions were not run on run top-13's route
* the top's clock tree: flat timing at SS puts clk_core's insertion at
  741 ps against 600 ps and its skew at 283 ps against 100 ps; 97 clock pins
  of lockup latches see up to 240 ps of slew against 60 ps, and one port
  register is 70 ps off its port group
* the top's gate-level runs stop on the lane RTL's phase_check assertion,
  which reads core_reset_n before the reset has reached it; an
  assertion-only fix changed the lane's synthesized netlist, so it waits for
  the next implementation of both levels
* the `rtl` check at both levels (lane: 546 registers unmatched; top: 2,521
  registers, 66 macro inputs and sym_keep differ), with `equiv` passing;
  the cause is not found
* the top's clk_core pin on M7 is 64 nm wide, twice the layer's minimum
  width, which rule M7.W.3 forbids; the top's scan outputs have no port
  buffer; 49 data pins exceed 320 ps of slew at SS
* the top was routed with the lane abstract of run lane-10; run lane-12's
  has the same pins and different obstructions on 9 layers
* the top's utilization (44.5%) sits under its 52% starting figure, because
  the strip height is set by the SRAMs (specification section 11.5)
* clock gates are inferred for register enables of four or more flops only;
  smaller enables keep a feedback multiplexer
* mutant survivors left after better tests: lane 11, 104 and top 4, 13, 96,
  97, 98, 100, 108, each with its reason in section 6.2 of the verification
  plan; top 97 can be caught by a purpose-built case that is not written
* the idle-power ratio takes the whole workload run's average as full load,
  time before every lane is busy included, so its 13.3% is above what a
  window with every lane searching would give; the signoff's 209.3 mW for the
  same run counts each lane at its own run's power and is not comparable
* CI took 20 to 23 minutes on clean clones against the 20-minute aim, mostly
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
| `make top-final top-gds` | top detailed route, ECO, fill and GDS |
| `make top-signoff` | the full `signoff` run of the top |
| `make signoff` | both levels to GDS, `signoff` on each and the own checks |
| `make scripts-now` | own checks that run on the current databases |

`build/` is a scratch folder and is never committed. The bench cases in
`tests/cases/` are generated by `python3 model/generate_cases.py`.
