// Port model of the RM_IHPSG13_1P macros, as their datasheets describe the
// functional port. A read returns the word after any write of the same
// cycle, and A_DOUT holds when the macro is not read. The store starts with
// random words, so that a read of a word never written shows up in the
// checks. With SLOW set, A_DOUT shows a random word in the cycle after a
// read and the read word from the next edge on, and any access in that
// cycle is an error, so a reader that takes the word a cycle early fails.
module l2_sram_model #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 48,
  parameter bit SLOW  = 1'b0,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic              A_REN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [WIDTH-1:0]  A_DIN,
  input  logic              A_DLY,
  output logic [WIDTH-1:0]  A_DOUT,
  input  logic [WIDTH-1:0]  A_BM,
  input  logic              A_BIST_EN
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] late_word;
  logic             late;

  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = WIDTH'({$urandom, $urandom});
    A_DOUT = '0;
    late   = 1'b0;
  end

  assign word = (mem[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_DLY !== 1'b1 || A_BIST_EN !== 1'b0) begin
      $error("%m: A_DLY must be tied high and the BIST port off");
    end
    if (SLOW && late) begin
      if (A_MEN) $error("%m: access in the cycle after a read");
      A_DOUT <= late_word;
    end
    late <= 1'b0;
    if (A_MEN && A_WEN) begin
      mem[A_ADDR] <= word;
      if (A_REN) A_DOUT <= word;
    end else if (A_MEN && A_REN && SLOW) begin
      A_DOUT    <= WIDTH'({$urandom, $urandom});
      late_word <= mem[A_ADDR];
      late      <= 1'b1;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= mem[A_ADDR];
    end
  end

endmodule
