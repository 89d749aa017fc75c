# Scan ECO: the kit has no scan flop with an asynchronous clear, so the swap (flow/scan_swap.tcl)
# leaves the acknowledge synchronizer's two DFFASRHQNx1 stages plain. Each gets a mux in front of D
# and joins a chain of its shift group (flow/scan_eco_splice.tcl). The splice is made on the routed
# database after the hold ECO, and the changed nets are routed as in the hold ECO.
set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_final.odb 5_5_hold_final.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]

proc cell_record {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_record {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# SPLICE
# The fillers go first, so that the new cells find free sites, and the route's end places them again.
remove_fillers
global_route -start_incremental
set cells_routed [cell_record]
set nets_routed [net_record]
set scan_chains_out $::env(RESULTS_DIR)/scan_chains.json
source [file join [file dirname $eco_common] scan_eco_splice.tcl]

# LEGALIZATION
# Only new cells move; every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_routed [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved [llength [lmap {name record} [cell_record] {
  if {![dict exists $cells_routed $name] || [dict get $cells_routed $name] eq $record} continue
  set name
}]]
if {$moved} {
  error "Scan ECO legalization moved $moved cells that were locked"
}

# The wires of every net whose pins changed are removed, and the router routes those nets again.
set nets_placed [net_record]
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_routed $name] && [dict get $nets_routed $name] eq [dict get $nets_placed $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 963 "Scan ECO removed the wires of $rewired changed nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_6_scan_eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# ROUTE
# The route ends here or in further runs of flow/scan_eco_reroute.tcl, which finish the stage.
source [file join [file dirname $eco_common] scan_eco_route_end.tcl]
