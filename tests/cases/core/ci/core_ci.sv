module core_ci (
  input  logic        clk_main,
  input  logic        clk_alt,
  input  logic        clk_sel,
  input  logic        rst_core_n,
  input  logic        rst_bus_n,
  input  logic        cfg_icache_en,
  input  logic        cfg_dcache_en,

  output logic        bus_clk_o,
  output logic        bus_req_o,
  output logic        bus_we_o,
  output logic [9:0]  bus_addr_o,
  output logic [31:0] bus_wdata_o,
  input  logic        bus_ack_i,
  input  logic [31:0] bus_rdata_i,

  output logic        halt_o
);

  core #(
    .XLEN        (12),
    .NREG        (4),
    .ADDR_W      (12),
    .CACHE_WAYS  (1),
    .CACHE_SETS  (2),
    .LINE_WORDS  (128),
    .TAG_IN_SRAM (1'b0)
  ) u_core (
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
