const
  CONN_MOD:     16;     -- connection numbers
  CONN_AHEAD:   7;      -- a new connection is ahead by 1..CONN_AHEAD
  SCRUB_CONN:   4;      -- send_conn step of the scrub
  GEN_MOD:      8;      -- generations, 4096 in the design
  SCRUB_GEN:    4;      -- local_gen step of the scrub, 2048 in the design
  NSEQ:         3;      -- blocks of both messages
  STAGE_BLOCKS: 2;      -- staging toward the controller
  FIRST_WINDOW: 2;
  RETRY_LIMIT:  1;
  CHAN_DEPTH:   2;      -- frames held by the network in each direction
  MAX_PASS:     2;      -- later frames that may overtake one frame
  HELD_PASS:    MAX_PASS;  -- overtakes of one ack on its whole way, at least MAX_PASS

  MAX_LOSS:     2;
  MAX_DUP:      1;
  MAX_RECLAIM:  1;
  MAX_INI_RESET: 1;
  MAX_TGT_RESET: 1;

  HOLD_ACKS:    true;   -- an ack leaves once the controller has taken what it covers
  ACK_QUEUE:    1;      -- held acks per target, a few in the design

  -- SEEDED FAULTS, all off here
  BUG_REOPEN:       false;  -- a repeat CONNECT_DATA reopens its connection
  BUG_ANY_CONN:     false;  -- CONNECT_DATA opens for any other number
  BUG_FAIL_OPEN:    false;  -- failure leaves the send state open
  BUG_SCRUB_CONN:   false;  -- scrub leaves send_conn alone
  BUG_SCRUB_GEN:    false;  -- scrub leaves local_gen alone
  BUG_APPEND:       false;  -- controller appends segments in arrival order
  BUG_REPLAY_CUR:   false;  -- replay restarts at the send cursor
  CHECK_END_TO_END: false;  -- delivered also means the controller holds every byte
  CHECK_NO_SPURIOUS: true;  -- a timeout failure needs a fault since the chain was empty
  CHECK_STALE_OPEN: true;   -- no frame older than the open connection opens another

type
  conn_t:  0..CONN_MOD-1;
  gen_t:   0..GEN_MOD-1;
  seq_t:   0..NSEQ;
  msg_t:   0..1;
  off_t:   0..1;
  win_t:   0..STAGE_BLOCKS;
  try_t:   0..RETRY_LIMIT;
  chan_n:  0..CHAN_DEPTH;
  chan_i:  0..CHAN_DEPTH-1;
  stage_n: 0..STAGE_BLOCKS;
  stage_i: 0..STAGE_BLOCKS-1;
  held_n:  0..ACK_QUEUE;
  held_i:  0..ACK_QUEUE-1;

  op_t:     enum { F_CONNECT_DATA, F_DATA, F_ACK, F_REJECT };
  mstate_t: enum { M_WAIT, M_QUEUED, M_SENT, M_DELIVERED, M_FAILED };
  reason_t: enum { R_NONE, R_TIMEOUT, R_ENGINE_RESET };

  frame_t: record
    op:   op_t;
    conn: conn_t;
    gen:  gen_t;     -- data: held target_gen; ACK and REJECT: local_gen
    seq:  seq_t;     -- data: block sequence; ACK: expected; REJECT: echoed
    msg:  msg_t;
    off:  off_t;
    last: boolean;
    empty: boolean;  -- zero-length probe
    win:  win_t;
    egen: gen_t;     -- REJECT: echoed generation
    pass: 0..MAX_PASS;
    age:  0..3;      -- connection changes since sent, CHECK_STALE_OPEN only
  end;

  chan_t: record
    n: chan_n;
    f: array [chan_i] of frame_t;
  end;

  send_ctx_t: record
    open:  boolean;
    conn:  conn_t;
    tgen:  gen_t;
    una:   seq_t;
    nxt:   seq_t;
    win:   win_t;
  end;

  recv_ctx_t: record
    open:     boolean;
    conn:     conn_t;
    expected: seq_t;
    lgen:     gen_t;
    age:      0..3;  -- age of the frame that opened it, CHECK_STALE_OPEN only
  end;

  held_ack_t: record
    conn: conn_t;
    gen:  gen_t;
    seq:  seq_t;
    left: stage_n;   -- staged segments still to be taken before it leaves
    pass: 0..HELD_PASS;  -- rejects sent past it
  end;

  seg_t: record
    msg: msg_t;
    off: off_t;
  end;

  message_t: record
    st:     mstate_t;
    reason: reason_t;
    first:  seq_t;
  end;

