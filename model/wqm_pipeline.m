const
  CONTEXTS: 2;
  ENTRIES: 3;
  GROUPS: 1;
  FLOWS: 2;
  LINK_BANKS: 2;
  COMPLETIONS: 2;

  -- write buffer limits, scaled to the table sizes
  GROUP_LIMIT: 1;
  FLOW_LIMIT: 1;
  LINKS_LIMIT: 1;
  STORE_LIMIT: 1;

  -- ordered and atomic add-work and switches; else untagged add-work, deschedules
  -- and switches to untagged
  TAGGED_WORK: true;

  -- add-work enters flows below this; switches reach every flow
  ADD_FLOWS: 1;

  -- switches to ordered work as well as to atomic work
  ORDERED_SWITCHES: false;

  -- two writes to one row in one cycle: the younger operation's fields land last
  YOUNGER_WINS: true;

  -- quick-return revision: a deschedule may insert at the head of its group
  QUICK_RETURN: false;

  -- deschedules of ordered and atomic work as well
  TAGGED_DESCHEDULES: false;

  -- switches offered at all
  SWITCHES: true;

  -- a head insert just after a pop of its group takes the new head from the pop
  QUICK_POP_BYPASS: true;

type
  Ctx: scalarset(CONTEXTS);
  Entry: 0..ENTRIES-1;
  Group: scalarset(GROUPS);
  Flow: 0..FLOWS-1;
  QueueIndex: 0..COMPLETIONS-1;
  QueueCount: 0..COMPLETIONS;
  BankCount: 0..4;

  Copy: enum {PIPE, SEQ};
  Kind: enum {ORDERED, ATOMIC, UNTAGGED};
  OpKind: enum {OP_ADD, OP_GET, OP_SWITCH, OP_DESCHEDULE, OP_RELEASE, OP_JOIN, OP_LEAVE_FREE, OP_LEAVE_SWITCH};
  ContextState: enum {C_IDLE, C_HOLDING, C_WAIT_LEAVE, C_WAIT_HEAD};
  AgentState: enum {A_IDLE, A_HOLD, A_BUSY};

  GroupRow: record
    head: Entry;
    tail: Entry;
    ready_next: Group;
    nonempty: boolean;
  end;

  FlowRow: record
    head: Entry;
    tail: Entry;
    nonempty: boolean;
  end;

  LinksRow: record
    group_next: Entry;
    flow_next: Entry;
    successor_group: Group;
    successor_atomic: boolean;
  end;

  StoreRow: record
    kind: Kind;
    flow: Flow;
    group: Group;
  end;

  GroupSlot: record
    valid: boolean;
    row_part: boolean;
    link_part: boolean;
    data: GroupRow;
  end;

  FlowSlot: record
    valid: boolean;
    data: FlowRow;
  end;

  LinksSlot: record
    valid: boolean;
    group_part: boolean;
    flow_part: boolean;
    data: LinksRow;
  end;

  StoreSlot: record
    valid: boolean;
    kind_part: boolean;
    group_part: boolean;
    data: StoreRow;
  end;

  GroupBuffer: array [Group] of GroupSlot;
  FlowBuffer: array [Flow] of FlowSlot;
  LinksBuffer: array [Entry] of LinksSlot;
  StoreBuffer: array [Entry] of StoreSlot;

  ClassState: record
    nonempty: boolean;
    head: Group;
    tail: Group;
  end;

  ContextRecord: record
    state: ContextState;
    entry: Entry;
    kind: Kind;
    flow: Flow;
    target_kind: Kind;
    target_flow: Flow;
  end;

  Completion: record
    op: OpKind;
    entry: Entry;
    group: Group;
    flow: Flow;
    ctx: Ctx;
  end;

  OpRecord: record
    valid: boolean;
    op: OpKind;
    ctx: Ctx;
    entry: Entry;
    group: Group;
    leave: Flow;
    enter: Flow;
    kind: Kind;
    quick: boolean;
    reads_group: boolean;
    reads_leave: boolean;
    reads_enter: boolean;
    enter_held: boolean;
    enter_row: FlowRow;
    popped: Entry;
    keeps: boolean;
    old_tail: Entry;
    group_row: GroupRow;
    writes_group: boolean;
    grant: array [Ctx] of boolean;
    completion_valid: boolean;
    completion: Completion;
    expect_group: GroupRow;
    expect_leave: FlowRow;
    expect_links: LinksRow;
    expect_enter: FlowRow;
    expect_popped: Entry;
    expect_popped_links: LinksRow;
    expect_popped_store: StoreRow;
    expect_grant: array [Ctx] of boolean;
    expect_completion_valid: boolean;
    expect_completion: Completion;
  end;

  HeldRead: record
    valid: boolean;
    op: OpKind;
    ctx: Ctx;
    entry: Entry;
    enter: Flow;
    row: FlowRow;
  end;

const
  -- flow banks, flow % FLOW_BANKS; one bank gives rule 3, two let both lanes use flows in one cycle
  FLOW_BANKS: 1;

  -- the grant port scaled to one lane, so that two grants owed in one cycle fill it
  GRANT_LANES: 1;

  -- completion precedence, scaled: queue high mark and age of the queue head
  HIGH_MARK: 2;
  AGE_LIMIT: 2;

  -- a grant leaves the backlog within this many cycles: every context once, GRANT_LANES a cycle
  GRANT_BOUND: (CONTEXTS + GRANT_LANES - 1) / GRANT_LANES;

  -- bank rule 5 between the lanes
  LANE_BANKS: true;

  -- a get-work in the cycle after a join completion misses the group that the join adds
  LATE_JOIN: true;

  -- the completion lane's stage-two group row takes the port lane's ready link of the
  -- same cycle; without the path the row's stage-three write drops the link
  LANE_READY_LINK: true;

  -- lane cases that a run must reach, one bit each as listed at the end of Cycle
  COVERS: 0;

type
  FlowBank: 0..FLOW_BANKS-1;
  LinkBank: 0..LINK_BANKS-1;
  Age: 0..AGE_LIMIT;
  GrantWait: 0..GRANT_BOUND;
  PrecedenceWait: 0..2;

  BankReads: record
    group: array [Group] of boolean;
    flow: array [FlowBank] of boolean;
    links: array [LinkBank] of boolean;
  end;

  LateJoin: record
    valid: boolean;
    group: Group;
  end;

  OwedGrants: record
    count: 0..4;
    ctx: array [0..3] of Ctx;
  end;

  ContextTable: array [Ctx] of ContextRecord;
  EntryFlags: array [Entry] of boolean;

var
  group_macro: array [Group] of GroupRow;
  flow_macro: array [Flow] of FlowRow;
  links_macro: array [Entry] of LinksRow;
  store_macro: array [Entry] of StoreRow;

  group_buffer: GroupBuffer;
  flow_buffer: FlowBuffer;
  links_buffer: LinksBuffer;
  store_buffer: StoreBuffer;

  group_seq: array [Group] of GroupRow;
  flow_seq: array [Flow] of FlowRow;
  links_seq: array [Entry] of LinksRow;
  store_seq: array [Entry] of StoreRow;

  classes: array [Copy] of ClassState;
  contexts: array [Copy] of array [Ctx] of ContextRecord;
  free: array [Copy] of array [Entry] of boolean;
  released: array [Copy] of array [Entry] of boolean;
  agents: array [Ctx] of AgentState;
  sent: array [Ctx] of OpKind;

  stage2: OpRecord;
  stage3: OpRecord;

  -- the entry that the last head insert of each group put there, until a
  -- get-work pops it (sequential copy only)
  front: array [Group] of Entry;
  queue: array [QueueIndex] of Completion;
  queue_count: QueueCount;
  held: HeldRead;

  -- per-cycle bookkeeping, cleared at the end of every cycle
  group_touched: array [Group] of boolean;
  flow_touched: array [Flow] of boolean;
  links_touched: array [Entry] of boolean;
  store_touched: array [Entry] of boolean;
  freed: array [Entry] of boolean;
  group_reads: array [Group] of BankCount;
  flow_reads: array [0..FLOW_BANKS-1] of BankCount;
  links_reads: array [0..LINK_BANKS-1] of BankCount;
  store_reads: array [0..LINK_BANKS-1] of BankCount;

var
  completion_stage2: OpRecord;
  completion_stage3: OpRecord;
  completion_held: HeldRead;
  head_age: Age;
  precedence_wait: PrecedenceWait;
  backlog: array [Ctx] of boolean;
  backlog_wait: array [Ctx] of GrantWait;
  backlog_last: Ctx;
  seq_join: LateJoin;
  seq_late_free: array [Entry] of boolean;

  -- a get-work of the sequential copy popped the entry of a head insert, this cycle
  front_popped: boolean;

-- field copies that carry undefined values

procedure MergeGroupRowPart(var target: GroupRow; source: GroupRow);
begin
  if isundefined(source.head) then undefine target.head; else target.head := source.head; end;
  if isundefined(source.tail) then undefine target.tail; else target.tail := source.tail; end;
  target.nonempty := source.nonempty;
