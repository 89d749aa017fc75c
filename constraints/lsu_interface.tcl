# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry 10% each way.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of the clock at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# NORTH EDGE
set north_inputs [get_ports -filter "direction == input" {req_* commit_*}]
set north_outputs [get_ports -filter "direction == output" {req_* resp_*}]
set_input_delay {*}$core_clock -max 470 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 470 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# SOUTH EDGE
set south_inputs [get_ports -filter "direction == input" {fill_* evict_*}]
set south_outputs [get_ports -filter "direction == output" {fill_* evict_*}]
set_input_delay {*}$core_clock -max 590 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 590 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# REGISTER PORT
# The mode's SDC gives the clock and the budget of the register port and the scan ports.
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set register_clock [at_mean_arrival $register_port_clock]
set_input_delay {*}$register_clock -max $register_port_delay $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_port_delay $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# SCAN PORTS
# The flow SDC times scan_mode and scan_enable from the clock at the pin instead, and the sign-off
# modes hold both by case analysis.
set scan_inputs [get_ports -filter "direction == input" scan_*]
if {[info exists test_controls_at_pin]} {
  set scan_inputs [get_ports -filter "direction == input" scan_in*]
}
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$core_clock -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_port_delay $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# RESETS
# Both resets are asynchronous to their clocks and enter through two-flop synchronizers, so the
# first stage is bounded by one core period and has no hold check.
set resets [get_ports {rst_n rst_reg_n}]
set_input_delay -clock clk 0 $resets
set_max_delay -ignore_clock_latency -from $resets $clk_period
set_false_path -hold -from $resets
