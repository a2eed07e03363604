package mcp_pkg;

  // sizing
`ifdef MCP_PCS_PER_CHANNEL
  parameter int PCS_PER_CHANNEL = `MCP_PCS_PER_CHANNEL;
`else
  parameter int PCS_PER_CHANNEL = 2;
`endif
  localparam int CHANNELS = 4;
  localparam int PCS = 8;

  // axi
  localparam int ID_W = 8;
  localparam int ADDR_W = 40;
  localparam int DATA_W = 512;
  localparam int STRB_W = 64;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // line address fields
  localparam int COL_W = 5;
  localparam int BANK_W = 6;
  localparam int ROW_W = 14;
  localparam int BANKS = 64;

  // request on the chains: {g, write, id, bank, row, col}
  localparam int REQ_W = 3 + 1 + ID_W + BANK_W + ROW_W + COL_W;

  typedef struct packed {
    logic [2:0]        g;
    logic              write;
    logic [ID_W-1:0]   id;
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [COL_W-1:0]  col;
  } req_t;

  // flits
  localparam int FLIT_W = 512;
  localparam int SLOT_W = 24;
  localparam int SIDE_SLOTS = 4;
  localparam int FIELD_W = 320;
  localparam int FIELD_DATA_W = 318;

  localparam logic [2:0] OP_ACT = 3'd0;
  localparam logic [2:0] OP_RD = 3'd1;
  localparam logic [2:0] OP_WR = 3'd2;
  localparam logic [2:0] OP_PRE = 3'd3;
  localparam logic [2:0] OP_PREA = 3'd4;
  localparam logic [2:0] OP_REFPB = 3'd5;
  localparam logic [2:0] OP_WBCLR = 3'd6;

  typedef struct packed {
    logic              valid;
    logic [2:0]        op;
    logic [BANK_W-1:0] bank;
    logic [13:0]       operand;
  } cmd_t;

  // window, slots, write store, chiplet write buffer
  localparam int WINDOW_ENTRIES = 48;
  localparam int READ_SLOTS = 64;
  localparam int WSTORE_LINES = 32;
  localparam int CBUF_ENTRIES = 32;
  localparam int RSP_CREDITS = 2;

  // device timing set, core cycles at device arrival
  localparam int T_RCD = 14;
  localparam int T_RP = 14;
  localparam int T_RAS = 28;
  localparam int T_RC = 42;
  localparam int T_RRD_S = 2;
  localparam int T_RRD_L = 4;
  localparam int T_FAW = 26;
  localparam int T_CCD_S = 4;
  localparam int T_CCD_L = 6;
  localparam int T_RTP = 4;
  localparam int T_WL = 2;
  localparam int T_BURST = 4;
  localparam int T_WR = 12;
  localparam int T_WTR = 1;
  localparam int T_RTW = 6;
  localparam int T_RFCPB = 188;
  localparam int T_REFIPB = 60;

  // ring
  localparam logic [7:0] REG_STATION_ID = 8'h00;
  localparam logic [7:0] REG_LINK_LATENCY = 8'h01;
  localparam logic [7:0] REG_RD_RETURN = 8'h02;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h03;
  localparam logic [7:0] REG_MBIST_STATUS = 8'h04;
  localparam logic [15:0] LINK_LATENCY_RESET = 16'd24;
  localparam logic [15:0] RD_RETURN_RESET = 16'd56;

endpackage
