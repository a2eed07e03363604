module mcp_pc_refresh
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [2:0]        tx_phase,
  input  logic              link_up,
  input  logic              running,
  input  logic              refpb_issued,
  output logic              due,
  output logic [BANK_W-1:0] bank
);

  localparam int OWED_W = 6;
  localparam int FLIGHT = 8;

  logic [2:0]        last_phase;
  logic              phase_stopped;
  logic              link_q;
  logic              rst_q;
  logic              link_fall;
  logic              in_drop;
  logic              link_down;
  logic [7:0]        interval;
  logic [OWED_W-1:0] owed;
  logic              counting;
  logic              tick;
  logic              catch_up;
  logic              owed_full;
  logic [FLIGHT-1:0] recent;
  logic [3:0]        lost;

  // the timer has no reset, because it runs on through a core reset as the phase counter does. It is
  // cleared on every drop that the partition acts on: its link state, which the block holds low for at
  // least 8 cycles after d2d_link_up falls, falls outside a core reset, and the timer stays cleared until
  // that state rises. A core reset also clears the link state, which is not a drop, so a fall in a cycle
  // that follows a cycle of reset does not count. The phase stands still while the link is down for
  // longer, which also clears the timer and defines it after power-up.
  always_ff @(posedge clk) begin
    last_phase <= tx_phase;
    link_q <= link_up;
    rst_q <= rst_n;
  end

  assign phase_stopped = tx_phase == last_phase;
  assign link_fall = link_q && !link_up && rst_n && rst_q;

  always_ff @(posedge clk) begin
    if (phase_stopped)
      in_drop <= 1'b0;
    else
      in_drop <= link_fall || in_drop && !link_up;
  end

  assign link_down = phase_stopped || link_fall || in_drop;

  // the chiplet refreshes in its own order while the link is down, so the first round after it comes
  // up runs at twice the rate
  assign tick = interval == (catch_up ? 8'(T_REFIPB / 2 - 1) : 8'(T_REFIPB - 1));
  assign due = owed != '0;

  // during reset and start-up the count stops at half its range, to leave room for the ticks that
  // come while that backlog drains
  assign owed_full = running ? &owed : owed[OWED_W-1];

  // a REFPB issued in the last few cycles before a core reset can be cleared from the pass and flit
  // registers. The position steps back over every REFPB of the last FLIGHT cycles, and they are owed
  // again. One that did leave is repeated after the start-up, which is longer than tRFCpb.
  always_ff @(posedge clk) begin
    if (link_down || !rst_n) begin
      recent <= '0;
    end else begin
      recent <= {recent[FLIGHT-2:0], refpb_issued};
    end
  end

  always_comb begin
    lost = '0;
    for (int i = 0; i < FLIGHT; i++) begin
      lost = lost + 4'(recent[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (link_down) begin
      bank <= '0;
      catch_up <= 1'b1;
    end else if (!rst_n) begin
      bank <= bank - BANK_W'(lost);
    end else if (refpb_issued) begin
      bank <= bank + 1'b1;
      if (bank == BANK_W'(BANKS - 1))
        catch_up <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (link_down) begin
      counting <= 1'b0;
    end else if (running) begin
      counting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_down || !counting && !running) begin
      interval <= '0;
      owed <= '0;
    end else begin
      interval <= tick ? '0 : interval + 8'd1;
      if (!rst_n) begin
        owed <= owed + OWED_W'(lost) + OWED_W'(tick && !owed_full);
      end else if (tick && !refpb_issued && !owed_full) begin
        owed <= owed + 1'b1;
      end else if (!tick && refpb_issued) begin
        owed <= owed - 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // the check starts once a stopped phase has defined the timer, and a scan shift stops it until then
  logic defined = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en !== 1'b0)
      defined <= 1'b0;
    else if (link_down === 1'b1)
      defined <= 1'b1;
  end

  refresh_not_lost : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !defined)
                                      !(running && tick && owed == '1));
`endif

endmodule
