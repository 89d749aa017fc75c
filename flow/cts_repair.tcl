# LATENCY BALANCING
source [file join [file dirname [info script]] cts_balance.tcl]

# PORT BUDGETS ON THE BUILT TREE
# The interface constraints count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before the first repair on the tree.
set ::clock_tree_built 1
source $::env(LSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLEW AND CAPACITANCE ON THE BUILT TREE
# The flow repairs slew only at placement. On the built tree the scan-enable nets to the cloned
# clock gates read 570 ps of slew at the slow corner on the estimate, and 1.16 ns extracted.
repair_design

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the fast corner on the same tree that closes
# setup at the slow one, with scan_enable free so that shift paths are repaired too.
repair_timing_helper
detailed_placement
check_placement -verbose

set report_stage 4_cts
source [file dirname [info script]]/place_report.tcl
