-- Scheduler, lane windows, bank, drain and packetizer as processes that exchange messages

const
  LANES: 2;
  SLOTS: 2;
  LOCATIONS: 3;
  EVENTS: 4;
  QUEUE_DEPTH: 2;
  WINDOWS: 4;
  FIFO_DEPTH: 2;
  SEQUENCES: 8;
  RESET_LOOK_LIMIT: 2;

type
  lane_t: scalarset(LANES);
  slot_t: 0..SLOTS-1;
  location_t: 0..LOCATIONS-1;
  generation_t: 0..1;
  look_limit_t: 1..2;
  looks_t: 0..2;
  beam_t: 0..EVENTS-1;
  beams_t: array [beam_t] of boolean;
  seq_t: 0..SEQUENCES-1;
  busy_t: 0..WINDOWS;
  window_count_t: 0..WINDOWS;
  window_index_t: 0..WINDOWS-1;
  fifo_count_t: 0..FIFO_DEPTH;
  fifo_index_t: 0..FIFO_DEPTH-1;
  delivered_t: 0..2;

  event_kind_t: enum {EVENT_BEAM, EVENT_NEW_BURST, EVENT_FLUSH, EVENT_CONFIG, EVENT_LOOK_LIMIT};
  reason_t: enum {CLOSE_LIMIT, CLOSE_FOOTPRINT, CLOSE_SLOT, CLOSE_FLUSH, CLOSE_CONFIG};
  slot_state_t: enum {FREE, OPEN, CLOSED, LIMIT_RECORD};
  outcome_t: enum {GRANT_ADD, GRANT_FIRST, DROP, CLOSE_OTHER, WAIT};
  beam_status_t: enum {UNSEEN, PRESENTED, GRANTED, DROPPED, LOST};
  drain_state_t: enum {DRAIN_IDLE, DRAIN_HEADER, DRAIN_BODY, DRAIN_TRAILER, DRAIN_ACK, DRAIN_ACK_LOW};
  packetizer_state_t: enum {PACK_HEADER, PACK_BODY, PACK_TRAILER, PACK_CUT_BODY, PACK_CUT_TRAILER};
  receiver_state_t: enum {RECEIVE_IDLE, RECEIVE_HEADER, RECEIVE_BODY};
  token_kind_t: enum {TOKEN_HEADER, TOKEN_BODY, TOKEN_TRAILER};

  event_t: record
    kind: event_kind_t;
    beam: beam_t;
    lane: lane_t;
    location: location_t;
    footprint: location_t;
    look_limit: look_limit_t;
  end;

  -- granted and first_beam are bookkeeping of the checker, not hardware
  entry_t: record
    state: slot_state_t;
    location: location_t;
    generation: generation_t;
    looks: looks_t;
    reason: reason_t;
    keeps_record: boolean;
    first_beam: beam_t;
    granted: beams_t;
  end;

  window_t: record
    lane: lane_t;
    slot: slot_t;
    first: boolean;
    beam: beam_t;
    written: boolean;
  end;

  request_t: record
    slot: slot_t;
    location: location_t;
    generation: generation_t;
    looks: looks_t;
    reason: reason_t;
    first_beam: beam_t;
    granted: beams_t;
  end;

  token_t: record
    kind: token_kind_t;
    cut: boolean;
    seq: seq_t;
    location: location_t;
    first_beam: beam_t;
    contents: beams_t;
  end;

