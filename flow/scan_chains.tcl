set block [ord::get_db_block]
set chains_per_group 4

proc chain_is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# The shift group of a clock net: the group gate it comes from, through buffers, functional clock
# gates and the register-port clock mux. The other inputs of the mux come from ports, not gates.
proc clock_group {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} { return "" }
  if {[info exists ::clock_group_of($net)]} { return $::clock_group_of($net) }
  set ::clock_group_of($net) [clock_group_traced $net $depth]
  return $::clock_group_of($net)
}

proc clock_group_traced {net depth} {
  set output [chain_driver $net]
  if {$output eq ""} { return "" }
  set inst [$output getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_test_clock\.u_group(\d)_gate\.} [$inst getName] -> group]} { return $group }
  if {[string match ICG* $master]} { return [clock_group [[$inst findITerm CLK] getNet] [incr depth]] }
  if {[regexp {^(SDF|DFF)} $master]} { return "" }
  set groups {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set group [clock_group [$iterm getNet] [expr {$depth + 1}]]
    if {$group ne ""} { lappend groups $group }
  }
  if {[llength [lsort -unique $groups]] == 1} { return [lindex $groups 0] }
  return ""
}

# Flops whose D pins a QN net reaches through buffers and inverters alone.
proc next_stage {qn_net} {
  set found {}
  set nets [list $qn_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend found $inst
      } elseif {[chain_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

# SCAN FLOPS BY GROUP
array unset ::clock_group_of
set members {0 {} 1 {} 2 {} 3 {}}
set lost {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match u_test_clock.* [$inst getName]]} continue
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group eq ""} {
    lappend lost [$inst getName]
  } else {
    dict lappend members $group $inst
  }
}
if {[llength $lost]} { error "[llength $lost] scan flops trace to no group gate, first [lindex $lost 0]" }

