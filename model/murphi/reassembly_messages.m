-- sizes are scaled: a payload unit fills one granule, so a fragment of n units
-- arrives as a frame of n granules whose first granule keeps its headers

const
  GRANULES: 5;
  DATAGRAMS: 2;
  UNITS: 4;                -- units per datagram
  FRAGMENT_UNITS: 2;       -- largest fragment
  PARTIAL_UNITS: 2;        -- the 16 KB delivery threshold
  PRESSURE_GRANULES: 2;    -- one maximum frame
  CONTEXT_CAP: 3;          -- half the buffer
  CONTEXTS: 2;
  ENTRIES: 2;
  JOB_DEPTH: 3;
  SENDS: 3;                -- fragments sent in all

type
  granule_t: scalarset(GRANULES);
  count_t: 0..GRANULES;
  datagram_t: scalarset(DATAGRAMS);
  offset_t: 0..UNITS;
  context_t: scalarset(CONTEXTS);
  entry_t: scalarset(ENTRIES);
  job_index_t: 0..JOB_DEPTH-1;
  job_count_t: 0..JOB_DEPTH;
  life_t: 0..SENDS;
  status_t: enum { COMPLETE, PARTIAL, PRESSURE, TIMED_OUT, RELEASE };

  tag_t: record
    datagram: datagram_t;
    unit: 0..UNITS-1;
    headers: boolean;
  end;

  frame_t: record
    busy: boolean;
    datagram: datagram_t;
    start: offset_t;
    size: 1..FRAGMENT_UNITS;
    taken: 0..FRAGMENT_UNITS;
    head: granule_t;
    tail: granule_t;
    drop: boolean;
  end;

  entry_rec: record
    valid: boolean;
    datagram: datagram_t;
    life: life_t;
    next_offset: offset_t;
    pending: count_t;
    head: granule_t;
    tail: granule_t;
  end;

  context_rec: record
    valid: boolean;
    orphan: boolean;
    entry: entry_t;
    start: offset_t;
    finish: offset_t;
    last: boolean;
    head: granule_t;
    tail: granule_t;
  end;

  job_rec: record
    status: status_t;
    head: granule_t;
    count: count_t;
    datagram: datagram_t;
    start: offset_t;
    life: life_t;
  end;

  walk_rec: record
    busy: boolean;
    job: job_rec;
    granule: granule_t;
    left: count_t;
    position: offset_t;
  end;

  host_rec: record
    life: life_t;
    next_offset: offset_t;
  end;

var
  free: array[granule_t] of boolean;
  link: array[granule_t] of granule_t;
  tag: array[granule_t] of tag_t;
  frame: frame_t;
  request: frame_t;
  entries: array[entry_t] of entry_rec;
  contexts: array[context_t] of context_rec;
  jobs: array[job_index_t] of job_rec;
  job_count: job_count_t;
  walk: walk_rec;
  host: array[datagram_t] of host_rec;
  life: array[datagram_t] of life_t;
  sends: 0..SENDS;

-- free ring

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for g: granule_t do
    if free[g] then n := n + 1; end;
  end;
  return n;
end;

procedure release(g: granule_t);
begin
  if free[g] then error "release of a free granule"; end;
  free[g] := true;
  undefine tag[g];
  undefine link[g];
end;

procedure write_link(source: granule_t; target: granule_t);
begin
  if free[source] | free[target] then error "link write to a free granule"; end;
  if !isundefined(link[source]) then error "link entry written twice"; end;
  link[source] := target;
end;

-- job queue

procedure push_job(status: status_t; head: granule_t; count: count_t;
                   datagram: datagram_t; start: offset_t; job_life: life_t);
begin
  if job_count = JOB_DEPTH then error "job queue overflow"; end;
  jobs[job_count].status := status;
  jobs[job_count].head := head;
  jobs[job_count].count := count;
  jobs[job_count].datagram := datagram;
  jobs[job_count].start := start;
  jobs[job_count].life := job_life;
  job_count := job_count + 1;
end;

procedure push_release(head: granule_t; count: count_t);
begin
  if job_count = JOB_DEPTH then error "job queue overflow"; end;
  undefine jobs[job_count];
  jobs[job_count].status := RELEASE;
  jobs[job_count].head := head;
  jobs[job_count].count := count;
  job_count := job_count + 1;
