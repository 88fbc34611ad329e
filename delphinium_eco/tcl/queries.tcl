namespace eval eco {
  variable scene_mode
  variable scene_corner
  variable corner_role
  variable protected_instances
  array set scene_mode {}
  array set scene_corner {}
  array set corner_role {}
  array set protected_instances {}

  variable check_roles {setup hold recovery removal width period skew nochange}
}

# scene selection

# Commands such as set_propagated_clock follow the command scene, not only the
# command mode, so both are switched together.
proc eco::select {scene_name} {
  variable scene_mode
  if {![info exists scene_mode($scene_name)]} {
    error "unknown scene $scene_name"
  }
  set scene [sta::find_scene $scene_name]
  sta::set_mode_cmd $scene_mode($scene_name)
  sta::set_cmd_scene $scene
  return $scene
}

proc eco::register_scene {scene_name mode corner role} {
  variable scene_mode
  variable scene_corner
  variable corner_role
  set scene_mode($scene_name) $mode
  set scene_corner($scene_name) $corner
  set corner_role($corner) $role
}

proc eco::scene_names {} {
  set names {}
  foreach scene [sta::scenes] {
    lappend names $scene
  }
  return $names
}

proc eco::check_min_max {min_max} {
  if {$min_max ne "max" && $min_max ne "min"} {
    error "min_max must be max or min, not $min_max"
  }
}

proc eco::find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "pin $name not found"
  }
  return $pin
}

proc eco::vertex {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return ""
  }
  return $vertex
}

# Clock paths through a pin (a generated clock source, the tree) carry no data
# slack, so their tags are left out.
proc eco::clock_tag {tag} {
  return [expr {[string first "(clock" $tag] >= 0 || [string first "gen_clk" $tag] >= 0}]
}

# worst path of a pin in one scene
proc eco::scene_path {vertex scene_name min_max} {
  set worst {}
  if {$vertex eq ""} {
    return $worst
  }
  foreach rf {rise fall} {
    set iterator [$vertex path_iterator $rf $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $scene_name || [eco::clock_tag $tag]} {
        continue
      }
      set slack [$path slack]
      if {$worst eq {} || $slack < [lindex $worst 0]} {
        set worst [list $slack [$path required] [$path arrival]]
      }
    }
    $iterator finish
  }
  return $worst
}

# worst slack per scene for every path of a vertex, as a dict
proc eco::vertex_slacks {vertex min_max} {
  set slacks [dict create]
  if {$vertex eq ""} {
    return $slacks
  }
  foreach rf {rise fall} {
    set iterator [$vertex path_iterator $rf $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {[eco::clock_tag $tag]} {
        continue
      }
      set scene_name [lindex $tag 1]
      set slack [$path slack]
      if {![dict exists $slacks $scene_name] || $slack < [dict get $slacks $scene_name]} {
        dict set slacks $scene_name $slack
      }
    }
    $iterator finish
  }
  return $slacks
}

proc eco::vertex_slew {vertex scene_name} {
  set worst 0.0
  if {$vertex eq ""} {
    return $worst
  }
  set scene [sta::find_scene $scene_name]
  foreach rf {rise fall} {
    set value [$vertex slew_scenes_string $rf [list $scene] max 0 6]
    if {$value > $worst} {
      set worst $value
    }
  }
  return [expr {$worst * [sta::time_ui_sta 1.0]}]
}

proc eco::pin_cap {pin_name scene_name} {
  set port [[eco::find_pin $pin_name] liberty_port]
  if {$port eq "NULL"} {
    return 0.0
  }
  return [$port capacitance [sta::find_scene $scene_name] max]
}

# The reduced pi and elmore models that the delay calculator keeps for a
# driver are read before an edit and written back on its undo. Reading the
# SPEF section again would give the same figures but invalidates every delay.
proc eco::reduced {driver_name load_names scene_name} {
  eco::select $scene_name
  set driver [eco::find_pin $driver_name]
  set rows {}
  foreach rf {rise fall} {
    foreach min_max {min max} {
      set pi [sta::find_pi_elmore $driver $rf $min_max]
      if {[llength $pi] != 3} {
        return {}
      }
      set elmore {}
      foreach load $load_names {
        set value [sta::find_elmore $driver [eco::find_pin $load] $rf $min_max]
        if {$value eq ""} {
          return {}
        }
        lappend elmore $value
      }
      lappend rows [list $rf $min_max {*}$pi $elmore]
    }
  }
  return $rows
}

