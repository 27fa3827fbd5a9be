-- request buffer, lock table, scheduler and the pipeline from E0 to E10,
-- one rule firing per core clock edge

const
  ENTRIES: 3;
  INDICES: 2;
  ARRAYS: 2;
  LOCK_ENTRIES: 11;
  LAST_STAGE: 9;
  READ_STAGE: 4;
  LINE_FIRST: 6;
  PREDICATE_STAGE: 8;
  WAIT_BOUND: 23;
  CONTROL_BOUND: 10;

  -- fault switches, all false in the checked model
  FAULT_CONTROL_NO_BLOCK: false;
  FAULT_ARRIVAL_RELEASE: false;
  FAULT_GATED_LINE: false;
  FAULT_CLEAR_EARLY: false;
  FAULT_COMMIT_LATE: false;
  FAULT_CREDIT_COLLISION: false;

type
  index_t: 0..INDICES - 1;
  array_t: 0..ARRAYS - 1;
  data_t: 0..1;
  stage_t: 0..LAST_STAGE;
  line_stage_t: LINE_FIRST..LAST_STAGE;
  entry_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;
  lock_t: 0..LOCK_ENTRIES - 1;
  lock_count_t: 0..LOCK_ENTRIES;
  kind_t: enum { REQUEST, WRITE, CLEAR_SLOT };
  command_t: enum { NO_COMMAND, WRITE_COMMAND, CLEAR_COMMAND };
  grant_t: enum { GRANT_NONE, GRANT_REQUEST, GRANT_CONTROL, GRANT_CLEAR };
  control_state_t: enum { CONTROL_IDLE, CONTROL_WAITING, CONTROL_BUSY };
  clear_state_t: enum { CLEAR_IDLE, CLEAR_DRAIN, CLEAR_ISSUE, CLEAR_HOLD };

  -- one stage of the transaction context; value holds the sequential
  -- model's value before this transaction, which the read must return, and
  -- is kept for index 0 only, since index 1 is its mirror image
  context_t: record
    valid: boolean;
    kind: kind_t;
    index: index_t;
    select: array[array_t] of boolean;
    commit: boolean;
    value: array[array_t] of data_t;
  end;

  line_entry_t: record
    valid: boolean;
    index: index_t;
    value: data_t;
  end;

  buffer_entry_t: record
    index: index_t;
    blocked: boolean;
  end;

var
  -- sender and credit return
  sender_credits: entry_count_t;
  credits_owed: entry_count_t;
  credit_pulse: boolean;

  -- request buffer in arrival order
  buffer_count: entry_count_t;
  buffer: array[entry_t] of buffer_entry_t;
  oldest_wait: 0..WAIT_BOUND;

  -- lock table in insertion order
  lock_count: lock_count_t;
  lock_table: array[lock_t] of index_t;

  -- top context, E0 to E9
  context: array[stage_t] of context_t;

  -- commit register (E8), its late copy and each bank's commit input (E9)
  commit_register: boolean;
  commit_late: boolean;
  commit_input: array[array_t] of boolean;

  -- pending-write line of each array, E6 to E9
  line: array[array_t] of array[line_stage_t] of line_entry_t;

  -- control port command at the core
  control_state: control_state_t;
  control_index: index_t;
  control_expired: boolean;
  control_wait: 0..CONTROL_BOUND;
  clear_state: clear_state_t;
  clear_next: index_t;

  -- arrays and the sequential model in grant order
  store: array[array_t] of data_t;
  expected: array[array_t] of data_t;

-- helpers

function update(kind: kind_t; v: data_t): data_t;
begin
  switch kind
    case REQUEST: return 1 - v;
    case WRITE: return 0;
    case CLEAR_SLOT: return 0;
  end;
end;

function locks(kind: kind_t): boolean;
begin
  return kind != CLEAR_SLOT;
end;

function in_lock_table(i: index_t; skip_head: boolean): boolean;
begin
  for k: lock_t do
    if k < lock_count & (k > 0 | !skip_head) then
      if lock_table[k] = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function releasing(): boolean;
begin
  if context[LAST_STAGE].valid then
    return locks(context[LAST_STAGE].kind);
  end;
  return false;
end;

function pipeline_empty(): boolean;
begin
  for s: stage_t do
    if context[s].valid then
      return false;
    end;
  end;
  return true;
end;

function oldest_unblocked(): entry_count_t;
begin
  for p: entry_t do
    if p < buffer_count then
      if !buffer[p].blocked then
        return p;
      end;
    end;
  end;
  return ENTRIES;
end;

