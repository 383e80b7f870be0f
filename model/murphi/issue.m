-- Read issue, elastic buffer and credit of one slice, one rule firing per clk cycle

const
  LANES: 8;
  MAX_LINES: 2;
  MAX_PASSES: 2;
  ENTRIES: 2;
  MAX_LIMIT: 2;
  -- cycles from a half's release to the first fill pair written into it
  RELEASE_TO_FILL: 3;
  NO_FILL: 4;

type
  half_t: 0..1;
  bank_t: 0..7;
  phase_t: 0..3;
  fill_phase_t: 0..NO_FILL;
  run_t: 0..4;
  pair_t: 0..4*MAX_LINES-1;
  pair_count_t: 0..4*MAX_LINES;
  residue_t: 0..8*MAX_LINES-1;
  line_t: 0..MAX_LINES-1;
  lines_t: 1..MAX_LINES;
  passes_t: 1..MAX_PASSES;
  pass_t: 0..MAX_PASSES-1;
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  limit_t: 1..MAX_LIMIT;
  count_t: 0..MAX_LIMIT;
  modulus_t: 0..1;
  wait_t: 0..RELEASE_TO_FILL;

  half_state_t: enum { FREE, FILLING, READY, STREAMING };

  -- per-half tile registers, loaded with the first fill pair
  half_record_t: record
    state: half_state_t;
    lines: lines_t;
    passes: passes_t;
    modulus: modulus_t;
    filled: pair_count_t;
    since_release: wait_t;
  end;

  -- a beat between read issue and the elastic buffer
  beat_t: record
    valid: boolean;
    last: boolean;
    half: half_t;
    modulus: modulus_t;
  end;

  output_t: record
    valid: boolean;
    last: boolean;
  end;

var
  half: array [half_t] of half_record_t;
  fill_half: half_t;
  fill_valid: boolean;

  -- stream pointer, in pairs (p = 2 * pair)
  streaming: boolean;
  stream_half: half_t;
  pair: pair_t;
  pass: pass_t;

  -- bank output, crossbar register, lane registers 1 and 2
  bank_stage: beat_t;
  crossbar_stage: beat_t;
  lane_stage_1: beat_t;
  lane_stage_2: beat_t;

  -- elastic buffer, head at entry 0
  occupancy: entry_count_t;
  entry_last: array [entry_t] of boolean;

  output: output_t;
  outstanding: count_t;
  credit_limit: limit_t;
  credit_in: boolean;

  -- inner-product array: beats taken and not yet credited
  array_held: count_t;

-- bank maps of the two halves
function bank_of(h: half_t; k: residue_t): bank_t;
begin
  if h = 0 then
    return k % 8;
  else
    return (14 - 2 * ((k / 2) % 4) + k % 2) % 8;
  end;
end;

-- residue held in bank b at line l
function residue_at(h: half_t; b: bank_t; l: line_t): residue_t;
begin
  if h = 0 then
    return 8 * l + b;
  else
    return 8 * l + 2 * ((3 - b / 2 + 4) % 4) + b % 2;
  end;
end;

-- window table: pairs that can be read from pair phase r before the fill pair's banks.
-- Both halves give the same table, because the fill always goes to the other map.
function window_pairs(r: phase_t; f: fill_phase_t): run_t;
begin
  if f = NO_FILL then
    return 4;
  end;
  switch r
  case 0:
    switch f case 0: return 3; case 1: return 2; case 2: return 1; else return 0; end;
  case 1:
    switch f case 0: return 2; case 1: return 1; case 2: return 0; else return 3; end;
  case 2:
    switch f case 0: return 1; case 1: return 0; case 2: return 3; else return 2; end;
  else
    switch f case 0: return 0; case 1: return 3; case 2: return 2; else return 1; end;
  end;
end;

-- address table: pair offset of bank b within a window that starts at pair phase r
function bank_offset(h: half_t; r: phase_t; b: bank_t): phase_t;
begin
  if h = 0 then
    return (b / 2 + 4 - r) % 4;
  else
    return (7 - b / 2 - r) % 4;
  end;
end;

procedure clear_beat(var beat: beat_t);
begin
  beat.valid := false;
  undefine beat.last;
  undefine beat.half;
  undefine beat.modulus;
end;

