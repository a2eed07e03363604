class mcp_device_model;

  // device timing set, core cycles at device arrival
  localparam int T_RCD = 14;
  localparam int T_RP = 14;
  localparam int T_RAS = 28;
  localparam int T_RC = 42;
  localparam int T_RRD_S = 2;
  localparam int T_RRD_L = 4;
  localparam int T_FAW = 26;
  localparam int T_CCD_S = 4;
  localparam int T_CCD_L = 6;
  localparam int T_RTP = 4;
  localparam int T_WL = 2;
  localparam int T_BURST = 4;
  localparam int T_WR = 12;
  localparam int T_WTR = 1;
  localparam int T_RTW = 6;
  localparam int T_RFCPB = 188;
  localparam int T_REFIPB = 60;
  localparam int REFRESH_LIMIT = 64 * T_REFIPB * 2;

  localparam int OP_ACT = 0;
  localparam int OP_RD = 1;
  localparam int OP_WR = 2;
  localparam int OP_PRE = 3;
  localparam int OP_PREA = 4;
  localparam int OP_REFPB = 5;
  localparam int OP_WBCLR = 6;

  localparam longint NEVER = -1000000;
  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;
  localparam int LINK_DOWN_GRACE = 12;
  localparam int RESET_GRACE = 12;

  // link settings per channel
  int link_latency[4] = '{24, 24, 24, 24};
  int rd_return[4] = '{56, 56, 56, 56};

  // link state and flit phase
  bit     link_up;
  longint phase_origin;
  longint link_down_cycle;

  // bank state per pseudo-channel
  bit     bank_open[8][64];
  int     open_row[8][64];
  longint t_act[8][64];
  longint t_pre[8][64];
  longint t_rd[8][64];
  longint t_wr[8][64];
  longint t_refpb[8][64];
  longint refresh_base[8][64];
  longint act_group[8][4];
  longint rd_group[8][4];
  longint wr_group[8][4];
  longint last_rd[8];
  longint last_wr[8];
  longint act_history[8][4];
  int     act_next[8];
  bit     started[8];

  // chiplet write buffer per pseudo-channel
  localparam int FREE = 0;
  localparam int FILLING = 1;
  localparam int FULL = 2;
  localparam int USED = 3;
  bit [511:0] entry_data[8][32];
  int         entry_state[8][32];
  longint     entry_done[8][32];
  longint     entry_free_at[8][32];
  int         fill_pointer[8];
  int         fill_entry[8];
  int         fill_bits[8];
  bit         in_line[8];
  bit         stream_ok[8];
  longint     stream_end[8];

  // memory image, write bursts in progress and read returns
  bit [511:0] memory[int];
  longint     burst_end[$];
  longint     burst_tx[$];
  int         burst_pc[$];
  int         burst_entry[$];
  bit [27:0]  burst_line[$];
  bit [511:0] return_data[longint];
  bit [27:0]  return_line[longint];
  longint     return_tx[longint];
  longint     last_wr_cycle;

  // writes to memory that a link drop may still take back
  longint     undo_tx[$];
  int         undo_chan[$];
  bit [27:0]  undo_line[$];
  bit         undo_had[$];
  bit [511:0] undo_data[$];

  // start-up progress and statistics
  longint     wbclr_cycle[8];
  longint     prea_cycle[8];
  longint     refpb_cycle[8];
  int         refpb_bank[8];
  int         commands;
  int         reads;
  int         writes;
  int         refreshes;
  int         lines_in;
  int         drop_permille;
  int         drops;
  int         drops_left;
  int         lost_writes;
  int         chained_lines;
  int         padded_lines;
  int         refpb_count[8];
  longint     refpb_log_cycle[8][$];
  int         refpb_log_bank[8][$];

  // column commands per line, and the cycle of the latest
  int         rd_issued[int];
  int         wr_issued[int];
  longint     column_cycle[int];

  int         errors;
  mcp_ref_model model;

  function new(mcp_ref_model model);
    this.model = model;
    link_up = 0;
    phase_origin = 0;
    link_down_cycle = NEVER;
    last_wr_cycle = NEVER;
    commands = 0;
    reads = 0;
    writes = 0;
    refreshes = 0;
    lines_in = 0;
    drop_permille = 0;
    drops = 0;
    drops_left = 0;
    lost_writes = 0;
    chained_lines = 0;
    padded_lines = 0;
    errors = 0;
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 64; b++) begin
        bank_open[g][b] = 0;
        t_act[g][b] = NEVER;
        t_pre[g][b] = NEVER;
        t_rd[g][b] = NEVER;
        t_wr[g][b] = NEVER;
        t_refpb[g][b] = NEVER;
        refresh_base[g][b] = NEVER;
      end
      for (int k = 0; k < 4; k++) begin
        act_group[g][k] = NEVER;
        rd_group[g][k] = NEVER;
        wr_group[g][k] = NEVER;
        act_history[g][k] = NEVER;
      end
      for (int e = 0; e < 32; e++) begin
        entry_state[g][e] = FREE;
        entry_done[g][e] = NEVER;
        entry_free_at[g][e] = NEVER;
      end
      started[g] = 0;
      stream_ok[g] = 0;
      stream_end[g] = FOREVER;
      in_line[g] = 0;
      fill_pointer[g] = 0;
      fill_entry[g] = 0;
      fill_bits[g] = 0;
      act_next[g] = 0;
      last_rd[g] = NEVER;
      last_wr[g] = NEVER;
      wbclr_cycle[g] = NEVER;
      prea_cycle[g] = NEVER;
      refpb_cycle[g] = NEVER;
    end
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR device: %s", message);
  endfunction

  function int phase(longint cycle);
    return int'((cycle - phase_origin) % 8);
  endfunction

  function void set_link(int chan, int latency, int rd_return_cycles);
    link_latency[chan] = latency;
    rd_return[chan] = rd_return_cycles;
  endfunction

  // after rst_n the write stream may restart only behind a WBCLR, but fields already in the pipeline may still come
  function void core_reset(longint cycle);
    for (int g = 0; g < 8; g++)
      stream_end[g] = cycle + RESET_GRACE;
  endfunction

  static function bit pc_used(int g);
    return mcp_ref_model::PCS_PER_CHANNEL == 2 || g % 2 == 0;
  endfunction

  function bit all_started_since(longint cycle);
    for (int g = 0; g < 8; g++)
      if (pc_used(g) && (wbclr_cycle[g] < cycle || prea_cycle[g] < cycle))
        return 0;
    return 1;
  endfunction

  // link_state is d2d_link_up as mcp_top sampled it at the start of this cycle
  function void sample(longint cycle, bit link_state, bit [511:0] flit, bit valid);
    bit any_command;

    if (link_state && !link_up) begin
      phase_origin = cycle;
      for (int g = 0; g < 8; g++)
        for (int b = 0; b < 64; b++)
          refresh_base[g][b] = cycle + link_latency[g / 2];
    end
    // link_state is first low in the cycle after d2d_link_up fell at the pins
    if (!link_state && link_up)
      link_drop(cycle - 1);
    link_up = link_state;

    any_command = 0;
    for (int g = 0; g < 8; g++)
      any_command |= flit[24*g + 23];
    if (valid != (any_command || flit[319 + 192]))
      fail($sformatf("cycle %0d: d2d_tx_valid %0b does not match the flit contents", cycle, valid));

    write_bursts(cycle);
    if (!link_up) begin
      if (any_command && cycle > link_down_cycle + LINK_DOWN_GRACE)
        fail($sformatf("cycle %0d: command sent while d2d_link_up is low", cycle));
      return;
    end

    for (int g = 0; g < 8; g++)
      if (flit[24*g + 23])
        command(cycle, g, flit[24*g +: 24]);
    if (flit[511])
      field(cycle, phase(cycle), flit[511:192]);
    refresh_deadline(cycle);
  endfunction

  function void command(longint cycle, int g, bit [23:0] slot);
    int     op;
    int     bank;
    int     group;
    int     row;
    int     col;
    int     index;
    int     chan;
    longint a;
    string  where;

    op = slot[22:20];
    bank = slot[19:14];
    group = bank / 16;
    chan = g / 2;
    a = cycle + link_latency[chan];
    where = $sformatf("cycle %0d pc %0d bank %0d", cycle, g, bank);
    commands++;

    if (!started[g] && op != OP_WBCLR && op != OP_PREA)
      fail($sformatf("%s: op %0d before the start-up precharge-all", where, op));

    case (op)
      OP_ACT: begin
        row = slot[13:0];
        if (bank_open[g][bank])
          fail($sformatf("%s: ACT to an open bank", where));
        if (a - t_pre[g][bank] < T_RP)
          fail($sformatf("%s: ACT %0d after PRE, tRP is %0d", where, a - t_pre[g][bank], T_RP));
        if (a - t_act[g][bank] < T_RC)
          fail($sformatf("%s: ACT %0d after ACT, tRC is %0d", where, a - t_act[g][bank], T_RC));
        if (a - t_refpb[g][bank] < T_RFCPB)
          fail($sformatf("%s: ACT %0d after REFPB, tRFCpb is %0d", where, a - t_refpb[g][bank], T_RFCPB));
        for (int k = 0; k < 4; k++)
          if (a - act_group[g][k] < (k == group ? T_RRD_L : T_RRD_S))
            fail($sformatf("%s: ACT %0d after an ACT in group %0d, tRRD", where, a - act_group[g][k], k));
        if (a - act_history[g][act_next[g]] < T_FAW)
          fail($sformatf("%s: fifth ACT within %0d cycles, tFAW is %0d", where, a - act_history[g][act_next[g]], T_FAW));
        act_history[g][act_next[g]] = a;
        act_next[g] = (act_next[g] + 1) % 4;
        act_group[g][group] = a;
        bank_open[g][bank] = 1;
        open_row[g][bank] = row;
        t_act[g][bank] = a;
      end

      OP_RD: begin
        bit [27:0] line;
        longint    due;
        col = slot[13:9];
        if (slot[8:0] != 0)
          fail($sformatf("%s: RD operand %h", where, slot[13:0]));
        if (!bank_open[g][bank])
          fail($sformatf("%s: RD to a closed bank", where));
        if (a - t_act[g][bank] < T_RCD)
          fail($sformatf("%s: RD %0d after ACT, tRCD is %0d", where, a - t_act[g][bank], T_RCD));
        for (int k = 0; k < 4; k++)
          if (a - rd_group[g][k] < (k == group ? T_CCD_L : T_CCD_S))
            fail($sformatf("%s: RD %0d after a RD in group %0d, tCCD", where, a - rd_group[g][k], k));
        if (a - last_wr[g] < T_WL + T_BURST + T_WTR)
          fail($sformatf("%s: RD %0d after WR, tWTR", where, a - last_wr[g]));
        if ((phase(cycle) + rd_return[chan]) % 8 != g)
          fail($sformatf("%s: RD in phase %0d returns outside the inbound slot", where, phase(cycle)));
        rd_group[g][group] = a;
        last_rd[g] = a;
        t_rd[g][bank] = a;
        reads++;

        line = mcp_ref_model::line_at(g, bank, open_row[g][bank], col);
        due = cycle + rd_return[chan];
        return_line[due] = line;
        return_tx[due] = cycle;
        column_cycle[line] = cycle;
        rd_issued[line] = rd_issued.exists(line) ? rd_issued[line] + 1 : 1;
        if (drops_left > 0 && $urandom_range(999) < drop_permille) begin
          drops++;
          drops_left--;
          model.line_lost(line);
        end else if (return_data.exists(due)) begin
          fail($sformatf("%s: two lines due in cycle %0d", where, due));
        end else begin
          if (memory.exists(line))
            return_data[due] = memory[line];
          else begin
            return_data[due] = mcp_ref_model::initial_line(line);
            model.initial_given[return_data[due]] = 1;
          end
        end
      end

      OP_WR: begin
        bit [27:0] line;
        col = slot[13:9];
        index = slot[8:4];
        if (slot[3:0] != 0)
          fail($sformatf("%s: WR operand %h", where, slot[13:0]));
        if (!bank_open[g][bank])
          fail($sformatf("%s: WR to a closed bank", where));
        if (a - t_act[g][bank] < T_RCD)
          fail($sformatf("%s: WR %0d after ACT, tRCD is %0d", where, a - t_act[g][bank], T_RCD));
        for (int k = 0; k < 4; k++)
          if (a - wr_group[g][k] < (k == group ? T_CCD_L : T_CCD_S))
            fail($sformatf("%s: WR %0d after a WR in group %0d, tCCD", where, a - wr_group[g][k], k));
        if (a - last_rd[g] < T_RTW)
          fail($sformatf("%s: WR %0d after RD, tRTW is %0d", where, a - last_rd[g], T_RTW));
        if (entry_state[g][index] != FULL || entry_done[g][index] > cycle - 1)
          fail($sformatf("%s: WR uses chiplet entry %0d, whose line has not fully arrived", where, index));
        wr_group[g][group] = a;
        last_wr[g] = a;
        t_wr[g][bank] = a;
        writes++;

        burst_end.push_back(a + T_WL + T_BURST);
        burst_tx.push_back(cycle);
        burst_pc.push_back(g);
        burst_entry.push_back(index);
        line = mcp_ref_model::line_at(g, bank, open_row[g][bank], col);
        burst_line.push_back(line);
        column_cycle[line] = cycle;
        wr_issued[line] = wr_issued.exists(line) ? wr_issued[line] + 1 : 1;
        entry_state[g][index] = USED;
        entry_free_at[g][index] = a + T_WL + T_BURST;
        last_wr_cycle = cycle;
      end

      OP_PRE: begin
        if (slot[13:0] != 0)
          fail($sformatf("%s: PRE operand %h", where, slot[13:0]));
        precharge(g, bank, a, where);
      end

      OP_PREA: begin
        if (slot[19:0] != 0)
          fail($sformatf("%s: PREA bank and operand %h", where, slot[19:0]));
        for (int b = 0; b < 64; b++)
          precharge(g, b, a, where);
        started[g] = 1;
        prea_cycle[g] = cycle;
      end

      OP_REFPB: begin
        if (slot[13:0] != 0)
          fail($sformatf("%s: REFPB operand %h", where, slot[13:0]));
        if (bank_open[g][bank])
          fail($sformatf("%s: REFPB to an open bank", where));
        if (a - t_pre[g][bank] < T_RP)
          fail($sformatf("%s: REFPB %0d after PRE, tRP is %0d", where, a - t_pre[g][bank], T_RP));
        if (a - t_refpb[g][bank] < T_RFCPB)
          fail($sformatf("%s: REFPB %0d after REFPB of the same bank", where, a - t_refpb[g][bank]));
        t_refpb[g][bank] = a;
        refpb_cycle[g] = cycle;
        refpb_bank[g] = bank;
        refpb_count[g]++;
        refpb_log_cycle[g].push_back(cycle);
        refpb_log_bank[g].push_back(bank);
        refreshes++;
      end

      OP_WBCLR: begin
        if (slot[19:0] != 0)
          fail($sformatf("%s: WBCLR bank and operand %h", where, slot[19:0]));
        for (int e = 0; e < 32; e++) begin
          if (entry_state[g][e] == USED && entry_free_at[g][e] > a)
            fail($sformatf("%s: WBCLR during the write burst of entry %0d", where, e));
          entry_state[g][e] = FREE;
        end
        fill_pointer[g] = 0;
        in_line[g] = 0;
        stream_ok[g] = 1;
        stream_end[g] = FOREVER;
        wbclr_cycle[g] = cycle;
      end

      default:
        fail($sformatf("%s: reserved op %0d", where, op));
    endcase
  endfunction

  function void precharge(int g, int bank, longint a, string where);
    if (!bank_open[g][bank]) begin
      if (a > t_pre[g][bank])
        t_pre[g][bank] = a;
      return;
    end
    if (a - t_act[g][bank] < T_RAS)
      fail($sformatf("%s: PRE of bank %0d %0d after ACT, tRAS is %0d", where, bank, a - t_act[g][bank], T_RAS));
    if (a - t_rd[g][bank] < T_RTP)
      fail($sformatf("%s: PRE of bank %0d %0d after RD, tRTP is %0d", where, bank, a - t_rd[g][bank], T_RTP));
    if (a - t_wr[g][bank] < T_WL + T_BURST + T_WR)
      fail($sformatf("%s: PRE of bank %0d %0d after WR, write recovery needs %0d", where, bank, a - t_wr[g][bank],
                     T_WL + T_BURST + T_WR));
    bank_open[g][bank] = 0;
    t_pre[g][bank] = a;
  endfunction

  // next 318 bits of the pseudo-channel's line stream
  function void field(longint cycle, int g, bit [319:0] bits);
    int offset;
    int take;
    int e;

    if (!stream_ok[g] || cycle > stream_end[g]) begin
      fail($sformatf("cycle %0d pc %0d: write data before WBCLR", cycle, g));
      return;
    end

    offset = 0;
    if (!in_line[g])
      start_line(cycle, g);
    while (1) begin
      e = fill_entry[g];
      take = 318 - offset;
      if (take > 512 - fill_bits[g])
        take = 512 - fill_bits[g];
      for (int i = 0; i < take; i++)
        entry_data[g][e][fill_bits[g] + i] = bits[offset + i];
      fill_bits[g] += take;
      offset += take;
      if (fill_bits[g] < 512)
        break;
      entry_state[g][e] = FULL;
      entry_done[g][e] = cycle;
      in_line[g] = 0;
      lines_in++;
      if (offset == 318)
        break;
      if (!bits[318]) begin
        padded_lines++;
        break;
      end
      chained_lines++;
      start_line(cycle, g);
    end
  endfunction

  function void start_line(longint cycle, int g);
    int     e;
    longint a;

    e = fill_pointer[g];
    a = cycle + link_latency[g / 2];
    if (entry_state[g][e] == FULL || entry_state[g][e] == FILLING)
      fail($sformatf("cycle %0d pc %0d: line overwrites chiplet entry %0d before its WR", cycle, g, e));
    else if (entry_state[g][e] == USED && a < entry_free_at[g][e])
      fail($sformatf("cycle %0d pc %0d: line overwrites chiplet entry %0d during its write burst", cycle, g, e));
    entry_state[g][e] = FILLING;
    entry_data[g][e] = '0;
    fill_entry[g] = e;
    fill_bits[g] = 0;
    in_line[g] = 1;
    fill_pointer[g] = (e + 1) % 32;
  endfunction

  // the buffer entry is read at the end of its write burst, so a line that overwrote it early lands in memory
  function void write_bursts(longint cycle);
    int i;
    i = 0;
    while (i < burst_end.size()) begin
      if (burst_end[i] <= cycle + link_latency[burst_pc[i] / 2]) begin
        bit [27:0] line;
        line = burst_line[i];
        undo_tx.push_back(burst_tx[i]);
        undo_chan.push_back(burst_pc[i] / 2);
        undo_line.push_back(line);
        undo_had.push_back(memory.exists(line));
        undo_data.push_back(memory.exists(line) ? memory[line] : '0);
        memory[line] = entry_data[burst_pc[i]][burst_entry[i]];
        burst_end.delete(i);
        burst_tx.delete(i);
        burst_pc.delete(i);
        burst_entry.delete(i);
        burst_line.delete(i);
      end else begin
        i++;
      end
    end

    // a WR that has arrived can no longer be lost
    i = 0;
    while (i < undo_tx.size()) begin
      if (undo_tx[i] + link_latency[undo_chan[i]] < cycle) begin
        undo_tx.delete(i);
        undo_chan.delete(i);
        undo_line.delete(i);
        undo_had.delete(i);
        undo_data.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  // the model applies commands when they leave d2d_tx_flit, in device time shifted by LINK_LATENCY. d2d_link_up
  // low in drop_cycle loses every flit that would arrive in that cycle or later, so their writes are taken back
  // newest first.
  function void link_drop(longint drop_cycle);
    int i;

    link_down_cycle = drop_cycle + 1;
    for (i = undo_tx.size() - 1; i >= 0; i--)
      if (undo_tx[i] >= drop_cycle - link_latency[undo_chan[i]]) begin
        if (undo_had[i])
          memory[undo_line[i]] = undo_data[i];
        else
          memory.delete(undo_line[i]);
        lost_writes++;
        undo_tx.delete(i);
        undo_chan.delete(i);
        undo_line.delete(i);
        undo_had.delete(i);
        undo_data.delete(i);
      end

    i = 0;
    while (i < burst_end.size()) begin
      if (burst_tx[i] >= drop_cycle - link_latency[burst_pc[i] / 2]) begin
        lost_writes++;
        burst_end.delete(i);
        burst_tx.delete(i);
        burst_pc.delete(i);
        burst_entry.delete(i);
        burst_line.delete(i);
      end else begin
        i++;
      end
    end

    // lines of RDs that reached the device still come back when the link is up again by their due cycle
    foreach (return_tx[due])
      if (return_tx[due] >= drop_cycle - link_latency[mcp_ref_model::pc_of(return_line[due]) / 2] &&
          return_data.exists(due))
        return_data.delete(due);

    for (int g = 0; g < 8; g++) begin
      in_line[g] = 0;
      stream_ok[g] = 0;
      started[g] = 0;
    end
  endfunction

  // lines that RDs already sent wait for, by line, from the inbound cycle from_cycle on
  function void lines_due(longint from_cycle, ref int waiting[int]);
    waiting.delete();
    foreach (return_line[due])
      if (due >= from_cycle) begin
        if (waiting.exists(return_line[due]))
          waiting[return_line[due]]++;
        else
          waiting[return_line[due]] = 1;
      end
  endfunction

  // one bank per pseudo-channel each cycle against the refresh limit
  function void refresh_deadline(longint cycle);
    int b;
    b = int'(cycle % 64);
    for (int g = 0; g < 8; g++) begin
      longint a;
      longint last;
      if (!started[g])
        continue;
      a = cycle + link_latency[g / 2];
      last = t_refpb[g][b] > refresh_base[g][b] ? t_refpb[g][b] : refresh_base[g][b];
      if (a - last > REFRESH_LIMIT) begin
        fail($sformatf("cycle %0d pc %0d bank %0d: no REFPB for %0d cycles", cycle, g, b, a - last));
        refresh_base[g][b] = a;
      end
    end
  endfunction

  // inbound flit of a cycle, nothing while the link is down
  function void inbound(longint cycle, bit link_state, output bit [511:0] flit, output bit valid);
    valid = 0;
    flit = {16{32'h5ad0_0f1e ^ 32'(cycle)}};
    if (link_state && return_data.exists(cycle)) begin
      flit = return_data[cycle];
      valid = 1;
    end
    if (return_data.exists(cycle))
      return_data.delete(cycle);
    if (return_line.exists(cycle)) begin
      return_line.delete(cycle);
      return_tx.delete(cycle);
    end
  endfunction

endclass