end;

procedure MergeGroupLinkPart(var target: GroupRow; source: GroupRow);
begin
  if isundefined(source.ready_next) then undefine target.ready_next; else target.ready_next := source.ready_next; end;
end;

procedure MergeLinksGroupPart(var target: LinksRow; source: LinksRow);
begin
  if isundefined(source.group_next) then undefine target.group_next; else target.group_next := source.group_next; end;
end;

procedure MergeLinksFlowPart(var target: LinksRow; source: LinksRow);
begin
  if isundefined(source.flow_next) then undefine target.flow_next; else target.flow_next := source.flow_next; end;
  if isundefined(source.successor_group) then undefine target.successor_group;
  else target.successor_group := source.successor_group; end;
  if isundefined(source.successor_atomic) then undefine target.successor_atomic;
  else target.successor_atomic := source.successor_atomic; end;
end;

procedure MergeStoreKindPart(var target: StoreRow; source: StoreRow);
begin
  if isundefined(source.kind) then undefine target.kind; else target.kind := source.kind; end;
  if isundefined(source.flow) then undefine target.flow; else target.flow := source.flow; end;
end;

procedure MergeStoreGroupPart(var target: StoreRow; source: StoreRow);
begin
  if isundefined(source.group) then undefine target.group; else target.group := source.group; end;
end;

-- comparisons that treat two undefined fields as equal

function SameGroupRow(a: GroupRow; b: GroupRow): boolean;
begin
  if isundefined(a.head) != isundefined(b.head) then return false; end;
  if !isundefined(a.head) then if a.head != b.head then return false; end; end;
  if isundefined(a.tail) != isundefined(b.tail) then return false; end;
  if !isundefined(a.tail) then if a.tail != b.tail then return false; end; end;
  if isundefined(a.ready_next) != isundefined(b.ready_next) then return false; end;
  if !isundefined(a.ready_next) then if a.ready_next != b.ready_next then return false; end; end;
  if isundefined(a.nonempty) != isundefined(b.nonempty) then return false; end;
  if !isundefined(a.nonempty) then if a.nonempty != b.nonempty then return false; end; end;
  return true;
end;

function SameFlowRow(a: FlowRow; b: FlowRow): boolean;
begin
  if isundefined(a.head) != isundefined(b.head) then return false; end;
  if !isundefined(a.head) then if a.head != b.head then return false; end; end;
  if isundefined(a.tail) != isundefined(b.tail) then return false; end;
  if !isundefined(a.tail) then if a.tail != b.tail then return false; end; end;
  if isundefined(a.nonempty) != isundefined(b.nonempty) then return false; end;
  if !isundefined(a.nonempty) then if a.nonempty != b.nonempty then return false; end; end;
  return true;
end;

function SameLinksRow(a: LinksRow; b: LinksRow): boolean;
begin
  if isundefined(a.group_next) != isundefined(b.group_next) then return false; end;
  if !isundefined(a.group_next) then if a.group_next != b.group_next then return false; end; end;
  if isundefined(a.flow_next) != isundefined(b.flow_next) then return false; end;
  if !isundefined(a.flow_next) then if a.flow_next != b.flow_next then return false; end; end;
  if isundefined(a.successor_group) != isundefined(b.successor_group) then return false; end;
  if !isundefined(a.successor_group) then if a.successor_group != b.successor_group then return false; end; end;
  if isundefined(a.successor_atomic) != isundefined(b.successor_atomic) then return false; end;
  if !isundefined(a.successor_atomic) then if a.successor_atomic != b.successor_atomic then return false; end; end;
  return true;
end;

function SameStoreRow(a: StoreRow; b: StoreRow): boolean;
begin
  if isundefined(a.kind) != isundefined(b.kind) then return false; end;
  if !isundefined(a.kind) then if a.kind != b.kind then return false; end; end;
  if isundefined(a.flow) != isundefined(b.flow) then return false; end;
  if !isundefined(a.flow) then if a.flow != b.flow then return false; end; end;
  if isundefined(a.group) != isundefined(b.group) then return false; end;
  if !isundefined(a.group) then if a.group != b.group then return false; end; end;
  return true;
end;

-- reads: the macro row with the buffered fields over it

function GroupRead(g: Group): GroupRow;
var row: GroupRow;
begin
  row := group_macro[g];
  if group_buffer[g].valid then
    if group_buffer[g].row_part then MergeGroupRowPart(row, group_buffer[g].data); end;
    if group_buffer[g].link_part then MergeGroupLinkPart(row, group_buffer[g].data); end;
  end;
  return row;
end;

function FlowRead(f: Flow): FlowRow;
begin
  if flow_buffer[f].valid then
    return flow_buffer[f].data;
  end;
  return flow_macro[f];
end;

function LinksRead(e: Entry): LinksRow;
var row: LinksRow;
begin
  row := links_macro[e];
  if links_buffer[e].valid then
    if links_buffer[e].group_part then MergeLinksGroupPart(row, links_buffer[e].data); end;
    if links_buffer[e].flow_part then MergeLinksFlowPart(row, links_buffer[e].data); end;
  end;
  return row;
end;

function StoreRead(e: Entry): StoreRow;
var row: StoreRow;
begin
  row := store_macro[e];
  if store_buffer[e].valid then
    if store_buffer[e].kind_part then MergeStoreKindPart(row, store_buffer[e].data); end;
    if store_buffer[e].group_part then MergeStoreGroupPart(row, store_buffer[e].data); end;
  end;
  return row;
end;

-- writes: into the sequential tables at once, or into the write buffers

procedure WriteGroupRow(copy: Copy; g: Group; row: GroupRow);
begin
  if copy = SEQ then
    MergeGroupRowPart(group_seq[g], row);
    MergeGroupLinkPart(group_seq[g], row);
  else
    if !group_buffer[g].valid then
      undefine group_buffer[g].data;
      group_buffer[g].link_part := false;
    end;
    group_buffer[g].valid := true;
    group_buffer[g].row_part := true;
    MergeGroupRowPart(group_buffer[g].data, row);
    MergeGroupLinkPart(group_buffer[g].data, row);
    group_buffer[g].link_part := true;
    group_touched[g] := true;
  end;
end;

procedure WriteReadyLink(copy: Copy; g: Group; next: Group);
begin
  if copy = SEQ then
    group_seq[g].ready_next := next;
  elsif !YOUNGER_WINS & group_touched[g] then
    -- the older stage-three row of this group lands last and drops the link
  else
    if !group_buffer[g].valid then
      undefine group_buffer[g].data;
      group_buffer[g].row_part := false;
    end;
    group_buffer[g].valid := true;
    group_buffer[g].link_part := true;
    group_buffer[g].data.ready_next := next;
    group_touched[g] := true;
  end;
end;

procedure WriteFlowRow(copy: Copy; f: Flow; row: FlowRow);
begin
  if copy = SEQ then
    flow_seq[f] := row;
  else
    flow_buffer[f].valid := true;
    flow_buffer[f].data := row;
    flow_touched[f] := true;
    if held.valid then if held.enter = f then held.row := row; end; end;
    if completion_held.valid then if completion_held.enter = f then completion_held.row := row; end; end;
  end;
end;

procedure WriteLinksGroupPart(copy: Copy; e: Entry; next: Entry);
begin
  if copy = SEQ then
    links_seq[e].group_next := next;
  else
    if !links_buffer[e].valid then
      undefine links_buffer[e].data;
      links_buffer[e].flow_part := false;
    end;
    links_buffer[e].valid := true;
    links_buffer[e].group_part := true;
    links_buffer[e].data.group_next := next;
    links_touched[e] := true;
  end;
end;

procedure WriteLinksFlowPart(copy: Copy; e: Entry; fields: LinksRow);
begin
  if copy = SEQ then
    MergeLinksFlowPart(links_seq[e], fields);
  else
    if !links_buffer[e].valid then
      undefine links_buffer[e].data;
      links_buffer[e].group_part := false;
    end;
    links_buffer[e].valid := true;
    links_buffer[e].flow_part := true;
    MergeLinksFlowPart(links_buffer[e].data, fields);
    links_touched[e] := true;
  end;
end;

procedure WriteStore(copy: Copy; e: Entry; row: StoreRow; kind_part: boolean; group_part: boolean);
begin
  if copy = SEQ then
    if kind_part then MergeStoreKindPart(store_seq[e], row); end;
    if group_part then MergeStoreGroupPart(store_seq[e], row); end;
  else
    if !store_buffer[e].valid then
      undefine store_buffer[e].data;
      store_buffer[e].kind_part := false;
      store_buffer[e].group_part := false;
    end;
    store_buffer[e].valid := true;
    if kind_part then
      store_buffer[e].kind_part := true;
      MergeStoreKindPart(store_buffer[e].data, row);
    end;
    if group_part then
      store_buffer[e].group_part := true;
      MergeStoreGroupPart(store_buffer[e].data, row);
    end;
    store_touched[e] := true;
  end;
end;

