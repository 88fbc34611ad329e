# the SRAM rows cover most of the top and bottom edges, so the ports stand on the left edge (core side) and
# the right edge (memory side), between the macros that touch that edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set margin [expr {20 * $dbu}]
foreach side {left right} {
  set low [$die yMin]
  set high [$die yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge_x [expr {$side eq "left" ? [$core xMin] : [$core xMax]}]
    if {abs([$box xMin] - $edge_x) > $margin && abs([$box xMax] - $edge_x) > $margin} continue
    if {[$box yMax] < $middle} {
      set low [expr {max($low, [$box yMax] + $margin)}]
    } else {
      set high [expr {min($high, [$box yMin] - $margin)}]
    }
  }
  set range($side) [format "%.2f-%.2f" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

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
set_io_pin_constraint -pin_names $core_ports -region left:$range(left)
set_io_pin_constraint -pin_names $mem_ports -region right:$range(right)
