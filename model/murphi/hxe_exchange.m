-- 0 correct, 1 release ignores pending exchange writes,
-- 2 exchange sent after the first own column
const
  BROKEN: 0;

  LANES: 3;
  H: 3;
  HALO_R: 2;
  PHASES: H + HALO_R + 1;
  PASSES: 2;
  COLUMNS: 2;
  QUEUE: 3;
  OUT_DEPTH: 3;

type
  lane_t: 0..LANES-1;
  phase_t: 0..PHASES-1;
  pass_t: 0..PASSES-1;
  tag_t: 0..PASSES*PHASES-1;
  column_t: 0..COLUMNS-1;
  slot_t: 0..COLUMNS+2;
  side_t: 0..1;
  count_t: 0..QUEUE;
  credit_t: 0..OUT_DEPTH;
  key_t: 0..3*PASSES*PHASES;

  beat_kind_t: enum { halo_left, halo_right, own, release };

  beat_t: record
    kind: beat_kind_t;
    column: column_t;
    tag: tag_t;
    last: boolean;
  end;

  result_t: record
    key: key_t;
    source: tag_t;
  end;

  tile_state_t: enum { working, finished };

var
  -- sequencer
  frame_start: boolean;
  frame_end: boolean;
  current: tag_t;
  next_slot: slot_t;
  done: array[lane_t] of boolean;
  credits: credit_t;

  -- banks; side 0 is word 120, side 1 is word 124
  own_word: array[lane_t] of array[column_t] of tag_t;
  halo_word: array[lane_t] of array[side_t] of tag_t;
  halo_due: array[lane_t] of array[side_t] of boolean;
  pending: array[lane_t] of array[side_t] of tag_t;

  -- window path from bank to tile
  window: array[lane_t] of array[0..QUEUE-1] of beat_t;
  window_count: array[lane_t] of count_t;

  -- tiles
  tile_state: array[lane_t] of tile_state_t;
  tile_tag: array[lane_t] of tag_t;
  tile_next: array[lane_t] of slot_t;
  v_left: array[lane_t] of tag_t;
  v_right: array[lane_t] of tag_t;

  -- output buffer, one queue per lane
  result: array[lane_t] of array[0..OUT_DEPTH-1] of result_t;
  result_count: array[lane_t] of credit_t;
  last_key: key_t;
  beats_out: 0..3*PASSES*H;

function phase_of(tag: tag_t): phase_t;
begin
  return tag % PHASES;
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

function output_slot(tag: tag_t; slot: slot_t): boolean;
begin
  return slot < 2 | (has_row(tag) & slot = COLUMNS + 1);
end;

-- edge outputs leave in the phase after their row, ahead of the next row
function output_key(tag: tag_t; slot: slot_t): key_t;
begin
  return 3 * tag + (slot < 2 ? slot : 2) + 1;
end;

procedure clear_window(lane: lane_t; index: 0..QUEUE-1);
begin
  undefine window[lane][index];
end;

procedure push_beat(lane: lane_t; kind: beat_kind_t; column: column_t;
                    tag: tag_t; last: boolean);
var index: 0..QUEUE-1;
begin
  if window_count[lane] = QUEUE then
    error "window path overflow";
  end;
  index := window_count[lane];
  window[lane][index].kind := kind;
  if kind = own then
    window[lane][index].column := column;
  end;
  window[lane][index].tag := tag;
  window[lane][index].last := last;
  window_count[lane] := window_count[lane] + 1;
end;

procedure pop_beat(lane: lane_t);
begin
  for index: 0..QUEUE-2 do
    window[lane][index] := window[lane][index + 1];
  end;
  clear_window(lane, QUEUE - 1);
  window_count[lane] := window_count[lane] - 1;
end;

procedure push_result(lane: lane_t; key: key_t; source: tag_t);
begin
  if result_count[lane] = OUT_DEPTH then
    error "output buffer overflow";
  end;
  result[lane][result_count[lane]].key := key;
  result[lane][result_count[lane]].source := source;
  result_count[lane] := result_count[lane] + 1;
end;

