# usage: CONES_SETUP=FILE CONES_TABLE=FILE openroad -no_init -no_splash -threads N -exit signoff/setup_cones.tcl
# the setup file comes from signoff/setup_cones.py, which also prints the tables
namespace eval ::cones {}

proc ::cones::emit {args} {
  variable channel
  variable rows
  puts $channel [join $args \t]
  incr rows
}

proc ::cones::matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc ::cones::ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc ::cones::fF {farads} {
  return [format %.3f [expr {$farads * 1e15}]]
}

proc ::cones::edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# facts of one pin, looked up once
proc ::cones::pin_facts {pin} {
  variable facts
  if {[info exists facts($pin)]} { return $facts($pin) }
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set box [[sta::sta_to_db_port [$pin port]] getBBox]
    set record [list name $name instance $name master port macro 0]
  } else {
    set instance [$pin instance]
    set db_instance [sta::sta_to_db_inst $instance]
    set master [$db_instance getMaster]
    set box [$db_instance getBBox]
    set record [list name $name instance [get_full_name $instance] master [$master getName] macro [$master isBlock]]
  }
  variable dbu
  lappend record x [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  lappend record y [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set scale [sta::time_ui_sta 1.0]
  foreach edge {rise fall} {
    lappend record slew_$edge [expr {[get_property $pin slew_max_$edge] * $scale}]
  }
  set facts($pin) $record
  return $record
}

# the pin's arc delays as the graph holds them, for the late corner, without derates
proc ::cones::arc_delay {from to from_edge to_edge} {
  set target [sta::find_pin $to]
  set delay {}
  foreach vertex [[sta::find_pin $from] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to_pin] ne $target} continue
      foreach arc [$edge timing_arcs] {
        if {[$arc from_edge_name] eq $from_edge && [$arc to_edge_name] eq $to_edge} {
          set delay [lindex [$edge arc_delays $arc] end]
        }
      }
    }
    $edges finish
  }
  if {$delay eq {}} { error "no arc $from $from_edge -> $to $to_edge" }
  return $delay
}

# the clock pin whose arc launches the output pin
proc ::cones::launch_pin {pin mark} {
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set found {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "Reg Clk to Q"} continue
    foreach arc [$edge timing_arcs] {
      if {[$arc to_edge_name] eq [edge_name $mark]} { set found [list [$edge from_pin] [$arc from_edge_name]] }
    }
  }
  $edges finish
  return $found
}

proc ::cones::area {master} {
  set master [[ord::get_db] findMaster $master]
  variable dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# worst path of every endpoint that fails, by endpoint pin
proc ::cones::failing_ends {} {
  set ends [dict create]
  set found [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0]
  foreach end $found {
    if {[$end slack] >= 0} continue
    set name [get_full_name [$end pin]]
    if {![dict exists $ends $name] || [$end slack] < [[dict get $ends $name] slack]} {
      dict set ends $name $end
    }
  }
  return $ends
}

# routed length of a net in database units, summed over its wire paths
proc ::cones::wire_length {net} {
  variable decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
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
        lassign $point x y
        lassign $last x0 y0
        set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
      }
      set last $point
    }
  }
  return $length
}

# inputs as sign-off reads them, for one scene
source $::env(CONES_SETUP)
set ::cones::table [file normalize $::env(CONES_TABLE)]
set ::cones::channel [open $::cones::table.new w]
set ::cones::rows 0
set ::cones::started [clock milliseconds]

read_db $::cones::odb
foreach lef $::cones::lefs { read_lef -library $lef }
suppress_message STA 1212
foreach lib $::cones::libs { read_liberty $lib }

