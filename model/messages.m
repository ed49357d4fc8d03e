const
  WAYS: 3;
  MAXLEN: 2;
  ROWS: 2;
  LKPS: 2;
  DEPTH0: 1;
  EXPS: 4;
  LOOKUPS: 2;
  EVICTS: 2;
  WRITES: 1;
  CHANGES: 0;

type
  way_t: scalarset(WAYS);
  block_t: 0..1;
  page_t: 0..1;
  pos_t: 0..MAXLEN-1;
  len_t: 1..MAXLEN;
  count_t: 0..MAXLEN;
  ver_t: 0..WRITES;
  stream_t: 0..1;
  slot_t: 0..LKPS-1;
  nlk_t: 0..LKPS;
  row_t: 0..ROWS-1;
  nrow_t: 0..ROWS;
  exp_t: 0..EXPS-1;
  nexp_t: 0..EXPS;
  requester_t: 0..4;
  waymask_t: array[way_t] of boolean;

  -- ghost contents, compared at every read
  line_t: record
    blk: block_t;
    ver: ver_t;
    pos: pos_t;
  end;

  -- ver is ghost: the tag compares blk only
  entry_t: record
    head: boolean;
    blk: block_t;
    ver: ver_t;
    next: way_t;
    last: boolean;
    pos: pos_t;
  end;

  fill_phase_t: enum { F_IDLE, F_RECV, F_DISCARD, F_FULL, F_HOLD, F_WRITE,
                       F_TAGWR, F_SETV, F_FREE };

  fill_t: record
    phase: fill_phase_t;
    blk: block_t;
    ver: ver_t;
    count: count_t;
    buf: array[pos_t] of line_t;
    way: array[pos_t] of way_t;
    written: count_t;
  end;

  evict_t: record
    busy: boolean;
    blk: block_t;
    ver: ver_t;
    len: len_t;
    pos: pos_t;
  end;

  lookup_state_t: enum { LK_REG, LK_HIT, LK_READ };

  lookup_t: record
    state: lookup_state_t;
    blk: block_t;
    drop: boolean;
    from_buf: boolean;
    way: array[pos_t] of way_t;
    len: len_t;
    ver: ver_t;
    line: pos_t;
    row: row_t;
    fresh: ver_t;
  end;

  expect_t: record
    dec: boolean;
    blk: block_t;
    ver: ver_t;
    len: len_t;
  end;

  row_entry_t: record
    used: boolean;
    written: boolean;
    stream: stream_t;
    dec: boolean;
    line: line_t;
  end;

  walk_step_t: enum { W_IDLE, W_READ, W_CLEAR, W_END };

var
  -- code in memory and the first-level cache
  ver: array[block_t] of ver_t;
  len: array[block_t] of len_t;
  lookups_left: 0..LOOKUPS;
  evicts_left: 0..EVICTS;
  writes_left: 0..WRITES;
  min_ver: array[block_t] of ver_t;
  ev: evict_t;

  -- the set
  valid: array[way_t] of boolean;
  tag: array[way_t] of entry_t;
  data: array[way_t] of line_t;

  -- registers
  enable: boolean;
  disabled: waymask_t;
  changes_left: 0..CHANGES;

  fill: fill_t;
  port_match: boolean;

  snp_req: boolean;
  snp_req_page: page_t;
  snp_req_ver: array[block_t] of ver_t;
  walk: walk_step_t;
  walk_page: page_t;
  walk_ver: array[block_t] of ver_t;
  walk_clear: waymask_t;

  lkp: array[stream_t] of array[slot_t] of lookup_t;
  nlk: array[stream_t] of nlk_t;
  miss_wait: array[stream_t] of boolean;
  dec_pend: array[stream_t] of boolean;
  dec_blk: array[stream_t] of block_t;

  -- queue
  row: array[row_t] of row_entry_t;
  qhead: row_t;
  qcount: nrow_t;
  waiter: requester_t;
  overtaken: 0..ROWS+1;

  -- rename side
  expect: array[stream_t] of array[exp_t] of expect_t;
  nexpect: array[stream_t] of nexp_t;
  epos: array[stream_t] of pos_t;

-- block 0 lies in page 1, block 1 in page 0 and runs into page 1
function page_match(b: block_t; p: page_t): boolean;
begin
  if b = 0 then
    return p = 1;
  else
    return true;
  end;
