const
  WIN: 2;
  BANKS: 2;
  ROWS: 2;
  COLS: 2;
  MAXT: 3;
  AGE_LIMIT: 4;
  AGE_CAP: 24;
  REF_CAP: 5;
  REFI: 6;
  CHECK_BOUNDS: false;
  WRITES: true;
  REFRESHES: true;

  T_RCD: 1;
  T_RP: 1;
  T_RAS: 2;
  T_RC: 3;
  T_RRD_S: 1;
  T_FAW: 3;
  FAW_ACTS: 2;
  T_CCD_S: 1;
  T_CCD_L: 2;
  T_RTP: 1;
  T_WL: 1;
  T_BURST: 1;
  T_WR: 1;
  T_WTR: 1;
  T_RTW: 2;
  T_RFC: 2;

  -- review rules, each can be cleared to replay its failing case
  WRITE_IN_ISSUE_CYCLE: true;
  BYPASS: true;
  HOLD: 0;
  PICK_MASKS_CHECK: true;
  FIX_AGE: true;
  AGED_HOLDS_HITS: true;
  REFRESH_BLOCKS_BANK: true;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  col_t: 0..COLS-1;
  age_t: 0..MAXT;
  widx_t: 0..WIN-1;
  wcnt_t: 0..WIN;
  op_t: enum { NOP, ACT, RD, WR, PRE, REFPB };
  target_t: enum { NONE, ENTRY, IDLE_PRE, REFRESH };

  entry_t: record
    write: boolean;
    bank: bank_t;
    row: row_t;
    col: col_t;
    sent: boolean;
  end;

  -- times are ages in cycles that saturate at MAXT, and bank b is in bank
  -- group b
  bank_state_t: record
    open: boolean;
    row: row_t;
    act: age_t;
    pre: age_t;
    rd: age_t;
    wr: age_t;
    ref: age_t;
  end;

  pick_t: record
    valid: boolean;
    target: target_t;
    idx: widx_t;
    bank: bank_t;
    gone: boolean;
  end;

  cmd_t: record
    valid: boolean;
    op: op_t;
    bank: bank_t;
    row: row_t;
  end;

var
  win: array [widx_t] of entry_t;
  win_n: wcnt_t;
  oldest_wait: 0..AGE_CAP;

  shadow: array [bank_t] of bank_state_t;
  pick: pick_t;
  rdata: bank_state_t;
  command: cmd_t;
  older_command: cmd_t;
  pending_write: cmd_t;
  view_open: array [bank_t] of boolean;
  view_row: array [bank_t] of row_t;

  refresh_due: boolean;
  refresh_bank: bank_t;
  refresh_wait: 0..REF_CAP;
  refresh_gap: 0..REFI;
  phase: 0..1;

  device: array [bank_t] of bank_state_t;
  faw: array [0..FAW_ACTS-1] of age_t;

function older(a: age_t): age_t;
begin
  if a < MAXT then return a + 1; end;
  return MAXT;
end;

procedure apply(var s: bank_state_t; op: op_t; row: row_t; age: age_t);
begin
  switch op
  case ACT:
    s.open := true;
    s.row := row;
    s.act := age;
  case PRE:
    s.open := false;
    undefine s.row;
    s.pre := age;
  case RD:
    s.rd := age;
  case WR:
    s.wr := age;
  case REFPB:
    s.ref := age;
  else
  end;
end;

procedure age_state(var s: bank_state_t);
begin
  s.act := older(s.act);
  s.pre := older(s.pre);
  s.rd := older(s.rd);
  s.wr := older(s.wr);
  s.ref := older(s.ref);
end;

function line_blocked(i: widx_t): boolean;
begin
  for j: widx_t do
    if j < i then
      if win[j].bank = win[i].bank & win[j].row = win[i].row & win[j].col = win[i].col then
        return true;
      end;
    end;
  end;
  return false;
end;

function row_wanted(b: bank_t): boolean;
begin
  for j: widx_t do
    if j < win_n then
      if win[j].bank = b & view_open[b] then
        if win[j].row = view_row[b] then return true; end;
      end;
    end;
  end;
  return false;
end;

