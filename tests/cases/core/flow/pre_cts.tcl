# sram clock pins leave the tree build and join the register tree afterwards, because the tree builder
# otherwise puts the macros on a tree of their own that is clocked well ahead of the registers
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "sram clock pins set aside: [expr {[llength $::sram_clocks] / 2}]"

# the bus clock divider is clocked from the tree's root, not from a leaf, so that the bus tree starts early
# enough to balance the core tree, and so that the corners' latencies up to the divider stay alike
set ::divider_clock {}
foreach inst [$block getInsts] {
  if {![string match *u_bus_div [$inst getName]]} continue
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] eq "CLK"} {
      lappend ::divider_clock [$inst getName] [[$pin getNet] getName]
      $pin disconnect
    }
  }
}
if {[llength $::divider_clock] != 2} { error "no clock pin found on u_bus_div" }

# port buffering put a buffer on bus_clk_o, and the tree builder then skips the whole bus clock net (CTS-0105)
set port_net [[$block findBTerm bus_clk_o] getNet]
foreach pin [$port_net getITerms] {
  if {[$pin isOutputSignal] && [string match output* [[$pin getInst] getName]]} {
    remove_buffers [[$pin getInst] getName]
  }
}
