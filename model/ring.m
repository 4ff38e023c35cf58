-- ring messages of three nodes, node 0 collecting true pairs

const
  NODES: 3;
  EVENTS: 1;
  COLLECTOR: 0;
  FIFO_DEPTH: 2;
  LINK_DEPTH: 1;
  HOPS: 2;
  STOP_HOPS: 1;
  FINE_MAX: 2;
  WINDOW: 1;
  MATCH_LIMIT: 1;
  HOLD_TIMEOUT: 1;
  RETENTION: 3;
  LAPSE: 2;
  TIME_MAX: 4;
  REMOVED_NODE: 1;

type
  node_t: 0..NODES-1;
  slot_t: 0..EVENTS-1;
  tick_t: 0..TIME_MAX;
  fine_t: 0..FINE_MAX;
  hops_t: 0..HOPS;
  lapse_t: 0..LAPSE;
  count_t: 0..3;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  link_index_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;

  kind_t: enum { COINCIDENCE, CDP, TRUE_PAIR };

  -- coincidence: event is the source; cdp: event is the source, partner the destination;
  -- true pair: event is the joining holder, partner the cdp source
  packet_t: record
    kind: kind_t;
    node: node_t;
    slot: slot_t;
    partner_node: node_t;
    partner_slot: slot_t;
    hops: hops_t;
  end;

  fifo_t: record
    count: fifo_count_t;
    entry: array [fifo_index_t] of packet_t;
  end;

  link_t: record
    count: link_count_t;
    entry: array [link_index_t] of packet_t;
  end;

  phase_t: enum { LIVE, CLOSED };
  role_t: enum { FREE, SENDER, HOLDER, JOINER };
  outcome_t: enum { NO_OUTCOME, SINGLE, SENT, HOLDER_JOINED, HOLDER_TIMED_OUT };

  event_t: record
    phase: phase_t;
    birth: tick_t;
    fine: fine_t;
    role: role_t;
    partner_node: node_t;
    partner_slot: slot_t;
    cdp_sent: boolean;
    cdp_waiting: boolean;
    joined: boolean;
    outcome: outcome_t;
  end;

  stop_t: record
    valid: boolean;
    origin: node_t;
    hops: hops_t;
    age: lapse_t;
  end;

  view_t: record
    high: boolean;
    age: lapse_t;
  end;

var
  now: tick_t;
  event: array [node_t] of array [slot_t] of event_t;
  coincidence_fifo: array [node_t] of fifo_t;
  pair_fifo: array [node_t] of fifo_t;
  downstream_link: array [node_t] of link_t;
  upstream_link: array [node_t] of link_t;

  -- hold views: the fill of the neighbour fifo that this lane feeds
  downstream_view: array [node_t] of view_t;
  upstream_view: array [node_t] of view_t;

  own_stop: array [node_t] of boolean;
  ring_stop: array [node_t] of stop_t;
  removed: array [node_t] of boolean;

  -- bookkeeping for the checks
  pairs_formed: array [node_t] of array [slot_t] of count_t;
  pairs_delivered: array [node_t] of array [slot_t] of count_t;
  lost: array [node_t] of array [slot_t] of boolean;

function next_node(n: node_t): node_t;
begin
  return (n + 1) % NODES;
end;

function previous_node(n: node_t): node_t;
begin
  return (n + NODES - 1) % NODES;
end;

function age(n: node_t; s: slot_t): tick_t;
begin
  return now - event[n][s].birth;
end;

function earlier(a: node_t; i: slot_t; b: node_t; j: slot_t): boolean;
begin
  if event[a][i].birth != event[b][j].birth then
    return event[a][i].birth < event[b][j].birth;
  end;
  if event[a][i].fine != event[b][j].fine then
    return event[a][i].fine < event[b][j].fine;
  end;
  return a < b;
end;

function coincident(a: node_t; i: slot_t; b: node_t; j: slot_t): boolean;
begin
  return event[a][i].birth = event[b][j].birth
    & event[a][i].fine <= event[b][j].fine + WINDOW
    & event[b][j].fine <= event[a][i].fine + WINDOW;
end;

function fifo_high(f: fifo_t): boolean;
begin
  return f.count = FIFO_DEPTH;
end;

function fill_high(n: node_t): boolean;
begin
  return fifo_high(coincidence_fifo[n]) | fifo_high(pair_fifo[n]);
end;

function fill_low(n: node_t): boolean;
begin
  return coincidence_fifo[n].count = 0 & pair_fifo[n].count = 0;
