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

# The spares make about 1% of the standard cells at the end. The tree and the repairs add about
# 22% to the cells after global placement (43,946 to 53,650 in run release-pass), so the count is
# 1.2% of the cells here. No point of the free core may lie further than 20 um from a spare of
# each kind. A cluster is 4.3 um long and legalization moves it, so the grid is planned to 16.
set spare_share 0.012
set reach 16.0

# KEEP-OUTS
# Macros with their halo, and each macro's channel on its pin side, from the core's south edge to
# the macro's top, as flow/macros.tcl lays them out.
# The placement stage does not see MACRO_ROWS_HALO_X, so the halo is repeated here.
set halo 1.08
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

# REGIONS
# The strips over the bank clusters and the centre between them, split where each cluster's
# innermost channel ends. The channels below the strips hold no spares.
set centre_x [expr {($core_left + $core_right) / 2}]
set west_edge $core_left
set east_edge $core_right
set strip_bottom $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu) - $halo - $channel}]
  set right [expr {[$box xMax] / double($dbu) + $halo + $channel}]
  if {$left + $right < 2 * $centre_x} {
    set west_edge [expr {max($west_edge, $right)}]
  } else {
    set east_edge [expr {min($east_edge, $left)}]
  }
  set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu) + $halo)}]
}
set regions [dict create \
  west [list $core_left $strip_bottom $west_edge $core_top] \
  centre [list $west_edge $core_bottom $east_edge $core_top] \
  east [list $east_edge $strip_bottom $core_right $core_top]]

# COUNT AND GRID
# Each region gets clusters in proportion to the cells placed in it, so the dense centre gets more.
# They stand on an even grid of rows and columns about as far apart as the region's free area per
# cluster. A point where the cluster would touch a keep-out moves along its row to the nearest
# place where it fits, and is dropped if there is none within half a column. Taps and macros are
# not counted.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict incr cells all
  dict for {name box} $regions {
    if {[inside $x $y [list $box]]} { dict incr cells $name }
  }
}
set per_cluster [expr {[llength $cluster_cells] / 2}]
set wanted [expr {int(ceil($spare_share * [dict get $cells all] / $per_cluster))}]
set in_regions [tcl::mathop::+ {*}[lmap name [dict keys $regions] { dict get $cells $name }]]

set cluster_length 0.0
foreach master_name [concat $tie_master [dict values $cluster_cells]] {
  set cluster_length [expr {$cluster_length + [[[ord::get_db] findMaster $master_name] getWidth] / double($dbu)}]
}
proc fitted {x y span length} {
  for {set step 0.0} {$step <= $span} {set step [expr {$step + 0.5}]} {
    foreach candidate [list [expr {$x - $step}] [expr {$x + $step}]] {
      set left [expr {$candidate - $length / 2 - 0.5}]
      set right [expr {$candidate + $length / 2 + 0.5}]
      if {[free $left $y] && [free $candidate $y] && [free $right $y]} { return [list $candidate $y] }
    }
  }
  return {}
}

set points {}
set plan {}
dict for {name box} $regions {
  lassign $box left bottom right top
  set free_area 0
  foreach sample $samples {
    if {[inside {*}$sample [list $box]]} { incr free_area }
  }
  set count [expr {max(1, round($wanted * [dict get $cells $name] / double($in_regions)))}]
  set pitch [expr {sqrt($free_area / double($count))}]
  set rows [expr {max(1, round(($top - $bottom) / $pitch))}]
  set columns [expr {int(ceil($count / double($rows)))}]
  set column_pitch [expr {($right - $left) / $columns}]
  set row_pitch [expr {($top - $bottom) / $rows}]
  set placed 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set point [fitted [expr {$left + ($column + 0.5) * $column_pitch}] [expr {$bottom + ($row + 0.5) * $row_pitch}] \
        [expr {$column_pitch / 2}] $cluster_length]
      if {[llength $point]} {
        lappend points $point
        incr placed
      }
    }
  }
  lappend plan [format "%s %d cells, %d clusters in %d rows of %.1f um by %.1f um over %d um2" \
    $name [dict get $cells $name] $placed $rows $column_pitch $row_pitch $free_area]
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
  set point [fitted {*}$worst $reach $cluster_length]
  if {![llength $point]} { error "no room for a spare cluster near [format {%.1f %.1f} {*}$worst] um" }
  lappend points $point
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
  set x_dbu [expr {round(($x - $cluster_length / 2) * $dbu)}]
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

utl::info FLW 910 [format "Spare cells: %d clusters of %d (%s; %d more for the %.0f um reach), %d spares for %d cells." \
  $index $per_cluster [join $plan {, }] $added $reach [expr {$index * $per_cluster}] [dict get $cells all]]
