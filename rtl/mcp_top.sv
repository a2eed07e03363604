module mcp_top
  import mcp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [7:0]          ring_in_data,
  input  logic                ring_in_valid,
  output logic [7:0]          ring_out_data,
  output logic                ring_out_valid,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                mbist_en,
  input  logic [3:0]          scan_clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]         scan_out,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [ID_W-1:0]     axi_awid,
  input  logic [ADDR_W-1:0]   axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [DATA_W-1:0]   axi_wdata,
  input  logic [STRB_W-1:0]   axi_wstrb,
  input  logic                axi_wlast,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [ID_W-1:0]     axi_bid,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [ID_W-1:0]     axi_arid,
  input  logic [ADDR_W-1:0]   axi_araddr,
  input  logic [7:0]          axi_arlen,
  input  logic [2:0]          axi_arsize,
  input  logic [1:0]          axi_arburst,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [ID_W-1:0]     axi_rid,
  output logic [DATA_W-1:0]   axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rlast,

  output logic [FLIT_W-1:0]   d2d_tx_flit,
  output logic                d2d_tx_valid,
  input  logic [FLIT_W-1:0]   d2d_rx_flit,
  input  logic                d2d_rx_valid,
  input  logic                d2d_link_up
);

  localparam int CMD_W = SIDE_SLOTS * SLOT_W;

  // clocks
  logic                   top_clk;
  logic                   top_ring_clk;
  logic [CHANNELS-1:0]    chan_clk;

  // resets
  logic                   core_rst_sync_n;
  logic [2:0]             release_n;
  logic [7:0]             unit_rst_n;
  logic                   ring_rst_sync_n;
  logic                   mbist_en_q;

  // link and phase
  logic                   link_up;
  logic                   link_active;
  logic [2:0]             phase;
  logic [2:0]             phase_next;
  logic                   rflit_slot [2];
  logic                   rflit_valid [2];
  logic [2:0]             rflit_g [2];
  logic [FLIT_W-1:0]      rflit_data [2];

  // request heads at the port
  logic                   rd_valid;
  req_t                   rd_req;
  logic [ID_W-1:0]        rd_next_id;
  logic                   rd_head_load;
  logic                   rd_err;
  logic [1:0]             rd_resp;
  logic [7:0]             rd_len;
  logic                   rd_pop;
  logic                   wr_valid;
  req_t                   wr_req;
  logic [ID_W-1:0]        wr_next_id;
  logic                   wr_head_load;
  logic                   wr_err;
  logic [1:0]             wr_resp;
  logic [DATA_W-1:0]      wr_data;
  logic                   wr_pop;

  // requests offered to dispatch, after the id check
  logic                   rd_cand_valid;
  req_t                   rd_cand_req;
  logic                   rd_cand_to_err;
  logic [1:0]             rd_cand_resp;
  logic [7:0]             rd_cand_len;
  logic                   rd_cand_id_ok;
  logic                   rd_go;
  logic                   wr_cand_valid;
  req_t                   wr_cand_req;
  logic                   wr_cand_to_err;
  logic [1:0]             wr_cand_resp;
  logic [DATA_W-1:0]      wr_cand_data;
  logic                   wr_cand_id_ok;
  logic                   wr_go;

  // parked writes, kept in the ingress buffer
  logic                   park_save;
  logic [3:0]             park_save_slot;
  logic                   park_save_possible;
  logic                   park_save_allow;
  logic                   park_reload_req;
  logic [3:0]             park_reload_slot;
  logic                   park_reload_go;
  logic [DATA_W-1:0]      park_reload_data;
  req_t                   park_reload_head;

  // id tracker
  logic                   rd_check_free;
  logic                   rd_check_full;
  logic [3:0]             rd_check_dest;
  logic [3:0]             rd_inc_dest;
  logic                   rd_zero;
  logic [ID_W-1:0]        rd_zero_id;
  logic                   rd_done;
  logic [ID_W-1:0]        rd_done_id;
  logic                   wr_check_free;
  logic                   wr_check_full;
  logic [3:0]             wr_check_dest;
  logic [3:0]             wr_inc_dest;
  logic                   wr_zero;
  logic [ID_W-1:0]        wr_zero_id;
  logic                   wr_done;
  logic [ID_W-1:0]        wr_done_id;

  // error responder
  logic                   err_rd_space;
  logic                   err_rd_push;
  logic                   err_wr_space;
  logic                   err_wr_push;
  logic                   err_r_valid;
  logic [ID_W-1:0]        err_r_id;
  logic [1:0]             err_r_resp;
  logic                   err_r_last;
  logic                   err_r_pop;
  logic                   err_b_valid;
  logic [ID_W-1:0]        err_b_id;
  logic [1:0]             err_b_resp;
  logic                   err_b_pop;

  // response merge
  logic                   r_push;
  logic [ID_W-1:0]        r_id;
  logic [1:0]             r_resp;
  logic                   r_last;
  logic [DATA_W-1:0]      r_data;
  logic                   r_space;
  logic                   b_push;
  logic [ID_W-1:0]        b_id;
  logic [1:0]             b_resp;
  logic                   b_space;

  // chain ends, index by side
  logic                   load_valid [2];
  logic [REQ_W-1:0]       load_req [2];
  logic [DATA_W-1:0]      load_wdata [2];
  logic                   load_wdata_en [2];
  logic [1:0]             rcredit [2];
  logic [1:0]             bcredit [2];
  logic                   end_r_valid [2];
  logic [ID_W-1:0]        end_r_id [2];
  logic [ID_W-1:0]        end_r_in_id [2];
  logic                   end_r_in_hop [2];
  logic [1:0]             end_r_resp [2];
  logic [DATA_W-1:0]      end_r_data [2];
  logic                   end_r_hop [2];
  logic                   end_r_pop [2];
  logic                   end_b_valid [2];
  logic [ID_W-1:0]        end_b_id [2];
  logic [ID_W-1:0]        end_b_in_id [2];
  logic                   end_b_in_hop [2];
  logic [1:0]             end_b_resp [2];
  logic                   end_b_hop [2];
  logic                   end_b_pop [2];
  logic [SIDE_SLOTS-1:0]  end_req_credit [2];
  logic [SIDE_SLOTS-1:0]  end_rd_credit [2];
  logic [SIDE_SLOTS-1:0]  end_wr_credit [2];
  logic [SIDE_SLOTS-1:0]  end_pc_ready [2];
  logic [CMD_W-1:0]       end_cmd [2];
  logic [FIELD_W-1:0]     end_wfield [2];
  logic [PCS-1:0]         req_credit;
  logic [PCS-1:0]         rd_credit;
  logic [PCS-1:0]         wr_credit;
  logic [PCS-1:0]         pc_ready;
  logic [PCS-1:0]         pc_open;

  // partition ports, index by channel
  logic                   up_req_valid [CHANNELS];
  logic [REQ_W-1:0]       up_req [CHANNELS];
  logic [DATA_W-1:0]      up_wdata [CHANNELS];
  logic                   up_rflit_slot [CHANNELS];
  logic                   up_rflit_valid [CHANNELS];
  logic [2:0]             up_rflit_g [CHANNELS];
  logic [FLIT_W-1:0]      up_rflit_data [CHANNELS];
  logic [2:0]             up_phase [CHANNELS];
  logic                   up_link_up [CHANNELS];
  logic [1:0]             up_rcredit [CHANNELS];
  logic [1:0]             up_bcredit [CHANNELS];
  logic [CMD_W-1:0]       up_cmd [CHANNELS];
  logic [FIELD_W-1:0]     up_wfield [CHANNELS];
  logic                   up_rsp_valid [CHANNELS];
  logic [ID_W-1:0]        up_rsp_id [CHANNELS];
  logic [1:0]             up_rsp_resp [CHANNELS];
  logic [DATA_W-1:0]      up_rsp_data [CHANNELS];
  logic                   up_b_valid [CHANNELS];
  logic [ID_W-1:0]        up_b_id [CHANNELS];
  logic [1:0]             up_b_resp [CHANNELS];
  logic [SIDE_SLOTS-1:0]  up_req_credit [CHANNELS];
  logic [SIDE_SLOTS-1:0]  up_rd_credit [CHANNELS];
  logic [SIDE_SLOTS-1:0]  up_wr_credit [CHANNELS];
  logic [SIDE_SLOTS-1:0]  up_pc_ready [CHANNELS];
  logic                   dn_req_valid [CHANNELS];
  logic [REQ_W-1:0]       dn_req [CHANNELS];
  logic [DATA_W-1:0]      dn_wdata [CHANNELS];
  logic                   dn_rflit_slot [CHANNELS];
  logic                   dn_rflit_valid [CHANNELS];
  logic [2:0]             dn_rflit_g [CHANNELS];
  logic [FLIT_W-1:0]      dn_rflit_data [CHANNELS];
  logic [2:0]             dn_phase [CHANNELS];
  logic                   dn_link_up [CHANNELS];
  logic [1:0]             dn_rcredit [CHANNELS];
  logic [1:0]             dn_bcredit [CHANNELS];
  logic [CMD_W-1:0]       dn_cmd [CHANNELS];
  logic [FIELD_W-1:0]     dn_wfield [CHANNELS];
  logic                   dn_rsp_valid [CHANNELS];
  logic [ID_W-1:0]        dn_rsp_id [CHANNELS];
  logic [1:0]             dn_rsp_resp [CHANNELS];
  logic [DATA_W-1:0]      dn_rsp_data [CHANNELS];
  logic                   dn_b_valid [CHANNELS];
  logic [ID_W-1:0]        dn_b_id [CHANNELS];
  logic [1:0]             dn_b_resp [CHANNELS];
  logic [SIDE_SLOTS-1:0]  dn_req_credit [CHANNELS];
  logic [SIDE_SLOTS-1:0]  dn_rd_credit [CHANNELS];
  logic [SIDE_SLOTS-1:0]  dn_wr_credit [CHANNELS];
  logic [SIDE_SLOTS-1:0]  dn_pc_ready [CHANNELS];
  logic [CHANNELS-1:0]    chan_rst_n;
  logic [7:0]             chan_ring_in_data [CHANNELS];
  logic                   chan_ring_in_valid [CHANNELS];
  logic [7:0]             chan_ring_out_data [CHANNELS];
  logic                   chan_ring_out_valid [CHANNELS];

  // ring and mbist
  logic [7:0]             top_ring_out_data;
  logic                   top_ring_out_valid;
  logic                   mbist_start;
  logic                   mbist_done;
  logic                   mbist_pass;
  logic [4:0]             mbist_fail;
  logic [4:0]             bist_sel;
  logic                   bist_we;
  logic                   bist_re;
  logic [7:0]             bist_addr;
  logic                   bist_data;
  logic [4:0]             bist_fail;

  // clock muxes
  // in shift the top and channel 0 run on phase 0, channel k on scan_clk[k]
  mcp_clkmux u_top_clkmux (
    .clk0    (clk),
    .clk1    (scan_clk[0]),
    .sel     (test_mode),
    .clk_out (top_clk)
  );

  mcp_clkmux u_ring_clkmux (
    .clk0    (ring_clk),
    .clk1    (scan_clk[0]),
    .sel     (test_mode),
    .clk_out (top_ring_clk)
  );

  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan_clkmux
    mcp_clkmux u_clkmux (
      .clk0    (clk),
      .clk1    (scan_clk[k]),
      .sel     (test_mode),
      .clk_out (chan_clk[k])
    );
  end

  // reset synchronizers and release pipeline
  // the near channels leave reset one cycle after the top and the far ones two, which
  // matches the chain start and pass registers, so every level sees the first request word
  // after reset in its own first cycle out of reset.
  mcp_rst_sync u_core_rst_sync (
    .clk       (top_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  // the release stages clear at once when rst_n falls, like the synchronizer, so every
  // level enters reset together.
  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n)
      release_n <= 3'b000;
    else
      release_n <= {release_n[1:0], core_rst_sync_n};
  end

  // one copy of the first stage per unit, to split the reset tree
  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n)
      unit_rst_n <= 8'd0;
    else
      unit_rst_n <= {8{core_rst_sync_n}};
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_chan_rst
    assign chan_rst_n[k] = (k == 0 || k == 3) ? release_n[2] : release_n[1];
  end

  mcp_rst_sync u_ring_rst_sync (
    .clk       (top_ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  // mbist_en may change with the core clock running, so it is synchronized like a reset
  mcp_sync u_mbist_en_sync (
    .clk (top_clk),
    .d   (mbist_en),
    .q   (mbist_en_q)
  );

  // axi port
  mcp_axi_port u_axi_port (
    .clk            (top_clk),
    .rst_n          (unit_rst_n[0]),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .pc_ready       (pc_ready),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .rd_valid       (rd_valid),
    .rd_req         (rd_req),
    .rd_next_id     (rd_next_id),
    .rd_head_load   (rd_head_load),
    .rd_err         (rd_err),
    .rd_resp        (rd_resp),
    .rd_len         (rd_len),
    .rd_pop         (rd_pop),
    .wr_valid       (wr_valid),
    .wr_req         (wr_req),
    .wr_next_id     (wr_next_id),
    .wr_head_load   (wr_head_load),
    .wr_err         (wr_err),
    .wr_resp        (wr_resp),
    .wr_data        (wr_data),
    .wr_pop         (wr_pop),
    .r_push         (r_push),
    .r_id           (r_id),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .r_data         (r_data),
    .r_space        (r_space),
    .b_push         (b_push),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .b_space        (b_space),
    .rd_done        (rd_done),
    .rd_done_id     (rd_done_id),
    .wr_done        (wr_done),
    .wr_done_id     (wr_done_id)
  );

  // id tracker
  mcp_id_tracker u_id_tracker (
    .clk            (top_clk),
    .rst_n          (unit_rst_n[1]),
    .scan_en        (scan_en),
    .rd_head_id     (rd_req.id),
    .rd_next_id     (rd_next_id),
    .rd_head_load   (rd_head_load),
    .rd_check_free  (rd_check_free),
    .rd_check_full  (rd_check_full),
    .rd_check_dest  (rd_check_dest),
    .rd_inc         (rd_go),
    .rd_inc_id      (rd_cand_req.id),
    .rd_inc_dest    (rd_inc_dest),
    .rd_dec         (rd_done),
    .rd_dec_id      (rd_done_id),
    .rd_zero        (rd_zero),
    .rd_zero_id     (rd_zero_id),
    .rd_lookup_id   (end_r_in_id),
    .rd_lookup_hop  (end_r_in_hop),
    .wr_head_id     (wr_req.id),
    .wr_next_id     (wr_next_id),
    .wr_head_load   (wr_head_load),
    .wr_check_free  (wr_check_free),
    .wr_check_full  (wr_check_full),
    .wr_check_dest  (wr_check_dest),
    .wr_inc         (wr_go),
    .wr_inc_id      (wr_cand_req.id),
    .wr_inc_dest    (wr_inc_dest),
    .wr_dec         (wr_done),
    .wr_dec_id      (wr_done_id),
    .wr_zero        (wr_zero),
    .wr_zero_id     (wr_zero_id),
    .wr_lookup_id   (end_b_in_id),
    .wr_lookup_hop  (end_b_in_hop)
  );

  // requests that wait for their id step aside
  mcp_id_park #(
    .W     (8),
    .SLOTS (8),
    .SAVE  (1'b0)
  ) u_rd_park (
    .clk         (top_clk),
    .rst_n       (unit_rst_n[1]),
    .scan_en     (scan_en),
    .link_up     (link_up),
    .head_valid  (rd_valid),
    .head_req    (rd_req),
    .head_err    (rd_err),
    .head_resp   (rd_resp),
    .head_extra  (rd_len),
    .head_pop    (rd_pop),
    .check_free  (rd_check_free),
    .check_full  (rd_check_full),
    .check_dest  (rd_check_dest),
    .zero        (rd_zero),
    .zero_id     (rd_zero_id),
    .cand_valid  (rd_cand_valid),
    .cand_req    (rd_cand_req),
    .cand_to_err (rd_cand_to_err),
    .cand_resp   (rd_cand_resp),
    .cand_extra  (rd_cand_len),
    .cand_id_ok  (rd_cand_id_ok),
    .cand_go     (rd_go),
    .save_allow  (1'b0),
    // verilator lint_off PINCONNECTEMPTY
    .save_possible (),
    .save        (),
    .save_slot   (),
    .reload_req  (),
    .reload_slot (),
    // verilator lint_on PINCONNECTEMPTY
    .reload_go   (1'b0),
    .reload_data (8'd0),
    .reload_head ('0)
  );

  mcp_id_park #(
    .W     (DATA_W),
    .SLOTS (16),
    .SAVE  (1'b1)
  ) u_wr_park (
    .clk         (top_clk),
    .rst_n       (unit_rst_n[1]),
    .scan_en     (scan_en),
    .link_up     (link_up),
    .head_valid  (wr_valid),
    .head_req    (wr_req),
    .head_err    (wr_err),
    .head_resp   (wr_resp),
    .head_extra  (wr_data),
    .head_pop    (wr_pop),
    .check_free  (wr_check_free),
    .check_full  (wr_check_full),
    .check_dest  (wr_check_dest),
    .zero        (wr_zero),
    .zero_id     (wr_zero_id),
    .cand_valid  (wr_cand_valid),
    .cand_req    (wr_cand_req),
    .cand_to_err (wr_cand_to_err),
    .cand_resp   (wr_cand_resp),
    .cand_extra  (wr_cand_data),
    .cand_id_ok  (wr_cand_id_ok),
    .cand_go     (wr_go),
    .save_allow  (park_save_allow),
    .save_possible (park_save_possible),
    .save        (park_save),
    .save_slot   (park_save_slot),
    .reload_req  (park_reload_req),
    .reload_slot (park_reload_slot),
    .reload_go   (park_reload_go),
    .reload_data (park_reload_data),
    .reload_head (park_reload_head)
  );

  // requests queued at a link drop still go down, so the partitions answer them with SLVERR
  assign pc_open = pc_ready | {PCS{!link_up}};

  // header queue, ingress buffer and dispatch
  mcp_ingress u_ingress (
    .clk            (top_clk),
    .rst_n          (unit_rst_n[2]),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en_q),
    .rd_valid       (rd_cand_valid),
    .rd_req         (rd_cand_req),
    .rd_to_err      (rd_cand_to_err),
    .rd_id_ok       (rd_cand_id_ok),
    .rd_pop         (rd_go),
    .wr_valid       (wr_cand_valid),
    .wr_req         (wr_cand_req),
    .wr_to_err      (wr_cand_to_err),
    .wr_id_ok       (wr_cand_id_ok),
    .wr_data        (wr_cand_data),
    .wr_pop         (wr_go),
    .rd_inc_dest    (rd_inc_dest),
    .wr_inc_dest    (wr_inc_dest),
    .err_rd_space   (err_rd_space),
    .err_rd_push    (err_rd_push),
    .err_wr_space   (err_wr_space),
    .err_wr_push    (err_wr_push),
    .req_credit     (req_credit),
    .rd_credit      (rd_credit),
    .wr_credit      (wr_credit),
    .pc_ready       (pc_open),
    .load_valid     (load_valid),
    .load_req       (load_req),
    .load_wdata     (load_wdata),
    .load_wdata_en  (load_wdata_en),
    .park_save      (park_save),
    .park_save_slot (park_save_slot),
    .park_save_req  (wr_req),
    .park_save_data (wr_data),
    .park_save_possible (park_save_possible),
    .park_save_allow (park_save_allow),
    .park_reload_req (park_reload_req),
    .park_reload_slot (park_reload_slot),
    .park_reload_go (park_reload_go),
    .park_reload_data (park_reload_data),
    .park_reload_head (park_reload_head),
    .bist_sel       (bist_sel),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail)
  );

  // error responder
  mcp_err_resp u_err_resp (
    .clk      (top_clk),
    .rst_n    (unit_rst_n[3]),
    .rd_push  (err_rd_push),
    .rd_id    (rd_cand_req.id),
    .rd_resp  (rd_cand_resp),
    .rd_len   (rd_cand_len),
    .rd_space (err_rd_space),
    .wr_push  (err_wr_push),
    .wr_id    (wr_cand_req.id),
    .wr_resp  (wr_cand_resp),
    .wr_space (err_wr_space),
    .r_valid  (err_r_valid),
    .r_id     (err_r_id),
    .r_resp   (err_r_resp),
    .r_last   (err_r_last),
    .r_pop    (err_r_pop),
    .b_valid  (err_b_valid),
    .b_id     (err_b_id),
    .b_resp   (err_b_resp),
    .b_pop    (err_b_pop)
  );

  // response merge
  mcp_rsp_merge u_rsp_merge (
    .clk           (top_clk),
    .rst_n         (unit_rst_n[3]),
    .chain_r_valid (end_r_valid),
    .chain_r_id    (end_r_id),
    .chain_r_resp  (end_r_resp),
    .chain_r_data  (end_r_data),
    .chain_r_hop   (end_r_hop),
    .chain_r_pop   (end_r_pop),
    .err_r_valid   (err_r_valid),
    .err_r_id      (err_r_id),
    .err_r_resp    (err_r_resp),
    .err_r_last    (err_r_last),
    .err_r_pop     (err_r_pop),
    .r_space       (r_space),
    .r_push        (r_push),
    .r_id          (r_id),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .r_data        (r_data),
    .rcredit       (rcredit),
    .chain_b_valid (end_b_valid),
    .chain_b_id    (end_b_id),
    .chain_b_resp  (end_b_resp),
    .chain_b_hop   (end_b_hop),
    .chain_b_pop   (end_b_pop),
    .err_b_valid   (err_b_valid),
    .err_b_id      (err_b_id),
    .err_b_resp    (err_b_resp),
    .err_b_pop     (err_b_pop),
    .b_space       (b_space),
    .b_push        (b_push),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .bcredit       (bcredit)
  );

  // flits
  mcp_flit_pack u_flit_pack (
    .clk          (top_clk),
    .rst_n        (unit_rst_n[4]),
    .link_up      (link_up),
    .link_active  (link_active),
    .up_cmd       (end_cmd),
    .up_wfield    (end_wfield),
    .phase        (phase),
    .phase_next   (phase_next),
    .d2d_tx_flit  (d2d_tx_flit),
    .d2d_tx_valid (d2d_tx_valid)
  );

  mcp_flit_unpack u_flit_unpack (
    .clk          (top_clk),
    .rst_n        (unit_rst_n[4]),
    .d2d_rx_flit  (d2d_rx_flit),
    .d2d_rx_valid (d2d_rx_valid),
    .d2d_link_up  (d2d_link_up),
    .phase        (phase),
    .link_up      (link_up),
    .link_active  (link_active),
    .rflit_slot   (rflit_slot),
    .rflit_valid  (rflit_valid),
    .rflit_g      (rflit_g),
    .rflit_data   (rflit_data)
  );

  // chain ends, side 0 west (channels 1 then 0), side 1 east (channels 2 then 3)
  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int NEAR = s == 0 ? 1 : 2;

    mcp_chain_end u_chain_end (
      .clk             (top_clk),
      .rst_n           (unit_rst_n[5+s]),
      .scan_en         (scan_en),
      .load_valid      (load_valid[s]),
      .load_req        (load_req[s]),
      .load_wdata      (load_wdata[s]),
      .load_wdata_en   (load_wdata_en[s]),
      .phase_next      (phase_next),
      .link_up         (link_active),
      .rcredit         (rcredit[s]),
      .bcredit         (bcredit[s]),
      .chain_req_valid (up_req_valid[NEAR]),
      .chain_req       (up_req[NEAR]),
      .chain_wdata     (up_wdata[NEAR]),
      .chain_phase     (up_phase[NEAR]),
      .chain_link_up   (up_link_up[NEAR]),
      .chain_rcredit   (up_rcredit[NEAR]),
      .chain_bcredit   (up_bcredit[NEAR]),
      .up_rsp_valid    (up_rsp_valid[NEAR]),
      .up_rsp_id       (up_rsp_id[NEAR]),
      .up_rsp_hop      (end_r_in_hop[s]),
      .up_rsp_resp     (up_rsp_resp[NEAR]),
      .up_rsp_data     (up_rsp_data[NEAR]),
      .up_b_valid      (up_b_valid[NEAR]),
      .up_b_id         (up_b_id[NEAR]),
      .up_b_hop        (end_b_in_hop[s]),
      .up_b_resp       (up_b_resp[NEAR]),
      .up_req_credit   (up_req_credit[NEAR]),
      .up_rd_credit    (up_rd_credit[NEAR]),
      .up_wr_credit    (up_wr_credit[NEAR]),
      .up_pc_ready     (up_pc_ready[NEAR]),
      .r_valid         (end_r_valid[s]),
      .r_hop           (end_r_hop[s]),
      .r_id            (end_r_id[s]),
      .r_resp          (end_r_resp[s]),
      .r_data          (end_r_data[s]),
      .r_pop           (end_r_pop[s]),
      .b_valid         (end_b_valid[s]),
      .b_hop           (end_b_hop[s]),
      .b_id            (end_b_id[s]),
      .b_resp          (end_b_resp[s]),
      .b_pop           (end_b_pop[s]),
      .req_credit      (end_req_credit[s]),
      .rd_credit       (end_rd_credit[s]),
      .wr_credit       (end_wr_credit[s]),
      .pc_ready        (end_pc_ready[s])
    );

    assign up_rflit_slot[NEAR] = rflit_slot[s];
    assign up_rflit_valid[NEAR] = rflit_valid[s];
    assign up_rflit_g[NEAR] = rflit_g[s];
    assign up_rflit_data[NEAR] = rflit_data[s];
    assign end_r_in_id[s] = up_rsp_id[NEAR];
    assign end_b_in_id[s] = up_b_id[NEAR];
    assign end_cmd[s] = up_cmd[NEAR];
    assign end_wfield[s] = up_wfield[NEAR];
  end

  // side-local pseudo-channel {hop, p} to global g
  always_comb begin
    for (int g = 0; g < PCS; g++) begin
      logic       side;
      logic [1:0] chan;
      logic [1:0] local_pc;

      side = g[2];
      chan = g[2:1];
      local_pc = {chan == 2'd0 || chan == 2'd3, g[0]};
      req_credit[g] = end_req_credit[side][local_pc];
      rd_credit[g] = end_rd_credit[side][local_pc];
      wr_credit[g] = end_wr_credit[side][local_pc];
      pc_ready[g] = end_pc_ready[side][local_pc];
    end
  end

  // far channels hang off the near ones
  for (genvar k = 0; k < CHANNELS; k += 3) begin : g_far
    localparam int NEAR = k == 0 ? 1 : 2;

    assign up_req_valid[k] = dn_req_valid[NEAR];
    assign up_req[k] = dn_req[NEAR];
    assign up_wdata[k] = dn_wdata[NEAR];
    assign up_rflit_slot[k] = dn_rflit_slot[NEAR];
    assign up_rflit_valid[k] = dn_rflit_valid[NEAR];
    assign up_rflit_g[k] = dn_rflit_g[NEAR];
    assign up_rflit_data[k] = dn_rflit_data[NEAR];
    assign up_phase[k] = dn_phase[NEAR];
    assign up_link_up[k] = dn_link_up[NEAR];
    assign up_rcredit[k] = dn_rcredit[NEAR];
    assign up_bcredit[k] = dn_bcredit[NEAR];

    assign dn_cmd[NEAR] = up_cmd[k];
    assign dn_wfield[NEAR] = up_wfield[k];
    assign dn_rsp_valid[NEAR] = up_rsp_valid[k];
    assign dn_rsp_id[NEAR] = up_rsp_id[k];
    assign dn_rsp_resp[NEAR] = up_rsp_resp[k];
    assign dn_rsp_data[NEAR] = up_rsp_data[k];
    assign dn_b_valid[NEAR] = up_b_valid[k];
    assign dn_b_id[NEAR] = up_b_id[k];
    assign dn_b_resp[NEAR] = up_b_resp[k];
    assign dn_req_credit[NEAR] = up_req_credit[k];
    assign dn_rd_credit[NEAR] = up_rd_credit[k];
    assign dn_wr_credit[NEAR] = up_wr_credit[k];
    assign dn_pc_ready[NEAR] = up_pc_ready[k];

    // nothing lies beyond the far channel
    assign dn_cmd[k] = '0;
    assign dn_wfield[k] = '0;
    assign dn_rsp_valid[k] = 1'b0;
    assign dn_rsp_id[k] = '0;
    assign dn_rsp_resp[k] = '0;
    assign dn_rsp_data[k] = '0;
    assign dn_b_valid[k] = 1'b0;
    assign dn_b_id[k] = '0;
    assign dn_b_resp[k] = '0;
    assign dn_req_credit[k] = '0;
    assign dn_rd_credit[k] = '0;
    assign dn_wr_credit[k] = '0;
    assign dn_pc_ready[k] = '0;
  end

  // ring: top station, then channels 0 to 3
  assign chan_ring_in_data[0] = top_ring_out_data;
  assign chan_ring_in_valid[0] = top_ring_out_valid;

  for (genvar k = 1; k < CHANNELS; k++) begin : g_ring
    assign chan_ring_in_data[k] = chan_ring_out_data[k-1];
    assign chan_ring_in_valid[k] = chan_ring_out_valid[k-1];
  end

  assign ring_out_data = chan_ring_out_data[CHANNELS-1];
  assign ring_out_valid = chan_ring_out_valid[CHANNELS-1];

  // partitions
  mcp_channel u_chan0 (
    .clk            (chan_clk[0]),
    .rst_n          (chan_rst_n[0]),
    .chan_id        (2'd0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (chan_ring_in_data[0]),
    .ring_in_valid  (chan_ring_in_valid[0]),
    .ring_out_data  (chan_ring_out_data[0]),
    .ring_out_valid (chan_ring_out_valid[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .up_req_valid   (up_req_valid[0]),
    .up_req         (up_req[0]),
    .up_wdata       (up_wdata[0]),
    .up_rflit_slot  (up_rflit_slot[0]),
    .up_rflit_valid (up_rflit_valid[0]),
    .up_rflit_g     (up_rflit_g[0]),
    .up_rflit_data  (up_rflit_data[0]),
    .up_phase       (up_phase[0]),
    .up_link_up     (up_link_up[0]),
    .up_rcredit     (up_rcredit[0]),
    .up_bcredit     (up_bcredit[0]),
    .dn_req_valid   (dn_req_valid[0]),
    .dn_req         (dn_req[0]),
    .dn_wdata       (dn_wdata[0]),
    .dn_rflit_slot  (dn_rflit_slot[0]),
    .dn_rflit_valid (dn_rflit_valid[0]),
    .dn_rflit_g     (dn_rflit_g[0]),
    .dn_rflit_data  (dn_rflit_data[0]),
    .dn_phase       (dn_phase[0]),
    .dn_link_up     (dn_link_up[0]),
    .dn_rcredit     (dn_rcredit[0]),
    .dn_bcredit     (dn_bcredit[0]),
    .dn_cmd         (dn_cmd[0]),
    .dn_wfield      (dn_wfield[0]),
    .dn_rsp_valid   (dn_rsp_valid[0]),
    .dn_rsp_id      (dn_rsp_id[0]),
    .dn_rsp_resp    (dn_rsp_resp[0]),
    .dn_rsp_data    (dn_rsp_data[0]),
    .dn_b_valid     (dn_b_valid[0]),
    .dn_b_id        (dn_b_id[0]),
    .dn_b_resp      (dn_b_resp[0]),
    .dn_req_credit  (dn_req_credit[0]),
    .dn_rd_credit   (dn_rd_credit[0]),
    .dn_wr_credit   (dn_wr_credit[0]),
    .dn_pc_ready    (dn_pc_ready[0]),
    .up_cmd         (up_cmd[0]),
    .up_wfield      (up_wfield[0]),
    .up_rsp_valid   (up_rsp_valid[0]),
    .up_rsp_id      (up_rsp_id[0]),
    .up_rsp_resp    (up_rsp_resp[0]),
    .up_rsp_data    (up_rsp_data[0]),
    .up_b_valid     (up_b_valid[0]),
    .up_b_id        (up_b_id[0]),
    .up_b_resp      (up_b_resp[0]),
    .up_req_credit  (up_req_credit[0]),
    .up_rd_credit   (up_rd_credit[0]),
    .up_wr_credit   (up_wr_credit[0]),
    .up_pc_ready    (up_pc_ready[0])
  );

  mcp_channel u_chan1 (
    .clk            (chan_clk[1]),
    .rst_n          (chan_rst_n[1]),
    .chan_id        (2'd1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (chan_ring_in_data[1]),
    .ring_in_valid  (chan_ring_in_valid[1]),
    .ring_out_data  (chan_ring_out_data[1]),
    .ring_out_valid (chan_ring_out_valid[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .up_req_valid   (up_req_valid[1]),
    .up_req         (up_req[1]),
    .up_wdata       (up_wdata[1]),
    .up_rflit_slot  (up_rflit_slot[1]),
    .up_rflit_valid (up_rflit_valid[1]),
    .up_rflit_g     (up_rflit_g[1]),
    .up_rflit_data  (up_rflit_data[1]),
    .up_phase       (up_phase[1]),
    .up_link_up     (up_link_up[1]),
    .up_rcredit     (up_rcredit[1]),
    .up_bcredit     (up_bcredit[1]),
    .dn_req_valid   (dn_req_valid[1]),
    .dn_req         (dn_req[1]),
    .dn_wdata       (dn_wdata[1]),
    .dn_rflit_slot  (dn_rflit_slot[1]),
    .dn_rflit_valid (dn_rflit_valid[1]),
    .dn_rflit_g     (dn_rflit_g[1]),
    .dn_rflit_data  (dn_rflit_data[1]),
    .dn_phase       (dn_phase[1]),
    .dn_link_up     (dn_link_up[1]),
    .dn_rcredit     (dn_rcredit[1]),
    .dn_bcredit     (dn_bcredit[1]),
    .dn_cmd         (dn_cmd[1]),
    .dn_wfield      (dn_wfield[1]),
    .dn_rsp_valid   (dn_rsp_valid[1]),
    .dn_rsp_id      (dn_rsp_id[1]),
    .dn_rsp_resp    (dn_rsp_resp[1]),
    .dn_rsp_data    (dn_rsp_data[1]),
    .dn_b_valid     (dn_b_valid[1]),
    .dn_b_id        (dn_b_id[1]),
    .dn_b_resp      (dn_b_resp[1]),
    .dn_req_credit  (dn_req_credit[1]),
    .dn_rd_credit   (dn_rd_credit[1]),
    .dn_wr_credit   (dn_wr_credit[1]),
    .dn_pc_ready    (dn_pc_ready[1]),
    .up_cmd         (up_cmd[1]),
    .up_wfield      (up_wfield[1]),
    .up_rsp_valid   (up_rsp_valid[1]),
    .up_rsp_id      (up_rsp_id[1]),
    .up_rsp_resp    (up_rsp_resp[1]),
    .up_rsp_data    (up_rsp_data[1]),
    .up_b_valid     (up_b_valid[1]),
    .up_b_id        (up_b_id[1]),
    .up_b_resp      (up_b_resp[1]),
    .up_req_credit  (up_req_credit[1]),
    .up_rd_credit   (up_rd_credit[1]),
    .up_wr_credit   (up_wr_credit[1]),
    .up_pc_ready    (up_pc_ready[1])
  );

  mcp_channel u_chan2 (
    .clk            (chan_clk[2]),
    .rst_n          (chan_rst_n[2]),
    .chan_id        (2'd2),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (chan_ring_in_data[2]),
    .ring_in_valid  (chan_ring_in_valid[2]),
    .ring_out_data  (chan_ring_out_data[2]),
    .ring_out_valid (chan_ring_out_valid[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .up_req_valid   (up_req_valid[2]),
    .up_req         (up_req[2]),
    .up_wdata       (up_wdata[2]),
    .up_rflit_slot  (up_rflit_slot[2]),
    .up_rflit_valid (up_rflit_valid[2]),
    .up_rflit_g     (up_rflit_g[2]),
    .up_rflit_data  (up_rflit_data[2]),
    .up_phase       (up_phase[2]),
    .up_link_up     (up_link_up[2]),
    .up_rcredit     (up_rcredit[2]),
    .up_bcredit     (up_bcredit[2]),
    .dn_req_valid   (dn_req_valid[2]),
    .dn_req         (dn_req[2]),
    .dn_wdata       (dn_wdata[2]),
    .dn_rflit_slot  (dn_rflit_slot[2]),
    .dn_rflit_valid (dn_rflit_valid[2]),
    .dn_rflit_g     (dn_rflit_g[2]),
    .dn_rflit_data  (dn_rflit_data[2]),
    .dn_phase       (dn_phase[2]),
    .dn_link_up     (dn_link_up[2]),
    .dn_rcredit     (dn_rcredit[2]),
    .dn_bcredit     (dn_bcredit[2]),
    .dn_cmd         (dn_cmd[2]),
    .dn_wfield      (dn_wfield[2]),
    .dn_rsp_valid   (dn_rsp_valid[2]),
    .dn_rsp_id      (dn_rsp_id[2]),
    .dn_rsp_resp    (dn_rsp_resp[2]),
    .dn_rsp_data    (dn_rsp_data[2]),
    .dn_b_valid     (dn_b_valid[2]),
    .dn_b_id        (dn_b_id[2]),
    .dn_b_resp      (dn_b_resp[2]),
    .dn_req_credit  (dn_req_credit[2]),
    .dn_rd_credit   (dn_rd_credit[2]),
    .dn_wr_credit   (dn_wr_credit[2]),
    .dn_pc_ready    (dn_pc_ready[2]),
    .up_cmd         (up_cmd[2]),
    .up_wfield      (up_wfield[2]),
    .up_rsp_valid   (up_rsp_valid[2]),
    .up_rsp_id      (up_rsp_id[2]),
    .up_rsp_resp    (up_rsp_resp[2]),
    .up_rsp_data    (up_rsp_data[2]),
    .up_b_valid     (up_b_valid[2]),
    .up_b_id        (up_b_id[2]),
    .up_b_resp      (up_b_resp[2]),
    .up_req_credit  (up_req_credit[2]),
    .up_rd_credit   (up_rd_credit[2]),
    .up_wr_credit   (up_wr_credit[2]),
    .up_pc_ready    (up_pc_ready[2])
  );

  mcp_channel u_chan3 (
    .clk            (chan_clk[3]),
    .rst_n          (chan_rst_n[3]),
    .chan_id        (2'd3),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (chan_ring_in_data[3]),
    .ring_in_valid  (chan_ring_in_valid[3]),
    .ring_out_data  (chan_ring_out_data[3]),
    .ring_out_valid (chan_ring_out_valid[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_en       (mbist_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32]),
    .up_req_valid   (up_req_valid[3]),
    .up_req         (up_req[3]),
    .up_wdata       (up_wdata[3]),
    .up_rflit_slot  (up_rflit_slot[3]),
    .up_rflit_valid (up_rflit_valid[3]),
    .up_rflit_g     (up_rflit_g[3]),
    .up_rflit_data  (up_rflit_data[3]),
    .up_phase       (up_phase[3]),
    .up_link_up     (up_link_up[3]),
    .up_rcredit     (up_rcredit[3]),
    .up_bcredit     (up_bcredit[3]),
    .dn_req_valid   (dn_req_valid[3]),
    .dn_req         (dn_req[3]),
    .dn_wdata       (dn_wdata[3]),
    .dn_rflit_slot  (dn_rflit_slot[3]),
    .dn_rflit_valid (dn_rflit_valid[3]),
    .dn_rflit_g     (dn_rflit_g[3]),
    .dn_rflit_data  (dn_rflit_data[3]),
    .dn_phase       (dn_phase[3]),
    .dn_link_up     (dn_link_up[3]),
    .dn_rcredit     (dn_rcredit[3]),
    .dn_bcredit     (dn_bcredit[3]),
    .dn_cmd         (dn_cmd[3]),
    .dn_wfield      (dn_wfield[3]),
    .dn_rsp_valid   (dn_rsp_valid[3]),
    .dn_rsp_id      (dn_rsp_id[3]),
    .dn_rsp_resp    (dn_rsp_resp[3]),
    .dn_rsp_data    (dn_rsp_data[3]),
    .dn_b_valid     (dn_b_valid[3]),
    .dn_b_id        (dn_b_id[3]),
    .dn_b_resp      (dn_b_resp[3]),
    .dn_req_credit  (dn_req_credit[3]),
    .dn_rd_credit   (dn_rd_credit[3]),
    .dn_wr_credit   (dn_wr_credit[3]),
    .dn_pc_ready    (dn_pc_ready[3]),
    .up_cmd         (up_cmd[3]),
    .up_wfield      (up_wfield[3]),
    .up_rsp_valid   (up_rsp_valid[3]),
    .up_rsp_id      (up_rsp_id[3]),
    .up_rsp_resp    (up_rsp_resp[3]),
    .up_rsp_data    (up_rsp_data[3]),
    .up_b_valid     (up_b_valid[3]),
    .up_b_id        (up_b_id[3]),
    .up_b_resp      (up_b_resp[3]),
    .up_req_credit  (up_req_credit[3]),
    .up_rd_credit   (up_rd_credit[3]),
    .up_wr_credit   (up_wr_credit[3]),
    .up_pc_ready    (up_pc_ready[3])
  );

  // ring station and mbist
  mcp_top_ring u_top_ring (
    .ring_clk    (top_ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .in_data     (ring_in_data),
    .in_valid    (ring_in_valid),
    .out_data    (top_ring_out_data),
    .out_valid   (top_ring_out_valid),
    .clk         (top_clk),
    .rst_n       (unit_rst_n[7]),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass),
    .mbist_fail  (mbist_fail)
  );

  mcp_mbist #(
    .N         (5),
    .ADDR_BITS ({5{8'd8}})
  ) u_mbist (
    .clk       (top_clk),
    .rst_n     (unit_rst_n[7]),
    .en        (mbist_en_q),
    .start     (mbist_start),
    // verilator lint_off PINCONNECTEMPTY
    .busy      (),
    // verilator lint_on PINCONNECTEMPTY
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

  // scan chains are stitched after synthesis
  assign scan_out[7:0] = 8'd0;

endmodule
