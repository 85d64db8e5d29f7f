const
  CONTEXTS: 3;
  GROUPS: 2;
  FLOWS: 2;
  ENTRIES: 4;
  CLASSES: 1;

  -- context SPARE never switches and keeps every class in its mask
  SPARE: 2;
  SPARE_RULE: true;

  -- class writes, and mask writes of context 0, from the register port
  REGISTER_WRITES: false;

  -- an add-work that finds no free entry lets later requests of other ports pass it
  ADD_PASSES: true;

type
  Ctx: 0..CONTEXTS-1;
  Group: scalarset(GROUPS);
  Flow: scalarset(FLOWS);
  Entry: scalarset(ENTRIES);
  Class: 0..CLASSES-1;
  Count: 0..ENTRIES;
  GrantCount: 0..3;

  Kind: enum {ORDERED, ATOMIC, UNTAGGED};
  EntryState: enum {E_FREE, E_QUEUED, E_HELD, E_PARKED, E_RELEASED};
  BlockState: enum {B_IDLE, B_HOLDING, B_WAIT_LEAVE, B_WAIT_HEAD};
  AgentState: enum {A_IDLE, A_GET, A_GET_BUSY, A_HOLD, A_TAG};
  Op: enum {OP_GET, OP_SWITCH, OP_DESCHEDULE, OP_RELEASE};
  Message: enum {M_WORK, M_NO_WORK, M_REFUSED, M_GRANT};
  Completion: enum {C_NONE, C_JOIN, C_FREE, C_SWITCH};

  EntryRecord: record
    state: EntryState;
    kind: Kind;
    flow: Flow;
    group: Group;
    group_next: Entry;
    flow_next: Entry;
    holder: Ctx;
    rank: Count;
  end;

  GroupRecord: record
    head: Entry;
    tail: Entry;
    class: Class;
    ready_next: Group;
  end;

  FlowRecord: record
    head: Entry;
    tail: Entry;
    size: Count;
    pending: Completion;
  end;

  ClassRecord: record
    head: Group;
    tail: Group;
  end;

  ContextRecord: record
    state: BlockState;
    entry: Entry;
    kind: Kind;
    flow: Flow;
    mask: array [Class] of boolean;
  end;

  AddRequest: record
    valid: boolean;
    kind: Kind;
    flow: Flow;
    group: Group;
  end;

  Agent: record
    state: AgentState;
    sent: Op;
  end;

var
  entries: array [Entry] of EntryRecord;
  groups: array [Group] of GroupRecord;
  flows: array [Flow] of FlowRecord;
  classes: array [Class] of ClassRecord;
  last_class: Class;
  contexts: array [Ctx] of ContextRecord;
  add: AddRequest;
  agents: array [Ctx] of Agent;
  grants: GrantCount;

-- messages to the contexts

procedure Send(c: Ctx; m: Message);
begin
  if m = M_GRANT then
    grants := grants + 1;
    assert grants <= 2 "one operation sends more than two grants";
  end;
  switch agents[c].state
  case A_GET:
    if m = M_WORK then
      agents[c].state := A_HOLD;
    elsif m = M_NO_WORK then
      agents[c].state := A_IDLE;
    else
      error "get-work answered with neither work nor no work";
    end;
  case A_GET_BUSY:
    if m != M_REFUSED then
      error "get-work of a holding context not refused";
    end;
    agents[c].state := A_HOLD;
  case A_TAG:
    if m != M_GRANT then
      error "tag-switch request answered without a grant";
    end;
    if agents[c].sent = OP_SWITCH then
      agents[c].state := A_HOLD;
    else
      agents[c].state := A_IDLE;
    end;
    undefine agents[c].sent;
  else
    error "message to a context that expects none";
  end;
end;

-- ready lists

procedure ReadyAppend(g: Group; c: Class);
begin
  undefine groups[g].ready_next;
  if isundefined(classes[c].head) then
    classes[c].head := g;
  else
    groups[classes[c].tail].ready_next := g;
  end;
  classes[c].tail := g;
end;

procedure ReadyPop(c: Class);
var g: Group;
begin
  g := classes[c].head;
  if isundefined(groups[g].ready_next) then
    undefine classes[c].head;
    undefine classes[c].tail;
  else
    classes[c].head := groups[g].ready_next;
    undefine groups[g].ready_next;
  end;
end;

-- a class write moves a listed group at once: the groups ahead of it go to
-- the tail of the old class in order, and it goes to the tail of the new one
procedure ClassMove(g: Group; k: Class);
var old: Class;
    x: Group;