# ORDER
# Each group is cut into four slabs of equal count by y, north first. A chain runs through its slab
# in bands along x, alternately east and west, with an even band count so that both ends lie on the
# west side of the group, toward the scan ports.
set chains {}
foreach group {0 1 2 3} {
  set flops [lmap inst [dict get $members $group] { list $inst {*}[centre $inst] }]
  set flops [lsort -integer -decreasing -index 2 $flops]
  set count [llength $flops]
  for {set slab 0} {$slab < $chains_per_group} {incr slab} {
    set part [lrange $flops [expr {$slab * $count / $chains_per_group}] [expr {($slab + 1) * $count / $chains_per_group - 1}]]
    set xs [lmap flop $part { lindex $flop 1 }]
    set ys [lmap flop $part { lindex $flop 2 }]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set top [tcl::mathfunc::max {*}$ys]
    set height [expr {max(1, $top - [tcl::mathfunc::min {*}$ys])}]
    set pitch [expr {sqrt(double($width) * $height / [llength $part])}]
    set bands [expr {max(2, 2 * round($height / (4.0 * $pitch)))}]
    set band_height [expr {double($height + 1) / $bands}]

    set order {}
    foreach flop $part {
      lassign $flop inst x y
      set band [expr {min($bands - 1, int(($top - $y) / $band_height))}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend order [list $inst $band $key $y]
    }
    set order [lsort -integer -index 2 $order]
    set order [lsort -integer -index 1 $order]
    lappend chains [list $group [lmap entry $order { lindex $entry 0 }]]
  }
}

# SYNCHRONIZER FIRST STAGES
# A first stage goes right ahead of its second stage when both are in one chain, so that its
# output reaches nothing else, and never stands at either end of a chain, where a crossing check
# would see it drive a port or be driven by one.
set index 0
foreach entry $chains {
  lassign $entry group flops
  foreach inst $flops {
    if {![regexp {_sync\.stage1\M} [$inst getName]]} continue
    set flops [lsearch -all -inline -not -exact $flops $inst]
    set second [next_stage [[$inst findITerm QN] getNet]]
    set position [expr {[llength $second] == 1 ? [lsearch -exact $flops [lindex $second 0]] : -1}]
    if {$position < 0} {
      set position [lsearch -exact [lindex $entry 1] $inst]
      set position [expr {min(max($position, 1), [llength $flops] - 1)}]
      set flops [linsert $flops $position $inst]
    } elseif {$position == 0} {
      # second stage at the head: its successor moves ahead of the pair
      set flops [linsert [lreplace $flops 1 1] 0 [lindex $flops 1] $inst]
    } else {
      set flops [linsert $flops $position $inst]
    }
  }
  lset chains $index [list $group $flops]
  incr index
}

# REGISTER-PORT FLOPS AT CHAIN ENDS
# The register-port flops run on clk_reg in func, and the scan ports are timed against clk, so
# neither end of a chain is one of them. The nearest plain flop inward takes the end instead.
proc movable_end {inst} {
  set name [$inst getName]
  return [expr {![regexp {^u_(regport|reg_reset_sync)\.} $name] && ![regexp {_sync\.} $name]}]
}

set index 0
foreach entry $chains {
  lassign $entry group flops
  set last [expr {[llength $flops] - 1}]
  if {![movable_end [lindex $flops $last]]} {
    set k $last
    while {$k > 0 && ![movable_end [lindex $flops $k]]} { incr k -1 }
    set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
  }
  if {![movable_end [lindex $flops 0]]} {
    set k 0
    while {$k < $last && ![movable_end [lindex $flops $k]]} { incr k }
    set flops [concat [list [lindex $flops $k]] [lreplace $flops $k $k]]
  }
  lset chains $index [list $group $flops]
  incr index
}

# STITCH
# scan_in[c] feeds the first SI, each QN the next SI, and the last QN drives scan_out[c] in place
# of the constant that synthesis left on the port. The flow buffers the ports before global
# placement, while scan_in has no load and scan_out still carries that constant, so each scan port
# gets a buffer here, placed beside its pin. Without it, scan_in[9] of the fourth pass reached its
# first flop with no buffer between, and sign-off's port-buffer item failed.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::scan_port_core [$block getCoreArea]

proc place_beside {buffer port} {
  set pin [$port getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$::scan_port_core xMin]), [$::scan_port_core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$::scan_port_core yMin]), [$::scan_port_core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set index 0
foreach entry $chains {
  lassign $entry group flops
  set port [$block findBTerm "scan_in\[$index\]"]
  if {[llength [[$port getNet] getITerms]]} { error "scan_in\[$index\] already has a load before stitching" }
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect $previous
  place_beside $buffer $port
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set constant [$port getNet]
  $port disconnect
  set drivers [lmap iterm [$constant getITerms] { $iterm getInst }]
  if {![llength [$constant getBTerms]] && [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $constant
  }
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_buffered_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
  place_beside $buffer $port
  incr index
}

# SCAN DEFINITION
# Chain order and polarity for the shift simulation. Every SDFH stage inverts through QN.
if {[info exists ::env(SCAN_CHAINS_JSON)]} {
  set json_path $::env(SCAN_CHAINS_JSON)
} else {
  set json_path $::env(RESULTS_DIR)/scan_chains.json
}
set records {}
set summary {}
set index 0
foreach entry $chains {
  lassign $entry group flops
  set length [llength $flops]
  set inverting [expr {$length % 2 ? "true" : "false"}]
  set names [join [lmap inst $flops { json_string [$inst getName] }] ", "]
  lappend records "{\"chain\": $index, \"group\": $group, \"length\": $length, \"inverting\": $inverting, \"flops\": \[$names\]}"
  lappend summary "$index:$length/g$group"
  incr index
}
file mkdir [file dirname $json_path]
set stream [open $json_path w]
puts $stream "{\"design\": \"lsu\", \"chains\": \[\n  [join $records ",\n  "]\n\]}"
close $stream

utl::info FLW 904 "Stitched $index scan chains (chain:length/group) [join $summary { }]."
