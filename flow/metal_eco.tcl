set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]

# CHANGE FILE
# One line a pin: INSTANCE/PIN, the net it is on now (- for none), the net it moves to, and
# whether that net is existing or new. A name that the database lacks, or a pin that is not on the
# net the file gives, stops the stage before anything is changed.
set change_file $::env(METAL_ECO_FILE)
set file [open $change_file]
set lines [split [read $file] "\n"]
close $file
set changes {}
set new_nets {}
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "$change_file:$number: expected 4 tab-separated fields, found [llength $fields]"
  }
  lassign $fields pin from to state
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    error "$change_file:$number: the database has no instance for the pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "$change_file:$number: the database has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $from} {
    error "$change_file:$number: $pin is on $now, not on $from"
  }
  switch -- $state {
    existing {
      if {[$block findNet $to] eq "NULL"} {
        error "$change_file:$number: the database has no net $to"
      }
    }
    new {
      if {[$block findNet $to] ne "NULL"} {
        error "$change_file:$number: the net $to that the file makes is already in the database"
      }
      dict set new_nets $to 1
    }
    default {
      error "$change_file:$number: the last field is existing or new, not $state"
    }
  }
  lappend changes [list $iterm $from $to]
}
if {![llength $changes]} {
  error "$change_file holds no change"
}
utl::info FLW 950 "Metal ECO: [llength $changes] pins and [dict size $new_nets] new nets from $change_file."

# DONT_TOUCH
# The spares and their tie nets are dont_touch, which the database enforces on every connect and
# disconnect (ODB-0370). It is cleared on the cells and nets that the change uses, and set again
# once they are connected, so that no later repair resizes a spare that is now in use. The flow
# routes dont_touch nets as any other.
set released_cells {}
set released_nets {}
foreach change $changes {
  lassign $change iterm from to
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch] && $inst ni $released_cells} {
    $inst setDoNotTouch 0
    lappend released_cells $inst
  }
  foreach name [list $from $to] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $released_nets} {
      $net setDoNotTouch 0
      lappend released_nets $net
    }
  }
}
utl::info FLW 951 "Metal ECO: dont_touch cleared on [llength $released_cells] cells\
  ([join [lmap inst $released_cells { $inst getName }] {, }]) and [llength $released_nets] nets\
  ([join [lmap net $released_nets { $net getName }] {, }])."

# RECONNECTION
global_route -start_incremental
dict for {name _} $new_nets {
  odb::dbNet_create $block $name
}
set touched {}
foreach change $changes {
  lassign $change iterm from to
  if {$from ne "-"} {
    $iterm disconnect
    dict set touched $from 1
  }
  $iterm connect [$block findNet $to]
  dict set touched $to 1
  utl::info FLW 952 "Metal ECO: [$iterm getName] from $from to $to."
}
foreach inst $released_cells {
  $inst setDoNotTouch 1
}
foreach net $released_nets {
  $net setDoNotTouch 1
}

# The wires of every net that lost or gained a pin are removed, the spares' tie nets included,
# because their old wires still reach pins that are now on other nets.
set rewired 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 953 "Metal ECO: removed the wires of $rewired of the [dict size $touched] nets that the change touches."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_eco_congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# ROUTE
# The route ends here or in further runs of flow/metal_eco_reroute.tcl, which finish the stage.
source [file join [file dirname $eco_common] metal_eco_end.tcl]
