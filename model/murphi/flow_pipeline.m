-- flow-table pipeline F0..F6, cycle by cycle
-- requests take F0 on even cycles, so reads (F1) fall on odd cycles and
-- writes (F6) on even ones; one payload unit of a datagram is one fragment
-- of one granule

const
  KEYS: 2;
  UNITS: 3;                -- fragments per datagram
  GRANULES: 3;
  SETS: 2;
  CONTEXTS: 2;
  CONTEXT_CAP: 2;          -- granules held in contexts at most
  PARTIAL_UNITS: 2;        -- the 16 KB delivery threshold
  PRESSURE_GRANULES: 1;    -- one maximum frame
  JOB_DEPTH: 12;
  SWEEP_JOBS: 2;           -- jobs reserved for a sweep slot
  FRAGMENT_JOBS: 1;        -- jobs reserved for a fragment slot
  LINK_DEPTH: 4;
  LINK_YIELD: 2;           -- queued writes at most for a read to take the cycle after a write
  SENDS: 3;                -- fragments sent in all

type
  granule_t: scalarset(GRANULES);
  count_t: 0..GRANULES;
  context_t: scalarset(CONTEXTS);
  key_t: 0..KEYS-1;
  way_t: 0..1;
  set_t: 0..SETS-1;
  offset_t: 0..UNITS;
  stage_t: 0..6;
  life_t: 0..SENDS;
  status_t: enum { COMPLETE, PARTIAL, PRESSURE, TIMED_OUT, RELEASE };
  owner_kind_t: enum { FREE, FRAME, CHAIN, CONTEXT, JOB };

  entry_rec: record
    valid: boolean;
    key: key_t;
    last_tick: boolean;
    next_offset: offset_t;
    pending: count_t;
    head: granule_t;
    tail: granule_t;
    life: life_t;
  end;

  job_rec: record
    status: status_t;
    head: granule_t;
    count: count_t;
    key: key_t;
    start: offset_t;
    life: life_t;
  end;

  link_rec: record
    source: granule_t;
    target: granule_t;
  end;

  context_rec: record
    valid: boolean;
    orphan: boolean;
    way: way_t;
    index: set_t;
    start: offset_t;
    finish: offset_t;
    last: boolean;
    head: granule_t;
    tail: granule_t;
  end;

  slot_rec: record
    valid: boolean;
    sweep: boolean;
    key: key_t;
    start: offset_t;
    granule: granule_t;
    sweep_set: set_t;
    read: array[way_t] of entry_rec;
    selected: array[way_t] of entry_rec;
    write: array[way_t] of boolean;
    written: array[way_t] of entry_rec;
    jobs: array[0..SWEEP_JOBS-1] of job_rec;
    job_count: 0..SWEEP_JOBS;
    links: array[0..1] of link_rec;
    link_count: 0..2;
  end;

  held_rec: record
    valid: boolean;
    index: set_t;
    entry: entry_rec;
  end;

  owner_rec: record
    kind: owner_kind_t;
    way: way_t;
    index: set_t;
    context: context_t;
  end;

  tag_rec: record
    key: key_t;
    unit: 0..UNITS-1;
  end;

  walk_rec: record
    busy: boolean;
    job: job_rec;
    granule: granule_t;
    left: count_t;
    position: offset_t;
    granted: boolean;
    successor: granule_t;
  end;

  host_rec: record
    life: life_t;
    next_offset: offset_t;
  end;

var
  even: boolean;
  now: boolean;
  sweep_cursor: set_t;
  sends: 0..SENDS;
  stage: array[stage_t] of slot_rec;
  table: array[way_t] of array[set_t] of entry_rec;
  held: array[way_t] of held_rec;
  contexts: array[context_t] of context_rec;
  free: array[granule_t] of boolean;
  link: array[granule_t] of granule_t;
  link_queue: array[0..LINK_DEPTH-1] of link_rec;
  link_count: 0..LINK_DEPTH;
  wrote: boolean;          -- the link port wrote in the previous cycle
  link_ahead: 0..LINK_DEPTH;  -- link writes counted ahead of the job queue's head
  staged: job_rec;         -- the next job, held behind the walk
  staged_valid: boolean;
  jobs: array[0..JOB_DEPTH-1] of job_rec;
  job_count: 0..JOB_DEPTH;
  walk: walk_rec;
  -- checker state
  reference: array[way_t] of array[set_t] of entry_rec;
  owner: array[granule_t] of owner_rec;
  tag: array[granule_t] of tag_rec;
  host: array[key_t] of host_rec;
  life: array[key_t] of life_t;

