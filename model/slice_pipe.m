const
  ROWS: 1;
  ENTRIES: 2;
  FIELDS: 2;
  EXPIRIES: 2;
  STRIKES: 1;
  FIFO_DEPTH: 1;

  -- an insert is kept until the compare of the last read issued before its write lands
  EXPIRY_HOLD: 2;
  STRIKE_HOLD: 3;
  EXPIRY_BYPASS: 2;
  STRIKE_BYPASS: 3;

type
  row_t: 0..ROWS-1;
  entry_t: 0..ENTRIES-1;
  field_t: 0..FIELDS-1;
  expiry_t: 1..EXPIRIES;
  strike_t: 0..STRIKES-1;

  -- zero is an empty field or entry
  field_value_t: 0..EXPIRIES;
  entry_value_t: 0..FIELDS*STRIKES;

  expiry_row_t: array [field_t] of field_value_t;
  strike_row_t: array [entry_t] of entry_value_t;

  kind_t: enum { IDLE, LOOKUP, EXPIRY_DEF, SERIES_DEF };

  message_t: record
    kind: kind_t;
    expiry: expiry_t;
    strike: strike_t;
    expect_hit: boolean;
    expect_field: field_t;
    expect_entry: entry_t;
    expiry_read: expiry_row_t;
    strike_read: strike_row_t;
    corrected: boolean;
    written: boolean;
    field_found: boolean;
    field: field_t;
    hit: boolean;
    entry: entry_t;
  end;

  expiry_bypass_t: record
    valid: boolean;
    field: field_t;
    value: field_value_t;
    age: 0..EXPIRY_HOLD-1;
  end;

  strike_bypass_t: record
    valid: boolean;
    row: row_t;
    entry: entry_t;
    value: entry_value_t;
    age: 0..STRIKE_HOLD-1;
  end;

  write_t: record
    valid: boolean;
    scrub: boolean;
    row: row_t;
    data: strike_row_t;
  end;

  scrub_t: record
    valid: boolean;
    row: row_t;
    data: strike_row_t;
  end;

var
  expiry_table: expiry_row_t;
  strike_table: array [row_t] of strike_row_t;
  flipped: array [row_t] of boolean;

  reference_expiry: expiry_row_t;
  reference_strike: array [row_t] of strike_row_t;

  fifo: array [0..FIFO_DEPTH-1] of message_t;
  fifo_count: 0..FIFO_DEPTH;

  issue_reg: message_t;
  access_reg: message_t;
  read_reg: message_t;
  check_reg: message_t;

  expiry_write: record
    valid: boolean;
    data: expiry_row_t;
  end;
  strike_write: write_t;
  scrub: scrub_t;

  expiry_bypass: array [0..EXPIRY_BYPASS-1] of expiry_bypass_t;
  strike_bypass: array [0..STRIKE_BYPASS-1] of strike_bypass_t;

-- table helpers

function row_of(expiry: expiry_t; strike: strike_t): row_t;
begin
  return (expiry + strike) % ROWS;
end;

function entry_value(field: field_t; strike: strike_t): entry_value_t;
begin
  return 1 + field * STRIKES + strike;
end;

function uses_strike(kind: kind_t): boolean;
begin
  return kind = LOOKUP | kind = SERIES_DEF;
end;

procedure idle(var message: message_t);
begin
  undefine message;
  message.kind := IDLE;
end;

-- reference model, applied in issue order

procedure reference(var message: message_t);
var
  found: boolean;
  field: field_t;
  row: row_t;
  value: entry_value_t;
  placed: boolean;
begin
  message.expect_hit := false;
  found := false;
  for f: field_t do
    if !found & reference_expiry[f] = message.expiry then
      found := true;
      field := f;
    end;
  end;

  if message.kind = EXPIRY_DEF then
    if found then
      message.expect_hit := true;
      message.expect_field := field;
    else
      placed := false;
      for f: field_t do
        if !placed & reference_expiry[f] = 0 then
          reference_expiry[f] := message.expiry;
          message.expect_hit := true;
          message.expect_field := f;
          placed := true;
        end;
      end;
    end;
    return;
  end;

  if !found then
    return;
  end;

  row := row_of(message.expiry, message.strike);
  value := entry_value(field, message.strike);
  for e: entry_t do
    if !message.expect_hit & reference_strike[row][e] = value then
      message.expect_hit := true;
      message.expect_entry := e;
    end;
  end;

  if message.kind = SERIES_DEF & !message.expect_hit then
    for e: entry_t do
      if !message.expect_hit & reference_strike[row][e] = 0 then
        reference_strike[row][e] := value;
        message.expect_hit := true;
        message.expect_entry := e;
      end;
    end;
  end;
end;

-- bypass

