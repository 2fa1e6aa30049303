-- One bank, its read-modify-write pipe, two lane windows and the drain, cycle by cycle

const
  WORDS: 4;              -- a window's lane words (128 in the design)
  SPACING: 8;            -- grant spacing on a bank, 2*WORDS (256 in the design)
  LANE_LATENCY: 2;       -- grant to the lane's first word, even like the design's
  DRAIN_READS: 8;        -- every word twice, low halves then high halves
  FIFO_DEPTH: 2;
  ARRIVE_BY: 12;         -- last cycle at which a beam may reach the scheduler
  FLUSH_BY: 24;
  STALLS: 6;             -- cycles in which the packetizer holds back a FIFO word
  END_CYCLE: 60;
  MAX_VALUE: 7;          -- three-bit accumulators, saturating

type
  cycle_t: 0..END_CYCLE;
  slot_t: 0..1;
  word_t: 0..WORDS-1;
  value_t: 0..MAX_VALUE;
  beam_t: 0..1;
  busy_t: 0..2;
  count_t: 0..WORDS;
  read_count_t: 0..DRAIN_READS;
  fifo_count_t: 0..FIFO_DEPTH;
  stall_t: 0..STALLS;
  scenario_t: enum {SAME_SLOT, OTHER_SLOT};
  slot_state_t: enum {FREE, OPEN, CLOSED};

  stage_t: record
    valid: boolean;
    slot: slot_t;
    word: word_t;
    data: value_t;
    first: boolean;
    last: boolean;
    value: value_t;
  end;

  beam_rec_t: record
    slot: slot_t;
    data: value_t;
    first: boolean;
    arrived: boolean;
    granted: boolean;
    window: cycle_t;
    words_out: count_t;
  end;

var
  scenario: scenario_t;
  cycle: cycle_t;

  -- scheduler
  state: array [slot_t] of slot_state_t;
  busy: array [slot_t] of busy_t;
  last_grant: cycle_t;
  flushed: boolean;

  -- lanes
  beam: array [beam_t] of beam_rec_t;

  -- bank pipe: lane word registered (t+1), read (t+2), read data (t+3), sums (t+4), write (t+5)
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  stage4: stage_t;
  stage5: stage_t;
  memory: array [slot_t] of array [word_t] of value_t;
  expected: array [slot_t] of array [word_t] of value_t;

  -- drain
  draining: boolean;
  drain_slot: slot_t;
  drain_reads: read_count_t;
  drained: array [slot_t] of boolean;
  fifo_count: fifo_count_t;
  stalls_left: stall_t;


function bitrev(k: word_t): word_t;
begin
  return (k % 2) * 2 + k / 2;
end;

function saturate(sum: 0..2*MAX_VALUE): value_t;
begin
  if sum > MAX_VALUE then
    return MAX_VALUE;
  end;
  return sum;
end;

