module mcp_id_park
  import mcp_pkg::*;
#(
  parameter int W = 8,
  parameter int SLOTS = 4,
  parameter bit SAVE = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            link_up,

  input  logic            head_valid,
  input  req_t            head_req,
  input  logic            head_err,
  input  logic [1:0]      head_resp,
  input  logic [W-1:0]    head_extra,
  output logic            head_pop,

  input  logic            check_free,
  input  logic            check_full,
  input  logic [3:0]      check_dest,
  input  logic            zero,
  input  logic [ID_W-1:0] zero_id,

  output logic            cand_valid,
  output req_t            cand_req,
  output logic            cand_to_err,
  output logic [1:0]      cand_resp,
  output logic [W-1:0]    cand_extra,
  output logic            cand_id_ok,
  input  logic            cand_go,

  // verilator lint_off UNUSEDSIGNAL
  input  logic            save_allow,
  output logic            save_possible,
  output logic            save,
  output logic [$clog2(SLOTS)-1:0] save_slot,
  output logic            reload_req,
  output logic [$clog2(SLOTS)-1:0] reload_slot,
  input  logic            reload_go,
  input  logic [W-1:0]    reload_data,
  input  req_t            reload_head
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int INDEX_W = $clog2(SLOTS);

  // a parked request without its direction, which is the same for every request here
  typedef struct packed {
    logic [2:0]        g;
    logic [ID_W-1:0]   id;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [COL_W-1:0]  col;
  } parked_t;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_ready;
  logic [ID_W-1:0]  slot_id [SLOTS];
  // verilator lint_off UNUSEDSIGNAL
  parked_t          slot_line [SLOTS];
  // verilator lint_on UNUSEDSIGNAL
  logic             slot_to_err [SLOTS];
  logic             slot_decerr [SLOTS];
  // verilator lint_off UNUSEDSIGNAL
  logic [W-1:0]     slot_extra [SLOTS];
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]       slot_dest [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  logic             head_to_err;
  logic [1:0]       head_final_resp;
  parked_t          head_parked;
  logic [3:0]       head_dest;
  logic             head_check_ok;
  logic [SLOTS-1:0] match;
  logic             match_any;
  logic             head_blocked;
  logic [SLOTS-1:0] eligible;
  logic             use_slot;
  logic [INDEX_W-1:0] pick;
  logic [INDEX_W-1:0] next_pick;
  parked_t          chosen_req;
  logic             chosen_to_err;
  logic             chosen_decerr;
  logic [W-1:0]     chosen_extra;
  logic             slot_go;
  logic             free_any;
  logic [INDEX_W-1:0] free_slot;
  logic             head_park;
  logic             match_ready;
  logic             park_ready;

  // head of the port queue
  assign head_to_err = head_err || !link_up;
  assign head_final_resp = head_err ? head_resp : RESP_SLVERR;
  assign head_parked = '{g: head_req.g, id: head_req.id, bank: head_req.bank, row: head_req.row, col: head_req.col};
  assign head_dest = head_to_err ? 4'd8 : {1'b0, head_req.g};
  assign head_check_ok = (check_free || check_dest == head_dest) && !check_full;

  for (genvar i = 0; i < SLOTS; i++) begin : g_match
    assign match[i] = slot_valid[i] && slot_id[i] == head_req.id;
  end

  assign match_any = |match;
  assign head_blocked = head_valid && (!head_check_ok || match_any);

  // the oldest parked request whose id is free goes first. the choice is registered a
  // cycle ahead, so the select of the wide candidate mux comes from flops. the request on
  // offer is left out of the next choice, so one that cannot leave is offered every other
  // cycle.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      eligible[i] = slot_valid[i] && slot_ready[i] && !(use_slot && pick == INDEX_W'(i));
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && slot_valid[j] && slot_ready[j] && older[j][i] && !(use_slot && pick == INDEX_W'(j)))
          eligible[i] = 1'b0;
      end
    end
  end

  always_comb begin
    next_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (eligible[i])
        next_pick = INDEX_W'(i);
    end
  end

  if (SAVE) begin : g_reload
    logic         inflight;
    logic         reload_clk;
    logic [W-1:0] reload_line;

    // the data and the header of a parked request wait in the ingress buffer and are read
    // back into registers before the request is offered again, so a slot keeps only its id
    assign reload_req = !use_slot && !inflight && |eligible;
    assign reload_slot = next_pick;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight <= 1'b0;
        use_slot <= 1'b0;
      end else begin
        inflight <= reload_go;
        if (inflight)
          use_slot <= 1'b1;
        else if (slot_go)
          use_slot <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reload_go) begin
        pick <= next_pick;
        chosen_to_err <= slot_to_err[next_pick];
        chosen_decerr <= slot_decerr[next_pick];
      end
    end

    mcp_icg u_reload_icg (
      .clk     (clk),
      .en      (inflight),
      .test_en (scan_en),
      .gclk    (reload_clk)
    );

    always_ff @(posedge reload_clk) begin
      reload_line <= reload_data;
      chosen_req <= '{g: reload_head.g, id: reload_head.id, bank: reload_head.bank, row: reload_head.row,
                      col: reload_head.col};
    end

    assign chosen_extra = reload_line;
  end else begin : g_keep
    assign reload_req = 1'b0;
    assign reload_slot = '0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        use_slot <= 1'b0;
      else
        use_slot <= |eligible;
    end

    // the chosen slot's fields are copied ahead as well
    always_ff @(posedge clk) begin
      pick <= next_pick;
      chosen_req <= slot_line[next_pick];
      chosen_to_err <= slot_to_err[next_pick];
      chosen_decerr <= slot_decerr[next_pick];
    end

    assign chosen_extra = slot_extra[pick];
  end

  assign slot_go = use_slot && cand_go;

  assign cand_valid = use_slot || head_valid;

  always_comb begin
    cand_req = head_req;
    if (use_slot) begin
      cand_req.g = chosen_req.g;
      cand_req.id = chosen_req.id;
      cand_req.bank = chosen_req.bank;
      cand_req.row = chosen_req.row;
      cand_req.col = chosen_req.col;
    end
  end

  // an error answer is SLVERR or DECERR, so one bit is kept
  assign cand_to_err = use_slot ? chosen_to_err : head_to_err;
  assign cand_resp = use_slot ? {1'b1, chosen_decerr} : head_final_resp;
  assign cand_extra = use_slot ? chosen_extra : head_extra;
  assign cand_id_ok = use_slot || (head_check_ok && !match_any);

  // a request that must wait for its id moves aside, so other ids can pass it. free slots
  // are counted before this cycle's departure to keep the logic short.
  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        free_any = 1'b1;
        free_slot = INDEX_W'(i);
      end
    end
  end

  // a request whose id is already free for a parked one waits at the head instead, so a
  // run of parked requests of one id stays within the slots and the tracker's limit holds.
  assign match_ready = |(match & slot_ready);
  assign head_park = head_blocked && free_any && !match_ready && (!SAVE || save_allow);
  assign save_possible = SAVE && head_valid && free_any;
  assign save = SAVE && head_park;
  assign save_slot = free_slot;
  assign head_pop = (!use_slot && cand_go) || head_park;

  // a request parks ready when its id frees in this cycle
  assign park_ready = !match_any && zero && zero_id == head_req.id;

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

  parked_go_ready : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) slot_go |-> slot_valid[pick] && slot_ready[pick]);
  go_with_id : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) cand_go |-> cand_id_ok);
