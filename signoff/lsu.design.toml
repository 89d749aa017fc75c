design = "design.json"

# Three times the default time-outs, for gate-level runs, DRC and LVS of 51,000 cells.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsu_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

# PORTS THE LIMITS LEAVE OPEN
# Scan ports in func and the register port in shift meet the north edge's budget against clk,
# because the scan flops' SI setup check has no condition and 4.5 ns does not fit a 2.5 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks and resets have no budget: the resets enter through synchronizers.
[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.acknowledge_level", "u_regport.request_pending", "u_regport.reg_ack"]
gated_by = ["u_core_reset_sync.q"]
reason = "handshake levels, each into a two-flop synchronizer: the pending request and reg_ack to clk, the acknowledge level to clk_reg, whose synchronizer the synchronized core reset clears"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.q"]
to = ["u_regport.u_acknowledge_sync.stage1", "u_regport.u_acknowledge_sync.q"]
reason = "the synchronized core reset clears both acknowledge synchronizer stages asynchronously, one clk cycle before the core reset acts, within 500 ps by a maximum delay, so that an acknowledge of a transfer that the reset cancelled does not raise reg_ack; only reg_ack samples the stages while a transfer is out, and a clear close to a clk_reg edge decides only whether reg_ack rises in that edge, where it may go metastable and resolve within the clk_reg cycle; the acknowledge level is held low by the same reset from before the clear is released, so the release cannot upset the stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "core reset, asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1"]
reason = "register-port reset, asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_address", "u_regport.request_wdata", "u_regport.request_write"]
reason = "held on clk_reg from the start of a request until its reg_ack has fallen, and captured on clk only while the synchronized pending request is high, the synchronized reg_ack is low and no acknowledge is out"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
reason = "changes on clk only at a capture, in the edge where the acknowledge level rises or where a core reset clears it, and not again before the next capture; reg_rdata follows it on clk_reg only while a transfer waits for reg_ack, and the value that reg_ack returns is the one loaded in the edge where reg_ack rises on the synchronized acknowledge, at least two clk_reg edges after the last change, since a core reset clears the synchronizer"

# NETLIST
[[allow]]
what = "constant_output"
names = ["reg_rdata[3]", "reg_rdata[4]", "reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]", "reg_rdata[9]", "reg_rdata[11]", "reg_rdata[13]", "reg_rdata[15]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "read data bits that neither the identifier nor the control register drives"

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits above the three control bits; the register port defines no other writable bit"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_mode = 0, scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the two stages of the acknowledge synchronizer, which have no scan twin, join a chain through a mux after routing"

# COVERAGE
[[coverage.exclude]]
module = "lsu_miss"
text = ["if (order_valid[1]) begin"]
reason = "Reaching it needs a fill request accepted in the cycle of the oldest fill's last beat while a second fill still waits for beats, which is three outstanding fills. There are two fill buffers, each sends one request, and a buffer frees only after the tag write that follows its last beat."
