-- Messages between fetch scheduler, fill engine, header cache, write path and memory

-- Both tiles sit in one tag set and one header group, which no real pair of
-- tiles does, so that the set and the group collisions can both happen here.
-- Each tile is rewritten at most once: version 0 is the old picture, 1 the new.
const
  NTILE: 2;
  NWAY: 2;
  NLANE: 2;
  NREQ: 2;
  NFILL: 2;

-- Rule switches
-- FILL_GATE is rule 4 as decided. REWRITE_STALL (the grant waits for queued
-- fills of the tile) and STALE_ON_REWRITE are the two changes this model
-- needed, set to 0 to see the counterexamples. REWRITE_LOOKUP_WAIT holds
-- lookups of a tile between its first row pair and its grant, which keeps the
-- ordering point at the port.
  FILL_GATE: 1;
  REWRITE_STALL: 1;
  STALE_ON_REWRITE: 1;
  REWRITE_LOOKUP_WAIT: 1;

-- A field whose fill saw a read error ends invalid. Set to 1 for release
-- 1.0, which kept the field valid.
  ERROR_KEEPS_VALID: 0;

-- Header cache eviction multiplies the states by two and is run without the
-- liveness check.
  HEADER_EVICT: 0;

-- Field data values
  BAD: 2;
  BUSY: 3;
  ERRORED: 4;

type
  tile_t: 0..NTILE-1;
  way_t: 0..NWAY-1;
  way_or_none_t: 0..NWAY;
  field_t: 0..1;
  part_t: 0..1;
  version_t: 0..1;
  data_t: 0..4;
  req_index_t: 0..NREQ-1;
  req_count_t: 0..NREQ;
  fill_index_t: 0..NFILL-1;
  fill_count_t: 0..NFILL;
  order_t: 1..3;

  field_state_t: enum { INVALID, FILLING, VALID };

  line_t: record
    tag: tile_t;
    stale: boolean;
    state: array [field_t] of field_state_t;
    data: array [field_t] of data_t;
  end;

  req_phase_t: enum { AT_TAG, BOUND };

  -- a bound request's rows of one field
  rows_t: enum { ROWS_READY, ROWS_WAIT, ROWS_UNDEFINED };

  req_t: record
    tile: tile_t;
    need: array [field_t] of boolean;
    oldest: version_t;
    phase: req_phase_t;
    line: way_t;
    rows: array [field_t] of rows_t;
  end;

  fill_phase_t: enum { QUEUED, LOOKUP, HEADER_READ, DATA_AR, DATA_READ };

  fill_t: record
    tile: tile_t;
    line: way_t;
    fields: array [field_t] of boolean;
    phase: fill_phase_t;
    header: version_t;
    header_snap: array [tile_t] of version_t;
    install: boolean;
    data_snap: array [part_t] of version_t;
    first_beat: version_t;
    got_first: boolean;
  end;

  -- W_OPEN: first pair in the pair buffer, grant not given yet
  -- W_GRANTED: in the write table, first pair still in the buffer
  write_phase_t: enum { W_IDLE, W_OPEN, W_GRANTED, W_ROWS, W_STAGED, W_DATA,
                        W_HEADER_READY, W_HEADER };

  write_t: record
    phase: write_phase_t;
    landed: array [part_t] of boolean;
    header_landed: boolean;
  end;

var
  lines: array [way_t] of line_t;
  reqs: array [req_index_t] of req_t;
  req_count: req_count_t;
  fills: array [fill_index_t] of fill_t;
  fill_count: fill_count_t;
  read_queue: array [fill_index_t] of fill_index_t;
  read_count: fill_count_t;
  header_present: boolean;
  header_cache: array [tile_t] of version_t;
  writes: array [tile_t] of write_t;
  stage_queue: array [tile_t] of tile_t;
  stage_count: 0..NTILE;
  version: array [tile_t] of version_t;
  memory: array [tile_t] of array [part_t] of version_t;
  header_memory: array [tile_t] of version_t;

-- Table queries

function line_filling(w: way_t): boolean;
begin
  return exists f: field_t do lines[w].state[f] = FILLING end;
end;

function line_bound(w: way_t): boolean;
begin
  for i: req_index_t do
    if i < req_count then
      if reqs[i].phase = BOUND & reqs[i].line = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function victim_eligible(w: way_t): boolean;
begin
  return !line_filling(w) & !line_bound(w);
end;

