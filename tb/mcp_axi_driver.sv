class mcp_axi_driver;

  mcp_scoreboard  scoreboard;
  mcp_axi_request ar_queue[$];
  mcp_axi_request aw_queue[$];
  bit [511:0]     w_data[$];
  bit [63:0]      w_strb[$];
  bit             w_last[$];

  // percent of cycles in which a channel may start a transfer
  int ar_rate = 100;
  int aw_rate = 100;
  int w_rate = 100;
  int r_ready_rate = 100;
  int b_ready_rate = 100;

  // driven values
  bit         arvalid;
  bit         awvalid;
  bit         wvalid;
  bit         rready;
  bit         bready;
  bit [511:0] wdata;
  bit [63:0]  wstrb;
  bit         wlast;

  int         serial;
  longint     last_accept;
  int         ar_stalls;
  int         aw_stalls;
  int         w_stalls;

  function new(mcp_scoreboard scoreboard);
    this.scoreboard = scoreboard;
    flush();
    rready = 0;
    bready = 0;
    serial = 0;
    last_accept = 0;
    ar_stalls = 0;
    aw_stalls = 0;
    w_stalls = 0;
  endfunction

  function mcp_axi_request read(bit [7:0] id, bit [39:0] addr, bit [7:0] len = 0, bit [2:0] size = 6,
                                bit [1:0] burst = 1);
    mcp_axi_request request;
    request = new();
    request.write = 0;
    request.id = id;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.serial = serial++;
    ar_queue.push_back(request);
    return request;
  endfunction

  function mcp_axi_request write(bit [7:0] id, bit [39:0] addr, bit [511:0] data, bit [63:0] strb = '1,
                                 bit [7:0] len = 0, bit [2:0] size = 6);
    mcp_axi_request request;
    request = new();
    request.write = 1;
    request.id = id;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = 1;
    request.serial = serial++;
    for (int beat = 0; beat <= len; beat++) begin
      bit [511:0] value;
      if (beat == 0)
        value = data;
      else
        value = random_line();
      request.data.push_back(value);
      request.strb.push_back(strb);
      w_data.push_back(value);
      w_strb.push_back(strb);
      w_last.push_back(beat == len);
    end
    aw_queue.push_back(request);
    return request;
  endfunction

  static function bit [511:0] random_line();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function int pending();
    return ar_queue.size() + aw_queue.size() + w_data.size();
  endfunction

  // handshakes at the clk edge that ends this cycle
  function void edge_sample(longint cycle, bit arready, bit awready, bit wready);
    ar_stalls += arvalid && !arready;
    aw_stalls += awvalid && !awready;
    w_stalls += wvalid && !wready;
    if (arvalid && arready) begin
      scoreboard.read_accepted(ar_queue.pop_front(), cycle);
      arvalid = 0;
      last_accept = cycle;
    end
    if (awvalid && awready) begin
      scoreboard.write_accepted(aw_queue.pop_front(), cycle);
      awvalid = 0;
      last_accept = cycle;
    end
    if (wvalid && wready) begin
      void'(w_data.pop_front());
      void'(w_strb.pop_front());
      void'(w_last.pop_front());
      wvalid = 0;
    end
  endfunction

  // a valid stays up until its handshake
  function void drive();
    if (!arvalid && ar_queue.size() > 0 && $urandom_range(99) < ar_rate)
      arvalid = 1;
    if (!awvalid && aw_queue.size() > 0 && $urandom_range(99) < aw_rate)
      awvalid = 1;
    if (!wvalid && w_data.size() > 0 && $urandom_range(99) < w_rate) begin
      wvalid = 1;
      wdata = w_data[0];
      wstrb = w_strb[0];
      wlast = w_last[0];
    end
    rready = $urandom_range(99) < r_ready_rate;
    bready = $urandom_range(99) < b_ready_rate;
  endfunction

  // a master reset: drop everything not yet taken
  function void flush();
    ar_queue.delete();
    aw_queue.delete();
    w_data.delete();
    w_strb.delete();
    w_last.delete();
    arvalid = 0;
    awvalid = 0;
    wvalid = 0;
  endfunction

endclass
