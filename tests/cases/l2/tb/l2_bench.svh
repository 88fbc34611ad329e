// Body of the smoke test, shared by l2_tb and l2_small_tb. The including
// module defines the slice's parameters, instantiates it as dut and defines
// L2 as the path to the l2 instance. With L2_WHITEBOX defined the bench also
// reads the slice's internals, for its event counts, the expected command
// stream and the cases that need the link's state, and the including module
// adds a shadow copy of the slice at L2_SHADOW for the reset landings.
// Without it the bench sees only the ports, and runs on a netlist too.

  localparam int MASK_W   = DATA_W / 8;
  localparam int WORD_B   = $clog2(LINE_WORDS);
  localparam int BYTE_B   = $clog2(MASK_W);
  localparam int SET_B    = $clog2(SETS);
  localparam int LA_W     = ADDR_W - BYTE_B - WORD_B;
  localparam int TAG_W    = LA_W - SET_B;
  localparam int WA_W     = LA_W + WORD_B;
  localparam int IDS      = 1 << ID_W;
  localparam int HOT_SETS = 3;
  localparam int HOT_TAGS = WAYS + 3;

  typedef logic [DATA_W-1:0] word_t;
  typedef logic [WA_W-1:0]   waddr_t;
  typedef logic [LA_W-1:0]   laddr_t;

  // clocks
  // Both periods wander by a random walk, so the ratio drifts through the
  // whole run.
  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  real  core_period = 10.0;
  real  mem_period  = 13.0;
  bit   drift_on    = 1'b1;

  bit   fixed_clocks = 1'b0;
  real  base_core_period;
  real  base_mem_period;

  // +period_ns sets the core clock, and +fixed_clocks runs both clocks at
  // it with no drift; +seed reseeds the random draws
  initial begin
    real period;
    int  seed;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
      mem_period  = 1.3 * period;
    end
    if ($test$plusargs("fixed_clocks")) begin
      fixed_clocks = 1'b1;
      drift_on     = 1'b0;
      mem_period   = core_period;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    base_core_period = core_period;
    base_mem_period  = mem_period;
  end

  initial forever #(core_period / 2.0) clk_core = ~clk_core;
  bit   mem_clock_on = 1'b1;

  // the memory clock can be held low between edges, which stands for an
  // arbitrarily slow clock in the cases that the protocol model found
  initial forever begin
    #(mem_period / 2.0);
    if (mem_clock_on || clk_mem) clk_mem = ~clk_mem;
  end

  function automatic real wander(input real period);
    real next;
    next = period * (0.85 + 0.3 * real'($urandom_range(1000)) / 1000.0);
    if (next < 4.0) next = 4.0;
    if (next > 30.0) next = 30.0;
    return next;
  endfunction

  initial begin
    forever begin
      #(400.0 + real'($urandom_range(400)));
      if (drift_on) begin
        core_period = wander(core_period);
        mem_period  = wander(mem_period);
      end
    end
  end

  // dut ports
  logic              rst_core_n     = 1'b0;
  logic              rst_mem_n      = 1'b0;
  logic              core_req_valid = 1'b0;
  logic              core_req_ready;
  logic              core_req_write = 1'b0;
  logic [ADDR_W-1:0] core_req_addr  = '0;
  logic [DATA_W-1:0] core_req_wdata = '0;
  logic [MASK_W-1:0] core_req_wmask = '0;
  logic [ID_W-1:0]   core_req_id    = '0;
  logic              core_rsp_valid;
  logic [ID_W-1:0]   core_rsp_id;
  logic [DATA_W-1:0] core_rsp_rdata;
  logic              core_online;
  logic              mem_cmd_valid;
  logic              mem_cmd_ready  = 1'b0;
  logic              mem_cmd_write;
  logic [LA_W-1:0]   mem_cmd_addr;
  logic [DATA_W-1:0] mem_cmd_wdata;
  logic              mem_cmd_last;
  logic              mem_rsp_valid  = 1'b0;
  logic              mem_rsp_ready;
  logic [DATA_W-1:0] mem_rsp_rdata  = '0;

`ifdef L2_WHITEBOX
  // shadow copy, whose reset a landing holds off past the chosen edge
  bit                land_core_late = 1'b0;
  bit                land_mem_late  = 1'b0;
  logic              shadow_rst_core_n;
  logic              shadow_rst_mem_n;
  logic              shadow_core_req_ready;
  logic              shadow_core_rsp_valid;
  logic [ID_W-1:0]   shadow_core_rsp_id;
  logic [DATA_W-1:0] shadow_core_rsp_rdata;
  logic              shadow_core_online;
  logic              shadow_mem_cmd_valid;
  logic              shadow_mem_cmd_write;
  logic [LA_W-1:0]   shadow_mem_cmd_addr;
  logic [DATA_W-1:0] shadow_mem_cmd_wdata;
  logic              shadow_mem_cmd_last;
  logic              shadow_mem_rsp_ready;

  assign shadow_rst_core_n = rst_core_n || land_core_late;
  assign shadow_rst_mem_n  = rst_mem_n || land_mem_late;
`endif

  task automatic fail(input string message);
    $display("BENCH FAIL %s (t=%0t)", message, $time);
    $fatal(1);
  endtask

  // memory
  // Words never written read as a hash of their address. Commands take
  // effect in the order the memory accepts them.
  word_t  mem [waddr_t];
  typedef struct {
    word_t  data;
    longint due;
  } beat_t;

  beat_t  rsp_queue [$];
  typedef struct {
    bit     write;
    laddr_t line;
  } command_t;

  command_t cmd_expect [$];
  word_t    wb_words [$];
  bit       mem_reset_q = 1'b1;
  bit       quiet      = 1'b0;
  int       quiet_edges = 0;
  longint mem_cycle      = 0;
  int     cmd_ready_pct  = 80;
  int     rsp_valid_pct  = 70;
  int     rsp_delay      = 0;
  int     owed           = 0;
  int     max_owed       = 0;
  bit     in_burst       = 1'b0;
  int     burst_beat     = 0;
  laddr_t burst_addr;
  bit     cmd_held       = 1'b0;
  logic [2+LA_W+DATA_W-1:0] cmd_last_seen;
  int     mem_reads      = 0;
  int     mem_writes     = 0;

  function automatic word_t fresh_word(input waddr_t addr);
    logic [63:0] mixed;
    mixed = 64'h9e3779b97f4a7c15 * (64'(addr) + 64'd1);
    return word_t'(mixed ^ (mixed >> 29));
  endfunction

  task automatic expect_command(input bit write, input laddr_t line);
`ifdef L2_WHITEBOX
    string kind = write ? "write-back" : "refill";
    if (cmd_expect.size() == 0) fail($sformatf("%s of line %h that the core side never sent", kind, line));
    if (cmd_expect[0].write != write || cmd_expect[0].line != line)
      fail($sformatf("%s of line %h, expected %s of line %h", kind, line,
                     cmd_expect[0].write ? "write-back" : "refill", cmd_expect[0].line));
    void'(cmd_expect.pop_front());
`endif
  endtask

  function automatic word_t mem_word(input waddr_t addr);
    return mem.exists(addr) ? mem[addr] : fresh_word(addr);
  endfunction

  always @(posedge clk_mem) begin
    mem_cycle++;
    // checked from the second edge of a reset, since one may fall on an edge
    if (!rst_mem_n && mem_reset_q) begin
      if (mem_cmd_valid) fail("mem_cmd_valid during a memory reset");
      if (mem_rsp_ready) fail("mem_rsp_ready during a memory reset");
    end
    mem_reset_q = !rst_mem_n;
    if (!rst_mem_n) begin
      rsp_queue.delete();
      cmd_expect.delete();
      wb_words.delete();
      owed          = 0;
      in_burst      = 1'b0;
      cmd_held      = 1'b0;
      mem_rsp_valid <= 1'b0;
      mem_cmd_ready <= 1'b1;
    end else begin
      // command channel
      // The memory side sees a core reset at its second edge, or its third
      // if the reset falls on an edge, and a command that it starts there
      // shows at the edge after. From then on it only finishes what it
      // started.
      if (!rst_core_n) quiet = 1'b1;
      if (quiet) quiet_edges++;
      if (quiet && quiet_edges > 4 && mem_cmd_valid && !cmd_held && !in_burst)
        fail("memory command started after the memory side saw a core reset");

      if (cmd_held && (!mem_cmd_valid ||
                       {mem_cmd_write, mem_cmd_last, mem_cmd_addr, mem_cmd_wdata} != cmd_last_seen))
        fail("memory command changed or withdrawn before it was accepted");
      cmd_held      = mem_cmd_valid && !mem_cmd_ready;
      cmd_last_seen = {mem_cmd_write, mem_cmd_last, mem_cmd_addr, mem_cmd_wdata};

      if (mem_cmd_valid && mem_cmd_ready) begin
        if (mem_cmd_write) begin
          if (in_burst && mem_cmd_addr != burst_addr) fail("write-back beats of two lines interleaved");
          if (!in_burst) begin
            burst_beat = 0;
            expect_command(1'b1, mem_cmd_addr);
          end
`ifdef L2_WHITEBOX
          if (mem_cmd_wdata != wb_words[0])
            fail($sformatf("write-back word %0d of line %h is %h, expected %h", burst_beat, mem_cmd_addr,
                           mem_cmd_wdata, wb_words[0]));
          void'(wb_words.pop_front());
`endif
          if (mem_cmd_last != (burst_beat == LINE_WORDS - 1)) fail("write-back with a wrong last beat");
          mem[{mem_cmd_addr, WORD_B'(burst_beat)}] = mem_cmd_wdata;
          burst_addr = mem_cmd_addr;
          in_burst   = !mem_cmd_last;
          burst_beat++;
          mem_writes++;
        end else begin
          if (in_burst) fail("refill command inside a write-back");
          expect_command(1'b0, mem_cmd_addr);
          if (!mem_cmd_last) fail("refill command without last");
          for (int w = 0; w < LINE_WORDS; w++) begin
            rsp_queue.push_back('{data: mem_word({mem_cmd_addr, WORD_B'(w)}), due: mem_cycle + rsp_delay});
          end
          owed++;
          mem_reads++;
          if (owed > MSHRS) fail($sformatf("%0d refills outstanding, above %0d", owed, MSHRS));
          if (owed > max_owed) max_owed = owed;
        end
      end
      mem_cmd_ready <= ($urandom_range(99) < cmd_ready_pct);

      // refill channel
      if (mem_rsp_valid && mem_rsp_ready) begin
        void'(rsp_queue.pop_front());
        if (rsp_queue.size() % LINE_WORDS == 0) owed--;
      end
      if (rsp_queue.size() != 0 && rsp_queue[0].due <= mem_cycle
          && (mem_rsp_valid && !mem_rsp_ready || $urandom_range(99) < rsp_valid_pct)) begin
        mem_rsp_valid <= 1'b1;
        mem_rsp_rdata <= rsp_queue[0].data;
      end else begin
        mem_rsp_valid <= 1'b0;
        mem_rsp_rdata <= word_t'($urandom);
      end
    end
  end

  // reference model
  // The expected word of every address is kept from the accepting edge of
  // each write. After a reset the slice restarts empty, and the reference
  // restarts from the memory once the slice is online again.
  typedef struct {
    bit     busy;
    bit     write;
    waddr_t addr;
    word_t  expected;
    longint order;
  } flight_t;

  word_t   ref_words [waddr_t];
  word_t   ref_base [waddr_t];
  flight_t flight [IDS];
  longint  accepted   = 0;
  int      in_flight  = 0;
  int      responses  = 0;
  int      dropped    = 0;
  int      read_rsps  = 0;
  bit      was_online = 1'b0;
  bit      in_reset_q = 1'b1;

  function automatic word_t ref_word(input waddr_t addr);
    if (ref_words.exists(addr)) return ref_words[addr];
    if (ref_base.exists(addr)) return ref_base[addr];
    return fresh_word(addr);
  endfunction

  function automatic word_t merge(input word_t old, input word_t data, input logic [MASK_W-1:0] mask);
    word_t result = old;
    for (int b = 0; b < MASK_W; b++) if (mask[b]) result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  function automatic laddr_t line_of(input waddr_t addr);
    return addr[WA_W-1:WORD_B];
  endfunction

  always @(posedge clk_core) begin
    if (core_online && !was_online) begin
      ref_words.delete();
      ref_base = mem;
      cmd_expect.delete();
      wb_words.delete();
      quiet       = 1'b0;
      quiet_edges = 0;
    end
`ifdef L2_WHITEBOX
    if (core_online && `L2.u_mem.state_q != 2'd1) fail("core side running while the memory side is not");

    // commands as a miss pushes them, with the words of an evicted dirty
    // line as the reference has them now
    if (`L2.u_ctrl.allocate) begin
      laddr_t victim_line;
      victim_line = {`L2.u_ctrl.tag_rdata[`L2.u_ctrl.victim][TAG_W-1:0], `L2.u_ctrl.l_set_q};
      if (`L2.u_ctrl.victim_dirty) begin
        cmd_expect.push_back('{write: 1'b1, line: victim_line});
        for (int w = 0; w < LINE_WORDS; w++) wb_words.push_back(ref_word({victim_line, WORD_B'(w)}));
      end
      cmd_expect.push_back('{write: 1'b0, line: {`L2.u_ctrl.l_tag_q, `L2.u_ctrl.l_set_q}});
    end
`endif
    if (!core_online && was_online) begin
      for (int i = 0; i < IDS; i++) if (flight[i].busy) dropped++;
      for (int i = 0; i < IDS; i++) flight[i].busy = 1'b0;
      in_flight = 0;
    end
    was_online <= core_online;

    if (!core_online && core_req_ready) fail("core_req_ready while the slice is offline");
    if (in_reset_q && (!rst_core_n || !rst_mem_n) && (core_req_ready || core_online))
      fail("core port open during a reset");
    in_reset_q <= !rst_core_n || !rst_mem_n;
    if (!core_online && core_rsp_valid) fail("response while the slice is offline");

    if (core_rsp_valid) begin
      flight_t entry;
      entry = flight[core_rsp_id];
      if (!entry.busy) fail($sformatf("response to id %0d, which is not in flight", core_rsp_id));
      for (int i = 0; i < IDS; i++) begin
        if (flight[i].busy && flight[i].order < entry.order && line_of(flight[i].addr) == line_of(entry.addr))
          fail($sformatf("response to id %0d overtook id %0d on line %h", core_rsp_id, i, line_of(entry.addr)));
      end
      if (!entry.write && core_rsp_rdata != entry.expected)
        fail($sformatf("read of %h returned %h, expected %h", entry.addr, core_rsp_rdata, entry.expected));
      if (!entry.write) read_rsps++;
      flight[core_rsp_id].busy = 1'b0;
      in_flight--;
      responses++;
    end

    if (core_req_valid && core_req_ready) begin
      waddr_t addr;
      addr = core_req_addr[ADDR_W-1:BYTE_B];
      if (flight[core_req_id].busy) fail($sformatf("bench reused id %0d in flight", core_req_id));
      flight[core_req_id].busy  = 1'b1;
      flight[core_req_id].write = core_req_write;
      flight[core_req_id].addr  = addr;
      flight[core_req_id].order = accepted;
      if (core_req_write) ref_words[addr] = merge(ref_word(addr), core_req_wdata, core_req_wmask);
      flight[core_req_id].expected = ref_word(addr);
      accepted++;
      in_flight++;
    end
  end

`ifdef L2_WHITEBOX
  // trace, with +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk_core) begin
    if (trace) begin
      $display("%0t core link %0d online %b accept %b lookup %b%b hit %b allocate %b refill %b%b",
               $time, `L2.u_ctrl.link_q, core_online, `L2.u_ctrl.accept, `L2.u_ctrl.l_valid_q,
               `L2.u_ctrl.l_fresh_q, `L2.u_ctrl.hit_go, `L2.u_ctrl.allocate, `L2.u_ctrl.rf_valid_q,
               `L2.u_ctrl.rf_write);
      if (core_req_valid && core_req_ready)
        $display("%0t accept id %0d %s %h", $time, core_req_id, core_req_write ? "write" : "read", core_req_addr);
      if (core_rsp_valid) $display("%0t response id %0d data %h", $time, core_rsp_id, core_rsp_rdata);
    end
  end

  always @(posedge clk_mem) begin
    if (trace) begin
      $display("%0t memory side state %0d core_up %b owed %0d", $time, `L2.u_mem.state_q,
               `L2.u_mem.core_up, `L2.u_mem.owed_q);
      if (mem_cmd_valid && mem_cmd_ready)
        $display("%0t memory took %s line %h data %h last %b", $time, mem_cmd_write ? "write-back" : "refill",
                 mem_cmd_addr, mem_cmd_wdata, mem_cmd_last);
      if (mem_rsp_valid && mem_rsp_ready) $display("%0t memory gave beat %h", $time, mem_rsp_rdata);
    end
  end
`endif

  // requester
  int     send_serial = 0;
  int     last_id     = 0;
  int     gap_max    = 3;
  int     write_pct  = 40;
  int     wide_pct   = 10;
  bit     first_seen = 1'b0;
  longint first_order;

  function automatic logic [ADDR_W-1:0] byte_addr(input waddr_t addr);
    return {addr, BYTE_B'(0)};
  endfunction

  function automatic waddr_t hot_addr();
    logic [TAG_W-1:0] tag;
    logic [SET_B-1:0] set;
    tag = TAG_W'(5 + $urandom_range(HOT_TAGS - 1) * 3);
    set = SET_B'(1 + $urandom_range(HOT_SETS - 1) * 7);
    return {tag, set, WORD_B'($urandom)};
  endfunction

  function automatic waddr_t any_addr();
    return ($urandom_range(99) < wide_pct) ? waddr_t'({$urandom, $urandom}) : hot_addr();
  endfunction

  function automatic int free_id();
    int start = $urandom_range(IDS - 1);
    for (int k = 0; k < IDS; k++) if (!flight[(start + k) % IDS].busy) return (start + k) % IDS;
    return -1;
  endfunction

  // Presents one request from a falling edge and returns after the rising
  // edge that accepts it. With random set, the request is drawn again in
  // every cycle that it waits.
  task automatic send(input bit write, input waddr_t addr, input word_t data,
                      input logic [MASK_W-1:0] mask, input bit random);
    int id;
    int cycles = 0;
    int serial;
    forever begin
      @(negedge clk_core);
      id = free_id();
      if (id >= 0) break;
      core_req_valid = 1'b0;
    end
    forever begin
      if (random) begin
        write = $urandom_range(99) < write_pct;
        addr  = any_addr();
        data  = word_t'({$urandom, $urandom});
        mask  = MASK_W'($urandom) | MASK_W'(1);
      end
      core_req_valid = 1'b1;
      core_req_write = write;
      core_req_addr  = byte_addr(addr);
      core_req_wdata = data;
      core_req_wmask = mask;
      core_req_id    = ID_W'(id);
      send_serial++;
      serial = send_serial;
      @(posedge clk_core);
      if (core_req_ready) begin
        last_id = id;
        break;
      end
      cycles++;
      if (cycles > 20000) fail("send: request never accepted");
      @(negedge clk_core);
    end
    fork
      begin
        @(negedge clk_core);
        if (send_serial == serial) core_req_valid = 1'b0;
      end
    join_none
  endtask

  task automatic read(input waddr_t addr);
    send(1'b0, addr, '0, '0, 1'b0);
  endtask

  task automatic write(input waddr_t addr, input word_t data);
    send(1'b1, addr, data, '1, 1'b0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_quiet();
    int cycles = 0;
    @(negedge clk_core);
    while (in_flight != 0 || !core_online) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 50000) fail($sformatf("watchdog: %0d requests never answered", in_flight));
    end
  endtask

  task automatic random_traffic(input int count);
    repeat (count) begin
      send(1'b0, '0, '0, '0, 1'b1);
      idle($urandom_range(gap_max));
    end
  endtask

  // resets
  // A reset is asserted and released between clock edges, and a request is
  // presented in the first core cycle after it ends.
  int  core_resets = 0;
  int  mem_resets  = 0;
  real slow_period;

  task automatic hold_reset(input bit memory);
    slow_period = (core_period > mem_period) ? core_period : mem_period;
    #(real'($urandom_range(1000)) / 1000.0 * core_period);
    if (memory) begin
      rst_mem_n = 1'b0;
      mem_resets++;
    end else begin
      rst_core_n = 1'b0;
      core_resets++;
    end
    #((2.5 + real'($urandom_range(3))) * slow_period);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
  endtask

  function automatic real back_bound();
    return real'(100 + 2 * rsp_delay + 8 * MSHRS * LINE_WORDS) * slow_period;
  endfunction

  task automatic pulse_reset(input bit memory);
    realtime released;
    hold_reset(memory);
    released = $realtime;
    @(posedge clk_core);
    send(1'b0, hot_addr(), '0, '0, 1'b0);
    if ($realtime - released > back_bound())
      fail($sformatf("slice took %0.1f ns to come back after a reset", $realtime - released));
  endtask

  // waits for a miss in flight so that a reset lands in mid-traffic
  task automatic reset_in_traffic(input bit memory);
    int cycles = 0;
    while (owed == 0 || in_flight == 0) begin
      send(1'b0, '0, '0, '0, 1'b1);
      cycles++;
      if (cycles > 2000) fail("no miss in flight to reset into");
    end
    pulse_reset(memory);
  endtask

`ifdef L2_WHITEBOX
  // event counts
  int hits            = 0;
  int hits_under_miss = 0;
  int misses          = 0;
  int evictions       = 0;
  int wait_line       = 0;
  int wait_mshr       = 0;
  int wait_ways       = 0;
  int wait_room       = 0;
  int wait_port       = 0;
  int refill_full     = 0;
  int cmd_stalls      = 0;
  int drain_cycles    = 0;
  int discards        = 0;

  always @(posedge clk_core) begin
    if (`L2.u_ctrl.hit_go) begin
      hits++;
      if (`L2.u_ctrl.m_busy_q != '0) hits_under_miss++;
    end
    if (`L2.u_ctrl.allocate) misses++;
    if (`L2.u_ctrl.allocate && `L2.u_ctrl.victim_dirty) evictions++;
    if (`L2.u_ctrl.l_valid_q && `L2.u_ctrl.l_fresh_q && !`L2.u_ctrl.ev_busy_q) begin
      if (`L2.u_ctrl.line_busy) wait_line++;
      else if (`L2.u_ctrl.hit && !`L2.u_ctrl.hit_go) wait_port++;
      else if (!`L2.u_ctrl.hit && `L2.u_ctrl.mshr_full) wait_mshr++;
      else if (!`L2.u_ctrl.hit && !`L2.u_ctrl.way_free) wait_ways++;
      else if (!`L2.u_ctrl.hit && !`L2.u_ctrl.room) wait_room++;
    end
  end

  always @(posedge clk_mem) begin
    if (mem_rsp_valid && `L2.u_mem.state_q == 2'd1 && `L2.u_mem.rsp_free == '0) refill_full++;
    if (mem_cmd_valid && !mem_cmd_ready) cmd_stalls++;
    if (`L2.u_mem.state_q == 2'd2 && `L2.u_mem.rsp_taken) discards++;
    if (`L2.u_mem.state_q == 2'd2) drain_cycles++;
  end
`endif

  task automatic require(input string name, input int count, input int least);
    $display("FIGURE %s %0d", name, count);
    if (count < least) fail($sformatf("%s seen %0d times, at least %0d expected", name, count, least));
  endtask

  // directed cases
  function automatic waddr_t line_word(input int tag, input int set, input int word);
    return {TAG_W'(tag), SET_B'(set), WORD_B'(word)};
  endfunction

  task automatic slow_memory(input bit slow);
    rsp_delay     = slow ? 60 : 0;
    rsp_valid_pct = slow ? 100 : 70;
  endtask

  task automatic directed_hit_under_miss();
    int miss_id;
    int hit_id;
    int cycles = 0;
    write(line_word(40, 9, 1), word_t'(64'h1111));
    wait_quiet();
    slow_memory(1'b1);
    // with more than one way the miss shares the hit's set, so the hits
    // below meet the refill of their own set
    read(line_word(41, (WAYS > 1) ? 9 : 8, 0));
    miss_id = last_id;
    read(line_word(40, 9, 1));
    hit_id = last_id;
    while (flight[hit_id].busy) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 1000) fail("hit under miss: the hit was never answered");
    end
    if (!flight[miss_id].busy) fail("hit under miss: the hit waited for the miss");
    // hits go on while the refill beats arrive, so some meet a beat at the data port
    repeat (80) read(line_word(40, 9, 1));
    wait_quiet();
    slow_memory(1'b0);
  endtask

  task automatic directed_same_line();
    slow_memory(1'b1);
    read(line_word(50, 10, 0));
    write(line_word(50, 10, 2), word_t'(64'h2222));
    read(line_word(50, 10, 2));
    wait_quiet();
    slow_memory(1'b0);
  endtask

  task automatic directed_full_set();
    slow_memory(1'b1);
    for (int t = 0; t <= WAYS + 1; t++) read(line_word(60 + t, 11, t % LINE_WORDS));
    wait_quiet();
    slow_memory(1'b0);
  endtask

  // every way of the set is dirty, so the next miss writes one back, and
  // each line is then read again, one of them right behind its write-back
  task automatic directed_writeback(input bit at_once);
    for (int t = 0; t < WAYS; t++) write(line_word(70 + t, 12, 3), word_t'(64'h7000 + t));
    wait_quiet();
    read(line_word(70 + WAYS, 12, 0));
    if (at_once) begin
      for (int t = 0; t < WAYS; t++) read(line_word(70 + t, 12, 3));
    end else begin
      wait_quiet();
      for (int t = 0; t < WAYS; t++) read(line_word(70 + t, 12, 3));
    end
    wait_quiet();
  endtask

  task automatic directed_back_pressure();
    int percent = cmd_ready_pct;
    cmd_ready_pct = 0;
    fork
      begin
        idle(300);
        cmd_ready_pct = percent;
      end
    join_none
    for (int t = 0; t < 2 * MSHRS + 2; t++) write(line_word(80 + t, 13 + t % 2, 0), word_t'(t));
    wait_quiet();
    for (int t = 0; t < 2 * MSHRS + 2; t++) read(line_word(80 + t, 13 + t % 2, 0));
    wait_quiet();
  endtask

  // A slow core and a fast memory fill the refill fifo.
  task automatic directed_refill_pressure();
    real core_was = core_period;
    real mem_was  = mem_period;
    drift_on    = 1'b0;
    core_period = 30.0;
    mem_period  = 4.0;
    rsp_valid_pct = 100;
    for (int t = 0; t < MSHRS + 1; t++) read(line_word(90 + t, 20 + t, 0));
    wait_quiet();
    rsp_valid_pct = 70;
    core_period = core_was;
    mem_period  = mem_was;
    drift_on    = 1'b1;
  endtask

  // A core reset while the memory holds off a write-back and its refill:
  // the write-back was started and must finish, and the refill queued
  // behind it must be dropped.
  task automatic directed_reset_with_queue();
    int percent = cmd_ready_pct;
    for (int t = 0; t < WAYS; t++) write(line_word(120 + t, 40, 2), word_t'(64'h1200 + t));
    wait_quiet();
    cmd_ready_pct = 0;
    read(line_word(120 + WAYS, 40, 0));
    while (!mem_cmd_valid) @(posedge clk_mem);
    idle(20);
    fork
      begin
        idle(100);
        cmd_ready_pct = percent;
      end
    join_none
    pulse_reset(1'b0);
    wait_quiet();
  endtask

  // A core reset while refills are owed makes the memory side drain them.
  task automatic directed_drain();
    slow_memory(1'b1);
    for (int t = 0; t < MSHRS; t++) read(line_word(100 + t, 24 + t, 1));
    while (owed == 0) @(posedge clk_mem);
    pulse_reset(1'b0);
    slow_memory(1'b0);
    wait_quiet();
  endtask

  // Counterexamples of the protocol model, with the clock ratio each needs.
  task automatic set_clocks(input real core, input real memory);
    drift_on    = 1'b0;
    core_period = core;
    mem_period  = memory;
    idle(4);
  endtask

  task automatic free_clocks();
    core_period = base_core_period;
    mem_period  = base_mem_period;
    drift_on    = 1'b1;
  endtask

  // a reset just after the memory took a refill command, the memory clock
  // six times slower for a core reset and six times faster for a memory one
  task automatic model_reset_after_command(input bit memory);
    int reads;
    if (memory) set_clocks(30.0, 5.0);
    else set_clocks(5.0, 30.0);
    slow_memory(1'b1);
    reads = mem_reads;
    read(line_word(110, 30, 0));
    while (mem_reads == reads) @(posedge clk_mem);
    pulse_reset(memory);
    slow_memory(1'b0);
    wait_quiet();
    free_clocks();
  endtask

  // both resets, released in either order, with the core clock six times
  // faster; the slice must be up within 50 memory cycles of the last release
  task automatic model_release_order(input bit core_first);
    realtime released;
    set_clocks(5.0, 30.0);
    #(7.3);
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    #(3.0 * mem_period);
    if (core_first) rst_core_n = 1'b1;
    else rst_mem_n = 1'b1;
    #(2.0 * mem_period + 1.7);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    released = $realtime;
    while (!core_online) @(posedge clk_core);
    if ($realtime - released > 50.0 * mem_period)
      fail($sformatf("slice took %0.1f ns to come up after both resets", $realtime - released));
    random_traffic(20);
    wait_quiet();
    free_clocks();
  endtask

`ifdef L2_WHITEBOX
  // a core reset while the link comes up, after core_up rose and before
  // the core side runs
  task automatic model_reset_in_start_up();
    set_clocks(5.0, 30.0);
    random_traffic(10);
    hold_reset(1'b0);
    while (`L2.u_ctrl.link_q != 2'd1) @(posedge clk_core);
    repeat (2) @(posedge clk_mem);
    if (`L2.u_ctrl.link_q != 2'd1) fail("link left its start-up before the second reset");
    pulse_reset(1'b0);
    random_traffic(40);
    wait_quiet();
    free_clocks();
  endtask

`endif

  // A core reset in the first clk_mem cycle after core_up rises, or after
  // core_online rises, with the memory clock three times faster. A miss
  // issued as soon as the slice is online must be answered.
  task automatic model_reset_at_link_up(input bit online_first);
    set_clocks(12.0, 4.0);
    hold_reset(1'b0);
    if (online_first) while (!core_online) @(posedge clk_core);
`ifdef L2_WHITEBOX
    else while (!`L2.u_ctrl.core_up_q) @(posedge clk_core);
`endif
    @(posedge clk_mem);
    #1.0;
    rst_core_n = 1'b0;
    core_resets++;
    #(2.0 * core_period);
    rst_core_n = 1'b1;
    while (!core_online) @(posedge clk_core);
    read(line_word(130 + online_first, 44, 0));
    wait_quiet();
    free_clocks();
  endtask

`ifdef L2_WHITEBOX
  task automatic mem_step();
    mem_clock_on = 1'b1;
    @(posedge clk_mem);
    mem_clock_on = 1'b0;
    @(negedge clk_mem);
  endtask

  // The memory side takes core_up high, then a core reset, then the memory
  // side acts on the high while the core side restarts, and drains as soon
  // as the core side runs with a miss pushed. A memory side that acted on a
  // high from before the reset would flush the miss's refill while the core
  // side missed its short low, and the miss would never be answered.
  task automatic model_stale_core_up();
    int pushed;
    set_clocks(10.0, 10.0);
    hold_reset(1'b0);
    while (`L2.u_mem.state_q != 2'd0 || `L2.u_ctrl.link_q != 2'd0) @(posedge clk_core);
    @(negedge clk_mem);
    mem_clock_on = 1'b0;
    while (!`L2.u_ctrl.core_up_q) @(posedge clk_core);
    mem_step();
    #3.0;
    rst_core_n = 1'b0;
    core_resets++;
    #(2.0 * core_period);
    mem_step();
    #(1.0 * core_period);
    rst_core_n = 1'b1;
    repeat (6) @(posedge clk_core);
    mem_step();
    repeat (6) @(posedge clk_core);
    if (core_online) begin
      pushed = int'(`L2.u_cmd_fifo.wr_bin_q);
      send(1'b0, line_word(140, 45, 0), '0, '0, 1'b0);
      while (int'(`L2.u_cmd_fifo.wr_bin_q) == pushed) @(posedge clk_core);
    end

    // a fast memory clock right after a core edge, so that a short low of
    // mem_up would fall between two core edges
    @(posedge clk_core);
    #0.5;
    mem_period   = 1.0;
    mem_clock_on = 1'b1;
    wait_quiet();
    free_clocks();
  endtask

`include "l2_state.svh"

  // Reset landings. A reset is asserted in the slice 0.1 ns before a chosen
  // edge and in the shadow copy 0.1 ns after it, so at that edge the slice's
  // flip-flops take their new values and the shadow's their old ones. Every
  // bit that differs then takes either value at random, the shadow takes the
  // slice's state, and the two must drive the same outputs from then on.
  localparam int LANDINGS       = 8;
  localparam int LANDING_ROUNDS = 6;

  string   landing_names [LANDINGS] = '{"core_reset_mem_run", "core_reset_mem_start", "core_reset_refill_push",
                                        "core_reset_write_back_push", "core_reset_refill_pop",
                                        "core_reset_refill_flush", "memory_reset_core_edge",
                                        "memory_reset_mem_edge"};
  int      landings [LANDINGS];
  int      landings_blended [LANDINGS];
  bit      landing_chosen [LANDINGS];
  bit      compare_on   = 1'b1;
  realtime core_edge_at = 0.0;
  realtime mem_edge_at  = 0.0;

  initial begin
    string only;
    foreach (landing_chosen[i]) landing_chosen[i] = 1'b1;
    if ($value$plusargs("landing=%s", only)) begin
      foreach (landing_chosen[i]) landing_chosen[i] = landing_names[i] == only;
      if (!(1'b1 inside {landing_chosen})) fail($sformatf("no landing named %s", only));
    end
    #1.0;
    blend_state(1'b0);
  end

  always @(posedge clk_core) core_edge_at = $realtime;
  always @(posedge clk_mem) mem_edge_at = $realtime;

  function automatic string outputs_apart();
    string names = "";
    if (core_req_ready != shadow_core_req_ready) names = {names, " core_req_ready"};
    if (core_rsp_valid != shadow_core_rsp_valid) names = {names, " core_rsp_valid"};
    if (core_rsp_id != shadow_core_rsp_id) names = {names, " core_rsp_id"};
    if (core_rsp_rdata != shadow_core_rsp_rdata) names = {names, " core_rsp_rdata"};
    if (core_online != shadow_core_online) names = {names, " core_online"};
    if (mem_cmd_valid != shadow_mem_cmd_valid) names = {names, " mem_cmd_valid"};
    if (mem_cmd_write != shadow_mem_cmd_write) names = {names, " mem_cmd_write"};
    if (mem_cmd_addr != shadow_mem_cmd_addr) names = {names, " mem_cmd_addr"};
    if (mem_cmd_wdata != shadow_mem_cmd_wdata) names = {names, " mem_cmd_wdata"};
    if (mem_cmd_last != shadow_mem_cmd_last) names = {names, " mem_cmd_last"};
    if (mem_rsp_ready != shadow_mem_rsp_ready) names = {names, " mem_rsp_ready"};
    return names;
  endfunction

  always @(posedge clk_core or posedge clk_mem) begin
    string names;
    names = outputs_apart();
    if (compare_on && names != "")
      fail($sformatf("the shadow copy's outputs differ at%s, so the copies hold different state", names));
  end

  // the edge that each landing waits for, as the slice shows it just before
  function automatic bit landing_due(input int landing, input int round);
    case (landing)
      0: return `L2.u_mem.state_q == 2'd1;
      1: case (round % 3)
        0: return `L2.u_mem.state_q == 2'd0 && `L2.u_mem.u_core_up_sync.meta_q && !`L2.u_mem.u_core_up_sync.q;
        1: return `L2.u_mem.state_q == 2'd0 && `L2.u_mem.u_core_up_sync.q;
        default: return `L2.u_mem.state_q == 2'd0 && `L2.u_mem.core_up;
      endcase
      2: return `L2.u_ctrl.cmd_push && !`L2.u_ctrl.cmd_data[2+LA_W+DATA_W-1];
      3: return `L2.u_ctrl.ev_push_q;
      4: return `L2.u_ctrl.rsp_pop;
      // a flush here would drop a word that a pop keeps
      5: return `L2.u_ctrl.link_q == 2'd2 && (`L2.rsp_count > 1 || `L2.rsp_count != '0 && !`L2.u_ctrl.rsp_pop);
      6: case (round % 3)
        0: return `L2.u_ctrl.cmd_push;
        1: return `L2.u_ctrl.rsp_pop;
        default: return `L2.u_ctrl.data_we;
      endcase
      default: return (round % 2 == 0) ? `L2.u_mem.cmd_pop : `L2.u_mem.rsp_push;
    endcase
  endfunction

  task automatic land_reset(input int landing, input int round);
    bit      memory = landing >= 6;
    bit      on_mem = landing <= 1 || landing == 7;
    int      edges  = 0;
    int      bits   = blend_bits;
    bit      drift  = drift_on;
    realtime asserted;
    realtime released;

    drift_on    = 1'b0;
    slow_period = (core_period > mem_period) ? core_period : mem_period;
    forever begin
      if (on_mem) begin
        @(negedge clk_mem);
        #(mem_period / 2.0 - 0.1);
      end else begin
        @(negedge clk_core);
        #(core_period / 2.0 - 0.1);
      end
      if (landing_due(landing, round)) break;
      edges++;
      if (edges > 20000) fail($sformatf("landing %s: no edge due in %0d", landing_names[landing], edges));
    end

    compare_on = 1'b0;
    if (memory) begin
      land_mem_late = 1'b1;
      rst_mem_n     = 1'b0;
      mem_resets++;
    end else begin
      land_core_late = 1'b1;
      rst_core_n     = 1'b0;
      core_resets++;
    end
    asserted = $realtime;
    #0.2;
    if ((on_mem ? mem_edge_at : core_edge_at) <= asserted)
      fail($sformatf("landing %s missed its edge", landing_names[landing]));
    land_core_late = 1'b0;
    land_mem_late  = 1'b0;
    #0.001;
    blend_state(1'b1);
    compare_on = 1'b1;
    landings[landing]++;
    if (blend_bits != bits) landings_blended[landing]++;

    #((2.5 + real'($urandom_range(3))) * slow_period);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    released = $realtime;
    while (!core_online) begin
      @(posedge clk_core);
      if ($realtime - released > back_bound())
        fail($sformatf("landing %s: slice not back %0.1f ns after the reset", landing_names[landing],
                       $realtime - released));
    end
    drift_on = drift;
  endtask

  // Random traffic runs until the landing's edge comes and goes on until
  // the slice is back, and every word written after it is then read back.
  // The refill fifo holds more than a word only with the memory clock the
  // faster, so the flush case always has it.
  task automatic landing_case(input int landing, input int round);
    bit landed = 1'b0;
    int ratio  = round / 2 % 3;
    if (landing == 5) ratio = (round % 2 == 0) ? 2 : 3;
    case (ratio)
      1: set_clocks(5.0, 30.0);
      2: set_clocks(30.0, 5.0);
      3: set_clocks(12.0, 4.0);
      default: ;
    endcase
    if (landing == 1) hold_reset(1'b0);
    fork
      while (!landed) begin
        send(1'b0, '0, '0, '0, 1'b1);
        idle($urandom_range(gap_max));
      end
      begin
        land_reset(landing, round);
        landed = 1'b1;
      end
    join
    random_traffic(40);
    wait_quiet();
    read_back();
    if (ratio != 0) free_clocks();
  endtask

`endif

  // Self-test of the order check, with +overtake_selftest: the response to
  // the earlier of two reads of one line is shown with the later one's id.
  task automatic overtake_selftest();
    int ids [$];
`ifdef L2_WHITEBOX
    compare_on = 1'b0;
`endif
    slow_memory(1'b1);
    read(line_word(52, 10, 0));
    read(line_word(52, 10, 2));
    @(negedge clk_core);
    foreach (flight[i]) if (flight[i].busy) ids.push_back(i);
    if (ids.size() != 2) fail("overtake self-test: two reads not in flight");
    if (flight[ids[0]].order > flight[ids[1]].order) ids.reverse();
    forever begin
      @(negedge clk_core);
      if (core_rsp_valid && core_rsp_id == ID_W'(ids[0])) break;
    end
    force core_rsp_id = ID_W'(ids[1]);
    @(negedge clk_core);
    release core_rsp_id;
    fail("overtake self-test: the order check did not fire");
  endtask

  // every word written so far is read back and checked
  task automatic read_back();
    waddr_t addrs [$];
    foreach (ref_words[addr]) addrs.push_back(addr);
    foreach (addrs[i]) read(addrs[i]);
    wait_quiet();
  endtask

  initial begin
    #(5.0 * mem_period);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    while (!core_online) @(posedge clk_core);
    if ($test$plusargs("overtake_selftest")) overtake_selftest();

    directed_hit_under_miss();
    directed_same_line();
    directed_full_set();
    directed_writeback(1'b0);
    directed_writeback(1'b1);
    directed_back_pressure();
    if (!fixed_clocks) directed_refill_pressure();
    directed_drain();
    directed_reset_with_queue();
    read_back();
    if (!fixed_clocks) begin
      model_reset_after_command(1'b0);
      model_reset_after_command(1'b1);
      model_release_order(1'b1);
      model_release_order(1'b0);
      model_reset_at_link_up(1'b1);
`ifdef L2_WHITEBOX
      model_reset_in_start_up();
      model_reset_at_link_up(1'b0);
      model_stale_core_up();
      for (int round = 0; round < LANDING_ROUNDS; round++) begin
        for (int landing = 0; landing < LANDINGS; landing++) begin
          if (landing_chosen[landing]) landing_case(landing, round);
        end
      end
`endif
      read_back();
    end
    $display("directed cases done at %0t", $time);

    for (int round = 0; round < 6; round++) begin
      random_traffic(300);
      reset_in_traffic(round % 2 == 1);
      random_traffic(200);
      wait_quiet();
      read_back();
    end

    gap_max       = 0;
    cmd_ready_pct = 30;
    rsp_valid_pct = 30;
    random_traffic(600);
    wait_quiet();
    cmd_ready_pct = 80;
    rsp_valid_pct = 70;
    random_traffic(600);
    wait_quiet();
    read_back();

    $display("FIGURE accepted %0d", accepted);
    $display("FIGURE responses %0d", responses);
    $display("FIGURE dropped %0d", dropped);
    $display("FIGURE memory_reads %0d", mem_reads);
    $display("FIGURE memory_writes %0d", mem_writes);
    $display("FIGURE most_refills_owed %0d", max_owed);
`ifdef L2_WHITEBOX
    require("hits", hits, 100);
    require("hits_under_miss", hits_under_miss, 1);
    require("misses", misses, 100);
    require("evictions", evictions, 20);
    require("wait_line_busy", wait_line, 1);
    require("wait_data_port", wait_port, 1);
    require("wait_mshr_full", wait_mshr, 1);
    require("wait_ways_reserved", wait_ways, (MSHRS > WAYS) ? 1 : 0);
    require("wait_fifo_room", wait_room, (MSHRS * (LINE_WORDS + 1) > FIFO_DEPTH) ? 1 : 0);
    require("refill_fifo_full", refill_full, (MSHRS * LINE_WORDS > FIFO_DEPTH) ? 1 : 0);
    require("command_stalls", cmd_stalls, 1);
    require("drain_cycles", drain_cycles, 1);
    require("drain_discards", discards, 1);
    require("core_resets", core_resets, 3);
    require("memory_resets", mem_resets, 3);
    require("dropped_by_reset", dropped, 1);
    foreach (landings[i]) begin
      if (landing_chosen[i] && !fixed_clocks) begin
        $display("FIGURE landings_blended_%s %0d", landing_names[i], landings_blended[i]);
        require({"landings_", landing_names[i]}, landings[i], LANDING_ROUNDS);
      end
    end
`else
    if (core_resets < 3 || mem_resets < 3 || dropped == 0) fail("resets or dropped requests missing");
`endif
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(5.0e7);
    fail("watchdog: simulation time limit");
  end
