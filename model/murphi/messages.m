-- Messages between the top and two lanes, and the APB readout handshake

const
  LANE_COUNT: 2;
  CREDITS: 2;
  INGRESS_DEPTH: 2;
  MERGE_DEPTH: 1;
  MACRO_DEPTH: 2;
  STAGING_DEPTH: 1;
  OUTPUT_DEPTH: 1;
  QUEUE_MAX: 2;
  RESET_BUDGET: 2;
  BUSY_LANE: 0;

type
  lane_t: 0..LANE_COUNT-1;
  lane_mask_t: 0..(1 << LANE_COUNT)-1;
  event_id_t: 0..1;
  token_t: 0..1;
  credit_t: 0..CREDITS;
  credit_sum_t: 0..CREDITS+2;
  credit_return_t: 0..2;
  beat_t: 0..2;
  kind_t: enum { DESCRIPTOR, READOUT };
  phase_t: enum { IN_RESET, INITIALIZING, RUNNING };
  apb_state_t: enum { APB_IDLE, APB_WAIT };
  mode_t: enum { EVENT_TRAFFIC, READOUT_TRAFFIC, EVENTS_HELD, RESETS };

  -- The event id and the readout's current flag are ghost values for the
  -- checks. An id counts from the next event that the evt port expects of
  -- its lane, and current marks data read for the access now pending.
  event_t: record
    lane: lane_t;
    id: event_id_t;
  end;

  event_queue_t: record
    count: 0..QUEUE_MAX;
    entry: array [0..QUEUE_MAX-1] of event_t;
  end;

  ingress_t: record
    count: 0..INGRESS_DEPTH;
    lane: array [0..INGRESS_DEPTH-1] of lane_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    token: token_t;
    current: boolean;
    beats: beat_t;
  end;

  handshake_t: record
    live: boolean;
    token: token_t;
    lane: lane_t;
    beats: beat_t;
    current: boolean;
  end;

  macro_read_t: record
    valid: boolean;
    event: event_t;
  end;

  lane_state_t: record
    unhanded: credit_t;
    input: request_t;
    fifo: event_queue_t;
    credit_return: credit_return_t;
    rdo: request_t;
  end;

  crossbar_t: record
    credits: credit_t;
    output: request_t;
    readout_next: boolean;
    merge: event_queue_t;
    merge_ready: boolean;
  end;

  apb_clk_t: record
    request: handshake_t;
    issued: boolean;
    outstanding: boolean;
    stale: boolean;
    lane: lane_t;
    acknowledge: handshake_t;
  end;

  clk_domain_t: record
    phase: phase_t;
    ingress: ingress_t;
    desc_ready: boolean;
    crossbar: array [lane_t] of crossbar_t;
    lane: array [lane_t] of lane_state_t;
    merge_last: lane_t;
    macros: event_queue_t;
    macro_read: macro_read_t;
    staging: event_queue_t;
    buffer_ready: boolean;
    output: event_queue_t;
    output_ready: boolean;
    apb: apb_clk_t;
  end;

var
  -- clk domain
  c: clk_domain_t;

  -- pclk domain
  apb_state: apb_state_t;
  apb_token: token_t;
  apb_request: handshake_t;
  apb_acknowledge_view: handshake_t;
  apb_clk_ready_view: boolean;
  apb_in_reset: boolean;
  preset_notice: boolean;

  -- environment
  mode: mode_t;
  link_valid: boolean;
  link_lane: lane_t;
  resets_left: 0..RESET_BUDGET;

  -- scoreboard
  next_id: array [lane_t] of event_id_t;

-- Queues

procedure push_event(var queue: event_queue_t; event: event_t);
begin
  queue.entry[queue.count] := event;
  queue.count := queue.count + 1;
end;

procedure pop_event(var queue: event_queue_t);
begin
  for i := 0 to QUEUE_MAX-2 do
    queue.entry[i] := queue.entry[i+1];
  end;
  undefine queue.entry[QUEUE_MAX-1];
  queue.count := queue.count - 1;
end;

procedure clear_events(var queue: event_queue_t);
begin
  undefine queue;
  queue.count := 0;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_handshake(var handshake: handshake_t);
begin
  undefine handshake;
  handshake.live := false;
end;

-- Helpers

function is_descriptor(request: request_t): boolean;
begin
  return request.valid & request.kind = DESCRIPTOR;
end;

