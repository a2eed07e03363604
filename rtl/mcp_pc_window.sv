module mcp_pc_window
  import mcp_pkg::*;
#(
  parameter int AGE_TICKS = 3,
  parameter int WRITE_HIGH = 4,
  parameter int WRITE_BATCH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              ins_valid,
  input  logic              ins_write,
  input  logic [BANK_W-1:0] ins_bank,
  input  logic [ROW_W-1:0]  ins_row,
  input  logic [COL_W-1:0]  ins_col,
  input  logic [5:0]        ins_tag,
  input  logic [4:0]        ins_wline,
  input  logic              ins_picked,
  output logic [BANK_W-1:0] new_bank,
  input  logic              new_open,

  input  logic              wsent_valid,
  input  logic [4:0]        wsent_wline,
  input  logic [4:0]        wsent_cidx,

  input  logic              issued_valid,
  input  logic [2:0]        issued_op,
  input  logic [BANK_W-1:0] issued_bank,
  input  logic [ROW_W-1:0]  issued_row,
  input  logic [COL_W-1:0]  issued_col,
  output logic              hits_left,

  input  logic [3:0]        act_hint,
  input  logic [3:0]        rd_hint,
  input  logic [3:0]        wr_hint,
  input  logic              act_busy,
  input  logic              column_busy,
  input  logic              age_tick,

  output logic              candidate_valid,
  output logic [BANK_W-1:0] candidate_bank,
  output logic [1:0]        candidate_kind,
  input  logic              candidate_picked,

  output logic              read_write,
  output logic [ROW_W-1:0]  read_row,
  output logic [COL_W-1:0]  read_col,
  output logic [5:0]        read_tag,
  output logic [4:0]        read_cidx,
  output logic              read_wready,
  output logic              read_aged,
  output logic              read_oldest,
  output logic              read_blocked,

  input  logic              result_valid,
  input  logic              result_open,
  input  logic              result_row_hit,
  input  logic              result_done,
  input  logic [3:0]        result_sleep,
  input  logic              sleep_valid,
  input  logic [3:0]        sleep_value,

  output logic              aged_block,
  output logic [BANK_W-1:0] aged_bank,

  input  logic              drain_en,
  output logic              drain_valid,

  output logic              freed,
  output logic              live_any
);

  localparam int N = WINDOW_ENTRIES;

  localparam logic [1:0] ST_UNKNOWN = 2'd0;
  localparam logic [1:0] ST_CLOSED = 2'd1;
  localparam logic [1:0] ST_HIT = 2'd2;
  localparam logic [1:0] ST_CONFLICT = 2'd3;

  localparam logic [1:0] KIND_ACT = 2'd1;
  localparam logic [1:0] KIND_COLUMN = 2'd2;

  function automatic logic [N-1:0] prefix_or(input logic [N-1:0] v);
    logic [N-1:0] p;
    p = v;
    for (int s = 1; s < N; s = s * 2) begin
      p = p | (p << s);
    end
    return p;
  endfunction

  function automatic logic [N-1:0] first_one(input logic [N-1:0] v);
    return v & ~(prefix_or(v) << 1);
  endfunction

  function automatic logic [3:0] count(input logic [7:0] v);
    logic [3:0] c;
    c = '0;
    for (int e = 0; e < 8; e++) begin
      c = c + 4'(v[e]);
    end
    return c;
  endfunction

  // entry payload, written only at insert or shift
  logic              entry_write [N];
  logic [BANK_W-1:0] entry_bank [N];
  logic [ROW_W-1:0]  entry_row [N];
  logic [COL_W-1:0]  entry_col [N];
  logic [5:0]        entry_tag [N];

  // entry flags
  logic [N-1:0]      valid;
  logic [N-1:0]      done;
  logic [N-1:0]      blocked;
  logic [N-1:0]      wready;
  logic [N-1:0]      in_read;
  logic [N-1:0]      in_check;
  logic [N-1:0]      in_post;
  logic [1:0]        state [N];
  logic [1:0]        age [N];
  logic [3:0]        sleep [N];

  logic [N-1:0]      live;
  logic [N-1:0]      is_write;
  logic [N-1:0]      is_hit;
  logic [N-1:0]      aged;
  logic [N-1:0]      bank_match;
  logic [N-1:0]      row_match;
  logic [N-1:0]      line_match;
  logic [N-1:0]      new_row_match;
  logic [N-1:0]      new_line_match;
  logic [N-1:0]      new_hit_match;
  logic [N-1:0]      wsent_match;
  logic [N-1:0]      new_slot;
  logic [N-1:0]      shift;
  logic [N-1:0]      unblock;
  logic [N-1:0]      oldest;

  logic              issued_act;
  logic              issued_close;
  logic              issued_prea;
  logic              issued_column;
  logic              new_blocked;
  logic              new_wsent;
  logic [1:0]        new_state;

  // insert register: the request is compared and written one cycle after it arrives, while the pick
  // may already take it straight from the inputs
  logic              new_valid;
  logic              new_picked;
  logic              new_write;
  logic [ROW_W-1:0]  new_row;
  logic [COL_W-1:0]  new_col;
  logic [5:0]        new_reference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_picked <= 1'b0;
    end else begin
      new_valid <= ins_valid;
      new_picked <= ins_picked;
    end
  end

  always_ff @(posedge clk) begin
    new_write <= ins_write;
    new_bank <= ins_bank;
    new_row <= ins_row;
    new_col <= ins_col;
    new_reference <= ins_write ? {1'b0, ins_wline} : ins_tag;
  end

  assign live = valid & ~done;
  assign live_any = |live || new_valid;
  assign oldest = first_one(live);

  assign issued_act = issued_valid && issued_op == OP_ACT;
  assign issued_close = issued_valid && (issued_op == OP_PRE || issued_op == OP_REFPB);
  assign issued_prea = issued_valid && issued_op == OP_PREA;
  assign issued_column = issued_valid && (issued_op == OP_RD || issued_op == OP_WR);

  // per-entry compares
  always_comb begin
    for (int e = 0; e < N; e++) begin
      is_write[e] = entry_write[e];
      is_hit[e] = state[e] == ST_HIT;
      aged[e] = age[e] == 2'(AGE_TICKS);
      bank_match[e] = entry_bank[e] == issued_bank;
      row_match[e] = entry_row[e] == issued_row;
      line_match[e] = bank_match[e] && row_match[e] && entry_col[e] == issued_col;
      new_row_match[e] = live[e] && entry_bank[e] == new_bank && entry_row[e] == new_row;
      new_line_match[e] = new_row_match[e] && entry_col[e] == new_col;
      new_hit_match[e] = new_row_match[e] && is_hit[e];
      wsent_match[e] = wsent_valid && live[e] && entry_write[e] && !wready[e] && entry_tag[e][4:0] == wsent_wline;
    end
  end

  assign hits_left = |(live & bank_match & is_hit);

  // a column command lets the oldest waiting request to its line go next. The match is registered
  // first and the oldest is released a cycle later, to keep the row compare off the release path.
  logic [N-1:0] line_hit;

  assign unblock = first_one(line_hit & live & blocked);

  // insert slot and initial state
  assign new_slot = new_valid ? first_one(~valid) : '0;
  assign new_blocked = |new_line_match;
  assign new_wsent = wsent_valid && new_write && wsent_wline == new_reference[4:0];

  always_comb begin
    if (issued_prea) begin
      new_state = ST_CLOSED;
    end else if (issued_act && issued_bank == new_bank) begin
      new_state = issued_row == new_row ? ST_HIT : ST_CONFLICT;
    end else if (issued_close && issued_bank == new_bank) begin
      new_state = ST_CLOSED;
    end else if (!new_open) begin
      new_state = ST_CLOSED;
    end else if (|new_hit_match) begin
      new_state = ST_HIT;
    end else begin
      new_state = ST_UNKNOWN;
    end
  end

  // chiplet buffer entry of each write-store line, filled by wsent
  logic [4:0] cidx_table [WSTORE_LINES];

  always_ff @(posedge clk) begin
    if (wsent_valid) begin
      cidx_table[wsent_wline] <= wsent_cidx;
    end
  end

  // reads and writes are served in batches. A RD fits only one cycle in eight and a WR closes the
  // next RD slot for tWTR, so alternating single reads and writes would leave no margin.
  localparam int GROUPS = N / 8;

  logic [N-1:0] read_ready;
  logic [N-1:0] write_ready;
  logic [3:0]   read_group [GROUPS];
  logic [3:0]   write_group [GROUPS];
  logic [5:0]   read_count;
  logic [5:0]   write_count;
  logic         write_mode;
  logic [3:0]   batch;
  logic         read_turn;
  logic         write_turn;

  assign read_ready = live & ~blocked & is_hit & ~is_write;
  assign write_ready = live & ~blocked & is_hit & is_write & wready;

  // the counts are summed over two cycles, in groups of eight entries first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < GROUPS; i++) begin
        read_group[i] <= '0;
        write_group[i] <= '0;
      end
    end else begin
      for (int i = 0; i < GROUPS; i++) begin
        read_group[i] <= count(read_ready[8*i +: 8]);
        write_group[i] <= count(write_ready[8*i +: 8]);
      end
    end
  end

  always_comb begin
    read_count = '0;
    write_count = '0;
    for (int i = 0; i < GROUPS; i++) begin
      read_count = read_count + 6'(read_group[i]);
      write_count = write_count + 6'(write_group[i]);
    end
  end

  // an aged oldest row hit turns the batch to its own direction, so that it never waits for a stream
  // of the other direction to end
  logic aged_read;
  logic aged_write;

  assign aged_read = |(aged_oldest & read_ready);
  assign aged_write = |(aged_oldest & write_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
      batch <= '0;
    end else begin
      if (!write_mode) begin
        if (write_count >= 6'(WRITE_HIGH) || read_count == '0 && write_count != '0 || aged_write) begin
          write_mode <= 1'b1;
          batch <= '0;
        end
      end else begin
        if (issued_valid && issued_op == OP_WR && batch != '1) begin
          batch <= batch + 1'b1;
        end
        if (write_count == '0 || batch >= 4'(WRITE_BATCH) && read_count != '0 || aged_read) begin
          write_mode <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_turn <= 1'b1;
      write_turn <= 1'b1;
    end else begin
      read_turn <= !write_mode || write_count == '0;
      write_turn <= write_mode || read_count == '0;
    end
  end

  // candidate classes, registered one cycle ahead from the states after this cycle's broadcast
  logic [N-1:0] ready_probe;
  logic [N-1:0] ready_act;
  logic [N-1:0] ready_col;
  logic [N-1:0] ready_conflict;
  logic [N-1:0] aged_oldest;
  logic [N-1:0] class_probe;
  logic [N-1:0] class_col;
  logic [N-1:0] class_act;
  logic [N-1:0] class_aged;
  logic [N-1:0] pick_probe;
  logic [N-1:0] pick_col;
  logic [N-1:0] pick_act;
  logic [N-1:0] pick;

  // the aged oldest entry takes its column command in either turn. Its flag is the registered one of
  // the last cycle, so the exemption adds no depth to the class path.
  function automatic logic [3:0] classes(input logic [1:0] st, input logic write, input logic wr_ok,
                                         input logic [1:0] group, input logic exempt);
    classes[0] = st == ST_UNKNOWN;
    classes[1] = st == ST_CLOSED && act_hint[group];
    if (write) begin
      classes[2] = st == ST_HIT && wr_ok && (write_turn || exempt) && wr_hint[group];
    end else begin
      classes[2] = st == ST_HIT && (read_turn || exempt) && rd_hint[group];
    end
    classes[3] = st == ST_CONFLICT;
  endfunction

  // the ready flags already leave out entries in the check and sleep stages, and the entry picked
  // in the last cycle is taken out here
  assign class_probe = ready_probe & ~in_read;
  assign class_act = act_busy ? '0 : ready_act & ~in_read;
  assign class_col = column_busy ? '0 : ready_col & ~in_read;
  assign class_aged = aged_oldest & (class_probe | class_col | class_act | ready_conflict & ~in_read);
  assign pick_probe = first_one(class_probe);
  assign pick_col = first_one(class_col);
  assign pick_act = first_one(class_act);

  // each class has its own bank mux so that the class priority acts on six bits only
  function automatic logic [BANK_W-1:0] bank_of(input logic [N-1:0] onehot);
    logic [BANK_W-1:0] b;
    b = '0;
    for (int e = 0; e < N; e++) begin
      b = b | ({BANK_W{onehot[e]}} & entry_bank[e]);
    end
    return b;
  endfunction

  logic any_aged;
  logic any_probe;
  logic any_col;
  logic any_act;

  assign any_aged = |class_aged;
  assign any_probe = |class_probe;
  assign any_col = |class_col;
  assign any_act = |class_act;
  assign candidate_valid = any_aged || any_probe || any_col || any_act;

  always_comb begin
    candidate_kind = '0;
    if (any_aged) begin
      pick = class_aged;
      candidate_bank = bank_of(class_aged);
      if (|(class_aged & class_act)) begin
        candidate_kind = KIND_ACT;
      end else if (|(class_aged & class_col)) begin
        candidate_kind = KIND_COLUMN;
      end
    end else if (any_probe) begin
      pick = pick_probe;
      candidate_bank = bank_of(pick_probe);
    end else if (any_col) begin
      pick = pick_col;
      candidate_bank = bank_of(pick_col);
      candidate_kind = KIND_COLUMN;
    end else begin
      pick = pick_act;
      candidate_bank = bank_of(pick_act);
      candidate_kind = KIND_ACT;
    end
  end

  // drain in arrival order through the read stage
  logic [N-1:0] drain_pick;

  assign drain_pick = drain_en ? oldest : '0;
  assign drain_valid = |drain_pick;

  // read stage: fields of the entry picked in the previous cycle, or of the request picked on arrival,
  // which is still in the insert register
  always_comb begin
    read_write = 1'b0;
    read_row = '0;
    read_col = '0;
    read_tag = '0;
    read_wready = 1'b0;
    read_blocked = 1'b0;
    read_oldest = 1'b0;
    read_aged = 1'b0;
    for (int e = 0; e < N; e++) begin
      read_write = read_write | (in_read[e] & entry_write[e]);
      read_row = read_row | ({ROW_W{in_read[e]}} & entry_row[e]);
      read_col = read_col | ({COL_W{in_read[e]}} & entry_col[e]);
      read_tag = read_tag | ({6{in_read[e]}} & entry_tag[e]);
      read_wready = read_wready | (in_read[e] & wready[e]);
      read_blocked = read_blocked | (in_read[e] & blocked[e]);
      read_oldest = read_oldest | (in_read[e] & oldest[e]);
      read_aged = read_aged | (in_read[e] & oldest[e] & aged[e]);
    end
    if (new_picked) begin
      read_write = new_write;
      read_row = new_row;
      read_col = new_col;
      read_tag = new_reference;
      read_blocked = new_blocked;
    end
  end

  assign read_cidx = cidx_table[read_tag[4:0]];

  // aged request holds back younger column commands to its bank
  logic [BANK_W-1:0] oldest_bank;

  always_comb begin
    oldest_bank = '0;
    for (int e = 0; e < N; e++) begin
      oldest_bank = oldest_bank | ({BANK_W{oldest[e]}} & entry_bank[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_block <= 1'b0;
      aged_bank <= '0;
    end else begin
      aged_block <= |(oldest & aged & ~is_hit);
      aged_bank <= oldest_bank;
    end
  end

  // compaction, one finished entry per cycle
  assign shift = prefix_or(valid & done);
  assign freed = |(valid & done);

  // flag update before the shift
  logic [1:0] state_bc [N];
  logic [N:0] next_valid;
  logic [N:0] next_done;
  logic [N:0] next_blocked;
  logic [N:0] next_wready;
  logic [N:0] next_in_read;
  logic [N:0] next_in_check;
  logic [N:0] next_in_post;
  logic [1:0] next_state [N+1];
  logic [1:0] next_age [N+1];
  logic [3:0] next_sleep [N+1];
  logic       next_sleeping;
  logic       next_free;
  logic [N:0] next_ready_probe;
  logic [N:0] next_ready_act;
  logic [N:0] next_ready_col;
  logic [N:0] next_ready_conflict;
  logic [N:0] next_line_hit;
  logic [N:0] next_aged_oldest;
  logic [3:0] ready_classes;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      next_valid[e] = valid[e];
      next_done[e] = done[e] | (in_check[e] & result_valid & result_done) | drain_pick[e];
      next_blocked[e] = blocked[e] & ~unblock[e];
      next_wready[e] = wready[e] | wsent_match[e];
      next_in_read[e] = candidate_picked & pick[e] | drain_pick[e];
      next_in_check[e] = in_read[e];
      next_in_post[e] = in_check[e];

      state_bc[e] = state[e];
      if (issued_prea) begin
        state_bc[e] = ST_CLOSED;
      end else if (issued_act && bank_match[e]) begin
        state_bc[e] = row_match[e] ? ST_HIT : ST_CONFLICT;
      end else if (issued_close && bank_match[e]) begin
        state_bc[e] = ST_CLOSED;
      end
      next_state[e] = state_bc[e];
      if (in_check[e] && result_valid) begin
        if (!result_open) begin
          next_state[e] = ST_CLOSED;
        end else if (result_row_hit) begin
          next_state[e] = ST_HIT;
        end else begin
          next_state[e] = ST_CONFLICT;
        end
      end

      next_line_hit[e] = issued_column && line_match[e] && live[e] && blocked[e];
      next_aged_oldest[e] = oldest[e] && aged[e];

      next_sleeping = sleep[e] > 4'd1 || in_post[e] && sleep_valid && sleep_value != '0;
      next_free = live[e] && !next_blocked[e] && !in_read[e] && !in_check[e] && !next_sleeping;
      ready_classes = classes(state_bc[e], entry_write[e], next_wready[e], entry_bank[e][5:4], aged_oldest[e]);
      next_ready_probe[e] = next_free && ready_classes[0];
      next_ready_act[e] = next_free && ready_classes[1];
      next_ready_col[e] = next_free && ready_classes[2];
      next_ready_conflict[e] = next_free && ready_classes[3];

      next_age[e] = age[e];
      if (age_tick && !aged[e]) begin
        next_age[e] = age[e] + 2'd1;
      end

      next_sleep[e] = sleep[e];
      if (in_post[e] && sleep_valid) begin
        next_sleep[e] = sleep_value;
      end else if (in_check[e] && result_valid && result_sleep != '0) begin
        next_sleep[e] = result_sleep;
      end else if (sleep[e] != '0) begin
        next_sleep[e] = sleep[e] - 4'd1;
      end


      if (new_slot[e]) begin
        next_valid[e] = 1'b1;
        next_done[e] = 1'b0;
        next_blocked[e] = new_blocked;
        next_wready[e] = new_wsent;
        next_in_read[e] = 1'b0;
        next_in_check[e] = new_picked;
        next_in_post[e] = 1'b0;
        next_state[e] = new_state;
        next_age[e] = '0;
        next_sleep[e] = '0;
        next_line_hit[e] = 1'b0;
        next_aged_oldest[e] = 1'b0;
        ready_classes = classes(new_state, new_write, new_wsent, new_bank[5:4], 1'b0);
        next_ready_probe[e] = !new_blocked && !new_picked && ready_classes[0];
        next_ready_act[e] = !new_blocked && !new_picked && ready_classes[1];
        next_ready_col[e] = !new_blocked && !new_picked && ready_classes[2];
        next_ready_conflict[e] = !new_blocked && !new_picked && ready_classes[3];
      end
    end

    next_valid[N] = 1'b0;
    next_done[N] = 1'b0;
    next_blocked[N] = 1'b0;
    next_wready[N] = 1'b0;
    next_in_read[N] = 1'b0;
    next_in_check[N] = 1'b0;
    next_in_post[N] = 1'b0;
    next_state[N] = ST_UNKNOWN;
    next_age[N] = '0;
    next_sleep[N] = '0;
    next_line_hit[N] = 1'b0;
    next_aged_oldest[N] = 1'b0;
    next_ready_probe[N] = 1'b0;
    next_ready_act[N] = 1'b0;
    next_ready_col[N] = 1'b0;
    next_ready_conflict[N] = 1'b0;
  end

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      done <= '0;
      blocked <= '0;
      wready <= '0;
      in_read <= '0;
      in_check <= '0;
      in_post <= '0;
      ready_probe <= '0;
      ready_act <= '0;
      ready_col <= '0;
      ready_conflict <= '0;
      line_hit <= '0;
      aged_oldest <= '0;
      for (int e = 0; e < N; e++) begin
        state[e] <= ST_UNKNOWN;
        age[e] <= '0;
        sleep[e] <= '0;
      end
    end else begin
      for (int e = 0; e < N; e++) begin
        if (shift[e]) begin
          valid[e] <= next_valid[e+1];
          done[e] <= next_done[e+1];
          blocked[e] <= next_blocked[e+1];
          wready[e] <= next_wready[e+1];
          in_read[e] <= next_in_read[e+1];
          in_check[e] <= next_in_check[e+1];
          in_post[e] <= next_in_post[e+1];
          ready_probe[e] <= next_ready_probe[e+1];
          ready_act[e] <= next_ready_act[e+1];
          ready_col[e] <= next_ready_col[e+1];
          ready_conflict[e] <= next_ready_conflict[e+1];
          line_hit[e] <= next_line_hit[e+1];
          aged_oldest[e] <= next_aged_oldest[e+1];
          state[e] <= next_state[e+1];
          age[e] <= next_age[e+1];
          sleep[e] <= next_sleep[e+1];
        end else begin
          valid[e] <= next_valid[e];
          done[e] <= next_done[e];
          blocked[e] <= next_blocked[e];
          wready[e] <= next_wready[e];
          in_read[e] <= next_in_read[e];
          in_check[e] <= next_in_check[e];
          in_post[e] <= next_in_post[e];
          ready_probe[e] <= next_ready_probe[e];
          ready_act[e] <= next_ready_act[e];
          ready_col[e] <= next_ready_col[e];
          ready_conflict[e] <= next_ready_conflict[e];
          line_hit[e] <= next_line_hit[e];
          aged_oldest[e] <= next_aged_oldest[e];
          state[e] <= next_state[e];
          age[e] <= next_age[e];
          sleep[e] <= next_sleep[e];
        end
      end
    end
  end

  // payload, one clock gate per entry
  localparam int PAYLOAD_W = 1 + BANK_W + ROW_W + COL_W + 6;

  logic [PAYLOAD_W-1:0] payload [N];
  logic [PAYLOAD_W-1:0] new_payload;

  assign new_payload = {new_write, new_bank, new_row, new_col, new_reference};

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic                 gclk;
    logic                 load;
    logic [PAYLOAD_W-1:0] payload_next;
    logic [PAYLOAD_W-1:0] stored;

    if (e + 1 < N) begin : g_shift
      always_comb begin
        if (shift[e]) begin
          payload_next = new_slot[e+1] ? new_payload : payload[e+1];
        end else begin
          payload_next = new_payload;
        end
      end
    end else begin : g_last
      assign payload_next = new_payload;
    end

    assign load = new_slot[e] | (shift[e] & valid[e]);

    mcp_icg u_icg (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= payload_next;
    end

    assign payload[e] = stored;
    assign {entry_write[e], entry_bank[e], entry_row[e], entry_col[e], entry_tag[e]} = stored;
  end

`ifndef SYNTHESIS
  // the checks start once an edge has seen rst_n low. from a random start the reset stages
  // clear only at the first clock edge, because rst_n has no falling edge at time zero.
  // a scan shift scrambles the state, so they stop while scan_en is high and start again at the next reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en !== 1'b0)
      reset_seen <= 1'b0;
    else if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  insert_into_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) new_valid |-> !valid[N-1]);
  picked_on_arrival : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) new_picked |-> new_valid && in_read == '0);
  window_contiguous : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) ((valid + 1'b1) & valid) == '0);
`endif

endmodule
