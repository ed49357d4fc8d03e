const
  WAYS: 3;
  MAXLEN: 2;
  LOOKUPS: 4;
  EVICTS: 3;
  WRITES: 1;

type
  way_t: scalarset(WAYS);
  block_t: 0..1;
  page_t: 0..1;
  pos_t: 0..MAXLEN-1;
  len_t: 1..MAXLEN;
  count_t: 0..MAXLEN;
  ver_t: 0..WRITES;
  waymask_t: array[way_t] of boolean;

  -- ghost contents, compared at every read
  line_t: record
    blk: block_t;
    ver: ver_t;
    pos: pos_t;
  end;

  entry_t: record
    head: boolean;
    blk: block_t;
    ver: ver_t;
    next: way_t;
    last: boolean;
    pos: pos_t;
  end;

  row_t: array[way_t] of entry_t;

  -- a lookup result as registered at T
  result_t: record
    valid: boolean;
    blk: block_t;
    from_buf: boolean;
    way: array[pos_t] of way_t;
    len: len_t;
    ver: ver_t;
    fresh: ver_t;
  end;

  port_user_t: enum { P_NONE, P_LOOKUP, P_FILL, P_SNOOP };

  fill_phase_t: enum { F_IDLE, F_RECV, F_DISCARD, F_FULL, F_ROW, F_CHOSEN,
                       F_HOLD, F_WRITE, F_TAGWR, F_SETV, F_FREE };

  walk_step_t: enum { W_IDLE, W_WANT, W_FORCE, W_ROW, W_REST };

var
  ver: array[block_t] of ver_t;
  min_ver: array[block_t] of ver_t;
  lookups_left: 0..LOOKUPS;
  evicts_left: 0..EVICTS;
  writes_left: 0..WRITES;

  -- macros and flops of the set
  valid: array[way_t] of boolean;
  tag: row_t;
  data: array[way_t] of line_t;
  tag_out: row_t;
  tag_out_for: port_user_t;

  -- pipe registers
  l_valid: boolean;
  l_blk: block_t;
  l_fresh: ver_t;
  at_valid: boolean;
  at_blk: block_t;
  at_fb: boolean;
  at_fresh: ver_t;
  hold: result_t;
  d: result_t;
  d_granted: boolean;
  d_line: pos_t;
  r_valid: boolean;
  r_from_buf: boolean;
  r_line: pos_t;
  r_data: line_t;
  r_expect: line_t;
  r_fresh: ver_t;

  -- eviction port and fill unit
  ev_busy: boolean;
  ev_blk: block_t;
  ev_ver: ver_t;
  ev_pos: pos_t;
  port_match: boolean;
  fill_phase: fill_phase_t;
  fill_blk: block_t;
  fill_ver: ver_t;
  fill_count: count_t;
  fill_buf: array[pos_t] of line_t;
  fill_way: array[pos_t] of way_t;
  fill_written: count_t;

  -- snoop
  snp_req: boolean;
  snp_req_page: page_t;
  walk: walk_step_t;
  walk_page: page_t;
  walk_ver: array[block_t] of ver_t;

function block_len(b: block_t): len_t;
begin
  if b = 0 then return 2; else return 1; end;
end;

-- block 0 lies in page 1, block 1 in page 0 and runs into page 1
function page_match(b: block_t; p: page_t): boolean;
begin
  if b = 0 then return p = 1; else return true; end;
end;

function fb_valid(): boolean;
begin
  return fill_phase = F_FULL | fill_phase = F_ROW | fill_phase = F_CHOSEN
       | fill_phase = F_HOLD | fill_phase = F_WRITE | fill_phase = F_TAGWR
       | fill_phase = F_SETV;
end;

function fb_busy(): boolean;
begin
  return (at_valid & at_fb) | (hold.valid & hold.from_buf) | (d.valid & d.from_buf)
       | (r_valid & r_from_buf);
end;

function holds(w: way_t): boolean;
begin
  return (hold.valid & !hold.from_buf
          & (hold.way[0] = w | (hold.len = 2 & hold.way[1] = w)))
       | (d.valid & !d.from_buf & (d.way[0] = w | (d.len = 2 & d.way[1] = w)));
