# CLOCKS
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

# MODE
# Functional mode: register-port flops on clk_reg, no scan shift.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# REGISTER PORT CROSSING
# The pending request, reg_ack and the acknowledge level pass through two-flop synchronizers, and address,
# data and read data are captured only under a synchronized qualifier. One core period bounds
# every crossing path, and hold does not apply between the two asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $clk_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# The synchronized core reset clears the acknowledge synchronizer one clk cycle before the core
# reset acts. The clear and the path from the synchronizer on to reg_ack must both settle within
# that cycle, so the clear gets 500 ps of it.
set acknowledge_clears [get_pins u_regport.u_acknowledge_sync.*/RESETN]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_clears 500

# PORTS
# The SDFH scan input has an unconditional setup check, so the scan ports keep the north budget here.
set register_port_clock clk_reg
set register_port_delay 4500
set scan_port_delay 470
source constraints/lsu_interface.tcl