-- a freed entry's links and store rows hold nothing that is read before it is
-- written again, so they become undefined, and their retirement in this cycle is dropped
procedure FreeEntry(copy: Copy; e: Entry);
begin
  free[copy][e] := true;
  released[copy][e] := false;
  if copy = SEQ then
    undefine links_seq[e];
    undefine store_seq[e];
  else
    undefine links_macro[e];
    undefine store_macro[e];
    undefine links_buffer[e];
    links_buffer[e].valid := false;
    undefine store_buffer[e];
    store_buffer[e].valid := false;
    freed[e] := true;
  end;
end;

-- grants and completions found in stage two

procedure Grant(copy: Copy; var op: OpRecord; c: Ctx);
begin
  if copy = SEQ then
    assert !op.expect_grant[c] "two grants to one context from one operation";
    op.expect_grant[c] := true;
  else
    assert op.expect_grant[c] "grant that the sequential tables do not give";
    op.grant[c] := true;
  end;
end;

procedure AddCompletion(copy: Copy; var op: OpRecord; done: Completion);
begin
  if copy = SEQ then
    assert !op.expect_completion_valid "two completions from one operation";
    op.expect_completion_valid := true;
    op.expect_completion := done;
  else
    assert op.expect_completion_valid "completion that the sequential tables do not give";
    assert done.op = op.expect_completion.op & done.entry = op.expect_completion.entry
      "completion differs from the sequential tables";
    assert queue_count < COMPLETIONS "completion queue overflows";
    queue[queue_count] := done;
    queue_count := queue_count + 1;
    op.completion_valid := true;
  end;
end;

-- ready list of the one class

procedure ReadyAppend(copy: Copy; g: Group);
begin
  if classes[copy].nonempty then
    WriteReadyLink(copy, classes[copy].tail, g);
  else
    classes[copy].nonempty := true;
    classes[copy].head := g;
  end;
  classes[copy].tail := g;
end;

-- stage two pieces shared by both copies

procedure GroupAppend(copy: Copy; var op: OpRecord; row: GroupRow);
var next: GroupRow;
begin
  next := row;
  if row.nonempty then
    WriteLinksGroupPart(copy, row.tail, op.entry);
  else
    next.head := op.entry;
    undefine next.ready_next;
    ReadyAppend(copy, op.group);
  end;
  next.tail := op.entry;
  next.nonempty := true;
  op.group_row := next;
  op.writes_group := true;
end;

procedure GroupInsertHead(copy: Copy; var op: OpRecord; row: GroupRow);
var next: GroupRow;
begin
  next := row;
  if row.nonempty then
    WriteLinksGroupPart(copy, op.entry, row.head);
  else
    next.tail := op.entry;
    undefine next.ready_next;
    ReadyAppend(copy, op.group);
  end;
  next.head := op.entry;
  next.nonempty := true;
  op.group_row := next;
  op.writes_group := true;
  if copy = SEQ then
    front[op.group] := op.entry;
  end;
end;

procedure Successor(copy: Copy; var op: OpRecord; n: Entry; links: LinksRow; f: Flow);
var done: Completion;
    found: boolean;
begin
  undefine done;
  found := false;
  if released[copy][n] then
    done.op := OP_LEAVE_FREE;
    done.entry := n;
    done.flow := f;
    AddCompletion(copy, op, done);
    found := true;
  end;
  for d: Ctx do
    if !found & (contexts[copy][d].state = C_WAIT_LEAVE | contexts[copy][d].state = C_WAIT_HEAD) then
      if contexts[copy][d].entry = n then
        found := true;
        if contexts[copy][d].state = C_WAIT_LEAVE then
          done.op := OP_LEAVE_SWITCH;
          done.entry := n;
          done.flow := f;
          done.ctx := d;
          AddCompletion(copy, op, done);
        else
          contexts[copy][d].state := C_HOLDING;
          Grant(copy, op, d);
        end;
      end;
    end;
  end;
  if !found & links.successor_atomic then
    done.op := OP_JOIN;
    done.entry := n;
    done.group := links.successor_group;
    AddCompletion(copy, op, done);
  end;
end;

-- the head e leaves flow f; returns the new row of f
procedure LeaveHead(copy: Copy; var op: OpRecord; f: Flow; var row: FlowRow; e: Entry; links: LinksRow);
begin
  assert row.nonempty "leave from an empty flow";
  assert row.head = e "leave from behind the head";
  if row.tail = e then
    undefine row;
    row.nonempty := false;
  else
    row.head := links.flow_next;
    Successor(copy, op, links.flow_next, links, f);
  end;
end;

procedure EnterFlow(copy: Copy; var op: OpRecord; var row: FlowRow; e: Entry; fields: LinksRow);
begin
  if row.nonempty then
    WriteLinksFlowPart(copy, row.tail, fields);
  else
    row.head := e;
    row.nonempty := true;
  end;
  row.tail := e;
end;

-- the entry of context c has left its old flow, or had none
procedure FinishSwitch(copy: Copy; var op: OpRecord; c: Ctx; e: Entry; var enter_row: FlowRow; var enter_written: boolean);
var was_empty: boolean;
    k: Kind;
    fields: LinksRow;
begin
  k := contexts[copy][c].target_kind;
  contexts[copy][c].kind := k;
  if k = UNTAGGED then
    undefine contexts[copy][c].flow;
    contexts[copy][c].state := C_HOLDING;
    Grant(copy, op, c);
  else
    contexts[copy][c].flow := contexts[copy][c].target_flow;
    was_empty := !enter_row.nonempty;
    undefine fields;
    fields.flow_next := e;
    fields.successor_atomic := false;
    EnterFlow(copy, op, enter_row, e, fields);
    enter_written := true;
    if k = ATOMIC & !was_empty then
      contexts[copy][c].state := C_WAIT_HEAD;
    else
      contexts[copy][c].state := C_HOLDING;
      Grant(copy, op, c);
    end;
  end;
  undefine contexts[copy][c].target_kind;
  undefine contexts[copy][c].target_flow;
end;

-- issue: what the operation will touch, taken from one copy without changing it

procedure Prepare(copy: Copy; var op: OpRecord);
var found: boolean;
    c: Ctx;
begin
  switch op.op
  case OP_ADD:
    found := false;
    for x: Entry do
      if !found & free[copy][x] then
        found := true;
        op.entry := x;
      end;
    end;
  case OP_GET:
    if classes[copy].nonempty then
      op.group := classes[copy].head;
    end;
  case OP_SWITCH, OP_DESCHEDULE, OP_RELEASE:
    c := op.ctx;
    op.entry := contexts[copy][c].entry;
    if op.op != OP_DESCHEDULE & contexts[copy][c].kind != UNTAGGED then
      op.leave := contexts[copy][c].flow;
    end;
    if op.op = OP_RELEASE then
      op.kind := contexts[copy][c].kind;
    end;
  case OP_LEAVE_SWITCH:
    c := op.ctx;
    if contexts[copy][c].target_kind != UNTAGGED then
      op.enter := contexts[copy][c].target_flow;
    end;
  else
  end;
  op.reads_group := op.op = OP_ADD | op.op = OP_DESCHEDULE | op.op = OP_JOIN
                    | (op.op = OP_GET & !isundefined(op.group));
  op.reads_leave := !isundefined(op.leave);
  op.reads_enter := !isundefined(op.enter);
end;

procedure StageOne(copy: Copy; var op: OpRecord);
var c: Ctx;
    row: StoreRow;
begin
  switch op.op
  case OP_ADD:
    free[copy][op.entry] := false;
    undefine row;
    row.kind := op.kind;
    row.group := op.group;
    if op.kind != UNTAGGED then
      row.flow := op.enter;
    end;
    WriteStore(copy, op.entry, row, true, true);
  case OP_GET:
    if !isundefined(op.group) then
      contexts[copy][op.ctx].state := C_HOLDING;
    end;
  case OP_SWITCH:
    c := op.ctx;
    contexts[copy][c].target_kind := op.kind;
    if op.kind != UNTAGGED then
      contexts[copy][c].target_flow := op.enter;
    end;
    undefine row;
    row.kind := op.kind;
    if op.kind != UNTAGGED then
      row.flow := op.enter;
    end;
    WriteStore(copy, op.entry, row, true, false);
  case OP_DESCHEDULE:
    undefine row;
    row.group := op.group;
    WriteStore(copy, op.entry, row, false, true);
    undefine contexts[copy][op.ctx];
    contexts[copy][op.ctx].state := C_IDLE;
  case OP_RELEASE:
    undefine contexts[copy][op.ctx];
    contexts[copy][op.ctx].state := C_IDLE;
  else
  end;
end;

function SameTouch(a: OpRecord; b: OpRecord): boolean;
begin
  if isundefined(a.entry) != isundefined(b.entry) then return false; end;
  if !isundefined(a.entry) then if a.entry != b.entry then return false; end; end;
  if isundefined(a.group) != isundefined(b.group) then return false; end;
  if !isundefined(a.group) then if a.group != b.group then return false; end; end;
  if isundefined(a.leave) != isundefined(b.leave) then return false; end;
  if !isundefined(a.leave) then if a.leave != b.leave then return false; end; end;
  if isundefined(a.enter) != isundefined(b.enter) then return false; end;
  if !isundefined(a.enter) then if a.enter != b.enter then return false; end; end;
  return true;