end;

function stopped(n: node_t): boolean;
begin
  return own_stop[n] | ring_stop[n].valid;
end;

-- queues

procedure fifo_push(var f: fifo_t; p: packet_t);
begin
  assert f.count < FIFO_DEPTH "push into a full fifo";
  f.entry[f.count] := p;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: fifo_index_t do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure link_pop(var l: link_t);
begin
  for i: link_index_t do
    if i + 1 < l.count then
      l.entry[i] := l.entry[i + 1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

procedure mark_lost(p: packet_t);
begin
  lost[p.node][p.slot] := true;
  if p.kind != COINCIDENCE then
    lost[p.partner_node][p.partner_slot] := true;
  end;
end;

-- a serdes cannot be held off, so a full receive fifo drops and counts
procedure link_send(var l: link_t; p: packet_t; destination: node_t);
begin
  if removed[destination] then
    mark_lost(p);
  elsif l.count = LINK_DEPTH then
    mark_lost(p);
  else
    l.entry[l.count] := p;
    l.count := l.count + 1;
  end;
end;

-- a fill crossing is reported at once, ahead of the next data packet
procedure report_fills(n: node_t);
begin
  if !removed[next_node(n)] then
    upstream_view[next_node(n)].high := fifo_high(pair_fifo[n]);
    upstream_view[next_node(n)].age := 0;
  end;
  if !removed[previous_node(n)] then
    downstream_view[previous_node(n)].high := fifo_high(coincidence_fifo[n]);
    downstream_view[previous_node(n)].age := 0;
  end;
  if fill_high(n) then
    own_stop[n] := true;
  elsif fill_low(n) then
    own_stop[n] := false;
  end;
end;

-- stops are soft state: repeated in every status, relayed with a hop count
procedure relay_stop(n: node_t; m: node_t);
begin
  if own_stop[n] then
    if !ring_stop[m].valid | ring_stop[m].hops <= STOP_HOPS then
      ring_stop[m].valid := true;
      ring_stop[m].origin := n;
      ring_stop[m].hops := STOP_HOPS;
      ring_stop[m].age := 0;
    end;
  elsif ring_stop[n].valid & ring_stop[n].hops > 0 & ring_stop[n].origin != m then
    if !ring_stop[m].valid | ring_stop[m].hops <= ring_stop[n].hops - 1 then
      ring_stop[m].valid := true;
      ring_stop[m].origin := ring_stop[n].origin;
      ring_stop[m].hops := ring_stop[n].hops - 1;
      ring_stop[m].age := 0;
    end;
  end;
end;

procedure deliver(p: packet_t);
begin
  pairs_delivered[p.node][p.slot] := pairs_delivered[p.node][p.slot] + 1;
  pairs_delivered[p.partner_node][p.partner_slot] := pairs_delivered[p.partner_node][p.partner_slot] + 1;
  assert pairs_delivered[p.node][p.slot] <= 1 "event delivered in two true pairs";
  assert pairs_delivered[p.partner_node][p.partner_slot] <= 1 "event delivered in two true pairs";
end;

procedure issue_cdp(n: node_t; s: slot_t);
var p: packet_t;
begin
  if !fifo_high(pair_fifo[n]) then
    p.kind := CDP;
    p.node := n;
    p.slot := s;
    p.partner_node := event[n][s].partner_node;
    p.partner_slot := event[n][s].partner_slot;
    undefine p.hops;
    fifo_push(pair_fifo[n], p);
    event[n][s].cdp_waiting := false;
    report_fills(n);
  end;
end;

procedure close_event(n: node_t; s: slot_t);
var e: event_t;
begin
  e := event[n][s];
  assert !(e.role = HOLDER & e.joined & e.cdp_sent) "holder both timed out and joined";
  switch e.role
    case FREE:
      e.outcome := SINGLE;
    case SENDER:
      e.outcome := SENT;
    case JOINER:
      e.outcome := HOLDER_JOINED;
    case HOLDER:
      if e.joined then
        e.outcome := HOLDER_JOINED;
      else
        assert e.cdp_sent "holder retired before its time-out";
        e.outcome := HOLDER_TIMED_OUT;
      end;
  end;
  if e.cdp_waiting then
    lost[n][s] := true;
    lost[e.partner_node][e.partner_slot] := true;
    e.cdp_waiting := false;
  end;
  e.phase := CLOSED;
  event[n][s] := e;
end;

-- join an incoming cdp, or drop it
procedure take_cdp(n: node_t; p: packet_t);
var s: slot_t; join: boolean; pair: packet_t;
begin
  s := p.partner_slot;
  join := false;
  if event[n][s].phase != LIVE then
    mark_lost(p);
  elsif event[n][s].joined then
    lost[p.node][p.slot] := true;
  elsif event[n][s].cdp_sent then
    -- crossing cdps: only the earlier event joins, the other side drops without a count
    if earlier(n, s, p.node, p.slot)
       & event[n][s].partner_node = p.node & event[n][s].partner_slot = p.slot then
      join := true;
    end;
  elsif event[n][s].role = HOLDER
        & !(event[n][s].partner_node = p.node & event[n][s].partner_slot = p.slot) then
    lost[p.node][p.slot] := true;
  else
    join := true;
  end;

  if join then
    event[n][s].joined := true;
    if event[n][s].role = FREE then
      event[n][s].role := JOINER;
      event[n][s].partner_node := p.node;
      event[n][s].partner_slot := p.slot;
    end;
    pairs_formed[n][s] := pairs_formed[n][s] + 1;
    pairs_formed[p.node][p.slot] := pairs_formed[p.node][p.slot] + 1;
    assert pairs_formed[n][s] <= 1 "event joined into two true pairs";
    assert pairs_formed[p.node][p.slot] <= 1 "event joined into two true pairs";
    pair.kind := TRUE_PAIR;
    pair.node := n;
    pair.slot := s;
    pair.partner_node := p.node;
    pair.partner_slot := p.slot;
    undefine pair.hops;
    if n = COLLECTOR then
      deliver(pair);
    else
      fifo_push(pair_fifo[n], pair);
    end;
  end;
end;

-- lookup of a coincidence packet against the local history
procedure lookup(n: node_t; p: packet_t);
begin
  for s: slot_t do
    if event[n][s].phase = LIVE & coincident(n, s, p.node, p.slot) then
      if event[n][s].role = FREE then
        event[n][s].partner_node := p.node;
        event[n][s].partner_slot := p.slot;
        if earlier(n, s, p.node, p.slot) then
          event[n][s].role := SENDER;
          event[n][s].cdp_sent := true;
          event[n][s].cdp_waiting := true;
          issue_cdp(n, s);
        else
          event[n][s].role := HOLDER;
        end;
      end;
    end;
  end;
end;

procedure clear_link(var l: link_t);
begin
  for i: link_index_t do
    if i < l.count then
      mark_lost(l.entry[i]);
    end;
  end;
  l.count := 0;
  undefine l.entry;
end;

function quiet(): boolean;
begin
  return now = TIME_MAX
    & forall n: node_t do
        removed[n]
        | (coincidence_fifo[n].count = 0 & pair_fifo[n].count = 0
           & downstream_link[n].count = 0 & upstream_link[n].count = 0
           & !stopped(n)
           & forall s: slot_t do event[n][s].phase = CLOSED end)
      end;
end;

procedure acquire(n: node_t; s: slot_t; f: fine_t);
var p: packet_t;
begin
  event[n][s].phase := LIVE;
  event[n][s].birth := now;
  event[n][s].fine := f;
  p.kind := COINCIDENCE;
  p.node := n;
  p.slot := s;
  undefine p.partner_node;
  undefine p.partner_slot;
  p.hops := HOPS;
  if fifo_high(coincidence_fifo[n]) then
    lost[n][s] := true;
  else
    fifo_push(coincidence_fifo[n], p);
  end;
  report_fills(n);
end;

-- every node takes one event at once, at any fine time
ruleset first0: fine_t; first1: fine_t; first2: fine_t do
startstate
begin
  now := 0;
  for n: node_t do
    for s: slot_t do
      undefine event[n][s].phase;
      undefine event[n][s].birth;
      undefine event[n][s].fine;
      event[n][s].role := FREE;
      undefine event[n][s].partner_node;
      undefine event[n][s].partner_slot;
      event[n][s].cdp_sent := false;
      event[n][s].cdp_waiting := false;
      event[n][s].joined := false;
      event[n][s].outcome := NO_OUTCOME;
      pairs_formed[n][s] := 0;
      pairs_delivered[n][s] := 0;
      lost[n][s] := false;
    end;
    coincidence_fifo[n].count := 0;
    undefine coincidence_fifo[n].entry;
    pair_fifo[n].count := 0;
    undefine pair_fifo[n].entry;
    downstream_link[n].count := 0;
    undefine downstream_link[n].entry;
    upstream_link[n].count := 0;
    undefine upstream_link[n].entry;
    downstream_view[n].high := false;
    downstream_view[n].age := 0;
    upstream_view[n].high := false;
    upstream_view[n].age := 0;
    own_stop[n] := false;
    ring_stop[n].valid := false;
    undefine ring_stop[n].origin;
    undefine ring_stop[n].hops;
    ring_stop[n].age := 0;
    removed[n] := false;
  end;
  acquire(0, 0, first0);
  acquire(1, 0, first1);
  acquire(2, 0, first2);
end;
end;

-- coincidence lane (txd)
ruleset n: node_t do
  rule "txd send"
    !removed[n] & coincidence_fifo[n].count > 0
    & !downstream_view[n].high
    & age(coincidence_fifo[n].entry[0].node, coincidence_fifo[n].entry[0].slot) <= MATCH_LIMIT
  ==>
  begin
    link_send(downstream_link[n], coincidence_fifo[n].entry[0], next_node(n));
    fifo_pop(coincidence_fifo[n]);
    report_fills(n);
  end;

  rule "txd expire head"
    !removed[n] & coincidence_fifo[n].count > 0
    & age(coincidence_fifo[n].entry[0].node, coincidence_fifo[n].entry[0].slot) > MATCH_LIMIT
  ==>
  begin
    mark_lost(coincidence_fifo[n].entry[0]);
    fifo_pop(coincidence_fifo[n]);
    report_fills(n);
  end;
end;

-- pair lane (txu); the collection node never holds
ruleset n: node_t do
  rule "txu send"
    !removed[n] & pair_fifo[n].count > 0
    & (n = COLLECTOR | !upstream_view[n].high)
    & !(pair_fifo[n].entry[0].kind = CDP
        & age(pair_fifo[n].entry[0].node, pair_fifo[n].entry[0].slot) > RETENTION)
  ==>
  begin
    link_send(upstream_link[n], pair_fifo[n].entry[0], previous_node(n));
    fifo_pop(pair_fifo[n]);
    report_fills(n);
  end;

  rule "txu expire cdp at head"
    !removed[n] & pair_fifo[n].count > 0
    & pair_fifo[n].entry[0].kind = CDP
    & age(pair_fifo[n].entry[0].node, pair_fifo[n].entry[0].slot) > RETENTION
  ==>
  begin
    mark_lost(pair_fifo[n].entry[0]);
    fifo_pop(pair_fifo[n]);
    report_fills(n);
  end;
end;

-- periodic status packets
procedure send_down_status(n: node_t);
var m: node_t;
begin
  m := next_node(n);
  if !removed[m] then
    upstream_view[m].high := fifo_high(pair_fifo[n]);
    upstream_view[m].age := 0;
    relay_stop(n, m);
  end;
end;

procedure send_up_status(n: node_t);
var m: node_t;
begin
  m := previous_node(n);
  if !removed[m] then
    downstream_view[m].high := fifo_high(coincidence_fifo[n]);
    downstream_view[m].age := 0;
    relay_stop(n, m);
  end;
end;

-- receive on rxu: coincidence packets; forwarding never waits
ruleset n: node_t do
  rule "rxu coincidence"
    !removed[n] & downstream_link[previous_node(n)].count > 0
  ==>
  var p: packet_t;
  begin
    p := downstream_link[previous_node(n)].entry[0];
    link_pop(downstream_link[previous_node(n)]);
    if p.kind != COINCIDENCE then
      error "pair channel packet on the coincidence channel";
    end;
    if p.node = n then
      error "own coincidence packet came back";
    end;
    if age(p.node, p.slot) > MATCH_LIMIT then
      mark_lost(p);
    else
      lookup(n, p);
      if p.hops > 1 then
        p.hops := p.hops - 1;
        if fifo_high(coincidence_fifo[n]) then
          mark_lost(p);
        else
          fifo_push(coincidence_fifo[n], p);
        end;
      end;
    end;
    report_fills(n);
  end;
end;

-- receive on rxd: cdps and true pairs; the core waits for room in the pair fifo
ruleset n: node_t do
  rule "rxd pair packet"
    !removed[n] & upstream_link[next_node(n)].count > 0
    & !fifo_high(pair_fifo[n])
  ==>
  var p: packet_t;
  begin
    p := upstream_link[next_node(n)].entry[0];
    link_pop(upstream_link[next_node(n)]);
    switch p.kind
      case COINCIDENCE:
        error "coincidence packet on the pair channel";
      case CDP:
        if p.node = n then
          error "cdp came back to its source";
        end;
        if age(p.node, p.slot) > RETENTION then
          mark_lost(p);
        elsif p.partner_node = n then
          take_cdp(n, p);
        else
          fifo_push(pair_fifo[n], p);
        end;
      case TRUE_PAIR:
        if p.node = n then
          error "true pair came back to its joining node";
        end;
        if n = COLLECTOR then
          deliver(p);
        else
          fifo_push(pair_fifo[n], p);
        end;
    end;
    report_fills(n);
  end;
end;

-- cdps wait for room in the pair fifo
ruleset n: node_t; s: slot_t do
  rule "issue waiting cdp"
    !removed[n] & event[n][s].cdp_waiting & !fifo_high(pair_fifo[n])
  ==>
  begin
    issue_cdp(n, s);
  end;
end;

-- module removal
ruleset n: node_t do
  rule "remove module"
    n = REMOVED_NODE & !removed[n]
  ==>
  begin
    removed[n] := true;
    clear_link(downstream_link[previous_node(n)]);
    clear_link(upstream_link[next_node(n)]);
    clear_link(downstream_link[n]);
    clear_link(upstream_link[n]);
    for i: fifo_index_t do
      if i < coincidence_fifo[n].count then
        mark_lost(coincidence_fifo[n].entry[i]);
      end;
      if i < pair_fifo[n].count then
        mark_lost(pair_fifo[n].entry[i]);
      end;
    end;
    for s: slot_t do
      lost[n][s] := true;
    end;
  end;
end;

-- time base, holder time-out and retirement
rule "tick"
  true
==>
begin
  if now < TIME_MAX then
    now := now + 1;
  end;
  for n: node_t do
    if !removed[n] then
      for s: slot_t do
        if event[n][s].phase = LIVE & event[n][s].role = HOLDER & !event[n][s].joined
           & !event[n][s].cdp_sent & age(n, s) >= HOLD_TIMEOUT then
          event[n][s].cdp_sent := true;
          event[n][s].cdp_waiting := true;
          issue_cdp(n, s);
        end;
        if event[n][s].phase = LIVE & age(n, s) >= RETENTION then
          close_event(n, s);
        end;
      end;
      if ring_stop[n].valid then
        if ring_stop[n].age + 1 >= LAPSE then
          ring_stop[n].valid := false;
          undefine ring_stop[n].origin;
          undefine ring_stop[n].hops;
          ring_stop[n].age := 0;
        else
          ring_stop[n].age := ring_stop[n].age + 1;
        end;
      end;
      -- a hold lapses like a stop, so a removed neighbour cannot hold a lane for ever
      if downstream_view[n].high then
        if downstream_view[n].age + 1 >= LAPSE then
          downstream_view[n].high := false;
          downstream_view[n].age := 0;
        else
          downstream_view[n].age := downstream_view[n].age + 1;
        end;
      end;
      if upstream_view[n].high then
        if upstream_view[n].age + 1 >= LAPSE then
          upstream_view[n].high := false;
          upstream_view[n].age := 0;
        else
          upstream_view[n].age := upstream_view[n].age + 1;
        end;
      end;
    end;
  end;
  for n: node_t do
    if !removed[n] then
      send_down_status(n);
      send_up_status(n);
    end;
  end;
end;

rule "quiet"
  quiet()
==>
begin
end;

-- checks

invariant "a true pair is formed before it is delivered"
  forall n: node_t do forall s: slot_t do
    pairs_delivered[n][s] <= pairs_formed[n][s]
  end end;

invariant "a closed event has exactly one outcome"
  forall n: node_t do forall s: slot_t do
    (event[n][s].phase = CLOSED) = (event[n][s].outcome != NO_OUTCOME)
  end end;

-- a pair matched by both sides, with nothing lost, ends as exactly one delivered true pair
invariant "matched pair delivered once"
  quiet() ->
  forall a: node_t do forall i: slot_t do forall b: node_t do forall j: slot_t do
    (a != b & !removed[a] & !removed[b] & !lost[a][i] & !lost[b][j]
     & event[a][i].role != FREE & event[b][j].role != FREE
     & event[a][i].partner_node = b & event[a][i].partner_slot = j
     & event[b][j].partner_node = a & event[b][j].partner_slot = i)
    -> (pairs_delivered[a][i] = 1 & pairs_delivered[b][j] = 1)
  end end end end;

liveness "the ring drains and every stop lapses"
  quiet();
