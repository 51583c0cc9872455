-- Message-level model of the mvb scoreboard and window protocol

const
  WIDTH: 3;           -- CTU columns of every picture
  ROWS: 1;            -- CTU rows of every picture, odd so that the flip matters
  WINDOW: 2;          -- window width in CTU columns (128 blocks in the design)
  RANGE: 0;           -- disparity range in CTU columns
  PICTURES: 6;
  TAGS: 8;
  NEWER: 3;           -- tag a is newer than b when (a - b) mod TAGS lies in 1 .. NEWER
  LANES: 2;
  DEPTH: 1;           -- fetches a lane holds, stage 4 included
  WRITER_WAIT: 4;
  FLIP: true;
  FILL_ENDS_WITH_PICTURE: true;
  FILL_ONCE_PER_ARMING: true;

type
  picture_t: 1 .. PICTURES;
  position_picture_t: 1 .. PICTURES + 1;
  row_t: 0 .. ROWS - 1;
  column_t: 0 .. WIDTH - 1;
  tag_t: 0 .. TAGS - 1;
  set_t: 0 .. 1;
  source_t: 0 .. 1;
  lane_t: scalarset(LANES);
  entry_t: 0 .. DEPTH - 1;
  count_t: 0 .. DEPTH;
  half_t: 0 .. 1;
  slot_column_t: 0 .. WINDOW - 1;
  wait_t: 0 .. WRITER_WAIT;
  distance_t: -2 * ROWS .. 4 * ROWS;

  -- picture is the picture the record belongs to (collocated picture or reference view),
  -- pass the current picture for which it was written
  record_t: record
    valid: boolean;
    picture: picture_t;
    row: row_t;
    column: column_t;
    pass: picture_t;
  end;

  frontier_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
    column: column_t;
  end;

  picture_set_t: record
    armed: boolean;
    filled: boolean;      -- the fill pass for this arming has started
    picture: picture_t;
  end;

  -- row and column of the block read, ctu_column of the requesting CTU
  fetch_t: record
    set: set_t;
    source: source_t;
    row: row_t;
    column: column_t;
    released: boolean;
    picture: picture_t;
    ctu_column: column_t;
  end;

  lane_state_t: record
    count: count_t;
    entries: array [entry_t] of fetch_t;
  end;

  ctu_t: record
    valid: boolean;
    picture: picture_t;
    row: row_t;
    column: column_t;
  end;

var
  -- software
  sets: array [set_t] of picture_set_t;
  next_arm: position_picture_t;
  late_enabled: boolean;

  -- current view position
  position_picture: position_picture_t;
  position_row: row_t;
  position_column: column_t;

  -- windows and scoreboard
  window: array [source_t] of array [half_t] of array [slot_column_t] of record_t;
  frontier: array [source_t] of frontier_t;
  writer_wait: wait_t;      -- lane reads that passed the waiting reference writer

  -- mw_ port
  reference_picture: position_picture_t;
  reference_row: row_t;
  reference_column: column_t;
  beat: ctu_t;
  beat_current: boolean;

  -- write unit
  write_queue: ctu_t;
  spill_count: 0 .. 1;

  -- fill engine
  fill_set: set_t;
  fill_active: boolean;
  fill_row: row_t;
  fill_column: column_t;

  lanes: array [lane_t] of lane_state_t;

-- POC 8, 4, 2, 1, 3 and an intra picture in decoding order. The collocated tag repeats and goes back.
function collocated(picture: picture_t): 0 .. PICTURES;
begin
  switch picture
    case 2: return 1;
    case 3: return 1;
    case 4: return 3;
    case 5: return 2;
    else return 0;
  end;
end;

function set_of(picture: position_picture_t): set_t;
begin
  return (picture - 1) % 2;
end;

function half(set: set_t; row: row_t): half_t;
begin
  if FLIP & set = 1 & ROWS % 2 = 1 then
    return (row + 1) % 2;
  end;
  return row % 2;
end;

function newer(a: tag_t; b: tag_t): boolean;
var
  difference: tag_t;
begin
  difference := (a + TAGS - b) % TAGS;
  return difference >= 1 & difference <= NEWER;
end;

function at_or_after(row_a: row_t; column_a: column_t; row_b: row_t; column_b: column_t): boolean;
begin
  return row_a > row_b | (row_a = row_b & column_a >= column_b);
end;

function mw_ready(): boolean;
begin
  return !write_queue.valid & spill_count = 0;
end;

function last_ctu(row: row_t; column: column_t): boolean;
begin
  return row = ROWS - 1 & column = WIDTH - 1;
end;

