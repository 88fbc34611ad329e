# the SRAMs stand in one row along the bottom edge, mirrored so that their pins face the logic above, the
# narrowest at the left corner and each next one at the right of the row's remaining room
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set macros {}
set used 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  lappend macros [list [$inst getName] $width]
  set used [expr {$used + $width}]
}
set macros [lsort -real -index 1 [lsort -index 0 $macros]]

set gap 0
if {[llength $macros] > 1} {
  set gap [expr {($core_right - $core_left - $used) / ([llength $macros] - 1)}]
}
if {$gap < 0} { error "the row of SRAMs is [format %.2f $used] um wide, more than the core" }

set site 0.48
set x $core_left
foreach macro $macros {
  lassign $macro name width
  set left [expr {$core_left + floor(($x - $core_left) / $site + 1e-6) * $site}]
  place_macro -macro_name $name -location [list $left $core_bottom] -orientation MX
  set x [expr {$x + $width + $gap}]
}
