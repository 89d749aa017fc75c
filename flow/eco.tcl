set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]

# EXTRACTED PARASITICS
# flow/eco_extract.tcl extracts in a run of its own, because extraction drops the router's patches
# from the database. In the fifth pass an ECO that extracted and then wrote its database left
# 14,697 M2 minimum-area and 8,631 corner-spacing violations for sign-off's routing check.
set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_3_fillcell.odb]} {
  error "ECO needs $spef extracted from 5_3_fillcell.odb"
}
load_timing $spef
report_timing routed

# THRESHOLD SWAPS
# This run changes only threshold flavours. The flavours of a cell share its footprint and pins, so
# the routed wires stay as they are and the parasitics stay valid. What the swaps cannot mend gets
# new cells in a second run (flow/eco_route.tcl), which is off unless ECO_ROUTE = 1.
set flavours {SL L R}
proc twin {inst step} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set name $stem[lindex $::flavours $index]
  # The flops are on the dont-use list only to keep synthesis and the resizer off them.
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq "" || ([get_property $cell dont_use] && ![regexp {^(SDF|DFF)} $name])} { return "" }
  return [[ord::get_db] findMaster $name]
}

proc swappable {inst} {
  if {[regexp {^(ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} [[$inst getMaster] getName]]} { return 0 }
  if {[regexp {^(clkbuf|clkload|skew_delay)} [$inst getName]]} { return 0 }
  return 1
}

set swaps {}
proc swap {inst master} {
  dict set ::swaps [$inst getName] [list [[$inst getMaster] getName] [$master getName]]
  $inst swapMaster $master
}

# CLOCK SKEW
# The tree was balanced on the placement estimate (flow/cts_balance.tcl), and its routed wires
# spread the arrivals further: the fifth pass read 48.4 ps at SS after the tree and 98.7 ps on the
# extracted final database. On the extracted tree, the buffers on the clock path of the latest sink
# take a faster flavour and those on the path of the earliest a slower one, one cell at a time,
# nearest the sink first. A swap is kept only if the spread at SS falls (or, on a tie, if the sink
# moves toward the others). The sinks are those of
# scripts/clock_skew.tcl: every flop clock pin that clk reaches with scan_mode at 0, and every macro
# clock pin. The data paths that the new arrivals change are repaired by the phases below.
set_case_analysis 0 [get_ports scan_mode]
set skew_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    lappend skew_sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [$pin liberty_port] ne "NULL" && [get_property [$pin liberty_port] is_clock]} {
      lappend skew_sinks $pin
    }
  }
}

proc clock_arrivals {} {
  sta::find_timing_cmd 0
  set arrivals {}
  foreach pin $::skew_sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    lappend arrivals [list [expr {[$path arrival] * 1e12}] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

# The buffers and inverters on a sink's clock path, nearest the sink first
proc clock_cells {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set cells {}
  foreach point [$path pins] {
    if {[get_property $point is_port] || [get_property $point direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point]]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set cells [linsert $cells 0 $inst]
    }
  }
  return $cells
}

set arrivals [clock_arrivals]
set skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
utl::info FLW 936 [format "ECO clock skew at SS %.1f ps over %d sinks before the clock swaps." $skew [llength $arrivals]]
set tried {}
set clock_swaps 0
for {set iteration 0} {$iteration < $::env(ECO_SKEW_ITERATIONS) && $skew > $::env(ECO_SKEW_TARGET)} {incr iteration} {
  set kept 0
  foreach {end step} {end -1 0 1} {
    lassign [lindex $arrivals $end] before sink
    foreach inst [clock_cells $sink] {
      if {[dict exists $tried [$inst getName]]} continue
      dict set tried [$inst getName] 1
      set master [twin $inst $step]
      if {$master eq ""} continue
      set original [$inst getMaster]
      swap $inst $master
      set trial [clock_arrivals]
      set trial_skew [expr {[lindex $trial end 0] - [lindex $trial 0 0]}]
      # A swap is kept if the spread falls, or if it stays and the sink moves by more than half
      # a picosecond toward the others, as when two leaves tie for the latest arrival.
      set after [lindex [lsearch -inline -index 1 $trial $sink] 0]
      set moved [expr {($before - $after) * -$step}]
      if {$trial_skew < $skew - 0.05 || ($trial_skew <= $skew + 0.01 && $moved > 0.5)} {
        set arrivals $trial
        set skew $trial_skew
        set kept 1
        incr clock_swaps
        break
      }
      $inst swapMaster $original
      dict unset swaps [$inst getName]
    }
    if {$kept} break
  }
  if {!$kept} break
}
set arrivals [clock_arrivals]
utl::info FLW 937 [format "ECO clock skew at SS %.1f ps after %d clock swaps in %d iterations, %.1f to %.1f ps." \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}] $clock_swaps $iteration [lindex $arrivals 0 0] [lindex $arrivals end 0]]
unset_case_analysis [get_ports scan_mode]
sta::delays_invalid
report_timing clock

