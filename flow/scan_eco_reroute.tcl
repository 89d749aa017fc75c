# A further route start of the scan ECO, in an OpenROAD process of its own (flow/eco_common.tcl,
# ROUTING).
set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_scan_eco_reroute.odb 5_5_hold_final.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]
source [file join [file dirname $eco_common] scan_eco_route_end.tcl]
