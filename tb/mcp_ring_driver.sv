class mcp_ring_driver;

  localparam bit [1:0] OP_WRITE = 2'b01;
  localparam bit [1:0] OP_READ = 2'b10;
  localparam bit [1:0] OP_RESPONSE = 2'b11;

  // bytes to send, an idle cycle after every frame
  bit [7:0] send_data[$];
  bit       send_valid[$];

  // driven values
  bit [7:0] in_data;
  bit       in_valid;

  // frames seen at ring_out
  bit [7:0]  partial[$];
  bit [31:0] frames[$];
  int        errors;

  function new();
    clear();
    in_data = 0;
    errors = 0;
  endfunction

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR ring: %s", message);
  endfunction

  function void send(bit [1:0] op, bit [2:0] station, bit [7:0] address, bit [15:0] data);
    bit [7:0] frame[4];
    frame[0] = {op, 3'b000, station};
    frame[1] = address;
    frame[2] = data[15:8];
    frame[3] = data[7:0];
    foreach (frame[i]) begin
      send_data.push_back(frame[i]);
      send_valid.push_back(1);
    end
    send_data.push_back(8'h00);
    send_valid.push_back(0);
  endfunction

  function void drive();
    in_valid = 0;
    if (send_data.size() > 0) begin
      in_data = send_data.pop_front();
      in_valid = send_valid.pop_front();
    end
  endfunction

  function void sample(bit [7:0] out_data, bit out_valid);
    if (out_valid) begin
      partial.push_back(out_data);
      if (partial.size() == 4) begin
        frames.push_back({partial[0], partial[1], partial[2], partial[3]});
        partial.delete();
      end
    end else if (partial.size() > 0) begin
      fail($sformatf("frame of %0d bytes at ring_out", partial.size()));
      partial.delete();
    end
  endfunction

  function void clear();
    send_data.delete();
    send_valid.delete();
    partial.delete();
    frames.delete();
    in_valid = 0;
  endfunction

endclass
