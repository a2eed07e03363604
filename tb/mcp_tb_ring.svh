  // +then=a,b names runs to follow the one of +test, because the sign-off command takes at most twelve runs
  function int then_count();
    string list;
    int    count;
    if (!$value$plusargs("then=%s", list))
      return 0;
    count = 1;
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        count++;
    return count;
  endfunction

  task automatic run_then();
    string list;
    string name;
    if (!$value$plusargs("then=%s", list))
      return;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") begin
        name = {name, list.substr(i, i)};
        continue;
      end
      test = name;
      $display("cycle %0d: run %s", cycle, test);
      run_ring_test(name);
      name = "";
    end
  endtask

  task automatic run_ring_test(string name);
    case (name)
      "ring_release": run_ring_release();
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
