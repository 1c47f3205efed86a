-- Lane text ring of Froghopper-JTX, cycle by cycle
--
-- The ring holds text in blocks of two words. Every block is written whole,
-- once a lap, by the packer's send, and read whole, once, as one text beat.
-- A message end or an age cut closes its block, and the next text starts on
-- the next block. One rule is one clock edge: it takes the token piece
-- offered to the packer and text_ready as inputs, computes every next
-- register value from the present ones and loads them together.
--
-- The units are the packer (held bytes, end queue, row ages, room and cut
-- credits), the scatter slot of each bank pair and its cut register, the
-- banks with their write and read turns and the commit pointer, and the
-- egress (cut queue, read issue, read in flight, hold queue and output
-- register). Bytes carry no values. A bank block holds the number of the
-- ring block it was written for (with the lap bit) and its byte count, and
-- the reader compares both with what it expects.
--
-- Sizes are scaled down with the lane's rules kept: 4-byte blocks (32 in the
-- lane), pieces of up to 8 bytes (64), a ring of 4 blocks (512) with one lap
-- bit, and 2 cut queue entries (8). The room margin (2 blocks), the packer's
-- end queue (2), the hold queue (3) and AGE_LIMIT (4) are the lane's.
--
-- The run never ends, so progress is checked by a count of cycles in which
-- text waits, no beat is offered and no unit moves. More than AGE_LIMIT - 1
-- such cycles in a row is an error.
--
-- Left out: byte values, tuser, reset and the front of the lane. The pieces
-- and text_ready are free inputs, with at most 3 message ends in flight. With BACKPRESSURE false text_ready is high
-- in every cycle and pieces take any size. With BACKPRESSURE true text_ready
-- is free, so the ring fills, and pieces hold 0, 1 or 4 bytes and never end
-- a message, so only age cuts close short blocks. Message ends under
-- backpressure are left out to keep the run short.
--
-- FAULT plants one error, so that each check is seen to fail:
--   1  reader issues a read without its turn on the pair
--   2  commit pointer counts a block when it enters its slot
--   3  room margin of one block instead of two
--   4  room test ignores the lap bit
--   5  packer cuts blocks without a cut credit
--   6  reader issues a read with four beats in hand
--   7  packer never makes an age cut
--   8  output register takes the read in flight ahead of the hold queue

const
  FAULT: 0;
  BACKPRESSURE: false;
  BLOCK: 4;
  PIECE: 2 * BLOCK;
  RING: 4;
  LAPS: 2 * RING;
  SPAN: LAPS * BLOCK;
  ROOM: 2;
  QUEUE_SLOTS: 2;
  CUT_SLOTS: 2;
  HOLD_SLOTS: 3;
  AGE_LIMIT: 4;
  ROWS: 4;
  ENDS_HELD: 3;
  OUTSTANDING: 2 * SPAN;
  STALL_LIMIT: AGE_LIMIT - 1;

type
  byte_pointer_t: 0..SPAN - 1;
  block_t: 0..LAPS - 1;
  pair_t: 0..1;
  address_t: 0..RING / 2 - 1;
  count_t: 0..BLOCK;
  piece_t: 0..PIECE;
  age_t: 0..AGE_LIMIT;

  -- a ring block as written: which block and how many bytes
  tag_t: record
    block: block_t;
    count: count_t;
  end;

  cut_t: record
    block: block_t;
    count: count_t;
    last: boolean;
  end;

  -- a text beat, with the block it was read from
  beat_t: record
    block: block_t;
    count: count_t;
    last: boolean;
  end;

var
  -- packer
  accept_pointer: byte_pointer_t;
  head_block: block_t;
  queue: array [0..QUEUE_SLOTS - 1] of tag_t;
  queue_used: 0..QUEUE_SLOTS;
  row_age: array [0..ROWS - 1] of age_t;
  cuts_outstanding: 0..CUT_SLOTS + 1;
  credit_ok: boolean;
  room_ok: boolean;
  tok_ready: boolean;

  -- scatter
  slot_valid: array [pair_t] of boolean;
  slot: array [pair_t] of tag_t;
  cut_valid: boolean;
  cut: cut_t;

  -- ring
  bank_phase: pair_t;
  commit_block: block_t;
  bank: array [pair_t] of array [address_t] of tag_t;

  -- egress
  read_block: block_t;
  cut_queue: array [0..CUT_SLOTS - 1] of cut_t;
  cut_used: 0..CUT_SLOTS;
  cut_release: boolean;
  fresh_valid: boolean;
  fresh: beat_t;
  hold: array [0..HOLD_SLOTS - 1] of beat_t;
  hold_used: 0..HOLD_SLOTS;
  text_valid: boolean;
  text: beat_t;

  -- checker
  sent_block: block_t;
  outstanding: 0..OUTSTANDING;
  ends: array [0..ENDS_HELD - 1] of 1..OUTSTANDING;
  ends_count: 0..ENDS_HELD;
  stall: 0..STALL_LIMIT + 1;

