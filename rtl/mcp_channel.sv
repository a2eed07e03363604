module mcp_channel
  import mcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   chan_id,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         up_req_valid,
  input  logic [36:0]  up_req,
  input  logic [511:0] up_wdata,
  input  logic         up_rflit_slot,
  input  logic         up_rflit_valid,
  input  logic [2:0]   up_rflit_g,
  input  logic [511:0] up_rflit_data,
  input  logic [2:0]   up_phase,
  input  logic         up_link_up,
  input  logic [1:0]   up_rcredit,
  input  logic [1:0]   up_bcredit,

  output logic         dn_req_valid,
  output logic [36:0]  dn_req,
  output logic [511:0] dn_wdata,
  output logic         dn_rflit_slot,
  output logic         dn_rflit_valid,
  output logic [2:0]   dn_rflit_g,
  output logic [511:0] dn_rflit_data,
  output logic [2:0]   dn_phase,
  output logic         dn_link_up,
  output logic [1:0]   dn_rcredit,
  output logic [1:0]   dn_bcredit,

  // slots 2 and 3 of the downstream neighbour are always empty, so only the lower halves are read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  dn_cmd,
  input  logic [319:0] dn_wfield,
  input  logic         dn_rsp_valid,
  input  logic [7:0]   dn_rsp_id,
  input  logic [1:0]   dn_rsp_resp,
  input  logic [511:0] dn_rsp_data,
  input  logic         dn_b_valid,
  input  logic [7:0]   dn_b_id,
  input  logic [1:0]   dn_b_resp,
  input  logic [3:0]   dn_req_credit,
  input  logic [3:0]   dn_rd_credit,
  input  logic [3:0]   dn_wr_credit,
  input  logic [3:0]   dn_pc_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [95:0]  up_cmd,
  output logic [319:0] up_wfield,
  output logic         up_rsp_valid,
  output logic [7:0]   up_rsp_id,
  output logic [1:0]   up_rsp_resp,
  output logic [511:0] up_rsp_data,
  output logic         up_b_valid,
  output logic [7:0]   up_b_id,
  output logic [1:0]   up_b_resp,
  output logic [3:0]   up_req_credit,
  output logic [3:0]   up_rd_credit,
  output logic [3:0]   up_wr_credit,
  output logic [3:0]   up_pc_ready
);

  localparam int PCS_HERE = PCS_PER_CHANNEL;
  localparam int MACROS = 4 * PCS_HERE;
  localparam int RSP_W = ID_W + 2 + 512;
  localparam int B_W = ID_W + 2;

  // address bits of shadow 0, shadow 1, read slots and write store, per pseudo-channel
  localparam logic [8*MACROS-1:0] MACRO_ADDR_BITS = {PCS_HERE{8'd6, 8'd8, 8'd6, 8'd6}};

  logic [1:0]           chan;
  logic                 hop;
  logic                 core_rst_n;
  logic                 pc_rst_n;
  logic                 ring_domain_clk;
  logic [2:0]           tx_phase;

  logic                 local_req_valid;
  logic [36:0]          local_req;
  logic                 local_rflit_slot;
  logic                 local_rflit_valid;
  logic [2:0]           local_rflit_g;
  logic                 local_link_up;
  logic [1:0]           local_rcredit;
  logic [1:0]           local_bcredit;

  logic [7:0]           link_latency;
  logic [7:0]           rd_return;
  logic                 settings_ok;

  logic [23:0]          pc_cmd [2];
  logic [1:0]           pc_ready;
  logic [1:0]           pc_req_credit;
  logic [1:0]           pc_rd_credit;
  logic [1:0]           pc_wr_credit;
  logic [1:0]           pc_field_valid;
  logic [318:0]         pc_field [2];
  logic [PCS_HERE-1:0]  rsp_valid;
  logic [PCS_HERE*RSP_W-1:0] rsp_data;
  logic [PCS_HERE-1:0]  rsp_take;
  logic [PCS_HERE-1:0]  b_valid;
  logic [PCS_HERE*B_W-1:0] b_data;
  logic [PCS_HERE-1:0]  b_take;

  logic                 own_wfield_valid;
  logic [318:0]         own_wfield;

  logic                 mbist_on;
  logic                 mbist_start;
  logic                 mbist_done;
  logic                 mbist_pass;
  logic [MACROS-1:0]    mbist_fail;
  logic [MACROS-1:0]    bist_sel;
  logic                 bist_we;
  logic                 bist_re;
  logic [7:0]           bist_addr;
  logic                 bist_data;
  logic [MACROS-1:0]    bist_fail;

  // the strap is registered so that no core path starts at a port without a budget.
  always_ff @(posedge clk) begin
    chan <= chan_id;
  end

  // channels 0 and 3 are far
  assign hop = chan[1] == chan[0];

  // rst_n is registered once here because its half-period budget cannot reach every register. The partition
  // therefore leaves reset one cycle after rst_n rises.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // pseudo-channels held in reset during memory test. mbist_en may fall with the clock running, so it is
  // synchronized before it releases them.
  mcp_sync u_mbist_en_sync (
    .clk (clk),
    .d   (mbist_en),
    .q   (mbist_on)
  );

  assign pc_rst_n = core_rst_n && !mbist_on;

  assign scan_out = 8'd0;

  mcp_clkmux u_ring_clkmux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (ring_domain_clk)
  );

  mcp_chain_pass_down u_pass_down (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .up_req_valid      (up_req_valid),
    .up_req            (up_req),
    .up_wdata          (up_wdata),
    .up_rflit_slot     (up_rflit_slot),
    .up_rflit_valid    (up_rflit_valid),
    .up_rflit_g        (up_rflit_g),
    .up_rflit_data     (up_rflit_data),
    .up_phase          (up_phase),
    .up_link_up        (up_link_up),
    .up_rcredit        (up_rcredit),
    .up_bcredit        (up_bcredit),
    .dn_req_valid      (dn_req_valid),
    .dn_req            (dn_req),
    .dn_wdata          (dn_wdata),
    .dn_rflit_slot     (dn_rflit_slot),
    .dn_rflit_valid    (dn_rflit_valid),
    .dn_rflit_g        (dn_rflit_g),
    .dn_rflit_data     (dn_rflit_data),
    .dn_phase          (dn_phase),
    .dn_link_up        (dn_link_up),
    .dn_rcredit        (dn_rcredit),
    .dn_bcredit        (dn_bcredit),
    .local_req_valid   (local_req_valid),
    .local_req         (local_req),
    .local_rflit_slot  (local_rflit_slot),
    .local_rflit_valid (local_rflit_valid),
    .local_rflit_g     (local_rflit_g),
    .local_link_up     (local_link_up),
    .local_rcredit     (local_rcredit),
    .local_bcredit     (local_bcredit)
  );

  // phase at the flit output of a command loaded now, which arrives 3 + hop cycles later. The pass register
  // trails the top's counter by 1 + hop.
  always_ff @(posedge clk) begin
    tx_phase <= up_phase + 3'd4 + {1'b0, hop, 1'b0};
  end

  for (genvar p = 0; p < 2; p++) begin : g_pc
    if (p < PCS_HERE) begin : g_on
      mcp_pc u_pc (
        .clk          (clk),
        .rst_n        (pc_rst_n),
        .scan_en      (scan_en),
        .g            ({chan, 1'(p)}),
        .hop          (hop),
        .tx_phase     (tx_phase),
        .link_up      (local_link_up),
        .link_latency (link_latency),
        .rd_return    (rd_return),
        .settings_ok  (settings_ok),
        .req_valid    (local_req_valid),
        .req          (local_req),
        .wdata        (dn_wdata),
        .rflit_slot   (local_rflit_slot),
        .rflit_valid  (local_rflit_valid),
        .rflit_g      (local_rflit_g),
        .rflit_data   (dn_rflit_data),
        .cmd          (pc_cmd[p]),
        .ready        (pc_ready[p]),
        .req_credit   (pc_req_credit[p]),
        .rd_credit    (pc_rd_credit[p]),
        .wr_credit    (pc_wr_credit[p]),
        .field_valid  (pc_field_valid[p]),
        .field        (pc_field[p]),
        .rsp_valid    (rsp_valid[p]),
        .rsp_id       (rsp_data[RSP_W*p + 514 +: 8]),
        .rsp_resp     (rsp_data[RSP_W*p + 512 +: 2]),
        .rsp_data     (rsp_data[RSP_W*p +: 512]),
        .rsp_take     (rsp_take[p]),
        .b_valid      (b_valid[p]),
        .b_id         (b_data[B_W*p + 2 +: 8]),
        .b_resp       (b_data[B_W*p +: 2]),
        .b_take       (b_take[p]),
        .bist_sel     (bist_sel[4*p +: 4]),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_fail    (bist_fail[4*p +: 4])
      );
    end else begin : g_off
      assign pc_cmd[p] = 24'd0;
      assign pc_ready[p] = 1'b0;
      assign pc_req_credit[p] = 1'b0;
      assign pc_rd_credit[p] = 1'b0;
      assign pc_wr_credit[p] = 1'b0;
      assign pc_field_valid[p] = 1'b0;
      assign pc_field[p] = 319'd0;
    end
  end

  assign own_wfield_valid = pc_field_valid != 2'd0;
  assign own_wfield = pc_field_valid[1] ? pc_field[1] : pc_field[0];

  mcp_chain_pass_up u_pass_up (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .dn_cmd           (dn_cmd[47:0]),
    .dn_wfield        (dn_wfield),
    .dn_req_credit    (dn_req_credit[1:0]),
    .dn_rd_credit     (dn_rd_credit[1:0]),
    .dn_wr_credit     (dn_wr_credit[1:0]),
    .dn_pc_ready      (dn_pc_ready[1:0]),
    .own_cmd          ({pc_cmd[1], pc_cmd[0]}),
    .own_wfield_valid (own_wfield_valid),
    .own_wfield       (own_wfield),
    .own_req_credit   (pc_req_credit),
    .own_rd_credit    (pc_rd_credit),
    .own_wr_credit    (pc_wr_credit),
    .own_pc_ready     (pc_ready),
    .up_cmd           (up_cmd),
    .up_wfield        (up_wfield),
    .up_req_credit    (up_req_credit),
    .up_rd_credit     (up_rd_credit),
    .up_wr_credit     (up_wr_credit),
    .up_pc_ready      (up_pc_ready)
  );

  // responses, forwarded traffic first
  mcp_chain_merge #(
    .W       (RSP_W),
    .SOURCES (PCS_HERE),
    .CREDITS (RSP_CREDITS)
  ) u_rsp_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .credit_return (local_rcredit[hop]),
    .fwd_valid     (dn_rsp_valid),
    .fwd_data      ({dn_rsp_id, dn_rsp_resp, dn_rsp_data}),
    .own_valid     (rsp_valid),
    .own_data      (rsp_data),
    .own_take      (rsp_take),
    .out_valid     (up_rsp_valid),
    .out_data      ({up_rsp_id, up_rsp_resp, up_rsp_data})
  );

  mcp_chain_merge #(
    .W       (B_W),
    .SOURCES (PCS_HERE),
    .CREDITS (RSP_CREDITS)
  ) u_b_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .credit_return (local_bcredit[hop]),
    .fwd_valid     (dn_b_valid),
    .fwd_data      ({dn_b_id, dn_b_resp}),
    .own_valid     (b_valid),
    .own_data      (b_data),
    .own_take      (b_take),
    .out_valid     (up_b_valid),
    .out_data      ({up_b_id, up_b_resp})
  );

  // memory test
  mcp_mbist #(
    .N         (MACROS),
    .ADDR_BITS (MACRO_ADDR_BITS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .en        (mbist_on),
    .start     (mbist_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done      (mbist_done),
    .pass      (mbist_pass),
    .fail      (mbist_fail),
    .bist_sel  (bist_sel),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

  mcp_chan_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_domain_clk),
    .ring_rst_n     (ring_rst_n),
    .chan_id        (chan_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .link_latency   (link_latency),
    .rd_return      (rd_return),
    .settings_ok    (settings_ok),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_pass     (mbist_pass),
    .mbist_fail     (8'(mbist_fail))
  );

endmodule
