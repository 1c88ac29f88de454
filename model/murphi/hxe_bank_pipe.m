-- 0 correct, 1 exchange sent when the second last own column is filtered,
-- 2 barrier taken straight after a release, with no hold-off
const
  BROKEN: 0;

  LANES: 3;
  H: 3;
  HALO_R: 2;
  TAPS: 5;
  PHASES: H + HALO_R + 1;
  BANDS: 2;
  COLUMNS: TAPS + 1;

  -- cycles after the issue of a slot
  ADDRESS: 1;
  SRAM: 2;
  CAPTURE: 3;
  EDGE: 4;
  WINDOW: 5;
  WRITE_BACK: 4;
  EXCHANGE: 10;
  RESULT: 11;
  STAGES: RESULT;

  OUT_DEPTH: 12;
  HOLD_OFF: 5;
  WINDOW_BUDGET: 5;
  BARRIER_BUDGET: 8;

  LEFT_SLOT: 120;
  RIGHT_SLOT: 124;

type
  lane_t: 0..LANES-1;
  tag_t: 0..BANDS*PHASES-1;
  column_t: 0..COLUMNS-1;
  slot_t: 0..COLUMNS+2;
  stage_t: 1..STAGES;
  side_t: 0..1;
  word_t: 0..127;
  occupancy_t: 0..OUT_DEPTH;

  slot_kind_t: enum { halo_left, halo_right, own };

  entry_t: record
    valid: boolean;
    kind: slot_kind_t;
    column: column_t;
    tag: tag_t;
    last: boolean;
    results: 0..2;
    age: 0..STAGES;
  end;

  exchange_t: record
    valid: boolean;
    left: tag_t;
    right: tag_t;
  end;

var
  -- sequencer
  current: tag_t;
  next_slot: slot_t;
  waiting: boolean;
  hold_off: 0..HOLD_OFF;
  released: boolean;

  -- slots in flight, indexed by cycles since issue
  pipe: array[stage_t] of entry_t;

  -- banks; side 0 is word 120, side 1 is word 124
  own_word: array[column_t] of tag_t;
  halo_word: array[lane_t] of array[side_t] of tag_t;
  halo_due: array[lane_t] of array[side_t] of boolean;

  -- exchange path: spine input flop, then word 120, then word 124
  exchange_in: array[lane_t] of exchange_t;
  write_first: array[lane_t] of exchange_t;
  write_second: array[lane_t] of tag_t;

  -- barrier flops
  tile_done: boolean;
  spine_done: boolean;
  aggregate: boolean;
  release_flop: boolean;
  release_edge: boolean;
  release_tile: boolean;
  barrier_wait: 0..BARRIER_BUDGET+1;

  -- tile
  tile_tag: tag_t;
  tile_working: boolean;
  tile_next: slot_t;
  v_left: tag_t;
  v_right: tag_t;

  -- output buffer
  held: occupancy_t;

function phase_of(tag: tag_t): 0..PHASES-1;
begin
  return tag % PHASES;
end;

function previous(tag: tag_t): tag_t;
begin
  return (tag + BANDS * PHASES - 1) % (BANDS * PHASES);
end;

function following(tag: tag_t): tag_t;
begin
  return (tag + 1) % (BANDS * PHASES);
end;

function has_input(tag: tag_t): boolean;
begin
  return phase_of(tag) <= H - 1;
end;

function has_own(tag: tag_t): boolean;
begin
  return phase_of(tag) <= H - 1 + HALO_R;
end;

function has_row(tag: tag_t): boolean;
begin
  return HALO_R <= phase_of(tag) & phase_of(tag) <= H - 1 + HALO_R;
end;

function has_halo(tag: tag_t): boolean;
begin
  return HALO_R + 1 <= phase_of(tag);
end;

function has_exchange(tag: tag_t): boolean;
begin
  return HALO_R <= phase_of(tag) & phase_of(tag) <= H - 1 + HALO_R;
end;

function first_slot(tag: tag_t): slot_t;
begin
  if has_halo(tag) then return 0; else return 2; end;
end;

function last_slot(tag: tag_t): slot_t;
begin
  if has_own(tag) then return COLUMNS + 1; else return 1; end;
end;

-- a halo slot gives two edge outputs, own column c gives output c - 2
function results_of(tag: tag_t; slot: slot_t): 0..2;
begin
  if slot < 2 then return 2; end;
  if has_row(tag) & slot - 2 >= TAPS - 1 then return 1; end;
  return 0;