function older_same_index(p: entry_t): boolean;
begin
  for k: entry_t do
    if k < p then
      if buffer[k].index = buffer[p].index then
        return true;
      end;
    end;
  end;
  return false;
end;

function grant_choice(): grant_t;
begin
  switch clear_state
    case CLEAR_ISSUE: return GRANT_CLEAR;
    case CLEAR_DRAIN: return GRANT_NONE;
    case CLEAR_HOLD: return GRANT_NONE;
  end;
  if control_state = CONTROL_WAITING then
    if !in_lock_table(control_index, false)
       & (oldest_unblocked() = ENTRIES | control_expired) then
      return GRANT_CONTROL;
    end;
  end;
  if oldest_unblocked() < ENTRIES then
    return GRANT_REQUEST;
  end;
  return GRANT_NONE;
end;

procedure clear_context(var c: context_t);
begin
  undefine c;
  c.valid := false;
end;

procedure clear_line_entry(var e: line_entry_t);
begin
  undefine e;
  e.valid := false;
end;

-- the macro write at E10 of the transaction leaving E9; a reset at this
-- edge does not stop it, because the macro samples registers loaded at E9
procedure land_writes();
begin
  alias leaving: context[LAST_STAGE] do
    for a: array_t do
      if line[a][LAST_STAGE].valid & commit_input[a] then
        if !leaving.valid then
          error "write with no transaction at the commit position";
        end;
        if !leaving.select[a] | !leaving.commit | leaving.index != line[a][LAST_STAGE].index then
          error "commit meets the pending entry of another transaction";
        end;
        if leaving.index = 0 then
          if line[a][LAST_STAGE].value != update(leaving.kind, leaving.value[a]) then
            error "written value not computed from the transaction's own read";
          end;
        end;
        if locks(leaving.kind) & (lock_count = 0 | lock_table[0] != leaving.index) then
          error "write by a transaction that does not hold the index";
        end;
        if line[a][LAST_STAGE].index = 0 then
          store[a] := line[a][LAST_STAGE].value;
        end;
      elsif leaving.valid then
        if leaving.select[a] & leaving.commit then
          error "a selected array of a committed transaction does not write";
        end;
      end;
    end;
  end;
end;

procedure reset_core();
begin
  sender_credits := 0;
  credits_owed := ENTRIES;
  credit_pulse := false;
  buffer_count := 0;
  undefine buffer;
  oldest_wait := 0;
  lock_count := 0;
  undefine lock_table;
  for s: stage_t do
    clear_context(context[s]);
  end;
  commit_register := false;
  commit_late := false;
  for a: array_t do
    commit_input[a] := false;
    for s: line_stage_t do
      clear_line_entry(line[a][s]);
    end;
  end;
  control_state := CONTROL_IDLE;
  undefine control_index;
  undefine control_expired;
  control_wait := 0;
  clear_state := CLEAR_IDLE;
  undefine clear_next;
end;

startstate
begin
  reset_core();
  sender_credits := ENTRIES;
  credits_owed := 0;
  for a: array_t do
    store[a] := 0;
    expected[a] := 0;
  end;
end;

-- one core clock edge; send = INDICES means no request

