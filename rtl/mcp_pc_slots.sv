module mcp_pc_slots
  import mcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hop,
  input  logic         link_up,
  input  logic [7:0]   rd_return,

  input  logic         ins_valid,
  input  logic [7:0]   ins_id,
  output logic [5:0]   ins_tag,

  input  logic         rd_issue,
  input  logic [5:0]   issue_tag,
  input  logic         drop_valid,
  input  logic [5:0]   drop_tag,

  input  logic         rflit_mine,
  input  logic         rflit_valid,
  input  logic [511:0] rflit_data,

  output logic         rsp_valid,
  output logic [7:0]   rsp_id,
  output logic [1:0]   rsp_resp,
  output logic [511:0] rsp_data,
  input  logic         rsp_take,
  output logic         rd_credit,

  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  localparam int SLOTS = READ_SLOTS;
  localparam int PENDING = 40;

  typedef struct packed {
    logic [ID_W-1:0] id;
    logic            done;
    logic            err;
    logic            head;
    logic            tail;
    logic            has_next;
    logic [5:0]      next;
  } slot_t;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_READ,
    ENGINE_HOLD
  } engine_t;

  function automatic logic [5:0] lowest(input logic [SLOTS-1:0] v);
    lowest = 6'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (v[i]) begin
        lowest = 6'(i);
      end
    end
  endfunction

  slot_t             slot [SLOTS];
  logic [SLOTS-1:0]  busy;
  logic [SLOTS-1:0]  alloc_hot;
  logic [SLOTS-1:0]  free_hot;
  logic [SLOTS-1:0]  busy_next;
  logic [SLOTS-1:0]  tag_hot;
  logic [5:0]        other_free;

  logic              ins_q;
  logic [5:0]        ins_tag_q;
  logic [ID_W-1:0]   ins_id_q;
  logic [SLOTS-1:0]  match;

  logic [8:0]        now;
  logic [8:0]        due_offset;
  logic [5:0]        pend_tag [PENDING];
  logic [8:0]        pend_due [PENDING];
  logic [5:0]        pend_count;
  logic              pop;
  logic              capture_ok_q;
  logic              miss;
  logic [5:0]        head_tag;
  logic [SLOTS-1:0]  waiting;
  logic [SLOTS-1:0]  issue_hot;
  logic [SLOTS-1:0]  pop_hot;

  logic              wb_active;
  logic [1:0]        wb_word;
  logic [5:0]        wb_tag;
  logic              wb_last;
  logic              stage_clk;
  logic [511:0]      stage;

  engine_t           engine;
  logic [5:0]        engine_tag;
  logic [2:0]        read_word;
  logic              read_q;
  logic [1:0]        read_word_q;
  logic              read_go;
  logic [SLOTS-1:0]  releasable;
  logic [SLOTS-1:0]  cand;
  logic [SLOTS-1:0]  cand_upper;
  logic              pick_valid;
  logic [5:0]        pick_tag;
  logic [SLOTS-1:0]  engine_hot;
  logic [SLOTS-1:0]  after_engine;
  logic              promote_q;
  logic [5:0]        promote_tag;

  logic              macro_ce;
  logic              macro_we;
  logic [7:0]        macro_addr;
  logic [127:0]      macro_wdata;
  logic [127:0]      macro_rdata;

  // slot reservation
  for (genvar i = 0; i < SLOTS; i++) begin : g_hot
    assign tag_hot[i] = ins_tag == 6'(i);
    assign alloc_hot[i] = ins_valid && tag_hot[i];
    assign free_hot[i] = rsp_take && engine_tag == 6'(i);
  end

  assign busy_next = (busy | alloc_hot) & ~free_hot;

  // the next tag comes from registers alone, and a slot freed in this cycle counts from the next one.
  assign other_free = lowest(~busy & ~tag_hot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ins_tag <= 6'd0;
      ins_q <= 1'b0;
    end else begin
      busy <= busy_next;
      if (ins_valid || busy[ins_tag]) begin
        ins_tag <= other_free;
      end
      ins_q <= ins_valid;
    end
  end

  always_ff @(posedge clk) begin
    ins_tag_q <= ins_tag;
    ins_id_q <= ins_id;
  end

  // tail of the same id's list
  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign match[i] = busy[i] && slot[i].tail && slot[i].id == ins_id_q && !free_hot[i];
  end

  // expected arrivals, in issue order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 9'd0;
      due_offset <= 9'd0;
    end else begin
      now <= now + 9'd1;
      due_offset <= {1'b0, rd_return} + 9'd5 + {7'd0, hop, 1'b0};
    end
  end

  assign pop = pend_count != 6'd0 && pend_due[0] == now;
  assign head_tag = pend_tag[0];
  assign miss = pop && !capture_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pend_count <= 6'd0;
    end else begin
      pend_count <= pend_count + 6'(rd_issue) - 6'(pop);
    end
  end

  // reads on the link when it drops fail at once, because their slots may come back on the phase
  // of another pseudo-channel
  for (genvar i = 0; i < SLOTS; i++) begin : g_waiting
    assign issue_hot[i] = rd_issue && issue_tag == 6'(i);
    assign pop_hot[i] = pop && head_tag == 6'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      waiting <= '0;
    end else begin
      waiting <= (waiting | issue_hot) & ~pop_hot;
    end
  end

  for (genvar i = 0; i < PENDING; i++) begin : g_pend
    logic [5:0] next_tag;
    logic [8:0] next_due;
    logic       load;
    logic       shift;

    assign shift = pop && i < PENDING - 1;
    assign load = rd_issue && 6'(i) == pend_count - 6'(pop);

    if (i < PENDING - 1) begin : g_from
      assign next_tag = pend_tag[i + 1];
      assign next_due = pend_due[i + 1];
    end else begin : g_last
      assign next_tag = 6'd0;
      assign next_due = 9'd0;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        pend_tag[i] <= issue_tag;
        pend_due[i] <= now + due_offset;
      end else if (shift) begin
        pend_tag[i] <= next_tag;
        pend_due[i] <= next_due;
      end
    end
  end

  // inbound capture, checked against the head one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_ok_q <= 1'b0;
    end else begin
      capture_ok_q <= rflit_mine & rflit_valid;
    end
  end

  mcp_icg u_stage_icg (
    .clk     (clk),
    .en      (rflit_mine),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= rflit_data;
  end

  // write-back of the staged line
  assign wb_last = wb_active && wb_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active <= 1'b0;
      wb_word <= 2'd0;
      wb_tag <= 6'd0;
    end else if (pop && capture_ok_q) begin
      wb_active <= 1'b1;
      wb_word <= 2'd0;
      wb_tag <= head_tag;
    end else if (wb_active) begin
      wb_active <= !wb_last;
      wb_word <= wb_word + 2'd1;
    end
  end

  // slot state, one clock gate per slot
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic  init;
    logic  link;
    logic  release_slot;
    logic  promote;
    logic  filled;
    logic  stranded;
    logic  failed;
    logic  en;
    logic  gclk;
    slot_t state;
    slot_t next_state;

    assign init = ins_q && ins_tag_q == 6'(i);
    assign link = ins_q && match[i];
    assign release_slot = free_hot[i];
    assign promote = promote_q && promote_tag == 6'(i);
    assign filled = wb_last && wb_tag == 6'(i);
    assign stranded = !link_up && (issue_hot[i] || (waiting[i] && !pop_hot[i]));
    assign failed = (miss && head_tag == 6'(i)) || (drop_valid && drop_tag == 6'(i)) || stranded;
    assign en = init || link || release_slot || promote || filled || failed || !rst_n;

    always_comb begin
      next_state = state;
      if (init) begin
        next_state.id = ins_id_q;
        next_state.done = 1'b0;
        next_state.err = 1'b0;
        next_state.head = match == '0;
        next_state.tail = 1'b1;
        next_state.has_next = 1'b0;
      end
      if (link) begin
        next_state.tail = 1'b0;
        next_state.has_next = 1'b1;
        next_state.next = ins_tag_q;
      end
      if (promote) begin
        next_state.head = 1'b1;
      end
      if (filled) begin
        next_state.done = 1'b1;
      end
      if (failed) begin
        next_state.done = 1'b1;
        next_state.err = 1'b1;
      end
      if (release_slot) begin
        next_state.done = 1'b0;
        next_state.err = 1'b0;
        next_state.head = 1'b0;
        next_state.tail = 1'b0;
        next_state.has_next = 1'b0;
      end
    end

    mcp_icg u_icg (
      .clk     (clk),
      .en      (en),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        state <= next_state;
      end
    end

    assign slot[i] = state;
  end

  // release candidates, round robin
  for (genvar i = 0; i < SLOTS; i++) begin : g_releasable
    assign releasable[i] = slot[i].head && slot[i].done;
  end

  assign cand = busy & ~engine_hot & releasable;
  assign cand_upper = cand & after_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_tag <= 6'd0;
    end else begin
      pick_valid <= cand != '0;
      pick_tag <= cand_upper != '0 ? lowest(cand_upper) : lowest(cand);
    end
  end

  // the next slot of the id becomes head one cycle after the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promote_q <= 1'b0;
      promote_tag <= 6'd0;
    end else begin
      promote_q <= rsp_take && slot[engine_tag].has_next;
      promote_tag <= slot[engine_tag].next;
    end
  end

  // release engine
  assign read_go = engine == ENGINE_READ && !read_word[2] && !wb_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      engine_tag <= 6'd0;
      engine_hot <= '0;
      after_engine <= '0;
      read_word <= 3'd0;
      read_q <= 1'b0;
      read_word_q <= 2'd0;
      rsp_id <= '0;
      rsp_resp <= RESP_OKAY;
      rd_credit <= 1'b0;
    end else begin
      read_q <= read_go;
      read_word_q <= read_word[1:0];
      rd_credit <= rsp_take;
      case (engine)
        ENGINE_IDLE: begin
          if (pick_valid) begin
            engine <= ENGINE_LOAD;
            engine_tag <= pick_tag;
            for (int i = 0; i < SLOTS; i++) begin
              engine_hot[i] <= pick_tag == 6'(i);
              after_engine[i] <= pick_tag < 6'(i);
            end
          end
        end
        ENGINE_LOAD: begin
          rsp_id <= slot[engine_tag].id;
          read_word <= 3'd0;
          if (slot[engine_tag].err) begin
            engine <= ENGINE_HOLD;
            rsp_resp <= RESP_SLVERR;
          end else begin
            engine <= ENGINE_READ;
            rsp_resp <= RESP_OKAY;
          end
        end
        ENGINE_READ: begin
          if (read_go) begin
            read_word <= read_word + 3'd1;
          end
          if (read_q && read_word_q == 2'd3) begin
            engine <= ENGINE_HOLD;
          end
        end
        default: begin
          if (rsp_take) begin
            engine <= ENGINE_IDLE;
            engine_hot <= '0;
          end
        end
      endcase
    end
  end

  assign rsp_valid = engine == ENGINE_HOLD;

  for (genvar k = 0; k < 4; k++) begin : g_quarter
    logic         load;
    logic         gclk;
    logic [127:0] quarter;

    assign load = read_q && read_word_q == 2'(k);

    mcp_icg u_icg (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      quarter <= macro_rdata;
    end

    assign rsp_data[128*k +: 128] = quarter;
  end

  // simulation checks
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
    if (rst_n && reset_seen) begin
      assert (!(ins_valid && busy[ins_tag])) else $error("read slots: insert without a free slot");
      assert (!(rd_issue && !pop && pend_count == 6'(PENDING))) else $error("read slots: too many reads in flight");
      assert (!(pop && capture_ok_q && wb_active)) else $error("read slots: inbound line during a write-back");
    end
  end
`endif

  // read-slot macro, slot in the upper address bits
  assign macro_ce = wb_active || read_go;
  assign macro_we = wb_active;
  assign macro_addr = wb_active ? {wb_tag, wb_word} : {engine_tag, read_word[1:0]};
  assign macro_wdata = stage[128*wb_word +: 128];

  mcp_sram_256x128 u_macro (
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
