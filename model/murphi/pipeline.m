-- SIZES
const
  PAGES: 3;                 -- all pages index the one set
  WAYS: 2;
  MSHRS: 2;
  PARKED: 2;
  REQUESTS: 3;
  INVALIDATIONS: 1;

-- FIXES
const
  RETRY: true;              -- false holds a lookup at E2 until a register frees
  HOLD_BEATS: true;         -- register kept until both fill beats are in
  HOLD_WRITE: true;         -- and until its tag write landed and old readers left
  HOLD_JOIN: true;          -- and not freed in the cycle in which E2 joins it
  CLOSE_MSHRS: true;        -- invalidation closes registers and waits for them
  CANCEL_CLOSED: true;      -- a register closed after its row read writes nothing

type
  Page: 0..PAGES-1;
  WayId: 0..WAYS-1;
  MshrId: 0..MSHRS-1;
  Beat: 0..1;
  ParkedCount: 0..PARKED;
  RequestCount: 0..REQUESTS;

  TagEntry: record
    valid: boolean;
    page: Page;
    stale: boolean;         -- filled from a read issued before an invalidation of the page
  end;

  Seen: record
    valid: boolean;
    page: Page;
  end;

  Lookup: record
    valid: boolean;
    page: Page;
  end;

  Reader: record
    valid: boolean;
    page: Page;
    seen: array[WayId] of Seen;         -- macro output compared at E2
    old: array[MshrId] of boolean;      -- read before that register's tag write
  end;

  Mshr: record
    busy: boolean;
    page: Page;
    closed: boolean;
    pre: boolean;           -- held the page when the invalidation arrived
    got: array[Beat] of boolean;
    written: boolean;
    parked: ParkedCount;
  end;

  Sequencer: record
    busy: boolean;          -- row read taken, write at the next edge
    clearing: boolean;
    mshr: MshrId;
    page: Page;
  end;

  Inval: enum { IDLE, WAITING, CLEARING, DONE };

  State: record
    row: array[WayId] of TagEntry;
    victim: WayId;
    r0: Lookup;             -- request register, loaded at E0
    r1: Reader;             -- macros read at E1, compare at E2
    out: 0..2;              -- E2 results queued toward dispatch
    retry: Lookup;
    mshr: array[MshrId] of Mshr;
    mem: array[MshrId] of array[Beat] of boolean;
    seq: Sequencer;
    inval: Inval;
    inval_all: boolean;
    inval_page: Page;
    requests_left: RequestCount;
    invals_left: 0..INVALIDATIONS;
    dispatched: RequestCount;
  end;

var
  st: State;

-- HELPERS
function parked_total(s: State): 0..MSHRS*PARKED;
var total: 0..MSHRS*PARKED;
begin
  total := 0;
  for m: MshrId do
    if s.mshr[m].busy then
      total := total + s.mshr[m].parked;
    end;
  end;
  return total;
end;

function free_register(s: State): boolean;
begin
  return exists m: MshrId do !s.mshr[m].busy end;
end;

function open_register(s: State; p: Page): boolean;
begin
  return exists m: MshrId do s.mshr[m].busy & !s.mshr[m].closed & s.mshr[m].page = p end;
end;

function fill_ready(s: State; m: MshrId): boolean;
begin
  return s.mshr[m].busy & s.mshr[m].got[0] & !s.mshr[m].written & !s.mshr[m].closed;
end;

function releasable(s: State; m: MshrId): boolean;
begin
  return s.mshr[m].busy & s.mshr[m].got[0] & s.mshr[m].parked > 0;
end;

function can_free(s: State; m: MshrId): boolean;
begin
  return s.mshr[m].busy & s.mshr[m].got[0] & s.mshr[m].parked = 0
       & (HOLD_BEATS -> s.mshr[m].got[1])
       & (HOLD_WRITE -> (s.mshr[m].written | s.mshr[m].closed))
       & (HOLD_WRITE -> !(s.r1.valid & s.r1.old[m]));
end;