function aged(): boolean;
begin
  return FIX_AGE & win_n > 0 & oldest_wait >= AGE_LIMIT;
end;

-- younger row hits do not hold a bank open against the aged oldest request
function holds_row(b: bank_t): boolean;
begin
  if aged() then
    if win[0].bank = b & view_open[b] then
      if view_row[b] != win[0].row then return false; end;
    end;
  end;
  return row_wanted(b);
end;

function is_hit(i: widx_t): boolean;
begin
  return view_open[win[i].bank] & view_row[win[i].bank] = win[i].row;
end;

-- younger column commands to the aged request's bank wait, or each of them
-- pushes its precharge further out
function yields(i: widx_t): boolean;
begin
  if REFRESH_BLOCKS_BANK & refresh_due & win[i].bank = refresh_bank then return true; end;
  return AGED_HOLDS_HITS & aged() & i > 0 & win[i].bank = win[0].bank & !is_hit(0) & is_hit(i);
end;

function eligible(i: widx_t): boolean;
begin
  if i >= win_n then return false; end;
  if PICK_MASKS_CHECK & pick.valid & pick.target = ENTRY & pick.idx = i then return false; end;
  if line_blocked(i) | yields(i) then return false; end;
  if is_hit(i) then
    if win[i].write then return win[i].sent; end;
    return phase = 0;
  end;
  if view_open[win[i].bank] then return !holds_row(win[i].bank); end;
  return true;
end;

procedure choose(var p: pick_t);
var found: boolean;
begin
  undefine p;
  p.valid := false;
  p.gone := false;
  p.target := NONE;

  -- refresh first
  if refresh_due & !(PICK_MASKS_CHECK & pick.valid & pick.target = REFRESH) then
    p.valid := true;
    p.target := REFRESH;
    p.bank := refresh_bank;
    return;
  end;

  -- aged oldest request
  if aged() & eligible(0) then
    p.valid := true;
    p.target := ENTRY;
    p.idx := 0;
    p.bank := win[0].bank;
    return;
  end;

  -- row hits, oldest first
  for i: widx_t do
    if !p.valid & i < win_n then
      if is_hit(i) & eligible(i) then
        p.valid := true;
        p.target := ENTRY;
        p.idx := i;
        p.bank := win[i].bank;
      end;
    end;
  end;
  if p.valid then return; end;

  -- activates and precharges, oldest first
  for i: widx_t do
    if !p.valid & i < win_n then
      if eligible(i) then
        p.valid := true;
        p.target := ENTRY;
        p.idx := i;
        p.bank := win[i].bank;
      end;
    end;
  end;
  if p.valid then return; end;

  -- idle precharge
  found := false;
  for b: bank_t do
    if !found & view_open[b] & !row_wanted(b) then
      found := true;
      p.valid := true;
      p.target := IDLE_PRE;
      p.bank := b;
    end;
  end;
end;

function other_min(f: 0..2; b: bank_t): age_t;
var m: age_t;
begin
  m := MAXT;
  for o: bank_t do
    if o != b then
      switch f
      case 0: if device[o].act < m then m := device[o].act; end;
      case 1: if device[o].rd < m then m := device[o].rd; end;
      case 2: if device[o].wr < m then m := device[o].wr; end;
      else
      end;
    end;
  end;
  return m;
end;

function min2(x: age_t; y: age_t): age_t;
begin
  if x < y then return x; end;
  return y;
end;

function acts_in_faw(): 0..FAW_ACTS;
var n: 0..FAW_ACTS;
begin
  n := 0;
  for k: 0..FAW_ACTS-1 do
    if faw[k] < T_FAW then n := n + 1; end;
  end;
  return n;
end;

