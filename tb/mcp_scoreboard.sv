class mcp_scoreboard;

  localparam longint FOREVER = 64'h3fff_ffff_ffff_ffff;
  localparam int LINK_DOWN_MARGIN = 16;

  mcp_ref_model   model;
  mcp_axi_request reads[256][$];
  mcp_axi_request writes[256][$];
  int             outstanding;
  longint         lines_done;
  longint         last_progress;
  int             errors;

  // link-down windows, in cycles
  bit     link_up;
  longint link_down_at;
  longint flexible_until;

  // response held by back-pressure
  bit         r_held;
  bit [7:0]   r_held_id;
  bit [1:0]   r_held_resp;
  bit         r_held_last;
  bit [511:0] r_held_data;
  bit         b_held;
  bit [7:0]   b_held_id;
  bit [1:0]   b_held_resp;

  function new(mcp_ref_model model);
    this.model = model;
    outstanding = 0;
    lines_done = 0;
    last_progress = 0;
    errors = 0;
    link_up = 0;
    link_down_at = 0;
    flexible_until = -1;
    r_held = 0;
    b_held = 0;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR scoreboard: %s", message);
  endfunction

  // link-down rules for a request that the port just took
  function void link_rules(mcp_axi_request request, longint cycle);
    if (!link_up && cycle >= link_down_at + LINK_DOWN_MARGIN) begin
      if (request.good)
        request.allowed = 4'b0100;
      else
        request.allowed[2] = 1;
    end else if (!link_up || cycle <= flexible_until) begin
      request.allowed[2] = 1;
    end
  endfunction

  function void read_accepted(mcp_axi_request request, longint cycle);
    request.accept_cycle = cycle;
    model.classify(request);
    link_rules(request, cycle);
    model.read_accepted(request);
    reads[request.id].push_back(request);
    outstanding++;
  endfunction

  function void write_accepted(mcp_axi_request request, longint cycle);
    request.accept_cycle = cycle;
    model.classify(request);
    link_rules(request, cycle);
    model.write_accepted(request);
    writes[request.id].push_back(request);
    outstanding++;
  endfunction

  function void read_beat(longint cycle, bit [7:0] id, bit [511:0] data, bit [1:0] resp, bit last);
    mcp_axi_request request;
    bit [511:0]     values[$];
    bit             final_beat;

    lines_done++;
    last_progress = cycle;
    if (reads[id].size() == 0) begin
      fail($sformatf("cycle %0d: R beat for id %0d with no read outstanding", cycle, id));
      return;
    end
    request = reads[id][0];
    final_beat = request.beats_seen == request.len;

    if (resp == 0 && request.good && request.open_at_drop) begin
      if (model.okay_left.exists(request.line()) && model.okay_left[request.line()] > 0)
        model.okay_left[request.line()]--;
      else
        fail($sformatf("cycle %0d: %s got OKAY, but every read of its line that was open at the link drop was still waiting for its line",
                       cycle, request.describe()));
    end

    if (resp == 2 && request.good && model.take_lost(request.line())) begin
      // the device left out this line's inbound flit
    end else if (!request.allowed[resp]) begin
      fail($sformatf("cycle %0d: %s got resp %0d, allowed mask %b", cycle, request.describe(), resp,
                     request.allowed));
    end else if (resp == 0 && request.good) begin
      bit found;
      model.acceptable(request, cycle, values);
      found = 0;
      foreach (values[i])
        if (values[i] == data)
          found = 1;
      found |= model.fresh_line(request, data);
      if (!found) begin
        int first;
        int last_bit;
        first = -1;
        last_bit = -1;
        for (int i = 0; i < 512; i++)
          if (data[i] != values[values.size() - 1][i]) begin
            if (first < 0)
              first = i;
            last_bit = i;
          end
        fail($sformatf("cycle %0d: %s returned wrong data, bits %0d to %0d differ from the newest allowed line (%0d allowed)",
                       cycle, request.describe(), first, last_bit, values.size()));
        if (errors <= 40)
          history(request, data);
      end
    end

    if (last != final_beat)
      fail($sformatf("cycle %0d: %s beat %0d has RLAST %0b", cycle, request.describe(), request.beats_seen, last));
    request.beats_seen++;
    if (resp != 0)
      request.resp = resp;
    if (final_beat || last) begin
      request.done_cycle = cycle;
      void'(reads[id].pop_front());
      outstanding--;
    end
  endfunction

  function void write_response(longint cycle, bit [7:0] id, bit [1:0] resp);
    mcp_axi_request request;

    lines_done++;
    last_progress = cycle;
    if (writes[id].size() == 0) begin
      fail($sformatf("cycle %0d: B for id %0d with no write outstanding", cycle, id));
      return;
    end
    request = writes[id].pop_front();
    request.resp = resp;
    outstanding--;
    if (!request.allowed[resp])
      fail($sformatf("cycle %0d: %s got B resp %0d, allowed mask %b", cycle, request.describe(), resp,
                     request.allowed));
    model.write_done(request, resp, cycle);
  endfunction

  // AXI rule for the slave: a response held by back-pressure stays as it is
  function void hold_rules(longint cycle, bit rvalid, bit rready, bit [7:0] rid, bit [1:0] rresp, bit rlast,
                           bit [511:0] rdata, bit bvalid, bit bready, bit [7:0] bid, bit [1:0] bresp);
    if (r_held && (!rvalid || rid != r_held_id || rresp != r_held_resp || rlast != r_held_last ||
                   rdata != r_held_data))
      fail($sformatf("cycle %0d: R changed while rready was low", cycle));
    if (b_held && (!bvalid || bid != b_held_id || bresp != b_held_resp))
      fail($sformatf("cycle %0d: B changed while bready was low", cycle));
    r_held = rvalid && !rready;
    r_held_id = rid;
    r_held_resp = rresp;
    r_held_last = rlast;
    r_held_data = rdata;
    b_held = bvalid && !bready;
    b_held_id = bid;
    b_held_resp = bresp;
  endfunction

  // waiting counts, per line, the RDs sent whose lines had not come back when the link fell. A read still waiting
  // for its line ends SLVERR, so at most the others of its line may end OKAY.
  function void link_change(longint cycle, bit up, ref int waiting[int]);
    link_up = up;
    if (!up) begin
      link_down_at = cycle;
      flexible_until = FOREVER;
      model.okay_left.delete();
      for (int id = 0; id < 256; id++) begin
        for (int i = 0; i < reads[id].size(); i++)
          if (reads[id][i].good) begin
            bit [27:0] line;
            line = reads[id][i].line();
            reads[id][i].allowed[2] = 1;
            reads[id][i].open_at_drop = 1;
            if (model.okay_left.exists(line))
              model.okay_left[line]++;
            else
              model.okay_left[line] = 1;
          end
        for (int i = 0; i < writes[id].size(); i++)
          if (writes[id][i].good)
            writes[id][i].allowed[2] = 1;
      end
      foreach (waiting[line])
        if (model.okay_left.exists(line))
          model.okay_left[line] -= waiting[line];
      model.lost.delete();
    end
  endfunction

  // rst_n asserted: nothing outstanding will be answered
  function void core_reset(longint cycle);
    for (int id = 0; id < 256; id++) begin
      reads[id].delete();
      writes[id].delete();
    end
    outstanding = 0;
    r_held = 0;
    b_held = 0;
    model.mark_lossy();
    model.lost.delete();
  endfunction

  // writes of the line, for a read that returned data that was not allowed
  function void history(mcp_axi_request read, bit [511:0] data);
    bit [27:0]      line;
    mcp_axi_request writes[$];
    line = read.line();
    $display("  read accepted in cycle %0d, pc %0d bank %0d row %0d col %0d", read.accept_cycle, mcp_ref_model::pc_of(line),
             mcp_ref_model::bank_of(line), mcp_ref_model::row_of(line), mcp_ref_model::col_of(line));
    if (data == mcp_ref_model::initial_line(line))
      $display("  the data is the line's initial content");
    if (!model.history.exists(line))
      return;
    writes = model.history[line];
    foreach (writes[i]) begin
      mcp_axi_request write;
      write = writes[i];
      $display("  %s accepted %0d answered %0d%s%s%s%s", write.describe(), write.accept_cycle, write.done_cycle,
               write.failed ? " failed" : "", write.lossy ? " lossy" : "", write.data[0] == data ? ", same data" : "",
               write.data[0][255:0] == data[255:0] ? ", same lower half" : "");
    end
  endfunction

  function void report_outstanding();
    int shown;
    shown = 0;
    for (int id = 0; id < 256 && shown < 8; id++) begin
      for (int i = 0; i < reads[id].size() && shown < 8; i++, shown++)
        $display("  open: %s accepted in cycle %0d", reads[id][i].describe(), reads[id][i].accept_cycle);
      for (int i = 0; i < writes[id].size() && shown < 8; i++, shown++)
        $display("  open: %s accepted in cycle %0d", writes[id][i].describe(), writes[id][i].accept_cycle);
    end
  endfunction

endclass