function in_flight(s: State): RequestCount;
var count: RequestCount;
begin
  count := parked_total(s) + s.dispatched;
  if s.r0.valid then count := count + 1; end;
  if s.r1.valid then count := count + 1; end;
  count := count + s.out;
  if s.retry.valid then count := count + 1; end;
  return count;
end;

function drained(s: State): boolean;
begin
  return !s.r0.valid & !s.r1.valid & s.out = 0 & !s.retry.valid
       & parked_total(s) = 0 & s.inval != WAITING & s.inval != CLEARING;
end;

function fill_waiting(s: State): boolean;
begin
  return exists m: MshrId do fill_ready(s, m) end;
end;

function macros_taken(s: State): boolean;
begin
  return s.seq.busy | s.inval = CLEARING | fill_waiting(s);
end;

function free_registers(s: State): 0..MSHRS;
var count: 0..MSHRS;
begin
  count := 0;
  for m: MshrId do
    if !s.mshr[m].busy then count := count + 1; end;
  end;
  return count;
end;

function e2_hit(s: State): boolean;
begin
  return s.r1.valid & exists x: WayId do s.r1.seen[x].valid & s.r1.seen[x].page = s.r1.page end;
end;

-- Without the retry register a miss that finds no register or parked
-- place holds E2, and the output is then free for a release.
function e2_held(s: State): boolean;
begin
  return !RETRY & s.r1.valid & !e2_hit(s)
       & (parked_total(s) = PARKED | (!open_register(s, s.r1.page) & !free_register(s)));
end;

-- A parked request is released only while no lookup result leaves E2.
function release_now(s: State): boolean;
begin
  return (!s.r1.valid | e2_held(s)) & s.out < 2
       & exists m: MshrId do releasable(s, m) end;
end;

-- A lookup enters E1 only when the queue can take its result, so E2 is
-- never held, and behind a lookup at E2 only when both could be placed,
-- so a lookup sent to retry has none behind it.
function e1_free(s: State): boolean;
var room: boolean;
    resources: boolean;
begin
  room := s.out < 2 & !(s.out > 0 & (s.r1.valid | release_now(s)));
  if s.r1.valid then
    resources := free_registers(s) >= 2 & parked_total(s) + 2 <= PARKED;
  elsif s.retry.valid then
    resources := free_registers(s) >= 1 & parked_total(s) < PARKED;
  else
    resources := true;
  end;
  return !macros_taken(s) & room & resources;
end;

function request_taken(s: State): boolean;
begin
  return (s.inval = IDLE | s.inval = DONE)
       & (!s.r0.valid | (e1_free(s) & !s.retry.valid));
end;

procedure empty_lookup(var l: Lookup);
begin
  undefine l;
  l.valid := false;
end;

procedure empty_reader(var r: Reader);
begin
  undefine r;
  r.valid := false;
end;

procedure free_mshr(var m: Mshr);
begin
  undefine m;
  m.busy := false;
end;

procedure load_reader(var r: Reader; p: Page; s: State);
begin
  r.valid := true;
  r.page := p;
  for w: WayId do
    r.seen[w].valid := s.row[w].valid;
    if s.row[w].valid then
      r.seen[w].page := s.row[w].page;
    else
      undefine r.seen[w].page;
    end;
  end;
  for m: MshrId do
    r.old[m] := false;
  end;
end;

startstate "reset"
begin
  undefine st;
  for w: WayId do
    st.row[w].valid := false;
  end;
  st.victim := 0;
  empty_lookup(st.r0);
  empty_reader(st.r1);
  st.out := 0;
  empty_lookup(st.retry);
  for m: MshrId do
    free_mshr(st.mshr[m]);
    st.mem[m][0] := false;
    st.mem[m][1] := false;
  end;
  st.seq.busy := false;
  st.inval := IDLE;
  st.requests_left := REQUESTS;
  st.invals_left := INVALIDATIONS;
  st.dispatched := 0;
end;