proc eco::restore_reduced {driver_name load_names scene_name rows} {
  eco::select $scene_name
  set driver [eco::find_pin $driver_name]
  foreach row $rows {
    lassign $row rf min_max near resistance far elmore
    sta::set_pi_model_cmd $driver $rf $min_max $near $resistance $far
    foreach load $load_names value $elmore {
      sta::set_elmore_cmd $driver [eco::find_pin $load] $rf $min_max $value
    }
  }
}

# tables

proc eco_scenes {} {
  variable ::eco::scene_mode
  variable ::eco::scene_corner
  variable ::eco::corner_role
  set rows {}
  foreach scene_name [eco::scene_names] {
    set corner $scene_corner($scene_name)
    lappend rows [list $scene_name $scene_mode($scene_name) $corner $corner_role($corner)]
  }
  return $rows
}

# Path ends give the scene's own endpoints, so a pin that is an endpoint only
# in another mode is not counted twice.
proc eco_endpoints {scene_name min_max limit} {
  eco::check_min_max $min_max
  eco::select $scene_name
  set bound {}
  if {$limit ne "inf"} {
    set bound [list -slack_max $limit]
  }
  set rows {}
  foreach end [find_timing_paths -scenes [list $scene_name] -path_delay $min_max \
                 -group_path_count $sta::group_path_count_max -endpoint_path_count 1 {*}$bound] {
    set slack [$end slack]
    if {$slack < $limit} {
      lappend rows [list [get_full_name [$end pin]] $slack [$end data_required_time] [$end data_arrival_time]]
    }
  }
  return [lsort -real -index 1 $rows]
}

# Expansion stops at register clock pins and at every pin of the clock
# network, so a cone never walks back into the tree.
proc eco_fanin_graph {scene_name pins {min_max max} {limit inf}} {
  eco::check_min_max $min_max
  return [eco::walk [list $scene_name] $pins $min_max $limit $scene_name]
}

# Arcs of the fan-in cones of one mode without delays, for the snapshot.
proc eco::cone {scenes pins min_max limit} {
  eco::check_min_max $min_max
  return [eco::walk $scenes $pins $min_max $limit ""]
}

