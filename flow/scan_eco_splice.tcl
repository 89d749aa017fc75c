# Sourced by flow/scan_eco.tcl and flow/scan_eco_placed.tcl, which set block and scan_chains_out.
set mux_master [[ord::get_db] findMaster $::env(SCAN_ECO_MUX)]
set inverter_master [[ord::get_db] findMaster $::env(SCAN_ECO_INVERTER)]
if {$mux_master eq "NULL" || $inverter_master eq "NULL"} {
  error "Scan ECO cannot find $::env(SCAN_ECO_MUX) or $::env(SCAN_ECO_INVERTER)"
}

proc splice_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return ""
}

# The flop whose QN reaches a net through buffers and inverters alone
proc splice_source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set inst [splice_driver $net]
    if {$inst eq ""} { return "" }
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} { return $inst }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc splice_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc splice_distance {a b} {
  lassign [splice_centre $a] ax ay
  lassign [splice_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# FLOPS WITHOUT A SCAN TWIN
# A plain flop outside test control and the spares. A flop whose D a mux of this splice drives was
# chained by an earlier run.
set unscanned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFF* [[$inst getMaster] getName]]} continue
  if {[string match u_test_clock.* $name] || [string match spare_* $name]} continue
  set source [splice_driver [[$inst findITerm D] getNet]]
  if {$source ne "" && [string match eco_scan_mux_* [$source getName]]} {
    error "Scan ECO finds $name already chained through [$source getName]"
  }
  lappend unscanned $inst
}
set unscanned_names [lmap inst $unscanned { $inst getName }]

# SCAN DEFINITION
# One chain a line, as flow/scan_chains.tcl writes it. The flops above leave any chain that an
# earlier run of this splice wrote, so that a repeated run starts from the stitch's order.
set file [open $::env(RESULTS_DIR)/scan_chains.json]
set text [read $file]
close $file
set chains {}
foreach {line index group flops} [regexp -all -inline -line \
    {^\s*\{"chain": (\d+), "group": (\d+), .*"flops": \[(.*)\]\},?$} $text] {
  set names [lmap {match name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $flops] { string map {\\\\ \\} $name }]
  set names [lmap name $names { if {$name in $unscanned_names} continue; set name }]
  lappend chains [list $index $group $names]
}
if {[llength $chains] != 16} {
  error "Scan ECO reads [llength $chains] chains in $::env(RESULTS_DIR)/scan_chains.json, not 16"
}

# SEQUENCES
# A flop whose D a second such flop's QN reaches through buffers and inverters follows it in the
# chain, so that a synchronizer's stages stay in their order and together.
set follows {}
foreach inst $unscanned {
  set source [splice_source_flop [[$inst findITerm D] getNet]]
  if {$source ne "" && $source in $unscanned} { dict set follows $inst $source }
}
set sequences {}
foreach inst $unscanned {
  if {[dict exists $follows $inst]} continue
  set sequence [list $inst]
  set more 1
  while {$more} {
    set more 0
    dict for {next previous} $follows {
      if {$previous eq [lindex $sequence end] && $next ni $sequence} {
        lappend sequence $next
        set more 1
      }
    }
  }
  lappend sequences $sequence
}

# LINKS
# A sequence joins the chains of the group whose flops share its clock net, between two flops of
# one chain, at the link that adds the least wire. A synchronizer's first stage keeps its second
# right behind it, and the chain ends stay where the stitch put them.
set group_of {}
foreach entry $chains {
  lassign $entry index group names
  foreach name $names { dict set group_of $name $group }
}
set spliced {}
set mux_count 0
foreach sequence $sequences {
  set first [lindex $sequence 0]
  set last [lindex $sequence end]
  set clock [[$first findITerm CLK] getNet]
  set group ""
  foreach iterm [$clock getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $group_of $name]} {
      set group [dict get $group_of $name]
      break
    }
  }
  if {$group eq ""} {
    error "Scan ECO finds no chained flop on [$clock getName], the clock of [$first getName]"
  }

  set best ""
  foreach entry $chains {
    lassign $entry index chain_group names
    if {$chain_group != $group} continue
    for {set position 0} {$position + 1 < [llength $names]} {incr position} {
      set previous [$block findInst [lindex $names $position]]
      set next [$block findInst [lindex $names [expr {$position + 1}]]]
      if {[regexp {_sync\.stage1\M} [$previous getName]]} continue
      set cost [expr {[splice_distance $previous $first] + [splice_distance $last $next] - [splice_distance $previous $next]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position $previous $next]
      }
    }
  }
  if {$best eq ""} {
    error "Scan ECO finds no link in the chains of group $group for [$first getName]"
  }
  lassign $best cost index position previous next

  # STITCH
  # Each flop takes SCAN_ECO_MUX in front of D: scan data and scan_enable on A1 and A2, the
  # functional D and the inverted scan_enable on B1 and B2. The first mux takes the net that fed
  # the next flop's SI, with any hold buffers on it, and the last flop's QN feeds that SI instead.
  set scan_enable [[$previous findITerm SE] getNet]
  set inverter [odb::dbInst_create $block $inverter_master eco_scan_enable_inverter_$mux_count]
  set scan_enable_n [odb::dbNet_create $block eco_scan_enable_n_$mux_count]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $scan_enable_n
  $inverter setLocation {*}[$first getLocation]
  $inverter setPlacementStatus PLACED

  set si [$next findITerm SI]
  set data [$si getNet]
  foreach flop $sequence {
    set mux [odb::dbInst_create $block $mux_master eco_scan_mux_$mux_count]
    set d [$flop findITerm D]
    set functional [$d getNet]
    set muxed [odb::dbNet_create $block eco_scan_d_$mux_count]
    $d disconnect
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $scan_enable
    [$mux findITerm B1] connect $functional
    [$mux findITerm B2] connect $scan_enable_n
    [$mux findITerm Y] connect $muxed
    $d connect $muxed
    $mux setLocation {*}[$flop getLocation]
    $mux setPlacementStatus PLACED
    set data [[$flop findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block eco_scan_q_$mux_count]
      [$flop findITerm QN] connect $data
    }
    incr mux_count
  }
  $si disconnect
  $si connect $data

  set names [lindex $chains $index 2]
  set names [linsert $names [expr {$position + 1}] {*}[lmap flop $sequence { $flop getName }]]
  lset chains $index 2 $names
  lappend spliced [$previous getName] {*}[lmap flop $sequence { $flop getName }] [$next getName]
  utl::info FLW 961 [format "Scan ECO chains %s in chain %d between %s and %s, %.1f um of added wire." \
    [join [lmap flop $sequence { $flop getName }] {, }] $index [$previous getName] [$next getName] \
    [expr {$cost / double([$block getDbUnitsPerMicron])}]]
}
utl::info FLW 962 "Scan ECO chained [llength [join $sequences]] flops without a scan twin with $mux_count muxes."

# SCAN DEFINITION
# Every added flop has its mux, so each QN stage still inverts once and the polarity still follows
# the position.
proc splice_json {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set records {}
foreach entry $chains {
  lassign $entry index group names
  set length [llength $names]
  set inverting [expr {$length % 2 ? "true" : "false"}]
  lappend records "{\"chain\": $index, \"group\": $group, \"length\": $length, \"inverting\": $inverting,\
\"flops\": \[[join [lmap name $names { splice_json $name }] {, }]\]}"
}
set stream [open $scan_chains_out w]
puts $stream "{\"design\": \"lsu\", \"chains\": \[\n  [join $records ",\n  "]\n\]}"
close $stream