var
  sctx:      send_ctx_t;           -- initiator context as the cache holds it
  sctx_sram: send_ctx_t;           -- copy in SRAM
  sctx_wb:   boolean;              -- a write of sctx is still queued
  cur:       seq_t;                -- in-flight entry: send cursor
  connect:   boolean;              -- next frame goes out as CONNECT_DATA
  probe:     boolean;              -- a zero-length frame is owed
  retries:   try_t;

  rctx:      recv_ctx_t;
  rctx_sram: recv_ctx_t;
  rctx_wb:   boolean;
  stage:     record n: stage_n; s: array [stage_i] of seg_t; end;
  held:      record n: held_n; a: array [held_i] of held_ack_t; end;

  to_tgt:    chan_t;
  to_ini:    chan_t;

  msgs:      array [msg_t] of message_t;

  -- Shadow state for the checks
  accepted:  array [msg_t] of array [off_t] of boolean;
  placed:    array [msg_t] of array [off_t] of boolean;
  fill:      array [msg_t] of 0..2;             -- BUG_APPEND position
  conn_next: seq_t;                              -- next block on the open connection
  replay_at: seq_t;                              -- first block a replay must send
  held_fault: boolean;                           -- a fault since the chain was last empty

  losses, dups, reclaims, ini_resets, tgt_resets: 0..2;


-- HELPERS

function msg_len(m: msg_t): 1..2;
begin
  if m = 0 then return 2; else return 1; endif;
end;

function conn_ahead(a: conn_t; b: conn_t): 0..CONN_MOD-1;
begin
  return (a + CONN_MOD - b) % CONN_MOD;
end;

-- CHANNELS

procedure chan_put(var c: chan_t; f: frame_t);
begin
  assert c.n < CHAN_DEPTH "channel overflow";
  c.f[c.n] := f;
  c.f[c.n].pass := 0;
  c.n := c.n + 1;
end;

function can_take(c: chan_t; i: chan_i): boolean;
begin
  if i >= c.n then return false; endif;
  for j: chan_i do
    if j < i & c.f[j].pass >= MAX_PASS then return false; endif;
  end;
  return true;
end;

procedure chan_pass(var c: chan_t; i: chan_i);
begin
  for j: chan_i do
    if j < i then c.f[j].pass := c.f[j].pass + 1; endif;
  end;
end;

procedure chan_take(var c: chan_t; i: chan_i);
begin
  for j: chan_i do
    if j >= i & j + 1 < c.n then c.f[j] := c.f[j+1]; endif;
  end;
  c.n := c.n - 1;
  undefine c.f[c.n];
end;

-- CONTEXT WRITES

-- The cache is write-through behind a queue. One queued write is modelled,
-- so a reset loses at most the latest change. The SRAM copy is dropped from
-- the state once no reset can follow.
procedure write_send();
begin
  if ini_resets < MAX_INI_RESET then
    if sctx_wb then sctx_sram := sctx; endif;
    sctx_wb := true;
  endif;
end;

procedure write_recv();
begin
  if tgt_resets < MAX_TGT_RESET then
    if rctx_wb then rctx_sram := rctx; endif;
    rctx_wb := true;
  endif;
end;

-- INITIATOR

procedure note_fault();
begin
  held_fault := true;
end;

-- Ages saturate at 3, and the check is skipped once both ages saturate.
procedure age_frames();
begin
  if CHECK_STALE_OPEN then
    for i: chan_i do
      if i < to_tgt.n then
        if to_tgt.f[i].age < 3 then to_tgt.f[i].age := to_tgt.f[i].age + 1; endif;
      endif;
    end;
    if rctx.open & rctx.age < 3 then rctx.age := rctx.age + 1; endif;
  endif;
end;

procedure start_replay();
begin
  sctx.conn := (sctx.conn + 1) % CONN_MOD;
  age_frames();
  replay_at := sctx.una;
  if !BUG_REPLAY_CUR then cur := sctx.una; endif;
  connect := true;
  probe := false;
end;

