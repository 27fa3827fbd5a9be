-- transaction messages between the request link, the lock table, the top's
-- predicate and two banks of one array each

const
  REQUESTS: 3;
  INDICES: 2;
  ARRAYS: 2;
  CREDITS: 16;
  RESETS: 1;
  CONTROL: true;
  QUEUE: 3;

  -- fault switches, all false in the checked model
  FAULT_RESET_CREDITS: false;
  FAULT_EARLY_RELEASE: false;
  FAULT_GATED_LINE: false;
  FAULT_RESET_SKEW: false;

type
  request_t: scalarset(REQUESTS);
  index_t: 0..INDICES - 1;
  array_t: 0..ARRAYS - 1;
  data_t: 0..1;
  credit_t: 0..CREDITS;
  count_t: 0..QUEUE;
  position_t: 0..QUEUE - 1;
  ahead_t: 0..REQUESTS - 1;
  kind_t: enum { REQUEST, READ, WRITE };
  control_state_t: enum { CONTROL_IDLE, CONTROL_WAITING, CONTROL_BUSY };

  -- request or control access; a message carries it for checking only
  owner_t: record
    control: boolean;
    request: request_t;
  end;

  message_t: record
    owner: owner_t;
    flag: boolean;
    valid: boolean;
    index: index_t;
    value: data_t;
  end;

  queue_t: record
    count: count_t;
    entry: array[position_t] of message_t;
  end;

  transaction_t: record
    busy: boolean;
    outstanding: boolean;
    kind: kind_t;
    index: index_t;
    select: array[array_t] of boolean;
    commit: boolean;
  end;

var
  -- sender
  sender_credits: credit_t;
  credits_owed: credit_t;
  ahead: array[request_t] of ahead_t;

  -- top
  request: array[request_t] of transaction_t;
  control: transaction_t;
  control_state: control_state_t;
  buffer: queue_t;
  locked: array[index_t] of boolean;
  holder: array[index_t] of owner_t;
  awaiting_return: queue_t;
  awaiting_write: queue_t;

  -- banks
  issue: array[array_t] of queue_t;
  pending: array[array_t] of queue_t;
  returns: array[array_t] of queue_t;
  commits: array[array_t] of queue_t;
  writes: array[array_t] of queue_t;

  -- index 0 only; index 1 is its mirror image
  store: array[array_t] of data_t;
  expected: array[array_t] of data_t;

  resets_left: 0..RESETS;

-- owners

function same(a: owner_t; b: owner_t): boolean;
begin
  if a.control | b.control then
    return a.control = b.control;
  end;
  return a.request = b.request;
end;

function of_request(r: request_t): owner_t;
var o: owner_t;
begin
  o.control := false;
  o.request := r;
  return o;
end;

function of_control(): owner_t;
var o: owner_t;
begin
  undefine o;
  o.control := true;
  return o;
end;

function record_of(o: owner_t): transaction_t;
begin
  if o.control then
    return control;
  end;
  return request[o.request];
end;

function index_of(o: owner_t): index_t;
begin
  if o.control then
    return control.index;
  end;
  return request[o.request].index;
end;

function kind_of(o: owner_t): kind_t;
begin
  if o.control then
    return control.kind;
  end;
  return request[o.request].kind;
end;

-- queues

procedure clear_queue(var q: queue_t);
begin
  undefine q;
  q.count := 0;
end;

procedure push(var q: queue_t; m: message_t);
begin
  if q.count = QUEUE then
    error "queue overflow";
  end;
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure push_owner(var q: queue_t; o: owner_t);
var m: message_t;
begin
  undefine m;
  m.owner := o;
  push(q, m);
end;

procedure remove_at(var q: queue_t; p: position_t);
begin
  for k: position_t do
    if k >= p & k < QUEUE - 1 then
      q.entry[k] := q.entry[k + 1];
    end;
  end;
  undefine q.entry[QUEUE - 1];
  q.count := q.count - 1;
end;

-- transactions

function update(kind: kind_t; v: data_t): data_t;
begin
  switch kind
    case REQUEST: return 1 - v;
    case READ: return v;
    case WRITE: return 0;
  end;
end;

procedure credit_to_sender();
begin
  if sender_credits = CREDITS then
    error "credit beyond the link's count";
  end;
  sender_credits := sender_credits + 1;
end;

procedure take_lock(o: owner_t; i: index_t);
begin
  if locked[i] then
    error "grant of an index that is held";
  end;
  locked[i] := true;
  holder[i] := o;
end;

procedure release_lock(o: owner_t);
var i: index_t;
begin
  i := index_of(o);
  if !locked[i] then
    error "release of an index that is not held";
  end;
  if !same(holder[i], o) then
    error "release by a transaction that does not hold the index";
  end;
  locked[i] := false;
  undefine holder[i];
end;

procedure issue_to_banks(o: owner_t);
var m: message_t;
    t: transaction_t;