set spef_channel [open $::cones::spef]
set divider /
while {[gets $spef_channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef_channel
sta::set_path_divider $divider
read_spef $::cones::spef
sta::set_path_divider /

set ::cones::dbu [[ord::get_db_block] getDbUnitsPerMicron]

set ::clock_tree_built 1
dict for {name value} $::cones::vars {
  set ::$name $value
  set ::env($name) $value
}
cd $::cones::root
foreach file $::cones::sdc { read_sdc $file }
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

::cones::emit scene $::cones::mode $::cones::corner [::cones::ps [sta::worst_slack_cmd max]] \
  [::cones::ps [sta::total_negative_slack_cmd max]]

# failing endpoints, each with its worst path
set ::cones::ends [::cones::failing_ends]
if {![dict size $::cones::ends]} {
  error "no endpoint fails setup in $::cones::mode at $::cones::corner"
}
::cones::emit timed [expr {[clock milliseconds] - $::cones::started}]

# clock uncertainty of each clock pair, read from one report, since the path end does not give it
# and OpenSTA's skew figure includes it
sta::set_report_path_digits 6
set ::cones::uncertainty [dict create]
dict for {name end} $::cones::ends {
  set launch [get_property $end startpoint_clock]
  set capture [$end target_clk]
  if {[$end is_path_delay] || "$capture" eq "NULL"} continue
  set pair [list - [get_name $capture]]
  if {"$launch" ne "NULL"} { lset pair 0 [get_name $launch] }
  if {[dict exists $::cones::uncertainty $pair]} continue
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set value 0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $text -> value
  dict set ::cones::uncertainty $pair [expr {abs($value) * [sta::time_ui_sta 1.0]}]
  ::cones::emit uncertainty {*}$pair [::cones::ps [dict get $::cones::uncertainty $pair]]
}

# launching clock pins
# asking for a pin's arrival frees the path ends, so these are read between two searches
set ::cones::launchers [dict create]
dict for {name end} $::cones::ends {
  set point [lindex [get_property $end points] 0]
  set pin [$point pin]
  if {[$pin is_top_level_port]} continue
  dict set ::cones::launchers [get_full_name $pin] [::cones::launch_pin $pin [$point edge]]
}
set ::cones::clock_arrivals [dict create]
dict for {name launcher} $::cones::launchers {
  if {$launcher eq {}} continue
  lassign $launcher pin edge
  dict set ::cones::clock_arrivals [get_full_name $pin] $edge \
    [expr {[get_property $pin arrival_max_$edge] * [sta::time_ui_sta 1.0]}]
}
set count [dict size $::cones::ends]
set ::cones::ends [::cones::failing_ends]
if {[dict size $::cones::ends] != $count} {
  error "the second search found [dict size $::cones::ends] failing endpoints, the first $count"
}

# one path row and its stages per endpoint
# a stage is a driving pin, its cell arc and the wire to the next pin on the path
set ::cones::index 0
set ::cones::nets [dict create]
set ::cones::users [dict create]
set ::cones::arcs [dict create]
dict for {name end} $::cones::ends {
  incr ::cones::index
  set points [get_property $end points]
  set first [[lindex $points 0] pin]
  set last [[lindex $points end] pin]
  set start [::cones::pin_facts $first]
  set finish [::cones::pin_facts $last]
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [$end target_clk]
  set start_clock -
  set end_clock -
  if {"$launch_clock" ne "NULL"} { set start_clock [get_name $launch_clock] }
  if {"$capture_clock" ne "NULL"} { set end_clock [get_name $capture_clock] }

  # launch latency and clock-to-output arc of the startpoint
  set first_mark [[lindex $points 0] edge]
  set launch_latency -
  set clock_input {}
  if {![$first is_top_level_port]} {
    set clock_input [dict get $::cones::launchers [dict get $start name]]
  }
  if {$clock_input ne {}} {
    lassign $clock_input clock_pin clock_edge
    set clock_arrival [dict get $::cones::clock_arrivals [get_full_name $clock_pin] $clock_edge]
    set edge_time 0
    if {$start_clock ne "-"} { set edge_time [$launch_clock time $clock_edge] }
    set launch_latency [expr {$clock_arrival - $edge_time}]
  }
  set skew -
  if {![$end is_path_delay] && $launch_latency ne "-" && $end_clock ne "-"} {
    set pair [list $start_clock $end_clock]
    set skew [::cones::ps [expr {[dict get $::cones::uncertainty $pair] - [$end clk_skew]}]]
  }
  ::cones::emit path $::cones::index $name [dict get $finish instance] [dict get $finish master] \
    [dict get $finish macro] [dict get $start name] [dict get $start instance] [dict get $start master] \
    [dict get $start macro] $start_clock $end_clock [$end check_role] [$end is_path_delay] \
    [::cones::ps [$end slack]] [::cones::ps [$end data_arrival_time]] [::cones::ps [$end data_required_time]] \
    [expr {$launch_latency eq "-" ? "-" : [::cones::ps $launch_latency]}] \
    [::cones::ps [$end target_clk_delay]] $skew [::cones::ps [$end margin]]

  set previous {}
  if {$clock_input ne {}} {
    set facts [::cones::pin_facts $clock_pin]
    set previous [list pin $clock_pin name [dict get $facts name] edge $clock_edge arrival $clock_arrival]
  }
  set driver {}
  set upstream {}
  foreach point $points {
    set pin [$point pin]
    set facts [::cones::pin_facts $pin]
    set current [list pin $pin name [dict get $facts name] edge [::cones::edge_name [$point edge]] \
                   arrival [$point arrival]]
    if {[$pin is_driver]} {
      set from -
      set from_edge -
      set cell 0
      set input_slew -
      if {$previous ne {} && ![$pin is_top_level_port]} {
        set from [dict get $previous name]
        set from_edge [dict get $previous edge]
        set cell [expr {[dict get $current arrival] - [dict get $previous arrival]}]
        set input_slew [::cones::ps [dict get [::cones::pin_facts [dict get $previous pin]] slew_$from_edge]]
      }
      set net [$pin net]
      set net_name [get_full_name $net]
      if {![dict exists $::cones::nets $net_name]} { dict set ::cones::nets $net_name [list $net $pin] }
      set driver [list $current $from $from_edge $cell $input_slew $net_name]
    } elseif {$driver ne {}} {
      lassign $driver out from from_edge cell input_slew net_name
      set out_facts [::cones::pin_facts [dict get $out pin]]
      ::cones::emit stage $::cones::index [dict get $out_facts instance] [dict get $out_facts master] \
        $from $from_edge [dict get $out name] [dict get $out edge] [::cones::ps $cell] $input_slew \
        [::cones::ps [dict get $out_facts slew_[dict get $out edge]]] $net_name [dict get $current name] \
        [::cones::ps [expr {[dict get $current arrival] - [dict get $out arrival]}]] \
        [dict get $out_facts x] [dict get $out_facts y]

      # arcs that a new master of this instance changes: its own, and its driver's and the wire's
      # through the larger input pin
      set instance [dict get $out_facts instance]
      if {$from ne "-"} {
        dict incr ::cones::users $instance
        dict set ::cones::arcs $instance [list $from [dict get $out name] $from_edge [dict get $out edge]] 1
        foreach arc $upstream { dict set ::cones::arcs $instance $arc 1 }
      }
      set upstream [list [list [dict get $out name] [dict get $current name] [dict get $out edge] [dict get $out edge]]]
      if {$from ne "-"} { lappend upstream [list $from [dict get $out name] $from_edge [dict get $out edge]] }
      set driver {}
    }
    set previous $current
  }
}
::cones::emit walked [expr {[clock milliseconds] - $::cones::started}]

# every net on a failing path
set ::cones::scene [sta::cmd_scene]
dict for {name item} $::cones::nets {
  lassign $item net driver
  set db_net [sta::sta_to_db_net $net]
  ::cones::emit net $name [get_full_name $driver] [llength [sta::net_load_pins $net]] \
    [::cones::fF [$net pin_capacitance $::cones::scene max]] \
    [::cones::fF [$net wire_capacitance $::cones::scene max]] \
    [format %.3f [expr {[::cones::wire_length $db_net] / double($::cones::dbu)}]]
}
::cones::emit measured [expr {[clock milliseconds] - $::cones::started}]

# other allowed masters of the same function, tried one instance at a time
# each input pin on a path keeps its slew while its instance is tried, so that every master is
# judged at the same input slew and load; the annotation then stays at the value it already had
set ::cones::instances [lsort -stride 2 -index 1 -integer -decreasing $::cones::users]
if {$::cones::trial_limit > 0} {
  set ::cones::instances [lrange $::cones::instances 0 [expr {2 * $::cones::trial_limit - 1}]]
}
set ::cones::families [dict create]
set ::cones::choices [dict create]
set ::cones::scale [sta::time_ui_sta 1.0]
foreach {instance count} $::cones::instances {
  set cell [sta::find_instance $instance]
  set master [get_name [$cell liberty_cell]]
  if {![dict exists $::cones::families $master]} {
    set candidates {}
    if {[regexp {^(.*)_[0-9]+$} $master -> family]} {
      set current [$cell liberty_cell]
      foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {$name eq $master || $name in $candidates} continue
        if {![::cones::matches $name $::cones::allowed] || [::cones::matches $name $::cones::dont_use]} continue
        if {![sta::equiv_cells $current $lib_cell]} continue
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        lappend candidates $name
      }
    }
    dict set ::cones::families $master $candidates
  }
  set candidates [dict get $::cones::families $master]
  dict set ::cones::choices $instance [list $master {*}$candidates]
  ::cones::emit family $instance $master $count {*}$candidates
  if {![llength $candidates]} continue

  set arcs [dict keys [dict get $::cones::arcs $instance]]
  foreach arc $arcs {
    lassign $arc from to from_edge to_edge
    set pin [sta::find_pin $from]
    if {[get_full_name [$pin instance]] ne $instance} continue
    set slew [expr {[dict get [::cones::pin_facts $pin] slew_$from_edge] / $::cones::scale}]
    set_assigned_transition -$from_edge -max $slew $pin
  }
  foreach trial [list $master {*}$candidates] {
    if {$trial ne $master} { replace_cell $cell $trial }
    sta::find_delays
    foreach arc $arcs {
      ::cones::emit delay $instance $trial {*}$arc [::cones::ps [::cones::arc_delay {*}$arc]]
    }
  }
  replace_cell $cell $master
}
::cones::emit tried [expr {[clock milliseconds] - $::cones::started}]

# greedy passes over the masters of the most shared cells, in order of their failing paths,
# each master kept where it lowers the scene's total negative slack, until a pass keeps none or
# after three
# the held slews go first, since a new master changes the slews of the cells it drives
sta::remove_delay_slew_annotations
set total [sta::total_negative_slack_cmd max]
set kept {}
set added 0.0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach {instance count} [lrange $::cones::instances 0 [expr {2 * $::cones::joint_limit - 1}]] {
    if {![dict exists $::cones::choices $instance]} continue
    set cell [sta::find_instance $instance]
    set master [get_name [$cell liberty_cell]]
    set best $master
    foreach candidate [dict get $::cones::choices $instance] {
      if {$candidate eq $master} continue
      replace_cell $cell $candidate
      set trial [sta::total_negative_slack_cmd max]
      if {$trial > $total + 1e-13} {
        set total $trial
        set best $candidate
      }
    }
    replace_cell $cell $best
    if {$best eq $master} continue
    incr changed
    lappend kept [list $cell $master]
    set added [expr {$added + [::cones::area $best] - [::cones::area $master]}]
    ::cones::emit joint $pass $instance $master $best [::cones::ps [sta::worst_slack_cmd max]] \
      [::cones::ps $total] \
      [format %.1f $added]
  }
  if {!$changed} break
}
set ends [::cones::failing_ends]
set starts [dict create]
dict for {name end} $ends {
  dict incr starts [get_full_name [get_property $end startpoint]]
}
::cones::emit joint_scene [llength $kept] [::cones::ps [sta::worst_slack_cmd max]] \
  [::cones::ps [sta::total_negative_slack_cmd max]] [dict size $ends] [format %.1f $added]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  ::cones::emit joint_start $name $count
}
unset ends
foreach item [lreverse $kept] { replace_cell {*}$item }
::cones::emit joined [expr {[clock milliseconds] - $::cones::started}]
::cones::emit after [::cones::ps [sta::worst_slack_cmd max]] [::cones::ps [sta::total_negative_slack_cmd max]]

puts $::cones::channel "# end $::cones::rows"
close $::cones::channel
file rename -force $::cones::table.new $::cones::table
