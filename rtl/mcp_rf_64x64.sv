module mcp_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en = 1'b0,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        check;
  logic        expect_data;

  // bist takes the macro pins, and shift holds the macro idle to keep shift power low
  assign macro_wen = !scan_en && (bist_sel ? bist_we : we);
  assign macro_waddr = bist_sel ? bist_addr : waddr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wdata;
  assign macro_ren = !scan_en && (bist_sel ? bist_re : re);
  assign macro_raddr = bist_sel ? bist_addr : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // bist read compare
  always_ff @(posedge clk) begin
    check <= bist_sel & bist_re;
    expect_data <= bist_data;
    bist_fail <= check & (rdata != {64{expect_data}});
  end

endmodule
