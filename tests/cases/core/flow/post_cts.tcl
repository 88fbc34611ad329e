# sram clocks
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[string match "clkbuf_*" [$inst getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          incr sinks
        }
      }
      if {$sinks} { lappend leaves $net }
    }
    set nets $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [[$pin getInst] getLocation] }
  }
  error "net [$net getName] has no driver"
}

set block [ord::get_db_block]
foreach {name root_name} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    lassign [driver_location $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register tree leaf found for $name" }
  $pin connect $best
  puts "$name/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# bus clock divider back on the root net
lassign $::divider_clock name root_name
[[$block findInst $name] findITerm CLK] connect [$block findNet $root_name]
estimate_parasitics -placement

# timing repair on the built tree
# the port budgets refer to the registers' clock arrival, so the constraints are read again now
set ::clock_tree_built 1
source $::env(CORE_FLOW_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
