module mcp_pc_wstore
  import mcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hop,
  input  logic         link_up,
  input  logic [7:0]   link_latency,
  input  logic         pc_ready,

  input  logic         ins_valid,
  input  logic [7:0]   ins_id,
  input  logic [511:0] ins_data,
  output logic [4:0]   ins_line,

  input  logic         wr_issue,
  input  logic [4:0]   issue_line,
  input  logic [4:0]   issue_cidx,
  input  logic         drop_valid,
  input  logic [4:0]   drop_line,
  input  logic         wbclr,

  input  logic         turn,
  output logic         field_valid,
  output logic [318:0] field,

  output logic         wsent_valid,
  output logic [4:0]   wsent_line,
  output logic [4:0]   wsent_cidx,

  output logic         b_valid,
  output logic [7:0]   b_id,
  output logic [1:0]   b_resp,
  input  logic         b_take,
  output logic         wr_credit,

  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  localparam int LINES = WSTORE_LINES;
  localparam int WORD_W = 256;
  localparam int ACC_W = FIELD_DATA_W + WORD_W;
  localparam logic [9:0] FIELD_BITS = 10'(FIELD_DATA_W);
  localparam logic [9:0] LINE_BITS = 10'd512;
  localparam int FREE_DELAY = T_WL + T_BURST;
  localparam int SHIFT_COPIES = 2;
  localparam int SLICE_W = (ACC_W + SHIFT_COPIES - 1) / SHIFT_COPIES;

  // store pointers carry a wrap bit
  logic [5:0]        alloc;
  logic [5:0]        written;
  logic [5:0]        launch;
  logic [5:0]        bhead;
  logic [5:0]        alloc_next;
  logic [5:0]        avail_count;
  logic              avail;

  logic [ID_W-1:0]   line_id [LINES];
  logic [LINES-1:0]  line_done;
  logic [LINES-1:0]  line_err;
  logic [LINES-1:0]  line_sent;

  logic [8:0]        now;
  logic [8:0]        arrival_delay;
  logic [8:0]        sent_time [LINES];
  logic [LINES-1:0]  arrived;

  logic              hi_pending;
  logic [4:0]        hi_line;
  logic              hi_clk;
  logic [WORD_W-1:0] hi_data;

  logic [CBUF_ENTRIES-1:0] cfree;
  logic [4:0]        fill;
  logic              release_valid [FREE_DELAY];
  logic [4:0]        release_cidx [FREE_DELAY];

  logic              fetch_hi;
  logic [4:0]        fetch_line;
  logic              join_ok;
  logic              skip;
  logic              room;
  logic              read_go;
  logic              read_q;
  logic              read_join_q;
  logic [4:0]        read_line_q;
  logic [4:0]        read_cidx_q;

  logic [ACC_W-1:0]  acc;
  logic [ACC_W-1:0]  acc_next;
  logic [ACC_W-1:0]  joined;
  logic [ACC_W-1:0]  word_shifted;
  logic              acc_load;
  logic              acc_clk;
  logic [9:0]        count;
  logic              head_valid;
  logic [4:0]        head_line;
  logic [4:0]        head_cidx;
  logic [9:0]        head_left;
  logic              second_valid;
  logic [4:0]        second_line;
  logic [4:0]        second_cidx;
  logic [9:0]        count_sent;
  logic              head_valid_sent;
  logic [4:0]        head_line_sent;
  logic [4:0]        head_cidx_sent;
  logic [9:0]        head_left_sent;
  logic              second_valid_sent;
  logic [4:0]        second_line_sent;
  logic [4:0]        second_cidx_sent;
  logic [9:0]        count_next;
  logic              head_valid_next;
  logic [4:0]        head_line_next;
  logic [4:0]        head_cidx_next;
  logic [9:0]        head_left_next;
  logic              second_valid_next;
  logic [4:0]        second_line_next;
  logic [4:0]        second_cidx_next;
  logic              full;
  logic              head_ends;
  logic              send;
  logic              next_line;
  logic [8:0]        shift [SHIFT_COPIES];
  logic              flush;

  logic              macro_ce;
  logic              macro_we;
  logic [5:0]        macro_addr;
  logic [WORD_W-1:0] macro_wdata;
  logic [WORD_W-1:0] macro_rdata;

  assign ins_line = alloc[4:0];
  assign alloc_next = alloc + 6'(ins_valid);
  assign flush = !link_up;

  // WR arrival at the device. d2d_link_up reaches the partition one cycle after the inbound flits,
  // so the delay is LINK_LATENCY + 2 x (2 + hop) plus one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 9'd0;
      arrival_delay <= 9'd0;
    end else begin
      now <= now + 9'd1;
      arrival_delay <= {1'b0, link_latency} + 9'd5 + {7'd0, hop, 1'b0};
    end
  end

  for (genvar i = 0; i < LINES; i++) begin : g_arrival
    assign arrived[i] = line_sent[i] && now - sent_time[i] >= arrival_delay;
  end

  always_ff @(posedge clk) begin
    if (wr_issue) begin
      sent_time[issue_line] <= now;
    end
  end

  // line state and write responses in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc <= 6'd0;
      bhead <= 6'd0;
      line_done <= '0;
      line_err <= '0;
      line_sent <= '0;
      b_valid <= 1'b0;
      b_id <= '0;
      b_resp <= RESP_OKAY;
      wr_credit <= 1'b0;
    end else begin
      alloc <= alloc_next;
      wr_credit <= b_take;

      // a WR still on the link when it drops may be lost
      if (!link_up) begin
        line_done <= line_done | line_sent;
        line_err <= line_err | line_sent;
        line_sent <= '0;
      end else begin
        line_done <= line_done | arrived;
        line_sent <= line_sent & ~arrived;
      end

      if (ins_valid) begin
        line_done[alloc[4:0]] <= 1'b0;
        line_err[alloc[4:0]] <= 1'b0;
      end
      if (wr_issue && link_up) begin
        line_sent[issue_line] <= 1'b1;
      end
      if (wr_issue && !link_up) begin
        line_done[issue_line] <= 1'b1;
        line_err[issue_line] <= 1'b1;
      end
      if (drop_valid) begin
        line_done[drop_line] <= 1'b1;
        line_err[drop_line] <= 1'b1;
      end
      if (b_take) begin
        b_valid <= 1'b0;
        bhead <= bhead + 6'd1;
      end else if (!b_valid && bhead != alloc && line_done[bhead[4:0]]) begin
        b_valid <= 1'b1;
        b_id <= line_id[bhead[4:0]];
        b_resp <= line_err[bhead[4:0]] ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ins_valid) begin
      line_id[alloc[4:0]] <= ins_id;
    end
  end

  // word 0 goes to the macro at once, word 1 in the next cycle
  mcp_icg u_hi_icg (
    .clk     (clk),
    .en      (ins_valid),
    .test_en (scan_en),
    .gclk    (hi_clk)
  );

  always_ff @(posedge hi_clk) begin
    hi_data <= ins_data[511:256];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hi_pending <= 1'b0;
      hi_line <= 5'd0;
      written <= 6'd0;
    end else begin
      hi_pending <= ins_valid;
      hi_line <= alloc[4:0];
      written <= written + 6'(hi_pending);
    end
  end

  // chiplet entries are filled in order. An entry is free again T_WL + T_BURST cycles after the WR that empties
  // it leaves the command register, and the fetch pipeline adds at least four cycles before new data reaches a field.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < FREE_DELAY; i++) begin
        release_valid[i] <= 1'b0;
        release_cidx[i] <= 5'd0;
      end
    end else begin
      release_valid[0] <= wr_issue;
      release_cidx[0] <= issue_cidx;
      for (int i = 1; i < FREE_DELAY; i++) begin
        release_valid[i] <= release_valid[i - 1];
        release_cidx[i] <= release_cidx[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || wbclr) begin
      cfree <= '1;
      fill <= 5'd0;
    end else begin
      if (release_valid[FREE_DELAY - 1]) begin
        cfree[release_cidx[FREE_DELAY - 1]] <= 1'b1;
      end
      if (read_go && !fetch_hi) begin
        cfree[fill] <= 1'b0;
        fill <= fill + 5'd1;
      end
    end
  end

  // fetch one store word every other cycle for the field stream
  assign avail_count = written - launch;
  assign avail = avail_count != 6'd0 && (!avail_count[5] || avail_count[4:0] == 5'd0);
  assign room = count <= FIELD_BITS;
  assign join_ok = avail && cfree[fill] && !second_valid;
  assign read_go = pc_ready && !read_q && room && !ins_valid && !hi_pending && (fetch_hi || join_ok) && !skip;

  // nothing leaves before start-up has cleared the chiplet buffer, and a line dropped with an error is passed over
  assign skip = !fetch_hi && avail && line_done[launch[4:0]] && line_err[launch[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 6'd0;
      fetch_hi <= 1'b0;
      fetch_line <= 5'd0;
      read_q <= 1'b0;
      read_join_q <= 1'b0;
      read_line_q <= 5'd0;
      read_cidx_q <= 5'd0;
    end else if (flush) begin
      launch <= alloc_next;
      fetch_hi <= 1'b0;
      read_q <= 1'b0;
    end else begin
      read_q <= read_go;
      if (skip) begin
        launch <= launch + 6'd1;
      end
      if (read_go) begin
        read_join_q <= !fetch_hi;
        if (fetch_hi) begin
          fetch_hi <= 1'b0;
          read_line_q <= fetch_line;
        end else begin
          launch <= launch + 6'd1;
          fetch_hi <= 1'b1;
          fetch_line <= launch[4:0];
          read_line_q <= launch[4:0];
          read_cidx_q <= fill;
        end
      end
    end
  end

  // field of the own turn, read from the stream registers with its conditions registered a cycle ahead
  assign field_valid = turn && send;
  assign field = {next_line, acc[FIELD_DATA_W-1:0]};

  // a fetched word joins the stream in the cycle that it leaves the macro, behind the bits already held.
  // count is always even, so the shift takes count[9:1]. Two copies of it keep the select fanout down.
  for (genvar k = 0; k < SHIFT_COPIES; k++) begin : g_slice
    localparam int LOW = k * SLICE_W;
    localparam int HIGH = (k + 1) * SLICE_W > ACC_W ? ACC_W : (k + 1) * SLICE_W;

    // each copy feeds only its own slice of the shifter
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ACC_W-1:0] shifted;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted = {{FIELD_DATA_W{1'b0}}, macro_rdata} << {shift[k], 1'b0};
    assign word_shifted[HIGH-1:LOW] = shifted[HIGH-1:LOW];
  end

  assign joined = read_q ? acc | word_shifted : acc;

  // a field that is not full ends the stream data, so a word fetched with it starts at bit 0
  always_comb begin
    acc_next = joined;
    if (flush) begin
      acc_next = '0;
    end else if (field_valid && full) begin
      acc_next = {{FIELD_DATA_W{1'b0}}, joined[ACC_W-1:FIELD_DATA_W]};
    end else if (field_valid) begin
      acc_next = read_q ? {{FIELD_DATA_W{1'b0}}, macro_rdata} : '0;
    end
  end

  assign acc_load = flush || field_valid || read_q || !rst_n;

  mcp_icg u_acc_icg (
    .clk     (clk),
    .en      (acc_load),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_next;
    end
  end

  // stream state: the field of the turn goes out first, then the fetched word comes in
  always_comb begin
    count_sent = count;
    head_valid_sent = head_valid;
    head_line_sent = head_line;
    head_cidx_sent = head_cidx;
    head_left_sent = head_left;
    second_valid_sent = second_valid;
    second_line_sent = second_line;
    second_cidx_sent = second_cidx;
    if (flush) begin
      count_sent = 10'd0;
      head_valid_sent = 1'b0;
      second_valid_sent = 1'b0;
    end else if (field_valid) begin
      count_sent = full ? count - FIELD_BITS : 10'd0;
      if (!head_ends) begin
        head_left_sent = head_left - FIELD_BITS;
      end else begin
        head_valid_sent = second_valid;
        head_line_sent = second_line;
        head_cidx_sent = second_cidx;
        head_left_sent = head_left + LINE_BITS - FIELD_BITS;
        second_valid_sent = 1'b0;
      end
    end
  end

  always_comb begin
    count_next = count_sent + (read_q && !flush ? 10'(WORD_W) : 10'd0);
    head_valid_next = head_valid_sent;
    head_line_next = head_line_sent;
    head_cidx_next = head_cidx_sent;
    head_left_next = head_left_sent;
    second_valid_next = second_valid_sent;
    second_line_next = second_line_sent;
    second_cidx_next = second_cidx_sent;
    if (read_q && !flush && read_join_q && !head_valid_sent) begin
      head_valid_next = 1'b1;
      head_line_next = read_line_q;
      head_cidx_next = read_cidx_q;
      head_left_next = LINE_BITS;
    end else if (read_q && !flush && read_join_q) begin
      second_valid_next = 1'b1;
      second_line_next = read_line_q;
      second_cidx_next = read_cidx_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 10'd0;
      head_valid <= 1'b0;
      head_line <= 5'd0;
      head_cidx <= 5'd0;
      head_left <= 10'd0;
      second_valid <= 1'b0;
      second_line <= 5'd0;
      second_cidx <= 5'd0;
      full <= 1'b0;
      head_ends <= 1'b0;
      send <= 1'b0;
      next_line <= 1'b0;
      for (int k = 0; k < SHIFT_COPIES; k++) begin
        shift[k] <= 9'd0;
      end
    end else begin
      count <= count_next;
      head_valid <= head_valid_next;
      head_line <= head_line_next;
      head_cidx <= head_cidx_next;
      head_left <= head_left_next;
      second_valid <= second_valid_next;
      second_line <= second_line_next;
      second_cidx <= second_cidx_next;
      full <= count_next >= FIELD_BITS;
      head_ends <= head_left_next <= FIELD_BITS;
      send <= head_valid_next && (count_next >= FIELD_BITS || (head_left_next <= FIELD_BITS && count_next == head_left_next));
      next_line <= count_next >= FIELD_BITS && head_left_next < FIELD_BITS;
      for (int k = 0; k < SHIFT_COPIES; k++) begin
        shift[k] <= count_next[9:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wsent_valid <= 1'b0;
      wsent_line <= 5'd0;
      wsent_cidx <= 5'd0;
    end else begin
      wsent_valid <= field_valid && head_ends;
      wsent_line <= head_line;
      wsent_cidx <= head_cidx;
    end
  end

  // simulation check of the write spacing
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && ins_valid) begin
      assert (!hi_pending) else $error("write store: writes to one pseudo-channel in consecutive cycles");
    end
  end
`endif

  // store macro, insert writes before field reads
  assign macro_ce = ins_valid || hi_pending || read_go;
  assign macro_we = ins_valid || hi_pending;
  assign macro_wdata = ins_valid ? ins_data[255:0] : hi_data;

  always_comb begin
    if (ins_valid) begin
      macro_addr = {alloc[4:0], 1'b0};
    end else if (hi_pending) begin
      macro_addr = {hi_line, 1'b1};
    end else if (fetch_hi) begin
      macro_addr = {fetch_line, 1'b1};
    end else begin
      macro_addr = {launch[4:0], 1'b0};
    end
  end

  mcp_sram_64x256 u_macro (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata),
    .bist_sel  (bist_sel),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

endmodule
