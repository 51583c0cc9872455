-- Cycle model of one fetch lane, the reference writer and the scoreboard of one source

const
  BLOCKS: 4;            -- records per picture, two CTUs of two records
  TAGS: 4;
  NEWER: 1;             -- tag a is newer than b when (a - b) mod TAGS is 1
  QUEUE: 2;             -- write queue entries
  WRITER_WAIT: 4;
  SEQUENCE: 4;          -- response order check
  FRONTIER_AT_PORT: false;

type
  tag_t: 0 .. TAGS - 1;
  block_t: 0 .. BLOCKS - 1;
  ctu_t: 0 .. BLOCKS / 2 - 1;
  address_t: 0 .. 1;
  entry_t: 0 .. QUEUE - 1;
  count_t: 0 .. QUEUE;
  wait_t: 0 .. WRITER_WAIT;
  sequence_t: 0 .. SEQUENCE - 1;

  -- tag and block of the picture record held or carried
  record_t: record
    valid: boolean;
    tag: tag_t;
    block: block_t;
  end;

  fetch_t: record
    valid: boolean;
    tag: tag_t;
    block: block_t;
    sequence: sequence_t;
  end;

var
  -- window slots, bank = block and address = tag[0]
  slots: array [block_t] of array [address_t] of record_t;

  -- scoreboard
  frontier_valid: boolean;
  frontier_tag: tag_t;
  frontier_ctu: ctu_t;

  -- mw_ port and write queue
  beat_valid: boolean;
  next_tag: tag_t;
  next_block: block_t;
  queue_count: count_t;
  queue: array [entry_t] of record_t;
  writer_wait: wait_t;
  write_command: record_t;

  -- lane
  lane_tag: tag_t;
  issue_sequence: sequence_t;
  stage4: fetch_t;
  read_command: fetch_t;
  response: fetch_t;
  response_sequence: sequence_t;

function newer(a: tag_t; b: tag_t): boolean;
begin
  return (a + TAGS - b) % TAGS >= 1 & (a + TAGS - b) % TAGS <= NEWER;
end;

function last_of_ctu(block: block_t): boolean;
begin
  return block % 2 = 1;
end;

function ready(fetch: fetch_t): boolean;
begin
  return frontier_valid
    & (newer(frontier_tag, fetch.tag) | (frontier_tag = fetch.tag & frontier_ctu >= fetch.block / 2));
end;

procedure move_frontier(tag: tag_t; ctu: ctu_t);
begin
  if frontier_valid then
    assert newer(tag, frontier_tag) | (tag = frontier_tag & ctu >= frontier_ctu) "frontier moves backward";
  end;
  frontier_valid := true;
  frontier_tag := tag;
  frontier_ctu := ctu;
end;

-- A record of picture t replaces one of t - 2, so no fetch of t - 2 may still be in the lane.
function writer_may_send(): boolean;
begin
  return next_tag != (lane_tag + 2) % TAGS
    & !(stage4.valid & stage4.tag = (next_tag + 2) % TAGS)
    & !(read_command.valid & read_command.tag = (next_tag + 2) % TAGS);
end;

startstate "reset"
begin
  undefine slots;
  for bank: block_t do
    for address: address_t do
      slots[bank][address].valid := false;
    endfor;
  endfor;

  frontier_valid := false;
  undefine frontier_tag;
  undefine frontier_ctu;

  beat_valid := false;
  next_tag := 0;
  next_block := 0;
  queue_count := 0;
  undefine queue;
  writer_wait := 0;
  undefine write_command;
  write_command.valid := false;

  lane_tag := 0;
  issue_sequence := 0;
  undefine stage4;
  stage4.valid := false;
  undefine read_command;
  read_command.valid := false;
  undefine response;
  response.valid := false;
  response_sequence := 0;
end;

