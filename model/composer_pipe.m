const
  ROWS: 2;
  WAYS: 2;
  ROOTS: 4;
  STASH: 2;
  WALK_STEPS: 3;
  FIFO_DEPTH: 1;

  -- issue is held from this many stash roots and root definitions that may still take an entry
  HOLD_LEVEL: STASH;

  -- decision five cycles after issue, write one cycle later
  ROOT_HOLD: 3;
  ROOT_BYPASS: 3;

type
  row_t: 0..ROWS-1;
  way_t: 0..WAYS-1;
  root_t: 1..ROOTS;
  stash_index_t: 0..STASH-1;

  -- zero is an empty slot
  slot_value_t: 0..ROOTS;

  kind_t: enum { IDLE, LOOKUP, ROOT_DEF, STEP };

  operation_t: record
    kind: kind_t;
    root: root_t;
    entry: stash_index_t;
    way: way_t;
    read: array [way_t] of slot_value_t;
    hit: boolean;
  end;

  stash_entry_t: record
    valid: boolean;
    root: root_t;
    walking: boolean;
    way: way_t;
    steps: 0..WALK_STEPS-1;
    stepping: boolean;
  end;

  bypass_t: record
    valid: boolean;
    way: way_t;
    row: row_t;
    value: slot_value_t;
    age: 0..ROOT_HOLD-1;
  end;

  write_t: record
    valid: boolean;
    way: way_t;
    row: row_t;
    value: slot_value_t;
  end;

var
  table: array [way_t] of array [row_t] of slot_value_t;
  stash: array [stash_index_t] of stash_entry_t;
  defined: array [root_t] of boolean;

  fifo: array [0..FIFO_DEPTH-1] of operation_t;
  fifo_count: 0..FIFO_DEPTH;

  issue_reg: operation_t;
  access_reg: operation_t;
  read_reg: operation_t;
  correct_reg: operation_t;
  compare_reg: operation_t;

  root_write: write_t;
  bypass: array [0..ROOT_BYPASS-1] of bypass_t;

  -- a step waits for the bank, registered as in the issue stage
  step_waiting: boolean;

-- way 0 hashes every root to row 0, way 1 splits odd and even roots

function row_of(root: root_t; way: way_t): row_t;
begin
  if way = 0 then
    return 0;
  end;
  if root % 2 = 1 then
    return 0;
  end;
  return 1;
end;

procedure idle(var operation: operation_t);
begin
  undefine operation;
  operation.kind := IDLE;
end;

