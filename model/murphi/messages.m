-- SIZES
const
  HOST_TAGS: 2;
  PAGES: 2;                 -- both pages index the one set
  WAYS: 1;
  MSHRS: 2;
  SLOTS: 2;
  CHUNKS: 2;                -- chunk reads, and lines, per segment
  RECORDS: 3;
  REQUESTS: 2;
  CXL_RESETS: 1;
  CORE_RESETS: 1;
  INVALIDATIONS: 1;
  ENTRY_BEAT: 0;            -- beats return in either order, so one beat stands for both

-- FIXES
const
  WAIT_HITS: true;          -- invalidation waits for the reads of hits
  WAIT_RELEASED: true;      -- and of requests released from a register
  CLOSE_MSHRS: true;
  DISCARD: true;            -- false marks old requests with an epoch bit

type
  HostTag: 0..HOST_TAGS-1;
  Page: 0..PAGES-1;
  Version: 0..1;
  WayId: 0..WAYS-1;
  MshrId: 0..MSHRS-1;
  SlotId: 0..SLOTS-1;
  MemTag: 0..SLOTS+MSHRS-1;
  Count: 0..CHUNKS;
  RequestId: 0..RECORDS-1;
  Beat: 0..1;

  Stage: enum { FREE, QUEUED, PARKED, READY, ACTIVE };
  Software: enum { SW_IDLE, SW_UPDATED, SW_INVAL, SW_DONE };

  Request: record
    stage: Stage;
    tag: HostTag;
    page: Page;
    mshr: MshrId;
    version: Version;       -- table entry that names the chunks
    hit: boolean;
    discard: boolean;
    epoch: boolean;
    fresh: boolean;         -- entered the core after the invalidation was done
    issued: Count;
    sent: Count;
  end;

  Host: record
    busy: boolean;
    page: Page;
    request: RequestId;
    next: Count;
  end;

  Way: record
    valid: boolean;
    page: Page;
    version: Version;
  end;

  Mshr: record
    busy: boolean;
    page: Page;
    closed: boolean;
    got: array[Beat] of boolean;
    has_entry: boolean;
    version: Version;
    installed: boolean;
  end;

  Slot: record
    busy: boolean;
    owner: RequestId;
    chunk: Count;
    beats: 0..2;
  end;

  Read: record
    pending: array[Beat] of boolean;
    page: Page;
    version: Version;       -- location of a chunk, table version at issue of a fill
  end;

var
  host: array[HostTag] of Host;
  req: array[RequestId] of Request;
  way: array[WayId] of Way;
  victim: WayId;
  mshr: array[MshrId] of Mshr;
  slot: array[SlotId] of Slot;
  mem: array[MemTag] of Read;
  engine_busy: boolean;
  engine_request: RequestId;
  table: array[Page] of Version;
  software: Software;
  inval_page: Page;
  inval_all: boolean;
  epoch: boolean;
  requests_left: 0..REQUESTS;
  cxl_resets_left: 0..CXL_RESETS;
  core_resets_left: 0..CORE_RESETS;

-- HELPERS
function fill_tag(m: MshrId): MemTag;
begin
  return SLOTS + m;
end;

function in_core(r: RequestId): boolean;
begin
  return req[r].stage = PARKED | req[r].stage = READY | req[r].stage = ACTIVE;
end;

function parked_on(m: MshrId): boolean;
begin
  return exists r: RequestId do req[r].stage = PARKED & req[r].mshr = m end;
end;

function reads_done(r: RequestId): boolean;
begin
  return req[r].stage = ACTIVE & req[r].issued = CHUNKS
       & forall s: SlotId do
           (slot[s].busy & slot[s].owner = r) -> slot[s].beats = 2
         end;
end;

function must_wait(r: RequestId): boolean;
begin
  if !in_core(r) then
    return false;
  end;
  if req[r].stage = PARKED then
    return WAIT_RELEASED;
  end;
  return req[r].hit ? WAIT_HITS : WAIT_RELEASED;