function is_readout(request: request_t): boolean;
begin
  return request.valid & request.kind = READOUT;
end;

function lane_bit(mask: lane_mask_t; l: lane_t): boolean;
begin
  return ((mask >> l) & 1) = 1;
end;

function readouts_in_flight(): 0..2*LANE_COUNT;
var
  count: 0..2*LANE_COUNT;
begin
  count := 0;
  for l: lane_t do
    if is_readout(c.crossbar[l].output) then count := count + 1; endif;
    if is_readout(c.lane[l].input) then count := count + 1; endif;
    if c.lane[l].rdo.valid then count := count + 1; endif;
  end;
  return count;
end;

function events_drained(): boolean;
var
  idle: boolean;
begin
  idle := c.ingress.count = 0
        & c.macros.count = 0
        & !c.macro_read.valid
        & c.staging.count = 0
        & c.output.count = 0;
  for l: lane_t do
    idle := idle
          & !is_descriptor(c.crossbar[l].output)
          & !is_descriptor(c.lane[l].input)
          & c.lane[l].fifo.count = 0
          & c.crossbar[l].merge.count = 0
          & c.lane[l].credit_return = 0;
  end;
  return idle;
end;

-- Resets

procedure reset_clk_domain();
begin
  undefine c;
  c.phase := IN_RESET;
  c.ingress.count := 0;
  c.desc_ready := false;
  for l: lane_t do
    c.crossbar[l].credits := 0;
    clear_request(c.crossbar[l].output);
    c.crossbar[l].readout_next := false;
    clear_events(c.crossbar[l].merge);
    c.crossbar[l].merge_ready := false;
    c.lane[l].unhanded := CREDITS;
    clear_request(c.lane[l].input);
    clear_events(c.lane[l].fifo);
    c.lane[l].credit_return := 0;
    clear_request(c.lane[l].rdo);
    next_id[l] := 0;
  end;
  c.merge_last := 0;
  clear_events(c.macros);
  c.macro_read.valid := false;
  clear_events(c.staging);
  c.buffer_ready := false;
  clear_events(c.output);
  c.output_ready := false;
  clear_handshake(c.apb.request);
  c.apb.issued := false;
  c.apb.outstanding := false;
  c.apb.stale := false;
  clear_handshake(c.apb.acknowledge);
end;

-- Ghost renumbering

procedure renumber_queue(var queue: event_queue_t; l: lane_t);
begin
  for i := 0 to QUEUE_MAX-1 do
    if i < queue.count then
      if queue.entry[i].lane = l then
        queue.entry[i].id := 1 - queue.entry[i].id;
      endif;
    endif;
  end;
end;

procedure renumber_events(l: lane_t);
begin
  next_id[l] := 1 - next_id[l];
  renumber_queue(c.lane[l].fifo, l);
  renumber_queue(c.crossbar[l].merge, l);
  renumber_queue(c.macros, l);
  if c.macro_read.valid then
    if c.macro_read.event.lane = l then
      c.macro_read.event.id := 1 - c.macro_read.event.id;
    endif;
  endif;
  renumber_queue(c.staging, l);
  renumber_queue(c.output, l);
end;

procedure data_no_longer_current();
begin
  if c.apb.request.live then c.apb.request.current := false; endif;
  if c.apb.acknowledge.live then c.apb.acknowledge.current := false; endif;
  if apb_acknowledge_view.live then apb_acknowledge_view.current := false; endif;
  for l: lane_t do
    if is_readout(c.crossbar[l].output) then c.crossbar[l].output.current := false; endif;
    if is_readout(c.lane[l].input) then c.lane[l].input.current := false; endif;
    if c.lane[l].rdo.valid then c.lane[l].rdo.current := false; endif;
  end;
end;

procedure end_apb_access();
begin
  apb_state := APB_IDLE;
  clear_handshake(apb_request);
end;

-- One rising edge of clk

procedure clock_edge(evt_ready: boolean; offer: 0..LANE_COUNT; raised: lane_mask_t);
var
  o: clk_domain_t;
  event: event_t;
  returned: credit_return_t;
  credits: credit_sum_t;
  candidate: lane_t;
  pick: lane_t;
  found: boolean;
  desc_wanted: boolean;
  readout_wanted: boolean;
  all_home: boolean;
  delivered: boolean;
  delivered_lane: lane_t;
