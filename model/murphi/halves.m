-- Tile buffer half ownership between the top sequencer and two slices, at message level

const
  SLICES: 2;
  TILES: 4;
  QUEUE_DEPTH: 2;
  MAX_LINES: 2;
  MAX_PASSES: 2;
  FILL_STAGES: 2;
  MODULUS_WRITES: 2;

type
  slice_t: 0..SLICES-1;
  half_t: 0..1;
  tile_t: 0..TILES-1;
  tile_count_t: 0..TILES;
  lines_t: 1..MAX_LINES;
  line_t: 0..MAX_LINES-1;
  beat_count_t: 0..MAX_LINES;
  passes_t: 1..MAX_PASSES;
  pass_t: 0..MAX_PASSES-1;
  modulus_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  stage_index_t: 0..FILL_STAGES-1;
  stage_count_t: 0..FILL_STAGES;
  held_t: 0..2;

  -- software descriptor, one modulus index
  descriptor_t: record
    tile: tile_t;
    lines: lines_t;
    passes: passes_t;
  end;

  -- what cfg_* carries with the first fill pair
  config_t: record
    lines: lines_t;
    passes: passes_t;
    modulus: modulus_t;
  end;

  -- one fill beat on its way through the distribution stages
  fill_message_t: record
    tile: tile_t;
    first: boolean;
    config: config_t;
  end;

  half_state_t: enum { FREE, FILLING, FULL, STREAMING };

  -- tile, data and next_tile are for the checks only
  half_record_t: record
    state: half_state_t;
    tile: tile_t;
    config: config_t;
    beats: beat_count_t;
    data: array [line_t] of tile_t;
  end;

  slice_record_t: record
    half: array [half_t] of half_record_t;
    fill_half: half_t;
    stream_half: half_t;
    streaming: boolean;
    line: line_t;
    pass: pass_t;
    next_tile: tile_count_t;
    releases: held_t;
  end;

var
  -- software and modulus table
  pushed: tile_count_t;
  modulus_table: modulus_t;
  modulus_writes: 0..MODULUS_WRITES;

  -- sequencer
  queue: array [queue_index_t] of descriptor_t;
  queue_count: queue_count_t;
  started: tile_count_t;
  filling: boolean;
  fill_tile: tile_t;
  fill_config: config_t;
  beats_left: beat_count_t;
  held: array [slice_t] of held_t;

  -- distribution stages, the same beat reaches every slice in one cycle
  pipe: array [stage_index_t] of fill_message_t;
  pipe_count: stage_count_t;

  slice: array [slice_t] of slice_record_t;

  -- modulus each tile took at its fill start
  expected_modulus: array [tile_t] of modulus_t;

procedure clear_half(var h: half_record_t);
begin
  h.state := FREE;
  undefine h.tile;
  undefine h.config;
  h.beats := 0;
  undefine h.data;
end;

-- a fill beat reaches one slice
procedure deliver(var s: slice_record_t; m: fill_message_t);
var
  h: half_t;
begin
  h := s.fill_half;
  if m.first then
    assert s.half[h].state = FREE "fill start into a half that a slice still holds";
    s.half[h].state := FILLING;
    s.half[h].tile := m.tile;
    s.half[h].config := m.config;
  else
    assert s.half[h].state = FILLING "fill beat without a fill start";
    assert s.half[h].tile = m.tile "fill beat of another tile";
  end;

  s.half[h].data[s.half[h].beats] := m.tile;
  s.half[h].beats := s.half[h].beats + 1;

  -- fill complete in this slice
  if s.half[h].beats = s.half[h].config.lines then
    s.half[h].state := FULL;
    s.fill_half := 1 - h;
  end;
end;

function halves_taken(s: slice_record_t): held_t;
var
  count: held_t;
begin
  count := 0;
  for h: half_t do
    if s.half[h].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- tiles started whose first beat has not reached the slices
function starts_on_the_way(): held_t;
var
  count: held_t;
begin
  count := 0;
  if filling & beats_left = fill_config.lines then
    count := count + 1;
  end;
  for i: stage_index_t do
    if i < pipe_count then
      if pipe[i].first then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

startstate "reset"
begin
  pushed := 0;
  modulus_table := 0;
  modulus_writes := 0;

  undefine queue;
  queue_count := 0;
  started := 0;
  filling := false;
  undefine fill_tile;
  undefine fill_config;
  beats_left := 0;
  for s: slice_t do
    held[s] := 0;
  end;

  undefine pipe;
  pipe_count := 0;

  for s: slice_t do
    for h: half_t do
      clear_half(slice[s].half[h]);
    end;
    slice[s].fill_half := 0;
    slice[s].stream_half := 0;
    slice[s].streaming := false;
    undefine slice[s].line;
    undefine slice[s].pass;
    slice[s].next_tile := 0;
    slice[s].releases := 0;
  end;

  undefine expected_modulus;
end;

-- software
ruleset lines: lines_t; passes: passes_t do
  rule "descriptor write"
    pushed < TILES & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].tile := pushed;
    queue[queue_count].lines := lines;
    queue[queue_count].passes := passes;
    queue_count := queue_count + 1;
    pushed := pushed + 1;
  end;