var
  -- link
  events_issued: 0..EVENTS;
  final_flush_issued: boolean;
  used_new_burst: boolean;
  used_config: boolean;
  used_look_limit: boolean;
  used_core_reset: boolean;
  used_packetizer_reset: boolean;
  event_valid: boolean;
  event: event_t;

  -- scheduler
  table: array [slot_t] of entry_t;
  pending: array [slot_t] of boolean;
  draining: array [slot_t] of boolean;
  busy: array [slot_t] of busy_t;
  generation: generation_t;
  look_limit: look_limit_t;
  footprint: location_t;
  sweeping: boolean;
  sweep_slot: slot_t;
  lookup_valid: boolean;
  lookup: entry_t;
  lookup_pending: boolean;

  -- windows in grant order, which is also the order in which they use the bank
  windows: array [window_index_t] of window_t;
  window_count: window_count_t;
  bank: array [slot_t] of beams_t;

  -- drain and packetizer
  request_valid: boolean;
  request: request_t;
  drain_state: drain_state_t;
  drain_job: request_t;
  drain_marker: boolean;
  drain_seq: seq_t;
  next_seq: seq_t;
  drain_done_valid: boolean;
  drain_done_slot: slot_t;
  req: boolean;
  ack: boolean;
  ack_sync: boolean;
  fifo: array [fifo_index_t] of token_t;
  fifo_count: fifo_count_t;
  packetizer_state: packetizer_state_t;
  packetizer_trailer_sent: boolean;
  marker_sent_again: boolean;

  -- receiver on the stack link
  receiver_state: receiver_state_t;
  receiver_seq: seq_t;
  receiver_location: location_t;
  receiver_first_beam: beam_t;
  receiver_contents: beams_t;
  last_valid: boolean;
  last_seq: seq_t;
  last_first_beam: array [location_t] of beam_t;

  -- the stacking rules applied in link order, one event at a time
  reference: array [slot_t] of entry_t;
  beam_status: array [beam_t] of beam_status_t;
  beam_location: array [beam_t] of location_t;
  delivered: array [beam_t] of delivered_t;


-- Helpers

function slot_of(location: location_t): slot_t;
begin
  return location % SLOTS;
end;

function behind(location: location_t): boolean;
begin
  return location < footprint;
end;

procedure make_free(var entry: entry_t);
begin
  undefine entry;
  entry.state := FREE;
end;

-- A location closed at its limit leaves a limit record from that look on, which a later flush or
-- configuration packet removes even while the stack is still being drained
procedure close_entry(var entry: entry_t; reason: reason_t);
begin
  entry.state := CLOSED;
  entry.reason := reason;
  entry.keeps_record := reason = CLOSE_LIMIT;
end;

procedure finish_drain(var entry: entry_t);
begin
  if entry.keeps_record then
    entry.state := LIMIT_RECORD;
    undefine entry.looks;
    undefine entry.reason;
    undefine entry.keeps_record;
    undefine entry.first_beam;
    undefine entry.granted;
  else
    make_free(entry);
  end;
end;

procedure empty_beams(var beams: beams_t);
begin
  for b: beam_t do
    beams[b] := false;
  end;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = FREE then
    return true;
  end;
  if a.location != b.location | a.generation != b.generation then
    return false;
  end;
  if a.state = LIMIT_RECORD then
    return true;
  end;
  if a.looks != b.looks | a.first_beam != b.first_beam | a.granted != b.granted then
    return false;
  end;
  if a.state = CLOSED then
    return a.reason = b.reason & a.keeps_record = b.keeps_record;
  end;
  return true;
end;

-- An open entry still marked by a new burst reads as closed behind the footprint
function agrees(entry: entry_t; marked: boolean; target: entry_t): boolean;
begin
  if entry.state = OPEN & marked then
    if behind(entry.location) then
      return target.state = CLOSED & target.reason = CLOSE_FOOTPRINT & !target.keeps_record
        & target.location = entry.location & target.generation = entry.generation
        & target.looks = entry.looks & target.first_beam = entry.first_beam
        & target.granted = entry.granted;
    end;
  end;
  return same_entry(entry, target);
end;

function rule_outcome(entry: entry_t; location: location_t): outcome_t;
begin
  switch entry.state
  case OPEN:
    if entry.location = location & entry.generation = generation then
      return GRANT_ADD;
    end;
    return CLOSE_OTHER;
  case CLOSED:
    return WAIT;
  case LIMIT_RECORD:
    if entry.location = location & entry.generation = generation then
      return DROP;
    end;
    return GRANT_FIRST;
  else
    return GRANT_FIRST;
  end;
