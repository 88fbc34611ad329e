# usage: SIGNOFF_OUT=build/signoff-NAME SLACKS_OUT=DIR [PATH_SLACK_PS=20] sta -no_init -exit signoff/endpoint_slacks.tcl
namespace eval ::slacks {}

proc ::slacks::read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# a table goes to a temporary name first, so a crash never leaves a complete-looking file
proc ::slacks::write_table {path header rows {footer {}}} {
  set channel [open $path.new w]
  puts $channel [join $header \t]
  foreach row $rows { puts $channel [join $row \t] }
  puts $channel [string trim "# end [llength $rows] $footer"]
  close $channel
  file rename -force $path.new $path
}

# signoff's session script sets its inputs in ::so, and only those lines are taken from it
proc ::slacks::session {path} {
  namespace eval ::so {}
  foreach line [split [read_file $path] \n] {
    if {[regexp {^set ::so::(libs|spef|sdc|vars|root|helper) } $line]} { uplevel #0 $line }
  }
  foreach name {libs spef sdc vars root helper} {
    if {![info exists ::so::$name]} { error "$path does not set ::so::$name" }
  }
}

proc ::slacks::pins_of {object} {
  set pins {}
  set iterator [$object pin_iterator]
  while {[$iterator has_next]} { lappend pins [$iterator next] }
  $iterator finish
  return $pins
}

# supply, floating, clock, port, macro or signal, the first that applies
proc ::slacks::net_kind {net} {
  if {[$net is_power] || [$net is_ground]} { return supply }
  set pins [pins_of $net]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $pins] + [llength $ports] < 2} { return floating }
  foreach pin $pins {
    if {[$pin is_pwr_gnd]} { return supply }
  }
  foreach pin $pins {
    if {[llength [get_property $pin clocks]]} { return clock }
  }
  if {[llength $ports]} { return port }
  foreach pin $pins {
    if {[$pin is_top_level_port]} { return port }
    if {[get_property [$pin instance] ref_name] in $::slacks::macros} { return macro }
  }
  return signal
}

