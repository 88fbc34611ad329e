# times in ps, loads in fF
source /opt/signoff/sdc.tcl
set period $::env(PERIOD)
set bus_period [expr {2 * $period}]

# the reduced block wraps core, so every inner name takes the wrapper's prefix
set prefix [string range [get_full_name [get_cells *u_clk_mux]] 0 end-9]
set bus_root [get_pins -of_objects [get_cells ${prefix}u_bus_clk_buf] -filter "direction == output"]

# clock mux
# func mode holds clk_sel low, so only clk_main reaches the core clock tree
set_case_analysis 0 [get_ports clk_sel]

# core clock
create_clock -name core_clk -period $period [get_ports clk_main]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# bus clock
# created on the buffer after the divider, because the tree builder fails on a clock defined at the divider's output
create_generated_clock -name bus_clk -source [get_ports clk_main] -divide_by 2 $bus_root
create_generated_clock -name bus_clk_fwd -source $bus_root -divide_by 1 [get_ports bus_clk_o]
set_clock_uncertainty -setup 20 [get_clocks {bus_clk bus_clk_fwd}]
set_clock_uncertainty -hold 10 [get_clocks {bus_clk bus_clk_fwd}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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
# in func the core reset comes from the system reset controller and arrives late in the cycle
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {0.55 * $period}] [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_output_delay {*}$core_outside -max [expr {0.30 * $period}] [get_ports halt_o]
set_output_delay {*}$core_outside -min 0 [get_ports halt_o]

# bus reset
set bus_outside [at_mean_arrival bus_clk]
set_input_delay {*}$bus_outside -max [expr {0.30 * $bus_period}] [get_ports rst_bus_n]
set_input_delay {*}$bus_outside -min 0 [get_ports rst_bus_n]

# bus interface, timed at the pins against the forwarded bus clock
set bus_inputs [get_ports {bus_ack_i bus_rdata_i*}]
set bus_outputs [get_ports {bus_req_o bus_we_o bus_addr_o* bus_wdata_o*}]
set_input_delay -clock bus_clk_fwd -max [expr {0.40 * $bus_period}] $bus_inputs
# in func the main memory may change its reply right at the bus clock edge, so the reply has no hold time of its own
set_input_delay -clock bus_clk_fwd -min 0 $bus_inputs
set_output_delay -clock bus_clk_fwd -max [expr {0.20 * $bus_period}] $bus_outputs
set_output_delay -clock bus_clk_fwd -min [expr {-0.02 * $bus_period}] $bus_outputs

# static configuration
set cfg_inputs [get_ports {cfg_icache_en cfg_dcache_en}]
set_input_delay {*}$core_outside -max 0 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs
# cfg_icache_en and cfg_dcache_en change only while both domains are held in reset, so their paths
# have no hold check and need only reach the caches within two cycles, whatever the tree's latency
set_false_path -hold -from $cfg_inputs
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from $cfg_inputs

# multiplier
# the operands stay stable for two core cycles before the product is captured, which the multiplier's assertion proves
set mul_from [get_cells ${prefix}u_mul.op_*_q*]
set mul_to [get_cells ${prefix}u_mul.product*]
set_multicycle_path 2 -setup -from $mul_from -to $mul_to
set_multicycle_path 1 -hold -from $mul_from -to $mul_to