end;

-- flow entries and contexts

procedure free_entry(e: entry_t);
begin
  for c: context_t do
    if contexts[c].valid & !contexts[c].orphan & contexts[c].entry = e then
      contexts[c].orphan := true;
    end;
  end;
  undefine entries[e];
  entries[e].valid := false;
end;

procedure deliver(e: entry_t; status: status_t);
begin
  push_job(status, entries[e].head, entries[e].pending, entries[e].datagram,
           entries[e].next_offset - entries[e].pending, entries[e].life);
  entries[e].pending := 0;
  undefine entries[e].head;
  undefine entries[e].tail;
end;

function context_granules(): count_t;
var n: count_t;
begin
  n := 0;
  for c: context_t do
    if contexts[c].valid then
      n := n + contexts[c].finish - contexts[c].start;
    end;
  end;
  return n;
end;

function live_context(c: context_t; e: entry_t): boolean;
begin
  return contexts[c].valid & !contexts[c].orphan & contexts[c].entry = e;
end;

function overlaps_context(e: entry_t; start: offset_t; finish: offset_t): boolean;
begin
  for c: context_t do
    if live_context(c, e) & start < contexts[c].finish & contexts[c].start < finish then
      return true;
    end;
  end;
  return false;
end;

procedure in_order(e: entry_t; r: frame_t);
var finish: offset_t;
    last: boolean;
begin
  finish := r.start + r.size;
  last := finish = UNITS;

  -- append
  if entries[e].pending = 0 then
    entries[e].head := r.head;
  else
    write_link(entries[e].tail, r.head);
  end;
  entries[e].tail := r.tail;
  entries[e].pending := entries[e].pending + r.size;
  entries[e].next_offset := finish;

  -- gap fill, after the append
  for c: context_t do
    if live_context(c, e) & contexts[c].start = entries[e].next_offset then
      write_link(entries[e].tail, contexts[c].head);
      entries[e].tail := contexts[c].tail;
      entries[e].pending := entries[e].pending + contexts[c].finish - contexts[c].start;
      entries[e].next_offset := contexts[c].finish;
      last := contexts[c].last;
      undefine contexts[c];
      contexts[c].valid := false;
    end;
  end;

  -- delivery decision, after the merge
  if last then
    deliver(e, COMPLETE);
    free_entry(e);
  elsif entries[e].pending >= PARTIAL_UNITS then
    deliver(e, PARTIAL);
  elsif free_count() < PRESSURE_GRANULES then
    deliver(e, PRESSURE);
  end;
end;

procedure out_of_order(e: entry_t; r: frame_t);
var finish: offset_t;
    before: context_t;
    after: context_t;
    spare: context_t;
    has_before: boolean;
    has_after: boolean;
    has_spare: boolean;
begin
  finish := r.start + r.size;
  has_before := false;
  has_after := false;
  has_spare := false;
  for c: context_t do
    if live_context(c, e) & contexts[c].finish = r.start then before := c; has_before := true; end;
    if live_context(c, e) & contexts[c].start = finish then after := c; has_after := true; end;
    if !contexts[c].valid & !has_spare then spare := c; has_spare := true; end;
  end;

  if context_granules() + r.size > CONTEXT_CAP | free_count() < PRESSURE_GRANULES then
    push_release(r.head, r.size);
  elsif has_before then
    write_link(contexts[before].tail, r.head);
    contexts[before].tail := r.tail;
    contexts[before].finish := finish;
    contexts[before].last := finish = UNITS;
    if has_after then
      write_link(r.tail, contexts[after].head);
      contexts[before].tail := contexts[after].tail;
      contexts[before].finish := contexts[after].finish;
      contexts[before].last := contexts[after].last;
      undefine contexts[after];
      contexts[after].valid := false;
    end;
  elsif has_after then
    write_link(r.tail, contexts[after].head);
    contexts[after].head := r.head;
    contexts[after].start := r.start;
  elsif has_spare then
    contexts[spare].valid := true;
    contexts[spare].orphan := false;
    contexts[spare].entry := e;
    contexts[spare].start := r.start;
    contexts[spare].finish := finish;
    contexts[spare].last := finish = UNITS;
    contexts[spare].head := r.head;
    contexts[spare].tail := r.tail;
  else
    push_release(r.head, r.size);
  end;
