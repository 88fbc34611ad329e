module l2 #(
  parameter int  ADDR_W          = 32,
  parameter int  DATA_W          = 64,
  parameter int  LINE_WORDS      = 4,
  parameter int  WAYS            = 4,
  parameter int  SETS            = 256,
  parameter int  ID_W            = 4,
  parameter int  MSHRS           = 8,
  parameter int  FIFO_DEPTH      = 8,
  parameter int  TAG_RAM_DEPTH   = 256,
  parameter int  TAG_RAM_WIDTH   = 48,
  parameter int  DATA_RAM_DEPTH  = 4096,
  parameter int  DATA_RAM_WIDTH  = 16,
  localparam int MASK_W          = DATA_W / 8,
  localparam int LA_W            = ADDR_W - $clog2(MASK_W * LINE_WORDS)
) (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              core_req_valid,
  output logic              core_req_ready,
  input  logic              core_req_write,
  input  logic [ADDR_W-1:0] core_req_addr,
  input  logic [DATA_W-1:0] core_req_wdata,
  input  logic [MASK_W-1:0] core_req_wmask,
  input  logic [ID_W-1:0]   core_req_id,
  output logic              core_rsp_valid,
  output logic [ID_W-1:0]   core_rsp_id,
  output logic [DATA_W-1:0] core_rsp_rdata,
  output logic              core_online,

  input  logic              clk_mem,
  input  logic              rst_mem_n,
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

  localparam int SET_B   = $clog2(SETS);
  localparam int TAG_W   = LA_W - SET_B;
  localparam int INDEX_W = $clog2(WAYS * SETS * LINE_WORDS);
  localparam int LANES   = DATA_W / DATA_RAM_WIDTH;
  localparam int PTR_W   = $clog2(FIFO_DEPTH) + 1;
  localparam int CMD_W   = 2 + LA_W + DATA_W;

  if (TAG_W > TAG_RAM_WIDTH || SETS > TAG_RAM_DEPTH) begin : g_bad_tag_ram
    $error("l2: tags of %0d bits in %0d sets do not fit the tag ram", TAG_W, SETS);
  end
  if (LANES * DATA_RAM_WIDTH != DATA_W || WAYS * SETS * LINE_WORDS > DATA_RAM_DEPTH) begin : g_bad_data_ram
    $error("l2: the data rams do not hold %0d ways of %0d sets", WAYS, SETS);
  end
  if (FIFO_DEPTH < LINE_WORDS + 1 || (FIFO_DEPTH & (FIFO_DEPTH - 1)) != 0) begin : g_bad_fifo
    $error("l2: the fifo depth must be a power of two above LINE_WORDS");
  end
  if ((MSHRS & (MSHRS - 1)) != 0 || LINE_WORDS < 2) begin : g_bad_shape
    $error("l2: MSHRS must be a power of two and LINE_WORDS at least 2");
  end

  // resets
  // A memory reset clears the core side too, through a synchronizer of its
  // own, because refills and write-backs in flight are lost with it.
  logic core_rst_n;
  logic core_mem_rst_n;
  logic ctrl_core_rst_n;
  logic ctrl_rst_n;
  logic link_rst_n;
  logic mem_rst_n;

  l2_reset_sync u_core_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  l2_reset_sync u_core_mem_rst (
    .clk       (clk_core),
    .rst_in_n  (rst_mem_n),
    .rst_out_n (core_mem_rst_n)
  );

  l2_reset_sync u_mem_rst (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .rst_out_n (mem_rst_n)
  );

  // A core reset reaches the controller only at a clk_core edge. The command
  // FIFO's writer and the refill FIFO's reader keep their pointers through a
  // core reset, so they must never sample a push, pop or flush that the
  // reset changes between edges. Only core_up falls at once.
  l2_sync u_ctrl_rst_sync (
    .clk   (clk_core),
    .rst_n (core_mem_rst_n),
    .d     (core_rst_n),
    .q     (ctrl_core_rst_n)
  );

  assign ctrl_rst_n = ctrl_core_rst_n && core_mem_rst_n;
  assign link_rst_n = core_rst_n && core_mem_rst_n;

  // core side
  logic                     core_up_q;
  logic                     mem_up_q;
  logic [PTR_W-1:0]         cmd_free;
  logic                     cmd_push;
  logic [CMD_W-1:0]         cmd_wdata;
  logic [PTR_W-1:0]         cmd_count;
  logic [CMD_W-1:0]         cmd_rdata;
  logic                     cmd_pop;
  logic                     cmd_flush;
  logic [PTR_W-1:0]         rsp_free;
  logic                     rsp_push;
  logic [DATA_W-1:0]        rsp_wdata;
  logic [PTR_W-1:0]         rsp_count;
  logic [DATA_W-1:0]        rsp_rdata;
  logic                     rsp_pop;
  logic                     rsp_flush;

  logic [WAYS-1:0]          tag_ce;
  logic [WAYS-1:0]          tag_we;
  logic [WAYS-1:0]          tag_re;
  logic [SET_B-1:0]         tag_addr;
  logic [TAG_RAM_WIDTH-1:0] tag_wdata;
  logic [TAG_RAM_WIDTH-1:0] tag_rdata [WAYS];
  logic                     data_ce;
  logic                     data_we;
  logic                     data_re;
  logic [INDEX_W-1:0]       data_addr;
  logic [DATA_W-1:0]        data_wdata;
  logic [DATA_W-1:0]        data_bmask;
  logic [DATA_W-1:0]        data_rdata;

  l2_ctrl #(
    .ADDR_W     (ADDR_W),
    .DATA_W     (DATA_W),
    .LINE_WORDS (LINE_WORDS),
    .WAYS       (WAYS),
    .SETS       (SETS),
    .ID_W       (ID_W),
    .MSHRS      (MSHRS),
    .PTR_W      (PTR_W),
    .TAG_RAM_W  (TAG_RAM_WIDTH)
  ) u_ctrl (
    .clk            (clk_core),
    .rst_n          (ctrl_rst_n),
    .up_rst_n       (link_rst_n),
    .mem_up_rst_n   (core_mem_rst_n),
    .mem_up_q       (mem_up_q),
    .core_up_q      (core_up_q),
    .online         (core_online),
    .core_req_valid (core_req_valid),
    .core_req_ready (core_req_ready),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_wmask (core_req_wmask),
    .core_req_id    (core_req_id),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_id    (core_rsp_id),
    .core_rsp_rdata (core_rsp_rdata),
    .cmd_free       (cmd_free),
    .cmd_push       (cmd_push),
    .cmd_data       (cmd_wdata),
    .rsp_count      (rsp_count),
    .rsp_data       (rsp_rdata),
    .rsp_pop        (rsp_pop),
    .rsp_flush      (rsp_flush),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_re         (tag_re),
    .tag_addr       (tag_addr),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata),
    .data_ce        (data_ce),
    .data_we        (data_we),
    .data_re        (data_re),
    .data_addr      (data_addr),
    .data_wdata     (data_wdata),
    .data_bmask     (data_bmask),
    .data_rdata     (data_rdata)
  );

  // rams
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    l2_ram #(
      .DEPTH (TAG_RAM_DEPTH),
      .WIDTH (TAG_RAM_WIDTH)
    ) u_tag (
      .clk   (clk_core),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .re    (tag_re[w]),
      .addr  ($clog2(TAG_RAM_DEPTH)'(tag_addr)),
      .wdata (tag_wdata),
      .bmask ('1),
      .rdata (tag_rdata[w])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_data
    l2_ram #(
      .DEPTH (DATA_RAM_DEPTH),
      .WIDTH (DATA_RAM_WIDTH)
    ) u_data (
      .clk   (clk_core),
      .ce    (data_ce),
      .we    (data_we),
      .re    (data_re),
      .addr  ($clog2(DATA_RAM_DEPTH)'(data_addr)),
      .wdata (data_wdata[DATA_RAM_WIDTH*l +: DATA_RAM_WIDTH]),
      .bmask (data_bmask[DATA_RAM_WIDTH*l +: DATA_RAM_WIDTH]),
      .rdata (data_rdata[DATA_RAM_WIDTH*l +: DATA_RAM_WIDTH])
    );
  end

  // crossings
  // Each writer's pointer is reset only with the memory domain, which
  // resets both sides, so a pointer seen by the other side only ever steps
  // by one code while that side is running.
  // The synchronized core reset also closes the core side's FIFO ports
  // straight from its flip-flop. The controller's clear then takes longer
  // than a cycle to settle at the slow corner, and the pointers that a core
  // reset leaves alone must not take a push or pop from it part way.
  logic cmd_push_open;
  logic rsp_pop_open;
  logic rsp_flush_open;

  assign cmd_push_open  = cmd_push && ctrl_core_rst_n;
  assign rsp_pop_open   = rsp_pop && ctrl_core_rst_n;
  assign rsp_flush_open = rsp_flush || !ctrl_core_rst_n;

  l2_fifo #(
    .WIDTH (CMD_W),
    .DEPTH (FIFO_DEPTH)
  ) u_cmd_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (core_mem_rst_n),
    .wr_push  (cmd_push_open),
    .wr_data  (cmd_wdata),
    .wr_free  (cmd_free),
    .rd_clk   (clk_mem),
    .rd_rst_n (mem_rst_n),
    .rd_pop   (cmd_pop),
    .rd_flush (cmd_flush),
    .rd_data  (cmd_rdata),
    .rd_count (cmd_count)
  );

  l2_fifo #(
    .WIDTH (DATA_W),
    .DEPTH (FIFO_DEPTH)
  ) u_rsp_fifo (
    .wr_clk   (clk_mem),
    .wr_rst_n (mem_rst_n),
    .wr_push  (rsp_push),
    .wr_data  (rsp_wdata),
    .wr_free  (rsp_free),
    .rd_clk   (clk_core),
    .rd_rst_n (core_mem_rst_n),
    .rd_pop   (rsp_pop_open),
    .rd_flush (rsp_flush_open),
    .rd_data  (rsp_rdata),
    .rd_count (rsp_count)
  );

  // memory side
  l2_mem #(
    .DATA_W     (DATA_W),
    .LA_W       (LA_W),
    .LINE_WORDS (LINE_WORDS),
    .MSHRS      (MSHRS),
    .PTR_W      (PTR_W)
  ) u_mem (
    .clk           (clk_mem),
    .rst_n         (mem_rst_n),
    .rst_core_n    (rst_core_n),
    .core_up_q     (core_up_q),
    .mem_up_q      (mem_up_q),
    .cmd_count     (cmd_count),
    .cmd_data      (cmd_rdata),
    .cmd_pop       (cmd_pop),
    .cmd_flush     (cmd_flush),
    .rsp_free      (rsp_free),
    .rsp_push      (rsp_push),
    .rsp_data      (rsp_wdata),
    .mem_cmd_valid (mem_cmd_valid),
    .mem_cmd_ready (mem_cmd_ready),
    .mem_cmd_write (mem_cmd_write),
    .mem_cmd_addr  (mem_cmd_addr),
    .mem_cmd_wdata (mem_cmd_wdata),
    .mem_cmd_last  (mem_cmd_last),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_rdata (mem_rsp_rdata)
  );

endmodule