begin
  old := groups[g].class;
  while classes[old].head != g do
    x := classes[old].head;
    ReadyPop(old);
    ReadyAppend(x, old);
  end;
  ReadyPop(old);
  ReadyAppend(g, k);
end;

-- groups and flows

procedure GroupAppend(e: Entry);
var g: Group;
begin
  g := entries[e].group;
  entries[e].state := E_QUEUED;
  undefine entries[e].holder;
  undefine entries[e].group_next;
  if isundefined(groups[g].head) then
    groups[g].head := e;
    ReadyAppend(g, groups[g].class);
  else
    entries[groups[g].tail].group_next := e;
  end;
  groups[g].tail := e;
end;

procedure FlowAppend(e: Entry; f: Flow);
begin
  entries[e].flow := f;
  entries[e].rank := flows[f].size;
  undefine entries[e].flow_next;
  if flows[f].size = 0 then
    flows[f].head := e;
  else
    entries[flows[f].tail].flow_next := e;
  end;
  flows[f].tail := e;
  flows[f].size := flows[f].size + 1;
end;

procedure FreeEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

-- the head leaves its flow, and the successor match looks at the new head
procedure LeaveHead(e: Entry);
var f: Flow;
    n: Entry;
    h: Ctx;
begin
  f := entries[e].flow;
  assert flows[f].head = e "entry leaves its flow from behind the head";
  assert entries[e].rank = 0 "work leaves its flow out of ingress order";
  assert flows[f].pending = C_NONE "head leaves with a completion pending";
  for x: Entry do
    if x != e & entries[x].state != E_FREE then
      if !isundefined(entries[x].flow) then
        if entries[x].flow = f then
          entries[x].rank := entries[x].rank - 1;
        end;
      end;
    end;
  end;
  flows[f].size := flows[f].size - 1;
  if isundefined(entries[e].flow_next) then
    undefine flows[f].head;
    undefine flows[f].tail;
  else
    n := entries[e].flow_next;
    flows[f].head := n;
    switch entries[n].state
    case E_PARKED:
      flows[f].pending := C_JOIN;
    case E_RELEASED:
      flows[f].pending := C_FREE;
    case E_HELD:
      h := entries[n].holder;
      if contexts[h].state = B_WAIT_LEAVE then
        flows[f].pending := C_SWITCH;
      elsif contexts[h].state = B_WAIT_HEAD then
        contexts[h].state := B_HOLDING;
        Send(h, M_GRANT);
      end;
    else
    end;
  end;
  undefine entries[e].flow;
  undefine entries[e].flow_next;
  undefine entries[e].rank;
end;

-- the entry of context c has left its old flow, or had none
procedure FinishSwitch(c: Ctx);
var e: Entry;
    f: Flow;
    was_empty: boolean;
begin
  e := contexts[c].entry;
  entries[e].kind := contexts[c].kind;
  if contexts[c].kind = UNTAGGED then
    contexts[c].state := B_HOLDING;
    Send(c, M_GRANT);
  else
    f := contexts[c].flow;
    was_empty := flows[f].size = 0;
    FlowAppend(e, f);
    if contexts[c].kind = ORDERED | was_empty then
      contexts[c].state := B_HOLDING;
      Send(c, M_GRANT);
    else
      contexts[c].state := B_WAIT_HEAD;
    end;
  end;
  undefine contexts[c].kind;
  undefine contexts[c].flow;
end;

procedure GetWork(c: Ctx);
var served: Class;
    found: boolean;
    g: Group;
    e: Entry;
begin
  found := false;
  for step := 1 to CLASSES do
    if !found then
      served := (last_class + step) % CLASSES;
      if contexts[c].mask[served] & !isundefined(classes[served].head) then
        found := true;
      end;
    end;
  end;
  if !found then
    Send(c, M_NO_WORK);
  else
    g := classes[served].head;
    e := groups[g].head;
    ReadyPop(served);
    if isundefined(entries[e].group_next) then
      undefine groups[g].head;
      undefine groups[g].tail;
    else
      groups[g].head := entries[e].group_next;
      ReadyAppend(g, served);
    end;
    last_class := served;
    entries[e].state := E_HELD;
    entries[e].holder := c;
    undefine entries[e].group_next;
    -- a held entry gets its group again from a deschedule
    undefine entries[e].group;
    contexts[c].state := B_HOLDING;
    contexts[c].entry := e;
    Send(c, M_WORK);
  end;
end;

