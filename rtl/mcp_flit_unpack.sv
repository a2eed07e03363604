module mcp_flit_unpack
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [FLIT_W-1:0] d2d_rx_flit,
  input  logic              d2d_rx_valid,
  input  logic              d2d_link_up,
  input  logic [2:0]        phase,
  output logic              link_up,
  output logic              link_active,
  output logic              rflit_slot [2],
  output logic              rflit_valid [2],
  output logic [2:0]        rflit_g [2],
  output logic [FLIT_W-1:0] rflit_data [2]
);

  logic [FLIT_W-1:0] rx_data;
  logic              rx_valid;
  logic [2:0]        rx_g;
  logic              rx_slot [2];
  logic [2:0]        down_count;

  // link state at the pin
  always_ff @(posedge clk) begin
    link_up <= d2d_link_up;
  end

  // link state of the block
  // it falls with the pin but rises only after 8 cycles low. every partition then sees even a one-cycle drop,
  // and the last command picked before a partition saw the drop reaches the packer while it still drops commands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_active <= 1'b0;
      down_count <= '0;
    end else begin
      link_active <= d2d_link_up && (link_active || down_count == '1);
      if (link_active)
        down_count <= '0;
      else if (down_count != '1)
        down_count <= down_count + 3'd1;
    end
  end

  // one inbound register at the pins feeds both chains and is the chain start of the
  // inbound fields, so a flit reaches the near partitions one cycle after the pin.
  always_ff @(posedge clk) begin
    rx_data <= d2d_rx_flit;
    rx_valid <= d2d_rx_valid;
    rx_g <= phase;
  end

  // inbound slots stop with the link state. after a short drop the new phase would otherwise bring a slot
  // into the write-back of the line that arrived at the fall.
  for (genvar s = 0; s < 2; s++) begin : g_side
    always_ff @(posedge clk) begin
      if (!rst_n)
        rx_slot[s] <= 1'b0;
      else
        rx_slot[s] <= link_active && phase[2] == 1'(s);
    end

    assign rflit_slot[s] = rx_slot[s];
    assign rflit_valid[s] = rx_valid;
    assign rflit_g[s] = rx_g;
    assign rflit_data[s] = rx_data;
  end

endmodule
