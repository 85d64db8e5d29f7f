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
  end;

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
  flow_reads: BankCount;
  links_reads: array [0..LINK_BANKS-1] of BankCount;
  store_reads: array [0..LINK_BANKS-1] of BankCount;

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
    assert agents[c] = A_BUSY "grant to a context that waits for none";
    if sent[c] = OP_SWITCH then
      agents[c] := A_HOLD;
    else
      agents[c] := A_IDLE;
    end;
    undefine sent[c];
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
    GroupAppend(copy, op, group_row);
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

procedure NoteRead(table: 1..3; bank: 0..LINK_BANKS-1);
begin
  switch table
  case 1:
    flow_reads := flow_reads + 1;
    assert flow_reads <= 1 "two reads of one flow bank in one cycle";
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
  if flow_reads = 0 then
    done := false;
    for f: Flow do
      if !done & start_flow[f].valid then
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

procedure Cycle(offered: boolean; request: OpRecord; from_queue: boolean);
var full: boolean;
    popped_links: LinksRow;
    popped_store: StoreRow;
    group_row: GroupRow;
    leave_row: FlowRow;
    links: LinksRow;
    enter_row: FlowRow;
    op: OpRecord;
    seq_op: OpRecord;
    two_flows: boolean;
    blocked: boolean;
    held_now: boolean;
    start_group: GroupBuffer;
    start_flow: FlowBuffer;
    start_links: LinksBuffer;
    start_store: StoreBuffer;
    stale_row: GroupRow;