-- lane 0 fills its own left slot and the last lane its own right slot
procedure send_word(target: lane_t; side: side_t; tag: tag_t);
begin
  if !isundefined(pending[target][side]) then
    error "exchange word while one is pending";
  end;
  pending[target][side] := tag;
end;

procedure send_exchange(lane: lane_t);
begin
  if lane = 0 then
    send_word(lane, 0, v_left[lane]);
  else
    send_word(lane - 1, 1, v_left[lane]);
  end;
  if lane = LANES - 1 then
    send_word(lane, 1, v_right[lane]);
  else
    send_word(lane + 1, 0, v_right[lane]);
  end;
end;

procedure send_done(lane: lane_t);
begin
  if done[lane] then
    error "done flag raised twice";
  end;
  done[lane] := true;
  tile_state[lane] := finished;
  undefine tile_next[lane];
end;

procedure reset_frame();
begin
  frame_start := true;
  frame_end := false;
  current := 0;
  next_slot := first_slot(0);
  for lane: lane_t do
    done[lane] := false;
    for column: column_t do
      undefine own_word[lane][column];
    end;
    for side: side_t do
      undefine halo_word[lane][side];
      halo_due[lane][side] := false;
      undefine pending[lane][side];
    end;
    for index: 0..QUEUE-1 do
      clear_window(lane, index);
    end;
    window_count[lane] := 0;
    tile_state[lane] := working;
    tile_tag[lane] := 0;
    tile_next[lane] := first_slot(0);
    undefine v_left[lane];
    undefine v_right[lane];
    for index: 0..OUT_DEPTH-1 do
      undefine result[lane][index];
    end;
    result_count[lane] := 0;
  end;
  credits := OUT_DEPTH;
  last_key := 0;
  beats_out := 0;
end;

startstate "reset"
begin
  reset_frame();
end;

-- read slots, issued to every bank at once
rule "issue slot"
  !frame_end & next_slot <= last_slot(current)
  & (next_slot < 2 | !has_input(current))
  & (!output_slot(current, next_slot) | credits > 0)
  & forall lane: lane_t do window_count[lane] < QUEUE end
==>
var column: column_t;
begin
  frame_start := false;
  if output_slot(current, next_slot) then
    credits := credits - 1;
  end;
  for lane: lane_t do
    if next_slot < 2 then
      if !halo_due[lane][next_slot] then
        error "halo slot read before its exchange write";
      end;
      if halo_word[lane][next_slot] != current - 1 then
        error "halo slot holds the wrong phase";
      end;
      halo_due[lane][next_slot] := false;
      push_beat(lane, next_slot = 0 ? halo_left : halo_right, 0,
                halo_word[lane][next_slot], next_slot = last_slot(current));
    else
      column := next_slot - 2;
      if phase_of(current) != 0 & own_word[lane][column] != current - 1 then
        error "own word holds the wrong phase";
      end;
      own_word[lane][column] := current;
      push_beat(lane, own, column, current, next_slot = last_slot(current));
    end;
  end;
  next_slot := next_slot + 1;
end;

rule "issue slot with input beat"
  !frame_end & next_slot >= 2 & next_slot <= last_slot(current)
  & has_input(current)
  & (!output_slot(current, next_slot) | credits > 0)
  & forall lane: lane_t do window_count[lane] < QUEUE end
==>
var column: column_t;
begin
  frame_start := false;
  column := next_slot - 2;
  if output_slot(current, next_slot) then
    credits := credits - 1;
  end;
  for lane: lane_t do
    if phase_of(current) != 0 & own_word[lane][column] != current - 1 then
      error "own word holds the wrong phase";
    end;
    own_word[lane][column] := current;
    push_beat(lane, own, column, current, next_slot = last_slot(current));
  end;
  next_slot := next_slot + 1;
end;

-- barrier
rule "release"
  !frame_end & next_slot > last_slot(current)
  & forall lane: lane_t do done[lane] end
  & (BROKEN = 1 | forall lane: lane_t do forall side: side_t do
       isundefined(pending[lane][side]) end end)
  & forall lane: lane_t do window_count[lane] < QUEUE end
