# budgets of the scan ports, and of the functional ports while shifting
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en and test_mode are held low in functional operation"

# the reciprocal table is a case statement on the registered exponent; synthesis
# maps it as a ROM and merges the exponent register into its read port, so the
# netlist holds the table's output in 21 flip-flops an engine (reciprocal) ahead
# of the weight register, which the RTL does not have
[[retimed]]
registers = ["u_engine*.u_front.u_blend.u_weights.weights_7"]
reason = "synthesis moves the exponent register of the reciprocal table (engine_weights) to the table's output, ahead of weights_7"

# test mode first: its reset synchronizers pass the reset pins straight to the flops
[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_reg_n", "test_mode"]
modes = ["shift"]
reason = "in shift test_mode may bypass the reset synchronizers, and resets are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin enters its own reset synchronizer (reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/u_control_link/request_reg", "u_regs/u_control_link/acknowledge_reg", "u_regs/u_control_link/ask_reg", "u_regs/u_status_link/request_reg", "u_regs/u_status_link/acknowledge_reg"]
gated_by = ["test_mode"]
reason = "four-phase handshakes of the CONTROL copy and the status events, each bit through a sync_cell, whose first stage is cleared by its domain's reset; test_mode selects that reset's source (the reset pin in test, the reset synchronizer otherwise) and is static in each mode"

[[crossing]]
scheme = "qualified"
from = ["u_regs/u_control_link/held_control[*]_reg", "u_regs/u_status_link/held_events[*]_reg"]
reason = "held buses, captured only while the synchronized request is high and the acknowledge low"

# the register map uses bits 0 to 8 of a word; unused bits read 0 and are ignored on write
[[allow]]
what = "constant_output"
names = ["reg_rdata[9]", "reg_rdata[10]", "reg_rdata[11]", "reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "register bits 9 to 31 are unused and read 0 (interface description, register map)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register bits 9 to 31 are unused and writes to them are ignored (interface description, register map)"