function FreeEntryExists(): boolean;
begin
  return exists e: Entry do entries[e].state = E_FREE end;
end;

-- a request of a context issues unless it is behind a waiting add-work
function PortOpen(): boolean;
begin
  return ADD_PASSES | !add.valid;
end;

function IsHead(e: Entry): boolean;
begin
  if isundefined(entries[e].flow) then
    return false;
  end;
  return flows[entries[e].flow].head = e;
end;

procedure AddUntagged(e: Entry; g: Group);
begin
  entries[e].kind := UNTAGGED;
  entries[e].group := g;
  GroupAppend(e);
end;

procedure AddTagged(e: Entry; k: Kind; f: Flow; g: Group);
var was_empty: boolean;
begin
  entries[e].kind := k;
  entries[e].group := g;
  was_empty := flows[f].size = 0;
  FlowAppend(e, f);
  if k = ORDERED | was_empty then
    GroupAppend(e);
  else
    entries[e].state := E_PARKED;
  end;
end;

-- the entry of context c leaves its flow at the head, or waits to
procedure LeaveForSwitch(c: Ctx);
var e: Entry;
begin
  e := contexts[c].entry;
  if entries[e].kind = UNTAGGED then
    FinishSwitch(c);
  elsif IsHead(e) then
    LeaveHead(e);
    FinishSwitch(c);
  else
    contexts[c].state := B_WAIT_LEAVE;
  end;
end;

procedure Deschedule(c: Ctx; g: Group);
var e: Entry;
begin
  e := contexts[c].entry;
  entries[e].group := g;
  GroupAppend(e);
  contexts[c].state := B_IDLE;
  undefine contexts[c].entry;
  Send(c, M_GRANT);
end;

procedure Release(c: Ctx);
var e: Entry;
begin
  e := contexts[c].entry;
  contexts[c].state := B_IDLE;
  undefine contexts[c].entry;
  Send(c, M_GRANT);
  if entries[e].kind = UNTAGGED then
    FreeEntry(e);
  elsif IsHead(e) then
    LeaveHead(e);
    FreeEntry(e);
  else
    entries[e].state := E_RELEASED;
    undefine entries[e].holder;
    undefine entries[e].kind;
  end;
end;

startstate "reset"
begin
  undefine entries;
  for e: Entry do
    entries[e].state := E_FREE;
  end;
  undefine groups;
  for g: Group do
    groups[g].class := 0;
  end;
  undefine flows;
  for f: Flow do
    flows[f].size := 0;
    flows[f].pending := C_NONE;
  end;
  undefine classes;
  last_class := CLASSES - 1;
  undefine contexts;
  undefine agents;
  for c: Ctx do
    contexts[c].state := B_IDLE;
    agents[c].state := A_IDLE;
    for k: Class do
      contexts[c].mask[k] := c = SPARE | k = c % CLASSES;
    end;
  end;
  undefine add;
  add.valid := false;
  grants := 0;
end;

-- add-work port

ruleset e: Entry; g: Group do
  rule "add-work, untagged"
    !add.valid & entries[e].state = E_FREE
  ==>
  begin
    AddUntagged(e, g);
  end;
end;

ruleset e: Entry; k: Kind; f: Flow; g: Group do
  rule "add-work, ordered or atomic"
    !add.valid & entries[e].state = E_FREE & k != UNTAGGED
  ==>
  begin
    AddTagged(e, k, f, g);
  end;
end;

ruleset k: Kind; f: Flow; g: Group do
  rule "add-work waits for a free entry"
    !ADD_PASSES & !add.valid & !FreeEntryExists()
  ==>
  begin
    add.valid := true;
    add.kind := k;
    add.group := g;
    if k != UNTAGGED then
      add.flow := f;
    end;
  end;
end;

ruleset e: Entry do
  rule "waiting add-work issues"
    add.valid & entries[e].state = E_FREE
  ==>
  begin
    if add.kind = UNTAGGED then
      AddUntagged(e, add.group);
    else
      AddTagged(e, add.kind, add.flow, add.group);
    end;
    undefine add;
    add.valid := false;
  end;
end;

-- contexts, each sending one request at a time

