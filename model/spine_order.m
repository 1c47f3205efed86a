-- Spine message order of Froghopper-JTX
--
-- Two streams pass through the spine: stream 0, which also carries one
-- config message, and stream 1, which stands for streams 1 to 3. Each stream
-- has its ingress port, an ingress span with credits, a station with its
-- record FIFO, parity demux and turn-taking merge, two lanes, an east span
-- with credits and an egress FIFO. Every step is one rule, so the steps
-- interleave in any order and every wire and lane can take any time. A
-- record reaches the far FIFO in the step that sends it, which can only fill
-- the FIFO sooner, and its credit comes back in a step of its own.
--
-- A lane is reduced to its record input, its descriptor entry (two halves)
-- and the text it holds for the merge, one text unit per data record. A data
-- record looks up the entry, and its text unit carries the version it saw
-- (0 before the config message, 1 after). The checks at egress compare these
-- versions and the message and record numbers with the order in which the
-- source offered them.
--
-- Station 0 takes its config records in band from its own FIFO and gives
-- each to both its lanes before it pops it. The west edge copies every
-- config record onto the broadcast span to station 1, which holds one pair
-- and inserts it into both its lanes at a message boundary of stream 1. No
-- record of stream 1 passes the station from the moment the pair can go in
-- until both lanes have both halves. Port 0 takes nothing, data included,
-- while station 1 has no room for another config record.
--
-- Sizes: two data messages a stream, one record each on stream 0 and one or
-- two on stream 1, one config message writing one entry, a record FIFO of 2,
-- a config buffer of 2 (one pair), a lane record input of 1, one text unit
-- held per lane and an egress FIFO of 1. The traffic ends, so a state from
-- which no rule can fire must have delivered everything.
--
-- Left out: cycle timing, skid buffers (a port is one head register),
-- reset, payloads and tuser, streams 2 and 3, a second config message and a
-- second entry, and config records on stream 1.
--
-- FAULT plants one protocol error, so that each check is seen to fail:
--   1  merge changes lanes after every record, not at tlast
--   2  station 1 inserts a pair without waiting for a message boundary
--   3  station 1 inserts each half as soon as it arrives
--   4  station 0 gives an in-band config record only to the lane of the next message
--   5  station 1 resumes its demux once the next message's lane has the pair,
--      while the other lane may still be waiting for it
--   6  station returns an ingress credit when a record enters its FIFO
--   7  source offers its records in one packet order across both streams

const
  FAULT: 0;
  MESSAGES: 2;
  ENTRIES: 1;
  STREAM0_LENGTH: 1;
  STATION_DEPTH: 2;
  CONFIG_DEPTH: 2;
  LANE_DEPTH: 1;
  TEXT_DEPTH: 1;
  EGRESS_DEPTH: 1;
  QUEUE_MAX: 2;

type
  stream_t: 0..1;
  side_t: 0..1;
  lane_t: 0..3;
  message_t: 0..MESSAGES - 1;
  message_count_t: 0..MESSAGES;
  position_t: 0..1;
  entry_t: 0..ENTRIES - 1;
  half_t: 0..1;
  version_t: 0..1;
  config_count_t: 0..2 * ENTRIES;
  slot_t: 0..QUEUE_MAX - 1;
  fill_t: 0..QUEUE_MAX;
  credit_t: 0..QUEUE_MAX + 1;
  kind_t: enum { DATA, CONFIG };

  record_t: record
    kind: kind_t;
    message: message_t;
    position: position_t;
    last: boolean;
    entry: entry_t;
    half: half_t;
  end;

  text_t: record
    message: message_t;
    position: position_t;
    last: boolean;
    version: array [entry_t] of version_t;
  end;

  record_queue_t: record
    count: fill_t;
    slot: array [slot_t] of record_t;
  end;

  text_queue_t: record
    count: fill_t;
    slot: array [slot_t] of text_t;
  end;

  insert_phase_t: enum { IDLE, INSERT };

