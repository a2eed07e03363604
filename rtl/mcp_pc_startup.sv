module mcp_pc_startup
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_up,
  input  logic              settings_ok,
  input  logic [7:0]        link_latency,
  input  logic              hop,
  input  logic              live_any,

  output logic              running,
  output logic              time_load,
  output logic              drain_en,
  output logic              init_we,
  output logic [BANK_W-1:0] init_addr,
  output logic              start_wbclr,
  output logic              start_prea
);

  typedef enum logic [2:0] {
    DOWN,
    WAIT,
    WBCLR,
    PREA,
    RUN
  } step_t;

  localparam int WAIT_W = 10;
  localparam int WAIT_BASE = T_RFCPB + T_WL + T_BURST + T_WR + 4;

  step_t             step;
  logic [WAIT_W-1:0] wait_count;
  logic              init_busy;
  logic [WAIT_W-1:0] wait_cycles;

  // longest refresh and write recovery, plus a round trip of the link for commands still in flight
  assign wait_cycles = WAIT_W'(WAIT_BASE) + ((WAIT_W'(link_latency) + WAIT_W'(hop)) << 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= DOWN;
      wait_count <= '0;
      init_busy <= 1'b0;
      init_addr <= '0;
    end else if (!link_up) begin
      step <= DOWN;
      init_busy <= 1'b0;
    end else begin
      case (step)
        DOWN: begin
          if (settings_ok) begin
            step <= WAIT;
            wait_count <= wait_cycles;
            init_busy <= 1'b1;
            init_addr <= '0;
          end
        end
        WAIT: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end
          if (init_busy) begin
            init_addr <= init_addr + 1'b1;
            init_busy <= init_addr != '1;
          end
          if (wait_count == '0 && !init_busy && !live_any) begin
            step <= WBCLR;
          end
        end
        WBCLR: begin
          step <= PREA;
        end
        PREA: begin
          step <= RUN;
        end
        default: begin
        end
      endcase
    end
  end

  assign running = step == RUN;
  assign time_load = step == DOWN;
  assign drain_en = step != RUN;
  assign init_we = init_busy;
  assign start_wbclr = step == WBCLR;
  assign start_prea = step == PREA;

endmodule
