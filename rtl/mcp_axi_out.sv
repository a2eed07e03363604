module mcp_axi_out #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [W-1:0] push_data,
  output logic         space,
  output logic         pin_valid,
  output logic [W-1:0] pin_payload,
  input  logic         pin_ready
);

  logic         skid_valid;
  logic [W-1:0] skid_data;
  logic         out_load;
  logic         out_clk;
  logic         skid_clk;

  // the ready pin reaches only the output clock gate and two valid flops.
  assign out_load = !pin_valid || pin_ready;
  assign space = !skid_valid;

  // output register
  mcp_icg u_out_icg (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pin_payload <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else if (out_load)
      pin_valid <= skid_valid || push;
  end

  // skid register
  mcp_icg u_skid_icg (
    .clk     (clk),
    .en      (push && !skid_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= !out_load && (skid_valid || push);
  end

endmodule