procedure age_bypass();
begin
  for i := 0 to EXPIRY_BYPASS-1 do
    if expiry_bypass[i].valid then
      if expiry_bypass[i].age = EXPIRY_HOLD-1 then
        undefine expiry_bypass[i];
        expiry_bypass[i].valid := false;
      else
        expiry_bypass[i].age := expiry_bypass[i].age + 1;
      end;
    end;
  end;

  for i := 0 to STRIKE_BYPASS-1 do
    if strike_bypass[i].valid then
      if strike_bypass[i].age = STRIKE_HOLD-1 then
        undefine strike_bypass[i];
        strike_bypass[i].valid := false;
      else
        strike_bypass[i].age := strike_bypass[i].age + 1;
      end;
    end;
  end;
end;

-- oldest entries are applied first so the newest one wins
function merge_expiry(read: expiry_row_t): expiry_row_t;
var
  merged: expiry_row_t;
begin
  merged := read;
  for age := EXPIRY_HOLD-1 to 0 by -1 do
    for i := 0 to EXPIRY_BYPASS-1 do
      if expiry_bypass[i].valid & expiry_bypass[i].age = age then
        merged[expiry_bypass[i].field] := expiry_bypass[i].value;
      end;
    end;
  end;
  return merged;
end;

function merge_strike(row: row_t; read: strike_row_t): strike_row_t;
var
  merged: strike_row_t;
begin
  merged := read;
  for age := STRIKE_HOLD-1 to 0 by -1 do
    for i := 0 to STRIKE_BYPASS-1 do
      if strike_bypass[i].valid & strike_bypass[i].age = age & strike_bypass[i].row = row then
        merged[strike_bypass[i].entry] := strike_bypass[i].value;
      end;
    end;
  end;
  return merged;
end;

procedure add_expiry_bypass(field: field_t; value: field_value_t);
var
  done: boolean;
begin
  done := false;
  for i := 0 to EXPIRY_BYPASS-1 do
    if !done & !expiry_bypass[i].valid then
      expiry_bypass[i].valid := true;
      expiry_bypass[i].field := field;
      expiry_bypass[i].value := value;
      expiry_bypass[i].age := 0;
      done := true;
    end;
  end;
  assert done "expiry bypass overflow";
end;

procedure add_strike_bypass(row: row_t; entry: entry_t; value: entry_value_t);
var
  done: boolean;
begin
  done := false;
  for i := 0 to STRIKE_BYPASS-1 do
    if !done & !strike_bypass[i].valid then
      strike_bypass[i].valid := true;
      strike_bypass[i].row := row;
      strike_bypass[i].entry := entry;
      strike_bypass[i].value := value;
      strike_bypass[i].age := 0;
      done := true;
    end;
  end;
  assert done "strike bypass overflow";
end;

-- writes landing in the macros

procedure land_strike_write();
var
  row: row_t;
begin
  if !strike_write.valid then
    return;
  end;
  row := strike_write.row;

  for e: entry_t do
    if strike_table[row][e] != 0 then
      assert strike_write.data[e] = strike_table[row][e] "write erases a landed entry";
    end;
  end;
  strike_table[row] := strike_write.data;
  flipped[row] := false;

  -- a pending write-back or a read in flight now holds stale data
  if scrub.valid & scrub.row = row then
    undefine scrub;
    scrub.valid := false;
  end;
  if uses_strike(access_reg.kind) & row_of(access_reg.expiry, access_reg.strike) = row then
    access_reg.written := true;
  end;
  if uses_strike(read_reg.kind) & row_of(read_reg.expiry, read_reg.strike) = row then
    read_reg.written := true;
  end;

  undefine strike_write;
  strike_write.valid := false;
end;

procedure land_expiry_write();
begin
  if !expiry_write.valid then
    return;
  end;
  for f: field_t do
    if expiry_table[f] != 0 then
      assert expiry_write.data[f] = expiry_table[f] "write erases a landed expiry";
    end;
  end;
  expiry_table := expiry_write.data;
  undefine expiry_write;
  expiry_write.valid := false;
end;

-- stage 13 correction, expiry compare and insert

procedure expiry_stage(var message: message_t; var add: boolean; var add_field: field_t);
var
  merged: expiry_row_t;
  placed: boolean;
begin
  if message.kind = IDLE then
    return;
  end;

  merged := merge_expiry(message.expiry_read);
  message.field_found := false;
  for f: field_t do
    if !message.field_found & merged[f] = message.expiry then
      message.field_found := true;
      message.field := f;
    end;
  end;
  undefine message.expiry_read;

  if message.kind = EXPIRY_DEF then
    message.hit := message.field_found;
    if !message.field_found then
      placed := false;
      for f: field_t do
        if !placed & merged[f] = 0 then
          merged[f] := message.expiry;
          message.hit := true;
          message.field := f;
          placed := true;
          expiry_write.valid := true;
          expiry_write.data := merged;
          add := true;
          add_field := f;
        end;
      end;
    end;
  end;

  if uses_strike(message.kind) & message.corrected & !message.written & !scrub.valid then
    scrub.valid := true;
    scrub.row := row_of(message.expiry, message.strike);
    scrub.data := message.strike_read;
  end;
  undefine message.corrected;