-- hashing

function set_of(w: way_t; k: key_t): set_t;
begin
  if w = 0 then return 0; end;
  return k;
end;

function slot_set(s: slot_rec; w: way_t): set_t;
begin
  if s.sweep then return s.sweep_set; end;
  return set_of(w, s.key);
end;

function same_entry(a: entry_rec; b: entry_rec): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  if a.key != b.key | a.last_tick != b.last_tick | a.next_offset != b.next_offset |
     a.pending != b.pending | a.life != b.life then
    return false;
  end;
  if a.pending > 0 then
    return a.head = b.head & a.tail = b.tail;
  end;
  return true;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for g: granule_t do
    if free[g] then n := n + 1; end;
  end;
  return n;
end;

function context_granules(): count_t;
var n: count_t;
begin
  n := 0;
  for c: context_t do
    if contexts[c].valid then n := n + contexts[c].finish - contexts[c].start; end;
  end;
  return n;
end;

function live_context(c: context_t; w: way_t; i: set_t): boolean;
begin
  return contexts[c].valid & !contexts[c].orphan & contexts[c].way = w & contexts[c].index = i;
end;

-- granule ownership, checked on every move

procedure take_frame(g: granule_t);
begin
  if owner[g].kind != FRAME then error "request carries a granule it does not own"; end;
  undefine owner[g];
end;

procedure frame_to_chain(g: granule_t; w: way_t; i: set_t);
begin
  take_frame(g);
  owner[g].kind := CHAIN;
  owner[g].way := w;
  owner[g].index := i;
end;

procedure frame_to_context(g: granule_t; c: context_t);
begin
  take_frame(g);
  owner[g].kind := CONTEXT;
  owner[g].context := c;
end;

procedure frame_to_job(g: granule_t);
begin
  take_frame(g);
  owner[g].kind := JOB;
end;

procedure chain_to_job(w: way_t; i: set_t; count: count_t);
var n: count_t;
begin
  n := 0;
  for g: granule_t do
    if owner[g].kind = CHAIN then
      if owner[g].way = w & owner[g].index = i then
        undefine owner[g];
        owner[g].kind := JOB;
        n := n + 1;
      end;
    end;
  end;
  if n != count then error "delivered chain is not the flow's own"; end;
end;

function context_size(c: context_t): count_t;
var n: count_t;
begin
  n := 0;
  for g: granule_t do
    if owner[g].kind = CONTEXT then
      if owner[g].context = c then n := n + 1; end;
    end;
  end;
  if n != contexts[c].finish - contexts[c].start then error "context does not own its granules"; end;
  return n;
end;

procedure context_to_chain(c: context_t; w: way_t; i: set_t);
var n: count_t;
begin
  n := context_size(c);
  for g: granule_t do
    if owner[g].kind = CONTEXT then
      if owner[g].context = c then
        undefine owner[g];
        owner[g].kind := CHAIN;
        owner[g].way := w;
        owner[g].index := i;
      end;
    end;
  end;
end;

procedure context_to_context(c: context_t; d: context_t);
var n: count_t;
begin
  n := context_size(c);
  for g: granule_t do
    if owner[g].kind = CONTEXT then
      if owner[g].context = c then owner[g].context := d; end;
    end;
  end;
end;

procedure context_to_job(c: context_t);
var n: count_t;
begin
  n := context_size(c);
  for g: granule_t do
    if owner[g].kind = CONTEXT then
      if owner[g].context = c then
        undefine owner[g];
        owner[g].kind := JOB;
      end;
    end;
  end;
end;

-- F4 outputs

procedure add_link(var s: slot_rec; source: granule_t; target: granule_t);
begin
  s.links[s.link_count].source := source;
  s.links[s.link_count].target := target;
  s.link_count := s.link_count + 1;