var
  -- source and port head registers
  pending: array [stream_t] of record_t;
  pending_valid: array [stream_t] of boolean;
  started: array [stream_t] of message_count_t;
  remaining: array [stream_t] of 0..1;
  config_offered: config_count_t;
  config_place: message_count_t;

  -- ingress spans
  ingress_credit: array [stream_t] of credit_t;
  ingress_return: array [stream_t] of credit_t;

  -- broadcast span to station 1
  broadcast_credit: credit_t;
  broadcast_return: credit_t;

  -- stations
  station_fifo: array [stream_t] of record_queue_t;
  parity: array [stream_t] of side_t;
  inside: array [stream_t] of boolean;
  turn: array [stream_t] of side_t;
  held: record_queue_t;
  phase: insert_phase_t;
  given: array [side_t] of 0..2;
  first_side: side_t;
  band_given: array [side_t] of boolean;

  -- lanes
  lane_input: array [lane_t] of record_queue_t;
  descriptor: array [lane_t] of array [entry_t] of array [half_t] of version_t;
  lane_text: array [lane_t] of text_queue_t;

  -- east spans and egress FIFOs
  east_credit: array [stream_t] of credit_t;
  east_return: array [stream_t] of credit_t;
  egress_fifo: array [stream_t] of text_queue_t;

  -- egress checker
  delivered: array [stream_t] of message_count_t;
  expected_position: array [stream_t] of position_t;
  message_version: array [stream_t] of array [entry_t] of version_t;
  newest: array [stream_t] of array [entry_t] of version_t;

-- queues

