module l2_ram #(
  parameter int  DEPTH = 256,
  parameter int  WIDTH = 48,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic              re,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  wdata,
  input  logic [WIDTH-1:0]  bmask,
  output logic [WIDTH-1:0]  rdata
);

  // A_DLY is tied high as the datasheet asks, and the BIST port is off
`define L2_MACRO(name) \
    name u_macro ( \
      .A_CLK       (clk), \
      .A_MEN       (ce), \
      .A_WEN       (we), \
      .A_REN       (re), \
      .A_ADDR      (addr), \
      .A_DIN       (wdata), \
      .A_DLY       (1'b1), \
      .A_DOUT      (rdata), \
      .A_BM        (bmask), \
      .A_BIST_CLK  (1'b0), \
      .A_BIST_EN   (1'b0), \
      .A_BIST_MEN  (1'b0), \
      .A_BIST_WEN  (1'b0), \
      .A_BIST_REN  (1'b0), \
      .A_BIST_ADDR ('0), \
      .A_BIST_DIN  ('0), \
      .A_BIST_BM   ('0) \
    );

  if (DEPTH == 256 && WIDTH == 48) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_256x48_c2_bm_bist)
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_256x64_c2_bm_bist)
  end else if (DEPTH == 512 && WIDTH == 64) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_512x64_c2_bm_bist)
  end else if (DEPTH == 1024 && WIDTH == 8) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_1024x8_c2_bm_bist)
  end else if (DEPTH == 1024 && WIDTH == 16) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_1024x16_c2_bm_bist)
  end else if (DEPTH == 1024 && WIDTH == 64) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_1024x64_c2_bm_bist)
  end else if (DEPTH == 4096 && WIDTH == 8) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_4096x8_c3_bm_bist)
  end else if (DEPTH == 4096 && WIDTH == 16) begin : g_macro
    `L2_MACRO(RM_IHPSG13_1P_4096x16_c3_bm_bist)
  end else begin : g_macro
    $error("l2_ram: no installed macro of %0d x %0d", DEPTH, WIDTH);
  end

`undef L2_MACRO

endmodule
