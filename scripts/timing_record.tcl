proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
foreach name {RECORD_ODB RECORD_SDC RECORD_SPEF RECORD_MODE RECORD_CORNER RECORD_LIBS RECORD_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(RECORD_ODB)
set sdc_file $::env(RECORD_SDC)
set spef_file $::env(RECORD_SPEF)
set mode $::env(RECORD_MODE)
set corner $::env(RECORD_CORNER)
set record_file $::env(RECORD_FILE)
set endpoint_count [expr {[info exists ::env(RECORD_ENDPOINTS)] ? $::env(RECORD_ENDPOINTS) : 0}]
foreach file [list $odb_file $sdc_file $spef_file {*}$::env(RECORD_LIBS)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {[file mtime $spef_file] < [file mtime $odb_file]} {
  stop "$spef_file is older than $odb_file"
}
set_thread_count 2

# LIBRARIES
# OpenSTA turns off the unconditioned rising arc of a clock gate once one of its conditional arcs
# holds by constants, so a gate whose enable or scan enable is tied to 1 in a mode stops the clock.
# Sign-off times the gates with the condition of their first falling arc removed, and so does this
# run, on copies of the sequential libraries that are deleted once read.
suppress_message STA 1212
set copies [file rootname $record_file].liberty
file mkdir $copies
foreach library $::env(RECORD_LIBS) {
  if {![string match *_SEQ_* [file tail $library]]} {
    read_liberty $library
    continue
  }
  set input [open $library]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $input
  }
  set text [read $input]
  close $input
  set removed [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$removed == 0 && [string match {*clock_gating_integrated_cell*} $text]} {
    stop "no clock gate condition to remove in $library"
  }
  set copy [file join $copies [file rootname [file tail [string map {.gz {}} $library]]].lib]
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  read_liberty $copy
  puts "liberty: [file tail $library], condition removed from $removed clock gate arcs"
}
file delete -force $copies

# DESIGN, CONSTRAINTS AND PARASITICS
# The SDC sets the port budgets from the mean clock arrival of the built tree, which needs the
# parasitics, so the SPEF is read before it. It is read again after the SDC, because a load set
# after the parasitics is timed wrongly until they are read once more.
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file
report_parasitic_annotation

# PATH DETAILS
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return macro
  }
  if {[get_property $instance is_clock_gate]} {
    return clock_gate
  }
  return register
}

# The launch edge at the clock pin of the register or macro that drives the startpoint, from the
# arrivals of the startpoint's own clock, late for setup and early for hold.
proc launch_arrival {end side} {
  set start [lindex [get_property $end points] 0]
  set start_pin [$start pin]
  if {[$start_pin is_top_level_port]} {
    return {- - -}
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$start tag] -> clock mark]} {
    return {- - -}
  }
  set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set edges [[lindex [$start_pin vertices] 0] in_edge_iterator]
  set clock_pin ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  if {$clock_pin eq ""} {
    return {- - -}
  }
  set arrival ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> path_clock path_mark]} {
      continue
    }
    if {$path_clock ne $clock || $path_mark ne $mark} {
      continue
    }
    set time [$path arrival]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  if {$arrival eq ""} {
    return [list - [get_full_name $clock_pin] -]
  }
  set latency [expr {$arrival - [[sta::find_clock $clock] time $clock_edge]}]
  return [list [ps $latency] [get_full_name $clock_pin] [ps $arrival]]
}

proc capture_arrival {end} {
  set path [$end target_clk_path]
  if {$path eq "NULL" || $path eq ""} {
    return {- -}
  }
  return [list [ps [expr {[$path arrival] - [[$end target_clk_edge] time]}]] [get_full_name [$path pin]]]
}

proc reconvergence {end} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 4
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    return [format %.3f [expr {abs($credit)}]]
  }
  return 0.000
}

# Each point's increment is a cell delay at an output pin and a wire delay at an input pin. The
# first point's increment is clock to output when a register or macro launches the path.
proc largest_delays {end launch} {
  set cell {0 - -}
  set wire {0 - -}
  set previous ""
  foreach point [get_property $end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous eq ""} {
      set previous $arrival
      if {$launch eq "-"} {
        continue
      }
      set delay [expr {$arrival * 1e12 - $launch}]
    } else {
      set delay [expr {($arrival - $previous) * 1e12}]
      set previous $arrival
    }
    set output [expr {[$pin is_top_level_port] ? [sta::pin_direction $pin] eq "input" : [sta::pin_direction $pin] eq "output"}]
    if {$output && $delay > [lindex $cell 0]} {
      set instance [$pin instance]
      set cell [list $delay [get_full_name $instance] [get_property $instance ref_name]]
    } elseif {!$output && $delay > [lindex $wire 0]} {
      set wire [list $delay [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]]
    }
  }
  return [list [format %.3f [lindex $cell 0]] {*}[lrange $cell 1 end] [format %.3f [lindex $wire 0]] {*}[lrange $wire 1 end]]
}

