module mcp_ingress
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              mbist_en,

  input  logic              rd_valid,
  input  logic [REQ_W-1:0]  rd_req,
  input  logic              rd_to_err,
  input  logic              rd_id_ok,
  output logic              rd_pop,
  input  logic              wr_valid,
  input  logic [REQ_W-1:0]  wr_req,
  input  logic              wr_to_err,
  input  logic              wr_id_ok,
  input  logic [DATA_W-1:0] wr_data,
  output logic              wr_pop,

  output logic [3:0]        rd_inc_dest,
  output logic [3:0]        wr_inc_dest,

  input  logic              err_rd_space,
  output logic              err_rd_push,
  input  logic              err_wr_space,
  output logic              err_wr_push,

  input  logic [PCS-1:0]    req_credit,
  input  logic [PCS-1:0]    rd_credit,
  input  logic [PCS-1:0]    wr_credit,
  input  logic [PCS-1:0]    pc_ready,

  output logic              load_valid [2],
  output logic [REQ_W-1:0]  load_req [2],
  output logic [DATA_W-1:0] load_wdata [2],
  output logic              load_wdata_en [2],

  input  logic              park_save,
  input  logic [3:0]        park_save_slot,
  input  logic [REQ_W-1:0]  park_save_req,
  input  logic [DATA_W-1:0] park_save_data,
  input  logic              park_save_possible,
  output logic              park_save_allow,
  input  logic              park_reload_req,
  input  logic [3:0]        park_reload_slot,
  output logic              park_reload_go,
  output logic [DATA_W-1:0] park_reload_data,
  output logic [REQ_W-1:0]  park_reload_head,

  input  logic [4:0]        bist_sel,
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  output logic [4:0]        bist_fail
);

  localparam int REGION_ENTRIES = 56;
  localparam logic [3:0] DEST_ERR = 4'd8;

  req_t               rd_head;
  req_t               wr_head;

  // region state
  logic [5:0]         head_ptr [CHANNELS];
  logic [5:0]         tail_ptr [CHANNELS];
  logic [6:0]         count [CHANNELS];
  logic               entry_write [CHANNELS*64];
  logic               entry_p [CHANNELS*64];
  logic               entry_in_line [CHANNELS*64];
  logic               head_write [CHANNELS];
  logic               head_p [CHANNELS];
  logic               head_in_line [CHANNELS];
  logic               meta_pending;
  logic               meta_queue;
  logic [7:0]         meta_addr;
  logic               meta_write;
  req_t               meta_req;
  logic               meta_data_clk;
  logic [DATA_W-1:0]  meta_data;
  logic               meta_to_line;
  logic [7:0]         header_addr;
  logic [7:0]         line_addr;

  // credits per pseudo-channel
  logic [5:0]         window_credits [PCS];
  logic [6:0]         slot_credits [PCS];
  logic [5:0]         store_credits [PCS];

  // queue dispatch
  logic [CHANNELS-1:0] dispatch_request;
  logic [1:0]         dispatch_turn;
  logic               next_any;
  logic [1:0]         next_chan;
  logic               candidate;
  logic [1:0]         candidate_chan;
  logic               candidate_write;
  logic               candidate_in_line;
  logic               candidate_need_header;
  logic               candidate_need_line;
  logic [2:0]         candidate_g;
  logic               pending_write;
  logic               dispatch_go;
  logic               pending;
  logic               pending_side;
  logic               pending_in_line;
  logic               dispatch_blocked;
  // verilator lint_off UNUSEDSIGNAL
  req_t               pending_req;
  // verilator lint_on UNUSEDSIGNAL

  // request heads
  logic [3:0]         rd_dest;
  logic [1:0]         rd_chan;
  logic               rd_side;
  logic               rd_open_path;
  logic               rd_want_bypass;
  logic               rd_want_queue;
  logic               rd_err_go;
  logic               rd_bypass_win;
  logic               rd_bypass_go;
  logic               rd_queue_go;
  logic [7:0]         rd_queue_addr;
  logic [3:0]         wr_dest;
  logic [1:0]         wr_chan;
  logic               wr_side;
  logic               wr_open_path;
  logic               wr_want_bypass;
  logic               wr_want_queue;
  logic               wr_err_go;
  logic               wr_bypass_win;
  logic               wr_bypass_go;
  logic               wr_queue_go;
  logic [7:0]         wr_queue_addr;
  logic               bypass_conflict;
  logic               bypass_turn;
  logic [1:0]         side_busy;
  logic               last_write [2];
  logic [2:0]         last_write_g [2];
  logic               wr_spaced;

  // enqueue
  logic               enqueue_hold;
  logic               rd_enqueue;
  logic               wr_enqueue;
  logic               enqueue_turn;
  logic               queue_write;
  req_t               queue_req;
  logic [1:0]         queue_chan;
  logic [7:0]         queue_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]        header_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [DATA_W-1:0]  line_rdata;

  // each region owns 64 addresses, and its last 8 hold parked writes
  function automatic logic [7:0] park_addr(input logic [3:0] slot);
    return {slot[1:0], 3'b111, 1'b0, slot[3:2]};
  endfunction

  function automatic logic [5:0] next_ptr(input logic [5:0] ptr);
    return ptr == 6'(REGION_ENTRIES - 1) ? 6'd0 : ptr + 6'd1;
  endfunction

  // a pseudo-channel in start-up takes nothing, so its requests wait in the queue
  function automatic logic credit_ok(input logic ready, input logic [5:0] window, input logic [6:0] slots,
                                     input logic [5:0] store, input logic write);
    return ready && window != 6'd0 && (write ? store != 6'd0 : slots != 7'd0);
  endfunction

  assign rd_head = req_t'(rd_req);
  assign wr_head = req_t'(wr_req);

  // queue heads ready to leave
  // the choice is registered and used in the next cycle. it stays good because no other
  // request takes the credits of a pseudo-channel whose region holds entries, and the
  // region just read is left out for one cycle.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [7:0] addr;
      logic       hit;
      logic [2:0] g;

      addr = {c[1:0], head_ptr[c]};
      hit = meta_pending && meta_queue && meta_addr == addr;
      head_write[c] = hit ? meta_write : entry_write[addr];
      head_p[c] = hit ? meta_req.g[0] : entry_p[addr];
      head_in_line[c] = hit ? meta_to_line : entry_in_line[addr];
      g = {c[1:0], head_p[c]};
      dispatch_request[c] = count[c] != 7'd0 && !mbist_en &&
                            !(dispatch_go && candidate_chan == 2'(c)) &&
                            credit_ok(pc_ready[g], window_credits[g], slot_credits[g], store_credits[g], head_write[c]);
    end
  end

  always_comb begin
    next_any = 1'b0;
    next_chan = dispatch_turn;
    for (int k = CHANNELS - 1; k >= 0; k--) begin
      if (dispatch_request[2'(32'(dispatch_turn) + k)]) begin
        next_any = 1'b1;
        next_chan = 2'(32'(dispatch_turn) + k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 1'b0;
      dispatch_turn <= 2'd0;
    end else begin
      candidate <= next_any;
      if (next_any)
        dispatch_turn <= next_chan + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    candidate_chan <= next_chan;
    candidate_write <= head_write[next_chan];
    candidate_in_line <= head_in_line[next_chan];
    candidate_g <= {next_chan, head_p[next_chan]};
  end

  // read head
  assign rd_dest = rd_to_err ? DEST_ERR : {1'b0, rd_head.g};
  assign rd_chan = rd_head.g[2:1];
  assign rd_side = rd_head.g[2];
  assign rd_open_path = count[rd_chan] == 7'd0 &&
                        credit_ok(pc_ready[rd_head.g], window_credits[rd_head.g], slot_credits[rd_head.g],
                                  store_credits[rd_head.g], 1'b0);
  assign rd_want_bypass = rd_valid && !rd_to_err && rd_open_path;
  assign rd_want_queue = rd_valid && !rd_to_err && !rd_open_path &&
                         count[rd_chan] != 7'(REGION_ENTRIES) && !mbist_en;
  assign rd_err_go = rd_valid && rd_to_err && err_rd_space && rd_id_ok;

  // write head
  assign wr_dest = wr_to_err ? DEST_ERR : {1'b0, wr_head.g};
  assign wr_chan = wr_head.g[2:1];
  assign wr_side = wr_head.g[2];
  assign wr_open_path = count[wr_chan] == 7'd0 &&
                        credit_ok(pc_ready[wr_head.g], window_credits[wr_head.g], slot_credits[wr_head.g],
                                  store_credits[wr_head.g], 1'b1);
  assign wr_want_bypass = wr_valid && !wr_to_err && wr_open_path && wr_spaced;
  assign wr_want_queue = wr_valid && !wr_to_err && !wr_open_path &&
                         count[wr_chan] != 7'(REGION_ENTRIES) && !mbist_en;
  assign wr_err_go = wr_valid && wr_to_err && err_wr_space && wr_id_ok;

  // the bus and the macro port are granted before the id check, which comes last. a grant
  // to a request that must wait for its id goes unused for that cycle.

  // the write store of a partition takes a line in two cycles, so two writes to one
  // pseudo-channel leave at least two cycles apart. a dispatch never follows a dispatch or a
  // bypass of its own pseudo-channel, so only a bypass is checked here.
  assign wr_spaced = !(last_write[wr_side] && last_write_g[wr_side] == wr_head.g);

  for (genvar s = 0; s < 2; s++) begin : g_last_write
    // verilator lint_off UNUSEDSIGNAL
    req_t loaded;
    // verilator lint_on UNUSEDSIGNAL

    assign loaded = load_req[s];

    always_ff @(posedge clk) begin
      if (!rst_n)
        last_write[s] <= 1'b0;
      else
        last_write[s] <= load_valid[s] && loaded.write;
    end

    always_ff @(posedge clk) begin
      last_write_g[s] <= loaded.g;
    end
  end

  // chain request bus, one request per side and cycle
  // a line read from the queue in the previous cycle owns its side, which also keeps a
  // bypass from overtaking it into the same region.
  assign side_busy[0] = pending && !pending_side;
  assign side_busy[1] = pending && pending_side;
  assign bypass_conflict = rd_want_bypass && wr_want_bypass && rd_side == wr_side;
  assign rd_bypass_win = rd_want_bypass && !side_busy[rd_side] && !(bypass_conflict && bypass_turn);
  assign wr_bypass_win = wr_want_bypass && !side_busy[wr_side] && !(bypass_conflict && !bypass_turn);
  assign rd_bypass_go = rd_bypass_win && rd_id_ok;
  assign wr_bypass_go = wr_bypass_win && wr_id_ok;

  // dispatch and enqueue
  // a queued read keeps its header in the header queue or in the first ingress macro,
  // whichever the dispatch of the same cycle leaves free, so a read enqueue and a dispatch
  // can share a cycle. a queued write takes both macros, and a dispatch waits while the
  // deferred macro write holds a macro it needs. a parked write's read-back goes first, and
  // a write that parks takes the cycle of the deferred macro write, so it waits for a cycle
  // without an enqueue.
  assign park_reload_go = park_reload_req && !meta_pending && !mbist_en;
  assign park_save_allow = !queue_write && !mbist_en;
  assign park_reload_data = line_rdata;
  assign park_reload_head = header_rdata[REQ_W-1:0];

  assign candidate_need_header = candidate_write || !candidate_in_line;
  assign candidate_need_line = candidate_write || candidate_in_line;
  assign meta_to_line = !meta_write && candidate && !candidate_write && !candidate_in_line;
  assign dispatch_go = candidate && !park_reload_go && !(meta_pending && (meta_write || candidate_write));

  // one enqueue per cycle, reads and writes in turn. a blocked dispatch holds back the
  // enqueues for a cycle so that a stream of writes cannot keep it out.
  assign enqueue_hold = park_reload_go || dispatch_blocked;
  assign rd_enqueue = rd_want_queue && !enqueue_hold && !(wr_want_queue && enqueue_turn);
  assign wr_enqueue = wr_want_queue && !enqueue_hold && !(rd_want_queue && !enqueue_turn);
  assign rd_queue_go = rd_enqueue && rd_id_ok;
  assign wr_queue_go = wr_enqueue && wr_id_ok;
  assign queue_write = rd_queue_go || wr_queue_go;
  assign queue_req = rd_enqueue ? rd_head : wr_head;
  assign queue_chan = queue_req.g[2:1];
  assign rd_queue_addr = {rd_chan, tail_ptr[rd_chan]};
  assign wr_queue_addr = {wr_chan, tail_ptr[wr_chan]};
  assign queue_addr = rd_enqueue ? rd_queue_addr : wr_queue_addr;

  // pops, id tracker and error responder
  assign rd_pop = rd_bypass_go || rd_queue_go || rd_err_go;
  assign wr_pop = wr_bypass_go || wr_queue_go || wr_err_go;
  assign rd_inc_dest = rd_dest;
  assign wr_inc_dest = wr_dest;
  assign err_rd_push = rd_err_go;
  assign err_wr_push = wr_err_go;

  // chain start loads
  for (genvar s = 0; s < 2; s++) begin : g_load
    logic from_queue;

    assign from_queue = pending && pending_side == 1'(s);
    assign load_valid[s] = from_queue || (rd_bypass_go && rd_side == 1'(s)) || (wr_bypass_go && wr_side == 1'(s));
    assign load_req[s] = from_queue ? pending_req :
                         (rd_bypass_go && rd_side == 1'(s)) ? rd_req : wr_req;
    assign load_wdata[s] = from_queue ? line_rdata : wr_data;

    // the data register may also load for a write that fails its id check, which is
    // harmless and keeps the tracker off the clock gate enable.
    assign load_wdata_en[s] = (from_queue && pending_write) || (wr_bypass_win && wr_side == 1'(s));
  end

  // header queue and write-ingress buffer
  // an enqueue writes the macros one cycle later from registers
  assign header_addr = meta_pending && !meta_to_line ? meta_addr :
                       park_reload_go ? park_addr(park_reload_slot) : {candidate_chan, head_ptr[candidate_chan]};
  assign line_addr = meta_pending && (meta_write || meta_to_line) ? meta_addr :
                     park_reload_go ? park_addr(park_reload_slot) : {candidate_chan, head_ptr[candidate_chan]};

  mcp_sram_256x64 u_header (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        ((meta_pending && !meta_to_line) || (dispatch_go && candidate_need_header) || park_reload_go),
    .we        (meta_pending && !meta_to_line),
    .addr      (header_addr),
    .wdata     (64'(meta_req)),
    .rdata     (header_rdata),
    .bist_sel  (bist_sel[0]),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail[0])
  );

  for (genvar m = 0; m < 4; m++) begin : g_line
    logic         line_ce;
    logic         line_we;
    logic [127:0] line_wdata;

    // only the first macro holds read headers
    if (m == 0) begin : g_header
      assign line_ce = (meta_pending && (meta_write || meta_to_line)) || (dispatch_go && candidate_need_line) ||
                       park_reload_go;
      assign line_we = meta_pending && (meta_write || meta_to_line);
      assign line_wdata = meta_to_line ? 128'(meta_req) : meta_data[127:0];
    end else begin : g_data
      assign line_ce = (meta_pending && meta_write) || (dispatch_go && candidate_write) || park_reload_go;
      assign line_we = meta_pending && meta_write;
      assign line_wdata = meta_data[128*m +: 128];
    end

    mcp_sram_256x128 u_line (
      .clk       (clk),
      .scan_en   (scan_en),
      .ce        (line_ce),
      .we        (line_we),
      .addr      (line_addr),
      .wdata     (line_wdata),
      .rdata     (line_rdata[128*m +: 128]),
      .bist_sel  (bist_sel[1+m]),
      .bist_we   (bist_we),
      .bist_re   (bist_re),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_fail (bist_fail[1+m])
    );
  end

  // enqueue, written to the macros in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_pending <= 1'b0;
      meta_queue <= 1'b0;
    end else begin
      meta_pending <= queue_write || park_save;
      meta_queue <= queue_write;
    end
  end

  always_ff @(posedge clk) begin
    meta_addr <= park_save ? park_addr(park_save_slot) : queue_addr;
    meta_write <= park_save || queue_req.write;
    meta_req <= park_save ? park_save_req : queue_req;
  end

  // type and pseudo-channel of each queued entry, for the credit check at the head
  always_ff @(posedge clk) begin
    if (meta_queue) begin
      entry_write[meta_addr] <= meta_write;
      entry_p[meta_addr] <= meta_req.g[0];
      entry_in_line[meta_addr] <= meta_to_line;
    end
  end

  mcp_icg u_meta_data_icg (
    .clk     (clk),
    .en      (wr_enqueue || park_save_possible),
    .test_en (scan_en),
    .gclk    (meta_data_clk)
  );

  always_ff @(posedge meta_data_clk) begin
    meta_data <= park_save ? park_save_data : wr_data;
  end

  // region pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        head_ptr[c] <= 6'd0;
        tail_ptr[c] <= 6'd0;
        count[c] <= 7'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic enqueue;
        logic dequeue;

        enqueue = queue_write && queue_chan == 2'(c);
        dequeue = dispatch_go && candidate_chan == 2'(c);
        if (enqueue)
          tail_ptr[c] <= next_ptr(tail_ptr[c]);
        if (dequeue)
          head_ptr[c] <= next_ptr(head_ptr[c]);
        count[c] <= count[c] + 7'(enqueue) - 7'(dequeue);
      end
    end
  end

  // dispatch pipeline and turns
  always_ff @(posedge clk) begin
    pending_side <= candidate_chan[1];
    pending_write <= candidate_write;
    pending_in_line <= candidate_in_line && !candidate_write;
  end

  assign pending_req = pending_in_line ? line_rdata[REQ_W-1:0] : header_rdata[REQ_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      dispatch_blocked <= 1'b0;
      enqueue_turn <= 1'b0;
      bypass_turn <= 1'b0;
    end else begin
      pending <= dispatch_go;
      dispatch_blocked <= candidate && !dispatch_go;
      if (rd_enqueue && wr_want_queue)
        enqueue_turn <= 1'b1;
      else if (wr_enqueue && rd_want_queue)
        enqueue_turn <= 1'b0;
      if (bypass_conflict)
        bypass_turn <= !bypass_turn;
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

  for (genvar g = 0; g < PCS; g++) begin : g_credit_check
    window_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) window_credits[g] <= 6'(WINDOW_ENTRIES));
    slot_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) slot_credits[g] <= 7'(READ_SLOTS));
    store_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) store_credits[g] <= 6'(WSTORE_LINES));
  end

  region_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) queue_write |-> count[queue_chan] != 7'(REGION_ENTRIES));
`endif

  // credits
  // at most one request takes a credit of a pseudo-channel per cycle, because a bypass
  // needs an empty region, which rules out a dispatch from it, and two bypasses share a side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < PCS; g++) begin
        window_credits[g] <= 6'(WINDOW_ENTRIES);
        slot_credits[g] <= 7'(READ_SLOTS);
        store_credits[g] <= 6'(WSTORE_LINES);
      end
    end else begin
      for (int g = 0; g < PCS; g++) begin
        logic take_read;
        logic take_write;

        take_read = (rd_bypass_go && rd_head.g == 3'(g)) ||
                    (dispatch_go && !candidate_write && candidate_g == 3'(g));
        take_write = (wr_bypass_go && wr_head.g == 3'(g)) ||
                     (dispatch_go && candidate_write && candidate_g == 3'(g));
        window_credits[g] <= window_credits[g] - 6'(take_read || take_write) + 6'(req_credit[g]);
        slot_credits[g] <= slot_credits[g] - 7'(take_read) + 7'(rd_credit[g]);
        store_credits[g] <= store_credits[g] - 6'(take_write) + 6'(wr_credit[g]);
      end
    end
  end

endmodule