-- pointer arithmetic

function block_distance(origin: block_t; target: block_t): block_t;
begin
  return (target + LAPS - origin) % LAPS;
end;

function byte_distance(origin: byte_pointer_t; target: byte_pointer_t): byte_pointer_t;
begin
  return (target + SPAN - origin) % SPAN;
end;

function next_block(b: block_t): block_t;
begin
  return (b + 1) % LAPS;
end;

function pair_of(b: block_t): pair_t;
begin
  return b % 2;
end;

function address_of(b: block_t): address_t;
begin
  return (b / 2) % (RING / 2);
end;

-- bytes the packer holds, from the start of its head block
function held(): 0..SPAN - 1;
begin
  return byte_distance(head_block * BLOCK, accept_pointer);
end;

-- Every check depends on pointer differences and on which side owns the
-- pair of a block. Moving every pointer back by one block moves each block
-- to the other pair, and flipping bank_phase as well gives an equivalent
-- state. We do it after each edge so that the read pointer stays at 0.

procedure move_block(var b: block_t; shift: block_t);
begin
  if !isundefined(b) then
    b := (b + LAPS - shift) % LAPS;
  end;
end;

procedure normalize();
var
  shift: block_t;
  old_bank: array [pair_t] of array [address_t] of tag_t;
  old_slot: array [pair_t] of tag_t;
  old_valid: array [pair_t] of boolean;
  old_age: array [0..ROWS - 1] of age_t;
  place: block_t;
begin
  shift := read_block;
  if shift > 0 then
    accept_pointer := (accept_pointer + SPAN - shift * BLOCK) % SPAN;
    move_block(head_block, shift);
    for i: 0..QUEUE_SLOTS - 1 do
      move_block(queue[i].block, shift);
    end;
    move_block(cut.block, shift);
    move_block(commit_block, shift);
    move_block(read_block, shift);
    for i: 0..CUT_SLOTS - 1 do
      move_block(cut_queue[i].block, shift);
    end;
    move_block(fresh.block, shift);
    for i: 0..HOLD_SLOTS - 1 do
      move_block(hold[i].block, shift);
    end;
    move_block(text.block, shift);
    move_block(sent_block, shift);

    -- bank contents, slots and row ages go with their blocks
    old_bank := bank;
    for p: pair_t do
      for a: address_t do
        place := (2 * a + p + LAPS - shift) % LAPS;
        bank[pair_of(place)][address_of(place)] := old_bank[p][a];
        if old_bank[p][a].count > 0 then
          move_block(bank[pair_of(place)][address_of(place)].block, shift);
        end;
      end;
    end;
    old_slot := slot;
    old_valid := slot_valid;
    for p: pair_t do
      slot_valid[(p + shift) % 2] := old_valid[p];
      slot[(p + shift) % 2] := old_slot[p];
      move_block(slot[(p + shift) % 2].block, shift);
    end;
    old_age := row_age;
    for r: 0..ROWS - 1 do
      row_age[(r + ROWS - shift % ROWS) % ROWS] := old_age[r];
    end;
    if shift % 2 = 1 then
      bank_phase := 1 - bank_phase;
    end;
  end;
end;

-- one clock edge

