class mcp_axi_request;

  bit          write;
  bit [7:0]    id;
  bit [39:0]   addr;
  bit [7:0]    len;
  bit [2:0]    size;
  bit [1:0]    burst;
  bit [511:0]  data[$];
  bit [63:0]   strb[$];

  // expected outcome, filled in by the reference model
  bit [3:0]    allowed;
  bit          good;

  // progress seen at the port
  longint      accept_cycle = -1;
  longint      done_cycle = -1;
  int          beats_seen = 0;
  bit [1:0]    resp = 0;
  bit          lossy = 0;
  bit          failed = 0;
  bit          open_at_drop = 0;
  int          serial = 0;

  function bit [27:0] line();
    return addr[33:6];
  endfunction

  function string describe();
    return $sformatf("%s #%0d id %0d addr %h len %0d size %0d", write ? "write" : "read", serial, id, addr, len, size);
  endfunction

endclass
