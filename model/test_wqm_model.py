import random

import pytest

from wqm_model import (
    ATOMIC, DESCHEDULE, HOLDING, IDLE, NO_WORK, NUM_CONTEXTS, NUM_ENTRIES, ORDERED, PARKED,
    QUEUED, REFUSED, RELEASE, RELEASED, SWITCH, UNTAGGED, WAIT_HEAD, WAIT_LEAVE, WORK,
    COUNTER_BASE, COUNTER_NAMES, REG_CLASS, REG_CONTROL, REG_ID, REG_MASK, REG_MASK_HIGH, REG_STATUS,
    WqmModel, flow_hash, make_descriptor, split_descriptor,
)


def add(model, tag, kind, group, pointer=None):
    pointer = model.counters["adds"] if pointer is None else pointer
    result = model.add_work(make_descriptor(pointer, tag, kind, group))
    assert result is not None and result.accepted
    return result.entry


def get(model, context):
    result = model.get_work(context)
    assert result.status == WORK, "context %d got no work" % context
    return result.entry


def counter(model, name):
    model.reg_write(REG_CONTROL, 2)
    return model.reg_read(COUNTER_BASE + COUNTER_NAMES.index(name))


def departed(model, flow):
    return [entry for departure_flow, _, entry in model.departures if departure_flow == flow]


def test_flow_hash_folds_the_tag():
    assert flow_hash(300) == 300
    assert flow_hash(0x12345678) == 0x278 ^ 0x115 ^ 0x123
    assert flow_hash(1 << 10 | 5) == 4
    assert flow_hash(0xC0000000) == 3


def test_descriptor_fields_round_trip():
    descriptor = make_descriptor(0x1122334455667788, 0xDEADBEEF, ATOMIC, 2047)
    fields = split_descriptor(descriptor)
    assert fields == {"pointer": 0x1122334455667788, "tag": 0xDEADBEEF, "type": ATOMIC,
                      "group": 2047, "reserved": 0}


# review cases

def test_r1_append_keeps_the_old_tail_flow_link():
    model = WqmModel()
    model.write_class(3, 1)
    model.write_class(40, 2)
    model.write_class(41, 2)
    for _ in range(7):
        add(model, 0, UNTAGGED, 1)
    assert add(model, 300, ORDERED, 40) == 7
    for _ in range(4):
        add(model, 0, UNTAGGED, 2)
    assert add(model, 0, UNTAGGED, 3) == 12
    add(model, 0, UNTAGGED, 2)
    add(model, 0, UNTAGGED, 2)
    assert add(model, 300, ORDERED, 41) == 15

    model.write_mask(5, 1 << 1)
    assert get(model, 5) == 12
    model.tag_switch(5, RELEASE)
    assert add(model, 611, ORDERED, 40, pointer=0xABC) == 12
    assert list(model.groups[40]) == [7, 12]
    assert list(model.flows[300]) == [7, 15]
    assert list(model.flows[611]) == [12]
    model.check()

    model.write_mask(6, 1 << 2)
    assert get(model, 6) == 7
    model.tag_switch(6, RELEASE)
    assert get(model, 6) == 15
    model.tag_switch(6, RELEASE)
    result = model.get_work(6)
    assert result.entry == 12
    assert split_descriptor(result.descriptor)["pointer"] == 0xABC
    assert departed(model, 300) == [7, 15]
    model.check()


def test_r2_pop_and_append_in_one_links_bank():
    model = WqmModel()
    model.write_class(7, 3)
    for _ in range(5):
        add(model, 0, UNTAGGED, 1)
    assert add(model, 77, ORDERED, 7) == 5
    for _ in range(3):
        add(model, 0, UNTAGGED, 1)
    assert add(model, 77, ORDERED, 7) == 9
    assert 5 % 4 == 9 % 4
    model.write_mask(0, 1 << 3)
    assert get(model, 0) == 5
    assert list(model.groups[7]) == [9]
    model.tag_switch(0, RELEASE)
    assert get(model, 0) == 9
    assert departed(model, flow_hash(77)) == [5]
    model.check()