ruleset c: Ctx do

  rule "get-work"
    agents[c].state = A_IDLE & PortOpen()
  ==>
  begin
    agents[c].state := A_GET;
    GetWork(c);
    grants := 0;
  end;

  rule "get-work while holding"
    agents[c].state = A_HOLD & PortOpen()
  ==>
  begin
    agents[c].state := A_GET_BUSY;
    Send(c, M_REFUSED);
  end;

  ruleset k: Kind; f: Flow do
    rule "switch to ordered or atomic"
      agents[c].state = A_HOLD & PortOpen() & k != UNTAGGED & !(SPARE_RULE & c = SPARE)
    ==>
    begin
      agents[c].state := A_TAG;
      agents[c].sent := OP_SWITCH;
      contexts[c].kind := k;
      contexts[c].flow := f;
      LeaveForSwitch(c);
      grants := 0;
    end;
  end;

  rule "switch to untagged"
    agents[c].state = A_HOLD & PortOpen() & !(SPARE_RULE & c = SPARE)
  ==>
  begin
    agents[c].state := A_TAG;
    agents[c].sent := OP_SWITCH;
    contexts[c].kind := UNTAGGED;
    LeaveForSwitch(c);
    grants := 0;
  end;

  ruleset g: Group do
    rule "deschedule"
      agents[c].state = A_HOLD & PortOpen()
    ==>
    begin
      agents[c].state := A_TAG;
      agents[c].sent := OP_DESCHEDULE;
      Deschedule(c, g);
      grants := 0;
    end;
  end;

  rule "release"
    agents[c].state = A_HOLD & PortOpen()
  ==>
  begin
    agents[c].state := A_TAG;
    agents[c].sent := OP_RELEASE;
    Release(c);
    grants := 0;
  end;

end;

-- completions found by the successor match

ruleset f: Flow do
  rule "issue completion"
    flows[f].pending != C_NONE
  ==>
  var e: Entry;
      h: Ctx;
      kind: Completion;
  begin
    e := flows[f].head;
    kind := flows[f].pending;
    flows[f].pending := C_NONE;
    switch kind
    case C_JOIN:
      GroupAppend(e);
    case C_FREE:
      LeaveHead(e);
      FreeEntry(e);
    case C_SWITCH:
      h := entries[e].holder;
      LeaveHead(e);
      FinishSwitch(h);
    end;
    grants := 0;
  end;
end;

-- register operations

ruleset g: Group; k: Class do
  rule "class write"
    REGISTER_WRITES & groups[g].class != k
  ==>
  begin
    if !isundefined(groups[g].head) then
      ClassMove(g, k);
    end;
    groups[g].class := k;
  end;
end;

ruleset c: Ctx; k: Class do
  rule "mask write"
    REGISTER_WRITES & c = 0
  ==>
  begin
    contexts[c].mask[k] := !contexts[c].mask[k];
  end;
end;

-- ownership

invariant "atomic work is queued or held only at the head of its flow"
  forall e: Entry do
    entries[e].state = E_QUEUED | entries[e].state = E_HELD
    ->
    (entries[e].kind = ATOMIC
     -> (IsHead(e) | (entries[e].state = E_HELD & contexts[entries[e].holder].state = B_WAIT_HEAD)))
  end;

function HoldsAtomic(c: Ctx): boolean;
begin
  if contexts[c].state != B_HOLDING then
    return false;
  end;
  return entries[contexts[c].entry].kind = ATOMIC;
end;

invariant "at most one context holds atomic work of a flow"
  forall c1: Ctx do
    forall c2: Ctx do
      (c1 != c2 & HoldsAtomic(c1) & HoldsAtomic(c2))
      -> entries[contexts[c1].entry].flow != entries[contexts[c2].entry].flow
    end
  end;

invariant "waiting contexts wait behind the head or have a completion pending"
  forall c: Ctx do
    (contexts[c].state = B_WAIT_HEAD -> !IsHead(contexts[c].entry))
    &
    (contexts[c].state = B_WAIT_LEAVE
     -> (!IsHead(contexts[c].entry) | flows[entries[contexts[c].entry].flow].pending = C_SWITCH))
  end;

invariant "parked and released entries wait behind the head or have a completion pending"
  forall e: Entry do
    (entries[e].state = E_PARKED -> (!IsHead(e) | flows[entries[e].flow].pending = C_JOIN))
    &
    (entries[e].state = E_RELEASED -> (!IsHead(e) | flows[entries[e].flow].pending = C_FREE))
  end;

-- data

function GroupLength(g: Group): Count;
var n: Count;
    e: Entry;
    done: boolean;
begin
  n := 0;
  if isundefined(groups[g].head) then
    return 0;
  end;
  e := groups[g].head;
  done := false;
  while !done do
    n := n + 1;
    if isundefined(entries[e].group_next) then
      done := true;
    else
      e := entries[e].group_next;
    end;
  end;
  if e != groups[g].tail then
    return ENTRIES;
  end;
  return n;
