source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_eco_in.odb 5_5_hold_eco_in.sdc

# EXTRACTION
# As in flow/eco_extract.tcl: extraction drops the router's patches from the database, so this run
# writes only the SPEF of the routed database that a hold round starts from.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_hold_eco_in.spef