def test_r3_atomic_head_popped_with_its_type_and_tag():
    model = WqmModel()
    model.write_class(40, 2)
    for _ in range(12):
        add(model, 0, UNTAGGED, 1)
    assert add(model, 300, ATOMIC, 40) == 12
    assert add(model, 300, ATOMIC, 40) == 13
    assert model.entries[13].state == PARKED
    model.write_mask(4, 1 << 2)
    result = model.get_work(4)
    fields = split_descriptor(result.descriptor)
    assert (result.entry, fields["type"], fields["tag"], fields["group"]) == (12, ATOMIC, 300, 40)
    assert model.get_work(5).status == WORK
    model.write_mask(6, 1 << 2)
    assert model.get_work(6).status == NO_WORK
    model.tag_switch(4, RELEASE)
    assert model.complete().grants == []
    assert get(model, 6) == 13
    model.check()


def test_r4_waiting_switch_completes_after_head_release():
    model = WqmModel()
    entry_a = add(model, 300, ORDERED, 1)
    entry_b = add(model, 300, ORDERED, 1)
    assert get(model, 1) == entry_a
    assert get(model, 2) == entry_b
    result = model.tag_switch(2, SWITCH, tag=301, kind=ORDERED)
    assert result.grants == [] and result.waiting
    assert model.contexts[2].state == WAIT_LEAVE
    assert model.tag_switch(1, RELEASE).grants == [1]
    assert len(model.pending) == 1
    assert model.complete().grants == [2]
    assert model.contexts[2].state == HOLDING
    assert not model.flows[300]
    assert list(model.flows[301]) == [entry_b]
    assert counter(model, "completions") == 1
    model.check()


def test_r4_release_behind_the_head_frees_its_context_at_once():
    model = WqmModel()
    entry_a = add(model, 300, ORDERED, 1)
    entry_b = add(model, 300, ORDERED, 1)
    get(model, 1)
    get(model, 2)
    assert model.tag_switch(2, RELEASE).grants == [2]
    assert model.entries[entry_b].state == RELEASED
    assert model.contexts[2].state == IDLE
    assert model.tag_switch(1, RELEASE).grants == [1]
    assert model.entries[entry_a].state == "free"
    model.complete()
    assert model.entries[entry_b].state == "free"
    assert departed(model, 300) == [entry_a, entry_b]
    model.check()


def test_r5_atomic_work_behind_the_head_is_never_handed_out():
    model = WqmModel()
    entries = [add(model, 900, ATOMIC, 5) for _ in range(49)]
    assert get(model, 0) == entries[0]
    for context in range(1, NUM_CONTEXTS):
        assert model.get_work(context).status == NO_WORK
    assert all(model.entries[entry].state == PARKED for entry in entries[1:])
    assert model.tag_switch(0, DESCHEDULE, group=5).grants == [0]
    assert model.entries[entries[0]].state == QUEUED
    assert get(model, 0) == entries[0]
    assert not model.stuck()

    for expected in entries:
        context = 7
        if model.contexts[0].state == HOLDING:
            context = 0
        else:
            model.complete_all()
            assert get(model, context) == expected
        model.tag_switch(context, RELEASE)
    model.complete_all()
    assert departed(model, flow_hash(900)) == entries
    model.check()


def test_r6_one_switch_owes_two_grants():
    model = WqmModel()
    first = add(model, 600, ATOMIC, 1)
    other = add(model, 0, UNTAGGED, 1)
    third = add(model, 0, UNTAGGED, 1)
    assert get(model, 0) == first
    assert get(model, 1) == other
    assert get(model, 2) == third
    assert model.tag_switch(1, SWITCH, tag=600, kind=ATOMIC).grants == []
    assert model.contexts[1].state == WAIT_HEAD
    grants = model.tag_switch(0, SWITCH, tag=601, kind=ORDERED).grants
    assert sorted(grants) == [0, 1]
    assert model.tag_switch(2, SWITCH, tag=602, kind=ATOMIC).grants == [2]
    assert model.holder_of(600) == [1]
    model.check()


def test_r7_entry_zero_in_a_new_flow_then_drained_and_refilled():
    model = WqmModel()
    assert add(model, 0, ORDERED, 0) == 0
    assert add(model, 0, ORDERED, 0) == 1
    assert list(model.flows[0]) == [0, 1]
    for _ in range(2):
        context = 3
        assert get(model, context) in (0, 1)
        model.tag_switch(context, RELEASE)
    model.complete_all()
    assert not model.flows[0]
    assert add(model, 0, ATOMIC, 0) == 0
    assert model.entries[0].state == QUEUED
    assert add(model, 0, ATOMIC, 0) == 1
    assert model.entries[1].state == PARKED
    assert departed(model, 0) == [0, 1]
    model.check()


