const
  PCS: 2;
  IDS: 2;
  LINES: 3;
  WIN: 2;
  RSLOTS: 2;
  WSTORE: 1;
  CBUF: 1;
  REQS: 3;
  EVENTS: 0;
  UNITS: 3;
  FUNITS: 2;
  BURST: 2;
  RR_DEFAULT: 3;
  RR_SET: 4;
  RRMAX: 4;
  STARTUP: 5;
  CREDITS: 1;
  CEBUF: 2;
  ERRQ: 2;
  BAD_BEATS: 2;
  BACKPRESSURE: false;
  READS: true;
  LIVE: true;

  -- review rules, each can be cleared to replay its failing case
  FIX_SLOT_AT_INSERT: true;
  FIX_FIELD_FLAGS: true;
  FIX_PHASE_KEEP: true;
  FIX_AGE: true;
  FIX_RELOAD: true;
  FIX_ENTRY_FREE: true;
  FIX_B_AT_ARRIVAL: true;

type
  pc_t: 0..PCS-1;
  dest_t: 0..PCS;
  id_t: 0..IDS-1;
  line_t: 0..LINES-1;
  row_t: 0..1;
  rq_t: 0..REQS-1;
  rqn_t: 0..REQS;
  val_t: 0..REQS;
  widx_t: 0..WIN-1;
  wcnt_t: 0..WIN;
  scnt_t: 0..RSLOTS;
  cidx_t: 0..CBUF-1;
  unit_t: 0..UNITS;
  burst_t: 0..BURST;
  rr_t: 0..RRMAX;
  sup_t: 0..STARTUP+2;
  cred_t: 0..CREDITS;
  phase_t: 0..PCS-1;
  resp_t: enum { OKAY, SLVERR };
  op_t: enum { NOP, ACT, RD, WR, PRE, PREA, WBCLR };

  entry_t: record
    write: boolean;
    id: id_t;
    line: line_t;
    rq: rq_t;
    sent: boolean;
    cidx: cidx_t;
  end;

  slot_state_t: enum { RESERVED, ISSUED, FILLED };
  slot_t: record
    state: slot_state_t;
    id: id_t;
    rq: rq_t;
    due: rr_t;
    resp: resp_t;
    data: val_t;
  end;

  bord_state_t: enum { QUEUED, FLIGHT, DONE };
  bord_t: record
    state: bord_state_t;
    id: id_t;
    rq: rq_t;
    due: rr_t;
    resp: resp_t;
  end;

  cmd_t: record
    valid: boolean;
    stale: boolean;
    op: op_t;
    row: row_t;
    line: line_t;
    cidx: cidx_t;
    data: val_t;
  end;

  unit_rec_t: record
    valid: boolean;
    data: val_t;
  end;

  field_t: record
    valid: boolean;
    next: boolean;
    owner: pc_t;
    units: array [0..FUNITS-1] of unit_rec_t;
  end;

  rx_t: record
    valid: boolean;
    stale: boolean;
    pc: pc_t;
    data: val_t;
  end;

  rbeat_t: record
    valid: boolean;
    id: id_t;
    rq: rq_t;
    resp: resp_t;
    data: val_t;
    last: boolean;
    src: pc_t;
  end;

  bresp_t: record
    valid: boolean;
    id: id_t;
    rq: rq_t;
    resp: resp_t;
    src: pc_t;
  end;

  err_t: record
    write: boolean;
    id: id_t;
    rq: rq_t;
    beats: 0..BAD_BEATS;
  end;

  dent_state_t: enum { DFREE, DFILL, DFULL, DDRAIN };
  dent_t: record
    state: dent_state_t;
    units: unit_t;
    data: val_t;
    due: burst_t;
  end;

  cent_state_t: enum { CFREE, CHELD, CDRAIN };

  req_rec_t: record
    good: boolean;
    rq: rq_t;
    line: line_t;
    beats: 0..BAD_BEATS;
    expect: array [val_t] of boolean;
  end;

var
  -- top
  phase: phase_t;
  link: boolean;
  tracker_count: array [boolean] of array [id_t] of rqn_t;
  tracker_dest: array [boolean] of array [id_t] of dest_t;
  errq: array [0..ERRQ-1] of err_t;
  errq_n: 0..ERRQ;
  rbuf: array [0..CEBUF-1] of rbeat_t;
  rbuf_n: 0..CEBUF;
  bbuf: array [0..CEBUF-1] of bresp_t;
  bbuf_n: 0..CEBUF;
  rr_ring: rr_t;

  -- partitions and pseudo-channels
  rr_core: array [pc_t] of rr_t;
  sup: array [pc_t] of sup_t;
  win: array [pc_t] of array [widx_t] of entry_t;
  win_n: array [pc_t] of wcnt_t;
  aged: array [pc_t] of boolean;
  open: array [pc_t] of boolean;
  open_row: array [pc_t] of row_t;
  slots: array [pc_t] of array [0..RSLOTS-1] of slot_t;
  slots_n: array [pc_t] of scnt_t;
  bord: array [pc_t] of array [widx_t] of bord_t;
  bord_n: array [pc_t] of wcnt_t;
  unsent: array [pc_t] of 0..WSTORE;
  launch_units: array [pc_t] of unit_t;
  fill: array [pc_t] of cidx_t;
  cent: array [pc_t] of array [cidx_t] of cent_state_t;
  cent_due: array [pc_t] of array [cidx_t] of burst_t;
  rcredit: array [pc_t] of cred_t;
  bcredit: array [pc_t] of cred_t;
  rchain: array [pc_t] of rbeat_t;
  bchain: array [pc_t] of bresp_t;

  -- link and device
  tx: array [pc_t] of cmd_t;
  txf: field_t;
  rx: array [0..RRMAX-1] of rx_t;
  dphase: phase_t;
  dopen: array [pc_t] of boolean;
  drow: array [pc_t] of row_t;
  dent: array [pc_t] of array [cidx_t] of dent_t;
  dfill: array [pc_t] of cidx_t;
  doff: array [pc_t] of unit_t;
  mem: array [line_t] of val_t;

  -- home agent
  sent_n: rqn_t;
  events: 0..EVENTS;
  hreads: array [id_t] of array [rq_t] of req_rec_t;
  hreads_n: array [id_t] of rqn_t;
  hwrites: array [id_t] of array [rq_t] of req_rec_t;
  hwrites_n: array [id_t] of rqn_t;
  known: array [line_t] of val_t;
  known_ok: array [line_t] of boolean;

-- pseudo-channel 0 sits in the far partition and pseudo-channel 1 in the
-- near one. lines 0 and 1 share the bank of pseudo-channel 0 in rows 0 and 1,
-- and line 2 belongs to pseudo-channel 1.
function pc_of(l: line_t): pc_t;
begin
  if l = 2 then return 1; end;
  return 0;
end;

function row_of(l: line_t): row_t;
begin
  if l = 1 then return 1; end;
  return 0;
end;

function value_of(rq: rq_t): val_t;
begin
  return rq + 1;
end;

function ready(p: pc_t): boolean;
begin
  return link & sup[p] = 0;
end;

function line_blocked(p: pc_t; i: widx_t): boolean;
begin
  for j: widx_t do
    if j < i & win[p][j].line = win[p][i].line then return true; end;
  end;
  return false;
end;

function row_wanted(p: pc_t): boolean;
begin
  for j: widx_t do
    if j < win_n[p] then
      if row_of(win[p][j].line) = open_row[p] then return true; end;
    end;
  end;
  return false;
end;

function slot_index(p: pc_t; rq: rq_t): scnt_t;
begin
  for s: 0..RSLOTS-1 do
    if s < slots_n[p] then
      if slots[p][s].rq = rq then return s; end;
    end;
  end;
  return RSLOTS;
end;

function slots_issued(p: pc_t): scnt_t;
var n: scnt_t;
begin
  n := 0;
  for s: 0..RSLOTS-1 do
    if s < slots_n[p] then
      if slots[p][s].state != RESERVED then n := n + 1; end;
    end;
  end;
  return n;
end;

function command_for(p: pc_t; i: widx_t): op_t;
var e: entry_t;
begin
  e := win[p][i];
  if line_blocked(p, i) then return NOP; end;
  if !open[p] then return ACT; end;
  if open_row[p] != row_of(e.line) then
    if !row_wanted(p) | (FIX_AGE & i = 0 & aged[p]) then return PRE; end;
    return NOP;
  end;
  if e.write then
    if e.sent then return WR; end;
    return NOP;
  end;
  if (phase + rr_core[p]) % PCS != p then return NOP; end;
  if !FIX_SLOT_AT_INSERT & slots_issued(p) >= RSLOTS then return NOP; end;
  return RD;
end;

function pick_legal(p: pc_t; c: 0..WIN+1): boolean;
begin
  if c = 0 then return true; end;
  if !ready(p) then return false; end;
  if c = WIN+1 then
    return win_n[p] > 0 & !aged[p];
  end;
  if c - 1 >= win_n[p] then return false; end;
  return command_for(p, c - 1) != NOP;
end;

function outstanding(): boolean;
begin
  for i: id_t do
    if hreads_n[i] > 0 | hwrites_n[i] > 0 then return true; end;
  end;
  return false;
end;

procedure remove_entry(p: pc_t; i: widx_t);
begin
  for j: widx_t do
    if j >= i & j + 1 < win_n[p] then win[p][j] := win[p][j+1]; end;
  end;
  win_n[p] := win_n[p] - 1;
  undefine win[p][win_n[p]];
  if i = 0 then aged[p] := false; end;
end;

procedure remove_slot(p: pc_t; s: 0..RSLOTS-1);
begin
  for j: 0..RSLOTS-1 do
    if j >= s & j + 1 < slots_n[p] then slots[p][j] := slots[p][j+1]; end;
  end;
  slots_n[p] := slots_n[p] - 1;
  undefine slots[p][slots_n[p]];
end;