-- lead rule of the 128x8 shape, scaled to the model window
function breaks_lead(distance: distance_t; column: column_t; range: 0 .. RANGE): boolean;
begin
  if distance >= 2 then
    return true;
  elsif distance = 1 then
    return column > WINDOW - 1 - range;
  elsif distance = 0 then
    return column > position_column + WINDOW - 1 - range;
  end;
  return false;
end;

-- needed by a fetch that the rules still allow
function needed(source: source_t; old: record_t): boolean;
begin
  if !old.valid | position_picture > PICTURES then
    return false;
  end;

  for lane: lane_t do
    for entry: entry_t do
      if entry < lanes[lane].count then
        if lanes[lane].entries[entry].source = source & lanes[lane].entries[entry].picture = old.pass
           & lanes[lane].entries[entry].row = old.row & lanes[lane].entries[entry].column = old.column then
          return true;
        end;
      end;
    endfor;
  endfor;

  if old.pass > position_picture then
    return true;
  elsif old.pass < position_picture then
    return false;
  elsif source = 1 then
    return old.row > position_row | (old.row = position_row & old.column + RANGE >= position_column);
  end;
  return at_or_after(old.row, old.column, position_row, position_column);
end;

function ready(fetch: fetch_t): boolean;
var
  need: tag_t;
begin
  if !frontier[fetch.source].valid then
    return false;
  end;
  need := sets[fetch.set].picture % TAGS;
  return newer(frontier[fetch.source].tag, need)
    | (frontier[fetch.source].tag = need
       & at_or_after(frontier[fetch.source].row, frontier[fetch.source].column, fetch.row, fetch.column));
end;

procedure move_frontier(source: source_t; tag: tag_t; row: row_t; column: column_t);
begin
  if frontier[source].valid then
    assert newer(tag, frontier[source].tag)
      | (tag = frontier[source].tag & at_or_after(row, column, frontier[source].row, frontier[source].column))
      "frontier moves backward";
  end;
  frontier[source].valid := true;
  frontier[source].tag := tag;
  frontier[source].row := row;
  frontier[source].column := column;
end;

procedure write_slot(source: source_t; set: set_t; picture: picture_t; row: row_t; column: column_t;
                     pass: picture_t);
begin
  alias slot: window[source][half(set, row)][column % WINDOW] do
    assert !needed(source, slot) "slot overwritten while a fetch still needs its block";
    slot.valid := true;
    slot.picture := picture;
    slot.row := row;
    slot.column := column;
    slot.pass := pass;
  endalias;
end;

procedure pop_fetch(lane: lane_t);
begin
  for entry: entry_t do
    if entry + 1 < lanes[lane].count then
      lanes[lane].entries[entry] := lanes[lane].entries[entry + 1];
    end;
  endfor;
  undefine lanes[lane].entries[lanes[lane].count - 1];
  lanes[lane].count := lanes[lane].count - 1;
end;

function ctu_answered(picture: picture_t; row: row_t; column: column_t): boolean;
begin
  for lane: lane_t do
    for entry: entry_t do
      if entry < lanes[lane].count then
        if lanes[lane].entries[entry].picture = picture & lanes[lane].entries[entry].row = row
           & lanes[lane].entries[entry].ctu_column = column then
          return false;
        end;
      end;
    endfor;
  endfor;
  return true;
end;

ruleset late: boolean do
startstate "reset"
begin
  undefine sets;
  for set: set_t do
    sets[set].armed := false;
  endfor;
  next_arm := 1;
  late_enabled := late;

  position_picture := 1;
  position_row := 0;
  position_column := 0;

  undefine window;
  for source: source_t do
    for h: half_t do
      for c: slot_column_t do
        window[source][h][c].valid := false;
      endfor;
    endfor;
    undefine frontier[source];
    frontier[source].valid := false;
  endfor;

  reference_picture := 1;
  reference_row := 0;
  reference_column := 0;
  undefine beat;
  beat.valid := false;
  undefine beat_current;

  undefine write_queue;
  write_queue.valid := false;
  spill_count := 0;
  writer_wait := 0;

  fill_set := 0;
  fill_active := false;
  undefine fill_row;
  undefine fill_column;

  undefine lanes;
  for lane: lane_t do
    lanes[lane].count := 0;
  endfor;
end;
endruleset;

-- software

rule "arm the next set"
  next_arm <= PICTURES & !sets[set_of(next_arm)].armed
==>
begin
  sets[set_of(next_arm)].armed := true;
  sets[set_of(next_arm)].filled := false;
  sets[set_of(next_arm)].picture := next_arm;
  next_arm := next_arm + 1;
end;

-- decoder: fetches of the position CTU, or of the next picture's first CTU