end;

-- a join completion fills its group in stage two, like a deschedule, and joins the
-- ready list only in stage three, when the group was empty
procedure JoinAppend(copy: Copy; var op: OpRecord; row: GroupRow);
var next: GroupRow;
begin
  next := row;
  if row.nonempty then
    WriteLinksGroupPart(copy, row.tail, op.entry);
  else
    next.head := op.entry;
    undefine next.ready_next;
  end;
  next.tail := op.entry;
  next.nonempty := true;
  op.group_row := next;
  op.writes_group := true;
end;

-- stage two, with the rows that the operation read at issue

procedure StageTwo(copy: Copy; var op: OpRecord; group_row: GroupRow; leave_row: FlowRow; links: LinksRow; enter_row: FlowRow);
var c: Ctx;
    fields: LinksRow;
    leave_next: FlowRow;
    enter_next: FlowRow;
    leave_written: boolean;
    enter_written: boolean;
    left: boolean;
begin
  leave_next := leave_row;
  enter_next := enter_row;
  leave_written := false;
  enter_written := false;
  switch op.op
  case OP_ADD:
    if op.kind = UNTAGGED then
      GroupAppend(copy, op, group_row);
    else
      undefine fields;
      fields.flow_next := op.entry;
      fields.successor_atomic := op.kind = ATOMIC;
      fields.successor_group := op.group;
      EnterFlow(copy, op, enter_next, op.entry, fields);
      enter_written := true;
      if op.kind = ORDERED | !enter_row.nonempty then
        GroupAppend(copy, op, group_row);
      end;
    end;
  case OP_GET:
    c := op.ctx;
    assert group_row.nonempty "get-work pops an empty group";
    assert classes[copy].head = op.group "ready list changed under a get-work";
    op.popped := group_row.head;
    if copy = SEQ & !isundefined(front[op.group]) then
      assert op.popped = front[op.group] "a get-work after a head insert returns another entry";
      undefine front[op.group];
      front_popped := true;
    end;
    contexts[copy][c].entry := group_row.head;
    op.keeps := group_row.head != group_row.tail;
    op.group_row := group_row;
    undefine op.group_row.ready_next;
    if op.keeps & classes[copy].head != classes[copy].tail then
      classes[copy].head := group_row.ready_next;
      WriteReadyLink(copy, classes[copy].tail, op.group);
      classes[copy].tail := op.group;
    elsif !op.keeps then
      if classes[copy].head = classes[copy].tail then
        undefine classes[copy];
        classes[copy].nonempty := false;
      else
        classes[copy].head := group_row.ready_next;
      end;
    end;
    op.writes_group := true;
  case OP_SWITCH:
    c := op.ctx;
    left := false;
    if !isundefined(op.leave) then
      if leave_row.head = op.entry then
        LeaveHead(copy, op, op.leave, leave_next, op.entry, links);
        leave_written := true;
        left := true;
      else
        contexts[copy][c].state := C_WAIT_LEAVE;
      end;
    end;
    if isundefined(op.leave) | left then
      if !isundefined(op.leave) & !isundefined(op.enter) then
        if op.leave = op.enter then
          enter_next := leave_next;
          leave_written := false;
        end;
      end;
      FinishSwitch(copy, op, c, op.entry, enter_next, enter_written);
    end;
  case OP_DESCHEDULE:
    if op.quick then
      GroupInsertHead(copy, op, group_row);
    else
      GroupAppend(copy, op, group_row);
    end;
    Grant(copy, op, op.ctx);
  case OP_RELEASE:
    Grant(copy, op, op.ctx);
    if op.kind = UNTAGGED then
      FreeEntry(copy, op.entry);
    elsif leave_row.head = op.entry then
      LeaveHead(copy, op, op.leave, leave_next, op.entry, links);
      leave_written := true;
      FreeEntry(copy, op.entry);
    else
      released[copy][op.entry] := true;
    end;
  case OP_JOIN:
    JoinAppend(copy, op, group_row);
  case OP_LEAVE_FREE:
    LeaveHead(copy, op, op.leave, leave_next, op.entry, links);
    leave_written := true;
    FreeEntry(copy, op.entry);
  case OP_LEAVE_SWITCH:
    LeaveHead(copy, op, op.leave, leave_next, op.entry, links);
    leave_written := true;
    if !isundefined(op.enter) then
      if op.leave = op.enter then
        enter_next := leave_next;
        leave_written := false;
      end;
    end;
    FinishSwitch(copy, op, op.ctx, op.entry, enter_next, enter_written);
  end;
  if leave_written then
    WriteFlowRow(copy, op.leave, leave_next);
  end;
  if enter_written then
    WriteFlowRow(copy, op.enter, enter_next);
  end;
end;

-- stage three: the popped head's links and store rows, and the group row

procedure StageThree(copy: Copy; var op: OpRecord; popped_links: LinksRow; popped_store: StoreRow);
var c: Ctx;
begin
  if op.op = OP_GET then
    c := op.ctx;
    if op.keeps then
      op.group_row.head := popped_links.group_next;
    else
      undefine op.group_row;
      op.group_row.nonempty := false;
    end;
    contexts[copy][c].kind := popped_store.kind;
    if popped_store.kind != UNTAGGED then
      contexts[copy][c].flow := popped_store.flow;
    end;
    if copy = PIPE then
      assert agents[c] = A_BUSY "response to a context that waits for none";
      agents[c] := A_HOLD;
      undefine sent[c];
    end;
  end;
  if op.writes_group then
    WriteGroupRow(copy, op.group, op.group_row);
  end;
end;

-- the sequential copy runs the whole operation at issue and keeps what each read must return

procedure RunSequential(var op: OpRecord);
var group_row: GroupRow;
    leave_row: FlowRow;
    links: LinksRow;
    enter_row: FlowRow;
    store: StoreRow;
begin
  undefine group_row;
  undefine leave_row;
  undefine links;
  undefine enter_row;
  if op.reads_group then
    group_row := group_seq[op.group];
    op.expect_group := group_row;
  end;
  if op.reads_leave then
    leave_row := flow_seq[op.leave];
    links := links_seq[op.entry];
    op.expect_leave := leave_row;
    op.expect_links := links;
  end;
  if op.reads_enter then
    enter_row := flow_seq[op.enter];
    op.expect_enter := enter_row;
  end;
  for c: Ctx do
    op.expect_grant[c] := false;
  end;
  op.expect_completion_valid := false;
  op.writes_group := false;
  StageTwo(SEQ, op, group_row, leave_row, links, enter_row);
  if op.op = OP_GET then
    op.expect_popped := op.popped;
    op.expect_popped_links := links_seq[op.popped];
    op.expect_popped_store := store_seq[op.popped];
    StageThree(SEQ, op, op.expect_popped_links, op.expect_popped_store);
  elsif op.writes_group then
    undefine links;
    undefine store;
    StageThree(SEQ, op, links, store);
  end;
  undefine op.popped;
  undefine op.keeps;
  undefine op.group_row;
  op.writes_group := false;
  for c: Ctx do
    op.grant[c] := false;
  end;
  op.completion_valid := false;
end;

-- one clock cycle

procedure NoteGroupRead(g: Group);
begin
  group_reads[g] := group_reads[g] + 1;
  assert group_reads[g] <= 1 "two reads of one group bank in one cycle";
end;

procedure NoteFlowRead(bank: FlowBank);
begin
  flow_reads[bank] := flow_reads[bank] + 1;
  assert flow_reads[bank] <= 1 "two reads of one flow bank in one cycle";
end;

procedure NoteRead(table: 2..3; bank: 0..LINK_BANKS-1);
begin
  switch table
  case 2:
    links_reads[bank] := links_reads[bank] + 1;
    assert links_reads[bank] <= 1 "two reads of one links bank in one cycle";
  case 3:
    store_reads[bank] := store_reads[bank] + 1;
    assert store_reads[bank] <= 1 "two reads of one store bank in one cycle";
  end;
end;

