module mcp_mbist #(
  parameter int N = 8,
  parameter logic [8*N-1:0] ADDR_BITS = {N{8'd8}}
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         en,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         pass,
  output logic [N-1:0] fail,
  output logic [N-1:0] bist_sel,
  output logic         bist_we,
  output logic         bist_re,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  input  logic [N-1:0] bist_fail
);

  localparam int MACRO_W = N > 1 ? $clog2(N) : 1;
  // a wrapper flags a bad read two cycles after it, so the last flag is in fail three cycles after the last op
  localparam int DRAIN_CYCLES = 3;

  // March C-, element by element: w0 | up r0 w1 | up r1 w0 | down r0 w1 | down r1 w0 | r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [7:0] last_addr_table [N];

  for (genvar i = 0; i < N; i++) begin : g_last
    assign last_addr_table[i] = 8'((16'd1 << ADDR_BITS[8*i +: 8]) - 16'd1);
  end

  logic               start_q;
  logic               running;
  logic               draining;
  logic [1:0]         drain_count;
  logic [2:0]         element;
  logic               second;
  logic [7:0]         last_addr;
  logic [MACRO_W-1:0] macro;

  logic               run_start;
  logic               element_down;
  logic               op_last;
  logic               addr_end;
  logic               macro_last;
  logic               macro_end;
  logic [2:0]         element_next;
  logic               second_next;
  logic [7:0]         addr_next;
  logic               next_write;
  logic               next_data;

  assign run_start = en && start && !start_q && !busy;
  assign busy = running || draining;

  // step through the elements
  always_comb begin
    element_down = element == 3'd3 || element == 3'd4;
    op_last = element == 3'd0 || element == LAST_ELEMENT || second;
    addr_end = element_down ? bist_addr == 8'd0 : bist_addr == last_addr;
    macro_last = macro == MACRO_W'(N - 1);

    element_next = element;
    second_next = 1'b0;
    addr_next = bist_addr;

    if (!op_last) begin
      second_next = 1'b1;
    end else if (!addr_end) begin
      addr_next = element_down ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else if (element != LAST_ELEMENT) begin
      element_next = element + 3'd1;
      addr_next = element_next == 3'd3 || element_next == 3'd4 ? last_addr : 8'd0;
    end else begin
      element_next = 3'd0;
      addr_next = 8'd0;
    end
    macro_end = op_last && addr_end && element == LAST_ELEMENT;

    // write on the second op, or the first op of element 0
    next_write = element_next == 3'd0 || second_next;
    case (element_next)
      3'd0: next_data = 1'b0;
      3'd1: next_data = second_next;
      3'd2: next_data = !second_next;
      3'd3: next_data = second_next;
      3'd4: next_data = !second_next;
      default: next_data = 1'b0;
    endcase
  end

  // the start edge is taken from a register that a core reset does not clear, so that a start bit held at 1
  // through the reset is no new start
  always_ff @(posedge clk) begin
    start_q <= start;
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 2'd0;
      element <= 3'd0;
      second <= 1'b0;
      last_addr <= 8'd0;
      macro <= '0;
      bist_sel <= '0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else begin
      if (!en) begin
        running <= 1'b0;
        draining <= 1'b0;
        bist_sel <= '0;
        bist_we <= 1'b0;
        bist_re <= 1'b0;
      end else if (run_start) begin
        running <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        last_addr <= last_addr_table[0];
        macro <= '0;
        bist_sel <= N'(1);
        bist_we <= 1'b1;
        bist_re <= 1'b0;
        bist_addr <= 8'd0;
        bist_data <= 1'b0;
        done <= 1'b0;
        pass <= 1'b0;
        fail <= '0;
      end else if (running) begin
        element <= element_next;
        second <= second_next;
        bist_addr <= addr_next;
        bist_we <= next_write;
        bist_re <= !next_write;
        bist_data <= next_data;

        // next macro, or wait for the last compares
        if (macro_end) begin
          if (macro_last) begin
            running <= 1'b0;
            draining <= 1'b1;
            drain_count <= 2'(DRAIN_CYCLES - 1);
            bist_sel <= '0;
            bist_we <= 1'b0;
            bist_re <= 1'b0;
          end else begin
            macro <= macro + 1'b1;
            last_addr <= last_addr_table[macro + 1'b1];
            bist_sel <= bist_sel << 1;
          end
        end
      end else if (draining) begin
        drain_count <= drain_count - 2'd1;
        if (drain_count == 2'd0) begin
          draining <= 1'b0;
          done <= 1'b1;
          pass <= !(|fail);
        end
      end

      if (busy)
        fail <= fail | bist_fail;
    end
  end

endmodule
