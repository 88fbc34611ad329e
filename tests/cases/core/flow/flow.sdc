# both modes at once, so that the stock repair sees both (times in ps, loads in fF)
source /opt/signoff/sdc.tcl
set period $::env(PERIOD)
set bus_period [expr {2 * $period}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

set prefix [string range [get_full_name [get_cells *u_clk_mux]] 0 end-9]
set bus_root [get_pins -of_objects [get_cells ${prefix}u_bus_clk_buf] -filter "direction == output"]

# core clocks
# clk_sel is left free, so both sources reach the tree through the mux
create_clock -name core_clk -period $period [get_ports clk_main]
create_clock -name core_alt_clk -period $period [get_ports clk_alt]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_alt_clk]
set_clock_uncertainty -hold 20 [get_clocks core_alt_clk]

# bus clocks
# the tree builder stops on two clocks at one net, so the forwarded clock and the alt pair are added once the tree is built
create_generated_clock -name bus_clk -source [get_ports clk_main] -master_clock core_clk -divide_by 2 -add $bus_root
set_clock_uncertainty -setup 20 [get_clocks bus_clk]
set_clock_uncertainty -hold 10 [get_clocks bus_clk]
set main_clocks {core_clk bus_clk}
set alt_clocks {core_alt_clk}
set bus_port_clock bus_clk
if {$tree_built} {
  create_generated_clock -name bus_clk_fwd -source $bus_root -master_clock bus_clk -divide_by 1 -add [get_ports bus_clk_o]
  create_generated_clock -name bus_alt_clk -source [get_ports clk_alt] -master_clock core_alt_clk -divide_by 2 -add $bus_root
  create_generated_clock -name bus_alt_clk_fwd -source $bus_root -master_clock bus_alt_clk -divide_by 1 -add [get_ports bus_clk_o]
  set_clock_uncertainty -setup 20 [get_clocks bus_clk_fwd]
  set_clock_uncertainty -hold 10 [get_clocks bus_clk_fwd]
  set_clock_uncertainty -setup 35 [get_clocks {bus_alt_clk bus_alt_clk_fwd}]
  set_clock_uncertainty -hold 20 [get_clocks {bus_alt_clk bus_alt_clk_fwd}]
  lappend main_clocks bus_clk_fwd
  lappend alt_clocks bus_alt_clk bus_alt_clk_fwd
  set bus_port_clock bus_clk_fwd
  set_propagated_clock [all_clocks]
}
# only one source drives the mux output at a time
set_clock_groups -physically_exclusive -group $main_clocks -group $alt_clocks

# crossings between the core, bus and forwarded clocks keep no hold check in the flow, because with both corners in
# one session the divided clocks take the slow corner's latency up to the bus clock buffer at the fast corner too,
# which reads about 200 ps of hold miss that neither corner has; the mode constraints time them one corner at a time
if {$tree_built} {
  set core_clocks [get_clocks {core_clk core_alt_clk}]
  set bus_clocks [get_clocks {bus_clk bus_alt_clk}]
  set forwarded_clocks [get_clocks {bus_clk_fwd bus_alt_clk_fwd}]
  set_false_path -hold -from $core_clocks -to [concat $bus_clocks $forwarded_clocks]
  set_false_path -hold -from [concat $bus_clocks $forwarded_clocks] -to $core_clocks
  set_false_path -hold -from $bus_clocks -to $forwarded_clocks
  set_false_path -hold -from $forwarded_clocks -to $bus_clocks
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only, so they take twice the margin
set srams [get_cells -filter "ref_name =~ fakeram7_*" *]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# core interface
set core_outside [at_mean_arrival core_clk]
set core_alt_outside [at_mean_arrival core_alt_clk]
set_input_delay {*}$core_outside -max [expr {0.55 * $period}] [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$core_alt_outside -max [expr {0.30 * $period}] -add_delay [get_ports rst_core_n]
set_input_delay {*}$core_alt_outside -min 0 -add_delay [get_ports rst_core_n]
set_output_delay {*}$core_outside -max [expr {0.30 * $period}] [get_ports halt_o]
set_output_delay {*}$core_outside -min 0 [get_ports halt_o]
set_output_delay {*}$core_alt_outside -max [expr {0.30 * $period}] -add_delay [get_ports halt_o]
set_output_delay {*}$core_alt_outside -min 0 -add_delay [get_ports halt_o]

# bus interface
set bus_inputs [get_ports {bus_ack_i bus_rdata_i*}]
set bus_outputs [get_ports {bus_req_o bus_we_o bus_addr_o* bus_wdata_o*}]
set bus_outside [at_mean_arrival bus_clk]
set_input_delay {*}$bus_outside -max [expr {0.30 * $bus_period}] [get_ports rst_bus_n]
set_input_delay {*}$bus_outside -min 0 [get_ports rst_bus_n]
set_input_delay -clock $bus_port_clock -max [expr {0.40 * $bus_period}] $bus_inputs
set_input_delay -clock $bus_port_clock -min [expr {0.05 * $bus_period}] $bus_inputs
set_output_delay -clock $bus_port_clock -max [expr {0.20 * $bus_period}] $bus_outputs
set_output_delay -clock $bus_port_clock -min [expr {-0.02 * $bus_period}] $bus_outputs
if {$tree_built} {
  set bus_alt_outside [at_mean_arrival bus_alt_clk]
  set_input_delay {*}$bus_alt_outside -max [expr {0.30 * $bus_period}] -add_delay [get_ports rst_bus_n]
  set_input_delay {*}$bus_alt_outside -min 0 -add_delay [get_ports rst_bus_n]
  set_input_delay -clock bus_alt_clk_fwd -max [expr {0.40 * $bus_period}] -add_delay $bus_inputs
  set_input_delay -clock bus_alt_clk_fwd -min [expr {0.05 * $bus_period}] -add_delay $bus_inputs
  set_output_delay -clock bus_alt_clk_fwd -max [expr {0.20 * $bus_period}] -add_delay $bus_outputs
  set_output_delay -clock bus_alt_clk_fwd -min [expr {-0.02 * $bus_period}] -add_delay $bus_outputs
}

# static configuration
set cfg_inputs [get_ports {cfg_icache_en cfg_dcache_en clk_sel}]
set_input_delay {*}$core_outside -max 0 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
# cfg_icache_en, cfg_dcache_en and clk_sel change only while both domains are held in reset, so their paths
# have no hold check and need only settle within two cycles, whatever the tree's latency
set_false_path -hold -from $cfg_inputs
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from $cfg_inputs

# multiplier
# the operands stay stable for two core cycles before the product is captured, which the multiplier's assertion proves
set mul_from [get_cells ${prefix}u_mul.op_*_q*]
set mul_to [get_cells ${prefix}u_mul.product*]
set_multicycle_path 2 -setup -from $mul_from -to $mul_to
set_multicycle_path 1 -hold -from $mul_from -to $mul_to
