const
  KEYS: 2;
  SLICES: 2;
  SLOTS: 2;
  REORDER_BEATS: 2;
  BEAT_FIFO: 1;
  CROSSBAR_FIFO: 2;
  SLICE_FIFO: 1;
  BEATS: 3;

  -- enough that the allocator never runs dry
  SERIES_IDS: KEYS + REORDER_BEATS * SLOTS;

type
  key_t: 0..KEYS-1;
  slice_t: 0..SLICES-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..REORDER_BEATS-1;
  id_t: 0..SERIES_IDS-1;

  kind_t: enum { NONE, LOOKUP, ROOT_DEF, SERIES_DEF };

  request_t: record
    kind: kind_t;
    key: key_t;
  end;

  message_t: record
    kind: kind_t;
    key: key_t;
    tag: tag_t;
    slot: slot_t;
    slice: slice_t;
    pass: boolean;
    hit: boolean;
    id: id_t;
  end;

  beat_t: record
    tag: tag_t;
    slots: array [slot_t] of request_t;
    next: slot_t;
  end;

  result_t: record
    done: boolean;
    hit: boolean;
    id: id_t;
  end;

  reorder_entry_t: record
    valid: boolean;
    slots: array [slot_t] of request_t;
    results: array [slot_t] of result_t;
  end;

  known_t: record
    valid: boolean;
    id: id_t;
  end;

var
  beats_left: 0..BEATS;

  -- composer
  beat_fifo: array [0..BEAT_FIFO-1] of beat_t;
  beat_count: 0..BEAT_FIFO;
  roots: array [key_t] of known_t;
  next_uid: 0..KEYS;

  -- top
  crossbar_fifo: array [0..CROSSBAR_FIFO-1] of message_t;
  crossbar_count: 0..CROSSBAR_FIFO;
  next_series: 0..SERIES_IDS;
  returned: array [0..SERIES_IDS-1] of id_t;
  returned_count: 0..SERIES_IDS;
  reorder: array [tag_t] of reorder_entry_t;
  reorder_head: tag_t;
  reorder_tail: tag_t;
  reorder_count: 0..REORDER_BEATS;

  -- slices
  slice_fifo: array [slice_t] of array [0..SLICE_FIFO-1] of message_t;
  slice_count: array [slice_t] of 0..SLICE_FIFO;
  series: array [key_t] of known_t;

  -- credits held by the sender, and credits on their way back
  beat_credits: 0..BEAT_FIFO;
  beat_returns: 0..BEAT_FIFO;
  reorder_credits: 0..REORDER_BEATS;
  reorder_returns: 0..REORDER_BEATS;
  crossbar_credits: 0..CROSSBAR_FIFO;
  crossbar_returns: 0..CROSSBAR_FIFO;
  slice_credits: array [slice_t] of 0..SLICE_FIFO;
  slice_returns: array [slice_t] of 0..SLICE_FIFO;

  -- sequential reference, applied as beats leave
  reference_roots: array [key_t] of known_t;
  reference_next_uid: 0..KEYS;
  reference_series: array [key_t] of known_t;

procedure forget(var known: known_t);
begin
  undefine known;
  known.valid := false;
end;

procedure learn(var known: known_t; id: id_t);
begin
  known.valid := true;
  known.id := id;
end;

-- beat port

procedure accept(beat: array [slot_t] of request_t);
var
  tag: tag_t;
begin
  beat_credits := beat_credits - 1;
  reorder_credits := reorder_credits - 1;

  if reorder_count = REORDER_BEATS then
    error "beat descriptor without a free reorder entry";
  end;
  tag := reorder_tail;
  reorder[tag].valid := true;
  reorder[tag].slots := beat;
  for s: slot_t do
    undefine reorder[tag].results[s];
    reorder[tag].results[s].done := false;
  end;
  reorder_tail := (reorder_tail + 1) % REORDER_BEATS;
  reorder_count := reorder_count + 1;

  if beat_count = BEAT_FIFO then
    error "beat without a free composer entry";
  end;
  beat_fifo[beat_count].tag := tag;
  beat_fifo[beat_count].slots := beat;
  beat_fifo[beat_count].next := 0;
  while beat[beat_fifo[beat_count].next].kind = NONE do
    beat_fifo[beat_count].next := beat_fifo[beat_count].next + 1;
  end;
  beat_count := beat_count + 1;