-- one retirement per idle bank, chosen from the buffer at the start of the cycle: a
-- complete row is written, else a row with fields missing reads them; a write
-- that meets the retiring row this cycle merges into it, and the row stays
procedure Retire(start_group: GroupBuffer; start_flow: FlowBuffer; start_links: LinksBuffer; start_store: StoreBuffer);
var done: boolean;
begin
  for g: Group do
    if group_reads[g] = 0 & start_group[g].valid then
      if start_group[g].row_part & start_group[g].link_part then
        group_macro[g] := start_group[g].data;
        if !group_touched[g] then
          undefine group_buffer[g];
          group_buffer[g].valid := false;
        end;
      else
        if !group_buffer[g].row_part then
          MergeGroupRowPart(group_buffer[g].data, group_macro[g]);
        end;
        if !group_buffer[g].link_part then
          MergeGroupLinkPart(group_buffer[g].data, group_macro[g]);
        end;
        group_buffer[g].row_part := true;
        group_buffer[g].link_part := true;
      end;
    end;
  end;
  for b: FlowBank do
    done := false;
    for f: Flow do
      if !done & f % FLOW_BANKS = b & flow_reads[b] = 0 & start_flow[f].valid then
        flow_macro[f] := start_flow[f].data;
        if !flow_touched[f] then
          undefine flow_buffer[f];
          flow_buffer[f].valid := false;
        end;
        done := true;
      end;
    end;
  end;
  for b: 0..LINK_BANKS-1 do
    if links_reads[b] = 0 then
      done := false;
      for e: Entry do
        if !done & e % LINK_BANKS = b & start_links[e].valid & start_links[e].group_part
           & start_links[e].flow_part then
          done := true;
          if !freed[e] then
            links_macro[e] := start_links[e].data;
            if !links_touched[e] then
              undefine links_buffer[e];
              links_buffer[e].valid := false;
            end;
          end;
        end;
      end;
      for e: Entry do
        if !done & e % LINK_BANKS = b & start_links[e].valid then
          done := true;
          if links_buffer[e].valid then
            if !links_buffer[e].group_part then
              MergeLinksGroupPart(links_buffer[e].data, links_macro[e]);
            end;
            if !links_buffer[e].flow_part then
              MergeLinksFlowPart(links_buffer[e].data, links_macro[e]);
            end;
            links_buffer[e].group_part := true;
            links_buffer[e].flow_part := true;
          end;
        end;
      end;
    end;
    if store_reads[b] = 0 then
      done := false;
      for e: Entry do
        if !done & e % LINK_BANKS = b & start_store[e].valid & start_store[e].kind_part
           & start_store[e].group_part then
          done := true;
          if !freed[e] then
            store_macro[e] := start_store[e].data;
            if !store_touched[e] then
              undefine store_buffer[e];
              store_buffer[e].valid := false;
            end;
          end;
        end;
      end;
      for e: Entry do
        if !done & e % LINK_BANKS = b & start_store[e].valid then
          done := true;
          if store_buffer[e].valid then
            if !store_buffer[e].kind_part then
              MergeStoreKindPart(store_buffer[e].data, store_macro[e]);
            end;
            if !store_buffer[e].group_part then
              MergeStoreGroupPart(store_buffer[e].data, store_macro[e]);
            end;
            store_buffer[e].kind_part := true;
            store_buffer[e].group_part := true;
          end;
        end;
      end;
    end;
  end;
end;

function Occupancy(table: 0..3): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  switch table
  case 0:
    for g: Group do if group_buffer[g].valid then n := n + 1; end; end;
  case 1:
    for f: Flow do if flow_buffer[f].valid then n := n + 1; end; end;
  case 2:
    for e: Entry do if links_buffer[e].valid then n := n + 1; end; end;
  case 3:
    for e: Entry do if store_buffer[e].valid then n := n + 1; end; end;
  end;
  return n;
end;

-- completion lane: grants, bank reads and the order of the two lanes

procedure Deliver(c: Ctx);
begin
  assert agents[c] = A_BUSY "grant to a context that waits for none";
  if sent[c] = OP_SWITCH then
    agents[c] := A_HOLD;
  else
    agents[c] := A_IDLE;
  end;
  undefine sent[c];
end;

procedure CollectGrants(op: OpRecord; var owed: OwedGrants);
begin
  if op.valid then
    if !isundefined(op.ctx) then
      if op.grant[op.ctx] then
        owed.ctx[owed.count] := op.ctx;
        owed.count := owed.count + 1;
      end;
    end;
    for c: Ctx do
      if op.grant[c] then
        if isundefined(op.ctx) then
          owed.ctx[owed.count] := c;
          owed.count := owed.count + 1;
        elsif c != op.ctx then
          owed.ctx[owed.count] := c;
          owed.count := owed.count + 1;
        end;
      end;
    end;
  end;
end;

procedure Backlog(c: Ctx);
begin
  assert !backlog[c] "context owes two grants at once";
  backlog[c] := true;
  backlog_wait[c] := 0;
end;

-- the backlog is served round robin after the context last sent from it; with two
-- contexts that is the other one, so the scalarset order never decides
procedure HandOutGrants(owed: OwedGrants; waiting: boolean);
var lanes: 0..GRANT_LANES;
    flagged: array [Ctx] of boolean;
    pick: boolean;
    sent_last: Ctx;
begin
  lanes := 0;
  if waiting then
    flagged := backlog;
    for pass: 0..1 do
      for c: Ctx do
        if lanes < GRANT_LANES & flagged[c] & backlog[c] then
          pick := pass = 0;
          if !isundefined(backlog_last) then
            pick := (pass = 0) = (c != backlog_last);
          end;
          if pick then
            Deliver(c);
            backlog[c] := false;
            undefine backlog_wait[c];
            sent_last := c;
            lanes := lanes + 1;
          end;
        end;
      end;
    end;
    if lanes > 0 then backlog_last := sent_last; end;
    for c: Ctx do
      if flagged[c] & backlog[c] then
        assert backlog_wait[c] + 1 < GRANT_BOUND "grant waits in the backlog past its bound";
        backlog_wait[c] := backlog_wait[c] + 1;
      end;
    end;
    for i: 0..3 do
      if i < owed.count then Backlog(owed.ctx[i]); end;
    end;
  else
    for i: 0..3 do
      if i < owed.count then
        if lanes < GRANT_LANES then
          Deliver(owed.ctx[i]);
          lanes := lanes + 1;
        else
          Backlog(owed.ctx[i]);
        end;
      end;
    end;
  end;
end;

-- the popped head's links row arrives in stage three, after the completion issued beside
-- the get-work may have written its flow fields in stage two; the pop uses only the group link
function SameGroupLink(a: LinksRow; b: LinksRow): boolean;
begin
  if isundefined(a.group_next) != isundefined(b.group_next) then return false; end;
  if !isundefined(a.group_next) then return a.group_next = b.group_next; end;
  return true;
end;

procedure StageTwoReads(op: OpRecord; var group_row: GroupRow; var leave_row: FlowRow; var links: LinksRow;
                        var enter_row: FlowRow; check_group: boolean);
begin
  undefine group_row;
  undefine leave_row;
  undefine links;
  undefine enter_row;
  if op.reads_group then
    group_row := GroupRead(op.group);
    if check_group then
      assert SameGroupRow(group_row, op.expect_group) "group read differs from the sequential tables";
    end;
  end;
  if op.reads_leave then
    leave_row := FlowRead(op.leave);
    links := LinksRead(op.entry);
    assert SameFlowRow(leave_row, op.expect_leave) "flow read differs from the sequential tables";
    assert SameLinksRow(links, op.expect_links) "links read differs from the sequential tables";
  end;
  if op.reads_enter then
    if op.enter_held then
      enter_row := op.enter_row;
    else
      enter_row := FlowRead(op.enter);
    end;
    assert SameFlowRow(enter_row, op.expect_enter) "flow read differs from the sequential tables";
  end;
end;

procedure CheckStageTwo(op: OpRecord);
begin
  for c: Ctx do
    assert op.grant[c] = op.expect_grant[c] "grant missing against the sequential tables";
  end;
  assert op.completion_valid = op.expect_completion_valid "completion missing against the sequential tables";
end;

function WaitsFor(r: ContextRecord; n: Entry): boolean;
begin
  if r.state = C_WAIT_LEAVE | r.state = C_WAIT_HEAD then
    return r.entry = n;
  end;
  return false;
end;

-- both successor matches read the context table and the released flags as the cycle began
procedure CheckSuccessorInputs(op: OpRecord; leave_row: FlowRow; links: LinksRow;
                               before_contexts: ContextTable; before_released: EntryFlags);
var n: Entry;
begin
  if op.valid & op.reads_leave then
    if leave_row.tail != op.entry then
      n := links.flow_next;
      assert before_released[n] = released[PIPE][n] "successor match sees the other lane's change of the same cycle";
      for d: Ctx do
        assert WaitsFor(before_contexts[d], n) = WaitsFor(contexts[PIPE][d], n)
          "successor match sees the other lane's change of the same cycle";
      end;
    end;
  end;
end;

-- rule 3: a lane that does not hold the new flow's row reads it alone
function NeedsPreRead(op: OpRecord; lane_held: HeldRead): boolean;
begin
  if !op.reads_leave | !op.reads_enter then return false; end;
  if op.leave = op.enter | op.leave % FLOW_BANKS != op.enter % FLOW_BANKS then return false; end;
  if lane_held.valid then
    if lane_held.op = op.op & lane_held.enter = op.enter & lane_held.ctx = op.ctx & lane_held.entry = op.entry then
      return false;
    end;
  end;
  return true;
end;

function HoldsRow(op: OpRecord; lane_held: HeldRead): boolean;
begin
  if !op.reads_leave | !op.reads_enter | !lane_held.valid then return false; end;
  if op.leave = op.enter then return false; end;
  return lane_held.op = op.op & lane_held.enter = op.enter & lane_held.ctx = op.ctx & lane_held.entry = op.entry;