-- a tile's fill may start in the half only after it was released long enough ago
function fill_may_start(h: half_record_t): boolean;
begin
  return h.state = FREE & h.since_release = RELEASE_TO_FILL;
end;

startstate "reset"
begin
  for h: half_t do
    half[h].state := FREE;
    undefine half[h].lines;
    undefine half[h].passes;
    undefine half[h].modulus;
    half[h].filled := 0;
    half[h].since_release := RELEASE_TO_FILL;
  end;
  fill_half := 0;
  fill_valid := false;

  streaming := false;
  stream_half := 0;
  undefine pair;
  undefine pass;

  clear_beat(bank_stage);
  clear_beat(crossbar_stage);
  clear_beat(lane_stage_1);
  clear_beat(lane_stage_2);

  occupancy := 0;
  undefine entry_last;

  output.valid := false;
  undefine output.last;
  outstanding := 0;
  credit_limit := MAX_LIMIT;
  credit_in := false;
  array_held := 0;
end;

ruleset next_fill: boolean; next_credit: boolean; next_limit: limit_t;
        lines: lines_t; passes: passes_t; modulus: modulus_t do
rule "clk"
  -- the tile registers matter only when a first fill pair is written
  (fill_valid & half[fill_half].state = FREE | lines = 1 & passes = 1 & modulus = 0)
  -- the array returns credit only for a beat it holds
  & (next_credit -> array_held > 0)
==>
var
  fill_bank_0: bank_t;
  fill_bank_1: bank_t;
  fill_phase: fill_phase_t;
  run: 0..4;
  in_flight: 0..4;
  issued: beat_t;
  done: boolean;
  k: residue_t;
  offset: phase_t;
  found: 0..8;
  send: boolean;
  next_occupancy: entry_count_t;
  next_outstanding: 0..MAX_LIMIT + 1;