ruleset piece: piece_t; piece_last: boolean; ready: boolean do
  rule "clock edge"
    (piece = 0 | tok_ready) &
    (piece > 0 | !piece_last) &
    (!piece_last | ends_count < ENDS_HELD) &
    (ready | text_valid) &
    (BACKPRESSURE | ready) &
    (!BACKPRESSURE | ((piece = 0 | piece = 1 | piece = BLOCK) & !piece_last))
  ==>
  var
    -- packer
    hold_count: 0..SPAN - 1;
    join: 0..SPAN + PIECE;
    piece_end: byte_pointer_t;
    queued_end_here: boolean;
    piece_end_here: boolean;
    end_here: boolean;
    case_end: boolean;
    case_full: boolean;
    case_age: boolean;
    send_valid: boolean;
    send: tag_t;
    send_cut: boolean;
    after_piece: byte_pointer_t;
    accept_next: byte_pointer_t;
    head_next: block_t;
    queue_push: boolean;
    queue_pop: boolean;
    pushed: tag_t;
    room: block_t;
    cuts_next: 0..CUT_SLOTS + 2;
    first_byte: byte_pointer_t;
    loaded: array [0..ROWS - 1] of boolean;

    -- scatter and ring
    slot_load: array [pair_t] of boolean;
    slot_written: array [pair_t] of boolean;
    write_now: boolean;

    -- egress
    cut_here: boolean;
    beats_held: 0..HOLD_SLOTS + 2;
    issue: boolean;
    expected: tag_t;
    out_load: boolean;
    hold_take: boolean;
    hold_fill: boolean;
    next_beat: beat_t;
    taken: boolean;
    moved: boolean;
    ahead: block_t;
  begin
    -- packer: which block goes out at this edge
    hold_count := held();
    join := hold_count + piece;
    piece_end := (accept_pointer + piece) % SPAN;
    queued_end_here := queue_used > 0 & queue[0].block = head_block;
    piece_end_here := queue_used = 0 & piece_last & join <= BLOCK;
    end_here := queued_end_here | piece_end_here;
    case_end := room_ok & (credit_ok | FAULT = 5) & end_here;
    case_full := room_ok & !end_here & join >= BLOCK;
    case_age := room_ok & (credit_ok | FAULT = 5) & !end_here & join < BLOCK & hold_count != 0 &
      row_age[head_block % ROWS] = AGE_LIMIT & FAULT != 7;
    send_valid := case_end | case_full | case_age;
    send_cut := case_end | case_age;
    if send_valid then
      send.block := head_block;
      if case_full then
        send.count := BLOCK;
      elsif queued_end_here then
        send.count := queue[0].count;
      else
        send.count := join;
      end;
      assert "empty block sent" send.count > 0;
    end;

    -- packer: pointers after this edge
    after_piece := accept_pointer;
    if piece > 0 then
      after_piece := piece_end;
      if piece_last & piece_end % BLOCK != 0 then
        after_piece := ((piece_end / BLOCK + 1) * BLOCK) % SPAN;
      end;
    end;
    if case_age then
      accept_next := (next_block(head_block) * BLOCK) % SPAN;
    else
      accept_next := after_piece;
    end;
    head_next := head_block;
    if send_valid then
      head_next := next_block(head_block);
    end;
    queue_push := piece_last & !(case_end & piece_end_here);
    queue_pop := case_end & queued_end_here;
    if queue_push then
      if piece_end % BLOCK = 0 then
        pushed.block := (piece_end / BLOCK + LAPS - 1) % LAPS;
        pushed.count := BLOCK;
      else
        pushed.block := piece_end / BLOCK;
        pushed.count := piece_end % BLOCK;
      end;
    end;

    -- packer: a row's age starts when its first byte arrives
    for r: 0..ROWS - 1 do
      loaded[r] := false;
    end;
    if piece > 0 then
      for i: 0..PIECE - 1 do
        if i < piece then
          first_byte := (accept_pointer + i) % SPAN;
          if first_byte % BLOCK = 0 then
            loaded[(first_byte / BLOCK) % ROWS] := true;
          end;
        end;
      end;
    end;

    -- packer: room, credits and ready for the next edge
    room := block_distance(head_block, (read_block + RING) % LAPS);
    cuts_next := cuts_outstanding;
    if send_cut then cuts_next := cuts_next + 1; end;
    if cut_release then cuts_next := cuts_next - 1; end;

    -- scatter slots and bank turns
    write_now := slot_valid[bank_phase];
    for p: pair_t do
      slot_load[p] := send_valid & pair_of(head_block) = p;
      slot_written[p] := slot_valid[p] & bank_phase = p;
      assert "block reached a slot still waiting for its turn"
        !(slot_load[p] & slot_valid[p] & !slot_written[p]);
    end;
    if write_now then
      assert "block written out of ring order"
        slot[bank_phase].block = commit_block | FAULT = 2;
      ahead := block_distance(read_block, slot[bank_phase].block);
      assert "block overwritten before it was read" ahead < RING;
    end;

    -- egress: read issue
    cut_here := cut_used > 0 & cut_queue[0].block = read_block;
    if text_valid then beats_held := 1; else beats_held := 0; end;
    beats_held := beats_held + hold_used;
    if fresh_valid then beats_held := beats_held + 1; end;
    issue := commit_block != read_block &
      (pair_of(read_block) != bank_phase | FAULT = 1) &
      (beats_held <= HOLD_SLOTS | (FAULT = 6 & beats_held <= HOLD_SLOTS + 1));
    assert "writer and reader on one pair in one cycle"
      !(issue & write_now & pair_of(read_block) = bank_phase);

    -- the block read must be the one the reader expects
    if issue then
      expected.block := read_block;
      if cut_here then
        expected.count := cut_queue[0].count;
      else
        expected.count := BLOCK;
      end;
      assert "block read from the wrong ring position"
        bank[pair_of(read_block)][address_of(read_block)].block = read_block &
        bank[pair_of(read_block)][address_of(read_block)].count > 0;
      assert "beat count differs from the bytes written in its block"
        bank[pair_of(read_block)][address_of(read_block)].count = expected.count;
    end;

    -- egress: hold queue and output register
    out_load := !text_valid | ready;
    if FAULT = 8 then
      hold_take := out_load & hold_used > 0 & !fresh_valid;
      hold_fill := fresh_valid & !out_load;
    else
      hold_take := out_load & hold_used > 0;
      hold_fill := fresh_valid & (hold_used > 0 | !out_load);
    end;
    if hold_take then
      next_beat := hold[0];
    elsif fresh_valid then
      next_beat := fresh;
    end;

    -- checker: beat taken at text_
    taken := text_valid & ready;
    if taken then
      assert "beat out of order" text.block = sent_block;
      assert "empty beat" text.count > 0;
      assert "beat runs past a message end" ends_count = 0 | ends[0] >= text.count;
      assert "message end without tlast"
        !(ends_count > 0 & ends[0] = text.count & !text.last);
      if text.last then
        assert "tlast away from a message end" ends_count > 0 & ends[0] = text.count;
        for i: 0..ENDS_HELD - 1 do
          if i + 1 < ends_count then
            ends[i] := ends[i + 1];
          end;
        end;
        undefine ends[ends_count - 1];
        ends_count := ends_count - 1;
      end;
      for i: 0..ENDS_HELD - 1 do
        if i < ends_count then
          ends[i] := ends[i] - text.count;
        end;
      end;
      outstanding := outstanding - text.count;
      sent_block := next_block(sent_block);
    end;

    -- checker: text waiting with nothing moving
    moved := send_valid | write_now | issue | fresh_valid | hold_used > 0 | taken;
    if moved | outstanding = 0 then
      stall := 0;
    elsif !text_valid then
      stall := stall + 1;
      assert "text waits with text_ready high and nothing moves" stall <= STALL_LIMIT;
    end;
    outstanding := outstanding + piece;
    if piece_last then
      ends[ends_count] := outstanding;
      ends_count := ends_count + 1;
    end;

    -- registers

    -- egress
    if hold_fill then
      assert "hold queue overflow" hold_used < HOLD_SLOTS | hold_take;
    end;
    if hold_take then
      for i: 0..HOLD_SLOTS - 1 do
        if i + 1 < hold_used then
          hold[i] := hold[i + 1];
        end;
      end;
      undefine hold[hold_used - 1];
      hold_used := hold_used - 1;
    end;
    if hold_fill then
      hold[hold_used] := fresh;
      hold_used := hold_used + 1;
    end;
    if out_load then
      text_valid := hold_take | fresh_valid;
      if text_valid then
        text := next_beat;
      else
        undefine text;
      end;
    end;
    fresh_valid := issue;
    if issue then
      fresh.block := read_block;
      fresh.count := expected.count;
      fresh.last := cut_here & cut_queue[0].last;
    else
      undefine fresh;
    end;
    cut_release := issue & cut_here;
    if issue & cut_here then
      for i: 0..CUT_SLOTS - 1 do
        if i + 1 < cut_used then
          cut_queue[i] := cut_queue[i + 1];
        end;
      end;
      undefine cut_queue[cut_used - 1];
      cut_used := cut_used - 1;
    end;
    if cut_valid then
      assert "cut queue overflow" cut_used < CUT_SLOTS;
      cut_queue[cut_used] := cut;
      cut_used := cut_used + 1;
    end;
    if issue then
      read_block := next_block(read_block);
    end;

    -- ring
    if write_now then
      bank[bank_phase][address_of(slot[bank_phase].block)] := slot[bank_phase];
    end;
    if (write_now & FAULT != 2) | (send_valid & FAULT = 2) then
      commit_block := next_block(commit_block);
    end;
    bank_phase := 1 - bank_phase;

    -- scatter
    for p: pair_t do
      if slot_load[p] then
        slot_valid[p] := true;
        slot[p] := send;
      elsif slot_written[p] then
        slot_valid[p] := false;
        undefine slot[p];
      end;
    end;
    cut_valid := send_valid & send_cut;
    if cut_valid then
      cut.block := head_block;
      cut.count := send.count;
      cut.last := case_end;
    else
      undefine cut;
    end;

    -- packer
    for r: 0..ROWS - 1 do
      if loaded[r] then
        row_age[r] := 1;
      elsif row_age[r] != AGE_LIMIT then
        row_age[r] := row_age[r] + 1;
      end;
    end;
    if queue_pop then
      for i: 0..QUEUE_SLOTS - 1 do
        if i + 1 < queue_used then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_used - 1];
      queue_used := queue_used - 1;
    end;
    if queue_push then
      assert "packer end queue overflow" queue_used < QUEUE_SLOTS;
      queue[queue_used] := pushed;
      queue_used := queue_used + 1;
    end;
    accept_pointer := accept_next;
    head_block := head_next;
    cuts_outstanding := cuts_next;
    assert "cut credits above the cut queue" cuts_next <= CUT_SLOTS | FAULT = 5;
    credit_ok := cuts_next < CUT_SLOTS;
    if FAULT = 3 then
      room_ok := room >= ROOM - 1;
    elsif FAULT = 4 then
      room_ok := room % RING >= ROOM;
    else
      room_ok := room >= ROOM;
    end;
    tok_ready := held() < 2 * BLOCK;

    -- forget what will never be read again
    for p: pair_t do
      for a: address_t do
        if bank[p][a].count > 0 then
          ahead := block_distance(read_block, bank[p][a].block);
          if ahead >= RING then
            bank[p][a].block := 0;
            bank[p][a].count := 0;
          end;
        end;
      end;
    end;
    for r: 0..ROWS - 1 do
      if ((r + ROWS - head_block % ROWS) % ROWS) * BLOCK >= held() then
        row_age[r] := 0;
      end;
    end;

    normalize();
  end;
end;

startstate
begin
  accept_pointer := 0;
  head_block := 0;
  undefine queue;
  queue_used := 0;
  for r: 0..ROWS - 1 do
    row_age[r] := 0;
  end;
  cuts_outstanding := 0;
  credit_ok := false;
  room_ok := false;
  tok_ready := false;
  for p: pair_t do
    slot_valid[p] := false;
    undefine slot[p];
    for a: address_t do
      bank[p][a].block := 0;
      bank[p][a].count := 0;
    end;
  end;
  cut_valid := false;
  undefine cut;
  bank_phase := 0;
  commit_block := 0;
  read_block := 0;
  undefine cut_queue;
  cut_used := 0;
  cut_release := false;
  fresh_valid := false;
  undefine fresh;
  undefine hold;
  hold_used := 0;
  text_valid := false;
  undefine text;
  sent_block := 0;
  outstanding := 0;
  undefine ends;
  ends_count := 0;
  stall := 0;
end;

-- full and empty never confused: each pointer in ring order behind the next

invariant "pointers out of ring order"
  block_distance(read_block, commit_block) <= block_distance(read_block, head_block) &
  block_distance(read_block, head_block) <= RING;

invariant "packer holds more than its rows"
  held() <= ROWS * BLOCK;
