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

# INCREMENTAL ROUTES
# The flow's incremental routes after power recovery and antenna repair take no arguments from
# GLOBAL_ROUTE_ARGS and stop with GRT-0116 on any overflow that the first route left. They accept
# that overflow as the first route does, and the detailed router resolves it.
if {[info commands ::global_route_command] eq ""} {
  rename ::global_route ::global_route_command
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_command {*}$args
  }
}
