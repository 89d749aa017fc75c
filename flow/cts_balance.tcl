# The flow sources this file inside a procedure, and the procedures below share these globals.
global block delay_master chain_count sinks latest earliest children pins
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set window_ps 20.0

# BUILDER DELAY CHAINS
# The tree builder matches the mean arrival of each gated subtree from one timing snapshot and
# never times its delay chains again. Its chains are removed, and the subtrees are matched below
# on timing that is updated after every change.
set chains {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend chains [$inst getName] }
}
foreach name $chains {
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set upstream [$input getNet]
  set downstream [$output getNet]
  set loads {}
  foreach iterm [$downstream getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
}

# TIMING VIEW OF THE SKEW SCRIPT
# Arrivals are taken as scripts/clock_skew.tcl takes them: functional clock mux setting, no
# derates and the platform's clock wire estimate. The flow's own view is restored at the end.
source $::env(PLATFORM_DIR)/setRC.tcl
set_case_analysis 0 [get_ports scan_mode]
unset_timing_derate

# Latest rising clk arrival at a pin for each corner, from the corner named in each path's tag.
# Data tags are left out: with scan_mode free, its input delay reaches the register-port flops
# through the clock mux.
proc arrivals_ps {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set times [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 3] ne "clk" || [lindex $tag 4] ne "^" || ![string match "*(clock prop)*" $tag]} continue
    set time [expr {[$path arrival] * 1e12}]
    set corner [lindex $tag 1]
    if {![dict exists $times $corner] || [dict get $times $corner] < $time} { dict set times $corner $time }
  }
  $paths finish
  if {[dict size $times] != 2} { return "" }
  return [list [dict get $times slow] [dict get $times fast]]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Sinks counted by the skew script, and the latest and earliest arrival under every clock cell.
# Every value lists the SS and the FF figure.
proc merge {key name times} {
  upvar $key values
  if {![dict exists $values $name]} {
    dict set values $name $times
    return
  }
  set compare [expr {$key eq "latest" ? "max" : "min"}]
  dict set values $name [lmap old [dict get $values $name] new $times { tcl::mathfunc::$compare $old $new }]
}

proc survey {} {
  global block sinks latest earliest children pins
  set latest [dict create]
  set earliest [dict create]
  set children [dict create]
  set pins [dict create]
  set visited [dict create]
  set stack [list [list [[$block findBTerm clk] getNet] ""]]
  set order {}
  set reached {}
  while {[llength $stack]} {
    lassign [lindex $stack end] net parent
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [$iterm getName]
      if {[dict exists $sinks $name]} {
        if {$parent ne ""} { lappend reached $iterm $parent }
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      set output [clock_output [$iterm getInst]]
      if {$output eq ""} continue
      dict set pins $name $iterm
      dict lappend children $parent $name
      lappend order [list $name $parent]
      lappend stack [list [$output getNet] $name]
    }
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  foreach {iterm parent} $reached {
    set times [arrivals_ps $iterm]
    if {$times eq ""} continue
    merge latest $parent $times
    merge earliest $parent $times
  }
  foreach entry [lreverse $order] {
    lassign $entry name parent
    if {$parent eq "" || ![dict exists $latest $name]} continue
    merge latest $parent [dict get $latest $name]
    merge earliest $parent [dict get $earliest $name]
  }
  set span {}
  foreach corner {0 1} {
    set first [tcl::mathfunc::min {*}[lmap times [dict values $earliest] { lindex $times $corner }]]
    set last [tcl::mathfunc::max {*}[lmap times [dict values $latest] { lindex $times $corner }]]
    lappend span $first $last
  }
  return $span
}

set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  if {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    dict set sinks [[sta::sta_to_db_pin $pin] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} { dict set sinks [$iterm getName] 1 }
  }
}

# DELAY CHAINS
# A chain stands in front of the clock input of one cell and grows or shrinks at its far end.
set chain_count 0
proc chain_end {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal] && [string match skew_delay_* [[$pin getInst] getName]]} { return [$pin getInst] }
  }
  return ""
}