end;

rule "modulus commit"
  modulus_writes < MODULUS_WRITES
==>
begin
  modulus_table := 1 - modulus_table;
  modulus_writes := modulus_writes + 1;
end;

-- sequencer
rule "fill start"
  queue_count > 0 & !filling & forall s: slice_t do held[s] <= 1 end
==>
begin
  fill_tile := queue[0].tile;
  assert fill_tile = started "descriptor taken out of order";
  fill_config.lines := queue[0].lines;
  fill_config.passes := queue[0].passes;
  fill_config.modulus := modulus_table;
  expected_modulus[fill_tile] := modulus_table;
  beats_left := queue[0].lines;
  filling := true;
  started := started + 1;

  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;

  for s: slice_t do
    held[s] := held[s] + 1;
  end;
end;

rule "fill beat accepted"
  filling & pipe_count < FILL_STAGES
==>
begin
  pipe[pipe_count].tile := fill_tile;
  pipe[pipe_count].first := beats_left = fill_config.lines;
  if pipe[pipe_count].first then
    pipe[pipe_count].config := fill_config;
  else
    undefine pipe[pipe_count].config;
  end;
  pipe_count := pipe_count + 1;

  beats_left := beats_left - 1;
  if beats_left = 0 then
    filling := false;
    undefine fill_tile;
    undefine fill_config;
  end;
end;

rule "fill beat reaches the slices"
  pipe_count > 0
==>
begin
  for s: slice_t do
    deliver(slice[s], pipe[0]);
  end;

  for i: stage_index_t do
    if i < FILL_STAGES - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[FILL_STAGES - 1];
  pipe_count := pipe_count - 1;
end;

ruleset s: slice_t do
  rule "release counted"
    slice[s].releases > 0
  ==>
  begin
    assert held[s] > 0 "release pulse from a slice that holds no tile";
    held[s] := held[s] - 1;
    slice[s].releases := slice[s].releases - 1;
  end;
end;

-- slices
ruleset s: slice_t do
  rule "swap"
    !slice[s].streaming & slice[s].half[slice[s].stream_half].state = FULL
  ==>
  begin
    alias
      h: slice[s].half[slice[s].stream_half]
    do
      assert h.tile = slice[s].next_tile "tile streamed out of descriptor order";
      h.state := STREAMING;
    end;
    slice[s].next_tile := slice[s].next_tile + 1;
    slice[s].streaming := true;
    slice[s].line := 0;
    slice[s].pass := 0;
  end;

  rule "stream line"
    slice[s].streaming
  ==>
  begin
    alias
      h: slice[s].half[slice[s].stream_half]
    do
      assert h.state = STREAMING & h.beats = h.config.lines "stream from a half not fully filled";
      assert h.data[slice[s].line] = h.tile "stream of another tile's data";
      assert h.config.modulus = expected_modulus[h.tile] "stream with another tile's modulus";

      if slice[s].line < h.config.lines - 1 then
        slice[s].line := slice[s].line + 1;
      elsif slice[s].pass < h.config.passes - 1 then
        slice[s].line := 0;
        slice[s].pass := slice[s].pass + 1;
      else
        -- last read of the last pass: release pulse
        clear_half(h);
        slice[s].streaming := false;
        slice[s].stream_half := 1 - slice[s].stream_half;
        undefine slice[s].line;
        undefine slice[s].pass;
        slice[s].releases := slice[s].releases + 1;
      end;
    end;
  end;
end;

rule "every tile streamed"
  started = TILES & pipe_count = 0 & !filling
  & forall s: slice_t do
      slice[s].next_tile = TILES & !slice[s].streaming & slice[s].releases = 0
    end
==>
begin
end;

invariant "streaming half is full"
  forall s: slice_t do
    slice[s].streaming ->
      (slice[s].half[slice[s].stream_half].state = STREAMING
       & slice[s].half[slice[s].stream_half].beats = slice[s].half[slice[s].stream_half].config.lines)
  end;

invariant "sequencer count matches the halves held"
  forall s: slice_t do
    held[s] = slice[s].releases + halves_taken(slice[s]) + starts_on_the_way()
  end;

-- reachability of the cases that matter
cover "one slice two tiles ahead of another"
  exists a: slice_t do exists b: slice_t do
    slice[a].next_tile >= slice[b].next_tile + 2
  end end;

cover "fill while the other half streams"
  exists s: slice_t do
    slice[s].streaming & slice[s].half[1 - slice[s].stream_half].state = FILLING
  end;

cover "slices stream tiles of different moduli"
  exists a: slice_t do exists b: slice_t do
    slice[a].streaming & slice[b].streaming
    & slice[a].half[slice[a].stream_half].config.modulus
      != slice[b].half[slice[b].stream_half].config.modulus
  end end;

cover "fill start waits for a slow slice"
  queue_count > 0 & !filling
  & exists s: slice_t do held[s] = 2 end
  & exists s: slice_t do held[s] <= 1 end;
