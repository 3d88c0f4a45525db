-- Slice pipeline cycle by cycle: group table, hazard test, reorder buffer, tag probe, issue, depth store and memory beats

const
  GROUP_COUNT: 2;
  ROB_SIZE: 3;
  WAY_COUNT: 2;
  TILE_COUNT: 3;
  PIXEL_COUNT: 2;
  MISS_COUNT: 2;
  FILL_SLOTS: 2;
  BEATS: 2;

  -- bubble request after this many cycles of waiting, starvation past the bound
  WAIT_LIMIT: 2;
  WAIT_BOUND: 16;

  -- older than any depth a quad in flight can expect (reorder buffer, four
  -- stages and one more)
  NEWER_MAX: 8;

  -- every quad of this tile fails its depth test and writes nothing, so the
  -- tile stays clean (TILE_COUNT for none)
  FAILING_TILE: 2;

  -- some covers need a victim or a clean tile, which smaller sizes rule out
  EVICTING: TILE_COUNT > WAY_COUNT;
  FAILING: FAILING_TILE < TILE_COUNT;

  -- rule variants
  OWNER_MASKS: true;
  PROBE_LOCK_BYPASS: true;
  PROBE_MISS_BYPASS: true;
  BUBBLE_REQUESTS: true;
  PICK_AFTER_ISSUE: true;

type
  group_t: 0..GROUP_COUNT-1;
  entry_t: scalarset(ROB_SIZE);
  miss_t: 0..MISS_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  tile_t: 0..TILE_COUNT-1;
  pixel_t: 0..PIXEL_COUNT-1;
  beat_t: 0..BEATS-1;
  half_t: 0..1;
  coverage_code_t: 1..(1 << PIXEL_COUNT) - 1;
  fill_slot_t: 0..FILL_SLOTS-1;
  wait_t: 0..WAIT_BOUND;

  -- A depth value is the number of writing quads covering its pixel that
  -- arrived after the quad that wrote it, so 0 is the newest. A quad that
  -- passes holds the value it writes and must read that value plus one. A
  -- quad that fails holds the value it must read.
  newer_t: 0..NEWER_MAX;

  mask_t: array [pixel_t] of boolean;
  values_t: array [pixel_t] of newer_t;

  quad_t: record
    valid: boolean;
    group: group_t;
    coverage: mask_t;
    pass: boolean;
    value: values_t;
    owned: mask_t;
    seen: mask_t;          -- depth read so far is the predecessor's
  end;

  entry_record_t: record
    valid: boolean;
    group: group_t;
    coverage: mask_t;
    pass: boolean;
    value: values_t;
    owned: mask_t;
    hazard: boolean;
    conflict: boolean;     -- reference: touches a pixel of a pending quad
    phase: 0..2;           -- ROB stage, SELECT in its own cycle, late list
    next: entry_t;
    older: array [entry_t] of boolean;   -- reference only
  end;

  group_state_t: enum { GroupNew, GroupProbe, GroupRetry, GroupMiss, GroupResident };

  group_record_t: record
    open: boolean;
    tile: tile_t;
    pending: mask_t;
    state: group_state_t;
    way: way_t;
    head: entry_t;
    tail: entry_t;
  end;

  probe_record_t: record
    valid: boolean;
    group: group_t;
    hit: boolean;
    found: boolean;
    way: way_t;
    miss: miss_t;
  end;

  tag_record_t: record
    valid: boolean;
    tile: tile_t;
    filling: boolean;
    dirty: boolean;
  end;

  miss_state_t: enum { MissFree, MissEvict, MissSend, MissFill };

  miss_record_t: record
    state: miss_state_t;
    tile: tile_t;
    way: way_t;
    victim: tile_t;
    evicted: 0..BEATS;
    arrived: 0..BEATS;
    written: 0..BEATS;
    data: values_t;        -- writeback data, then fill data
  end;

  fill_beat_t: record
    miss: miss_t;
    beat: beat_t;
  end;

  incoming_t: record
    valid: boolean;
    tile: tile_t;
    coverage: mask_t;
    pass: boolean;
  end;

