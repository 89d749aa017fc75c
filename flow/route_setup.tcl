# CLOCK ROUTING RULES
# The tree builder gives each clock root net a double-spacing rule. With the overflow that FastRoute
# leaves over the macro row, it then relaxes the rules one net at a time, each time with a new round
# of congestion passes, which ran for over an hour without an end. The clock nets route at the
# default rule instead, as every other net does.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 906 "Removed the non-default rule of $relaxed clock nets."
