module l2_fifo #(
  parameter int  WIDTH = 8,
  parameter int  DEPTH = 8,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W  = ADDR_W + 1
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [PTR_W-1:0] wr_free,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  input  logic             rd_flush,
  output logic [WIDTH-1:0] rd_data,
  output logic [PTR_W-1:0] rd_count
);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] to_bin(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] bin;
    bin[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [WIDTH-1:0] mem_q [DEPTH];
  logic [PTR_W-1:0] wr_bin_q;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] rd_bin_q;
  logic [PTR_W-1:0] rd_gray_q;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] wr_bin_seen;
  logic [PTR_W-1:0] rd_bin_seen;

  // write side
  // The storage has no reset, so words pushed before a reset of the writer
  // can still be read out by the other side.
  always_ff @(posedge wr_clk) begin
    if (wr_push) mem_q[wr_bin_q[ADDR_W-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_q + 1'b1;
      wr_gray_q <= to_gray(wr_bin_q + 1'b1);
    end
  end

  l2_sync #(
    .WIDTH (PTR_W)
  ) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign rd_bin_seen = to_bin(rd_gray_sync);
  assign wr_free     = PTR_W'(DEPTH) - (wr_bin_q - rd_bin_seen);

  // read side
  // A flush moves the read pointer onto the write pointer as seen, which
  // empties the FIFO without touching the writer's pointer.
  l2_sync #(
    .WIDTH (PTR_W)
  ) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign wr_bin_seen = to_bin(wr_gray_sync);
  assign rd_count    = wr_bin_seen - rd_bin_q;
  assign rd_data     = mem_q[rd_bin_q[ADDR_W-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_flush) begin
      rd_bin_q  <= wr_bin_seen;
      rd_gray_q <= wr_gray_sync;
    end else if (rd_pop) begin
      rd_bin_q  <= rd_bin_q + 1'b1;
      rd_gray_q <= to_gray(rd_bin_q + 1'b1);
    end
  end

endmodule
