module core_cache #(
  parameter int BUS_W       = 64,
  parameter int ADDR_W      = 32,
  parameter int WAYS        = 2,
  parameter int SETS        = 64,
  parameter int LINE_WORDS  = 4,
  parameter bit TAG_IN_SRAM = 1'b1,
  localparam int OFF_W      = $clog2(BUS_W / 8),
  localparam int WA_W       = ADDR_W - OFF_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic              next_access,
  input  logic [ADDR_W-1:0] next_addr,
  input  logic              cur_access,
  input  logic              cur_we,
  input  logic              cur_take,
  input  logic [ADDR_W-1:0] cur_addr,
  input  logic [BUS_W-1:0]  cur_wdata,
  output logic              ready,
  output logic [BUS_W-1:0]  rdata,

  output logic              mem_req,
  output logic              mem_we,
  output logic [WA_W-1:0]   mem_addr,
  output logic [BUS_W-1:0]  mem_wdata,
  input  logic              mem_done,
  input  logic [BUS_W-1:0]  mem_rdata
);

  localparam int WORD_B = $clog2(LINE_WORDS);
  localparam int SET_B  = $clog2(SETS);
  localparam int IDX_W  = SET_B + WORD_B;
  localparam int TAG_W  = WA_W - IDX_W;
  localparam int SLICES = BUS_W / 32;
  localparam int WAY_B  = (WAYS > 1) ? $clog2(WAYS) : 1;

  typedef enum logic [2:0] {
    LOOKUP,
    REFILL,
    STORE,
    STORE_DONE,
    UNCACHED
  } state_t;

  state_t state_q, state_d;

  // address fields
  logic [WA_W-1:0]   cur_word;
  logic [SET_B-1:0]  cur_set;
  logic [TAG_W-1:0]  cur_tag;
  logic [IDX_W-1:0]  cur_index;
  logic [IDX_W-1:0]  next_index;

  assign cur_word   = cur_addr[ADDR_W-1:OFF_W];
  assign cur_set    = cur_word[WORD_B +: SET_B];
  assign cur_tag    = cur_word[WA_W-1 -: TAG_W];
  assign cur_index  = cur_word[IDX_W-1:0];
  assign next_index = next_addr[OFF_W +: IDX_W];

  logic                fresh_q;
  logic [SETS-1:0]     valid_q [WAYS];
  logic [SETS-1:0]     lru_q;
  logic [WAY_B-1:0]    fill_way_q;
  logic [WORD_B-1:0]   fill_count_q;
  logic [WORD_B-1:0]   fill_start_q;
  logic [TAG_W-1:0]    fill_tag_q;
  logic [SET_B-1:0]    fill_set_q;
  logic                store_hit_q;
  logic [WAY_B-1:0]    store_way_q;
  logic                buffer_valid_q;

  logic [TAG_W-1:0]    tag_read [WAYS];
  logic [BUS_W-1:0]    data_read [WAYS];
  logic [WAYS-1:0]     way_hit;
  logic [WAY_B-1:0]    hit_way;
  logic                hit;
  logic                fill_match;
  logic                buffer_hit;
  logic [WAY_B-1:0]    victim;
  logic                fill_last;

  // hit detection
  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = valid_q[w][cur_set] && tag_read[w] == cur_tag;
      if (way_hit[w]) hit_way = WAY_B'(w);
    end
  end

  assign hit        = fresh_q && |way_hit;
  assign fill_match = {fill_tag_q, fill_set_q, fill_count_q} == cur_word;
  assign buffer_hit = buffer_valid_q && fresh_q && fill_match;
  assign fill_last  = fill_count_q + 1'b1 == fill_start_q;

  if (WAYS == 2) begin : g_victim
    assign victim = !valid_q[0][cur_set] ? 1'b0 :
                    !valid_q[1][cur_set] ? 1'b1 : lru_q[cur_set];
  end else begin : g_direct
    assign victim = '0;
  end

  // response
  always_comb begin
    ready = 1'b0;
    if (state_q == STORE_DONE) begin
      ready = 1'b1;
    end else if (state_q == LOOKUP && cur_access && !cur_we) begin
      ready = enable ? hit : buffer_hit;
    end else if (state_q == REFILL && cur_access && !cur_we) begin
      // matched against the current address, not the missed one, because a
      // fetch can be redirected while its line is filled
      ready = mem_done && fill_match;
    end
  end

  // a read during a refill takes its word from the bus as it arrives
  // uncached reads are parked in way 0, whose lines are all invalid then
  assign rdata = (state_q == REFILL) ? mem_rdata : data_read[hit_way];

  // control
  always_comb begin
    state_d = state_q;
    case (state_q)
      LOOKUP: begin
        if (cur_access) begin
          if (cur_we) begin
            if (!enable || fresh_q) state_d = STORE;
          end else if (!enable) begin
            if (fresh_q && !buffer_hit) state_d = UNCACHED;
          end else if (fresh_q && !hit) begin
            state_d = REFILL;
          end
        end
      end
      REFILL:     if (mem_done && fill_last) state_d = LOOKUP;
      STORE:      if (mem_done) state_d = STORE_DONE;
      STORE_DONE: state_d = LOOKUP;
      UNCACHED:   if (mem_done) state_d = LOOKUP;
      default:    state_d = LOOKUP;
    endcase
  end

  // bus requests
  always_comb begin
    mem_req   = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = cur_word;
    mem_wdata = cur_wdata;
    case (state_q)
      REFILL, UNCACHED: begin
        mem_req  = 1'b1;
        mem_addr = {fill_tag_q, fill_set_q, fill_count_q};
      end
      STORE: begin
        mem_req = 1'b1;
        mem_we  = 1'b1;
      end
      default: ;
    endcase
  end

  // ram port
  logic                fill_write;
  logic                store_write;
  logic                lookup_read;
  logic [WAYS-1:0]     data_ce;
  logic [WAYS-1:0]     data_we;
  logic [IDX_W-1:0]    data_index;
  logic [BUS_W-1:0]    data_wdata;
  logic [WAYS-1:0]     tag_ce;
  logic [WAYS-1:0]     tag_we;
  logic [SET_B-1:0]    tag_index;

  assign fill_write  = (state_q == REFILL || state_q == UNCACHED) && mem_done;
  assign store_write = state_q == STORE && mem_done && store_hit_q;
  assign lookup_read = next_access && !fill_write && !store_write && state_d == LOOKUP;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      data_we[w] = (fill_write && fill_way_q == WAY_B'(w)) || (store_write && store_way_q == WAY_B'(w));
      data_ce[w] = lookup_read || data_we[w];
      tag_we[w]  = fill_write && fill_last && state_q == REFILL && fill_way_q == WAY_B'(w);
      tag_ce[w]  = lookup_read || tag_we[w];
    end
    data_index = next_index;
    data_wdata = mem_rdata;
    if (fill_write) begin
      data_index = {fill_set_q, fill_count_q};
    end else if (store_write) begin
      data_index = cur_index;
      data_wdata = cur_wdata;
    end
    tag_index = fill_write ? fill_set_q : next_index[WORD_B +: SET_B];
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= LOOKUP;
      fresh_q        <= 1'b0;
      buffer_valid_q <= 1'b0;
      lru_q          <= '0;
      for (int w = 0; w < WAYS; w++) valid_q[w] <= '0;
    end else begin
      state_q <= state_d;
      fresh_q <= lookup_read;

      if (state_q == LOOKUP && state_d == REFILL) begin
        valid_q[victim][cur_set] <= 1'b0;
      end
      if (fill_write && fill_last && state_q == REFILL) begin
        valid_q[fill_way_q][fill_set_q] <= 1'b1;
      end

      if (WAYS == 2) begin
        if (enable && ready && state_q == LOOKUP) begin
          lru_q[cur_set] <= ~hit_way[0];
        end else if (fill_write && fill_last && state_q == REFILL) begin
          lru_q[fill_set_q] <= ~fill_way_q[0];
        end
      end

      if (state_q == UNCACHED && mem_done) begin
        buffer_valid_q <= 1'b1;
      end else if (ready && cur_take && !enable) begin
        buffer_valid_q <= 1'b0;
      end
    end
  end

  // a refill starts at the missed word and wraps round the line
  always_ff @(posedge clk) begin
    // an uncached read keeps its word address in the fill registers, because
    // the fetch address can move while the read is on the bus
    if (state_q == LOOKUP && (state_d == REFILL || state_d == UNCACHED)) begin
      fill_way_q   <= (state_d == UNCACHED) ? WAY_B'(0) : victim;
      fill_tag_q   <= cur_tag;
      fill_set_q   <= cur_set;
      fill_count_q <= cur_word[WORD_B-1:0];
      fill_start_q <= cur_word[WORD_B-1:0];
    end else if (fill_write && state_q == REFILL) begin
      fill_count_q <= fill_count_q + 1'b1;
    end

    if (state_q == LOOKUP && state_d == STORE) begin
      store_hit_q <= enable && hit;
      store_way_q <= hit_way;
    end
  end

  // arrays
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      fakeram7_256x32 u_data (
        .rd_out  (data_read[w][32*s +: 32]),
        .addr_in (data_index),
        .we_in   (data_we[w]),
        .wd_in   (data_wdata[32*s +: 32]),
        .clk     (clk),
        .ce_in   (data_ce[w])
      );
    end

    if (TAG_IN_SRAM) begin : g_tag_ram
      logic [20:0] tag_out;

      fakeram7_64x21 u_tag (
        .rd_out  (tag_out),
        .addr_in (tag_index),
        .we_in   (tag_we[w]),
        .wd_in   (21'(fill_tag_q)),
        .clk     (clk),
        .ce_in   (tag_ce[w])
      );

      assign tag_read[w] = tag_out[TAG_W-1:0];
    end else begin : g_tag_flops
      logic [TAG_W-1:0] tag_q [SETS];

      always_ff @(posedge clk) begin
        if (tag_we[w]) tag_q[fill_set_q] <= fill_tag_q;
      end

      assign tag_read[w] = tag_q[cur_set];
    end
  end

endmodule