ruleset send: 0..INDICES; both: boolean; commit: boolean;
        command: command_t; command_index: index_t; expire: boolean do
  rule "clock"
    (send = INDICES | sender_credits > 0)
    & ((command != NO_COMMAND & command != CLEAR_COMMAND) | command_index = 0)
    & (command = NO_COMMAND
       | (control_state = CONTROL_IDLE & clear_state = CLEAR_IDLE))
    & (!expire | (control_state = CONTROL_WAITING & !control_expired))
    & ((!both & !commit) | grant_choice() = GRANT_REQUEST)
  ==>
  var choice: grant_t;
      chosen: entry_count_t;
      granted: context_t;
      released: boolean;
      release_index: index_t;
      arrival: buffer_entry_t;
      next_buffer: array[entry_t] of buffer_entry_t;
      next_count: entry_count_t;
      reading: context_t;
      incoming: context_t;
      predicate: boolean;
      credit_now: boolean;
      control_leaves: boolean;
      clear_leaves: boolean;
      drained: boolean;
  begin
    choice := grant_choice();
    chosen := oldest_unblocked();
    released := releasing();
    if released then
      release_index := context[LAST_STAGE].index;
    end;
    control_leaves := context[LAST_STAGE].valid;
    if control_leaves then
      control_leaves := context[LAST_STAGE].kind = WRITE;
    end;
    clear_leaves := context[LAST_STAGE].valid;
    if clear_leaves then
      clear_leaves := context[LAST_STAGE].kind = CLEAR_SLOT & context[LAST_STAGE].index = INDICES - 1;
    end;
    drained := pipeline_empty();

    -- write at E10; read address sampled at E4
    reading := context[READ_STAGE - 1];
    if reading.valid then
      for a: array_t do
        if reading.select[a] then
          if line[a][LAST_STAGE].valid & commit_input[a] & line[a][LAST_STAGE].index = reading.index then
            error "read and write of one entry at one edge";
          end;
          if reading.index = 0 then
            if store[a] != reading.value[a] then
              error "read differs from the sequential model";
            end;
          end;
        end;
      end;
    end;
    land_writes();

    -- grant and the sequential model
    clear_context(granted);
    switch choice
      case GRANT_REQUEST:
        if older_same_index(chosen) then
          error "request granted ahead of an older request on its index";
        end;
        granted.valid := true;
        granted.kind := REQUEST;
        granted.index := buffer[chosen].index;
        granted.select[0] := true;
        granted.select[1] := both;
        granted.commit := commit;
      case GRANT_CONTROL:
        granted.valid := true;
        granted.kind := WRITE;
        granted.index := control_index;
        granted.select[0] := true;
        granted.select[1] := false;
        granted.commit := true;
      case GRANT_CLEAR:
        granted.valid := true;
        granted.kind := CLEAR_SLOT;
        granted.index := clear_next;
        granted.select[0] := true;
        granted.select[1] := true;
        granted.commit := true;
    end;
    if granted.valid then
      if granted.index = 0 then
        for a: array_t do
          if granted.select[a] then
            granted.value[a] := expected[a];
            if granted.commit then
              expected[a] := update(granted.kind, expected[a]);
            end;
          end;
        end;
      end;
    end;

    -- blocked bits of waiting entries, then the arrival
    next_count := 0;
    undefine next_buffer;
    for p: entry_t do
      if p < buffer_count & !(choice = GRANT_REQUEST & p = chosen) then
        next_buffer[next_count] := buffer[p];
        if released then
          if buffer[p].index = release_index & buffer[p].blocked & !older_same_index(p) then
            next_buffer[next_count].blocked := false;
          end;
        end;
        if choice = GRANT_CONTROL & !FAULT_CONTROL_NO_BLOCK then
          if buffer[p].index = control_index then
            next_buffer[next_count].blocked := true;
          end;
        end;
        next_count := next_count + 1;
      end;
    end;
    if send != INDICES then
      if next_count = ENTRIES then
        error "request arrives at a full buffer";
      end;
      arrival.index := send;
      arrival.blocked := in_lock_table(send, released & !FAULT_ARRIVAL_RELEASE);
      for p: entry_t do
        if p < buffer_count then
          if buffer[p].index = send then
            arrival.blocked := true;
          end;
        end;
      end;
      if granted.valid then
        if locks(granted.kind) & granted.index = send then
          arrival.blocked := true;
        end;
      end;
      next_buffer[next_count] := arrival;
      next_count := next_count + 1;
    end;

    -- cycles in which the oldest request is neither granted nor held off
    -- by a lock on its index
    if buffer_count > 0 & !(choice = GRANT_REQUEST & chosen = 0) then
      if !in_lock_table(buffer[0].index, false) then
        if oldest_wait = WAIT_BOUND then
          error "the oldest waiting request is not granted within the bound";
        end;
        oldest_wait := oldest_wait + 1;
      end;
    else
      oldest_wait := 0;
    end;
    buffer := next_buffer;
    buffer_count := next_count;

    -- lock table: release at E10, insert at E0
    if released then
      if lock_count = 0 then
        error "release that the lock table does not expect";
      end;
      if lock_table[0] != release_index then
        error "release out of order in the lock table";
      end;
      for k: lock_t do
        if k + 1 < lock_count then
          lock_table[k] := lock_table[k + 1];
        else
          undefine lock_table[k];
        end;
      end;
      lock_count := lock_count - 1;
    end;
    if granted.valid then
      if locks(granted.kind) then
        if lock_count = LOCK_ENTRIES then
          error "lock table full";
        end;
        lock_table[lock_count] := granted.index;
        lock_count := lock_count + 1;
      end;
    end;

    -- bank: commit input at E9, pending-write line from E6
    predicate := context[PREDICATE_STAGE - 1].valid;
    if predicate then
      predicate := context[PREDICATE_STAGE - 1].commit;
    end;
    for a: array_t do
      if FAULT_COMMIT_LATE then
        commit_input[a] := commit_late;
      else
        commit_input[a] := commit_register;
      end;
    end;
    commit_late := commit_register;
    commit_register := predicate;

    incoming := context[LINE_FIRST - 1];
    for a: array_t do
      if FAULT_GATED_LINE then
        for s := LAST_STAGE to LINE_FIRST + 1 by -1 do
          if line[a][s - 1].valid then
            line[a][s] := line[a][s - 1];
          end;
        end;
      else
        for s := LAST_STAGE to LINE_FIRST + 1 by -1 do
          line[a][s] := line[a][s - 1];
        end;
        clear_line_entry(line[a][LINE_FIRST]);
      end;
      if incoming.valid then
        if incoming.select[a] then
          line[a][LINE_FIRST].valid := true;
          line[a][LINE_FIRST].index := incoming.index;
          if incoming.index = 0 then
            line[a][LINE_FIRST].value := update(incoming.kind, incoming.value[a]);
          end;
        end;
      end;
    end;

    -- context shift
    credit_now := context[0].valid;
    if credit_now then
      credit_now := context[0].kind = REQUEST;
    end;
    for s := LAST_STAGE to 1 by -1 do
      context[s] := context[s - 1];
    end;
    context[0] := granted;

    -- credits: one pulse a cycle; a grant's credit leaves at E1 and the
    -- credits owed after a reset take the cycles it leaves free
    if credit_pulse then
      if sender_credits = ENTRIES then
        error "credit beyond the buffer's count";
      end;
      sender_credits := sender_credits + 1;
    end;
    if send != INDICES then
      sender_credits := sender_credits - 1;
    end;
    credit_pulse := credit_now | credits_owed > 0;
    if credits_owed > 0 & (FAULT_CREDIT_COLLISION | !credit_now) then
      credits_owed := credits_owed - 1;
    end;

    -- control access
    switch control_state
      case CONTROL_WAITING:
        if choice = GRANT_CONTROL then
          control_state := CONTROL_BUSY;
          undefine control_expired;
          control_wait := 0;
        else
          if control_expired then
            if control_wait = CONTROL_BOUND then
              error "a control access is not granted within the bound after its wait limit";
            end;
            control_wait := control_wait + 1;
          end;
          control_expired := control_expired | expire;
        end;
      case CONTROL_BUSY:
        if control_leaves then
          control_state := CONTROL_IDLE;
          undefine control_index;
        end;
    end;

    -- clear
    switch clear_state
      case CLEAR_DRAIN:
        if drained then
          clear_state := CLEAR_ISSUE;
          clear_next := 0;
        end;
      case CLEAR_ISSUE:
        if clear_next = INDICES - 1 then
          undefine clear_next;
          if FAULT_CLEAR_EARLY then
            clear_state := CLEAR_IDLE;
          else
            clear_state := CLEAR_HOLD;
          end;
        else
          clear_next := clear_next + 1;
        end;
      case CLEAR_HOLD:
        if clear_leaves then
          clear_state := CLEAR_IDLE;
        end;
    end;

    -- new command from the control port
    switch command
      case WRITE_COMMAND:
        control_state := CONTROL_WAITING;
        control_index := command_index;
        control_expired := false;
      case CLEAR_COMMAND:
        clear_state := CLEAR_DRAIN;
    end;
  end;