end;

function slot_jobs(s: slot_rec): 0..SWEEP_JOBS;
begin
  if s.sweep then return SWEEP_JOBS; end;
  return FRAGMENT_JOBS;
end;

procedure add_job(var s: slot_rec; status: status_t; head: granule_t; count: count_t;
                  key: key_t; start: offset_t; job_life: life_t);
begin
  if s.job_count = slot_jobs(s) then error "slot makes more jobs than it reserved"; end;
  undefine s.jobs[s.job_count];
  s.jobs[s.job_count].status := status;
  s.jobs[s.job_count].head := head;
  s.jobs[s.job_count].count := count;
  if status != RELEASE then
    s.jobs[s.job_count].key := key;
    s.jobs[s.job_count].start := start;
    s.jobs[s.job_count].life := job_life;
  end;
  s.job_count := s.job_count + 1;
end;

procedure deliver(var s: slot_rec; var e: entry_rec; w: way_t; i: set_t; status: status_t);
begin
  chain_to_job(w, i, e.pending);
  add_job(s, status, e.head, e.pending, e.key, e.next_offset - e.pending, e.life);
  e.pending := 0;
  undefine e.head;
  undefine e.tail;
end;

procedure free_entry(var e: entry_rec; w: way_t; i: set_t);
begin
  for c: context_t do
    if live_context(c, w, i) then contexts[c].orphan := true; end;
  end;
  undefine e;
  e.valid := false;
end;

procedure write_entry(var s: slot_rec; w: way_t; i: set_t; e: entry_rec);
begin
  s.write[w] := true;
  s.written[w] := e;
  reference[w][i] := e;
end;

procedure release_frame(var s: slot_rec);
begin
  frame_to_job(s.granule);
  add_job(s, RELEASE, s.granule, 1, 0, 0, 0);
end;

procedure in_order(var s: slot_rec; var e: entry_rec; w: way_t; i: set_t);
var last: boolean;
begin
  last := s.start + 1 = UNITS;

  -- append
  frame_to_chain(s.granule, w, i);
  if e.pending = 0 then
    e.head := s.granule;
  else
    add_link(s, e.tail, s.granule);
  end;
  e.tail := s.granule;
  e.pending := e.pending + 1;
  e.next_offset := s.start + 1;

  -- gap fill, after the append
  for c: context_t do
    if live_context(c, w, i) & contexts[c].start = e.next_offset then
      context_to_chain(c, w, i);
      add_link(s, e.tail, contexts[c].head);
      e.tail := contexts[c].tail;
      e.pending := e.pending + contexts[c].finish - contexts[c].start;
      e.next_offset := contexts[c].finish;
      last := contexts[c].last;
      undefine contexts[c];
      contexts[c].valid := false;
    end;
  end;

  -- delivery decision, after the merge
  if last then
    deliver(s, e, w, i, COMPLETE);
    free_entry(e, w, i);
  elsif e.pending >= PARTIAL_UNITS then
    deliver(s, e, w, i, PARTIAL);
  elsif free_count() < PRESSURE_GRANULES then
    deliver(s, e, w, i, PRESSURE);
  end;
end;

function claimed(c: context_t): boolean;
begin
  for g: granule_t do
    if owner[g].kind = CONTEXT then
      if owner[g].context = c then return true; end;
    end;
  end;
  return false;
end;

procedure out_of_order(var s: slot_rec; w: way_t; i: set_t);
var finish: offset_t;
    before: context_t;
    after: context_t;
    spare: context_t;
    has_before: boolean;
    has_after: boolean;
    has_spare: boolean;
