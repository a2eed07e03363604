module mcp_chain_end
  import mcp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  req_t                  load_req,
  input  logic [DATA_W-1:0]     load_wdata,
  input  logic                  load_wdata_en,
  input  logic [2:0]            phase_next,
  input  logic                  link_up,
  input  logic [1:0]            rcredit,
  input  logic [1:0]            bcredit,

  output logic                  chain_req_valid,
  output logic [REQ_W-1:0]      chain_req,
  output logic [DATA_W-1:0]     chain_wdata,
  output logic [2:0]            chain_phase,
  output logic                  chain_link_up,
  output logic [1:0]            chain_rcredit,
  output logic [1:0]            chain_bcredit,

  input  logic                  up_rsp_valid,
  input  logic [ID_W-1:0]       up_rsp_id,
  input  logic                  up_rsp_hop,
  input  logic [1:0]            up_rsp_resp,
  input  logic [DATA_W-1:0]     up_rsp_data,
  input  logic                  up_b_valid,
  input  logic [ID_W-1:0]       up_b_id,
  input  logic                  up_b_hop,
  input  logic [1:0]            up_b_resp,
  input  logic [SIDE_SLOTS-1:0] up_req_credit,
  input  logic [SIDE_SLOTS-1:0] up_rd_credit,
  input  logic [SIDE_SLOTS-1:0] up_wr_credit,
  input  logic [SIDE_SLOTS-1:0] up_pc_ready,

  output logic                  r_valid,
  output logic                  r_hop,
  output logic [ID_W-1:0]       r_id,
  output logic [1:0]            r_resp,
  output logic [DATA_W-1:0]     r_data,
  input  logic                  r_pop,

  output logic                  b_valid,
  output logic                  b_hop,
  output logic [ID_W-1:0]       b_id,
  output logic [1:0]            b_resp,
  input  logic                  b_pop,

  output logic [SIDE_SLOTS-1:0] req_credit,
  output logic [SIDE_SLOTS-1:0] rd_credit,
  output logic [SIDE_SLOTS-1:0] wr_credit,
  output logic [SIDE_SLOTS-1:0] pc_ready
);

  localparam int BUFFER_LINES = 4;
  localparam int R_W = 1 + ID_W + 2 + DATA_W;
  localparam int B_W = 1 + ID_W + 2;

  logic              wdata_clk;
  logic [R_W-1:0]    r_store [BUFFER_LINES];
  logic [1:0]        r_write_ptr;
  logic [1:0]        r_read_ptr;
  logic [2:0]        r_count;
  logic [B_W-1:0]    b_store [BUFFER_LINES];
  logic [1:0]        b_write_ptr;
  logic [1:0]        b_read_ptr;
  logic [2:0]        b_count;

  // chain start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_req_valid <= 1'b0;
      chain_rcredit <= 2'b00;
      chain_bcredit <= 2'b00;
    end else begin
      chain_req_valid <= load_valid;
      chain_rcredit <= rcredit;
      chain_bcredit <= bcredit;
    end
  end

  // the request word is only read with its valid bit
  always_ff @(posedge clk) begin
    chain_req <= load_req;
  end

  mcp_icg u_wdata_icg (
    .clk     (clk),
    .en      (load_wdata_en),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    chain_wdata <= load_wdata;
  end

  // the phase copy has no reset, like the phase counter
  always_ff @(posedge clk) begin
    chain_phase <= phase_next;
    chain_link_up <= link_up;
  end

  // read response buffer
  // the partitions send only against credits, so a push always finds a free line. each
  // line keeps the hop of its sender, looked up by id on arrival, for the credit return.
  for (genvar i = 0; i < BUFFER_LINES; i++) begin : g_r_line
    logic           line_clk;
    logic [R_W-1:0] line_data;

    mcp_icg u_line_icg (
      .clk     (clk),
      .en      (up_rsp_valid && r_write_ptr == 2'(i)),
      .test_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_data <= {up_rsp_hop, up_rsp_id, up_rsp_resp, up_rsp_data};
    end

    assign r_store[i] = line_data;
  end

  assign r_valid = r_count != 3'd0;
  assign {r_hop, r_id, r_resp, r_data} = r_store[r_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_write_ptr <= 2'd0;
      r_read_ptr <= 2'd0;
      r_count <= 3'd0;
    end else begin
      if (up_rsp_valid)
        r_write_ptr <= r_write_ptr + 2'd1;
      if (r_pop)
        r_read_ptr <= r_read_ptr + 2'd1;
      r_count <= r_count + 3'(up_rsp_valid) - 3'(r_pop);
    end
  end

  // write response buffer
  for (genvar i = 0; i < BUFFER_LINES; i++) begin : g_b_entry
    logic [B_W-1:0] entry_data;

    always_ff @(posedge clk) begin
      if (up_b_valid && b_write_ptr == 2'(i))
        entry_data <= {up_b_hop, up_b_id, up_b_resp};
    end

    assign b_store[i] = entry_data;
  end

  assign b_valid = b_count != 3'd0;
  assign {b_hop, b_id, b_resp} = b_store[b_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_ptr <= 2'd0;
      b_read_ptr <= 2'd0;
      b_count <= 3'd0;
    end else begin
      if (up_b_valid)
        b_write_ptr <= b_write_ptr + 2'd1;
      if (b_pop)
        b_read_ptr <= b_read_ptr + 2'd1;
      b_count <= b_count + 3'(up_b_valid) - 3'(b_pop);
    end
  end

`ifndef SYNTHESIS
  // the checks start once an edge has seen rst_n low. from a random start the reset stages
  // clear only at the first clock edge, because rst_n has no falling edge at time zero.
  // a scan shift scrambles the state, so they stop while scan_en is high and start again at the next reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en !== 1'b0)
      reset_seen <= 1'b0;
    else if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  rsp_into_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) up_rsp_valid |-> r_count != 3'(BUFFER_LINES) || r_pop);
  b_into_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) up_b_valid |-> b_count != 3'(BUFFER_LINES) || b_pop);
`endif

  // chain end registers for credits and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= '0;
      rd_credit <= '0;
      wr_credit <= '0;
    end else begin
      req_credit <= up_req_credit;
      rd_credit <= up_rd_credit;
      wr_credit <= up_wr_credit;
    end
  end

  // ready is held low while the link state is low. the partitions' ready needs the chain both ways to fall,
  // and a ready from before a short drop would otherwise open the port into the drain.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up)
      pc_ready <= '0;
    else
      pc_ready <= up_pc_ready;
  end

endmodule
