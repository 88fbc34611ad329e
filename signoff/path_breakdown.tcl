# usage: BREAKDOWN_SETUP=FILE BREAKDOWN_TABLE=FILE openroad -no_init -threads N -exit signoff/path_breakdown.tcl
# the setup file comes from signoff/path_breakdown.py, which also prints the table
namespace eval ::breakdown {}

proc ::breakdown::emit {args} {
  variable channel
  variable rows
  puts $channel [join $args \t]
  incr rows
}

proc ::breakdown::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc ::breakdown::report_text {pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -fields {slew cap fanout input_pin} -digits 3 -format full \
    -group_path_count 100 -endpoint_path_count 1
  return [sta::redirect_string_end]
}

# points of the worst reported path to one endpoint, as a list of dicts, and its required-time lines
# every line between the header and the slack must be understood
proc ::breakdown::worst_path {endpoint} {
  set text [report_text $endpoint]
  set best {}
  foreach block [lrange [split [string map [list "\nStartpoint: " \x01] "\n$text"] \x01] 1 end] {
    set points {}
    set required {}
    set section header
    foreach line [split $block \n] {
      set trimmed [string trim $line]
      if {$section eq "header"} {
        if {[string match ---* $trimmed]} { set section data }
        continue
      }
      if {$trimmed eq "" || [string match ---* $trimmed]} continue
      if {$section eq "data" && [regexp {^(-?[0-9.]+)\s+data arrival time$} $trimmed -> arrival]} {
        set section required
        continue
      }
      if {[regexp {^(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)$} $trimmed -> slack]} {
        set section done
        break
      }
      if {$section eq "required"} {
        if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+([a-z].*)$} $trimmed -> delay time label]} {
          lappend required [list $label $delay]
        } elseif {[regexp {^(-?[0-9.]+)\s+[\^v]\s+(\S+) \((\S+)\)$} $trimmed]} {
          continue
        } elseif {![regexp {^(-?[0-9.]+)\s+data (required|arrival) time$} $trimmed]} {
          error "unparsed line in the report of $endpoint: $trimmed"
        }
        continue
      }
      if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock .*|input external delay|output external delay)$} $trimmed -> delay time label]} {
        lappend points [dict create kind label label $label delay $delay time $time]
        continue
      }
      if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay$} $trimmed -> delay time]} {
        lappend points [dict create kind label label "input external delay" delay $delay time $time]
        continue
      }
      set numbers {}
      if {![regexp {^((?:-?[0-9.]+\s+)+)([\^v])\s+(\S+) \((\S+)\)$} $trimmed -> numbers edge name master]} {
        error "unparsed line in the report of $endpoint: $trimmed"
      }
      set numbers [regexp -all -inline {\S+} $numbers]
      switch [llength $numbers] {
        5 { lassign $numbers fanout cap slew delay time }
        3 { lassign $numbers slew delay time; set fanout {}; set cap {} }
        default { error "unparsed line in the report of $endpoint: $trimmed" }
      }
      lappend points [dict create kind pin name $name master $master edge $edge fanout $fanout cap $cap \
                        slew $slew delay $delay time $time]
    }
    if {$section ne "done"} { error "the report of $endpoint ends before its slack" }
    if {$best eq {} || $slack < [dict get $best slack]} {
      set best [dict create slack $slack arrival $arrival points $points required $required]
    }
  }
  if {$best eq {}} { error "no path reported to $endpoint" }
  return $best
}

proc ::breakdown::db_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} { return NULL }
  return [sta::sta_to_db_pin $pin]
}

proc ::breakdown::pin_xy {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "pin $name not found" }
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc ::breakdown::driver_net {driver} {
  set pin [sta::find_pin $driver]
  if {[$pin is_top_level_port]} { return [[sta::sta_to_db_port [$pin port]] getNet] }
  return [[sta::sta_to_db_pin $pin] getNet]
}

# routed length of a net in database units, summed over its wire paths
proc ::breakdown::wire_length {driver} {
  variable decoder
  set net [driver_net $driver]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "net [$net getName] of $driver has no routed wire" }
  if {![info exists decoder]} { set decoder [odb::dbWireDecoder] }
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  if {$length <= 0} { error "net [$net getName] of $driver has a wire of no length" }
  return $length
}

proc ::breakdown::wire_cap {driver} {
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $driver]]]
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*Wire capacitance: (?:[0-9.]+-)?([0-9.]+)$} $text -> cap]} {
    error "no wire capacitance in the net report of $driver"
  }
  return $cap
}

proc ::breakdown::endpoint_slacks {} {
  variable endpoints
  lmap endpoint $endpoints { get_property [get_pins $endpoint] slack_max }
}