def test_r8_class_change_moves_the_group_at_the_write():
    model = WqmModel()
    first = add(model, 0, UNTAGGED, 1)
    moved = add(model, 0, UNTAGGED, 2)
    third = add(model, 0, UNTAGGED, 3)
    model.write_class(2, 1)
    assert list(model.ready[0]) == [3, 1]
    assert list(model.ready[1]) == [2]
    model.write_mask(10, 1 << 0)
    model.write_mask(11, 1 << 0)
    model.write_mask(12, 1 << 1)
    assert get(model, 12) == moved
    assert get(model, 10) == third
    assert get(model, 11) == first
    for context in (10, 11, 12):
        group = model.entries[model.contexts[context].entry].group
        assert model.contexts[context].mask >> model.group_class[group] & 1
    assert model.get_work(13).status == NO_WORK
    model.check()


def test_class_change_keeps_the_pointer_and_moves_nothing_else():
    model = WqmModel()
    for group in (4, 4, 5, 6):
        model.write_class(group, 3)
        add(model, 0, UNTAGGED, group)
    late = add(model, 0, UNTAGGED, 7)
    model.write_class(7, 4)
    assert model.ready[4][0] == 7
    assert get(model, 0) == 0
    assert model.last_class == 3
    model.write_class(6, 3)
    model.write_class(9, 4)
    assert list(model.ready[3]) == [5, 6, 4]
    model.write_class(6, 4)
    assert list(model.ready[3]) == [4, 5]
    assert list(model.ready[4]) == [7, 6]
    assert model.last_class == 3
    assert get(model, 1) == late
    model.check()


def test_stranded_group_reaches_its_new_class():
    model = WqmModel(num_classes=20)
    for group in (4, 5, 6):
        model.write_class(group, 3)
    ahead = add(model, 0, UNTAGGED, 4)
    work = [add(model, 0, UNTAGGED, 5) for _ in range(2)]
    behind = add(model, 0, UNTAGGED, 6)
    model.write_class(5, 4)
    full_mask = (1 << model.num_classes) - 1
    for context in range(NUM_CONTEXTS):
        model.write_mask(context, full_mask & ~(1 << 3))
    model.write_mask(0, 1 << 4)
    assert get(model, 0) == work[0]
    model.tag_switch(0, RELEASE)
    assert get(model, 0) == work[1]
    model.tag_switch(0, RELEASE)
    assert model.get_work(0).status == NO_WORK
    model.write_mask(1, 1 << 3)
    assert get(model, 1) == behind
    model.tag_switch(1, RELEASE)
    assert get(model, 1) == ahead
    model.check()


def test_r9_register_access_replayed_after_core_reset():
    model = WqmModel()
    add(model, 0, UNTAGGED, 5)
    model.reg_write(REG_CLASS + 5, 3)
    model.reg_write(REG_MASK + 4, 0x5)
    assert counter(model, "adds") == 1
    model.reset()
    assert model.reg_read(REG_CLASS + 5) == 0
    assert model.reg_read(REG_MASK + 4) == (1 << 32) - 1
    assert model.reg_read(COUNTER_BASE + COUNTER_NAMES.index("adds")) == 0
    for _ in range(2):
        model.reg_write(REG_CLASS + 5, 3)
        model.reg_write(REG_CONTROL, 2)
    assert model.reg_read(REG_CLASS + 5) == 3
    assert counter(model, "free") == NUM_ENTRIES


# cases found by the protocol model

def test_ordered_deschedule_can_leave_every_context_waiting():
    model = WqmModel()
    entries = [add(model, 901, ORDERED, 6) for _ in range(NUM_CONTEXTS + 1)]
    assert get(model, 0) == entries[0]
    model.tag_switch(0, DESCHEDULE, group=6)
    for context in range(NUM_CONTEXTS):
        assert get(model, context) == entries[context + 1]
        assert model.tag_switch(context, SWITCH, tag=902, kind=ORDERED).grants == []
    assert model.stuck()
    assert model.entries[entries[0]].state == QUEUED


def test_switches_to_atomic_can_leave_every_context_waiting():
    model = WqmModel()
    for _ in range(NUM_CONTEXTS):
        add(model, 0, UNTAGGED, 1)
    blocker = add(model, 500, ORDERED, 1)
    for context in range(NUM_CONTEXTS):
        get(model, context)
        assert model.tag_switch(context, SWITCH, tag=500, kind=ATOMIC).grants == []
    assert model.stuck()
    assert model.entries[blocker].state == QUEUED


