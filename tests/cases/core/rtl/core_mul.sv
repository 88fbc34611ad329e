module core_mul #(
  parameter int XLEN = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            take,
  input  logic [XLEN-1:0] a,
  input  logic [XLEN-1:0] b,
  output logic            done,
  output logic [XLEN-1:0] product
);

  logic [XLEN-1:0] op_a_q;
  logic [XLEN-1:0] op_b_q;
  logic [XLEN-1:0] prod_q;
  logic [1:0]      step_q;
  logic            load;
  logic            capture;

  assign load    = start && step_q == 2'd0;
  assign capture = step_q == 2'd2;
  assign done    = step_q == 2'd3;
  assign product = prod_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 2'd0;
    end else if (load || step_q == 2'd1 || capture) begin
      step_q <= step_q + 2'd1;
    end else if (done && take) begin
      step_q <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      op_a_q <= a;
      op_b_q <= b;
    end
  end

  // two-cycle path: op_*_q to prod_q, see the multicycle check below
  always_ff @(posedge clk) begin
    if (capture) begin
      prod_q <= op_a_q * op_b_q;
    end
  end

  // multicycle check: the product is captured exactly two cycles after the
  // operands were loaded, and the operands did not change in between
  always_ff @(posedge clk) begin
    if (rst_n && capture) begin
      assert ($past(load, 2) && !$past(load) && op_a_q == $past(op_a_q) && op_b_q == $past(op_b_q));
    end
    if (rst_n && $past(rst_n) && $past(load)) begin
      assert (step_q == 2'd1 && !load);
    end
  end

endmodule