procedure clear_entry(var entry: stash_entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function in_stash(root: root_t): boolean;
begin
  return exists i: stash_index_t do stash[i].valid & stash[i].root = root end;
end;

function stash_count(): 0..STASH;
var
  count: 0..STASH;
begin
  count := 0;
  for i: stash_index_t do
    if stash[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function walk_under_way(): boolean;
begin
  return exists i: stash_index_t do stash[i].valid & stash[i].walking end;
end;

function is_definition(operation: operation_t): boolean;
begin
  return operation.kind = ROOT_DEF;
end;

function writes(operation: operation_t): boolean;
begin
  return operation.kind = ROOT_DEF | operation.kind = STEP;
end;

-- the compare has merged the bypass, so these decide as shown
function takes_no_entry(operation: operation_t): boolean;
begin
  return operation.hit | exists w: way_t do operation.read[w] = 0 end;
end;

function root_definition_in_flight(): boolean;
begin
  return is_definition(issue_reg) | is_definition(access_reg) | is_definition(read_reg)
         | is_definition(correct_reg) | is_definition(compare_reg);
end;

-- definitions that may still take a stash entry
function definitions_in_flight(): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if is_definition(issue_reg) then count := count + 1; end;
  if is_definition(access_reg) then count := count + 1; end;
  if is_definition(read_reg) then count := count + 1; end;
  if is_definition(correct_reg) then count := count + 1; end;
  if is_definition(compare_reg) & !takes_no_entry(compare_reg) then count := count + 1; end;
  return count;
end;

-- the hold keeps back definitions as long as a walk can still empty the stash
-- or a definition can still start one
function held(): boolean;
begin
  return stash_count() + definitions_in_flight() >= HOLD_LEVEL
         & (walk_under_way() | root_definition_in_flight());
end;

-- bypass

function merge(way: way_t; row: row_t; read: slot_value_t): slot_value_t;
var
  merged: slot_value_t;
begin
  merged := read;
  for age := ROOT_HOLD-1 to 0 by -1 do
    for i := 0 to ROOT_BYPASS-1 do
      if bypass[i].valid & bypass[i].age = age & bypass[i].way = way & bypass[i].row = row then
        merged := bypass[i].value;
      end;
    end;
  end;
  return merged;
end;

procedure age_bypass();
begin
  for i := 0 to ROOT_BYPASS-1 do
    if bypass[i].valid then
      if bypass[i].age = ROOT_HOLD-1 then
        undefine bypass[i];
        bypass[i].valid := false;
      else
        bypass[i].age := bypass[i].age + 1;
      end;
    end;
  end;
end;

procedure add_bypass(way: way_t; row: row_t; value: slot_value_t);
var
  done: boolean;
begin
  done := false;
  for i := 0 to ROOT_BYPASS-1 do
    if !done & !bypass[i].valid then
      bypass[i].valid := true;
      bypass[i].way := way;
      bypass[i].row := row;
      bypass[i].value := value;
      bypass[i].age := 0;
      done := true;
    end;
  end;
  assert done "root bypass overflow";
end;

-- stage 7 compare with both ways, the stash and the bypass

procedure compare(var operation: operation_t);
var
  row: row_t;
begin
  switch operation.kind
  case IDLE:
    return;

  case STEP:
    row := row_of(stash[operation.entry].root, operation.way);
    operation.read[operation.way] := merge(operation.way, row, operation.read[operation.way]);

  else
    for w: way_t do
      operation.read[w] := merge(w, row_of(operation.root, w), operation.read[w]);
    end;
    operation.hit := operation.read[0] = operation.root
                     | operation.read[1] = operation.root
                     | in_stash(operation.root);
  end;
end;

-- stage 8 decision

procedure decide(var operation: operation_t; var write: write_t);
var
  placed: boolean;
  root: root_t;
  way: way_t;
begin
  undefine write;
  write.valid := false;

  switch operation.kind
  case IDLE:
    return;

  case STEP:
    alias entry: stash[operation.entry] do
      root := entry.root;
      way := entry.way;
      write.valid := true;
      write.way := way;
      write.row := row_of(root, way);
      write.value := root;
      entry.stepping := false;
      if operation.read[way] = 0 then
        clear_entry(entry);
      else
        entry.root := operation.read[way];
        entry.way := 1 - way;
        if entry.steps = WALK_STEPS-1 then
          entry.walking := false;
          undefine entry.way;
          undefine entry.steps;
        else
          entry.steps := entry.steps + 1;
        end;
      end;
    end;

  case LOOKUP:
    assert operation.hit = defined[operation.root] "lookup result differs from the order of issue";

  case ROOT_DEF:
    root := operation.root;
    if !operation.hit then
      placed := false;
      for w: way_t do
        if !placed & operation.read[w] = 0 then
          write.valid := true;
          write.way := w;
          write.row := row_of(root, w);
          write.value := root;
          placed := true;
        end;
      end;
      for i: stash_index_t do
        if !placed & !stash[i].valid then
          stash[i].valid := true;
          stash[i].root := root;
          stash[i].walking := true;
          stash[i].way := 0;
          stash[i].steps := 0;
          stash[i].stepping := false;
          placed := true;
        end;
      end;
      if !placed then
        assert !walk_under_way() "root refused while a walk is under way";
      end;
      defined[root] := placed;
    end;
  end;
end;

-- one clock edge

procedure clock(input: operation_t);
var
  reserved: boolean;
  hold: boolean;
  candidate: operation_t;
  from_fifo: boolean;
  issued: boolean;
  write: write_t;
  stepped: boolean;
begin
  -- the bank takes a write at this edge, or is kept in the cycle after a definition or step
  reserved := writes(compare_reg) | writes(issue_reg);
  hold := held();

  -- macro accesses
  if root_write.valid then
    table[root_write.way][root_write.row] := root_write.value;
    undefine root_write;
    root_write.valid := false;
  end;
  if issue_reg.kind = STEP then
    issue_reg.read[issue_reg.way] := table[issue_reg.way][row_of(stash[issue_reg.entry].root, issue_reg.way)];
  elsif issue_reg.kind != IDLE then
    for w: way_t do
      issue_reg.read[w] := table[w][row_of(issue_reg.root, w)];
    end;
  end;

  -- the compare sees the bypass as it stood during the cycle
  decide(compare_reg, write);
  compare_reg := correct_reg;
  compare(compare_reg);
  age_bypass();
  if write.valid then
    root_write := write;
    add_bypass(write.way, write.row, write.value);
  end;
  correct_reg := read_reg;
  read_reg := access_reg;
  access_reg := issue_reg;

  -- issue, with walk steps in the cycles that messages leave free
  from_fifo := fifo_count > 0;
  if from_fifo then
    candidate := fifo[0];
  else
    candidate := input;
  end;
  issued := false;
  idle(issue_reg);
  -- under the hold root definitions wait, and the engine's bank is kept for a waiting step
  if candidate.kind != IDLE & !reserved & !(hold & (candidate.kind = ROOT_DEF | step_waiting)) then
    issue_reg := candidate;
    issued := true;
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

  stepped := false;
  if !issued & !reserved then
    for i: stash_index_t do
      if !stepped & stash[i].valid & stash[i].walking & !stash[i].stepping then
        stash[i].stepping := true;
        issue_reg.kind := STEP;
        issue_reg.entry := i;
        issue_reg.way := stash[i].way;
        stepped := true;
      end;
    end;
  end;
  step_waiting := !stepped
                  & exists i: stash_index_t do stash[i].valid & stash[i].walking & !stash[i].stepping end;
end;

-- the table as the write in its register will leave it, and the stash
function copies(root: root_t): 0..WAYS+STASH;
var
  count: 0..WAYS+STASH;
  value: slot_value_t;
  row: row_t;
begin
  count := 0;
  for w: way_t do
    row := row_of(root, w);
    value := table[w][row];
    if root_write.valid & root_write.way = w & root_write.row = row then
      value := root_write.value;
    end;
    if value = root then
      count := count + 1;
    end;
  end;
  for i: stash_index_t do
    if stash[i].valid & stash[i].root = root then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for w: way_t do
    for r: row_t do
      table[w][r] := 0;
    end;
  end;
  for i: stash_index_t do
    clear_entry(stash[i]);
  end;
  for r: root_t do
    defined[r] := false;
  end;
  for i := 0 to FIFO_DEPTH-1 do
    idle(fifo[i]);
  end;
  fifo_count := 0;
  idle(issue_reg);
  idle(access_reg);
  idle(read_reg);
  idle(correct_reg);
  idle(compare_reg);
  undefine root_write;
  root_write.valid := false;
  step_waiting := false;
  for i := 0 to ROOT_BYPASS-1 do
    undefine bypass[i];
    bypass[i].valid := false;
  end;
end;

-- environment

rule "idle cycle"
  true
==>
var
  input: operation_t;
begin
  idle(input);
  clock(input);
end;

ruleset definition: boolean; root: root_t do
  rule "message"
    fifo_count < FIFO_DEPTH
  ==>
  var
    input: operation_t;
  begin
    idle(input);
    if definition then
      input.kind := ROOT_DEF;
    else
      input.kind := LOOKUP;
    end;
    input.root := root;
    clock(input);
  end;
end;

-- properties

invariant "every defined root is held exactly once"
  forall r: root_t do
    copies(r) = (defined[r] ? 1 : 0)
  end;

-- with one stash entry the hold keeps definitions apart from each other and from walks
cover "definition finds a slot that only the bypass fills"
  STASH = 1
  | correct_reg.kind = ROOT_DEF
  & exists w: way_t do
      correct_reg.read[w] = 0 & merge(w, row_of(correct_reg.root, w), correct_reg.read[w]) != 0
    end;

cover "walk step finds its slot changed by the bypass"
  STASH = 1
  | correct_reg.kind = STEP
  & correct_reg.read[correct_reg.way]
    != merge(correct_reg.way, row_of(stash[correct_reg.entry].root, correct_reg.way),
             correct_reg.read[correct_reg.way]);

cover "definition held for the stash"
  held() & fifo_count > 0 & fifo[0].kind = ROOT_DEF;

cover "lookup kept off the engine's bank"
  held() & step_waiting & fifo_count > 0 & fifo[0].kind = LOOKUP;

cover "lookup issued under the hold"
  held() & issue_reg.kind = LOOKUP;

cover "walk given up"
  exists i: stash_index_t do stash[i].valid & !stash[i].walking end;