procedure remove_bord(p: pc_t);
begin
  for j: widx_t do
    if j + 1 < bord_n[p] then bord[p][j] := bord[p][j+1]; end;
  end;
  bord_n[p] := bord_n[p] - 1;
  undefine bord[p][bord_n[p]];
end;

procedure clear_pc(p: pc_t);
begin
  undefine win[p];
  win_n[p] := 0;
  aged[p] := false;
  undefine slots[p];
  slots_n[p] := 0;
  undefine bord[p];
  bord_n[p] := 0;
  unsent[p] := 0;
  launch_units[p] := 0;
  fill[p] := 0;
  for c: cidx_t do
    cent[p][c] := CFREE;
    cent_due[p][c] := 0;
  end;
  rcredit[p] := CREDITS;
  bcredit[p] := CREDITS;
  rchain[p].valid := false;
  undefine rchain[p].id;
  undefine rchain[p].rq;
  undefine rchain[p].resp;
  undefine rchain[p].data;
  undefine rchain[p].last;
  undefine rchain[p].src;
  bchain[p].valid := false;
  undefine bchain[p].id;
  undefine bchain[p].rq;
  undefine bchain[p].resp;
  undefine bchain[p].src;
  open[p] := false;
  undefine open_row[p];
  sup[p] := STARTUP + 2;
end;