proc eco::walk {scenes pins min_max limit delay_scene} {
  variable check_roles
  eco::select [lindex $scenes 0]
  sta::find_requireds
  if {$delay_scene ne ""} {
    set scene [sta::find_scene $delay_scene]
  }
  set bounded [expr {$limit ne "inf"}]
  set rows {}
  array set seen {}
  array set names {}
  set queue {}
  foreach name $pins {
    set vertex [eco::vertex [eco::find_pin $name]]
    if {$vertex ne "" && ![info exists seen($vertex)]} {
      set seen($vertex) 1
      set names($vertex) $name
      lappend queue $vertex
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach vertex $queue {
      set to_name $names($vertex)
      set iterator [$vertex in_edge_iterator]
      while {[$iterator has_next]} {
        set edge [$iterator next]
        set role [$edge role]
        if {$role in $check_roles
            || [$edge is_disabled_constant] || [$edge is_disabled_constraint] || [$edge is_disabled_loop]} {
          continue
        }
        set from_vertex [$edge from]
        if {![info exists names($from_vertex)]} {
          set names($from_vertex) [get_full_name [$from_vertex pin]]
        }
        set row [list $names($from_vertex) $to_name [expr {$role eq "wire" ? "net" : "cell"}]]
        if {$delay_scene ne ""} {
          set delay {}
          foreach arc [$edge timing_arcs] {
            set value [$edge arc_delay $arc $scene $min_max]
            if {$delay eq {} || ($min_max eq "max" && $value > $delay) || ($min_max eq "min" && $value < $delay)} {
              set delay $value
            }
          }
          lappend row [expr {$delay eq {} ? 0.0 : $delay}]
        }
        lappend rows $row
        if {[info exists seen($from_vertex)]} {
          continue
        }
        set seen($from_vertex) 1
        if {[string match "*Clk to Q*" $role] || [string match "Latch*" $role]
            || [sta::is_clock [$from_vertex pin]]} {
          continue
        }
        if {$bounded} {
          # the worst path over every scene bounds the cone cheaply, at the
          # price of walking a little into pins that fail only in another mode
          set worst [sta::vertex_worst_slack_path $from_vertex $min_max]
          if {$worst eq "NULL" || [$worst slack] >= $limit} {
            continue
          }
        }
        lappend next $from_vertex
      }
      $iterator finish
    }
    set queue $next
  }
  return $rows
}

proc eco_pin_slacks {scene_name min_max pins} {
  eco::check_min_max $min_max
  eco::select $scene_name
  sta::find_requireds
  set rows {}
  foreach name $pins {
    set pin [eco::find_pin $name]
    set vertex [eco::vertex $pin]
    set worst [eco::scene_path $vertex $scene_name $min_max]
    set slack [expr {$worst eq {} ? "inf" : [lindex $worst 0]}]
    lappend rows [list $name $slack [eco::vertex_slew $vertex $scene_name]]
  }
  return $rows
}

# Worst setup slack of any path through every pin of PINS at one scene. The
# order of the pins along the path is not known, so each order is tried.
proc eco::slack_through {scene_name pins} {
  eco::select $scene_name
  set worst inf
  foreach order [eco::orders $pins] {
    set thrus {}
    foreach name $order {
      lappend thrus -through [eco::find_pin $name]
    }
    foreach path_end [find_timing_paths -scenes [list $scene_name] -path_delay max {*}$thrus] {
      set slack [$path_end slack]
      if {$worst eq "inf" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco::orders {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  for {set index 0} {$index < [llength $items]} {incr index} {
    set rest [lreplace $items $index $index]
    foreach order [eco::orders $rest] {
      lappend result [linsert $order 0 [lindex $items $index]]
    }
  }
  return $result
}

# pin, then per scene of SCENES: setup slack, hold slack, slew (one sweep)
proc eco::pin_table {scenes pins} {
  sta::find_requireds
  set rows {}
  foreach name $pins {
    set pin [eco::find_pin $name]
    set vertex [eco::vertex $pin]
    set late [eco::vertex_slacks $vertex max]
    set early [eco::vertex_slacks $vertex min]
    set row [list $name]
    foreach scene_name $scenes {
      lappend row [expr {[dict exists $late $scene_name] ? [dict get $late $scene_name] : "inf"}]
      lappend row [expr {[dict exists $early $scene_name] ? [dict get $early $scene_name] : "inf"}]
      lappend row [eco::vertex_slew $vertex $scene_name]
    }
    lappend rows $row
  }
  return $rows
}

# pin, then its slew in each scene of SCENES, for pins that the timer knows
proc eco::slew_table {scenes pins} {
  sta::find_requireds
  set rows {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set vertex [eco::vertex $pin]
    set row [list $name]
    foreach scene_name $scenes {
      lappend row [eco::vertex_slew $vertex $scene_name]
    }
    lappend rows $row
  }
  return $rows
}

# net, then its wire capacitance in each scene of SCENES, for nets that the timer knows
proc eco::wire_cap_table {scenes nets} {
  set rows {}
  foreach name $nets {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      continue
    }
    set row [list $name]
    foreach scene_name $scenes {
      lappend row [$net wire_capacitance [sta::find_scene $scene_name] max]
    }
    lappend rows $row
  }
  return $rows
}

# OpenSTA keeps its limit checks behind the report, so the violator report is
# read back line by line. A line that does not parse is an error.
proc eco_electrical {scene_name} {
  eco::select $scene_name
  sta::find_requireds
  sta::redirect_string_begin
  set failed [catch {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes [list $scene_name] -digits 6
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_check_types: $message"
  }
  set time_scale [sta::time_ui_sta 1.0]
  set cap_scale [sta::capacitance_ui_sta 1.0]
  set rows {}
  set check ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    switch -glob -- $line {
      "" - "Pin *" - "---*" { continue }
      "max slew" { set check slew; set scale $time_scale; continue }
      "max capacitance" { set check cap; set scale $cap_scale; continue }
      "max fanout" { set check fanout; set scale 1.0; continue }
    }
    if {![regexp {^(\S+)\s+(?:[\^v]\s+)?(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)(?:\s+-?[0-9.eE+-]+)?\s+\(VIOLATED\)$} \
            $line -> pin limit value] || $check eq ""} {
      error "unparsed check report line: $line"
    }
    lappend rows [list $pin $check [expr {$value * $scale}] [expr {$limit * $scale}]]
  }
  return $rows
}

proc eco_instances {} {
  variable ::eco::protected_instances
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [eco::plain [$inst getName]]
    lassign [$inst getLocation] x y
    set protected [expr {[$inst isDoNotTouch] || [$master isBlock] || [info exists protected_instances($name)]}]
    lappend rows [list $name [$master getName] $x $y [$inst getOrient] \
                    [$master getWidth] [$master getHeight] [$inst getPlacementStatus] $protected]
  }
  return $rows
}

# OpenDB keeps the escapes of the netlist (a\[0\]) where OpenSTA names the
# object plainly (a[0]), and every table uses the OpenSTA form.
proc eco::plain {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc eco::object_name {object} {
  if {[$object getObjectType] eq "dbITermObj"} {
    return [eco::plain "[[$object getInst] getName]/[[$object getMTerm] getName]"]
  }
  return [eco::plain [$object getName]]
}

proc eco::db_term {name} {
  set pin [eco::find_pin $name]
  if {[$pin is_top_level_port]} {
    return [sta::sta_to_db_port [$pin port]]
  }
  return [sta::sta_to_db_pin $pin]
}

proc eco::wire_extent {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list 0 {}]
  }
  variable decoder
  if {![info exists decoder]} {
    # one decoder is kept for every net, because deleting one per net ended
    # in a double free
    set decoder [odb::dbWireDecoder]
  }
  $decoder begin $wire
  set length 0
  set layers {}
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last {}
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0])
                          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [list $length [lsort -unique $layers]]
}

