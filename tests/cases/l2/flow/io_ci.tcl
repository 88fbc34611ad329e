# the SRAMs fill the bottom of both side edges, so the core port stands on the left edge and the memory
# port on the right, above the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {20 * $dbu}]

set low [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set low [expr {max($low, [[$inst getBBox] yMax] + $margin)}]
  }
}
set high [expr {[$die yMax] - $margin}]
if {$low >= $high} { error "the SRAMs leave no room for ports on the side edges" }
set range [format "%.2f-%.2f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]

set core_ports {}
set mem_ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[string match *core* [$port getName]]} {
    lappend core_ports [$port getName]
  } else {
    lappend mem_ports [$port getName]
  }
}
set_io_pin_constraint -pin_names $core_ports -region left:$range
set_io_pin_constraint -pin_names $mem_ports -region right:$range
