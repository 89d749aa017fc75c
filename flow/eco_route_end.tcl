set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
if {![route_once $route_args $drc_report $::env(RESULTS_DIR)/5_4_eco_reroute.odb]} return

lassign [route_violations $drc_report] count names
utl::info FLW 935 [format "ECO routed the changed nets, this process in %.1f min, with %d violations left." \
  [expr {([clock seconds] - $::start_seconds) / 60.0}] $count]

# FILL AND WRITE
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_route.sdc