proc eco_nets {pins} {
  set rows {}
  array set done {}
  foreach name $pins {
    set net [[eco::db_term $name] getNet]
    if {$net eq "NULL" || [info exists done($net)]} {
      continue
    }
    set done($net) 1
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$term isOutputSignal]} {
        set driver [eco::object_name $term]
      } else {
        lappend loads [eco::object_name $term]
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        set driver [eco::object_name $term]
      } else {
        lappend loads [eco::object_name $term]
      }
    }
    lassign [eco::wire_extent $net] length layers
    lappend rows [list [eco::object_name $net] $driver $loads $length $layers]
  }
  return $rows
}

proc eco_clock_pins {} {
  variable ::eco::scene_mode
  set pins [dict create]
  set modes {}
  foreach scene_name [eco::scene_names] {
    if {$scene_mode($scene_name) in $modes} {
      continue
    }
    lappend modes $scene_mode($scene_name)
    eco::select $scene_name
    foreach net [sta::find_all_clk_nets] {
      foreach term [$net getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          dict set pins [eco::object_name $term] 1
        }
      }
      foreach term [$net getBTerms] {
        dict set pins [eco::object_name $term] 1
      }
    }
  }
  set rows {}
  foreach pin [dict keys $pins] {
    lappend rows [list $pin]
  }
  return $rows
}

# Python reads tables as text: one row a line, fields split by tabs, and the
# items of a list field split by the unit separator.
proc eco::text {table {list_fields {}}} {
  set lines {}
  foreach row $table {
    set fields {}
    set index 0
    foreach field $row {
      if {$index in $list_fields} {
        set field [join $field "\x1f"]
      }
      lappend fields $field
      incr index
    }
    lappend lines [join $fields "\t"]
  }
  return [join $lines "\n"]
}

# instance, master, then the worst setup and the worst hold slack over its pins
# in the scenes of SCENES, for every cell that is neither a macro nor
# sequential; a pin that no scene times gives inf
proc eco::cell_table {scenes} {
  variable master_kinds
  sta::find_requireds
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {![info exists master_kinds($master_name)]} {
      set master_kinds($master_name) [eco::master_kind $master_name]
    }
    if {$master_kinds($master_name) ne "combinational"} {
      continue
    }
    set name [eco::plain [$inst getName]]
    set worst [dict create max inf min inf]
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [sta::find_pin "$name/[[$term getMTerm] getName]"]
      if {$pin eq "NULL"} {
        continue
      }
      set vertex [eco::vertex $pin]
      foreach min_max {max min} {
        dict for {scene_name slack} [eco::vertex_slacks $vertex $min_max] {
          set now [dict get $worst $min_max]
          if {$scene_name in $scenes && ($now eq "inf" || $slack < $now)} {
            dict set worst $min_max $slack
          }
        }
      }
    }
    lappend rows [list $name $master_name [dict get $worst max] [dict get $worst min]]
  }
  return $rows
}

# A master with a timing check or a clock-to-output arc counts as sequential,
# which takes in clock gates, and a master without Liberty (fill, taps) is none.
proc eco::master_kind {name} {
  variable check_roles
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "" || $cell eq "NULL"} {
    return none
  }
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role in $check_roles || [string match "*Clk to Q*" $role] || [string match "Latch*" $role]} {
      return sequential
    }
  }
  return combinational
}

# nets of the data pins on the worst path of every endpoint below LIMIT at one
# scene, the launching clock tree and ports left out
proc eco::path_nets {scene_name limit} {
  eco::select $scene_name
  # a clock query frees the path ends of the search, so their pins are taken first
  set path_pins {}
  foreach end [find_timing_paths -scenes [list $scene_name] -path_delay max \
                 -group_path_count $sta::group_path_count_max -endpoint_path_count 1 -slack_max $limit] {
    if {[$end slack] < $limit} {
      lappend path_pins {*}[[$end path] pins]
    }
  }
  set nets {}
  foreach pin [lsort -unique $path_pins] {
    if {[$pin is_top_level_port] || [llength [get_property $pin clocks]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}
