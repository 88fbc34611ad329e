# the SRAMs stand in two rows along the top and bottom edges of the core, with their pins, which are all on
# one edge, turned to the logic in the middle; the widest go first, each to the row with more room left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  lappend macros [list [$inst getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
set macros [lsort -real -decreasing -index 1 [lsort -index 0 $macros]]

set rows {top {} bottom {}}
set used {top 0 bottom 0}
foreach macro $macros {
  set row [expr {[dict get $used top] <= [dict get $used bottom] ? "top" : "bottom"}]
  dict lappend rows $row $macro
  dict set used $row [expr {[dict get $used $row] + [lindex $macro 1]}]
}

# the top row fills from the left and the bottom row from the right in the same name order, so that the
# tall macros of one row face the short ones of the other and the logic between them has room
set site 0.48
set row_height 3.78
foreach row {top bottom} {
  set members [lsort -index 0 [dict get $rows $row]]
  if {![llength $members]} continue
  set gap 0
  if {[llength $members] > 1} {
    set gap [expr {($core_right - $core_left - [dict get $used $row]) / ([llength $members] - 1)}]
  }
  if {$gap < 0} { error "the $row row of SRAMs is [format %.2f [dict get $used $row]] um wide, more than the core" }
  set x [expr {$row eq "top" ? $core_left : $core_right}]
  foreach macro $members {
    lassign $macro name width height
    if {$row eq "top"} {
      set left $x
      set x [expr {$x + $width + $gap}]
      set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
      set orient R0
    } else {
      set left [expr {$x - $width}]
      set x [expr {$left - $gap}]
      set y $core_bottom
      set orient MX
    }
    set left [expr {$core_left + floor(($left - $core_left) / $site + 1e-6) * $site}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orient
  }
}