-- the timing rules on bank b in state s; the other banks come from
-- registers, which the device ages stand for
function timing_ok(op: op_t; b: bank_t; s: bank_state_t): boolean;
var cas_ok: boolean;
begin
  cas_ok := other_min(1, b) >= T_CCD_S & other_min(2, b) >= T_CCD_S &
            s.rd >= T_CCD_L & s.wr >= T_CCD_L;
  switch op
  case ACT:
    return !s.open & s.pre >= T_RP & s.act >= T_RC & s.ref >= T_RFC &
           other_min(0, b) >= T_RRD_S & acts_in_faw() < FAW_ACTS;
  case RD:
    return s.open & s.act >= T_RCD & cas_ok &
           min2(other_min(2, b), s.wr) >= T_WL + T_BURST + T_WTR;
  case WR:
    return s.open & s.act >= T_RCD & cas_ok & min2(other_min(1, b), s.rd) >= T_RTW;
  case PRE:
    return s.open & s.act >= T_RAS & s.rd >= T_RTP & s.wr >= T_WL + T_BURST + T_WR;
  case REFPB:
    return !s.open & s.pre >= T_RP;
  else
    return false;
  end;
end;

procedure device_command(c: cmd_t; e: entry_t);
var b: bank_t;
begin
  b := c.bank;
  if !timing_ok(c.op, b, device[b]) then error "command breaks a timing rule at the device"; end;
  if (c.op = RD | c.op = WR) then
    if device[b].row != e.row then error "column command to the wrong row"; end;
    if c.op = RD & phase != 1 then error "RD outside its inbound slot"; end;
    if c.op = WR & !e.sent then error "WR before its line has left"; end;
  end;
  if c.op = ACT then
    for k: 0..FAW_ACTS-2 do faw[k+1] := faw[k]; end;
    faw[0] := 0;
  end;
  apply(device[b], c.op, c.row, 0);
end;

procedure remove_entry(i: widx_t);
begin
  for j: widx_t do
    if j >= i & j + 1 < win_n then win[j] := win[j+1]; end;
  end;
  win_n := win_n - 1;
  undefine win[win_n];
  if i = 0 then oldest_wait := 0; end;
end;

procedure check_and_issue(var next_pick: pick_t);
var s: bank_state_t;
    op: op_t;
    e: entry_t;
    c: cmd_t;
begin
  undefine c;
  c.valid := false;
  if !pick.valid then
    command := c;
    return;
  end;
  if pick.gone then error "command for a request that has already issued"; end;

  s := rdata;
  if BYPASS & command.valid & command.bank = pick.bank then
    apply(s, command.op, command.row, 1);
  end;
  if HOLD >= 1 & command.valid & command.bank = pick.bank then
    command := c;
    return;
  end;
  if HOLD >= 2 & older_command.valid & older_command.bank = pick.bank then
    command := c;
    return;
  end;

  undefine e;
  op := NOP;
  switch pick.target
  case ENTRY:
    e := win[pick.idx];
    if yields(pick.idx) then
    elsif !s.open then
      op := ACT;
    elsif s.row = e.row then
      if e.write then
        if e.sent then op := WR; end;
      elsif phase = 1 then
        op := RD;
      end;
    elsif !holds_row(pick.bank) then
      op := PRE;
    end;
  case IDLE_PRE:
    if s.open then op := PRE; end;
  case REFRESH:
    if s.open then op := PRE; else op := REFPB; end;
  else
  end;

  if op != NOP then
    if !timing_ok(op, pick.bank, s) then op := NOP; end;
  end;

  if op != NOP then
    c.valid := true;
    c.op := op;
    c.bank := pick.bank;
    if op = ACT then c.row := e.row; else undefine c.row; end;
    device_command(c, e);

    if op = ACT then
      view_open[c.bank] := true;
      view_row[c.bank] := c.row;
    elsif op = PRE then
      view_open[c.bank] := false;
      undefine view_row[c.bank];
    elsif op = REFPB then
      refresh_due := false;
      refresh_wait := 0;
      refresh_bank := (refresh_bank + 1) % BANKS;
    end;

    if op = RD | op = WR then
      if pick.target != ENTRY then error "column command without a request"; end;
      if line_blocked(pick.idx) then error "request passed an older request to its line"; end;
      if next_pick.valid & next_pick.target = ENTRY then
        if next_pick.idx = pick.idx then
          next_pick.gone := true;
        elsif next_pick.idx > pick.idx then
          next_pick.idx := next_pick.idx - 1;
        end;
      end;
      remove_entry(pick.idx);
    end;
  end;
  command := c;
end;

