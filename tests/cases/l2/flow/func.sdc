# times in ns, loads in pF
source /opt/signoff/sdc.tcl
set period [expr {$::env(PERIOD) / 1000.0}]

# the reduced block wraps l2, so every inner name takes the wrapper's prefix
regexp {^(.*)u_core_rst\.} [get_full_name [lindex [get_cells *u_core_rst.meta_q*] 0]] -> prefix

# clocks
# clk_core and clk_mem are asynchronous and run at the same nominal rate
create_clock -name core_clk -period $period [get_ports clk_core]
create_clock -name mem_clk -period $period [get_ports clk_mem]
set_clock_uncertainty -setup 0.15 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# core port
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_req_valid core_req_write core_req_addr* core_req_wdata* core_req_wmask* core_req_id*}]
set core_outputs [get_ports {core_req_ready core_rsp_* core_online}]
set_input_delay {*}$core_outside -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# memory port
set mem_outside [at_mean_arrival mem_clk]
set mem_inputs [get_ports {mem_cmd_ready mem_rsp_valid mem_rsp_rdata*}]
set mem_outputs [get_ports {mem_cmd_valid mem_cmd_write mem_cmd_addr* mem_cmd_wdata* mem_cmd_last mem_rsp_ready}]
set_input_delay {*}$mem_outside -max [expr {0.40 * $period}] $mem_inputs
set_input_delay {*}$mem_outside -min 0 $mem_inputs
set_output_delay {*}$mem_outside -max [expr {0.40 * $period}] $mem_outputs
set_output_delay {*}$mem_outside -min 0 $mem_outputs

# data SRAM reads
# a data macro stays idle in the cycle after each read and its word is taken at the second edge, which an
# assertion in the controller holds, so the read data has two cycles
set data_rams [get_cells ${prefix}g_data*.u_data.g_macro.u_macro]
set_multicycle_path 2 -setup -from $data_rams
set_multicycle_path 1 -hold -from $data_rams

# crossings
# every crossing is bounded by one period, whatever the clocks' latencies, and keeps no hold check
set crossing_bound $period

# command FIFO, written on clk_core and read on clk_mem
# a Gray pointer's bits then reach the synchronizer within one sample of each other, so it never sees two bits move;
# the bound is set at the synchronizer, since synthesis merges a pointer's top bit with the binary count's
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_cells ${prefix}u_cmd_fifo.u_wr_sync.meta_q*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells ${prefix}u_cmd_fifo.u_wr_sync.meta_q*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mem_clk] -to [get_cells ${prefix}u_cmd_fifo.u_rd_sync.meta_q*]
set_false_path -hold -from [get_clocks mem_clk] -to [get_cells ${prefix}u_cmd_fifo.u_rd_sync.meta_q*]
# a word is in place before its pointer has passed the two synchronizer stages
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells ${prefix}u_cmd_fifo.mem_q*] -to [get_clocks mem_clk]
set_false_path -hold -from [get_cells ${prefix}u_cmd_fifo.mem_q*] -to [get_clocks mem_clk]

# refill FIFO, written on clk_mem and read on clk_core
# the same bounds as the command FIFO, for the same reasons
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mem_clk] -to [get_cells ${prefix}u_rsp_fifo.u_wr_sync.meta_q*]
set_false_path -hold -from [get_clocks mem_clk] -to [get_cells ${prefix}u_rsp_fifo.u_wr_sync.meta_q*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_cells ${prefix}u_rsp_fifo.u_rd_sync.meta_q*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells ${prefix}u_rsp_fifo.u_rd_sync.meta_q*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells ${prefix}u_rsp_fifo.mem_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells ${prefix}u_rsp_fifo.mem_q*] -to [get_clocks core_clk]

# link levels
# each side's running flag is a level that changes only around a reset, so one period is ample
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_cells ${prefix}u_mem.u_core_up_sync.meta_q*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells ${prefix}u_mem.u_core_up_sync.meta_q*]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks mem_clk] -to [get_cells ${prefix}u_ctrl.u_mem_up_sync.meta_q*]
set_false_path -hold -from [get_clocks mem_clk] -to [get_cells ${prefix}u_ctrl.u_mem_up_sync.meta_q*]

# resets
# each reset port is asynchronous and reaches only the clear pins of two-stage chains, the reset synchronizers and,
# for rst_core_n, the memory side's synchronizer of core_up, so it is bounded like a crossing
set reset_ports [get_ports {rst_core_n rst_mem_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports
