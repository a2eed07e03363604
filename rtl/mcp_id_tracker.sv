module mcp_id_tracker
  import mcp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [ID_W-1:0] rd_head_id,
  input  logic [ID_W-1:0] rd_next_id,
  input  logic            rd_head_load,
  output logic            rd_check_free,
  output logic            rd_check_full,
  output logic [3:0]      rd_check_dest,
  input  logic            rd_inc,
  input  logic [ID_W-1:0] rd_inc_id,
  input  logic [3:0]      rd_inc_dest,
  input  logic            rd_dec,
  input  logic [ID_W-1:0] rd_dec_id,
  output logic            rd_zero,
  output logic [ID_W-1:0] rd_zero_id,
  input  logic [ID_W-1:0] rd_lookup_id [2],
  output logic            rd_lookup_hop [2],

  input  logic [ID_W-1:0] wr_head_id,
  input  logic [ID_W-1:0] wr_next_id,
  input  logic            wr_head_load,
  output logic            wr_check_free,
  output logic            wr_check_full,
  output logic [3:0]      wr_check_dest,
  input  logic            wr_inc,
  input  logic [ID_W-1:0] wr_inc_id,
  input  logic [3:0]      wr_inc_dest,
  input  logic            wr_dec,
  input  logic [ID_W-1:0] wr_dec_id,
  output logic            wr_zero,
  output logic [ID_W-1:0] wr_zero_id,
  input  logic [ID_W-1:0] wr_lookup_id [2],
  output logic            wr_lookup_hop [2]
);

  logic [1:0] rd_lookup_chan [2];
  logic [1:0] wr_lookup_chan [2];

  mcp_id_table u_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_id     (rd_head_id),
    .next_id     (rd_next_id),
    .head_load   (rd_head_load),
    .check_free  (rd_check_free),
    .check_full  (rd_check_full),
    .check_dest  (rd_check_dest),
    .inc         (rd_inc),
    .inc_id      (rd_inc_id),
    .inc_dest    (rd_inc_dest),
    .dec         (rd_dec),
    .dec_id      (rd_dec_id),
    .zero        (rd_zero),
    .zero_id     (rd_zero_id),
    .lookup_id   (rd_lookup_id),
    .lookup_chan (rd_lookup_chan)
  );

  mcp_id_table u_write (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_id     (wr_head_id),
    .next_id     (wr_next_id),
    .head_load   (wr_head_load),
    .check_free  (wr_check_free),
    .check_full  (wr_check_full),
    .check_dest  (wr_check_dest),
    .inc         (wr_inc),
    .inc_id      (wr_inc_id),
    .inc_dest    (wr_inc_dest),
    .dec         (wr_dec),
    .dec_id      (wr_dec_id),
    .zero        (wr_zero),
    .zero_id     (wr_zero_id),
    .lookup_id   (wr_lookup_id),
    .lookup_chan (wr_lookup_chan)
  );

  // lookup 0 serves the west chain end (channels 0 and 1) and lookup 1 the east one
  // (channels 2 and 3). channels 0 and 3 sit one hop out.
  assign rd_lookup_hop[0] = rd_lookup_chan[0] == 2'd0;
  assign rd_lookup_hop[1] = rd_lookup_chan[1] == 2'd3;
  assign wr_lookup_hop[0] = wr_lookup_chan[0] == 2'd0;
  assign wr_lookup_hop[1] = wr_lookup_chan[1] == 2'd3;

endmodule