end;

-- stage 14 entry compare, series insert and result

procedure strike_stage(var message: message_t; var add: boolean; var add_entry: entry_t);
var
  row: row_t;
  merged: strike_row_t;
  value: entry_value_t;
begin
  if message.kind = IDLE then
    return;
  end;

  if uses_strike(message.kind) then
    message.hit := false;
    if message.field_found then
      row := row_of(message.expiry, message.strike);
      merged := merge_strike(row, message.strike_read);
      value := entry_value(message.field, message.strike);
      for e: entry_t do
        if !message.hit & merged[e] = value then
          message.hit := true;
          message.entry := e;
        end;
      end;

      if message.kind = SERIES_DEF & !message.hit then
        for e: entry_t do
          if !message.hit & merged[e] = 0 then
            merged[e] := value;
            message.hit := true;
            message.entry := e;
            strike_write.valid := true;
            strike_write.scrub := false;
            strike_write.row := row;
            strike_write.data := merged;
            add := true;
            add_entry := e;
          end;
        end;
      end;
    end;
  end;

  if message.hit != message.expect_hit then
    if message.kind = LOOKUP then
      error "lookup result differs from the order of issue";
    else
      error "definition result differs from the order of issue";
    end;
  end;
  if message.hit & message.kind = EXPIRY_DEF then
    assert message.field = message.expect_field "expiry in the wrong field";
  elsif message.hit then
    assert message.entry = message.expect_entry "series in the wrong entry";
  end;
end;

-- one clock edge

procedure clock(input: message_t; flip: boolean; flip_row: row_t);
var
  candidate: message_t;
  from_fifo: boolean;
  issued: boolean;
  strike_reserved: boolean;
  expiry_reserved: boolean;
  row: row_t;
  add_strike: boolean;
  add_entry: entry_t;
  strike_row: row_t;
  strike_value: entry_value_t;
  add_expiry: boolean;
  add_field: field_t;
begin
  -- writes reserved by the definitions that decide at this edge
  strike_reserved := check_reg.kind = SERIES_DEF;
  expiry_reserved := read_reg.kind = EXPIRY_DEF;

  -- macro accesses
  land_strike_write();
  land_expiry_write();
  if issue_reg.kind != IDLE then
    issue_reg.expiry_read := expiry_table;
    if uses_strike(issue_reg.kind) then
      row := row_of(issue_reg.expiry, issue_reg.strike);
      issue_reg.strike_read := strike_table[row];
      issue_reg.corrected := flipped[row];
      issue_reg.written := false;
    end;
  end;

  -- compares see the bypass as it stood during the cycle
  add_strike := false;
  strike_stage(check_reg, add_strike, add_entry);
  if add_strike then
    strike_row := row_of(check_reg.expiry, check_reg.strike);
    strike_value := entry_value(check_reg.field, check_reg.strike);
  end;
  check_reg := read_reg;
  add_expiry := false;
  expiry_stage(check_reg, add_expiry, add_field);
  age_bypass();
  if add_strike then
    add_strike_bypass(strike_row, add_entry, strike_value);
  end;
  if add_expiry then
    add_expiry_bypass(add_field, check_reg.expiry);
  end;
  read_reg := access_reg;
  access_reg := issue_reg;

  -- issue
  from_fifo := fifo_count > 0;
  if from_fifo then
    candidate := fifo[0];
  else
    candidate := input;
  end;
  issued := false;
  idle(issue_reg);
  if candidate.kind != IDLE then
    if !(uses_strike(candidate.kind) & strike_reserved) & !expiry_reserved then
      reference(candidate);
      issue_reg := candidate;
      issued := true;
    end;
  end;

  if issued & from_fifo then
    for i := 0 to FIFO_DEPTH-1 do
      if i > 0 then
        fifo[i-1] := fifo[i];
      end;
    end;
    idle(fifo[FIFO_DEPTH-1]);
    fifo_count := fifo_count - 1;
  end;
  if input.kind != IDLE & !(issued & !from_fifo) then
    fifo[fifo_count] := input;
    fifo_count := fifo_count + 1;
  end;

  -- correction write-back in a cycle that no message uses
  if !strike_write.valid & scrub.valid & !strike_reserved & !(issued & uses_strike(issue_reg.kind)) then
    strike_write.valid := true;
    strike_write.scrub := true;
    strike_write.row := scrub.row;
    strike_write.data := scrub.data;
    undefine scrub;
    scrub.valid := false;
  end;

  -- single-bit upset
  if flip then
    flipped[flip_row] := true;
  end;