end;

procedure invalidate_lookup(slot: slot_t);
begin
  if lookup_valid & event_valid then
    if slot_of(event.location) = slot then
      lookup_valid := false;
      undefine lookup;
      undefine lookup_pending;
    end;
  end;
end;

procedure consume_event();
begin
  event_valid := false;
  undefine event;
  lookup_valid := false;
  undefine lookup;
  undefine lookup_pending;
end;

function lane_windows(lane: lane_t): window_count_t;
var count: window_count_t;
begin
  count := 0;
  for w: window_index_t do
    if w < window_count then
      if windows[w].lane = lane then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function slot_windows(slot: slot_t): window_count_t;
var count: window_count_t;
begin
  count := 0;
  for w: window_index_t do
    if w < window_count then
      if windows[w].slot = slot then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure push_fifo(kind: token_kind_t);
begin
  assert fifo_count < FIFO_DEPTH "fifo overflow";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].cut := drain_marker;
  fifo[fifo_count].seq := drain_seq;
  if drain_marker then
    fifo[fifo_count].location := 0;
    fifo[fifo_count].first_beam := 0;
  else
    fifo[fifo_count].location := drain_job.location;
    fifo[fifo_count].first_beam := drain_job.first_beam;
  end;
  if kind = TOKEN_BODY then
    if drain_marker then
      empty_beams(fifo[fifo_count].contents);
    else
      fifo[fifo_count].contents := bank[drain_job.slot];
    end;
  else
    undefine fifo[fifo_count].contents;
  end;
  fifo_count := fifo_count + 1;
end;

-- After a core reset the drain first sends an empty cut stack, so that every receiver forgets the
-- number of the last stack before the reset. It takes no sequence number.
procedure start_marker();
begin
  undefine drain_job;
  drain_marker := true;
  drain_seq := 0;
  next_seq := 0;
  drain_state := DRAIN_HEADER;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure receive_header(token: token_t);
begin
  receiver_state := RECEIVE_HEADER;
  receiver_seq := token.seq;
  receiver_location := token.location;
  receiver_first_beam := token.first_beam;
  undefine receiver_contents;
end;

procedure receive_body(contents: beams_t);
begin
  assert receiver_state = RECEIVE_HEADER "stack body without a header";
  receiver_state := RECEIVE_BODY;
  receiver_contents := contents;
end;

procedure receive_trailer(cut: boolean);
begin
  assert receiver_state = RECEIVE_BODY "stack trailer without a body";
  if cut then
    last_valid := false;
    undefine last_seq;
  elsif !(last_valid & last_seq = receiver_seq) then
    last_valid := true;
    last_seq := receiver_seq;
    if !isundefined(last_first_beam[receiver_location]) then
      assert last_first_beam[receiver_location] < receiver_first_beam "two stacks of one location out of order";
    end;
    last_first_beam[receiver_location] := receiver_first_beam;
    for b: beam_t do
      if receiver_contents[b] then
        assert beam_status[b] = GRANTED "a look that was not granted reached a stack";
        assert beam_location[b] = receiver_location "a look reached the stack of another location";
        assert delivered[b] = 0 "a look reached two stacks";
        delivered[b] := delivered[b] + 1;
      end;
    end;
  end;
  receiver_state := RECEIVE_IDLE;
  undefine receiver_seq;
  undefine receiver_location;
  undefine receiver_first_beam;
  undefine receiver_contents;
end;

function quiet(): boolean;
begin
  return events_issued = EVENTS & final_flush_issued & !event_valid & !sweeping
    & window_count = 0 & !request_valid & drain_state = DRAIN_IDLE & !drain_done_valid
    & fifo_count = 0 & packetizer_state = PACK_HEADER & !req & !ack & !ack_sync
    & (forall s: slot_t do table[s].state = FREE | table[s].state = LIMIT_RECORD end);
end;


