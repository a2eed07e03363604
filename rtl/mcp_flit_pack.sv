module mcp_flit_pack
  import mcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         link_up,
  input  logic                         link_active,
  input  logic [SIDE_SLOTS*SLOT_W-1:0] up_cmd [2],
  input  logic [FIELD_W-1:0]           up_wfield [2],
  output logic [2:0]                   phase,
  output logic [2:0]                   phase_next,
  output logic [FLIT_W-1:0]            d2d_tx_flit,
  output logic                         d2d_tx_valid
);

  logic [PCS*SLOT_W-1:0] slot_cmd;
  logic [FIELD_W-1:0]    slot_field;
  logic [PCS*SLOT_W-1:0] cmd_next;
  logic                  field_side;
  logic                  any_valid;

  // phase counter
  // no reset, because the phase belongs to the link and runs on through a core reset.
  assign phase_next = link_up ? phase + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // command slots by global pseudo-channel
  // slot g comes from side g[2] at position {hop, g[0]}, and channels 0 and 3 are one hop out.
  always_comb begin
    for (int g = 0; g < PCS; g++) begin
      logic       side;
      logic [1:0] chan;
      logic       hop;

      side = g[2];
      chan = g[2:1];
      hop = chan == 2'd0 || chan == 2'd3;
      cmd_next[SLOT_W*g +: SLOT_W] = up_cmd[side][SLOT_W*{hop, g[0]} +: SLOT_W];
    end
  end

  // the field that arrives now leaves two cycles later, so its owner is bit 2 of phase + 2.
  assign field_side = phase[2] ^ phase[1];

  // flit slot register
  // both flit registers clear while the link state is low, so after a fall only the flit of the sampling edge
  // leaves. the second one would otherwise open the new phase with an old command after a one-cycle drop.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      slot_cmd <= '0;
      slot_field <= '0;
    end else begin
      slot_cmd <= cmd_next;
      slot_field <= up_wfield[field_side];
    end
  end

  always_comb begin
    any_valid = slot_field[FIELD_W-1];
    for (int g = 0; g < PCS; g++)
      any_valid = any_valid | slot_cmd[SLOT_W*g + SLOT_W-1];
  end

  // flit output register
  always_ff @(posedge clk) begin
    if (!rst_n || !link_active) begin
      d2d_tx_flit <= '0;
      d2d_tx_valid <= 1'b0;
    end else begin
      d2d_tx_flit <= {slot_field, slot_cmd};
      d2d_tx_valid <= any_valid;
    end
  end

endmodule
