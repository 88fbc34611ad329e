module core #(
  parameter int  XLEN        = 64,
  parameter int  NREG        = 32,
  parameter int  ADDR_W      = 32,
  parameter int  CACHE_WAYS  = 2,
  parameter int  CACHE_SETS  = 64,
  parameter int  LINE_WORDS  = 4,
  parameter bit  TAG_IN_SRAM = 1'b1,
  localparam int BUS_W       = (XLEN > 32) ? XLEN : 32,
  localparam int WA_W        = ADDR_W - $clog2(BUS_W / 8)
) (
  input  logic             clk_main,
  input  logic             clk_alt,
  input  logic             clk_sel,
  input  logic             rst_core_n,
  input  logic             rst_bus_n,
  input  logic             cfg_icache_en,
  input  logic             cfg_dcache_en,

  output logic             bus_clk_o,
  output logic             bus_req_o,
  output logic             bus_we_o,
  output logic [WA_W-1:0]  bus_addr_o,
  output logic [BUS_W-1:0] bus_wdata_o,
  input  logic             bus_ack_i,
  input  logic [BUS_W-1:0] bus_rdata_i,

  output logic             halt_o
);

  // clock mux, clk_sel is static
  logic clk_sel_n;
  logic clk_core;

  INVx2_ASAP7_75t_R u_clk_sel_inv (
    .A (clk_sel),
    .Y (clk_sel_n)
  );

  AO22x2_ASAP7_75t_R u_clk_mux (
    .A1 (clk_main),
    .A2 (clk_sel_n),
    .B1 (clk_alt),
    .B2 (clk_sel),
    .Y  (clk_core)
  );

  // bus clock, core clock divided by two
  // The divider has no reset so that the bus clock runs while either domain
  // is in reset. The generated clock is defined on the buffer output.
  logic bus_div_n;
  logic clk_bus;

  DFFHQNx1_ASAP7_75t_R u_bus_div (
    .CLK (clk_core),
    .D   (bus_div_n),
    .QN  (bus_div_n)
  );

  BUFx4_ASAP7_75t_R u_bus_clk_buf (
    .A (bus_div_n),
    .Y (clk_bus)
  );

  assign bus_clk_o = clk_bus;

  // pipeline
  logic              ic_next_access;
  logic [ADDR_W-1:0] ic_next_addr;
  logic              ic_cur_access;
  logic [ADDR_W-1:0] ic_cur_addr;
  logic              ic_take;
  logic              ic_ready;
  logic [BUS_W-1:0]  ic_rdata;
  logic              dc_next_access;
  logic [ADDR_W-1:0] dc_next_addr;
  logic              dc_cur_access;
  logic              dc_cur_we;
  logic [ADDR_W-1:0] dc_cur_addr;
  logic [BUS_W-1:0]  dc_cur_wdata;
  logic              dc_ready;
  logic [BUS_W-1:0]  dc_rdata;
  logic              mul_start;
  logic              mul_take;
  logic [XLEN-1:0]   mul_a;
  logic [XLEN-1:0]   mul_b;
  logic              mul_done;
  logic [XLEN-1:0]   mul_product;

  core_pipe #(
    .XLEN   (XLEN),
    .NREG   (NREG),
    .ADDR_W (ADDR_W),
    .BUS_W  (BUS_W)
  ) u_pipe (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .ic_next_access (ic_next_access),
    .ic_next_addr   (ic_next_addr),
    .ic_cur_access  (ic_cur_access),
    .ic_cur_addr    (ic_cur_addr),
    .ic_take        (ic_take),
    .ic_ready       (ic_ready),
    .ic_rdata       (ic_rdata),
    .dc_next_access (dc_next_access),
    .dc_next_addr   (dc_next_addr),
    .dc_cur_access  (dc_cur_access),
    .dc_cur_we      (dc_cur_we),
    .dc_cur_addr    (dc_cur_addr),
    .dc_cur_wdata   (dc_cur_wdata),
    .dc_ready       (dc_ready),
    .dc_rdata       (dc_rdata),
    .mul_start      (mul_start),
    .mul_take       (mul_take),
    .mul_a          (mul_a),
    .mul_b          (mul_b),
    .mul_done       (mul_done),
    .mul_product    (mul_product),
    .halt_o         (halt_o)
  );

  core_mul #(
    .XLEN (XLEN)
  ) u_mul (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .start   (mul_start),
    .take    (mul_take),
    .a       (mul_a),
    .b       (mul_b),
    .done    (mul_done),
    .product (mul_product)
  );

  // caches
  logic             ic_mem_req;
  logic [WA_W-1:0]  ic_mem_addr;
  logic             ic_mem_done;
  logic             dc_mem_req;
  logic             dc_mem_we;
  logic [WA_W-1:0]  dc_mem_addr;
  logic [BUS_W-1:0] dc_mem_wdata;
  logic             dc_mem_done;
  logic [BUS_W-1:0] mem_rdata;

  core_cache #(
    .BUS_W       (BUS_W),
    .ADDR_W      (ADDR_W),
    .WAYS        (CACHE_WAYS),
    .SETS        (CACHE_SETS),
    .LINE_WORDS  (LINE_WORDS),
    .TAG_IN_SRAM (TAG_IN_SRAM)
  ) u_icache (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enable      (cfg_icache_en),
    .next_access (ic_next_access),
    .next_addr   (ic_next_addr),
    .cur_access  (ic_cur_access),
    .cur_we      (1'b0),
    .cur_take    (ic_take),
    .cur_addr    (ic_cur_addr),
    .cur_wdata   ('0),
    .ready       (ic_ready),
    .rdata       (ic_rdata),
    .mem_req     (ic_mem_req),
    .mem_we      (),
    .mem_addr    (ic_mem_addr),
    .mem_wdata   (),
    .mem_done    (ic_mem_done),
    .mem_rdata   (mem_rdata)
  );

  core_cache #(
    .BUS_W       (BUS_W),
    .ADDR_W      (ADDR_W),
    .WAYS        (CACHE_WAYS),
    .SETS        (CACHE_SETS),
    .LINE_WORDS  (LINE_WORDS),
    .TAG_IN_SRAM (TAG_IN_SRAM)
  ) u_dcache (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .enable      (cfg_dcache_en),
    .next_access (dc_next_access),
    .next_addr   (dc_next_addr),
    .cur_access  (dc_cur_access),
    .cur_we      (dc_cur_we),
    .cur_take    (1'b1),
    .cur_addr    (dc_cur_addr),
    .cur_wdata   (dc_cur_wdata),
    .ready       (dc_ready),
    .rdata       (dc_rdata),
    .mem_req     (dc_mem_req),
    .mem_we      (dc_mem_we),
    .mem_addr    (dc_mem_addr),
    .mem_wdata   (dc_mem_wdata),
    .mem_done    (dc_mem_done),
    .mem_rdata   (mem_rdata)
  );

  // bus bridge
  core_bridge #(
    .BUS_W (BUS_W),
    .WA_W  (WA_W)
  ) u_bridge (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_bus     (clk_bus),
    .rst_bus_n   (rst_bus_n),
    .ic_req      (ic_mem_req),
    .ic_addr     (ic_mem_addr),
    .ic_done     (ic_mem_done),
    .dc_req      (dc_mem_req),
    .dc_we       (dc_mem_we),
    .dc_addr     (dc_mem_addr),
    .dc_wdata    (dc_mem_wdata),
    .dc_done     (dc_mem_done),
    .rdata       (mem_rdata),
    .bus_req_o   (bus_req_o),
    .bus_we_o    (bus_we_o),
    .bus_addr_o  (bus_addr_o),
    .bus_wdata_o (bus_wdata_o),
    .bus_ack_i   (bus_ack_i),
    .bus_rdata_i (bus_rdata_i)
  );

endmodule