end;

-- composer issue of one key

procedure compose(tag: tag_t; slot: slot_t; request: request_t);
var
  message: message_t;
begin
  undefine message;
  message.kind := request.kind;
  message.key := request.key;
  message.tag := tag;
  message.slot := slot;
  message.pass := true;
  message.hit := false;
  message.id := 0;
  message.slice := slot % SLICES;

  alias root: roots[request.key] do
    switch request.kind
    case ROOT_DEF:
      if !root.valid then
        learn(root, next_uid);
        next_uid := next_uid + 1;
      end;
      message.hit := true;
      message.id := root.id;
      message.slice := root.id % SLICES;
    case LOOKUP, SERIES_DEF:
      if root.valid then
        message.pass := false;
        message.slice := root.id % SLICES;
      end;
    else
      error "composer issue of an empty slot";
    end;
  end;

  if crossbar_count = CROSSBAR_FIFO then
    error "key without a free crossbar entry";
  end;
  crossbar_fifo[crossbar_count] := message;
  crossbar_count := crossbar_count + 1;
end;

-- slice, with one series table for expiry and strike

procedure slice_issue(message: message_t);
var
  result: message_t;
begin
  result := message;
  if !message.pass then
    alias entry: series[message.key] do
      switch message.kind
      case LOOKUP:
        result.hit := entry.valid;
        if entry.valid then
          result.id := entry.id;
        else
          result.id := 0;
        end;
      case SERIES_DEF:
        result.hit := true;
        if entry.valid then
          result.id := entry.id;
          returned[returned_count] := message.id;
          returned_count := returned_count + 1;
        else
          learn(entry, message.id);
        end;
      else
        error "slice request of an unexpected type";
      end;
    end;
  end;

  alias entry: reorder[result.tag] do
    if !entry.valid then
      error "result for a free reorder entry";
    end;
    if entry.slots[result.slot].kind != result.kind | entry.slots[result.slot].key != result.key then
      error "result in the wrong lane";
    end;
    if entry.results[result.slot].done then
      error "second result for one lane";
    end;
    entry.results[result.slot].done := true;
    entry.results[result.slot].hit := result.hit;
    entry.results[result.slot].id := result.id;
  end;
end;

-- checks on the output register, in beat order

procedure check_result(request: request_t; result: result_t);
begin
  alias root: reference_roots[request.key]; entry: reference_series[request.key] do
    switch request.kind
    case LOOKUP:
      if root.valid & entry.valid then
        assert result.hit & result.id = entry.id "lookup misses an earlier definition";
      else
        assert !result.hit & result.id = 0 "lookup hits a key not yet defined";
      end;
    case ROOT_DEF:
      if !root.valid then
        learn(root, reference_next_uid);
        reference_next_uid := reference_next_uid + 1;
      end;
      assert result.hit & result.id = root.id "wrong underlying ID";
    case SERIES_DEF:
      if !root.valid then
        assert !result.hit & result.id = 0 "series definition accepted without its root";
      elsif entry.valid then
        assert result.hit & result.id = entry.id "series defined twice with different IDs";
      else
        assert result.hit "series definition refused";
        for k: key_t do
          if reference_series[k].valid then
            assert reference_series[k].id != result.id "series ID given twice";
          end;
        end;
        learn(entry, result.id);
      end;
    else
    end;
  end;
end;