# inputs as the tool reads them, for one scene
source $::env(BREAKDOWN_SETUP)
set ::breakdown::table [file normalize $::env(BREAKDOWN_TABLE)]
set ::breakdown::channel [open $::breakdown::table.new w]
set ::breakdown::rows 0

read_db $::breakdown::odb
foreach lef $::breakdown::lefs { read_lef -library $lef }
suppress_message STA 1212
foreach lib $::breakdown::libs { read_liberty $lib }
read_spef $::breakdown::spef

set ::clock_tree_built 1
dict for {name value} $::breakdown::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::breakdown::root
foreach file $::breakdown::sdc { read_sdc $file }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}

if {abs([sta::time_ui_sta 1.0] * 1e12 - 1.0) > 1e-6} { error "the SDC does not set time in ps" }
set ::breakdown::dbu [[ord::get_db_block] getDbUnitsPerMicron]

::breakdown::emit scene $::breakdown::mode $::breakdown::corner [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# failing endpoints and their worst paths
set ::breakdown::endpoints {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
  set name [get_full_name [$end pin]]
  if {$name ni $::breakdown::endpoints} { lappend ::breakdown::endpoints $name }
}
if {![llength $::breakdown::endpoints]} { error "no endpoint fails setup in $::breakdown::mode at $::breakdown::corner" }

set ::breakdown::instances {}
foreach endpoint $::breakdown::endpoints {
  set path [::breakdown::worst_path $endpoint]
  set points [dict get $path points]
  set pins [lmap point $points { if {[dict get $point kind] ne "pin"} continue; set point }]
  if {[llength $pins] < 2} { error "the path to $endpoint has fewer than two pins" }
  set launch 0
  foreach point $points {
    if {[dict get $point kind] eq "label" && [string match "clock network delay*" [dict get $point label]]} {
      set launch [dict get $point delay]
    }
  }
  ::breakdown::emit endpoint $endpoint [dict get $path slack] [dict get $path arrival] $launch \
    [dict get [lindex $pins 0] name] [format %.3f [get_property [get_pins $endpoint] slack_max]]
  foreach item [dict get $path required] {
    ::breakdown::emit required $endpoint {*}$item
  }
  set ::breakdown::path_pins($endpoint) $pins

  # a stage is a driving pin, its cell arc and the wire to the next pin on the path
  set index 0
  for {set position 0} {$position < [llength $pins]} {incr position} {
    set point [lindex $pins $position]
    if {[dict get $point fanout] eq ""} continue
    set next [lindex $pins [expr {$position + 1}]]
    if {$next eq ""} { error "the path to $endpoint ends at a driving pin" }
    set name [dict get $point name]
    set master [dict get $point master]
    set cell_delay [dict get $point delay]
    set input {}
    if {$master eq "in"} {
      set instance $name
    } else {
      set instance [get_full_name [[sta::find_pin $name] instance]]
      if {$position > 0} { set input [dict get [lindex $pins [expr {$position - 1}]] name] }
      if {$instance ni $::breakdown::instances} { lappend ::breakdown::instances $instance }
    }
    lassign [::breakdown::pin_xy $name] x0 y0
    lassign [::breakdown::pin_xy [dict get $next name]] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::breakdown::dbu)}]
    set length [expr {[::breakdown::wire_length $name] / double($::breakdown::dbu)}]
    set wire_cap [expr {$master eq "in" ? "-" : [::breakdown::wire_cap $name]}]
    ::breakdown::emit stage $endpoint [incr index] $instance $master $input $name [dict get $point edge] \
      [dict get $point fanout] [dict get $point cap] $cell_delay [dict get $next delay] [dict get $point slew] \
      [dict get $next slew] [dict get $next name] [dict get $next edge] [format %.3f $length] [format %.3f $distance] \
      [format %.3f [expr {$x0 / double($::breakdown::dbu)}]] [format %.3f [expr {$y0 / double($::breakdown::dbu)}]] $wire_cap
  }
  set last [lindex $pins end]
  set capture [get_full_name [[sta::find_pin [dict get $last name]] instance]]
  if {$capture ni $::breakdown::instances} { lappend ::breakdown::instances $capture }
  ::breakdown::emit capture $endpoint $capture [dict get $last master]
}

