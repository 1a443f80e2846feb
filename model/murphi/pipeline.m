-- Lane pipeline, RQ to write-back, with both context tables

const
  SETS: 2;
  WAYS: 2;
  BEARER_KEYS: 4;
  FLOW_KEYS: 2;
  SEQ_MODULUS: 3;
  EPOCHS: 2;
  REQUEST_BUDGET: 4;
  DESCRIPTOR_CHOICES: BEARER_KEYS * (FLOW_KEYS + 1);
  READOUT_CHOICES: 2 * WAYS;
  ARRIVALS: DESCRIPTOR_CHOICES + READOUT_CHOICES;

type
  table_t: enum { BEARER, FLOW };
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..BEARER_KEYS-1;
  seq_t: 0..SEQ_MODULUS-1;
  epoch_t: 0..EPOCHS-1;
  time_t: 0..1;
  index_t: 0..REQUEST_BUDGET-1;

  -- Sequence numbers are modulo 3, so that a difference of 0 is in order,
  -- 1 is ahead (a gap) and 2 is behind. Age keeps one timestamp bit, which
  -- is enough to make either way the older one. Epochs count modulo 2, so
  -- that the allocation counter and the gaps come round within a run.
  entry_t: record
    valid: boolean;
    key: key_t;
    next_seq: seq_t;
    epoch: epoch_t;
    age: time_t;
  end;

  ways_t: array [way_t] of entry_t;

  lookup_t: record
    used: boolean;
    key: key_t;
    set: set_t;
  end;

  request_t: record
    valid: boolean;
    index: index_t;
    readout: boolean;
    readout_way: way_t;
    lookup: array [table_t] of lookup_t;
  end;

  read_stage_t: record
    request: request_t;
    data: array [table_t] of ways_t;
  end;

  match_stage_t: record
    request: request_t;
    now: time_t;
    ways: array [table_t] of ways_t;
    hit: array [table_t] of boolean;
    way: array [table_t] of way_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    entry: entry_t;
  end;

  result_stage_t: record
    request: request_t;
    write: array [table_t] of write_t;
  end;

var
  macro: array [table_t] of array [set_t] of ways_t;
  shadow: array [table_t] of array [set_t] of ways_t;
  init_set: 0..SETS;
  lane_ready: boolean;

  rq: request_t;
  rm: request_t;
  macro_out: read_stage_t;
  rd: read_stage_t;
  mt: match_stage_t;
  up: result_stage_t;
  cl: result_stage_t;
  wb: result_stage_t;

  requests_sent: 0..REQUEST_BUDGET;
  requests_emitted: 0..REQUEST_BUDGET;

  -- bearer allocation counters, the lane's in UP and the sequential one
  allocation_counter: epoch_t;
  shadow_counter: epoch_t;

-- Table helpers

-- Bearer keys 0 to 2 share set 0, so that a third key evicts, and bearer
-- key 3 lives in set 1. Both flow keys share set 0.
function set_of(t: table_t; key: key_t): set_t;
begin
  return (t = BEARER & key = BEARER_KEYS - 1) ? 1 : 0;
end;

function hits(ways: ways_t; key: key_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].key = key end;
end;

function hit_way(ways: ways_t; key: key_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].key = key then
      return w;
    endif;
  end;
  error "no way holds the key";
end;

function victim(ways: ways_t; now: time_t): way_t;
begin
  if !ways[0].valid then return 0; endif;
  if !ways[1].valid then return 1; endif;
  if (now + 2 - ways[1].age) % 2 > (now + 2 - ways[0].age) % 2 then
    return 1;
  endif;
  return 0;
end;

function choose_way(ways: ways_t; key: key_t; now: time_t): way_t;
begin
  return hits(ways, key) ? hit_way(ways, key) : victim(ways, now);
end;

function behind(old: entry_t; seq: seq_t): boolean;
begin
  return (seq + SEQ_MODULUS - old.next_seq) % SEQ_MODULUS = 2;
end;

