class mcp_ref_model;

`ifdef MCP_PCS_PER_CHANNEL
  localparam int PCS_PER_CHANNEL = `MCP_PCS_PER_CHANNEL;
`else
  localparam int PCS_PER_CHANNEL = 2;
`endif

  // lines of the decoded range, 16 GiB with two pseudo-channels per channel and 8 GiB with one
  localparam int LINE_BITS = PCS_PER_CHANNEL == 2 ? 28 : 27;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // good writes per line, in AW handshake order
  mcp_axi_request history[int][$];

  // read returns that the device left out, per line
  int lost[int];

  // reads open at the last link drop that may still end OKAY, per line
  int okay_left[int];

  // contents that the device returned for locations never written
  bit initial_given[bit [511:0]];

  // good requests taken per line, each of which must reach the device exactly once
  int reads_taken[int];
  int writes_taken[int];

  // line address fields
  static function bit [2:0] pc_of(bit [27:0] line);
    return line[2:0] ^ line[10:8];
  endfunction

  static function bit [5:0] bank_of(bit [27:0] line);
    return line[13:8];
  endfunction

  static function bit [13:0] row_of(bit [27:0] line);
    return line[27:14];
  endfunction

  static function bit [4:0] col_of(bit [27:0] line);
    return line[7:3];
  endfunction

  static function bit [27:0] line_at(bit [2:0] pc, bit [5:0] bank, bit [13:0] row, bit [4:0] col);
    bit [27:0] line;
    line[27:14] = row;
    line[13:8] = bank;
    line[7:3] = col;
    line[2:0] = pc ^ bank[2:0];
    return line;
  endfunction

  static function bit [39:0] address_of(bit [27:0] line);
    return {6'd0, line, 6'd0};
  endfunction

  static function bit [27:0] random_line();
    return 28'($urandom) & ((28'd1 << LINE_BITS) - 28'd1);
  endfunction

  static function bit near_pc(bit [2:0] pc);
    return pc[2:1] == 2'd1 || pc[2:1] == 2'd2;
  endfunction

  // content of a line that was never written
  static function bit [511:0] initial_line(bit [27:0] line);
    bit [511:0] value;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] word;
      word = ({4'd0, line} * 32'h9e3779b1) ^ (i * 32'h85ebca6b) ^ 32'hc2b2ae35;
      value[32*i +: 32] = word;
    end
    return value;
  endfunction

  function void classify(mcp_axi_request request);
    bit out_of_range;
    bit malformed;

    out_of_range = request.addr[39:6 + LINE_BITS] != 0;
    malformed = request.len != 0 || request.size != 3'd6;
    if (request.write)
      foreach (request.strb[i])
        if (request.strb[i] != '1)
          malformed = 1;

    request.good = !out_of_range && !malformed;
    request.allowed = '0;
    if (out_of_range) begin
      request.allowed[DECERR] = 1;
      request.allowed[SLVERR] = malformed;
    end else if (malformed) begin
      request.allowed[SLVERR] = 1;
    end else begin
      request.allowed[OKAY] = 1;
    end
  endfunction

  function void write_accepted(mcp_axi_request request);
    if (request.good) begin
      history[request.line()].push_back(request);
      writes_taken[request.line()] = writes_taken.exists(request.line()) ? writes_taken[request.line()] + 1 : 1;
    end
  endfunction

  function void read_accepted(mcp_axi_request request);
    if (request.good)
      reads_taken[request.line()] = reads_taken.exists(request.line()) ? reads_taken[request.line()] + 1 : 1;
  endfunction

  function void write_done(mcp_axi_request request, bit [1:0] resp, longint cycle);
    request.done_cycle = cycle;
    if (resp != OKAY)
      request.failed = 1;
  endfunction

  // a write is ordered before a later request to its line once its B came before that request's handshake, or when
  // both are writes on one AXI ID. requests in flight together at the port take effect in either order, so a read may
  // return any write that no ordered, surely earlier write has overwritten. a write answered OKAY has reached the
  // device and one answered with an error has not, but a write still open at a core reset may land or not, so it
  // overwrites nothing.
  function bit ordered(mcp_axi_request first, mcp_axi_request second);
    if (first.done_cycle >= 0 && first.done_cycle < second.accept_cycle)
      return 1;
    return first.id == second.id && first.serial < second.serial;
  endfunction

  function void acceptable(mcp_axi_request read, longint now, ref bit [511:0] values[$]);
    bit [27:0]      line;
    mcp_axi_request writes[$];
    bit             preceded;

    values.delete();
    line = read.line();
    if (history.exists(line))
      writes = history[line];

    preceded = 0;
    foreach (writes[i])
      if (!writes[i].failed && !writes[i].lossy && writes[i].done_cycle >= 0 && writes[i].done_cycle < read.accept_cycle)
        preceded = 1;
    if (!preceded)
      values.push_back(initial_line(line));

    foreach (writes[i]) begin
      bit hidden;
      if (writes[i].failed || writes[i].accept_cycle > now)
        continue;
      hidden = 0;
      foreach (writes[j])
        if (j != i && !writes[j].failed && !writes[j].lossy && ordered(writes[i], writes[j]) &&
            writes[j].done_cycle >= 0 && writes[j].done_cycle < read.accept_cycle)
          hidden = 1;
      if (!hidden)
        values.push_back(writes[i].data[0]);
    end
  endfunction

  // with one pseudo-channel per channel the device keeps lines by location, which the testbench does not map back
  // to a line, so a read of a line never written may return the initial content of any location never written
  function bit fresh_line(mcp_axi_request read, bit [511:0] data);
    if (PCS_PER_CHANNEL == 2 || !initial_given.exists(data))
      return 0;
    if (history.exists(read.line()))
      foreach (history[read.line()][i])
        if (!history[read.line()][i].failed && history[read.line()][i].done_cycle >= 0 &&
            history[read.line()][i].done_cycle < read.accept_cycle)
          return 0;
    return 1;
  endfunction

  // writes still open at a core reset may or may not reach the device
  function void mark_lossy();
    foreach (history[line]) begin
      mcp_axi_request writes[$];
      writes = history[line];
      foreach (writes[j])
        if (writes[j].done_cycle < 0)
          writes[j].lossy = 1;
    end
  endfunction

  function void line_lost(bit [27:0] line);
    if (lost.exists(line))
      lost[line]++;
    else
      lost[line] = 1;
  endfunction

  function bit take_lost(bit [27:0] line);
    if (!lost.exists(line) || lost[line] == 0)
      return 0;
    lost[line]--;
    return 1;
  endfunction

  function int lost_left();
    int count;
    count = 0;
    foreach (lost[line])
      count += lost[line];
    return count;
  endfunction

endclass
