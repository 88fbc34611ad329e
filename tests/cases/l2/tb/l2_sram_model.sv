`ifdef L2_WHITEBOX
// The testbench's reset landings blend the store of each model in the slice
// with its twin's in the shadow copy. A path below the design's generate
// blocks cannot be named from the testbench, so the twins meet here, keyed
// by their instance paths below the copy.
package l2_ram_shelf;
  typedef logic [63:0] words_t [$];

  words_t shelf [string];
  int     phase      = 0;
  bit     blend_on   = 1'b0;
  int     blend_bits = 0;
  int     done       = 0;
endpackage
`endif

// Port model of the RM_IHPSG13_1P macros, as their datasheets describe the
// functional port. A read returns the word after any write of the same
// cycle, and A_DOUT holds when the macro is not read. The store starts with
// random words, so that a read of a word never written shows up in the
// checks. With SLOW set, A_DOUT shows a random word in the cycle after a
// read and the read word from the next edge on, and any access in that
// cycle is an error, so a reader that takes the word a cycle early fails.
// That word is a hash of the address and a count of reads, not a draw, so
// that the testbench's two copies of the slice see the same one.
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
  logic [31:0]      reads;

  initial begin
    for (int i = 0; i < DEPTH; i++) mem[i] = WIDTH'({$urandom, $urandom});
    A_DOUT = '0;
    late   = 1'b0;
    reads  = '0;
  end

  function automatic logic [WIDTH-1:0] noise(input logic [ADDR_W-1:0] addr, input logic [31:0] count);
    logic [63:0] mixed;
    mixed = 64'h9e3779b97f4a7c15 * ({32'(addr), count} + 64'd1);
    return WIDTH'(mixed ^ (mixed >> 29));
  endfunction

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
      A_DOUT    <= noise(A_ADDR, reads);
      late_word <= mem[A_ADDR];
      late      <= 1'b1;
      reads     <= reads + 1'b1;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= mem[A_ADDR];
    end
  end

`ifdef L2_WHITEBOX
  // reset landings
  // Phase 1 puts the shadow's state on the shelf, phase 2 blends the
  // slice's with it bit by bit and puts the result back, and phase 3 gives
  // that to the shadow.
  string key;
  bit    in_shadow;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == ".dut.") begin
        key = path.substr(i + 5, path.len() - 1);
        break;
      end
      if (path.substr(i, i + 7) == ".shadow.") begin
        key       = path.substr(i + 8, path.len() - 1);
        in_shadow = 1'b1;
        break;
      end
    end
    if (key == "") $fatal(1, "%m: no copy of the slice above this model");
    if (WIDTH > 64) $fatal(1, "%m: the shelf holds words of at most 64 bits");
  end

  function automatic logic [WIDTH-1:0] blend(input logic [WIDTH-1:0] new_value, input logic [WIDTH-1:0] old_value);
    logic [WIDTH-1:0] pick;
    pick = WIDTH'({$urandom, $urandom});
    l2_ram_shelf::blend_bits += $countones(new_value ^ old_value);
    return (new_value & pick) | (old_value & ~pick);
  endfunction

  always @(l2_ram_shelf::phase) begin
    l2_ram_shelf::words_t words;
    words.delete();
    if (l2_ram_shelf::phase == 1 && in_shadow) begin
      for (int i = 0; i < DEPTH; i++) words.push_back(64'(mem[i]));
      words.push_back(64'(A_DOUT));
      words.push_back(64'(late_word));
      words.push_back(64'(late));
      words.push_back(64'(reads));
      l2_ram_shelf::shelf[key] = words;
      l2_ram_shelf::done++;
    end
    if (l2_ram_shelf::phase == 2 && !in_shadow) begin
      if (!l2_ram_shelf::shelf.exists(key)) $fatal(1, "%m: no twin in the shadow copy");
      words = l2_ram_shelf::shelf[key];
      if (l2_ram_shelf::blend_on) begin
        for (int i = 0; i < DEPTH; i++) if (mem[i] != WIDTH'(words[i])) mem[i] = blend(mem[i], WIDTH'(words[i]));
        if (A_DOUT != WIDTH'(words[DEPTH])) A_DOUT = blend(A_DOUT, WIDTH'(words[DEPTH]));
        if (late_word != WIDTH'(words[DEPTH+1])) late_word = blend(late_word, WIDTH'(words[DEPTH+1]));
        if (late != words[DEPTH+2][0]) late = 1'(blend(WIDTH'(late), WIDTH'(words[DEPTH+2][0])));
        if (reads != words[DEPTH+3][31:0]) begin
          logic [31:0] pick;
          pick  = $urandom;
          reads = (reads & pick) | (words[DEPTH+3][31:0] & ~pick);
        end
      end
      words.delete();
      for (int i = 0; i < DEPTH; i++) words.push_back(64'(mem[i]));
      words.push_back(64'(A_DOUT));
      words.push_back(64'(late_word));
      words.push_back(64'(late));
      words.push_back(64'(reads));
      l2_ram_shelf::shelf[key] = words;
      l2_ram_shelf::done++;
    end
    if (l2_ram_shelf::phase == 3 && in_shadow) begin
      words = l2_ram_shelf::shelf[key];
      for (int i = 0; i < DEPTH; i++) mem[i] = WIDTH'(words[i]);
      A_DOUT    = WIDTH'(words[DEPTH]);
      late_word = WIDTH'(words[DEPTH+1]);
      late      = words[DEPTH+2][0];
      reads     = words[DEPTH+3][31:0];
      l2_ram_shelf::done++;
    end
  end
`endif

endmodule
