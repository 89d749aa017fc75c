# CLOCK WIRE ESTIMATE
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on M4 and above, where
# M5 and M6 carry 19 and 12 ohm/um, so the tree builder sizes its buffers against M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK BUFFERS
# A macro clock pin (25 fF) hangs alone on the ICGx1 of its wrapper, and the tree builder leaves a
# net with one sink unbuffered. The gate then takes about 180 ps at SS and 75 ps at FF, and the
# macros fall 30 ps early at FF on a tree matched at SS. A BUFx4 beside the gate drives the pin
# instead, which leaves about 85 ps at SS and 43 ps at FF for gate and buffer together.
set block [ord::get_db_block]
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set name [[$driver getInst] getName]_macro_buffer
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set gated [odb::dbNet_create $block ${name}_input]
    $gated setSigType CLOCK
    $driver disconnect
    $driver connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
utl::info FLW 913 "Buffered $buffered macro clock pins."