function fetch_picture(ahead: boolean): position_picture_t;
begin
  if ahead then
    return position_picture + 1;
  end;
  return position_picture;
end;

function may_issue(lane: lane_t; ahead: boolean; source: source_t; offset: -1 .. 1): boolean;
var
  picture: position_picture_t;
  column: -1 .. WIDTH;
begin
  if lanes[lane].count = DEPTH | position_picture > PICTURES then
    return false;
  end;
  if ahead & (position_picture = PICTURES | !last_ctu(position_row, position_column)) then
    return false;
  elsif !ahead & beat.valid & beat_current then
    return false;
  end;

  picture := fetch_picture(ahead);
  if ahead then
    column := offset;
  else
    column := position_column + offset;
  end;
  return sets[set_of(picture)].armed & sets[set_of(picture)].picture = picture & collocated(picture) != 0
    & column >= 0 & column < WIDTH
    & ((source = 0 & offset >= 0) | (source = 1 & offset >= -RANGE & offset <= RANGE));
end;

ruleset lane: lane_t; ahead: boolean; source: source_t; offset: -1 .. 1 do
  rule "issue fetch"
    may_issue(lane, ahead, source, offset)
  ==>
  begin
    alias fetch: lanes[lane].entries[lanes[lane].count] do
      fetch.picture := fetch_picture(ahead);
      fetch.set := set_of(fetch.picture);
      fetch.source := source;
      if ahead then
        fetch.row := 0;
        fetch.ctu_column := 0;
      else
        fetch.row := position_row;
        fetch.ctu_column := position_column;
      end;
      fetch.column := fetch.ctu_column + offset;
      fetch.released := false;
    endalias;
    lanes[lane].count := lanes[lane].count + 1;
  end;
endruleset;

-- lanes

ruleset lane: lane_t do
  rule "scoreboard releases"
    lanes[lane].count > 0 & !lanes[lane].entries[0].released & ready(lanes[lane].entries[0])
  ==>
  begin
    lanes[lane].entries[0].released := true;
  end;

  rule "answered late"
    late_enabled & lanes[lane].count > 0 & !lanes[lane].entries[0].released
  ==>
  begin
    pop_fetch(lane);
  end;

  rule "read and answer"
    lanes[lane].count > 0 & lanes[lane].entries[0].released
    & !(lanes[lane].entries[0].source = 1 & write_queue.valid & writer_wait = WRITER_WAIT)
  ==>
  var
    expect_tag: tag_t;
    expect_picture: picture_t;
  begin
    alias fetch: lanes[lane].entries[0] do
      if fetch.source = 1 & write_queue.valid then
        writer_wait := writer_wait + 1;
      end;

      if fetch.source = 0 then
        expect_tag := collocated(sets[fetch.set].picture) % TAGS;
        expect_picture := collocated(fetch.picture);
      else
        expect_tag := sets[fetch.set].picture % TAGS;
        expect_picture := fetch.picture;
      end;

      alias slot: window[fetch.source][half(fetch.set, fetch.row)][fetch.column % WINDOW] do
        assert slot.valid & slot.picture % TAGS = expect_tag
          & slot.row / 2 = fetch.row / 2 & slot.column / WINDOW = fetch.column / WINDOW
          "released fetch answered absent";
        assert slot.picture = expect_picture & slot.row = fetch.row & slot.column = fetch.column
          "released fetch read another block";
      endalias;
    endalias;
    pop_fetch(lane);
  end;
endruleset;

-- mw_ port

-- A beat is taken in the step that presents it unless mw_ready is low, and is held until then.
procedure take_beat();
begin
  if beat_current then
    spill_count := 1;
    if last_ctu(position_row, position_column) then
      sets[set_of(position_picture)].armed := false;

      -- A pass that has not finished when the current view leaves its picture is of no further use. It is
      -- ended here, because its set may be armed again at once for the picture after next.
      if FILL_ENDS_WITH_PICTURE & fill_set = set_of(position_picture) then
        fill_active := false;
        undefine fill_row;
        undefine fill_column;
        fill_set := 1 - fill_set;
      end;

      position_picture := position_picture + 1;
      position_row := 0;
      position_column := 0;
    elsif position_column = WIDTH - 1 then
      position_row := position_row + 1;
      position_column := 0;
    else
      position_column := position_column + 1;
    end;
  else
    write_queue := beat;
  end;
  undefine beat;
  beat.valid := false;
  undefine beat_current;
end;

rule "mw_ takes held beat"
  beat.valid & mw_ready()
==>
begin
  take_beat();
end;

-- decoder: beats at mw_