begin
  start_group := group_buffer;
  start_flow := flow_buffer;
  start_links := links_buffer;
  start_store := store_buffer;
  full := Occupancy(0) > GROUP_LIMIT | Occupancy(1) > FLOW_LIMIT
          | Occupancy(2) > LINKS_LIMIT | Occupancy(3) > STORE_LIMIT;

  -- the group row as it was before a pop of the same group in stage three
  -- wrote it, for the variant without the pop's direct path to a head insert
  undefine stale_row;
  if stage2.valid & stage2.reads_group & stage3.valid then
    if stage3.op = OP_GET & stage3.group = stage2.group then
      stale_row := GroupRead(stage2.group);
    end;
  end;

  -- stage three
  if stage3.valid then
    undefine popped_links;
    undefine popped_store;
    if stage3.op = OP_GET then
      popped_links := LinksRead(stage3.popped);
      popped_store := StoreRead(stage3.popped);
      assert SameLinksRow(popped_links, stage3.expect_popped_links) "links read differs from the sequential tables";
      assert SameStoreRow(popped_store, stage3.expect_popped_store) "store read differs from the sequential tables";
    end;
    StageThree(PIPE, stage3, popped_links, popped_store);
  end;

  -- stage two, with the stage-three group row already in the buffer
  if stage2.valid then
    undefine group_row;
    undefine leave_row;
    undefine links;
    undefine enter_row;
    if stage2.reads_group then
      group_row := GroupRead(stage2.group);
      if !QUICK_POP_BYPASS & stage2.op = OP_DESCHEDULE & group_row.nonempty & !isundefined(stale_row.head) then
        if stage2.quick then
          group_row.head := stale_row.head;
        end;
      end;
      assert SameGroupRow(group_row, stage2.expect_group) "group read differs from the sequential tables";
    end;
    if stage2.reads_leave then
      leave_row := FlowRead(stage2.leave);
      links := LinksRead(stage2.entry);
      assert SameFlowRow(leave_row, stage2.expect_leave) "flow read differs from the sequential tables";
      assert SameLinksRow(links, stage2.expect_links) "links read differs from the sequential tables";
    end;
    if stage2.reads_enter then
      if stage2.enter_held then
        enter_row := stage2.enter_row;
      else
        enter_row := FlowRead(stage2.enter);
      end;
      assert SameFlowRow(enter_row, stage2.expect_enter) "flow read differs from the sequential tables";
    end;
    StageTwo(PIPE, stage2, group_row, leave_row, links, enter_row);
    for c: Ctx do
      assert stage2.grant[c] = stage2.expect_grant[c] "grant missing against the sequential tables";
    end;
    assert stage2.completion_valid = stage2.expect_completion_valid "completion missing against the sequential tables";
    if stage2.op = OP_GET then
      assert stage2.popped = stage2.expect_popped "popped head differs from the sequential tables";
      NoteRead(2, stage2.popped % LINK_BANKS);
      NoteRead(3, stage2.popped % LINK_BANKS);
    end;
  end;

  -- issue
  undefine op;
  op.valid := false;
  held_now := false;
  if offered & !full then
    op := request;
    op.valid := true;
    op.enter_held := false;
    Prepare(PIPE, op);
    two_flows := false;
    if op.reads_leave & op.reads_enter then
      two_flows := op.leave != op.enter;
    end;

    -- rule 3: two rows of one flow bank, the new flow's row is read alone first
    blocked := false;
    if two_flows then
      if held.valid & held.op = op.op & held.enter = op.enter & held.ctx = op.ctx & held.entry = op.entry then
        op.enter_held := true;
        op.enter_row := FlowRead(op.enter);
      else
        blocked := true;
        held_now := true;
        held.valid := true;
        held.op := op.op;
        held.enter := op.enter;
        held.ctx := op.ctx;
        held.entry := op.entry;
        NoteRead(1, 0);
      end;
    end;

    -- rule 4: the pop in stage two keeps its links bank
    if !blocked & op.reads_leave & stage2.valid then
      if stage2.op = OP_GET then
        if stage2.popped % LINK_BANKS = op.entry % LINK_BANKS then
          blocked := true;
          if op.reads_group then NoteGroupRead(op.group); end;
          NoteRead(1, 0);
        end;
      end;
    end;

    if blocked then
      undefine op;
      op.valid := false;
    else
      seq_op := request;
      Prepare(SEQ, seq_op);
      assert SameTouch(op, seq_op) "issue differs from the sequential tables";
      StageOne(PIPE, op);
      StageOne(SEQ, op);
      if op.op != OP_GET | !isundefined(op.group) then
        RunSequential(op);
      end;
      if op.reads_group then NoteGroupRead(op.group); end;
      if op.reads_leave then
        NoteRead(1, 0);
        NoteRead(2, op.entry % LINK_BANKS);
      end;
      if op.reads_enter & !op.enter_held & !(op.reads_leave & !two_flows) then
        NoteRead(1, 0);
      end;
      if op.op = OP_GET | op.op = OP_SWITCH | op.op = OP_DESCHEDULE | op.op = OP_RELEASE then
        assert agents[op.ctx] != A_BUSY "second request of a busy context";
        agents[op.ctx] := A_BUSY;
        sent[op.ctx] := op.op;
      end;
      if from_queue then
        for i: QueueIndex do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        undefine queue[queue_count - 1];
        queue_count := queue_count - 1;
      end;
      if op.op = OP_GET & isundefined(op.group) then
        agents[op.ctx] := A_IDLE;
        undefine sent[op.ctx];
        undefine op;
        op.valid := false;
      end;
    end;
  end;
  if !held_now then
    undefine held;
    held.valid := false;
  end;

  Retire(start_group, start_flow, start_links, start_store);

  -- advance
  undefine stage3;
  stage3.valid := false;
  if stage2.valid then
    stage3 := stage2;
    undefine stage3.expect_group;
    undefine stage3.expect_leave;
    undefine stage3.expect_links;
    undefine stage3.expect_enter;
    undefine stage3.enter_row;
    undefine stage3.expect_grant;
    undefine stage3.grant;
    undefine stage3.expect_completion;
    undefine stage3.completion_valid;
    undefine stage3.expect_completion_valid;
  end;
  stage2 := op;

  for g: Group do group_touched[g] := false; end;
  for f: Flow do flow_touched[f] := false; end;
  for e: Entry do
    links_touched[e] := false;
    store_touched[e] := false;
    freed[e] := false;
  end;
  for g: Group do group_reads[g] := 0; end;
  flow_reads := 0;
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
  undefine front;
  undefine queue;
  queue_count := 0;
  undefine held;
  held.valid := false;
  for g: Group do group_reads[g] := 0; end;
  flow_reads := 0;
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
  Cycle(false, request, false);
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
    Cycle(true, request, false);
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
    Cycle(true, request, false);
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
    Cycle(true, request, false);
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
      Cycle(true, request, false);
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
    Cycle(true, request, false);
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
      Cycle(true, request, false);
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
    Cycle(true, request, false);
  end;
end;

rule "cycle with a completion offered"
  queue_count > 0
==>
var request: OpRecord;
begin
  undefine request;
  request.op := queue[0].op;
  request.entry := queue[0].entry;
  switch queue[0].op
  case OP_JOIN:
    request.group := queue[0].group;
  case OP_LEAVE_FREE:
    request.leave := queue[0].flow;
  case OP_LEAVE_SWITCH:
    request.leave := queue[0].flow;
    request.ctx := queue[0].ctx;
  else
  end;
  Cycle(true, request, true);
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
  (!stage2.valid & !stage3.valid) -> TablesMatch();

liveness "the pipeline drains"
  !stage2.valid & !stage3.valid & queue_count = 0
  & (forall g: Group do !group_buffer[g].valid end)
  & (forall f: Flow do !flow_buffer[f].valid end)
  & (forall e: Entry do !links_buffer[e].valid & !store_buffer[e].valid end);
