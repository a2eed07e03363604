module mcp_chain_pass_up (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [47:0]  dn_cmd,
  input  logic [319:0] dn_wfield,
  input  logic [1:0]   dn_req_credit,
  input  logic [1:0]   dn_rd_credit,
  input  logic [1:0]   dn_wr_credit,
  input  logic [1:0]   dn_pc_ready,

  input  logic [47:0]  own_cmd,
  input  logic         own_wfield_valid,
  input  logic [318:0] own_wfield,
  input  logic [1:0]   own_req_credit,
  input  logic [1:0]   own_rd_credit,
  input  logic [1:0]   own_wr_credit,
  input  logic [1:0]   own_pc_ready,

  output logic [95:0]  up_cmd,
  output logic [319:0] up_wfield,
  output logic [3:0]   up_req_credit,
  output logic [3:0]   up_rd_credit,
  output logic [3:0]   up_wr_credit,
  output logic [3:0]   up_pc_ready
);

  logic [47:0]  cmd_q;
  logic         wfield_load;
  logic         wfield_clk;
  logic         wfield_valid;
  logic [318:0] wfield_body;

  // every partition sends its own pseudo-channels in slots 0 and 1 and moves slots 0 and 1 of its downstream
  // neighbour to 2 and 3. The top thus sees side-local order, and no slot needs a gate behind its register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= dn_cmd;
    end
  end

  assign up_cmd = {cmd_q, own_cmd};

  // write-data field, own turn first
  assign wfield_load = own_wfield_valid | dn_wfield[319];

  mcp_icg u_wfield_icg (
    .clk     (clk),
    .en      (wfield_load),
    .test_en (scan_en),
    .gclk    (wfield_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wfield_valid <= 1'b0;
    end else begin
      wfield_valid <= wfield_load;
    end
  end

  always_ff @(posedge wfield_clk) begin
    if (own_wfield_valid) begin
      wfield_body <= own_wfield;
    end else begin
      wfield_body <= dn_wfield[318:0];
    end
  end

  assign up_wfield = {wfield_valid, wfield_body};

  // credits and ready, in the same order as the command slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_req_credit <= 4'd0;
      up_rd_credit <= 4'd0;
      up_wr_credit <= 4'd0;
      up_pc_ready <= 4'd0;
    end else begin
      up_req_credit <= {dn_req_credit, own_req_credit};
      up_rd_credit <= {dn_rd_credit, own_rd_credit};
      up_wr_credit <= {dn_wr_credit, own_wr_credit};
      up_pc_ready <= {dn_pc_ready, own_pc_ready};
    end
  end

endmodule
