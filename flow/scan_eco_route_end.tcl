# The end of the scan ECO's route (flow/scan_eco.tcl, flow/scan_eco_reroute.tcl), as in
# flow/eco_route_end.tcl, under the scan ECO's file names.
set drc_report $::env(REPORTS_DIR)/5_6_scan_eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_6_scan_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
if {![route_once $route_args $drc_report $::env(RESULTS_DIR)/5_6_scan_eco_reroute.odb]} return

lassign [route_violations $drc_report] count names
utl::info FLW 964 [format "Scan ECO routed the changed nets, this process in %.1f min, with %d violations left." \
  [expr {([clock seconds] - $::start_seconds) / 60.0}] $count]

# FILL AND WRITE
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_6_scan_eco_out.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_6_scan_eco_out.sdc
