module mcp_pc_pick
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              running,

  input  logic              candidate_valid,
  input  logic [BANK_W-1:0] candidate_bank,
  input  logic [1:0]        candidate_kind,
  output logic              candidate_picked,

  input  logic              ins_valid,
  input  logic [BANK_W-1:0] ins_bank,
  output logic              ins_picked,

  input  logic              refresh_due,
  input  logic [BANK_W-1:0] refresh_bank,
  input  logic [BANKS-1:0]  idle_banks,

  input  logic              sleep_valid,
  input  logic [1:0]        sleep_source,
  input  logic [BANK_W-1:0] sleep_bank,
  input  logic [3:0]        sleep_value,

  output logic              shadow_re,
  output logic [BANK_W-1:0] shadow_raddr,

  output logic              read_valid,
  output logic [1:0]        read_source,
  output logic [BANK_W-1:0] read_bank,
  output logic [1:0]        read_kind,
  output logic              act_busy,
  output logic              column_busy
);

  localparam logic [1:0] SOURCE_ENTRY = 2'd0;
  localparam logic [1:0] SOURCE_REFRESH = 2'd1;
  localparam logic [1:0] SOURCE_IDLE = 2'd2;

  localparam logic [1:0] KIND_ACT = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  function automatic logic [BANKS-1:0] first_bank(input logic [BANKS-1:0] v);
    logic [BANKS-1:0] p;
    p = v;
    for (int s = 1; s < BANKS; s = s * 2) begin
      p = p | (p << s);
    end
    return v & ~(p << 1);
  endfunction

  function automatic logic [BANK_W-1:0] encode(input logic [BANKS-1:0] v);
    logic [BANK_W-1:0] b;
    b = '0;
    for (int i = 0; i < BANKS; i++) begin
      b = b | ({BANK_W{v[i]}} & BANK_W'(i));
    end
    return b;
  endfunction

  // refresh and idle candidates in flight through read, check and sleep
  logic [2:0]        refresh_stage;
  logic [2:0]        idle_stage;
  logic [BANK_W-1:0] idle_stage_bank [3];
  logic [3:0]        refresh_sleep;
  logic              skip_valid;
  logic [BANK_W-1:0] skip_bank;
  logic [3:0]        skip_sleep;
  logic              idle_valid;
  logic [BANK_W-1:0] idle_bank;
  logic              refresh_avail;

  assign refresh_avail = refresh_due && refresh_sleep == '0 && refresh_stage == '0;

  // source select
  logic sel_refresh;
  logic sel_entry;
  logic sel_bypass;
  logic sel_idle;

  assign sel_refresh = running && refresh_avail;
  assign sel_entry = running && !refresh_avail && candidate_valid;
  assign sel_bypass = running && !refresh_avail && !candidate_valid && ins_valid;
  assign sel_idle = running && !refresh_avail && !candidate_valid && !ins_valid && idle_valid;

  assign candidate_picked = sel_entry;
  assign ins_picked = sel_bypass;

  always_comb begin
    shadow_re = sel_refresh || sel_entry || sel_bypass || sel_idle;
    if (sel_refresh) begin
      shadow_raddr = refresh_bank;
    end else if (sel_entry) begin
      shadow_raddr = candidate_bank;
    end else if (sel_bypass) begin
      shadow_raddr = ins_bank;
    end else begin
      shadow_raddr = idle_bank;
    end
  end

  // read stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      act_busy <= 1'b0;
      column_busy <= 1'b0;
    end else begin
      read_valid <= shadow_re;
      act_busy <= sel_entry && candidate_kind == KIND_ACT;
      column_busy <= sel_entry && candidate_kind == KIND_COLUMN;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= shadow_raddr;
    read_kind <= sel_entry ? candidate_kind : 2'd0;
    if (sel_refresh) begin
      read_source <= SOURCE_REFRESH;
    end else if (sel_idle) begin
      read_source <= SOURCE_IDLE;
    end else begin
      read_source <= SOURCE_ENTRY;
    end
  end

  // sleep of the refresh and idle sources
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      refresh_stage <= '0;
      idle_stage <= '0;
      refresh_sleep <= '0;
      skip_valid <= 1'b0;
      skip_sleep <= '0;
    end else begin
      refresh_stage <= {refresh_stage[1:0], sel_refresh};
      idle_stage <= {idle_stage[1:0], sel_idle};
      if (sleep_valid && sleep_source == SOURCE_REFRESH) begin
        refresh_sleep <= sleep_value;
      end else if (refresh_sleep != '0) begin
        refresh_sleep <= refresh_sleep - 4'd1;
      end
      if (sleep_valid && sleep_source == SOURCE_IDLE) begin
        skip_valid <= 1'b1;
        skip_sleep <= sleep_value;
      end else if (skip_sleep != '0) begin
        skip_sleep <= skip_sleep - 4'd1;
      end else begin
        skip_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    idle_stage_bank[0] <= idle_bank;
    idle_stage_bank[1] <= idle_stage_bank[0];
    idle_stage_bank[2] <= idle_stage_bank[1];
    if (sleep_valid && sleep_source == SOURCE_IDLE) begin
      skip_bank <= sleep_bank;
    end
  end

  // idle precharge candidate, one cycle behind the bank flags
  logic [BANKS-1:0] idle_mask;
  logic [BANKS-1:0] idle_first;

  always_comb begin
    idle_mask = '0;
    for (int i = 0; i < 3; i++) begin
      if (idle_stage[i]) begin
        idle_mask[idle_stage_bank[i]] = 1'b1;
      end
    end
    if (skip_valid) begin
      idle_mask[skip_bank] = 1'b1;
    end
  end

  assign idle_first = first_bank(idle_banks & ~idle_mask);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      idle_valid <= 1'b0;
      idle_bank <= '0;
    end else begin
      idle_valid <= |idle_first && !sel_idle;
      idle_bank <= encode(idle_first);
    end
  end

endmodule