var
  ready: boolean;
  incoming: incoming_t;
  groups: array [group_t] of group_record_t;
  rob: array [entry_t] of entry_record_t;
  probe: probe_record_t;
  tags: array [way_t] of tag_record_t;
  lru: way_t;
  depth: array [way_t] of values_t;
  read_stage: quad_t;
  data_stage: quad_t;
  test_stage: quad_t;
  write_stage: quad_t;
  misses: array [miss_t] of miss_record_t;
  fill_count: 0..FILL_SLOTS;
  fill_buffer: array [fill_slot_t] of fill_beat_t;
  l2: array [tile_t] of values_t;

  -- While a tile is resident its L2 copy is kept only as this flag: L2
  -- still equals the slot. A clean eviction then restores the values.
  l2_same: array [tile_t] of boolean;
  late_pick: group_t;
  last_served: group_t;
  late_wait: wait_t;
  beat_wait: wait_t;
  hold_ready: boolean;

-- helpers

function half_of(tile: tile_t): half_t;
begin
  return tile % 2;
end;

function other(way: way_t): way_t;
begin
  return 1 - way;
end;

function predecessor(value: newer_t): newer_t;
begin
  if value = NEWER_MAX then
    return NEWER_MAX;
  end;
  return value + 1;
end;

function expected(quad_pass: boolean; value: newer_t): newer_t;
begin
  if quad_pass then
    return predecessor(value);
  end;
  return value;
end;

function way_locked(way: way_t): boolean;
begin
  return exists g: group_t do
    groups[g].open & (groups[g].state = GroupMiss | groups[g].state = GroupResident) & groups[g].way = way
  end;
end;

function quad_pending(quad: quad_t; g: group_t; p: pixel_t): boolean;
begin
  return quad.valid & quad.group = g & quad.coverage[p];
end;

-- a quad of the group covering the pixel is waiting or in the depth pipeline
function pixel_pending(g: group_t; p: pixel_t): boolean;
begin
  return (exists e: entry_t do rob[e].valid & rob[e].group = g & rob[e].coverage[p] end)
    | quad_pending(read_stage, g, p) | quad_pending(data_stage, g, p)
    | quad_pending(test_stage, g, p) | quad_pending(write_stage, g, p);
end;

function group_busy(g: group_t): boolean;
begin
  return (exists e: entry_t do rob[e].valid & rob[e].group = g end)
    | (read_stage.valid & read_stage.group = g) | (data_stage.valid & data_stage.group = g)
    | (test_stage.valid & test_stage.group = g) | (write_stage.valid & write_stage.group = g);
end;

function late_ready(g: group_t): boolean;
begin
  return groups[g].open & groups[g].state = GroupResident & !isundefined(groups[g].head);
end;

function stage_half(quad: quad_t): half_t;
begin
  return half_of(groups[quad.group].tile);
end;

function idle(): boolean;
begin
  return !incoming.valid
    & (forall e: entry_t do !rob[e].valid end)
    & !read_stage.valid & !data_stage.valid & !test_stage.valid & !write_stage.valid
    & (forall m: miss_t do misses[m].state = MissFree end)
    & fill_count = 0;
end;

procedure clear_quad(var quad: quad_t);
begin
  undefine quad;
  quad.valid := false;
end;

-- the write in WRITE this cycle reaches a younger read of the same word
procedure forward(var quad: quad_t; writer: quad_t);
begin
  if quad.valid & writer.valid & writer.pass then
    if groups[quad.group].way = groups[writer.group].way then
      for p: pixel_t do
        if quad.coverage[p] & writer.coverage[p] then
          quad.seen[p] := writer.value[p] = expected(quad.pass, quad.value[p]);
          cover "forwarded depth used" quad.seen[p];
        end;
      end;
    end;
  end;
end;

procedure take_over(var owned: mask_t; g: group_t; owner_group: group_t; coverage: mask_t);
begin
  if owner_group = g then
    for p: pixel_t do
      if coverage[p] then
        owned[p] := false;
      end;
    end;
  end;
end;

procedure age_value(var value: newer_t);
begin
  if !isundefined(value) then
    value := predecessor(value);
  end;
end;

-- a new quad covering the pixel: every older copy of its depth is one further behind
procedure age_pixel(tile: tile_t; g: group_t; p: pixel_t);
var
  evicting: boolean;