end;

procedure handle_request(r: frame_t);
var e: entry_t;
    found: boolean;
    finish: offset_t;
begin
  if r.drop then
    push_release(r.head, r.taken);
    return;
  end;
  finish := r.start + r.size;

  -- lookup, then allocate on a miss
  found := false;
  for i: entry_t do
    if entries[i].valid & entries[i].datagram = r.datagram then e := i; found := true; end;
  end;
  if !found then
    for i: entry_t do
      if !entries[i].valid & !found then e := i; found := true; end;
    end;
    if !found then
      push_release(r.head, r.size);
      return;
    end;
    life[r.datagram] := life[r.datagram] + 1;
    entries[e].valid := true;
    entries[e].datagram := r.datagram;
    entries[e].life := life[r.datagram];
    entries[e].next_offset := 0;
    entries[e].pending := 0;
  end;

  -- classify against the held data
  if r.start < entries[e].next_offset | overlaps_context(e, r.start, finish) then
    push_release(r.head, r.size);
  elsif r.start = entries[e].next_offset then
    in_order(e, r);
  else
    out_of_order(e, r);
  end;
end;

startstate
begin
  for g: granule_t do
    free[g] := true;
    undefine link[g];
    undefine tag[g];
  end;
  undefine frame;
  frame.busy := false;
  undefine request;
  request.busy := false;
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for c: context_t do
    undefine contexts[c];
    contexts[c].valid := false;
  end;
  undefine jobs;
  job_count := 0;
  undefine walk;
  walk.busy := false;
  for d: datagram_t do
    host[d].life := 0;
    host[d].next_offset := 0;
    life[d] := 0;
  end;
  sends := SENDS;
end;

-- sender and parser

ruleset d: datagram_t; start: 0..UNITS-1; size: 1..FRAGMENT_UNITS do
  rule "frame starts"
    !frame.busy & sends > 0 & start + size <= UNITS & !(start = 0 & size = UNITS)
  ==>
  begin
    sends := sends - 1;
    frame.busy := true;
    frame.datagram := d;
    frame.start := start;
    frame.size := size;
    frame.taken := 0;
    frame.drop := false;
  end;
end;

ruleset g: granule_t do
rule "frame takes a granule"
  frame.busy & !frame.drop & frame.taken < frame.size & free[g]
==>
begin
  free[g] := false;
  tag[g].datagram := frame.datagram;
  tag[g].unit := frame.start + frame.taken;
  tag[g].headers := frame.taken = 0;
  if frame.taken = 0 then
    frame.head := g;
  else
    write_link(frame.tail, g);
  end;
  frame.tail := g;
  frame.taken := frame.taken + 1;
end;
end;

rule "frame finds no granule"
  frame.busy & !frame.drop & frame.taken < frame.size & free_count() = 0
==>
begin
  if frame.taken = 0 then
    undefine frame;
    frame.busy := false;
  else
    frame.drop := true;
  end;
end;

rule "parser issues the request"
  frame.busy & (frame.drop | frame.taken = frame.size) & !request.busy
==>
begin
  request := frame;
  undefine frame;
  frame.busy := false;
end;

-- flow table

rule "flow table takes the request"
  request.busy & job_count < JOB_DEPTH
==>
var r: frame_t;
begin
  r := request;
  undefine request;
  request.busy := false;
  handle_request(r);
end;

ruleset e: entry_t do
  rule "flow times out"
    entries[e].valid & job_count < JOB_DEPTH
  ==>
  begin
    if entries[e].pending > 0 then
      deliver(e, TIMED_OUT);
    end;
    free_entry(e);
  end;
end;

ruleset c: context_t do
  rule "reaper releases an orphan"
    contexts[c].valid & contexts[c].orphan & job_count < JOB_DEPTH
  ==>
  begin
    push_release(contexts[c].head, contexts[c].finish - contexts[c].start);
    undefine contexts[c];
    contexts[c].valid := false;
  end;
end;

-- readout

rule "readout takes a job"
  !walk.busy & job_count > 0
