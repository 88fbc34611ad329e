`timescale 1ns / 1ps
`define L2 dut
`define L2_SHADOW shadow

module l2_tb;

  localparam int ADDR_W     = 32;
  localparam int DATA_W     = 64;
  localparam int LINE_WORDS = 4;
  localparam int WAYS       = 4;
  localparam int SETS       = 256;
  localparam int ID_W       = 4;
  localparam int MSHRS      = 8;
  localparam int FIFO_DEPTH = 8;

  `include "l2_bench.svh"

  l2 dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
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
    .core_online    (core_online),
    .clk_mem        (clk_mem),
    .rst_mem_n      (rst_mem_n),
    .mem_cmd_valid  (mem_cmd_valid),
    .mem_cmd_ready  (mem_cmd_ready),
    .mem_cmd_write  (mem_cmd_write),
    .mem_cmd_addr   (mem_cmd_addr),
    .mem_cmd_wdata  (mem_cmd_wdata),
    .mem_cmd_last   (mem_cmd_last),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_rdata  (mem_rsp_rdata)
  );

`ifdef L2_WHITEBOX
  // second copy for the reset landings
  l2 shadow (
    .clk_core       (clk_core),
    .rst_core_n     (shadow_rst_core_n),
    .core_req_valid (core_req_valid),
    .core_req_ready (shadow_core_req_ready),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_wmask (core_req_wmask),
    .core_req_id    (core_req_id),
    .core_rsp_valid (shadow_core_rsp_valid),
    .core_rsp_id    (shadow_core_rsp_id),
    .core_rsp_rdata (shadow_core_rsp_rdata),
    .core_online    (shadow_core_online),
    .clk_mem        (clk_mem),
    .rst_mem_n      (shadow_rst_mem_n),
    .mem_cmd_valid  (shadow_mem_cmd_valid),
    .mem_cmd_ready  (mem_cmd_ready),
    .mem_cmd_write  (shadow_mem_cmd_write),
    .mem_cmd_addr   (shadow_mem_cmd_addr),
    .mem_cmd_wdata  (shadow_mem_cmd_wdata),
    .mem_cmd_last   (shadow_mem_cmd_last),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (shadow_mem_rsp_ready),
    .mem_rsp_rdata  (mem_rsp_rdata)
  );

  initial begin
    if (dut.ADDR_W != ADDR_W || dut.DATA_W != DATA_W || dut.LINE_WORDS != LINE_WORDS
        || dut.WAYS != WAYS || dut.SETS != SETS || dut.ID_W != ID_W || dut.MSHRS != MSHRS
        || dut.FIFO_DEPTH != FIFO_DEPTH)
      fail("bench parameters differ from the design");
  end
`endif

endmodule