end;

function in_flight(): 0..2*STAGES;
var total: 0..2*STAGES;
begin
  total := 0;
  for stage := 1 to RESULT - 1 do
    if pipe[stage].valid then
      total := total + pipe[stage].results;
    end;
  end;
  return total;
end;

function exchange_pending(): boolean;
begin
  return exists lane: lane_t do
    exchange_in[lane].valid | write_first[lane].valid
    | !isundefined(write_second[lane]) end;
end;

procedure clear_entry(stage: stage_t);
begin
  undefine pipe[stage];
  pipe[stage].valid := false;
end;

procedure clear_exchange(var words: exchange_t);
begin
  undefine words;
  words.valid := false;
end;

procedure reset_engine();
begin
  current := 0;
  next_slot := first_slot(0);
  waiting := false;
  hold_off := 0;
  released := true;
  for stage: stage_t do
    clear_entry(stage);
  end;
  for column: column_t do
    undefine own_word[column];
  end;
  for lane: lane_t do
    for side: side_t do
      undefine halo_word[lane][side];
      halo_due[lane][side] := false;
    end;
    clear_exchange(exchange_in[lane]);
    clear_exchange(write_first[lane]);
    undefine write_second[lane];
  end;
  tile_done := false;
  spine_done := false;
  aggregate := false;
  release_flop := false;
  release_edge := false;
  release_tile := false;
  undefine barrier_wait;
  tile_tag := 0;
  tile_working := true;
  tile_next := first_slot(0);
  v_left := 0;
  v_right := 0;
  held := 0;
end;

startstate "reset"
begin
  reset_engine();
end;