begin
  o := c;
  delivered := false;

  -- evt port
  if o.output.count > 0 & evt_ready then
    event := o.output.entry[0];
    assert event.id = 0 "event lost, duplicated or out of order";
    pop_event(c.output);
    delivered := true;
    delivered_lane := event.lane;
  endif;

  -- staging to output skid
  if o.staging.count > 0 & o.output_ready then
    assert c.output.count < OUTPUT_DEPTH "event for a full output skid";
    push_event(c.output, o.staging.entry[0]);
    pop_event(c.staging);
  endif;
  c.output_ready := c.output.count < OUTPUT_DEPTH;

  -- event macro read
  if o.macro_read.valid then
    assert c.staging.count < STAGING_DEPTH "macro read for a full staging";
    push_event(c.staging, o.macro_read.event);
  endif;
  undefine c.macro_read;
  c.macro_read.valid := false;
  if o.macros.count > 0 & c.staging.count < STAGING_DEPTH then
    c.macro_read.valid := true;
    c.macro_read.event := o.macros.entry[0];
    pop_event(c.macros);
  endif;

  -- record merge
  if o.buffer_ready then
    found := false;
    for step := 1 to LANE_COUNT do
      candidate := (o.merge_last + step) % LANE_COUNT;
      if !found & o.crossbar[candidate].merge.count > 0 then
        found := true;
        pick := candidate;
      endif;
    end;
    if found then
      event := o.crossbar[pick].merge.entry[0];
      pop_event(c.crossbar[pick].merge);
      c.merge_last := pick;

      -- The bypass into the staging is taken only while the macros are
      -- empty and no macro read is in flight, or an event would pass older
      -- ones that wait in the macros.
      if o.macros.count = 0 & !o.macro_read.valid & c.staging.count < STAGING_DEPTH then
        push_event(c.staging, event);
      else
        assert c.macros.count < MACRO_DEPTH "event for full macros";
        push_event(c.macros, event);
      endif;
    endif;
  endif;
  c.buffer_ready := c.macros.count < MACRO_DEPTH;

  for l: lane_t do
    returned := 0;

    -- records to the merge skid
    if o.lane[l].fifo.count > 0 & o.crossbar[l].merge_ready then
      assert c.crossbar[l].merge.count < MERGE_DEPTH "record for a full merge skid";
      push_event(c.crossbar[l].merge, o.lane[l].fifo.entry[0]);
      pop_event(c.lane[l].fifo);
      returned := returned + 1;
    endif;
    c.crossbar[l].merge_ready := c.crossbar[l].merge.count < MERGE_DEPTH;

    -- initialization hands the credits over two at a time
    if o.lane[l].unhanded > 0 then
      if o.lane[l].unhanded >= 2 then
        returned := 2;
      else
        returned := o.lane[l].unhanded;
      endif;
      c.lane[l].unhanded := o.lane[l].unhanded - returned;
    endif;

    -- descriptor retires with or without an event
    if is_descriptor(o.lane[l].input) then
      if lane_bit(raised, l) then
        assert c.lane[l].fifo.count < CREDITS "record for a full record FIFO";
        event.lane := l;
        event.id := next_id[l];
        next_id[l] := 1 - next_id[l];
        push_event(c.lane[l].fifo, event);
      else
        returned := returned + 1;
      endif;
    endif;

    -- rdo port
    if o.lane[l].rdo.valid & o.lane[l].rdo.beats = 2 then
      c.lane[l].rdo.beats := 1;
    else
      clear_request(c.lane[l].rdo);
    endif;
    if is_readout(o.lane[l].input) then
      assert !c.lane[l].rdo.valid "readout retires while the rdo port is busy";
      c.lane[l].rdo := o.lane[l].input;
    endif;

    -- request arrives
    if o.crossbar[l].output.valid then
      assert o.phase = RUNNING & o.lane[l].unhanded = 0 "request during lane initialization";
      if o.crossbar[l].output.kind = DESCRIPTOR then
        assert o.lane[l].fifo.count + (is_descriptor(o.lane[l].input) ? 1 : 0) < CREDITS
               "descriptor without a free record slot";
      else
        assert !is_readout(o.lane[l].input) & !o.lane[l].rdo.valid "second readout in the lane";
      endif;
    endif;
    c.lane[l].input := o.crossbar[l].output;
    c.lane[l].credit_return := returned;
  end;

  -- readout data at the APB unit
  for l: lane_t do
    if o.lane[l].rdo.valid then
      assert o.apb.outstanding & o.apb.lane = l "readout data without a readout";
      if o.lane[l].rdo.beats = 1 then
        c.apb.outstanding := false;
        if !o.apb.stale & o.apb.request.live & o.apb.request.token = o.lane[l].rdo.token then
          c.apb.acknowledge.live := true;
          c.apb.acknowledge.token := o.lane[l].rdo.token;
          c.apb.acknowledge.current := o.lane[l].rdo.current;
        endif;
        c.apb.stale := false;
      endif;
    endif;
  end;

  -- crossbar and credits
  for l: lane_t do
    desc_wanted := o.phase = RUNNING
                 & o.ingress.count > 0
                 & o.ingress.lane[0] = l
                 & o.crossbar[l].credits > 0;
    readout_wanted := o.phase = RUNNING
                    & o.apb.request.live
                    & !o.apb.issued
                    & !o.apb.outstanding
                    & o.apb.request.lane = l;
    credits := o.crossbar[l].credits + o.lane[l].credit_return;
    clear_request(c.crossbar[l].output);
    if readout_wanted & (o.crossbar[l].readout_next | !desc_wanted) then
      c.crossbar[l].output.valid := true;
      c.crossbar[l].output.kind := READOUT;
      c.crossbar[l].output.token := o.apb.request.token;
      c.crossbar[l].output.current := o.apb.request.current;
      c.crossbar[l].output.beats := o.apb.request.beats;
      c.crossbar[l].readout_next := false;
      c.apb.issued := true;
      c.apb.outstanding := true;
      c.apb.stale := false;
      c.apb.lane := l;
    elsif desc_wanted then
      for i := 0 to INGRESS_DEPTH-2 do
        if i + 1 < c.ingress.count then
          c.ingress.lane[i] := c.ingress.lane[i+1];
        else
          undefine c.ingress.lane[i];
        endif;
      end;
      undefine c.ingress.lane[INGRESS_DEPTH-1];
      c.ingress.count := c.ingress.count - 1;
      c.crossbar[l].output.valid := true;
      c.crossbar[l].output.kind := DESCRIPTOR;
      c.crossbar[l].readout_next := true;
      credits := credits - 1;
    endif;
    assert credits <= CREDITS "credit return beyond the lane's total";
    c.crossbar[l].credits := credits;
  end;

  -- desc port
  if offer > 0 then
    link_valid := true;
    link_lane := offer - 1;
  endif;
  if link_valid & o.desc_ready then
    assert c.ingress.count < INGRESS_DEPTH "descriptor taken without room";
    c.ingress.lane[c.ingress.count] := link_lane;
    c.ingress.count := c.ingress.count + 1;
    link_valid := false;
    undefine link_lane;
  endif;

  -- end of initialization
  if c.phase = INITIALIZING then
    all_home := true;
    for l: lane_t do
      all_home := all_home & c.lane[l].unhanded = 0 & c.lane[l].credit_return = 0;
    end;
    if all_home then
      c.phase := RUNNING;
    endif;
  endif;
  c.desc_ready := c.phase = RUNNING & c.ingress.count < INGRESS_DEPTH;

  if delivered then
    renumber_events(delivered_lane);
  endif;
