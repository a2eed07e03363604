module mcp_id_table
  import mcp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [ID_W-1:0] head_id,
  input  logic [ID_W-1:0] next_id,
  input  logic            head_load,
  output logic            check_free,
  output logic            check_full,
  output logic [3:0]      check_dest,
  input  logic            inc,
  input  logic [ID_W-1:0] inc_id,
  input  logic [3:0]      inc_dest,
  input  logic            dec,
  input  logic [ID_W-1:0] dec_id,
  output logic            zero,
  output logic [ID_W-1:0] zero_id,
  input  logic [ID_W-1:0] lookup_id [2],
  output logic [1:0]      lookup_chan [2]
);

  localparam int IDS = 1 << ID_W;
  localparam int COUNT_W = 6;
  localparam logic [COUNT_W-1:0] COUNT_FULL = COUNT_W'((1 << COUNT_W) - 3);

  logic [COUNT_W-1:0] count [IDS];
  logic [3:0]      dest [IDS];
  logic            pending;
  logic [ID_W-1:0] pending_id;
  logic [3:0]      pending_dest;
  logic            pending_hit;
  logic            next_plus;
  logic            next_minus;
  logic            head_minus;
  logic [COUNT_W-1:0] head_count;
  logic            head_plus;
  logic            head_minus_q;
  logic            head_zero;
  logic [3:0]      head_dest;
  logic [COUNT_W-1:0] inc_value;
  logic [COUNT_W-1:0] dec_value;
  logic            zero_seen;

  // an increment is written one cycle after the decision to keep the write enables off
  // the dispatch path. the check port forwards it meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= inc;
  end

  always_ff @(posedge clk) begin
    pending_id <= inc_id;
    pending_dest <= inc_dest;
  end

  // check port
  // the count and destination of the head request are kept in registers, loaded from the
  // table together with the head and then updated, so the 256-way read stays off the
  // dispatch path. the last cycle's change is added a cycle later, after the read.
  assign next_plus = pending && pending_id == next_id;
  assign next_minus = dec && dec_id == next_id;
  assign pending_hit = pending && pending_id == head_id;
  assign head_minus = dec && dec_id == head_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
      head_plus <= 1'b0;
      head_minus_q <= 1'b0;
      head_dest <= 4'd0;
    end else if (head_load) begin
      head_count <= count[next_id];
      head_plus <= next_plus;
      head_minus_q <= next_minus;
      head_dest <= next_plus ? pending_dest : dest[next_id];
    end else begin
      head_count <= head_count + COUNT_W'(head_plus) - COUNT_W'(head_minus_q);
      head_plus <= pending_hit;
      head_minus_q <= head_minus;
      if (pending_hit)
        head_dest <= pending_dest;
    end
  end

  // at most one line is added and one removed per cycle, so these are the zero cases.
  assign head_zero = (head_count == '0 && head_plus == head_minus_q) ||
                     (head_count == COUNT_W'(1) && !head_plus && head_minus_q);
  assign check_free = head_zero && !pending_hit;
  // an id with 61 lines outstanding in one direction waits, which leaves room for the
  // change held back and the increment pending.
  assign check_full = head_count >= COUNT_FULL;
  assign check_dest = pending_hit ? pending_dest : head_dest;

  // lookups for the chain ends
  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign lookup_chan[k] = dest[lookup_id[k]][2:1];
  end

  // updates, where an increment and a decrement of one id cancel
  assign inc_value = count[pending_id] + COUNT_W'(1);
  assign dec_value = count[dec_id] - COUNT_W'(1);

  // the last outstanding line of an id completes
  // the event is registered to keep the table read off the park logic. it is dropped if
  // the id was taken again in the meantime.
  always_ff @(posedge clk) begin
    if (!rst_n)
      zero_seen <= 1'b0;
    else
      zero_seen <= dec && count[dec_id] == COUNT_W'(1) && !(pending && pending_id == dec_id);
  end

  always_ff @(posedge clk) begin
    zero_id <= dec_id;
  end

  assign zero = zero_seen && !(pending && pending_id == zero_id);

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

  dec_of_idle_id : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) dec |-> count[dec_id] != '0 || (pending && pending_id == dec_id));
  count_wrap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pending |-> count[pending_id] != '1);
`endif

  for (genvar i = 0; i < IDS; i++) begin : g_entry
    logic       inc_hit;
    logic       dec_hit;
    logic       entry_clk;
    logic [COUNT_W-1:0] entry_count;
    logic [3:0] entry_dest;

    assign inc_hit = pending && pending_id == ID_W'(i);
    assign dec_hit = dec && dec_id == ID_W'(i);

    mcp_icg u_entry_icg (
      .clk     (clk),
      .en      ((inc_hit ^ dec_hit) || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_count <= '0;
        entry_dest <= 4'd0;
      end else if (inc_hit) begin
        entry_count <= inc_value;
        entry_dest <= pending_dest;
      end else begin
        entry_count <= dec_value;
      end
    end

    assign count[i] = entry_count;
    assign dest[i] = entry_dest;
  end

endmodule
