include = ["signoff/lsu.limits.toml", "signoff/bumps.toml", "signoff/power_$load.toml"]
name = "lsu-cross-forward"

# Release 1.2: the change of eco/cross_forward.tsv on the release 1.1 final database (make cross-forward).
# The design tables are those of signoff/lsu.design.toml, but name the patched copy of the RTL, bench
# and model, because an included design key cannot be set again.
design = "eco/cross_forward.json"

# Three times the default time-outs, for gate-level runs, DRC and LVS of 51,000 cells.
patience = 3

[vars]
load = "func"

[files]
synth = "build/flow/results/asap7/lsu/cross_forward_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/lsu/cross_forward/6_final.odb"
gds = "build/flow/results/asap7/lsu/cross_forward/6_final.gds"

# The change reconnects spare cells and the pins of existing cells by metal alone. Every cell, fill
# cell and tap stays where release 1.1 put it, the clock tree keeps its cells and sinks, and the
# supply layers above the signal layers stay as they were.
[frozen]
start = "build/flow/results/asap7/lsu/base/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change with spare cells on the release 1.1 final database, whose signals stay on M1 to M7 under the supply straps of M8 and M9"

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
from = ["u_regport.acknowledge_level", "u_regport.request_level"]
reason = "four-phase handshake levels, each into a two-flop lsu_sync"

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
reason = "held on clk_reg from the request until the acknowledge returns, and captured on clk only when the synchronized request level changes"

[[crossing]]
scheme = "qualified"
from = ["u_regport.read_data"]
reason = "held on clk from the access until the next request, and loaded into reg_rdata on clk_reg only when the synchronized acknowledge level changes"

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
reason = "scan flops are swapped in and the chains stitched after placement"

# COVERAGE
[[coverage.exclude]]
module = "lsu_miss"
text = ["if (order_valid[1]) begin"]
reason = "Reaching it needs a fill request accepted in the cycle of the oldest fill's last beat while a second fill still waits for beats, which is three outstanding fills. There are two fill buffers, each sends one request, and a buffer frees only after the tag write that follows its last beat."

# TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
