module mcp_chain_pass_down
  import mcp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         up_req_valid,
  input  logic [36:0]  up_req,
  input  logic [511:0] up_wdata,
  input  logic         up_rflit_slot,
  input  logic         up_rflit_valid,
  input  logic [2:0]   up_rflit_g,
  input  logic [511:0] up_rflit_data,
  input  logic [2:0]   up_phase,
  input  logic         up_link_up,
  input  logic [1:0]   up_rcredit,
  input  logic [1:0]   up_bcredit,

  output logic         dn_req_valid,
  output logic [36:0]  dn_req,
  output logic [511:0] dn_wdata,
  output logic         dn_rflit_slot,
  output logic         dn_rflit_valid,
  output logic [2:0]   dn_rflit_g,
  output logic [511:0] dn_rflit_data,
  output logic [2:0]   dn_phase,
  output logic         dn_link_up,
  output logic [1:0]   dn_rcredit,
  output logic [1:0]   dn_bcredit,

  output logic         local_req_valid,
  output logic [36:0]  local_req,
  output logic         local_rflit_slot,
  output logic         local_rflit_valid,
  output logic [2:0]   local_rflit_g,
  output logic         local_link_up,
  output logic [1:0]   local_rcredit,
  output logic [1:0]   local_bcredit
);

  logic req_clk;
  logic wdata_clk;
  logic rflit_clk;
  localparam int WRITE_BIT = COL_W + ROW_W + BANK_W + ID_W;

  logic wdata_load;

  assign wdata_load = up_req_valid & up_req[WRITE_BIT];

  mcp_icg u_req_icg (
    .clk     (clk),
    .en      (up_req_valid),
    .test_en (scan_en),
    .gclk    (req_clk)
  );

  mcp_icg u_wdata_icg (
    .clk     (clk),
    .en      (wdata_load),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  mcp_icg u_rflit_icg (
    .clk     (clk),
    .en      (up_rflit_slot),
    .test_en (scan_en),
    .gclk    (rflit_clk)
  );

  // qualifiers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_req_valid <= 1'b0;
      dn_rflit_slot <= 1'b0;
      dn_rflit_valid <= 1'b0;
      dn_link_up <= 1'b0;
      dn_rcredit <= 2'd0;
      dn_bcredit <= 2'd0;
    end else begin
      dn_req_valid <= up_req_valid;
      dn_rflit_slot <= up_rflit_slot;
      dn_rflit_valid <= up_rflit_valid;
      dn_link_up <= up_link_up;
      dn_rcredit <= up_rcredit;
      dn_bcredit <= up_bcredit;
    end
  end

  // the phase is not reset, like the counter that it copies
  always_ff @(posedge clk) begin
    dn_phase <= up_phase;
  end

  always_ff @(posedge req_clk) begin
    dn_req <= up_req;
  end

  // the partition's own logic reads a second copy, so that the dn_ outputs drive nothing but their ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_req_valid <= 1'b0;
      local_rflit_slot <= 1'b0;
      local_rflit_valid <= 1'b0;
      local_link_up <= 1'b0;
      local_rcredit <= 2'd0;
      local_bcredit <= 2'd0;
    end else begin
      local_req_valid <= up_req_valid;
      local_rflit_slot <= up_rflit_slot;
      local_rflit_valid <= up_rflit_valid;
      local_link_up <= up_link_up;
      local_rcredit <= up_rcredit;
      local_bcredit <= up_bcredit;
    end
  end

  always_ff @(posedge req_clk) begin
    local_req <= up_req;
  end

  always_ff @(posedge wdata_clk) begin
    dn_wdata <= up_wdata;
  end

  always_ff @(posedge rflit_clk) begin
    dn_rflit_g <= up_rflit_g;
    local_rflit_g <= up_rflit_g;
    dn_rflit_data <= up_rflit_data;
  end

endmodule
