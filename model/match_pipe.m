-- match pipeline, one rule firing per core clock edge

const
  SLOTS: 2;
  BINS: 3;
  RETIRE_WAIT: 3;

type
  slot_t: 0..SLOTS-1;
  bin_t: 0..BINS-1;
  base_t: 0..BINS-2;
  generation_t: 0..1;
  wait_t: 0..RETIRE_WAIT;
  lane_t: 0..1;

  -- generation is not stored by the design; it names the event for the checks
  word_t: record
    valid: boolean;
    slot: slot_t;
    generation: generation_t;
  end;

  -- E0 register
  packet_t: record
    valid: boolean;
    base: base_t;
  end;

  -- E1: bank outputs, same-cycle write data, and the index as the lookup must see it
  read_t: record
    valid: boolean;
    data: array [lane_t] of word_t;
    bypass: array [lane_t] of boolean;
    write_data: array [lane_t] of word_t;
    expected: array [lane_t] of word_t;
  end;

  -- E2 capture
  capture_t: record
    valid: boolean;
    data: array [lane_t] of word_t;
  end;

  -- E3 result
  result_t: record
    valid: boolean;
    hit: boolean;
    owner: boolean;
    slot: slot_t;
    generation: generation_t;
  end;

  history_t: record
    live: boolean;
    generation: generation_t;
    bin: bin_t;
    tagged: boolean;
  end;

  insert_phase_t: enum { INSERT_IDLE, INSERT_PENDING };
  retire_phase_t: enum { RETIRE_IDLE, RETIRE_CLEAR, RETIRE_WAITING };

var
  index: array [bin_t] of word_t;
  history: array [slot_t] of history_t;
  match_state: array [slot_t] of boolean;

  e0: packet_t;
  e1: read_t;
  e2: capture_t;
  e3: result_t;

  insert_phase: insert_phase_t;
  insert_bin: bin_t;
  insert_slot: slot_t;
  next_insert: slot_t;

  retire_phase: retire_phase_t;
  retire_slot: slot_t;
  retire_count: wait_t;
  next_retire: slot_t;

  -- checks: ownership as decided in lookup order
  owned: array [slot_t] of boolean;

function bin_of(base: base_t; lane: lane_t): bin_t;
begin
  -- lane 0 is the even bank
  if base % 2 = lane then
    return base;
  else
    return base + 1;
  end;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.slot = b.slot & a.generation = b.generation);
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.generation;
end;

startstate
begin
  for b: bin_t do
    clear_word(index[b]);
  end;
  for s: slot_t do
    history[s].live := false;
    history[s].generation := 0;
    undefine history[s].bin;
    history[s].tagged := false;
    match_state[s] := false;
    owned[s] := false;
  end;
  e0.valid := false;
  undefine e0.base;
  e1.valid := false;
  undefine e1.data;
  undefine e1.bypass;
  undefine e1.write_data;
  undefine e1.expected;
  e2.valid := false;
  undefine e2.data;
  e3.valid := false;
  e3.hit := false;
  e3.owner := false;
  undefine e3.slot;
  undefine e3.generation;
  insert_phase := INSERT_IDLE;
  undefine insert_bin;
  undefine insert_slot;
  next_insert := 0;
  retire_phase := RETIRE_IDLE;
  undefine retire_slot;
  retire_count := 0;
  next_retire := 0;
end;

