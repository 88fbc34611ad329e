// Every flip-flop and store of the slice, by its path below the l2 instance,
// as the reset landings blend and copy them. A path that the design lacks
// stops the build. Elements that the asserted reset clears are equal in both
// copies, so blending leaves them as they are.

  localparam int DATA_LANES = DATA_W / 16;

  bit   blend_on   = 1'b0;
  int   blend_bits = 0;

  function automatic logic [511:0] blend(input logic [511:0] new_value, input logic [511:0] old_value);
    logic [511:0] pick;
    for (int i = 0; i < 16; i++) pick[32*i +: 32] = $urandom;
    return (new_value & pick) | (old_value & ~pick);
  endfunction

`define L2_BLEND(path) \
    if (blend_on && `L2.path != `L2_SHADOW.path) begin \
      if ($bits(`L2.path) > 512) fail("landing: a state element is wider than the blend"); \
      blend_bits += $countones(512'(`L2.path) ^ 512'(`L2_SHADOW.path)); \
      if (trace) $display("%0t landing blends %s", $time, `"path`"); \
      `L2.path = type(`L2.path)'(blend(512'(`L2.path), 512'(`L2_SHADOW.path))); \
    end \
    `L2_SHADOW.path = `L2.path;

`define L2_BLEND_ARRAY(path) \
    for (int i = 0; i < $size(`L2.path); i++) begin \
      `L2_BLEND(path[i]) \
    end

  initial begin
    if (`L2.LANES != DATA_LANES) fail("bench data lanes differ from the design");
  end

  // With blend set, each bit of copy A takes A's or B's value at random, and
  // B then takes A's state, so both run on in lockstep.
  task automatic blend_state(input bit blend_values);
    blend_on = blend_values;

    // reset synchronizers
    `L2_BLEND(u_core_rst.meta_q)
    `L2_BLEND(u_core_rst.rst_out_n)
    `L2_BLEND(u_core_mem_rst.meta_q)
    `L2_BLEND(u_core_mem_rst.rst_out_n)
    `L2_BLEND(u_mem_rst.meta_q)
    `L2_BLEND(u_mem_rst.rst_out_n)
    `L2_BLEND(u_ctrl_rst_sync.meta_q)
    `L2_BLEND(u_ctrl_rst_sync.q)

    // core side link
    `L2_BLEND(u_ctrl.u_mem_up_sync.meta_q)
    `L2_BLEND(u_ctrl.u_mem_up_sync.q)
    `L2_BLEND(u_ctrl.link_q)
    `L2_BLEND(u_ctrl.down_edges_q)
    `L2_BLEND(u_ctrl.core_up_q)

    // line state
    `L2_BLEND_ARRAY(u_ctrl.valid_q)
    `L2_BLEND_ARRAY(u_ctrl.dirty_q)
    `L2_BLEND_ARRAY(u_ctrl.next_way_q)

    // lookup stage
    `L2_BLEND(u_ctrl.l_valid_q)
    `L2_BLEND(u_ctrl.l_fresh_q)
    `L2_BLEND(u_ctrl.l_write_q)
    `L2_BLEND(u_ctrl.l_tag_q)
    `L2_BLEND(u_ctrl.l_set_q)
    `L2_BLEND(u_ctrl.l_word_q)
    `L2_BLEND(u_ctrl.l_wdata_q)
    `L2_BLEND(u_ctrl.l_wmask_q)
    `L2_BLEND(u_ctrl.l_id_q)

    // miss registers
    `L2_BLEND(u_ctrl.m_busy_q)
    `L2_BLEND_ARRAY(u_ctrl.m_tag_q)
    `L2_BLEND_ARRAY(u_ctrl.m_set_q)
    `L2_BLEND_ARRAY(u_ctrl.m_way_q)
    `L2_BLEND_ARRAY(u_ctrl.m_word_q)
    `L2_BLEND_ARRAY(u_ctrl.m_write_q)
    `L2_BLEND_ARRAY(u_ctrl.m_wdata_q)
    `L2_BLEND_ARRAY(u_ctrl.m_wmask_q)
    `L2_BLEND_ARRAY(u_ctrl.m_id_q)
    `L2_BLEND(u_ctrl.m_head_q)
    `L2_BLEND(u_ctrl.m_tail_q)

    // eviction engine
    `L2_BLEND(u_ctrl.ev_busy_q)
    `L2_BLEND(u_ctrl.ev_reads_q)
    `L2_BLEND(u_ctrl.ev_wait_q)
    `L2_BLEND(u_ctrl.ev_wait_last_q)
    `L2_BLEND(u_ctrl.ev_push_q)
    `L2_BLEND(u_ctrl.ev_last_q)
    `L2_BLEND(u_ctrl.ev_refill_q)
    `L2_BLEND(u_ctrl.ev_way_q)
    `L2_BLEND(u_ctrl.ev_set_q)
    `L2_BLEND(u_ctrl.ev_tag_q)
    `L2_BLEND(u_ctrl.ev_refill_tag_q)

    // refill writer
    `L2_BLEND(u_ctrl.rf_valid_q)
    `L2_BLEND(u_ctrl.rf_data_q)
    `L2_BLEND(u_ctrl.rf_word_q)

    // responses
    `L2_BLEND(u_ctrl.r_valid_q)
    `L2_BLEND(u_ctrl.r_from_ram_q)
    `L2_BLEND(u_ctrl.r_id_q)
    `L2_BLEND(u_ctrl.r_data_q)
    `L2_BLEND(u_ctrl.r2_valid_q)
    `L2_BLEND(u_ctrl.r2_from_ram_q)
    `L2_BLEND(u_ctrl.r2_id_q)
    `L2_BLEND(u_ctrl.r2_data_q)
    `L2_BLEND(u_ctrl.read_q)
    `L2_BLEND(u_ctrl.rsp_valid_q)
    `L2_BLEND(u_ctrl.core_rsp_id)
    `L2_BLEND(u_ctrl.core_rsp_rdata)

    // command fifo
    `L2_BLEND_ARRAY(u_cmd_fifo.mem_q)
    `L2_BLEND(u_cmd_fifo.wr_bin_q)
    `L2_BLEND(u_cmd_fifo.wr_gray_q)
    `L2_BLEND(u_cmd_fifo.rd_bin_q)
    `L2_BLEND(u_cmd_fifo.rd_gray_q)
    `L2_BLEND(u_cmd_fifo.u_rd_sync.meta_q)
    `L2_BLEND(u_cmd_fifo.u_rd_sync.q)
    `L2_BLEND(u_cmd_fifo.u_wr_sync.meta_q)
    `L2_BLEND(u_cmd_fifo.u_wr_sync.q)

    // refill fifo
    `L2_BLEND_ARRAY(u_rsp_fifo.mem_q)
    `L2_BLEND(u_rsp_fifo.wr_bin_q)
    `L2_BLEND(u_rsp_fifo.wr_gray_q)
    `L2_BLEND(u_rsp_fifo.rd_bin_q)
    `L2_BLEND(u_rsp_fifo.rd_gray_q)
    `L2_BLEND(u_rsp_fifo.u_rd_sync.meta_q)
    `L2_BLEND(u_rsp_fifo.u_rd_sync.q)
    `L2_BLEND(u_rsp_fifo.u_wr_sync.meta_q)
    `L2_BLEND(u_rsp_fifo.u_wr_sync.q)

    // memory side
    `L2_BLEND(u_mem.u_core_up_sync.meta_q)
    `L2_BLEND(u_mem.u_core_up_sync.q)
    `L2_BLEND(u_mem.core_up)
    `L2_BLEND(u_mem.state_q)
    `L2_BLEND(u_mem.mem_up_q)
    `L2_BLEND(u_mem.mem_cmd_valid)
    `L2_BLEND(u_mem.burst_q)
    `L2_BLEND(u_mem.mem_cmd_write)
    `L2_BLEND(u_mem.mem_cmd_last)
    `L2_BLEND(u_mem.mem_cmd_addr)
    `L2_BLEND(u_mem.mem_cmd_wdata)
    `L2_BLEND(u_mem.owed_q)
    `L2_BLEND(u_mem.beat_q)

    // sram models, through their shelf
    l2_ram_shelf::blend_on = blend_values;
    l2_ram_shelf::done     = 0;
    for (int phase = 1; phase <= 3; phase++) begin
      l2_ram_shelf::phase = phase;
      #0.001;
    end
    l2_ram_shelf::phase = 0;
    blend_bits += l2_ram_shelf::blend_bits;
    l2_ram_shelf::blend_bits = 0;
    if (l2_ram_shelf::done != 3 * (WAYS + DATA_LANES))
      fail($sformatf("landing: %0d of %0d sram steps done", l2_ram_shelf::done, 3 * (WAYS + DATA_LANES)));
  endtask

`undef L2_BLEND_ARRAY
`undef L2_BLEND
