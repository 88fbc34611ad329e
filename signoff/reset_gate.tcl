# usage: SIGNOFF_OUT=build/signoff-NAME sta -no_init -exit signoff/reset_arcs.tcl
namespace eval ::tns { variable procs_only 1 }
namespace eval ::arcs {}
source [file join [file dirname [info script]] tns.tcl]

# A core reset reaches the L2 controller at a clk_core edge, through u_ctrl_rst_sync, and the FIFO pointers
# that it leaves alone take the cleared push, pop and flush at the next edge. Those paths run through clear
# pins, which sta times only when told to, and neither the flow nor signoff tells it.
proc ::arcs::scene {out mode corner} {
  sta::set_preset_clr_arcs_enabled 1
  ::tns::scene $out $mode $corner
  set from [get_cells -quiet ${::prefix}u_ctrl_rst_sync.q*]
  if {[llength $from] != 1} { error "[llength $from] registers match ${::prefix}u_ctrl_rst_sync.q*" }

  foreach {side word} {max setup min hold} {
    set ends [sta::find_timing_paths -from $from -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set worst {}
    set pointers 0
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [$end pin]]
      }
      if {[string match *u_cmd_fifo.wr_* [get_full_name [$end pin]]]} { incr pointers }
    }
    if {$worst eq {}} { error "no $word path from [get_full_name $from]" }
    puts [format "ARCS %s %s %s %.6f %d %d %s" $mode $corner $word $worst [llength $ends] $pointers $worst_pin]
  }
}

# every scene in a fresh sta; each must time a path into the command FIFO's write pointer and meet it
proc ::arcs::main {out} {
  set scenes [lsort [glob -nocomplain -directory $out/timing -type d */*]]
  if {![llength $scenes]} { error "$out/timing holds no scene" }
  set status 0
  puts [format "%-6s %-22s %-6s %10s %9s %9s  %s" mode corner check worst_ns endpoints pointers worst_endpoint]
  foreach folder $scenes {
    set corner [file tail $folder]
    set mode [file tail [file dirname $folder]]
    set ::env(ARCS_SCENE) "$mode $corner"
    set failed [catch {exec sta -no_init -exit [info script] 2>@1} text]
    unset ::env(ARCS_SCENE)
    if {$failed} {
      regexp -line {^Error: .*$} $text text
      puts "$mode $corner: the scene did not time: $text"
      set status 1
      continue
    }
    foreach word {setup hold} {
      if {![regexp -line "^ARCS $mode $corner $word (\\S+) (\\S+) (\\S+) (\\S+)\$" $text -> worst ends pointers pin]} {
        puts "$mode $corner $word: no figure"
        set status 1
        continue
      }
      puts [format "%-6s %-22s %-6s %10.4f %9d %9d  %s" $mode $corner $word $worst $ends $pointers $pin]
      if {$pointers == 0} {
        puts "$mode $corner $word: no path reaches the command FIFO's write pointer through a clear pin"
        set status 1
      }
      if {$worst < 0} {
        puts "$mode $corner $word: a path from the controller's reset fails by [format %.4f [expr {-$worst}]] ns"
        set status 1
      }
    }
  }
  return $status
}

if {[info exists ::env(ARCS_SCENE)]} {
  if {[catch {::arcs::scene [file normalize $::env(SIGNOFF_OUT)] {*}$::env(ARCS_SCENE)} message]} {
    puts "Error: $message"
    exit 1
  }
} elseif {[info exists ::env(SIGNOFF_OUT)]} {
  if {[catch {::arcs::main [file normalize $::env(SIGNOFF_OUT)]} status]} {
    puts "Error: $status"
    set status 1
  }
  if {$status} { puts "RESET ARCS FAIL" } else { puts "RESET ARCS PASS" }
  exit $status
} else {
  puts "usage: SIGNOFF_OUT=build/signoff-NAME sta -no_init -exit signoff/reset_arcs.tcl"
  exit 2
}
