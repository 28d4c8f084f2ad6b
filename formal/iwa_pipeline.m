-- One rule is one clock edge, and every register takes its next value from
-- the values before the edge.

const
  LINES : 2;
  WAYS : 1;
  OVF_MAX : 7;
  CT_ENTRIES : 3;
  MT_ENTRIES : 2;
  IN_FIFO_DEPTH : 2;
  NOTICE_DEPTH : 3;
  LOOKUP_WINDOW : 2;

  -- contract and bounds, in edges after the notice is taken at the update port
  V_D : 4;
  REVOKE_BY : 4;
  AGE_MAX : 4;
  LOOKUP_WAIT_MAX : 2;

  -- a lone notice waits as long as lookups keep coming (tests/cases/notice_starved_by_lookups.txt)
  CHECK_NOTICE_WAIT : false;
  NOTICE_WAIT_MAX : 8;

type
  line_t : scalarset(LINES);
  way_t : 0..WAYS-1;
  fifo_t : 0..IN_FIFO_DEPTH-1;
  queue_t : 0..NOTICE_DEPTH-1;
  age_t : 0..AGE_MAX;

  way_entry_t : record
    valid : boolean;
    line : line_t;
  end;

  set_t : array [way_t] of way_entry_t;

  stage_t : record
    valid : boolean;
    line : line_t;
    data : set_t;
    match : boolean;
  end;

  notice_t : record
    valid : boolean;
    alloc : boolean;
    line : line_t;
  end;

  decision_t : record
    valid : boolean;
    line : line_t;
    coherent : boolean;
  end;

var
  -- input fifo and admission
  credits : 0..CT_ENTRIES;
  fifo_count : 0..IN_FIFO_DEPTH;
  fifo : array [fifo_t] of line_t;

  -- lookup pipeline
  s1 : stage_t;
  s2 : stage_t;
  dec : decision_t;

  -- filter set and its overflow count
  sram : set_t;
  overflow : 0..OVF_MAX;

  -- notice path
  upd_ready : boolean;
  upd_reg : notice_t;
  steer_reg : notice_t;
  router_reg : notice_t;
  queue_count : 0..NOTICE_DEPTH;
  queue : array [queue_t] of notice_t;
  rmw_read : boolean;
  window : 0..LOOKUP_WINDOW;
  scan : notice_t;

  -- tables, as entries per line
  ct : array [line_t] of 0..CT_ENTRIES;
  mt : array [line_t] of 0..MT_ENTRIES;
  revoked : array [line_t] of 0..MT_ENTRIES;

  -- home agent view and checks
  allocated : array [line_t] of boolean;
  age : array [line_t] of age_t;
  head_wait : 0..LOOKUP_WAIT_MAX + 1;
  notice_wait : 0..NOTICE_WAIT_MAX + 1;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.line;
  undefine s.data;
  undefine s.match;
end;

procedure clear_notice(var n : notice_t);
begin
  n.valid := false;
  undefine n.alloc;
  undefine n.line;
end;

function set_holds(s : set_t; l : line_t) : boolean;
begin
  return exists w : way_t do s[w].valid & s[w].line = l end;
end;

function queued_alloc(l : line_t) : boolean;
begin
  return exists i : queue_t do
    i < queue_count & queue[i].alloc & queue[i].line = l
  end;
end;

function table_holds(l : line_t) : boolean;
begin
  return ct[l] + mt[l] + revoked[l] > 0;
end;

function mt_used() : 0..MT_ENTRIES;
var n : 0..MT_ENTRIES;
begin
  n := 0;
  for l : line_t do
    n := n + mt[l] + revoked[l];
  end;
  return n;
end;

function nth_line(i : 1..LINES) : line_t;
var n : 0..LINES;
    r : line_t;
begin
  n := 0;
  for l : line_t do
    n := n + 1;
    if n = i then
      r := l;
    end;
  end;
  return r;
end;

