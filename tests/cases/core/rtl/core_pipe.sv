module core_pipe #(
  parameter int              XLEN      = 64,
  parameter int              NREG      = 32,
  parameter int              ADDR_W    = 32,
  parameter int              BUS_W     = 64,
  parameter logic [XLEN-1:0] BOOT_ADDR = '0
) (
  input  logic              clk,
  input  logic              rst_n,

  output logic              ic_next_access,
  output logic [ADDR_W-1:0] ic_next_addr,
  output logic              ic_cur_access,
  output logic [ADDR_W-1:0] ic_cur_addr,
  output logic              ic_take,
  input  logic              ic_ready,
  input  logic [BUS_W-1:0]  ic_rdata,

  output logic              dc_next_access,
  output logic [ADDR_W-1:0] dc_next_addr,
  output logic              dc_cur_access,
  output logic              dc_cur_we,
  output logic [ADDR_W-1:0] dc_cur_addr,
  output logic [BUS_W-1:0]  dc_cur_wdata,
  input  logic              dc_ready,
  input  logic [BUS_W-1:0]  dc_rdata,

  output logic              mul_start,
  output logic              mul_take,
  output logic [XLEN-1:0]   mul_a,
  output logic [XLEN-1:0]   mul_b,
  input  logic              mul_done,
  input  logic [XLEN-1:0]   mul_product,

  output logic              halt_o
);

  localparam int REG_B   = $clog2(NREG);
  localparam int SHIFT_B = $clog2(XLEN);

  // function codes of the alu classes
  localparam logic [3:0] FN_ADD  = 4'd0;
  localparam logic [3:0] FN_SUB  = 4'd1;
  localparam logic [3:0] FN_AND  = 4'd2;
  localparam logic [3:0] FN_OR   = 4'd3;
  localparam logic [3:0] FN_XOR  = 4'd4;
  localparam logic [3:0] FN_SLL  = 4'd5;
  localparam logic [3:0] FN_SRL  = 4'd6;
  localparam logic [3:0] FN_SRA  = 4'd7;
  localparam logic [3:0] FN_SLT  = 4'd8;
  localparam logic [3:0] FN_SLTU = 4'd9;
  localparam logic [3:0] FN_MUL  = 4'd10;
  localparam logic [3:0] FN_LUI  = 4'd11;

  localparam logic [5:0] OP_LD   = 6'h20;
  localparam logic [5:0] OP_ST   = 6'h21;
  localparam logic [5:0] OP_JAL  = 6'h22;
  localparam logic [5:0] OP_JALR = 6'h23;
  localparam logic [5:0] OP_HALT = 6'h3f;

  logic             redirect;
  logic [XLEN-1:0]  redirect_pc;
  logic             id_stall;
  logic             ex_stall;
  logic             mem_stall;
  logic             halt_issue;

  // fetch
  logic [XLEN-1:0]  pc_q;
  logic [XLEN-1:0]  pc_d;
  logic             fetch_stop_q;
  logic             if_advance;
  logic [31:0]      fetch_inst;

  assign if_advance = ic_ready && !fetch_stop_q && !id_stall && !halt_issue;
  assign pc_d       = redirect ? redirect_pc : if_advance ? pc_q + XLEN'(4) : pc_q;

  assign ic_cur_access  = !fetch_stop_q;
  assign ic_cur_addr    = pc_q[ADDR_W-1:0];
  assign ic_next_access = !fetch_stop_q && !halt_issue;
  assign ic_next_addr   = pc_d[ADDR_W-1:0];
  assign ic_take        = if_advance;

  if (BUS_W > 32) begin : g_inst_select
    localparam int SEL_B = $clog2(BUS_W / 32);
    assign fetch_inst = ic_rdata[32*pc_q[2 +: SEL_B] +: 32];
  end else begin : g_inst_word
    assign fetch_inst = ic_rdata[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_q         <= BOOT_ADDR;
      fetch_stop_q <= 1'b0;
    end else begin
      pc_q <= pc_d;
      if (halt_issue) fetch_stop_q <= 1'b1;
    end
  end

  // decode
  logic             id_valid_q;
  logic [31:0]      id_inst_q;
  logic [XLEN-1:0]  id_pc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_valid_q <= 1'b0;
    end else if (redirect || halt_issue) begin
      id_valid_q <= 1'b0;
    end else if (!id_stall) begin
      id_valid_q <= if_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (!id_stall) begin
      id_inst_q <= fetch_inst;
      id_pc_q   <= pc_q;
    end
  end

  logic [5:0]       id_op;
  logic [3:0]       id_fn;
  logic [REG_B-1:0] id_rd;
  logic [REG_B-1:0] id_rs1;
  logic [REG_B-1:0] id_rs2;
  logic             id_alu_r;
  logic             id_alu_i;
  logic             id_load;
  logic             id_store;
  logic             id_jal;
  logic             id_jalr;
  logic             id_branch;
  logic             id_halt;
  logic             id_use_rs1;
  logic             id_use_rs2;
  logic             id_writes;
  logic [XLEN-1:0]  id_imm;

  assign id_op      = id_inst_q[31:26];
  assign id_fn      = id_op[3:0];
  assign id_rd      = id_inst_q[21 +: REG_B];
  assign id_alu_r   = id_op[5:4] == 2'b00 && id_fn <= FN_LUI;
  assign id_alu_i   = id_op[5:4] == 2'b01 && id_fn <= FN_LUI;
  assign id_load    = id_op == OP_LD;
  assign id_store   = id_op == OP_ST;
  assign id_jal     = id_op == OP_JAL;
  assign id_jalr    = id_op == OP_JALR;
  assign id_branch  = id_op[5:4] == 2'b11 && id_op[3:0] <= 4'd5;
  assign id_halt    = id_op == OP_HALT;
  assign id_rs1     = id_inst_q[16 +: REG_B];
  assign id_rs2     = id_alu_r ? id_inst_q[11 +: REG_B] : id_inst_q[21 +: REG_B];
  assign id_use_rs1 = id_alu_r || id_alu_i || id_load || id_store || id_jalr || id_branch;
  assign id_use_rs2 = id_alu_r || id_store || id_branch;
  assign id_writes  = (id_alu_r || id_alu_i || id_load || id_jal || id_jalr) && id_rd != '0;
  assign id_imm     = id_jal ? XLEN'($signed(id_inst_q[20:0])) : XLEN'($signed(id_inst_q[15:0]));

  // register file
  logic [XLEN-1:0]  regs_q [NREG];
  logic             wb_valid_q;
  logic             wb_writes_q;
  logic [REG_B-1:0] wb_rd_q;
  logic [XLEN-1:0]  wb_result_q;
  logic [XLEN-1:0]  id_rs1_value;
  logic [XLEN-1:0]  id_rs2_value;

  always_ff @(posedge clk) begin
    if (wb_valid_q && wb_writes_q) regs_q[wb_rd_q] <= wb_result_q;
  end

  always_comb begin
    id_rs1_value = regs_q[id_rs1];
    id_rs2_value = regs_q[id_rs2];
    if (wb_valid_q && wb_writes_q && wb_rd_q == id_rs1) id_rs1_value = wb_result_q;
    if (wb_valid_q && wb_writes_q && wb_rd_q == id_rs2) id_rs2_value = wb_result_q;
    if (id_rs1 == '0) id_rs1_value = '0;
    if (id_rs2 == '0) id_rs2_value = '0;
  end

  // hazards
  logic             ex_valid_q;
  logic             ex_load_q;
  logic             ex_writes_q;
  logic [REG_B-1:0] ex_rd_q;
  logic             load_use;

  assign load_use   = ex_valid_q && ex_load_q && ex_writes_q &&
                      ((id_use_rs1 && id_rs1 == ex_rd_q) || (id_use_rs2 && id_rs2 == ex_rd_q));
  assign id_stall   = ex_stall || load_use;
  assign halt_issue = id_valid_q && id_halt && !id_stall && !redirect;

  // execute
  logic [3:0]       ex_fn_q;
  logic             ex_imm_src_q;
  logic             ex_store_q;
  logic             ex_jal_q;
  logic             ex_jalr_q;
  logic             ex_branch_q;
  logic [2:0]       ex_cond_q;
  logic             ex_halt_q;
  logic [REG_B-1:0] ex_rs1_q;
  logic [REG_B-1:0] ex_rs2_q;
  logic [XLEN-1:0]  ex_a_q;
  logic [XLEN-1:0]  ex_b_q;
  logic [XLEN-1:0]  ex_imm_q;
  logic [XLEN-1:0]  ex_pc_q;
  logic [XLEN-1:0]  ex_fwd_a;
  logic [XLEN-1:0]  ex_fwd_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid_q <= 1'b0;
    end else if (!ex_stall) begin
      ex_valid_q <= id_valid_q && !id_stall && !redirect;
    end
  end

  // A stalled instruction keeps taking its forwarded operands, because the
  // producer can leave the write-back stage while it waits.
  always_ff @(posedge clk) begin
    if (ex_stall) begin
      ex_a_q <= ex_fwd_a;
      ex_b_q <= ex_fwd_b;
    end else begin
      ex_fn_q      <= (id_alu_r || id_alu_i) ? id_fn : FN_ADD;
      ex_imm_src_q <= !id_alu_r;
      ex_load_q    <= id_load;
      ex_store_q   <= id_store;
      ex_jal_q     <= id_jal;
      ex_jalr_q    <= id_jalr;
      ex_branch_q  <= id_branch;
      ex_cond_q    <= id_op[2:0];
      ex_halt_q    <= id_halt;
      ex_writes_q  <= id_writes;
      ex_rd_q      <= id_rd;
      ex_rs1_q     <= id_use_rs1 ? id_rs1 : '0;
      ex_rs2_q     <= id_use_rs2 ? id_rs2 : '0;
      ex_a_q       <= id_rs1_value;
      ex_b_q       <= id_rs2_value;
      ex_imm_q     <= id_imm;
      ex_pc_q      <= id_pc_q;
    end
  end

  // forwarding
  logic             mem_valid_q;
  logic             mem_writes_q;
  logic [REG_B-1:0] mem_rd_q;
  logic [XLEN-1:0]  mem_result_q;

  always_comb begin
    ex_fwd_a = ex_a_q;
    ex_fwd_b = ex_b_q;
    if (wb_valid_q && wb_writes_q && wb_rd_q == ex_rs1_q) ex_fwd_a = wb_result_q;
    if (wb_valid_q && wb_writes_q && wb_rd_q == ex_rs2_q) ex_fwd_b = wb_result_q;
    if (mem_valid_q && mem_writes_q && mem_rd_q == ex_rs1_q) ex_fwd_a = mem_result_q;
    if (mem_valid_q && mem_writes_q && mem_rd_q == ex_rs2_q) ex_fwd_b = mem_result_q;
  end

  // alu
  logic [XLEN-1:0]    alu_b;
  logic [XLEN-1:0]    alu_out;
  logic [SHIFT_B-1:0] shift;
  logic [XLEN-1:0]    ex_result;

  assign alu_b = ex_imm_src_q ? ex_imm_q : ex_fwd_b;
  // the amount is b mod XLEN, which is its low bits only where XLEN is a power of two
  if ((XLEN & (XLEN - 1)) == 0) begin : g_shift_bits
    assign shift = alu_b[SHIFT_B-1:0];
  end else begin : g_shift_mod
    assign shift = SHIFT_B'(alu_b % XLEN);
  end

  always_comb begin
    case (ex_fn_q)
      FN_ADD:  alu_out = ex_fwd_a + alu_b;
      FN_SUB:  alu_out = ex_fwd_a - alu_b;
      FN_AND:  alu_out = ex_fwd_a & alu_b;
      FN_OR:   alu_out = ex_fwd_a | alu_b;
      FN_XOR:  alu_out = ex_fwd_a ^ alu_b;
      FN_SLL:  alu_out = ex_fwd_a << shift;
      FN_SRL:  alu_out = ex_fwd_a >> shift;
      FN_SRA:  alu_out = $signed(ex_fwd_a) >>> shift;
      FN_SLT:  alu_out = XLEN'($signed(ex_fwd_a) < $signed(alu_b));
      FN_SLTU: alu_out = XLEN'(ex_fwd_a < alu_b);
      FN_MUL:  alu_out = mul_product;
      default: alu_out = XLEN'({alu_b, 16'h0000});
    endcase
  end

  // branches
  logic             cond_true;
  logic             taken;
  logic [XLEN-1:0]  link;

  always_comb begin
    case (ex_cond_q)
      3'd0:    cond_true = ex_fwd_a == ex_fwd_b;
      3'd1:    cond_true = ex_fwd_a != ex_fwd_b;
      3'd2:    cond_true = $signed(ex_fwd_a) < $signed(ex_fwd_b);
      3'd3:    cond_true = $signed(ex_fwd_a) >= $signed(ex_fwd_b);
      3'd4:    cond_true = ex_fwd_a < ex_fwd_b;
      default: cond_true = ex_fwd_a >= ex_fwd_b;
    endcase
  end

  assign taken       = ex_valid_q && (ex_jal_q || ex_jalr_q || (ex_branch_q && cond_true));
  assign redirect    = taken && !ex_stall;
  assign redirect_pc = ex_jalr_q ? (alu_out & ~XLEN'(3)) : ex_pc_q + (ex_imm_q << 2);
  assign link        = ex_pc_q + XLEN'(4);
  assign ex_result   = (ex_jal_q || ex_jalr_q) ? link : alu_out;

  // multiplier
  logic ex_mul;

  assign ex_mul    = ex_fn_q == FN_MUL;
  assign mul_start = ex_valid_q && ex_mul;
  assign mul_take  = !mem_stall;
  assign mul_a     = ex_fwd_a;
  assign mul_b     = alu_b;
  assign ex_stall  = mem_stall || (ex_valid_q && ex_mul && !mul_done);

  // memory
  logic             mem_load_q;
  logic             mem_store_q;
  logic             mem_halt_q;
  logic [XLEN-1:0]  mem_wdata_q;
  logic [XLEN-1:0]  mem_result_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid_q <= 1'b0;
    end else if (!mem_stall) begin
      mem_valid_q <= ex_valid_q && !ex_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!mem_stall) begin
      mem_writes_q <= ex_writes_q;
      mem_rd_q     <= ex_rd_q;
      mem_load_q   <= ex_load_q;
      mem_store_q  <= ex_store_q;
      mem_halt_q   <= ex_halt_q;
      mem_wdata_q  <= ex_fwd_b;
    end
    mem_result_q <= mem_result_d;
  end

  assign mem_result_d   = mem_stall ? mem_result_q : ex_result;
  assign dc_cur_access  = mem_valid_q && (mem_load_q || mem_store_q);
  assign dc_cur_we      = mem_store_q;
  assign dc_cur_addr    = mem_result_q[ADDR_W-1:0];
  assign dc_cur_wdata   = BUS_W'($signed(mem_wdata_q));
  assign dc_next_access = mem_stall || (ex_valid_q && !ex_stall && (ex_load_q || ex_store_q));
  assign dc_next_addr   = mem_result_d[ADDR_W-1:0];
  assign mem_stall      = dc_cur_access && !dc_ready;

  // write back
  logic             halt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
      halt_q  <= 1'b0;
    end else begin
      wb_valid_q <= mem_valid_q && !mem_stall;
      if (mem_valid_q && !mem_stall && mem_halt_q) halt_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    wb_writes_q <= mem_writes_q;
    wb_rd_q     <= mem_rd_q;
    wb_result_q <= mem_load_q ? dc_rdata[XLEN-1:0] : mem_result_q;
  end

  assign halt_o = halt_q;

endmodule