end;

function old_location(p: Page; v: Version): boolean;
begin
  return software = SW_DONE & p = inval_page & v != table[p];
end;

function quiescent(): boolean;
begin
  return software != SW_INVAL & forall r: RequestId do req[r].stage = FREE end;
end;

procedure free_record(r: RequestId);
begin
  undefine req[r];
  req[r].stage := FREE;
end;

procedure free_host(t: HostTag);
begin
  undefine host[t];
  host[t].busy := false;
end;

procedure free_mshr(m: MshrId);
begin
  undefine mshr[m];
  mshr[m].busy := false;
end;

procedure free_slot(s: SlotId);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

procedure clear_read(t: MemTag);
begin
  undefine mem[t];
  mem[t].pending[0] := false;
  mem[t].pending[1] := false;
end;

procedure clear_way(w: WayId);
begin
  undefine way[w];
  way[w].valid := false;
end;

procedure issue_read(t: MemTag; p: Page; v: Version);
begin
  assert !mem[t].pending[0] & !mem[t].pending[1] "memory tag outstanding twice";
  mem[t].pending[0] := true;
  mem[t].pending[1] := true;
  mem[t].page := p;
  mem[t].version := v;
end;

startstate "reset"
begin
  for t: HostTag do free_host(t); end;
  for r: RequestId do free_record(r); end;
  for w: WayId do clear_way(w); end;
  victim := 0;
  for m: MshrId do free_mshr(m); end;
  for s: SlotId do free_slot(s); end;
  for t: MemTag do clear_read(t); end;
  engine_busy := false;
  undefine engine_request;
  for p: Page do table[p] := 0; end;
  software := SW_IDLE;
  undefine inval_page;
  undefine inval_all;
  epoch := false;
  requests_left := REQUESTS;
  cxl_resets_left := CXL_RESETS;
  core_resets_left := CORE_RESETS;
end;

-- HOST
-- Tags and records are taken lowest first, since they are alike.
ruleset t: HostTag; p: Page; r: RequestId do
  rule "host request"
    requests_left > 0 & !host[t].busy & req[r].stage = FREE
    & forall x: HostTag do x < t -> host[x].busy end
    & forall q: RequestId do q < r -> req[q].stage != FREE end
  ==>
  begin
    host[t].busy := true;
    host[t].page := p;
    host[t].request := r;
    host[t].next := 0;
    req[r].stage := QUEUED;
    req[r].tag := t;
    req[r].page := p;
    requests_left := requests_left - 1;
  end;
end;

-- LOOKUP
function hits(p: Page): boolean;
begin
  return exists w: WayId do way[w].valid & way[w].page = p end;
end;

function open_register(p: Page): boolean;
begin
  return exists m: MshrId do mshr[m].busy & !mshr[m].closed & mshr[m].page = p end;
end;

-- A request that can neither hit, join nor allocate stays queued, which
-- stands for the retry register.
ruleset r: RequestId do
  rule "lookup"
    req[r].stage = QUEUED & software != SW_INVAL
    & (hits(req[r].page) | open_register(req[r].page)
       | exists m: MshrId do !mshr[m].busy end)
  ==>
  var p: Page;
      found: boolean;
  begin
    p := req[r].page;
    req[r].fresh := software = SW_DONE;
    req[r].discard := false;
    if !DISCARD then
      req[r].epoch := epoch;
    end;
    req[r].hit := hits(p);
    if hits(p) then
      req[r].stage := READY;
      for w: WayId do
        if way[w].valid & way[w].page = p then
          req[r].version := way[w].version;
        end;
      end;
    else
      req[r].stage := PARKED;
      found := false;
      for m: MshrId do
        if !found & mshr[m].busy & !mshr[m].closed & mshr[m].page = p then
          found := true;
          req[r].mshr := m;
        end;
      end;
      for m: MshrId do
        if !found & !mshr[m].busy then
          found := true;
          req[r].mshr := m;
          mshr[m].busy := true;
          mshr[m].page := p;
          mshr[m].closed := false;
          mshr[m].got[0] := false;
          mshr[m].got[1] := false;
          mshr[m].has_entry := false;
          mshr[m].installed := false;
          issue_read(fill_tag(m), p, table[p]);
        end;
      end;
    end;
  end;