startstate "reset"
begin
  events_issued := 0;
  final_flush_issued := false;
  used_new_burst := false;
  used_config := false;
  used_look_limit := false;
  used_core_reset := false;
  used_packetizer_reset := false;
  event_valid := false;
  undefine event;

  for s: slot_t do
    make_free(table[s]);
    make_free(reference[s]);
    pending[s] := false;
    draining[s] := false;
    busy[s] := 0;
  end;
  generation := 0;
  look_limit := RESET_LOOK_LIMIT;
  undefine footprint;
  sweeping := false;
  undefine sweep_slot;
  lookup_valid := false;
  undefine lookup;
  undefine lookup_pending;

  undefine windows;
  window_count := 0;
  undefine bank;

  request_valid := false;
  undefine request;
  start_marker();
  drain_done_valid := false;
  undefine drain_done_slot;
  req := false;
  ack := false;
  ack_sync := false;
  clear_fifo();
  packetizer_state := PACK_HEADER;
  packetizer_trailer_sent := false;
  marker_sent_again := false;

  receiver_state := RECEIVE_IDLE;
  undefine receiver_seq;
  undefine receiver_location;
  undefine receiver_first_beam;
  undefine receiver_contents;
  last_valid := false;
  undefine last_seq;
  undefine last_first_beam;

  for b: beam_t do
    beam_status[b] := UNSEEN;
    delivered[b] := 0;
  end;
  undefine beam_location;
end;


-- Link: the event stream in link order, ending with a flush

ruleset lane: lane_t; location: location_t do
  rule "link sends a beam"
    !event_valid & events_issued < EVENTS
  ==>
  begin
    event.kind := EVENT_BEAM;
    event.beam := events_issued;
    event.lane := lane;
    event.location := location;
    beam_status[events_issued] := PRESENTED;
    beam_location[events_issued] := location;
    events_issued := events_issued + 1;
    event_valid := true;
  end;
end;

ruleset f: location_t do
  rule "link sends a new burst"
    !event_valid & events_issued < EVENTS & !used_new_burst & f > 0
  ==>
  begin
    event.kind := EVENT_NEW_BURST;
    event.footprint := f;
    events_issued := events_issued + 1;
    used_new_burst := true;
    event_valid := true;
  end;
end;

ruleset v: look_limit_t do
  rule "link sends a look limit"
    !event_valid & events_issued < EVENTS & !used_look_limit & v != RESET_LOOK_LIMIT
  ==>
  begin
    event.kind := EVENT_LOOK_LIMIT;
    event.look_limit := v;
    events_issued := events_issued + 1;
    used_look_limit := true;
    event_valid := true;
  end;
end;

rule "link sends a configuration packet"
  !event_valid & events_issued < EVENTS & !used_config
==>
begin
  event.kind := EVENT_CONFIG;
  events_issued := events_issued + 1;
  used_config := true;
  event_valid := true;
end;

rule "link sends a flush"
  !event_valid & events_issued < EVENTS
==>
begin
  event.kind := EVENT_FLUSH;
  events_issued := events_issued + 1;
  event_valid := true;
end;

rule "link sends the final flush"
  !event_valid & events_issued = EVENTS & !final_flush_issued
==>
begin
  event.kind := EVENT_FLUSH;
  final_flush_issued := true;
  event_valid := true;
end;


-- Scheduler: beams

-- The hardware looks up every cycle, so a lookup can be taken again whenever the table has moved on
rule "scheduler looks up the beam's slot"
  event_valid & event.kind = EVENT_BEAM
  & (!lookup_valid | !same_entry(lookup, table[slot_of(event.location)])
     | lookup_pending != pending[slot_of(event.location)])
==>
begin
  lookup := table[slot_of(event.location)];
  lookup_pending := pending[slot_of(event.location)];
  lookup_valid := true;
end;

rule "scheduler decides the beam"
  event_valid & event.kind = EVENT_BEAM & lookup_valid & lookup.state != CLOSED
  & (lane_windows(event.lane) < QUEUE_DEPTH | rule_outcome(lookup, event.location) = DROP
     | rule_outcome(lookup, event.location) = CLOSE_OTHER | (lookup_pending & behind(lookup.location)))
