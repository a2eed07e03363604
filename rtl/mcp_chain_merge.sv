module mcp_chain_merge #(
  parameter int W = 10,
  parameter int SOURCES = 2,
  parameter int CREDITS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  credit_return,

  input  logic                  fwd_valid,
  input  logic [W-1:0]          fwd_data,

  input  logic [SOURCES-1:0]    own_valid,
  input  logic [SOURCES*W-1:0]  own_data,
  output logic [SOURCES-1:0]    own_take,

  output logic                  out_valid,
  output logic [W-1:0]          out_data
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] credits;
  logic [COUNT_W-1:0] credits_kept;
  logic [COUNT_W-1:0] credits_spent;
  logic               send;
  logic               pick;
  logic [W-1:0]       own_pick_data;
  logic               load;
  logic               data_clk;
  logic [SOURCES-1:0] offered;
  logic [SOURCES-1:0] take;

  // a source learns of its take one cycle later, from a register, and is not offered again in that cycle
  assign offered = own_valid & ~own_take;

  // round robin between the pseudo-channels
  if (SOURCES > 1) begin : g_two
    logic last_pick;

    assign pick = offered[1] & (!offered[0] | !last_pick);
    assign own_pick_data = pick ? own_data[W +: W] : own_data[0 +: W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_pick <= 1'b0;
      end else if (send) begin
        last_pick <= pick;
      end
    end
  end else begin : g_one
    assign pick = 1'b0;
    assign own_pick_data = own_data[0 +: W];
  end

  // forwarded traffic first, own traffic only against a credit
  assign send = !fwd_valid && credits != '0 && offered != '0;

  // both counts are ready before the late send selects one
  assign credits_kept = credits + COUNT_W'(credit_return);
  assign credits_spent = credits_kept - COUNT_W'(1);
  assign load = fwd_valid | send;

  for (genvar i = 0; i < SOURCES; i++) begin : g_take
    assign take[i] = send && (32'(pick) == i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_W'(CREDITS);
      out_valid <= 1'b0;
      own_take <= '0;
    end else begin
      own_take <= take;
      credits <= send ? credits_spent : credits_kept;
      out_valid <= load;
    end
  end

  mcp_icg u_data_icg (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (fwd_valid) begin
      out_data <= fwd_data;
    end else begin
      out_data <= own_pick_data;
    end
  end

endmodule
