module mcp_pc_check
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [2:0]        g,
  input  logic              hop,
  input  logic [2:0]        tx_phase,
  input  logic              link_up,
  input  logic [7:0]        link_latency,
  input  logic [2:0]        rd_return,

  input  logic              running,
  input  logic              time_load,
  input  logic              start_wbclr,
  input  logic              start_prea,
  input  logic              init_we,
  input  logic [BANK_W-1:0] init_addr,

  input  logic              read_valid,
  input  logic [1:0]        read_source,
  input  logic              read_write,
  input  logic [BANK_W-1:0] read_bank,
  input  logic [ROW_W-1:0]  read_row,
  input  logic [COL_W-1:0]  read_col,
  input  logic [5:0]        read_tag,
  input  logic [4:0]        read_cidx,
  input  logic              read_wready,
  input  logic              read_aged,
  input  logic              read_oldest,
  input  logic [1:0]        read_kind,
  input  logic              read_blocked,

  // the upper half of the bank state word is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]       shadow_rdata0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]       shadow_rdata1,
  output logic              shadow_we0,
  output logic              shadow_we1,
  output logic [BANK_W-1:0] shadow_waddr,
  output logic [63:0]       shadow_wdata0,
  output logic [63:0]       shadow_wdata1,

  input  logic              aged_block,
  input  logic [BANK_W-1:0] aged_bank,
  input  logic              refresh_due,
  input  logic [BANK_W-1:0] refresh_bank,

  input  logic [BANK_W-1:0] new_bank,
  output logic              new_open,
  output logic [BANKS-1:0]  idle_banks,

  output logic              issued_valid,
  output logic [2:0]        issued_op,
  output logic [BANK_W-1:0] issued_bank,
  output logic [ROW_W-1:0]  issued_row,
  output logic [COL_W-1:0]  issued_col,
  input  logic              hits_left,

  output logic              result_valid,
  output logic              result_open,
  output logic              result_row_hit,
  output logic              result_done,
  output logic [3:0]        result_sleep,

  output logic              sleep_valid,
  output logic [1:0]        sleep_source,
  output logic [BANK_W-1:0] sleep_bank,
  output logic [3:0]        sleep_value,

  output logic [3:0]        act_hint,
  output logic [3:0]        rd_hint,
  output logic [3:0]        wr_hint,

  output logic [SLOT_W-1:0] cmd,
  output logic              rd_issue,
  output logic              wr_issue,
  output logic [5:0]        issue_tag,
  output logic [4:0]        issue_wline,
  output logic [4:0]        issue_cidx,
  output logic              wbclr
);

  localparam logic [1:0] SOURCE_ENTRY = 2'd0;
  localparam logic [1:0] SOURCE_REFRESH = 2'd1;
  localparam logic [1:0] SOURCE_IDLE = 2'd2;

  localparam int SINCE_W = 5;
  localparam logic [SINCE_W-1:0] SINCE_MAX = '1;
  localparam int T_WR_TO_PRE = T_WL + T_BURST + T_WR;
  localparam int T_WR_TO_RD = T_WL + T_BURST + T_WTR;
  localparam int T_OLD = 256;

  // times are 16 bits and compared modulo 2^16. A time more than 2^15 cycles old reads as recent and
  // only holds its command back, and refresh rewrites every bank's times long before that.
  function automatic logic not_after(input logic [15:0] stamp, input logic [15:0] limit);
    return 16'(limit - stamp) < 16'h8000;
  endfunction

  function automatic logic [SINCE_W-1:0] count_up(input logic [SINCE_W-1:0] value);
    return value == SINCE_MAX ? value : value + 1'b1;
  endfunction

  function automatic logic at_least(input logic [SINCE_W-1:0] value, input int limit);
    return 32'(value) >= limit;
  endfunction

  // time base: each limit is the latest time stamp that lets a command loaded at the end of this cycle
  // pass its spacing, in device-arrival time
  logic [15:0] limit_rp;
  logic [15:0] limit_rc;
  logic [15:0] limit_rfc;
  logic [15:0] limit_ras;
  logic [15:0] limit_rtp;
  logic [15:0] limit_wrp;
  logic [15:0] limit_rcd;
  logic [15:0] limit_old;
  logic [15:0] arrival_offset;

  assign arrival_offset = 16'(link_latency) + 16'd3 + 16'(hop);

  // tRCD and tRP are equal in the timing set, so this is a plain copy
  assign limit_rcd = limit_rp + 16'(T_RP - T_RCD);

  always_ff @(posedge clk) begin
    if (!rst_n || time_load) begin
      limit_rp <= arrival_offset - 16'(T_RP);
      limit_rc <= arrival_offset - 16'(T_RC);
      limit_rfc <= arrival_offset - 16'(T_RFCPB);
      limit_ras <= arrival_offset - 16'(T_RAS);
      limit_rtp <= arrival_offset - 16'(T_RTP);
      limit_wrp <= arrival_offset - 16'(T_WR_TO_PRE);
      limit_old <= arrival_offset - 16'(T_OLD);
    end else begin
      limit_rp <= limit_rp + 16'd1;
      limit_rc <= limit_rc + 16'd1;
      limit_rfc <= limit_rfc + 16'd1;
      limit_ras <= limit_ras + 16'd1;
      limit_rtp <= limit_rtp + 16'd1;
      limit_wrp <= limit_wrp + 16'd1;
      limit_old <= limit_old + 16'd1;
    end
  end

  // check stage registers
  logic              check_valid;
  logic [1:0]        check_source;
  logic              check_write;
  logic [BANK_W-1:0] check_bank;
  logic [ROW_W-1:0]  check_row;
  logic [COL_W-1:0]  check_col;
  logic [5:0]        check_tag;
  logic [4:0]        check_cidx;
  logic              check_wready;
  logic              check_aged;
  logic              check_oldest;
  logic [1:0]        check_kind;
  logic              check_blocked;
  logic [ROW_W-1:0]  stored_row;
  logic              stored_open;
  logic [15:0]       last_refresh;
  logic [63:0]       stored_times;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid && running;
    end
  end

  always_ff @(posedge clk) begin
    check_source <= read_source;
    check_write <= read_write;
    check_bank <= read_bank;
    check_row <= read_row;
    check_col <= read_col;
    check_tag <= read_tag;
    check_cidx <= read_cidx;
    check_wready <= read_wready;
    check_aged <= read_aged;
    check_oldest <= read_oldest;
    check_kind <= read_kind;
    check_blocked <= read_blocked;
    stored_row <= shadow_rdata0[ROW_W-1:0];
    stored_open <= shadow_rdata0[14];
    last_refresh <= shadow_rdata0[31:16];
    stored_times <= shadow_rdata1;
  end

  // shadow fields
  logic [15:0]      last_act;
  logic [15:0]      last_pre;
  logic [15:0]      last_rd;
  logic [15:0]      last_wr;

  assign last_act = stored_times[15:0];
  assign last_pre = stored_times[31:16];
  assign last_rd = stored_times[47:32];
  assign last_wr = stored_times[63:48];

  // bank timing
  logic ok_rp;
  logic ok_rc;
  logic ok_rfc;
  logic ok_ras;
  logic ok_rtp;
  logic ok_wrp;
  logic ok_rcd;
  logic row_hit;

  assign ok_rp = not_after(last_pre, limit_rp);
  assign ok_rc = not_after(last_act, limit_rc);
  assign ok_rfc = not_after(last_refresh, limit_rfc);
  assign ok_ras = not_after(last_act, limit_ras);
  assign ok_rtp = not_after(last_rd, limit_rtp);
  assign ok_wrp = not_after(last_wr, limit_wrp);
  assign ok_rcd = not_after(last_act, limit_rcd);
  assign row_hit = stored_row == check_row;

  // command history for the same-bank hold
  logic [SLOT_W-1:9] command;
  logic [ROW_W-1:0]  command_row;
  logic [2:0]        recent_valid;
  logic [BANK_W-1:0] recent_bank [3];
  logic              hold;
  logic              command_bank_op;

  assign command_bank_op = command[23] && command[22:20] != OP_PREA && command[22:20] != OP_WBCLR;

  // the hold stands in for forwarding the three shadow writes still in flight. A command to the same
  // bank within three cycles is never legal anyway, because the shortest same-bank spacing is 4 cycles.
  assign hold = recent_valid[0] && recent_bank[0] == check_bank
             || recent_valid[1] && recent_bank[1] == check_bank
             || recent_valid[2] && recent_bank[2] == check_bank;

  always_comb begin
    recent_valid[0] = command_bank_op;
    recent_bank[0] = command[19:14];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid[2:1] <= '0;
    end else begin
      recent_valid[1] <= recent_valid[0];
      recent_valid[2] <= recent_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    recent_bank[1] <= recent_bank[0];
    recent_bank[2] <= recent_bank[1];
  end

  // cross-bank spacing, counted from the command register
  logic [SINCE_W-1:0] since_act;
  logic [SINCE_W-1:0] since_rd;
  logic [SINCE_W-1:0] since_wr;
  logic [SINCE_W-1:0] since_prea;
  logic [SINCE_W-1:0] since_act_group [4];
  logic [SINCE_W-1:0] since_rd_group [4];
  logic [SINCE_W-1:0] since_wr_group [4];
  logic [SINCE_W-1:0] act_history [4];
  logic               command_act;
  logic               command_rd;
  logic               command_wr;
  logic               command_prea;
  logic [1:0]         command_group;

  assign command_act = command[23] && command[22:20] == OP_ACT;
  assign command_rd = command[23] && command[22:20] == OP_RD;
  assign command_wr = command[23] && command[22:20] == OP_WR;
  assign command_prea = command[23] && command[22:20] == OP_PREA;
  assign command_group = command[19:18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_act <= SINCE_MAX;
      since_rd <= SINCE_MAX;
      since_wr <= SINCE_MAX;
      since_prea <= SINCE_MAX;
      for (int i = 0; i < 4; i++) begin
        since_act_group[i] <= SINCE_MAX;
        since_rd_group[i] <= SINCE_MAX;
        since_wr_group[i] <= SINCE_MAX;
        act_history[i] <= SINCE_MAX;
      end
    end else begin
      since_act <= command_act ? SINCE_W'(2) : count_up(since_act);
      since_rd <= command_rd ? SINCE_W'(2) : count_up(since_rd);
      since_wr <= command_wr ? SINCE_W'(2) : count_up(since_wr);
      since_prea <= command_prea ? SINCE_W'(2) : count_up(since_prea);
      for (int i = 0; i < 4; i++) begin
        since_act_group[i] <= command_act && command_group == 2'(i) ? SINCE_W'(2) : count_up(since_act_group[i]);
        since_rd_group[i] <= command_rd && command_group == 2'(i) ? SINCE_W'(2) : count_up(since_rd_group[i]);
        since_wr_group[i] <= command_wr && command_group == 2'(i) ? SINCE_W'(2) : count_up(since_wr_group[i]);
      end
      if (command_act) begin
        act_history[0] <= SINCE_W'(2);
        for (int i = 1; i < 4; i++) begin
          act_history[i] <= count_up(act_history[i-1]);
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          act_history[i] <= count_up(act_history[i]);
        end
      end
    end
  end

  logic [1:0] check_group;
  logic       prea_space;
  logic       act_space;
  logic       rd_space;
  logic       wr_space;
  logic       rd_phase;
  logic [2:0] phase_sum;

  assign check_group = check_bank[5:4];
  assign phase_sum = tx_phase + rd_return;
  assign rd_phase = phase_sum == g;

  assign prea_space = !command_prea && at_least(since_prea, T_RP);
  assign act_space = !command_act
                  && at_least(since_act, T_RRD_S)
                  && at_least(since_act_group[check_group], T_RRD_L)
                  && at_least(act_history[3], T_FAW)
                  && prea_space;
  assign rd_space = !command_rd && !command_wr
                 && at_least(since_rd, T_CCD_S)
                 && at_least(since_rd_group[check_group], T_CCD_L)
                 && at_least(since_wr, T_WR_TO_RD)
                 && rd_phase;
  assign wr_space = !command_rd && !command_wr
                 && at_least(since_wr, T_CCD_S)
                 && at_least(since_wr_group[check_group], T_CCD_L)
                 && at_least(since_rd, T_RTW);

  // hints for the classes that the window registers now for the pick in the next cycle, whose check
  // comes three cycles from now. Candidates in the read and check stages and the command register are
  // counted at their distance then.
  localparam logic [1:0] KIND_ACT = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;
  localparam int LEAD = 3;

  function automatic logic clear(input logic present, input int distance, input int limit);
    return !present || distance >= limit;
  endfunction

  function automatic logic ahead(input logic [SINCE_W-1:0] value, input int limit);
    return 32'(value) + LEAD >= limit;
  endfunction

  logic               read_act;
  logic               read_rd;
  logic               read_wr;
  logic               check_act;
  logic               check_rd;
  logic               check_wr;
  logic [1:0]         read_group;
  logic [2:0]         phase_ahead;
  logic [SINCE_W-1:0] act_fourth;
  logic [3:0]         act_hint_next;
  logic [3:0]         rd_hint_next;
  logic [3:0]         wr_hint_next;

  assign read_act = read_valid && read_kind == KIND_ACT;
  assign read_rd = read_valid && read_kind == KIND_COLUMN && !read_write;
  assign read_wr = read_valid && read_kind == KIND_COLUMN && read_write;
  assign check_act = check_valid && check_kind == KIND_ACT;
  assign check_rd = check_valid && check_kind == KIND_COLUMN && !check_write;
  assign check_wr = check_valid && check_kind == KIND_COLUMN && check_write;
  assign read_group = read_bank[5:4];
  assign phase_ahead = tx_phase + rd_return + 3'(LEAD);

  always_comb begin
    case (2'(read_act) + 2'(check_act) + 2'(command_act))
      2'd0: act_fourth = act_history[3];
      2'd1: act_fourth = act_history[2];
      2'd2: act_fourth = act_history[1];
      default: act_fourth = act_history[0];
    endcase
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      act_hint_next[i] = clear(read_act, 2, T_RRD_S)
                      && clear(check_act, 3, T_RRD_S)
                      && clear(command_act, 4, T_RRD_S)
                      && clear(read_act && read_group == 2'(i), 2, T_RRD_L)
                      && clear(check_act && check_group == 2'(i), 3, T_RRD_L)
                      && clear(command_act && command_group == 2'(i), 4, T_RRD_L)
                      && ahead(since_act, T_RRD_S)
                      && ahead(since_act_group[i], T_RRD_L)
                      && ahead(act_fourth, T_FAW)
                      && clear(command_prea, 4, T_RP)
                      && ahead(since_prea, T_RP);
      rd_hint_next[i] = clear(read_rd, 2, T_CCD_S)
                     && clear(check_rd, 3, T_CCD_S)
                     && clear(command_rd, 4, T_CCD_S)
                     && clear(read_rd && read_group == 2'(i), 2, T_CCD_L)
                     && clear(check_rd && check_group == 2'(i), 3, T_CCD_L)
                     && clear(command_rd && command_group == 2'(i), 4, T_CCD_L)
                     && clear(read_wr, 2, T_WR_TO_RD)
                     && clear(check_wr, 3, T_WR_TO_RD)
                     && clear(command_wr, 4, T_WR_TO_RD)
                     && ahead(since_rd, T_CCD_S)
                     && ahead(since_rd_group[i], T_CCD_L)
                     && ahead(since_wr, T_WR_TO_RD)
                     && phase_ahead == g;
      wr_hint_next[i] = clear(read_wr, 2, T_CCD_S)
                     && clear(check_wr, 3, T_CCD_S)
                     && clear(command_wr, 4, T_CCD_S)
                     && clear(read_wr && read_group == 2'(i), 2, T_CCD_L)
                     && clear(check_wr && check_group == 2'(i), 3, T_CCD_L)
                     && clear(command_wr && command_group == 2'(i), 4, T_CCD_L)
                     && clear(read_rd, 2, T_RTW)
                     && clear(check_rd, 3, T_RTW)
                     && clear(command_rd, 4, T_RTW)
                     && ahead(since_wr, T_CCD_S)
                     && ahead(since_wr_group[i], T_CCD_L)
                     && ahead(since_rd, T_RTW);
    end
  end

  assign act_hint = act_hint_next;
  assign rd_hint = rd_hint_next;
  assign wr_hint = wr_hint_next;

  // bank flags for insert state and idle precharge
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] bank_hits;

  assign new_open = bank_open[new_bank];
  assign idle_banks = bank_open & ~bank_hits;

  // decision
  logic issue_en;
  logic base;
  logic from_entry;
  logic from_refresh;
  logic from_idle;
  logic refresh_block;
  logic age_block;
  logic precharge_timing;
  logic go_act;
  logic go_rd;
  logic go_wr;
  logic go_pre;
  logic go_ref;
  logic issued;

  assign issue_en = running && link_up;
  assign base = check_valid && issue_en && !hold;
  assign from_entry = check_source == SOURCE_ENTRY;
  assign from_refresh = check_source == SOURCE_REFRESH;
  assign from_idle = check_source == SOURCE_IDLE;
  // a bank that owes a refresh takes no ACT, RD or WR, or a stream of row hits could keep its precharge out
  assign refresh_block = refresh_due && refresh_bank == check_bank;
  // younger requests take no ACT, RD or WR on the bank of an aged request that is not a row hit. An ACT
  // of theirs while the aged request sleeps out its tRP would cost it a whole row cycle, again and again.
  assign age_block = aged_block && aged_bank == check_bank && !check_oldest;
  assign precharge_timing = ok_ras && ok_rtp && ok_wrp;

  assign go_act = base && from_entry && !stored_open && ok_rp && ok_rc && ok_rfc && act_space && !age_block
               && !refresh_block;
  assign go_rd = base && from_entry && stored_open && row_hit && !check_write && !check_blocked && ok_rcd && rd_space
              && !age_block && !refresh_block;
  assign go_wr = base && from_entry && stored_open && row_hit && check_write && check_wready && !check_blocked && ok_rcd
              && wr_space && !age_block && !refresh_block;
  assign go_pre = base && stored_open && precharge_timing
               && (from_entry && !row_hit && check_aged || from_refresh || from_idle && !bank_hits[check_bank]);
  // a REFPB waits out tRP after PREA as well, because refreshes owed across a core reset are due when
  // the start-up ends
  assign go_ref = base && from_refresh && !stored_open && ok_rp && prea_space;
  assign issued = go_act || go_rd || go_wr || go_pre || go_ref;

  logic [SLOT_W-1:0] command_next;

  always_comb begin
    command_next = '0;
    if (start_wbclr && link_up) begin
      command_next = {1'b1, OP_WBCLR, 6'd0, 14'd0};
    end else if (start_prea && link_up) begin
      command_next = {1'b1, OP_PREA, 6'd0, 14'd0};
    end else if (go_act) begin
      command_next = {1'b1, OP_ACT, check_bank, check_row};
    end else if (go_rd) begin
      command_next = {1'b1, OP_RD, check_bank, check_col, 9'd0};
    end else if (go_wr) begin
      command_next = {1'b1, OP_WR, check_bank, check_col, check_cidx, 4'd0};
    end else if (go_pre) begin
      command_next = {1'b1, OP_PRE, check_bank, 14'd0};
    end else if (go_ref) begin
      command_next = {1'b1, OP_REFPB, check_bank, 14'd0};
    end
  end

  // command register
  logic [15:0] stamp;
  logic [15:0] stamp_old;
  logic [63:0] stored_times_q;

  // cmd leaves through its own copy of the register, because the internal copy fans out to the
  // window, the counters and the shadow write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
      cmd <= '0;
      rd_issue <= 1'b0;
      wr_issue <= 1'b0;
      wbclr <= 1'b0;
    end else begin
      command <= command_next[SLOT_W-1:9];
      cmd <= command_next;
      rd_issue <= go_rd;
      wr_issue <= go_wr;
      wbclr <= start_wbclr && link_up;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= check_tag;
    issue_wline <= check_tag[4:0];
    issue_cidx <= check_cidx;
    command_row <= check_row;
    stamp <= limit_old + 16'(T_OLD);
    stamp_old <= limit_old;
    stored_times_q <= stored_times;
  end

  assign issued_valid = command[23];
  assign issued_op = command[22:20];
  assign issued_bank = command[19:14];
  assign issued_row = command_row;
  assign issued_col = command[13:9];

  // resolution of the checked entry
  assign result_valid = check_valid && running && from_entry && !hold;
  assign result_open = go_act || stored_open && !go_pre;
  assign result_row_hit = go_act || row_hit;
  assign result_done = go_rd || go_wr;

  // an entry that just took its ACT or PRE sleeps until its next command can pass
  always_comb begin
    if (go_act) begin
      result_sleep = 4'(T_RCD - 3);
    end else if (go_pre) begin
      result_sleep = 4'(T_RP - 3);
    end else begin
      result_sleep = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      bank_open <= '0;
      bank_hits <= '0;
    end else begin
      if (issued_valid) begin
        case (issued_op)
          OP_ACT: begin
            bank_open[issued_bank] <= 1'b1;
            bank_hits[issued_bank] <= 1'b1;
          end
          OP_PRE, OP_REFPB: begin
            bank_open[issued_bank] <= 1'b0;
            bank_hits[issued_bank] <= 1'b0;
          end
          OP_RD, OP_WR: begin
            bank_hits[issued_bank] <= hits_left;
          end
          OP_PREA: begin
            bank_open <= '0;
            bank_hits <= '0;
          end
          default: begin
          end
        endcase
      end
      if (result_valid && result_open && result_row_hit) begin
        bank_hits[check_bank] <= 1'b1;
      end
    end
  end

  // failed check: remember the limit that failed so the candidate can sleep until it passes
  logic        post_valid;
  logic        post_fixed;
  logic [1:0]  post_source;
  logic [BANK_W-1:0] post_bank;
  logic [15:0] post_stamp;
  logic [15:0] post_threshold;
  logic        fail_act;
  logic        fail_col;
  logic        fail_pre;
  logic        fail_ref;
  logic        fail_fixed;
  logic [15:0] fail_stamp;
  logic [15:0] fail_threshold;

  assign fail_act = from_entry && !stored_open && !(ok_rp && ok_rc && ok_rfc);
  assign fail_col = from_entry && stored_open && row_hit && !ok_rcd;
  assign fail_pre = stored_open && !precharge_timing && (from_entry && !row_hit && check_aged || from_refresh || from_idle);
  assign fail_ref = from_refresh && !stored_open && !ok_rp;
  assign fail_fixed = from_entry && (refresh_block || age_block && (!stored_open || row_hit));

  always_comb begin
    fail_stamp = last_pre;
    fail_threshold = limit_rp;
    if (fail_act) begin
      if (!ok_rfc) begin
        fail_stamp = last_refresh;
        fail_threshold = limit_rfc;
      end else if (!ok_rc) begin
        fail_stamp = last_act;
        fail_threshold = limit_rc;
      end
    end else if (fail_col) begin
      fail_stamp = last_act;
      fail_threshold = limit_rcd;
    end else if (fail_pre) begin
      if (!ok_ras) begin
        fail_stamp = last_act;
        fail_threshold = limit_ras;
      end else if (!ok_wrp) begin
        fail_stamp = last_wr;
        fail_threshold = limit_wrp;
      end else begin
        fail_stamp = last_rd;
        fail_threshold = limit_rtp;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_fixed <= 1'b0;
    end else begin
      post_valid <= base && !issued && (fail_act || fail_col || fail_pre || fail_ref || fail_fixed);
      post_fixed <= fail_fixed && !(fail_act || fail_col);
    end
  end

  always_ff @(posedge clk) begin
    post_source <= check_source;
    post_bank <= check_bank;
    post_stamp <= fail_stamp;
    post_threshold <= fail_threshold;
  end

  logic [15:0] post_wait;

  // post_wait counts from the failed check to the first check that passes, and a candidate
  // picked again is checked four cycles after that check at the earliest
  assign post_wait = post_stamp - post_threshold;
  assign sleep_valid = post_valid;
  assign sleep_source = post_source;
  assign sleep_bank = post_bank;

  always_comb begin
    if (post_fixed) begin
      sleep_value = 4'd4;
    end else if (post_wait[15]) begin
      sleep_value = '0;
    end else if (post_wait[15:4] != '0) begin
      sleep_value = '1;
    end else if (post_wait[3:0] > 4'd4) begin
      sleep_value = post_wait[3:0] - 4'd4;
    end else begin
      sleep_value = '0;
    end
  end

  // shadow writes, one cycle after the command
  logic [2:0] command_op;

  assign command_op = command[22:20];

  always_comb begin
    shadow_we0 = 1'b0;
    shadow_we1 = 1'b0;
    shadow_waddr = command[19:14];
    shadow_wdata0 = '0;
    shadow_wdata1 = stored_times_q;
    if (init_we) begin
      shadow_we0 = 1'b1;
      shadow_we1 = 1'b1;
      shadow_waddr = init_addr;
      shadow_wdata0 = {32'd0, limit_old, 16'd0};
      shadow_wdata1 = {limit_old, limit_old, limit_old, limit_old};
    end else if (command[23]) begin
      case (command_op)
        OP_ACT: begin
          shadow_we0 = 1'b1;
          shadow_we1 = 1'b1;
          shadow_wdata0 = {32'd0, stamp_old, 1'b0, 1'b1, command_row};
          shadow_wdata1 = {stamp, stamp, stored_times_q[31:16], stamp};
        end
        OP_PRE: begin
          shadow_we0 = 1'b1;
          shadow_we1 = 1'b1;
          shadow_wdata0 = {32'd0, stamp_old, 16'd0};
          shadow_wdata1 = {stored_times_q[63:32], stamp, stored_times_q[15:0]};
        end
        OP_RD: begin
          shadow_we1 = 1'b1;
          shadow_wdata1 = {stored_times_q[63:48], stamp, stored_times_q[31:0]};
        end
        OP_WR: begin
          shadow_we1 = 1'b1;
          shadow_wdata1 = {stamp, stored_times_q[47:0]};
        end
        OP_REFPB: begin
          shadow_we0 = 1'b1;
          shadow_we1 = 1'b1;
          shadow_wdata0 = {32'd0, stamp, 16'd0};
          shadow_wdata1 = {stamp, stamp, stamp, stamp};
        end
        default: begin
        end
      endcase
    end
  end

endmodule