==>
var
  s: slot_t;
  lane: lane_t;
  beam: beam_t;
  expected: outcome_t;
  outcome: outcome_t;
  entry: entry_t;
begin
  s := slot_of(event.location);
  lane := event.lane;
  beam := event.beam;
  expected := rule_outcome(reference[s], event.location);

  -- an entry behind the new footprint that the sweep has not reached yet
  if lookup.state = OPEN & lookup_pending & behind(lookup.location) then
    assert expected = WAIT "a beam passed a footprint close";
    close_entry(table[s], CLOSE_FOOTPRINT);
    pending[s] := false;
    lookup_valid := false;
    undefine lookup;
    undefine lookup_pending;
  else
  outcome := rule_outcome(lookup, event.location);
  assert outcome = expected "scheduler decision differs from the stacking rules";

  switch outcome
  case CLOSE_OTHER:
    close_entry(table[s], CLOSE_SLOT);
    close_entry(reference[s], CLOSE_SLOT);
    pending[s] := false;
    lookup_valid := false;
    undefine lookup;
    undefine lookup_pending;

  case DROP:
    beam_status[beam] := DROPPED;
    consume_event();

  case GRANT_ADD, GRANT_FIRST:
      entry := lookup;
      if outcome = GRANT_FIRST then
        entry.state := OPEN;
        entry.location := event.location;
        entry.generation := generation;
        entry.looks := 1;
        undefine entry.reason;
        undefine entry.keeps_record;
        entry.first_beam := beam;
        empty_beams(entry.granted);
      else
        entry.looks := entry.looks + 1;
      end;
      entry.granted[beam] := true;
      if entry.looks >= look_limit then
        close_entry(entry, CLOSE_LIMIT);
      end;
      table[s] := entry;
      reference[s] := entry;
      pending[s] := false;
      busy[s] := busy[s] + 1;

      windows[window_count].lane := lane;
      windows[window_count].slot := s;
      windows[window_count].first := outcome = GRANT_FIRST;
      windows[window_count].beam := beam;
      windows[window_count].written := false;
      window_count := window_count + 1;

      beam_status[beam] := GRANTED;
      consume_event();

  else
    error "unexpected decision";
  end;
  end;
end;


-- Scheduler: the other events, which wait for a running sweep

rule "scheduler takes a new burst"
  event_valid & event.kind = EVENT_NEW_BURST & !sweeping
==>
begin
  footprint := event.footprint;
  for s: slot_t do
    pending[s] := table[s].state = OPEN;
    if reference[s].state = OPEN then
      if behind(reference[s].location) then
        close_entry(reference[s], CLOSE_FOOTPRINT);
      end;
    end;
  end;
  sweeping := true;
  sweep_slot := 0;
  consume_event();
end;

rule "scheduler takes a flush"
  event_valid & event.kind = EVENT_FLUSH & !sweeping
==>
begin
  for s: slot_t do
    if table[s].state = OPEN then
      close_entry(table[s], CLOSE_FLUSH);
      close_entry(reference[s], CLOSE_FLUSH);
    elsif table[s].state = CLOSED then
      table[s].keeps_record := false;
      reference[s].keeps_record := false;
    elsif table[s].state = LIMIT_RECORD then
      make_free(table[s]);
      make_free(reference[s]);
    end;
  end;
  consume_event();
end;

rule "scheduler takes a configuration packet"
  event_valid & event.kind = EVENT_CONFIG & !sweeping
==>
begin
  for s: slot_t do
    if table[s].state = OPEN then
      close_entry(table[s], CLOSE_CONFIG);
      close_entry(reference[s], CLOSE_CONFIG);
    elsif table[s].state = CLOSED then
      table[s].keeps_record := false;
      reference[s].keeps_record := false;
    elsif table[s].state = LIMIT_RECORD then
      make_free(table[s]);
      make_free(reference[s]);
    end;
  end;
  generation := (generation + 1) % 2;
  consume_event();
