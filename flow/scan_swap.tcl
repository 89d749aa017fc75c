set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

# SCAN FLOP SWAP
# Every flop becomes the SDFH of its drive and threshold voltage, with SE on scan_enable. SI is
# tied to the flop's own QN until the chains are stitched. The phase counter of the shift group
# clocking is test control and stays a plain flop.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  if {[string match u_test_clock.* $name]} continue

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  if {[dict get $nets QN] eq "NULL"} { dict set nets QN [odb::dbNet_create $block ${name}_qn] }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops."
