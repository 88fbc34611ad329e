kind = "block"
kit = "asap7"
cells = 2500

# clocks
[[timing.clock]]
name = ["bus_clk", "bus_clk_fwd"]
period_ns = 1.30

[[timing.clock]]
name = ["*"]
modes = ["alt"]
uncertainty_ns = [0.020, 0.035]

[[timing.clock]]
name = ["*"]
period_ns = 0.65
uncertainty_ns = [0.010, 0.020]

# ports
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["rst_core_n", "rst_bus_n"]
input_pct = [0, 30]

[[timing.port]]
name = ["halt_o"]
output_pct = [0, 30]

[[timing.port]]
name = ["bus_ack_i", "bus_rdata_i"]
against = "pin"
input_pct = [5, 40]

[[timing.port]]
name = ["bus_req_o", "bus_we_o", "bus_addr_o", "bus_wdata_o"]
against = "pin"
output_pct = [-2, 20]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# static inputs
[[crossing]]
scheme = "static"
from = ["cfg_icache_en", "cfg_dcache_en"]
reason = "the cache enables change only while both domains are held in reset"