proc grow {iterm count} {
  global block delay_master chain_count
  set location [[$iterm getInst] getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name skew_delay_[incr chain_count]
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

proc shrink {iterm count} {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [chain_end $iterm]
    if {$buffer eq ""} { return $index }
    set upstream [[$buffer findITerm A] getNet]
    set net [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $upstream
  }
  return $count
}

# BALANCING
# Top down: a cell whose whole subtree ends earlier than the latest sink by more than the window at
# both corners gets a chain in front of it, and the cells below it are then judged with that delay
# counted. The chain's buffers scale more from FF to SS than the tree's wires and large buffers,
# so its length is the one that leaves the smaller worst error of the two corners. Each pass times
# the tree again and corrects every chain by whole buffers.
proc chain_length {shorts least} {
  global step_ps
  set counts [lmap short $shorts step $step_ps { expr {$short / $step} }]
  set low [expr {max($least, int(floor([tcl::mathfunc::min {*}$counts])) - 1)}]
  set high [expr {max($low, int(ceil([tcl::mathfunc::max {*}$counts])) + 1)}]
  set best 0
  set best_error ""
  for {set count $low} {$count <= $high} {incr count} {
    set error [tcl::mathfunc::max {*}[lmap short $shorts step $step_ps { expr {abs($short - $count * $step)} }]]
    if {$best_error eq "" || $error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

proc report_span {span} {
  lassign $span slow_first slow_last fast_first fast_last
  return [format "skew %.1f ps at SS (%.1f to %.1f ps) and %.1f ps at FF (%.1f to %.1f ps)" \
    [expr {$slow_last - $slow_first}] $slow_first $slow_last [expr {$fast_last - $fast_first}] $fast_first $fast_last]
}

global step_ps
set step_ps {20.0 11.0} ;# BUFx2 in a chain at SS and FF
set span [survey]
set targets [lmap index {1 3} { lindex $span $index }]
utl::info FLW 910 "Removed [llength $chains] builder delay buffers, [report_span $span] before balancing."

# REGISTER-PORT CLOCK MUX
# The register-port flops take clk through the clock mux under a leaf of group 0's tree, and then
# through a gate and two buffer levels of their own. Left out of the balancing, they came out
# 86 ps after the mean arrival at SS, beyond the port skew limit (5% of the period). They join the
# sinks here with their clk arrival through the mux, as in capture and shift, and the mux input
# moves up group 0's tree to the deepest net from which they arrive early at both corners. The
# passes below then chain the mux like any early subtree. The mux never moves onto the group
# gate's own output: the gate is an ICGx1 at the group's centre, and the 47 um to the mux at the
# west edge gave its output 217 ps of slew and made every register of group 0 70 ps late. The
# targets are taken again after the move, in case the mux flops are then the latest sinks.
unset_case_analysis [get_ports scan_mode]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [[sta::sta_to_db_pin $pin] getName] 1
}
set group_gate [$block findInst u_test_clock.u_group0_gate.u_icg]
set mux_input ""
foreach inst [$block getInsts] {
  if {![string match u_reg_clock_mux.* [$inst getName]] || ![string match AO* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set path [list [$iterm getNet]]
    set driver [clock_driver [$iterm getNet]]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend path [[$driver findITerm A] getNet]
      set driver [clock_driver [lindex $path end]]
    }
    if {$driver eq $group_gate} {
      set mux_input $iterm
      set mux_path $path
    }
  }
}
set span [survey]
if {$mux_input eq "" || ![dict exists $latest [$mux_input getName]]} {
  utl::error FLW 914 "No register-port clock mux with timed flops under group 0's tree."
}

set mux_latest [dict get $latest [$mux_input getName]]
set taps [list [list [lindex $mux_path 0] [arrivals_ps $mux_input]]]
foreach net [lrange $mux_path 1 end] previous [lrange $mux_path 0 end-1] {
  lappend taps [list $net [arrivals_ps [[clock_driver $previous] findITerm A]]]
}
set level 0
set moved $mux_latest
foreach tap [lrange $taps 1 end-1] {
  incr level
  set moved [lmap time $mux_latest leaf [lindex $taps 0 1] here [lindex $tap 1] { expr {$time - $leaf + $here} }]
  if {[tcl::mathfunc::max {*}[lmap time $moved target $targets { expr {$time - $target + $window_ps} }]] < 0} break
}
if {$level > 0} {
  $mux_input disconnect
  $mux_input connect [lindex $taps $level 0]
}
utl::info FLW 915 [format "Register-port clock mux input moved up %d of %d levels, to %s, its flops from %.1f / %.1f ps to about %.1f / %.1f ps at SS / FF." \
  $level [expr {[llength $taps] - 2}] [[lindex $taps $level 0] getName] {*}$mux_latest {*}$moved]
set span [survey]
set targets [lmap index {1 3} { lindex $span $index }]
set chained [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  set queue [lmap name [dict get $children ""] { list $name {0.0 0.0} }]
  set added 0
  set taken 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] name pending
    set queue [lrange $queue 1 end]
    if {![dict exists $latest $name]} continue
    set below [expr {[dict exists $children $name] ? [dict get $children $name] : {}}]
    set shorts [lmap target $targets time [dict get $latest $name] delay $pending {
      expr {$target - $window_ps / 2 - $time - $delay}
    }]
    set early [expr {[tcl::mathfunc::min {*}$shorts] > $window_ps / 2}]
    if {![string match skew_delay_* $name] && ([dict exists $chained $name] || $early)} {
      set iterm [dict get $pins $name]
      set least [expr {[dict exists $chained $name] ? -1000 : 0}]
      set count 0
      if {[tcl::mathfunc::max {*}[lmap short $shorts { expr {abs($short)} }]] > $window_ps / 2} {
        set count [chain_length $shorts $least]
      }
      if {$count > 0} {
        grow $iterm $count
        incr added $count
        dict set chained $name 1
      } elseif {$count < 0} {
        set count [expr {-[shrink $iterm [expr {-$count}]]}]
        incr taken [expr {-$count}]
      }
      set pending [lmap delay $pending step $step_ps { expr {$delay + $count * $step} }]
    }
    foreach child $below { lappend queue [list $child $pending] }
  }
  detailed_placement
  set span [survey]
  utl::info FLW 911 "Balancing pass $pass: $added delay buffers added, $taken removed, [report_span $span]."
  if {$added == 0 && $taken == 0} break
}
set total 0
foreach inst [$block getInsts] {
  if {[string match skew_delay_* [$inst getName]]} { incr total }
}
set ends 0
dict for {name flag} $chained {
  if {[chain_end [dict get $pins $name]] ne ""} { incr ends }
}
utl::info FLW 912 "$total delay buffers in $ends chains."

# FLOW TIMING VIEW
# The flow's own wire estimates come back before the repair, which must see the routed loads.
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
