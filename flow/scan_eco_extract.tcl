source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_scan_eco_out.odb 5_6_scan_eco_out.sdc

# EXTRACTION
# In a run of its own, as in flow/eco_extract.tcl, for the scan ECO's timing check.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_scan_eco_out.spef