end;

function fill_held(): boolean;
begin
  return holds(fill_way[0]) | (fill_count = 2 & holds(fill_way[1]));
end;

function in_chain(row: row_t; h: way_t; w: way_t): boolean;
begin
  return w = h | (!row[h].last & row[h].next = w);
end;

function complete(h: way_t): boolean;
begin
  return valid[h] & tag[h].head & (tag[h].last | valid[tag[h].next]);
end;

procedure fill_release();
begin
  fill_phase := F_IDLE;
  undefine fill_blk;
  undefine fill_ver;
  undefine fill_count;
  undefine fill_buf;
  undefine fill_way;
  undefine fill_written;
end;

procedure fill_cancel();
begin
  if fill_phase = F_RECV then
    fill_phase := F_DISCARD;
    undefine fill_blk;
    undefine fill_ver;
    undefine fill_buf;
  elsif fb_valid() then
    fill_phase := F_FREE;
  end;
end;

procedure result_clear(var x: result_t);
begin
  undefine x;
  x.valid := false;
end;

startstate
begin
  for b: block_t do
    ver[b] := 0;
    min_ver[b] := 0;
  end;
  lookups_left := LOOKUPS;
  evicts_left := EVICTS;
  writes_left := WRITES;

  for w: way_t do
    valid[w] := false;
    undefine tag[w];
    tag[w].head := false;
    undefine data[w];
  end;
  undefine tag_out;
  tag_out_for := P_NONE;

  l_valid := false;
  undefine l_blk;
  undefine l_fresh;
  at_valid := false;
  undefine at_blk;
  undefine at_fb;
  undefine at_fresh;
  result_clear(hold);
  result_clear(d);
  undefine d_granted;
  undefine d_line;
  r_valid := false;
  undefine r_from_buf;
  undefine r_line;
  undefine r_data;
  undefine r_expect;
  undefine r_fresh;

  ev_busy := false;
  undefine ev_blk;
  undefine ev_ver;
  undefine ev_pos;
  port_match := false;
  fill_release();

  snp_req := false;
  undefine snp_req_page;
  walk := W_IDLE;
  undefine walk_page;
  undefine walk_ver;
end;

-- the fill chooses its ways combinationally in the cycle its tag row returns.
-- The choice is made here, ahead of that cycle's clock rule.
ruleset w0: way_t; w1: way_t do
  rule "fill victim choice"
    fill_phase = F_ROW
    & (fill_count = 1 -> w1 = w0) & (fill_count = 2 -> w1 != w0)
    & forall h: way_t do
        (valid[h] & tag_out[h].head & tag_out[h].blk = fill_blk
         & (tag_out[h].last = (fill_count = 1)))
        -> (w0 = h & (fill_count = 1 | w1 = tag_out[h].next))
      end
  ==>
  begin
    fill_way[0] := w0;
    if fill_count = 2 then fill_way[1] := w1; end;
    fill_phase := F_CHOSEN;
  end;
end;