# every allowed master of the same function, one instance at a time
# replace_cell keeps the placement and the extracted wires, so the driver sees the new pin load
# and the pin moves are not seen
set ::breakdown::base [::breakdown::endpoint_slacks]
set families [dict create]
foreach instance $::breakdown::instances {
  set cell [get_cells $instance]
  set master [get_property $cell ref_name]
  set current [get_lib_cells */$master]
  if {![llength $current]} { error "$instance: no Liberty cell $master" }
  set current [lindex $current 0]
  if {![regexp {^(.*?)x[0-9p]} $master -> family]} {
    ::breakdown::emit family $instance $master none
    continue
  }
  set candidates {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*] {
    set name [get_name $lib_cell]
    if {$name eq $master || $name in $candidates} continue
    if {![::breakdown::matches $name $::breakdown::allowed] || [::breakdown::matches $name $::breakdown::dont_use]} continue
    if {![sta::equiv_cells $current $lib_cell]} continue
    if {[[ord::get_db] findMaster $name] eq "NULL"} continue
    lappend candidates $name
  }
  ::breakdown::emit family $instance $master [llength $candidates]
  foreach candidate $candidates {
    replace_cell $cell $candidate
    ::breakdown::emit trial $instance $master $candidate {*}[lmap slack [::breakdown::endpoint_slacks] { format %.3f $slack }]
    replace_cell $cell $master
  }
  dict set families $instance $candidates
}
foreach before $::breakdown::base after [::breakdown::endpoint_slacks] endpoint $::breakdown::endpoints {
  if {abs($before - $after) > 0.001} { error "$endpoint: slack $after after the trials, $before before" }
}

# one greedy pass over the same masters, in path order of the worst endpoints, each kept if it
# lowers the failing endpoints' total
proc ::breakdown::failing_total {} {
  set total 0.0
  foreach slack [::breakdown::endpoint_slacks] { if {$slack < 0} { set total [expr {$total + $slack}] } }
  return $total
}
set total [::breakdown::failing_total]
set kept {}
foreach instance $::breakdown::instances {
  if {![dict exists $families $instance]} continue
  set cell [get_cells $instance]
  set master [get_property $cell ref_name]
  set best $master
  foreach candidate [dict get $families $instance] {
    replace_cell $cell $candidate
    set trial [::breakdown::failing_total]
    if {$trial > $total + 0.0005} {
      set total $trial
      set best $candidate
    }
  }
  replace_cell $cell $best
  if {$best ne $master} { lappend kept [list $instance $master $best] }
}
::breakdown::emit joint [llength $kept] {*}[lmap slack [::breakdown::endpoint_slacks] { format %.3f $slack }]
::breakdown::emit joint_scene [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
foreach item $kept { ::breakdown::emit kept {*}$item }
foreach item [lreverse $kept] { replace_cell [get_cells [lindex $item 0]] [lindex $item 1] }
foreach before $::breakdown::base after [::breakdown::endpoint_slacks] endpoint $::breakdown::endpoints {
  if {abs($before - $after) > 0.001} { error "$endpoint: slack $after after the greedy pass, $before before" }
}

# slew cost of each wire, then of every wire of a path at once
# the load pin is given its driver's output slew, then its own slew again, because removing
# annotations retimes the whole block
foreach endpoint $::breakdown::endpoints {
  set pins $::breakdown::path_pins($endpoint)
  set base [get_property [get_pins $endpoint] slack_max]
  set loads {}
  for {set position 1} {$position < [llength $pins]} {incr position} {
    set point [lindex $pins $position]
    set driver [lindex $pins [expr {$position - 1}]]
    if {[dict get $point fanout] ne "" || [dict get $driver fanout] eq ""} continue
    set edge [expr {[dict get $point edge] eq "^" ? "-rise" : "-fall"}]
    set load [get_pins [dict get $point name]]
    set own [get_property $load [expr {$edge eq "-rise" ? "slew_max_rise" : "slew_max_fall"}]]
    set_assigned_transition $edge -max [dict get $driver slew] $load
    set slack [get_property [get_pins $endpoint] slack_max]
    set_assigned_transition $edge -max $own $load
    ::breakdown::emit slew_cost $endpoint [dict get $point name] [format %.4f [expr {$slack - $base}]]
    lappend loads [list $edge $load [dict get $driver slew] $own]
  }
  foreach item $loads {
    lassign $item edge load slew own
    set_assigned_transition $edge -max $slew $load
  }
  set slack [get_property [get_pins $endpoint] slack_max]
  foreach item $loads {
    lassign $item edge load slew own
    set_assigned_transition $edge -max $own $load
  }
  ::breakdown::emit slew_cost_path $endpoint [format %.4f [expr {$slack - $base}]]
}

puts $::breakdown::channel "# end $::breakdown::rows"
close $::breakdown::channel
file rename -force $::breakdown::table.new $::breakdown::table