procedure push_record(var queue: record_queue_t; item: record_t; depth: fill_t);
begin
  assert "record arrived at a full queue" queue.count < depth;
  queue.slot[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_record(var queue: record_queue_t);
begin
  for i: slot_t do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure push_text(var queue: text_queue_t; item: text_t; depth: fill_t);
begin
  assert "text arrived at a full queue" queue.count < depth;
  queue.slot[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure pop_text(var queue: text_queue_t);
begin
  for i: slot_t do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

function lane_of(s: stream_t; side: side_t): lane_t;
begin
  return 2 * s + side;
end;

-- station 1 config pair

function pair_ready(): boolean;
begin
  if FAULT = 3 then
    return held.count >= 1;
  end;
  return held.count = 2;
end;

function demux_blocked(s: stream_t): boolean;
begin
  if s = 0 then
    return false;
  end;
  if phase = INSERT then
    if FAULT = 5 then
      return given[first_side] < held.count | given[parity[1]] = 1;
    end;
    return given[0] < held.count | given[1] < held.count;
  end;
  if !pair_ready() | (given[0] = held.count & given[1] = held.count) then
    return false;
  end;
  return FAULT = 2 | !inside[1];
end;

-- broadcast to station 1

procedure deliver_config(item: record_t);
begin
  if item.half = 1 then
    assert "half 1 arrived without its half 0"
      held.count = 1 & held.slot[0].entry = item.entry & held.slot[0].half = 0;
  else
    assert "half 0 arrived over a held pair" held.count = 0;
  end;
  push_record(held, item, CONFIG_DEPTH);
end;

-- source

ruleset s: stream_t; length: 1..2 do
  rule "source starts a message"
    (s = 1 | length <= STREAM0_LENGTH) &
    !pending_valid[s] &
    (FAULT != 7 | !pending_valid[1 - s]) &
    remaining[s] = 0 &
    started[s] < MESSAGES &
    (s = 1 | config_offered = 0 | config_offered = 2 * ENTRIES)
  ==>
  begin
    pending[s].kind := DATA;
    pending[s].message := started[s];
    pending[s].position := 0;
    pending[s].last := length = 1;
    pending_valid[s] := true;
    remaining[s] := length - 1;
    started[s] := started[s] + 1;
  end;
end;

ruleset s: stream_t do
  rule "source continues a message"
    !pending_valid[s] &
    (FAULT != 7 | !pending_valid[1 - s]) &
    remaining[s] = 1
  ==>
  begin
    pending[s].kind := DATA;
    pending[s].message := started[s] - 1;
    pending[s].position := 1;
    pending[s].last := true;
    pending_valid[s] := true;
    remaining[s] := 0;
  end;
end;

rule "source offers a config record"
  !pending_valid[0] &
  (FAULT != 7 | !pending_valid[1]) &
  remaining[0] = 0 &
  config_offered < 2 * ENTRIES
==>
begin
  if config_offered = 0 then
    config_place := started[0];
  end;
  pending[0].kind := CONFIG;
  pending[0].entry := config_offered / 2;
  pending[0].half := config_offered % 2;
  pending_valid[0] := true;
  config_offered := config_offered + 1;
end;

-- ingress ports

ruleset s: stream_t do
  rule "port sends its head record"
    pending_valid[s] &
    ingress_credit[s] > 0 &
    (s = 1 | broadcast_credit > 0)
  ==>
  begin
    push_record(station_fifo[s], pending[s], STATION_DEPTH);
    ingress_credit[s] := ingress_credit[s] - 1;
    if FAULT = 6 then
      ingress_return[s] := ingress_return[s] + 1;
    end;
    if pending[s].kind = CONFIG then
      deliver_config(pending[s]);
      broadcast_credit := broadcast_credit - 1;
    end;
    undefine pending[s];
    pending_valid[s] := false;
  end;

  rule "ingress credit returns"
    ingress_return[s] > 0
  ==>
  begin
    ingress_return[s] := ingress_return[s] - 1;
    ingress_credit[s] := ingress_credit[s] + 1;
  end;
end;

rule "broadcast credit returns"
  broadcast_return > 0
==>
begin
  broadcast_return := broadcast_return - 1;
  broadcast_credit := broadcast_credit + 1;
end;

-- station demux

ruleset s: stream_t do
  rule "station sends a data record to its lane"
    station_fifo[s].count > 0 &
    station_fifo[s].slot[0].kind = DATA &
    !demux_blocked(s) &
    lane_input[lane_of(s, parity[s])].count < LANE_DEPTH
  ==>
  var
    item: record_t;
  begin
    item := station_fifo[s].slot[0];
    assert "record does not fit the message in progress"
      inside[s] = (item.position = 1);
    push_record(lane_input[lane_of(s, parity[s])], item, LANE_DEPTH);
    pop_record(station_fifo[s]);
    if FAULT != 6 then
      ingress_return[s] := ingress_return[s] + 1;
    end;
    inside[s] := !item.last;
    if item.last then
      parity[s] := 1 - parity[s];
    end;
  end;
end;

-- station 0 in-band config

ruleset side: side_t do
  rule "station 0 gives a config record to a lane"
    station_fifo[0].count > 0 &
    station_fifo[0].slot[0].kind = CONFIG &
    !band_given[side] &
    (FAULT != 4 | side = parity[0]) &
    lane_input[lane_of(0, side)].count < LANE_DEPTH
  ==>
  begin
    assert "config record inside a message" !inside[0];
    push_record(lane_input[lane_of(0, side)], station_fifo[0].slot[0], LANE_DEPTH);
    band_given[side] := true;
  end;
end;

rule "station 0 pops a config record"
  station_fifo[0].count > 0 &
  station_fifo[0].slot[0].kind = CONFIG &
  (band_given[parity[0]] & (band_given[1 - parity[0]] | FAULT = 4))
==>
begin
  pop_record(station_fifo[0]);
  ingress_return[0] := ingress_return[0] + 1;
  band_given[0] := false;
  band_given[1] := false;
end;

-- station 1 config insertion

rule "station 1 starts inserting a pair"
  phase = IDLE &
  pair_ready() &
  (FAULT = 2 | !inside[1]) &
  (given[0] < held.count | given[1] < held.count)
==>
begin
  phase := INSERT;
  if FAULT = 5 then
    first_side := parity[1];
  end;
end;

ruleset side: side_t do
  rule "station 1 inserts a half into a lane"
    phase = INSERT &
    given[side] < held.count &
    lane_input[lane_of(1, side)].count < LANE_DEPTH
  ==>
  begin
    push_record(lane_input[lane_of(1, side)], held.slot[given[side]], LANE_DEPTH);
    given[side] := given[side] + 1;
  end;
end;

rule "station 1 pauses between halves"
  FAULT = 3 &
  phase = INSERT &
  held.count = 1 &
  given[0] = 1 & given[1] = 1
==>
begin
  phase := IDLE;
end;

rule "station 1 frees the pair"
  held.count = 2 &
  given[0] = 2 & given[1] = 2
==>
begin
  pop_record(held);
  pop_record(held);
  given[0] := 0;
  given[1] := 0;
  phase := IDLE;
  undefine first_side;
  broadcast_return := broadcast_return + 2;
end;

-- lanes

ruleset lane: lane_t do
  rule "lane takes a record"
    lane_input[lane].count > 0 &
    (lane_input[lane].slot[0].kind = CONFIG | lane_text[lane].count < TEXT_DEPTH)
  ==>
  var
    item: record_t;
    text: text_t;
  begin
    item := lane_input[lane].slot[0];
    if item.kind = CONFIG then
      assert "entry half written twice" descriptor[lane][item.entry][item.half] = 0;
      if item.half = 1 then
        assert "half 1 written before half 0" descriptor[lane][item.entry][0] = 1;
      end;
      descriptor[lane][item.entry][item.half] := 1;
    else
      for e: entry_t do
        assert "record saw half of a new entry"
          descriptor[lane][e][0] = descriptor[lane][e][1];
        text.version[e] := descriptor[lane][e][0];
      end;
      text.message := item.message;
      text.position := item.position;
      text.last := item.last;
      push_text(lane_text[lane], text, TEXT_DEPTH);
    end;
    pop_record(lane_input[lane]);
  end;
end;

-- station merge

ruleset s: stream_t do
  rule "merge sends text of the lane whose turn it is"
    lane_text[lane_of(s, turn[s])].count > 0 &
    east_credit[s] > 0
  ==>
  var
    item: text_t;
  begin
    item := lane_text[lane_of(s, turn[s])].slot[0];
    push_text(egress_fifo[s], item, EGRESS_DEPTH);
    east_credit[s] := east_credit[s] - 1;
    pop_text(lane_text[lane_of(s, turn[s])]);
    if item.last | FAULT = 1 then
      turn[s] := 1 - turn[s];
    end;
  end;

  rule "east credit returns"
    east_return[s] > 0
  ==>
  begin
    east_return[s] := east_return[s] - 1;
    east_credit[s] := east_credit[s] + 1;
  end;

  -- egress and its checks

  rule "egress takes a beat"
    egress_fifo[s].count > 0
  ==>
  var
    item: text_t;
  begin
    item := egress_fifo[s].slot[0];
    assert "message out of order" item.message = delivered[s];
    assert "record out of order" item.position = expected_position[s];
    for e: entry_t do
      if item.position = 0 then
        message_version[s][e] := item.version[e];
      else
        assert "message saw two versions of an entry"
          item.version[e] = message_version[s][e];
      end;
      if s = 0 then
        if config_offered = 0 then
          assert "stream 0 message before the config message saw the new entry"
            item.version[e] = 0;
        elsif item.message >= config_place then
          assert "stream 0 message after the config message saw the old entry"
            item.version[e] = 1;
        else
          assert "stream 0 message before the config message saw the new entry"
            item.version[e] = 0;
        end;
      end;
      assert "stream went back to the old entry" item.version[e] >= newest[s][e];
      newest[s][e] := item.version[e];
    end;
    if item.last then
      delivered[s] := delivered[s] + 1;
      expected_position[s] := 0;
      undefine message_version[s];
    else
      expected_position[s] := 1;
    end;
    pop_text(egress_fifo[s]);
    east_return[s] := east_return[s] + 1;
  end;
end;

-- end of traffic

function finished(): boolean;
begin
  return
    delivered[0] = MESSAGES & delivered[1] = MESSAGES &
    forall lane: lane_t do
      forall e: entry_t do
        descriptor[lane][e][0] = 1 & descriptor[lane][e][1] = 1
      end
    end;
end;

startstate
begin
  for s: stream_t do
    undefine pending[s];
    pending_valid[s] := false;
    started[s] := 0;
    remaining[s] := 0;
    ingress_credit[s] := STATION_DEPTH;
    ingress_return[s] := 0;
    station_fifo[s].count := 0;
    undefine station_fifo[s].slot;
    parity[s] := 0;
    inside[s] := false;
    turn[s] := 0;
    east_credit[s] := EGRESS_DEPTH;
    east_return[s] := 0;
    egress_fifo[s].count := 0;
    undefine egress_fifo[s].slot;
    delivered[s] := 0;
    expected_position[s] := 0;
    undefine message_version[s];
    for e: entry_t do
      newest[s][e] := 0;
    end;
  end;
  config_offered := 0;
  undefine config_place;
  broadcast_credit := CONFIG_DEPTH;
  broadcast_return := 0;
  held.count := 0;
  undefine held.slot;
  phase := IDLE;
  undefine first_side;
  for side: side_t do
    given[side] := 0;
    band_given[side] := false;
  end;
  for lane: lane_t do
    lane_input[lane].count := 0;
    undefine lane_input[lane].slot;
    lane_text[lane].count := 0;
    undefine lane_text[lane].slot;
    for e: entry_t do
      for h: half_t do
        descriptor[lane][e][h] := 0;
      end;
    end;
  end;
end;

-- properties

invariant "ingress span credits above FIFO depth"
  forall s: stream_t do
    ingress_credit[s] + station_fifo[s].count + ingress_return[s]
      = STATION_DEPTH
  end;

invariant "broadcast credits above config buffer depth"
  broadcast_credit + held.count + broadcast_return = CONFIG_DEPTH;

invariant "east span credits above egress FIFO depth"
  forall s: stream_t do
    east_credit[s] + egress_fifo[s].count + east_return[s]
      = EGRESS_DEPTH
  end;

rule "all traffic delivered"
  finished()
==>
begin
end;

cover "all traffic delivered" finished();
