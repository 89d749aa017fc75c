# CLOCKS
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# REGISTER PORT CROSSING
# The request level and the acknowledge level pass through two-flop synchronizers, and address,
# data and read data are captured only under a synchronized qualifier. One core period bounds
# every crossing path, and hold does not apply between the two asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $clk_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# SCAN ENABLE
# scan_enable rises only with scan_mode high, when the register-port flops run on clk, so it
# never meets them on clk_reg.
set_false_path -from [get_ports scan_enable] -to [get_clocks clk_reg]

# PORTS
# scan_mode and scan_enable stay free, so repair sees functional, capture and shift paths on one
# tree. The register port and scan ports take the tighter of their mode budgets, 470 ps against clk.
set register_port_clock clk
set register_port_delay 470
set scan_port_delay 470
source constraints/lsu_interface.tcl