begin
  for w: way_t do
    evicting := false;
    for m: miss_t do
      if misses[m].state = MissEvict & misses[m].way = w then
        evicting := true;
        if misses[m].victim = tile then
          age_value(depth[w][p]);
        end;
      end;
    end;
    if !evicting & tags[w].valid then
      if tags[w].tile = tile then
        age_value(depth[w][p]);
      end;
    end;
  end;

  for m: miss_t do
    if misses[m].state = MissEvict & misses[m].victim = tile then
      age_value(misses[m].data[p]);
    end;
    if misses[m].state = MissFill & misses[m].tile = tile then
      age_value(misses[m].data[p]);
    end;
  end;

  age_value(l2[tile][p]);

  for e: entry_t do
    if rob[e].valid & rob[e].group = g & rob[e].coverage[p] then
      age_value(rob[e].value[p]);
    end;
  end;
  if quad_pending(read_stage, g, p) then age_value(read_stage.value[p]); end;
  if quad_pending(data_stage, g, p) then age_value(data_stage.value[p]); end;
  if quad_pending(test_stage, g, p) then age_value(test_stage.value[p]); end;
  if quad_pending(write_stage, g, p) then age_value(write_stage.value[p]); end;
end;

-- round robin over the groups whose late list head can issue
procedure choose_late(var pick: group_t);
var
  start: group_t;
begin
  undefine pick;
  if !isundefined(last_served) then
    start := last_served;
  else
    start := GROUP_COUNT - 1;
  end;
  for i: 1..GROUP_COUNT do
    if isundefined(pick) & late_ready((start + i) % GROUP_COUNT) then
      pick := (start + i) % GROUP_COUNT;
    end;
  end;
end;

-- one clock cycle

procedure clock(offer: boolean; offer_tile: tile_t; offer_code: coverage_code_t;
                beat_in: boolean; beat_miss: miss_t);
var
  read_now: quad_t;
  data_now: quad_t;
  test_now: quad_t;
  write_now: quad_t;
  read_seen: mask_t;

  probing: boolean;
  probe_group: group_t;
  next_probe: probe_record_t;
  hit_way: way_t;
  taken: array [way_t] of boolean;

  evict_go: boolean;
  evict_miss: miss_t;
  evict_values: values_t;
  evict_beat: beat_t;
  fill_go: boolean;
  fill_half: beat_t;

  selected: boolean;
  issued: entry_t;
  issued_late: boolean;

  free_entry: array [entry_t] of boolean;
  joined: array [group_t] of boolean;
  join_found: boolean;
  join_group: group_t;
  hazard: boolean;
  conflict: boolean;
  stale: boolean;
  new_entry: entry_t;
  entry_found: boolean;
  group_found: boolean;

  g: group_t;
  m: miss_t;
  w: way_t;
  k: beat_t;
  tile: tile_t;
  coverage: mask_t;
  found: boolean;
  free_groups: 0..GROUP_COUNT;
  free_entries: 0..ROB_SIZE;
  needed_groups: 0..2;
  needed_entries: 0..2;
  late_waiting: boolean;
  beat_waiting: boolean;
  beat_forced: boolean;
  replaced_hit: boolean;
  quiet_fill: boolean;
  remiss: boolean;
  code: 0..(1 << PIXEL_COUNT) - 1;
  early_pick: group_t;