end;

function capacity(s: stream_t): nlk_t;
begin
  if s = 0 then return DEPTH0; else return 1; end;
end;

function searchable(): boolean;
begin
  return fill.phase = F_FULL | fill.phase = F_HOLD | fill.phase = F_WRITE
       | fill.phase = F_TAGWR | fill.phase = F_SETV;
end;

function enabled_ways(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if !disabled[w] then n := n + 1; end;
  end;
  return n;
end;

function chain_len(h: way_t): len_t;
begin
  if tag[h].last then return 1; else return 2; end;
end;

function in_chain(h: way_t; w: way_t): boolean;
begin
  return w = h | (!tag[h].last & tag[h].next = w);
end;

function chain_valid(h: way_t): boolean;
begin
  return valid[h] & (tag[h].last | valid[tag[h].next]);
end;

function buf_users(): boolean;
begin
  return exists s: stream_t do exists i: slot_t do
    i < nlk[s] & lkp[s][i].state != LK_REG & lkp[s][i].from_buf
  end end;
end;

function holds(w: way_t): boolean;
begin
  return exists s: stream_t do exists i: slot_t do
    i < nlk[s] & lkp[s][i].state != LK_REG & !lkp[s][i].from_buf
    & (lkp[s][i].way[0] = w | (lkp[s][i].len = 2 & lkp[s][i].way[1] = w))
  end end;
end;

function fill_held(): boolean;
begin
  return holds(fill.way[0]) | (fill.count = 2 & holds(fill.way[1]));
end;

procedure fill_release();
begin
  undefine fill;
  fill.phase := F_IDLE;
end;

procedure fill_cancel();
begin
  if fill.phase = F_RECV then
    fill.phase := F_DISCARD;
    undefine fill.buf;
    undefine fill.blk;
    undefine fill.ver;
  elsif searchable() then
    fill.phase := F_FREE;
  end;
end;

-- snoop compare, every cycle of a walk
procedure snoop_compare();
begin
  if walk != W_IDLE then
    if (fill.phase = F_RECV | searchable()) & page_match(fill.blk, walk_page) then
      fill_cancel();
    end;
    if ev.busy & page_match(ev.blk, walk_page) then
      port_match := true;
    end;
  end;
end;

procedure clear_chain(h: way_t);
begin
  valid[h] := false;
  if !tag[h].last then valid[tag[h].next] := false; end;
end;

procedure config_change();
begin
  for w: way_t do valid[w] := false; end;
  fill_cancel();
end;

procedure lookup_remove(s: stream_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < LKPS - 1 then lkp[s][j] := lkp[s][j + 1]; end;
  end;
  undefine lkp[s][LKPS - 1];
  nlk[s] := nlk[s] - 1;
end;

procedure expect_push(s: stream_t; dec: boolean; b: block_t; v: ver_t; n: len_t);
begin
  assert nexpect[s] < EXPS "expectation list overflow";
  expect[s][nexpect[s]].dec := dec;
  expect[s][nexpect[s]].blk := b;
  if dec then
    undefine expect[s][nexpect[s]].ver;
    expect[s][nexpect[s]].len := 1;
  else
    expect[s][nexpect[s]].ver := v;
    expect[s][nexpect[s]].len := n;
  end;
  nexpect[s] := nexpect[s] + 1;
end;

procedure expect_pop(s: stream_t);
begin
  for j: exp_t do
    if j < EXPS - 1 then expect[s][j] := expect[s][j + 1]; end;
  end;
  undefine expect[s][EXPS - 1];
  nexpect[s] := nexpect[s] - 1;
end;

-- rename takes the head row as soon as it is written, so the queue adds no
-- interleavings of its own. A row is still held from its reservation until
-- every row ahead of it has been written.
procedure rename_drain();
var s: stream_t;
begin
  while qcount > 0 & row[qhead].written do
    s := row[qhead].stream;
    assert nexpect[s] > 0 "row delivered that no response announced";
    assert row[qhead].dec = expect[s][0].dec & row[qhead].line.blk = expect[s][0].blk
      "row delivered out of stream order";
    if !row[qhead].dec then
      assert row[qhead].line.ver = expect[s][0].ver & row[qhead].line.pos = epos[s]
        "line delivered out of block order or from another version";
    end;
    if row[qhead].dec | epos[s] = expect[s][0].len - 1 then
      expect_pop(s);
      epos[s] := 0;
    else
      epos[s] := epos[s] + 1;
    end;
    undefine row[qhead];
    row[qhead].used := false;
    qhead := (qhead + 1) % ROWS;
    qcount := qcount - 1;
  end;
end;

function free_rows(): nrow_t;
begin
  return ROWS - qcount;
end;

procedure reserve(r: requester_t; n: len_t);
var t: row_t;
begin
  if waiter = r then
    waiter := 0;
    overtaken := 0;
  elsif waiter != 0 then
    assert overtaken < ROWS + 1 "reservation overtaken without bound";
    overtaken := overtaken + 1;
  end;
  for k: 0..MAXLEN-1 do
    if k < n then
      t := (qhead + qcount + k) % ROWS;
      row[t].used := true;
      row[t].written := false;
    end;
  end;
  qcount := qcount + n;
end;

-- oldest-first reservation
function may_reserve(r: requester_t; n: len_t): boolean;
begin
  return free_rows() >= n & (waiter = 0 | waiter = r);
end;

function lookup_eligible(s: stream_t; i: slot_t): boolean;
begin
  return i < nlk[s] & lkp[s][i].state = LK_HIT
       & forall j: slot_t do j >= i | lkp[s][j].state = LK_READ end;
end;

function dec_eligible(s: stream_t): boolean;
begin
  return dec_pend[s]
       & forall j: slot_t do j >= nlk[s] | lkp[s][j].state = LK_READ end;
end;

-- a walk clears ways from the row it read, so a fill that reuses one of them
-- in between can be left with part of its block valid. Such a block never
-- hits. Lines left valid behind an invalid head are cleared only when a fill
-- takes them as victims.
function complete(h: way_t): boolean;
begin
  return valid[h] & tag[h].head & chain_valid(h);
end;

function ownership(): boolean;
var owner: array[way_t] of boolean;
var w: way_t;
begin
  for x: way_t do owner[x] := false; end;
  for h: way_t do
    if complete(h) then
      if owner[h] | tag[h].pos != 0 then return false; end;
      if data[h].blk != tag[h].blk | data[h].ver != tag[h].ver | data[h].pos != 0 then
        return false;
      end;
      owner[h] := true;
      if !tag[h].last then
        w := tag[h].next;
        if owner[w] | tag[w].head | !tag[w].last | tag[w].pos != 1 then
          return false;
        end;
        if data[w].blk != tag[h].blk | data[w].ver != tag[h].ver | data[w].pos != 1 then
          return false;
        end;
        owner[w] := true;
      end;
    end;
  end;
  return true;
end;

ruleset n0: len_t; n1: len_t do
startstate
begin
  for b: block_t do
    ver[b] := 0;
    min_ver[b] := 0;
  end;
  len[0] := n0;
  len[1] := n1;
  lookups_left := LOOKUPS;
  evicts_left := EVICTS;
  writes_left := WRITES;
  undefine ev;
  ev.busy := false;

  for w: way_t do
    valid[w] := false;
    undefine tag[w];
    tag[w].head := false;
    undefine data[w];
  end;

  enable := true;
  for w: way_t do disabled[w] := false; end;
  changes_left := CHANGES;

  fill_release();
  port_match := false;

  snp_req := false;
  undefine snp_req_page;
  undefine snp_req_ver;
  walk := W_IDLE;
  undefine walk_page;
  undefine walk_ver;
  undefine walk_clear;

  undefine lkp;
  undefine dec_blk;
  for s: stream_t do
    nlk[s] := 0;
    miss_wait[s] := false;
    dec_pend[s] := false;
    nexpect[s] := 0;
    epos[s] := 0;
  end;
  undefine expect;

  for r: row_t do
    undefine row[r];
    row[r].used := false;
  end;
  qhead := 0;
  qcount := 0;
  waiter := 0;
  overtaken := 0;
end;
end;

-- eviction link

ruleset b: block_t do
  rule "evict start"
    !ev.busy & evicts_left > 0
  ==>
  begin
    evicts_left := evicts_left - 1;
    ev.busy := true;
    ev.blk := b;
    ev.ver := ver[b];
    ev.len := len[b];
    ev.pos := 0;
    snoop_compare();
  end;
end;

rule "evict line accepted"
  ev.busy & (fill.phase = F_IDLE | fill.phase = F_RECV | fill.phase = F_DISCARD)
==>
var last: boolean;
var line: line_t;
begin
  last := ev.pos = ev.len - 1;
  line.blk := ev.blk;
  line.ver := ev.ver;
  line.pos := ev.pos;

  switch fill.phase
  case F_IDLE:
    assert ev.pos = 0 "line accepted out of order";
    if !enable | port_match then
      if !last then
        fill.phase := F_DISCARD;
        fill.count := 1;
      end;
    else
      fill.phase := F_RECV;
      fill.blk := ev.blk;
      fill.ver := ev.ver;
      fill.buf[0] := line;
      fill.count := 1;
      if last then fill.phase := F_FULL; end;
    end;
  case F_RECV:
    assert ev.pos = fill.count & ev.blk = fill.blk "line accepted out of order";
    fill.buf[fill.count] := line;
    fill.count := fill.count + 1;
    if last then fill.phase := F_FULL; end;
  case F_DISCARD:
    assert ev.pos = fill.count "line accepted out of order";
    if last then
      fill_release();
    else
      fill.count := fill.count + 1;
    end;
  end;
  port_match := false;

  if last then
    undefine ev;
    ev.busy := false;
  else
    ev.pos := ev.pos + 1;
  end;
  snoop_compare();
end;

-- fill commit

rule "fill block dropped, too few enabled ways"
  fill.phase = F_FULL & enabled_ways() < fill.count
==>
begin
  fill.phase := F_FREE;
  snoop_compare();
end;

ruleset w0: way_t; w1: way_t do
  rule "fill tag row read, victims chosen and cleared"
    fill.phase = F_FULL & enabled_ways() >= fill.count
    & !disabled[w0] & (fill.count = 1 -> w1 = w0) & (fill.count = 2 -> (w1 != w0 & !disabled[w1]))
    & forall h: way_t do
        (valid[h] & tag[h].head & tag[h].blk = fill.blk & chain_len(h) = fill.count)
        -> (w0 = h & (fill.count = 1 | w1 = tag[h].next))
      end
  ==>
  begin
    -- every valid block that owns a victim, and a stored copy of this block, is cleared
    for h: way_t do
      if tag[h].head & valid[h] & (in_chain(h, w0) | in_chain(h, w1) | tag[h].blk = fill.blk) then
        clear_chain(h);
      end;
    end;
    valid[w0] := false;
    valid[w1] := false;
    fill.way[0] := w0;
    if fill.count = 2 then fill.way[1] := w1; end;
    fill.written := 0;
    fill.phase := F_HOLD;
    snoop_compare();
  end;
end;

rule "fill first data write"
  fill.phase = F_HOLD & !fill_held()
==>
begin
  data[fill.way[0]] := fill.buf[0];
  fill.written := 1;
  if fill.count = 1 then fill.phase := F_TAGWR; else fill.phase := F_WRITE; end;
  snoop_compare();
end;

rule "fill data write"
  fill.phase = F_WRITE
==>
begin
  data[fill.way[fill.written]] := fill.buf[fill.written];
  fill.written := fill.written + 1;
  if fill.written = fill.count then fill.phase := F_TAGWR; end;
  snoop_compare();
end;

rule "fill tag row write"
  fill.phase = F_TAGWR
==>
var w: way_t;
begin
  w := fill.way[0];
  tag[w].head := true;
  tag[w].blk := fill.blk;
  tag[w].ver := fill.ver;
  tag[w].pos := 0;
  tag[w].last := fill.count = 1;
  if fill.count = 2 then
    tag[w].next := fill.way[1];
    w := fill.way[1];
    tag[w].head := false;
    undefine tag[w].blk;
    undefine tag[w].ver;
    undefine tag[w].next;
    tag[w].pos := 1;
    tag[w].last := true;
  else
    undefine tag[w].next;
  end;
  fill.phase := F_SETV;
  snoop_compare();
end;

rule "fill valid bits set"
  fill.phase = F_SETV
==>
begin
  valid[fill.way[0]] := true;
  if fill.count = 2 then valid[fill.way[1]] := true; end;
  fill.phase := F_FREE;
  snoop_compare();
end;

rule "fill buffer freed"
  fill.phase = F_FREE & !buf_users()
==>
begin
  fill_release();
  snoop_compare();
end;

-- lookups

ruleset s: stream_t; b: block_t do
  rule "lookup accepted"
    nlk[s] < capacity(s) & !miss_wait[s] & lookups_left > 0
  ==>
  begin
    lookups_left := lookups_left - 1;
    undefine lkp[s][nlk[s]];
    lkp[s][nlk[s]].state := LK_REG;
    lkp[s][nlk[s]].blk := b;
    lkp[s][nlk[s]].drop := false;
    lkp[s][nlk[s]].fresh := min_ver[b];
    nlk[s] := nlk[s] + 1;
    snoop_compare();
  end;
end;

ruleset s: stream_t; i: slot_t do
  rule "lookup tag compare and response"
    i < nlk[s] & lkp[s][i].state = LK_REG
    & forall j: slot_t do j >= i | lkp[s][j].state != LK_REG end
  ==>
  var b: block_t;
  var hit: boolean;
  begin
    b := lkp[s][i].blk;
    hit := false;
    if lkp[s][i].drop | miss_wait[s] then
      lookup_remove(s, i);
    else
      if enable & searchable() & fill.blk = b then
        hit := true;
        lkp[s][i].from_buf := true;
        lkp[s][i].len := fill.count;
        lkp[s][i].ver := fill.ver;
      elsif enable then
        for h: way_t do
          if tag[h].head & tag[h].blk = b & chain_valid(h) then
            hit := true;
            lkp[s][i].from_buf := false;
            lkp[s][i].len := chain_len(h);
            lkp[s][i].ver := tag[h].ver;
            lkp[s][i].way[0] := h;
            if !tag[h].last then lkp[s][i].way[1] := tag[h].next; end;
          end;
        end;
      end;
      if hit then
        assert lkp[s][i].ver >= lkp[s][i].fresh "hit on a block of a snooped page";
        lkp[s][i].state := LK_HIT;
        expect_push(s, false, b, lkp[s][i].ver, lkp[s][i].len);
      else
        miss_wait[s] := true;
        for j: slot_t do
          if j > i & j < nlk[s] then lkp[s][j].drop := true; end;
        end;
        dec_pend[s] := true;
        dec_blk[s] := b;
        expect_push(s, true, b, 0, 1);
        lookup_remove(s, i);
      end;
    end;
    snoop_compare();
  end;
end;

-- row reservation

ruleset s: stream_t; i: slot_t do
  rule "lookup rows reserved"
    lookup_eligible(s, i) & may_reserve(1 + s, lkp[s][i].len)
  ==>
  begin
    lkp[s][i].row := (qhead + qcount) % ROWS;
    reserve(1 + s, lkp[s][i].len);
    lkp[s][i].state := LK_READ;
    lkp[s][i].line := 0;
    snoop_compare();
  end;

  rule "lookup rows refused"
    lookup_eligible(s, i) & free_rows() < lkp[s][i].len & waiter = 0
  ==>
  begin
    waiter := 1 + s;
    overtaken := 0;
    snoop_compare();
  end;
end;

ruleset s: stream_t do
  rule "decoder row reserved and written"
    dec_eligible(s) & may_reserve(3 + s, 1)
  ==>
  var t: row_t;
  begin
    t := (qhead + qcount) % ROWS;
    reserve(3 + s, 1);
    row[t].written := true;
    row[t].stream := s;
    row[t].dec := true;
    row[t].line.blk := dec_blk[s];
    row[t].line.ver := ver[dec_blk[s]];
    row[t].line.pos := 0;
    dec_pend[s] := false;
    undefine dec_blk[s];
    miss_wait[s] := false;
    rename_drain();
    snoop_compare();
  end;

  rule "decoder row refused"
    dec_eligible(s) & free_rows() < 1 & waiter = 0
  ==>
  begin
    waiter := 3 + s;
    overtaken := 0;
    snoop_compare();
  end;
end;

-- line reads and rename

ruleset s: stream_t; i: slot_t do
  rule "lookup line read"
    i < nlk[s] & lkp[s][i].state = LK_READ
  ==>
  var line: line_t;
  var t: row_t;
  var k: pos_t;
  begin
    k := lkp[s][i].line;
    if lkp[s][i].from_buf then
      assert fill.phase != F_IDLE & !isundefined(fill.buf[k].blk) "buffer freed under a lookup";
      line := fill.buf[k];
    else
      line := data[lkp[s][i].way[k]];
    end;
    assert line.blk = lkp[s][i].blk & line.ver = lkp[s][i].ver & line.pos = k
      "line read is not the matched block";
    assert line.ver >= lkp[s][i].fresh "line of a snooped page delivered";

    t := (lkp[s][i].row + k) % ROWS;
    row[t].written := true;
    row[t].stream := s;
    row[t].dec := false;
    row[t].line := line;
    if k = lkp[s][i].len - 1 then
      lookup_remove(s, i);
    else
      lkp[s][i].line := k + 1;
    end;
    rename_drain();
    snoop_compare();
  end;
end;

-- code write and snoop walk

ruleset p: page_t; n0: len_t; n1: len_t do
  rule "code write"
    writes_left > 0 & !snp_req
    & (!page_match(0, p) -> n0 = len[0]) & (!page_match(1, p) -> n1 = len[1])
  ==>
  begin
    writes_left := writes_left - 1;
    for b: block_t do
      if page_match(b, p) then ver[b] := ver[b] + 1; end;
    end;
    len[0] := n0;
    len[1] := n1;
    snp_req := true;
    snp_req_page := p;
    snp_req_ver := ver;
    snoop_compare();
  end;
end;

rule "snoop accepted"
  snp_req & walk = W_IDLE
==>
begin
  walk := W_READ;
  walk_page := snp_req_page;
  walk_ver := snp_req_ver;
  snp_req := false;
  undefine snp_req_page;
  undefine snp_req_ver;
  snoop_compare();
end;

rule "snoop tag row read"
  walk = W_READ
==>
begin
  for w: way_t do walk_clear[w] := false; end;
  for h: way_t do
    if valid[h] & tag[h].head & page_match(tag[h].blk, walk_page) then
      walk_clear[h] := true;
      if !tag[h].last then walk_clear[tag[h].next] := true; end;
    end;
  end;
  walk := W_CLEAR;
  snoop_compare();
end;

rule "snoop clear"
  walk = W_CLEAR
==>
begin
  for w: way_t do
    if walk_clear[w] then valid[w] := false; end;
  end;
  undefine walk_clear;
  walk := W_END;
  snoop_compare();
end;

rule "snoop walk ends"
  walk = W_END
==>
begin
  for b: block_t do
    if page_match(b, walk_page) & min_ver[b] < walk_ver[b] then
      min_ver[b] := walk_ver[b];
    end;
  end;
  walk := W_IDLE;
  undefine walk_page;
  undefine walk_ver;
end;

-- enable and way-disable mask

rule "enable toggled"
  changes_left > 0
==>
begin
  changes_left := changes_left - 1;
  enable := !enable;
  config_change();
  snoop_compare();
end;

ruleset w: way_t do
  rule "way disable toggled"
    changes_left > 0
  ==>
  begin
    changes_left := changes_left - 1;
    disabled[w] := !disabled[w];
    config_change();
    snoop_compare();
  end;
end;

-- properties

invariant "no way belongs to two blocks, a stored block holds its own lines"
  ownership();

invariant "one stored copy per block"
  forall h: way_t do forall g: way_t do
    (h != g & complete(h) & complete(g)) -> tag[h].blk != tag[g].blk
  end end;

invariant "no valid line in a disabled way or a disabled store"
  forall w: way_t do valid[w] -> (enable & !disabled[w]) end;

invariant "victims stay invalid until the valid-bit set"
  (fill.phase = F_HOLD | fill.phase = F_WRITE | fill.phase = F_TAGWR | fill.phase = F_SETV)
  -> (!valid[fill.way[0]] & (fill.count = 2 -> !valid[fill.way[1]]));

liveness "lookups drain"
  nlk[0] = 0 & nlk[1] = 0 & qcount = 0;

liveness "fill unit returns to idle"
  fill.phase = F_IDLE;