end;

-- Start

ruleset start_mode: mode_t do
  startstate "power-up"
  begin
    mode := start_mode;
    resets_left := (mode = RESETS) ? RESET_BUDGET : 0;
    for l: lane_t do
      next_id[l] := 0;
    end;
    reset_clk_domain();
    apb_state := APB_IDLE;
    apb_token := 0;
    clear_handshake(apb_request);
    clear_handshake(apb_acknowledge_view);
    apb_clk_ready_view := false;
    apb_in_reset := false;
    preset_notice := false;
    link_valid := false;
    undefine link_lane;
  end;
end;

-- clk

-- Each edge takes the host's evt_ready, a descriptor offered at the link
-- (0 for none, else lane + 1) and the lanes whose retiring descriptor
-- raises an event. Only EVENT_TRAFFIC offers descriptors to both lanes.
ruleset evt_ready: boolean; offer: 0..LANE_COUNT; raised: lane_mask_t do
  rule "clk edge"
    c.phase != IN_RESET
    & (evt_ready -> mode != EVENTS_HELD)
    & (offer > 0 -> !link_valid & (offer = BUSY_LANE + 1 | mode = EVENT_TRAFFIC))
  ==>
  begin
    clock_edge(evt_ready, offer, raised);
  end;
end;

rule "rst_n asserted"
  resets_left > 0 & c.phase != IN_RESET
