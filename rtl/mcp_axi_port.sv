module mcp_axi_port
  import mcp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                link_up,
  input  logic [PCS-1:0]      pc_ready,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [ID_W-1:0]     axi_awid,
  input  logic [ADDR_W-1:0]   axi_awaddr,
  input  logic [7:0]          axi_awlen,
  input  logic [2:0]          axi_awsize,
  input  logic [1:0]          axi_awburst,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [DATA_W-1:0]   axi_wdata,
  input  logic [STRB_W-1:0]   axi_wstrb,
  input  logic                axi_wlast,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [ID_W-1:0]     axi_bid,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [ID_W-1:0]     axi_arid,
  input  logic [ADDR_W-1:0]   axi_araddr,
  input  logic [7:0]          axi_arlen,
  input  logic [2:0]          axi_arsize,
  input  logic [1:0]          axi_arburst,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [ID_W-1:0]     axi_rid,
  output logic [DATA_W-1:0]   axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rlast,

  output logic                rd_valid,
  output logic [REQ_W-1:0]    rd_req,
  output logic [ID_W-1:0]     rd_next_id,
  output logic                rd_head_load,
  output logic                rd_err,
  output logic [1:0]          rd_resp,
  output logic [7:0]          rd_len,
  input  logic                rd_pop,

  output logic                wr_valid,
  output logic [REQ_W-1:0]    wr_req,
  output logic [ID_W-1:0]     wr_next_id,
  output logic                wr_head_load,
  output logic                wr_err,
  output logic [1:0]          wr_resp,
  output logic [DATA_W-1:0]   wr_data,
  input  logic                wr_pop,

  input  logic                r_push,
  input  logic [ID_W-1:0]     r_id,
  input  logic [1:0]          r_resp,
  input  logic                r_last,
  input  logic [DATA_W-1:0]   r_data,
  output logic                r_space,

  input  logic                b_push,
  input  logic [ID_W-1:0]     b_id,
  input  logic [1:0]          b_resp,
  output logic                b_space,

  output logic                rd_done,
  output logic [ID_W-1:0]     rd_done_id,
  output logic                wr_done,
  output logic [ID_W-1:0]     wr_done_id
);

  localparam int ADDR_PIN_W = ID_W + ADDR_W + 8 + 3 + 2;
  localparam int LINE_W = REQ_W - 1;
  localparam int READ_ENTRY_W = 8 + LINE_W + 2;
  localparam int WRITE_ENTRY_W = LINE_W + 2;
  localparam int ID_LSB = BANK_W + ROW_W + COL_W + 2;
  localparam int W_PIN_W = DATA_W + STRB_W + 1;
  localparam int W_ENTRY_W = DATA_W + 2;

  typedef struct packed {
    logic [2:0]        g;
    logic [ID_W-1:0]   id;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [COL_W-1:0]  col;
  } line_t;

  typedef struct packed {
    logic [7:0] len;
    line_t      line;
    logic       err;
    logic       decerr;
  } read_entry_t;

  typedef struct packed {
    line_t line;
    logic  err;
    logic  decerr;
  } write_entry_t;

  logic                    open_port;
  logic                    all_ready;
  logic                    link_at_transfer;

  logic [ADDR_PIN_W-1:0]   aw_captured;
  logic [ADDR_PIN_W-1:0]   ar_captured;
  logic [W_PIN_W-1:0]      w_captured;
  write_entry_t            aw_entry;
  read_entry_t             ar_entry;
  logic [W_ENTRY_W-1:0]    w_entry;
  logic                    aw_head_valid;
  logic                    ar_head_valid;
  logic                    w_head_valid;
  write_entry_t            aw_head;
  read_entry_t             ar_head;
  logic [W_ENTRY_W-1:0]    w_head;
  logic                    w_head_good;
  logic                    w_head_last;
  logic                    w_drop;
  logic                    w_bad;

  logic [ID_W+1:0]         b_payload;
  logic [ID_W+DATA_W+2:0]  r_payload;
  logic                    r_ready_q;
  logic                    r_prev_last;
  logic [ID_W-1:0]         r_prev_id;
  logic                    b_ready_q;
  logic                    b_prev_valid;
  logic [ID_W-1:0]         b_prev_id;

  function automatic read_entry_t decode_addr(input logic [ADDR_PIN_W-1:0] pins);
    read_entry_t           result;
    logic [ID_W-1:0]       id;
    logic [ADDR_W-35:0]    upper;
    logic [27:0]           line;
    // verilator lint_off UNUSEDSIGNAL
    logic [5:0]            offset;
    // verilator lint_on UNUSEDSIGNAL
    logic [7:0]            len;
    logic [2:0]            size;
    logic [1:0]            burst;
    logic                  in_range;
    logic                  format_ok;

    {id, upper, line, offset, len, size, burst} = pins;
    format_ok = len == 8'd0 && size == 3'd6 && burst != 2'b11;

    result.len = len;
    result.line.id = id;

    // with one pseudo-channel per partition every field moves down by the missing bit of g,
    // and the decoded range halves to 8 GiB
    if (PCS_PER_CHANNEL == 2) begin
      in_range = upper == '0;
      result.line.bank = line[13:8];
      result.line.row = line[27:14];
      result.line.col = line[7:3];
      result.line.g = line[2:0] ^ line[10:8];
    end else begin
      in_range = upper == '0 && !line[27];
      result.line.bank = line[12:7];
      result.line.row = line[26:13];
      result.line.col = line[6:2];
      result.line.g = {line[1:0] ^ line[9:8], 1'b0};
    end
    result.err = !(in_range && format_ok);
    result.decerr = !in_range;
    return result;
  endfunction

  // port open after reset and start-up, or while the link is down
  always_comb begin
    all_ready = 1'b1;
    for (int g = 0; g < PCS; g++) begin
      if (PCS_PER_CHANNEL == 2 || g % 2 == 0)
        all_ready = all_ready & pc_ready[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_port <= 1'b0;
    else
      open_port <= all_ready || !link_up;
  end

  // a request is marked for the error responder by the link state of its own transfer, because it
  // may reach the head of its queue only after the link is back
  always_ff @(posedge clk) begin
    if (!rst_n)
      link_at_transfer <= 1'b0;
    else
      link_at_transfer <= link_up;
  end

  // write address
  mcp_axi_in #(
    .PIN_W    (ADDR_PIN_W),
    .ENTRY_W  (WRITE_ENTRY_W),
    .NEXT_LSB (ID_LSB),
    .NEXT_W   (ID_W)
  ) u_aw_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open_port   (open_port),
    .pin_valid   (axi_awvalid),
    .pin_ready   (axi_awready),
    .pin_payload ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .captured    (aw_captured),
    .entry       (aw_entry),
    .head_valid  (aw_head_valid),
    .head        (aw_head),
    .next_slice  (wr_next_id),
    .head_load   (wr_head_load),
    .pop         (wr_pop)
  );

  // verilator lint_off UNUSEDSIGNAL
  read_entry_t             aw_decoded;
  // verilator lint_on UNUSEDSIGNAL
  read_entry_t             ar_decoded;

  assign aw_decoded = decode_addr(aw_captured);
  assign aw_entry = '{line: aw_decoded.line, err: aw_decoded.err || !link_at_transfer, decerr: aw_decoded.decerr};

  // write data
  mcp_axi_in #(
    .PIN_W   (W_PIN_W),
    .ENTRY_W (W_ENTRY_W)
  ) u_w_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open_port   (open_port),
    .pin_valid   (axi_wvalid),
    .pin_ready   (axi_wready),
    .pin_payload ({axi_wdata, axi_wstrb, axi_wlast}),
    .captured    (w_captured),
    .entry       (w_entry),
    .head_valid  (w_head_valid),
    .head        (w_head),
    // verilator lint_off PINCONNECTEMPTY
    .next_slice  (),
    .head_load   (),
    // verilator lint_on PINCONNECTEMPTY
    .pop         (w_drop || wr_pop)
  );

  assign w_entry = {w_captured[W_PIN_W-1 -: DATA_W], &w_captured[STRB_W:1], w_captured[0]};
  assign w_head_good = w_head[1];
  assign w_head_last = w_head[0];

  // write pairing
  // beats before WLAST are dropped as they come and mark the write bad, so a request
  // waits only for its last beat and B never comes ahead of WLAST.
  assign w_drop = aw_head_valid && w_head_valid && !w_head_last;
  assign wr_valid = aw_head_valid && w_head_valid && w_head_last;
  assign wr_req = {aw_head.line.g, 1'b1, aw_head.line.id, aw_head.line.bank, aw_head.line.row, aw_head.line.col};
  assign wr_err = aw_head.err || w_bad || !w_head_good;
  assign wr_resp = aw_head.decerr ? RESP_DECERR : RESP_SLVERR;
  assign wr_data = w_head[W_ENTRY_W-1 -: DATA_W];

  always_ff @(posedge clk) begin
    if (!rst_n || wr_pop)
      w_bad <= 1'b0;
    else if (w_drop)
      w_bad <= 1'b1;
  end

  // read address
  mcp_axi_in #(
    .PIN_W    (ADDR_PIN_W),
    .ENTRY_W  (READ_ENTRY_W),
    .NEXT_LSB (ID_LSB),
    .NEXT_W   (ID_W)
  ) u_ar_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .open_port   (open_port),
    .pin_valid   (axi_arvalid),
    .pin_ready   (axi_arready),
    .pin_payload ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .captured    (ar_captured),
    .entry       (ar_entry),
    .head_valid  (ar_head_valid),
    .head        (ar_head),
    .next_slice  (rd_next_id),
    .head_load   (rd_head_load),
    .pop         (rd_pop)
  );

  assign ar_decoded = decode_addr(ar_captured);
  assign ar_entry = '{len: ar_decoded.len, line: ar_decoded.line, err: ar_decoded.err || !link_at_transfer,
                      decerr: ar_decoded.decerr};
  assign rd_valid = ar_head_valid;
  assign rd_req = {ar_head.line.g, 1'b0, ar_head.line.id, ar_head.line.bank, ar_head.line.row, ar_head.line.col};
  assign rd_err = ar_head.err;
  assign rd_resp = ar_head.decerr ? RESP_DECERR : RESP_SLVERR;
  assign rd_len = ar_head.len;

  // read data
  mcp_axi_out #(
    .W (ID_W + DATA_W + 3)
  ) u_r_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (r_push),
    .push_data   ({r_id, r_resp, r_last, r_data}),
    .space       (r_space),
    .pin_valid   (axi_rvalid),
    .pin_payload (r_payload),
    .pin_ready   (axi_rready)
  );

  assign {axi_rid, axi_rresp, axi_rlast, axi_rdata} = r_payload;

  // write response
  mcp_axi_out #(
    .W (ID_W + 2)
  ) u_b_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (b_push),
    .push_data   ({b_id, b_resp}),
    .space       (b_space),
    .pin_valid   (axi_bvalid),
    .pin_payload (b_payload),
    .pin_ready   (axi_bready)
  );

  assign {axi_bid, axi_bresp} = b_payload;

  // completed transfers for the id tracker, one cycle late
  always_ff @(posedge clk) begin
    r_ready_q <= axi_rready;
    r_prev_id <= axi_rid;
    b_ready_q <= axi_bready;
    b_prev_id <= axi_bid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_prev_last <= 1'b0;
      b_prev_valid <= 1'b0;
    end else begin
      r_prev_last <= axi_rvalid && axi_rlast;
      b_prev_valid <= axi_bvalid;
    end
  end

  assign rd_done = r_ready_q && r_prev_last;
  assign rd_done_id = r_prev_id;
  assign wr_done = b_ready_q && b_prev_valid;
  assign wr_done_id = b_prev_id;

endmodule