function match_way(t: tile_t): way_or_none_t;
begin
  for w: way_t do
    if !isundefined(lines[w].tag) then
      if lines[w].tag = t & !lines[w].stale then
        return w;
      end;
    end;
  end;
  return NWAY;
end;

function tag_index(): req_count_t;
begin
  for i: req_index_t do
    if i < req_count then
      if reqs[i].phase = AT_TAG then
        return i;
      end;
    end;
  end;
  return NREQ;
end;

function lookup_can_fire(v: way_t): boolean;
var
  i: req_count_t;
  w: way_or_none_t;
begin
  i := tag_index();
  if i = NREQ then
    return false;
  end;
  if REWRITE_LOOKUP_WAIT = 1 & writes[reqs[i].tile].phase = W_OPEN then
    return false;
  end;
  w := match_way(reqs[i].tile);
  if w != NWAY then
    return v = 0;
  end;
  return victim_eligible(v);
end;

function in_write_table(t: tile_t): boolean;
begin
  return writes[t].phase != W_IDLE & writes[t].phase != W_OPEN;
end;

-- The buffer holds two pairs and a tile has eight, so the port never holds
-- the first pairs of two tiles at once.
function buffer_has_first(): boolean;
begin
  return exists t: tile_t do
    writes[t].phase = W_OPEN | writes[t].phase = W_GRANTED
  end;
end;

function header_write_out(): boolean;
begin
  return exists t: tile_t do writes[t].phase = W_HEADER end;
end;

function compressor_busy(): boolean;
begin
  return exists t: tile_t do writes[t].phase = W_ROWS end;
end;