def test_context_that_never_switches_drains_the_blocked_flow():
    model = WqmModel()
    spare = NUM_CONTEXTS - 1
    entries = [add(model, 901, ORDERED, 6) for _ in range(NUM_CONTEXTS + 1)]
    get(model, 0)
    model.tag_switch(0, DESCHEDULE, group=6)
    for context in range(spare):
        get(model, context)
        model.tag_switch(context, SWITCH, tag=902, kind=ORDERED)
    assert get(model, spare) == entries[-1]
    model.tag_switch(spare, RELEASE)
    assert get(model, spare) == entries[0]
    model.tag_switch(spare, RELEASE)
    grants = model.complete_all()
    assert sorted(grants) == list(range(spare))
    assert not model.stuck()
    model.check()


def test_two_groups_join_one_ready_list_back_to_back():
    model = WqmModel()
    first = add(model, 0, UNTAGGED, 1)
    second = add(model, 0, UNTAGGED, 2)
    assert list(model.ready[0]) == [1, 2]
    assert get(model, 0) == first
    assert get(model, 1) == second
    assert model.get_work(2).status == NO_WORK

    model = WqmModel()
    kept = [add(model, 0, UNTAGGED, 1) for _ in range(2)]
    assert get(model, 0) == kept[0]
    late = add(model, 0, UNTAGGED, 2)
    assert list(model.ready[0]) == [1, 2]
    assert get(model, 1) == kept[1]
    assert get(model, 2) == late
    assert model.get_work(3).status == NO_WORK
    model.check()

    model = WqmModel()
    kept = [add(model, 0, UNTAGGED, 1) for _ in range(2)]
    early = add(model, 0, UNTAGGED, 2)
    assert get(model, 0) == kept[0]
    assert list(model.ready[0]) == [2, 1]
    assert get(model, 1) == early
    assert get(model, 2) == kept[1]
    model.check()


# port and register rules

def test_store_full_add_waits_while_others_pass():
    model = WqmModel()
    for _ in range(NUM_ENTRIES):
        add(model, 0, UNTAGGED, 9)
    waiting = make_descriptor(0x77, 0, UNTAGGED, 9)
    assert model.add_work(waiting) is None
    assert counter(model, "adds") == NUM_ENTRIES
    get(model, 0)
    assert get(model, 1) == 1
    model.tag_switch(1, RELEASE)
    assert model.add_work(waiting).entry == 1
    assert counter(model, "free") == 0
    model.check()


def test_refused_requests_change_nothing():
    model = WqmModel()
    add(model, 0, UNTAGGED, 1)
    assert model.add_work(make_descriptor(0, 0, 3, 1)).status == REFUSED
    assert model.add_work(make_descriptor(0, 0, ORDERED, 1, reserved=1)).status == REFUSED
    assert model.get_work(48).status == REFUSED
    assert model.get_work(63).status == REFUSED
    assert model.tag_switch(0, RELEASE).status == REFUSED
    get(model, 0)
    assert model.get_work(0).status == REFUSED
    assert model.tag_switch(0, 3).status == REFUSED
    assert model.tag_switch(0, SWITCH, tag=5, kind=3).status == REFUSED
    assert model.tag_switch(50, RELEASE).status == REFUSED
    assert model.contexts[0].state == HOLDING
    assert counter(model, "refused") == 9
    assert counter(model, "adds") == 1
    assert counter(model, "issued") == 11
    model.check()


def test_switch_waiting_context_is_busy():
    model = WqmModel()
    add(model, 70, ORDERED, 1)
    add(model, 70, ORDERED, 1)
    get(model, 0)
    get(model, 1)
    model.tag_switch(1, SWITCH, tag=71, kind=ATOMIC)
    assert model.get_work(1).status == REFUSED
    assert model.tag_switch(1, RELEASE).status == REFUSED
    assert model.tag_switch(0, SWITCH, tag=71, kind=ATOMIC).grants == [0]
    assert model.complete().grants == []
    assert model.contexts[1].state == WAIT_HEAD
    assert model.tag_switch(0, RELEASE).grants == [0, 1]
    assert not model.pending
    model.check()


def test_switch_to_the_same_flow_rejoins_at_the_tail():
    model = WqmModel()
    first = add(model, 80, ORDERED, 1)
    second = add(model, 80, ORDERED, 1)
    get(model, 0)
    assert model.tag_switch(0, SWITCH, tag=80, kind=ATOMIC).grants == []
    assert list(model.flows[80]) == [second, first]
    assert model.contexts[0].state == WAIT_HEAD
    get(model, 1)
    assert model.tag_switch(1, RELEASE).grants == [1, 0]
    assert model.holder_of(80) == [0]
    model.check()