begin
  choose_late(early_pick);
  read_now := read_stage;
  data_now := data_stage;
  test_now := test_stage;
  write_now := write_stage;
  beat_forced := beat_wait >= WAIT_LIMIT;
  replaced_hit := false;
  quiet_fill := false;
  remiss := false;
  for e: entry_t do
    free_entry[e] := !rob[e].valid;
  end;
  for h: group_t do
    joined[h] := false;
  end;

  -- GROUP: match and hazard test on the registers of this cycle
  join_found := false;
  stale := false;
  conflict := false;
  if incoming.valid then
    for h: group_t do
      if groups[h].open & groups[h].tile = incoming.tile then
        join_found := true;
        join_group := h;
      end;
    end;
    hazard := false;
    if join_found then
      for p: pixel_t do
        if incoming.coverage[p] & groups[join_group].pending[p] then
          hazard := true;
        end;
      end;
      for p: pixel_t do
        if incoming.coverage[p] & pixel_pending(join_group, p) then
          conflict := true;
        end;
      end;
      stale := hazard & !conflict;
    end;
  end;

  -- ROB stage: tag compare and victim choice for a new group or a retry
  probing := false;
  for h: group_t do
    if groups[h].open & groups[h].state = GroupNew then
      probing := true;
      probe_group := h;
    end;
  end;
  if !probing then
    for h: group_t do
      if !probing & groups[h].open & groups[h].state = GroupRetry then
        probing := true;
        probe_group := h;
      end;
    end;
  end;

  undefine next_probe;
  next_probe.valid := false;
  if probing then
    tile := groups[probe_group].tile;
    next_probe.valid := true;
    next_probe.group := probe_group;
    next_probe.hit := false;
    for v: way_t do
      if tags[v].valid & tags[v].tile = tile then
        assert !tags[v].filling "probe found its own tile filling";
        next_probe.hit := true;
        hit_way := v;
      end;
    end;

    -- The previous probe writes its result back in this cycle, so the way
    -- it took is treated as locked, and as a miss if it replaced our tile.
    for v: way_t do
      taken[v] := false;
      if probe.valid then
        if (probe.hit | probe.found) & probe.way = v then
          taken[v] := true;
        end;
      end;
    end;
    if next_probe.hit & taken[hit_way] & PROBE_MISS_BYPASS then
      replaced_hit := true;
      next_probe.hit := false;
    end;

    if next_probe.hit then
      next_probe.way := hit_way;
    else
      next_probe.found := false;

      -- invalid ways first, then the least recently used unlocked way
      if !(PROBE_LOCK_BYPASS & taken[lru]) & !tags[lru].valid then
        next_probe.found := true;
        next_probe.way := lru;
      elsif !(PROBE_LOCK_BYPASS & taken[other(lru)]) & !tags[other(lru)].valid then
        next_probe.found := true;
        next_probe.way := other(lru);
      elsif !(PROBE_LOCK_BYPASS & taken[lru]) & !way_locked(lru) then
        next_probe.found := true;
        next_probe.way := lru;
      elsif !(PROBE_LOCK_BYPASS & taken[other(lru)]) & !way_locked(other(lru)) then
        next_probe.found := true;
        next_probe.way := other(lru);
      end;

      if next_probe.found then
        found := false;
        for n: miss_t do
          if !found & misses[n].state = MissFree then
            if !(probe.valid & !probe.hit & probe.found & probe.miss = n) then
              found := true;
              next_probe.miss := n;
            end;
          end;
        end;
        if !found then
          next_probe.found := false;
          undefine next_probe.way;
        end;
      end;
    end;
  end;

  -- READ: depth banks read before this cycle's writes land
  if read_now.valid then
    w := groups[read_now.group].way;
    for p: pixel_t do
      if read_now.coverage[p] then
        read_seen[p] := depth[w][p] = expected(read_now.pass, read_now.value[p]);
      end;
    end;
  end;

  -- eviction engine: one beat on the read ports of the half that READ leaves free
  evict_go := false;
  found := false;
  for n: miss_t do
    if !found & misses[n].state = MissEvict then
      found := true;
      evict_miss := n;
    end;
  end;
  if found then
    evict_beat := misses[evict_miss].evicted;
    if !read_now.valid | stage_half(read_now) != evict_beat then
      evict_go := true;
      if evict_beat = half_of(misses[evict_miss].victim) then
        evict_values := depth[misses[evict_miss].way];
      end;
    end;
  end;

  -- fill beat: write ports of the half that WRITE leaves free
  fill_go := false;
  if fill_count > 0 then
    fill_half := fill_buffer[0].beat;
    if !write_now.valid | !write_now.pass | stage_half(write_now) != fill_half then
      fill_go := true;
      if write_now.valid & !write_now.pass & stage_half(write_now) = fill_half then
        quiet_fill := true;
      end;
    end;
  end;

  if fill_go & write_now.valid & write_now.pass then
    assert stage_half(write_now) != fill_half "two writes to one bank half";
  end;
  if evict_go & read_now.valid then
    assert stage_half(read_now) != evict_beat "two reads from one bank half";
  end;

  -- fill requests wait while their tile is still being read out as a victim
  for n: miss_t do
    if misses[n].state = MissSend then
      if !exists v: miss_t do misses[v].state = MissEvict & misses[v].victim = misses[n].tile end then
        misses[n].state := MissFill;
        misses[n].data := l2[misses[n].tile];
        misses[n].arrived := 0;
        misses[n].written := 0;
      end;
    end;
  end;

  -- eviction beat
  if evict_go then
    m := evict_miss;
    if evict_beat = half_of(misses[m].victim) then
      misses[m].data := evict_values;
    end;
    misses[m].evicted := misses[m].evicted + 1;
    if misses[m].evicted = BEATS then
      l2[misses[m].victim] := misses[m].data;
      undefine depth[misses[m].way];
      misses[m].state := MissSend;
      undefine misses[m].data;
      undefine misses[m].evicted;
      undefine misses[m].victim;
    end;
  end;

  -- SELECT: tag result of the previous probe is written back
  if probe.valid then
    g := probe.group;
    if probe.hit then
      w := probe.way;
      assert tags[w].valid & !tags[w].filling & tags[w].tile = groups[g].tile
        "probe hit a way that holds another tile";
      groups[g].state := GroupResident;
      groups[g].way := w;
      lru := other(w);
    elsif probe.found then
      w := probe.way;
      m := probe.miss;
      assert misses[m].state = MissFree "miss buffer taken twice";
      assert !way_locked(w) & !(tags[w].valid & tags[w].filling) "victim way is in use";
      undefine misses[m];
      misses[m].tile := groups[g].tile;
      misses[m].way := w;
      if tags[w].valid & tags[w].dirty then
        misses[m].state := MissEvict;
        misses[m].victim := tags[w].tile;
        misses[m].evicted := 0;
        for p: pixel_t do
          l2[tags[w].tile][p] := NEWER_MAX;
        end;
        if exists h: group_t do groups[h].open & groups[h].tile = tags[w].tile end then
          remiss := true;
        end;
      else
        misses[m].state := MissSend;
        if tags[w].valid then
          for p: pixel_t do
            if l2_same[tags[w].tile] then
              l2[tags[w].tile][p] := depth[w][p];
            else
              l2[tags[w].tile][p] := NEWER_MAX;
            end;
          end;
        end;
        undefine depth[w];
      end;
      if tags[w].valid then
        undefine l2_same[tags[w].tile];
      end;
      tags[w].valid := true;
      tags[w].tile := groups[g].tile;
      tags[w].filling := true;
      tags[w].dirty := false;
      groups[g].state := GroupMiss;
      groups[g].way := w;
      lru := other(w);
    else
      groups[g].state := GroupRetry;
    end;
  end;
  probe := next_probe;
  if probing then
    groups[probe_group].state := GroupProbe;
  end;

  -- SELECT: an on-time quad always issues, a bubble goes to a late list
  selected := false;
  issued_late := false;
  for e: entry_t do
    if rob[e].valid & rob[e].phase = 1 then
      g := rob[e].group;
      if groups[g].state = GroupResident & !rob[e].conflict then
        assert !rob[e].hazard | isundefined(groups[g].head) "hit without a hazard missed its own cycle";
      end;
      if groups[g].state = GroupResident & (!rob[e].hazard | isundefined(groups[g].head)) then
        selected := true;
        issued := e;
        if rob[e].hazard then
          cover "hazard quad issued on time" true;
        end;
        if exists n: miss_t do misses[n].state != MissFree end then
          cover "hit under miss" true;
        end;
      end;
    end;
  end;
  if !selected & !beat_forced & !isundefined(late_pick) then
    assert late_ready(late_pick) "late pick cannot issue";
    selected := true;
    issued_late := true;
    issued := groups[late_pick].head;
    last_served := late_pick;
    cover "late quad issued in a bubble" true;
  end;
  if !selected & beat_forced then
    cover "bubble kept free for a memory beat" true;
  end;
  if selected then
    g := rob[issued].group;
    assert groups[g].state = GroupResident "quad issued before its tile is resident";
    if rob[issued].hazard then
      assert forall f: entry_t do !rob[issued].older[f] end
        "hazard quad issued ahead of an older quad of its group";
    end;
  end;

  -- fill beat write; the fill ends when both beats are in
  if fill_go then
    m := fill_buffer[0].miss;
    k := fill_buffer[0].beat;
    assert misses[m].state = MissFill "fill beat for a miss buffer that is not filling";
    if beat_forced then
      cover "fill beat in a forced free cycle" true;
    end;
    w := misses[m].way;
    if k = half_of(misses[m].tile) then
      depth[w] := misses[m].data;
    end;
    misses[m].written := misses[m].written + 1;
    for i: fill_slot_t do
      if i + 1 < fill_count then
        fill_buffer[i] := fill_buffer[i + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fill_buffer[fill_count];
    if misses[m].written = BEATS then
      tags[w].filling := false;
      tags[w].dirty := false;
      undefine l2[misses[m].tile];
      l2_same[misses[m].tile] := true;
      for h: group_t do
        if groups[h].open & groups[h].state = GroupMiss & groups[h].way = w then
          groups[h].state := GroupResident;
        end;
      end;
      undefine misses[m];
      misses[m].state := MissFree;
    end;
  end;

  -- fill beat from the crossbar, sent against a credit
  if beat_in then
    fill_buffer[fill_count].miss := beat_miss;
    fill_buffer[fill_count].beat := misses[beat_miss].arrived;
    fill_count := fill_count + 1;
    misses[beat_miss].arrived := misses[beat_miss].arrived + 1;
  end;

  -- WRITE: masked write of the passing pixels
  if write_now.valid & write_now.pass then
    w := groups[write_now.group].way;
    for p: pixel_t do
      if write_now.coverage[p] then
        assert depth[w][p] = predecessor(write_now.value[p]) "write lost or out of arrival order";
        depth[w][p] := write_now.value[p];
      end;
    end;
    tags[w].dirty := true;
    l2_same[tags[w].tile] := false;
  end;

  -- depth pipeline advances, with forwarding from WRITE
  forward(test_now, write_now);
  if test_now.valid then
    for p: pixel_t do
      if test_now.coverage[p] then
        assert test_now.seen[p] "depth test read a stale depth";
      end;
    end;
  end;
  forward(data_now, write_now);
  if read_now.valid then
    read_now.seen := read_seen;
  end;
  forward(read_now, write_now);
  write_stage := test_now;
  test_stage := data_now;
  data_stage := read_now;
  clear_quad(read_stage);
  if selected then
    read_stage.valid := true;
    read_stage.group := rob[issued].group;
    read_stage.coverage := rob[issued].coverage;
    read_stage.pass := rob[issued].pass;
    read_stage.value := rob[issued].value;
    read_stage.owned := rob[issued].owned;
  end;

  -- reorder buffer: issued entry leaves, a quad not on time joins its late list
  if selected then
    g := rob[issued].group;
    if issued_late then
      if isundefined(rob[issued].next) then
        undefine groups[g].head;
        undefine groups[g].tail;
      else
        groups[g].head := rob[issued].next;
      end;
    end;
    for f: entry_t do
      if rob[f].valid then
        rob[f].older[issued] := false;
      end;
    end;
    undefine rob[issued];
    rob[issued].valid := false;
  end;
  for e: entry_t do
    if rob[e].valid then
      if rob[e].phase = 1 then
        g := rob[e].group;
        rob[e].phase := 2;
        if isundefined(groups[g].tail) then
          groups[g].head := e;
        else
          rob[groups[g].tail].next := e;
        end;
        groups[g].tail := e;
      elsif rob[e].phase = 0 then
        rob[e].phase := 1;
      end;
    end;
  end;

  -- owner masks: a quad leaving WRITE clears the pixels it still owns
  if OWNER_MASKS & write_now.valid then
    for p: pixel_t do
      if write_now.owned[p] then
        groups[write_now.group].pending[p] := false;
      end;
    end;
  end;

  -- GROUP: join or open a group, take an entry, update the bitmap
  if incoming.valid then
    tile := incoming.tile;
    coverage := incoming.coverage;
    if join_found then
      g := join_group;
      assert !stale "quad touching only completed pixels flagged as a hazard";
    else
      group_found := false;
      for h: group_t do
        if !group_found & !groups[h].open then
          group_found := true;
          g := h;
        end;
      end;
      assert group_found "no free group at GROUP";
      hazard := false;
      undefine groups[g];
      groups[g].open := true;
      groups[g].tile := tile;
      groups[g].state := GroupNew;
      for p: pixel_t do
        groups[g].pending[p] := false;
      end;
    end;
    joined[g] := true;

    entry_found := false;
    for e: entry_t do
      if !entry_found & free_entry[e] then
        entry_found := true;
        new_entry := e;
      end;
    end;
    assert entry_found "no free reorder buffer entry at GROUP";

    if incoming.pass then
      for p: pixel_t do
        if coverage[p] then
          age_pixel(tile, g, p);
        end;
      end;
    end;

    if OWNER_MASKS then
      for e: entry_t do
        if rob[e].valid then
          take_over(rob[e].owned, g, rob[e].group, coverage);
        end;
      end;
      if read_stage.valid then take_over(read_stage.owned, g, read_stage.group, coverage); end;
      if data_stage.valid then take_over(data_stage.owned, g, data_stage.group, coverage); end;
      if test_stage.valid then take_over(test_stage.owned, g, test_stage.group, coverage); end;
      if write_stage.valid then take_over(write_stage.owned, g, write_stage.group, coverage); end;
    end;

    undefine rob[new_entry];
    rob[new_entry].valid := true;
    rob[new_entry].group := g;
    rob[new_entry].coverage := coverage;
    rob[new_entry].pass := incoming.pass;
    rob[new_entry].hazard := hazard;
    rob[new_entry].conflict := conflict;
    rob[new_entry].phase := 0;
    for p: pixel_t do
      if coverage[p] then
        rob[new_entry].value[p] := 0;
        groups[g].pending[p] := true;
      end;
      if OWNER_MASKS then
        rob[new_entry].owned[p] := coverage[p];
      end;
    end;
    for f: entry_t do
      rob[new_entry].older[f] := f != new_entry & rob[f].valid & rob[f].group = g;
    end;
  end;

  -- a group closes at the end of a cycle in which it is empty and nobody joined
  for h: group_t do
    if groups[h].open & !joined[h] & !group_busy(h) then
      assert groups[h].state = GroupResident "empty group still waiting for its tile";
      undefine groups[h];
      groups[h].open := false;
    end;
  end;

  -- The late list for the next bubble is chosen a cycle ahead. The choice
  -- must see this cycle's issue, or a list that has just emptied is taken.
  if PICK_AFTER_ISSUE then
    choose_late(late_pick);
  else
    undefine late_pick;
    if !isundefined(early_pick) then
      late_pick := early_pick;
    end;
  end;
  if !isundefined(last_served) then
    if !groups[last_served].open then
      undefine last_served;
    end;
  end;

  -- bubble requests and starvation bounds
  late_waiting := exists h: group_t do late_ready(h) end;
  if !late_waiting | issued_late then
    late_wait := 0;
  else
    late_wait := late_wait + 1;
  end;
  assert late_wait < WAIT_BOUND "late quad starved";

  beat_waiting := fill_count > 0 | exists n: miss_t do misses[n].state = MissEvict end;
  if !beat_waiting | fill_go | evict_go then
    beat_wait := 0;
  else
    beat_wait := beat_wait + 1;
  end;
  assert beat_wait < WAIT_BOUND "memory beat starved";

  hold_ready := BUBBLE_REQUESTS
    & ((late_wait > 0 & late_wait % WAIT_LIMIT = 0) | (beat_wait > 0 & beat_wait % WAIT_LIMIT = 0));

  -- quad link: the quad taken this cycle reaches GROUP next cycle
  undefine incoming;
  incoming.valid := false;
  if offer then
    assert ready "quad taken while ready was low";
    incoming.valid := true;
    incoming.tile := offer_tile;
    code := offer_code;
    for p: pixel_t do
      incoming.coverage[p] := code % 2 = 1;
      code := code / 2;
    end;
    incoming.pass := offer_tile != FAILING_TILE;
  end;

  -- ready only when a group and an entry are sure to be free for every quad in flight
  free_groups := 0;
  for h: group_t do
    if !groups[h].open then
      free_groups := free_groups + 1;
    end;
  end;
  free_entries := 0;
  for e: entry_t do
    if !rob[e].valid then
      free_entries := free_entries + 1;
    end;
  end;
  needed_groups := 1;
  needed_entries := 1;
  if incoming.valid then
    needed_entries := 2;
    if !exists h: group_t do groups[h].open & groups[h].tile = incoming.tile end then
      needed_groups := 2;
    end;
  end;
  ready := !hold_ready & free_groups >= needed_groups & free_entries >= needed_entries;

  cover "probe hit on the way that the previous probe replaced" !EVICTING | replaced_hit;
  cover "victim tile missed again during its readout" !EVICTING | remiss;
  cover "eviction beat in a forced free cycle" !EVICTING | (evict_go & beat_forced);
  cover "fill beat beside a quad that writes no pixel" !FAILING | quiet_fill;
end;

startstate
begin
  ready := true;
  hold_ready := false;
  undefine incoming;
  incoming.valid := false;
  for g: group_t do
    undefine groups[g];
    groups[g].open := false;
  end;
  for e: entry_t do
    undefine rob[e];
    rob[e].valid := false;
  end;
  undefine probe;
  probe.valid := false;
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
    undefine depth[w];
  end;
  lru := 0;
  clear_quad(read_stage);
  clear_quad(data_stage);
  clear_quad(test_stage);
  clear_quad(write_stage);
  for m: miss_t do
    undefine misses[m];
    misses[m].state := MissFree;
  end;
  fill_count := 0;
  undefine fill_buffer;
  for t: tile_t do
    for p: pixel_t do
      l2[t][p] := 0;
    end;
  end;
  undefine l2_same;
  undefine late_pick;
  undefine last_served;
  late_wait := 0;
  beat_wait := 0;
end;

-- each rule is one clock; its parameters are the quad offered and the fill beat arriving

rule "idle cycle"
  true
==>
begin
  clock(false, 0, 1, false, 0);
end;

ruleset t: tile_t; c: coverage_code_t do
  rule "quad"
    ready
  ==>
  begin
    clock(true, t, c, false, 0);
  end;
end;

ruleset m: miss_t do
  rule "fill beat"
    misses[m].state = MissFill & misses[m].arrived < BEATS & fill_count < FILL_SLOTS
  ==>
  begin
    clock(false, 0, 1, true, m);
  end;

  ruleset t: tile_t; c: coverage_code_t do
    rule "quad and fill beat"
      ready & misses[m].state = MissFill & misses[m].arrived < BEATS & fill_count < FILL_SLOTS
    ==>
    begin
      clock(true, t, c, true, m);
    end;
  end;
end;

-- ownership

invariant "one copy of a tile in the set"
  forall v: way_t do forall w: way_t do
    (v != w & tags[v].valid & tags[w].valid) -> tags[v].tile != tags[w].tile
  end end;

invariant "one open group per tile"
  forall g: group_t do forall h: group_t do
    (g != h & groups[g].open & groups[h].open) -> groups[g].tile != groups[h].tile
  end end;

invariant "resident group owns a present way"
  forall g: group_t do
    (groups[g].open & groups[g].state = GroupResident) ->
      (tags[groups[g].way].valid & !tags[groups[g].way].filling & tags[groups[g].way].tile = groups[g].tile)
  end;

invariant "missing group owns a filling way"
  forall g: group_t do
    (groups[g].open & groups[g].state = GroupMiss) ->
      (tags[groups[g].way].valid & tags[groups[g].way].filling & tags[groups[g].way].tile = groups[g].tile)
  end;

invariant "one group per way"
  forall g: group_t do forall h: group_t do
    (g != h & groups[g].open & groups[h].open
      & (groups[g].state = GroupMiss | groups[g].state = GroupResident)
      & (groups[h].state = GroupMiss | groups[h].state = GroupResident)) -> groups[g].way != groups[h].way
  end end;

-- ordering

invariant "pending bitmap covers every waiting pixel"
  forall g: group_t do forall p: pixel_t do
    (groups[g].open & pixel_pending(g, p)) -> groups[g].pending[p]
  end end;

invariant "owner masks name exactly the pending pixels"
  OWNER_MASKS -> forall g: group_t do forall p: pixel_t do
    groups[g].open -> (groups[g].pending[p] = pixel_pending(g, p))
  end end;

-- data

invariant "every write lands"
  idle() -> forall t: tile_t do forall p: pixel_t do
    (exists w: way_t do tags[w].valid & tags[w].tile = t & depth[w][p] = 0 end)
    | (!(exists w: way_t do tags[w].valid & tags[w].tile = t end) & l2[t][p] = 0)
  end end;