proc worst_end {side} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    stop "no $side path in mode $::mode at $::corner"
  }
  return $worst
}

proc path_lines {end side} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  lassign [launch_arrival $end $side] launch launch_pin launch_time
  lassign [capture_arrival $end] capture capture_pin
  lassign [largest_delays $end $launch_time] cell_delay cell_name cell_type net_delay net_name net_sink
  set lines {}
  lappend lines "slack [ps [$end slack]]"
  lappend lines "check [$end check_role] [get_name [get_property $end endpoint_clock]]"
  lappend lines "start [get_full_name $start] [pin_kind $start]"
  lappend lines "end [get_full_name $finish] [pin_kind $finish]"
  lappend lines "launch $launch $launch_pin"
  lappend lines "capture $capture $capture_pin"
  lappend lines "crpr [reconvergence $end]"
  lappend lines "cell $cell_delay $cell_name $cell_type"
  lappend lines "net $net_delay $net_name $net_sink"
  return $lines
}

# WORST PATHS
set record {}
lappend record "record lsu mode $mode corner $corner"
lappend record "database $odb_file"
lappend record "parasitics $spef_file"
lappend record "constraints $sdc_file"
set reports [file rootname $record_file].rpt
foreach {side check} {max SETUP min HOLD} {
  set slack [sta::worst_slack_cmd $side]
  set worst [worst_end $side]
  if {abs([$worst slack] - $slack) > 1e-15} {
    stop "the worst $side path ([ps [$worst slack]] ps) is not the design's worst slack ([ps $slack] ps)"
  }
  lappend record "" $check {*}[path_lines $worst $side]
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {input_pin net} -digits 3 \
    [expr {$side eq "max" ? ">" : ">>"}] $reports
}

# WORST SETUP ENDPOINTS
# Each path group gives its own worst endpoints, and an endpoint in two groups counts once, at its
# worse slack.
if {$endpoint_count > 0} {
  set ends {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 \
      -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $ends $name] || [$end slack] < [[dict get $ends $name] slack]} {
      dict set ends $name $end
    }
  }
  set ranked [lsort -real -index 1 [lmap {name end} $ends { list $name [$end slack] }]]
  if {[llength $ranked] < $endpoint_count} {
    stop "only [llength $ranked] setup endpoints in mode $mode at $corner"
  }
  lappend record "" ENDPOINTS
  set rank 0
  foreach entry [lrange $ranked 0 [expr {$endpoint_count - 1}]] {
    set end [dict get $ends [lindex $entry 0]]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    lassign [launch_arrival $end max] launch
    lassign [capture_arrival $end] capture
    lappend record [join [list endpoint [incr rank] [ps [$end slack]] [get_full_name $finish] [pin_kind $finish] \
      [get_full_name $start] [pin_kind $start] $launch $capture [reconvergence $end]]]
  }
}

# PATHS THROUGH CHANGED NETS
# The worst setup and hold path through each net that a metal-only change made or rewired. A net
# that the database lacks stops the run. One with no timed path through it, such as a net that the
# mode's case analysis holds constant, is recorded with dashes.
if {[info exists ::env(RECORD_THROUGH)] && [string trim $::env(RECORD_THROUGH)] ne ""} {
  lappend record "" THROUGH
  foreach name $::env(RECORD_THROUGH) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      stop "no net $name in the database"
    }
    set line [list through $name]
    foreach side {max min} {
      set ends [sta::find_timing_paths -through $net -path_delay $side -group_path_count 1 -sort_by_slack]
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        lappend line [expr {$side eq "max" ? "setup" : "hold"}] - - -
        continue
      }
      lappend line [expr {$side eq "max" ? "setup" : "hold"}] [ps [$worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    }
    lappend record [join $line]
  }
}

# RECORD
# The record is written under its own name only when complete, so that a failed run leaves none.
lappend record "" END
set output [open $record_file.partial w]
puts $output [join $record \n]
close $output
file rename -force $record_file.partial $record_file
puts [join $record \n]