def test_round_robin_over_classes():
    model = WqmModel()
    for group, cls in ((10, 0), (11, 1), (12, 2)):
        model.write_class(group, cls)
        add(model, 0, UNTAGGED, group)
        add(model, 0, UNTAGGED, group)
    served = []
    for context in range(6):
        entry = get(model, context)
        served.append(model.group_class[model.entries[entry].group])
    assert served == [0, 1, 2, 0, 1, 2]
    model.write_mask(20, 1 << 2)
    assert model.get_work(20).status == NO_WORK


def test_registers():
    model = WqmModel(num_classes=20)
    assert model.reg_read(REG_ID) == 0x57514D01
    assert model.reg_read(REG_STATUS) == 1 | 20 << 8
    model.reg_write(REG_CONTROL, 1)
    assert model.reg_read(REG_CONTROL) == 0
    model.reg_write(REG_MASK + 47, 0xFFFFFFFF)
    assert model.reg_read(REG_MASK + 47) == (1 << 20) - 1
    model.reg_write(REG_CLASS + 2047, 19)
    model.reg_write(REG_CLASS + 2047, 20)
    assert model.reg_read(REG_CLASS + 2047) == 19
    assert model.reg_read(0x0003) == 0
    assert model.reg_read(COUNTER_BASE + COUNTER_NAMES.index("cycles")) is None
    add(model, 0, UNTAGGED, 1)
    assert model.reg_read(COUNTER_BASE + COUNTER_NAMES.index("adds")) == 0
    assert counter(model, "adds") == 1
    assert counter(model, "issued") == 3


def test_mask_high_word_holds_classes_above_31():
    model = WqmModel(num_classes=40)
    model.reg_write(REG_CLASS + 77, 38)
    entry = add(model, 0, UNTAGGED, 77)
    model.reg_write(REG_MASK + 3, 0xFFFFFFFF)
    assert model.reg_read(REG_MASK_HIGH + 3) == 0xFF
    assert get(model, 3) == entry
    model.reg_write(REG_MASK_HIGH + 4, 0x3F)
    assert model.reg_read(REG_MASK_HIGH + 4) == 0x3F
    assert model.reg_read(REG_MASK + 4) == 0xFFFFFFFF
    small = WqmModel(num_classes=20)
    small.reg_write(REG_MASK_HIGH + 3, 0xFFFFFFFF)
    assert small.reg_read(REG_MASK_HIGH + 3) == 0
    assert small.reg_read(REG_MASK + 3) == (1 << 20) - 1


def test_quick_return_revision_inserts_at_the_group_head():
    for quick_return, control, expect_head in ((False, 1, False), (True, 0, False), (True, 1, True)):
        model = WqmModel(quick_return=quick_return)
        model.reg_write(REG_CONTROL, control)
        first = add(model, 0, UNTAGGED, 1)
        second = add(model, 0, UNTAGGED, 1)
        get(model, 0)
        model.tag_switch(0, DESCHEDULE, group=1, quick=1)
        assert list(model.groups[1]) == ([first, second] if expect_head else [second, first])


def quick_model():
    model = WqmModel(quick_return=True)
    model.reg_write(REG_CONTROL, 1)
    return model


def test_quick_control_bit_reads_back_and_clears_on_core_reset():
    base = WqmModel()
    base.reg_write(REG_CONTROL, 1)
    assert base.reg_read(REG_CONTROL) == 0
    model = WqmModel(quick_return=True)
    assert model.reg_read(REG_CONTROL) == 0
    model.reg_write(REG_CONTROL, 1)
    assert model.reg_read(REG_CONTROL) == 1
    model.reg_write(REG_CONTROL, 0)
    assert model.reg_read(REG_CONTROL) == 0
    model.reg_write(REG_CONTROL, 1)
    model.reset()
    assert model.reg_read(REG_CONTROL) == 0


def test_snapshot_write_leaves_the_quick_bit_alone():
    model = WqmModel(quick_return=True)
    add(model, 0, UNTAGGED, 1)
    model.reg_write(REG_CONTROL, 3)
    assert model.reg_read(REG_CONTROL) == 0
    assert model.reg_read(COUNTER_BASE + COUNTER_NAMES.index("adds")) == 1
    model.reg_write(REG_CONTROL, 1)
    add(model, 0, UNTAGGED, 1)
    model.reg_write(REG_CONTROL, 2)
    assert model.reg_read(REG_CONTROL) == 1
    assert model.reg_read(COUNTER_BASE + COUNTER_NAMES.index("adds")) == 2