-- One rule is one clock edge. request = BLOCKS means no request in the cycle.
ruleset present: boolean; request: 0 .. BLOCKS; advance: boolean do
  rule "clock"
    (!advance | lane_tag != (next_tag + 1) % TAGS)
  ==>
  var
    lane_wants: boolean;
    writer_wants: boolean;
    lane_grant: boolean;
    writer_grant: boolean;
    stage4_leaves: boolean;
    taken: boolean;
  begin
    -- arbitration
    lane_wants := stage4.valid & ready(stage4);
    writer_wants := queue_count > 0;
    if lane_wants & writer_wants & stage4.block = queue[0].block then
      writer_grant := writer_wait = WRITER_WAIT;
      lane_grant := !writer_grant;
    else
      lane_grant := lane_wants;
      writer_grant := writer_wants;
    end;
    stage4_leaves := lane_grant;
    taken := beat_valid & queue_count < QUEUE;

    -- response register
    if response.valid then
      assert response.sequence = response_sequence "response out of request order";
      response_sequence := (response_sequence + 1) % SEQUENCE;
    end;
    undefine response;
    response.valid := false;

    -- SRAM edge, read before write as the macro returns the old word
    if read_command.valid then
      alias slot: slots[read_command.block][read_command.tag % 2] do
        assert slot.valid & slot.tag = read_command.tag & slot.block = read_command.block
          "released fetch read its slot before the write landed";
      endalias;
      response := read_command;
    end;
    if write_command.valid then
      slots[write_command.block][write_command.tag % 2] := write_command;
      if !FRONTIER_AT_PORT & last_of_ctu(write_command.block) then
        move_frontier(write_command.tag, write_command.block / 2);
      end;
    end;

    -- command registers
    if lane_grant then
      read_command := stage4;
    else
      undefine read_command;
      read_command.valid := false;
    end;
    if writer_grant then
      write_command := queue[0];
      for entry: entry_t do
        if entry + 1 < queue_count then
          queue[entry] := queue[entry + 1];
        end;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      writer_wait := 0;
    else
      undefine write_command;
      write_command.valid := false;
      if writer_wants then
        writer_wait := writer_wait + 1;
      end;
    end;

    -- stage 4 holds its fetch and the request behind it
    if stage4_leaves then
      undefine stage4;
      stage4.valid := false;
    end;
    if request < BLOCKS & !stage4.valid then
      stage4.valid := true;
      stage4.tag := lane_tag;
      stage4.block := request;
      stage4.sequence := issue_sequence;
      issue_sequence := (issue_sequence + 1) % SEQUENCE;
    end;
    if advance then
      lane_tag := (lane_tag + 1) % TAGS;
    end;

    -- mw_ port
    if taken then
      queue[queue_count].valid := true;
      queue[queue_count].tag := next_tag;
      queue[queue_count].block := next_block;
      queue_count := queue_count + 1;
      if FRONTIER_AT_PORT & last_of_ctu(next_block) then
        move_frontier(next_tag, next_block / 2);
      end;
      if next_block = BLOCKS - 1 then
        next_tag := (next_tag + 1) % TAGS;
        next_block := 0;
      else
        next_block := next_block + 1;
      end;
    end;
    if taken | !beat_valid then
      beat_valid := present & writer_may_send();
    end;
  end;
endruleset;

-- The frontier never runs ahead of the SRAM, as long as the CTU's records are still in the window.
invariant "frontier behind the SRAM"
  frontier_valid ->
    forall block: block_t do
      block / 2 <= frontier_ctu ->
        (slots[block][frontier_tag % 2].valid & slots[block][frontier_tag % 2].tag = frontier_tag)
    endforall;

liveness "stage 4 empties"
  !stage4.valid;

cover "writer won outright after four cycles"
  writer_wait = WRITER_WAIT;

cover "fetch of the older picture read after the frontier changed picture"
  read_command.valid & frontier_valid & newer(frontier_tag, read_command.tag);

cover "lane held by a writer that waited four cycles"
  stage4.valid & ready(stage4) & queue_count > 0 & queue[0].block = stage4.block & writer_wait = WRITER_WAIT;