end;

-- core reset at an edge: every transaction whose E10 is later than this
-- edge is discarded, and the arrays keep their contents

rule "core reset"
  true
==>
begin
  land_writes();
  for s: stage_t do
    if s < LAST_STAGE & context[s].valid then
      if context[s].commit & context[s].index = 0 then
        for a: array_t do
          if context[s].select[a] then
            expected[a] := context[s].value[a];
          end;
        end;
      end;
    end;
  end;
  if expected != store then
    error "after a core reset the arrays differ from the sequential model";
  end;
  reset_core();
end;

-- properties

function distinct_in_flight(): boolean;
var seen: array[index_t] of boolean;
begin
  for i: index_t do
    seen[i] := false;
  end;
  for s: stage_t do
    if context[s].valid then
      if seen[context[s].index] then
        return false;
      end;
      seen[context[s].index] := true;
    end;
  end;
  return true;
end;

invariant "no two transactions in flight on one index"
  distinct_in_flight();

invariant "every blocked request waits for a lock or an older request"
  forall p: entry_t do
    (p < buffer_count & buffer[p].blocked)
    -> (in_lock_table(buffer[p].index, false) | older_same_index(p))
  end;

invariant "credits are conserved"
  sender_credits + buffer_count + credits_owed
  + (credit_pulse ? 1 : 0)
  + (context[0].valid ? (context[0].kind = REQUEST ? 1 : 0) : 0)
  = ENTRIES;
