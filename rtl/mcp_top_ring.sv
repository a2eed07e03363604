module mcp_top_ring
  import mcp_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,

  input  logic       clk,
  input  logic       rst_n,
  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic       mbist_pass,
  input  logic [4:0] mbist_fail
);

  localparam logic [15:0] TOP_STATION_ID = 16'h4D00;

  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic [15:0] mbist_ctrl;
  logic [6:0]  status_sync;
  logic [6:0]  mbist_state;
  logic [6:0]  mbist_state_q;
  logic        mbist_change;

  mcp_ring_station #(
    .STATION (3'd0)
  ) u_station (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .station   (3'd0),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_valid (out_valid),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      mbist_ctrl <= 16'd0;
    else if (reg_wr && reg_addr == REG_MBIST_CTRL)
      mbist_ctrl <= reg_wdata;
  end

  always_comb begin
    case (reg_addr)
      REG_STATION_ID:   reg_rdata = TOP_STATION_ID;
      REG_MBIST_CTRL:   reg_rdata = mbist_ctrl;
      REG_MBIST_STATUS: reg_rdata = {3'd0, status_sync[6:2], 6'd0, status_sync[1:0]};
      default:          reg_rdata = 16'd0;
    endcase
  end

  // crossings
  mcp_sync #(
    .W (1)
  ) u_start_sync (
    .clk (clk),
    .d   (mbist_ctrl[0]),
    .q   (mbist_start)
  );

  // status into the ring domain, as one word
  assign mbist_state = {mbist_fail, mbist_pass, mbist_done};
  assign mbist_change = mbist_state != mbist_state_q;

  // the copy resets to a word that the controller never holds (pass with every fail flag), so the cleared
  // word is sent again after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_state_q <= '1;
    else
      mbist_state_q <= mbist_state;
  end

  mcp_setting_sync #(
    .W (7)
  ) u_status_sync (
    .src_clk    (clk),
    .src_rst_n  (rst_n),
    .src_value  (mbist_state),
    .src_update (mbist_change),
    .dst_clk    (ring_clk),
    .dst_rst_n  (ring_rst_n),
    .dst_value  (status_sync),
    // verilator lint_off PINCONNECTEMPTY
    .dst_valid  ()
    // verilator lint_on PINCONNECTEMPTY
  );

endmodule
