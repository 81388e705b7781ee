# ----------------------------------------------------------------------------
# acq_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------------

include  = "signoff/acq_lane.limits.toml"
design   = "designs/acq_lane.json"
patience = 3

# ---------------------------------------------------------------- macros

# The lane is tested where it stands in the top, whose slot memories need
# their model here.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------- implementation

[files]
synth = "build/flow/lane/orfs/results/asap7/acq_lane/base/1_2_yosys.v"
odb   = "build/flow/lane/6_final.odb"
gds   = "build/flow/lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/acq_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_lane_shift.sdc"]

# ---------------------------------------------------------------- power

# The lane's power is taken from the top's workload while all eight lanes
# search the first round of bursts. The bench prints the window's ends.
[power]
workload = "test=workload,seed=1"
from_ns  = "search_start_ns"
to_ns    = "search_end_ns"

# ---------------------------------------------------------------- port budgets

# The lane keeps 40% of one clk_core period across its boundary, counted
# against each port's own clock, and 40% of the scan period in shift.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name     = ["div_sync", "rst_core_n", "test_mode", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.6]

# clk_run enables the root gate, which the clock reaches at the pin edge,
# about 300 ps before the registers; its 600 ps count from the pin.
[[timing.port]]
name     = ["clk_run"]
modes    = ["func"]
input_ns = [0.0, 0.6]
against  = "pin"

[[timing.port]]
name     = ["rst_half_n", "cmd_*", "sym_ready"]
modes    = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name     = ["rst_qtr_n", "rd_data*"]
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = ["rd_enable", "rd_slot", "rd_address*"]
modes     = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["sts_*", "sym_valid", "sym_data*", "sym_keep*", "sym_index*", "sym_last", "sym_tag*"]
modes     = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

# ---------------------------------------------------------------- synthesis

# wreduce finds that the frequency's top bit always equals the bit below it
# (the sum of the coarse and fine parts fits 15 bits) and drops its flop.
[[retimed]]
registers = ["frequency[15]"]
reason    = "synthesis keeps one flop for the frequency's two top bits, which always hold the same sign"

# The first keep bit of a pending entry is only ever written 1, and its start
# value is unknown, so opt_dff ties it to 1.
[[retimed]]
registers = ["u_packer.pending_keep[0]", "u_packer.pending_keep[4]"]
reason    = "synthesis replaces the first keep bit of each pending entry, which is only ever written 1, by a constant 1"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["sym_index[0]", "sym_index[1]"]
reason = "every transfer starts at a multiple of four symbols, so the two low index bits are 0; the port keeps the interface's full index"