ruleset in_valid: boolean; out_ready: boolean do
  rule "cycle" true
  ==>
  var issue: boolean;
      slot: slot_t;
      read_word: word_t;
      reads: boolean;
      write_back: boolean;
      write_word: word_t;
      writes: boolean;
      entry: entry_t;
      side: side_t;
      written: tag_t;
      next_done: boolean;
      exchange_now: boolean;
      release_now: boolean;
      arriving: 0..2;
  begin
    -- the sram port of one bank in this cycle
    reads := false;
    writes := false;
    write_back := false;
    undefine read_word;
    undefine write_word;
    entry := pipe[ADDRESS];
    if entry.valid & (entry.kind != own | phase_of(entry.tag) != 0) then
      reads := true;
      switch entry.kind
        case halo_left:  read_word := LEFT_SLOT;
        case halo_right: read_word := RIGHT_SLOT;
        case own:        read_word := entry.column;
      end;
    end;
    entry := pipe[WRITE_BACK];
    if entry.valid & entry.kind = own then
      writes := true;
      write_back := true;
      write_word := entry.column;
      own_word[entry.column] := entry.tag;
    end;
    for lane: lane_t do
      if write_first[lane].valid | !isundefined(write_second[lane]) then
        if write_back then
          error "write-back and exchange write in one cycle of one bank";
        end;
        if write_first[lane].valid & !isundefined(write_second[lane]) then
          error "two exchange writes in one cycle of one bank";
        end;
        writes := true;
        if write_first[lane].valid then
          side := 0;
          write_word := LEFT_SLOT;
          written := write_first[lane].left;
        else
          side := 1;
          write_word := RIGHT_SLOT;
          written := write_second[lane];
        end;
        if halo_due[lane][side] then
          error "halo slot overwritten before it was read";
        end;
        halo_word[lane][side] := written;
        halo_due[lane][side] := true;
      end;
    end;
    if reads & writes & read_word = write_word then
      error "read and write of one address in one cycle";
    end;

    -- halo reads must see the exchange of the previous phase
    entry := pipe[ADDRESS];
    if reads & entry.kind != own then
      side := entry.kind = halo_left ? 0 : 1;
      for lane: lane_t do
        if !halo_due[lane][side] then
          error "halo slot read before its exchange write";
        end;
        if halo_word[lane][side] != previous(entry.tag) then
          error "halo slot holds the wrong phase";
        end;
        halo_due[lane][side] := false;
      end;
    end;
    if reads & entry.kind = own then
      if own_word[entry.column] != previous(entry.tag) then
        error "own word read before its write-back";
      end;
    end;

    -- tile window
    entry := pipe[WINDOW];
    next_done := tile_done;
    if entry.valid then
      if entry.age > WINDOW_BUDGET then
        error "read address to window over budget";
      end;
      if !tile_working then
        error "window beat before the release reached the tile";
      end;
      slot := entry.kind = own ? entry.column + 2 : (entry.kind = halo_left ? 0 : 1);
      if entry.tag != tile_tag | slot != tile_next then
        error "window beat out of order";
      end;
      if entry.last & !has_exchange(entry.tag) then
        next_done := true;
        tile_working := false;
        undefine tile_next;
      else
        tile_next := slot + 1;
      end;
    end;

    -- exchange words leave the tile
    exchange_now := false;
    entry := pipe[EXCHANGE];
    if entry.valid & entry.kind = own & has_exchange(entry.tag) then
      if entry.column = 1 then
        v_left := entry.tag;
      end;
      if entry.column = COLUMNS - 1 then
        v_right := entry.tag;
        if BROKEN != 1 then
          exchange_now := true;
        end;
        next_done := true;
        tile_working := false;
        undefine tile_next;
      end;
      if BROKEN = 1 & entry.column = COLUMNS - 2 then
        exchange_now := true;
      end;
    end;

    -- release reaches the tile and clears its done flag
    if release_tile then
      if tile_working | !tile_done then
        error "release while the tile is working";
      end;
      if barrier_wait > BARRIER_BUDGET then
        error "last done to release over budget";
      end;
      undefine barrier_wait;
      next_done := false;
      tile_working := true;
      tile_tag := following(tile_tag);
      tile_next := first_slot(tile_tag);
    elsif tile_done then
      if barrier_wait <= BARRIER_BUDGET then
        barrier_wait := barrier_wait + 1;
      end;
    end;

    -- barrier; pending exchange writes hold it off
    release_now := waiting & aggregate & hold_off = 0;
    release_tile := release_edge;
    release_edge := release_flop;
    release_flop := release_now;
    aggregate := spine_done & !exchange_pending();
    spine_done := tile_done;
    if next_done & !tile_done then
      barrier_wait := 0;
    end;
    tile_done := next_done;

    -- exchange path into the banks; the edge lanes fill their own outer slots
    for lane: lane_t do
      if write_first[lane].valid then
        write_second[lane] := write_first[lane].right;
      else
        undefine write_second[lane];
      end;
      write_first[lane] := exchange_in[lane];
      clear_exchange(exchange_in[lane]);
      if exchange_now then
        exchange_in[lane].valid := true;
        exchange_in[lane].left := lane = 0 ? v_left : v_right;
        exchange_in[lane].right := lane = LANES - 1 ? v_right : v_left;
      end;
    end;

    -- output buffer
    if out_ready & held > 0 then
      held := held - 1;
    end;
    arriving := 0;
    if pipe[RESULT].valid then
      arriving := pipe[RESULT].results;
    end;
    if held + arriving > OUT_DEPTH then
      error "output buffer overflow";
    end;
    held := held + arriving;

    -- issue point; own slots of an input phase wait for in_valid, and
    -- slots with results wait for room for every result in flight
    issue := false;
    if !waiting then
      issue := (next_slot < 2 | !has_input(current) | in_valid)
               & held + in_flight() + results_of(current, next_slot) <= OUT_DEPTH;
    end;

    -- advance the pipeline
    for stage := STAGES to 2 by -1 do
      pipe[stage] := pipe[stage - 1];
      if pipe[stage].valid then
        pipe[stage].age := pipe[stage].age + 1;
      end;
    end;
    clear_entry(1);
    if issue then
      pipe[1].valid := true;
      pipe[1].kind := next_slot = 0 ? halo_left : (next_slot = 1 ? halo_right : own);
      if next_slot >= 2 then
        pipe[1].column := next_slot - 2;
      end;
      pipe[1].tag := current;
      pipe[1].last := next_slot = last_slot(current);
      pipe[1].results := results_of(current, next_slot);
      pipe[1].age := 1;
      if next_slot = last_slot(current) then
        waiting := true;
        undefine next_slot;
      else
        next_slot := next_slot + 1;
      end;
    end;

    -- sequencer
    released := release_now;
    if hold_off > 0 then
      hold_off := hold_off - 1;
    end;
    if release_now then
      current := following(current);
      next_slot := first_slot(current);
      waiting := false;
      if BROKEN != 2 then
        hold_off := HOLD_OFF;
      end;
    end;
  end;
end;

liveness "every phase is released"
  released;