-- CLOCK EDGE
-- Inputs of one cycle: a request offered by the FIFO (PAGES for none), a
-- fill beat (2*MSHRS for none), dispatch ready, fetch and dispatch idle,
-- and an invalidation command (0 none, PAGES+1 all). Every next-state
-- term is taken from the state before the edge.
ruleset request: 0..PAGES; beat: 0..2*MSHRS; ready: boolean; idle: boolean;
        command: 0..PAGES+1 do
  rule "clock"
    (request < PAGES -> (st.requests_left > 0 & request_taken(st)))
    & (beat < 2*MSHRS -> st.mem[beat / 2][beat % 2])
    & (ready -> st.out > 0)
    & (idle -> st.inval = WAITING)
    & (command > 0 -> (st.invals_left > 0 & st.inval = IDLE))
  ==>
  var s: State;
      n: State;
      parked: 0..MSHRS*PARKED;
      seq_read: boolean;
      seq_fill: boolean;
      fill_mshr: MshrId;
      release: boolean;
      released: MshrId;
      hit: boolean;
      placed: boolean;
      joined: boolean;
      join_mshr: MshrId;
      target: MshrId;
      w: WayId;
      found: boolean;
      m: MshrId;
      b: Beat;
  begin
    s := st;
    n := st;
    parked := parked_total(s);

    -- dispatch
    if ready then
      n.out := n.out - 1;
      n.dispatched := n.dispatched + 1;
    end;

    -- fill beat
    if beat < 2*MSHRS then
      m := beat / 2;
      b := beat % 2;
      n.mem[m][b] := false;
      assert s.mshr[m].busy & !s.mshr[m].got[b] "unexpected fill beat";
      n.mshr[m].got[b] := true;
    end;

    -- read-modify-write sequencer, clear first
    seq_read := !s.seq.busy & (s.inval = CLEARING | fill_waiting(s));
    seq_fill := false;
    if seq_read & s.inval != CLEARING then
      for x: MshrId do
        if !seq_fill & fill_ready(s, x) then
          seq_fill := true;
          fill_mshr := x;
        end;
      end;
    end;

    if s.seq.busy then
      if s.seq.clearing then
        for x: WayId do
          if s.row[x].valid & (s.inval_all | s.row[x].page = s.inval_page) then
            undefine n.row[x];
            n.row[x].valid := false;
          end;
        end;
        n.inval := DONE;
      else
        m := s.seq.mshr;
        if !(CANCEL_CLOSED & s.mshr[m].busy & s.mshr[m].closed) then
          assert !(s.mshr[m].busy & s.mshr[m].closed) "fill installed by a closed register";
          found := false;
          for x: WayId do
            if !found & !s.row[x].valid then
              found := true;
              w := x;
            end;
          end;
          if !found then
            w := s.victim;
            n.victim := (s.victim + 1) % WAYS;
          end;
          n.row[w].valid := true;
          n.row[w].page := s.seq.page;
          n.row[w].stale := s.mshr[m].busy & s.mshr[m].page = s.seq.page & s.mshr[m].pre;
          if s.mshr[m].busy & s.mshr[m].page = s.seq.page then
            n.mshr[m].written := true;
          end;
          if s.r1.valid then
            n.r1.old[m] := true;
          end;
        end;
      end;
      undefine n.seq;
      n.seq.busy := false;
    elsif seq_read then
      n.seq.busy := true;
      n.seq.clearing := !seq_fill;
      if seq_fill then
        n.seq.mshr := fill_mshr;
        n.seq.page := s.mshr[fill_mshr].page;
      end;
    end;

    -- E2: compare, join, allocate or retry
    joined := false;
    if s.r1.valid then
      hit := e2_hit(s);
      placed := true;
      if hit then
        assert s.out < 2 | ready "E2 result held";
        n.out := n.out + 1;
      elsif open_register(s, s.r1.page) & parked < PARKED then
        for x: MshrId do
          if s.mshr[x].busy & !s.mshr[x].closed & s.mshr[x].page = s.r1.page then
            assert !(s.inval = DONE & s.mshr[x].pre) "later request joins a register of the old entry";
            n.mshr[x].parked := n.mshr[x].parked + 1;
            joined := true;
            join_mshr := x;
          end;
        end;
      elsif free_register(s) & parked < PARKED then
        found := false;
        for x: MshrId do
          if !found & !s.mshr[x].busy then
            found := true;
            target := x;
          end;
        end;
        assert !s.mem[target][0] & !s.mem[target][1] "memory tag outstanding twice";
        n.mshr[target].busy := true;
        n.mshr[target].page := s.r1.page;
        n.mshr[target].closed := false;
        n.mshr[target].pre := false;
        n.mshr[target].got[0] := false;
        n.mshr[target].got[1] := false;
        n.mshr[target].written := false;
        n.mshr[target].parked := 1;
        n.mem[target][0] := true;
        n.mem[target][1] := true;
      elsif RETRY then
        assert !s.retry.valid "retry register full";
        n.retry.valid := true;
        n.retry.page := s.r1.page;
      else
        placed := false;
      end;
      if placed then
        empty_reader(n.r1);
      end;
    end;

    -- parked release into the output queue
    release := false;
    if release_now(s) then
      for x: MshrId do
        if !release & releasable(s, x) then
          release := true;
          released := x;
        end;
      end;
    end;
    if release then
      n.mshr[released].parked := n.mshr[released].parked - 1;
      n.out := n.out + 1;
    end;

    -- E1: the retry register goes ahead of the request register
    if e1_free(s) then
      if s.retry.valid then
        load_reader(n.r1, s.retry.page, s);
        empty_lookup(n.retry);
      elsif s.r0.valid then
        load_reader(n.r1, s.r0.page, s);
        empty_lookup(n.r0);
      end;
    end;

    -- E0
    if request < PAGES then
      assert !n.r0.valid "request register overrun";
      n.r0.valid := true;
      n.r0.page := request;
      n.requests_left := n.requests_left - 1;
    end;

    -- register free
    for x: MshrId do
      if can_free(s, x) & !(HOLD_JOIN & joined & join_mshr = x) then
        free_mshr(n.mshr[x]);
        if n.r1.valid then
          n.r1.old[x] := false;
        end;
      end;
    end;

    -- invalidation
    if command > 0 then
      n.inval := WAITING;
      n.inval_all := command = PAGES + 1;
      if command <= PAGES then
        n.inval_page := command - 1;
      end;
      n.invals_left := n.invals_left - 1;
      for x: MshrId do
        if s.mshr[x].busy & n.mshr[x].busy
           & (n.inval_all | s.mshr[x].page = n.inval_page) then
          n.mshr[x].pre := true;
          if CLOSE_MSHRS then
            n.mshr[x].closed := true;
          end;
        end;
      end;
    elsif s.inval = WAITING & idle
          & !s.r0.valid & !s.r1.valid & s.out = 0 & !s.retry.valid & parked = 0
          & (CLOSE_MSHRS -> forall x: MshrId do !(s.mshr[x].busy & s.mshr[x].closed) end) then
      n.inval := CLEARING;
    end;

    st := n;
  end;
end;

-- PROPERTIES
invariant "no page in two ways of a set"
  forall x: WayId do forall y: WayId do
    (x < y & st.row[x].valid & st.row[y].valid) -> st.row[x].page != st.row[y].page
  end end;

invariant "one open register per page"
  forall x: MshrId do forall y: MshrId do
    (x < y & st.mshr[x].busy & st.mshr[y].busy & !st.mshr[x].closed & !st.mshr[y].closed)
    -> st.mshr[x].page != st.mshr[y].page
  end end;

invariant "no request lost or doubled"
  in_flight(st) = REQUESTS - st.requests_left;

invariant "no stale entry after the invalidation"
  st.inval = DONE -> forall x: WayId do !(st.row[x].valid & st.row[x].stale) end;

liveness "every lookup leaves the cache"
  drained(st);