begin
  finish := s.start + 1;
  has_before := false;
  has_after := false;
  has_spare := false;
  for c: context_t do
    if live_context(c, w, i) & contexts[c].finish = s.start then before := c; has_before := true; end;
    if live_context(c, w, i) & contexts[c].start = finish then after := c; has_after := true; end;
    if !contexts[c].valid & !has_spare then spare := c; has_spare := true; end;
  end;

  if context_granules() + 1 > CONTEXT_CAP | free_count() < PRESSURE_GRANULES then
    release_frame(s);
  elsif has_before then
    frame_to_context(s.granule, before);
    add_link(s, contexts[before].tail, s.granule);
    contexts[before].tail := s.granule;
    contexts[before].finish := finish;
    contexts[before].last := finish = UNITS;
    if has_after then
      context_to_context(after, before);
      add_link(s, s.granule, contexts[after].head);
      contexts[before].tail := contexts[after].tail;
      contexts[before].finish := contexts[after].finish;
      contexts[before].last := contexts[after].last;
      undefine contexts[after];
      contexts[after].valid := false;
    end;
  elsif has_after then
    frame_to_context(s.granule, after);
    add_link(s, s.granule, contexts[after].head);
    contexts[after].head := s.granule;
    contexts[after].start := s.start;
  elsif has_spare then
    if claimed(spare) then error "two requests claim the same free context"; end;
    frame_to_context(s.granule, spare);
    contexts[spare].valid := true;
    contexts[spare].orphan := false;
    contexts[spare].way := w;
    contexts[spare].index := i;
    contexts[spare].start := s.start;
    contexts[spare].finish := finish;
    contexts[spare].last := finish = UNITS;
    contexts[spare].head := s.granule;
    contexts[spare].tail := s.granule;
  else
    release_frame(s);
  end;
end;

function overlaps_context(w: way_t; i: set_t; start: offset_t): boolean;
begin
  for c: context_t do
    if live_context(c, w, i) & contexts[c].start <= start & start < contexts[c].finish then
      return true;
    end;
  end;
  return false;
end;

-- F4: update and context search
procedure update(var s: slot_rec);
var e: array[way_t] of entry_rec;
    hit: boolean;
    stale: boolean;
    w: way_t;
    i: set_t;
begin
  for x: way_t do
    if !same_entry(s.selected[x], reference[x][slot_set(s, x)]) then
      error "request misses the update of a request ahead";
    end;
    e[x] := s.selected[x];
    s.write[x] := false;
  end;
  s.job_count := 0;
  s.link_count := 0;

  -- a sweep times out the expired entries of its set
  if s.sweep then
    for x: way_t do
      if e[x].valid & e[x].last_tick != now then
        if e[x].pending > 0 then
          deliver(s, e[x], x, slot_set(s, x), TIMED_OUT);
        end;
        free_entry(e[x], x, slot_set(s, x));
        write_entry(s, x, slot_set(s, x), e[x]);
      end;
    end;
    return;
  end;

  -- lookup; a fragment whose key an expired entry still holds is dropped until the sweep,
  -- so that no two entries hold one key
  hit := false;
  stale := false;
  for x: way_t do
    if e[x].valid & e[x].key = s.key then
      if e[x].last_tick = now then w := x; hit := true; else stale := true; end;
    end;
  end;
  if !hit then
    for x: way_t do
      if !e[x].valid & !stale & !hit then w := x; hit := true; end;
    end;
    if !hit then
      release_frame(s);
      return;
    end;
    life[s.key] := life[s.key] + 1;
    e[w].valid := true;
    e[w].key := s.key;
    e[w].next_offset := 0;
    e[w].pending := 0;
    e[w].life := life[s.key];
  end;
  i := slot_set(s, w);
  e[w].last_tick := now;

  -- classify against the held data
  if s.start < e[w].next_offset | overlaps_context(w, i, s.start) then
    release_frame(s);
  elsif s.start = e[w].next_offset then
    in_order(s, e[w], w, i);
  else
    out_of_order(s, w, i);
  end;
  write_entry(s, w, i, e[w]);
end;

-- F3: forwarding select, newest first
procedure select(var s: slot_rec; ahead: slot_rec);
var i: set_t;
begin
  for w: way_t do
    i := slot_set(s, w);
    if ahead.valid & ahead.write[w] & slot_set(ahead, w) = i then
      s.selected[w] := ahead.written[w];
    elsif held[w].valid & held[w].index = i then
      s.selected[w] := held[w].entry;
    else
      s.selected[w] := s.read[w];
    end;
  end;
  undefine s.read;
end;

