module mcp_setting_sync #(
  parameter int W = 16
) (
  input  logic         src_clk,
  input  logic         src_rst_n,
  input  logic [W-1:0] src_value,
  input  logic         src_update,
  input  logic         dst_clk,
  input  logic         dst_rst_n,
  output logic [W-1:0] dst_value,
  output logic         dst_valid
);

  logic         pending;
  logic         req;
  logic [W-1:0] held;
  logic         ack;
  logic         want;
  logic         ack_src;
  logic         want_src;
  logic         req_dst;
  logic         send;

  mcp_sync #(.W(2)) u_to_src (
    .clk (src_clk),
    .d   ({ack, want}),
    .q   ({ack_src, want_src})
  );

  mcp_sync u_to_dst (
    .clk (dst_clk),
    .d   (req),
    .q   (req_dst)
  );

  assign send = !req && !ack_src && pending;

  // source side: held stays stable while req is high, which makes the capture safe
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      pending <= 1'b0;
      req <= 1'b0;
      held <= '0;
    end else begin
      pending <= (pending && !send) || src_update || want_src;

      if (send) begin
        req <= 1'b1;
        held <= src_value;
      end else if (req && ack_src) begin
        req <= 1'b0;
      end
    end
  end

  // destination side, which asks for a copy after its own reset
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack <= 1'b0;
      want <= 1'b1;
      dst_valid <= 1'b0;
      dst_value <= '0;
    end else begin
      ack <= req_dst;
      if (req_dst && !ack) begin
        dst_value <= held;
        dst_valid <= 1'b1;
        want <= 1'b0;
      end
    end
  end

endmodule
