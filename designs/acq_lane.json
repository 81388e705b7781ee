{
  "top": "acq_lane",
  "files": [
    "rtl/common/acq_pkg.sv",
    "rtl/common/acq_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": true},
    {"port": "rst_qtr_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "acq_top_tb",
    "files": [
      "rtl/common/acq_clock_mux.sv",
      "rtl/common/acq_sram.sv",
      "rtl/top/*.sv",
      "tb/acq_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane_0",
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=edges +seed=2",
      "+test=short +seed=3",
      "+test=envelope +seed=4",
      "+test=late +seed=5",
      "+test=timeout +seed=6",
      "+test=invalid +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_half +seed=9",
      "+test=reset_qtr +seed=10",
      "+test=registers +seed=11",
      "+test=phase +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Acquisition for Satellite UMTS with Large Frequency Offsets"]}
}