function link_pending(g: granule_t): boolean;
begin
  for q: 0..LINK_DEPTH-1 do
    if q < link_count then
      if link_queue[q].source = g then return true; end;
    end;
  end;
  for k: 5..6 do
    if stage[k].valid then
      for n: 0..1 do
        if n < stage[k].link_count then
          if stage[k].links[n].source = g then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

function reserved_jobs(): 0..JOB_DEPTH * 4;
var n: 0..JOB_DEPTH * 4;
begin
  n := job_count;
  for k: stage_t do
    if stage[k].valid then
      if k >= 5 then n := n + stage[k].job_count; else n := n + slot_jobs(stage[k]); end;
    end;
  end;
  return n;
end;

procedure release_granule(g: granule_t);
begin
  if owner[g].kind != JOB then error "readout releases a granule it does not own"; end;
  undefine owner[g];
  owner[g].kind := FREE;
  free[g] := true;
  undefine link[g];
  undefine tag[g];
end;

procedure emit(g: granule_t);
begin
  if walk.job.status != RELEASE then
    if tag[g].key != walk.job.key | tag[g].unit != walk.position then
      error "delivered bytes differ from the fragment bytes at that offset";
    end;
    walk.position := walk.position + 1;
  end;
  release_granule(g);
  walk.left := walk.left - 1;
end;

procedure readout_and_link_port(hold: boolean; var fence: boolean);
var j: job_rec;
    head_clear: boolean;
    spaced: boolean;
    read_wanted: boolean;
begin
  head_clear := link_ahead = 0;
  fence := job_count = 0;
  spaced := true;

  -- walk, one link read every 2 cycles; the tail's link is not read, and the walk ends in
  -- the cycle its last link returns
  if walk.busy & walk.granted then
    emit(walk.granule);
    walk.granule := walk.successor;
    undefine walk.successor;
    walk.granted := false;
    spaced := false;
  end;
  if walk.busy & !walk.granted & walk.left = 1 then
    emit(walk.granule);
    if walk.job.status != RELEASE then
      host[walk.job.key].next_offset := walk.position;
      if (walk.job.status = COMPLETE) != (walk.position = UNITS) then
        error "MF of the delivery does not match its end";
      end;
    end;
    undefine walk;
    walk.busy := false;
  end;

  -- the walk takes the staged job once it is idle, and may read its head link at once
  if !walk.busy & staged_valid then
    j := staged;
    undefine staged;
    staged_valid := false;
    if j.status != RELEASE then
      if j.life != host[j.key].life then
        if j.start != 0 then error "new datagram delivery does not start at offset 0"; end;
        host[j.key].life := j.life;
        host[j.key].next_offset := 0;
      end;
      if j.start != host[j.key].next_offset then error "delivery leaves a gap or repeats bytes"; end;
    end;
    walk.busy := true;
    walk.job := j;
    walk.granule := j.head;
    walk.left := j.count;
    walk.granted := false;
    if j.status != RELEASE then walk.position := j.start; end;
  end;

  -- link port: a readout read takes the cycle after a write while LINK_YIELD or fewer
  -- writes are queued, and queued writes go first otherwise; a read may also wait in any
  -- cycle (hold), as the readout does while its segment FIFO is full. A held cycle leaves
  -- the port idle, so that writes can wait longer than the RTL lets them and jobs meet
  -- writes younger than their fence.
  read_wanted := !hold & walk.busy & walk.left > 1 & !walk.granted & spaced;
  if link_count > 0 & !hold & !(read_wanted & wrote & link_count <= LINK_YIELD) then
    if !isundefined(link[link_queue[0].source]) then error "link entry written twice"; end;
    link[link_queue[0].source] := link_queue[0].target;
    for q: 0..LINK_DEPTH-2 do
      link_queue[q] := link_queue[q + 1];
    end;
    undefine link_queue[LINK_DEPTH-1];
    link_count := link_count - 1;
    if link_ahead > 0 then link_ahead := link_ahead - 1; end;
    wrote := true;
  else
    wrote := false;
    if read_wanted then
      if link_pending(walk.granule) then error "link read returns an entry whose write is queued"; end;
      if isundefined(link[walk.granule]) then error "readout follows an unwritten link"; end;
      walk.successor := link[walk.granule];
      walk.granted := true;
    end;
  end;

  -- a job is staged behind the walk once the writes counted ahead of it have left; the count
  -- is taken at the end of every cycle that can bring a new head (fence)
  if !staged_valid & job_count > 0 & head_clear then
    staged := jobs[0];
    staged_valid := true;
    for q: 0..JOB_DEPTH-2 do
      jobs[q] := jobs[q + 1];
    end;
    undefine jobs[JOB_DEPTH-1];
    job_count := job_count - 1;
    fence := true;
  end;
