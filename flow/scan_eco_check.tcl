# Timing of the scan ECO's routed database on its extracted parasitics. The stage fails if any
# endpoint misses setup or hold at either corner.
set eco_common [file join [file dirname [file normalize [info script]]] eco_common.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_scan_eco_out.odb 5_6_scan_eco_out.sdc
source $eco_common
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set start_seconds [clock seconds]
load_timing $::env(RESULTS_DIR)/5_6_scan_eco_out.spef
report_timing "scan ECO, routed"

# NEW LINKS
# The flops' D pins behind the muxes, and the scan inputs that their QN nets feed
proc report_pins {net_name} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $net_name]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set link [list [get_property $cell ref_name] [get_property $pin lib_pin_name]]
    if {![regexp {^((DFF|SDF)\S* D|SDF\S* SI|AO22\S* A1)$} $link]} continue
    utl::info FLW 965 [format "Scan ECO link into %s: setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
foreach inst [$block getInsts] {
  if {![string match eco_scan_mux_* [$inst getName]]} continue
  set muxed [[$inst findITerm Y] getNet]
  report_pins [$muxed getName]
  foreach iterm [$muxed getITerms] {
    if {[$iterm getInst] ne $inst} { report_pins [[[[$iterm getInst] findITerm QN] getNet] getName] }
  }
}

set misses {}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check kind} {max setup min hold} {
    set slack [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
    if {$slack < 0} { lappend misses [format "%s %.1f ps at %s" $kind $slack $corner] }
  }
}
if {[llength $misses]} {
  error "Scan ECO leaves [join $misses {, }]."
}
