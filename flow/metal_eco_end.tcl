set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/metal_eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
if {![route_once $route_args $drc_report $::env(RESULTS_DIR)/metal_eco_reroute.odb]} return

lassign [route_violations $drc_report] count names
utl::info FLW 955 [format "Metal ECO routed the changed nets, this process in %.1f min, with %d violations left." \
  [expr {([clock seconds] - $::start_seconds) / 60.0}] $count]

# CHECKS
# A metal-only change keeps every cell of the start database, fill and taps included, with its
# master, place, orientation and status, and adds none.
proc cell_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/start.odb
set cells_before [cell_record [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db
set cells_after [cell_record $block]
set differences {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend differences "$name was $record, is [dict get $cells_after $name]"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences]} {
  error "Metal ECO changed [llength $differences] cells: [join [lrange $differences 0 9] {; }]"
}
utl::info FLW 956 "Metal ECO: all [dict size $cells_before] cells of start.odb kept their masters, places and orientations."

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "Metal ECO left [llength $unrouted] nets without wires: [join [lrange $unrouted 0 9] {, }]"
}

# FILL AND WRITE
# The flow's finish adds density fill only with USE_FILL, and otherwise takes the routed database
# as it is.
if {[env_var_equals USE_FILL 1]} {
  density_fill -rules $::env(FILL_CONFIG)
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
