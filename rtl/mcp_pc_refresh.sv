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

  assign tick = interval == 8'(T_REFIPB - 1);
  assign due = owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= '0;
    end else if (refpb_issued) begin
      bank <= bank + 1'b1;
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
  refresh_not_lost : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tick && owed == '1));
`endif

endmodule