function gap(old: entry_t; seq: seq_t): boolean;
begin
  return (seq + SEQ_MODULUS - old.next_seq) % SEQ_MODULUS = 1;
end;

-- One table update as in the processing rules. A flow entry that hits
-- while the bearer is behind only takes the new age. A new bearer takes
-- its epoch from the allocation counter, a gap steps it, and a flow that
-- moves on takes the epoch of the updated bearer.
function updated(t: table_t; hit: boolean; old: entry_t; key: key_t;
                 seq: seq_t; now: time_t; frozen: boolean;
                 epoch: epoch_t): entry_t;
var
  entry: entry_t;
begin
  entry.valid := true;
  entry.key := key;
  entry.age := now;
  entry.epoch := epoch;
  if !hit then
    entry.next_seq := (seq + 1) % SEQ_MODULUS;
  elsif frozen | behind(old, seq) then
    entry.next_seq := old.next_seq;
    entry.epoch := old.epoch;
  else
    entry.next_seq := (seq + 1) % SEQ_MODULUS;
    if t = BEARER then
      entry.epoch := gap(old, seq) ? (old.epoch + 1) % EPOCHS : old.epoch;
    endif;
  endif;
  return entry;
end;

-- Request i carries sequence number i mod 3 in both tables and timestamp
-- bit i mod 2. The keys that the requests use then decide which of them
-- are in order, ahead or behind, and which way is older.
function sequence(request: request_t): seq_t;
begin
  return request.index % SEQ_MODULUS;
end;

function timestamp(request: request_t): time_t;
begin
  return request.index % 2;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_result(var stage: result_stage_t);
begin
  undefine stage;
  stage.request.valid := false;
end;

function writes(stage: result_stage_t; t: table_t; s: set_t; w: way_t): boolean;
begin
  return stage.request.valid
       & stage.write[t].valid
       & stage.write[t].set = s
       & stage.write[t].way = w;
end;

-- One rising edge of clk

procedure clock_edge(arrival: 0..ARRIVALS);
var
  old_rq: request_t;
  old_rm: request_t;
  old_macro_out: read_stage_t;
  old_rd: read_stage_t;
  old_mt: match_stage_t;
  old_up: result_stage_t;
  old_cl: result_stage_t;
  old_wb: result_stage_t;
  s: set_t;
  key: key_t;
  ways: ways_t;
  hit: boolean;
  way: way_t;
  shadow_way: way_t;
  input: entry_t;
  shadow_hit: boolean;
  shadow_entry: entry_t;
  bearer_behind: boolean;
  bearer_in_order: boolean;
  bearer_old_epoch: epoch_t;
  bearer_epoch: epoch_t;
  shadow_behind: boolean;
  shadow_epoch: epoch_t;
  flow_choice: 0..FLOW_KEYS;
  now: time_t;
  seq: seq_t;
  choice: 0..READOUT_CHOICES-1;
  table: table_t;
