if {![info exists report_stage]} { set report_stage 3_5_place_dp }
set report_file $::env(REPORTS_DIR)/lsu_$report_stage.txt
estimate_parasitics -placement

# CELLS AND UTILIZATION
# Taps count toward utilization, as sign-off counts it, but not toward the cell count.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set flops 0
set gates 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} { incr flops }
    if {[string match {ICG*} [$master getName]]} { incr gates }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# SLACK
# Path ends go stale once the search runs again, so the totals come first.
set worst_slack [sta::time_sta_ui [expr {min(0, [sta::worst_slack_cmd max])}]]
set total_negative_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# WORST PATHS
# The slow corner binds every setup path. Stages are the cells on the data path after the
# launching register or port. The second table leaves the ports out, for the RTL's own paths.
proc path_table {out title paths} {
  puts $out "\n$title"
  puts $out [format "%9s %6s  %-55s %s" slack_ps stages startpoint endpoint]
  set rows {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set launch [file dirname $start]
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]
          && [get_full_name [get_cells -of_objects $pin]] ne $launch} {
        incr stages
      }
    }
    lappend rows [list [get_property $path slack] $stages $start [get_full_name [get_property $path endpoint]]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts $out [format "%9.1f %6d  %-55s %s" {*}$row]
  }
}

set out [open $report_file w]
puts $out [format "stage %s: %d cells (%d flops, %d clock gates), cell area %.0f um2, utilization %.1f%%" \
  $report_stage $cells $flops $gates $cell_area $utilization]
puts $out [format "setup: WNS %.1f ps, TNS %.1f ps" $worst_slack $total_negative_slack]
puts $out [format "hold: worst slack %.1f ps" $worst_hold]
path_table $out "worst 20 paths" [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
path_table $out "worst 20 register-to-register paths" \
  [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 1 \
  > $::env(REPORTS_DIR)/lsu_${report_stage}_paths.txt
utl::info FLW 903 "Placement report in $report_file"