def test_quick_bit_needs_both_the_request_and_the_control_bit():
    model = quick_model()
    first = add(model, 0, UNTAGGED, 1)
    second = add(model, 0, UNTAGGED, 1)
    held = get(model, 0)
    assert held == first
    model.tag_switch(0, DESCHEDULE, group=1, quick=0)
    assert list(model.groups[1]) == [second, first]
    assert get(model, 1) == second
    model.reg_write(REG_CONTROL, 0)
    model.tag_switch(1, DESCHEDULE, group=1, quick=1)
    assert list(model.groups[1]) == [first, second]


def test_quick_return_into_an_empty_group_joins_the_ready_list_tail():
    model = quick_model()
    for group in (10, 11, 12):
        model.write_class(group, 1)
    a = add(model, 0, UNTAGGED, 10)
    add(model, 0, UNTAGGED, 11)
    held = add(model, 0, UNTAGGED, 13)
    model.write_mask(0, 1 << 0)
    assert get(model, 0) == held
    model.tag_switch(0, DESCHEDULE, group=12, quick=1)
    assert list(model.ready[1]) == [10, 11, 12]
    assert list(model.groups[12]) == [held]
    assert model.entries[held].group == 12
    model.check()
    assert get(model, 1) == a


def test_quick_return_into_a_listed_group_keeps_its_ready_list_place():
    model = quick_model()
    a = add(model, 0, UNTAGGED, 20)
    b = add(model, 0, UNTAGGED, 21)
    add(model, 0, UNTAGGED, 20)
    assert get(model, 0) == a
    assert list(model.ready[0]) == [21, 20]
    model.tag_switch(0, DESCHEDULE, group=20, quick=1)
    assert list(model.ready[0]) == [21, 20]
    assert get(model, 1) == b
    result = model.get_work(2)
    assert result.entry == a
    assert split_descriptor(result.descriptor)["group"] == 20
    model.check()


def test_quick_return_of_an_atomic_head_keeps_its_flow_place():
    model = quick_model()
    head = add(model, 7, ATOMIC, 2)
    parked = add(model, 7, ATOMIC, 2)
    other = add(model, 0, UNTAGGED, 2)
    assert model.entries[parked].state == PARKED
    assert get(model, 0) == head
    model.tag_switch(0, DESCHEDULE, group=2, quick=1)
    assert list(model.groups[2]) == [head, other]
    assert list(model.flows[flow_hash(7)]) == [head, parked]
    assert not model.pending
    assert get(model, 1) == head
    model.tag_switch(1, RELEASE)
    model.complete_all()
    assert list(model.groups[2]) == [other, parked]
    model.check()


def test_quick_returns_hold_back_a_flow_head_until_the_spare_context_tail_returns():
    model = quick_model()
    first = add(model, 0, UNTAGGED, 1)
    second = add(model, 0, UNTAGGED, 1)
    spare_work = add(model, 0, UNTAGGED, 1)
    head = add(model, 9, ORDERED, 1)
    assert get(model, 0) == first
    assert get(model, 1) == second
    for context in (0, 1):
        assert model.tag_switch(context, SWITCH, tag=9, kind=ATOMIC).grants == []
        assert model.contexts[context].state == WAIT_HEAD

    # quick returns by the spare context starve the flow head
    for _ in range(10):
        assert get(model, 2) == spare_work
        model.tag_switch(2, DESCHEDULE, group=1, quick=1)
        model.complete_all()
        assert list(model.groups[1]) == [spare_work, head]
        assert [model.contexts[context].state for context in (0, 1)] == [WAIT_HEAD, WAIT_HEAD]

    # the amended rule: tail return, then release of the flow head
    assert get(model, 2) == spare_work
    model.tag_switch(2, DESCHEDULE, group=1, quick=0)
    assert get(model, 2) == head
    model.tag_switch(2, RELEASE)
    model.complete_all()
    assert model.contexts[0].state == HOLDING
    model.check()


