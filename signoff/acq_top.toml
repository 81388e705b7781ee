# ----------------------------------------------------------------------------
# acq_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------------

include  = "signoff/acq_top.limits.toml"
design   = "designs/acq_top.json"
patience = 6

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The lane is hardened once and placed eight times; its views come from the
# lane flow.
[[macro]]
name = "acq_lane"
lef  = "build/flow/lane/views/acq_lane.lef"
gds  = "build/flow/lane/6_final.gds"
lib  = { slow = "build/flow/lane/views/acq_lane_SS.lib", typical = "build/flow/lane/views/acq_lane_TT.lib", fast = "build/flow/lane/views/acq_lane_FF.lib" }

# ---------------------------------------------------------------- implementation

[files]
synth = "build/flow/top/orfs/results/asap7/acq_top/base/1_2_yosys.v"
odb   = "build/flow/top/6_final.odb"
gds   = "build/flow/top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/acq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acq_top_shift.sdc"]

# ---------------------------------------------------------------- port budgets

# Budgets that the specification leaves open: the ready signals keep their
# interface's budget, control inputs take half of the period of the fastest
# clock that samples them, and the scan ports half of the scan period in
# shift.
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name     = ["div_sync", "rst_core_n", "test_mode", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name     = ["rst_half_n"]
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name     = ["rst_qtr_n"]
modes    = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name     = ["sym_ready"]
modes    = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name      = ["desc_ready"]
modes     = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- structure

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every register access completes, unmapped addresses included, so both responses are always OKAY (Carnforth-ACQ interface, sections 1 and 5.1)"

[[allow]]
what   = "unread_input"
names  = ["desc_data[0]", "desc_data[1]", "desc_data[58]", "desc_data[59]", "desc_data[60]",
          "desc_data[61]", "desc_data[62]", "desc_data[63]", "ing_time[0]", "ing_time[1]",
          "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot"]
reason = "inputs that the Carnforth-ACQ interface leaves unused: the descriptor's start bits 1:0 and bits 63:58 (section 3), the sample time's bits 1:0, which are zero (section 1), the byte offset within the 32-bit registers (section 5.1) and the AXI protection types (section 1)"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, "u_lane_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis, and the lanes' scan inputs are then wired into the top's chains; in function mode scan_en is 0 in every lane, which ignores its scan inputs"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "acq_slot"
text   = ["default: begin"]
reason = "state is reset to FREE and every assignment names one of the five codes of slot_state_t, so codes 5 to 7 never occur and the default arm is unreachable"

[[coverage.exclude]]
module = "acq_dispatch"
text   = ["default: begin"]
reason = "state is reset to IDLE and every assignment names IDLE, WAKE or BUSY, so code 3 never occurs and the default arm is unreachable"
