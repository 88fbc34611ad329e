module core_bridge #(
  parameter int BUS_W = 64,
  parameter int WA_W  = 29
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             clk_bus,
  input  logic             rst_bus_n,

  input  logic             ic_req,
  input  logic [WA_W-1:0]  ic_addr,
  output logic             ic_done,
  input  logic             dc_req,
  input  logic             dc_we,
  input  logic [WA_W-1:0]  dc_addr,
  input  logic [BUS_W-1:0] dc_wdata,
  output logic             dc_done,
  output logic [BUS_W-1:0] rdata,

  output logic             bus_req_o,
  output logic             bus_we_o,
  output logic [WA_W-1:0]  bus_addr_o,
  output logic [BUS_W-1:0] bus_wdata_o,
  input  logic             bus_ack_i,
  input  logic [BUS_W-1:0] bus_rdata_i
);

  // core side
  logic             hs_req_q;
  logic             drop_q;
  logic             owner_dc_q;
  logic             cmd_we;
  logic [WA_W-1:0]  cmd_addr;

  // bus side
  logic             bus_idle_q;
  logic             bus_done_q;
  logic [BUS_W-1:0] bus_data_q;

  logic             start;
  logic             finish;

  assign start   = !hs_req_q && !drop_q && bus_idle_q && (ic_req || dc_req);
  assign finish  = hs_req_q && bus_done_q;
  assign ic_done = finish && !owner_dc_q;
  assign dc_done = finish && owner_dc_q;
  assign rdata   = bus_data_q;

  // the data cache goes first, because its access is older in the pipeline
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hs_req_q <= 1'b0;
      drop_q   <= 1'b0;
    end else if (start) begin
      hs_req_q <= 1'b1;
    end else if (finish) begin
      hs_req_q <= 1'b0;
      drop_q   <= 1'b1;
    end else if (drop_q && bus_idle_q) begin
      drop_q   <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) owner_dc_q <= dc_req;
  end

  // Both caches hold their request from start until done, so the bus clock
  // samples the command stable whichever core edge it follows.
  assign cmd_we   = owner_dc_q && dc_we;
  assign cmd_addr = owner_dc_q ? dc_addr : ic_addr;

  always_ff @(posedge clk_bus) begin
    if (!rst_bus_n) begin
      bus_idle_q <= 1'b1;
      bus_done_q <= 1'b0;
      bus_req_o  <= 1'b0;
    end else if (bus_idle_q) begin
      if (hs_req_q) begin
        bus_idle_q <= 1'b0;
        bus_req_o  <= 1'b1;
      end
    end else if (bus_req_o) begin
      if (bus_ack_i) begin
        bus_req_o  <= 1'b0;
        bus_done_q <= 1'b1;
      end
    end else if (!hs_req_q) begin
      bus_done_q <= 1'b0;
      bus_idle_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_bus) begin
    if (bus_idle_q) begin
      bus_we_o    <= cmd_we;
      bus_addr_o  <= cmd_addr;
      bus_wdata_o <= dc_wdata;
    end
    if (rst_bus_n && bus_req_o && bus_ack_i) begin
      bus_data_q <= bus_rdata_i;
    end
  end

endmodule