end;

procedure ClearReads(var reads: BankReads);
begin
  for g: Group do reads.group[g] := false; end;
  for b: FlowBank do reads.flow[b] := false; end;
  for b: LinkBank do reads.links[b] := false; end;
end;

procedure CandidateReads(op: OpRecord; pre_read: boolean; var reads: BankReads);
begin
  ClearReads(reads);
  if pre_read then
    reads.flow[op.enter % FLOW_BANKS] := true;
  else
    if op.reads_group then reads.group[op.group] := true; end;
    if op.reads_leave then
      reads.flow[op.leave % FLOW_BANKS] := true;
      reads.links[op.entry % LINK_BANKS] := true;
    end;
    if op.reads_enter & !op.enter_held then
      reads.flow[op.enter % FLOW_BANKS] := true;
    end;
  end;
end;

-- rule 5: the bank goes to the winner, and the loser keeps only its other reads
procedure SplitBanks(var winner: BankReads; var loser: BankReads; var shared: boolean);
begin
  shared := false;
  for g: Group do
    if winner.group[g] & loser.group[g] then shared := true; loser.group[g] := false; end;
  end;
  for b: FlowBank do
    if winner.flow[b] & loser.flow[b] then shared := true; loser.flow[b] := false; end;
  end;
  for b: LinkBank do
    if winner.links[b] & loser.links[b] then shared := true; loser.links[b] := false; end;
  end;
end;

procedure NoteReads(reads: BankReads);
begin
  for g: Group do if reads.group[g] then NoteGroupRead(g); end; end;
  for b: FlowBank do if reads.flow[b] then NoteFlowRead(b); end; end;
  for b: LinkBank do if reads.links[b] then NoteRead(2, b); end; end;
end;

procedure KeepHeld(var lane_held: HeldRead; op: OpRecord);
begin
  lane_held.valid := true;
  lane_held.op := op.op;
  lane_held.enter := op.enter;
  lane_held.ctx := op.ctx;
  lane_held.entry := op.entry;
  lane_held.row := FlowRead(op.enter);
end;

procedure DropHeld(var lane_held: HeldRead);
begin
  undefine lane_held;
  lane_held.valid := false;
end;

-- the join completion adds its group to the ready list only in stage three
procedure SequentialJoin();
begin
  if seq_join.valid then
    ReadyAppend(SEQ, seq_join.group);
    undefine seq_join;
    seq_join.valid := false;
  end;
end;

function CompletionRequest(done: Completion): OpRecord;
var request: OpRecord;
begin
  undefine request;
  request.op := done.op;
  request.entry := done.entry;
  switch done.op
  case OP_JOIN:
    request.group := done.group;
  case OP_LEAVE_FREE:
    request.leave := done.flow;
  case OP_LEAVE_SWITCH:
    request.leave := done.flow;
    request.ctx := done.ctx;
  else
  end;
  return request;
end;

-- stage three keeps only what it uses, and an operation without stage-three work leaves
function RetiredStage(op: OpRecord): OpRecord;
var next: OpRecord;
begin
  undefine next;
  next.valid := false;
  if op.op != OP_GET & !op.writes_group then
    return next;
  end;
  next := op;
  undefine next.leave;
  undefine next.enter;
  undefine next.kind;
  undefine next.reads_group;
  undefine next.reads_leave;
  undefine next.reads_enter;
  undefine next.enter_held;
  undefine next.old_tail;
  undefine next.expect_group;
  undefine next.expect_leave;
  undefine next.expect_links;
  undefine next.expect_enter;
  undefine next.enter_row;
  undefine next.expect_grant;
  undefine next.grant;
  undefine next.expect_completion;
  undefine next.completion_valid;
  undefine next.expect_completion_valid;
  return next;
end;

function IsHeadInsert(op: OpRecord): boolean;
begin
  if !op.valid then return false; end;
  if op.op != OP_DESCHEDULE then return false; end;
  return op.quick;
end;

function Skip(bit: 0..262144): boolean;
begin
  return (COVERS / bit) % 2 = 0;
end;

procedure Cycle(offered: boolean; request: OpRecord);
var full: boolean;
    queued: QueueCount;
    precedence: boolean;
    waiting: boolean;
    popped_links: LinksRow;
    popped_store: StoreRow;
    group_row: GroupRow;
    leave_row: FlowRow;
    links: LinksRow;
    enter_row: FlowRow;
    lane_group_row: GroupRow;
    lane_leave_row: FlowRow;
    lane_links: LinksRow;
    lane_enter_row: FlowRow;
    before_contexts: ContextTable;
    before_released: EntryFlags;
    before_free: EntryFlags;
    lane_freed: EntryFlags;
    owed: OwedGrants;
    op: OpRecord;
    seq_op: OpRecord;
    lane_op: OpRecord;
    port_candidate: boolean;
    lane_candidate: boolean;
    port_pre_read: boolean;
    lane_pre_read: boolean;
    port_rule4: boolean;
    lane_rule4: boolean;
    port_reads: BankReads;
    lane_reads: BankReads;
    shared: boolean;
    port_issue: boolean;
    lane_issue: boolean;
    join_first: boolean;
    rule6: boolean;
    get_hold: boolean;
    join_beside: boolean;
    lane_grants: boolean;
    lane_completions: boolean;
    held_issue: boolean;
    late_free_add: boolean;
    join_empty: boolean;
    stale_row: GroupRow;
    quick_after_join: boolean;
    join_after_quick: boolean;
    quick_candidates: boolean;
    quick_late_join: boolean;
    quick_after_pop: boolean;
    start_group: GroupBuffer;
    start_flow: FlowBuffer;
    start_links: LinksBuffer;
    start_store: StoreBuffer;
