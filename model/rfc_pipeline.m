-- Fetch scheduler pipeline, one rule firing per core_clk cycle

-- The request queue is cut from 8 to 2 entries, a sub-tile from 8 rows to 2,
-- the credits from 6 to 4 with a read pipe of 2 stages, and the tags to one
-- set of two ways holding two tiles. Requests may also name a tile of another
-- set (tile NTILE), which always hits, so that a fetch stream can meet the
-- lanes. Rows still alternate between the two banks of their parity, which
-- is all the arbitration sees.
-- Frame requests read rows 0 and 1 only (banks (0,0) and (1,0)), since lanes
-- already visit both row phases, and field requests ask for the top field
-- only, which the bottom field mirrors.
const
  NTILE: 2;
  NWAY: 2;
  NLANE: 4;
  QDEPTH: 2;
  NFILL: 2;
  ROWS: 2;
  CREDITS: 4;
  PIPE: 2;
  SEQ: 2;

-- Longest run of lost cycles for a lane, and of bank waits for a ready fetch
  LANE_LOSS_LIMIT: 2;
  FETCH_WAIT_LIMIT: 1;

-- Credit check at bank issue, cleared by the self test
  CREDIT_GATE: 1;

-- Lookups of a tile wait from the cycle after its first row pair until its
-- rewrite grant
  REWRITE_LOOKUP_WAIT: 1;

-- A field whose fill saw a read error ends invalid. Set to 1 for release
-- 1.0, which kept the field valid.
  ERROR_KEEPS_VALID: 0;

type
  tile_t: 0..NTILE-1;
  req_tile_t: 0..NTILE;
  way_t: 0..NWAY-1;
  way_or_none_t: 0..NWAY;
  field_t: 0..1;
  bank_t: 0..3;
  lane_index_t: 0..NLANE-1;
  lane_count_t: 0..NLANE;
  req_index_t: 0..QDEPTH-1;
  req_count_t: 0..QDEPTH;
  fill_index_t: 0..NFILL-1;
  fill_count_t: 0..NFILL;
  seq_t: 0..SEQ-1;
  row_t: 0..ROWS-1;
  loss_t: 0..LANE_LOSS_LIMIT+1;

  -- 0 frame, 1 top field, 2 bottom field
  order_t: 0..2;

  field_state_t: enum { INVALID, FILLING, VALID };

  line_t: record
    tag: tile_t;
    stale: boolean;
    state: array [field_t] of field_state_t;
  end;

  req_phase_t: enum { AT_TAG, BOUND };

  -- a bound request's rows of one field
  rows_t: enum { ROWS_READY, ROWS_WAIT, ROWS_UNDEFINED };

  req_t: record
    tile: req_tile_t;
    order: order_t;
    phase_q: 0..1;
    seq: seq_t;
    late: boolean;
    phase: req_phase_t;
    line: way_t;
    rows: array [field_t] of rows_t;
  end;

  fill_t: record
    tile: tile_t;
    line: way_t;
    fields: array [field_t] of boolean;
  end;

  -- Lanes are kept in start order, so a lower index is an older fill.
  lane_t: record
    parity: field_t;
    line: way_t;
    row: row_t;
    lost: loss_t;
  end;

var
  lines: array [way_t] of line_t;
  reqs: array [req_index_t] of req_t;
  req_count: req_count_t;
  fills: array [fill_index_t] of fill_t;
  fill_count: fill_count_t;
  lanes: array [lane_index_t] of lane_t;
  lane_count: lane_count_t;
  pipe: array [0..PIPE-1] of boolean;
  fifo_count: 0..CREDITS;
  next_seq: seq_t;
  expect_seq: seq_t;
  write_table: array [tile_t] of boolean;
  rewrite_open: array [tile_t] of boolean;
  fetch_wait: 0..FETCH_WAIT_LIMIT+1;

-- Table queries

function needs(order: order_t; f: field_t): boolean;
begin
  return order = 0 | order = f + 1;
end;

