  // runs named after the first one in +test, separated by commas
  string later_runs[$];

  function void split_runs();
    string rest;
    int    start;
    rest = test;
    later_runs.delete();
    start = 0;
    for (int i = 0; i <= rest.len(); i++)
      if (i == rest.len() || rest[i] == ",") begin
        if (start == 0)
          test = rest.substr(0, i - 1);
        else
          later_runs.push_back(rest.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic int added_time_us();
    string names;
    int    total;
    if (!$value$plusargs("test=%s", names))
      return 0;
    total = 0;
    for (int i = 0; i < names.len(); i++)
      if (i == 0 || names[i - 1] == ",") begin
        string name;
        int    stop;
        stop = i;
        while (stop < names.len() && names[stop] != ",")
          stop++;
        name = names.substr(i, stop - 1);
        case (name)
          "link_cut": total += 20;
          "link_short": total += 40;
          "link_ready": total += 20;
          "link_late_request": total += 30;
          "aged_write": total += 20;
          "throughput": total += 60;
          "line_map": total += 20;
          "ring_release", "refresh_resets", "mbist_reset", "mbist_restart", "mbist_enable": total += 50;
          "refresh_link_blip": total += 40;
          "mbist_core_reset": total += 50;
          default: ;
        endcase
      end
    return total;
  endfunction

  task automatic run_added(string name);
    test = name;
    $display("cycle %0d: run %s", cycle, name);
    case (name)
      "link_cut": run_link_cut();
      "link_short": run_link_short();
      "link_ready": run_link_ready();
      "link_late_request": run_link_late_request();
      "aged_write": run_aged_write();
      "throughput": run_throughput();
      "line_map": run_line_map();

      // an existing run that follows others in one sign-off run
      "latency": run_latency();
      default: run_ring_test(name);
    endcase
  endtask

  // link edges as the top samples them. At the edge that first samples d2d_link_up low, the two flit registers
  // still hold commands issued with the link up, so a valid flit may leave in the two cycles that follow it and
  // in no later one while the link stays down.
  localparam int FLIT_REGISTERS = 2;

  // the readies are registered, behind the top's link register, so they may still show the link-down state for
  // a few cycles after the edge that samples the rise
  localparam int READY_MARGIN = 3;

  bit     watch_flits = 0;
  longint fall_edge = -1000;
  longint rise_edge = -1000;
  longint first_open = 0;
  int     late_flits = 0;
  int     late_worst = 0;

  function void watch_ports();
    if (!d2d_link_up && link_seen)
      fall_edge = cycle;
    if (d2d_link_up && !link_seen) begin
      rise_edge = cycle;
      first_open = mcp_device_model::FOREVER;
    end

    if (watch_flits && !link_seen && d2d_tx_valid && cycle > fall_edge + FLIT_REGISTERS) begin
      late_flits++;
      if (cycle - fall_edge > late_worst)
        late_worst = int'(cycle - fall_edge);
      fail($sformatf("cycle %0d: valid flit %0d cycles after the edge that sampled d2d_link_up low", cycle,
                     cycle - fall_edge));
    end

    if (link_seen && cycle >= rise_edge + READY_MARGIN && first_open == mcp_device_model::FOREVER &&
        (axi_arready || axi_awready || axi_wready))
      first_open = cycle;
  endfunction

  // d2d_link_up low for length clock edges
  task automatic drop_link(int length);
    @(negedge clk);
    d2d_link_up = 0;
    cycles(length);
    @(negedge clk);
    d2d_link_up = 1;
    cycles(1);
  endtask

  function longint last_wbclr();
    longint last;
    last = 0;
    for (int g = 0; g < 8; g++)
      if (mcp_device_model::pc_used(g) && device.wbclr_cycle[g] > last)
        last = device.wbclr_cycle[g];
    return last;
  endfunction

  // busy traffic on every pseudo-channel, the link down for 20 cycles at a time
  task automatic run_link_cut();
    fill_pool(64);
    gen_rate = 900;
    gen_pool_percent = 20;
    gen_ids = 64;
    gen_cap = 8;
    gen_on = 1;
    watch_flits = 1;
    late_flits = 0;
    late_worst = 0;
    cycles(600);
    for (int drop = 0; drop < 6; drop++) begin
      drop_link(20);
      wait_startup(cycle);
      cycles($urandom_range(300, 200));
    end
    gen_on = 0;
    gen_cap = 4;
    drain(4000);
    watch_flits = 0;
    $display("valid flits after the flit registers while the link was down: %0d, latest %0d cycles after the edge",
             late_flits, late_worst);
  endtask

  // hot lines and short drops, so that commands picked before a drop would meet the device after the link is up
  // again, ahead of the start-up's WBCLR and PREA
  task automatic run_link_short();
    fill_pool(24);
    gen_rate = 900;
    gen_pool_percent = 60;
    gen_ids = 32;
    gen_cap = 8;
    gen_on = 1;
    watch_flits = 1;
    late_flits = 0;
    cycles(600);
    for (int drop = 0; drop < 30; drop++) begin
      drop_link($urandom_range(5, 2));
      wait_startup(cycle);
      cycles($urandom_range(200, 100));
    end
    gen_on = 0;
    gen_cap = 4;
    drain(4000);
    watch_flits = 0;
    $display("valid flits after the flit registers while the link was down: %0d", late_flits);
  endtask

  // an idle block and drops of two to four edges. The readies must stay low from the rise until every used
  // pseudo-channel has sent its start-up WBCLR.
  task automatic run_link_ready();
    int lengths[6] = '{2, 2, 3, 2, 4, 2};
    foreach (lengths[i]) begin
      longint rise;
      longint ready_cycle;
      longint done_cycle;
      cycles(200 + 37 * i);
      drop_link(lengths[i]);
      rise = rise_edge;
      wait_startup(cycle);
      ready_cycle = first_open;
      done_cycle = last_wbclr();
      $display("drop of %0d edges: rise sampled in cycle %0d, readies high from %0d, last start-up WBCLR in %0d",
               lengths[i], rise, ready_cycle, done_cycle);
      if (ready_cycle <= done_cycle)
        fail($sformatf("drop of %0d edges: AXI ready high in cycle %0d, %0d cycles after the rise and before the start-up WBCLR in cycle %0d",
                       lengths[i], ready_cycle, ready_cycle - rise, done_cycle));
    end
  endtask

  // a drop of one to three edges while one pseudo-channel holds a window full of requests to one bank, whose drain lasts some 40
  // cycles after the rise. Requests to that pseudo-channel wait at the port from the rise on. Those taken once the
  // top has seen the link high again have no drop to answer for, so a good one must end OKAY.
  task automatic run_link_late_request();
    int wrong;
    int checked;

    wrong = 0;
    checked = 0;
    for (int round = 0; round < 12; round++) begin
      mcp_axi_request sent[$];
      longint         rise;
      bit [2:0]       pc;
      bit [5:0]       bank;

      pc = 3'(round * 3);
      bank = 6'($urandom);
      for (int i = 0; i < 44; i++)
        void'(driver.read(8'(i % 16), mcp_ref_model::address_of(mcp_ref_model::line_at(pc, bank, 14'($urandom),
                                                                                      5'($urandom)))));
      cycles(150);
      drop_link(1 + round % 3);
      rise = rise_edge;
      for (int i = 0; i < 4; i++) begin
        sent.push_back(driver.read(8'(32 + i), mcp_ref_model::address_of(mcp_ref_model::line_at(pc, 6'(bank + 1 + i),
                                                                                               14'($urandom),
                                                                                               5'($urandom)))));
        sent.push_back(driver.write(8'(40 + i), mcp_ref_model::address_of(mcp_ref_model::line_at(pc, 6'(bank + 5 + i),
                                                                                                14'($urandom),
                                                                                                5'($urandom))),
                                    mcp_axi_driver::random_line()));
      end
      wait_startup(rise);
      drain(4000);
      foreach (sent[i])
        if (sent[i].good && sent[i].accept_cycle >= rise + READY_MARGIN) begin
          checked++;
          if (sent[i].resp != 0) begin
            wrong++;
            fail($sformatf("%s taken in cycle %0d, %0d cycles after the rise in cycle %0d, ended with resp %0d",
                           sent[i].describe(), sent[i].accept_cycle, sent[i].accept_cycle - rise, rise, sent[i].resp));
          end
        end
    end
    $display("requests taken after a rise: %0d, ended with an error: %0d", checked, wrong);
    if (checked == 0)
      fail("no request was taken after a rise");
  endtask
