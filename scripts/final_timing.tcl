proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
foreach name {TIMING_ODB TIMING_SDC TIMING_SPEF TIMING_CORNER TIMING_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(TIMING_ODB)
set spef_file $::env(TIMING_SPEF)
set corner $::env(TIMING_CORNER)
foreach file [list $odb_file $::env(TIMING_SDC) $spef_file {*}$::env(TIMING_LIBS)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {[file mtime $spef_file] < [file mtime $odb_file]} {
  stop "$spef_file is older than $odb_file"
}

# DESIGN AND PARASITICS
# One corner a run, so that this corner's SPEF and Liberty alone are loaded.
suppress_message STA 1212
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $odb_file
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file
report_parasitic_annotation

# SUMMARY
puts "final timing at the $corner corner, database $odb_file"
puts "parasitics: $spef_file"
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
puts [format "setup: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $setup_wns $setup_tns $setup_count]
puts [format "hold: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $hold_wns $hold_tns $hold_count]

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
