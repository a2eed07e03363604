  // with one pseudo-channel per channel the device counts commands by location, so only the totals can be compared
  function void check_issue_totals();
    int reads_taken;
    int writes_taken;
    int rd_sent;
    int wr_sent;
    reads_taken = 0;
    writes_taken = 0;
    rd_sent = 0;
    wr_sent = 0;
    foreach (model.reads_taken[line])
      reads_taken += model.reads_taken[line];
    foreach (model.writes_taken[line])
      writes_taken += model.writes_taken[line];
    foreach (device.rd_issued[line])
      rd_sent += device.rd_issued[line];
    foreach (device.wr_issued[line])
      wr_sent += device.wr_issued[line];
    if (reads_taken != rd_sent || writes_taken != wr_sent)
      fail($sformatf("%0d reads and %0d writes taken, %0d RD and %0d WR sent", reads_taken, writes_taken, rd_sent,
                     wr_sent));
  endfunction

  // on four pseudo-channels at a time, one write to a bank, then a read every 7 cycles to other banks of its
  // pseudo-channel. The write is the oldest request in its window from the start and must have its WR within the
  // age bound, whatever the reads behind it do.
  task automatic run_aged_write();
    localparam int READS = 400;
    int worst;

    worst = 0;
    for (int round = 0; round < 2; round++) begin
      mcp_axi_request writes[4];
      bit [2:0]       pc[4];
      bit [5:0]       bank[4];

      for (int k = 0; k < 4; k++) begin
        pc[k] = 3'(2 * k + round);
        bank[k] = 6'($urandom);
        writes[k] = driver.write(8'(240 + k), mcp_ref_model::address_of(mcp_ref_model::line_at(pc[k], bank[k],
                                                                                              14'($urandom),
                                                                                              5'($urandom))),
                                 mcp_axi_driver::random_line());
      end
      cycles(1);
      for (int i = 0; i < READS; i++) begin
        for (int k = 0; k < 4; k++)
          void'(driver.read(8'(200 + 8 * k + i % 8),
                            mcp_ref_model::address_of(mcp_ref_model::line_at(pc[k], 6'(bank[k] + $urandom_range(63, 1)),
                                                                              14'($urandom), 5'($urandom)))));
        cycles(7);
      end
      drain(2000);
      for (int k = 0; k < 4; k++) begin
        check_age(writes[k]);
        if (device.column_cycle.exists(writes[k].line()) &&
            device.column_cycle[writes[k].line()] - writes[k].accept_cycle > worst)
          worst = int'(device.column_cycle[writes[k].line()] - writes[k].accept_cycle);
      end
    end
    $display("longest wait of a lone write behind a read stream for its WR: %0d cycles", worst);
  endtask

  // the specification's workload on set streams: one line offered per cycle, half reads and half writes, random
  // lines and data, and ids in turn over all 256 values. The first streams run into a write that waits behind
  // younger reads on the current scheduling. The bound is the specification's 995 lines per 1,000 cycles, and
  // 560 with one pseudo-channel per channel, where tFAW caps the load at 0.62.
  int stream_seeds[$] = '{1, 17, 22};

  task automatic run_throughput();
    int floor;
    int single;

    floor = mcp_ref_model::PCS_PER_CHANNEL == 2 ? 995 : 560;
    driver.ar_rate = 100;
    driver.aw_rate = 100;
    driver.w_rate = 100;
    driver.r_ready_rate = 100;
    driver.b_ready_rate = 100;
    if ($value$plusargs("stream=%d", single))
      stream_seeds = '{single};
    if (mcp_ref_model::PCS_PER_CHANNEL == 1)
      while (stream_seeds.size() > 2)
        void'(stream_seeds.pop_back());
    foreach (stream_seeds[s]) begin
      longint start_lines;
      real    figure;
      int     id;

      void'($urandom(stream_seeds[s]));
      id = 0;
      for (int step = 0; step < 1200 + 8000; step++) begin
        bit read;
        read = $urandom_range(1);
        if (read ? driver.ar_queue.size() < 64 : driver.aw_queue.size() < 64) begin
          bit [27:0] line;
          line = mcp_ref_model::random_line();
          if (read)
            void'(driver.read(8'(id), mcp_ref_model::address_of(line)));
          else
            void'(driver.write(8'(id), mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
          id++;
        end
        if (step == 1200)
          start_lines = scoreboard.lines_done;
        cycles(1);
      end
      figure = real'(scoreboard.lines_done - start_lines) * 1000.0 / 8000.0;
      $display("stream %0d: %0.1f lines per 1000 cycles", stream_seeds[s], figure);
      if (figure < floor)
        fail($sformatf("stream %0d gave %0.1f lines per 1000 cycles, under %0d", stream_seeds[s], figure, floor));
      drain(4000);
    end
  endtask

  // lines one bit apart, every bit of the decoded range, must keep their own data. The pair 6f72420 and 6f72421
  // shares everything but line[0]. Lines above the decoded range are answered DECERR.
  task automatic run_line_map();
    mcp_axi_request first;
    mcp_axi_request second;
    mcp_axi_request check;
    bit [27:0]      lines[$];

    first = driver.write(8'd1, mcp_ref_model::address_of(28'h6f72420), mcp_axi_driver::random_line());
    wait_done(first, 2000);
    second = driver.write(8'd2, mcp_ref_model::address_of(28'h6f72421), mcp_axi_driver::random_line());
    wait_done(second, 2000);
    check = driver.read(8'd3, mcp_ref_model::address_of(28'h6f72420));
    wait_done(check, 2000);

    for (int i = 0; i < 12; i++) begin
      bit [27:0] base;
      base = mcp_ref_model::random_line();
      lines.push_back(base);
      for (int b = 0; b < mcp_ref_model::LINE_BITS; b++)
        lines.push_back(base ^ (28'd1 << b));
    end
    foreach (lines[i])
      void'(driver.write(8'(16 + i % 32), mcp_ref_model::address_of(lines[i]), mcp_axi_driver::random_line()));
    drain(2000);
    foreach (lines[i])
      void'(driver.read(8'(64 + i % 32), mcp_ref_model::address_of(lines[i])));
    drain(2000);

    if (mcp_ref_model::LINE_BITS < 28)
      for (int i = 0; i < 8; i++) begin
        bit [27:0] line;
        line = mcp_ref_model::random_line() | (28'd1 << mcp_ref_model::LINE_BITS);
        if (i % 2 == 0)
          void'(driver.read(8'(100 + i), mcp_ref_model::address_of(line)));
        else
          void'(driver.write(8'(100 + i), mcp_ref_model::address_of(line), mcp_axi_driver::random_line()));
      end
    drain(2000);
  endtask