procedure write_shadow(c: cmd_t; age: age_t);
begin
  if c.valid then apply(shadow[c.bank], c.op, c.row, age); end;
end;

-- kinds: 0 none, then write, bank, row and column in binary
const
  KINDS: 2 * BANKS * ROWS * COLS;

ruleset k: 0..KINDS; sent: 0..WIN; raise: boolean do
  rule "cycle"
    (k = 0 | win_n < WIN) &
    (sent = 0 | (sent - 1 < win_n & win[sent-1].write & !win[sent-1].sent)) &
    (!raise | (REFRESHES & !refresh_due & refresh_gap = REFI)) &
    (WRITES | k = 0 | k - 1 < BANKS * ROWS * COLS)
  ==>
  var next_pick: pick_t;
      read: bank_state_t;
      previous: cmd_t;
      n: 0..KINDS-1;
  begin
    -- write data has left
    if sent != 0 then win[sent-1].sent := true; end;

    -- insert, with bypass to the pick
    if k != 0 then
      n := k - 1;
      win[win_n].write := n / (BANKS * ROWS * COLS) = 1;
      win[win_n].bank := (n / (ROWS * COLS)) % BANKS;
      win[win_n].row := (n / COLS) % ROWS;
      win[win_n].col := n % COLS;
      win[win_n].sent := false;
      win_n := win_n + 1;
    end;

    -- pick and shadow read
    choose(next_pick);
    if next_pick.valid then
      read := shadow[next_pick.bank];
    else
      undefine read;
    end;

    -- shadow write of the command issued last cycle
    if !WRITE_IN_ISSUE_CYCLE then
      write_shadow(pending_write, 1);
    end;

    -- check and issue
    previous := command;
    check_and_issue(next_pick);
    older_command := previous;
    if WRITE_IN_ISSUE_CYCLE then
      write_shadow(command, 0);
      undefine pending_write;
      pending_write.valid := false;
    else
      pending_write := command;
    end;

    -- time passes
    pick := next_pick;
    rdata := read;
    if pick.valid then age_state(rdata); end;
    for b: bank_t do
      age_state(shadow[b]);
      age_state(device[b]);
    end;
    for j: 0..FAW_ACTS-1 do faw[j] := older(faw[j]); end;
    phase := 1 - phase;
    if win_n > 0 & oldest_wait < (CHECK_BOUNDS ? AGE_CAP : AGE_LIMIT) then
      oldest_wait := oldest_wait + 1;
    end;
    if raise then
      refresh_due := true;
      refresh_gap := 0;
    elsif refresh_gap < REFI then
      refresh_gap := refresh_gap + 1;
    end;
    if CHECK_BOUNDS & refresh_due & refresh_wait < REF_CAP then
      refresh_wait := refresh_wait + 1;
    end;
  end;
end;

startstate "after start-up"
  undefine win;
  win_n := 0;
  oldest_wait := 0;
  for b: bank_t do
    shadow[b].open := false;
    undefine shadow[b].row;
    shadow[b].act := MAXT;
    shadow[b].pre := MAXT;
    shadow[b].rd := MAXT;
    shadow[b].wr := MAXT;
    shadow[b].ref := MAXT;
    device[b] := shadow[b];
    view_open[b] := false;
    undefine view_row[b];
  end;
  undefine pick;
  pick.valid := false;
  undefine rdata;
  undefine command;
  command.valid := false;
  undefine older_command;
  older_command.valid := false;
  undefine pending_write;
  pending_write.valid := false;
  refresh_due := false;
  refresh_bank := 0;
  refresh_wait := 0;
  refresh_gap := REFI;
  phase := 0;
  for j: 0..FAW_ACTS-1 do faw[j] := MAXT; end;
end;

invariant "shadow and pick view follow the device"
  forall b: bank_t do
    view_open[b] = device[b].open &
    (view_open[b] -> view_row[b] = device[b].row)
  end;

invariant "oldest request leaves within the bound"
  CHECK_BOUNDS -> oldest_wait < AGE_CAP;

invariant "refresh is issued within the bound"
  CHECK_BOUNDS -> refresh_wait < REF_CAP;

liveness "window drains"
  win_n = 0;