-- The reference view finishes a picture before the current view starts the next one.
rule "current view beat"
  !beat.valid & position_picture <= PICTURES & reference_picture >= position_picture
  & sets[set_of(position_picture)].armed & sets[set_of(position_picture)].picture = position_picture
  & ctu_answered(position_picture, position_row, position_column)
==>
begin
  beat.valid := true;
  beat_current := true;
  beat.picture := position_picture;
  beat.row := position_row;
  beat.column := position_column;
  if mw_ready() then
    take_beat();
  end;
end;

function reference_may_send(): boolean;
var
  distance: distance_t;
begin
  if reference_picture > PICTURES then
    return false;
  elsif position_picture > PICTURES | reference_picture < position_picture then
    return true;
  elsif reference_picture >= position_picture + 2 then
    return false;
  end;
  distance := (reference_picture - position_picture) * ROWS + reference_row - position_row;
  return !breaks_lead(distance, reference_column, RANGE);
end;

rule "reference view beat"
  !beat.valid & reference_may_send()
==>
begin
  beat.valid := true;
  beat_current := false;
  beat.picture := reference_picture;
  beat.row := reference_row;
  beat.column := reference_column;

  if last_ctu(reference_row, reference_column) then
    reference_picture := reference_picture + 1;
    reference_row := 0;
    reference_column := 0;
  elsif reference_column = WIDTH - 1 then
    reference_row := reference_row + 1;
    reference_column := 0;
  else
    reference_column := reference_column + 1;
  end;
  if mw_ready() then
    take_beat();
  end;
end;

-- write unit

rule "spill to hub"
  spill_count > 0
==>
begin
  spill_count := 0;
end;

rule "reference write"
  write_queue.valid
==>
begin
  write_slot(1, set_of(write_queue.picture), write_queue.picture, write_queue.row, write_queue.column,
             write_queue.picture);
  move_frontier(1, write_queue.picture % TAGS, write_queue.row, write_queue.column);
  writer_wait := 0;
  undefine write_queue;
  write_queue.valid := false;
end;

-- fill engine

rule "fill pass starts"
  !fill_active & sets[fill_set].armed & !(FILL_ONCE_PER_ARMING & sets[fill_set].filled)
==>
begin
  sets[fill_set].filled := true;
  if collocated(sets[fill_set].picture) = 0 then
    fill_set := 1 - fill_set;
  else
    fill_active := true;
    fill_row := 0;
    fill_column := 0;
  end;
end;

-- The fill engine counts rows across the picture boundary from the set alone.
function fill_may_read(): boolean;
var
  distance: distance_t;
begin
  if !fill_active | spill_count > 0 then
    return false;
  elsif position_picture > PICTURES then
    return true;
  elsif fill_set != set_of(position_picture) then
    distance := ROWS + fill_row - position_row;
  else
    distance := fill_row - position_row;
  end;
  return !breaks_lead(distance, fill_column, 0);
end;

-- The hub read and the window write of one CTU are one step.
rule "fill writes CTU"
  fill_may_read()
==>
begin
  write_slot(0, fill_set, collocated(sets[fill_set].picture), fill_row, fill_column, sets[fill_set].picture);
  move_frontier(0, sets[fill_set].picture % TAGS, fill_row, fill_column);

  if last_ctu(fill_row, fill_column) then
    fill_active := false;
    fill_set := 1 - fill_set;
    undefine fill_row;
    undefine fill_column;
  elsif fill_column = WIDTH - 1 then
    fill_row := fill_row + 1;
    fill_column := 0;
  else
    fill_column := fill_column + 1;
  end;
end;

-- deadlock freedom

-- The spill and reference write rules read no lane state, so mw_ready never waits for a fetch and needs no
-- property of its own.

liveness "every held fetch leaves and the current view finishes"
  position_picture > PICTURES & forall lane: lane_t do lanes[lane].count = 0 endforall;

-- reachability of the cases of interest

cover "fetch of the next picture released before the last CTU is written"
  exists lane: lane_t do
    lanes[lane].count > 0 & lanes[lane].entries[0].released & lanes[lane].entries[0].picture > position_picture
  endexists;

cover "writer waited four lane reads"
  writer_wait = WRITER_WAIT;

cover "reference view one CTU row ahead across the picture boundary"
  position_picture <= PICTURES & window[1][half(set_of(position_picture + 1), 0)][0].valid
  & window[1][half(set_of(position_picture + 1), 0)][0].picture = position_picture + 1;

cover "collocated picture read by a second current picture"
  exists lane: lane_t do
    lanes[lane].count > 0 & lanes[lane].entries[0].released & lanes[lane].entries[0].source = 0
    & lanes[lane].entries[0].picture = 3
  endexists;
