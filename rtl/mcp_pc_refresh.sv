module mcp_pc_refresh
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              running,
  input  logic              refpb_issued,
  output logic              due,
  output logic [BANK_W-1:0] bank
);

  localparam int OWED_W = 4;

  logic [7:0]        interval;
  logic [OWED_W-1:0] owed;
  logic              tick;
  logic              catch_up;

  // a core reset loses the round-robin position, and a bank that was due soon has then waited most of
  // a round already. the first round after a core reset runs at twice the rate, which refreshes every
  // bank within half a round of the start, so no bank waits much over one and a half rounds.
  assign tick = interval == (catch_up ? 8'(T_REFIPB / 2 - 1) : 8'(T_REFIPB - 1));
  assign due = owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= '0;
      catch_up <= 1'b1;
    end else if (refpb_issued) begin
      bank <= bank + 1'b1;
      if (bank == BANK_W'(BANKS - 1))
        catch_up <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      interval <= '0;
      owed <= '0;
    end else begin
      interval <= tick ? '0 : interval + 8'd1;
      if (tick && !refpb_issued && owed != '1) begin
        owed <= owed + 1'b1;
      end else if (!tick && refpb_issued) begin
        owed <= owed - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // the checks start once an edge has seen rst_n low. from a random start the reset stages
  // clear only at the first clock edge, because rst_n has no falling edge at time zero.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  refresh_not_lost : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(tick && owed == '1));
`endif

endmodule
