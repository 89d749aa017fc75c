# CLOCKS
# The four shift groups pulse on every fourth test edge. Timing them all as clk itself is at
# least as pessimistic as the stagger for every path, so no generated clocks are needed.
set clk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Scan shift: register-port flops on group 0 of clk, clk_reg unused, every gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# PORTS
# The register port meets the tester at the north budget, since a 4.5 ns delay cannot fit a 2.5 ns period.
set register_port_clock clk
set register_port_delay 470
set scan_port_delay 1000
source constraints/lsu_interface.tcl
