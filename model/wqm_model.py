from collections import deque
from dataclasses import dataclass, field

NUM_CONTEXTS = 48
NUM_ENTRIES = 1024
NUM_GROUPS = 2048
COUNTER_MASK = 0xFFFFFFFF

ORDERED = 0
ATOMIC = 1
UNTAGGED = 2

SWITCH = 0
DESCHEDULE = 1
RELEASE = 2

WORK = 0
NO_WORK = 1
REFUSED = 2

# entry states
FREE = "free"
QUEUED = "queued"
HELD = "held"
PARKED = "parked"
RELEASED = "released"

# context states
IDLE = "idle"
HOLDING = "holding"
WAIT_LEAVE = "wait_leave"
WAIT_HEAD = "wait_head"

# registers
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_CONTROL = 0x0002
REG_MASK = 0x0100
REG_MASK_HIGH = 0x0140
REG_CLASS = 0x1000
ID_VALUE = 0x57514D01

COUNTER_NAMES = (
    "cycles", "issued", "conflicts", "adds", "gets", "empty", "refused",
    "switches", "deschedules", "releases", "completions", "free",
)
COUNTER_BASE = 0x0010

# completion kinds
JOIN_GROUP = "join_group"
LEAVE_FREE = "leave_free"
LEAVE_SWITCH = "leave_switch"


def flow_hash(tag):
    tag &= 0xFFFFFFFF
    return (tag ^ (tag >> 10) ^ (tag >> 20) ^ (tag >> 30)) & 0x3FF


def make_descriptor(pointer, tag, kind, group, reserved=0):
    return (pointer & (2**64 - 1)) | (tag & 0xFFFFFFFF) << 64 | (kind & 3) << 96 \
        | (group & 0x7FF) << 98 | (reserved & (2**19 - 1)) << 109


def split_descriptor(descriptor):
    return {
        "pointer": descriptor & (2**64 - 1),
        "tag": descriptor >> 64 & 0xFFFFFFFF,
        "type": descriptor >> 96 & 3,
        "group": descriptor >> 98 & 0x7FF,
        "reserved": descriptor >> 109,
    }


@dataclass
class Entry:
    state: str = FREE
    pointer: int = 0
    tag: int = 0
    kind: int = UNTAGGED
    group: int = 0
    flow: int = None
    stamp: int = 0
    holder: int = None

    def descriptor(self):
        return make_descriptor(self.pointer, self.tag, self.kind, self.group)


@dataclass
class Context:
    state: str = IDLE
    entry: int = None
    mask: int = 0
    target_tag: int = 0
    target_kind: int = 0


@dataclass
class Result:
    status: int = WORK
    descriptor: int = 0
    entry: int = None
    grants: list = field(default_factory=list)
    accepted: bool = True
    waiting: bool = False


