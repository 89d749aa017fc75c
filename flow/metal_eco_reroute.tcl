set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_eco_reroute.odb start.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]

# ROUTE
source [file join [file dirname $eco_common] metal_eco_end.tcl]