# SLEW
# A driver over the limit takes the next faster flavour. A buffer already at the fastest one passes
# the swap to the buffer that drives it, whose slew it inherits.
proc faster_driver {inst} {
  for {set depth 0} {$depth < 3} {incr depth} {
    if {![swappable $inst]} { return "" }
    set master [twin $inst -1]
    if {$master ne ""} { return [list $inst $master] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set inst ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq ""} { return "" }
  }
  return ""
}

set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set changed {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} { error "ECO cannot find the slew pin $name" }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set found [faster_driver [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
      if {$found eq "" || [dict exists $changed [[lindex $found 0] getName]]} continue
      swap {*}$found
      dict set changed [[lindex $found 0] getName] 1
      incr slew_swaps
    }
  }
  if {![dict size $changed]} break
}
utl::info FLW 925 "ECO swapped $slew_swaps drivers to a faster flavour for slew."

# The worst-slack figures read after swapMaster came out stale (setup -1,503 ps at SS, with no
# failing endpoint), so every delay is computed again before a report.
sta::delays_invalid
report_timing slew

# SETUP
# On the worst setup path, the cell with the most hold slack at its pins takes the next faster
# flavour, and a swap that leaves less than the hold margin at any pin of the cell is undone.
proc hold_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

proc worst_path {delay margin exhausted} {
  foreach failing [find_timing_paths -path_delay $delay -sort_by_slack -endpoint_path_count 1 \
      -group_path_count [expr {[llength $exhausted] + 1}] -slack_max $margin] {
    if {[get_full_name [get_property $failing endpoint]] ni $exhausted} { return $failing }
  }
  return ""
}

set tried {}
set exhausted {}
set setup_swaps 0
for {set iteration 0} {$iteration < $::env(ECO_SETUP_ITERATIONS)} {incr iteration} {
  set path [worst_path max $::env(ECO_SETUP_MARGIN) $exhausted]
  if {$path eq ""} break
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $tried [$inst getName]] || ![swappable $inst]} continue
    set master [twin $inst -1]
    if {$master eq ""} continue
    lappend candidates [list [hold_slack [get_cells -of_objects $pin]] $inst $master $pin]
  }
  if {![llength $candidates]} {
    set endpoint [get_full_name [get_property $path endpoint]]
    utl::warn FLW 928 "ECO found no cell left to swap on the setup path to $endpoint."
    lappend exhausted $endpoint
    continue
  }
  lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] slack inst master pin
  set original [$inst getMaster]
  dict set tried [$inst getName] 1
  swap $inst $master
  if {[hold_slack [get_cells -of_objects $pin]] < $::env(ECO_HOLD_MARGIN)} {
    $inst swapMaster $original
    dict unset swaps [$inst getName]
    continue
  }
  incr setup_swaps
}
utl::info FLW 929 "ECO swapped $setup_swaps cells to a faster flavour for setup in $iteration iterations."
sta::delays_invalid
report_timing setup

# HOLD
# On the worst hold path, the cell with the most setup slack at its output takes the next slower
# flavour. The launching flop counts too, since a scan hop often has only hold buffers, which are
# already of the slowest flavour. A swap that leaves less setup slack than the margin at any pin of
# the cell is undone, and that cell is not tried again. Slacks are in ps.
proc setup_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set tried {}
set exhausted {}
set hold_swaps 0
for {set iteration 0} {$iteration < $::env(ECO_HOLD_ITERATIONS)} {incr iteration} {
  set path [worst_path min $hold_margin $exhausted]
  if {$path eq ""} break
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $tried [$inst getName]] || ![swappable $inst]} continue
    set master [twin $inst 1]
    if {$master eq ""} continue
    lappend candidates [list [setup_slack [get_cells -of_objects $pin]] $inst $master $pin]
  }
  if {![llength $candidates]} {
    set endpoint [get_full_name [get_property $path endpoint]]
    utl::warn FLW 926 "ECO found no cell left to swap on the hold path to $endpoint."
    lappend exhausted $endpoint
    continue
  }
  lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] slack inst master pin
  set original [$inst getMaster]
  dict set tried [$inst getName] 1
  swap $inst $master
  if {[setup_slack [get_cells -of_objects $pin]] < $setup_margin} {
    $inst swapMaster $original
    dict unset swaps [$inst getName]
    continue
  }
  incr hold_swaps
}
utl::info FLW 927 "ECO swapped $hold_swaps cells to a slower flavour for hold in $iteration iterations."
sta::delays_invalid
report_timing hold

set file [open $::env(REPORTS_DIR)/5_4_eco_swaps.txt w]
dict for {name change} $swaps {
  puts $file "$name [join $change { -> }]"
}
close $file

# DATABASE
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