begin
  -- fill pair of this cycle, from the slice's input register
  fill_phase := NO_FILL;
  if fill_valid then
    alias
      f: half[fill_half]
    do
      assert f.state = FREE | f.state = FILLING "fill into a half that is still held";
      assert !(streaming & stream_half = fill_half) "fill into the streaming half";
      fill_bank_0 := bank_of(fill_half, 2 * f.filled);
      fill_bank_1 := bank_of(fill_half, 2 * f.filled + 1);
      fill_phase := f.filled % 4;
    end;
  end;

  -- read issue, from registered state only
  clear_beat(issued);
  done := false;
  if streaming then
    alias
      s: half[stream_half]
    do
      assert s.state = STREAMING & s.filled = 4 * s.lines "stream from a half not fully filled";

      run := window_pairs(pair % 4, fill_phase);
      if run > 4 * s.lines - pair then
        run := 4 * s.lines - pair;
      end;
      if 2 * run > LANES then
        run := LANES / 2;
      end;

      in_flight := 0;
      if bank_stage.valid then in_flight := in_flight + 1; end;
      if crossbar_stage.valid then in_flight := in_flight + 1; end;
      if lane_stage_1.valid then in_flight := in_flight + 1; end;
      if lane_stage_2.valid then in_flight := in_flight + 1; end;
      if occupancy + in_flight >= ENTRIES then
        run := 0;
      end;

      if run > 0 then
        -- bank enables, addresses and crossbar selects against the maps
        for b: bank_t do
          offset := bank_offset(stream_half, pair % 4, b);
          if offset < run then
            assert !(fill_valid & (b = fill_bank_0 | b = fill_bank_1)) "bank read and written in one cycle";
            k := residue_at(stream_half, b, (pair + offset) / 4);
            assert k = 2 * (pair + offset) + b % 2 "bank address of another residue";
            assert bank_of(stream_half, k) = b "bank map and address table disagree";
          end;
        end;
        for lane: 0..LANES-1 do
          if lane < 2 * run then
            found := 0;
            for b: bank_t do
              if bank_offset(stream_half, pair % 4, b) < run
                 & 2 * bank_offset(stream_half, pair % 4, b) + b % 2 = lane then
                found := found + 1;
              end;
            end;
            assert found = 1 "lane without exactly one bank";
          end;
        end;

        assert 2 * (pair + run) <= 8 * s.lines "window spans two passes";

        issued.valid := true;
        issued.last := pair + run = 4 * s.lines;
        issued.half := stream_half;
        issued.modulus := s.modulus;

        if issued.last then
          if pass = s.passes - 1 then
            done := true;
          else
            pair := 0;
            pass := pass + 1;
          end;
        else
          pair := pair + run;
        end;
      end;
    end;
  end;

  -- lanes read the modulus of the beat's half in both lane stages
  if crossbar_stage.valid then
    assert half[crossbar_stage.half].modulus = crossbar_stage.modulus "lane uses another tile's modulus";
  end;
  if lane_stage_1.valid then
    assert half[lane_stage_1.half].modulus = lane_stage_1.modulus "lane uses another tile's modulus";
  end;

  -- egress: a beat leaves only while outstanding is below the limit
  send := occupancy > 0 & outstanding < credit_limit;

  -- array takes the beat in the output register
  if output.valid then
    array_held := array_held + 1;
  end;
  if next_credit then
    array_held := array_held - 1;
  end;

  -- outstanding count, with this cycle's registered credit pulse
  next_outstanding := outstanding;
  if send then
    next_outstanding := next_outstanding + 1;
  end;
  if credit_in & next_outstanding > 0 then
    next_outstanding := next_outstanding - 1;
  end;
  assert next_outstanding <= credit_limit | !send "beat sent above the credit limit";
  outstanding := next_outstanding;
  credit_in := next_credit;
  credit_limit := next_limit;

  -- elastic buffer read and write
  next_occupancy := occupancy;
  if send then
    output.valid := true;
    output.last := entry_last[0];
    for e: entry_t do
      if e + 1 < occupancy then
        entry_last[e] := entry_last[e + 1];
      end;
    end;
    undefine entry_last[occupancy - 1];
    next_occupancy := next_occupancy - 1;
  else
    output.valid := false;
    undefine output.last;
  end;
  if lane_stage_2.valid then
    assert occupancy < ENTRIES "buffer overrun or entry read in the cycle it is written";
    entry_last[next_occupancy] := lane_stage_2.last;
    next_occupancy := next_occupancy + 1;
  end;
  occupancy := next_occupancy;

  -- read pipeline
  clear_beat(lane_stage_2);
  if lane_stage_1.valid then
    lane_stage_2.valid := true;
    lane_stage_2.last := lane_stage_1.last;
  end;
  lane_stage_1 := crossbar_stage;
  crossbar_stage := bank_stage;
  bank_stage := issued;

  -- fill write and tile registers
  for h: half_t do
    if half[h].since_release < RELEASE_TO_FILL then
      half[h].since_release := half[h].since_release + 1;
    end;
  end;
  if fill_valid then
    alias
      f: half[fill_half]
    do
      if f.state = FREE then
        f.state := FILLING;
        f.lines := lines;
        f.passes := passes;
        f.modulus := modulus;
      end;
      f.filled := f.filled + 1;
      if f.filled = 4 * f.lines then
        f.state := READY;
        fill_half := 1 - fill_half;
      end;
    end;
  end;

  -- release after the last read of the last pass
  if done then
    half[stream_half].state := FREE;
    undefine half[stream_half].lines;
    undefine half[stream_half].passes;
    half[stream_half].filled := 0;
    half[stream_half].since_release := 1;
    streaming := false;
    stream_half := 1 - stream_half;
    undefine pair;
    undefine pass;
  end;

  -- swap as soon as the other half is full
  if !streaming & half[stream_half].state = READY then
    half[stream_half].state := STREAMING;
    streaming := true;
    pair := 0;
    pass := 0;
  end;

  -- next fill pair into the input register
  fill_valid := next_fill
    & (half[fill_half].state = FILLING | fill_may_start(half[fill_half]));
end;
end;

invariant "outstanding counts the output register, the array and the credit register"
  outstanding = array_held + (output.valid ? 1 : 0) + (credit_in ? 1 : 0);

-- a pass always finishes once credit and fill come
liveness "last beat reaches the array" output.valid & output.last;

cover "fill gap while the other half fills"
  streaming & !fill_valid & half[1 - stream_half].state = FILLING;

cover "empty window because the fill pair takes the window's banks"
  streaming & fill_valid & (pair + half[fill_half].filled) % 4 = 3
  & occupancy = 0 & !bank_stage.valid & !crossbar_stage.valid;

cover "limit lowered below the outstanding count"
  outstanding > credit_limit;

cover "both orientations stream while the other half fills"
  streaming & stream_half = 1 & half[0].state = FILLING;
