proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# INPUTS
foreach name {SKEW_ODB SKEW_CORNER SKEW_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(SKEW_ODB)
set corner $::env(SKEW_CORNER)
set sdc_file [expr {[info exists ::env(SKEW_SDC)] ? $::env(SKEW_SDC) : "constraints/lsu_flow.sdc"}]
set spef_file [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
set target_ps [expr {[info exists ::env(SKEW_TARGET_PS)] ? $::env(SKEW_TARGET_PS) : 80}]
foreach file [list $odb_file $sdc_file {*}$spef_file {*}$::env(SKEW_LIBS)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# LIBRARIES AND DATABASE
suppress_message STA 1212
foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
read_db $odb_file

# HELD CLOCK GATES
# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, and leaves its
# registers without a clock arrival. Such enables are disconnected in memory only, which
# leaves the gate transparent as it is in silicon.
set held_gates {}
foreach gate [get_cells -filter "is_clock_gate" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {![get_property [$pin liberty_port] is_clock] && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gates [get_full_name $pin]
      [sta::sta_to_db_pin $pin] disconnect
    }
  }
}
if {[llength $held_gates]} {
  puts "note: [llength $held_gates] clock gate enables held at 1 were disconnected for the arrivals, first [lindex $held_gates 0]"
}

# CLOCKS
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# scan_mode 0 puts the register-port flops on clk_reg, as in functional mode. scan_enable stays
# free, because OpenSTA passes no rising edge through a group gate whose enable is held at 1.
set_case_analysis 0 [get_ports scan_mode]

# The skew is a property of the tree, so the arrivals are taken without the sign-off derates.
unset_timing_derate

# PARASITICS
if {$spef_file ne ""} {
  if {[file mtime $spef_file] < [file mtime $odb_file]} {
    stop "$spef_file is older than $odb_file"
  }
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "note: no extracted SPEF for the $corner corner, so the arrivals rest on estimated parasitics"
}

# SINKS
# Flop clock pins come from all_registers. The macros' write clocks have no clock-to-output arc,
# so all_registers leaves them out, and every macro clock pin is added from the library view.
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin flop]
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_clock]} {
      dict set sinks [get_full_name $pin] [list $pin macro]
    }
  }
}

# ARRIVALS
sta::find_timing_cmd 1
set arrivals {}
set counts [dict create flop 0 macro 0]
set other_clock {}
set unclocked {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {"clk" ni $clocks} {
    lappend other_clock $name
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [list [expr {[$path arrival] * 1e12}] $name $kind]
  dict incr counts $kind
}
if {[llength $arrivals] == 0} {
  stop "no clk sink with an arrival in $odb_file"
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + [lindex $arrival 0]}]
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# REPORT
puts "clock skew of clk at the $corner corner, database $odb_file"
puts "liberty: [join [lmap library $::env(SKEW_LIBS) {file tail $library}] { }]"
puts "parasitics: $parasitics"
puts [format "sinks: %d (%d flop clock pins, %d macro clock pins of %d macros), rising edge, arrivals without derates" \
  [llength $arrivals] [dict get $counts flop] [dict get $counts macro] $macro_count]
if {[llength $other_clock]} {
  puts "left out: [llength $other_clock] register clock pins that clk does not reach with scan_mode 0, first [lindex $other_clock 0]"
}
foreach kind {flop macro} {
  set selected [lsearch -all -inline -index 2 $arrivals $kind]
  if {[llength $selected]} {
    puts [format "  %-5s sinks: insertion delay %.1f to %.1f ps" $kind [lindex $selected 0 0] [lindex $selected end 0]]
  }
}
puts [format "insertion delay: min %.1f ps (%s), mean %.1f ps, max %.1f ps (%s)" \
  [lindex $earliest 0] [lindex $earliest 1] [expr {$total / [llength $arrivals]}] [lindex $latest 0] [lindex $latest 1]]
puts "earliest sinks:"
foreach arrival [lrange $arrivals 0 4] {
  puts [format "  %7.1f ps  %s" {*}[lrange $arrival 0 1]]
}
puts "latest sinks:"
foreach arrival [lreverse [lrange $arrivals end-4 end]] {
  puts [format "  %7.1f ps  %s" {*}[lrange $arrival 0 1]]
}
if {[llength $unclocked]} {
  puts "no arrival at [llength $unclocked] clk sinks, first [lindex $unclocked 0]"
}

# VERDICT
set verdict [expr {$skew <= $target_ps && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
puts [format "%s: clock skew %.1f ps at the %s corner (target at most %s ps), insertion delay %.1f to %.1f ps" \
  $verdict $skew $corner $target_ps [lindex $earliest 0] [lindex $latest 0]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