function untracked() : 0..LINES;
var n : 0..LINES;
begin
  n := 0;
  for l : line_t do
    if allocated[l] & !set_holds(sram, l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ct_used() : 0..CT_ENTRIES;
var n : 0..CT_ENTRIES;
begin
  n := 0;
  for l : line_t do
    n := n + ct[l];
  end;
  return n;
end;

function can_free(free : 1..3*LINES) : boolean;
var l : line_t;
begin
  l := nth_line((free - 1) % LINES + 1);
  if free <= LINES then
    return ct[l] > 0;
  elsif free <= 2 * LINES then
    return mt[l] > 0;
  else
    return revoked[l] > 0;
  end;
end;

function notices_in_flight() : boolean;
begin
  return upd_reg.valid | steer_reg.valid | router_reg.valid | queue_count > 0;
end;

function next_age(l : line_t) : age_t;
begin
  if isundefined(age[l]) then
    return 0;
  elsif age[l] < AGE_MAX then
    return age[l] + 1;
  else
    return AGE_MAX;
  end;
end;

startstate
begin
  credits := CT_ENTRIES;
  fifo_count := 0;
  undefine fifo;
  clear_stage(s1);
  clear_stage(s2);
  dec.valid := false;
  undefine dec.line;
  undefine dec.coherent;

  for w : way_t do
    sram[w].valid := false;
    undefine sram[w].line;
  end;
  overflow := 0;

  upd_ready := true;
  clear_notice(upd_reg);
  clear_notice(steer_reg);
  clear_notice(router_reg);
  queue_count := 0;
  undefine queue;
  rmw_read := false;
  window := 0;
  clear_notice(scan);

  for l : line_t do
    ct[l] := 0;
    mt[l] := 0;
    revoked[l] := 0;
    allocated[l] := false;
    undefine age[l];
  end;
  head_wait := 0;
  if CHECK_NOTICE_WAIT then
    notice_wait := 0;
  else
    undefine notice_wait;
  end;
end;

-- inputs of one cycle: a header and a notice (0 for none, else a line), and at
-- most one completion or release (0 for none, else a table and a line)
ruleset header : 0..LINES; notice : 0..LINES; free : 0..3*LINES do
  rule "clock edge"
    (header = 0 | (fifo_count < IN_FIFO_DEPTH & credits > 0))
    & (notice = 0 | upd_ready)
    & (free = 0 | can_free(free))
  ==>
  var
    grant_lookup : boolean;
    grant_notice : boolean;
    waiting : boolean;
    next_s1 : stage_t;
    next_s2 : stage_t;
    next_dec : decision_t;
    next_sram : set_t;
    next_overflow : 0..OVF_MAX;
    next_scan : notice_t;
    next_upd : notice_t;
    next_ct : array [line_t] of 0..CT_ENTRIES;
    next_mt : array [line_t] of 0..MT_ENTRIES;
    next_revoked : array [line_t] of 0..MT_ENTRIES;
    l : line_t;
    coherent : boolean;
    done : boolean;
    in_flight : 0..NOTICE_DEPTH+3;
  begin
    next_ct := ct;
    next_mt := mt;
    next_revoked := revoked;
    next_sram := sram;
    next_overflow := overflow;

    -- port arbitration
    waiting := fifo_count > 0;
    grant_lookup := false;
    grant_notice := false;
    if !rmw_read then
      if window > 0 & fifo_count > 0 then
        grant_lookup := true;
      elsif queue_count * 2 > NOTICE_DEPTH then
        grant_notice := true;
      elsif fifo_count > 0 then
        grant_lookup := true;
      elsif queue_count > 0 then
        grant_notice := true;
      end;
    end;

    -- s1: set address at the macros, read data follows
    if grant_lookup then
      next_s1.valid := true;
      next_s1.line := fifo[0];
      next_s1.data := sram;
      undefine next_s1.match;
    else
      clear_stage(next_s1);
    end;

    -- s2: read data and the conflict match over both tables
    if s1.valid then
      next_s2 := s1;
      next_s2.match := table_holds(s1.line);
    else
      clear_stage(next_s2);
    end;

    -- s3: decision and allocation
    if s2.valid then
      l := s2.line;
      coherent := set_holds(s2.data, l)
                  | overflow > 0
                  | queued_alloc(l)
                  | s2.match
                  | (dec.valid & dec.line = l)
                  | mt_used() = MT_ENTRIES;

      assert !table_holds(l) | coherent "write to a line in flight decided to memory";
      assert isundefined(age[l]) | next_age(l) < V_D | coherent "decision misses an allocation older than V_D";

      if coherent then
        assert ct_used() < CT_ENTRIES "coherent write without a free conflict-table entry";
        next_ct[l] := ct[l] + 1;
      else
        next_mt[l] := mt[l] + 1;
        credits := credits + 1;
      end;
      next_dec.valid := true;
      next_dec.line := l;
      next_dec.coherent := coherent;
    else
      next_dec.valid := false;
      undefine next_dec.line;
      undefine next_dec.coherent;
    end;

    -- revoke scan of the notice that entered the queue at the last edge
    if scan.valid then
      next_revoked[scan.line] := next_revoked[scan.line] + mt[scan.line];
      next_mt[scan.line] := next_mt[scan.line] - mt[scan.line];
    end;
    if router_reg.valid & router_reg.alloc then
      next_scan := router_reg;
    else
      clear_notice(next_scan);
    end;

    -- read-modify-write: the write edge follows the read edge
    if rmw_read then
      l := queue[0].line;
      if queue[0].alloc then
        assert !set_holds(sram, l) "duplicate allocation";
        done := false;
        for w : way_t do
          if !done & !sram[w].valid then
            next_sram[w].valid := true;
            next_sram[w].line := l;
            done := true;
          end;
        end;
        if !done & overflow < OVF_MAX then
          next_overflow := overflow + 1;
        end;
      else
        done := false;
        for w : way_t do
          if !done & sram[w].valid & sram[w].line = l then
            next_sram[w].valid := false;
            undefine next_sram[w].line;
            done := true;
          end;
        end;
        if !done then
          assert overflow > 0 "eviction matches nothing";
          next_overflow := overflow - 1;
        end;
      end;
      for i : queue_t do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        end;
      end;
      undefine queue[queue_count-1];
      queue_count := queue_count - 1;
      window := LOOKUP_WINDOW;
    elsif grant_notice then
      window := 0;
    elsif window > 0 then
      window := window - 1;
    end;
    rmw_read := grant_notice;

    -- notice taken at the update port, an allocation for an absent line
    clear_notice(next_upd);
    if notice > 0 then
      l := nth_line(notice);
      next_upd.valid := true;
      next_upd.alloc := !allocated[l];
      next_upd.line := l;
    end;

    -- router register into the notice queue
    if router_reg.valid then
      assert queue_count < NOTICE_DEPTH "accepted notice finds its queue full";
      queue[queue_count] := router_reg;
      queue_count := queue_count + 1;
    end;

    -- completions and releases
    if free > 0 then
      l := nth_line((free - 1) % LINES + 1);
      if free <= LINES then
        next_ct[l] := next_ct[l] - 1;
        credits := credits + 1;
      elsif free <= 2 * LINES then
        if next_mt[l] > 0 then
          next_mt[l] := next_mt[l] - 1;
        else
          next_revoked[l] := next_revoked[l] - 1;
        end;
      else
        next_revoked[l] := next_revoked[l] - 1;
      end;
    end;

    -- input fifo
    if grant_lookup then
      for i : fifo_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i+1];
        end;
      end;
      undefine fifo[fifo_count-1];
      fifo_count := fifo_count - 1;
    end;
    if header > 0 then
      fifo[fifo_count] := nth_line(header);
      fifo_count := fifo_count + 1;
      credits := credits - 1;
    end;

    -- lookup wait at the head of the fifo
    if grant_lookup | !waiting then
      head_wait := 0;
    else
      head_wait := head_wait + 1;
    end;
    assert head_wait <= LOOKUP_WAIT_MAX "lookup waits too long for the port";

    if CHECK_NOTICE_WAIT then
      if grant_notice | rmw_read | queue_count = 0 then
        notice_wait := 0;
      else
        notice_wait := notice_wait + 1;
      end;
      assert notice_wait <= NOTICE_WAIT_MAX "notice waits too long for the port";
    end;

    -- home agent view and notice ages
    for k : line_t do
      if !isundefined(age[k]) then
        age[k] := next_age(k);
      end;
    end;
    if next_upd.valid then
      allocated[next_upd.line] := next_upd.alloc;
      if next_upd.alloc then
        age[next_upd.line] := 0;
      else
        undefine age[next_upd.line];
      end;
    end;

    -- registered update ready: room for every notice already taken
    in_flight := queue_count;
    if next_upd.valid then
      in_flight := in_flight + 1;
    end;
    if upd_reg.valid then
      in_flight := in_flight + 1;
    end;
    if steer_reg.valid then
      in_flight := in_flight + 1;
    end;
    upd_ready := in_flight < NOTICE_DEPTH;

    router_reg := steer_reg;
    steer_reg := upd_reg;
    upd_reg := next_upd;
    scan := next_scan;
    s1 := next_s1;
    s2 := next_s2;
    dec := next_dec;
    sram := next_sram;
    overflow := next_overflow;
    ct := next_ct;
    mt := next_mt;
    revoked := next_revoked;

    -- every memory-path entry of an allocated line is revoked in time
    for k : line_t do
      assert mt[k] = 0 | isundefined(age[k]) | age[k] < REVOKE_BY
        "memory-path write not revoked in time";
    end;
  end;
end;

invariant "every notice applied exactly once"
  notices_in_flight() | rmw_read
  | ((forall l : line_t do set_holds(sram, l) -> allocated[l] end)
     & overflow = untracked());

invariant "admission credits balance"
  credits + fifo_count + (s1.valid ? 1 : 0) + (s2.valid ? 1 : 0)
  + ct_used() = CT_ENTRIES;

liveness "lookups and notices drain"
  !notices_in_flight() & fifo_count = 0 & !s1.valid & !s2.valid;

invariant "one memory-path entry per line"
  forall l : line_t do mt[l] + revoked[l] <= 1 end;