procedure fail_held(r: reason_t);
begin
  for m: msg_t do
    if msgs[m].st = M_SENT | (r = R_ENGINE_RESET & msgs[m].st = M_QUEUED) then
      msgs[m].st := M_FAILED;
      msgs[m].reason := r;
    endif;
  end;
end;

procedure complete_upto(a: seq_t);
begin
  for m: msg_t do
    if msgs[m].st = M_SENT & msgs[m].first + msg_len(m) <= a then
      for k: off_t do
        if k < msg_len(m) then
          assert accepted[m][k] "completion before every byte was accepted";
          if CHECK_END_TO_END then
            assert placed[m][k] "completion before the controller holds every byte";
          endif;
        endif;
      end;
      msgs[m].st := M_DELIVERED;
    endif;
  end;
end;

procedure ini_ack(f: frame_t);
begin
  if !sctx.open | f.conn != sctx.conn then
    return;
  endif;
  if f.gen != sctx.tgen then
    sctx.tgen := f.gen;
    start_replay();
    retries := 0;
    write_send();
    return;
  endif;
  if f.seq = sctx.una then
    sctx.win := f.win;
    retries := 0;
    write_send();
  elsif f.seq > sctx.una & f.seq <= sctx.nxt then
    sctx.una := f.seq;
    sctx.win := f.win;
    if cur < sctx.una then cur := sctx.una; endif;
    if replay_at < cur then replay_at := cur; endif;
    retries := 0;
    write_send();
    complete_upto(f.seq);
  endif;
end;

procedure ini_reject(f: frame_t);
begin
  if !sctx.open | f.conn != sctx.conn | f.egen != sctx.tgen then
    return;
  endif;
  sctx.tgen := f.gen;
  start_replay();
  retries := 0;
  write_send();
end;

-- TARGET

procedure send_to_ini(op: op_t; conn: conn_t; seq: seq_t; egen: gen_t);
var a: frame_t;
begin
  undefine a;
  a.op := op;
  a.conn := conn;
  a.gen := rctx.lgen;
  a.seq := seq;
  if op = F_ACK then
    a.win := STAGE_BLOCKS - stage.n;
  else
    a.egen := egen;
    for j: held_i do
      if j < held.n then held.a[j].pass := held.a[j].pass + 1; endif;
    end;
  endif;
  if to_ini.n < CHAN_DEPTH then chan_put(to_ini, a); endif;
end;

-- Every staged segment must be taken before the ack leaves, because the ack
-- covers all of them. A full queue drops the ack, which counts as a loss.
procedure tgt_ack(conn: conn_t; seq: seq_t);
begin
  if !HOLD_ACKS | (stage.n = 0 & held.n = 0) then
    send_to_ini(F_ACK, conn, seq, 0);
  elsif held.n < ACK_QUEUE then
    held.a[held.n].conn := conn;
    held.a[held.n].gen := rctx.lgen;
    held.a[held.n].seq := seq;
    held.a[held.n].left := stage.n;
    held.a[held.n].pass := 0;
    held.n := held.n + 1;
  else
    note_fault();
  endif;
end;

-- The window is the staging room at release.
procedure release_ack();
var a: frame_t;
begin
  undefine a;
  a.op := F_ACK;
  a.conn := held.a[0].conn;
  a.gen := held.a[0].gen;
  a.seq := held.a[0].seq;
  a.win := STAGE_BLOCKS - stage.n;
  chan_put(to_ini, a);

  -- overtakes beyond HELD_PASS - MAX_PASS count in the network
  if held.a[0].pass > HELD_PASS - MAX_PASS then
    to_ini.f[to_ini.n - 1].pass := held.a[0].pass - (HELD_PASS - MAX_PASS);
  endif;

  for j: held_i do
    if j + 1 < held.n then held.a[j] := held.a[j+1]; endif;
  end;
  held.n := held.n - 1;
  undefine held.a[held.n];
end;

function draws_reject(f: frame_t): boolean;
begin
  if f.gen != rctx.lgen then return true; endif;
  if f.op = F_CONNECT_DATA then
    return rctx.open & f.conn != rctx.conn & !BUG_ANY_CONN
      & conn_ahead(f.conn, rctx.conn) > CONN_AHEAD;
  endif;
  return !rctx.open | f.conn != rctx.conn;
end;

