# The scan ECO's splice on the globally placed database, for the chain check in CI. The new cells
# stand beside their flops unlegalized, which the check does not read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set block [ord::get_db_block]
set scan_chains_out $::env(RESULTS_DIR)/3_3_place_gp_scan_chains.json
source [file join [file dirname [file normalize [info script]]] scan_eco_splice.tcl]
write_db $::env(RESULTS_DIR)/3_3_place_gp_scan.odb
