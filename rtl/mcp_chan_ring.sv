module mcp_chan_ring
  import mcp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  chan_id,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [7:0]  link_latency,
  output logic [7:0]  rd_return,
  output logic        settings_ok,

  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [7:0]  mbist_fail
);

  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  logic [15:0] link_latency_reg;
  logic [15:0] rd_return_reg;
  logic        mbist_ctrl;
  logic [9:0]  status_sync;
  logic [15:0] status;

  logic        setting_write;
  logic [15:0] settings;
  logic [9:0]  mbist_state;
  logic [9:0]  mbist_state_q;
  logic        mbist_change;

  mcp_ring_station u_station (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .station   (3'd1 + {1'b0, chan_id}),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // ring registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      link_latency_reg <= LINK_LATENCY_RESET;
      rd_return_reg <= RD_RETURN_RESET;
      mbist_ctrl <= 1'b0;
    end else if (reg_wr) begin
      case (reg_addr)
        REG_LINK_LATENCY: link_latency_reg <= reg_wdata;
        REG_RD_RETURN: rd_return_reg <= reg_wdata;
        REG_MBIST_CTRL: mbist_ctrl <= reg_wdata[0];
        default: ;
      endcase
    end
  end

  assign status = {status_sync[9:2], 6'd0, status_sync[1:0]};

  always_comb begin
    case (reg_addr)
      REG_STATION_ID: reg_rdata = 16'h4d10 + {14'd0, chan_id};
      REG_LINK_LATENCY: reg_rdata = link_latency_reg;
      REG_RD_RETURN: reg_rdata = rd_return_reg;
      REG_MBIST_CTRL: reg_rdata = {15'd0, mbist_ctrl};
      REG_MBIST_STATUS: reg_rdata = status;
      default: reg_rdata = 16'd0;
    endcase
  end

  // mbist status into the ring domain
  assign mbist_state = {mbist_fail, mbist_pass, mbist_done};
  assign mbist_change = mbist_state != mbist_state_q;

  // the copy resets to a word that the controller never holds (pass with every fail flag), so the cleared
  // word is sent again after every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_state_q <= '1;
    end else begin
      mbist_state_q <= mbist_state;
    end
  end

  mcp_setting_sync #(.W(10)) u_status_sync (
    .src_clk    (clk),
    .src_rst_n  (rst_n),
    .src_value  (mbist_state),
    .src_update (mbist_change),
    .dst_clk    (ring_clk),
    .dst_rst_n  (ring_rst_n),
    .dst_value  (status_sync),
    /* verilator lint_off PINCONNECTEMPTY */
    .dst_valid  ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  mcp_sync u_start_sync (
    .clk (clk),
    .d   (mbist_ctrl),
    .q   (mbist_start)
  );

  // core copies of the link settings, reloaded after every core reset
  assign setting_write = reg_wr && (reg_addr == REG_LINK_LATENCY || reg_addr == REG_RD_RETURN);
  assign settings = {link_latency_reg[7:0], rd_return_reg[7:0]};

  mcp_setting_sync #(.W(16)) u_settings_sync (
    .src_clk    (ring_clk),
    .src_rst_n  (ring_rst_n),
    .src_value  (settings),
    .src_update (setting_write),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_value  ({link_latency, rd_return}),
    .dst_valid  (settings_ok)
  );

endmodule