`endif

  // slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         load;
    logic         fill;
    logic         first_of_id;

    assign load = head_park && free_slot == INDEX_W'(i);

    // a free slot takes the head's fields in every cycle, which keeps the id checks off
    // its enables. only the valid flag waits for the decision to park.
    assign fill = head_valid && free_any && free_slot == INDEX_W'(i);

    // no older parked request of the same id, other than the one leaving now
    always_comb begin
      first_of_id = 1'b1;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i && slot_valid[j] && older[j][i] && slot_id[j] == slot_id[i] &&
            !(slot_go && pick == INDEX_W'(j)))
          first_of_id = 1'b0;
      end
    end

    if (!SAVE) begin : g_extra
      logic         slot_clk;
      logic [W-1:0] extra_data;

      mcp_icg u_extra_icg (
        .clk     (clk),
        .en      (fill),
        .test_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        extra_data <= head_extra;
      end

      always_ff @(posedge clk) begin
        if (fill)
          slot_line[i] <= head_parked;
      end

      assign slot_extra[i] = extra_data;
    end else begin : g_no_extra
      assign slot_extra[i] = '0;
      assign slot_line[i] = '0;
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        slot_id[i] <= head_req.id;
        slot_to_err[i] <= head_to_err;
        slot_decerr[i] <= head_final_resp[0];
        slot_dest[i] <= head_dest;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_ready[i] <= 1'b0;
      end else if (load) begin
        slot_valid[i] <= 1'b1;
        slot_ready[i] <= park_ready;
      end else if (slot_go && pick == INDEX_W'(i)) begin
        slot_valid[i] <= 1'b0;
        slot_ready[i] <= 1'b0;
      end else if (slot_valid[i] && !slot_ready[i] && first_of_id) begin
        if (slot_go && slot_id[pick] == slot_id[i])
          slot_ready[i] <= slot_dest[pick] == slot_dest[i];
        else if (zero && zero_id == slot_id[i])
          slot_ready[i] <= 1'b1;
      end
    end

    // every request parked before this one is older
    always_ff @(posedge clk) begin
      if (load) begin
        for (int j = 0; j < SLOTS; j++)
          older[i][j] <= 1'b0;
      end else if (head_park) begin
        older[i][free_slot] <= 1'b1;
      end
    end
  end

endmodule