end;

-- MEMORY
-- The entry beat of a fill may see the table as it was at issue or as it
-- is now, because the read can reach DRAM at any time in between.
ruleset m: MshrId; b: Beat; late: boolean do
  rule "fill beat"
    mem[fill_tag(m)].pending[b]
    & (late -> (b = ENTRY_BEAT
                & table[mem[fill_tag(m)].page] != mem[fill_tag(m)].version))
  ==>
  var p: Page;
      v: Version;
  begin
    p := mem[fill_tag(m)].page;
    v := late ? table[p] : mem[fill_tag(m)].version;
    mem[fill_tag(m)].pending[b] := false;
    if !mem[fill_tag(m)].pending[0] & !mem[fill_tag(m)].pending[1] then
      clear_read(fill_tag(m));
    end;
    assert mshr[m].busy & !mshr[m].got[b] & mshr[m].page = p "unexpected fill beat";
    mshr[m].got[b] := true;
    if b = ENTRY_BEAT then
      mshr[m].has_entry := true;
      mshr[m].version := v;
    end;
  end;
end;

-- The two beats of a chunk are alike to its slot, so beat 0 returns
-- first here while a fill's beats return in either order.
ruleset s: SlotId do
  rule "chunk beat"
    mem[s].pending[0] | mem[s].pending[1]
  ==>
  begin
    if mem[s].pending[0] then
      mem[s].pending[0] := false;
    else
      clear_read(s);
    end;
    assert slot[s].busy & slot[s].beats < 2 "unexpected chunk beat";
    slot[s].beats := slot[s].beats + 1;
  end;
end;

-- MISS REGISTERS
ruleset r: RequestId do
  rule "release"
    req[r].stage = PARKED & mshr[req[r].mshr].has_entry
  ==>
  begin
    req[r].version := mshr[req[r].mshr].version;
    req[r].stage := READY;
    undefine req[r].mshr;
  end;
end;

ruleset m: MshrId do
  rule "install"
    mshr[m].busy & mshr[m].has_entry & !mshr[m].installed & !mshr[m].closed
  ==>
  var w: WayId;
      found: boolean;
  begin
    found := false;
    for x: WayId do
      if !found & !way[x].valid then
        found := true;
        w := x;
      end;
    end;
    if !found then
      w := victim;
      victim := (victim + 1) % WAYS;
    end;
    way[w].valid := true;
    way[w].page := mshr[m].page;
    way[w].version := mshr[m].version;
    mshr[m].installed := true;
  end;

  rule "free register"
    mshr[m].busy & mshr[m].got[0] & mshr[m].got[1]
    & (mshr[m].installed | mshr[m].closed) & !parked_on(m)
  ==>
  begin
    free_mshr(m);
  end;
end;

-- DISPATCH AND FETCH
ruleset r: RequestId do
  rule "dispatch"
    !engine_busy & req[r].stage = READY
  ==>
  begin
    engine_busy := true;
    engine_request := r;
    req[r].stage := ACTIVE;
    req[r].issued := 0;
    req[r].sent := 0;
  end;
end;

ruleset s: SlotId do
  rule "chunk read"
    engine_busy & req[engine_request].issued < CHUNKS & !slot[s].busy
    & forall x: SlotId do x < s -> slot[x].busy end
  ==>
  var r: RequestId;
  begin
    r := engine_request;
    assert !old_location(req[r].page, req[r].version) "read of a freed location";
    issue_read(s, req[r].page, req[r].version);
    slot[s].busy := true;
    slot[s].owner := r;
    slot[s].chunk := req[r].issued;
    slot[s].beats := 0;
    req[r].issued := req[r].issued + 1;
  end;
