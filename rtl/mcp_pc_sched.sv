module mcp_pc_sched
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        g,
  input  logic [2:0]        tx_phase,
  input  logic              link_up,
  input  logic [7:0]        link_latency,
  // only the read return modulo 8 matters to the scheduler
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        rd_return,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              settings_ok,

  input  logic              ins_valid,
  input  logic              ins_write,
  input  logic [BANK_W-1:0] ins_bank,
  input  logic [ROW_W-1:0]  ins_row,
  input  logic [COL_W-1:0]  ins_col,
  input  logic [5:0]        ins_tag,
  input  logic [4:0]        ins_wline,

  input  logic              wsent_valid,
  input  logic [4:0]        wsent_wline,
  input  logic [4:0]        wsent_cidx,

  output logic [SLOT_W-1:0] cmd,
  output logic              rd_issue,
  output logic              wr_issue,
  output logic [5:0]        issue_tag,
  output logic [4:0]        issue_wline,
  output logic [4:0]        issue_cidx,
  output logic              wbclr,

  output logic              err_valid,
  output logic              err_write,
  output logic [5:0]        err_tag,
  output logic [4:0]        err_wline,

  output logic              req_credit,
  output logic              ready,

  output logic              shadow_re,
  output logic [BANK_W-1:0] shadow_raddr,
  output logic              shadow_we0,
  output logic              shadow_we1,
  output logic [BANK_W-1:0] shadow_waddr,
  output logic [63:0]       shadow_wdata0,
  output logic [63:0]       shadow_wdata1,
  input  logic [63:0]       shadow_rdata0,
  input  logic [63:0]       shadow_rdata1
);

  // 256 cycles is above the longest wait that a refresh causes (tRFCpb plus a precharge and an
  // activate), so only a stream of younger row hits makes a request reach it. Ages count in ticks of
  // 128 cycles, so a request turns aged 129 to 256 cycles after its insert.
  localparam int AGE_LIMIT = 256;
  localparam int AGE_STEP = 128;
  localparam int AGE_TICKS = AGE_LIMIT / AGE_STEP;

  logic hop;

  assign hop = g[2:1] == 2'd0 || g[2:1] == 2'd3;

  // start-up
  logic              running;
  logic              time_load;
  logic              drain_en;
  logic              init_we;
  logic [BANK_W-1:0] init_addr;
  logic              start_wbclr;
  logic              start_prea;
  logic              live_any;

  mcp_pc_startup u_startup (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_up      (link_up),
    .settings_ok  (settings_ok),
    .link_latency (link_latency),
    .hop          (hop),
    .live_any     (live_any),
    .running      (running),
    .time_load    (time_load),
    .drain_en     (drain_en),
    .init_we      (init_we),
    .init_addr    (init_addr),
    .start_wbclr  (start_wbclr),
    .start_prea   (start_prea)
  );

  // refresh timer
  logic              refresh_due;
  logic [BANK_W-1:0] refresh_bank;
  logic              refpb_issued;

  // age ticks
  logic [$clog2(AGE_STEP)-1:0] age_count;
  logic                        age_tick;

  assign age_tick = age_count == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_count <= '0;
    end else begin
      age_count <= age_count + 1'b1;
    end
  end

  // window
  logic              ins_picked;
  logic [BANK_W-1:0] new_bank;
  logic              new_open;
  logic              issued_valid;
  logic [2:0]        issued_op;
  logic [BANK_W-1:0] issued_bank;
  logic [ROW_W-1:0]  issued_row;
  logic [COL_W-1:0]  issued_col;
  logic              hits_left;
  logic [3:0]        act_hint;
  logic [3:0]        rd_hint;
  logic [3:0]        wr_hint;
  logic              act_busy;
  logic              column_busy;
  logic              candidate_valid;
  logic [BANK_W-1:0] candidate_bank;
  logic [1:0]        candidate_kind;
  logic              candidate_picked;
  logic              read_write;
  logic [ROW_W-1:0]  read_row;
  logic [COL_W-1:0]  read_col;
  logic [5:0]        read_tag;
  logic [4:0]        read_cidx;
  logic              read_wready;
  logic              read_aged;
  logic              read_oldest;
  logic              read_blocked;
  logic              result_valid;
  logic              result_open;
  logic              result_row_hit;
  logic              result_done;
  logic [3:0]        result_sleep;
  logic              sleep_valid;
  logic [1:0]        sleep_source;
  logic [BANK_W-1:0] sleep_bank;
  logic [3:0]        sleep_value;
  logic              aged_block;
  logic [BANK_W-1:0] aged_bank;
  logic              drain_valid;
  logic              freed;

  mcp_pc_window #(
    .AGE_TICKS (AGE_TICKS)
  ) u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ins_valid    (ins_valid),
    .ins_write    (ins_write),
    .ins_bank     (ins_bank),
    .ins_row      (ins_row),
    .ins_col      (ins_col),
    .ins_tag      (ins_tag),
    .ins_wline    (ins_wline),
    .ins_picked   (ins_picked),
    .new_bank     (new_bank),
    .new_open     (new_open),
    .wsent_valid  (wsent_valid),
    .wsent_wline  (wsent_wline),
    .wsent_cidx   (wsent_cidx),
    .issued_valid     (issued_valid),
    .issued_op        (issued_op),
    .issued_bank      (issued_bank),
    .issued_row       (issued_row),
    .issued_col       (issued_col),
    .hits_left (hits_left),
    .act_hint     (act_hint),
    .rd_hint      (rd_hint),
    .wr_hint      (wr_hint),
    .act_busy     (act_busy),
    .column_busy  (column_busy),
    .age_tick     (age_tick),
    .candidate_valid   (candidate_valid),
    .candidate_bank    (candidate_bank),
    .candidate_kind    (candidate_kind),
    .candidate_picked  (candidate_picked),
    .read_write      (read_write),
    .read_row        (read_row),
    .read_col        (read_col),
    .read_tag        (read_tag),
    .read_cidx       (read_cidx),
    .read_wready     (read_wready),
    .read_aged       (read_aged),
    .read_oldest     (read_oldest),
    .read_blocked    (read_blocked),
    .result_valid     (result_valid),
    .result_open      (result_open),
    .result_row_hit   (result_row_hit),
    .result_done      (result_done),
    .result_sleep     (result_sleep),
    .sleep_valid  (sleep_valid && sleep_source == 2'd0),
    .sleep_value  (sleep_value),
    .aged_block   (aged_block),
    .aged_bank    (aged_bank),
    .drain_en     (drain_en),
    .drain_valid  (drain_valid),
    .freed        (freed),
    .live_any     (live_any)
  );

  // pick and shadow read
  logic              read_valid;
  logic [1:0]        read_source;
  logic [BANK_W-1:0] read_bank;
  logic [1:0]        read_kind;
  logic [BANKS-1:0]  idle_banks;

  mcp_pc_pick u_pick (
    .clk          (clk),
    .rst_n        (rst_n),
    .running      (running),
    .candidate_valid   (candidate_valid),
    .candidate_bank    (candidate_bank),
    .candidate_kind    (candidate_kind),
    .candidate_picked  (candidate_picked),
    .ins_valid    (ins_valid),
    .ins_bank     (ins_bank),
    .ins_picked   (ins_picked),
    .refresh_due      (refresh_due),
    .refresh_bank     (refresh_bank),
    .idle_banks   (idle_banks),
    .sleep_valid  (sleep_valid),
    .sleep_source (sleep_source),
    .sleep_bank   (sleep_bank),
    .sleep_value  (sleep_value),
    .shadow_re    (shadow_re),
    .shadow_raddr (shadow_raddr),
    .read_valid      (read_valid),
    .read_source     (read_source),
    .read_bank       (read_bank),
    .read_kind       (read_kind),
    .act_busy     (act_busy),
    .column_busy  (column_busy)
  );

  // check and issue
  mcp_pc_check u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .g             (g),
    .hop           (hop),
    .tx_phase      (tx_phase),
    .link_up       (link_up),
    .link_latency  (link_latency),
    .rd_return     (rd_return[2:0]),
    .running       (running),
    .time_load     (time_load),
    .start_wbclr   (start_wbclr),
    .start_prea    (start_prea),
    .init_we       (init_we),
    .init_addr     (init_addr),
    .read_valid       (read_valid),
    .read_source      (read_source),
    .read_write       (read_write),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_col         (read_col),
    .read_tag         (read_tag),
    .read_cidx        (read_cidx),
    .read_wready      (read_wready),
    .read_aged        (read_aged),
    .read_oldest      (read_oldest),
    .read_kind        (read_kind),
    .read_blocked     (read_blocked),
    .shadow_rdata0 (shadow_rdata0),
    .shadow_rdata1 (shadow_rdata1),
    .shadow_we0    (shadow_we0),
    .shadow_we1    (shadow_we1),
    .shadow_waddr  (shadow_waddr),
    .shadow_wdata0 (shadow_wdata0),
    .shadow_wdata1 (shadow_wdata1),
    .aged_block    (aged_block),
    .aged_bank     (aged_bank),
    .refresh_due       (refresh_due),
    .refresh_bank      (refresh_bank),
    .new_bank      (new_bank),
    .new_open      (new_open),
    .idle_banks    (idle_banks),
    .issued_valid      (issued_valid),
    .issued_op         (issued_op),
    .issued_bank       (issued_bank),
    .issued_row        (issued_row),
    .issued_col        (issued_col),
    .hits_left  (hits_left),
    .result_valid      (result_valid),
    .result_open       (result_open),
    .result_row_hit    (result_row_hit),
    .result_done       (result_done),
    .result_sleep      (result_sleep),
    .sleep_valid   (sleep_valid),
    .sleep_source  (sleep_source),
    .sleep_bank    (sleep_bank),
    .sleep_value   (sleep_value),
    .act_hint      (act_hint),
    .rd_hint       (rd_hint),
    .wr_hint       (wr_hint),
    .cmd           (cmd),
    .rd_issue      (rd_issue),
    .wr_issue      (wr_issue),
    .issue_tag     (issue_tag),
    .issue_wline   (issue_wline),
    .issue_cidx    (issue_cidx),
    .wbclr         (wbclr)
  );

  // refresh
  assign refpb_issued = issued_valid && issued_op == OP_REFPB;

  mcp_pc_refresh u_refresh (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tx_phase     (tx_phase),
    .link_up      (link_up),
    .running      (running),
    .refpb_issued (refpb_issued),
    .due          (refresh_due),
    .bank         (refresh_bank)
  );

  // a dropped request leaves through the read stage one cycle after its selection
  logic drain_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read <= 1'b0;
      err_valid <= 1'b0;
      req_credit <= 1'b0;
      ready <= 1'b0;
    end else begin
      drain_read <= drain_valid;
      err_valid <= drain_read;
      req_credit <= freed;
      ready <= running && link_up;
    end
  end

  always_ff @(posedge clk) begin
    err_write <= read_write;
    err_tag <= read_tag;
    err_wline <= read_tag[4:0];
  end

endmodule
