module RM_IHPSG13_1P_1024x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  l2_sram_model #(
    .DEPTH (1024),
    .WIDTH (16),
    .SLOW  (1'b1)
  ) u_model (
    .A_CLK     (A_CLK),
    .A_MEN     (A_MEN),
    .A_WEN     (A_WEN),
    .A_REN     (A_REN),
    .A_ADDR    (A_ADDR),
    .A_DIN     (A_DIN),
    .A_DLY     (A_DLY),
    .A_DOUT    (A_DOUT),
    .A_BM      (A_BM),
    .A_BIST_EN (A_BIST_EN)
  );

endmodule