end;

-- ENGINE AND HOST PORT
ruleset s: SlotId do
  rule "line"
    engine_busy & slot[s].busy & slot[s].owner = engine_request
    & slot[s].chunk = req[engine_request].sent & slot[s].beats = 2
  ==>
  var r: RequestId;
      t: HostTag;
      sends: boolean;
  begin
    r := engine_request;
    t := req[r].tag;
    if DISCARD then
      sends := !req[r].discard;
    else
      sends := req[r].epoch = epoch;
    end;
    if sends then
      assert host[t].busy "line for an idle host tag";
      assert host[t].request = r & host[t].page = req[r].page "line of another request";
      assert host[t].next = req[r].sent "line out of order";
      assert !req[r].fresh | req[r].version = table[req[r].page] "line from a stale entry";
      host[t].next := host[t].next + 1;
      if host[t].next = CHUNKS then
        free_host(t);
      end;
    end;
    free_slot(s);
    req[r].sent := req[r].sent + 1;
    if req[r].sent = CHUNKS then
      free_record(r);
      engine_busy := false;
      undefine engine_request;
    end;
  end;
end;

-- SOFTWARE AND INVALIDATION
-- Page 0 is the one that moves, since the pages are alike.
rule "table update"
  software = SW_IDLE & INVALIDATIONS > 0
==>
begin
  table[0] := 1;
  inval_page := 0;
  software := SW_UPDATED;
end;

ruleset all: boolean do
  rule "invalidate"
    software = SW_UPDATED
  ==>
  begin
    software := SW_INVAL;
    inval_all := all;
    if CLOSE_MSHRS then
      for m: MshrId do
        if mshr[m].busy & (all | mshr[m].page = inval_page) then
          mshr[m].closed := true;
        end;
      end;
    end;
  end;
end;

rule "invalidation done"
  software = SW_INVAL
  & (CLOSE_MSHRS -> forall m: MshrId do !(mshr[m].busy & mshr[m].closed) end)
  & forall r: RequestId do must_wait(r) -> reads_done(r) end
==>
begin
  for w: WayId do
    if way[w].valid & (inval_all | way[w].page = inval_page) then
      clear_way(w);
    end;
  end;
  software := SW_DONE;
  for s: SlotId do
    assert !((mem[s].pending[0] | mem[s].pending[1])
             & old_location(mem[s].page, mem[s].version)) "old location still being read";
  end;
end;

-- RESETS
rule "clk_cxl reset"
  cxl_resets_left > 0
==>
begin
  for t: HostTag do free_host(t); end;
  for r: RequestId do
    if req[r].stage = QUEUED then
      free_record(r);
    elsif in_core(r) & DISCARD then
      req[r].discard := true;
    end;
  end;
  if !DISCARD then
    epoch := !epoch;
  end;
  cxl_resets_left := cxl_resets_left - 1;
end;

-- An invalidation that a core reset interrupts stays requested and
-- finishes on the empty core.
rule "clk_core reset"
  core_resets_left > 0
==>
begin
  for t: HostTag do free_host(t); end;
  for r: RequestId do free_record(r); end;
  for w: WayId do clear_way(w); end;
  victim := 0;
  for m: MshrId do free_mshr(m); end;
  for s: SlotId do free_slot(s); end;
  for t: MemTag do clear_read(t); end;
  engine_busy := false;
  undefine engine_request;
  epoch := false;
  core_resets_left := core_resets_left - 1;
end;

-- PROPERTIES
invariant "one engine segment"
  forall r: RequestId do req[r].stage = ACTIVE -> (engine_busy & engine_request = r) end;

invariant "slot owned by an active request"
  forall s: SlotId do slot[s].busy -> req[slot[s].owner].stage = ACTIVE end;

liveness "every request completes or is discarded"
  quiescent();
