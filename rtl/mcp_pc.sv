module mcp_pc
  import mcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   g,
  input  logic         hop,
  input  logic [2:0]   tx_phase,
  input  logic         link_up,
  input  logic [7:0]   link_latency,
  input  logic [7:0]   rd_return,
  input  logic         settings_ok,

  input  logic         req_valid,
  input  logic [36:0]  req,
  input  logic [511:0] wdata,
  input  logic         rflit_slot,
  input  logic         rflit_valid,
  input  logic [2:0]   rflit_g,
  input  logic [511:0] rflit_data,

  output logic [23:0]  cmd,
  output logic         ready,
  output logic         req_credit,
  output logic         rd_credit,
  output logic         wr_credit,

  output logic         field_valid,
  output logic [318:0] field,

  output logic         rsp_valid,
  output logic [7:0]   rsp_id,
  output logic [1:0]   rsp_resp,
  output logic [511:0] rsp_data,
  input  logic         rsp_take,

  output logic         b_valid,
  output logic [7:0]   b_id,
  output logic [1:0]   b_resp,
  input  logic         b_take,

  input  logic [3:0]   bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [3:0]   bist_fail
);

  req_t        request;
  logic        ins_valid;
  logic        ins_read;
  logic        ins_write;
  logic [5:0]  ins_tag;
  logic [5:0]  slot_tag;
  logic [4:0]  ins_line;
  logic        turn;
  logic        rflit_mine;

  logic        rd_issue;
  logic        wr_issue;
  logic [5:0]  issue_tag;
  logic [4:0]  issue_wline;
  logic [4:0]  issue_cidx;
  logic        wbclr;
  logic        err_valid;
  logic        err_write;
  logic [5:0]  err_tag;
  logic [4:0]  err_wline;
  logic        wsent_valid;
  logic [4:0]  wsent_wline;
  logic [4:0]  wsent_cidx;

  logic        shadow_re;
  logic [5:0]  shadow_raddr;
  logic        shadow_we0;
  logic        shadow_we1;
  logic [5:0]  shadow_waddr;
  logic [63:0] shadow_wdata0;
  logic [63:0] shadow_wdata1;
  logic [63:0] shadow_rdata0;
  logic [63:0] shadow_rdata1;

  // requests of this pseudo-channel
  assign request = req;
  assign ins_valid = req_valid && request.g == g;
  assign ins_read = ins_valid && !request.write;
  assign ins_write = ins_valid && request.write;
  assign ins_tag = request.write ? {1'b0, ins_line} : slot_tag;

  assign turn = tx_phase == g;
  assign rflit_mine = rflit_slot && rflit_g == g;

  mcp_pc_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .g             (g),
    .tx_phase      (tx_phase),
    .link_up       (link_up),
    .link_latency  (link_latency),
    .rd_return     (rd_return),
    .settings_ok   (settings_ok),
    .ins_valid     (ins_valid),
    .ins_write     (request.write),
    .ins_bank      (request.bank),
    .ins_row       (request.row),
    .ins_col       (request.col),
    .ins_tag       (ins_tag),
    .ins_wline     (ins_line),
    .wsent_valid   (wsent_valid),
    .wsent_wline   (wsent_wline),
    .wsent_cidx    (wsent_cidx),
    .cmd           (cmd),
    .rd_issue      (rd_issue),
    .wr_issue      (wr_issue),
    .issue_tag     (issue_tag),
    .issue_wline   (issue_wline),
    .issue_cidx    (issue_cidx),
    .wbclr         (wbclr),
    .err_valid     (err_valid),
    .err_write     (err_write),
    .err_tag       (err_tag),
    .err_wline     (err_wline),
    .req_credit    (req_credit),
    .ready         (ready),
    .shadow_re     (shadow_re),
    .shadow_raddr  (shadow_raddr),
    .shadow_we0    (shadow_we0),
    .shadow_we1    (shadow_we1),
    .shadow_waddr  (shadow_waddr),
    .shadow_wdata0 (shadow_wdata0),
    .shadow_wdata1 (shadow_wdata1),
    .shadow_rdata0 (shadow_rdata0),
    .shadow_rdata1 (shadow_rdata1)
  );

  // bank shadow, open rows and last command times
  mcp_rf_64x64 u_shadow0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .we        (shadow_we0),
    .waddr     (shadow_waddr),
    .wdata     (shadow_wdata0),
    .re        (shadow_re),
    .raddr     (shadow_raddr),
    .rdata     (shadow_rdata0),
    .bist_sel  (bist_sel[0]),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .bist_fail (bist_fail[0])
  );

  mcp_rf_64x64 u_shadow1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .we        (shadow_we1),
    .waddr     (shadow_waddr),
    .wdata     (shadow_wdata1),
    .re        (shadow_re),
    .raddr     (shadow_raddr),
    .rdata     (shadow_rdata1),
    .bist_sel  (bist_sel[1]),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .bist_fail (bist_fail[1])
  );

  mcp_pc_slots u_slots (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hop         (hop),
    .link_up     (link_up),
    .rd_return   (rd_return),
    .ins_valid   (ins_read),
    .ins_id      (request.id),
    .ins_tag     (slot_tag),
    .rd_issue    (rd_issue),
    .issue_tag   (issue_tag),
    .drop_valid  (err_valid && !err_write),
    .drop_tag    (err_tag),
    .rflit_mine  (rflit_mine),
    .rflit_valid (rflit_valid),
    .rflit_data  (rflit_data),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_resp    (rsp_resp),
    .rsp_data    (rsp_data),
    .rsp_take    (rsp_take),
    .rd_credit   (rd_credit),
    .bist_sel    (bist_sel[2]),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[2])
  );

  mcp_pc_wstore u_wstore (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .hop         (hop),
    .link_up     (link_up),
    .link_latency (link_latency),
    .pc_ready    (ready),
    .ins_valid   (ins_write),
    .ins_id      (request.id),
    .ins_data    (wdata),
    .ins_line    (ins_line),
    .wr_issue    (wr_issue),
    .issue_line  (issue_wline),
    .issue_cidx  (issue_cidx),
    .drop_valid  (err_valid && err_write),
    .drop_line   (err_wline),
    .wbclr       (wbclr),
    .turn        (turn),
    .field_valid (field_valid),
    .field       (field),
    .wsent_valid (wsent_valid),
    .wsent_line  (wsent_wline),
    .wsent_cidx  (wsent_cidx),
    .b_valid     (b_valid),
    .b_id        (b_id),
    .b_resp      (b_resp),
    .b_take      (b_take),
    .wr_credit   (wr_credit),
    .bist_sel    (bist_sel[3]),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr[5:0]),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[3])
  );

endmodule