end;

function drained(): boolean;
begin
  return fifo_count = 0 & issue_reg.kind = IDLE & access_reg.kind = IDLE
       & read_reg.kind = IDLE & check_reg.kind = IDLE
       & !strike_write.valid & !expiry_write.valid;
end;

startstate
begin
  for f: field_t do
    expiry_table[f] := 0;
    reference_expiry[f] := 0;
  end;
  for r: row_t do
    for e: entry_t do
      strike_table[r][e] := 0;
      reference_strike[r][e] := 0;
    end;
    flipped[r] := false;
  end;
  for i := 0 to FIFO_DEPTH-1 do
    idle(fifo[i]);
  end;
  fifo_count := 0;
  idle(issue_reg);
  idle(access_reg);
  idle(read_reg);
  idle(check_reg);
  undefine expiry_write;
  expiry_write.valid := false;
  undefine strike_write;
  strike_write.valid := false;
  undefine scrub;
  scrub.valid := false;
  for i := 0 to EXPIRY_BYPASS-1 do
    undefine expiry_bypass[i];
    expiry_bypass[i].valid := false;
  end;
  for i := 0 to STRIKE_BYPASS-1 do
    undefine strike_bypass[i];
    strike_bypass[i].valid := false;
  end;
end;

-- environment

ruleset flip_choice: 0..ROWS do
  rule "idle cycle"
    flip_choice = ROWS | !flipped[flip_choice]
  ==>
  var
    input: message_t;
  begin
    idle(input);
    clock(input, flip_choice < ROWS, flip_choice % ROWS);
  end;
end;

ruleset kind: 1..3; expiry: expiry_t; strike: strike_t; flip_choice: 0..ROWS do
  rule "message"
    fifo_count < FIFO_DEPTH
    & (kind != 2 | strike = 0)
    & (flip_choice = ROWS | !flipped[flip_choice])
  ==>
  var
    input: message_t;
  begin
    idle(input);
    switch kind
      case 1: input.kind := LOOKUP;
      case 2: input.kind := EXPIRY_DEF;
      else input.kind := SERIES_DEF;
    end;
    input.expiry := expiry;
    input.strike := strike;
    clock(input, flip_choice < ROWS, flip_choice % ROWS);
  end;
end;

-- properties

invariant "tables match the reference when drained"
  drained() ->
    (expiry_table = reference_expiry
     & forall r: row_t do strike_table[r] = reference_strike[r] end);

invariant "no key twice in a row"
  forall r: row_t do
    forall a: entry_t do
      forall b: entry_t do
        (a < b & strike_table[r][a] != 0) -> strike_table[r][a] != strike_table[r][b]
      end
    end
  end
  & forall a: field_t do
      forall b: field_t do
        (a < b & expiry_table[a] != 0) -> expiry_table[a] != expiry_table[b]
      end
    end;

liveness "drains" drained();

function holds(row: strike_row_t; value: entry_value_t): boolean;
begin
  return exists e: entry_t do row[e] = value end;
end;

function bypass_fills(row: row_t; entry: entry_t): boolean;
begin
  return exists i: 0..STRIKE_BYPASS-1 do
    strike_bypass[i].valid & strike_bypass[i].row = row & strike_bypass[i].entry = entry
  end;
end;

cover "lookup hits an insert that only the bypass holds"
  check_reg.kind = LOOKUP & check_reg.field_found
  & !holds(check_reg.strike_read, entry_value(check_reg.field, check_reg.strike))
  & exists i: 0..STRIKE_BYPASS-1 do
      strike_bypass[i].valid
      & strike_bypass[i].row = row_of(check_reg.expiry, check_reg.strike)
      & strike_bypass[i].value = entry_value(check_reg.field, check_reg.strike)
    end;

cover "series insert into a row that the bypass has filled"
  check_reg.kind = SERIES_DEF & check_reg.field_found
  & exists e: entry_t do
      check_reg.strike_read[e] = 0 & bypass_fills(row_of(check_reg.expiry, check_reg.strike), e)
    end;

cover "series definition finds its expiry in the bypass"
  read_reg.kind = SERIES_DEF
  & !exists f: field_t do read_reg.expiry_read[f] = read_reg.expiry end
  & exists i: 0..EXPIRY_BYPASS-1 do
      expiry_bypass[i].valid & expiry_bypass[i].value = read_reg.expiry
    end;

cover "corrected read whose row is written before its compare"
  uses_strike(read_reg.kind) & read_reg.corrected & read_reg.written;

cover "write-back lands"
  strike_write.valid & strike_write.scrub;