begin
  old_rq := rq;
  old_rm := rm;
  old_macro_out := macro_out;
  old_rd := rd;
  old_mt := mt;
  old_up := up;
  old_cl := cl;
  old_wb := wb;

  -- EM: records leave in arrival order
  if old_cl.request.valid then
    assert old_cl.request.index = requests_emitted "record out of order";
    requests_emitted := requests_emitted + 1;
  endif;

  -- result registers advance
  wb := old_cl;
  cl := old_up;

  -- UP
  clear_result(up);
  if old_mt.request.valid then
    up.request := old_mt.request;
    seq := sequence(old_mt.request);
    bearer_behind := false;
    for t: table_t do
      if old_mt.request.lookup[t].used & old_mt.request.readout then
        s := old_mt.request.lookup[t].set;
        way := old_mt.request.readout_way;
        ways := old_mt.ways[t];
        if writes(old_up, t, s, way) then
          ways[way] := old_up.write[t].entry;
        endif;
        assert ways[way] = shadow[t][s][way] "readout differs from sequential processing";
        undefine up.write[t];
        up.write[t].valid := false;
      elsif old_mt.request.lookup[t].used then
        key := old_mt.request.lookup[t].key;
        s := old_mt.request.lookup[t].set;
        ways := old_mt.ways[t];
        hit := old_mt.hit[t];
        way := old_mt.way[t];

        -- The request right behind sees its predecessor here. The same key
        -- takes the predecessor's result, the same set re-resolves hit and
        -- victim with the predecessor's way replaced.
        if old_up.request.valid & old_up.write[t].valid & old_up.write[t].set = s then
          if old_up.write[t].entry.key = key then
            hit := true;
            way := old_up.write[t].way;
            ways[way] := old_up.write[t].entry;
          else
            ways[old_up.write[t].way] := old_up.write[t].entry;
            way := choose_way(ways, key, old_mt.now);
            hit := hits(ways, key);
          endif;
        endif;

        -- sequential reference
        shadow_way := choose_way(shadow[t][s], key, old_mt.now);
        assert hit = hits(shadow[t][s], key) & way = shadow_way
               "hit or victim differs from sequential processing";
        if hit then
          assert ways[way] = shadow[t][s][way] "entry differs from sequential processing";
        endif;

        input := ways[way];
        shadow_hit := hits(shadow[t][s], key);
        up.write[t].valid := true;
        up.write[t].set := s;
        up.write[t].way := way;
        if t = BEARER then
          up.write[t].entry := updated(t, hit, input, key, seq, old_mt.now, false, allocation_counter);
          -- the lane steps by 85, which is 1 modulo EPOCHS
          if !hit then
            allocation_counter := (allocation_counter + 1) % EPOCHS;
          endif;
          bearer_behind := hit & behind(input, seq);
          bearer_in_order := hit & input.next_seq = seq;
          if hit then
            bearer_old_epoch := input.epoch;
          else
            undefine bearer_old_epoch;
          endif;
          bearer_epoch := up.write[t].entry.epoch;

          shadow_entry := updated(t, shadow_hit, shadow[t][s][shadow_way], key, seq, old_mt.now, false,
                                  shadow_counter);
          if !shadow_hit then
            shadow_counter := (shadow_counter + 1) % EPOCHS;
          endif;
          shadow_behind := shadow_hit & behind(shadow[t][s][shadow_way], seq);
          shadow_epoch := shadow_entry.epoch;
        else
          up.write[t].entry := updated(t, hit, input, key, seq, old_mt.now, bearer_behind, bearer_epoch);
          shadow_entry := updated(t, shadow_hit, shadow[t][s][shadow_way], key, seq, old_mt.now,
                                  shadow_behind, shadow_epoch);

          -- A hole behind an in-order bearer is radio or core loss when the
          -- epochs match. The lane compares with the bearer's epoch from
          -- before its update, which an in-order bearer keeps.
          if hit & bearer_in_order & gap(input, seq) then
            assert (input.epoch = bearer_old_epoch)
                   = (shadow[t][s][shadow_way].epoch = shadow_epoch)
                   "loss decision differs from sequential processing";
          endif;
        endif;
        assert up.write[t].entry = shadow_entry "update differs from sequential processing";
        shadow[t][s][shadow_way] := shadow_entry;
      else
        undefine up.write[t];
        up.write[t].valid := false;
      endif;
    end;
  endif;

  -- MT: each way from the youngest write in flight, else the macro data
  undefine mt;
  mt.request := old_rd.request;
  if old_rd.request.valid then
    now := timestamp(old_rd.request);
    mt.now := now;
    for t: table_t do
      if old_rd.request.lookup[t].used then
        s := old_rd.request.lookup[t].set;
        for w: way_t do
          if writes(old_up, t, s, w) then
            mt.ways[t][w] := old_up.write[t].entry;
          elsif writes(old_cl, t, s, w) then
            mt.ways[t][w] := old_cl.write[t].entry;
          elsif writes(old_wb, t, s, w) then
            mt.ways[t][w] := old_wb.write[t].entry;
          else
            assert !isundefined(old_rd.data[t][w].valid)
                   "macro data used from a row being written or not yet initialized";
            mt.ways[t][w] := old_rd.data[t][w];
          endif;
        end;
        if !old_rd.request.readout then
          key := old_rd.request.lookup[t].key;
          mt.hit[t] := hits(mt.ways[t], key);
          mt.way[t] := choose_way(mt.ways[t], key, now);
        endif;
      endif;
    end;
  endif;

  -- RD register
  rd := old_macro_out;

  -- synchronous macro read, garbage when the row is written at this edge
  undefine macro_out;
  macro_out.request := old_rm;
  if old_rm.valid then
    for t: table_t do
      if old_rm.lookup[t].used then
        s := old_rm.lookup[t].set;
        for w: way_t do
          if writes(old_up, t, s, w) then
            undefine macro_out.data[t][w];
          else
            macro_out.data[t][w] := macro[t][s][w];
          endif;
        end;
      endif;
    end;
  endif;

  -- RM and RQ
  rm := old_rq;
  clear_request(rq);
  if arrival > 0 then
    assert init_set = SETS "request taken before the last initialization write";
    rq.valid := true;
    rq.index := requests_sent;
    requests_sent := requests_sent + 1;
    rq.readout := arrival > DESCRIPTOR_CHOICES;
  endif;

  -- Readouts read set 0 of either table, where the collisions happen.
  if arrival > DESCRIPTOR_CHOICES then
    choice := arrival - DESCRIPTOR_CHOICES - 1;
    table := (choice / WAYS = 0) ? BEARER : FLOW;
    rq.readout_way := choice % WAYS;
    for t: table_t do
      rq.lookup[t].used := t = table;
    end;
    rq.lookup[table].set := 0;
  elsif arrival > 0 then
    key := (arrival - 1) / (FLOW_KEYS + 1);
    flow_choice := (arrival - 1) % (FLOW_KEYS + 1);
    rq.lookup[BEARER].used := true;
    rq.lookup[BEARER].key := key;
    rq.lookup[BEARER].set := set_of(BEARER, key);
    rq.lookup[FLOW].used := flow_choice < FLOW_KEYS;
    if flow_choice < FLOW_KEYS then
      rq.lookup[FLOW].key := flow_choice;
      rq.lookup[FLOW].set := set_of(FLOW, flow_choice);
    endif;
  endif;

  -- write-back at the end of CL
  for t: table_t do
    if old_up.request.valid & old_up.write[t].valid then
      macro[t][old_up.write[t].set][old_up.write[t].way] := old_up.write[t].entry;
    endif;
  end;

  -- initialization writes an invalid entry to one set per cycle
  if init_set < SETS then
    for t: table_t do
      for w: way_t do
        undefine macro[t][init_set][w];
        macro[t][init_set][w].valid := false;
      end;
    end;
    init_set := init_set + 1;
    lane_ready := init_set = SETS;
  endif;
end;

-- Start

startstate "reset"
begin
  undefine macro;
  undefine shadow;
  for t: table_t do
    for s: set_t do
      for w: way_t do
        shadow[t][s][w].valid := false;
      end;
    end;
  end;
  init_set := 0;
  lane_ready := false;
  clear_request(rq);
  clear_request(rm);
  undefine macro_out;
  macro_out.request.valid := false;
  undefine rd;
  rd.request.valid := false;
  undefine mt;
  mt.request.valid := false;
  clear_result(up);
  clear_result(cl);
  clear_result(wb);
  requests_sent := 0;
  requests_emitted := 0;
  allocation_counter := 0;
  shadow_counter := 0;
end;

-- clk

ruleset arrival: 0..ARRIVALS do
  rule "clk edge"
    arrival > 0 -> lane_ready & requests_sent < REQUEST_BUDGET
  ==>
  begin
    clock_edge(arrival);
  end;
end;

-- Properties

invariant "one valid entry per key in a set"
  forall t: table_t do
    forall s: set_t do
      isundefined(macro[t][s][0].valid) | isundefined(macro[t][s][1].valid)
      | !(macro[t][s][0].valid & macro[t][s][1].valid
          & macro[t][s][0].key = macro[t][s][1].key)
    end
  end;