end;

procedure write_back(s: slot_rec);
begin
  for w: way_t do
    if s.write[w] then
      table[w][slot_set(s, w)] := s.written[w];
      held[w].valid := true;
      held[w].index := slot_set(s, w);
      held[w].entry := s.written[w];
    end;
  end;
  for n: 0..SWEEP_JOBS-1 do
    if n < s.job_count then
      if job_count = JOB_DEPTH then error "job queue overflow"; end;
      jobs[job_count] := s.jobs[n];
      job_count := job_count + 1;
    end;
  end;
  for n: 0..1 do
    if n < s.link_count then
      if link_count = LINK_DEPTH then error "link-write queue overflow"; end;
      link_queue[link_count] := s.links[n];
      link_count := link_count + 1;
    end;
  end;
end;

procedure reap();
var c: context_t;
    found: boolean;
begin
  found := false;
  for x: context_t do
    if contexts[x].valid & contexts[x].orphan & !found then c := x; found := true; end;
  end;
  if found & reserved_jobs() < JOB_DEPTH then
    context_to_job(c);
    if job_count = JOB_DEPTH then error "job queue overflow"; end;
    undefine jobs[job_count];
    jobs[job_count].status := RELEASE;
    jobs[job_count].head := contexts[c].head;
    jobs[job_count].count := contexts[c].finish - contexts[c].start;
    job_count := job_count + 1;
    undefine contexts[c];
    contexts[c].valid := false;
  end;
end;

procedure clear_slot(var s: slot_rec);
begin
  undefine s;
  s.valid := false;
end;

-- one clock cycle up to the choice of the next F0 slot
procedure advance(hold: boolean);
var ahead: slot_rec;
    fence: boolean;
begin
  readout_and_link_port(hold, fence);

  -- F6, and the writes ahead of a new head counted with those entering now
  if stage[6].valid then write_back(stage[6]); end;
  if fence then link_ahead := link_count; end;

  -- F3 selects with the F5 entry of this cycle
  ahead := stage[5];
  stage[6] := stage[5];
  stage[5] := stage[4];
  if stage[5].valid then update(stage[5]); undefine stage[5].selected; end;
  stage[4] := stage[3];
  if stage[4].valid then select(stage[4], ahead); end;
  stage[3] := stage[2];
  stage[2] := stage[1];
  if stage[2].valid then
    for w: way_t do
      stage[2].read[w] := table[w][slot_set(stage[2], w)];
    end;
  end;
  stage[1] := stage[0];
  clear_slot(stage[0]);
end;

function room(jobs_needed: 0..SWEEP_JOBS): boolean;
begin
  return reserved_jobs() + jobs_needed <= JOB_DEPTH;
end;

procedure issue(k: key_t; start: offset_t; g: granule_t);
begin
  sends := sends - 1;
  free[g] := false;
  undefine owner[g];
  owner[g].kind := FRAME;
  tag[g].key := k;
  tag[g].unit := start;
  stage[0].valid := true;
  stage[0].sweep := false;
  stage[0].key := k;
  stage[0].start := start;
  stage[0].granule := g;
end;

procedure sweep();
begin
  if room(SWEEP_JOBS) then
    stage[0].valid := true;
    stage[0].sweep := true;
    stage[0].sweep_set := sweep_cursor;
    sweep_cursor := (sweep_cursor + 1) % SETS;
  end;
end;

procedure finish(tick: boolean);
begin
  reap();
  if tick then now := !now; end;
  even := !even;
end;