begin
  start_group := group_buffer;
  start_flow := flow_buffer;
  start_links := links_buffer;
  start_store := store_buffer;
  full := Occupancy(0) > GROUP_LIMIT | Occupancy(1) > FLOW_LIMIT
          | Occupancy(2) > LINKS_LIMIT | Occupancy(3) > STORE_LIMIT;
  queued := queue_count;
  precedence := queued >= HIGH_MARK | (queued > 0 & head_age >= AGE_LIMIT);
  waiting := exists c: Ctx do backlog[c] end;
  undefine lane_op;
  lane_op.valid := false;
  if queued > 0 then
    lane_op := CompletionRequest(queue[0]);
    lane_op.valid := true;
  end;

  -- head inserts beside a completion or a pop of their group
  quick_after_join := false;
  join_after_quick := false;
  quick_after_pop := false;
  if IsHeadInsert(stage2) & completion_stage3.valid then
    quick_after_join := completion_stage3.op = OP_JOIN & completion_stage3.group = stage2.group;
  end;
  if IsHeadInsert(stage3) & completion_stage2.valid then
    join_after_quick := completion_stage2.op = OP_JOIN & completion_stage2.group = stage3.group;
  end;
  if IsHeadInsert(stage2) & stage3.valid then
    if stage3.op = OP_GET & stage3.group = stage2.group then
      quick_after_pop := stage3.keeps;
    end;
  end;

  -- the group row as it was before a pop of the same group in stage three
  -- wrote it, for the variant without the pop's direct path to a head insert
  undefine stale_row;
  if stage2.valid & stage2.reads_group & stage3.valid then
    if stage3.op = OP_GET & stage3.group = stage2.group then
      stale_row := GroupRead(stage2.group);
    end;
  end;

  -- stage three, port lane first
  if stage3.valid then
    undefine popped_links;
    undefine popped_store;
    if stage3.op = OP_GET then
      popped_links := LinksRead(stage3.popped);
      popped_store := StoreRead(stage3.popped);
      assert SameGroupLink(popped_links, stage3.expect_popped_links) "links read differs from the sequential tables";
      assert SameStoreRow(popped_store, stage3.expect_popped_store) "store read differs from the sequential tables";
    end;
    StageThree(PIPE, stage3, popped_links, popped_store);
  end;
  join_beside := false;
  quick_late_join := false;
  if completion_stage3.valid then
    undefine popped_links;
    undefine popped_store;
    StageThree(PIPE, completion_stage3, popped_links, popped_store);
    if completion_stage3.op = OP_JOIN then
      if completion_stage3.group_row.head = completion_stage3.entry then
        ReadyAppend(PIPE, completion_stage3.group);
        join_beside := stage2.valid;
        if IsHeadInsert(stage2) then
          quick_late_join := stage2.group = completion_stage3.group;
        end;
      end;
    end;
  end;

  -- stage two: both lanes read before either writes
  if stage2.valid then
    StageTwoReads(stage2, group_row, leave_row, links, enter_row, QUICK_POP_BYPASS);
    if !QUICK_POP_BYPASS & stage2.reads_group then
      if IsHeadInsert(stage2) & group_row.nonempty & !isundefined(stale_row.head) then
        group_row.head := stale_row.head;
      end;
      assert SameGroupRow(group_row, stage2.expect_group) "group read differs from the sequential tables";
    end;
  end;
  if completion_stage2.valid then
    StageTwoReads(completion_stage2, lane_group_row, lane_leave_row, lane_links, lane_enter_row, !LANE_READY_LINK);
  end;
  before_contexts := contexts[PIPE];
  before_released := released[PIPE];
  if stage2.valid then
    StageTwo(PIPE, stage2, group_row, leave_row, links, enter_row);
    CheckStageTwo(stage2);
    if stage2.op = OP_GET then
      assert stage2.popped = stage2.expect_popped "popped head differs from the sequential tables";
      NoteRead(2, stage2.popped % LINK_BANKS);
      NoteRead(3, stage2.popped % LINK_BANKS);
    end;
  end;
  before_free := free[PIPE];
  if completion_stage2.valid then
    if LANE_READY_LINK & completion_stage2.reads_group then
      MergeGroupLinkPart(lane_group_row, GroupRead(completion_stage2.group));
      assert SameGroupRow(lane_group_row, completion_stage2.expect_group) "group read differs from the sequential tables";
    end;
    CheckSuccessorInputs(completion_stage2, lane_leave_row, lane_links, before_contexts, before_released);
    StageTwo(PIPE, completion_stage2, lane_group_row, lane_leave_row, lane_links, lane_enter_row);
    CheckStageTwo(completion_stage2);
  end;

  -- an entry that a completion frees is free only from the next cycle
  for e: Entry do
    lane_freed[e] := free[PIPE][e] & !before_free[e];
    if lane_freed[e] then free[PIPE][e] := false; end;
  end;

  owed.count := 0;
  undefine owed.ctx;
  CollectGrants(stage2, owed);
  lane_grants := owed.count > 0;
  CollectGrants(completion_stage2, owed);
  lane_grants := lane_grants & completion_stage2.valid & owed.count > 1;
  lane_completions := false;
  if stage2.valid & completion_stage2.valid then
    lane_completions := stage2.completion_valid & completion_stage2.completion_valid;
  end;
  HandOutGrants(owed, waiting);

  -- issue: each lane's candidate and its reads; under rule 2 neither presents one
  undefine op;
  op.valid := false;
  port_pre_read := false;
  lane_pre_read := false;
  port_rule4 := false;
  lane_rule4 := false;
  ClearReads(port_reads);
  ClearReads(lane_reads);
  if offered then
    op := request;
    op.valid := true;
    op.enter_held := false;
    Prepare(PIPE, op);
    op.enter_held := HoldsRow(op, held);
    port_pre_read := NeedsPreRead(op, held);
  end;
  if lane_op.valid then
    Prepare(PIPE, lane_op);
    lane_op.enter_held := HoldsRow(lane_op, completion_held);
    lane_pre_read := NeedsPreRead(lane_op, completion_held);
  end;
  port_candidate := offered & !full;
  lane_candidate := lane_op.valid & !full;
  quick_candidates := false;
  if port_candidate & lane_candidate & IsHeadInsert(op) then
    quick_candidates := lane_op.op = OP_JOIN & lane_op.group = op.group;
  end;

  -- rule 4: the pop in stage two keeps its links bank
  if stage2.valid then
    if stage2.op = OP_GET then
      if port_candidate & !port_pre_read & op.reads_leave then
        port_rule4 := stage2.popped % LINK_BANKS = op.entry % LINK_BANKS;
      end;
      if lane_candidate & !lane_pre_read & lane_op.reads_leave then
        lane_rule4 := stage2.popped % LINK_BANKS = lane_op.entry % LINK_BANKS;
      end;
    end;
  end;
  if port_candidate then
    CandidateReads(op, port_pre_read, port_reads);
    if port_rule4 then port_reads.links[stage2.popped % LINK_BANKS] := false; end;
  end;
  if lane_candidate then
    CandidateReads(lane_op, lane_pre_read, lane_reads);
    if lane_rule4 then lane_reads.links[stage2.popped % LINK_BANKS] := false; end;
  end;

  -- rule 5: a bank that both want goes to the port lane unless the completion has precedence
  shared := false;
  if port_candidate & lane_candidate & LANE_BANKS then
    if precedence then
      SplitBanks(lane_reads, port_reads, shared);
    else
      SplitBanks(port_reads, lane_reads, shared);
    end;
  end;
  lane_issue := lane_candidate & !lane_pre_read & !lane_rule4 & !(shared & !precedence);
  port_issue := port_candidate & !port_pre_read & !port_rule4 & !(shared & precedence);

  -- rule 6, and the hold of a get-work behind a completion with precedence under rule 4
  rule6 := false;
  get_hold := false;
  if port_issue & queued >= HIGH_MARK then
    if (op.op = OP_SWITCH & op.reads_leave) | (op.op = OP_RELEASE & op.kind != UNTAGGED) then
      if !lane_issue | lane_op.op != OP_JOIN then
        port_issue := false;
        rule6 := true;
      end;
    end;
  end;
  if port_issue & precedence & lane_rule4 & op.op = OP_GET then
    port_issue := false;
    get_hold := true;
  end;
  NoteReads(port_reads);
  NoteReads(lane_reads);

  -- held rows of rule 3: kept while the same operation stays the candidate
  if port_candidate & port_pre_read then
    if port_reads.flow[op.enter % FLOW_BANKS] then
      KeepHeld(held, op);
    else
      DropHeld(held);
    end;
  elsif !offered then
    DropHeld(held);
  elsif !op.enter_held then
    DropHeld(held);
  end;
  if lane_candidate & lane_pre_read then
    if lane_reads.flow[lane_op.enter % FLOW_BANKS] then
      KeepHeld(completion_held, lane_op);
    end;
  end;

  -- the port operation issues first, and the sequential copy follows the order of the lanes
  held_issue := false;
  late_free_add := false;
  join_first := true;
  if port_issue & op.op = OP_GET & LATE_JOIN & seq_join.valid then
    -- with one class the join's group changes the pick only when the list is empty
    join_first := classes[SEQ].nonempty;
  end;
  if join_first then SequentialJoin(); end;
  if port_issue then
    if op.enter_held then
      op.enter_row := held.row;
    end;
    DropHeld(held);
    for e: Entry do if seq_late_free[e] then free[SEQ][e] := false; end; end;
    seq_op := request;
    Prepare(SEQ, seq_op);
    assert SameTouch(op, seq_op) "issue differs from the sequential tables";
    if op.op = OP_ADD then
      late_free_add := exists e: Entry do lane_freed[e] end;
    end;
    StageOne(PIPE, op);
    StageOne(SEQ, op);
    for e: Entry do if seq_late_free[e] then free[SEQ][e] := true; end; end;
    if op.op != OP_GET | !isundefined(op.group) then
      RunSequential(op);
    end;
    if op.op = OP_GET | op.op = OP_SWITCH | op.op = OP_DESCHEDULE | op.op = OP_RELEASE then
      assert agents[op.ctx] != A_BUSY "second request of a busy context";
      agents[op.ctx] := A_BUSY;
      sent[op.ctx] := op.op;
    end;
    if op.op = OP_GET & isundefined(op.group) then
      agents[op.ctx] := A_IDLE;
      undefine sent[op.ctx];
      undefine op;
      op.valid := false;
    end;
  else
    undefine op;
    op.valid := false;
  end;
  SequentialJoin();

  for e: Entry do seq_late_free[e] := false; end;
  if lane_issue then
    if lane_op.enter_held then
      lane_op.enter_row := completion_held.row;
      held_issue := true;
    end;
    DropHeld(completion_held);
    seq_op := CompletionRequest(queue[0]);
    Prepare(SEQ, seq_op);
    assert SameTouch(lane_op, seq_op) "issue differs from the sequential tables";
    join_empty := false;
    if lane_op.op = OP_JOIN then
      join_empty := !group_seq[lane_op.group].nonempty;
    end;
    before_free := free[SEQ];
    RunSequential(lane_op);
    for e: Entry do
      seq_late_free[e] := free[SEQ][e] & !before_free[e];
    end;
    if join_empty then
      seq_join.valid := true;
      seq_join.group := lane_op.group;
    end;
    for i: QueueIndex do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
    head_age := 0;
    precedence_wait := 0;
  else
    undefine lane_op;
    lane_op.valid := false;
    if queued > 0 then
      if head_age < AGE_LIMIT then head_age := head_age + 1; end;
      if precedence & !full then
        assert precedence_wait < 2 "completion with precedence waits past its bound";
        precedence_wait := precedence_wait + 1;
      end;
    end;
  end;

  Retire(start_group, start_flow, start_links, start_store);

  -- advance
  undefine stage3;
  stage3.valid := false;
  if stage2.valid then
    stage3 := RetiredStage(stage2);
  end;
  stage2 := op;
  undefine completion_stage3;
  completion_stage3.valid := false;
  if completion_stage2.valid then
    completion_stage3 := RetiredStage(completion_stage2);
  end;
  completion_stage2 := lane_op;

  cover "both lanes issue in one cycle" Skip(1) | (port_issue & lane_issue);
  cover "rule 5 holds a completion" Skip(2) | (shared & !precedence);
  cover "rule 5 holds a port operation" Skip(4) | (shared & precedence);
  cover "rule 6 holds a port operation" Skip(8) | rule6;
  cover "a get-work waits behind a completion with precedence" Skip(16) | get_hold;
  cover "a completion with precedence waits" Skip(32) | precedence_wait > 0;
  cover "a grant waits in the backlog" Skip(64) | exists c: Ctx do backlog[c] end;
  cover "both lanes owe grants in one cycle" Skip(128) | lane_grants;
  cover "both lanes make a completion in one cycle" Skip(256) | lane_completions;
  cover "a completion issues with its pre-read flow row" Skip(512) | held_issue;
  cover "a join completion joins the ready list beside a port operation" Skip(1024) | join_beside;
  cover "a get-work is served before the join completion of the cycle before" Skip(2048) | !join_first;
  cover "an add-work issues while a completion's entry waits to be free" Skip(4096) | late_free_add;
  cover "a head insert reads its group beside a join completion of it in stage three" Skip(8192) | quick_after_join;
  cover "a join completion reads its group beside a head insert into it in stage three" Skip(16384) | join_after_quick;
  cover "a head insert and a join completion of its group are candidates in one cycle" Skip(32768) | quick_candidates;
  cover "a head insert meets the late ready-list join of its group" Skip(65536) | quick_late_join;
  cover "a head insert reads its group beside a pop of it in stage three" Skip(131072) | quick_after_pop;
  cover "a get-work returns the entry of a head insert" Skip(262144) | front_popped;
  front_popped := false;

  for e: Entry do
    if lane_freed[e] then free[PIPE][e] := true; end;
  end;
  for g: Group do group_touched[g] := false; end;
  for f: Flow do flow_touched[f] := false; end;
  for e: Entry do
    links_touched[e] := false;
    store_touched[e] := false;
    freed[e] := false;
  end;
  for g: Group do group_reads[g] := 0; end;
  for b: FlowBank do flow_reads[b] := 0; end;
  for b: 0..LINK_BANKS-1 do
    links_reads[b] := 0;
    store_reads[b] := 0;
  end;