begin
  t := record_of(o);
  for b: array_t do
    undefine m;
    m.owner := o;
    m.valid := t.select[b];
    m.index := t.index;
    push(issue[b], m);
  end;
  push_owner(awaiting_return, o);
end;

function eligible(p: position_t): boolean;
var i: index_t;
begin
  i := request[buffer.entry[p].owner.request].index;
  if locked[i] then
    return false;
  end;
  for k: position_t do
    if k < p then
      if request[buffer.entry[k].owner.request].index = i then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure deliver_result(o: owner_t);
var i: index_t;
begin
  if o.control then
    if control_state != CONTROL_BUSY | !control.outstanding then
      error "control answer that the port does not expect";
    end;
    control.outstanding := false;
  else
    alias r: o.request do
      if !request[r].outstanding then
        error "result for a request that is not outstanding";
      end;
      if ahead[r] != 0 then
        error "results on one index out of arrival order";
      end;
      i := request[r].index;
      for s: request_t do
        if s != r & request[s].busy then
          if request[s].outstanding & request[s].index = i then
            ahead[s] := ahead[s] - 1;
          end;
        end;
      end;
      request[r].outstanding := false;
      undefine ahead[r];
    end;
  end;
end;

procedure retire(o: owner_t);
begin
  if o.control then
    undefine control;
    control.busy := false;
    control_state := CONTROL_IDLE;
  else
    undefine request[o.request];
    request[o.request].busy := false;
  end;
end;

procedure reset_unit();
begin
  sender_credits := 0;
  if FAULT_RESET_CREDITS then
    credits_owed := 0;
  else
    credits_owed := CREDITS;
  end;
  for r: request_t do
    undefine request[r];
    request[r].busy := false;
    undefine ahead[r];
  end;
  undefine control;
  control.busy := false;
  control_state := CONTROL_IDLE;
  clear_queue(buffer);
  for i: index_t do
    locked[i] := false;
    undefine holder[i];
  end;
  clear_queue(awaiting_return);
  clear_queue(awaiting_write);
  for b: array_t do
    clear_queue(issue[b]);
    clear_queue(pending[b]);
    clear_queue(returns[b]);
    clear_queue(commits[b]);
    clear_queue(writes[b]);
  end;
end;

startstate
begin
  resets_left := RESETS;
  reset_unit();
  sender_credits := CREDITS;
  credits_owed := 0;
  for b: array_t do
    store[b] := 0;
    expected[b] := 0;
  end;
end;

-- sender; a request selects array 0, or both arrays

ruleset r: request_t; i: index_t; both: boolean do
  rule "send request"
    !request[r].busy & sender_credits > 0
  ==>
  var n: ahead_t;
  begin
    sender_credits := sender_credits - 1;
    n := 0;
    for u: request_t do
      if request[u].busy then
        if request[u].outstanding & request[u].index = i then
          n := n + 1;
        end;
      end;
    end;
    ahead[r] := n;
    request[r].busy := true;
    request[r].outstanding := true;
    request[r].kind := REQUEST;
    request[r].index := i;
    request[r].select[0] := true;
    request[r].select[1] := both;
    push_owner(buffer, of_request(r));
  end;
end;

-- control port

ruleset i: index_t; k: kind_t do
  rule "control command"
    CONTROL & k != REQUEST & control_state = CONTROL_IDLE
  ==>
  begin
    control_state := CONTROL_WAITING;
    control.busy := true;
    control.outstanding := true;
    control.kind := k;
    control.index := i;
    control.select[0] := true;
    control.select[1] := false;
  end;
end;

-- grant, lock insert, credit and issue

ruleset p: position_t do
  rule "grant request"
    p < buffer.count & eligible(p)
  ==>
  var o: owner_t;
  begin
    o := buffer.entry[p].owner;
    remove_at(buffer, p);
    take_lock(o, request[o.request].index);
    credit_to_sender();
    issue_to_banks(o);
  end;
end;

rule "grant control"
  control_state = CONTROL_WAITING & !locked[control.index]
==>
begin
  control_state := CONTROL_BUSY;
  take_lock(of_control(), control.index);
  issue_to_banks(of_control());
end;

rule "credit after reset"
  credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  credit_to_sender();
end;

-- bank read, both outcomes and return

ruleset b: array_t; c: boolean do
  rule "bank reads"
    issue[b].count > 0
    & (c = false
       | (issue[b].entry[0].valid & !issue[b].entry[0].owner.control))
  ==>
  var m: message_t;
      line: message_t;
      answer: message_t;
  begin
    m := issue[b].entry[0];
    remove_at(issue[b], 0);
    undefine line;
    undefine answer;
    line.owner := m.owner;
    line.valid := m.valid;
    answer.owner := m.owner;
    answer.flag := c;
    if m.valid then
      line.index := m.index;
      if m.index = 0 then
        if store[b] != expected[b] then
          error "read differs from the sequential model";
        end;
        line.value := update(kind_of(m.owner), store[b]);
      end;
      push(pending[b], line);
    elsif !FAULT_GATED_LINE then
      push(pending[b], line);
    end;
    push(returns[b], answer);
  end;