function fill_lanes(i: fill_index_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for f: field_t do
    if fills[i].fields[f] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lanes_used(): 0..2 * NFILL;
var
  n: 0..2 * NFILL;
begin
  n := 0;
  for i: fill_index_t do
    if i < fill_count then
      if fills[i].phase != QUEUED then
        n := n + fill_lanes(i);
      end;
    end;
  end;
  return n;
end;

function next_queued_fill(): fill_count_t;
begin
  for i: fill_index_t do
    if i < fill_count then
      if fills[i].phase = QUEUED then
        return i;
      end;
    end;
  end;
  return NFILL;
end;

function fill_queued_for(t: tile_t): boolean;
begin
  for i: fill_index_t do
    if i < fill_count then
      if fills[i].tile = t & fills[i].phase = QUEUED then
        return true;
      end;
    end;
  end;
  return false;
end;

function fill_receiving(t: tile_t): boolean;
begin
  for i: fill_index_t do
    if i < fill_count then
      if fills[i].tile = t & fills[i].phase != QUEUED then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Fills start in order, and rule 4 keeps a fill of a tile in the write table back.
function fill_can_start(): boolean;
var
  i: fill_count_t;
begin
  i := next_queued_fill();
  if i = NFILL then
    return false;
  end;
  return (FILL_GATE = 0 | !in_write_table(fills[i].tile))
         & lanes_used() + fill_lanes(i) <= NLANE;
end;

-- Queue upkeep

procedure pop_request();
begin
  for i: req_index_t do
    if i + 1 < req_count then
      reqs[i] := reqs[i + 1];
    end;
  end;
  req_count := req_count - 1;
  undefine reqs[req_count];
end;

procedure pop_read();
begin
  for i: fill_index_t do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_queue[read_count];
end;

procedure push_read(i: fill_index_t);
begin
  assert read_count < NFILL "read queue overrun";
  read_queue[read_count] := i;
  read_count := read_count + 1;
end;

-- A fill leaves the middle of the table, so the read queue is renumbered.
procedure remove_fill(k: fill_index_t);
begin
  for i: fill_index_t do
    if i >= k & i + 1 < fill_count then
      fills[i] := fills[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fills[fill_count];
  for r: fill_index_t do
    if r < read_count then
      assert read_queue[r] != k "fill removed with a read outstanding";
      if read_queue[r] > k then
        read_queue[r] := read_queue[r] - 1;
      end;
    end;
  end;
end;

procedure pop_stage();
begin
  if stage_count = 2 then
    stage_queue[0] := stage_queue[1];
  end;
  stage_count := stage_count - 1;
  undefine stage_queue[stage_count];
end;

-- A fill end releases the requests that wait for the field, also those
-- whose lookup found it filling, since a failed field can be filled again
-- before they read it.
procedure release(w: way_t; f: field_t; failed: boolean);
begin
  for r: req_index_t do
    if r < req_count then
      if reqs[r].phase = BOUND & reqs[r].line = w & reqs[r].rows[f] = ROWS_WAIT then
        if failed then
          reqs[r].rows[f] := ROWS_UNDEFINED;
        else
          reqs[r].rows[f] := ROWS_READY;
        end;
      end;
    end;
  end;
end;

-- Motion compensation

ruleset t: tile_t; order: order_t do
  rule "fetch request"
    req_count < NREQ
  ==>
  begin
    reqs[req_count].tile := t;
    reqs[req_count].need[0] := order != 2;
    reqs[req_count].need[1] := order != 1;
    reqs[req_count].oldest := version[t];
    reqs[req_count].phase := AT_TAG;
    req_count := req_count + 1;
  end;
end;

-- Tag stage

-- The victim is any eligible line, which covers every round-robin pointer.
ruleset v: way_t do
  rule "tag lookup"
    lookup_can_fire(v)
  ==>
  var
    i: req_index_t;
    t: tile_t;
    w: way_t;
    issue: boolean;
    fields: array [field_t] of boolean;
  begin
    i := tag_index();
    t := reqs[i].tile;
    if match_way(t) != NWAY then
      w := match_way(t);
    else
      w := v;
      lines[w].tag := t;
      lines[w].stale := false;
      for f: field_t do
        lines[w].state[f] := INVALID;
        undefine lines[w].data[f];
      end;
    end;

    issue := false;
    for f: field_t do
      fields[f] := false;
      reqs[i].rows[f] := ROWS_READY;
      if reqs[i].need[f] & lines[w].state[f] != VALID then
        reqs[i].rows[f] := ROWS_WAIT;
      end;
      if reqs[i].need[f] & lines[w].state[f] = INVALID then
        lines[w].state[f] := FILLING;
        fields[f] := true;
        issue := true;
      end;
    end;

    if issue then
      assert fill_count < NFILL "fill queue overrun";
      fills[fill_count].tile := t;
      fills[fill_count].line := w;
      fills[fill_count].fields := fields;
      fills[fill_count].phase := QUEUED;
      fill_count := fill_count + 1;
    end;

    reqs[i].phase := BOUND;
    reqs[i].line := w;
  end;
end;

-- Response stage

-- A bound request waits for the end of each fill that its lookup found or
-- started. It doesn't wait for VALID, because the fill of a stale line and a
-- fill with a read error end with the field INVALID.
function head_ready(): boolean;
begin
  if req_count = 0 then
    return false;
  end;
  if reqs[0].phase != BOUND then
    return false;
  end;
  return forall f: field_t do reqs[0].rows[f] != ROWS_WAIT end;
end;

rule "fetch response"
  head_ready()
==>
var
  w: way_t;
  d: data_t;
  first: data_t;
  seen: boolean;
begin
  w := reqs[0].line;
  assert lines[w].tag = reqs[0].tile "line taken from a bound request";
  seen := false;
  for f: field_t do
    if reqs[0].need[f] & reqs[0].rows[f] = ROWS_READY then
      assert !isundefined(lines[w].data[f]) "response from a field never filled";
      d := lines[w].data[f];
      assert d != ERRORED "response with rows of a read error";
      assert d != BUSY "response read rows that a fill is writing";
      assert d != BAD "response decoded with a header of another version";
      assert d >= reqs[0].oldest "response older than a rewrite accepted before the request";
      if seen then
        assert d = first "frame response mixes two versions";
      end;
      first := d;
      seen := true;
    end;
  end;
  pop_request();
end;

-- Fill engine

rule "fill start"
  fill_can_start()
==>
begin
  fills[next_queued_fill()].phase := LOOKUP;
end;

ruleset i: fill_index_t do
  rule "header hit"
    i < fill_count & fills[i].phase = LOOKUP & header_present
  ==>
  begin
    fills[i].header := header_cache[fills[i].tile];
    fills[i].phase := DATA_AR;
  end;

  rule "header beat AR"
    i < fill_count & fills[i].phase = LOOKUP & !header_present & !header_write_out()
  ==>
  begin
    fills[i].header_snap := header_memory;
    fills[i].install := true;
    fills[i].phase := HEADER_READ;
    push_read(i);
  end;

  rule "data AR"
    i < fill_count & fills[i].phase = DATA_AR
  ==>
  begin
    fills[i].data_snap := memory[fills[i].tile];
    fills[i].got_first := false;
    fills[i].phase := DATA_READ;
    push_read(i);
  end;
end;

-- Read data channel

-- A beat carries memory as it stood at any time between its AR and its R.
-- Versions only rise, so the AR snapshot and the present value cover it.
ruleset c0: version_t; c1: version_t do
  rule "header beat R"
    read_count > 0 & fills[read_queue[0]].phase = HEADER_READ
    & (c0 = fills[read_queue[0]].header_snap[0] | c0 = header_memory[0])
    & (c1 = fills[read_queue[0]].header_snap[1] | c1 = header_memory[1])
  ==>
  var
    i: fill_index_t;
  begin
    i := read_queue[0];
    if fills[i].tile = 0 then
      fills[i].header := c0;
    else
      fills[i].header := c1;
    end;
    if fills[i].install then
      header_present := true;
      header_cache[0] := c0;
      header_cache[1] := c1;
    end;
    undefine fills[i].header_snap;
    undefine fills[i].install;
    fills[i].phase := DATA_AR;
    pop_read();
  end;
end;

-- A read error shows only at the fill end, so the last beat chooses the
-- fields that saw one: a header beat error fails every field of the fill, a
-- data beat error its own field (part p of a frame fill carries field p).
-- Only tile 0 reads with errors, which keeps the run under five minutes.
ruleset c: version_t; fail0: boolean; fail1: boolean do
  rule "data beat R"
    read_count > 0 & fills[read_queue[0]].phase = DATA_READ
    & ((!fills[read_queue[0]].got_first & !fail0 & !fail1
        & (c = fills[read_queue[0]].data_snap[0] | c = memory[fills[read_queue[0]].tile][0]))
       | (fills[read_queue[0]].got_first
        & (fills[read_queue[0]].tile = 0 | (!fail0 & !fail1))
        & (fills[read_queue[0]].fields[0] | !fail0)
        & (fills[read_queue[0]].fields[1] | !fail1)
        & (c = fills[read_queue[0]].data_snap[1] | c = memory[fills[read_queue[0]].tile][1])))
  ==>
  var
    i: fill_index_t;
    w: way_t;
    result: data_t;
    failed: array [field_t] of boolean;
  begin
    i := read_queue[0];
    w := fills[i].line;
    if !fills[i].got_first then
      fills[i].first_beat := c;
      fills[i].got_first := true;
      for f: field_t do
        if fills[i].fields[f] then
          lines[w].data[f] := BUSY;
        end;
      end;
    else
      pop_read();

      -- fill end
      if fills[i].header = fills[i].first_beat & fills[i].header = c then
        result := c;
      else
        result := BAD;
      end;
      failed[0] := fail0;
      failed[1] := fail1;
      for f: field_t do
        if fills[i].fields[f] then
          assert lines[w].state[f] = FILLING "fill ended on a field it does not own";
          lines[w].data[f] := result;
          if lines[w].stale | (failed[f] & ERROR_KEEPS_VALID = 0) then
            lines[w].state[f] := INVALID;
          else
            lines[w].state[f] := VALID;
          end;

          -- Rows of a failed field are read only as undefined rows, so an
          -- invalid field drops them.
          if failed[f] then
            if lines[w].state[f] = VALID then
              lines[w].data[f] := ERRORED;
            else
              undefine lines[w].data[f];
            end;
          end;
          release(w, f, failed[f]);
        end;
      end;
      remove_fill(i);
    end;
  end;
end;

-- Compressor and write path

ruleset t: tile_t do
  rule "first row pair"
    version[t] = 0 & writes[t].phase = W_IDLE & !buffer_has_first()
  ==>
  begin
    version[t] := 1;
    writes[t].phase := W_OPEN;
  end;

  rule "rewrite grant"
    writes[t].phase = W_OPEN
    & (REWRITE_STALL = 0 | !fill_queued_for(t))
  ==>
  begin
    writes[t].phase := W_GRANTED;
    for w: way_t do
      if !isundefined(lines[w].tag) then
        if lines[w].tag = t & !lines[w].stale then
          if STALE_ON_REWRITE = 1 | line_filling(w) then
            lines[w].stale := true;
          else
            for f: field_t do
              lines[w].state[f] := INVALID;
            end;
          end;
        end;
      end;
    end;
  end;

  rule "first pair to the lanes"
    writes[t].phase = W_GRANTED & !compressor_busy()
  ==>
  begin
    writes[t].phase := W_ROWS;
  end;

  rule "last row pair"
    writes[t].phase = W_ROWS
  ==>
  begin
    writes[t].phase := W_STAGED;
    stage_queue[stage_count] := t;
    stage_count := stage_count + 1;
  end;

  rule "data AW"
    stage_count > 0 & stage_queue[0] = t & !fill_receiving(t)
  ==>
  begin
    pop_stage();
    writes[t].phase := W_DATA;
    writes[t].landed[0] := false;
    writes[t].landed[1] := false;
  end;

  ruleset p: part_t do
    rule "data write lands"
      writes[t].phase = W_DATA & !writes[t].landed[p]
    ==>
    begin
      memory[t][p] := 1;
      writes[t].landed[p] := true;
    end;
  end;

  rule "data B"
    writes[t].phase = W_DATA & writes[t].landed[0] & writes[t].landed[1]
  ==>
  begin
    writes[t].phase := W_HEADER_READY;
    undefine writes[t].landed;
  end;

  rule "header AW"
    writes[t].phase = W_HEADER_READY
  ==>
  begin
    writes[t].phase := W_HEADER;
    writes[t].header_landed := false;
    if header_present then
      header_cache[t] := 1;
    end;
    for i: fill_index_t do
      if i < fill_count then
        if fills[i].phase = HEADER_READ then
          fills[i].install := false;
        end;
      end;
    end;
  end;

  rule "header write lands"
    writes[t].phase = W_HEADER & !writes[t].header_landed
  ==>
  begin
    header_memory[t] := 1;
    writes[t].header_landed := true;
  end;

  rule "header B"
    writes[t].phase = W_HEADER & writes[t].header_landed
  ==>
  begin
    writes[t].phase := W_IDLE;
    undefine writes[t].header_landed;
  end;
end;

-- Another group takes the header cache entry
rule "header group evicted"
  HEADER_EVICT = 1 & header_present
==>
begin
  header_present := false;
  undefine header_cache;
end;

startstate
begin
  for w: way_t do
    undefine lines[w].tag;
    lines[w].stale := false;
    for f: field_t do
      lines[w].state[f] := INVALID;
      undefine lines[w].data[f];
    end;
  end;
  undefine reqs;
  req_count := 0;
  undefine fills;
  fill_count := 0;
  undefine read_queue;
  read_count := 0;
  header_present := false;
  undefine header_cache;
  for t: tile_t do
    writes[t].phase := W_IDLE;
    undefine writes[t].landed;
    undefine writes[t].header_landed;
    version[t] := 0;
    header_memory[t] := 0;
    for p: part_t do
      memory[t][p] := 0;
    end;
  end;
  undefine stage_queue;
  stage_count := 0;
end;

-- Ownership

invariant "one fill per line field"
  forall i: fill_index_t do
    forall j: fill_index_t do
      (i < j & j < fill_count)
      -> !(fills[i].line = fills[j].line
           & exists f: field_t do fills[i].fields[f] & fills[j].fields[f] end)
    end
  end;

invariant "a fill owns its line"
  forall i: fill_index_t do
    i < fill_count
    -> (lines[fills[i].line].tag = fills[i].tile
        & forall f: field_t do
            fills[i].fields[f] -> lines[fills[i].line].state[f] = FILLING
          end)
  end;

invariant "one live line per tile"
  forall v: way_t do
    forall w: way_t do
      (v < w & !isundefined(lines[v].tag) & !isundefined(lines[w].tag))
      -> !(lines[v].tag = lines[w].tag & !lines[v].stale & !lines[w].stale)
    end
  end;

invariant "lanes"
  lanes_used() <= NLANE;

-- Data

invariant "no valid field holds rows of a read error"
  forall w: way_t do
    forall f: field_t do
      lines[w].state[f] = VALID -> lines[w].data[f] != ERRORED
    end
  end;

-- Progress

invariant "a waiting request has a fill to wait for"
  forall r: req_index_t do
    (r < req_count & reqs[r].phase = BOUND)
    -> forall f: field_t do
         reqs[r].rows[f] = ROWS_WAIT -> lines[reqs[r].line].state[f] = FILLING
       end
  end;

liveness "block can go idle"
  req_count = 0 & fill_count = 0
  & forall t: tile_t do writes[t].phase = W_IDLE end;
