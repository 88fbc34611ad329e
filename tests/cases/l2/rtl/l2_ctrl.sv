module l2_ctrl #(
  parameter int  ADDR_W      = 32,
  parameter int  DATA_W      = 64,
  parameter int  LINE_WORDS  = 4,
  parameter int  WAYS        = 4,
  parameter int  SETS        = 256,
  parameter int  ID_W        = 4,
  parameter int  MSHRS       = 4,
  parameter int  PTR_W       = 4,
  parameter int  TAG_RAM_W   = 48,
  localparam int MASK_W      = DATA_W / 8,
  localparam int WORD_B      = $clog2(LINE_WORDS),
  localparam int SET_B       = $clog2(SETS),
  localparam int OFF_W       = $clog2(MASK_W) + WORD_B,
  localparam int LA_W        = ADDR_W - OFF_W,
  localparam int TAG_W       = LA_W - SET_B,
  localparam int CMD_W       = 2 + LA_W + DATA_W,
  localparam int INDEX_W     = $clog2(WAYS * SETS * LINE_WORDS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 up_rst_n,
  input  logic                 mem_up_rst_n,

  // link
  input  logic                 mem_up_q,
  output logic                 core_up_q,
  output logic                 online,

  // core port
  input  logic                 core_req_valid,
  output logic                 core_req_ready,
  input  logic                 core_req_write,
  input  logic [ADDR_W-1:0]    core_req_addr,
  input  logic [DATA_W-1:0]    core_req_wdata,
  input  logic [MASK_W-1:0]    core_req_wmask,
  input  logic [ID_W-1:0]      core_req_id,
  output logic                 core_rsp_valid,
  output logic [ID_W-1:0]      core_rsp_id,
  output logic [DATA_W-1:0]    core_rsp_rdata,

  // command fifo, write side
  input  logic [PTR_W-1:0]     cmd_free,
  output logic                 cmd_push,
  output logic [CMD_W-1:0]     cmd_data,

  // refill fifo, read side
  input  logic [PTR_W-1:0]     rsp_count,
  input  logic [DATA_W-1:0]    rsp_data,
  output logic                 rsp_pop,
  output logic                 rsp_flush,

  // tag rams, one per way
  output logic [WAYS-1:0]      tag_ce,
  output logic [WAYS-1:0]      tag_we,
  output logic [WAYS-1:0]      tag_re,
  output logic [SET_B-1:0]     tag_addr,
  output logic [TAG_RAM_W-1:0] tag_wdata,
  input  logic [TAG_RAM_W-1:0] tag_rdata [WAYS],

  // data rams, one word of any way
  output logic                 data_ce,
  output logic                 data_we,
  output logic                 data_re,
  output logic [INDEX_W-1:0]   data_addr,
  output logic [DATA_W-1:0]    data_wdata,
  output logic [DATA_W-1:0]    data_bmask,
  input  logic [DATA_W-1:0]    data_rdata
);

  localparam int WAY_B  = (WAYS > 1) ? $clog2(WAYS) : 1;
  localparam int MSHR_B = (MSHRS > 1) ? $clog2(MSHRS) : 1;
  localparam int BEAT_B = (LINE_WORDS > 1) ? WORD_B : 1;

  typedef enum logic [1:0] {
    DOWN,
    UP_WAIT,
    RUN
  } link_t;

  function automatic logic [INDEX_W-1:0] word_index(input logic [WAY_B-1:0] way,
                                                    input logic [SET_B-1:0] set,
                                                    input logic [BEAT_B-1:0] word);
    return INDEX_W'((int'(way) * SETS + int'(set)) * LINE_WORDS + int'(word));
  endfunction

  function automatic logic [DATA_W-1:0] byte_bits(input logic [MASK_W-1:0] mask);
    logic [DATA_W-1:0] bits;
    for (int b = 0; b < MASK_W; b++) bits[8*b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  // link
  // The synchronizer of mem_up is reset only with the memory side, and the
  // core side leaves DOWN only on a sample taken two edges after it entered
  // DOWN. A low sampled before a core reset could come from before the
  // memory side answered, and the core side would then restart early.
  link_t      link_q;
  logic       mem_up;
  logic [1:0] down_edges_q;

  l2_sync u_mem_up_sync (
    .clk   (clk),
    .rst_n (mem_up_rst_n),
    .d     (mem_up_q),
    .q     (mem_up)
  );

  logic       link_up;
  logic       link_down;
  logic       running;

  assign link_up   = link_q == DOWN && down_edges_q == 2'd2 && !mem_up;
  assign link_down = link_q == RUN && !mem_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_q       <= DOWN;
      down_edges_q <= '0;
    end else begin
      case (link_q)
        DOWN: begin
          if (down_edges_q != 2'd2) down_edges_q <= down_edges_q + 1'b1;
          else if (link_up) link_q <= UP_WAIT;
        end
        UP_WAIT: if (mem_up) link_q <= RUN;
        RUN: if (link_down) begin
          link_q       <= DOWN;
          down_edges_q <= '0;
        end
        default: link_q <= DOWN;
      endcase
    end
  end

  // A core reset clears core_up at once, ahead of the rest of the core side,
  // and with it closes the port.
  always_ff @(posedge clk or negedge up_rst_n) begin
    if (!up_rst_n) core_up_q <= 1'b0;
    else if (link_up) core_up_q <= 1'b1;
    else if (link_down) core_up_q <= 1'b0;
  end

  assign running = link_q == RUN;
  assign online  = running && core_up_q;

  // state
  logic [SETS-1:0]        valid_q [WAYS];
  logic [SETS-1:0]        dirty_q [WAYS];
  logic [WAY_B-1:0]       next_way_q [SETS];

  logic                   l_valid_q;
  logic                   l_fresh_q;
  logic                   l_write_q;
  logic [TAG_W-1:0]       l_tag_q;
  logic [SET_B-1:0]       l_set_q;
  logic [BEAT_B-1:0]      l_word_q;
  logic [DATA_W-1:0]      l_wdata_q;
  logic [MASK_W-1:0]      l_wmask_q;
  logic [ID_W-1:0]        l_id_q;

  logic [MSHRS-1:0]       m_busy_q;
  logic [TAG_W-1:0]       m_tag_q   [MSHRS];
  logic [SET_B-1:0]       m_set_q   [MSHRS];
  logic [WAY_B-1:0]       m_way_q   [MSHRS];
  logic [BEAT_B-1:0]      m_word_q  [MSHRS];
  logic                   m_write_q [MSHRS];
  logic [DATA_W-1:0]      m_wdata_q [MSHRS];
  logic [MASK_W-1:0]      m_wmask_q [MSHRS];
  logic [ID_W-1:0]        m_id_q    [MSHRS];
  logic [MSHR_B-1:0]      m_head_q;
  logic [MSHR_B-1:0]      m_tail_q;

  logic                   ev_busy_q;
  logic [BEAT_B:0]        ev_reads_q;
  logic                   ev_wait_q;
  logic                   ev_wait_last_q;
  logic                   ev_push_q;
  logic                   ev_last_q;
  logic                   ev_refill_q;
  logic [WAY_B-1:0]       ev_way_q;
  logic [SET_B-1:0]       ev_set_q;
  logic [TAG_W-1:0]       ev_tag_q;
  logic [TAG_W-1:0]       ev_refill_tag_q;

  logic                   rf_valid_q;
  logic [DATA_W-1:0]      rf_data_q;
  logic [BEAT_B-1:0]      rf_word_q;

  logic                   r_valid_q;
  logic                   r_from_ram_q;
  logic [ID_W-1:0]        r_id_q;
  logic [DATA_W-1:0]      r_data_q;
  logic                   r2_valid_q;
  logic                   r2_from_ram_q;
  logic [ID_W-1:0]        r2_id_q;
  logic [DATA_W-1:0]      r2_data_q;
  logic                   read_q;

  // port arbitration
  // The data rams are read over two cycles, and they stay idle in the
  // cycle after every read, so that A_DOUT holds until it is taken at the
  // second edge. The constraints give that path two cycles.
  logic ev_reading;
  logic rf_write;
  logic tag_write;
  logic req_ready;
  logic accept;
  logic tag_read;

  assign ev_reading     = ev_busy_q && ev_reads_q < (BEAT_B+1)'(LINE_WORDS) && !read_q;
  assign rf_write       = rf_valid_q && !ev_reading && !read_q;
  assign tag_write      = rf_write && rf_word_q == BEAT_B'(LINE_WORDS - 1);
  // A request that the closed port refuses while a core reset enters can
  // still be taken in here. The reset clears it when it reaches the
  // controller, before any response could be given.
  assign req_ready      = running && !l_valid_q && !tag_write;
  assign core_req_ready = req_ready && core_up_q;
  assign accept         = core_req_valid && req_ready;
  assign tag_read       = !tag_write && (l_valid_q || accept);

  // lookup
  logic [WAYS-1:0]  way_hit;
  logic [WAY_B-1:0] hit_way;
  logic             hit;
  logic             line_busy;
  logic [WAYS-1:0]  reserved;
  logic [WAYS-1:0]  invalid;
  logic             way_free;
  logic [WAY_B-1:0] victim;
  logic             victim_dirty;
  logic             mshr_full;
  logic             room;
  logic             decide;
  logic             hit_go;
  logic             allocate;

  always_comb begin
    hit_way   = '0;
    line_busy = 1'b0;
    reserved  = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = valid_q[w][l_set_q] && tag_rdata[w][TAG_W-1:0] == l_tag_q;
      invalid[w] = !valid_q[w][l_set_q];
      if (way_hit[w]) hit_way = WAY_B'(w);
    end
    for (int m = 0; m < MSHRS; m++) begin
      if (m_busy_q[m] && m_set_q[m] == l_set_q) begin
        if (m_tag_q[m] == l_tag_q) line_busy = 1'b1;
        reserved[m_way_q[m]] = 1'b1;
      end
    end
  end

  // victim: first unreserved way from the set's pointer, invalid ones first
  always_comb begin
    logic found_invalid;
    logic found;
    logic [WAY_B-1:0] way;
    found_invalid = 1'b0;
    found         = 1'b0;
    victim        = '0;
    for (int k = 0; k < WAYS; k++) begin
      way = WAY_B'((int'(next_way_q[l_set_q]) + k) % WAYS);
      if (!reserved[way] && invalid[way] && !found_invalid) begin
        victim        = way;
        found_invalid = 1'b1;
      end
    end
    for (int k = 0; k < WAYS; k++) begin
      way = WAY_B'((int'(next_way_q[l_set_q]) + k) % WAYS);
      if (!reserved[way] && !found_invalid && !found) begin
        victim = way;
        found  = 1'b1;
      end
    end
  end

  assign hit          = |way_hit;
  assign way_free     = !(&reserved);
  assign victim_dirty = valid_q[victim][l_set_q] && dirty_q[victim][l_set_q];
  assign mshr_full    = &m_busy_q;
  assign room         = cmd_free >= (victim_dirty ? PTR_W'(LINE_WORDS + 1) : PTR_W'(1));
  assign decide       = l_valid_q && l_fresh_q && !ev_busy_q && !line_busy;
  assign hit_go       = decide && hit && !ev_reading && !rf_write;
  assign allocate     = decide && !hit && !mshr_full && way_free && room;

  // tag rams
  logic [MSHR_B-1:0] head;
  assign head = m_head_q;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_we[w] = tag_write && m_way_q[head] == WAY_B'(w);
      tag_re[w] = tag_read;
      tag_ce[w] = tag_read || tag_we[w];
    end
    tag_addr  = tag_write ? m_set_q[head] : l_valid_q ? l_set_q : core_req_addr[OFF_W +: SET_B];
    tag_wdata = TAG_RAM_W'(m_tag_q[head]);
  end

  // data rams
  logic              own_word;
  logic [DATA_W-1:0] fill_word;

  assign own_word  = rf_word_q == m_word_q[head];
  assign fill_word = own_word && m_write_q[head]
                   ? (rf_data_q & ~byte_bits(m_wmask_q[head])) | (m_wdata_q[head] & byte_bits(m_wmask_q[head]))
                   : rf_data_q;

  always_comb begin
    data_ce    = ev_reading || rf_write || hit_go;
    data_we    = !ev_reading && (rf_write || (hit_go && l_write_q));
    data_re    = ev_reading || (hit_go && !l_write_q);
    data_addr  = word_index(hit_way, l_set_q, l_word_q);
    data_wdata = l_wdata_q;
    data_bmask = byte_bits(l_wmask_q);
    if (ev_reading) begin
      data_addr = word_index(ev_way_q, ev_set_q, BEAT_B'(ev_reads_q));
    end else if (rf_write) begin
      data_addr  = word_index(m_way_q[head], m_set_q[head], rf_word_q);
      data_wdata = fill_word;
      data_bmask = '1;
    end
  end

  // command fifo
  always_comb begin
    cmd_push = 1'b0;
    cmd_data = {1'b0, 1'b1, l_tag_q, l_set_q, DATA_W'(0)};
    if (ev_push_q) begin
      cmd_push = 1'b1;
      cmd_data = {1'b1, ev_last_q, ev_tag_q, ev_set_q, data_rdata};
    end else if (ev_refill_q) begin
      cmd_push = 1'b1;
      cmd_data = {1'b0, 1'b1, ev_refill_tag_q, ev_set_q, DATA_W'(0)};
    end else if (allocate && !victim_dirty) begin
      cmd_push = 1'b1;
    end
  end

  // refill fifo
  assign rsp_flush = !running;
  assign rsp_pop   = running && rsp_count != '0 && (!rf_valid_q || rf_write);

  // lookup stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_valid_q <= 1'b0;
      l_fresh_q <= 1'b0;
    end else if (!running) begin
      l_valid_q <= 1'b0;
      l_fresh_q <= 1'b0;
    end else begin
      if (accept) l_valid_q <= 1'b1;
      else if (hit_go || allocate) l_valid_q <= 1'b0;
      l_fresh_q <= tag_read && !hit_go && !allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      l_write_q <= core_req_write;
      {l_tag_q, l_set_q, l_word_q} <= core_req_addr[ADDR_W-1:OFF_W-WORD_B];
      l_wdata_q <= core_req_wdata;
      l_wmask_q <= core_req_wmask;
      l_id_q    <= core_req_id;
    end
  end

  // line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WAYS; w++) begin
        valid_q[w] <= '0;
        dirty_q[w] <= '0;
      end
      for (int s = 0; s < SETS; s++) next_way_q[s] <= '0;
    end else if (!running) begin
      for (int w = 0; w < WAYS; w++) begin
        valid_q[w] <= '0;
        dirty_q[w] <= '0;
      end
      for (int s = 0; s < SETS; s++) next_way_q[s] <= '0;
    end else begin
      if (hit_go && l_write_q) dirty_q[hit_way][l_set_q] <= 1'b1;
      if (allocate) begin
        valid_q[victim][l_set_q] <= 1'b0;
        dirty_q[victim][l_set_q] <= 1'b0;
        next_way_q[l_set_q]      <= WAY_B'((int'(victim) + 1) % WAYS);
      end
      if (tag_write) begin
        valid_q[m_way_q[head]][m_set_q[head]] <= 1'b1;
        dirty_q[m_way_q[head]][m_set_q[head]] <= m_write_q[head];
      end
    end
  end

  // miss registers, allocated and freed in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_busy_q <= '0;
      m_head_q <= '0;
      m_tail_q <= '0;
    end else if (!running) begin
      m_busy_q <= '0;
      m_head_q <= '0;
      m_tail_q <= '0;
    end else begin
      if (allocate) begin
        m_busy_q[m_tail_q] <= 1'b1;
        m_tail_q           <= MSHR_B'((int'(m_tail_q) + 1) % MSHRS);
      end
      if (tag_write) begin
        m_busy_q[head] <= 1'b0;
        m_head_q       <= MSHR_B'((int'(m_head_q) + 1) % MSHRS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      m_tag_q[m_tail_q]   <= l_tag_q;
      m_set_q[m_tail_q]   <= l_set_q;
      m_way_q[m_tail_q]   <= victim;
      m_word_q[m_tail_q]  <= l_word_q;
      m_write_q[m_tail_q] <= l_write_q;
      m_wdata_q[m_tail_q] <= l_wdata_q;
      m_wmask_q[m_tail_q] <= l_wmask_q;
      m_id_q[m_tail_q]    <= l_id_q;
    end
  end

  // eviction engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_busy_q   <= 1'b0;
      ev_wait_q   <= 1'b0;
      ev_push_q   <= 1'b0;
      ev_refill_q <= 1'b0;
    end else if (!running) begin
      ev_busy_q   <= 1'b0;
      ev_wait_q   <= 1'b0;
      ev_push_q   <= 1'b0;
      ev_refill_q <= 1'b0;
    end else begin
      ev_wait_q   <= ev_reading;
      ev_push_q   <= ev_wait_q;
      ev_refill_q <= ev_push_q && ev_last_q;
      if (allocate && victim_dirty) ev_busy_q <= 1'b1;
      else if (ev_refill_q) ev_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && victim_dirty) begin
      ev_reads_q      <= '0;
      ev_way_q        <= victim;
      ev_set_q        <= l_set_q;
      ev_tag_q        <= tag_rdata[victim][TAG_W-1:0];
      ev_refill_tag_q <= l_tag_q;
    end else if (ev_reading) begin
      ev_reads_q <= ev_reads_q + 1'b1;
    end
    ev_wait_last_q <= ev_reads_q == (BEAT_B+1)'(LINE_WORDS - 1);
    ev_last_q      <= ev_wait_last_q;
  end

  // refill writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_valid_q <= 1'b0;
      rf_word_q  <= '0;
    end else if (!running) begin
      rf_valid_q <= 1'b0;
      rf_word_q  <= '0;
    end else begin
      if (rsp_pop) rf_valid_q <= 1'b1;
      else if (rf_write) rf_valid_q <= 1'b0;
      if (rf_write) rf_word_q <= tag_write ? '0 : rf_word_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_pop) rf_data_q <= rsp_data;
  end

  // responses
  logic rsp_valid_q;

  assign core_rsp_valid = rsp_valid_q && core_up_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q      <= 1'b0;
      r2_valid_q     <= 1'b0;
      rsp_valid_q    <= 1'b0;
      read_q         <= 1'b0;
    end else if (!running) begin
      r_valid_q      <= 1'b0;
      r2_valid_q     <= 1'b0;
      rsp_valid_q    <= 1'b0;
      read_q         <= 1'b0;
    end else begin
      r_valid_q      <= hit_go || (rf_write && own_word);
      r2_valid_q     <= r_valid_q;
      rsp_valid_q    <= r2_valid_q;
      read_q         <= data_re;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_go) begin
      r_from_ram_q <= !l_write_q;
      r_id_q       <= l_id_q;
    end else if (rf_write && own_word) begin
      r_from_ram_q <= 1'b0;
      r_id_q       <= m_id_q[head];
      r_data_q     <= fill_word;
    end
    if (r_valid_q) begin
      r2_from_ram_q <= r_from_ram_q;
      r2_id_q       <= r_id_q;
      r2_data_q     <= r_data_q;
    end
    if (r2_valid_q) begin
      core_rsp_id    <= r2_id_q;
      core_rsp_rdata <= r2_from_ram_q ? data_rdata : r2_data_q;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (running && rf_valid_q && !m_busy_q[head]) begin
      $error("refill beat with no miss waiting");
    end
    if (running && read_q && data_ce) begin
      $error("data ram accessed in the cycle after a read");
    end
  end
`endif

endmodule
