// Body of the smoke test, shared by core_tb and core_small_tb. The including
// module defines XLEN, BUS_W and WA_W and instantiates the design as dut.

  localparam int W_BYTES     = BUS_W / 8;
  localparam int MEM_WORDS   = 32'h8000 / W_BYTES;
  localparam int ITEMS       = 24;
  localparam int RESULTS     = 11;
  localparam int CYCLE_LIMIT = 400000;

  localparam int DATA_BASE     = 32'h1000;
  localparam int SUM_BASE      = 32'h2000;
  localparam int RESULT_BASE   = 32'h3000;
  localparam int COUNT_ADDR    = 32'h3100;
  localparam int FINAL_BASE    = 32'h3200;
  localparam int CONFLICT_A    = 32'h4000;
  localparam int CONFLICT_B    = 32'h4800;
  localparam int CONFLICT_C    = 32'h5000;
  localparam int WORD_SIZE_ADDR = 32'h0400;

  typedef logic [XLEN-1:0] word_t;

  `include "core_prog.svh"

  // clocks
  logic clk_main = 1'b0;
  logic clk_alt  = 1'b0;
  logic clk_sel  = 1'b0;
  real  period_ns;
  real  period_alt_ns;

  initial begin
    string mode;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("period_alt_ns=%f", period_alt_ns)) period_alt_ns = period_ns;
    if ($value$plusargs("mode=%s", mode)) clk_sel = (mode == "alt");
    fork
      forever #(period_ns / 2.0) clk_main = ~clk_main;
      forever #(period_alt_ns / 2.0) clk_alt = ~clk_alt;
    join_none
  end

  logic clk_core_ref;
  assign clk_core_ref = clk_sel ? clk_alt : clk_main;

  // dut ports
  logic             rst_core_n    = 1'b0;
  logic             rst_bus_n     = 1'b0;
  logic             cfg_icache_en = 1'b1;
  logic             cfg_dcache_en = 1'b1;
  logic             bus_clk_o;
  logic             bus_req_o;
  logic             bus_we_o;
  logic [WA_W-1:0]  bus_addr_o;
  logic [BUS_W-1:0] bus_wdata_o;
  logic             bus_ack_i     = 1'b0;
  logic [BUS_W-1:0] bus_rdata_i   = '0;
  logic             halt_o;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (t=%0t)", message, $time);
    $finish;
  endtask

  // configuration pins may move only while both domains are in reset
  always @(cfg_icache_en or cfg_dcache_en) begin
    if (rst_core_n || rst_bus_n) fail("cfg pin changed outside reset");
  end

  // memory on the bus
  logic [BUS_W-1:0] mem [MEM_WORDS];
  logic [15:0]      lfsr        = 16'hace1;
  int               wait_left   = -1;
  bit               zero_wait   = 1'b0;
  int               transfers   = 0;
  int               req_starts  = 0;
  bit               req_seen    = 1'b0;
  bit               was_pending = 1'b0;
  bit               reset_seen  = 1'b0;
  logic             last_we;
  logic [WA_W-1:0]  last_addr;
  logic [BUS_W-1:0] last_wdata;

  always @(posedge bus_clk_o) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    // protocol checks on the sampled request
    if (reset_seen && bus_req_o) fail("bus request while the bus domain is in reset");
    if (rst_bus_n && was_pending) begin
      if (!bus_req_o) fail("bus request dropped before its ack");
      if (bus_addr_o != last_addr || bus_we_o != last_we || (bus_we_o && bus_wdata_o != last_wdata))
        fail("bus request changed before its ack");
    end
    if (bus_req_o && !req_seen) req_starts <= req_starts + 1;
    req_seen   <= bus_req_o;
    reset_seen <= !rst_bus_n;
    last_we    <= bus_we_o;
    last_addr  <= bus_addr_o;
    last_wdata <= bus_wdata_o;

    if (!rst_bus_n) begin
      bus_ack_i   <= 1'b0;
      wait_left    = -1;
      was_pending <= 1'b0;
    end else if (bus_ack_i) begin
      bus_ack_i   <= 1'b0;
      was_pending <= 1'b0;
    end else if (bus_req_o) begin
      if (wait_left < 0) wait_left = zero_wait ? 0 : int'(lfsr[1:0]);
      if (wait_left == 0) begin
        if (bus_addr_o >= WA_W'(MEM_WORDS))
          fail($sformatf("bus address %h outside memory", bus_addr_o));
        if (bus_we_o) mem[bus_addr_o] = bus_wdata_o;
        bus_rdata_i <= mem[bus_addr_o];
        bus_ack_i   <= 1'b1;
        transfers   <= transfers + 1;
        wait_left    = -1;
        was_pending <= 1'b0;
      end else begin
        wait_left   = wait_left - 1;
        was_pending <= 1'b1;
      end
    end else begin
      was_pending <= 1'b0;
    end
  end

  // program and data
  function automatic word_t item(input int index);
    logic [63:0] mixed;
    mixed = (64'h9e3779b97f4a7c15 * 64'(index + 1)) ^ (64'hd1b54a32d192ed03 >> index);
    return word_t'(mixed);
  endfunction

  function automatic int word_index(input int byte_addr);
    return byte_addr / W_BYTES;
  endfunction

  task automatic load_memory();
    for (int i = 0; i < MEM_WORDS; i++) mem[i] = {(BUS_W / 16){16'hdead}};
    for (int i = 0; i < PROG_WORDS; i++) begin
      int index = word_index(int'(PROG_ADDR[i]));
      int slot  = int'(PROG_ADDR[i] % W_BYTES) / 4;
      mem[index][32 * slot +: 32] = PROG_DATA[i];
    end
    mem[word_index(WORD_SIZE_ADDR)] = BUS_W'(W_BYTES);
    for (int i = 0; i < ITEMS; i++) mem[word_index(DATA_BASE) + i] = BUS_W'($signed(item(i)));
  endtask

  task automatic clear_results();
    for (int i = 0; i < ITEMS; i++) mem[word_index(SUM_BASE) + i] = '1;
    for (int i = 0; i < RESULTS; i++) mem[word_index(RESULT_BASE) + i] = '1;
    mem[word_index(COUNT_ADDR)]     = '1;
    mem[word_index(FINAL_BASE)]     = '1;
    mem[word_index(FINAL_BASE) + 1] = '1;
    mem[word_index(CONFLICT_A)]     = '1;
    mem[word_index(CONFLICT_A) + 1] = '1;
    mem[word_index(CONFLICT_B)]     = '1;
    mem[word_index(CONFLICT_C)]     = '1;
  endtask

  // expected results, computed the way the program defines them
  task automatic expect_word(input int byte_addr, input word_t value, input string name);
    logic [BUS_W-1:0] seen;
    seen = mem[word_index(byte_addr)];
    if (seen !== BUS_W'($signed(value)))
      fail($sformatf("%s at %h is %h, expected %h", name, byte_addr, seen, BUS_W'($signed(value))));
  endtask

  task automatic check_results(input string pass);
    word_t sum;
    word_t acc;
    word_t masked;
    word_t flags;
    word_t branches;
    sum = '0;
    acc = word_t'(1);
    for (int i = 0; i < ITEMS; i++) begin
      sum = sum + item(i);
      acc = acc ^ (item(i) * sum);
      expect_word(SUM_BASE + i * W_BYTES, sum, $sformatf("%s running sum %0d", pass, i));
    end
    masked = (sum | acc) & word_t'(16'h7ff0);
    flags  = word_t'($signed(acc) < $signed(word_t'(-7))) |
             (word_t'(masked < word_t'(16'h0100)) << (W_BYTES % XLEN));
    branches = word_t'(($signed(acc) >= $signed(sum)) ? 0 : 1) +
               word_t'((acc < sum) ? 0 : 2) +
               word_t'(($signed(sum) < $signed(acc)) ? 0 : 8) +
               word_t'((sum >= acc) ? 0 : 16);
    expect_word(RESULT_BASE + 0 * W_BYTES, acc << 5, {pass, " sll"});
    expect_word(RESULT_BASE + 1 * W_BYTES, word_t'($signed(acc) >>> 3), {pass, " sra"});
    expect_word(RESULT_BASE + 2 * W_BYTES, acc >> 3, {pass, " srl"});
    expect_word(RESULT_BASE + 3 * W_BYTES, word_t'($signed(acc) < $signed(sum)), {pass, " slt"});
    expect_word(RESULT_BASE + 4 * W_BYTES, word_t'(acc < sum), {pass, " sltu"});
    expect_word(RESULT_BASE + 5 * W_BYTES, sum - acc, {pass, " sub"});
    expect_word(RESULT_BASE + 6 * W_BYTES, word_t'(64'h12345678), {pass, " lui"});
    expect_word(RESULT_BASE + 7 * W_BYTES, (sum & acc) ^ word_t'(16'h0f0f), {pass, " logic"});
    expect_word(RESULT_BASE + 8 * W_BYTES, flags, {pass, " set flags"});
    expect_word(RESULT_BASE + 9 * W_BYTES, branches, {pass, " branches"});
    expect_word(RESULT_BASE + 10 * W_BYTES, sum, {pass, " conflict reload"});
    expect_word(COUNT_ADDR, '0, {pass, " loop count"});
    expect_word(FINAL_BASE, sum, {pass, " final sum"});
    expect_word(FINAL_BASE + W_BYTES, acc, {pass, " final product"});
    expect_word(CONFLICT_A, acc, {pass, " conflict a"});
    expect_word(CONFLICT_A + W_BYTES, sum, {pass, " conflict a+1"});
    expect_word(CONFLICT_B, sum, {pass, " conflict b"});
    expect_word(CONFLICT_C, sum + acc, {pass, " conflict c"});
    for (int i = 0; i < PROG_WORDS; i++) begin
      if (mem[word_index(int'(PROG_ADDR[i]))][32 * (int'(PROG_ADDR[i] % W_BYTES) / 4) +: 32] !== PROG_DATA[i])
        fail($sformatf("%s program word at %h overwritten", pass, PROG_ADDR[i]));
    end
  endtask

  // sequencing
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core_ref);
  endtask

  task automatic bus_cycles(input int count);
    repeat (count) @(negedge bus_clk_o);
  endtask

  task automatic enter_reset();
    @(negedge clk_core_ref) rst_core_n = 1'b0;
    @(negedge bus_clk_o) rst_bus_n = 1'b0;
    bus_cycles(4);
  endtask

  task automatic leave_reset();
    @(negedge bus_clk_o) rst_bus_n = 1'b1;
    bus_cycles(2);
    @(negedge clk_core_ref) rst_core_n = 1'b1;
    core_cycles(1);
    if (halt_o) fail("halt_o set right after reset");
  endtask

  task automatic wait_transfers(input int count);
    int target = transfers + count;
    int cycles = 0;
    while (transfers < target) begin
      core_cycles(1);
      cycles++;
      if (cycles > CYCLE_LIMIT) fail("watchdog: bus traffic stopped");
      if (halt_o) fail("program halted before the reset test");
    end
  endtask

  task automatic wait_in_flight();
    int cycles = 0;
    do begin
      @(negedge bus_clk_o);
      cycles++;
      if (cycles > CYCLE_LIMIT) fail("watchdog: no bus request in flight");
    end while (!(bus_req_o && !bus_ack_i && wait_left > 0));
  endtask

  // Core reset in mid-transfer: the bus side finishes the transfer in
  // flight and starts nothing new, and the core fetches its boot address as
  // soon as the reset ends.
  task automatic core_reset_test(input string pass);
    int starts;
    int done;
    int cycles;
    wait_in_flight();
    @(negedge clk_core_ref);
    starts = req_starts;
    done   = transfers;
    rst_core_n = 1'b0;
    core_cycles(16);
    if (transfers != done + 1) fail($sformatf("%s: transfer in flight not finished during core reset", pass));
    if (req_starts != starts) fail($sformatf("%s: bus request started during core reset", pass));
    if (bus_req_o) fail($sformatf("%s: bus request pending at the end of core reset", pass));
    rst_core_n = 1'b1;
    cycles = 0;
    while (req_starts == starts && !bus_req_o) begin
      @(posedge clk_core_ref);
      #1ps;
      cycles++;
      if (cycles > 12) fail($sformatf("%s: no boot fetch within 12 cycles of core reset", pass));
    end
    if (bus_we_o || bus_addr_o != '0) fail($sformatf("%s: first access after core reset is not the boot fetch", pass));
  endtask

  // Bus reset in mid-transfer: the request drops, and the bridge reissues
  // it in the first bus cycle after the reset ends.
  task automatic bus_reset_test(input string pass);
    logic             pending_we;
    logic [WA_W-1:0]  pending_addr;
    logic [BUS_W-1:0] pending_wdata;
    int               done;
    wait_in_flight();
    pending_we    = bus_we_o;
    pending_addr  = bus_addr_o;
    pending_wdata = bus_wdata_o;
    done          = transfers;
    rst_bus_n = 1'b0;
    bus_cycles(3);
    if (bus_req_o) fail($sformatf("%s: bus request held in bus reset", pass));
    if (transfers != done) fail($sformatf("%s: transfer accepted in bus reset", pass));
    zero_wait = 1'b1;
    rst_bus_n = 1'b1;
    @(posedge bus_clk_o);
    #1ps;
    if (!bus_req_o || bus_we_o != pending_we || bus_addr_o != pending_addr ||
        (pending_we && bus_wdata_o != pending_wdata))
      fail($sformatf("%s: request not reissued in the first cycle after bus reset", pass));
    @(posedge bus_clk_o);
    #1ps;
    if (!bus_ack_i || transfers != done + 1) fail($sformatf("%s: reissued request not served", pass));
    zero_wait = 1'b0;
  endtask

  task automatic run_to_halt(input string pass);
    int cycles = 0;
    while (!halt_o) begin
      core_cycles(1);
      cycles++;
      if (cycles > CYCLE_LIMIT) fail($sformatf("%s: watchdog, no halt", pass));
    end
    core_cycles(20);
    if (bus_req_o) fail($sformatf("%s: bus traffic after halt", pass));
    check_results(pass);
    $display("pass %s: halted, results correct, %0d bus transfers since the start", pass, transfers);
  endtask

  task automatic run_pass(input string pass, input bit icache, input bit dcache, input int resets);
    enter_reset();
    cfg_icache_en = icache;
    cfg_dcache_en = dcache;
    clear_results();
    leave_reset();
    if (resets == 1) begin
      wait_transfers(40);
      core_reset_test(pass);
      wait_transfers(90);
      bus_reset_test(pass);
    end else if (resets == 2) begin
      wait_transfers(30);
      bus_reset_test(pass);
      wait_transfers(50);
      core_reset_test(pass);
    end
    run_to_halt(pass);
  endtask

  initial begin
    load_memory();
    run_pass("cached", 1'b1, 1'b1, 1);
    run_pass("uncached", 1'b0, 1'b0, 2);
    run_pass("icache only", 1'b1, 1'b0, 2);
    run_pass("dcache only", 1'b0, 1'b1, 1);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("watchdog: simulation time limit");
  end