procedure tgt_data(f: frame_t);
var same_conn: boolean;
begin
  -- shadow: the connection stays the same unless a new one legally opens
  same_conn := rctx.open & f.conn = rctx.conn;

  if draws_reject(f) then
    send_to_ini(F_REJECT, f.conn, f.seq, f.gen);
    return;
  endif;

  if f.op = F_CONNECT_DATA then
    if !rctx.open then
      rctx.open := true;
      if CHECK_STALE_OPEN then rctx.age := f.age; endif;
      rctx.conn := f.conn;
      rctx.expected := f.seq;
      conn_next := f.seq;
    elsif f.conn = rctx.conn then
      if BUG_REOPEN then rctx.expected := f.seq; endif;
    else
      if CHECK_STALE_OPEN then
        assert f.age <= rctx.age | rctx.age = 3
          "a frame older than the open connection opened another";
        rctx.age := f.age;
      endif;
      rctx.conn := f.conn;
      rctx.expected := f.seq;
      conn_next := f.seq;
    endif;
    write_recv();
  endif;

  if f.empty then
    if f.seq <= rctx.expected then
      tgt_ack(f.conn, rctx.expected);
    endif;
    return;
  endif;

  if f.seq = rctx.expected then
    if stage.n < STAGE_BLOCKS then
      if same_conn then
        assert f.seq = conn_next "block delivered out of order within one connection";
      endif;
      conn_next := f.seq + 1;
      rctx.expected := rctx.expected + 1;
      write_recv();
      accepted[f.msg][f.off] := true;
      if BUG_APPEND | CHECK_END_TO_END then
        stage.s[stage.n].msg := f.msg;
        stage.s[stage.n].off := f.off;
      endif;
      stage.n := stage.n + 1;
    endif;
    tgt_ack(f.conn, rctx.expected);
  elsif f.seq < rctx.expected then
    tgt_ack(f.conn, rctx.expected);
  endif;
end;

-- START

startstate
begin
  undefine sctx;
  sctx.open := false;
  sctx.conn := 0;
  sctx.tgen := 0;
  sctx.una := 0;
  sctx.nxt := 0;
  sctx.win := 0;
  if MAX_INI_RESET > 0 then sctx_sram := sctx; else undefine sctx_sram; endif;
  sctx_wb := false;
  cur := 0;
  connect := false;
  probe := false;
  retries := 0;

  rctx.open := false;
  rctx.conn := 0;
  rctx.expected := 0;
  rctx.lgen := 0;
  if MAX_TGT_RESET > 0 then rctx_sram := rctx; else undefine rctx_sram; endif;
  rctx_wb := false;
  undefine stage;
  stage.n := 0;
  undefine held;
  held.n := 0;

  undefine to_tgt;
  to_tgt.n := 0;
  undefine to_ini;
  to_ini.n := 0;

  for m: msg_t do
    msgs[m].st := M_WAIT;
    msgs[m].reason := R_NONE;
    undefine msgs[m].first;
    for k: off_t do
      accepted[m][k] := false;
      placed[m][k] := false;
    end;
    fill[m] := 0;
  end;
  conn_next := 0;
  replay_at := 0;
  held_fault := false;

  losses := 0; dups := 0; reclaims := 0; ini_resets := 0; tgt_resets := 0;
end;

-- HOST SIDE

ruleset m: msg_t do
  rule "controller posts descriptor"
    msgs[m].st = M_WAIT & (m = 0 | msgs[0].st != M_WAIT)
  ==>
  begin
    msgs[m].st := M_QUEUED;
  end;
end;

ruleset m: msg_t do
  rule "initiator SEND"
    msgs[m].st = M_QUEUED & (m = 0 | msgs[0].st != M_QUEUED)
  ==>
  begin
    if !sctx.open then
      sctx.conn := (sctx.conn + 1) % CONN_MOD;
      age_frames();
      sctx.open := true;
      sctx.win := FIRST_WINDOW;
      connect := true;
    endif;
    if sctx.una = sctx.nxt then
      cur := sctx.nxt;
      replay_at := sctx.nxt;
      held_fault := false;
    endif;
    msgs[m].first := sctx.nxt;
    msgs[m].st := M_SENT;
    sctx.nxt := sctx.nxt + msg_len(m);
    write_send();
  end;
end;

-- Lazy reclaim of the send side, allowed only with nothing held
rule "initiator SEND after idle limit"
  exists m: msg_t do msgs[m].st = M_QUEUED end & sctx.open & sctx.una = sctx.nxt
  & !connect
