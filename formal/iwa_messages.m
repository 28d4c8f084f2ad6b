-- Steps are atomic, so the notice visibility contract is kept as an order:
-- a CPU caches a line only after its allocation has reached the slice and
-- every memory-path line of that address that had started to leave has landed.

const
  PORTS : 2;
  SLOTS : 2;
  LINES : 2;
  WAYS : 1;
  OVF_MAX : 7;
  CT_ENTRIES : 2;
  MT_ENTRIES : 2;
  NOTICE_DEPTH : 2;
  INBOX : CT_ENTRIES + MT_ENTRIES;

  -- decision order between ports is not kept at egress (tests/cases/cross_port_line_order.txt)
  CHECK_CROSS_PORT : false;

type
  port_t : scalarset(PORTS);
  slot_t : 0..SLOTS-1;
  line_t : scalarset(LINES);
  way_t : 0..WAYS-1;
  ct_t : scalarset(CT_ENTRIES);
  mt_t : scalarset(MT_ENTRIES);
  fifo_t : 0..CT_ENTRIES-1;
  release_t : 0..MT_ENTRIES-1;
  ahead_t : 0..PORTS*SLOTS+INBOX;

  stage_t : enum { HEADER, ADMITTED, DECIDED, LEAVING };
  cpu_t : enum { ABSENT, ALLOCATING, CACHED };

  write_t : record
    line : line_t;
    stage : stage_t;
    coherent : boolean;
    ct : ct_t;
    mt : mt_t;
    ahead : ahead_t;
  end;

  port_queue_t : record
    count : 0..SLOTS;
    entry : array [slot_t] of write_t;
  end;

  entry_t : record
    valid : boolean;
    line : line_t;
  end;

  notice_t : record
    alloc : boolean;
    line : line_t;
  end;

  inbox_t : record
    port : port_t;
    line : line_t;
    in_ct : boolean;
    ct : ct_t;
    mt : mt_t;
    ahead : ahead_t;
  end;

var
  ports : array [port_t] of port_queue_t;

  -- slice
  credits : 0..CT_ENTRIES;
  fifo_count : 0..CT_ENTRIES;
  fifo : array [fifo_t] of port_t;
  ct : array [ct_t] of entry_t;
  mt : array [mt_t] of entry_t;
  way : array [way_t] of entry_t;
  overflow : 0..OVF_MAX;
  notice_count : 0..NOTICE_DEPTH;
  notices : array [0..NOTICE_DEPTH-1] of notice_t;

  -- commit unit and egress
  release_count : 0..MT_ENTRIES;
  releases : array [release_t] of mt_t;

  -- home agent
  cpu : array [line_t] of cpu_t;
  inbox_count : 0..INBOX;
  inbox : array [0..INBOX-1] of inbox_t;

procedure clear_write(var w : write_t);
begin
  undefine w.line;
  undefine w.stage;
  undefine w.coherent;
  undefine w.ct;
  undefine w.mt;
  undefine w.ahead;
end;

procedure pop_port(p : port_t);
begin
  for i : 0..SLOTS-2 do
    ports[p].entry[i] := ports[p].entry[i+1];
  end;
  clear_write(ports[p].entry[SLOTS-1]);
  ports[p].count := ports[p].count - 1;
end;

procedure pop_fifo();
begin
  for i : fifo_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    end;
  end;
  undefine fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
end;

procedure pop_notice();
begin
  for i : 0..NOTICE_DEPTH-2 do
    notices[i] := notices[i+1];
  end;
  undefine notices[NOTICE_DEPTH-1];
  notice_count := notice_count - 1;
end;

procedure pop_release();
begin
  for i : release_t do
    if i + 1 < release_count then
      releases[i] := releases[i+1];
    end;
  end;
  undefine releases[release_count-1];
  release_count := release_count - 1;
end;

procedure pop_inbox();
begin
  for i : 0..INBOX-2 do
    inbox[i] := inbox[i+1];
  end;
  undefine inbox[INBOX-1];
  inbox_count := inbox_count - 1;
end;

function in_port(p : port_t; i : slot_t) : boolean;
begin
  return i < ports[p].count;
end;

function alloc_pending(l : line_t) : boolean;
begin
  return exists i : 0..NOTICE_DEPTH-1 do
    i < notice_count & notices[i].alloc & notices[i].line = l
  end;
end;

function way_holds(l : line_t) : boolean;
begin
  return exists w : way_t do way[w].valid & way[w].line = l end;
end;

function ct_holds(l : line_t) : boolean;
begin
  return exists e : ct_t do ct[e].valid & ct[e].line = l end;
end;

function mt_holds(l : line_t) : boolean;
begin
  return exists e : mt_t do mt[e].valid & mt[e].line = l end;
end;

function mt_full() : boolean;
begin
  return forall e : mt_t do mt[e].valid end;
end;

