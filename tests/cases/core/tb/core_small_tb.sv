`timescale 1ns / 1ps

module core_small_tb;

  localparam int XLEN  = 16;
  localparam int BUS_W = 32;
  localparam int WA_W  = 14;

  `include "core_bench.svh"

  core_small dut (
    .clk_main      (clk_main),
    .clk_alt       (clk_alt),
    .clk_sel       (clk_sel),
    .rst_core_n    (rst_core_n),
    .rst_bus_n     (rst_bus_n),
    .cfg_icache_en (cfg_icache_en),
    .cfg_dcache_en (cfg_dcache_en),
    .bus_clk_o     (bus_clk_o),
    .bus_req_o     (bus_req_o),
    .bus_we_o      (bus_we_o),
    .bus_addr_o    (bus_addr_o),
    .bus_wdata_o   (bus_wdata_o),
    .bus_ack_i     (bus_ack_i),
    .bus_rdata_i   (bus_rdata_i),
    .halt_o        (halt_o)
  );

endmodule