# one scene, in a session of its own
proc ::slacks::scene {out target mode corner} {
  session $out/timing/$mode/$corner/sta.tcl
  regexp {set ::so::top "([^"]+)"} [read_file $out/layout/export.tcl] -> top
  set ::slacks::macros [regexp -all -inline -line {^MASTER (\S+) BLOCK} [read_file $out/layout/export.log]]
  set ::slacks::macros [lmap {line name} $::slacks::macros { set name }]
  set spef $out/parasitics/$corner.spef
  if {[file tail $spef] ne [file tail $::so::spef]} { error "signoff timed $mode at $corner with $::so::spef" }
  if {![file exists $spef]} { error "missing $spef" }

  suppress_msg 1212
  foreach lib $::so::libs { read_liberty $lib }
  read_verilog $out/layout/final.v
  link_design $top
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # sta has no database, so the port budgets are told which cells are macros, as openroad finds them
  rename ::source ::slacks::source_file
  proc ::source {args} {
    set result [uplevel 1 [list ::slacks::source_file {*}$args]]
    if {[info procs ::clock_arrival::macros] ne ""} { proc ::clock_arrival::macros {} { return $::slacks::macros } }
    return $result
  }
  set ::clock_tree_built 1
  dict for {name value} $::so::vars {
    set ::$name $value
    set ::env($name) $value
  }
  source $::so::helper
  cd $::so::root
  foreach file $::so::sdc { uplevel #0 [list source $file] }
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # worst slack of each endpoint and side, with the pins of its worst path
  # a search frees the ends of the one before, and a clock query frees them too, so only names and pins are kept
  set limit [expr {[info exists ::env(PATH_SLACK_PS)] ? $::env(PATH_SLACK_PS) / 1000.0 : "-inf"}]
  set slacks [dict create]
  set paths [dict create]
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e9}]
      if {[dict exists $slacks $pin $side] && $slack >= [dict get $slacks $pin $side]} continue
      dict set slacks $pin $side $slack
      if {$slack < $limit} { dict set paths $pin $side [[$end path] pins] }
    }
  }

  # nets of every cell on those paths
  # a path runs back through the launching clock tree, whose pins are left out
  dict for {pin sides} $paths {
    dict for {side path_pins} $sides {
      set nets [dict create]
      foreach path_pin $path_pins {
        if {[$path_pin is_top_level_port] || [llength [get_property $path_pin clocks]]} continue
        foreach cell_pin [pins_of [$path_pin instance]] {
          set net [$cell_pin net]
          if {$net ne "NULL"} { dict set nets [get_full_name $net] 1 }
        }
      }
      dict set paths $pin $side [lsort [dict keys $nets]]
    }
  }

  set rows {}
  foreach pin [lsort [dict keys $slacks]] {
    set row [list $pin]
    foreach side {max min} {
      if {[dict exists $slacks $pin $side]} {
        lappend row [format %.6f [dict get $slacks $pin $side]]
      } else {
        lappend row -
      }
    }
    lappend rows $row
  }
  file mkdir $target/$mode
  write_table $target/$mode/$corner.tsv {endpoint setup_ns hold_ns} $rows

  foreach {side word} {max setup min hold} {
    puts [format "WORST %s %s %s %.6f" $mode $corner $word [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  }

  if {![info exists ::env(PATH_SLACK_PS)]} return

  set rows {}
  foreach pin [lsort [dict keys $paths]] {
    foreach {side word} {max setup min hold} {
      if {![dict exists $paths $pin $side]} continue
      lappend rows [list $word $pin [format %.6f [dict get $slacks $pin $side]] [join [dict get $paths $pin $side] " "]]
    }
  }
  write_table $target/$mode/$corner.paths.tsv {check endpoint slack_ns nets} $rows "below_ps $::env(PATH_SLACK_PS)"

  # every net of the design, flat as signoff writes it
  set rows {}
  set iterator [[sta::top_instance] net_iterator]
  while {[$iterator has_next]} {
    set net [$iterator next]
    lappend rows [list [get_full_name $net] [net_kind $net]]
  }
  $iterator finish
  write_table $target/$mode/$corner.nets.tsv {net kind} [lsort -index 0 $rows]
}

# every scene, each in a fresh sta, held against signoff's figures
proc ::slacks::main {out target} {
  set figures [read_file $out/report.json]
  set scenes {}
  foreach {all mode corner} [regexp -all -inline {"name": "setup/([\w.-]+)/([\w.-]+)"} $figures] {
    lappend scenes "$mode $corner"
  }
  foreach folder [glob -nocomplain -directory $out/timing -type d */*] {
    lappend scenes "[file tail [file dirname $folder]] [file tail $folder]"
  }
  set scenes [lsort -unique $scenes]
  if {![llength $scenes]} { error "neither $out/report.json nor $out/timing names a scene" }

  file mkdir $target
  set status 0
  puts [format "%-6s %-6s %9s %10s %10s" mode corner endpoints setup_ns hold_ns]
  foreach scene $scenes {
    lassign $scene mode corner
    if {![file isdirectory $out/timing/$mode/$corner]} {
      puts "$mode $corner: signoff has no timing folder for the scene"
      set status 1
      continue
    }
    file delete $target/$mode/$corner.tsv $target/$mode/$corner.paths.tsv $target/$mode/$corner.nets.tsv
    set ::env(SLACKS_SCENE) $scene
    set failed [catch {exec sta -no_init -exit [info script] 2>@1} text]
    unset ::env(SLACKS_SCENE)
    if {$failed} {
      regexp -line {^Error: .*$} $text text
      puts "$mode $corner: the scene did not time: $text"
      set status 1
      continue
    }
    set tables [list $target/$mode/$corner.tsv]
    if {[info exists ::env(PATH_SLACK_PS)]} { lappend tables $target/$mode/$corner.paths.tsv $target/$mode/$corner.nets.tsv }
    set whole 1
    foreach table $tables {
      if {![file exists $table] || ![regexp -line {^# end (\d+)} [read_file $table] -> count]} {
        puts "$mode $corner: $table was not written in full"
        set whole 0
      }
    }
    if {!$whole} {
      set status 1
      continue
    }
    regexp -line {^# end (\d+)$} [read_file [lindex $tables 0]] -> count
    set worst {}
    foreach word {setup hold} {
      if {![regexp -line "^WORST $mode $corner $word (\\S+)\$" $text -> value]} {
        puts "$mode $corner $word: no worst slack"
        set status 1
        continue
      }
      lappend worst $value
      set name "${word}_slack_${mode}_${corner}_ns"
      if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $figures -> theirs]} {
        puts "$mode $corner $word: report.json has no $name"
        set status 1
      } elseif {abs($value - $theirs) > 0.001} {
        puts "$mode $corner $word: worst slack $value ns differs from signoff's $theirs ns by more than 1 ps"
        set status 1
      }
    }
    if {[llength $worst] == 2} {
      puts [format "%-6s %-6s %9d %10.4f %10.4f" $mode $corner $count {*}$worst]
    }
  }
  return $status
}

if {[info exists ::env(SLACKS_SCENE)]} {
  if {[catch {::slacks::scene [file normalize $::env(SIGNOFF_OUT)] [file normalize $::env(SLACKS_OUT)] {*}$::env(SLACKS_SCENE)} message]} {
    puts "Error: $message"
    exit 1
  }
} elseif {[info exists ::env(SIGNOFF_OUT)] && [info exists ::env(SLACKS_OUT)]} {
  if {[catch {::slacks::main [file normalize $::env(SIGNOFF_OUT)] [file normalize $::env(SLACKS_OUT)]} status]} {
    puts "Error: $status"
    set status 1
  }
  if {$status} { puts "SLACKS FAIL" } else { puts "SLACKS PASS" }
  exit $status
} else {
  puts "usage: SIGNOFF_OUT=build/signoff-NAME SLACKS_OUT=DIR sta -no_init -exit signoff/endpoint_slacks.tcl"
  exit 2
}
