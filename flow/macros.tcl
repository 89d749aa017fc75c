set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]

# MACROS BY MASTER AND HIERARCHY
# A data bank's number is the one index in its instance name. The tag macros sort by name, so the
# even-set macro comes first.
set banks {}
set tags {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {[regexp -all {\\?\[(\d+)\\?\]} [$inst getName]] != 1} { error "no single bank index in [$inst getName]" }
      regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index
      dict set banks $index $inst
    }
    fakeregfile_32x46 { lappend tags $inst }
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [llength $tags] != 2} {
  error "expected data banks 0 to 7 and two tag macros"
}
set tags [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tags]

# ROW GEOMETRY
# Every macro stands on the south edge of the core, at the first M4 track pitch (0.048 um), so
# its west-edge pins fall on M4 tracks. Each pin edge faces a channel of its own.
set channel 10.044
set bank_width 8.36
set tag_width 6.08
set tag_height 16.8
set row_y [expr {ceil($core_bottom / 0.048 - 1e-6) * 0.048}]

proc on_sites {x} {
  upvar core_left core_left
  return [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
}

# CENTRE COLUMN
# Both tag macros face west, stacked, with the even sets below.
set tag_x [on_sites [expr {$centre - $tag_width / 2}]]
place_macro -macro_name [[lindex $tags 0] getName] -location [list $tag_x $row_y] -orientation R0
place_macro -macro_name [[lindex $tags 1] getName] -location [list $tag_x [expr {$row_y + $tag_height}]] -orientation R0

# EVEN BANKS WEST
# Bank 0 stands next to the tag channel and bank 6 at the west end, all facing west.
set x [expr {$tag_x - $channel}]
foreach index {0 2 4 6} {
  set x [on_sites [expr {$x - $bank_width}]]
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $row_y] -orientation R0
  set x [expr {$x - $channel}]
}

# ODD BANKS EAST
# Mirrored, so their pins face east. Bank 1 abuts the tag column on its pinless side.
set x [expr {$tag_x + $tag_width}]
foreach index {1 3 5 7} {
  set x [on_sites $x]
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $row_y] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
}

# CHANNEL BLOCKAGES
# Left open, the channels fill with logic and their mouths overflow in global routing. A partial
# blockage over each channel holds its cells to 40% of the area, enough for the bank-side write
# muxes, lane selects and hold buffers next to the pins, and leaves the rest to routing.
set row_top [expr {$row_y + 33.6}]
set edges {}
foreach inst [concat [dict values $banks] $tags] {
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set edges [lsort -real -index 0 [lsort -unique $edges]]

# The channels beyond bank 6 and bank 7 border the west and east blocks.
set previous [expr {[lindex $edges 0 0] - $channel}]
lappend edges [list [expr {[lindex $edges end 1] + $channel}] {}]
foreach edge $edges {
  lassign $edge left right
  if {$left - $previous > 0.5 * $channel} {
    create_blockage -region [list $previous $core_bottom $left $row_top] -max_density 40
  }
  set previous $right
}
