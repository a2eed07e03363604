module mcp_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en = 1'b0,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         check;
  logic         expect_data;

  // bist takes the macro pins, and shift holds the macro idle to keep shift power low
  assign macro_ce = !scan_en && (bist_sel ? (bist_we | bist_re) : ce);
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {256{bist_data}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // bist read compare
  always_ff @(posedge clk) begin
    check <= bist_sel & bist_re & ~bist_we;
    expect_data <= bist_data;
    bist_fail <= check & (rdata != {256{expect_data}});
  end

endmodule