procedure reset();
begin
  beats_left := BEATS;
  undefine beat_fifo;
  beat_count := 0;
  for k: key_t do
    forget(roots[k]);
    forget(series[k]);
    forget(reference_roots[k]);
    forget(reference_series[k]);
  end;
  next_uid := 0;
  reference_next_uid := 0;
  crossbar_credits := CROSSBAR_FIFO;
  crossbar_returns := 0;
  reorder_returns := 0;
  beat_returns := 0;
  beat_credits := BEAT_FIFO;
  reorder_credits := REORDER_BEATS;
  undefine crossbar_fifo;
  crossbar_count := 0;
  next_series := 0;
  undefine returned;
  returned_count := 0;
  for t: tag_t do
    undefine reorder[t];
    reorder[t].valid := false;
  end;
  reorder_head := 0;
  reorder_tail := 0;
  reorder_count := 0;
  for s: slice_t do
    slice_credits[s] := SLICE_FIFO;
    slice_returns[s] := 0;
    undefine slice_fifo[s];
    slice_count[s] := 0;
  end;
end;

startstate
begin
  reset();
end;

-- feed

ruleset kind0: kind_t; key0: key_t; kind1: kind_t; key1: key_t do
  rule "beat"
    beats_left > 0 & beat_credits > 0 & reorder_credits > 0
    & (kind0 != NONE | kind1 != NONE)
    & (kind0 != NONE | key0 = 0)
    & (kind1 != NONE | key1 = 0)
  ==>
  var
    beat: array [slot_t] of request_t;
  begin
    beat[0].kind := kind0;
    beat[0].key := key0;
    beat[1].kind := kind1;
    beat[1].key := key1;
    for s: slot_t do
      if beat[s].kind = NONE then
        undefine beat[s].key;
      end;
    end;
    accept(beat);
    beats_left := beats_left - 1;
  end;
end;

-- composer issue in slot order

rule "composer issue"
  beat_count > 0 & crossbar_credits > 0
==>
var
  slot: slot_t;
  last: boolean;
begin
  alias head: beat_fifo[0] do
    slot := head.next;
    crossbar_credits := crossbar_credits - 1;
    compose(head.tag, slot, head.slots[slot]);

    last := true;
    for s: slot_t do
      if s > slot & head.slots[s].kind != NONE & last then
        head.next := s;
        last := false;
      end;
    end;
  end;

  if last then
    for i := 0 to BEAT_FIFO-1 do
      if i > 0 then
        beat_fifo[i-1] := beat_fifo[i];
      end;
    end;
    undefine beat_fifo[BEAT_FIFO-1];
    beat_count := beat_count - 1;
    beat_returns := beat_returns + 1;
  end;
end;

-- crossbar in order

rule "crossbar"
  crossbar_count > 0 & slice_credits[crossbar_fifo[0].slice] > 0
==>
var
  message: message_t;
begin
  message := crossbar_fifo[0];
  for i := 0 to CROSSBAR_FIFO-1 do
    if i > 0 then
      crossbar_fifo[i-1] := crossbar_fifo[i];
    end;
  end;
  undefine crossbar_fifo[CROSSBAR_FIFO-1];
  crossbar_count := crossbar_count - 1;
  crossbar_returns := crossbar_returns + 1;

  if message.kind = SERIES_DEF & !message.pass then
    if returned_count > 0 then
      message.id := returned[0];
      for i := 0 to SERIES_IDS-1 do
        if i > 0 & i < returned_count then
          returned[i-1] := returned[i];
        end;
      end;
      returned_count := returned_count - 1;
      undefine returned[returned_count];
    else
      assert next_series < SERIES_IDS "series IDs run out";
      message.id := next_series;
      next_series := next_series + 1;
    end;
  end;

  alias s: message.slice do
    slice_credits[s] := slice_credits[s] - 1;
    if slice_count[s] = SLICE_FIFO then
      error "key without a free slice entry";
    end;
    slice_fifo[s][slice_count[s]] := message;
    slice_count[s] := slice_count[s] + 1;
  end;
end;

-- slice issue and result

ruleset s: slice_t do
  rule "slice issue"
    slice_count[s] > 0
  ==>
  var
    message: message_t;
  begin
    message := slice_fifo[s][0];
    for i := 0 to SLICE_FIFO-1 do
      if i > 0 then
        slice_fifo[s][i-1] := slice_fifo[s][i];
      end;
    end;
    undefine slice_fifo[s][SLICE_FIFO-1];
    slice_count[s] := slice_count[s] - 1;
    slice_returns[s] := slice_returns[s] + 1;
    slice_issue(message);
  end;

  rule "slice credit"
    slice_returns[s] > 0
  ==>
  begin
    slice_returns[s] := slice_returns[s] - 1;
    slice_credits[s] := slice_credits[s] + 1;
  end;
