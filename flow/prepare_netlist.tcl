set block [ord::get_db_block]

# CONSTANT CLOCK GATES
# Synthesis infers a gate for every enable, and some enables fold to 1 after setundef and
# mapping. Such a gate gates nothing, and OpenSTA passes no edge through an ICG whose enable is
# held at 1, so its registers would go untimed through repair and the tree. Its registers take
# its clock instead, and the gate and its tie cell go.
set removed 0
set registers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  set driver ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match TIEHI* [[$driver getMaster] getName]]} continue

  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
      incr registers
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $enable
  }
  incr removed
}
utl::info FLW 905 "Removed $removed clock gates with an enable held at 1, $registers registers moved to their clocks."

# GROUP GATES
# Shift groups 1 to 3 have no loads until the group cut after global placement, so their gates
# are kept from dead-logic removal and repair until then.
set_dont_touch [get_cells u_test_clock.u_group*_gate.u_icg]
