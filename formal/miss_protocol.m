-- Miss, fill and writeback messages between one tag set, the miss buffers, the request queue, the crossbar and the L2 ports

const
  TILE_COUNT: 3;
  WAY_COUNT: 2;
  MISS_COUNT: 2;
  QUEUE_DEPTH: 2;
  VERSIONS: 2;

  -- set false to drop the victim address compare of a probe miss
  VICTIM_CHECK: true;

type
  tile_t: 0..TILE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  miss_t: scalarset(MISS_COUNT);
  port_t: 0..1;
  version_t: 0..VERSIONS-1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  tag_state_t: enum { TagInvalid, TagFilling, TagPresent };

  way_entry_t: record
    state: tag_state_t;
    tile: tile_t;
    dirty: boolean;
    waiting: boolean;     -- an open group holds a quad for this tile
    data: version_t;      -- depth store slot
  end;

  miss_state_t: enum { MissFree, MissReadout, MissSend, MissWait };

  miss_entry_t: record
    state: miss_state_t;
    tile: tile_t;
    way: way_t;
    victim: tile_t;       -- evicted tile, kept until the miss completes
    victim_dirty: boolean;
  end;

  request_t: record
    write: boolean;
    tile: tile_t;
    data: version_t;
    id: miss_t;
  end;

  response_t: record
    id: miss_t;
    data: version_t;
  end;

  request_queue_t: record
    count: count_t;
    entry: array [slot_t] of request_t;
  end;

  response_queue_t: record
    count: count_t;
    entry: array [slot_t] of response_t;
  end;

var
  ways: array [way_t] of way_entry_t;
  misses: array [miss_t] of miss_entry_t;
  request_queue: request_queue_t;
  port_queue: array [port_t] of request_queue_t;
  response_queue: array [port_t] of response_queue_t;
  memory: array [tile_t] of version_t;
  flushing: boolean;

  -- reference: number of quad writes per tile, modulo VERSIONS
  writes: array [tile_t] of version_t;

-- queue helpers

procedure push_request(var queue: request_queue_t; request: request_t);
begin
  assert queue.count < QUEUE_DEPTH "request queue overflow";
  queue.entry[queue.count] := request;
  queue.count := queue.count + 1;
end;

procedure pop_request(var queue: request_queue_t);
begin
  for i: slot_t do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure push_response(var queue: response_queue_t; response: response_t);
begin
  assert queue.count < QUEUE_DEPTH "response queue overflow";
  queue.entry[queue.count] := response;
  queue.count := queue.count + 1;
end;

procedure pop_response(var queue: response_queue_t);
begin
  for i: slot_t do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

function port_of(tile: tile_t): port_t;
begin
  return tile % 2;
end;

function queue_holds_write(queue: request_queue_t; tile: tile_t): boolean;
begin
  for i: slot_t do
    if i < queue.count then
      if queue.entry[i].write & queue.entry[i].tile = tile then
        return true;
      end;
    end;
  end;
  return false;
end;

-- a writeback of the tile still on its way to L2
function writeback_pending(tile: tile_t): boolean;
begin
  if queue_holds_write(request_queue, tile) | queue_holds_write(port_queue[port_of(tile)], tile) then
    return true;
  end;
  for m: miss_t do
    if misses[m].state = MissReadout & misses[m].victim = tile then
      return true;
    end;
  end;
  return false;
end;

function cached(tile: tile_t): boolean;
begin
  return exists w: way_t do ways[w].state != TagInvalid & ways[w].tile = tile end;
end;

function victim_allowed(w: way_t): boolean;
begin
  if ways[w].state = TagInvalid then
    return true;
  end;
  if exists v: way_t do ways[v].state = TagInvalid end then
    return false;
  end;
  return ways[w].state = TagPresent & !ways[w].waiting;
end;

function slice_idle(): boolean;
begin
  return (forall m: miss_t do misses[m].state = MissFree end)
    & (forall w: way_t do !ways[w].waiting end);
end;