class WqmModel:

    def __init__(self, num_classes=32, quick_return=False):
        if not 16 <= num_classes <= 40:
            raise ValueError("NUM_CLASSES out of range")
        self.num_classes = num_classes
        self.quick_return = quick_return
        self.reset()

    # reset state

    def reset(self):
        full_mask = (1 << self.num_classes) - 1
        self.entries = [Entry() for _ in range(NUM_ENTRIES)]
        self.free = set(range(NUM_ENTRIES))
        self.used = set()
        self.groups = {}
        self.group_class = [0] * NUM_GROUPS
        self.ready = [deque() for _ in range(self.num_classes)]
        self.on_ready = {}
        self.last_class = self.num_classes - 1
        self.flows = {}
        self.contexts = [Context(mask=full_mask) for _ in range(NUM_CONTEXTS)]
        self.pending = deque()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.counters["free"] = NUM_ENTRIES
        self.snapshot = dict.fromkeys(COUNTER_NAMES, 0)
        self.quick_enable = 0
        self.next_stamp = 0
        self.departures = []

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    # list helpers

    def _group_insert(self, entry_index, at_head=False):
        entry = self.entries[entry_index]
        entry.state = QUEUED
        entry.holder = None
        members = self.groups.setdefault(entry.group, deque())
        was_empty = not members
        if at_head:
            members.appendleft(entry_index)
        else:
            members.append(entry_index)
        if was_empty and entry.group not in self.on_ready:
            cls = self.group_class[entry.group]
            self.ready[cls].append(entry.group)
            self.on_ready[entry.group] = cls

    def _flow_append(self, entry_index, flow):
        members = self.flows.setdefault(flow, deque())
        was_empty = not members
        members.append(entry_index)
        entry = self.entries[entry_index]
        entry.flow = flow
        entry.stamp = self.next_stamp
        self.next_stamp += 1
        return was_empty

    def _is_head(self, entry_index):
        entry = self.entries[entry_index]
        members = self.flows.get(entry.flow)
        return bool(members) and members[0] == entry_index

    def _free_entry(self, entry_index):
        entry = self.entries[entry_index]
        entry.state = FREE
        entry.flow = None
        entry.holder = None
        self.free.add(entry_index)
        self.used.remove(entry_index)
        self._count("free")

    def _leave_head(self, entry_index, grants):
        # the head leaves, then the successor match looks at the new head
        entry = self.entries[entry_index]
        members = self.flows[entry.flow]
        if members[0] != entry_index:
            raise AssertionError("entry %d left flow %d from behind the head" % (entry_index, entry.flow))
        members.popleft()
        self.departures.append((entry.flow, entry.stamp, entry_index))
        entry.flow = None
        if not members:
            return
        head = members[0]
        successor = self.entries[head]
        if successor.state == PARKED:
            self.pending.append((JOIN_GROUP, head))
        elif successor.state == RELEASED:
            self.pending.append((LEAVE_FREE, head))
        elif successor.state == HELD:
            context = self.contexts[successor.holder]
            if context.state == WAIT_LEAVE:
                self.pending.append((LEAVE_SWITCH, head))
            elif context.state == WAIT_HEAD:
                context.state = HOLDING
                grants.append(successor.holder)

    def _finish_switch(self, context_index, grants):
        # the entry has left its old flow, or never had one
        context = self.contexts[context_index]
        entry = self.entries[context.entry]
        entry.tag = context.target_tag
        entry.kind = context.target_kind
        if entry.kind == UNTAGGED:
            entry.flow = None
            context.state = HOLDING
            grants.append(context_index)
            return
        was_empty = self._flow_append(context.entry, flow_hash(entry.tag))
        if entry.kind == ATOMIC and not was_empty:
            context.state = WAIT_HEAD
            return
        context.state = HOLDING
        grants.append(context_index)

    # port operations

    def add_work(self, descriptor):
        """Returns None while no entry is free; the caller keeps the add-work."""
        fields = split_descriptor(descriptor)
        if fields["reserved"] != 0 or fields["type"] == 3:
            self._count("issued")
            self._count("refused")
            return Result(status=REFUSED, accepted=False)
        if not self.free:
            return None
        entry_index = min(self.free)
        self.free.remove(entry_index)
        self.used.add(entry_index)
        self._count("free", -1)
        self._count("issued")
        self._count("adds")
        entry = self.entries[entry_index]
        entry.pointer = fields["pointer"]
        entry.tag = fields["tag"]
        entry.kind = fields["type"]
        entry.group = fields["group"]
        entry.flow = None
        entry.holder = None
        if entry.kind == UNTAGGED:
            self._group_insert(entry_index)
        else:
            was_empty = self._flow_append(entry_index, flow_hash(entry.tag))
            if entry.kind == ORDERED or was_empty:
                self._group_insert(entry_index)
            else:
                entry.state = PARKED
        return Result(entry=entry_index)

    def _pick_class(self, mask):
        for step in range(1, self.num_classes + 1):
            cls = (self.last_class + step) % self.num_classes
            if mask >> cls & 1 and self.ready[cls]:
                return cls
        return None

    def get_work(self, context_index):
        self._count("issued")
        if not 0 <= context_index < NUM_CONTEXTS or self.contexts[context_index].state != IDLE:
            self._count("refused")
            return Result(status=REFUSED, accepted=False)
        context = self.contexts[context_index]
        cls = self._pick_class(context.mask)
        if cls is None:
            self._count("empty")
            return Result(status=NO_WORK)
        group = self.ready[cls][0]
        if self.group_class[group] != cls:
            raise AssertionError("group %d of class %d on the ready list of class %d"
                                 % (group, self.group_class[group], cls))
        members = self.groups[group]
        entry_index = members.popleft()
        self.ready[cls].popleft()
        if members:
            self.ready[cls].append(group)
        else:
            del self.on_ready[group]
        self.last_class = cls
        entry = self.entries[entry_index]
        entry.state = HELD
        entry.holder = context_index
        context.state = HOLDING
        context.entry = entry_index
        self._count("gets")
        return Result(status=WORK, descriptor=entry.descriptor(), entry=entry_index)

    def tag_switch(self, context_index, op, tag=0, kind=ORDERED, group=0, quick=0):
        self._count("issued")
        holding = 0 <= context_index < NUM_CONTEXTS and self.contexts[context_index].state == HOLDING
        if not holding or op == 3 or (op == SWITCH and kind == 3):
            self._count("refused")
            return Result(status=REFUSED, accepted=False)
        context = self.contexts[context_index]
        entry_index = context.entry
        entry = self.entries[entry_index]
        grants = []

        if op == SWITCH:
            self._count("switches")
            context.target_tag = tag & 0xFFFFFFFF
            context.target_kind = kind
            if entry.kind == UNTAGGED:
                self._finish_switch(context_index, grants)
            elif self._is_head(entry_index):
                self._leave_head(entry_index, grants)
                self._finish_switch(context_index, grants)
            else:
                context.state = WAIT_LEAVE
            return Result(grants=grants, waiting=context.state != HOLDING)

        if op == DESCHEDULE:
            self._count("deschedules")
            entry.group = group & 0x7FF
            at_head = self.quick_return and self.quick_enable and quick
            self._group_insert(entry_index, at_head=bool(at_head))
            context.state = IDLE
            context.entry = None
            grants.append(context_index)
            return Result(grants=grants)

        self._count("releases")
        context.state = IDLE
        context.entry = None
        grants.append(context_index)
        if entry.kind == UNTAGGED:
            self._free_entry(entry_index)
        elif self._is_head(entry_index):
            self._leave_head(entry_index, grants)
            self._free_entry(entry_index)
        else:
            entry.state = RELEASED
            entry.holder = None
        return Result(grants=grants)

    # completions

    def complete(self):
        """Issues the oldest pending completion and returns its grants."""
        kind, entry_index = self.pending.popleft()
        self._count("issued")
        self._count("completions")
        grants = []
        entry = self.entries[entry_index]
        if kind == JOIN_GROUP:
            self._group_insert(entry_index)
        elif kind == LEAVE_FREE:
            self._leave_head(entry_index, grants)
            self._free_entry(entry_index)
        else:
            self._leave_head(entry_index, grants)
            self._finish_switch(entry.holder, grants)
        return Result(grants=grants)

    def complete_all(self):
        grants = []
        while self.pending:
            grants.extend(self.complete().grants)
        return grants

    # register port

    def write_mask(self, context_index, mask, word=0):
        """Word 0 is MASK (classes 31:0) and word 1 MASK_HIGH (classes 32 and up)."""
        context = self.contexts[context_index]
        shift = 32 * word
        kept = context.mask & ~(0xFFFFFFFF << shift)
        context.mask = (kept | ((mask & 0xFFFFFFFF) << shift)) & ((1 << self.num_classes) - 1)

    def write_class(self, group, cls):
        # a class out of range never reaches the pipeline and does not count
        if cls >= self.num_classes:
            return
        self._count("issued")
        old = self.group_class[group]
        self.group_class[group] = cls
        if cls == old or group not in self.on_ready:
            return
        # The groups ahead of the moved group go to the tail of the old class
        # in order, and the moved group to the tail of its new class.
        ready = self.ready[old]
        while ready[0] != group:
            ready.append(ready.popleft())
        ready.popleft()
        self.ready[cls].append(group)
        self.on_ready[group] = cls

    def read_class(self, group):
        self._count("issued")
        return self.group_class[group]

    def reg_write(self, address, data):
        if address == REG_CONTROL:
            if data >> 1 & 1:
                self.snapshot = dict(self.counters)
            elif self.quick_return:
                self.quick_enable = data & 1
        elif REG_MASK <= address < REG_MASK + NUM_CONTEXTS:
            self.write_mask(address - REG_MASK, data)
        elif REG_MASK_HIGH <= address < REG_MASK_HIGH + NUM_CONTEXTS:
            self.write_mask(address - REG_MASK_HIGH, data, word=1)
        elif REG_CLASS <= address < REG_CLASS + NUM_GROUPS:
            self.write_class(address - REG_CLASS, data)

    def reg_read(self, address):
        """CYCLES and CONFLICTS depend on timing, which the model does not keep: they read None."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return 1 | self.num_classes << 8
        if address == REG_CONTROL:
            return self.quick_enable if self.quick_return else 0
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            name = COUNTER_NAMES[address - COUNTER_BASE]
            if name in ("cycles", "conflicts"):
                return None
            return self.snapshot[name]
        if REG_MASK <= address < REG_MASK + NUM_CONTEXTS:
            return self.contexts[address - REG_MASK].mask & 0xFFFFFFFF
        if REG_MASK_HIGH <= address < REG_MASK_HIGH + NUM_CONTEXTS:
            return self.contexts[address - REG_MASK_HIGH].mask >> 32
        if REG_CLASS <= address < REG_CLASS + NUM_GROUPS:
            return self.read_class(address - REG_CLASS)
        return 0

    # queries

    def stuck(self):
        """Every context waits on a switch and nothing pending can free one."""
        return not self.pending and all(
            context.state in (WAIT_LEAVE, WAIT_HEAD) for context in self.contexts)

    def holder_of(self, flow):
        holders = [
            index for index, context in enumerate(self.contexts)
            if context.state == HOLDING and self.entries[context.entry].kind == ATOMIC
            and self.entries[context.entry].flow == flow
        ]
        return holders

    def check(self):
        """Raises AssertionError when a rule of the block is broken."""
        seen = {}

        def place(entry_index, where):
            seen.setdefault(entry_index, []).append(where)

        for group, members in self.groups.items():
            for entry_index in members:
                place(entry_index, "group")
                assert self.entries[entry_index].group == group
            if members:
                assert group in self.on_ready, "non-empty group %d on no ready list" % group
        for cls, groups in enumerate(self.ready):
            assert len(set(groups)) == len(groups)
            for group in groups:
                assert self.on_ready[group] == cls
                assert self.group_class[group] == cls, "group %d on the ready list of another class" % group
                assert self.groups.get(group), "empty group %d on a ready list" % group
        for flow, members in self.flows.items():
            stamps = [self.entries[index].stamp for index in members]
            assert stamps == sorted(stamps), "flow %d out of order" % flow
            for entry_index in members:
                place(entry_index, "flow")
                assert self.entries[entry_index].flow == flow
        for context_index, context in enumerate(self.contexts):
            if context.state != IDLE:
                place(context.entry, "context")
                assert self.entries[context.entry].holder == context_index

        assert not self.free & seen.keys(), "free entry found in a list"
        assert not self.free & self.used and len(self.free) + len(self.used) == NUM_ENTRIES
        for entry_index in self.used:
            entry = self.entries[entry_index]
            where = sorted(seen.get(entry_index, []))
            tagged = entry.kind != UNTAGGED and entry.state != FREE
            expect = {
                FREE: [],
                QUEUED: ["flow", "group"] if tagged else ["group"],
                HELD: ["context", "flow"] if tagged else ["context"],
                PARKED: ["flow"],
                RELEASED: ["flow"],
            }[entry.state]
            assert where == expect, "entry %d is %s but found in %s" % (entry_index, entry.state, where)
            assert entry.state != FREE
            if entry.kind == ATOMIC and entry.state in (QUEUED, HELD):
                context = self.contexts[entry.holder] if entry.state == HELD else None
                if context is None or context.state == HOLDING:
                    assert self._is_head(entry_index), "atomic entry %d away from its head" % entry_index
            if entry.state == PARKED:
                assert entry.kind == ATOMIC
                assert not self._is_head(entry_index) or (JOIN_GROUP, entry_index) in self.pending
            if entry.state == RELEASED:
                assert not self._is_head(entry_index) or (LEAVE_FREE, entry_index) in self.pending

        for flow in self.flows:
            assert len(self.holder_of(flow)) <= 1, "two holders of atomic flow %d" % flow
        for context in self.contexts:
            if context.state == WAIT_HEAD:
                assert not self._is_head(context.entry)
            if context.state == WAIT_LEAVE and self._is_head(context.entry):
                assert (LEAVE_SWITCH, context.entry) in self.pending
        assert self.counters["free"] == len(self.free)