==>
begin
  resets_left := resets_left - 1;
  reset_clk_domain();
end;

-- Release waits until pclk has seen the clk domain leave ready. The
-- initialization of 128 cycles is far longer than the synchronizer.
rule "rst_n released"
  c.phase = IN_RESET & !apb_clk_ready_view
==>
begin
  c.phase := INITIALIZING;
end;

-- Clock crossings

rule "request reaches clk"
  c.phase != IN_RESET & c.apb.request != apb_request
==>
begin
  if c.apb.outstanding then
    c.apb.stale := true;
  endif;
  c.apb.issued := false;
  c.apb.request := apb_request;
end;

-- The synchronized presetn clears the whole clk side of the handshake and
-- marks a readout still in a lane as stale, so that it is dropped whatever
-- its token.
rule "presetn reaches clk"
  preset_notice
==>
begin
  preset_notice := false;
  if c.phase != IN_RESET then
    clear_handshake(c.apb.request);
    c.apb.issued := false;
    if c.apb.outstanding then
      c.apb.stale := true;
    endif;
    clear_handshake(c.apb.acknowledge);
  endif;
end;

rule "acknowledge reaches pclk"
  !apb_in_reset & apb_acknowledge_view != c.apb.acknowledge
==>
begin
  apb_acknowledge_view := c.apb.acknowledge;
end;

rule "clk ready reaches pclk"
  !apb_in_reset & apb_clk_ready_view != (c.phase = RUNNING)
==>
begin
  apb_clk_ready_view := c.phase = RUNNING;

  -- A clk reset also clears the acknowledge view. Otherwise the view can
  -- still hold an old acknowledge whose token the next access reuses.
  if !apb_clk_ready_view then
    clear_handshake(apb_acknowledge_view);
    if apb_state = APB_WAIT then
      end_apb_access();
    endif;
  endif;
end;

-- pclk

ruleset beats: 1..2 do
  rule "APB readout starts"
    mode != EVENT_TRAFFIC & apb_state = APB_IDLE & !apb_in_reset & apb_clk_ready_view
  ==>
  begin
    apb_state := APB_WAIT;
    apb_token := 1 - apb_token;
    data_no_longer_current();
    apb_request.live := true;
    apb_request.token := apb_token;
    apb_request.lane := BUSY_LANE;
    apb_request.beats := beats;
    apb_request.current := true;
  end;
end;

rule "APB readout completes"
  apb_state = APB_WAIT & apb_acknowledge_view.live & apb_acknowledge_view.token = apb_token
==>
begin
  assert apb_acknowledge_view.current "readout completes with another access's data";
  end_apb_access();
end;

rule "presetn asserted"
  resets_left > 0 & !apb_in_reset
==>
begin
  resets_left := resets_left - 1;
  apb_in_reset := true;
  end_apb_access();
  apb_token := 0;
  clear_handshake(apb_acknowledge_view);
  apb_clk_ready_view := false;
  preset_notice := true;
end;

-- presetn is held low for at least one pclk cycle, which is nine clk
-- cycles, so the clk side has seen it before release.
rule "presetn released"
  apb_in_reset & !preset_notice
==>
begin
  apb_in_reset := false;
end;

-- Properties

invariant "credits conserved"
  forall l: lane_t do
    c.crossbar[l].credits
    + (is_descriptor(c.crossbar[l].output) ? 1 : 0)
    + (is_descriptor(c.lane[l].input) ? 1 : 0)
    + c.lane[l].fifo.count
    + c.lane[l].credit_return
    + c.lane[l].unhanded
    = CREDITS
  end;

invariant "one readout tracked"
  readouts_in_flight() <= 1 & c.apb.outstanding = (readouts_in_flight() = 1);

invariant "no event left behind"
  events_drained() -> forall l: lane_t do next_id[l] = 0 end;

liveness "readout completes"
  apb_state = APB_IDLE & resets_left = 0;

-- Without readouts a stuck state only stutters and the deadlock check
-- finds it. Readouts keep the state moving, so those modes need this.
liveness "events drain"
  mode = EVENTS_HELD | mode = EVENT_TRAFFIC
  | (resets_left = 0 & c.phase = RUNNING & !link_valid & events_drained()
     & forall l: lane_t do c.crossbar[l].credits = CREDITS end);
