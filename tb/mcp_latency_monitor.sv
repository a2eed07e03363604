class mcp_latency_monitor;

  localparam int LIMIT = 11;

  mcp_device_model device;
  mcp_axi_request  target;
  int              pc;
  int              bank;
  int              phase;
  bit              waiting;
  longint          refresh_before;

  // worst latency per direction, partition distance and handshake phase
  int worst[2][2][8];
  int samples[2][2][8];
  int worst_all;
  int excluded;
  int errors;

  function new(mcp_device_model device);
    this.device = device;
    foreach (worst[w, f, p]) begin
      worst[w][f][p] = -1;
      samples[w][f][p] = 0;
    end
    waiting = 0;
    worst_all = 0;
    excluded = 0;
    errors = 0;
  endfunction

  function void watch(mcp_axi_request request);
    target = request;
    pc = mcp_ref_model::pc_of(request.line());
    bank = mcp_ref_model::bank_of(request.line());
    waiting = 1;
  endfunction

  // called after the device model took the flit of this cycle
  function void sample(longint cycle, bit [511:0] flit);
    bit [23:0] slot;
    int        latency;
    int        write;
    int        far_side;
    bit        contended;

    if (!waiting || target.accept_cycle < 0)
      return;
    if (cycle == target.accept_cycle + 1) begin
      phase = device.phase(target.accept_cycle + 1);
      refresh_before = device.t_refpb[pc][bank];
    end
    slot = flit[24*pc +: 24];
    if (!slot[23] || slot[19:14] != bank || slot[22:20] > 3 || cycle <= target.accept_cycle)
      return;

    // the handshake edge starts cycle accept_cycle + 1 and counts as edge 0
    latency = int'(cycle - target.accept_cycle - 1);
    waiting = 0;
    contended = device.refpb_cycle[pc] > target.accept_cycle ||
                refresh_before + mcp_device_model::T_RFCPB + mcp_device_model::T_RP >
                  target.accept_cycle + device.link_latency[pc / 2];
    if (contended) begin
      excluded++;
      return;
    end
    write = target.write;
    far_side = !mcp_ref_model::near_pc(pc);
    samples[write][far_side][phase]++;
    if (latency > worst[write][far_side][phase])
      worst[write][far_side][phase] = latency;
    if (latency > worst_all)
      worst_all = latency;
    if (latency > LIMIT) begin
      errors++;
      $display("BENCH ERROR latency: %s to pc %0d in phase %0d took %0d cycles to its first command", target.describe(),
               pc, phase, latency);
    end
  endfunction

  function bit complete();
    foreach (samples[w, f, p])
      if (samples[w][f][p] == 0)
        return 0;
    return 1;
  endfunction

  function void report();
    for (int w = 0; w < 2; w++)
      for (int f = 0; f < 2; f++) begin
        string line;
        line = $sformatf("latency %s %s:", w ? "write" : "read", f ? "far " : "near");
        for (int p = 0; p < 8; p++)
          line = {line, $sformatf(" %3d", worst[w][f][p])};
        $display("%s", line);
      end
    $display("latency samples excluded for refresh: %0d", excluded);
  endfunction

endclass