end;

rule "crossbar credit"
  crossbar_returns > 0
==>
begin
  crossbar_returns := crossbar_returns - 1;
  crossbar_credits := crossbar_credits + 1;
end;

rule "beat credit"
  beat_returns > 0
==>
begin
  beat_returns := beat_returns - 1;
  beat_credits := beat_credits + 1;
end;

rule "reorder credit"
  reorder_returns > 0
==>
begin
  reorder_returns := reorder_returns - 1;
  reorder_credits := reorder_credits + 1;
end;

-- result cycle of the head beat

rule "result cycle"
  reorder_count > 0
  & forall s: slot_t do
      reorder[reorder_head].slots[s].kind = NONE | reorder[reorder_head].results[s].done
    end
==>
begin
  alias entry: reorder[reorder_head] do
    for s: slot_t do
      if entry.slots[s].kind != NONE then
        check_result(entry.slots[s], entry.results[s]);
      end;
    end;
    undefine entry;
    entry.valid := false;
  end;
  reorder_head := (reorder_head + 1) % REORDER_BEATS;
  reorder_count := reorder_count - 1;
  reorder_returns := reorder_returns + 1;
end;

-- a run is a few beats, after which the index starts again from clear tables
rule "clear"
  beats_left = 0 & reorder_count = 0
  & beat_returns = 0 & reorder_returns = 0 & crossbar_returns = 0
  & forall s: slice_t do slice_returns[s] = 0 end
==>
var
  holders: 0..KEYS+SERIES_IDS;
begin
  for id: id_t do
    if id < next_series then
      holders := 0;
      for k: key_t do
        if series[k].valid & series[k].id = id then
          holders := holders + 1;
        end;
      end;
      for i := 0 to SERIES_IDS-1 do
        if i < returned_count & returned[i] = id then
          holders := holders + 1;
        end;
      end;
      assert holders = 1 "series ID neither in use nor waiting for reuse";
    end;
  end;
  reset();
end;

-- properties

invariant "credits match free entries"
  beat_credits + beat_returns + beat_count = BEAT_FIFO
  & reorder_credits + reorder_returns + reorder_count = REORDER_BEATS
  & crossbar_credits + crossbar_returns + crossbar_count = CROSSBAR_FIFO
  & forall s: slice_t do
      slice_credits[s] + slice_returns[s] + slice_count[s] = SLICE_FIFO
    end;

invariant "series IDs are unique"
  forall a: key_t do
    forall b: key_t do
      (a < b & series[a].valid & series[b].valid) -> series[a].id != series[b].id
    end
  end;

liveness "drains" reorder_count = 0 & beat_count = 0;

cover "lookup hits a series defined in an earlier beat or slot"
  exists t: tag_t do
    exists s: slot_t do
      reorder[t].valid & reorder[t].slots[s].kind = LOOKUP
      & reorder[t].results[s].done & reorder[t].results[s].hit
    end
  end;

cover "younger beat complete before the head"
  reorder_count >= 2
  & forall s: slot_t do
      reorder[(reorder_head + 1) % REORDER_BEATS].slots[s].kind = NONE
      | reorder[(reorder_head + 1) % REORDER_BEATS].results[s].done
    end
  & exists s: slot_t do
      reorder[reorder_head].slots[s].kind != NONE & !reorder[reorder_head].results[s].done
    end;

cover "crossbar waits for a slice credit"
  crossbar_count > 0 & slice_credits[crossbar_fifo[0].slice] = 0;

cover "beat port waits for the reorder buffer"
  beats_left > 0 & beat_credits > 0 & reorder_credits = 0;

cover "returned series ID handed out again"
  returned_count > 0 & crossbar_count > 0
  & crossbar_fifo[0].kind = SERIES_DEF & !crossbar_fifo[0].pass;