end;

rule "scheduler takes a look limit"
  event_valid & event.kind = EVENT_LOOK_LIMIT
==>
begin
  look_limit := event.look_limit;
  consume_event();
end;

rule "sweep checks one slot"
  sweeping
==>
var s: slot_t;
begin
  s := sweep_slot;
  if pending[s] then
    if behind(table[s].location) then
      close_entry(table[s], CLOSE_FOOTPRINT);
    end;
    pending[s] := false;
    invalidate_lookup(s);
  end;
  if sweep_slot = SLOTS - 1 then
    sweeping := false;
    undefine sweep_slot;
  else
    sweep_slot := sweep_slot + 1;
  end;
end;


-- Windows: each writes the bank in grant order and then reports window_done

rule "window writes its slot"
  window_count > 0 & exists w: window_index_t do w < window_count & !windows[w].written end
==>
var w: window_index_t; s: slot_t;
begin
  w := 0;
  while windows[w].written do
    w := w + 1;
  end;
  s := windows[w].slot;
  assert !draining[s] "a window wrote a slot that is being drained";
  assert table[s].state = OPEN | table[s].state = CLOSED "a window wrote a slot that holds no location";
  if windows[w].first then
    empty_beams(bank[s]);
  end;
  bank[s][windows[w].beam] := true;
  windows[w].written := true;
end;

ruleset lane: lane_t do
  rule "scheduler takes window_done"
    exists w: window_index_t do w < window_count & windows[w].lane = lane end
    & forall w: window_index_t do (w < window_count & windows[w].lane = lane) -> windows[w].written end
  ==>
  var w: window_index_t; s: slot_t;
  begin
    w := 0;
    while windows[w].lane != lane do
      w := w + 1;
    end;
    s := windows[w].slot;
    assert busy[s] > 0 "window_done for a slot with no window";
    busy[s] := busy[s] - 1;
    while w < window_count - 1 do
      windows[w] := windows[w + 1];
      w := w + 1;
    end;
    window_count := window_count - 1;
    undefine windows[window_count];
  end;
end;


-- Drain requests and drain_done

ruleset s: slot_t do
  rule "scheduler requests a drain"
    !request_valid & table[s].state = CLOSED & !draining[s] & busy[s] = 0
  ==>
  begin
    request.slot := s;
    request.location := table[s].location;
    request.generation := table[s].generation;
    request.looks := table[s].looks;
    request.reason := table[s].reason;
    request.first_beam := table[s].first_beam;
    request.granted := table[s].granted;
    request_valid := true;
    draining[s] := true;
  end;
end;

rule "scheduler takes drain_done"
  drain_done_valid
==>
var s: slot_t;
begin
  s := drain_done_slot;
  assert table[s].state = CLOSED & draining[s] "drain_done for a slot that is not being drained";
  assert busy[s] = 0 "slot freed with a window running";
  finish_drain(table[s]);
  finish_drain(reference[s]);
  draining[s] := false;
  invalidate_lookup(s);
  drain_done_valid := false;
  undefine drain_done_slot;
end;


-- Drain

rule "drain accepts a request"
  request_valid & drain_state = DRAIN_IDLE
==>
begin
  drain_job := request;
  drain_marker := false;
  request_valid := false;
  undefine request;
  drain_seq := next_seq;
  next_seq := (next_seq + 1) % SEQUENCES;
  drain_state := DRAIN_HEADER;
end;

rule "drain writes the header"
  drain_state = DRAIN_HEADER & fifo_count < FIFO_DEPTH
==>
begin
  push_fifo(TOKEN_HEADER);
  req := true;
  drain_state := DRAIN_BODY;
end;

rule "drain reads the slot"
  drain_state = DRAIN_BODY & fifo_count < FIFO_DEPTH
==>
begin
  if !drain_marker then
    assert busy[drain_job.slot] = 0 "drain read a slot with a window running";
    assert bank[drain_job.slot] = drain_job.granted "drained stack differs from its granted looks";
  end;
  push_fifo(TOKEN_BODY);
  drain_state := DRAIN_TRAILER;
