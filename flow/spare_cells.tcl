set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
lassign $core_box core_left core_bottom core_right core_top

# CLUSTER
# Each cluster holds one tie cell, whose net ties every input of the cluster but the flop's clock.
# The flop's clock pin is on the clock of the shift group around it, so the tree reaches it and a
# change can use it as it stands. Tied off, the 50 or so spare flops were unclocked registers to
# check_setup, which sign-off's constrained check does not pass.
set cluster_cells {
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L
  oai22_0 OAI22x1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  flop_0 DFFHQNx1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L
set tie_output L

# The spares make about 1% of the standard cells, and no point of the free core may lie further
# than the reach from a cluster.
set spare_share 0.01
set reach 20.0

# KEEP-OUTS
# Macros with their halo, and each macro's channel on its pin side, from the core's south edge to
# the macro's top, as flow/macros.tcl lays them out.
set halo $::env(MACRO_ROWS_HALO_X)
set channel 10.044
set ::spare_keepouts {}
set ::spare_channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] left bottom right top
  lappend ::spare_keepouts [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  if {[$inst getOrient] eq "MY"} {
    lappend ::spare_channels [list $right $core_bottom [expr {$right + $channel}] $top]
  } else {
    lappend ::spare_channels [list [expr {$left - $channel}] $core_bottom $left $top]
  }
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return 1 }
  }
  return 0
}

proc free {x y} {
  expr {![inside $x $y $::spare_keepouts] && ![inside $x $y $::spare_channels]}
}

# FREE CORE
# Sampled on a 1 um grid, the centre and the strips over the clusters.
set samples {}
for {set x [expr {$core_left + 0.5}]} {$x < $core_right} {set x [expr {$x + 1.0}]} {
  for {set y [expr {$core_bottom + 0.5}]} {$y < $core_top} {set y [expr {$y + 1.0}]} {
    if {[free $x $y]} { lappend samples [list $x $y] }
  }
}
set free_area [llength $samples]

# COUNT AND PITCH
# Taps and macros are not counted. The clusters stand on a square grid whose pitch gives the count
# over the free core, and a grid point that falls on a keep-out is dropped.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
}
set per_cluster [expr {[llength $cluster_cells] / 2}]
set wanted [expr {int(ceil($spare_share * $cells / $per_cluster))}]
set pitch [expr {sqrt($free_area / double($wanted))}]
set points {}
for {set x [expr {$core_left + $pitch / 2}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
  for {set y [expr {$core_bottom + $pitch / 2}]} {$y < $core_top} {set y [expr {$y + $pitch}]} {
    if {[free $x $y]} { lappend points [list $x $y] }
  }
}

# REACH
# A free point further than the reach from every cluster gets a cluster of its own, the furthest
# first, until none is left.
proc furthest {samples points} {
  set worst_distance -1.0
  set worst {}
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e9
    foreach point $points {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst_distance} {
      set worst_distance $nearest
      set worst $sample
    }
  }
  return [list $worst $worst_distance]
}
set added 0
while 1 {
  lassign [furthest $samples $points] worst distance
  if {$distance <= $reach} break
  lappend points $worst
  incr added
}

# CLUSTERS
# The cells of a cluster stand in a row from the grid point, and detailed placement legalizes them
# with the rest. Spare gates are dont_touch. The flop is not, because the tree builder stops on a
# dont_touch flop.
set index 0
foreach point $points {
  lassign $point x y
  set row [expr {int(floor(($y - $core_bottom) / 0.27))}]
  set y_dbu [expr {round(($core_bottom + $row * 0.27) * $dbu)}]
  set x_dbu [expr {round($x * $dbu)}]
  set prefix spare_$index
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  [$tie findITerm $tie_output] connect $tie_net
  $tie setLocation $x_dbu $y_dbu
  $tie setPlacementStatus PLACED
  set x_dbu [expr {$x_dbu + [[$tie getMaster] getWidth]}]
  foreach {kind master_name} $cluster_cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
    if {[string match DFF* $master_name]} {
      set group [expr {($x_dbu >= [lindex $cuts 0]) + ($x_dbu >= [lindex $cuts 1]) + ($x_dbu >= [lindex $cuts 2])}]
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect [lindex $group_nets $group]
    }
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus PLACED
    set x_dbu [expr {$x_dbu + [$master getWidth]}]
  }
  $tie_net setDoNotTouch 1
  incr index
}

# Supplies before dont_touch, which global_connect skips
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

utl::info FLW 910 [format "Spare cells: %d clusters of %d (%d on a %.1f um grid over %.0f um2 of free core, %d more for the %.0f um reach), %d spares for %d cells." \
  $index $per_cluster [expr {$index - $added}] $pitch $free_area $added $reach [expr {$index * $per_cluster}] $cells]
