# Hold ECO: rounds on the routed database after the ECO (flow/eco_route.tcl). Each round reads the
# parasitics extracted from the routed wires (flow/hold_eco_extract.tcl), so every hold slack that it
# judges is a routed one. The ECO chose its hold buffers on the placement estimate of the nets that
# it changed, and the estimate read the routed wires of one input's net too light: in run
# release-1.3 it put one buffer in front of u_load_queue.addr[10][6] and then judged the other
# loads of req_addr[6] at +4.7 to +9.1 ps, and once routed six of them missed hold at FF by up to
# 2.8 ps in sign-off. Here every endpoint under HOLD_ECO_ENDPOINT_SLACK ps on the routed parasitics
# is listed before any edit, and each gets at least HOLD_ECO_MIN_BUFFERS buffers, whatever the
# estimate reads after the edits. A round that finds no such endpoint ends the stage. After
# HOLD_ECO_ROUNDS rounds that changed the database, the next one ends it unchanged if no endpoint
# is under 0 ps, and fails otherwise.
set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_eco_in.odb 5_5_hold_eco_in.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]
set round $::env(HOLD_ECO_ROUND)

set spef $::env(RESULTS_DIR)/5_5_hold_eco_in.spef
if {![file exists $spef]} {
  error "Hold ECO needs $spef extracted from 5_5_hold_eco_in.odb"
}
# The fillers go before the parasitics are read: removed after them, they leave the estimator
# with invalid parasitics, and insert_buffer stops on EST-0104. They hold no signal pin, so no
# slack changes. A round that changes nothing writes no database.
remove_fillers
load_timing $spef
report_timing "hold round $round, routed"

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

# Endpoints with less than slack_max ps of hold slack at either corner, worst first
proc hold_endpoints {slack_max} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -endpoint_path_count 1 \
      -group_path_count 10000 -slack_max $slack_max] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

set listed [hold_endpoints $::env(HOLD_ECO_ENDPOINT_SLACK)]
set failing [hold_endpoints 0]
utl::info FLW 950 "Hold round $round found [llength $listed] endpoints under $::env(HOLD_ECO_ENDPOINT_SLACK) ps\
  and [llength $failing] under 0 ps on the routed parasitics."
set hold_pins {}
set routed [dict create]
foreach name $listed {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    if {[lsearch -exact $failing $name] >= 0} {
      error "Hold ECO cannot buffer the failing endpoint $name, which is not a cell pin."
    }
    utl::warn FLW 951 "Hold round $round leaves the endpoint $name, which is not a cell pin, unbuffered."
    continue
  }
  lappend hold_pins $name
  dict set routed $name [get_property $pin slack_min]
}
if {![llength $hold_pins]} {
  utl::info FLW 952 "Hold round $round leaves the database unchanged."
  close [open $::env(RESULTS_DIR)/5_5_hold_eco.done w]
  exit
}
if {$round > $::env(HOLD_ECO_ROUNDS)} {
  if {[llength $failing]} {
    error "Hold ECO still finds [llength $failing] endpoints under 0 ps after $::env(HOLD_ECO_ROUNDS) rounds."
  }
  utl::warn FLW 958 "Hold ECO leaves [llength $hold_pins] endpoints between 0 and $::env(HOLD_ECO_ENDPOINT_SLACK) ps\
    after $::env(HOLD_ECO_ROUNDS) rounds."
  close [open $::env(RESULTS_DIR)/5_5_hold_eco.done w]
  exit
}

global_route -start_incremental
set cells_routed [cell_record]
set nets_routed [net_record]

# HOLD BUFFERS
# Each buffer goes in front of the endpoint's pin alone and beside it. Slacks are in ps.
set micron [$block getDbUnitsPerMicron]
set hold_buffers 0
foreach name $hold_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "Hold ECO cannot buffer the endpoint $name, which is not a cell pin."
  }
  set added 0
  while {$added < $::env(HOLD_ECO_CHAIN) && ($added < $::env(HOLD_ECO_MIN_BUFFERS) ||
      [get_property $pin slack_min] < $::env(HOLD_ECO_MARGIN))} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name eco_hold_r${round}_$hold_buffers -net_name eco_hold_r${round}_net$hold_buffers
    incr hold_buffers
    incr added
  }
  utl::info FLW 953 [format "Hold round %d at %s: %.1f ps routed, %.1f ps on the estimate after %d buffers,\
    setup %.1f ps" $round $name [dict get $routed $name] [get_property $pin slack_min] $added [get_property $pin slack_max]]
}
utl::info FLW 954 "Hold round $round inserted $hold_buffers buffers of $::env(ECO_HOLD_BUFFER)."
report_timing "hold round $round, buffered"

# LEGALIZATION
# Only new cells move; every other cell is locked.
set cells_repaired [cell_record]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_routed $name]} continue
  if {[dict get $cells_routed $name] eq [dict get $cells_repaired $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_routed [$inst getName]]} {
    incr new_cells
  } elseif {[dict get $cells_routed [$inst getName]] ne [dict get $cells_repaired [$inst getName]]} {
    incr moved_cells
  }
}
utl::info FLW 955 "Hold round $round legalized $new_cells new and $moved_cells changed cells, with [llength $locked] locked."

# The wires of every net whose pins changed or whose cells moved are removed, and the router
# routes those nets again.
set cells_placed [cell_record]
set nets_placed [net_record]
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_routed $name] || [dict get $nets_routed $name] ne [dict get $nets_placed $name]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [[$iterm getInst] getName]
    set changed [expr {![dict exists $cells_routed $inst] || [dict get $cells_routed $inst] ne [dict get $cells_placed $inst]}]
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 956 "Hold round $round removed the wires of $rewired changed nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_hold_eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# ROUTE
# The route ends here or in further runs of flow/hold_eco_reroute.tcl, which finish the round.
source [file join [file dirname $eco_common] hold_eco_route_end.tcl]
