module mcp_tb;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic [7:0]   ring_in_data = 0;
  logic         ring_in_valid = 0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic         mbist_en = 0;
  logic [3:0]   scan_clk = 0;
  logic [39:0]  scan_in = 0;
  wire  [39:0]  scan_out;

  logic         axi_awvalid = 0;
  wire          axi_awready;
  logic [7:0]   axi_awid = 0;
  logic [39:0]  axi_awaddr = 0;
  logic [7:0]   axi_awlen = 0;
  logic [2:0]   axi_awsize = 0;
  logic [1:0]   axi_awburst = 0;
  logic         axi_wvalid = 0;
  wire          axi_wready;
  logic [511:0] axi_wdata = 0;
  logic [63:0]  axi_wstrb = 0;
  logic         axi_wlast = 0;
  wire          axi_bvalid;
  logic         axi_bready = 0;
  wire  [7:0]   axi_bid;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  wire          axi_arready;
  logic [7:0]   axi_arid = 0;
  logic [39:0]  axi_araddr = 0;
  logic [7:0]   axi_arlen = 0;
  logic [2:0]   axi_arsize = 0;
  logic [1:0]   axi_arburst = 0;
  wire          axi_rvalid;
  logic         axi_rready = 0;
  wire  [7:0]   axi_rid;
  wire  [511:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;

  wire  [511:0] d2d_tx_flit;
  wire          d2d_tx_valid;
  logic [511:0] d2d_rx_flit = 0;
  logic         d2d_rx_valid = 0;
  logic         d2d_link_up = 0;

  mcp_top dut (.*);

  mcp_ref_model       model;
  mcp_device_model    device;
  mcp_scoreboard      scoreboard;
  mcp_axi_driver      driver;
  mcp_ring_driver     ring;
  mcp_latency_monitor latency;

  string  test;
  real    period_ns;
  int     seed;
  longint cycle = 0;
  int     errors = 0;

  function void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %s: %s", test, message);
  endfunction

  // clocks
  bit clk_run = 1;
  bit scan_run = 0;

  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.851;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      clk = clk_run;
      #(high_ps * 1ps);
      clk = 0;
      #(low_ps * 1ps);
    end
  end

  always #5ns ring_clk = ~ring_clk;

  for (genvar k = 0; k < 4; k++) begin : scan_phase
    initial begin
      #(k * 1250ps);
      forever begin
        scan_clk[k] = scan_run;
        #2.5ns;
        scan_clk[k] = 0;
        #2.5ns;
      end
    end
  end

  // reset and link state as mcp_top sampled them
  bit     link_seen = 0;
  bit     checks_on = 0;
  bit     core_in_reset = 0;
  bit     ring_in_reset = 0;
  int     ring_reset_edges = 0;
  longint reset_cycle = 0;

  // traffic generator
  bit        gen_on = 0;
  int        gen_rate = 1000;
  int        gen_read_percent = 50;
  int        gen_error_percent = 0;
  int        gen_pool_percent = 0;
  int        gen_ids = 256;
  bit        gen_rotate = 0;
  int        gen_cap = 4;
  int        id_next = 0;
  bit [27:0] pool[$];

  function void faulty_request(bit read, bit [7:0] id, bit [27:0] line);
    bit [39:0] address;
    address = mcp_ref_model::address_of(line);
    if (read) begin
      case ($urandom_range(3))
        0: void'(driver.read(id, address, 8'($urandom_range(7, 1)), 6, 2'($urandom_range(2))));
        1: void'(driver.read(id, address, 0, 3'($urandom_range(5))));
        2: void'(driver.read(id, {6'($urandom_range(63, 1)), address[33:0]}, 8'($urandom_range(3))));
        default: void'(driver.read(id, address, 0, 6, $urandom_range(1) ? 2'd0 : 2'd2));
      endcase
    end else begin
      case ($urandom_range(3))
        0: void'(driver.write(id, address, mcp_axi_driver::random_line(), {$urandom, $urandom} & ~(64'd1 << $urandom_range(63))));
        1: void'(driver.write(id, address, mcp_axi_driver::random_line(), '1, 8'($urandom_range(3, 1))));
        2: void'(driver.write(id, address, mcp_axi_driver::random_line(), '1, 0, 3'($urandom_range(5))));
        default: void'(driver.write(id, {6'($urandom_range(63, 1)), address[33:0]}, mcp_axi_driver::random_line()));
      endcase
    end
  endfunction

  function void generate_traffic();
    bit        read;
    bit [27:0] line;
    bit [7:0]  id;

    if (!gen_on || $urandom_range(999) >= gen_rate)
      return;
    read = $urandom_range(99) < gen_read_percent;
    if (read ? driver.ar_queue.size() >= gen_cap : driver.aw_queue.size() >= gen_cap)
      return;
    if (pool.size() > 0 && $urandom_range(99) < gen_pool_percent)
      line = pool[$urandom_range(pool.size() - 1)];
    else
      line = mcp_ref_model::random_line();
    id = gen_rotate ? 8'(id_next) : 8'($urandom_range(gen_ids - 1));
    id_next++;
    if ($urandom_range(99) < gen_error_percent)
      faulty_request(read, id, line);
    else if (read)
      void'(driver.read(id, mcp_ref_model::address_of(line)));
    else
      void'(driver.write(id, mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
  endfunction

  // control outputs must be known after reset, data only where it is valid
  function void x_check();
    string unknown;
    unknown = "";
    if ($isunknown(axi_awready)) unknown = {unknown, " axi_awready"};
    if ($isunknown(axi_wready)) unknown = {unknown, " axi_wready"};
    if ($isunknown(axi_arready)) unknown = {unknown, " axi_arready"};
    if ($isunknown(axi_bvalid)) unknown = {unknown, " axi_bvalid"};
    if ($isunknown(axi_rvalid)) unknown = {unknown, " axi_rvalid"};
    if ($isunknown(d2d_tx_valid)) unknown = {unknown, " d2d_tx_valid"};
    if ($isunknown(ring_out_valid)) unknown = {unknown, " ring_out_valid"};
    if (axi_bvalid && $isunknown({axi_bid, axi_bresp})) unknown = {unknown, " axi_bid/bresp"};
    if (axi_rvalid && $isunknown({axi_rid, axi_rresp, axi_rlast})) unknown = {unknown, " axi_rid/rresp/rlast"};
    if (axi_rvalid && axi_rresp == 0 && $isunknown(axi_rdata)) unknown = {unknown, " axi_rdata"};
    for (int k = 0; k < 8; k++)
      if ($isunknown(d2d_tx_flit[24*k + 23]) || (d2d_tx_flit[24*k + 23] && $isunknown(d2d_tx_flit[24*k +: 24])))
        unknown = {unknown, $sformatf(" d2d_tx_flit slot %0d", k)};
    if ($isunknown(d2d_tx_flit[511]) || (d2d_tx_flit[511] && $isunknown(d2d_tx_flit[511:192])))
      unknown = {unknown, " d2d_tx_flit write-data field"};
    if (ring_out_valid && $isunknown(ring_out_data)) unknown = {unknown, " ring_out_data"};
    if (unknown != "")
      fail($sformatf("cycle %0d: unknown value on%s", cycle, unknown));
  endfunction

  bit [511:0] rx_flit;
  bit         rx_valid;
  int         lines_waiting[int];

  // outputs of the ending cycle, then inputs of the next
  bit traffic_seeded = 0;

  always @(posedge clk) begin
    // every process draws from its own generator, so this one takes the seed as well
    if (!traffic_seeded) begin
      traffic_seeded = 1;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    if (checks_on) begin
      x_check();
      device.sample(cycle, link_seen, d2d_tx_flit, d2d_tx_valid);
      watch_ports();
      latency.sample(cycle, d2d_tx_flit);
      driver.edge_sample(cycle, axi_arready, axi_awready, axi_wready);
      if (core_in_reset && cycle > reset_cycle) begin
        if (axi_arready || axi_awready || axi_wready)
          fail($sformatf("cycle %0d: AXI ready %0d cycles after rst_n was asserted", cycle, cycle - reset_cycle));
        if (axi_rvalid || axi_bvalid)
          fail($sformatf("cycle %0d: AXI response while rst_n is asserted", cycle));
      end else begin
        if (axi_rvalid && axi_rready)
          scoreboard.read_beat(cycle, axi_rid, axi_rdata, axi_rresp, axi_rlast);
        if (axi_bvalid && axi_bready)
          scoreboard.write_response(cycle, axi_bid, axi_bresp);
        scoreboard.hold_rules(cycle, axi_rvalid, axi_rready, axi_rid, axi_rresp, axi_rlast, axi_rdata, axi_bvalid,
                              axi_bready, axi_bid, axi_bresp);
      end

      // registers reset on the first edge after rst_n falls, so transfers at that edge still count
      if (core_in_reset && cycle == reset_cycle) begin
        scoreboard.core_reset(cycle);
        driver.flush();
      end
    end
    if (d2d_link_up != link_seen) begin
      device.lines_due(cycle + 1, lines_waiting);
      scoreboard.link_change(cycle, d2d_link_up, lines_waiting);
    end
    link_seen = d2d_link_up;
    cycle++;
    generate_traffic();

    // inputs for the next cycle
    driver.drive();
    axi_arvalid <= driver.arvalid;
    if (driver.arvalid) begin
      axi_arid <= driver.ar_queue[0].id;
      axi_araddr <= driver.ar_queue[0].addr;
      axi_arlen <= driver.ar_queue[0].len;
      axi_arsize <= driver.ar_queue[0].size;
      axi_arburst <= driver.ar_queue[0].burst;
    end
    axi_awvalid <= driver.awvalid;
    if (driver.awvalid) begin
      axi_awid <= driver.aw_queue[0].id;
      axi_awaddr <= driver.aw_queue[0].addr;
      axi_awlen <= driver.aw_queue[0].len;
      axi_awsize <= driver.aw_queue[0].size;
      axi_awburst <= driver.aw_queue[0].burst;
    end
    axi_wvalid <= driver.wvalid;
    axi_wdata <= driver.wdata;
    axi_wstrb <= driver.wstrb;
    axi_wlast <= driver.wlast;
    axi_rready <= driver.rready;
    axi_bready <= driver.bready;

    device.inbound(cycle, link_seen, rx_flit, rx_valid);
    d2d_rx_flit <= rx_flit;
    d2d_rx_valid <= rx_valid;
  end

  // ring clock edges
  always @(posedge ring_clk) begin
    if (checks_on && !ring_in_reset)
      ring.sample(ring_out_data, ring_out_valid);
    if (ring_in_reset)
      ring_reset_edges++;
    if (checks_on && ring_reset_edges > 1 && ring_out_valid)
      fail("ring_out_valid while ring_rst_n is asserted");
  end

  always @(posedge ring_clk) begin
    ring.drive();
    ring_in_data <= ring.in_data;
    ring_in_valid <= ring.in_valid;
  end

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
    #1ps;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #1ps;
  endtask

  task automatic wait_startup(longint since);
    int waited;
    waited = 0;
    while (!device.all_started_since(since) && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (!device.all_started_since(since))
      fail($sformatf("start-up from cycle %0d did not send WBCLR and PREA on every pseudo-channel", since));
    scoreboard.flexible_until = cycle + 16;
    cycles(16);
  endtask

  task automatic bring_up();
    rst_n = 0;
    ring_rst_n = 0;
    d2d_link_up = 0;
    #40ns;
    cycles(4);
    checks_on = 1;
    @(negedge clk);
    rst_n = 1;
    ring_rst_n = 1;
    cycles(40);
    @(negedge clk);
    d2d_link_up = 1;
    cycles(1);
    wait_startup(cycle);
    $display("cycle %0d: start-up done", cycle);
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 0;
    core_in_reset = 1;
    reset_cycle = cycle;
    device.core_reset(cycle);
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1;
    core_in_reset = 0;
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    cycles(length);
    core_reset_release();
  endtask

  task automatic drain(int limit);
    longint start;
    start = cycle;
    scoreboard.last_progress = cycle;
    while ((driver.pending() > 0 || scoreboard.outstanding > 0) && cycle - scoreboard.last_progress < limit)
      cycles(1);
    if (driver.pending() > 0 || scoreboard.outstanding > 0) begin
      fail($sformatf("cycle %0d: %0d requests still open after %0d cycles without a response", cycle,
                     scoreboard.outstanding + driver.pending(), limit));
      scoreboard.report_outstanding();
    end
  endtask

  task automatic wait_done(mcp_axi_request request, int limit);
    int waited;
    waited = 0;
    while (request.done_cycle < 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (request.done_cycle < 0)
      fail($sformatf("cycle %0d: %s not answered in %0d cycles", cycle, request.describe(), limit));
  endtask

  // ring accesses
  task automatic ring_access(bit [1:0] op, bit [2:0] station, bit [7:0] address, bit [15:0] data,
                             output bit [15:0] value);
    bit [31:0] frame;
    bit [1:0]  back;
    int        waited;

    ring.frames.delete();
    ring.send(op, station, address, data);
    waited = 0;
    while (ring.frames.size() == 0 && waited < 100) begin
      ring_cycles(1);
      waited++;
    end
    value = '0;
    if (ring.frames.size() == 0) begin
      fail($sformatf("ring frame to station %0d register %0d did not come back", station, address));
      return;
    end
    frame = ring.frames.pop_front();
    back = op == mcp_ring_driver::OP_READ ? mcp_ring_driver::OP_RESPONSE : op;
    if (frame[31:24] != {back, 3'b000, station} || frame[23:16] != address ||
        (op == mcp_ring_driver::OP_WRITE && frame[15:0] != data))
      fail($sformatf("ring frame %h came back as %h", {op, 3'b000, station, address, data}, frame));
    value = frame[15:0];
  endtask

  task automatic ring_write(bit [2:0] station, bit [7:0] address, bit [15:0] data);
    bit [15:0] value;
    ring_access(mcp_ring_driver::OP_WRITE, station, address, data, value);
  endtask

  task automatic ring_expect(bit [2:0] station, bit [7:0] address, bit [15:0] expected);
    bit [15:0] value;
    ring_access(mcp_ring_driver::OP_READ, station, address, 16'h0, value);
    if (value != expected)
      fail($sformatf("ring station %0d register %0d reads %h, expected %h", station, address, value, expected));
  endtask

  // non-default link settings for every channel. The long read returns keep more than 20 reads waiting for their
  // lines in a busy pseudo-channel.
  int new_latency[4] = '{30, 26, 31, 28};
  int new_return[4] = '{140, 150, 130, 160};

  task automatic write_link_settings();
    for (int k = 0; k < 4; k++) begin
      ring_write(3'(1 + k), 8'h01, 16'(new_latency[k]));
      ring_write(3'(1 + k), 8'h02, 16'(new_return[k]));
      ring_expect(3'(1 + k), 8'h01, 16'(new_latency[k]));
      ring_expect(3'(1 + k), 8'h02, 16'(new_return[k]));
    end
    for (int k = 0; k < 4; k++)
      device.set_link(k, new_latency[k], new_return[k]);
  endtask

  // with the link up all along, every good request reaches the device exactly once
  function void check_issue_counts();
    int wrong;
    if (mcp_ref_model::PCS_PER_CHANNEL == 1) begin
      check_issue_totals();
      return;
    end
    wrong = 0;
    foreach (model.reads_taken[line])
      if (!device.rd_issued.exists(line) || device.rd_issued[line] != model.reads_taken[line]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("line %h: %0d reads taken, %0d RD sent", 28'(line), model.reads_taken[line],
                         device.rd_issued.exists(line) ? device.rd_issued[line] : 0));
      end
    foreach (device.rd_issued[line])
      if (!model.reads_taken.exists(line)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("line %h: RD sent with no read taken", 28'(line)));
      end
    foreach (model.writes_taken[line])
      if (!device.wr_issued.exists(line) || device.wr_issued[line] != model.writes_taken[line]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("line %h: %0d writes taken, %0d WR sent", 28'(line), model.writes_taken[line],
                         device.wr_issued.exists(line) ? device.wr_issued[line] : 0));
      end
    foreach (device.wr_issued[line])
      if (!model.writes_taken.exists(line)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("line %h: WR sent with no write taken", 28'(line)));
      end
    if (wrong > 0)
      fail($sformatf("%0d lines with a column command count that does not match the requests", wrong));
  endfunction

  task automatic fill_pool(int count);
    pool.delete();
    for (int i = 0; i < count; i++)
      pool.push_back(mcp_ref_model::random_line());
  endtask

  // cycle of the numbered REFPB (from 1) that the refresh timer owes, counted from the PREA of the start-up that
  // followed the rise of d2d_link_up
  function automatic longint refresh_tick(longint startup, int number);
    if (number <= 64)
      return startup + number * (mcp_device_model::T_REFIPB / 2);
    return startup + 64 * (mcp_device_model::T_REFIPB / 2) + (number - 64) * mcp_device_model::T_REFIPB;
  endfunction

  function automatic int refreshes_expected(longint startup, longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    for (int number = 1; refresh_tick(startup, number) < to_cycle; number++)
      if (refresh_tick(startup, number) >= from_cycle)
        count++;
    return count;
  endfunction

  // runs
  task automatic run_workload();
    longint start_lines;
    int     figure;
    int     refresh_start[8];
    longint window_start;

    // the master queues what the port cannot take yet, so the offered load stays at one line per cycle
    gen_rate = 1000;
    gen_rotate = 1;
    gen_cap = 64;
    gen_on = 1;
    cycles(1200);
    start_lines = scoreboard.lines_done;
    refresh_start = device.refpb_count;
    window_start = cycle;
    driver.ar_stalls = 0;
    driver.aw_stalls = 0;
    driver.w_stalls = 0;
    cycles(8000);
    figure = int'((scoreboard.lines_done - start_lines) * 1000 / 8000);
    $display("cycles with valid and no ready in the window: AR %0d, AW %0d, W %0d", driver.ar_stalls, driver.aw_stalls,
             driver.w_stalls);
    $display("FIGURE lines_per_kcycle %0d", figure);
    gen_on = 0;

    // the window still holds the end of the first round after reset, give or take one REFPB at each end
    for (int g = 0; g < 8; g++) begin
      int sent;
      int expected;
      if (!mcp_device_model::pc_used(g))
        continue;
      sent = device.refpb_count[g] - refresh_start[g];
      expected = refreshes_expected(device.prea_cycle[g], window_start, cycle);
      if (sent < expected - 1 || sent > expected + 1)
        fail($sformatf("pc %0d sent %0d REFPB in 8000 cycles, the refresh timer owes %0d", g, sent, expected));
    end
    drain(4000);
    check_issue_counts();
  endtask

  task automatic run_latency();
    int        sample;
    bit [5:0]  home_bank[8];
    bit [13:0] home_row[8];

    // every pseudo-channel comes back to two banks and one row, which idle precharge must have closed in between
    for (int g = 0; g < 8; g++) begin
      home_bank[g] = 6'($urandom);
      home_row[g] = 14'($urandom);
    end
    sample = 0;
    cycles(200);
    while (!latency.complete() && sample < 400) begin
      int             bin;
      bit             write;
      bit             far;
      int             phase;
      bit [2:0]       pc;
      bit [27:0]      line;
      mcp_axi_request request;

      // next bin without a sample
      bin = sample % 32;
      for (int step = 0; step < 32; step++) begin
        int candidate;
        candidate = (sample + step) % 32;
        if (latency.samples[candidate % 2][(candidate / 2) % 2][candidate / 4] == 0) begin
          bin = candidate;
          break;
        end
      end
      write = bin % 2;
      far = (bin / 2) % 2;
      phase = bin / 4;
      pc = {far ? ($urandom_range(1) ? 2'd0 : 2'd3) : ($urandom_range(1) ? 2'd1 : 2'd2), 1'($urandom_range(1))};
      home_bank[pc] = ~home_bank[pc];
      line = mcp_ref_model::line_at(pc, home_bank[pc], home_row[pc], 5'($urandom));
      // valid rises one edge after the push, and the handshake edge starts the measured phase
      while (device.phase(cycle + 2) != phase)
        cycles(1);
      if (write)
        request = driver.write(8'(sample), mcp_ref_model::address_of(line), mcp_axi_driver::random_line());
      else
        request = driver.read(8'(sample), mcp_ref_model::address_of(line));
      latency.watch(request);
      wait_done(request, 2000);
      cycles(50);
      sample++;
    end
    latency.report();
    $display("FIGURE issue_latency_cycles %0d", latency.worst_all);
    if (!latency.complete())
      fail("latency not measured in every phase for reads and writes, near and far");

    // reads and writes to one bank per pseudo-channel, two rows, so that commands to a bank come as close
    // as the timing set allows
    for (int i = 0; i < 24; i++)
      for (int g = 0; g < 8; g++) begin
        bit [27:0] line;
        line = mcp_ref_model::line_at(3'(g), home_bank[g], 14'(home_row[g] + (i % 6 == 5)), 5'($urandom));
        if ($urandom_range(1))
          void'(driver.write(8'(g), mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
        else
          void'(driver.read(8'(8 + g), mcp_ref_model::address_of(line)));
      end
    drain(2000);
    check_issue_counts();
  endtask

  task automatic run_order();
    for (int round = 0; round < 16; round++) begin
      bit [2:0]       pc;
      bit [5:0]       bank;
      bit [13:0]      row;
      bit [27:0]      line;
      bit [511:0]     data;
      mcp_axi_request first;
      mcp_axi_request second;
      mcp_axi_request check;

      pc = 3'(round);
      bank = 6'($urandom);
      row = 14'($urandom);
      line = mcp_ref_model::line_at(pc, bank, row, 5'($urandom));

      // open the row, then queue writes on the same pseudo-channel
      void'(driver.read(8'(1), mcp_ref_model::address_of(mcp_ref_model::line_at(pc, bank, row, 5'(line[7:3] + 1)))));
      for (int i = 0; i < 6; i++)
        void'(driver.write(8'(2 + i), mcp_ref_model::address_of(mcp_ref_model::line_at(pc, 6'(bank + 1 + i), 14'($urandom),
                                                                                        5'($urandom))),
                           mcp_axi_driver::random_line()));
      data = mcp_axi_driver::random_line();
      first = driver.write(8'(10), mcp_ref_model::address_of(line), data);
      wait_done(first, 2000);

      // read right after B
      check = driver.read(8'(11), mcp_ref_model::address_of(line));
      wait_done(check, 2000);

      // write and read in flight together, then two writes on one ID, which keep their order
      void'(driver.write(8'(12), mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
      void'(driver.read(8'(13), mcp_ref_model::address_of(line)));
      first = driver.write(8'(14), mcp_ref_model::address_of(line), mcp_axi_driver::random_line());
      second = driver.write(8'(14), mcp_ref_model::address_of(line), mcp_axi_driver::random_line());
      wait_done(first, 2000);
      wait_done(second, 2000);
      check = driver.read(8'(16), mcp_ref_model::address_of(line));
      wait_done(check, 2000);
    end

    // on every pseudo-channel, a write to another row of a bank, one row bit apart, while a read holds the row open
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      mcp_axi_request writes[8];
      mcp_axi_request reads[8];
      bit [27:0]      conflict[8];

      for (int g = 0; g < 8; g++) begin
        bit [5:0]  bank;
        bit [13:0] row;
        bank = 6'($urandom);
        row = 14'($urandom);
        conflict[g] = mcp_ref_model::line_at(3'(g), bank, row ^ (14'd1 << bit_index), 5'($urandom));
        void'(driver.read(8'(20 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank, row,
                                                                                        5'($urandom)))));
        writes[g] = driver.write(8'(30 + g), mcp_ref_model::address_of(conflict[g]), mcp_axi_driver::random_line());
      end
      for (int g = 0; g < 8; g++)
        wait_done(writes[g], 2000);
      for (int g = 0; g < 8; g++)
        reads[g] = driver.read(8'(40 + g), mcp_ref_model::address_of(conflict[g]));
      for (int g = 0; g < 8; g++)
        wait_done(reads[g], 2000);
    end

    // more writes to one pseudo-channel than it has chiplet entries, back to back, then read back
    begin
      bit [2:0]  pc;
      bit [27:0] burst[$];
      pc = 3'($urandom);
      for (int i = 0; i < 40; i++) begin
        burst.push_back(mcp_ref_model::line_at(pc, 6'($urandom), 14'($urandom), 5'($urandom)));
        void'(driver.write(8'(48 + i % 8), mcp_ref_model::address_of(burst[i]), mcp_axi_driver::random_line()));
      end
      drain(2000);
      foreach (burst[i])
        void'(driver.read(8'(56 + i % 8), mcp_ref_model::address_of(burst[i])));
    end
    drain(2000);

    // one read at a time per id on every pseudo-channel, each sent about when the one before it leaves its
    // slot, so that a new read of an id meets the release of the last one.
    begin
      mcp_axi_request probe[8];
      int             wait_cycles[8];
      longint         next_send[8][4];

      for (int g = 0; g < 8; g++)
        probe[g] = driver.read(8'(64 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), 6'($urandom),
                                                                                           14'($urandom), 5'($urandom))));
      for (int g = 0; g < 8; g++) begin
        wait_done(probe[g], 2000);
        wait_cycles[g] = int'(probe[g].done_cycle - probe[g].accept_cycle);
        for (int k = 0; k < 4; k++)
          next_send[g][k] = cycle + $urandom_range(wait_cycles[g]);
      end
      repeat (1500) begin
        for (int g = 0; g < 8; g++)
          for (int k = 0; k < 4; k++)
            if (cycle >= next_send[g][k]) begin
              void'(driver.read(8'(72 + 4 * g + k), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g),
                                                                                6'($urandom), 14'($urandom),
                                                                                5'($urandom)))));
              next_send[g][k] = cycle + wait_cycles[g] - 18 + $urandom_range(12);
            end
        cycles(1);
      end
    end
    drain(2000);
    hits_before_conflict();
    read_behind_write();
    check_issue_counts();
    $display("write lines that end inside a field: %0d with a line behind, %0d with padding", device.chained_lines,
             device.padded_lines);
    if (device.chained_lines == 0 || device.padded_lines == 0)
      fail("the next-line flag was not seen both set and clear");
  endtask

  // twelve reads open a row on four pseudo-channels at a time. Reads to another row of the bank arrive once tRAS
  // has passed, five cycles apart so that some are checked clear of the RD spacing, while most of the row hits
  // still wait. None may have the bank precharged ahead of the hits, and the other row must follow soon after the
  // last hit. The bank is chosen half a refresh round away, so no refresh falls due on it meanwhile.
  task automatic hits_before_conflict();
    // once no request targets the open row, idle precharge closes it at once: tRTP, tRP and tRCD, three commands
    // through the check pipeline, and up to a whole RD phase
    localparam int CLOSE_LIMIT = mcp_device_model::T_RTP + mcp_device_model::T_RP + mcp_device_model::T_RCD + 32;

    for (int round = 0; round < 2; round++) begin
      mcp_axi_request hits[8][$];
      mcp_axi_request conflicts[8][$];
      bit [5:0]       bank[8];
      bit [13:0]      row[8];
      int             waited;
      bit             open;

      for (int g = round; g < 8; g += 2) begin
        bank[g] = 6'(device.refpb_bank[g] + 32);
        row[g] = 14'($urandom);
      end
      for (int k = 0; k < 12; k++)
        for (int g = round; g < 8; g += 2)
          hits[g].push_back(driver.read(8'(80 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank[g],
                                                                                                    row[g], 5'(2 * k)))));

      waited = 0;
      open = 0;
      while (!open && waited < 200) begin
        cycles(1);
        waited++;
        open = driver.ar_queue.size() == 0;
        for (int g = round; g < 8; g += 2)
          open &= device.bank_open[g][bank[g]] && device.open_row[g][bank[g]] == row[g];
      end
      if (!open)
        fail("the row-hit reads did not open their rows");
      for (int k = 0; k < 6; k++) begin
        for (int g = round; g < 8; g += 2)
          conflicts[g].push_back(driver.read(8'(88 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g),
                                                                                  bank[g], 14'(row[g] + 1), 5'(2 * k + 1)))));
        cycles(5);
      end
      drain(2000);

      for (int g = round; g < 8; g += 2) begin
        longint last_hit;
        longint first_conflict;
        last_hit = 0;
        first_conflict = 64'h3fff_ffff_ffff_ffff;
        foreach (hits[g][k])
          if (device.column_cycle[hits[g][k].line()] > last_hit)
            last_hit = device.column_cycle[hits[g][k].line()];
        foreach (conflicts[g][k])
          if (device.column_cycle[conflicts[g][k].line()] < first_conflict)
            first_conflict = device.column_cycle[conflicts[g][k].line()];
        $display("pc %0d: row hits taken from cycle %0d, last RD in cycle %0d, other row taken from cycle %0d, first RD in %0d",
                 g, hits[g][0].accept_cycle, last_hit, conflicts[g][0].accept_cycle, first_conflict);
        if (first_conflict < last_hit)
          fail($sformatf("pc %0d bank %0d: RD for row %0d in cycle %0d, ahead of a row hit to the open row in cycle %0d",
                         g, bank[g], row[g] + 1, first_conflict, last_hit));
        if (first_conflict - last_hit > CLOSE_LIMIT)
          fail($sformatf("pc %0d bank %0d: RD for row %0d in cycle %0d, %0d cycles after the last row hit left the row unused",
                         g, bank[g], row[g] + 1, first_conflict, first_conflict - last_hit));
      end
    end
  endtask

  // on every pseudo-channel, a write opens a row and waits for its line behind six writes to other rows of another
  // bank, whose WRs come a row cycle apart and so rarely close the RD slot. Meanwhile eight reads of the write's line
  // come in three cycles apart, one in every phase of the RD slot. The reads are taken well after the write, so
  // the write is the older request to the line in the window. None may take its RD ahead of the write's WR, though
  // the insert bypass offers each to the check at once.
  task automatic read_behind_write();
    localparam int WRITES_AHEAD = 6;
    localparam int READS = 8;

    for (int round = 0; round < 4; round++) begin
      mcp_axi_request writes[8];
      bit [27:0]      line[8];
      int             reads_before[8];
      int             writes_before[8];
      int             sent[8];
      bit [5:0]       ahead_bank;
      int             waited;
      int             left;

      for (int g = 0; g < 8; g++) begin
        ahead_bank = 6'($urandom);
        for (int i = 0; i < WRITES_AHEAD; i++)
          void'(driver.write(8'(112 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), ahead_bank,
                                                                                          14'($urandom), 5'($urandom))),
                             mcp_axi_driver::random_line()));
        line[g] = mcp_ref_model::line_at(3'(g), 6'(ahead_bank + 32), 14'($urandom), 5'($urandom));
        reads_before[g] = device.rd_issued.exists(line[g]) ? device.rd_issued[line[g]] : 0;
        writes_before[g] = device.wr_issued.exists(line[g]) ? device.wr_issued[line[g]] : 0;
        writes[g] = driver.write(8'(120 + g), mcp_ref_model::address_of(line[g]), mcp_axi_driver::random_line());
        sent[g] = 0;
      end

      waited = 0;
      left = 8 * READS;
      while (left > 0 && waited < 2000) begin
        cycles(1);
        waited++;
        for (int g = 0; g < 8; g++) begin
          int reads_now;
          int writes_now;
          if (sent[g] < READS && writes[g].accept_cycle >= 0 &&
              cycle == writes[g].accept_cycle + 24 + round + 3 * sent[g]) begin
            void'(driver.read(8'(128 + g), mcp_ref_model::address_of(line[g])));
            sent[g]++;
          end
          reads_now = device.rd_issued.exists(line[g]) ? device.rd_issued[line[g]] : 0;
          writes_now = device.wr_issued.exists(line[g]) ? device.wr_issued[line[g]] : 0;
          if (reads_now > reads_before[g]) begin
            if (writes_now == writes_before[g])
              fail($sformatf("pc %0d line %h: RD in cycle %0d ahead of the WR of the older write to the line", g,
                             line[g], device.column_cycle[line[g]]));
            left -= reads_now - reads_before[g];
            reads_before[g] = reads_now;
          end
        end
      end
      if (left > 0)
        fail($sformatf("%0d reads behind a write to their line had no RD after %0d cycles", left, waited));
      drain(2000);
    end
  endtask

  // every window, read-slot set and write store fills, four pseudo-channels at a time so that the ingress
  // regions of both sides queue reads and writes. Reads go to lines never written, so a command for the wrong row
  // returns wrong data.
  task automatic fill_pseudo_channels();
    for (int round = 0; round < 2; round++) begin
      driver.r_ready_rate = 0;
      driver.b_ready_rate = 0;
      for (int i = 0; i < 72; i++)
        for (int k = 0; k < 4; k++) begin
          bit [2:0] g;
          g = 3'(2 * k + round);
          void'(driver.read(8'(100 + 4 * g + $urandom_range(3)),
                            mcp_ref_model::address_of(mcp_ref_model::line_at(g, 6'($urandom), 14'($urandom),
                                                                              5'($urandom)))));
          if (i % 2 == 0)
            void'(driver.write(8'(100 + 4 * g + $urandom_range(3)),
                               mcp_ref_model::address_of(mcp_ref_model::line_at(g, 6'($urandom), 14'($urandom),
                                                                                 5'($urandom))),
                               mcp_axi_driver::random_line()));
        end
      cycles(900);
      driver.r_ready_rate = 100;
      driver.b_ready_rate = 100;
      drain(2000);
    end
  endtask

  // four pseudo-channels at a time hold a set number of reads each, so that the window stays part full and
  // requests are picked from every depth of it.
  task automatic hold_window_depth(int first_depth);
    for (int group = 0; group < 2; group++)
      for (int depth = first_depth; depth <= 36; depth += 8) begin
        mcp_axi_request open[8][$];
        repeat (300) begin
          for (int k = 0; k < 4; k++) begin
            bit [2:0] g;
            g = 3'(2 * k + group);
            while (open[g].size() > 0 && open[g][0].done_cycle >= 0)
              void'(open[g].pop_front());
            if (open[g].size() < depth && driver.ar_queue.size() < 8)
              open[g].push_back(driver.read(8'(160 + 8 * k + $urandom_range(7)),
                                            mcp_ref_model::address_of(mcp_ref_model::line_at(g, 6'($urandom),
                                                                                              14'($urandom),
                                                                                              5'($urandom)))));
          end
          cycles(1);
        end
      end
    drain(2000);
  endtask

  // on every pseudo-channel, 50 reads to one bank and one column, each in a row of its own, so that the window
  // fills to its last entry with requests that share bank and column but no line. None may wait for another, since
  // only requests to one line keep their order.
  task automatic same_column_rows();
    for (int g = 0; g < 8; g++) begin
      bit [5:0]  bank;
      bit [13:0] row;
      bit [4:0]  col;
      bank = 6'($urandom);
      row = 14'($urandom);
      col = 5'($urandom);
      for (int i = 0; i < 50; i++)
        void'(driver.read(8'(200 + 4 * g + i % 4), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank,
                                                                                                14'(row + i), col))));
    end
    drain(2000);
  endtask

  task automatic run_backpressure();
    fill_pseudo_channels();
    same_column_rows();
    hold_window_depth(20);
    fill_pool(64);
    gen_rate = 1000;
    gen_pool_percent = 30;
    gen_ids = 24;
    gen_on = 1;
    // stalls long enough to fill the write stores (32 lines) and the read slots (64 lines) of every pseudo-channel
    driver.r_ready_rate = $urandom_range(80, 20);
    driver.b_ready_rate = $urandom_range(80, 20);
    cycles(300);
    driver.b_ready_rate = 0;
    cycles(700);
    driver.b_ready_rate = $urandom_range(80, 20);
    cycles(300);
    driver.r_ready_rate = 0;
    cycles(1100);
    driver.r_ready_rate = 20;
    driver.b_ready_rate = 20;
    cycles(300);
    gen_on = 0;
    driver.r_ready_rate = 50;
    driver.b_ready_rate = 50;
    drain(4000);
    check_issue_counts();
  endtask

  // on each pseudo-channel in turn, two reads of one id take the top read slots behind 61 others. The older one
  // goes to the bank that was refreshed last, behind 46 more reads to it, so it waits out tRFCpb and their RDs.
  // The younger has its line long before and must still leave second. Reads to the other pseudo-channel of the
  // partition hold its R credits, so no slot is freed while the slots fill.
  task automatic late_head_of_id();
    for (int g = 0; g < 8; g++) begin
      bit [5:0]       bank;
      bit [13:0]      row;
      longint         refresh;
      int             waited;
      mcp_axi_request older;
      mcp_axi_request younger;

      driver.r_ready_rate = 0;
      for (int i = 0; i < 8; i++)
        void'(driver.read(8'(160 + i), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g ^ 1), 6'($urandom),
                                                                                       14'($urandom), 5'($urandom)))));
      cycles(150);
      for (int i = 0; i < 15; i++)
        void'(driver.read(8'(170 + i), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), 6'($urandom),
                                                                                       14'($urandom), 5'($urandom)))));
      cycles(200);

      refresh = device.refpb_cycle[g];
      waited = 0;
      while (device.refpb_cycle[g] == refresh && waited < 200) begin
        cycles(1);
        waited++;
      end
      bank = 6'(device.refpb_bank[g]);
      row = 14'($urandom);
      for (int i = 0; i < 46; i++)
        void'(driver.read(8'(190), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank, row, 5'(i)))));
      older = driver.read(8'(191), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank, row, 5'd31)));
      younger = driver.read(8'(191), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), 6'(bank + 32),
                                                                                      14'($urandom), 5'($urandom))));
      cycles(80);
      driver.r_ready_rate = 100;
      drain(2000);
      $display("pc %0d: younger read of id 191 has its RD in cycle %0d, the older in cycle %0d", g,
               device.column_cycle[younger.line()], device.column_cycle[older.line()]);
    end
  endtask

  task automatic run_errors();
    fill_pool(32);
    gen_rate = 700;
    gen_pool_percent = 40;
    gen_error_percent = 50;
    gen_ids = 4;
    gen_on = 1;
    driver.ar_rate = 70;
    driver.aw_rate = 70;
    driver.w_rate = 60;
    driver.r_ready_rate = 80;
    driver.b_ready_rate = 80;
    cycles(3000);
    gen_on = 0;

    // one id alternating between the far and the near partition of a side and the error responder
    for (int i = 0; i < 60; i++) begin
      bit [2:0]  pc;
      bit [27:0] line;
      pc = {1'($urandom_range(1)), 1'(i % 3 == 1), 1'($urandom_range(1))};
      line = pool[$urandom_range(pool.size() - 1)];
      line = mcp_ref_model::line_at(pc, mcp_ref_model::bank_of(line), mcp_ref_model::row_of(line),
                                    mcp_ref_model::col_of(line));
      if (i % 3 == 2)
        faulty_request($urandom_range(1), 8'd7, line);
      else if ($urandom_range(1))
        void'(driver.read(8'd7, mcp_ref_model::address_of(line)));
      else
        void'(driver.write(8'd7, mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
    end
    driver.r_ready_rate = 30;
    driver.b_ready_rate = 30;
    drain(4000);

    // requests of one id park behind a read and a write held at the port, then leave together and must keep
    // their order.
    driver.r_ready_rate = 0;
    driver.b_ready_rate = 0;
    void'(driver.read(8'd9, mcp_ref_model::address_of(pool[0])));
    void'(driver.write(8'd9, mcp_ref_model::address_of(pool[1]), mcp_axi_driver::random_line()));
    cycles(20);
    for (int i = 0; i < 10; i++) begin
      bit [27:0] line;
      line = mcp_ref_model::line_at(3'(mcp_ref_model::pc_of(pool[0]) + 1), 6'($urandom), 14'($urandom), 5'($urandom));
      if (i % 4 == 3)
        faulty_request(1, 8'd9, line);
      else
        void'(driver.read(8'd9, mcp_ref_model::address_of(line)));
      if (i % 4 == 1)
        faulty_request(0, 8'd9, line);
      else
        void'(driver.write(8'd9, mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
    end
    cycles(200);
    driver.r_ready_rate = 100;
    driver.b_ready_rate = 100;
    drain(4000);
  endtask

  // drop the link a set time after a WR left d2d_tx_flit, for length cycles. With keep_phase the link returns on
  // a cycle of the old phase, so the line of a read that was waiting comes back in the slot it would have used.
  task automatic link_drop(int after_write, int length, bit keep_phase, ref bit [27:0] written[$]);
    longint wr_cycle;
    int     waited;

    wr_cycle = device.last_wr_cycle;
    waited = 0;
    while (device.last_wr_cycle == wr_cycle && waited < 1000) begin
      cycles(1);
      waited++;
    end
    cycles(after_write);
    @(negedge clk);
    d2d_link_up = 0;
    $display("cycle %0d: d2d_link_up low, %0d cycles after a WR", cycle, cycle - device.last_wr_cycle);

    written.delete();
    for (int id = 0; id < 256; id++)
      for (int i = 0; i < scoreboard.writes[id].size(); i++)
        if (scoreboard.writes[id][i].good)
          written.push_back(scoreboard.writes[id][i].line());

    cycles(length - 1);
    if (keep_phase)
      while ((cycle + 1 - device.phase_origin) % 8 != 0)
        cycles(1);
    @(negedge clk);
    d2d_link_up = 1;
    $display("cycle %0d: d2d_link_up high", cycle);
    cycles(1);
    wait_startup(cycle);
  endtask

  // lines whose writes were open at a drop are read back once those writes are answered
  task automatic read_back(bit [27:0] written[$]);
    foreach (written[i])
      void'(driver.read(8'(200 + i % 32), mcp_ref_model::address_of(written[i])));
  endtask

  task automatic run_linkdrop();
    bit [27:0] written[$];
    int        latency;

    fill_pool(64);
    gen_rate = 500;
    gen_pool_percent = 40;
    gen_ids = 32;
    gen_on = 1;
    driver.r_ready_rate = 70;
    driver.b_ready_rate = 70;
    device.drop_permille = 20;
    device.drops_left = 8;
    latency = device.link_latency[0];
    cycles(1500);

    // a long drop with the last WR on the link just before or just at its arrival
    link_drop(latency - 2 + $urandom_range(1), 400, 0, written);
    device.drops_left = 8;
    read_back(written);
    cycles(600);

    // drops shorter than the link latency, so WRs still on the link arrive after d2d_link_up is high again
    link_drop($urandom_range(latency - 1), $urandom_range(20, 12), 0, written);
    read_back(written);
    cycles(600);
    link_drop($urandom_range(latency - 1), $urandom_range(1) ? 16 : 24, 1, written);
    read_back(written);
    cycles(1000);

    gen_on = 0;
    drain(4000);
    $display("WRs lost on the link %0d, inbound lines left out %0d", device.lost_writes, device.drops);
    if (device.drops == 0)
      fail("no inbound flit was left out");
    if (device.lost_writes == 0)
      fail("no WR was on the link at a drop");
    if (model.lost_left() > 0)
      fail($sformatf("%0d lines left out by the device did not end in SLVERR", model.lost_left()));
    completed_reads_at_drop();
  endtask

  // every read slot of every pseudo-channel holds a line that is back, kept there by R back-pressure, when the
  // link drops. Those reads no longer wait for their lines, so they must end OKAY.
  task automatic completed_reads_at_drop();
    mcp_axi_request held[$];
    longint         drop_cycle;
    int             checked[8];

    device.drops_left = 0;
    driver.r_ready_rate = 0;
    for (int i = 0; i < 66; i++)
      for (int g = 0; g < 8; g++)
        held.push_back(driver.read(8'(8 * (i % 12) + g),
                                   mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), 6'($urandom), 14'($urandom),
                                                                                    5'($urandom)))));
    cycles(1400);
    @(negedge clk);
    d2d_link_up = 0;
    drop_cycle = cycle;
    cycles(100);
    @(negedge clk);
    d2d_link_up = 1;
    cycles(1);
    wait_startup(cycle);
    driver.r_ready_rate = 100;
    drain(2000);

    // the line reaches its slot within about a dozen cycles of d2d_rx_flit
    checked = '{default: 0};
    foreach (held[i]) begin
      bit [27:0] line;
      int        g;
      int        back;
      line = held[i].line();
      g = mcp_ref_model::pc_of(line);
      if (!device.column_cycle.exists(line))
        continue;
      back = int'(drop_cycle - device.column_cycle[line] - device.rd_return[g / 2]);
      if (back < 20)
        continue;
      checked[g]++;
      if (held[i].resp != 0)
        fail($sformatf("%s: line back %0d cycles before the link drop, but the read ended with resp %0d",
                       held[i].describe(), back, held[i].resp));
    end
    for (int g = 0; g < 8; g++)
      if (checked[g] < 60)
        fail($sformatf("pc %0d: only %0d reads had their lines back before the link drop", g, checked[g]));
  endtask

  task automatic run_core_reset();
    mcp_axi_request read_first;
    mcp_axi_request write_first;
    longint         release_cycle;
    longint         last_refresh;
    longint         last_wbclr;
    int             waited;

    fill_pool(64);
    gen_rate = 600;
    gen_pool_percent = 40;
    gen_ids = 32;
    gen_on = 1;
    cycles(1500);

    // reset right behind a refresh so that start-up must wait it out
    last_refresh = device.refpb_cycle[0];
    waited = 0;
    while (device.refpb_cycle[0] == last_refresh && waited < 1000) begin
      cycles(1);
      waited++;
    end
    // the phase counter must go on through the reset, which a reset in phase 0 would not show
    while (device.phase(cycle + 1) == 0)
      cycles(1);
    gen_on = 0;
    core_reset_assert();

    // an access waits through reset and start-up and is taken in the first cycle the port opens
    cycles(2);
    read_first = driver.read(8'(40), mcp_ref_model::address_of(pool[0]));
    write_first = driver.write(8'(41), mcp_ref_model::address_of(pool[1]), mcp_axi_driver::random_line());
    cycles(14);
    core_reset_release();
    release_cycle = cycle;
    wait_startup(release_cycle);
    wait_done(read_first, 2000);
    wait_done(write_first, 2000);
    last_wbclr = 0;
    for (int g = 0; g < 8; g++)
      if (device.wbclr_cycle[g] > last_wbclr)
        last_wbclr = device.wbclr_cycle[g];
    if (read_first.accept_cycle <= last_wbclr || write_first.accept_cycle <= last_wbclr)
      fail($sformatf("request taken in cycle %0d or %0d, before start-up sent its last WBCLR in cycle %0d",
                     read_first.accept_cycle, write_first.accept_cycle, last_wbclr));
    $display("core reset released in cycle %0d, first requests taken in cycles %0d and %0d", release_cycle,
             read_first.accept_cycle, write_first.accept_cycle);

    gen_on = 1;
    cycles(1500);
    gen_on = 0;
    drain(4000);
  endtask

  // refresh across a core reset, with rst_n low for the given cycles. A lead of 0 or more lets rst_n fall that many
  // cycles before the next REFPB of pseudo-channel aim is due at the ports, so that it is caught in the pass and flit
  // registers. Otherwise rst_n falls half a tREFIpb after it.
  task automatic refresh_reset(int low, int lead, int aim);
    localparam int ROUND = 64;
    localparam int FLIGHT = 8;
    localparam int SAMPLES = 16;
    localparam int STEADY = 10;
    int     last_before[8];
    longint tick_before[8];
    longint refreshed_before[8][ROUND];
    longint refreshed_after[8][ROUND];
    int     banks_left;
    longint due_cycle;
    longint release_cycle;
    longint all_done;
    longint run_end;
    longint worst;
    int     worst_pc;
    int     worst_bank;

    // order half a round away from bank 0, where a restart would show
    gen_on = 1;
    while (device.refpb_bank[0] < 16 || device.refpb_bank[0] >= 48)
      cycles(1);

    // next tick of the timer from the earliest of the last REFPBs, since a REFPB can be late but never early
    due_cycle = mcp_device_model::FOREVER;
    for (int i = device.refpb_log_cycle[aim].size() - SAMPLES; i < device.refpb_log_cycle[aim].size(); i++)
      if (device.refpb_log_cycle[aim][i] + (device.refpb_log_cycle[aim].size() - i) * mcp_device_model::T_REFIPB <
          due_cycle)
        due_cycle = device.refpb_log_cycle[aim][i] + (device.refpb_log_cycle[aim].size() - i) *
                    mcp_device_model::T_REFIPB;
    if (lead < 0)
      due_cycle += mcp_device_model::T_REFIPB / 2;
    else
      due_cycle -= lead;
    while (cycle < due_cycle)
      cycles(1);

    // arrivals up to the cycle in which rst_n fell
    gen_on = 0;
    core_reset_assert();
    cycles(1);
    for (int g = 0; g < 8; g++)
      for (int b = 0; b < ROUND; b++) begin
        refreshed_before[g][b] = device.t_refpb[g][b] > device.refresh_base[g][b] ? device.t_refpb[g][b] :
                                 device.refresh_base[g][b];
        refreshed_after[g][b] = mcp_device_model::NEVER;
      end
    cycles(low - 1);
    core_reset_release();
    release_cycle = cycle;
    wait_startup(release_cycle);
    gen_on = 1;

    // last REFPB before the reset, and the tick it stood for
    for (int g = 0; g < 8; g++) begin
      last_before[g] = -1;
      tick_before[g] = mcp_device_model::FOREVER;
      if (!mcp_device_model::pc_used(g))
        continue;
      for (int i = 0; i < device.refpb_log_cycle[g].size() && device.refpb_log_cycle[g][i] <= reset_cycle; i++)
        last_before[g] = i;
      for (int i = last_before[g] - SAMPLES + 1; i <= last_before[g]; i++)
        if (device.refpb_log_cycle[g][i] + (last_before[g] - i) * mcp_device_model::T_REFIPB < tick_before[g])
          tick_before[g] = device.refpb_log_cycle[g][i] + (last_before[g] - i) * mcp_device_model::T_REFIPB;
    end

    // every bank once after the reset, then a steady stretch
    banks_left = 0;
    for (int g = 0; g < 8; g++)
      if (mcp_device_model::pc_used(g))
        banks_left += ROUND;
    all_done = mcp_device_model::FOREVER;
    run_end = mcp_device_model::FOREVER;
    while (cycle < run_end && cycle < reset_cycle + mcp_device_model::REFRESH_LIMIT + 200) begin
      cycles(1);
      for (int g = 0; g < 8; g++)
        for (int i = last_before[g] + 1; mcp_device_model::pc_used(g) && i < device.refpb_log_cycle[g].size(); i++)
          if (refreshed_after[g][device.refpb_log_bank[g][i]] == mcp_device_model::NEVER) begin
            refreshed_after[g][device.refpb_log_bank[g][i]] = device.refpb_log_cycle[g][i] +
                                                               device.link_latency[g / 2];
            banks_left--;
          end
      if (banks_left == 0 && all_done == mcp_device_model::FOREVER) begin
        all_done = cycle;
        run_end = cycle + STEADY * mcp_device_model::T_REFIPB;
      end
    end
    gen_on = 0;
    if (banks_left > 0)
      fail($sformatf("%0d banks not refreshed in the %0d cycles after rst_n fell", banks_left, cycle - reset_cycle));

    // longest wait across the reset, in device time
    worst = 0;
    worst_pc = 0;
    worst_bank = 0;
    for (int g = 0; g < 8; g++)
      for (int b = 0; mcp_device_model::pc_used(g) && b < ROUND; b++) begin
        longint waited;
        waited = (refreshed_after[g][b] == mcp_device_model::NEVER ? cycle + device.link_latency[g / 2] :
                  refreshed_after[g][b]) - refreshed_before[g][b];
        if (waited > worst) begin
          worst = waited;
          worst_pc = g;
          worst_bank = b;
        end
      end
    $display("rst_n low for %0d cycles from cycle %0d: longest wait for REFPB %0d cycles at pc %0d bank %0d, limit %0d",
             low, reset_cycle, worst, worst_pc, worst_bank, mcp_device_model::REFRESH_LIMIT);
    if (worst > mcp_device_model::REFRESH_LIMIT)
      fail($sformatf("pc %0d bank %0d went %0d cycles without REFPB across a core reset of %0d cycles", worst_pc,
                     worst_bank, worst, low));

    for (int g = 0; g < 8; g++) begin
      int     stood;
      int     first;
      int     repeated;
      int     sent;
      int     owed;
      int     out_of_order;
      longint first_cycle;

      if (!mcp_device_model::pc_used(g))
        continue;
      stood = device.refpb_log_bank[g][last_before[g]];
      first = last_before[g] + 1;
      if (first >= device.refpb_log_cycle[g].size()) begin
        fail($sformatf("pc %0d: no REFPB in the %0d cycles after rst_n fell", g, cycle - reset_cycle));
        continue;
      end
      first_cycle = device.refpb_log_cycle[g][first];

      // owed refreshes wait for the start-up and then tRP after its PREA
      if (first_cycle < device.prea_cycle[g] + mcp_device_model::T_RP)
        fail($sformatf("pc %0d: first REFPB after rst_n fell in cycle %0d, %0d cycles after the start-up's PREA", g,
                       first_cycle, first_cycle - device.prea_cycle[g]));

      // the order goes on from where it stood. A REFPB that left in the last cycles before the reset may come again.
      repeated = 0;
      for (int i = last_before[g]; i >= 0 && device.refpb_log_cycle[g][i] >= reset_cycle - FLIGHT; i--)
        if (device.refpb_log_bank[g][first] == device.refpb_log_bank[g][i])
          repeated = last_before[g] - i + 1;
      out_of_order = 0;
      for (int i = first; i < device.refpb_log_bank[g].size(); i++)
        if (device.refpb_log_bank[g][i] != (stood + 1 - repeated + ROUND + i - first) % ROUND)
          out_of_order++;

      // the timer goes on counting through the reset, give or take one REFPB at the end
      sent = device.refpb_log_cycle[g].size() - first;
      owed = int'((cycle - tick_before[g]) / mcp_device_model::T_REFIPB) + repeated;
      $display("pc %0d: bank %0d in cycle %0d, then bank %0d in cycle %0d, PREA + %0d, %0d REFPB by cycle %0d, %0d owed",
               g, stood, device.refpb_log_cycle[g][last_before[g]], device.refpb_log_bank[g][first], first_cycle,
               first_cycle - device.prea_cycle[g], sent, cycle, owed);
      if (out_of_order > 0)
        fail($sformatf("pc %0d: %0d of %0d REFPB after the reset out of order, which stood at bank %0d in cycle %0d",
                       g, out_of_order, sent, stood, device.refpb_log_cycle[g][last_before[g]]));
      if (sent < owed - 1 || sent > owed + 1)
        fail($sformatf("pc %0d sent %0d REFPB in the %0d cycles from its last before the reset, the refresh timer owes %0d",
                       g, sent, cycle - device.refpb_log_cycle[g][last_before[g]], owed));
    end
  endtask

  // short resets that catch a REFPB on its way out of a near and of a far partition, then one as long as the
  // specification allows
  task automatic run_refresh_reset();
    fill_pool(64);
    gen_rate = 600;
    gen_pool_percent = 40;
    gen_ids = 32;
    refresh_reset(16, 2, 2);
    refresh_reset(16, 2, 0);
    refresh_reset(1100, -1, 0);
    drain(4000);
  endtask

  task automatic reset_ring();
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_in_reset = 1;
    ring_cycles(6);
    ring.clear();
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_in_reset = 0;
    ring_reset_edges = 0;
  endtask

  task automatic run_ring_reset();
    longint start;

    write_link_settings();
    core_reset(16);
    start = cycle;
    wait_startup(start);

    fill_pool(64);
    gen_rate = 500;
    gen_pool_percent = 40;
    gen_ids = 32;
    gen_on = 1;
    cycles(800);

    // reset the ring with a frame in flight
    ring.send(mcp_ring_driver::OP_READ, 3'd4, 8'h00, 16'h0);
    ring_cycles(3);
    reset_ring();

    // the two-flop synchronizer releases the ring at the second edge, and the first byte is driven at that edge
    ring_cycles(1);
    ring_expect(3'd4, 8'h00, 16'h4d13);
    for (int k = 0; k < 4; k++) begin
      ring_expect(3'(1 + k), 8'h01, 16'd24);
      ring_expect(3'(1 + k), 8'h02, 16'd56);
    end
    ring_expect(3'd0, 8'h00, 16'h4d00);

    cycles(1000);
    gen_on = 0;
    drain(4000);
  endtask

  task automatic run_mbist();
    bit [15:0] status[5];
    bit        done;
    int        polls;

    // the memory link stays down while the macros are under test, since nothing refreshes the device
    @(negedge clk);
    d2d_link_up = 0;
    cycles(50);

    ring_expect(3'd0, 8'h00, 16'h4d00);
    for (int s = 1; s < 5; s++)
      ring_expect(3'(s), 8'h00, 16'(16'h4d10 + s - 1));
    for (int s = 0; s < 5; s++)
      ring_expect(3'(s), 8'h04, 16'h0000);
    mbist_en = 1;
    ring_cycles(4);
    for (int s = 0; s < 5; s++)
      ring_write(3'(s), 8'h03, 16'h0001);

    done = 0;
    polls = 0;
    while (!done && polls < 800) begin
      bit [15:0] value;
      ring_cycles(50);
      done = 1;
      for (int s = 0; s < 5; s++) begin
        ring_access(mcp_ring_driver::OP_READ, 3'(s), 8'h04, 16'h0, value);
        status[s] = value;
        done &= value[0];
      end
      polls++;
    end
    for (int s = 0; s < 5; s++) begin
      $display("station %0d MBIST_STATUS %h", s, status[s]);
      if (status[s] != 16'h0003)
        fail($sformatf("station %0d MBIST_STATUS %h, expected done and pass with no failing macro", s, status[s]));
    end

    // a ring reset alone leaves the controllers' result, which every station shows again
    reset_ring();
    ring_cycles(20);
    for (int s = 0; s < 5; s++) begin
      bit [15:0] value;
      ring_access(mcp_ring_driver::OP_READ, 3'(s), 8'h04, 16'h0, value);
      $display("station %0d MBIST_STATUS %h after a ring reset", s, value);
      if (value != 16'h0003)
        fail($sformatf("station %0d MBIST_STATUS %h after a ring reset alone, expected 0003", s, value));
    end
    ring_write(3'd0, 8'h03, 16'h0000);
    mbist_en = 0;
  endtask

  task automatic run_shift();
    checks_on = 0;
    @(negedge clk);
    test_mode = 1;
    scan_en = 1;
    clk_run = 0;
    #10ns;
    scan_run = 1;
    for (int shift = 0; shift < 400; shift++) begin
      @(posedge scan_clk[0]);
      #625ps;
      scan_in = {$urandom, $urandom};
      if (shift > 8 && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bid, axi_bresp, axi_rvalid,
                                   axi_rid, axi_rresp, axi_rlast, axi_rdata, d2d_tx_flit, d2d_tx_valid, ring_out_valid,
                                   ring_out_data, scan_out}))
        fail($sformatf("shift cycle %0d: unknown value on an output", shift));
    end
    scan_run = 0;
    #10ns;
    scan_en = 0;
    test_mode = 0;
  endtask

  task automatic run_settings();
    longint start;

    // lines written under the reset settings
    fill_pool(96);
    gen_rate = 400;
    gen_read_percent = 20;
    gen_pool_percent = 100;
    gen_ids = 32;
    gen_on = 1;
    cycles(1000);
    gen_on = 0;
    drain(4000);

    write_link_settings();
    hold_window_depth(20);
    core_reset(16);
    start = cycle;
    wait_startup(start);

    foreach (pool[i])
      void'(driver.read(8'(i), mcp_ref_model::address_of(pool[i])));
    drain(4000);
    gen_read_percent = 50;
    gen_pool_percent = 50;
    gen_on = 1;
    cycles(1000);
    gen_on = 0;
    drain(4000);
  endtask

  task automatic run_starve();
    bit [2:0]       read_pc;
    bit [2:0]       write_pc;
    bit [5:0]       read_bank;
    bit [5:0]       write_bank;
    bit [13:0]      hot_row;
    mcp_axi_request old_read;
    mcp_axi_request old_write;
    longint         stream_end;

    read_pc = 3'($urandom);
    write_pc = read_pc ^ 3'd5;
    read_bank = 6'($urandom);
    write_bank = 6'($urandom);
    hot_row = 14'($urandom);

    // row hits from one id on each pseudo-channel. The older read to another row shares the id of the hits behind
    // it, and the older write is followed by writes to further rows of its bank.
    for (int step = 0; step < 800; step++) begin
      if (driver.ar_queue.size() < 4)
        void'(driver.read(8'd60, mcp_ref_model::address_of(mcp_ref_model::line_at(read_pc, read_bank, hot_row,
                                                                                    5'($urandom)))));
      if (driver.aw_queue.size() < 4)
        void'(driver.write(8'd61, mcp_ref_model::address_of(mcp_ref_model::line_at(write_pc, write_bank, hot_row,
                                                                                     5'($urandom))),
                           mcp_axi_driver::random_line()));
      if (step == 50) begin
        old_read = driver.read(8'd60, mcp_ref_model::address_of(mcp_ref_model::line_at(read_pc, read_bank,
                                                                                      14'(hot_row + 1), 5'd0)));
        old_write = driver.write(8'd63, mcp_ref_model::address_of(mcp_ref_model::line_at(write_pc, write_bank,
                                                                                        14'(hot_row + 1), 5'd0)),
                                 mcp_axi_driver::random_line());
        for (int i = 0; i < 8; i++)
          void'(driver.write(8'd64, mcp_ref_model::address_of(mcp_ref_model::line_at(write_pc, write_bank,
                                                                                     14'(hot_row + 2 + i), 5'd0)),
                             mcp_axi_driver::random_line()));
      end
      cycles(4);
    end
    stream_end = cycle;
    if (old_read.done_cycle < 0 || old_write.done_cycle < 0)
      fail($sformatf("the older read (done %0d) or write (done %0d) to another row waited for the whole row-hit stream",
                     old_read.done_cycle, old_write.done_cycle));
    else
      $display("older read answered after %0d cycles, older write after %0d cycles",
               old_read.done_cycle - old_read.accept_cycle, old_write.done_cycle - old_write.accept_cycle);
    check_age(old_read);
    check_age(old_write);
    drain(4000);
    late_head_of_id();
    check_issue_counts();
  endtask

  // on every pseudo-channel, a stream of reads keeps one row of a bank open while a write to another row of it waits.
  // The refresh of the bank falls due 376 cycles after the write is taken, past AGE_LIMIT, so that the refresh,
  // tRFCpb and a row cycle come on top of the wait for the age rule. Over the rounds the write is taken at every
  // eighth cycle of a 128-cycle span of the cycle count.
  task automatic run_age();
    localparam int ROUNDS = 16;
    localparam int DEPTH = 30;
    localparam int LEAD = 376;
    int worst;

    worst = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      int             last_count[8];
      longint         send_cycle[8];
      bit [5:0]       bank[8];
      bit [13:0]      row[8];
      mcp_axi_request waiting[8];
      mcp_axi_request hits[8][$];
      int             started;
      longint         round_end;

      // refresh order from the next REFPB of each pseudo-channel
      last_count = device.refpb_count;
      started = 0;
      while (started < 8) begin
        cycles(1);
        for (int g = 0; g < 8; g++)
          if (device.refpb_count[g] == last_count[g] + 1) begin
            int target;
            target = (8 * (round + 2 * g)) % 128;
            for (int step = 12; step < 44; step++) begin
              longint due;
              due = device.refpb_cycle[g] + step * mcp_device_model::T_REFIPB;
              if ((due - LEAD - target) % 128 < 4) begin
                bank[g] = 6'(device.refpb_bank[g] + step);
                send_cycle[g] = due - LEAD;
                break;
              end
            end
            row[g] = 14'($urandom);
            waiting[g] = null;
            last_count[g]++;
            started++;
          end
      end

      round_end = 0;
      for (int g = 0; g < 8; g++)
        if (send_cycle[g] + 900 > round_end)
          round_end = send_cycle[g] + 900;
      while (cycle < round_end) begin
        for (int g = 0; g < 8; g++) begin
          while (hits[g].size() > 0 && hits[g][0].done_cycle >= 0)
            void'(hits[g].pop_front());
          if (cycle >= send_cycle[g] - 200 && (waiting[g] == null || waiting[g].done_cycle < 0) &&
              hits[g].size() < DEPTH && driver.ar_queue.size() < 8)
            hits[g].push_back(driver.read(8'(8 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank[g],
                                                                                                    row[g], 5'($urandom)))));
          if (cycle == send_cycle[g])
            waiting[g] = driver.write(8'(16 + g), mcp_ref_model::address_of(mcp_ref_model::line_at(3'(g), bank[g],
                                                                                                  14'(row[g] + 1), 5'd0)),
                                      mcp_axi_driver::random_line());
        end
        cycles(1);
      end
      drain(2000);
      for (int g = 0; g < 8; g++) begin
        check_age(waiting[g]);
        if (device.column_cycle[waiting[g].line()] - waiting[g].accept_cycle > worst)
          worst = int'(device.column_cycle[waiting[g].line()] - waiting[g].accept_cycle);
      end
    end
    $display("longest wait of a write for its column command: %0d cycles", worst);
  endtask

  // the oldest request issues its column command within 600 cycles of entering the window. The window is
  // entered at most 5 cycles after the handshake, and the command reaches d2d_tx_flit 3 cycles after its issue.
  function void check_age(mcp_axi_request request);
    longint waited;
    if (!device.column_cycle.exists(request.line())) begin
      fail($sformatf("%s: no column command", request.describe()));
      return;
    end
    waited = device.column_cycle[request.line()] - request.accept_cycle;
    $display("%s: column command %0d cycles after the handshake", request.describe(), waited);
    if (waited > 600 + 5 + 3)
      fail($sformatf("%s waited %0d cycles for its column command", request.describe(), waited));
  endfunction

  task automatic run_xcheck();
    fill_pool(16);
    gen_rate = 300;
    gen_pool_percent = 50;
    gen_error_percent = 20;
    gen_ids = 8;
    gen_on = 1;
    cycles(400);
    gen_on = 0;
    drain(2000);
  endtask

  `include "mcp_tb_link.svh"
  `include "mcp_tb_stream.svh"
  `include "mcp_tb_ring.svh"

  // watchdog
  initial begin
    int limit_us;
    limit_us = 50;
    if ($test$plusargs("test=mbist"))
      limit_us = 80;
    if ($test$plusargs("test=starve"))
      limit_us = 100;
    limit_us += added_time_us();
    #(limit_us * 1us);
    $display("BENCH ERROR watchdog: run still going after %0d us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int total;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    split_runs();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new();
    device = new(model);
    scoreboard = new(model);
    driver = new(scoreboard);
    ring = new();
    latency = new(device);
    $display("run %s, clk period %0.3f ns", test, period_ns);

    bring_up();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "order": run_order();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "linkdrop": run_linkdrop();
      "core_reset": begin
        run_core_reset();
        run_refresh_reset();
      end
      "ring_reset": run_ring_reset();
      "mbist": run_mbist();
      "shift": run_shift();
      "settings": run_settings();
      "starve": begin
        run_starve();
        run_age();
      end
      "xcheck": run_xcheck();
      default: run_added(test);
    endcase
    foreach (later_runs[i])
      run_added(later_runs[i]);

    total = errors + device.errors + scoreboard.errors + ring.errors + latency.errors;
    $display("cycles %0d, device commands %0d (RD %0d, WR %0d, REFPB %0d), lines in %0d, responses %0d", cycle,
             device.commands, device.reads, device.writes, device.refreshes, device.lines_in, scoreboard.lines_done);
    $display("errors: bench %0d, device %0d, scoreboard %0d, ring %0d, latency %0d", errors, device.errors,
             scoreboard.errors, ring.errors, latency.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