startstate
begin
  for w: way_t do
    undefine ways[w];
    ways[w].state := TagInvalid;
    ways[w].waiting := false;
  end;
  for m: miss_t do
    undefine misses[m];
    misses[m].state := MissFree;
  end;
  undefine request_queue;
  request_queue.count := 0;
  for p: port_t do
    undefine port_queue[p];
    port_queue[p].count := 0;
    undefine response_queue[p];
    response_queue[p].count := 0;
  end;
  for t: tile_t do
    memory[t] := 0;
    writes[t] := 0;
  end;
  flushing := false;
end;

-- quad for a cached tile joins its open group

ruleset t: tile_t; w: way_t do
  rule "quad joins"
    !flushing & ways[w].state != TagInvalid & ways[w].tile = t & !ways[w].waiting
  ==>
  begin
    ways[w].waiting := true;
  end;
end;

-- probe miss: take a way and a miss buffer

ruleset t: tile_t; w: way_t do
  rule "probe miss"
    !flushing & !cached(t) & victim_allowed(w)
    & exists m: miss_t do misses[m].state = MissFree end
  ==>
  var
    chosen: miss_t;
    found: boolean;
  begin
    found := false;
    for m: miss_t do
      if !found & misses[m].state = MissFree then
        chosen := m;
        found := true;
      end;
    end;

    misses[chosen].tile := t;
    misses[chosen].way := w;
    if ways[w].state = TagPresent then
      misses[chosen].victim := ways[w].tile;
      misses[chosen].victim_dirty := ways[w].dirty;
      if ways[w].dirty then
        misses[chosen].state := MissReadout;
      else
        misses[chosen].state := MissSend;
      end;
    else
      misses[chosen].state := MissSend;
    end;

    for m: miss_t do
      if misses[m].state = MissReadout & misses[m].victim = t & m != chosen then
        cover "dirty victim re-missed during readout" true;
        if ways[w].state = TagInvalid | !ways[w].dirty then
          cover "re-miss takes a clean way during victim readout" true;
        end;
      end;
      if misses[m].state != MissFree & misses[m].state != MissReadout
         & !isundefined(misses[m].victim) & m != chosen then
        if misses[m].victim = t & !misses[m].victim_dirty then
          cover "clean victim re-missed" true;
        end;
      end;
    end;

    ways[w].state := TagFilling;
    ways[w].tile := t;
    ways[w].dirty := false;
    ways[w].waiting := true;
  end;
end;

-- victim readout finished: writeback burst enters the request queue

ruleset m: miss_t do
  rule "writeback queued"
    misses[m].state = MissReadout & request_queue.count < QUEUE_DEPTH
  ==>
  var
    request: request_t;
  begin
    assert ways[misses[m].way].state = TagFilling "victim slot reused before readout";
    request.write := true;
    request.tile := misses[m].victim;
    request.data := ways[misses[m].way].data;
    undefine request.id;
    push_request(request_queue, request);
    misses[m].state := MissSend;
  end;
end;

-- fill request enters the request queue

-- The compare runs every cycle rather than once at the probe, so a writeback
-- that is queued in the probe's own cycle cannot leave a stale wait behind.
function victim_readout(tile: tile_t): boolean;
begin
  return exists m: miss_t do misses[m].state = MissReadout & misses[m].victim = tile end;
end;

ruleset m: miss_t do
  rule "fill requested"
    misses[m].state = MissSend & !(VICTIM_CHECK & victim_readout(misses[m].tile))
    & request_queue.count < QUEUE_DEPTH
  ==>
  var
    request: request_t;
  begin
    request.write := false;
    request.tile := misses[m].tile;
    undefine request.data;
    request.id := m;
    push_request(request_queue, request);
    misses[m].state := MissWait;
  end;
end;

-- crossbar: head of the request queue to the port of its tile

rule "crossbar"
  request_queue.count > 0
  & port_queue[port_of(request_queue.entry[0].tile)].count < QUEUE_DEPTH
==>
begin
  push_request(port_queue[port_of(request_queue.entry[0].tile)], request_queue.entry[0]);
  pop_request(request_queue);
end;

-- L2 port serves its queue in order

