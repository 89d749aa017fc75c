# CLOCKS
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan capture: the clock mux puts the register-port flops on group 0 of clk, and clk_reg is unused.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# PORTS
set register_port_clock clk
set register_port_delay 4500
set scan_port_delay 1000
source constraints/lsu_interface.tcl