procedure clear_cmd(var c: cmd_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_field(var f: field_t);
begin
  undefine f;
  f.valid := false;
  f.next := false;
  for u: 0..FUNITS-1 do f.units[u].valid := false; end;
end;

procedure clear_rx(var r: rx_t);
begin
  undefine r;
  r.valid := false;
end;

-- device

procedure device_command(p: pc_t; c: cmd_t);
var g: phase_t;
begin
  switch c.op
  case ACT:
    if dopen[p] then error "ACT to an open bank"; end;
    dopen[p] := true;
    drow[p] := c.row;
  case PRE:
    if !dopen[p] then error "PRE to a closed bank"; end;
    dopen[p] := false;
    undefine drow[p];
  case PREA:
    dopen[p] := false;
    undefine drow[p];
  case RD:
    if !dopen[p] | drow[p] != row_of(c.line) then error "RD outside the open row"; end;
    g := (dphase + rr_ring - 1) % PCS;
    if g != p then error "RD data would land in another inbound slot"; end;
    if rx[rr_ring-1].valid then error "two lines in one inbound flit"; end;
    rx[rr_ring-1].valid := true;
    rx[rr_ring-1].stale := c.stale;
    rx[rr_ring-1].pc := p;
    rx[rr_ring-1].data := mem[c.line];
  case WR:
    if !dopen[p] | drow[p] != row_of(c.line) then error "WR outside the open row"; end;
    if dent[p][c.cidx].state != DFULL then error "WR to a chiplet entry without a whole line"; end;
    if dent[p][c.cidx].data != c.data then error "WR paired with another line's data"; end;
    mem[c.line] := dent[p][c.cidx].data;
    dent[p][c.cidx].state := DDRAIN;
    dent[p][c.cidx].due := BURST;
  case WBCLR:
    for e: cidx_t do
      if dent[p][e].state = DDRAIN then error "WBCLR during a write burst"; end;
      dent[p][e].state := DFREE;
      undefine dent[p][e].units;
      undefine dent[p][e].data;
      undefine dent[p][e].due;
    end;
    dfill[p] := 0;
    doff[p] := 0;
  else
    error "unexpected command";
  end;
end;

procedure device_unit(p: pc_t; u: unit_rec_t);
var e: cidx_t;
begin
  if !u.valid then error "write data stream out of step"; end;
  e := dfill[p];
  if doff[p] = 0 then
    if dent[p][e].state != DFREE then error "write line launched into a busy chiplet entry"; end;
    dent[p][e].state := DFILL;
    dent[p][e].units := 0;
    dent[p][e].data := u.data;
    undefine dent[p][e].due;
  end;
  if dent[p][e].data != u.data then error "write data stream out of step"; end;
  dent[p][e].units := dent[p][e].units + 1;
  doff[p] := doff[p] + 1;
  if doff[p] = UNITS then
    dent[p][e].state := DFULL;
    doff[p] := 0;
    dfill[p] := (dfill[p] + 1) % CBUF;
  end;
end;

procedure device_field(f: field_t);
var p: pc_t;
    valid: boolean;
    next: boolean;
    stop: boolean;
begin
  p := (dphase + PCS - 1) % PCS;
  valid := FIX_FIELD_FLAGS ? f.valid : true;
  if !valid then return; end;
  if f.valid then
    if f.owner != p then error "write field outside its owner's cycle"; end;
  end;
  stop := false;
  for k: 0..FUNITS-1 do
    if !stop then
      device_unit(p, f.units[k]);
      if doff[p] = 0 & k < FUNITS-1 then
        next := FIX_FIELD_FLAGS ? f.next : true;
        if !next then stop := true; end;
      end;
    end;
  end;
end;

procedure device_cycle();
begin
  for p: pc_t do
    if tx[p].valid then device_command(p, tx[p]); end;
  end;
  if link then device_field(txf); end;
end;

-- slot tracker

procedure receive_line();
var hit: boolean;
begin
  for p: pc_t do
    hit := false;
    for s: 0..RSLOTS-1 do
      if s < slots_n[p] then
        if slots[p][s].state = ISSUED & slots[p][s].due = 0 then
          if hit then error "two reads due in one cycle"; end;
          hit := true;
          slots[p][s].state := FILLED;
          undefine slots[p][s].due;
          if link & p != phase then error "read due outside its inbound slot"; end;
          if link & rx[0].valid then
            if rx[0].stale | rx[0].pc != p then error "slot filled by another read's line"; end;
            slots[p][s].resp := OKAY;
            slots[p][s].data := rx[0].data;
          else
            slots[p][s].resp := SLVERR;
            undefine slots[p][s].data;
          end;
        end;
      end;
    end;
    if !hit & link & p = phase & rx[0].valid & !rx[0].stale then
      error "line arrived in a slot that expects none";
    end;
  end;
end;

-- pseudo-channel cycle

procedure issue(p: pc_t; i: widx_t);
var e: entry_t;
    op: op_t;
    s: scnt_t;
begin
  e := win[p][i];
  op := command_for(p, i);
  tx[p].valid := true;
  tx[p].stale := false;
  tx[p].op := op;
  tx[p].line := e.line;
  tx[p].row := row_of(e.line);
  undefine tx[p].cidx;
  undefine tx[p].data;
  switch op
  case ACT:
    open[p] := true;
    open_row[p] := row_of(e.line);
  case PRE:
    open[p] := false;
    undefine open_row[p];
  case RD:
    s := slot_index(p, e.rq);
    if !FIX_SLOT_AT_INSERT then
      if slots_n[p] = RSLOTS then error "no read slot at issue"; end;
      s := slots_n[p];
      slots[p][s].id := e.id;
      slots[p][s].rq := e.rq;
      undefine slots[p][s].resp;
      undefine slots[p][s].data;
      slots_n[p] := slots_n[p] + 1;
    end;
    slots[p][s].state := ISSUED;
    slots[p][s].due := rr_core[p];
    remove_entry(p, i);
  case WR:
    tx[p].cidx := e.cidx;
    tx[p].data := value_of(e.rq);
    for b: widx_t do
      if b < bord_n[p] then
        if bord[p][b].rq = e.rq then
          if FIX_B_AT_ARRIVAL then
            bord[p][b].state := FLIGHT;
            bord[p][b].due := 2;
          else
            bord[p][b].state := DONE;
            bord[p][b].resp := OKAY;
          end;
        end;
      end;
    end;
    if FIX_ENTRY_FREE then
      cent[p][e.cidx] := CDRAIN;
      cent_due[p][e.cidx] := BURST;
    else
      cent[p][e.cidx] := CFREE;
    end;
    remove_entry(p, i);
  else
    error "pick without a command";
  end;
end;

function launchable(p: pc_t; i: widx_t): boolean;
begin
  return win[p][i].write & !win[p][i].sent & cent[p][fill[p]] = CFREE;
end;

function next_unsent(p: pc_t): wcnt_t;
begin
  for i: widx_t do
    if i < win_n[p] then
      if win[p][i].write & !win[p][i].sent then return i; end;
    end;
  end;
  return WIN;
end;

procedure launch(p: pc_t);
var k: 0..FUNITS;
    i: wcnt_t;
    done: boolean;
begin
  clear_field(txf);
  i := next_unsent(p);
  if i = WIN then return; end;
  if launch_units[p] = 0 & !launchable(p, i) then return; end;
  txf.valid := true;
  txf.next := false;
  txf.owner := p;
  for u: 0..FUNITS-1 do
    txf.units[u].valid := false;
    undefine txf.units[u].data;
  end;
  k := 0;
  done := false;
  while !done & k < FUNITS do
    if launch_units[p] = 0 then
      win[p][i].cidx := fill[p];
      cent[p][fill[p]] := CHELD;
      fill[p] := (fill[p] + 1) % CBUF;
    end;
    txf.units[k].valid := true;
    txf.units[k].data := value_of(win[p][i].rq);
    k := k + 1;
    launch_units[p] := launch_units[p] + 1;
    if launch_units[p] = UNITS then
      launch_units[p] := 0;
      win[p][i].sent := true;
      unsent[p] := unsent[p] - 1;
      i := next_unsent(p);
      if k < FUNITS then
        if i != WIN then
          if launchable(p, i) then
            txf.next := true;
          else
            done := true;
          end;
        else
          done := true;
        end;
      end;
    end;
  end;
end;

procedure drop_oldest(p: pc_t);
var e: entry_t;
    s: scnt_t;
begin
  e := win[p][0];
  if e.write then
    for b: widx_t do
      if b < bord_n[p] then
        if bord[p][b].rq = e.rq then
          bord[p][b].state := DONE;
          bord[p][b].resp := SLVERR;
          undefine bord[p][b].due;
        end;
      end;
    end;
    if !e.sent then unsent[p] := unsent[p] - 1; end;
    launch_units[p] := 0;
  else
    s := slot_index(p, e.rq);
    if s != RSLOTS then
      slots[p][s].state := FILLED;
      slots[p][s].resp := SLVERR;
      undefine slots[p][s].data;
      undefine slots[p][s].due;
    end;
  end;
  remove_entry(p, 0);
end;

function releasable(p: pc_t): scnt_t;
var older: boolean;
begin
  for s: 0..RSLOTS-1 do
    if s < slots_n[p] then
      if slots[p][s].state = FILLED then
        older := false;
        for t: 0..RSLOTS-1 do
          if t < s & slots[p][t].id = slots[p][s].id then older := true; end;
        end;
        if !older then return s; end;
      end;
    end;
  end;
  return RSLOTS;
end;

-- one cycle of the whole system

procedure cycle(c0: 0..WIN+1; c1: 0..WIN+1);
var choice: array [pc_t] of 0..WIN+1;
    s: scnt_t;
    beat: rbeat_t;
    b: bresp_t;
    fwd_r: array [pc_t] of rbeat_t;
    fwd_b: array [pc_t] of bresp_t;
    owner: phase_t;
begin
  choice[0] := c0;
  choice[1] := c1;

  -- inbound flit at the port
  receive_line();

  -- device takes last cycle's flit
  device_cycle();
  clear_field(txf);
  for p: pc_t do clear_cmd(tx[p]); end;

  -- commands
  owner := phase;
  for p: pc_t do
    if !ready(p) & win_n[p] > 0 then drop_oldest(p); end;
    if !link then
    elsif sup[p] = 2 then
      tx[p].valid := true;
      tx[p].stale := false;
      tx[p].op := WBCLR;
    elsif sup[p] = 1 then
      tx[p].valid := true;
      tx[p].stale := false;
      tx[p].op := PREA;
      open[p] := false;
    elsif choice[p] = WIN+1 then
      aged[p] := true;
    elsif choice[p] > 0 then
      issue(p, choice[p] - 1);
    end;
  end;

  -- write data field of this cycle's owner
  if ready(owner) then launch(owner); end;

  -- read and write responses down the chains, far partition first
  for p: pc_t do
    fwd_r[p] := rchain[p];
    fwd_b[p] := bchain[p];
  end;
  beat := fwd_r[1];
  if beat.valid then
    if rbuf_n = CEBUF then error "read response buffer overrun"; end;
    rbuf[rbuf_n] := beat;
    rbuf_n := rbuf_n + 1;
  end;
  b := fwd_b[1];
  if b.valid then
    if bbuf_n = CEBUF then error "write response buffer overrun"; end;
    bbuf[bbuf_n] := b;
    bbuf_n := bbuf_n + 1;
  end;
  rchain[1] := fwd_r[0];
  bchain[1] := fwd_b[0];
  rchain[0].valid := false;
  undefine rchain[0].id;
  undefine rchain[0].rq;
  undefine rchain[0].resp;
  undefine rchain[0].data;
  undefine rchain[0].last;
  undefine rchain[0].src;
  bchain[0].valid := false;
  undefine bchain[0].id;
  undefine bchain[0].rq;
  undefine bchain[0].resp;
  undefine bchain[0].src;
  for p: pc_t do
    s := releasable(p);
    if s != RSLOTS & rcredit[p] > 0 & !rchain[p].valid then
      rchain[p].valid := true;
      rchain[p].id := slots[p][s].id;
      rchain[p].rq := slots[p][s].rq;
      rchain[p].resp := slots[p][s].resp;
      if slots[p][s].resp = OKAY then
        rchain[p].data := slots[p][s].data;
      else
        undefine rchain[p].data;
      end;
      rchain[p].last := true;
      rchain[p].src := p;
      rcredit[p] := rcredit[p] - 1;
      remove_slot(p, s);
    end;
    if bord_n[p] > 0 & bcredit[p] > 0 & !bchain[p].valid then
      if bord[p][0].state = DONE then
        bchain[p].valid := true;
        bchain[p].id := bord[p][0].id;
        bchain[p].rq := bord[p][0].rq;
        bchain[p].resp := bord[p][0].resp;
        bchain[p].src := p;
        bcredit[p] := bcredit[p] - 1;
        remove_bord(p);
      end;
    end;
  end;
end;

-- home agent

procedure axi_r(beat: rbeat_t);
var id: id_t;
    h: req_rec_t;
begin
  id := beat.id;
  if hreads_n[id] = 0 then error "R beat for an ID with no read"; end;
  h := hreads[id][0];
  if h.rq != beat.rq then error "R out of order for its ID"; end;
  if beat.resp = OKAY then
    if !h.expect[beat.data] then error "read returned stale or foreign data"; end;
  end;
  if h.beats = 1 & !beat.last then error "RLAST missing"; end;
  if h.beats > 1 & beat.last then error "RLAST early"; end;
  if h.beats > 1 then
    hreads[id][0].beats := h.beats - 1;
  else
    for k: rq_t do
      if k + 1 < hreads_n[id] then hreads[id][k] := hreads[id][k+1]; end;
    end;
    hreads_n[id] := hreads_n[id] - 1;
    undefine hreads[id][hreads_n[id]];
    tracker_count[false][id] := tracker_count[false][id] - 1;
  end;
end;

function write_pending(l: line_t): boolean;
begin
  for i: id_t do
    for k: rq_t do
      if k < hwrites_n[i] then
        if hwrites[i][k].line = l then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure axi_b(b: bresp_t);
var id: id_t;
    h: req_rec_t;
begin
  id := b.id;
  if hwrites_n[id] = 0 then error "B for an ID with no write"; end;
  h := hwrites[id][0];
  if h.rq != b.rq then error "B out of order for its ID"; end;
  for k: rq_t do
    if k + 1 < hwrites_n[id] then hwrites[id][k] := hwrites[id][k+1]; end;
  end;
  hwrites_n[id] := hwrites_n[id] - 1;
  undefine hwrites[id][hwrites_n[id]];
  tracker_count[true][id] := tracker_count[true][id] - 1;
  if h.good then
    if b.resp = OKAY & !write_pending(h.line) then
      known[h.line] := value_of(h.rq);
      known_ok[h.line] := true;
    else
      known_ok[h.line] := false;
    end;
  end;
end;

procedure port_cycle(rready: boolean; bready: boolean);
var e: err_t;
    beat: rbeat_t;
    b: bresp_t;
begin
  if rready then
    if rbuf_n > 0 then
      beat := rbuf[0];
      axi_r(beat);
      rcredit[beat.src] := rcredit[beat.src] + 1;
      for k: 0..CEBUF-1 do
        if k + 1 < rbuf_n then rbuf[k] := rbuf[k+1]; end;
      end;
      rbuf_n := rbuf_n - 1;
      undefine rbuf[rbuf_n];
    elsif errq_n > 0 & !errq[0].write then
      e := errq[0];
      beat.valid := true;
      beat.id := e.id;
      beat.rq := e.rq;
      beat.resp := SLVERR;
      undefine beat.data;
      beat.last := e.beats = 1;
      undefine beat.src;
      axi_r(beat);
      if e.beats > 1 then
        errq[0].beats := e.beats - 1;
      else
        for k: 0..ERRQ-1 do
          if k + 1 < errq_n then errq[k] := errq[k+1]; end;
        end;
        errq_n := errq_n - 1;
        undefine errq[errq_n];
      end;
    end;
  end;
  if bready then
    if bbuf_n > 0 then
      b := bbuf[0];
      axi_b(b);
      bcredit[b.src] := bcredit[b.src] + 1;
      for k: 0..CEBUF-1 do
        if k + 1 < bbuf_n then bbuf[k] := bbuf[k+1]; end;
      end;
      bbuf_n := bbuf_n - 1;
      undefine bbuf[bbuf_n];
    elsif errq_n > 0 & errq[0].write then
      e := errq[0];
      b.valid := true;
      b.id := e.id;
      b.rq := e.rq;
      b.resp := SLVERR;
      undefine b.src;
      axi_b(b);
      for k: 0..ERRQ-1 do
        if k + 1 < errq_n then errq[k] := errq[k+1]; end;
      end;
      errq_n := errq_n - 1;
      undefine errq[errq_n];
    end;
  end;
end;

-- request kinds: good reads and writes per id and line, then a two-beat
-- read and a short write on id 0
const
  GOOD: 2 * IDS * LINES;
  BAD: 2;
  KINDS: GOOD + BAD;

type
  kind_t: 1..KINDS;
  event_t: enum { NO_EVENT, CORE_RESET, LINK_DROP, LINK_UP, LOST_LINE };

var
  pend_r: 0..KINDS;
  pend_w: 0..KINDS;
  pend_event: event_t;

function req_write(k: kind_t): boolean;
begin
  if k <= GOOD then return (k - 1) / (IDS * LINES) = 1; end;
  return k = KINDS;
end;

function req_id(k: kind_t): id_t;
begin
  if k <= GOOD then return ((k - 1) / LINES) % IDS; end;
  return 0;
end;

function req_line(k: kind_t): line_t;
begin
  if k <= GOOD then return (k - 1) % LINES; end;
  return 0;
end;

function req_dest(k: kind_t): dest_t;
begin
  if k > GOOD | !link then return PCS; end;
  return pc_of(req_line(k));
end;

function accepts(k: kind_t): boolean;
var w: boolean;
    i: id_t;
    d: dest_t;
    p: pc_t;
begin
  if sent_n = REQS then return false; end;
  w := req_write(k);
  i := req_id(k);
  d := req_dest(k);
  if tracker_count[w][i] > 0 & tracker_dest[w][i] != d then return false; end;
  if d = PCS then return errq_n < ERRQ; end;
  p := d;
  if !ready(p) | win_n[p] = WIN then return false; end;
  if w then return unsent[p] < WSTORE & bord_n[p] < WIN; end;
  if FIX_SLOT_AT_INSERT then return slots_n[p] < RSLOTS; end;
  return true;
end;

procedure send(k: kind_t);
var w: boolean;
    i: id_t;
    d: dest_t;
    p: pc_t;
    l: line_t;
    rq: rq_t;
    h: req_rec_t;
begin
  w := req_write(k);
  i := req_id(k);
  d := req_dest(k);
  l := req_line(k);
  rq := sent_n;
  sent_n := sent_n + 1;
  tracker_count[w][i] := tracker_count[w][i] + 1;
  tracker_dest[w][i] := d;

  h.good := k <= GOOD;
  h.rq := rq;
  h.line := l;
  h.beats := 1;
  if k > GOOD & !w then h.beats := BAD_BEATS; end;
  for v: val_t do
    h.expect[v] := !w & (!known_ok[l] | known[l] = v);
  end;
  if w then
    hwrites[i][hwrites_n[i]] := h;
    hwrites_n[i] := hwrites_n[i] + 1;
    if k <= GOOD then
      known_ok[l] := false;
      for j: id_t do
        for n: rq_t do
          if n < hreads_n[j] then
            if hreads[j][n].line = l then
              for v: val_t do hreads[j][n].expect[v] := true; end;
            end;
          end;
        end;
      end;
    end;
  else
    hreads[i][hreads_n[i]] := h;
    hreads_n[i] := hreads_n[i] + 1;
  end;

  if d = PCS then
    errq[errq_n].write := w;
    errq[errq_n].id := i;
    errq[errq_n].rq := rq;
    errq[errq_n].beats := h.beats;
    errq_n := errq_n + 1;
    return;
  end;

  p := d;
  win[p][win_n[p]].write := w;
  win[p][win_n[p]].id := i;
  win[p][win_n[p]].line := l;
  win[p][win_n[p]].rq := rq;
  win[p][win_n[p]].sent := false;
  undefine win[p][win_n[p]].cidx;
  win_n[p] := win_n[p] + 1;
  if w then
    unsent[p] := unsent[p] + 1;
    bord[p][bord_n[p]].state := QUEUED;
    bord[p][bord_n[p]].id := i;
    bord[p][bord_n[p]].rq := rq;
    undefine bord[p][bord_n[p]].due;
    undefine bord[p][bord_n[p]].resp;
    bord_n[p] := bord_n[p] + 1;
  elsif FIX_SLOT_AT_INSERT then
    slots[p][slots_n[p]].state := RESERVED;
    slots[p][slots_n[p]].id := i;
    slots[p][slots_n[p]].rq := rq;
    undefine slots[p][slots_n[p]].due;
    undefine slots[p][slots_n[p]].resp;
    undefine slots[p][slots_n[p]].data;
    slots_n[p] := slots_n[p] + 1;
  end;
end;

procedure core_reset();
begin
  for i: id_t do
    for n: rq_t do
      if n < hwrites_n[i] then known_ok[hwrites[i][n].line] := false; end;
    end;
    undefine hreads[i];
    hreads_n[i] := 0;
    undefine hwrites[i];
    hwrites_n[i] := 0;
    tracker_count[false][i] := 0;
    tracker_count[true][i] := 0;
    tracker_dest[false][i] := 0;
    tracker_dest[true][i] := 0;
  end;
  undefine errq;
  errq_n := 0;
  undefine rbuf;
  rbuf_n := 0;
  undefine bbuf;
  bbuf_n := 0;
  for p: pc_t do
    clear_pc(p);
    rr_core[p] := FIX_RELOAD ? rr_ring : RR_DEFAULT;
  end;
  for k: 0..RRMAX-1 do
    if rx[k].valid then rx[k].stale := true; end;
  end;
  for p: pc_t do
    if tx[p].valid then tx[p].stale := true; end;
  end;
  if !FIX_PHASE_KEEP then phase := 0; end;
end;

procedure link_drop();
begin
  link := false;
  phase := 0;
  dphase := 0;
  for p: pc_t do
    clear_cmd(tx[p]);
    sup[p] := STARTUP + 2;
    open[p] := false;
    undefine open_row[p];
    launch_units[p] := 0;
    fill[p] := 0;
    for c: cidx_t do
      cent[p][c] := CFREE;
      cent_due[p][c] := 0;
    end;
    for s: 0..RSLOTS-1 do
      if s < slots_n[p] then
        if slots[p][s].state = ISSUED then
          slots[p][s].state := FILLED;
          slots[p][s].resp := SLVERR;
          undefine slots[p][s].due;
          undefine slots[p][s].data;
        end;
      end;
    end;
    for b: widx_t do
      if b < bord_n[p] then
        if bord[p][b].state = FLIGHT then
          bord[p][b].state := DONE;
          bord[p][b].resp := SLVERR;
          undefine bord[p][b].due;
        end;
      end;
    end;
  end;
  clear_field(txf);
  for k: 0..RRMAX-1 do clear_rx(rx[k]); end;
end;

procedure end_of_cycle();
begin
  for k: 0..RRMAX-2 do rx[k] := rx[k+1]; end;
  clear_rx(rx[RRMAX-1]);
  for p: pc_t do
    for s: 0..RSLOTS-1 do
      if s < slots_n[p] then
        if slots[p][s].state = ISSUED then
          if slots[p][s].due > 0 then slots[p][s].due := slots[p][s].due - 1; end;
        end;
      end;
    end;
    for b: widx_t do
      if b < bord_n[p] then
        if bord[p][b].state = FLIGHT then
          bord[p][b].due := bord[p][b].due - 1;
          if bord[p][b].due = 0 then
            bord[p][b].state := DONE;
            bord[p][b].resp := OKAY;
            undefine bord[p][b].due;
          end;
        end;
      end;
    end;
    for c: cidx_t do
      if cent[p][c] = CDRAIN then
        cent_due[p][c] := cent_due[p][c] - 1;
        if cent_due[p][c] = 0 then cent[p][c] := CFREE; end;
      end;
      if dent[p][c].state = DDRAIN then
        dent[p][c].due := dent[p][c].due - 1;
        if dent[p][c].due = 0 then
          dent[p][c].state := DFREE;
          undefine dent[p][c].units;
          undefine dent[p][c].data;
          undefine dent[p][c].due;
        end;
      end;
    end;
    if link & sup[p] > 0 then sup[p] := sup[p] - 1; end;
  end;
  if link then
    phase := (phase + 1) % PCS;
    dphase := (dphase + 1) % PCS;
  end;
end;

startstate "after start-up"
  phase := 0;
  dphase := 0;
  link := true;
  rr_ring := RR_SET;
  for w: boolean do
    for i: id_t do
      tracker_count[w][i] := 0;
      tracker_dest[w][i] := 0;
    end;
  end;
  undefine errq;
  errq_n := 0;
  undefine rbuf;
  rbuf_n := 0;
  undefine bbuf;
  bbuf_n := 0;
  for p: pc_t do
    clear_pc(p);
    sup[p] := 0;
    rr_core[p] := RR_SET;
    clear_cmd(tx[p]);
    dopen[p] := false;
    undefine drow[p];
    for c: cidx_t do
      dent[p][c].state := DFREE;
      undefine dent[p][c].units;
      undefine dent[p][c].data;
      undefine dent[p][c].due;
    end;
    dfill[p] := 0;
    doff[p] := 0;
  end;
  clear_field(txf);
  for k: 0..RRMAX-1 do clear_rx(rx[k]); end;
  for l: line_t do
    mem[l] := 0;
    known[l] := 0;
    known_ok[l] := true;
  end;
  sent_n := 0;
  events := 0;
  pend_r := 0;
  pend_w := 0;
  pend_event := NO_EVENT;
  for i: id_t do
    undefine hreads[i];
    hreads_n[i] := 0;
    undefine hwrites[i];
    hwrites_n[i] := 0;
  end;
end;

ruleset k: kind_t do
  rule "present request"
    sent_n + (pend_r = 0 ? 0 : 1) + (pend_w = 0 ? 0 : 1) < REQS &
    (READS | req_write(k)) &
    (req_write(k) ? pend_w = 0 : pend_r = 0)
  ==>
  begin
    if req_write(k) then pend_w := k; else pend_r := k; end;
  end;
end;

ruleset e: event_t do
  rule "present event"
    pend_event = NO_EVENT &
    ((e = CORE_RESET & events < EVENTS) |
     (e = LINK_DROP & events < EVENTS & link) |
     (e = LINK_UP & !link) |
     (e = LOST_LINE & events < EVENTS & link & rx[0].valid))
  ==>
  begin
    pend_event := e;
    if e != LINK_UP then events := events + 1; end;
  end;
end;

ruleset c0: 0..WIN+1; c1: 0..WIN+1; rready: boolean; bready: boolean do
  rule "cycle"
    pick_legal(0, c0) & pick_legal(1, c1) & (BACKPRESSURE | (rready & bready))
  ==>
  begin
    if pend_event = LOST_LINE then rx[0].valid := false; end;
    cycle(c0, c1);
    port_cycle(rready, bready);
    if pend_w != 0 & accepts(pend_w) then
      send(pend_w);
      pend_w := 0;
    elsif pend_r != 0 & accepts(pend_r) then
      send(pend_r);
      pend_r := 0;
    end;
    end_of_cycle();
    switch pend_event
    case CORE_RESET:
      core_reset();
      pend_r := 0;
      pend_w := 0;
    case LINK_DROP:
      link_drop();
    case LINK_UP:
      link := true;
      phase := 0;
      dphase := 0;
    else
    end;
    pend_event := NO_EVENT;
  end;
end;

invariant "credits and buffers agree"
  rbuf_n + rcredit[0] + rcredit[1] + (rchain[0].valid ? 1 : 0) + (rchain[1].valid ? 1 : 0) = 2 * CREDITS &
  bbuf_n + bcredit[0] + bcredit[1] + (bchain[0].valid ? 1 : 0) + (bchain[1].valid ? 1 : 0) = 2 * CREDITS;

invariant "tracker counts match the home agent"
  forall w: boolean do forall i: id_t do
    tracker_count[w][i] = (w ? hwrites_n[i] : hreads_n[i])
  end end;

liveness "every request is answered"
  !LIVE | (!outstanding() & pend_r = 0 & pend_w = 0);
