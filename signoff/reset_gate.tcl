# usage: SIGNOFF_OUT=build/signoff-NAME sta -no_init -exit signoff/reset_gate.tcl
namespace eval ::tns { variable procs_only 1 }
namespace eval ::gate {}
source [file join [file dirname [info script]] tns.tcl]

# A core reset reaches the L2 controller at a clk_core edge, through u_ctrl_rst_sync, whose flip-flop also
# closes the core side's FIFO ports, so the pointers and storage that a core reset leaves alone take no push
# or pop after that edge. Clear arcs stay off, as in signoff, so the paths found from that flip-flop to the
# kept state are the gate's own, and each must meet at every corner.
set ::gate::kept {*u_cmd_fifo.wr_bin_q* *u_cmd_fifo.wr_gray_q* *u_cmd_fifo.mem_q* *u_rsp_fifo.rd_bin_q* *u_rsp_fifo.rd_gray_q*}

proc ::gate::is_kept {pin} {
  foreach pattern $::gate::kept {
    if {[string match $pattern $pin]} { return 1 }
  }
  return 0
}

proc ::gate::scene {out mode corner} {
  sta::set_preset_clr_arcs_enabled 0
  ::tns::scene $out $mode $corner
  set from [get_cells -quiet ${::prefix}u_ctrl_rst_sync.q*]
  if {[llength $from] != 1} { error "[llength $from] registers match ${::prefix}u_ctrl_rst_sync.q*" }

  foreach {side word} {max setup min hold} {
    set ends [sta::find_timing_paths -from $from -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    set worst {}
    set kept_worst {}
    set kept_pin none
    set kept_count 0
    set writer 0
    set reader 0
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      set pin [get_full_name [$end pin]]
      if {$worst eq {} || $slack < $worst} { set worst $slack }
      if {![is_kept $pin]} continue
      incr kept_count
      if {[string match *u_cmd_fifo.wr_* $pin]} { incr writer }
      if {[string match *u_rsp_fifo.rd_* $pin]} { incr reader }
      if {$kept_worst eq {} || $slack < $kept_worst} {
        set kept_worst $slack
        set kept_pin $pin
      }
    }
    if {$worst eq {}} { error "no $word path from [get_full_name $from]" }
    set kept_worst [expr {$kept_worst eq {} ? "none" : [format %.6f $kept_worst]}]
    puts [format "GATE %s %s %s %s %d %d/%d %.6f %d %s" $mode $corner $word $kept_worst $kept_count $writer $reader \
      $worst [llength $ends] $kept_pin]
  }
}

# every scene in a fresh sta; each must time the gate into both FIFOs and meet it
proc ::gate::main {out} {
  set scenes [lsort [glob -nocomplain -directory $out/timing -type d */*]]
  if {![llength $scenes]} { error "$out/timing holds no scene" }
  set status 0
  puts [format "%-6s %-22s %-6s %10s %6s %9s %10s %9s  %s" mode corner check kept_ns kept wr/rd all_ns all \
    worst_kept_endpoint]
  foreach folder $scenes {
    set corner [file tail $folder]
    set mode [file tail [file dirname $folder]]
    set ::env(GATE_SCENE) "$mode $corner"
    set failed [catch {exec sta -no_init -exit [info script] 2>@1} text]
    unset ::env(GATE_SCENE)
    if {$failed} {
      regexp -line {^Error: .*$} $text text
      puts "$mode $corner: the scene did not time: $text"
      set status 1
      continue
    }
    foreach word {setup hold} {
      set pattern "^GATE $mode $corner $word (\\S+) (\\S+) (\\S+) (\\S+) (\\S+) (\\S+)\$"
      if {![regexp -line $pattern $text -> kept_worst kept pointers worst ends pin]} {
        puts "$mode $corner $word: no figure"
        set status 1
        continue
      }
      set shown [expr {[string is double -strict $kept_worst] ? [format %.4f $kept_worst] : $kept_worst}]
      puts [format "%-6s %-22s %-6s %10s %6d %9s %10.4f %9d  %s" $mode $corner $word $shown $kept $pointers \
        $worst $ends $pin]
      lassign [split $pointers /] writer reader
      if {$writer == 0 || $reader == 0} {
        puts "$mode $corner $word: no path from the synchronized core reset reaches both FIFOs' kept pointers"
        set status 1
      } elseif {$kept_worst < 0} {
        puts "$mode $corner $word: a path from the synchronized core reset to kept state fails by [format %.4f [expr {-$kept_worst}]] ns"
        set status 1
      }
    }
  }
  return $status
}

if {[info exists ::env(GATE_SCENE)]} {
  if {[catch {::gate::scene [file normalize $::env(SIGNOFF_OUT)] {*}$::env(GATE_SCENE)} message]} {
    puts "Error: $message"
    exit 1
  }
} elseif {[info exists ::env(SIGNOFF_OUT)]} {
  if {[catch {::gate::main [file normalize $::env(SIGNOFF_OUT)]} status]} {
    puts "Error: $status"
    set status 1
  }
  if {$status} { puts "RESET GATE FAIL" } else { puts "RESET GATE PASS" }
  exit $status
} else {
  puts "usage: SIGNOFF_OUT=build/signoff-NAME sta -no_init -exit signoff/reset_gate.tcl"
  exit 2
}