def test_parked_work_joins_at_the_tail_while_quick_is_set():
    model = quick_model()
    head = add(model, 5, ORDERED, 3)
    parked = add(model, 5, ATOMIC, 3)
    queued = add(model, 0, UNTAGGED, 3)
    assert get(model, 0) == head
    model.tag_switch(0, RELEASE, quick=1)
    model.complete_all()
    assert list(model.groups[3]) == [queued, parked]


def test_switch_and_release_ignore_the_quick_bit():
    model = quick_model()
    entry = add(model, 0, UNTAGGED, 4)
    add(model, 0, UNTAGGED, 4)
    get(model, 0)
    result = model.tag_switch(0, SWITCH, tag=9, kind=ORDERED, quick=1)
    assert result.grants == [0]
    assert model.contexts[0].state == HOLDING
    assert len(model.groups[4]) == 1
    model.tag_switch(0, RELEASE, quick=1)
    assert model.entries[entry].state == "free"


@pytest.mark.parametrize("join_first", (False, True))
def test_quick_return_and_a_join_completion_commute(join_first):
    model = quick_model()
    head = add(model, 6, ORDERED, 8)
    parked = add(model, 6, ATOMIC, 9)
    returned = add(model, 0, UNTAGGED, 1)
    assert get(model, 0) == head
    assert get(model, 1) == returned
    model.tag_switch(0, RELEASE)
    assert list(model.pending) and not model.groups.get(9)
    if join_first:
        model.complete_all()
    model.tag_switch(1, DESCHEDULE, group=9, quick=1)
    model.complete_all()
    assert list(model.groups[9]) == [returned, parked]
    model.check()


def test_quick_returns_stack_at_the_head():
    model = quick_model()
    entries = [add(model, 0, UNTAGGED, 5) for _ in range(4)]
    for context in range(3):
        assert get(model, context) == entries[context]
    for context in range(3):
        model.tag_switch(context, DESCHEDULE, group=5, quick=1)
    assert list(model.groups[5]) == [entries[2], entries[1], entries[0], entries[3]]
    model.check()


def random_requests(seed, count=1500):
    rng = random.Random(seed)
    tags = [0, 1, 1 << 10 | 1, 2]
    requests = []
    for _ in range(count):
        choice = rng.random()
        context = rng.randrange(6)
        if choice < 0.25:
            kind = rng.choice((ORDERED, ATOMIC, UNTAGGED))
            requests.append(("add", make_descriptor(rng.getrandbits(64), rng.choice(tags), kind,
                                                    rng.randrange(4))))
        elif choice < 0.55:
            requests.append(("get", context))
        elif choice < 0.9:
            op = rng.choice((SWITCH, DESCHEDULE, DESCHEDULE, RELEASE, RELEASE))
            if context == 5 and op == SWITCH:
                op = DESCHEDULE
            requests.append(("switch", context, op, rng.choice(tags),
                             rng.choice((ORDERED, ATOMIC, UNTAGGED)), rng.randrange(4),
                             rng.randrange(2)))
        else:
            requests.append(("complete",))
    return requests


def run_requests(model, requests, quick_seen):
    outcomes = []
    for request in requests:
        if request[0] == "add":
            if len(model.used) >= 30:
                continue
            result = model.add_work(request[1])
        elif request[0] == "get":
            result = model.get_work(request[1])
        elif request[0] == "switch":
            _, context, op, tag, kind, group, quick = request
            if model.contexts[context].state in (WAIT_LEAVE, WAIT_HEAD):
                continue
            result = model.tag_switch(context, op, tag=tag, kind=kind, group=group,
                                      quick=quick if quick_seen else 0)
        else:
            if not model.pending:
                continue
            result = model.complete()
        outcomes.append((result.status, result.descriptor, result.entry, tuple(result.grants)))
        model.check()
    return outcomes


@pytest.mark.parametrize("seed", range(3))
def test_quick_bit_changes_nothing_while_control_is_clear(seed):
    requests = random_requests(seed)
    reference = run_requests(WqmModel(), requests, quick_seen=False)
    assert run_requests(WqmModel(), requests, quick_seen=True) == reference
    assert run_requests(WqmModel(quick_return=True), requests, quick_seen=True) == reference


@pytest.mark.parametrize("seed", range(3))
def test_quick_return_random_traffic_keeps_the_rules(seed):
    requests = random_requests(seed)
    model = quick_model()
    outcomes = run_requests(model, requests, quick_seen=True)
    assert outcomes != run_requests(WqmModel(), requests, quick_seen=True)
    assert model.counters["deschedules"] > 40


# random traffic

