# Procedures that the ECO's two runs share (flow/eco.tcl and flow/eco_route.tcl).

proc report_timing {step} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 921 [format "ECO %s, %s: setup %.1f ps (TNS %.1f ns), hold %.1f ps (TNS %.1f ns)" $step $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  utl::info FLW 922 [format "ECO %s: %d setup and %d hold endpoints failing, %d slew violations, after %.1f min" \
    $step [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [llength [slew_violators]] \
    [expr {([clock seconds] - $::start_seconds) / 60.0}]]
}

# Pins over their slew limit, from the checker's own report
proc slew_violators {} {
  set report $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# CONSTRAINTS AND PARASITICS
# The port budgets and the test-control hold delay take the mean clock arrival, so the SDC is read
# on the placement estimate of the routed tree. Read on no parasitics, that arrival came out short
# and hold read -164 ps. The SPEF follows the SDC, because a set_load after read_spef is timed
# wrongly until the SPEF is read again. The mean arrival that the port budgets count from is then
# taken again on the extracted tree, as sign-off takes it, and the SPEF read once more after the
# SDC's loads. Nets that an edit changes later carry the placement estimate.
proc load_timing {spef} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source $::env(LSU_FLOW_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  foreach pass {1 2} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    if {$pass == 1} {
      source $::env(LSU_FLOW_SDC)
      set_propagated_clock [all_clocks]
    }
  }
}