ruleset lk_in: 0..2; grant: boolean; ev_in: 0..2; ev_gap: boolean; cw_in: 0..2; walk_end: boolean do
  rule "clock"
    fill_phase != F_ROW
    & (lk_in > 0 -> lookups_left > 0)
    & (grant -> (d.valid & !d_granted))
    & (ev_in > 0 -> (!ev_busy & evicts_left > 0))
    & (ev_gap -> ev_busy)
    & (cw_in > 0 -> (writes_left > 0 & !snp_req))
    & (walk_end -> walk = W_REST)
  ==>
  var d_issue: boolean;
  var d_leaving: boolean;
  var regs: 0..3;
  var a_go: boolean;
  var port: port_user_t;
  var fill_tag_write: boolean;
  var fill_tag_read: boolean;
  var fill_data_write: boolean;
  var clr: waymask_t;
  var setv: waymask_t;
  var t_result: result_t;
  var t_hit: boolean;
  var h: way_t;
  var line: line_t;
  var last: boolean;
  var ev_ready: boolean;
  var new_row: row_t;
  var new_for: port_user_t;
  var fill_blocked: boolean;
  var buf_busy: boolean;
  begin
    -- holds, fb_busy and evict_ready as registered at the start of the cycle
    fill_blocked := fill_phase = F_HOLD & fill_held();
    buf_busy := fb_busy();
    ev_ready := fill_phase = F_IDLE | fill_phase = F_RECV | fill_phase = F_DISCARD;

    for w: way_t do
      clr[w] := false;
      setv[w] := false;
    end;

    -- stage decisions from this cycle's registers
    d_issue := d.valid & (d_granted | grant);
    d_leaving := d_issue & d_line = d.len - 1;
    regs := 0;
    if at_valid then regs := regs + 1; end;
    if hold.valid then regs := regs + 1; end;
    if d.valid & !d_leaving then regs := regs + 1; end;
    a_go := l_valid & regs <= 1 & walk != W_FORCE;

    -- tag port
    fill_tag_write := false;
    fill_tag_read := false;
    if walk = W_FORCE then
      port := P_SNOOP;
    elsif a_go then
      port := P_LOOKUP;
    elsif fill_phase = F_TAGWR then
      port := P_FILL;
      fill_tag_write := true;
    elsif fill_phase = F_FULL then
      port := P_FILL;
      fill_tag_read := true;
    elsif walk = W_WANT then
      port := P_SNOOP;
    else
      port := P_NONE;
    end;

    -- R: line leaves for the write switch
    if r_valid then
      if r_from_buf then
        assert fill_phase != F_IDLE & !isundefined(fill_buf[r_line].blk)
          "buffer freed under a lookup";
        line := fill_buf[r_line];
      else
        line := r_data;
      end;
      assert line = r_expect "line delivered is not the matched block";
      assert line.ver >= r_fresh "line of a snooped page delivered";
    end;
    r_valid := false;
    undefine r_from_buf;
    undefine r_line;
    undefine r_data;
    undefine r_expect;
    undefine r_fresh;

    -- D: one line a cycle once rows are granted
    if d_issue then
      d_granted := true;
      r_valid := true;
      r_from_buf := d.from_buf;
      r_line := d_line;
      r_expect.blk := d.blk;
      r_expect.ver := d.ver;
      r_expect.pos := d_line;
      r_fresh := d.fresh;
      if !d.from_buf then r_data := data[d.way[d_line]]; end;
      if d_leaving then
        result_clear(d);
        undefine d_granted;
        undefine d_line;
      else
        d_line := d_line + 1;
      end;
    end;

    -- T: compare the row on the macro outputs, result always registered
    result_clear(t_result);
    if at_valid then
      assert tag_out_for = P_LOOKUP "tag row on the macro outputs is not the lookup's";
      t_hit := false;
      if at_fb then
        t_hit := true;
        t_result.from_buf := true;
        t_result.len := fill_count;
        t_result.ver := fill_ver;
      else
        for w: way_t do
          if tag_out[w].head & tag_out[w].blk = at_blk & valid[w]
             & (tag_out[w].last | valid[tag_out[w].next]) then
            t_hit := true;
            t_result.from_buf := false;
            t_result.ver := tag_out[w].ver;
            t_result.way[0] := w;
            if tag_out[w].last then
              t_result.len := 1;
            else
              t_result.len := 2;
              t_result.way[1] := tag_out[w].next;
            end;
          end;
        end;
      end;
      if t_hit then
        assert t_result.ver >= at_fresh "hit on a block of a snooped page";
        assert t_result.len = block_len(at_blk) "hit on a block with lines missing";
        t_result.valid := true;
        t_result.blk := at_blk;
        t_result.fresh := at_fresh;
      end;
    end;
    if !d.valid then
      if hold.valid then
        d := hold;
        d_granted := false;
        d_line := 0;
        result_clear(hold);
      end;
    end;
    if t_result.valid then
      if !d.valid then
        d := t_result;
        d_granted := false;
        d_line := 0;
      else
        assert !hold.valid "T result has no register";
        hold := t_result;
      end;
    end;

    -- A: tag read and fill buffer compare
    at_valid := false;
    undefine at_blk;
    undefine at_fb;
    undefine at_fresh;
    if a_go then
      at_valid := true;
      at_blk := l_blk;
      at_fb := fb_valid() & fill_blk = l_blk;
      at_fresh := l_fresh;
      l_valid := false;
      undefine l_blk;
      undefine l_fresh;
    end;

    -- L: lookup port
    if lk_in > 0 & !l_valid then
      lookups_left := lookups_left - 1;
      l_valid := true;
      l_blk := lk_in - 1;
      l_fresh := min_ver[lk_in - 1];
    end;

    -- macro outputs change only with a read
    new_for := P_NONE;
    undefine new_row;
    if port = P_LOOKUP | fill_tag_read | port = P_SNOOP then
      new_row := tag;
      new_for := port;
    end;

    -- snoop walk
    switch walk
    case W_WANT:
      if port = P_SNOOP then walk := W_ROW; else walk := W_FORCE; end;
    case W_FORCE:
      walk := W_ROW;
    case W_ROW:
      assert tag_out_for = P_SNOOP "tag row on the macro outputs is not the snoop's";
      for w: way_t do
        if valid[w] & tag_out[w].head & page_match(tag_out[w].blk, walk_page) then
          clr[w] := true;
          if !tag_out[w].last then clr[tag_out[w].next] := true; end;
        end;
      end;
      walk := W_REST;
    case W_REST:
      if walk_end then
        for b: block_t do
          if page_match(b, walk_page) & min_ver[b] < walk_ver[b] then
            min_ver[b] := walk_ver[b];
          end;
        end;
        walk := W_IDLE;
        undefine walk_page;
        undefine walk_ver;
      end;
    case W_IDLE:
      if snp_req then
        walk := W_WANT;
        walk_page := snp_req_page;
        walk_ver := ver;
        snp_req := false;
        undefine snp_req_page;
      end;
    end;

    -- fill unit
    fill_data_write := false;
    switch fill_phase
    case F_FULL:
      if fill_tag_read then fill_phase := F_ROW; end;
    case F_CHOSEN:
      assert tag_out_for = P_FILL "tag row on the macro outputs is not the fill's";
      for g: way_t do
        if tag_out[g].head & valid[g]
           & (in_chain(tag_out, g, fill_way[0])
              | (fill_count = 2 & in_chain(tag_out, g, fill_way[1]))
              | tag_out[g].blk = fill_blk) then
          clr[g] := true;
          if !tag_out[g].last then clr[tag_out[g].next] := true; end;
        end;
      end;
      clr[fill_way[0]] := true;
      if fill_count = 2 then clr[fill_way[1]] := true; end;
      fill_written := 0;
      fill_phase := F_HOLD;
    case F_HOLD:
      -- the first write comes a cycle after the clear at the earliest, so that
      -- a lookup that saw the old valid bits at T is in the hold or D register
      if !fill_blocked & !d_issue then
        fill_data_write := true;
      end;
    case F_WRITE:
      if !d_issue then fill_data_write := true; end;
    case F_TAGWR:
      if fill_tag_write then
        h := fill_way[0];
        tag[h].head := true;
        tag[h].blk := fill_blk;
        tag[h].ver := fill_ver;
        tag[h].pos := 0;
        tag[h].last := fill_count = 1;
        if fill_count = 2 then
          tag[h].next := fill_way[1];
          h := fill_way[1];
          tag[h].head := false;
          undefine tag[h].blk;
          undefine tag[h].ver;
          undefine tag[h].next;
          tag[h].pos := 1;
          tag[h].last := true;
        else
          undefine tag[h].next;
        end;
        fill_phase := F_SETV;
      end;
    case F_SETV:
      setv[fill_way[0]] := true;
      if fill_count = 2 then setv[fill_way[1]] := true; end;
      fill_phase := F_FREE;
    case F_FREE:
      -- fb_valid fell at least a cycle ago
      if !buf_busy then fill_release(); end;
    end;
    if fill_data_write then
      data[fill_way[fill_written]] := fill_buf[fill_written];
      fill_written := fill_written + 1;
      if fill_written = fill_count then fill_phase := F_TAGWR; else fill_phase := F_WRITE; end;
    end;

    -- eviction link, which may leave cycles between the lines of a block
    if ev_busy & ev_ready & !ev_gap then
      last := ev_pos = block_len(ev_blk) - 1;
      line.blk := ev_blk;
      line.ver := ev_ver;
      line.pos := ev_pos;
      switch fill_phase
      case F_IDLE:
        assert ev_pos = 0 "line accepted out of order";
        if port_match then
          if !last then
            fill_phase := F_DISCARD;
            fill_count := 1;
          end;
        else
          fill_blk := ev_blk;
          fill_ver := ev_ver;
          fill_buf[0] := line;
          fill_count := 1;
          if last then fill_phase := F_FULL; else fill_phase := F_RECV; end;
        end;
      case F_RECV:
        assert ev_pos = fill_count & ev_blk = fill_blk "line accepted out of order";
        fill_buf[fill_count] := line;
        fill_count := fill_count + 1;
        if last then fill_phase := F_FULL; end;
      case F_DISCARD:
        assert ev_pos = fill_count "line accepted out of order";
        if last then fill_release(); else fill_count := fill_count + 1; end;
      end;
      port_match := false;
      if last then
        ev_busy := false;
        undefine ev_blk;
        undefine ev_ver;
        undefine ev_pos;
      else
        ev_pos := ev_pos + 1;
      end;
    elsif ev_in > 0 then
      evicts_left := evicts_left - 1;
      ev_busy := true;
      ev_blk := ev_in - 1;
      ev_ver := ver[ev_in - 1];
      ev_pos := 0;
    end;

    -- valid bits, a clear wins over a set
    for w: way_t do
      if clr[w] then
        valid[w] := false;
      elsif setv[w] then
        valid[w] := true;
      end;
    end;

    tag_out := new_row;
    tag_out_for := new_for;

    -- code write, after which the first-level cache evicts only the block
    -- it had started
    if cw_in > 0 then
      writes_left := writes_left - 1;
      for b: block_t do
        if page_match(b, cw_in - 1) then ver[b] := ver[b] + 1; end;
      end;
      snp_req := true;
      snp_req_page := cw_in - 1;
    end;

    -- snoop compare for the whole walk
    if walk != W_IDLE then
      if (fill_phase = F_RECV | fb_valid()) & page_match(fill_blk, walk_page) then
        fill_cancel();
      end;
      if ev_busy & page_match(ev_blk, walk_page) then
        port_match := true;
      end;
    end;
  end;
end;

-- properties

invariant "no way belongs to two blocks, a stored block holds its own lines"
  forall h: way_t do
    complete(h) ->
      (tag[h].pos = 0 & data[h].blk = tag[h].blk & data[h].ver = tag[h].ver & data[h].pos = 0
       & (!tag[h].last ->
           (tag[h].next != h & !tag[tag[h].next].head & tag[tag[h].next].last
            & tag[tag[h].next].pos = 1
            & data[tag[h].next].blk = tag[h].blk & data[tag[h].next].ver = tag[h].ver
            & data[tag[h].next].pos = 1
            & forall g: way_t do
                (g != h & complete(g)) -> (g != tag[h].next
                  & (tag[g].last | tag[g].next != tag[h].next))
              end))
       & forall g: way_t do
           (g != h & complete(g)) -> (tag[g].last | tag[g].next != h)
         end)
  end;

invariant "one stored copy per block"
  forall h: way_t do forall g: way_t do
    (h != g & complete(h) & complete(g)) -> tag[h].blk != tag[g].blk
  end end;

liveness "pipe drains"
  !l_valid & !at_valid & !hold.valid & !d.valid & !r_valid;

liveness "fill unit returns to idle"
  fill_phase = F_IDLE;