==>
begin
  sctx.open := false;
  write_send();
end;

function sendable(): boolean;
begin
  return probe | (cur < sctx.nxt & cur < sctx.una + sctx.win);
end;

rule "initiator sends frame"
  sctx.open & to_tgt.n < CHAN_DEPTH & sendable()
==>
var f: frame_t;
    m: msg_t;
begin
  assert cur >= sctx.una & cur < sctx.nxt "frame outside the held bytes";
  assert probe | cur < sctx.una + sctx.win "frame beyond the window";
  assert cur = replay_at "replay does not resend the held bytes in order";
  undefine f;
  f.op := connect ? F_CONNECT_DATA : F_DATA;
  f.conn := sctx.conn;
  f.gen := sctx.tgen;
  f.seq := cur;
  if CHECK_STALE_OPEN then f.age := 0; endif;
  m := 1;
  if msgs[0].st = M_SENT then
    if cur >= msgs[0].first & cur < msgs[0].first + 2 then m := 0; endif;
  endif;
  assert msgs[m].st = M_SENT & cur >= msgs[m].first & cur < msgs[m].first + msg_len(m)
    "held block belongs to no message";
  f.msg := m;
  f.off := cur - msgs[m].first;
  f.last := cur + 1 = msgs[m].first + msg_len(m);
  f.empty := probe;
  chan_put(to_tgt, f);
  connect := false;
  if !probe then
    cur := cur + 1;
    replay_at := cur;
  endif;
  probe := false;
end;

-- The retransmit timer is long against a round trip and a staging drain, so it
-- fires only once the network, the staging and the held acks are empty.
rule "initiator TIMEOUT"
  sctx.open & sctx.una < sctx.nxt & to_tgt.n = 0 & to_ini.n = 0 & stage.n = 0
  & held.n = 0 & !sendable()
==>
begin
  if retries < RETRY_LIMIT then
    retries := retries + 1;
    cur := sctx.una;
    replay_at := sctx.una;
    connect := true;
    probe := sctx.win = 0;
  else
    if CHECK_NO_SPURIOUS then
      assert held_fault "message failed without any fault";
    endif;
    fail_held(R_TIMEOUT);
    if !BUG_FAIL_OPEN then sctx.open := false; endif;
    sctx.una := sctx.nxt;
    cur := sctx.nxt;
    replay_at := sctx.nxt;
    retries := 0;
    connect := false;
    probe := false;
    write_send();
  endif;
end;

ruleset i: chan_i do
  rule "initiator receives"
    can_take(to_ini, i)
  ==>
  var f: frame_t;
  begin
    f := to_ini.f[i];
    chan_pass(to_ini, i);
    chan_take(to_ini, i);
    switch f.op
      case F_ACK:    ini_ack(f);
      case F_REJECT: ini_reject(f);
      else error "initiator got a data frame";
    endswitch;
  end;
end;

-- TARGET SIDE

-- A reject leaves ahead of the held acks, which counts as overtaking them. A
-- frame that would draw one waits while a held ack is at HELD_PASS, because an
-- ack passed by many rejects can meet its connection number again.
function target_may_take(i: chan_i): boolean;
begin
  if !can_take(to_tgt, i) | to_ini.n = CHAN_DEPTH then return false; endif;
  if draws_reject(to_tgt.f[i]) then
    for j: held_i do
      if j < held.n then
        if held.a[j].pass >= HELD_PASS then return false; endif;
      endif;
    end;
  endif;
  return true;
end;

ruleset i: chan_i do
  rule "target receives"
    target_may_take(i)
  ==>
  var f: frame_t;
  begin
    f := to_tgt.f[i];
    chan_pass(to_tgt, i);
    chan_take(to_tgt, i);
    switch f.op
      case F_CONNECT_DATA, F_DATA: tgt_data(f);
      else error "target got an ACK or REJECT";
    endswitch;
  end;
end;

rule "controller drains staging"
  stage.n > 0