==>
begin
  for lane: lane_t do
    done[lane] := false;
  end;
  if current = PASSES * PHASES - 1 then
    frame_end := true;
    undefine next_slot;
  else
    current := current + 1;
    next_slot := first_slot(current);
    for lane: lane_t do
      push_beat(lane, release, 0, current, false);
    end;
  end;
end;

-- bank writes; word 120 goes first when both are waiting
ruleset lane: lane_t; side: side_t do
  rule "exchange write"
    !isundefined(pending[lane][side])
    & (side = 0 | isundefined(pending[lane][0]))
  ==>
  begin
    if halo_due[lane][side] then
      error "halo slot overwritten before it was read";
    end;
    halo_word[lane][side] := pending[lane][side];
    halo_due[lane][side] := true;
    undefine pending[lane][side];
  end;
end;

-- tile takes one window beat
ruleset lane: lane_t do
  rule "window beat"
    window_count[lane] > 0
  ==>
  var beat: beat_t;
      tag: tag_t;
      slot: slot_t;
  begin
    beat := window[lane][0];
    pop_beat(lane);
    tag := tile_tag[lane];

    if beat.kind = release then
      if tile_state[lane] != finished then
        error "release while the tile is working";
      end;
      if beat.tag != tag + 1 then
        error "release of the wrong phase";
      end;
      tile_tag[lane] := beat.tag;
      tile_next[lane] := first_slot(beat.tag);
      tile_state[lane] := working;
    else
      if tile_state[lane] != working then
        error "window beat outside a phase";
      end;
      if beat.tag != tag & beat.kind = own then
        error "own beat of the wrong phase";
      end;
      switch beat.kind
        case halo_left:  slot := 0;
        case halo_right: slot := 1;
        case own:        slot := beat.column + 2;
      end;
      if slot != tile_next[lane] then
        error "window beat out of order";
      end;
      if beat.last != (slot = last_slot(tag)) then
        error "last flag on the wrong beat";
      end;

      -- edge outputs use the halo word and the held edge values, both
      -- from the previous phase and so with its pass
      if slot = 0 then
        if beat.tag != tag - 1 | v_left[lane] != tag - 1 then
          error "left edge output from the wrong phase";
        end;
        push_result(lane, output_key(tag, slot), beat.tag);
      elsif slot = 1 then
        if beat.tag != tag - 1 | v_right[lane] != tag - 1 then
          error "right edge output from the wrong phase";
        end;
        push_result(lane, output_key(tag, slot), beat.tag);
      else
        if beat.column = 0 then
          v_left[lane] := tag;
        end;
        if beat.column = COLUMNS - 1 then
          v_right[lane] := tag;
        end;
        if output_slot(tag, slot) then
          push_result(lane, output_key(tag, slot), tag);
        end;
        if BROKEN = 2 & has_exchange(tag) & beat.column = 0 then
          send_exchange(lane);
        end;
      end;

      if beat.last then
        if BROKEN != 2 & has_exchange(tag) then
          send_exchange(lane);
        end;
        send_done(lane);
      else
        tile_next[lane] := slot + 1;
      end;
    end;
  end;
end;

-- output link; out_ready is any interleaving of this rule
rule "output beat"
  forall lane: lane_t do result_count[lane] > 0 end
==>
var key: key_t;
begin
  key := result[0][0].key;
  for lane: lane_t do
    if result[lane][0].key != key | result[lane][0].source != result[0][0].source then
      error "lanes disagree within one output beat";
    end;
  end;
  if key <= last_key then
    error "output beats out of order";
  end;
  last_key := key;
  beats_out := beats_out + 1;
  credits := credits + 1;
  for lane: lane_t do
    for index: 0..OUT_DEPTH-2 do
      result[lane][index] := result[lane][index + 1];
    end;
    undefine result[lane][OUT_DEPTH - 1];
    result_count[lane] := result_count[lane] - 1;
  end;
end;

rule "next frame"
  frame_end & credits = OUT_DEPTH
==>
begin
  if beats_out != 3 * PASSES * H then
    error "wrong output count for the frame";
  end;
  reset_frame();
end;

invariant "credits cover the output buffer"
  forall lane: lane_t do result_count[lane] <= OUT_DEPTH - credits end;

liveness "every frame completes"
  frame_start;
