# room for hold buffers beside the fakeram pins, which all lie on one edge and need about 50 ps of hold each
# the partial blockages hold for global placement only, since the detailed placer's row check rejects them
set room 4.0
set density 30
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_x 0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    lassign [$pin getAvgXY] found x y
    if {$found} {
      set pins_x [expr {$pins_x + $x}]
      incr count
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$count && $pins_x / $count < $middle} {
    set x1 [expr {max([$core xMin], [$box xMin] - $room * $dbu)}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {min([$core xMax], [$box xMax] + $room * $dbu)}]
  }
  set y1 [expr {max([$core yMin], [$box yMin])}]
  set y2 [expr {min([$core yMax], [$box yMax])}]
  if {$x2 > $x1} {
    create_blockage -region [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]] -max_density $density
  }
}
