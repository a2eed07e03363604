module mcp_stuck_cell #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256
) ();

  int address;
  int bit_index;
  bit value;

  initial begin
    address = $urandom_range(DEPTH - 1);
    bit_index = $urandom_range(WIDTH - 1);
    value = 1'($urandom_range(1));
  end

endmodule

module mcp_stuck_256x128 (input logic clk);
  mcp_stuck_cell #(.WIDTH(128), .DEPTH(256)) u_cell ();
  always @(negedge clk)
    if (mcp_tb.stuck_types[mcp_tb.STUCK_256X128])
      fakeram_256x128.mem[u_cell.address][u_cell.bit_index] = u_cell.value;
endmodule

module mcp_stuck_256x64 (input logic clk);
  mcp_stuck_cell #(.WIDTH(64), .DEPTH(256)) u_cell ();
  always @(negedge clk)
    if (mcp_tb.stuck_types[mcp_tb.STUCK_256X64])
      fakeram_256x64.mem[u_cell.address][u_cell.bit_index] = u_cell.value;
endmodule

module mcp_stuck_64x256 (input logic clk);
  mcp_stuck_cell #(.WIDTH(256), .DEPTH(64)) u_cell ();
  always @(negedge clk)
    if (mcp_tb.stuck_types[mcp_tb.STUCK_64X256])
      fakeram7_64x256.mem[u_cell.address][u_cell.bit_index] = u_cell.value;
endmodule

module mcp_stuck_regfile (input logic clk);
  mcp_stuck_cell #(.WIDTH(64), .DEPTH(64)) u_cell ();
  always @(negedge clk)
    if (mcp_tb.stuck_types[mcp_tb.STUCK_REGFILE])
      fakeregfile_64x64.mem[u_cell.address][u_cell.bit_index] = u_cell.value;
endmodule
