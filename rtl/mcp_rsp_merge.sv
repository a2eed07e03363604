module mcp_rsp_merge
  import mcp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              chain_r_valid [2],
  input  logic [ID_W-1:0]   chain_r_id [2],
  input  logic [1:0]        chain_r_resp [2],
  input  logic [DATA_W-1:0] chain_r_data [2],
  input  logic              chain_r_hop [2],
  output logic              chain_r_pop [2],
  input  logic              err_r_valid,
  input  logic [ID_W-1:0]   err_r_id,
  input  logic [1:0]        err_r_resp,
  input  logic              err_r_last,
  output logic              err_r_pop,
  input  logic              r_space,
  output logic              r_push,
  output logic [ID_W-1:0]   r_id,
  output logic [1:0]        r_resp,
  output logic              r_last,
  output logic [DATA_W-1:0] r_data,
  output logic [1:0]        rcredit [2],

  input  logic              chain_b_valid [2],
  input  logic [ID_W-1:0]   chain_b_id [2],
  input  logic [1:0]        chain_b_resp [2],
  input  logic              chain_b_hop [2],
  output logic              chain_b_pop [2],
  input  logic              err_b_valid,
  input  logic [ID_W-1:0]   err_b_id,
  input  logic [1:0]        err_b_resp,
  output logic              err_b_pop,
  input  logic              b_space,
  output logic              b_push,
  output logic [ID_W-1:0]   b_id,
  output logic [1:0]        b_resp,
  output logic [1:0]        bcredit [2]
);

  // sources are the west chain end, the east chain end and the error responder
  logic [2:0] r_request;
  logic [2:0] r_grant;
  logic [1:0] r_turn;
  logic [2:0] b_request;
  logic [2:0] b_grant;
  logic [1:0] b_turn;

  function automatic logic [2:0] pick3(input logic [2:0] request, input logic [1:0] turn);
    logic [2:0] grant;
    grant = 3'b000;
    for (int k = 2; k >= 0; k--) begin
      if (request[(32'(turn) + k) % 3])
        grant = 3'(1 << ((32'(turn) + k) % 3));
    end
    return grant;
  endfunction

  function automatic logic [1:0] next_turn(input logic [2:0] grant, input logic [1:0] turn);
    if (grant[0])
      return 2'd1;
    if (grant[1])
      return 2'd2;
    if (grant[2])
      return 2'd0;
    return turn;
  endfunction

  // read data
  assign r_request = {err_r_valid, chain_r_valid[1], chain_r_valid[0]} & {3{r_space}};
  assign r_grant = pick3(r_request, r_turn);
  assign r_push = r_grant != 3'b000;
  assign chain_r_pop[0] = r_grant[0];
  assign chain_r_pop[1] = r_grant[1];
  assign err_r_pop = r_grant[2];

  // no grant gives zeros, which keeps the output registers known from the first edge of
  // shift, where their clock gates are open.
  always_comb begin
    r_id = '0;
    r_resp = '0;
    r_last = 1'b0;
    r_data = '0;
    if (r_grant[2]) begin
      r_id = err_r_id;
      r_resp = err_r_resp;
      r_last = err_r_last;
    end
    for (int s = 0; s < 2; s++) begin
      if (r_grant[s]) begin
        r_id = chain_r_id[s];
        r_resp = chain_r_resp[s];
        r_last = 1'b1;
        r_data = chain_r_data[s];
      end
    end
  end

  // write responses
  assign b_request = {err_b_valid, chain_b_valid[1], chain_b_valid[0]} & {3{b_space}};
  assign b_grant = pick3(b_request, b_turn);
  assign b_push = b_grant != 3'b000;
  assign chain_b_pop[0] = b_grant[0];
  assign chain_b_pop[1] = b_grant[1];
  assign err_b_pop = b_grant[2];

  always_comb begin
    b_id = '0;
    b_resp = '0;
    if (b_grant[2]) begin
      b_id = err_b_id;
      b_resp = err_b_resp;
    end
    for (int s = 0; s < 2; s++) begin
      if (b_grant[s]) begin
        b_id = chain_b_id[s];
        b_resp = chain_b_resp[s];
      end
    end
  end

  // credit back to the partition that sent the line
  for (genvar s = 0; s < 2; s++) begin : g_credit
    assign rcredit[s] = chain_r_pop[s] ? (chain_r_hop[s] ? 2'b10 : 2'b01) : 2'b00;
    assign bcredit[s] = chain_b_pop[s] ? (chain_b_hop[s] ? 2'b10 : 2'b01) : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_turn <= 2'd0;
      b_turn <= 2'd0;
    end else begin
      r_turn <= next_turn(r_grant, r_turn);
      b_turn <= next_turn(b_grant, b_turn);
    end
  end

endmodule
