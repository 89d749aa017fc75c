# LEAF BUFFERS
# The tree builder can leave a leaf buffer on the far side of a macro from its registers. In the
# third pass two leaves of the odd eviction words were driven from the channel west of bank 7 to
# flops east of it and read 182 ps of clock-pin slew at TT after routing. Every leaf buffer more
# than 10 um from the centre of its registers moves there, with its dummy loads, before the
# subtrees are balanced.
set design [ord::get_db_block]
set dbu [$design getDefUnits]
set moved_leaves 0
foreach inst [$design getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set registers {}
  set dummies {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      lappend registers $load
    } elseif {[string match clkload* [$load getName]]} {
      lappend dummies $load
    } else {
      set registers {}
      break
    }
  }
  if {![llength $registers]} continue
  set x 0
  set y 0
  foreach load $registers {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $registers]}]
  set y [expr {$y / [llength $registers]}]
  lassign [$inst getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) <= 10 * $dbu} continue
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr moved_leaves
}
detailed_placement
utl::info FLW 916 "Moved $moved_leaves leaf clock buffers to the centre of their registers."

# GATE ROOT BUFFERS
# A clock gate's output drives one root buffer, which the tree builder can leave far from the gate.
# In run r11-gate an ICGx1 drove its root buffer over 12 um of a bank channel, and its routed output
# slew came out at 141 ps at SS; its registers were clocked about 100 ps late, and 40 of the 50
# routed hold misses were on them, though the estimate at the tree had judged that subtree early.
# Every root buffer more than 4 um from its gate moves beside the gate, so that the gate's
# output net is short and the buffer drives the distance.
set moved_roots 0
foreach inst [$design getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} continue
  set root [lindex $loads 0]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$root getLocation] root_x root_y
  if {abs($gate_x - $root_x) + abs($gate_y - $root_y) <= 4 * $dbu} continue
  $root setLocation $gate_x $gate_y
  $root setPlacementStatus PLACED
  incr moved_roots
}
detailed_placement
utl::info FLW 919 "Moved $moved_roots gate root buffers beside their clock gates."

# SPARE FLOPS
# The tree builder can hang a lone spare flop on an upper net of its group's tree, beside the
# buffers, where the balancing below cannot delay it: in the first release 1.1 run one such flop
# arrived 42 ps before every other register. Each spare flop moves to the nearest leaf net under the
# same root, a net whose loads are all registers and dummy loads.
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaf_nets {}
foreach inst [$design getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
      set leaf 0
      break
    }
  }
  if {$leaf} { dict lappend leaf_nets [[tree_root $net] getName] [list $net {*}[$inst getLocation]] }
}
set moved_spares 0
foreach inst [$design getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set root [[tree_root [$clock getNet]] getName]
  if {![dict exists $leaf_nets $root]} { utl::error FLW 917 "No leaf net under $root for [$inst getName]." }
  lassign [$inst getLocation] x y
  set nearest [lindex [lsort -integer -index 1 [lmap entry [dict get $leaf_nets $root] {
    lassign $entry net net_x net_y
    list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]
  }]] 0 0]
  if {$nearest eq [$clock getNet]} continue
  $clock disconnect
  $clock connect $nearest
  incr moved_spares
}
utl::info FLW 918 "Moved $moved_spares spare flops to the nearest leaf net of their group's tree."

# LATENCY BALANCING
source [file join [file dirname [info script]] cts_balance.tcl]

# PORT BUDGETS ON THE BUILT TREE
# The interface constraints count from the mean clock arrival at the registers, which exists only
# once the tree is built, so the SDC is read again before the first repair on the tree.
set ::clock_tree_built 1
source $::env(LSU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SLEW AND CAPACITANCE ON THE BUILT TREE
# The flow repairs slew only at placement. On the built tree the scan-enable nets to the cloned
# clock gates read 570 ps of slew at the slow corner on the estimate, and 1.16 ns extracted. The
# helper keeps the flow's slew margin.
# The estimate still misjudges a dense net with many loads: in the fifth pass one scan-enable net of
# 79 store-queue flops in a 19 x 12 um box read 0.366 ns of slew at SS on its routed wires against
# 0.32 ns, where the estimate here had kept it under 0.288 ns. Every net is split to at most
# LSU_MAX_FANOUT loads before the slew repair.
set_max_fanout $::env(LSU_MAX_FANOUT) [current_design]
repair_design_helper

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at the fast corner on the same tree that closes
# setup at the slow one, with scan_enable free so that shift paths are repaired too.
# In the fourth pass the routed hold slack from scan_in to the first flop of a chain came out 14 to
# 34 ps below the estimate here, so those paths are repaired as if the inputs changed 30 ps early.
# The written SDC keeps the interface's budget.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_clock -min -30 $scan_inputs
repair_timing_helper
set_input_delay {*}$core_clock -min 0 $scan_inputs
detailed_placement
check_placement -verbose

set report_stage 4_cts
source [file dirname [info script]]/place_report.tcl
