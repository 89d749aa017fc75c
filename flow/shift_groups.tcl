set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The point of the box around insts nearest to the given point.
proc nearest_in_box {insts point} {
  set boxes [lmap inst $insts { $inst getBBox }]
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]
  lassign $point x y
  return [list [expr {min(max($x, $x_low), $x_high)}] [expr {min(max($y, $y_low), $y_high)}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend found $iterm }
  }
  return $found
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net that a net is buffered from, through plain buffers.
proc buffered_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc nearest {insts point} {
  lassign $point x y
  set ranked [lmap inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    list $inst [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  }]
  return [lindex [lsort -integer -index 1 $ranked] 0 0]
}

proc is_flop {inst} { regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName] }
proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# GROUP GATES
# The four gates of the shift group clocking, found by master and hierarchy. Group 0 carries every
# register in the netlist as synthesized.
set group_gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [regexp {^u_test_clock\.u_group(\d)_gate\.} [$inst getName] -> group]} {
    dict set group_gates $group $inst
  }
}
if {[lsort [dict keys $group_gates]] ne {0 1 2 3}} { error "expected four group gates under u_test_clock" }
set group_nets [lmap group {0 1 2 3} { [[dict get $group_gates $group] findITerm GCLK] getNet }]
set trunk [lindex $group_nets 0]

# SINKS OF GROUP 0
# Flops hang on the trunk directly or behind a functional clock gate. A macro clock gate goes with
# its macro. The register-port clock mux stays on group 0, so its flops are counted there.
set free_flops {}
set gated_flops {}
set macro_gates {}
set held_flops {}
foreach iterm [loads $trunk] {
  set inst [$iterm getInst]
  if {[is_flop $inst]} {
    lappend free_flops $inst
  } elseif {[is_gate $inst]} {
    set sinks [lmap load [loads [[$inst findITerm GCLK] getNet]] { $load getInst }]
    if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMaster] isBlock]} {
      lappend macro_gates $inst [lindex $sinks 0]
    } else {
      foreach flop $sinks { lappend gated_flops $flop $inst }
    }
  } else {
    foreach load [loads [[$inst findITerm Y] getNet]] {
      set held [$load getInst]
      if {[is_gate $held]} {
        lappend held_flops {*}[lmap pin [loads [[$held findITerm GCLK] getNet]] { $pin getInst }]
      } else {
        lappend held_flops $held
      }
    }
  }
}

# MACRO GATES OF THE OTHER GROUPS
# The RTL hangs the tag macros' gates on group 2 and the odd banks' on group 3. Nothing else may
# load those clocks before the flops are grouped.
foreach group {1 2 3} {
  foreach iterm [loads [lindex $group_nets $group]] {
    set inst [$iterm getInst]
    set sinks {}
    if {[is_gate $inst]} {
      set sinks [lmap load [loads [[$inst findITerm GCLK] getNet]] { $load getInst }]
    }
    if {[llength $sinks] != 1 || ![[[lindex $sinks 0] getMaster] isBlock]} {
      error "[$inst getName] on the clock of shift group $group is not a macro's clock gate"
    }
    lappend macro_gates $inst [lindex $sinks 0]
  }
}

# CUT
# Sort the flops by x and cut them into four equal counts. The held flops are group 0 flops.
set flops [concat $free_flops [dict keys $gated_flops]]
set total [expr {[llength $flops] + [llength $held_flops]}]
set ranked [lsort -integer -index 1 [lmap flop $flops { list $flop [centre_x $flop] }]]
set group_of {}
set members {0 {} 1 {} 2 {} 3 {}}
foreach flop $held_flops { dict lappend members 0 $flop }
set rank [llength $held_flops]
foreach entry $ranked {
  set group [expr {min(3, $rank * 4 / $total)}]
  dict set group_of [lindex $entry 0] $group
  dict lappend members $group [lindex $entry 0]
  incr rank
}
set cuts {}
foreach group {1 2 3} { lappend cuts [centre_x [lindex [dict get $members $group] 0]] }

# FREE FLOPS
foreach flop $free_flops {
  set group [dict get $group_of $flop]
  if {$group != 0} {
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [lindex $group_nets $group]
  }
}

# FUNCTIONAL GATES
# A gate whose flops all fall in one group moves to that group's clock. A gate whose flops straddle
# a cut is cloned, one copy a group. Each copy stands among its own flops, as near the original
# gate as their box allows, because the enable setup of an ICG is long (about 67 ps at the slow
# corner) and the enable comes from beside the original. The scan enable of a copy is taken from
# the scan-enable branch of its nearest flop instead of the original's branch, which would
# otherwise run to every copy across the block (93 loads over 205 um on one BUFx6f in the third pass).
#
# The original then moves among its own flops in the same way. The placer leaves it between all the
# flops it had before the cut, up to 180 um from the ones it keeps, and the clock-tree stage moved
# 135 gates to their flops after the repairs at placement, which stretched their enable nets.
set by_gate {}
dict for {flop gate} $gated_flops { dict lappend by_gate $gate $flop }
set clones 0
set local_enables 0
set moved_gates 0
dict for {gate gate_flops} $by_gate {
  set split {}
  foreach flop $gate_flops { dict lappend split [dict get $group_of $flop] $flop }
  set groups [lsort -integer [dict keys $split]]
  set home [lindex $groups 0]
  foreach group $groups {
    if {[llength [dict get $split $group]] > [llength [dict get $split $home]]} { set home $group }
  }
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect [lindex $group_nets $home]
  foreach group $groups {
    if {$group == $home} continue
    set name "[$gate getName]_group$group"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set gated_net [odb::dbNet_create $block ${name}_clock]
    [$clone findITerm CLK] connect [lindex $group_nets $group]
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm GCLK] connect $gated_net
    foreach flop [dict get $split $group] {
      set pin [$flop findITerm CLK]
      $pin disconnect
      $pin connect $gated_net
    }
    set location [nearest_in_box [dict get $split $group] [$gate getLocation]]
    $clone setLocation {*}$location
    $clone setPlacementStatus PLACED
    incr clones

    set enable [[$gate findITerm SE] getNet]
    set branch [[[nearest [dict get $split $group] $location] findITerm SE] getNet]
    if {[buffered_source $branch] eq [buffered_source $enable]} {
      set enable $branch
      incr local_enables
    }
    [$clone findITerm SE] connect $enable
  }

  set origin [$gate getLocation]
  set location [nearest_in_box [dict get $split $home] $origin]
  if {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1]) <= 10 * $dbu} continue
  $gate setLocation {*}$location
  incr moved_gates
  set test_enable [$gate findITerm SE]
  set branch [[[nearest [dict get $split $home] $location] findITerm SE] getNet]
  if {$branch ne [$test_enable getNet] && [buffered_source $branch] eq [buffered_source [$test_enable getNet]]} {
    $test_enable disconnect
    $test_enable connect $branch
  }
}