function req_bank(order: order_t; phase_q: 0..1; k: 0..1): bank_t;
begin
  if order = 0 then
    return k * 2 + phase_q;
  end;
  return (order - 1) * 2 + k;
end;

function lane_bank(l: lane_index_t): bank_t;
begin
  return lanes[l].parity * 2 + lanes[l].row % 2;
end;

function line_filling(w: way_t): boolean;
begin
  return exists f: field_t do lines[w].state[f] = FILLING end;
end;

function line_bound(w: way_t): boolean;
begin
  for i: req_index_t do
    if i < req_count then
      if reqs[i].phase = BOUND & reqs[i].tile != NTILE then
        if reqs[i].line = w then
          return true;
        end;
      end;
    end;
  end;
  return false;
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
  return QDEPTH;
end;

function lookup_waits(i: req_index_t): boolean;
begin
  if reqs[i].tile = NTILE then
    return false;
  end;
  return REWRITE_LOOKUP_WAIT = 1 & rewrite_open[reqs[i].tile];
end;

function victim_used(v: way_t): boolean;
var
  i: req_count_t;
begin
  i := tag_index();
  if i = QDEPTH then
    return false;
  end;
  if reqs[i].tile = NTILE then
    return false;
  end;
  if lookup_waits(i) then
    return false;
  end;
  if match_way(reqs[i].tile) != NWAY then
    return false;
  end;
  return !line_filling(v) & !line_bound(v);
end;

function parity_lanes(p: field_t): lane_count_t;
var
  n: lane_count_t;
begin
  n := 0;
  for l: lane_index_t do
    if l < lane_count then
      if lanes[l].parity = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fill_queued_for(t: tile_t): boolean;
begin
  return exists i: fill_index_t do i < fill_count & fills[i].tile = t end;
end;

function lane_of_tile(t: tile_t): boolean;
begin
  return exists l: lane_index_t do l < lane_count & lines[lanes[l].line].tag = t end;
end;

function fill_can_start(): boolean;
var
  want: lane_count_t;
begin
  if fill_count = 0 then
    return false;
  end;
  if write_table[fills[0].tile] then
    return false;
  end;
  want := 0;
  for f: field_t do
    if fills[0].fields[f] then
      want := want + 1;
      if parity_lanes(f) >= 2 then
        return false;
      end;
    end;
  end;
  return lane_count + want <= NLANE;
end;

function head_ready(): boolean;
begin
  if req_count = 0 then
    return false;
  end;
  if reqs[0].phase != BOUND then
    return false;
  end;
  if reqs[0].tile = NTILE then
    return true;
  end;
  return forall f: field_t do reqs[0].rows[f] != ROWS_WAIT end;
end;

function inflight(): 0..PIPE;
var
  n: 0..PIPE;
