module mcp_ring_station #(
  parameter logic [2:0] STATION = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  station = STATION,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        reg_wr,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  logic        drop;
  logic        take;
  logic [1:0]  position;
  logic        header_write;
  logic        header_read;
  logic        write_hit;
  logic        read_hit;
  logic [7:0]  write_high;
  logic [7:0]  read_low;

  assign header_write = in_data[2:0] == station && in_data[7:6] == OP_WRITE;
  assign header_read = in_data[2:0] == station && in_data[7:6] == OP_READ;

  // a frame that began before the release is dropped whole. The flag follows in_valid during reset, so
  // a frame whose first byte comes in the first cycle out of reset is still taken.
  always_ff @(posedge clk) begin
    if (!rst_n)
      drop <= in_valid;
    else if (!in_valid)
      drop <= 1'b0;
  end

  assign take = in_valid && !drop;

  // byte position in the frame
  always_ff @(posedge clk) begin
    if (!rst_n || !take)
      position <= 2'd0;
    else
      position <= position + 2'd1;
  end

  // frame decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_hit <= 1'b0;
      read_hit <= 1'b0;
      reg_addr <= 8'd0;
      write_high <= 8'd0;
      read_low <= 8'd0;
    end else if (take) begin
      case (position)
        2'd0: begin
          write_hit <= header_write;
          read_hit <= header_read;
        end
        2'd1: reg_addr <= in_data;
        2'd2: begin
          write_high <= in_data;
          read_low <= reg_rdata[7:0];
        end
        default: ;
      endcase
    end
  end

  // register write, the cycle after the last byte
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_wr <= 1'b0;
      reg_wdata <= 16'd0;
    end else begin
      reg_wr <= take && position == 2'd3 && write_hit;
      if (take && position == 2'd3 && write_hit)
        reg_wdata <= {write_high, in_data};
    end
  end

  // forward with a read answered in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= take;
      out_data <= in_data;
      if (take && position == 2'd0 && header_read)
        out_data <= {OP_RESPONSE, in_data[5:0]};
      if (take && position == 2'd2 && read_hit)
        out_data <= reg_rdata[15:8];
      if (take && position == 2'd3 && read_hit)
        out_data <= read_low;
    end
  end

endmodule
