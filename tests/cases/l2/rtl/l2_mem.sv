module l2_mem #(
  parameter int  DATA_W     = 64,
  parameter int  LA_W       = 27,
  parameter int  LINE_WORDS = 4,
  parameter int  MSHRS      = 4,
  parameter int  PTR_W      = 4,
  localparam int CMD_W      = 2 + LA_W + DATA_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_core_n,

  // link
  input  logic              core_up_q,
  output logic              mem_up_q,

  // command fifo, read side
  input  logic [PTR_W-1:0]  cmd_count,
  input  logic [CMD_W-1:0]  cmd_data,
  output logic              cmd_pop,
  output logic              cmd_flush,

  // refill fifo, write side
  input  logic [PTR_W-1:0]  rsp_free,
  output logic              rsp_push,
  output logic [DATA_W-1:0] rsp_data,

  // memory port
  output logic              mem_cmd_valid,
  input  logic              mem_cmd_ready,
  output logic              mem_cmd_write,
  output logic [LA_W-1:0]   mem_cmd_addr,
  output logic [DATA_W-1:0] mem_cmd_wdata,
  output logic              mem_cmd_last,
  input  logic              mem_rsp_valid,
  output logic              mem_rsp_ready,
  input  logic [DATA_W-1:0] mem_rsp_rdata
);

  localparam int BEAT_B = (LINE_WORDS > 1) ? $clog2(LINE_WORDS) : 1;
  localparam int OWED_B = $clog2(MSHRS + 1);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t            state_q;
  logic              burst_q;
  logic [OWED_B-1:0] owed_q;
  logic [BEAT_B-1:0] beat_q;

  logic              head_write;
  logic              head_last;
  logic              space;
  logic              cmd_taken;
  logic              rsp_taken;
  logic              refill_done;

  // The core reset clears this synchronizer at once, with no synchronizer
  // of its own, so that every core reset is seen however short it is. Its
  // input core_up stays low until after the reset ends, so the release is
  // safe. The state machine samples it through one more stage, because the
  // clear changes it between edges.
  logic core_up_rst_n;
  logic core_up_cleared;
  logic core_up;

  assign core_up_rst_n = rst_n && rst_core_n;

  l2_sync u_core_up_sync (
    .clk   (clk),
    .rst_n (core_up_rst_n),
    .d     (core_up_q),
    .q     (core_up_cleared)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_up <= 1'b0;
    else core_up <= core_up_cleared;
  end

  // link states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      mem_up_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: if (core_up) begin
          state_q  <= RUN;
          mem_up_q <= 1'b1;
        end
        RUN: if (!core_up) state_q <= DRAIN;
        DRAIN: if (!mem_cmd_valid && !burst_q && owed_q == '0) begin
          state_q  <= IDLE;
          mem_up_q <= 1'b0;
        end
        default: state_q <= IDLE;
      endcase
    end
  end

  // command beats
  // A write-back starts only once all of its beats are in the fifo, so that
  // a drain can always finish it.
  assign head_write = cmd_data[CMD_W-1];
  assign head_last  = cmd_data[CMD_W-2];
  assign space      = !mem_cmd_valid || mem_cmd_ready;
  assign cmd_flush  = state_q == IDLE;
  assign cmd_pop    = space && (burst_q || (state_q == RUN && cmd_count != '0
                                            && (!head_write || cmd_count >= PTR_W'(LINE_WORDS))));
  assign cmd_taken  = mem_cmd_valid && mem_cmd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_cmd_valid <= 1'b0;
      burst_q       <= 1'b0;
    end else if (cmd_pop) begin
      mem_cmd_valid <= 1'b1;
      burst_q       <= head_write && !head_last;
    end else if (mem_cmd_ready) begin
      mem_cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      {mem_cmd_write, mem_cmd_last, mem_cmd_addr, mem_cmd_wdata} <= cmd_data;
    end
  end

  // refill beats
  // Beats owed for refills that the memory took are accepted in a drain and
  // dropped, because the core side no longer waits for them.
  assign mem_rsp_ready = (state_q == RUN && rsp_free != '0) || state_q == DRAIN;
  assign rsp_taken     = mem_rsp_valid && mem_rsp_ready;
  assign rsp_push      = rsp_taken && state_q == RUN;
  assign rsp_data      = mem_rsp_rdata;
  assign refill_done   = rsp_taken && beat_q == BEAT_B'(LINE_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= '0;
      beat_q <= '0;
    end else begin
      if (rsp_taken) beat_q <= refill_done ? '0 : beat_q + 1'b1;
      owed_q <= owed_q + OWED_B'(cmd_taken && !mem_cmd_write) - OWED_B'(refill_done);
    end
  end

endmodule