==>
var s: seg_t;
begin
  if BUG_APPEND | CHECK_END_TO_END then s := stage.s[0]; endif;
  for j: stage_i do
    if j + 1 < stage.n then stage.s[j] := stage.s[j+1]; endif;
  end;
  stage.n := stage.n - 1;
  undefine stage.s[stage.n];
  for j: held_i do
    if j < held.n & held.a[j].left > 0 then held.a[j].left := held.a[j].left - 1; endif;
  end;
  if held.n > 0 & to_ini.n < CHAN_DEPTH then
    if held.a[0].left = 0 then release_ack(); endif;
  endif;

  if BUG_APPEND then
    assert fill[s.msg] < msg_len(s.msg) & fill[s.msg] = s.off
      "segment placed at the wrong position";
    fill[s.msg] := fill[s.msg] + 1;
  elsif CHECK_END_TO_END then
    placed[s.msg][s.off] := true;
  endif;
end;

-- Only for an ack that found the channel full when its last segment was taken
rule "target releases held ack"
  held.n > 0 & held.a[0].left = 0 & to_ini.n < CHAN_DEPTH
==>
begin
  release_ack();
end;

-- FAULTS

ruleset i: chan_i do
  rule "network loses frame to target"
    i < to_tgt.n & losses < MAX_LOSS
  ==>
  begin
    chan_take(to_tgt, i);
    losses := losses + 1;
    note_fault();
  end;

  rule "network loses frame to initiator"
    i < to_ini.n & losses < MAX_LOSS
  ==>
  begin
    chan_take(to_ini, i);
    losses := losses + 1;
    note_fault();
  end;

  rule "network duplicates frame to target"
    i < to_tgt.n & to_tgt.n < CHAN_DEPTH & dups < MAX_DUP
  ==>
  begin
    chan_put(to_tgt, to_tgt.f[i]);
    dups := dups + 1;
  end;

  rule "network duplicates frame to initiator"
    i < to_ini.n & to_ini.n < CHAN_DEPTH & dups < MAX_DUP
  ==>
  begin
    chan_put(to_ini, to_ini.f[i]);
    dups := dups + 1;
  end;
end;

rule "target reclaims idle receive state"
  rctx.open & reclaims < MAX_RECLAIM
==>
begin
  rctx.lgen := (rctx.lgen + 1) % GEN_MOD;
  rctx.open := false;
  undefine rctx.age;
  write_recv();
  reclaims := reclaims + 1;
  note_fault();
end;

rule "SRAM takes queued initiator write"
  sctx_wb
==>
begin
  sctx_sram := sctx;
  sctx_wb := false;
end;

rule "SRAM takes queued target write"
  rctx_wb
==>
begin
  rctx_sram := rctx;
  rctx_wb := false;
end;

-- The queued write is lost, then the scrub runs on the SRAM copy.
rule "engine reset on the initiator side"
  ini_resets < MAX_INI_RESET & exists m: msg_t do msgs[m].st = M_SENT end
==>
begin
  sctx := sctx_sram;
  sctx_wb := false;
  sctx.open := false;
  sctx.una := sctx.nxt;
  if !BUG_SCRUB_CONN then sctx.conn := (sctx.conn + SCRUB_CONN) % CONN_MOD; endif;
  age_frames();
  cur := sctx.nxt;
  replay_at := sctx.nxt;
  connect := false;
  probe := false;
  retries := 0;
  fail_held(R_ENGINE_RESET);
  undefine sctx_sram;
  ini_resets := ini_resets + 1;
end;

rule "engine reset on the target side"
  tgt_resets < MAX_TGT_RESET & rctx.open
==>
begin
  rctx := rctx_sram;
  rctx_wb := false;
  rctx.open := false;
  undefine rctx.age;
  if !BUG_SCRUB_GEN then rctx.lgen := (rctx.lgen + SCRUB_GEN) % GEN_MOD; endif;
  undefine rctx_sram;
  undefine stage;
  stage.n := 0;
  undefine held;
  held.n := 0;
  tgt_resets := tgt_resets + 1;
  note_fault();
end;

rule "all messages closed"
  forall m: msg_t do msgs[m].st = M_DELIVERED | msgs[m].st = M_FAILED end
  & to_tgt.n = 0 & to_ini.n = 0 & stage.n = 0 & held.n = 0
==>
begin
end;

-- PROPERTIES

invariant "una never passes nxt"
  sctx.una <= sctx.nxt & cur <= sctx.nxt;

liveness "every message completes or fails"
  forall m: msg_t do msgs[m].st = M_DELIVERED | msgs[m].st = M_FAILED end;
