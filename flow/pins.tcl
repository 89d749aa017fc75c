set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]

# Ports in the order given, each pattern's bits in ascending order.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread ports evenly along one edge between two coordinates, on the layer's tracks.
proc place_along {names edge layer from to} {
  upvar die_width die_width die_height die_height
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height]; set size {0.024 0.5} }
      south { set location [list $position 0]; set size {0.024 0.5} }
      west  { set location [list 0 $position]; set size {0.5 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# NORTH EDGE
# Requests and commits feed the request register in the west block and the store queue in the
# west half of the strip. Results leave the align stage above the centre of the macro row.
set requests [ports_matching {commit_* req_valid req_ready req_store req_tag* req_size* req_signed req_addr* req_next_frame* req_data*}]
place_along $requests north M5 [expr {$core_left + 2}] [expr {$centre - 40}]
set responses [ports_matching {resp_valid resp_tag* resp_status* resp_data*}]
place_along $responses north M5 [expr {$centre - 36}] [expr {$centre + 36}]

# SOUTH EDGE
# Fills and evictions sit under the centre of the macro row, where the two eviction chains meet and
# the fill buffers reach every bank. Their M5 pins run north over the macros, which block M1 to M4
# only. Under the east block, the bus data crossed the row at the height of banks 5 and 7, where M6
# is the only east-west layer, and global routing overflowed there.
set bus_ports [ports_matching {fill_req_* fill_valid fill_credit fill_data* evict_valid evict_ready evict_last evict_addr* evict_data*}]
place_along $bus_ports south M5 [expr {$centre - 40}] [expr {$centre + 40}]

# WEST EDGE
# clk sits level with the strip, where most of its registers are.
set west_ports [ports_matching {reg_rdata* reg_ack reg_wdata* reg_addr* reg_write reg_req clk_reg rst_reg_n clk rst_n scan_mode scan_enable scan_in* scan_out*}]
place_along $west_ports west M4 [expr {$core_bottom + 1}] [expr {$core_top - 1}]

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
