# Procedures that the ECO's runs share (flow/eco.tcl, flow/eco_route.tcl and flow/metal_eco.tcl).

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

# ROUTING
# Each detailed route of an ECO runs in an OpenROAD process of its own. The router keeps the markers
# of an earlier start in the block and writes them into the report of the next start in the same
# process: in run release-pass, 9 markers of a start that had stopped on DRT-1231 ended the report,
# though the written wires held none of them. A start that stops on a pin without an access point
# (DRT-1231) has the wires of that pin's net removed, and a route that leaves violations has the
# wires of the signal nets that the report names removed and routed globally again. Either way the
# database goes to the next process (flow/eco_reroute.tcl), ECO_ROUTE_ATTEMPTS stopped starts and
# ECO_RIPUP_ROUNDS rounds at most. The procedure returns 1 once the route is final.
proc route_once {route_args report next_odb} {
  set state_file [file rootname $next_odb].state
  lassign {0 0} restarts rounds
  if {[file exists $state_file]} {
    set file [open $state_file]
    lassign [read $file] restarts rounds
    close $file
  }
  file delete $next_odb

  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$restarts + 1 >= $::env(ECO_ROUTE_ATTEMPTS) || [llength $pins] == 0} {
      error $message
    }
    set cleared 0
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO cannot find the pin $pin that the router named"
      }
      if {[[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr cleared
      }
    }
    incr restarts
    utl::warn FLW 938 "ECO route start stopped on [expr {[llength $pins] / 2}] pins without an access point;\
      removed the wires of $cleared of their nets, routing again in a new process."
  } else {
    lassign [route_violations $report] count names
    if {$count == 0 || $rounds >= $::env(ECO_RIPUP_ROUNDS)} {
      if {$count > 0} { utl::warn FLW 945 "ECO route ends with $count violations on [llength $names] signal nets." }
      return 1
    }
    if {![llength $names]} {
      utl::warn FLW 943 "ECO route left $count violations on supply nets alone, which it does not route again."
      return 1
    }
    global_route -start_incremental
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
    incr rounds
    utl::warn FLW 944 "ECO route left $count violations; round $rounds removed the wires of the [llength $names] signal\
      nets they name ([join $names {, }]), routing again in a new process."
  }

  set file [open $state_file w]
  puts $file "$restarts $rounds"
  close $file
  write_db $next_odb
  return 0
}

# The signal nets that the router's report names, and the number of violations in it
proc route_violations {report} {
  if {![file exists $report]} { error "ECO cannot read the router's report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {line srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} { error "ECO cannot find the net $name that the router named" }
      if {![$net isSpecial]} { lappend names $name }
    }
  }
  return [list [regexp -all {violation type:} $text] [lsort -unique $names]]
}