ruleset p: port_t do
  rule "port write"
    port_queue[p].count > 0 & port_queue[p].entry[0].write
  ==>
  begin
    memory[port_queue[p].entry[0].tile] := port_queue[p].entry[0].data;
    pop_request(port_queue[p]);
  end;

  rule "port read"
    port_queue[p].count > 0 & !port_queue[p].entry[0].write
    & response_queue[p].count < QUEUE_DEPTH
  ==>
  var
    response: response_t;
    tile: tile_t;
  begin
    tile := port_queue[p].entry[0].tile;
    assert !writeback_pending(tile) "fill overtook a writeback of its tile";
    response.id := port_queue[p].entry[0].id;
    response.data := memory[tile];
    push_response(response_queue[p], response);
    pop_request(port_queue[p]);
  end;
end;

-- fill returns to its miss buffer; the beats are one message here

ruleset p: port_t do
  rule "fill written"
    response_queue[p].count > 0
  ==>
  var
    m: miss_t;
    w: way_t;
  begin
    m := response_queue[p].entry[0].id;
    if misses[m].state != MissWait then
      error "fill for a miss buffer that is not waiting";
    end;
    assert port_of(misses[m].tile) = p "fill on the wrong port";
    w := misses[m].way;
    assert ways[w].state = TagFilling & ways[w].tile = misses[m].tile "fill for a way that is not filling";
    assert response_queue[p].entry[0].data = writes[misses[m].tile] "fill read stale L2 data";
    ways[w].data := response_queue[p].entry[0].data;
    ways[w].state := TagPresent;
    ways[w].dirty := false;
    pop_response(response_queue[p]);
    undefine misses[m];
    misses[m].state := MissFree;
  end;
end;

-- waiting quad of a present tile writes its depth

ruleset w: way_t do
  rule "quad writes"
    ways[w].state = TagPresent & ways[w].waiting
  ==>
  begin
    ways[w].data := (ways[w].data + 1) % VERSIONS;
    writes[ways[w].tile] := (writes[ways[w].tile] + 1) % VERSIONS;
    ways[w].dirty := true;
    ways[w].waiting := false;
  end;

  rule "quad fails its depth test"
    ways[w].state = TagPresent & ways[w].waiting
  ==>
  begin
    ways[w].waiting := false;
  end;
end;

-- flush: stop taking quads, drain, write back dirty tiles, invalidate

rule "flush command"
  !flushing
==>
begin
  flushing := true;
end;

ruleset w: way_t do
  rule "flush way"
    flushing & slice_idle() & ways[w].state = TagPresent
    & (!ways[w].dirty | request_queue.count < QUEUE_DEPTH)
  ==>
  var
    request: request_t;
  begin
    if ways[w].dirty then
      request.write := true;
      request.tile := ways[w].tile;
      request.data := ways[w].data;
      undefine request.id;
      push_request(request_queue, request);
      cover "flush writes back a dirty tile" true;
    end;
    undefine ways[w];
    ways[w].state := TagInvalid;
    ways[w].waiting := false;
  end;
end;

-- flush status is done once the last writeback has left the slice
rule "flush done"
  flushing & slice_idle() & request_queue.count = 0
  & forall w: way_t do ways[w].state = TagInvalid end
==>
begin
  flushing := false;
end;

-- ownership

invariant "one copy of a tile in the set"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].state != TagInvalid & ways[w].state != TagInvalid) -> ways[v].tile != ways[w].tile
  end end;

invariant "one miss per tile"
  forall m: miss_t do forall n: miss_t do
    (m != n & misses[m].state != MissFree & misses[n].state != MissFree) -> misses[m].tile != misses[n].tile
  end end;

invariant "miss buffer owns a filling way"
  forall m: miss_t do
    misses[m].state != MissFree ->
      (ways[misses[m].way].state = TagFilling & ways[misses[m].way].tile = misses[m].tile)
  end;

-- data

invariant "present tile holds the latest data"
  forall w: way_t do
    ways[w].state = TagPresent -> ways[w].data = writes[ways[w].tile]
  end;

invariant "L2 holds every write after a flush"
  (forall w: way_t do ways[w].state = TagInvalid end)
  & request_queue.count = 0 & port_queue[0].count = 0 & port_queue[1].count = 0
  -> forall t: tile_t do memory[t] = writes[t] end;

-- deadlock

liveness "every miss completes"
  forall m: miss_t do misses[m].state = MissFree end;

cover "flush finds nothing cached" flushing & forall w: way_t do ways[w].state = TagInvalid end;
