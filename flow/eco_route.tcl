# ECO, second run: the misses that a threshold swap cannot mend (flow/eco.tcl runs first) get new
# cells, and only the nets that the new cells change are routed again. A net over its slew limit
# is split among buffers, each beside a group of its loads, and hold misses get hold buffers.
set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]

# The threshold swaps keep every wire, so the SPEF extracted before them still holds.
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
if {![file exists $spef]} {
  error "ECO needs $spef extracted from 5_3_fillcell.odb"
}
load_timing $spef
report_timing swapped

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

proc hold_endpoints {slack_max} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -endpoint_path_count 1 \
      -group_path_count 10000 -slack_max $slack_max] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

set slew_pins [slew_violators]
set hold_count [llength [hold_endpoints $::env(ECO_HOLD_ENDPOINT_SLACK)]]
if {![llength $slew_pins] && !$hold_count} {
  utl::info FLW 930 "ECO found no slew or hold miss left, and adds no cell."
  write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_route.sdc
  exit
}

remove_fillers
global_route -start_incremental
set cells_routed [cell_record]
set nets_routed [net_record]

# SLEW
# The loads of each net over its limit are taken in order of x and cut into groups of at most
# ECO_SLEW_FANOUT, and each group gets a buffer at its centre. The driver then drives only the
# buffers. The fifth pass's one such net was a 79-load scan-enable branch whose routed wires added
# 121 ps of slew over the placement estimate.
set micron [$block getDbUnitsPerMicron]
set split_nets {}
foreach name $slew_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} { error "ECO cannot find the slew pin $name" }
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "output"} continue
  dict set split_nets [get_full_name $net] 1
}
set slew_buffers 0
dict for {net_name _} $split_nets {
  set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $load]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $x $y $load]
  }
  set groups [expr {int(ceil([llength $loads] / double($::env(ECO_SLEW_FANOUT))))}]
  if {$groups < 2} {
    utl::warn FLW 931 "ECO leaves $net_name with [llength $loads] loads unsplit."
    continue
  }
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 0]}]
      set y [expr {$y + [lindex $load 1]}]
    }
    set x [expr {$x / [llength $group] / $micron}]
    set y [expr {$y / [llength $group] / $micron}]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net \
      -load_pins [lmap load $group { lindex $load 2 }] -location [list $x $y] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    incr slew_buffers
  }
  utl::info FLW 932 "ECO split the [llength $loads] loads of $net_name among $groups buffers."
}
report_timing slew_buffers

# HOLD
# Only the endpoints whose hold slack after the swaps is under ECO_HOLD_ENDPOINT_SLACK ps, at either
# corner, get hold buffers: each in front of the endpoint's pin alone and beside it, one after
# another until the endpoint has ECO_INSERT_HOLD_MARGIN ps on the placement estimate of the new
# nets, ECO_HOLD_CHAIN buffers at most. On the sixth pass's database a hold repair of every endpoint
# under the margin (repair_timing -hold) added 306 buffers for 6 failing endpoints, and the router
# could not fit them among the locked cells (run sixth-eco-route). Slacks are in ps.
set hold_pins [hold_endpoints $::env(ECO_HOLD_ENDPOINT_SLACK)]
utl::info FLW 939 "ECO found [llength $hold_pins] hold endpoints with less than $::env(ECO_HOLD_ENDPOINT_SLACK) ps."
set hold_buffers 0
foreach name $hold_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    utl::warn FLW 940 "ECO leaves the hold endpoint $name, which is not a cell pin, unbuffered."
    continue
  }
  set before [get_property $pin slack_min]
  set added 0
  while {$added < $::env(ECO_HOLD_CHAIN) && [get_property $pin slack_min] < $::env(ECO_INSERT_HOLD_MARGIN)} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name eco_hold$hold_buffers -net_name eco_hold_net$hold_buffers
    incr hold_buffers
    incr added
  }
  utl::info FLW 941 [format "ECO hold at %s: %.1f ps, %.1f ps after %d buffers" $name $before \
    [get_property $pin slack_min] $added]
}
utl::info FLW 942 "ECO inserted $hold_buffers hold buffers of $::env(ECO_HOLD_BUFFER)."
report_timing hold_buffers

# LEGALIZATION
# Only new and changed cells move; every other cell is locked.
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
set changed_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $cells_routed [$inst getName]]} {
    incr new_cells
  } elseif {[dict get $cells_routed [$inst getName]] ne [dict get $cells_repaired [$inst getName]]} {
    incr changed_cells
  }
}
utl::info FLW 933 "ECO legalized $new_cells new and $changed_cells changed cells, with [llength $locked] locked."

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
utl::info FLW 934 "ECO removed the wires of $rewired changed nets."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# ROUTE
# The route ends here or in further runs of flow/eco_reroute.tcl, which finish the stage.
source [file join [file dirname $eco_common] eco_route_end.tcl]