end;

ruleset b: array_t do
  rule "return that no transaction expects"
    returns[b].count > awaiting_return.count
  ==>
  begin
    error "return that no transaction expects";
  end;
end;

-- predicate, commit broadcast and result

rule "predicate"
  awaiting_return.count > 0
  & forall b: array_t do returns[b].count > 0 end
==>
var o: owner_t;
    t: transaction_t;
    commit: boolean;
    m: message_t;
begin
  o := awaiting_return.entry[0].owner;
  remove_at(awaiting_return, 0);
  t := record_of(o);
  commit := true;
  for b: array_t do
    if !same(returns[b].entry[0].owner, o) then
      error "return out of position";
    end;
    if !o.control & t.select[b] & !returns[b].entry[0].flag then
      commit := false;
    end;
    remove_at(returns[b], 0);
  end;
  if o.control then
    control.commit := commit;
  else
    request[o.request].commit := commit;
  end;
  if commit & t.index = 0 then
    for b: array_t do
      if t.select[b] then
        expected[b] := update(t.kind, expected[b]);
      end;
    end;
  end;
  undefine m;
  m.owner := o;
  m.flag := commit;
  for b: array_t do
    push(commits[b], m);
  end;
  deliver_result(o);
  push_owner(awaiting_write, o);
  if FAULT_EARLY_RELEASE then
    release_lock(o);
  end;
end;

-- write at the pending line's head

ruleset b: array_t do
  rule "bank applies commit"
    commits[b].count > 0
  ==>
  var m: message_t;
      e: message_t;
  begin
    m := commits[b].entry[0];
    remove_at(commits[b], 0);
    if pending[b].count = 0 then
      if !FAULT_GATED_LINE then
        error "commit with an empty pending line";
      end;
    else
      e := pending[b].entry[0];
      remove_at(pending[b], 0);
      if e.valid & m.flag then
        if !same(e.owner, m.owner) then
          error "commit meets the pending entry of another transaction";
        end;
        if !FAULT_EARLY_RELEASE & (!locked[e.index] | !same(holder[e.index], e.owner)) then
          error "write by a transaction that does not hold the index";
        end;
        if e.index = 0 then
          if e.value != expected[b] then
            error "written value differs from the sequential model";
          end;
          store[b] := e.value;
        end;
      end;
    end;
    push_owner(writes[b], m.owner);
  end;
end;

ruleset b: array_t do
  rule "write report that no transaction expects"
    writes[b].count > awaiting_write.count
  ==>
  begin
    error "write report that no transaction expects";
  end;
end;

-- release once every bank has reported its write edge; in the RTL the
-- shared stage offsets put the release and every bank's write at E10

rule "release"
  awaiting_write.count > 0
  & forall b: array_t do writes[b].count > 0 end
==>
var o: owner_t;
begin
  o := awaiting_write.entry[0].owner;
  remove_at(awaiting_write, 0);
  for b: array_t do
    if !same(writes[b].entry[0].owner, o) then
      error "write report out of position";
    end;
    remove_at(writes[b], 0);
  end;
  if !FAULT_EARLY_RELEASE then
    release_lock(o);
  end;
  retire(o);
end;

-- core reset; the arrays keep their contents. The reset reaches the result
-- register and every bank's commit input at one edge, so it never falls
-- between a decided transaction's result and its writes.

rule "core reset"
  resets_left > 0 & (FAULT_RESET_SKEW | awaiting_write.count = 0)
==>
var t: transaction_t;
    written: boolean;
    unwritten: boolean;
begin
  for p: position_t do
    if p < awaiting_write.count then
      t := record_of(awaiting_write.entry[p].owner);
      written := false;
      unwritten := false;
      for b: array_t do
        if t.commit & t.select[b] then
          if writes[b].count > p then
            written := true;
          else
            unwritten := true;
          end;
        end;
      end;
      if written & unwritten then
        error "reset leaves a commit in some arrays only";
      end;
      if unwritten then
        error "reset discards a committed write whose result has left";
      end;
    end;
  end;
  resets_left := resets_left - 1;
  reset_unit();
end;

-- properties

function distinct_in_flight(): boolean;
var seen: array[index_t] of boolean;
    i: index_t;
begin
  for k: index_t do
    seen[k] := false;
  end;
  for p: position_t do
    if p < awaiting_return.count then
      i := index_of(awaiting_return.entry[p].owner);
      if seen[i] then
        return false;
      end;
      seen[i] := true;
    end;
  end;
  for p: position_t do
    if p < awaiting_write.count then
      i := index_of(awaiting_write.entry[p].owner);
      if seen[i] then
        return false;
      end;
      seen[i] := true;
    end;
  end;
  return true;
end;

invariant "credits are conserved"
  sender_credits + credits_owed + buffer.count = CREDITS;

invariant "one transaction in flight per index"
  distinct_in_flight();