def drain(model, contexts, owed):
    def note(grants):
        for context in grants:
            owed.remove(context)

    for context in contexts:
        model.write_mask(context, (1 << model.num_classes) - 1)
    for _ in range(20 * NUM_ENTRIES):
        note(model.complete_all())
        busy = False
        for context in contexts:
            state = model.contexts[context].state
            if state == HOLDING:
                owed.add(context)
                note(model.tag_switch(context, RELEASE).grants)
                busy = True
            elif state == IDLE:
                busy |= model.get_work(context).status == WORK
            else:
                busy = True
        if not busy and not model.pending:
            return
    raise AssertionError("drain did not finish")


@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_keeps_the_rules(seed):
    rng = random.Random(seed)
    model = WqmModel()
    contexts = list(range(6))
    spare = contexts[-1]
    groups = [0, 1, 2, 3, 2047]
    tags = [0, 1, 1 << 10 | 1, 2, 0xFFFFFFFF]
    owed = set()
    expected = dict.fromkeys(("adds", "gets", "empty", "refused", "switches", "deschedules",
                              "releases", "completions"), 0)
    issued = 0
    last_stamp = {}
    departures_seen = 0

    def note_grants(grants):
        assert len(grants) <= 2
        for context in grants:
            assert context in owed, "grant to context %d that is owed none" % context
            owed.remove(context)

    for group in groups:
        model.write_class(group, rng.randrange(3))
        issued += 1

    for _ in range(1200):
        choice = rng.random()
        context = rng.choice(contexts)
        misuse = rng.random() < 0.05
        if model.contexts[context].state in (WAIT_LEAVE, WAIT_HEAD) and not misuse:
            context = spare
        state = model.contexts[context].state
        if choice < 0.2 and len(model.used) < 40:
            kind = rng.choice((ORDERED, ORDERED, ATOMIC, ATOMIC, UNTAGGED, 3 if misuse else UNTAGGED))
            result = model.add_work(make_descriptor(rng.getrandbits(64), rng.choice(tags), kind,
                                                    rng.choice(groups)))
            issued += 1
            if kind == 3:
                expected["refused"] += 1
            else:
                expected["adds"] += 1
        elif choice < 0.75 and (state == IDLE) != misuse:
            result = model.get_work(context)
            issued += 1
            if state != IDLE:
                assert result.status == REFUSED
                expected["refused"] += 1
            elif result.status == NO_WORK:
                expected["empty"] += 1
            else:
                expected["gets"] += 1
                entry = model.entries[result.entry]
                assert result.descriptor == entry.descriptor()
                assert model.contexts[context].mask >> model.group_class[entry.group] & 1
        elif choice < 0.75 and (state == HOLDING) != misuse:
            op = rng.choice((SWITCH, SWITCH, SWITCH, DESCHEDULE, RELEASE, RELEASE))
            if context == spare and op == SWITCH:
                op = RELEASE
            kind = rng.choice((ORDERED, ATOMIC, ATOMIC, UNTAGGED))
            result = model.tag_switch(context, op, tag=rng.choice(tags), kind=kind,
                                      group=rng.choice(groups))
            issued += 1
            if state != HOLDING:
                assert result.status == REFUSED and not result.grants
                expected["refused"] += 1
            else:
                expected[("switches", "deschedules", "releases")[op]] += 1
                owed.add(context)
                note_grants(result.grants)
        elif choice < 0.9 and model.pending:
            note_grants(model.complete().grants)
            expected["completions"] += 1
            issued += 1
        elif choice < 0.95:
            model.write_class(rng.choice(groups), rng.randrange(4))
            issued += 1
        elif context != spare:
            model.write_mask(context, rng.randrange(1, 16))

        for flow, stamp, _ in model.departures[departures_seen:]:
            assert stamp > last_stamp.get(flow, -1), "flow %d left out of ingress order" % flow
            last_stamp[flow] = stamp
        departures_seen = len(model.departures)
        model.check()
        assert not model.stuck()

    for name, value in expected.items():
        assert model.counters[name] == value, name
    assert model.counters["issued"] == issued

    waiting = {c for c in contexts if model.contexts[c].state in (WAIT_LEAVE, WAIT_HEAD)}
    assert waiting == owed
    drain(model, contexts, owed)
    assert not owed
    assert len(model.free) == NUM_ENTRIES
    assert not any(model.flows.values())
    assert not any(model.groups.values())
    assert not any(model.ready)
    assert all(model.contexts[c].state == IDLE for c in contexts)
    model.check()
