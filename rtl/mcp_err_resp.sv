module mcp_err_resp
  import mcp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            rd_push,
  input  logic [ID_W-1:0] rd_id,
  input  logic [1:0]      rd_resp,
  input  logic [7:0]      rd_len,
  output logic            rd_space,

  input  logic            wr_push,
  input  logic [ID_W-1:0] wr_id,
  input  logic [1:0]      wr_resp,
  output logic            wr_space,

  output logic            r_valid,
  output logic [ID_W-1:0] r_id,
  output logic [1:0]      r_resp,
  output logic            r_last,
  input  logic            r_pop,

  output logic            b_valid,
  output logic [ID_W-1:0] b_id,
  output logic [1:0]      b_resp,
  input  logic            b_pop
);

  localparam int DEPTH = 2;

  logic [ID_W+9:0] rd_store [DEPTH];
  logic [1:0]      rd_count;
  logic            rd_write_ptr;
  logic            rd_read_ptr;
  logic [7:0]      beat;
  logic [7:0]      head_len;

  logic [ID_W+1:0] wr_store [DEPTH];
  logic [1:0]      wr_count;
  logic            wr_write_ptr;
  logic            wr_read_ptr;
  logic            rd_retire;

  // read errors, ARLEN+1 beats each
  assign rd_space = rd_count != 2'(DEPTH);
  assign r_valid = rd_count != 2'd0;
  assign {r_id, r_resp, head_len} = rd_store[rd_read_ptr];
  assign r_last = beat == head_len;
  assign rd_retire = r_pop && r_last;

  always_ff @(posedge clk) begin
    if (rd_push)
      rd_store[rd_write_ptr] <= {rd_id, rd_resp, rd_len};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_count <= 2'd0;
      rd_write_ptr <= 1'b0;
      rd_read_ptr <= 1'b0;
      beat <= 8'd0;
    end else begin
      rd_count <= rd_count + 2'(rd_push) - 2'(rd_retire);
      if (rd_push)
        rd_write_ptr <= !rd_write_ptr;
      if (rd_retire) begin
        rd_read_ptr <= !rd_read_ptr;
        beat <= 8'd0;
      end else if (r_pop) begin
        beat <= beat + 8'd1;
      end
    end
  end

  // write errors
  assign wr_space = wr_count != 2'(DEPTH);
  assign b_valid = wr_count != 2'd0;
  assign {b_id, b_resp} = wr_store[wr_read_ptr];

  always_ff @(posedge clk) begin
    if (wr_push)
      wr_store[wr_write_ptr] <= {wr_id, wr_resp};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 2'd0;
      wr_write_ptr <= 1'b0;
      wr_read_ptr <= 1'b0;
    end else begin
      wr_count <= wr_count + 2'(wr_push) - 2'(b_pop);
      if (wr_push)
        wr_write_ptr <= !wr_write_ptr;
      if (b_pop)
        wr_read_ptr <= !wr_read_ptr;
    end
  end

endmodule
