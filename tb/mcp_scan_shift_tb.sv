`timescale 1ns/1ps

module mcp_scan_shift_tb;

  localparam int CHAINS = 40;
  localparam int PHASES = 4;
  localparam real PERIOD_NS = 5.0;

  logic [3:0]   scan_clk = '0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  // shift mode, everything else held quiet
  mcp_top dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .mbist_en       (1'b0),
    .scan_clk       (scan_clk),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awid       ('0),
    .axi_awaddr     ('0),
    .axi_awlen      ('0),
    .axi_awsize     ('0),
    .axi_awburst    ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_wlast      (1'b0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bid        (),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_arid       ('0),
    .axi_araddr     ('0),
    .axi_arlen      ('0),
    .axi_arsize     ('0),
    .axi_arburst    ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rid        (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rlast      (),
    .d2d_tx_flit    (),
    .d2d_tx_valid   (),
    .d2d_rx_flit    ('0),
    .d2d_rx_valid   (1'b0),
    .d2d_link_up    (1'b0)
  );

  // chain map
  // Chains 0 to 7 are the top's and shift on phase 0, chain 8 + 8k + c is chain c of u_chank on phase k.
  int length [CHAINS];
  int cycles;

  function automatic int phase_of(int chain);
    return chain < 16 ? 0 : (chain - 8) / 8;
  endfunction

  initial begin
    string path;
    int file;
    int chain;
    int count;
    int longest;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d", chain, count) != 2 || chain != index || count < 3) begin
        $fatal(1, "%s: bad line for chain %0d", path, index);
      end
      length[index] = count;
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      longest = length[index] > longest ? length[index] : longest;
    end
    cycles = 2 * longest + 16;
  end

  // shift clocks, phase k a quarter period after phase k-1
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_clock
    initial begin
      #(PERIOD_NS * phase / 4.0);
      forever begin
        #(PERIOD_NS / 2.0) scan_clk[phase] = 1'b1;
        #(PERIOD_NS / 2.0) scan_clk[phase] = 1'b0;
      end
    end
  end

  // edge-aligned tester
  // On each rising edge of its phase the tester strobes scan_out and then changes scan_in, both exactly at
  // the edge. Each stage inverts (QN only), so a chain of n stages gives bit i back at strobe i + n - 1,
  // inverted when n is odd.
  bit pattern [CHAINS][$];
  int strobe [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int unknown [CHAINS];
  int finished;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_tester
    localparam int PHASE = chain < 16 ? 0 : (chain - 8) / 8;
    always @(posedge scan_clk[PHASE]) begin
      if (strobe[chain] < cycles) begin
        int latency;
        latency = length[chain] - 1;
        if (strobe[chain] >= latency) begin
          logic expected;
          expected = pattern[chain][strobe[chain] - latency] ^ length[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            errors[chain]++;
          end else if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
          if (errors[chain] == 1 && scan_out[chain] !== expected) begin
            $display("chain %0d: first mismatch at strobe %0d, scan_out %b, expected %b", chain, strobe[chain],
                     scan_out[chain], expected);
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] <= pattern[chain][strobe[chain]];
        strobe[chain]++;
        if (strobe[chain] == cycles) begin
          finished++;
        end
      end
    end
  end

  initial begin
    int failed;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    wait (cycles > 0);
    wait (finished == CHAINS);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  phase %0d  stages %5d  bits checked %5d  mismatches %5d  unknown %5d  %s", chain,
               phase_of(chain), length[chain], checked[chain], errors[chain], unknown[chain],
               errors[chain] == 0 && checked[chain] >= length[chain] ? "ok" : "FAIL");
      if (errors[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
      end
    end
    $display("SCAN %s: %0d of %0d chains shift correctly, %0d shift cycles", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS,
             cycles);
    $finish;
  end

endmodule
