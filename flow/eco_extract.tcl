source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# EXTRACTION
# Extraction drops the router's patches from the database, so it runs here, in a run of its own
# that writes only the SPEF, and the ECO reads that SPEF into the database as routed. ASAP7 has one
# set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