function tick_allowed(): boolean;
begin
  -- no entry may wrap the 1-bit timer: an entry expires at most once before its sweep
  for w: way_t do
    for i: set_t do
      if reference[w][i].valid & reference[w][i].last_tick != now then return false; end;
    end;
  end;
  return true;
end;

startstate
begin
  even := true;
  now := false;
  sweep_cursor := 0;
  sends := SENDS;
  for k: stage_t do clear_slot(stage[k]); end;
  for w: way_t do
    for i: set_t do
      undefine table[w][i];
      table[w][i].valid := false;
      undefine reference[w][i];
      reference[w][i].valid := false;
    end;
    undefine held[w];
    held[w].valid := false;
  end;
  for c: context_t do
    undefine contexts[c];
    contexts[c].valid := false;
  end;
  for g: granule_t do
    free[g] := true;
    undefine link[g];
    undefine tag[g];
    undefine owner[g];
    owner[g].kind := FREE;
  end;
  undefine link_queue;
  link_count := 0;
  wrote := false;
  link_ahead := 0;
  undefine jobs;
  job_count := 0;
  undefine walk;
  walk.busy := false;
  undefine staged;
  staged_valid := false;
  for k: key_t do
    host[k].life := 0;
    host[k].next_offset := 0;
    life[k] := 0;
  end;
end;

ruleset hold: boolean do
  rule "even cycle"
    even
  ==>
  begin
    advance(hold);
    even := !even;
  end;
end;

ruleset tick: boolean; hold: boolean do
  rule "odd cycle, sweep next"
    !even & (!tick | tick_allowed())
  ==>
  begin
    advance(hold);
    sweep();
    finish(tick);
  end;
end;

ruleset k: key_t; start: 0..UNITS-1; g: granule_t; tick: boolean; hold: boolean do
  rule "odd cycle, fragment next"
    !even & sends > 0 & free[g] & room(FRAGMENT_JOBS) & (!tick | tick_allowed())
  ==>
  begin
    advance(hold);
    issue(k, start, g);
    finish(tick);
  end;
end;

-- checks

function chain_size(w: way_t; i: set_t): count_t;
var n: count_t;
begin
  n := 0;
  for g: granule_t do
    if owner[g].kind = CHAIN then
      if owner[g].way = w & owner[g].index = i then n := n + 1; end;
    end;
  end;
  return n;
end;

function context_owned(c: context_t): count_t;
var n: count_t;
begin
  n := 0;
  for g: granule_t do
    if owner[g].kind = CONTEXT then
      if owner[g].context = c then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every granule has exactly one owner"
  (forall g: granule_t do free[g] = (owner[g].kind = FREE) end) &
  (forall w: way_t do forall i: set_t do
     reference[w][i].valid -> chain_size(w, i) = reference[w][i].pending
   end end) &
  (forall w: way_t do forall i: set_t do
     !reference[w][i].valid -> chain_size(w, i) = 0
   end end) &
  (forall c: context_t do
     contexts[c].valid -> context_owned(c) = contexts[c].finish - contexts[c].start
   end) &
  (forall c: context_t do
     !contexts[c].valid -> context_owned(c) = 0
   end);

invariant "one entry per key"
  forall w: way_t do forall i: set_t do forall x: way_t do forall y: set_t do
    (w != x & reference[w][i].valid & reference[x][y].valid) ->
      reference[w][i].key != reference[x][y].key
  end end end end;

invariant "two contexts never hold the same flow data"
  forall c: context_t do forall d: context_t do
    (c != d & contexts[c].valid & contexts[d].valid & !contexts[c].orphan & !contexts[d].orphan &
     contexts[c].way = contexts[d].way & contexts[c].index = contexts[d].index) ->
      (contexts[c].finish < contexts[d].start | contexts[d].finish < contexts[c].start)
  end end;

invariant "writes counted ahead of the job queue's head are still queued"
  link_ahead <= link_count;

liveness "traffic drains and every granule returns to the free ring"
  (forall g: granule_t do free[g] end) & job_count = 0 & !staged_valid & !walk.busy & link_count = 0 &
  (forall c: context_t do !contexts[c].valid end);
