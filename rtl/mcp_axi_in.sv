module mcp_axi_in #(
  parameter int PIN_W = 8,
  parameter int ENTRY_W = 8,
  parameter int DEPTH = 4,
  parameter int NEXT_LSB = 0,
  parameter int NEXT_W = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               open_port,
  input  logic               pin_valid,
  output logic               pin_ready,
  input  logic [PIN_W-1:0]   pin_payload,
  output logic [PIN_W-1:0]   captured,
  input  logic [ENTRY_W-1:0] entry,
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head,
  output logic [NEXT_W-1:0]  next_slice,
  output logic               head_load,
  input  logic               pop
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int PTR_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               valid_raw;
  logic               ready_delayed;
  logic               captured_valid;
  logic               capture_clk;
  logic               head_clk;
  logic               store_empty;
  logic               store_push;
  logic               store_pop;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] store_count;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W+1:0] room_needed;
  logic [ENTRY_W-1:0] store [1 << PTR_W];
  logic [PTR_W-1:0]   read_ptr_next;
  logic [NEXT_W-1:0]  store_slice;

  // pin register
  // the payload is taken in every cycle with ready high, so the pins see only a flop.
  always_ff @(posedge clk) begin
    valid_raw <= pin_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_delayed <= 1'b0;
    else
      ready_delayed <= pin_ready;
  end

  assign captured_valid = valid_raw & ready_delayed;

  mcp_icg u_capture_icg (
    .clk     (clk),
    .en      (pin_ready),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= pin_payload;
  end

  // head register, filled from the store first and else straight from the pin register
  assign store_empty = store_count == '0;
  assign head_load = !head_valid || pop;
  assign store_pop = head_load && !store_empty;
  assign store_push = captured_valid && !(head_load && store_empty);

  // the clock gate opens whenever a next entry exists, and the late pop only steers the
  // mux, because a gate enable must settle well before the edge.
  mcp_icg u_head_icg (
    .clk     (clk),
    .en      (!store_empty || captured_valid),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load)
      head <= store_empty ? entry : store[read_ptr];
  end

  // id of the next head, for the tracker read that must start a cycle early
  // the store's part is registered a cycle ahead, which leaves a two-way choice of flops.
  assign read_ptr_next = !store_pop ? read_ptr : read_ptr == PTR_W'(STORE_DEPTH - 1) ? '0 : read_ptr + PTR_W'(1);

  always_ff @(posedge clk) begin
    if (captured_valid && write_ptr == read_ptr_next)
      store_slice <= entry[NEXT_LSB +: NEXT_W];
    else
      store_slice <= store[read_ptr_next][NEXT_LSB +: NEXT_W];
  end

  assign next_slice = store_empty ? entry[NEXT_LSB +: NEXT_W] : store_slice;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= !store_empty || captured_valid;
  end

  // store behind the head
  // an entry is written on every captured transfer, also one that goes straight to the
  // head. the ready rule keeps the slot under the write pointer free whenever that happens.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_data;

    mcp_icg u_entry_icg (
      .clk     (clk),
      .en      (captured_valid && write_ptr == PTR_W'(i)),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= entry;
    end

    assign store[i] = entry_data;
  end

  // pointer values past the last entry never occur
  for (genvar i = STORE_DEPTH; i < (1 << PTR_W); i++) begin : g_unused
    assign store[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      store_count <= '0;
    end else begin
      if (store_push)
        write_ptr <= write_ptr == PTR_W'(STORE_DEPTH - 1) ? '0 : write_ptr + PTR_W'(1);
      if (store_pop)
        read_ptr <= read_ptr == PTR_W'(STORE_DEPTH - 1) ? '0 : read_ptr + PTR_W'(1);
      store_count <= store_count + COUNT_W'(store_push) - COUNT_W'(store_pop);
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

  store_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) store_push |-> store_count != COUNT_W'(STORE_DEPTH) || store_pop);
  pop_of_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) pop |-> head_valid);
`endif

  // registered ready
  // a cycle with ready high counts as a transfer, so ready never depends on the valid pin.
  assign count = store_count + COUNT_W'(head_valid);
  assign room_needed = (COUNT_W+2)'(count) + (COUNT_W+2)'(captured_valid) + (COUNT_W+2)'(pin_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_ready <= 1'b0;
    else
      pin_ready <= open_port && room_needed <= (COUNT_W+2)'(DEPTH - 1);
  end

endmodule