function memory_line_leaving(l : line_t) : boolean;
begin
  return exists p : port_t do
    ports[p].count > 0
    & ports[p].entry[0].stage = LEAVING
    & !ports[p].entry[0].coherent
    & ports[p].entry[0].line = l
  end;
end;

function untracked() : 0..LINES;
var n : 0..LINES;
begin
  n := 0;
  for l : line_t do
    if cpu[l] != ABSENT & !way_holds(l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function ct_used() : 0..CT_ENTRIES;
var n : 0..CT_ENTRIES;
begin
  n := 0;
  for e : ct_t do
    if ct[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- writes decided but not yet written to memory or by the home agent
function decided_in_flight(l : line_t) : ahead_t;
var n : ahead_t;
begin
  n := 0;
  for p : port_t do
    for i : slot_t do
      if in_port(p, i) then
        if ports[p].entry[i].line = l
           & (ports[p].entry[i].stage = DECIDED | ports[p].entry[i].stage = LEAVING) then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i : 0..INBOX-1 do
    if i < inbox_count then
      if inbox[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a write to line l has taken effect: later decisions move up
procedure performed(l : line_t);
begin
  if CHECK_CROSS_PORT then
    for p : port_t do
      for i : slot_t do
        if in_port(p, i) then
          if ports[p].entry[i].line = l
             & (ports[p].entry[i].stage = DECIDED | ports[p].entry[i].stage = LEAVING)
             & ports[p].entry[i].ahead > 0 then
            ports[p].entry[i].ahead := ports[p].entry[i].ahead - 1;
          end;
        end;
      end;
    end;
    for i : 0..INBOX-1 do
      if i < inbox_count then
        if inbox[i].line = l & inbox[i].ahead > 0 then
          inbox[i].ahead := inbox[i].ahead - 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for p : port_t do
    ports[p].count := 0;
    for i : slot_t do
      clear_write(ports[p].entry[i]);
    end;
  end;

  credits := CT_ENTRIES;
  fifo_count := 0;
  undefine fifo;
  for e : ct_t do
    ct[e].valid := false;
    undefine ct[e].line;
  end;
  for e : mt_t do
    mt[e].valid := false;
    undefine mt[e].line;
  end;
  for w : way_t do
    way[w].valid := false;
    undefine way[w].line;
  end;
  overflow := 0;
  notice_count := 0;
  undefine notices;

  release_count := 0;
  undefine releases;

  for l : line_t do
    cpu[l] := ABSENT;
  end;
  inbox_count := 0;
  undefine inbox;
end;

-- ingress
ruleset p : port_t; l : line_t do
  rule "accept write"
    ports[p].count < SLOTS
  ==>
  begin
    ports[p].entry[ports[p].count].line := l;
    ports[p].entry[ports[p].count].stage := HEADER;
    ports[p].count := ports[p].count + 1;
  end;
end;

-- crossbar admission, in order per port
ruleset p : port_t; i : slot_t do
  rule "admit header"
    in_port(p, i)
    & ports[p].entry[i].stage = HEADER
    & (i = 0 | ports[p].entry[i-1].stage != HEADER)
    & credits > 0
  ==>
  begin
    assert fifo_count < CT_ENTRIES "input fifo overflow";
    ports[p].entry[i].stage := ADMITTED;
    credits := credits - 1;
    fifo[fifo_count] := p;
    fifo_count := fifo_count + 1;
  end;
end;

-- slice decision for the oldest admitted header
rule "decide"
  fifo_count > 0
==>
var
  p : port_t;
  i : slot_t;
  l : line_t;
  coherent : boolean;
  found : boolean;
begin
  p := fifo[0];
  found := false;
  for k : slot_t do
    if !found & in_port(p, k) then
      if ports[p].entry[k].stage = ADMITTED then
        i := k;
        found := true;
      end;
    end;
  end;
  assert found "admitted header missing from its port";
  l := ports[p].entry[i].line;

  coherent := alloc_pending(l) | way_holds(l) | overflow > 0
              | ct_holds(l) | mt_holds(l) | mt_full();

  if CHECK_CROSS_PORT then
    ports[p].entry[i].ahead := decided_in_flight(l);
  end;

  if coherent then
    found := false;
    for e : ct_t do
      if !found & !ct[e].valid then
        ct[e].valid := true;
        ct[e].line := l;
        ports[p].entry[i].ct := e;
        found := true;
      end;
    end;
    assert found "coherent write without a free conflict-table entry";
  else
    found := false;
    for e : mt_t do
      if !found & !mt[e].valid then
        mt[e].valid := true;
        mt[e].line := l;
        ports[p].entry[i].mt := e;
        found := true;
      end;
    end;
    credits := credits + 1;
  end;

  ports[p].entry[i].coherent := coherent;
  ports[p].entry[i].stage := DECIDED;
  pop_fifo();
end;

-- home agent notices
ruleset l : line_t do
  rule "allocation notice"
    cpu[l] = ABSENT & notice_count < NOTICE_DEPTH
  ==>
  begin
    notices[notice_count].alloc := true;
    notices[notice_count].line := l;
    notice_count := notice_count + 1;
    cpu[l] := ALLOCATING;

    -- revoke every memory-path write of the line that has not started to leave
    for e : mt_t do
      if mt[e].valid & mt[e].line = l then
        for p : port_t do
          for i : slot_t do
            if in_port(p, i) then
              if ports[p].entry[i].stage = DECIDED
                 & !ports[p].entry[i].coherent
                 & ports[p].entry[i].mt = e then
                ports[p].entry[i].coherent := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  rule "cpu caches line"
    cpu[l] = ALLOCATING & !memory_line_leaving(l)
  ==>
  begin
    cpu[l] := CACHED;
  end;

  rule "eviction notice"
    cpu[l] = CACHED & notice_count < NOTICE_DEPTH
  ==>
  begin
    notices[notice_count].alloc := false;
    notices[notice_count].line := l;
    notice_count := notice_count + 1;
    cpu[l] := ABSENT;
  end;
end;

-- read-modify-write of the oldest notice
rule "apply notice"
  notice_count > 0
==>
var
  l : line_t;
  done : boolean;
begin
  l := notices[0].line;
  if notices[0].alloc then
    assert !way_holds(l) "duplicate allocation";
    done := false;
    for w : way_t do
      if !done & !way[w].valid then
        way[w].valid := true;
        way[w].line := l;
        done := true;
      end;
    end;
    if !done & overflow < OVF_MAX then
      overflow := overflow + 1;
    end;
  else
    done := false;
    for w : way_t do
      if !done & way[w].valid & way[w].line = l then
        way[w].valid := false;
        undefine way[w].line;
        done := true;
      end;
    end;
    if !done then
      assert overflow > 0 "eviction matches nothing";
      overflow := overflow - 1;
    end;
  end;
  pop_notice();
end;

-- egress, order between the two ports free
ruleset p : port_t do
  rule "start leaving"
    ports[p].count > 0
    & ports[p].entry[0].stage = DECIDED
    & !exists q : port_t do ports[q].count > 0 & ports[q].entry[0].stage = LEAVING end
  ==>
  begin
    ports[p].entry[0].stage := LEAVING;
  end;

  rule "line leaves"
    ports[p].count > 0 & ports[p].entry[0].stage = LEAVING
  ==>
  var
    l : line_t;
  begin
    l := ports[p].entry[0].line;
    if ports[p].entry[0].coherent then
      inbox[inbox_count].port := p;
      inbox[inbox_count].line := l;
      inbox[inbox_count].in_ct := isundefined(ports[p].entry[0].mt);
      if isundefined(ports[p].entry[0].mt) then
        inbox[inbox_count].ct := ports[p].entry[0].ct;
      else
        inbox[inbox_count].mt := ports[p].entry[0].mt;
      end;
      if CHECK_CROSS_PORT then
        inbox[inbox_count].ahead := ports[p].entry[0].ahead;
      end;
      inbox_count := inbox_count + 1;
    else
      assert cpu[l] != CACHED "memory write while the line can be cached";
      assert !exists i : 0..INBOX-1 do
        i < inbox_count & inbox[i].port = p & inbox[i].line = l
      end "memory write passes an older coherent write of its port";
      if CHECK_CROSS_PORT then
        assert ports[p].entry[0].ahead = 0 "memory write passes an earlier decision";
      end;
      releases[release_count] := ports[p].entry[0].mt;
      release_count := release_count + 1;
      performed(l);
    end;
    pop_port(p);
  end;
end;


rule "release"
  release_count > 0
==>
begin
  assert mt[releases[0]].valid "release of a free tracker entry";
  mt[releases[0]].valid := false;
  undefine mt[releases[0]].line;
  pop_release();
end;

-- home agent writes the oldest coherent line and completes it
rule "coherent write and completion"
  inbox_count > 0
==>
begin
  if CHECK_CROSS_PORT then
    assert inbox[0].ahead = 0 "coherent write passes an earlier decision";
  end;
  if inbox[0].in_ct then
    assert ct[inbox[0].ct].valid "completion of a free conflict-table entry";
    ct[inbox[0].ct].valid := false;
    undefine ct[inbox[0].ct].line;
    credits := credits + 1;
  else
    assert mt[inbox[0].mt].valid "completion of a free tracker entry";
    mt[inbox[0].mt].valid := false;
    undefine mt[inbox[0].mt].line;
  end;
  performed(inbox[0].line);
  pop_inbox();
end;

invariant "every notice applied exactly once"
  notice_count > 0
  | ((forall l : line_t do way_holds(l) -> cpu[l] != ABSENT end)
     & overflow = untracked());

invariant "admission credits balance"
  credits + fifo_count + ct_used() = CT_ENTRIES;

liveness "every write and notice can drain"
  (forall p : port_t do ports[p].count = 0 end)
  & inbox_count = 0
  & release_count = 0
  & notice_count = 0;
