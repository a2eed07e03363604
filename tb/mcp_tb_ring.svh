  task automatic run_ring_test(string name);
    case (name)
      "ring_release": run_ring_release();
      "refresh_resets": run_refresh_resets();
      "refresh_link_blip": run_refresh_link_blip();
      "mbist_reset": run_mbist_reset();
      "mbist_core_reset": run_mbist_core_reset();
      "mbist_restart": run_mbist_restart();
      "mbist_enable": run_mbist_enable();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // ring reset release

  // B0 of the frame is driven in ring cycle number first of those that begin after ring_rst_n rises
  task automatic frame_after_release(bit [1:0] op, bit [2:0] station, bit [7:0] address, bit [15:0] data, int first,
                                     output bit returned, output bit [31:0] frame, output string outcome);
    bit [1:0] back;
    int       cut;

    reset_ring();
    cut = ring.errors;
    ring_cycles(first - 1);
    ring.send(op, station, address, data);
    ring_cycles(20);
    returned = ring.frames.size() > 0;
    frame = returned ? ring.frames.pop_front() : '0;
    outcome = returned ? $sformatf("came back as %h", frame) : ring.errors > cut ? "was cut" : "was dropped";
    if (ring.frames.size() > 0)
      fail($sformatf("ring cycle %0d after the release: %0d frames came back for one", first, ring.frames.size() + 1));
    if (!returned)
      return;

    back = op == mcp_ring_driver::OP_READ ? mcp_ring_driver::OP_RESPONSE : op;
    if (frame[31:16] != {back, 3'b000, station, address} || (op == mcp_ring_driver::OP_WRITE && frame[15:0] != data))
      fail($sformatf("ring cycle %0d after the release: frame %h came back as %h", first,
                     {op, 3'b000, station, address, data}, frame));
  endtask

  // frames from the first ring cycle after the release are handled or dropped whole, from the fourth handled
  task automatic run_ring_release();
    localparam int HANDLED = 4;
    bit        returned;
    bit [31:0] frame;
    string     outcome;
    bit [15:0] value;

    for (int first = 1; first <= HANDLED; first++) begin
      // STATION_ID of the top and of the last partition
      for (int s = 0; s < 5; s += 4) begin
        frame_after_release(mcp_ring_driver::OP_READ, 3'(s), 8'h00, 16'h1234, first, returned, frame, outcome);
        $display("ring cycle %0d after the release: read of station %0d %s", first, s, outcome);
        if (returned && frame[15:0] != (s == 0 ? 16'h4d00 : 16'h4d13))
          fail($sformatf("ring cycle %0d after the release: station %0d register 0 reads %h", first, s, frame[15:0]));
        if (first == HANDLED && !returned)
          fail($sformatf("read of station %0d in ring cycle %0d after the release %s", s, first, outcome));
      end

      // a write is applied exactly when its frame comes back
      frame_after_release(mcp_ring_driver::OP_WRITE, 3'd0, 8'h03, 16'h0001, first, returned, frame, outcome);
      ring_access(mcp_ring_driver::OP_READ, 3'd0, 8'h03, 16'h0, value);
      $display("ring cycle %0d after the release: write of MBIST_CTRL = 1 %s, MBIST_CTRL reads %h", first, outcome,
               value);
      if (value != (returned ? 16'h0001 : 16'h0000))
        fail($sformatf("ring cycle %0d after the release: write of MBIST_CTRL = 1 %s, and MBIST_CTRL reads %h", first,
                       outcome, value));
      if (first == HANDLED && !returned)
        fail($sformatf("write of station 0 in ring cycle %0d after the release %s", first, outcome));
    end
    reset_ring();
    ring_cycles(4);
  endtask

  // refresh across core resets

  bit     refresh_watch = 0;
  longint refresh_last[8][64];
  longint refresh_worst[8][64];

  always @(posedge clk)
    if (refresh_watch)
      for (int g = 0; g < 8; g++)
        for (int b = 0; b < 64; b++)
          if (device.t_refpb[g][b] > refresh_last[g][b]) begin
            if (device.t_refpb[g][b] - refresh_last[g][b] > refresh_worst[g][b])
              refresh_worst[g][b] = device.t_refpb[g][b] - refresh_last[g][b];
            refresh_last[g][b] = device.t_refpb[g][b];
          end

  task automatic run_refresh_resets();
    localparam int PERIOD = 1000;
    localparam int LOW = 4;
    localparam int RESETS = 12;
    longint start;
    longint now;
    longint worst;
    int     worst_pc;
    int     worst_bank;
    int     late;

    // gaps in device time, from the link's rise or the last REFPB
    for (int g = 0; g < 8; g++)
      for (int b = 0; b < 64; b++) begin
        refresh_last[g][b] = device.t_refpb[g][b] > device.refresh_base[g][b] ? device.t_refpb[g][b] :
                             device.refresh_base[g][b];
        refresh_worst[g][b] = 0;
      end
    refresh_watch = 1;

    for (int r = 0; r < RESETS; r++) begin
      start = cycle;
      core_reset(LOW);
      wait_startup(cycle);
      while (cycle < start + PERIOD)
        cycles(1);
    end
    refresh_watch = 0;

    worst = 0;
    worst_pc = 0;
    worst_bank = 0;
    late = 0;
    for (int g = 0; g < 8; g++)
      for (int b = 0; b < 64; b++) begin
        now = cycle + device.link_latency[g / 2];
        if (now - refresh_last[g][b] > refresh_worst[g][b])
          refresh_worst[g][b] = now - refresh_last[g][b];
        if (refresh_worst[g][b] > mcp_device_model::REFRESH_LIMIT)
          late++;
        if (refresh_worst[g][b] > worst) begin
          worst = refresh_worst[g][b];
          worst_pc = g;
          worst_bank = b;
        end
      end
    for (int g = 0; g < 8; g++) begin
      int first_late;
      first_late = -1;
      for (int b = 63; b >= 0; b--)
        if (refresh_worst[g][b] > mcp_device_model::REFRESH_LIMIT)
          first_late = b;
      if (first_late >= 0)
        $display("pc %0d: bank %0d is the first to go over, %0d cycles without REFPB", g, first_late,
                 refresh_worst[g][first_late]);
    end
    $display("%0d core resets %0d cycles apart: longest wait for REFPB %0d cycles at pc %0d bank %0d, %0d banks over %0d",
             RESETS, PERIOD, worst, worst_pc, worst_bank, late, mcp_device_model::REFRESH_LIMIT);
    if (late > 0)
      fail($sformatf("%0d banks went over %0d cycles without REFPB across core resets every %0d cycles, pc %0d bank %0d %0d",
                     late, mcp_device_model::REFRESH_LIMIT, PERIOD, worst_pc, worst_bank, worst));
  endtask

  // refresh across one-cycle link drops

  // a REFPB still on the link when the drop is sampled never reaches the device
  function automatic longint wait_across_drop(int g, int b, longint low_cycle, longint rise_cycle);
    longint arrived;
    longint resumed;
    arrived = mcp_device_model::NEVER;
    resumed = mcp_device_model::NEVER;
    foreach (device.refpb_log_cycle[g][i])
      if (device.refpb_log_bank[g][i] == b) begin
        if (device.refpb_log_cycle[g][i] < low_cycle - device.link_latency[g / 2])
          arrived = device.refpb_log_cycle[g][i];
        else if (device.refpb_log_cycle[g][i] > rise_cycle && resumed == mcp_device_model::NEVER)
          resumed = device.refpb_log_cycle[g][i];
      end
    if (arrived == mcp_device_model::NEVER)
      return 0;
    if (resumed == mcp_device_model::NEVER)
      resumed = cycle;
    return resumed - arrived;
  endfunction

  // d2d_link_up is sampled low at the one edge that ends cycle low_cycle, on the given phase a few cycles behind
  // the numbered REFPB of pc g from now. The task returns once every pseudo-channel has sent its first round.
  task automatic link_blip(int g, int refreshes, int target_phase, output longint refpb, output longint low_cycle,
                           output int lost_bank);
    int     count;
    int     first[8];
    int     left;

    count = device.refpb_count[g];
    while (device.refpb_count[g] < count + refreshes)
      cycles(1);
    refpb = device.refpb_cycle[g];
    lost_bank = device.refpb_bank[g];
    low_cycle = refpb + 2;
    while (device.phase(low_cycle) != target_phase)
      low_cycle++;
    while (cycle < low_cycle)
      cycles(1);
    drop_link(1);
    wait_startup(low_cycle + 1);

    for (int p = 0; p < 8; p++)
      first[p] = device.refpb_log_cycle[p].size();
    left = 1;
    while (left > 0 && cycle < low_cycle + 64 * mcp_device_model::T_REFIPB) begin
      cycles(1);
      left = 0;
      for (int p = 0; p < 8; p++)
        if (mcp_device_model::pc_used(p) && device.refpb_log_cycle[p].size() < first[p] + 64)
          left++;
    end
    if (left > 0)
      fail($sformatf("%0d pseudo-channels short of a whole round %0d cycles after the drop in cycle %0d", left,
                     cycle - low_cycle, low_cycle));
  endtask

  task automatic run_refresh_link_blip();
    localparam int DROPS = 8;
    localparam int STEADY = 64 * mcp_device_model::T_REFIPB * 3 / 2 + 400;
    longint settled;

    fill_pool(64);
    gen_rate = 400;
    gen_pool_percent = 20;
    gen_ids = 32;
    gen_cap = 4;
    gen_on = 1;

    // a whole round at tREFIpb since the last rise or core reset, so that every bank was last refreshed at the
    // steady rate
    settled = device.phase_origin > reset_cycle ? device.phase_origin : reset_cycle;
    while (cycle < settled + STEADY)
      cycles(1);

    // one drop on each phase, each a few cycles behind a REFPB of the next pseudo-channel in turn
    for (int k = 0; k < DROPS; k++) begin
      int     g;
      int     lost_bank;
      int     phase;
      longint refpb;
      longint low_cycle;
      longint worst;
      int     worst_pc;
      int     worst_bank;

      g = mcp_ref_model::PCS_PER_CHANNEL == 2 ? k : 2 * (k % 4);
      phase = (3 * k + 1) % 8;
      link_blip(g, k + 1, phase, refpb, low_cycle, lost_bank);

      worst = 0;
      worst_pc = 0;
      worst_bank = 0;
      for (int p = 0; p < 8; p++) begin
        int     start;
        int     out_of_order;
        longint earliest;
        longint behind;
        longint round_first;

        if (!mcp_device_model::pc_used(p))
          continue;
        start = 0;
        while (start < device.refpb_log_cycle[p].size() && device.refpb_log_cycle[p][start] <= low_cycle + 1)
          start++;
        if (start + 64 > device.refpb_log_cycle[p].size())
          continue;

        // banks in order from 0, one every tREFIpb / 2. A REFPB can be late for its tick but never early, so the
        // earliest of them sets the ticks.
        round_first = device.refpb_log_cycle[p][start];
        out_of_order = 0;
        earliest = mcp_device_model::FOREVER;
        for (int n = 0; n < 64; n++) begin
          if (device.refpb_log_bank[p][start + n] != n)
            out_of_order++;
          if (device.refpb_log_cycle[p][start + n] - n * (mcp_device_model::T_REFIPB / 2) < earliest)
            earliest = device.refpb_log_cycle[p][start + n] - n * (mcp_device_model::T_REFIPB / 2);
        end
        behind = 0;
        for (int n = 0; n < 64; n++)
          if (device.refpb_log_cycle[p][start + n] - n * (mcp_device_model::T_REFIPB / 2) - earliest > behind)
            behind = device.refpb_log_cycle[p][start + n] - n * (mcp_device_model::T_REFIPB / 2) - earliest;
        if (device.refpb_log_bank[p][start] != 0)
          fail($sformatf("pc %0d: first REFPB after the one-cycle drop in cycle %0d (phase %0d) is for bank %0d, not bank 0",
                         p, low_cycle, phase, device.refpb_log_bank[p][start]));
        else if (out_of_order > 0)
          fail($sformatf("pc %0d: %0d of the 64 REFPB after the one-cycle drop in cycle %0d out of order", p,
                         out_of_order, low_cycle));
        else if (behind > mcp_device_model::T_REFIPB)
          fail($sformatf("pc %0d: a REFPB of the first round after the one-cycle drop in cycle %0d (phase %0d) came %0d cycles behind one per %0d cycles",
                         p, low_cycle, phase, behind, mcp_device_model::T_REFIPB / 2));

        for (int b = 0; b < 64; b++) begin
          longint waited;
          waited = wait_across_drop(p, b, low_cycle, low_cycle + 1);
          if (waited > worst) begin
            worst = waited;
            worst_pc = p;
            worst_bank = b;
          end
        end
        if (p == g)
          $display("drop %0d: pc %0d REFPB of bank %0d in cycle %0d, d2d_link_up low at the edge ending cycle %0d (phase %0d), round from bank %0d in cycle %0d, up to %0d cycles behind its ticks",
                   k, g, lost_bank, refpb, low_cycle, phase, device.refpb_log_bank[p][start], round_first, behind);
      end

      $display("drop %0d: longest wait for REFPB across it %0d cycles at pc %0d bank %0d, limit %0d", k, worst,
               worst_pc, worst_bank, mcp_device_model::REFRESH_LIMIT);
      if (worst > mcp_device_model::REFRESH_LIMIT)
        fail($sformatf("pc %0d bank %0d went %0d cycles without REFPB across the one-cycle drop in cycle %0d", worst_pc,
                       worst_bank, worst, low_cycle));
    end
    gen_on = 0;
    drain(4000);
  endtask

  // mbist status

  task automatic mbist_run(bit [2:0] stations[$], int limit);
    bit done;
    int polls;

    foreach (stations[i]) begin
      ring_write(stations[i], 8'h03, 16'h0000);
      ring_write(stations[i], 8'h03, 16'h0001);
    end
    done = 0;
    polls = 0;
    while (!done && polls < limit) begin
      bit [15:0] value;
      ring_cycles(50);
      done = 1;
      foreach (stations[i]) begin
        ring_access(mcp_ring_driver::OP_READ, stations[i], 8'h04, 16'h0, value);
        done &= value[0];
      end
      polls++;
    end
    foreach (stations[i])
      ring_expect(stations[i], 8'h04, 16'h0003);
  endtask

  task automatic run_mbist_reset();
    bit [2:0] stations[$];

    // the link stays down while the macros are under test
    @(negedge clk);
    d2d_link_up = 0;
    cycles(50);
    mbist_en = 1;
    ring_cycles(4);
    stations = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd4};
    mbist_run(stations, 40);
    mbist_en = 0;
    ring_cycles(4);

    core_reset(4);
    foreach (stations[i]) begin
      bit [15:0] value;
      ring_cycles(30);
      ring_access(mcp_ring_driver::OP_READ, stations[i], 8'h04, 16'h0, value);
      $display("station %0d MBIST_STATUS %h after a core reset", stations[i], value);
      if (value != 16'h0000)
        fail($sformatf("station %0d MBIST_STATUS %h after a core reset, expected 0000", stations[i], value));
    end
    ring_cycles(200);
    foreach (stations[i])
      ring_expect(stations[i], 8'h04, 16'h0000);
    foreach (stations[i])
      ring_write(stations[i], 8'h03, 16'h0000);
  endtask

  // MBIST_CTRL left at 1 through a core reset with mbist_en high. The top's run ends some 13,800 cycles after an
  // unasked start, so the stations are watched for longer than that.
  task automatic run_mbist_core_reset();
    localparam int QUIET = 15000;
    bit [2:0] stations[$];
    bit       shown[5];
    longint   reset_end;
    int       polls;

    @(negedge clk);
    d2d_link_up = 0;
    cycles(50);
    mbist_en = 1;
    ring_cycles(4);
    stations = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd4};
    mbist_run(stations, 40);

    core_reset(4);
    reset_end = cycle;
    shown = '{default: 0};
    polls = 0;
    while (cycle < reset_end + QUIET) begin
      foreach (stations[i]) begin
        bit [15:0] value;
        ring_access(mcp_ring_driver::OP_READ, stations[i], 8'h04, 16'h0, value);
        if (value != 16'h0000 && !shown[stations[i]]) begin
          shown[stations[i]] = 1;
          fail($sformatf("station %0d MBIST_STATUS %h %0d cycles after a core reset with mbist_en high and no new start, expected 0000",
                         stations[i], value, cycle - reset_end));
        end
      end
      polls++;
    end
    $display("MBIST_STATUS of every station read %0d times in the %0d cycles after the core reset, %0d stations left 0000",
             polls, cycle - reset_end, shown.sum() with (int'(item)));

    // a start after the reset still runs
    mbist_run(stations, 40);
    foreach (stations[i])
      ring_write(stations[i], 8'h03, 16'h0000);
    mbist_en = 0;
  endtask

  localparam int TOP_MBIST_CYCLES = 12804;
  localparam int CHANNEL_MBIST_CYCLES = 8964;

  // a word that the station's controller can hold
  function bit mbist_word_ok(bit [2:0] station, bit [15:0] word);
    bit [7:0] macros;
    macros = station == 0 ? 8'h1f : 8'hff;
    if (word[7:2] != 0 || (word[15:8] & ~macros) != 0)
      return 0;
    if (word[1])
      return word[0] && word[15:8] == 0;
    if (word[0])
      return word[15:8] != 0;
    return 1;
  endfunction

  // every word after a start is the old run's whole word until the station shows the new run, and the new run
  // cannot be done before its length has passed
  bit     restart_seen[5];
  bit     restart_done[5];
  longint restart_cycle[5];

  function void restart_word(bit [2:0] station, bit [15:0] word, string when);
    longint length;
    length = station == 0 ? TOP_MBIST_CYCLES : CHANNEL_MBIST_CYCLES;
    if (!mbist_word_ok(station, word)) begin
      fail($sformatf("station %0d MBIST_STATUS %h %s, a word the controller never holds", station, word, when));
      return;
    end
    if (word != 16'h0003 && !word[0]) begin
      restart_seen[station] = 1;
      return;
    end
    if (word != 16'h0003) begin
      fail($sformatf("station %0d MBIST_STATUS %h %s, neither the old run's 0003 nor a pass", station, word, when));
      return;
    end
    if (cycle - restart_cycle[station] >= length) begin
      if (!restart_seen[station])
        fail($sformatf("station %0d MBIST_STATUS never left 0003 in the %0d cycles after the start", station,
                       cycle - restart_cycle[station]));
      restart_done[station] = 1;
    end else if (restart_seen[station]) begin
      fail($sformatf("station %0d MBIST_STATUS %h %s, the old run's pass after the new run was shown", station, word,
                     when));
    end
  endfunction

  task automatic run_mbist_restart();
    localparam int READS = 8;
    bit [2:0]  stations[$];
    bit [15:0] value;
    int        polls;

    @(negedge clk);
    d2d_link_up = 0;
    cycles(50);
    mbist_en = 1;
    ring_cycles(4);
    stations = '{3'd0, 3'd1};
    mbist_run(stations, 40);

    // start frame with reads right behind it, one idle cycle between frames
    foreach (stations[i]) begin
      bit [2:0] s;
      s = stations[i];
      ring_write(s, 8'h03, 16'h0000);
      ring_expect(s, 8'h04, 16'h0003);
      ring.frames.delete();
      ring.send(mcp_ring_driver::OP_WRITE, s, 8'h03, 16'h0001);
      for (int k = 0; k < READS; k++)
        ring.send(mcp_ring_driver::OP_READ, s, 8'h04, 16'h0);
      restart_seen[s] = 0;
      restart_done[s] = 0;
      restart_cycle[s] = cycle;
      ring_cycles(5 * (READS + 1) + 10);
      if (ring.frames.size() != READS + 1) begin
        fail($sformatf("%0d of %0d frames came back behind the start of station %0d", ring.frames.size(), READS + 1, s));
        continue;
      end
      void'(ring.frames.pop_front());
      for (int k = 0; k < READS; k++) begin
        bit [31:0] frame;
        frame = ring.frames.pop_front();
        $display("station %0d MBIST_STATUS %h in frame %0d behind the start", s, frame[15:0], k + 1);
        restart_word(s, frame[15:0], $sformatf("in frame %0d behind the start", k + 1));
      end
    end

    // poll until both are done again
    polls = 0;
    while (!(restart_done[0] && restart_done[1]) && polls < 200) begin
      ring_cycles(20);
      foreach (stations[i])
        if (!restart_done[stations[i]]) begin
          ring_access(mcp_ring_driver::OP_READ, stations[i], 8'h04, 16'h0, value);
          restart_word(stations[i], value, $sformatf("%0d cycles after the start", cycle - restart_cycle[stations[i]]));
        end
      polls++;
    end
    foreach (stations[i]) begin
      $display("station %0d done again %0d cycles after the start", stations[i], cycle - restart_cycle[stations[i]]);
      if (!restart_done[stations[i]])
        fail($sformatf("station %0d did not reach done and pass again after the start", stations[i]));
      ring_write(stations[i], 8'h03, 16'h0000);
    end
    mbist_en = 0;
  endtask

  // mbist_en to the pseudo-channels

  // a REFPB that reaches d2d_tx_flit in cycle t was loaded into its command register at the edge that starts
  // cycle t - 2 - hop, and the bench samples the flit one edge later. mbist_en rises lead cycles before that edge.
  task automatic refpb_against_enable(int g, int lead, output bit sent, output longint due);
    int     hop;
    int     count;
    longint first;

    hop = g / 2 == 0 || g / 2 == 3;
    count = device.refpb_count[g];
    while (device.refpb_count[g] < count + 2)
      cycles(1);
    first = device.refpb_cycle[g];
    while (device.refpb_count[g] < count + 3)
      cycles(1);
    due = 2 * device.refpb_cycle[g] - first;

    while (cycle < due - 3 - hop - lead)
      cycles(1);
    @(negedge clk);
    mbist_en = 1;
    while (cycle <= due + 2)
      cycles(1);
    sent = device.refpb_count[g] == count + 4 && device.refpb_cycle[g] == due;
    @(negedge clk);
    mbist_en = 0;
    wait_startup(cycle);
  endtask

`ifdef MCP_RTL_PROBES
  // the pseudo-channel reset and the MBIST enable of every partition, as their registers take them at an edge
  function bit [7:0] enable_probes();
    return {dut.u_chan3.g_pc[0].g_on.u_pc.rst_n, dut.u_chan3.u_mbist.en,
            dut.u_chan2.g_pc[0].g_on.u_pc.rst_n, dut.u_chan2.u_mbist.en,
            dut.u_chan1.g_pc[0].g_on.u_pc.rst_n, dut.u_chan1.u_mbist.en,
            dut.u_chan0.g_pc[0].g_on.u_pc.rst_n, dut.u_chan0.u_mbist.en};
  endfunction

  // mbist_en changes between two edges, and the registers behind it must not see the change at the first
  task automatic probe_enable_edge(bit value);
    bit [7:0] held;
    bit [7:0] first_edge;
    string    change;

    change = value ? "rising" : "falling";
    @(negedge clk);
    held = enable_probes();
    mbist_en = value;
    @(posedge clk);
    first_edge = enable_probes();
    $display("cycle %0d: mbist_en %s between edges, reset and enable of the partitions %b, %b at the next edge", cycle,
             change, held, first_edge);
    if (first_edge != held)
      fail($sformatf("mbist_en %s between two edges reached the pseudo-channel reset or MBIST enable (%b to %b) at the first edge",
                     change, held, first_edge));
    cycles(8);
  endtask
`endif

  task automatic run_mbist_enable();
    // rising after the load edge shows that the REFPB was due there
    for (int k = 0; k < 4; k++) begin
      int     g;
      bit     sent;
      longint due;
      g = 2 * k + k % 2;
      refpb_against_enable(g, -1, sent, due);
      $display("pc %0d: REFPB due in cycle %0d %s with mbist_en rising after the edge that loads it", g, due,
               sent ? "sent" : "lost");
      if (!sent)
        fail($sformatf("pc %0d: REFPB due in cycle %0d not sent, its command register was loaded before mbist_en rose",
                       g, due));
      refpb_against_enable(g, 0, sent, due);
      $display("pc %0d: REFPB due in cycle %0d %s with mbist_en rising in the cycle before the edge that loads it", g,
               due, sent ? "sent" : "lost");
      if (!sent)
        fail($sformatf("pc %0d: REFPB due in cycle %0d lost to mbist_en rising in the cycle before, without a synchronizer",
                       g, due));
    end

`ifdef MCP_RTL_PROBES
    probe_enable_edge(1);
    probe_enable_edge(0);
    wait_startup(cycle);
`endif
  endtask