==>
var j: job_rec;
begin
  j := jobs[0];
  for i: job_index_t do
    if i + 1 < job_count then jobs[i] := jobs[i + 1]; end;
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];

  if j.status != RELEASE then
    if j.life != host[j.datagram].life then
      if j.start != 0 then error "new datagram delivery does not start at offset 0"; end;
      host[j.datagram].life := j.life;
      host[j.datagram].next_offset := 0;
    end;
    if j.start != host[j.datagram].next_offset then error "delivery leaves a gap or repeats bytes"; end;
  end;

  walk.busy := true;
  walk.job := j;
  walk.granule := j.head;
  walk.left := j.count;
  if j.status != RELEASE then
    walk.position := j.start;
  end;
end;

rule "readout walks a granule"
  walk.busy & walk.left > 0
==>
var g: granule_t;
begin
  g := walk.granule;
  if free[g] then error "readout walks a free granule"; end;

  if walk.job.status != RELEASE then
    if tag[g].datagram != walk.job.datagram | tag[g].unit != walk.position then
      error "delivered bytes differ from the fragment bytes at that offset";
    end;
    if walk.position = walk.job.start & !tag[g].headers then
      error "delivery starts in a granule without headers";
    end;
    walk.position := walk.position + 1;
  end;

  walk.left := walk.left - 1;
  if walk.left > 0 then
    if isundefined(link[g]) then error "readout follows an unwritten link"; end;
    walk.granule := link[g];
  end;
  release(g);
end;

rule "readout ends the job"
  walk.busy & walk.left = 0
==>
begin
  if walk.job.status != RELEASE then
    host[walk.job.datagram].next_offset := walk.position;
    if (walk.job.status = COMPLETE) != (walk.position = UNITS) then
      error "MF of the delivery does not match its end";
    end;
  end;
  undefine walk;
  walk.busy := false;
end;

rule "idle"
  !frame.busy & !request.busy & job_count = 0 & !walk.busy &
  sends = 0 &
  forall e: entry_t do !entries[e].valid end &
  forall c: context_t do !contexts[c].valid end
==>
begin
end;

-- ownership

function chain_has(head: granule_t; count: count_t; g: granule_t): boolean;
var h: granule_t;
begin
  if count = 0 then return false; end;
  h := head;
  for i: 1..GRANULES do
    if h = g then return true; end;
    if i = count then return false; end;
    if isundefined(link[h]) then return false; end;
    h := link[h];
  end;
  return false;
end;

function owners(g: granule_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if free[g] then n := n + 1; end;
  if frame.busy & chain_has(frame.head, frame.taken, g) then n := n + 1; end;
  if request.busy then
    if chain_has(request.head, request.taken, g) then n := n + 1; end;
  end;
  for e: entry_t do
    if entries[e].valid then
      if chain_has(entries[e].head, entries[e].pending, g) then n := n + 1; end;
    end;
  end;
  for c: context_t do
    if contexts[c].valid then
      if chain_has(contexts[c].head, contexts[c].finish - contexts[c].start, g) then n := n + 1; end;
    end;
  end;
  for i: job_index_t do
    if i < job_count then
      if chain_has(jobs[i].head, jobs[i].count, g) then n := n + 1; end;
    end;
  end;
  if walk.busy then
    if chain_has(walk.granule, walk.left, g) then n := n + 1; end;
  end;
  return n;
end;

invariant "every granule has exactly one owner"
  forall g: granule_t do owners(g) = 1 end;

invariant "held contexts within the cap"
  context_granules() <= CONTEXT_CAP;

invariant "live contexts lie beyond the in-order data, apart from each other"
  forall c: context_t do
    contexts[c].valid & !contexts[c].orphan ->
      entries[contexts[c].entry].valid &
      contexts[c].start > entries[contexts[c].entry].next_offset &
      forall k: context_t do
        k != c & live_context(k, contexts[c].entry) ->
          contexts[k].finish < contexts[c].start | contexts[c].finish < contexts[k].start
      end
  end;

liveness "traffic drains and every granule returns to the free ring"
  forall g: granule_t do free[g] end & job_count = 0 & !walk.busy &
  forall c: context_t do !contexts[c].valid end;
