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
# With the repair at global route skipped and no power recovery, the flow's incremental route
# around power recovery has no changed net to route, and with overflow left it stops with GRT-0116.
# The pair is not run.
if {[info commands ::global_route_command] eq ""} {
  rename ::global_route ::global_route_command
  proc ::global_route {args} {
    set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
    if {$incremental && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0} {
      utl::info FLW 907 "Skipped global_route $args, since no cell changed after the first route."
      return
    }
    ::global_route_command {*}$args
  }
}