-- arrival: 0 none, 1 + base a packet for bins base and base + 1
-- insertion: 0 none, 1 + bin a local event for that bin
-- grant_b: port B goes to the clear (true) or the insertion (false)
ruleset arrival: 0..BINS-1; insertion: 0..BINS; retire: boolean; grant_b: boolean do
  rule "clock"
    (insertion = 0 | (insert_phase = INSERT_IDLE & !history[next_insert].live
                      & !index[insertion - 1].valid
                      & !(retire_phase != RETIRE_IDLE & retire_slot = next_insert)))
    & (!retire | (retire_phase = RETIRE_IDLE & history[next_retire].live))
    & (!grant_b | retire_phase = RETIRE_CLEAR)
    & (grant_b | retire_phase != RETIRE_CLEAR | insert_phase = INSERT_PENDING)
  ==>
  var
    tag: boolean;
    write_b: boolean;
    write_bin: bin_t;
    write_word: word_t;
    next_e1: read_t;
    next_e2: capture_t;
    next_e3: result_t;
    choice: word_t;
    state: boolean;
    bin: bin_t;
  begin
    -- E4: tag has absolute priority on the history port
    tag := e3.valid & e3.hit & e3.owner;
    if tag then
      assert history[e3.slot].live "tag of a retired slot";
      assert history[e3.slot].generation = e3.generation "tag of a reused slot";
      assert !history[e3.slot].tagged "second tag of one event";
    end;

    -- compare and select with the match-state bypass for the lookup one stage ahead
    next_e3.valid := e2.valid;
    next_e3.hit := false;
    next_e3.owner := false;
    undefine next_e3.slot;
    undefine next_e3.generation;
    if e2.valid then
      if e2.data[0].valid then
        choice := e2.data[0];
      else
        choice := e2.data[1];
      end;
      if choice.valid then
        assert history[choice.slot].live & history[choice.slot].generation = choice.generation
          "lookup hit a retired slot";
        state := match_state[choice.slot]
                 | (e3.valid & e3.hit & e3.owner & e3.slot = choice.slot);
        assert state = owned[choice.slot] "first match does not own";
        next_e3.hit := true;
        next_e3.owner := !state;
        next_e3.slot := choice.slot;
        next_e3.generation := choice.generation;
        owned[choice.slot] := true;
      end;
    end;

    -- E2 capture
    next_e2.valid := e1.valid;
    undefine next_e2.data;
    if e1.valid then
      for lane: lane_t do
        if e1.bypass[lane] then
          next_e2.data[lane] := e1.write_data[lane];
        else
          next_e2.data[lane] := e1.data[lane];
        end;
        assert same_word(next_e2.data[lane], e1.expected[lane]) "lookup saw stale index data";
      end;
    end;

    -- port B: insertion or clear
    write_b := false;
    undefine write_bin;
    undefine write_word;
    if grant_b then
      write_b := true;
      write_bin := history[retire_slot].bin;
      clear_word(write_word);
    elsif insert_phase = INSERT_PENDING & !tag & !(retire_phase = RETIRE_WAITING & retire_count = RETIRE_WAIT) then
      write_b := true;
      write_bin := insert_bin;
      write_word.valid := true;
      write_word.slot := insert_slot;
      write_word.generation := history[insert_slot].generation;
    end;

    -- E1: both banks sampled; a same-address write leaves the read data unknown
    next_e1.valid := e0.valid;
    undefine next_e1.data;
    undefine next_e1.bypass;
    undefine next_e1.write_data;
    undefine next_e1.expected;
    if e0.valid then
      for lane: lane_t do
        bin := bin_of(e0.base, lane);
        if write_b & write_bin = bin then
          undefine next_e1.data[lane];
          next_e1.bypass[lane] := true;
          next_e1.write_data[lane] := write_word;
          next_e1.expected[lane] := write_word;
        else
          next_e1.data[lane] := index[bin];
          next_e1.bypass[lane] := false;
          undefine next_e1.write_data[lane];
          next_e1.expected[lane] := index[bin];
        end;
      end;
    end;

    -- history port and tables
    if tag then
      history[e3.slot].tagged := true;
      match_state[e3.slot] := true;
    end;
    if write_b then
      index[write_bin] := write_word;
    end;

    if insert_phase = INSERT_PENDING & write_b & !grant_b then
      history[insert_slot].live := true;
      history[insert_slot].bin := insert_bin;
      history[insert_slot].tagged := false;
      match_state[insert_slot] := false;
      owned[insert_slot] := false;
      next_insert := (insert_slot + 1) % SLOTS;
      insert_phase := INSERT_IDLE;
      undefine insert_bin;
      undefine insert_slot;
    end;

    -- the state is read only when every lookup that could have seen the bin has tagged
    if retire_phase = RETIRE_WAITING & retire_count < RETIRE_WAIT then
      retire_count := retire_count + 1;
    elsif retire_phase = RETIRE_WAITING & !tag then
      assert match_state[retire_slot] = owned[retire_slot] "outcome read before the owning tag";
      assert match_state[retire_slot] = history[retire_slot].tagged "owned event without its tag";
      history[retire_slot].live := false;
      history[retire_slot].generation := 1 - history[retire_slot].generation;
      undefine history[retire_slot].bin;
      history[retire_slot].tagged := false;
      next_retire := (retire_slot + 1) % SLOTS;
      retire_phase := RETIRE_IDLE;
      undefine retire_slot;
      retire_count := 0;
    end;
    if retire_phase = RETIRE_CLEAR & grant_b then
      retire_phase := RETIRE_WAITING;
      retire_count := 1;
    end;

    -- new requests
    if insertion > 0 then
      insert_phase := INSERT_PENDING;
      insert_bin := insertion - 1;
      insert_slot := next_insert;
    end;
    if retire then
      retire_phase := RETIRE_CLEAR;
      retire_slot := next_retire;
    end;

    -- advance
    e3 := next_e3;
    e2 := next_e2;
    e1 := next_e1;
    e0.valid := arrival > 0;
    if arrival > 0 then
      e0.base := arrival - 1;
    else
      undefine e0.base;
    end;
  end;
end;