end;

startstate "reset"
begin
  for g: Group do
    undefine group_macro[g];
    group_macro[g].nonempty := false;
    group_seq[g] := group_macro[g];
    undefine group_buffer[g];
    group_buffer[g].valid := false;
    group_touched[g] := false;
  end;
  for f: Flow do
    undefine flow_macro[f];
    flow_macro[f].nonempty := false;
    flow_seq[f] := flow_macro[f];
    undefine flow_buffer[f];
    flow_buffer[f].valid := false;
    flow_touched[f] := false;
  end;
  undefine links_macro;
  undefine store_macro;
  undefine links_seq;
  undefine store_seq;
  undefine links_buffer;
  undefine store_buffer;
  for e: Entry do
    links_buffer[e].valid := false;
    store_buffer[e].valid := false;
    links_touched[e] := false;
    store_touched[e] := false;
    freed[e] := false;
  end;
  for p: Copy do
    undefine classes[p];
    classes[p].nonempty := false;
    for c: Ctx do
      undefine contexts[p][c];
      contexts[p][c].state := C_IDLE;
    end;
    for e: Entry do
      free[p][e] := true;
      released[p][e] := false;
    end;
  end;
  for c: Ctx do
    agents[c] := A_IDLE;
  end;
  undefine sent;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine queue;
  queue_count := 0;
  undefine held;
  held.valid := false;
  undefine completion_stage2;
  completion_stage2.valid := false;
  undefine completion_stage3;
  completion_stage3.valid := false;
  undefine completion_held;
  completion_held.valid := false;
  head_age := 0;
  precedence_wait := 0;
  undefine backlog_wait;
  undefine backlog_last;
  for c: Ctx do backlog[c] := false; end;
  undefine seq_join;
  seq_join.valid := false;
  for e: Entry do seq_late_free[e] := false; end;
  undefine front;
  front_popped := false;
  for g: Group do group_reads[g] := 0; end;
  for b: FlowBank do flow_reads[b] := 0; end;
  for b: 0..LINK_BANKS-1 do
    links_reads[b] := 0;
    store_reads[b] := 0;
  end;
end;

-- each rule is one clock cycle, with the operation offered for issue

rule "cycle with nothing offered"
  true
==>
var request: OpRecord;
begin
  undefine request;
  Cycle(false, request);
end;

ruleset g: Group do
  rule "cycle with untagged add-work offered"
    !TAGGED_WORK & exists e: Entry do free[PIPE][e] end
  ==>
  var request: OpRecord;
  begin
    undefine request;
    request.op := OP_ADD;
    request.kind := UNTAGGED;
    request.group := g;
    Cycle(true, request);
  end;
end;

ruleset k: Kind; f: Flow; g: Group do
  rule "cycle with ordered or atomic add-work offered"
    TAGGED_WORK & k != UNTAGGED & f < ADD_FLOWS & exists e: Entry do free[PIPE][e] end
  ==>
  var request: OpRecord;
  begin
    undefine request;
    request.op := OP_ADD;
    request.kind := k;
    request.group := g;
    request.enter := f;
    Cycle(true, request);
  end;
end;

ruleset c: Ctx do
  rule "cycle with get-work offered"
    agents[c] = A_IDLE
  ==>
  var request: OpRecord;
  begin
    undefine request;
    request.op := OP_GET;
    request.ctx := c;
    Cycle(true, request);
  end;

  ruleset k: Kind; f: Flow do
    rule "cycle with switch to ordered or atomic offered"
      SWITCHES & TAGGED_WORK & agents[c] = A_HOLD & (k = ATOMIC | (k = ORDERED & ORDERED_SWITCHES))
    ==>
    var request: OpRecord;
    begin
      undefine request;
      request.op := OP_SWITCH;
      request.ctx := c;
      request.kind := k;
      request.enter := f;
      Cycle(true, request);
    end;
  end;

  rule "cycle with switch to untagged offered"
    SWITCHES & !TAGGED_WORK & agents[c] = A_HOLD
  ==>
  var request: OpRecord;
  begin
    undefine request;
    request.op := OP_SWITCH;
    request.ctx := c;
    request.kind := UNTAGGED;
    Cycle(true, request);
  end;

  ruleset g: Group; q: boolean do
    rule "cycle with deschedule offered"
      (!TAGGED_WORK | TAGGED_DESCHEDULES) & agents[c] = A_HOLD & (QUICK_RETURN | !q)
    ==>
    var request: OpRecord;
    begin
      undefine request;
      request.op := OP_DESCHEDULE;
      request.ctx := c;
      request.group := g;
      request.quick := q;
      Cycle(true, request);
    end;
  end;

  rule "cycle with release offered"
    agents[c] = A_HOLD
  ==>
  var request: OpRecord;
  begin
    undefine request;
    request.op := OP_RELEASE;
    request.ctx := c;
    Cycle(true, request);
  end;
end;

-- with the pipeline empty, the tables hold exactly what the sequential copy holds

function TablesMatch(): boolean;
var group_row: GroupRow;
    flow_row: FlowRow;
    links: LinksRow;
    store: StoreRow;
begin
  for g: Group do
    group_row := GroupRead(g);
    if !SameGroupRow(group_row, group_seq[g]) then return false; end;
  end;
  for f: Flow do
    flow_row := FlowRead(f);
    if !SameFlowRow(flow_row, flow_seq[f]) then return false; end;
  end;
  for e: Entry do
    if free[PIPE][e] != free[SEQ][e] | released[PIPE][e] != released[SEQ][e] then return false; end;
    if !free[PIPE][e] then
      links := LinksRead(e);
      store := StoreRead(e);
      if !SameLinksRow(links, links_seq[e]) | !SameStoreRow(store, store_seq[e]) then return false; end;
    end;
  end;
  for c: Ctx do
    if contexts[PIPE][c].state != contexts[SEQ][c].state then return false; end;
  end;
  return true;
end;

invariant "drained pipeline matches the sequential tables"
  (!stage2.valid & !stage3.valid & !completion_stage2.valid & !completion_stage3.valid) -> TablesMatch();

function SameReadyList(): boolean;
begin
  if classes[PIPE].nonempty != classes[SEQ].nonempty then return false; end;
  if classes[PIPE].nonempty then
    return classes[PIPE].head = classes[SEQ].head & classes[PIPE].tail = classes[SEQ].tail;
  end;
  return true;
end;

invariant "drained ready list matches the sequential copy"
  (!stage2.valid & !stage3.valid & !completion_stage2.valid & !completion_stage3.valid) -> SameReadyList();

liveness "the pipeline drains"
  !stage2.valid & !stage3.valid & queue_count = 0
  & !completion_stage2.valid & !completion_stage3.valid
  & (forall c: Ctx do !backlog[c] end)
  & (forall g: Group do !group_buffer[g].valid end)
  & (forall f: Flow do !flow_buffer[f].valid end)
  & (forall e: Entry do !links_buffer[e].valid & !store_buffer[e].valid end);