# MACRO GATES
# A macro gate belongs to the group whose x range holds the centre of its macro's pin edge. The
# edge is found from the side of the master that holds its signal pins, turned by the macro's
# orientation, so that it follows the floorplan. The RTL connects each gate to its group's clock,
# so that the synthesized netlist already has the final clocking; a gate on another group's clock
# stops the flow here.
proc pin_edge_x {macro} {
  set master [$macro getMaster]
  set half_width [expr {[$master getWidth] / 2.0}]
  set half_height [expr {[$master getHeight] / 2.0}]
  set u 0.0
  set v 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set u [expr {$u + (([$box xMin] + [$box xMax]) / 2.0 - $half_width) / $half_width}]
        set v [expr {$v + (([$box yMin] + [$box yMax]) / 2.0 - $half_height) / $half_height}]
        incr count
      }
    }
  }
  lassign [list [expr {$u / $count}] [expr {$v / $count}]] u v
  switch [$macro getOrient] {
    R0 { set east $u; set north $v }
    MY { set east [expr {-$u}]; set north $v }
    MX { set east $u; set north [expr {-$v}] }
    R180 { set east [expr {-$u}]; set north [expr {-$v}] }
    R90 { set east [expr {-$v}]; set north $u }
    R270 { set east $v; set north [expr {-$u}] }
    MXR90 { set east $v; set north $u }
    MYR90 { set east [expr {-$v}]; set north [expr {-$u}] }
  }
  set box [$macro getBBox]
  if {abs($east) < abs($north)} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {$east > 0 ? [$box xMax] : [$box xMin]}]
}

set macro_groups {}
foreach {gate macro} $macro_gates {
  set edge [pin_edge_x $macro]
  set group [expr {($edge >= [lindex $cuts 0]) + ($edge >= [lindex $cuts 1]) + ($edge >= [lindex $cuts 2])}]
  set connected [lsearch -exact $group_nets [[$gate findITerm CLK] getNet]]
  if {$connected != $group} {
    error [format "%s is on the clock of shift group %d, but its macro's pin edge at x = %.1f um lies in group %d (cuts at %s um)" \
      [$gate getName] $connected [expr {$edge / double($dbu)}] $group [lmap cut $cuts { format %.1f [expr {$cut / double($dbu)}] }]]
  }
  dict set macro_groups [$macro getName] "[$macro getOrient] [format %.1f [expr {$edge / double($dbu)}]] g$group"
}
utl::info FLW 905 "Macro gates by pin edge (orientation, edge x in um, group): [join [lmap {name entry} [lsort -stride 2 $macro_groups] { string cat $name " " $entry }] {, }]."

# GROUP GATES AT CENTROIDS
# The gates were kept untouched until now. The clock tree must be free to drive them. Synthesis
# ties their test enables to one cell, whose net would then cross the block (540 ps of slew at SS
# on the tree), so each gate gets a tie cell of its own beside it.
set shared_ties {}
foreach group {0 1 2 3} {
  set gate [dict get $group_gates $group]
  set location [centroid [dict get $members $group]]
  $gate setDoNotTouch 0
  $gate setLocation {*}$location
  $gate setPlacementStatus PLACED

  set test_enable [$gate findITerm SE]
  set tie [driver_inst [$test_enable getNet]]
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} continue
  set name [$gate getName]_tie
  set own_tie [odb::dbInst_create $block [$tie getMaster] $name]
  set tie_net [odb::dbNet_create $block ${name}_net]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} { set output [[$pin getMTerm] getName] }
  }
  [$own_tie findITerm $output] connect $tie_net
  $test_enable disconnect
  $test_enable connect $tie_net
  $own_tie setLocation {*}$location
  $own_tie setPlacementStatus PLACED
  dict set shared_ties [$tie getName] $tie
}
dict for {name tie} $shared_ties {
  set net [[$tie findITerm $output] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

set counts [lmap group {0 1 2 3} { llength [dict get $members $group] }]
utl::info FLW 902 "Shift groups of $counts flops, cut at x = [lmap cut $cuts { format %.1f [expr {$cut / double($dbu)}] }] um, $clones gates cloned ($local_enables with a local scan enable), $moved_gates moved to their flops, [expr {[llength $macro_gates] / 2}] macro gates."

set report_stage 3_3_place_gp
source [file dirname [info script]]/place_report.tcl

# SCAN CHAINS
source [file dirname [info script]]/scan_chains.tcl

# SPARE CELLS
# Placed after the chains are stitched, so that no spare flop joins a chain
source [file dirname [info script]]/spare_cells.tcl