end;

rule "drain writes the trailer"
  drain_state = DRAIN_TRAILER & fifo_count < FIFO_DEPTH
==>
begin
  push_fifo(TOKEN_TRAILER);
  drain_state := DRAIN_ACK;
end;

rule "drain sees the acknowledge"
  drain_state = DRAIN_ACK & ack_sync & !drain_done_valid
==>
begin
  if !drain_marker then
    drain_done_valid := true;
    drain_done_slot := drain_job.slot;
  end;
  req := false;
  drain_state := DRAIN_ACK_LOW;
end;

rule "drain sees the acknowledge fall"
  drain_state = DRAIN_ACK_LOW & !ack_sync
==>
begin
  drain_state := DRAIN_IDLE;
  undefine drain_job;
  undefine drain_marker;
  undefine drain_seq;
end;

rule "acknowledge crosses to clk"
  ack_sync != ack
==>
begin
  assert !ack | drain_state = DRAIN_ACK "acknowledge that the drain does not expect";
  ack_sync := ack;
end;


-- Packetizer and stack link

rule "packetizer sends a word from the fifo"
  fifo_count > 0 & (packetizer_state = PACK_HEADER | packetizer_state = PACK_BODY | packetizer_state = PACK_TRAILER)
==>
var token: token_t;
begin
  token := fifo[0];
  for i: fifo_index_t do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  switch packetizer_state
  case PACK_HEADER:
    assert token.kind = TOKEN_HEADER "packetizer expected a header";
    receive_header(token);
    packetizer_state := PACK_BODY;
  case PACK_BODY:
    assert token.kind = TOKEN_BODY "packetizer expected gate words";
    receive_body(token.contents);
    packetizer_state := PACK_TRAILER;
  case PACK_TRAILER:
    assert token.kind = TOKEN_TRAILER "packetizer expected a trailer";
    assert !packetizer_trailer_sent "a second trailer before the acknowledge";
    receive_trailer(token.cut);
    packetizer_state := PACK_HEADER;
    packetizer_trailer_sent := true;
  end;
end;

rule "packetizer sends zero words of a cut stack"
  packetizer_state = PACK_CUT_BODY
==>
var zero: beams_t;
begin
  empty_beams(zero);
  receive_body(zero);
  packetizer_state := PACK_CUT_TRAILER;
end;

rule "packetizer sends a cut trailer"
  packetizer_state = PACK_CUT_TRAILER
==>
begin
  receive_trailer(true);
  packetizer_state := PACK_HEADER;
end;

rule "packetizer acknowledges the trailer"
  packetizer_trailer_sent & req & !ack
==>
begin
  ack := true;
end;

rule "packetizer lowers the acknowledge"
  ack & !req
==>
begin
  ack := false;
  packetizer_trailer_sent := false;
end;


-- Resets, each at most once, at any point

rule "core reset"
  !used_core_reset & events_issued < EVENTS
==>
begin
  used_core_reset := true;
  events_issued := events_issued + 1;

  -- clk domain
  event_valid := false;
  undefine event;
  for s: slot_t do
    make_free(table[s]);
    make_free(reference[s]);
    pending[s] := false;
    draining[s] := false;
    busy[s] := 0;
  end;
  generation := 0;
  look_limit := RESET_LOOK_LIMIT;
  undefine footprint;
  sweeping := false;
  undefine sweep_slot;
  lookup_valid := false;
  undefine lookup;
  undefine lookup_pending;
  undefine windows;
  window_count := 0;
  request_valid := false;
  undefine request;
  start_marker();
  drain_done_valid := false;
  undefine drain_done_slot;
  req := false;
  ack_sync := false;
  clear_fifo();

  -- pkt_clk side, through its synchronizer within the minimum reset length
  ack := false;
  packetizer_trailer_sent := false;
  if packetizer_state = PACK_BODY then
    packetizer_state := PACK_CUT_BODY;
  elsif packetizer_state = PACK_TRAILER then
    packetizer_state := PACK_CUT_TRAILER;
  end;

  -- looks that are not yet on the link are lost
  for b: beam_t do
    if beam_status[b] = PRESENTED | (beam_status[b] = GRANTED & delivered[b] = 0) then
      beam_status[b] := LOST;
    end;
  end;