end;

function FlowLength(f: Flow): Count;
var n: Count;
    e: Entry;
    done: boolean;
begin
  n := 0;
  if isundefined(flows[f].head) then
    return 0;
  end;
  e := flows[f].head;
  done := false;
  while !done do
    if entries[e].rank != n then
      return ENTRIES;
    end;
    n := n + 1;
    if isundefined(entries[e].flow_next) then
      done := true;
    else
      e := entries[e].flow_next;
    end;
  end;
  if e != flows[f].tail then
    return ENTRIES;
  end;
  return n;
end;

function QueuedIn(g: Group): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = E_QUEUED then
      if entries[e].group = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function MembersOf(f: Flow): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if entries[e].state != E_FREE then
      if !isundefined(entries[e].flow) then
        if entries[e].flow = f then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "every queued entry is in its group list once"
  forall g: Group do
    GroupLength(g) = QueuedIn(g)
  end;

invariant "every tagged entry is in its flow list once, in ingress order"
  forall f: Flow do
    FlowLength(f) = flows[f].size & MembersOf(f) = flows[f].size
  end;

invariant "parked and released entries are tagged, held entries have their context"
  forall e: Entry do
    (entries[e].state = E_PARKED -> entries[e].kind = ATOMIC)
    &
    ((entries[e].state = E_HELD)
     -> (contexts[entries[e].holder].state != B_IDLE & contexts[entries[e].holder].entry = e))
    &
    ((entries[e].state = E_PARKED | entries[e].state = E_RELEASED) -> !isundefined(entries[e].flow))
    &
    ((entries[e].state = E_QUEUED) -> (entries[e].kind = UNTAGGED) = isundefined(entries[e].flow))
  end;

invariant "each busy context holds one entry of its own"
  forall c: Ctx do
    contexts[c].state != B_IDLE
    -> (entries[contexts[c].entry].state = E_HELD & entries[contexts[c].entry].holder = c)
  end;

function ReadyClassesAgree(): boolean;
var x: Group;
    done: boolean;
    steps: 0..GROUPS;
begin
  for k: Class do
    if !isundefined(classes[k].head) then
      x := classes[k].head;
      done := false;
      steps := 0;
      while !done do
        steps := steps + 1;
        if groups[x].class != k then
          return false;
        end;
        if isundefined(groups[x].ready_next) then
          done := true;
        else
          x := groups[x].ready_next;
        end;
      end;
    end;
  end;
  return true;
end;

function ReadyCount(g: Group): Count;
var n: Count;
    x: Group;
    done: boolean;
    steps: 0..GROUPS;
begin
  n := 0;
  for k: Class do
    if !isundefined(classes[k].head) then
      x := classes[k].head;
      done := false;
      steps := 0;
      while !done do
        steps := steps + 1;
        if x = g then
          n := n + 1;
        end;
        if isundefined(groups[x].ready_next) then
          assert x = classes[k].tail "ready list does not end at its tail";
          done := true;
        else
          x := groups[x].ready_next;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "non-empty groups are on one ready list, empty ones on none"
  forall g: Group do
    ReadyCount(g) = (isundefined(groups[g].head) ? 0 : 1)
  end;

invariant "every group on a ready list has that list's class"
  ReadyClassesAgree();

invariant "contexts and the block agree"
  forall c: Ctx do
    (agents[c].state = A_IDLE -> contexts[c].state = B_IDLE)
    &
    (agents[c].state = A_HOLD -> contexts[c].state = B_HOLDING)
    &
    (agents[c].state = A_TAG -> (contexts[c].state = B_WAIT_LEAVE | contexts[c].state = B_WAIT_HEAD))
    &
    agents[c].state != A_GET & agents[c].state != A_GET_BUSY
  end;

-- deadlock

invariant "some context is free, or a completion will free one"
  (exists c: Ctx do contexts[c].state = B_IDLE | contexts[c].state = B_HOLDING end)
  | (exists f: Flow do flows[f].pending != C_NONE end);

invariant "a waiting add-work gets a free entry, or a completion will free one"
  !(add.valid & !FreeEntryExists() & forall f: Flow do flows[f].pending = C_NONE end);

liveness "every request can be answered and every switch can complete"
  add.valid = false
  & forall c: Ctx do contexts[c].state != B_WAIT_LEAVE & contexts[c].state != B_WAIT_HEAD end;