procedure idle(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- A pipe stage that will still write this word of this slot
function in_flight(stage: stage_t; slot: slot_t; word: word_t): boolean;
begin
  return stage.valid & stage.slot = slot & stage.word = word;
end;

function holds_slot(stage: stage_t; slot: slot_t): boolean;
begin
  return stage.valid & stage.slot = slot;
end;

function may_grant(b: beam_t): boolean;
begin
  if !beam[b].arrived | beam[b].granted then
    return false;
  end;
  if b = 1 & !beam[0].granted then
    return false;
  end;
  if cycle % 2 != 0 then
    return false;
  end;
  if !isundefined(last_grant) then
    if cycle < last_grant + SPACING then
      return false;
    end;
  end;
  if beam[b].first then
    return state[beam[b].slot] = FREE;
  end;
  return state[beam[b].slot] = OPEN;
end;

function all_done(): boolean;
begin
  return beam[0].granted & beam[1].granted & flushed & !draining
    & beam[0].words_out = WORDS & beam[1].words_out = WORDS
    & !stage1.valid & !stage2.valid & !stage3.valid & !stage4.valid & !stage5.valid
    & state[0] = FREE & state[1] = FREE;
end;


-- Slot 0 starts free. In SAME_SLOT both beams are looks of one location in slot 0, and slot 1 holds
-- a closed stack from before that drains while the windows run. In OTHER_SLOT the first beam's
-- location closes at its look limit of 1 and drains while the second beam opens slot 1.
ruleset s: scenario_t do
  startstate "scenario"
  begin
    scenario := s;
    cycle := 0;
    undefine last_grant;
    flushed := false;
    busy[0] := 0;
    busy[1] := 0;

    state[0] := FREE;
    for w: word_t do
      memory[0][w] := MAX_VALUE;
      memory[1][w] := MAX_VALUE - 2;
    end;
    undefine expected;
    for w: word_t do
      expected[1][w] := MAX_VALUE - 2;
    end;

    beam[0].slot := 0;
    beam[0].data := 1;
    beam[0].first := true;
    beam[1].data := 2;
    if s = SAME_SLOT then
      state[1] := CLOSED;
      beam[1].slot := 0;
      beam[1].first := false;
    else
      state[1] := FREE;
      beam[1].slot := 1;
      beam[1].first := true;
    end;
    for b: beam_t do
      beam[b].arrived := false;
      beam[b].granted := false;
      undefine beam[b].window;
      beam[b].words_out := 0;
    end;

    idle(stage1);
    idle(stage2);
    idle(stage3);
    idle(stage4);
    idle(stage5);

    draining := false;
    undefine drain_slot;
    undefine drain_reads;
    drained[0] := false;
    drained[1] := false;
    fifo_count := 0;
    stalls_left := STALLS;
  end;
end;


-- One clock cycle. The choices are the environment's: a beam reaches the scheduler, the packetizer
-- takes a FIFO word, a flush arrives.
ruleset arrive: boolean; take: boolean; flush: boolean do
  rule "clock"
    cycle < END_CYCLE
    & (arrive -> (cycle <= ARRIVE_BY & (!beam[0].arrived | !beam[1].arrived)))
    & (take -> fifo_count > 0)
    & (!take -> (fifo_count = 0 | stalls_left > 0))
    & (flush -> (!flushed & beam[1].granted))
    & ((!beam[0].arrived & cycle >= ARRIVE_BY - 1) -> arrive)
    & ((!beam[1].arrived & cycle >= ARRIVE_BY) -> arrive)
    & ((!flushed & beam[1].granted & cycle >= FLUSH_BY) -> flush)
  ==>
  var
    next: stage_t;
    lane_words: 0..2;
    granted: boolean;
    value: value_t;
    word: word_t;
    bank_users: 0..3;
    room: boolean;
  begin
    room := fifo_count < FIFO_DEPTH;
    if take then
      fifo_count := fifo_count - 1;
    elsif fifo_count > 0 then
      stalls_left := stalls_left - 1;
    end;

    -- bank cycle
    bank_users := 0;
    if stage2.valid then
      bank_users := bank_users + 1;
      assert !in_flight(stage3, stage2.slot, stage2.word)
        & !in_flight(stage4, stage2.slot, stage2.word)
        & !in_flight(stage5, stage2.slot, stage2.word) "a read met a write in flight to the same word";
      stage2.value := memory[stage2.slot][stage2.word];
    end;
    if stage5.valid then
      bank_users := bank_users + 1;
      memory[stage5.slot][stage5.word] := stage5.value;
      if stage5.last then
        assert busy[stage5.slot] > 0 "window_done without a window";
        busy[stage5.slot] := busy[stage5.slot] - 1;
      end;
    end;
    if draining & !stage2.valid & !stage5.valid & room then
      bank_users := bank_users + 1;
      assert busy[drain_slot] = 0 & state[drain_slot] = CLOSED "drain read a slot that still has a window";
      assert !holds_slot(stage1, drain_slot) & !holds_slot(stage2, drain_slot) & !holds_slot(stage3, drain_slot)
        & !holds_slot(stage4, drain_slot) & !holds_slot(stage5, drain_slot) "drain read a word with a write in flight";
      word := drain_reads % WORDS;
      assert memory[drain_slot][word] = expected[drain_slot][word] "drained word is not the sum of its looks";
      fifo_count := fifo_count + 1;
      drain_reads := drain_reads + 1;
      if drain_reads = DRAIN_READS then
        -- stack acknowledged at once: the handshake is in the message model
        draining := false;
        drained[drain_slot] := true;
        state[drain_slot] := FREE;
        undefine drain_slot;
        undefine drain_reads;
      end;
    end;
    assert bank_users <= 1 "two users in one bank cycle";

    -- pipe shifts: read data, then the saturated sums
    stage5 := stage4;
    stage4 := stage3;
    if stage4.valid then
      if stage4.first then
        stage4.value := stage4.data;
      else
        stage4.value := saturate(stage4.value + stage4.data);
      end;
    end;
    stage3 := stage2;
    stage2 := stage1;

    -- lane outputs, one word every second cycle from the window's first cycle
    idle(next);
    lane_words := 0;
    for b: beam_t do
      if beam[b].granted & beam[b].words_out < WORDS then
        if cycle >= beam[b].window & (cycle - beam[b].window) % 2 = 0 then
          lane_words := lane_words + 1;
          next.valid := true;
          next.slot := beam[b].slot;
          next.word := bitrev(beam[b].words_out);
          next.data := beam[b].data;
          next.first := beam[b].first;
          next.last := beam[b].words_out = WORDS - 1;
          undefine next.value;
          beam[b].words_out := beam[b].words_out + 1;
        end;
      end;
    end;
    assert lane_words <= 1 "two lane words for one bank pipe";
    stage1 := next;

    -- scheduler: one grant at most, in link order
    granted := false;
    for b: beam_t do
      if !granted & may_grant(b) then
        granted := true;
        beam[b].granted := true;
        beam[b].window := cycle + LANE_LATENCY;
        last_grant := cycle;
        busy[beam[b].slot] := busy[beam[b].slot] + 1;
        state[beam[b].slot] := OPEN;
        for w: word_t do
          if beam[b].first then
            expected[beam[b].slot][w] := beam[b].data;
          else
            expected[beam[b].slot][w] := saturate(expected[beam[b].slot][w] + beam[b].data);
          end;
        end;
        if scenario = OTHER_SLOT & b = 0 then
          state[0] := CLOSED;
        end;
      end;
    end;

    if arrive then
      if !beam[0].arrived then
        beam[0].arrived := true;
      else
        beam[1].arrived := true;
      end;
    end;

    if flush then
      flushed := true;
      for s: slot_t do
        if state[s] = OPEN then
          state[s] := CLOSED;
        end;
      end;
    end;

    -- drain request: a closed slot with no window
    if !draining then
      for s: slot_t do
        if !draining & state[s] = CLOSED & busy[s] = 0 then
          draining := true;
          drain_slot := s;
          drain_reads := 0;
        end;
      end;
    end;

    cycle := cycle + 1;
  end;
end;

rule "end of run"
  cycle = END_CYCLE
==>
begin
end;


invariant "both windows and every drain finish within the run"
  cycle = END_CYCLE -> all_done();

invariant "each word holds the sum of its looks"
  forall s: slot_t do
    forall w: word_t do
      (state[s] != FREE & busy[s] = 0 & !holds_slot(stage1, s) & !holds_slot(stage2, s)
        & !holds_slot(stage3, s) & !holds_slot(stage4, s) & !holds_slot(stage5, s))
        -> memory[s][w] = expected[s][w]
    end
  end;

invariant "every stack is drained"
  cycle = END_CYCLE -> (drained[0] & drained[1]);

cover "windows abut"
  beam[0].granted & beam[1].granted & beam[1].window = beam[0].window + SPACING;

cover "the drain reads between two windows"
  draining & drain_reads > 0 & beam[0].words_out = WORDS & beam[1].granted & beam[1].words_out = 0;

cover "the drain waits for FIFO room"
  draining & fifo_count = FIFO_DEPTH;

cover "a stack drains while a window writes the bank"
  draining & drain_reads > 0 & stage5.valid;
