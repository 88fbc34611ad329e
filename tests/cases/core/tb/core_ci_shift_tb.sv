`timescale 1ns / 1ps

module core_ci_shift_tb;

  localparam int XLEN        = 12;
  localparam int BUS_W       = 32;
  localparam int WA_W        = 10;
  localparam int W_BYTES     = BUS_W / 8;
  localparam int MEM_WORDS   = 32'h1000 / W_BYTES;
  localparam int GROUPS      = 6;
  localparam int CYCLE_LIMIT = 100000;

  typedef logic [XLEN-1:0] word_t;

  `include "core_shift_prog.svh"

  // rs1 of each pass, top bit set and clear
  localparam int PASSES = 4;
  localparam word_t RS1_VALUE [PASSES] = '{12'hb4d, 12'h4d3, 12'h801, 12'h7ff};

  localparam int RESULTS = GROUPS * SHIFT_AMOUNTS;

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

  core_ci dut (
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

  // The caller is parked after $finish, because Verilator runs the rest of
  // the time step and would otherwise print the pass line behind a failure.
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s (t=%0t)", message, $time);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  // result slots
  function automatic int slot_addr(input int group, input int amount);
    return SHIFT_RESULT_BASE + group * SHIFT_GROUP_BYTES + amount * W_BYTES;
  endfunction

  function automatic int slot_of(input int word_addr);
    int offset = word_addr * W_BYTES - SHIFT_RESULT_BASE;
    int group  = offset / SHIFT_GROUP_BYTES;
    int amount = (offset % SHIFT_GROUP_BYTES) / W_BYTES;
    if (offset < 0 || group >= GROUPS || amount >= SHIFT_AMOUNTS) return -1;
    return group * SHIFT_AMOUNTS + amount;
  endfunction

  // memory on the bus
  logic [BUS_W-1:0] mem [MEM_WORDS];
  logic [15:0]      lfsr        = 16'hace1;
  int               wait_left   = -1;
  int               stores      = 0;
  int               slot_stores [RESULTS];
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
      if (wait_left < 0) wait_left = int'(lfsr[1:0]);
      if (wait_left == 0) begin
        if (bus_we_o) begin
          int slot;
          slot = slot_of(int'(bus_addr_o));
          if (slot < 0) fail($sformatf("store to %h outside the result slots", bus_addr_o * W_BYTES));
          mem[bus_addr_o] = bus_wdata_o;
          slot_stores[slot]++;
          stores++;
        end
        bus_rdata_i <= mem[bus_addr_o];
        bus_ack_i   <= 1'b1;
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

  // reference
  function automatic word_t shifted(input int operation, input word_t value, input int amount);
    int distance = amount % XLEN;
    case (operation)
      0:       return value << distance;
      1:       return value >> distance;
      default: return word_t'($signed(value) >>> distance);
    endcase
  endfunction

  function automatic string mnemonic(input int group);
    string name;
    case (group % 3)
      0:       name = "sll";
      1:       name = "srl";
      default: name = "sra";
    endcase
    return group < 3 ? name : {name, "i"};
  endfunction

  // program and data
  task automatic load_program();
    for (int i = 0; i < MEM_WORDS; i++) mem[i] = {(BUS_W / 16){16'hdead}};
    for (int i = 0; i < PROG_WORDS; i++) begin
      if (PROG_ADDR[i] >= SHIFT_VALUE_ADDR) fail($sformatf("program word at %h overlaps the data", PROG_ADDR[i]));
      mem[PROG_ADDR[i] / W_BYTES] = PROG_DATA[i];
    end
  endtask

  // Empty slots hold 0xdeaddead, which no sign-extended 12-bit store can
  // write, so a missing store always shows as a mismatch.
  task automatic clear_results(input word_t value);
    for (int slot = 0; slot < RESULTS; slot++) begin
      mem[slot_addr(slot / SHIFT_AMOUNTS, slot % SHIFT_AMOUNTS) / W_BYTES] = {(BUS_W / 16){16'hdead}};
      slot_stores[slot] = 0;
    end
    mem[SHIFT_VALUE_ADDR / W_BYTES] = BUS_W'($signed(value));
    stores = 0;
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

  int checked    = 0;
  int mismatches = 0;

  task automatic check_results(input word_t value);
    for (int slot = 0; slot < RESULTS; slot++) begin
      int               group  = slot / SHIFT_AMOUNTS;
      int               amount = slot % SHIFT_AMOUNTS;
      logic [BUS_W-1:0] expected;
      logic [BUS_W-1:0] seen;
      expected = BUS_W'($signed(shifted(group % 3, value, amount)));
      seen     = mem[slot_addr(group, amount) / W_BYTES];
      if (slot_stores[slot] != 1) begin
        $display("mismatch %s rs1 %h b %0d: expected %h, seen %0d stores", mnemonic(group), value, amount,
                 expected, slot_stores[slot]);
        mismatches++;
      end else if (seen !== expected) begin
        $display("mismatch %s rs1 %h b %0d: expected %h, seen %h", mnemonic(group), value, amount, expected, seen);
        mismatches++;
      end
      checked++;
    end
    for (int i = 0; i < PROG_WORDS; i++) begin
      if (mem[PROG_ADDR[i] / W_BYTES] !== PROG_DATA[i])
        fail($sformatf("program word at %h overwritten", PROG_ADDR[i]));
    end
  endtask

  task automatic run_pass(input word_t value);
    int cycles = 0;
    enter_reset();
    clear_results(value);
    leave_reset();
    while (!halt_o) begin
      core_cycles(1);
      cycles++;
      if (cycles > CYCLE_LIMIT) fail($sformatf("rs1 %h: watchdog, no halt", value));
    end
    core_cycles(20);
    if (bus_req_o) fail($sformatf("rs1 %h: bus traffic after halt", value));
    check_results(value);
    $display("pass rs1 %h: halted after %0d cycles, %0d stores", value, cycles, stores);
  endtask

  initial begin
    if (SHIFT_AMOUNTS != 4 * XLEN + 1)
      fail($sformatf("program covers %0d amounts, not 0 to %0d", SHIFT_AMOUNTS, 4 * XLEN));
    load_program();
    for (int i = 0; i < PASSES; i++) run_pass(RS1_VALUE[i]);
    if (checked != PASSES * RESULTS)
      fail($sformatf("%0d results checked, expected %0d", checked, PASSES * RESULTS));
    if (mismatches != 0) fail($sformatf("%0d of %0d shift results wrong", mismatches, checked));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("watchdog: simulation time limit");
  end

endmodule