end;

rule "packetizer reset"
  !used_packetizer_reset & events_issued < EVENTS
==>
begin
  used_packetizer_reset := true;
  events_issued := events_issued + 1;

  -- pkt_clk domain
  packetizer_state := PACK_HEADER;
  packetizer_trailer_sent := false;
  ack := false;
  clear_fifo();

  -- clk side, through its synchronizer within the minimum reset length
  ack_sync := false;
  req := false;
  if drain_state = DRAIN_HEADER | drain_state = DRAIN_BODY | drain_state = DRAIN_TRAILER | drain_state = DRAIN_ACK then
    if drain_marker & drain_state != DRAIN_HEADER then
      marker_sent_again := true;
    end;
    drain_state := DRAIN_HEADER;
  elsif drain_state = DRAIN_ACK_LOW then
    drain_state := DRAIN_IDLE;
    undefine drain_job;
    undefine drain_marker;
    undefine drain_seq;
  end;
end;


rule "finished"
  quiet()
==>
begin
end;


-- Ownership

invariant "a slot's bank words hold only looks of its own location"
  forall s: slot_t do
    (table[s].state = OPEN | table[s].state = CLOSED) ->
      forall b: beam_t do
        table[s].granted[b] -> (beam_location[b] = table[s].location & slot_of(beam_location[b]) = s)
      end
  end;

invariant "a drained slot has no window"
  forall s: slot_t do draining[s] -> (table[s].state = CLOSED & busy[s] = 0) end;

invariant "busy counts match the windows"
  forall s: slot_t do busy[s] = slot_windows(s) end;

invariant "marks of a new burst only on open entries"
  forall s: slot_t do pending[s] -> table[s].state = OPEN end;

-- Order

invariant "table agrees with the stacking rules in link order"
  forall s: slot_t do agrees(table[s], pending[s], reference[s]) end;

-- Data

invariant "a dropped look never reaches a stack"
  forall b: beam_t do beam_status[b] = DROPPED -> delivered[b] = 0 end;

invariant "every granted look reaches its stack exactly once"
  quiet() -> forall b: beam_t do
    (beam_status[b] = GRANTED -> delivered[b] = 1) & beam_status[b] != PRESENTED
  end;

-- Deadlock

liveness "the stream always completes"
  quiet();

-- Reached at least once

cover "a beam waits for the drain of its slot"
  event_valid & event.kind = EVENT_BEAM & table[slot_of(event.location)].state = CLOSED;

cover "a beam needs the slot of another open location"
  event_valid & event.kind = EVENT_BEAM & table[slot_of(event.location)].state = OPEN
  & table[slot_of(event.location)].location != event.location;

cover "the grant path finds an entry behind the footprint before the sweep"
  event_valid & event.kind = EVENT_BEAM & lookup_valid & lookup.state = OPEN & lookup_pending
  & behind(lookup.location);

cover "a beam is dropped at a limit record"
  exists b: beam_t do beam_status[b] = DROPPED end;

cover "two windows on one slot"
  exists s: slot_t do busy[s] = 2 end;

cover "a stack is sent again after a packetizer reset"
  drain_state = DRAIN_BODY & !drain_marker & last_valid & last_seq = drain_seq;

cover "the empty cut stack is sent again after a packetizer reset"
  marker_sent_again & drain_state = DRAIN_BODY & drain_marker;

cover "a core reset cuts a stack"
  packetizer_state = PACK_CUT_BODY;

cover "a flush or configuration packet removes the record of a stack in drain"
  exists s: slot_t do table[s].state = CLOSED & table[s].reason = CLOSE_LIMIT & !table[s].keeps_record end;
