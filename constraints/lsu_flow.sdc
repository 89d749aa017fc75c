# CLOCKS
set clk_period 1176
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [get_clocks {clk clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk clk_reg}]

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
# that cycle, so the clear gets 500 ps of it. The bound is given from the clock, because the flow
# replaces the reset synchronizer's flops with scan flops after reading this file.
set acknowledge_clears [get_pins u_regport.u_acknowledge_sync.*/RESETN]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_clears 500
# scan_mode holds the clear off in the test modes. Every mode that sign-off times holds scan_mode by
# case analysis, so this path exists only in the merged constraints and belongs to no mode.
set_false_path -from [get_ports scan_mode] -to $acknowledge_clears

# REGISTER PORT AGAINST CLK
# The flow times the register port against clk, as in shift, where its flops run on group 0's
# clock through the clock mux. With scan_mode free the same flops also run on clk_reg, and the
# port's paths to and from them are the func mode's, with a 4.5 ns budget against clk_reg.
set_false_path -from [get_ports -filter "direction == input" reg_*] -to [get_clocks clk_reg]
set_false_path -from [get_clocks clk_reg] -to [get_ports -filter "direction == output" reg_*]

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
set test_controls_at_pin 1
source constraints/lsu_interface.tcl

# TEST CONTROL
# scan_mode and scan_enable come from the tester, which moves them at the latest 470 ps after the
# clock edge at the pin and at the earliest with the mean register arrival. Counted from the mean
# arrival, the latest change would have to beat the whole insertion delay to the clock gates at the
# root, so it is given at the pin. OpenSTA keeps one reference pin for a port's delays on one edge,
# so the latest change is set against the falling edge, and both delays add to each other because
# the flow reads this file again on the built tree. Sign-off holds both ports by case analysis in
# every mode.
set test_controls [get_ports {scan_mode scan_enable}]
set_input_delay -clock clk -clock_fall -max [expr {$scan_port_delay - $clk_period / 2}] -add_delay $test_controls
set_input_delay {*}$core_clock -min 0 -add_delay $test_controls