begin
  n := 0;
  for s: 0..PIPE-1 do
    if pipe[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A lane that lost two cycles in a row holds its bank against the fetch
function fetch_blocked(): boolean;
begin
  return exists l: lane_index_t do
    l < lane_count & lanes[l].lost >= 2
    & (lane_bank(l) = req_bank(reqs[0].order, reqs[0].phase_q, 0)
       | lane_bank(l) = req_bank(reqs[0].order, reqs[0].phase_q, 1))
  end;
end;

function fetch_ready(): boolean;
begin
  return head_ready() & (CREDIT_GATE = 0 | inflight() + fifo_count < CREDITS);
end;

-- The grant is decided on the fill queue at the start of the cycle. The
-- write table is never full here.
function grant_ready(t: tile_t): boolean;
begin
  return rewrite_open[t] & !fill_queued_for(t);
end;

function top_lane_ending(): boolean;
begin
  return exists l: lane_index_t do
    l < lane_count & lanes[l].parity = 0 & lanes[l].row = ROWS - 1
    & lines[lanes[l].line].tag = 0
  end;
end;

-- Environment choices of one cycle
-- request: 0 none, else tile and order. event: 0 none, 1 first row
-- pair of tile 0, 2 of tile 1, 3 header B of tile 0, 4 of tile 1.
-- A tile is rewritten again only after its header B, and the pair buffer
-- holds the first pair of one tile at a time.

function event_allowed(event: 0..4): boolean;
begin
  switch event
  case 0:
    return true;
  case 1, 2:
    return !write_table[event - 1]
           & !rewrite_open[0] & !rewrite_open[1];
  else
    return write_table[event - 3] & !lane_of_tile(event - 3);
  end;
end;

-- Choices that change nothing that another choice doesn't are left out: a
-- request offered to a full queue whose head won't issue, and fetch_rsp_ready
-- low with the FIFO empty.
-- A read error shows only at the fill end, so the cycle of the end chooses
-- whether the lane saw one. Only top field lanes of tile 0 see errors, which
-- keeps the run under five minutes.
ruleset request: 0..(NTILE + 1) * 2; rsp_ready: boolean;
        event: 0..4; victim: way_t; fail: boolean do
  rule "cycle"
    (!fail | top_lane_ending())
    & event_allowed(event)
    & (victim = 0 | victim_used(victim))
    & (request = 0 | req_count < QDEPTH | (fetch_ready() & !fetch_blocked()))
    & (rsp_ready | fifo_count > 0)
  ==>
  var
    issue: boolean;
    bank_lane: array [bank_t] of lane_count_t;
    fetch_bank: array [bank_t] of boolean;
    blocked: boolean;
    wins: array [lane_index_t] of boolean;
    ends: array [lane_index_t] of boolean;
    t: tile_t;
    i: req_count_t;
    w: way_t;
    fill: boolean;
    bound: boolean;
    old_rows: boolean;
    fields: array [field_t] of boolean;
    n: lane_count_t;
    push: boolean;
    progress: boolean;
    write_wait: boolean;
    grant: array [tile_t] of boolean;
    p: field_t;
    failed: boolean;
  begin
    write_wait := fill_count > 0;
    if write_wait then
      write_wait := write_table[fills[0].tile];
    end;
    progress := false;
    for g: tile_t do
      grant[g] := grant_ready(g);
      if grant[g] then
        progress := true;
      end;
    end;

    -- Bank arbitration
    for b: bank_t do
      fetch_bank[b] := false;
      bank_lane[b] := NLANE;
    end;
    issue := fetch_ready();
    if issue then
      fetch_bank[req_bank(reqs[0].order, reqs[0].phase_q, 0)] := true;
      fetch_bank[req_bank(reqs[0].order, reqs[0].phase_q, 1)] := true;
    end;

    -- oldest lane first on each bank
    for l: lane_index_t do
      wins[l] := false;
      ends[l] := false;
      if l < lane_count then
        if bank_lane[lane_bank(l)] = NLANE then
          bank_lane[lane_bank(l)] := l;
        end;
      end;
    end;

    if issue then
      blocked := fetch_blocked();
      if blocked then
        issue := false;
        if fetch_wait <= FETCH_WAIT_LIMIT then
          fetch_wait := fetch_wait + 1;
        end;
        assert fetch_wait <= FETCH_WAIT_LIMIT "fetch starved by fill lanes";
      else
        fetch_wait := 0;
      end;
    else
      fetch_wait := 0;
    end;

    for l: lane_index_t do
      if l < lane_count then
        if bank_lane[lane_bank(l)] = l & !(issue & fetch_bank[lane_bank(l)]) then
          wins[l] := true;
        else
          if lanes[l].lost <= LANE_LOSS_LIMIT then
            lanes[l].lost := lanes[l].lost + 1;
          end;
          assert lanes[l].lost <= LANE_LOSS_LIMIT "fill lane starved";
        end;
      end;
    end;

    for l: lane_index_t do
      if wins[l] then
        progress := true;
        lanes[l].lost := 0;
        if lanes[l].row = ROWS - 1 then
          ends[l] := true;
        else
          lanes[l].row := lanes[l].row + 1;
        end;
      end;
    end;

    -- Response FIFO, credits held from bank issue to pop
    push := pipe[PIPE - 1];
    for j: 0..PIPE-1 do
      if PIPE - 1 - j > 0 then
        pipe[PIPE - 1 - j] := pipe[PIPE - 2 - j];
      end;
    end;
    pipe[0] := false;
    if rsp_ready & fifo_count > 0 then
      fifo_count := fifo_count - 1;
      progress := true;
    end;
    if push then
      assert fifo_count < CREDITS "response FIFO overrun";
      fifo_count := fifo_count + 1;
    end;

    -- Tag stage on the state at the start of the cycle
    i := tag_index();
    fill := false;
    bound := false;
    if i != QDEPTH then
      if reqs[i].tile = NTILE then
        progress := true;
        reqs[i].phase := BOUND;
      elsif lookup_waits(i) then
        -- held for the rewrite grant
        bound := false;
      elsif match_way(reqs[i].tile) != NWAY then
        t := reqs[i].tile;
        w := match_way(t);
        bound := true;
      elsif victim_used(victim) then
        t := reqs[i].tile;
        w := victim;
        bound := true;
        lines[w].tag := t;
        lines[w].stale := false;
        lines[w].state[0] := INVALID;
        lines[w].state[1] := INVALID;
      end;
      if bound then
        progress := true;
        reqs[i].phase := BOUND;
        reqs[i].line := w;
        old_rows := !grant[t];
        for f: field_t do
          fields[f] := false;
          reqs[i].rows[f] := ROWS_READY;
          if needs(reqs[i].order, f) & lines[w].state[f] != VALID then
            reqs[i].rows[f] := ROWS_WAIT;
          end;
          if needs(reqs[i].order, f) then
            if lines[w].state[f] = INVALID then
              lines[w].state[f] := FILLING;
              fields[f] := true;
              fill := true;
            else
              old_rows := true;
            end;
          end;
        end;

        -- Bound before its tile's grant, a request reads old rows, unless the
        -- grant comes in this cycle and every field it needs is filled behind
        -- the write table.
        if reqs[i].late & rewrite_open[t] then
          assert !old_rows "request accepted after a first row pair reads old rows";
        end;
      end;
    end;

    -- Fill start, in order
    if fill_can_start() then
      progress := true;
      for f: field_t do
        if fills[0].fields[f] then
          lanes[lane_count].parity := f;
          lanes[lane_count].line := fills[0].line;
          lanes[lane_count].row := 0;
          lanes[lane_count].lost := 0;
          lane_count := lane_count + 1;
        end;
      end;
      for k: fill_index_t do
        if k + 1 < fill_count then
          fills[k] := fills[k + 1];
        end;
      end;
      fill_count := fill_count - 1;
      undefine fills[fill_count];
    end;

    if fill then
      assert fill_count < NFILL "fill queue overrun";
      fills[fill_count].tile := t;
      fills[fill_count].line := w;
      fills[fill_count].fields := fields;
      fill_count := fill_count + 1;
    end;

    -- Fill end, which releases the requests bound to the field, also one
    -- bound in this cycle
    n := 0;
    for l: lane_index_t do
      if l < lane_count then
        if ends[l] then
          w := lanes[l].line;
          p := lanes[l].parity;
          failed := fail & p = 0 & lines[w].tag = 0;
          if lines[w].stale | (failed & ERROR_KEEPS_VALID = 0) then
            lines[w].state[p] := INVALID;
          else
            lines[w].state[p] := VALID;
          end;
          assert !(failed & lines[w].state[p] = VALID) "valid field holds rows of a read error";
          for k: req_index_t do
            if k < req_count then
              if reqs[k].phase = BOUND & reqs[k].tile != NTILE then
                if reqs[k].line = w & reqs[k].rows[p] = ROWS_WAIT then
                  if failed then
                    reqs[k].rows[p] := ROWS_UNDEFINED;
                  else
                    reqs[k].rows[p] := ROWS_READY;
                  end;
                end;
              end;
            end;
          end;
        else
          lanes[n] := lanes[l];
          n := n + 1;
        end;
      end;
    end;
    for l: lane_index_t do
      if l >= n then
        undefine lanes[l];
      end;
    end;
    lane_count := n;

    -- Bank issue frees the queue entry
    -- With a willing environment and no write in the way, a cycle that moves
    -- nothing will repeat for ever, so it is a deadlock.
    if rsp_ready & event = 0 & request = 0 & !write_wait
       & (req_count > 0 | fill_count > 0 | lane_count > 0
          | rewrite_open[0] | rewrite_open[1]) then
      assert progress | issue "scheduler deadlock";
    end;

    if issue then
      assert reqs[0].seq = expect_seq "bank issue out of request order";
      if reqs[0].tile != NTILE then
        for f: field_t do
          if reqs[0].rows[f] = ROWS_READY & needs(reqs[0].order, f) then
            assert lines[reqs[0].line].state[f] != FILLING "response read rows that a fill is writing";
          end;
        end;
      end;
      expect_seq := (expect_seq + 1) % SEQ;
      pipe[0] := true;
      for k: req_index_t do
        if k + 1 < req_count then
          reqs[k] := reqs[k + 1];
        end;
      end;
      req_count := req_count - 1;
      undefine reqs[req_count];
    end;

    -- Rewrite grant, which takes the write table entry
    for g: tile_t do
      if grant[g] then
        rewrite_open[g] := false;
        write_table[g] := true;
        for v: way_t do
          if !isundefined(lines[v].tag) then
            if lines[v].tag = g then
              lines[v].stale := true;
            end;
          end;
        end;
        for k: req_index_t do
          if k < req_count then
            if reqs[k].tile = g then
              reqs[k].late := false;
            end;
          end;
        end;
      end;
    end;

    -- Write path events
    if event = 1 | event = 2 then
      rewrite_open[event - 1] := true;
    elsif event >= 3 then
      write_table[event - 3] := false;
    end;

    -- Accept, fetch_req_ready from the queue at the start of the cycle
    if request != 0 & req_count < QDEPTH then
      reqs[req_count].tile := (request - 1) / 2;
      reqs[req_count].order := (request - 1) % 2;
      reqs[req_count].phase_q := 0;
      reqs[req_count].seq := next_seq;
      reqs[req_count].late := false;
      if request <= NTILE * 2 then
        reqs[req_count].late := rewrite_open[(request - 1) / 2];
      end;
      reqs[req_count].phase := AT_TAG;
      req_count := req_count + 1;
      next_seq := (next_seq + 1) % SEQ;
    end;
  end;
end;

startstate
begin
  for w: way_t do
    undefine lines[w].tag;
    lines[w].stale := false;
    lines[w].state[0] := INVALID;
    lines[w].state[1] := INVALID;
  end;
  undefine reqs;
  req_count := 0;
  undefine fills;
  fill_count := 0;
  undefine lanes;
  lane_count := 0;
  for s: 0..PIPE-1 do
    pipe[s] := false;
  end;
  fifo_count := 0;
  next_seq := 0;
  expect_seq := 0;
  write_table[0] := false;
  write_table[1] := false;
  rewrite_open[0] := false;
  rewrite_open[1] := false;
  fetch_wait := 0;
end;

invariant "credits"
  inflight() + fifo_count <= CREDITS;

invariant "two lanes of one parity at most"
  parity_lanes(0) <= 2 & parity_lanes(1) <= 2;

invariant "one lane per line field"
  forall k: lane_index_t do
    forall l: lane_index_t do
      (k < l & l < lane_count)
      -> !(lanes[k].line = lanes[l].line & lanes[k].parity = lanes[l].parity)
    end
  end;

invariant "a lane owns its field"
  forall l: lane_index_t do
    l < lane_count -> lines[lanes[l].line].state[lanes[l].parity] = FILLING
  end;

invariant "a waiting request has a fill to wait for"
  forall k: req_index_t do
    (k < req_count & reqs[k].phase = BOUND & reqs[k].tile != NTILE)
    -> forall f: field_t do
         reqs[k].rows[f] = ROWS_WAIT -> lines[reqs[k].line].state[f] = FILLING
       end
  end;
