  // tag switches sent before the previous response or grant

  function automatic string type_name(int typ);
    return choose(typ == ATOMIC, "atomic", "ordered");
  endfunction

  // cycle of the n-th grant to context c in the grant record, counted from 0, or NONE
  function automatic int nth_grant(int c, int n);
    foreach (gnt_record_contexts[i])
      if (gnt_record_contexts[i] == c) begin
        if (n == 0)
          return gnt_record_cycles[i];
        n--;
      end
    return NONE;
  endfunction

  // Waits until context c has count grants in the record, at most until cycle last. If they do not
  // come, a release of c is sent to learn whether the context is still taken as waiting, and the case
  // fails.
  task automatic wait_switch_grants(int c, int count, int last, string what);
    int prior;
    while (recorded_grants(c) < count && cyc < last)
      tick(1);
    if (recorded_grants(c) >= count)
      return;
    prior = recorded_grants(c);
    ts_queue.push_back('{ctx: c, op: OP_RELEASE, tag: 0, typ: 0, grp: 0, quick: 0, at: 0});
    tick(24);
    fail($sformatf("%s: context %0d has %0d of its %0d switch grants, and a release that it sends afterwards is %s",
                   what, c, prior, count, choose(recorded_grants(c) > prior, "granted", "discarded")));
  endtask

  task automatic expect_free(string what);
    bit [31:0] free;
    wait_quiet(what);
    reg_write_word(REG_CONTROL, 32'h2);
    reg_read_word(REG_FREE, free);
    if (free != ENTRIES)
      fail($sformatf("%s: FREE reads %0d once every entry is released, expected %0d", what, free, ENTRIES));
  endtask

  // Flow 48 holds ordered H, held by context 1, and B1 to B4, released behind it. Context 7 last held
  // work of flow 52, in the same flow bank, and released it, so its context row still names flow 52.
  // Edge r takes the release of H, r + 2 a get-work of context 7, which returns the untagged entry e at
  // r + 6, r + 4 the switch of e to flow 48, and r + 5 an ordered add-work X into flow 48 on the
  // packet-input port. The switch waits at issue in cycle r + 4 for the get-work in P3, and with the
  // context row of that cycle it leaves flow 52 and pre-reads flow 48. That read takes bank 0 from the
  // leave completion of B2, which is ready again in cycle r + 5, when the switch issues and leaves no
  // flow. A row kept from the wait would let both issue then and write the row of flow 48 in one cycle.
  // The switch must end up as the tail of flow 48, with X behind it. With the row read again at issue,
  // B2 also loses bank 0 in cycles r + 5 and r + 6, to the switch and X, so B2 to B4 leave in cycles
  // r + 7, r + 9 and r + 11, and an atomic switch is granted at r + 14.
  task automatic early_switch_after_get(int typ);
    int head;
    int behind[4];
    int last;
    int e;
    int added;
    int at;
    int r;
    int expected;
    string what;
    what = $sformatf("switch to %s work sent before its get-work response", type_name(typ));
    fresh_core(what);
    head = queue_add(0, 480, tag_for_flow(48, 22'h1), ORDERED, 0);
    for (int k = 0; k < 4; k++)
      behind[k] = queue_add(0, 480, tag_for_flow(48, 22'(k + 2)), ORDERED, 0);
    last = queue_add(0, 480, tag_for_flow(52, 22'h6), typ, 0);
    wait_quiet(what);
    get_expect(1, STATUS_WORK, head, what);
    for (int k = 0; k < 4; k++) begin
      get_expect(k + 2, STATUS_WORK, behind[k], what);
      tag_expect(k + 2, OP_RELEASE, 0, 0, 0, 1, what);
    end
    get_expect(7, STATUS_WORK, last, what);
    tag_expect(7, OP_RELEASE, 0, 0, 0, 1, what);
    e = queue_add(0, 480, 0, UNTAGGED, 0);
    wait_quiet(what);
    tick(8);

    gnt_record_cycles.delete();
    gnt_record_contexts.delete();
    gnt_record = 1;
    at = cyc + 4;
    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
    queue_get(7, at + 2);
    ts_queue.push_back('{ctx: 7, op: OP_SWITCH, tag: tag_for_flow(48, 22'h7), typ: typ, grp: 0, quick: 0, at: at + 4});
    added = queue_add(1, 481, tag_for_flow(48, 22'h8), ORDERED, at + 5);
    while (cyc < at + 12)
      tick(1);

    // the timing that the case needs, from the ports
    r = ts_take_cycle[1];
    expect_spacing(r, gw_take_cycle[7], 2, what);
    expect_spacing(r, ts_take_cycle[7], 4, what);
    expect_spacing(r, add_take[added], 5, what);
    if (recorded_grant(1) - r != GRANT_LATENCY)
      fail($sformatf("%s: the release of H is granted %0d cycles after its transfer, so it does not issue at once",
                     what, recorded_grant(1) - r));
    if (rsp_wid[7] != e || rsp_cycle[7] - r != 6)
      fail($sformatf("%s: context 7 gets work %0d %0d cycles after the release, expected work %0d after 6", what,
                     rsp_wid[7], rsp_cycle[7] - r, e));

    // an ordered switch issues once the get-work has left P3, an atomic one is granted when B4 leaves
    expected = typ == ATOMIC ? 14 : 8;
    wait_switch_grants(7, 1, r + 60, what);
    if (recorded_grant(7) - r != expected)
      fail($sformatf("%s: context 7 is granted %0d cycles after the release of H, expected %0d", what,
                     recorded_grant(7) - r, expected));
    while (cyc < r + 60)
      tick(1);
    if (recorded_grants(7) != 1)
      fail($sformatf("%s: context 7 gets %0d grants for one switch", what, recorded_grants(7)));
    gnt_record = 0;

    // e, then X behind it, leave the flow
    tag_expect(7, OP_RELEASE, 0, 0, 0, 1, $sformatf("%s: release after the switch", what));
    get_expect(8, STATUS_WORK, added, what);
    tag_expect(8, OP_RELEASE, 0, 0, 0, 1, what);
    release_each(0, CONTEXTS, what);
    expect_free(what);
    check_counters(what);
  endtask

  // Context 7 holds ordered e, the only entry of flow 60. Flow 56, in the same flow bank, holds ordered
  // H, held by context 1, and B1 to B4, released behind it, and flow 57 is empty. Edge r takes the
  // release of H, r + 3 a switch of e to ordered work of flow 57, and r + 4 a second switch of e, to
  // flow 56, before the first one's grant. The second switch waits at issue in cycle r + 4 for the first
  // in P2, and with the context row of that cycle it leaves flow 60 and pre-reads flow 56, which takes
  // bank 0 from the leave completion of B2. In cycle r + 5 it leaves flow 57, of another bank, and a
  // row kept from the wait would let it issue beside that completion, both writing the row of flow 56.
  // Entry e must join flow 56 behind B4. With the row read again at issue, B2 also loses bank 0 in
  // cycle r + 5, so B2 to B4 leave in cycles r + 6, r + 8 and r + 10, and an atomic switch is granted
  // at r + 13.
  task automatic early_switch_after_switch(int typ);
    int head;
    int behind[4];
    int e;
    int at;
    int r;
    int taken[$];
    int expected;
    string what;
    what = $sformatf("switch to %s work sent before the previous switch's grant", type_name(typ));
    fresh_core(what);
    head = queue_add(0, 482, tag_for_flow(56, 22'h11), ORDERED, 0);
    for (int k = 0; k < 4; k++)
      behind[k] = queue_add(0, 482, tag_for_flow(56, 22'(k + 18)), ORDERED, 0);
    e = queue_add(0, 482, tag_for_flow(60, 22'h16), ORDERED, 0);
    wait_quiet(what);
    get_expect(1, STATUS_WORK, head, what);
    for (int k = 0; k < 4; k++) begin
      get_expect(k + 2, STATUS_WORK, behind[k], what);
      tag_expect(k + 2, OP_RELEASE, 0, 0, 0, 1, what);
    end
    get_expect(7, STATUS_WORK, e, what);
    wait_quiet(what);
    tick(8);

    gnt_record_cycles.delete();
    gnt_record_contexts.delete();
    gnt_record = 1;
    at = cyc + 4;
    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
    queue_tag(7, OP_SWITCH, tag_for_flow(57, 22'h17), ORDERED, 0, 0, at + 3);
    ts_queue.push_back('{ctx: 7, op: OP_SWITCH, tag: tag_for_flow(56, 22'h18), typ: typ, grp: 0, quick: 0, at: at + 4});
    while (cyc < at + 12) begin
      tick(1);
      if (ts_take_cycle[7] >= at && (taken.size() == 0 || taken[$] != ts_take_cycle[7]))
        taken.push_back(ts_take_cycle[7]);
    end

    // the timing that the case needs, from the ports
    r = ts_take_cycle[1];
    if (taken.size() != 2)
      fail($sformatf("%s: %0d switches of context 7 are taken, expected 2", what, taken.size()));
    expect_spacing(r, taken[0], 3, what);
    expect_spacing(r, taken[1], 4, what);
    if (recorded_grant(1) - r != GRANT_LATENCY)
      fail($sformatf("%s: the release of H is granted %0d cycles after its transfer, so it does not issue at once",
                     what, recorded_grant(1) - r));

    // the first switch completes at issue; the second is ordered and completes at once, or atomic and
    // is granted when B4 leaves
    expected = typ == ATOMIC ? 13 : 8;
    wait_switch_grants(7, 2, r + 60, what);
    if (nth_grant(7, 0) - r != 6 || nth_grant(7, 1) - r != expected)
      fail($sformatf("%s: context 7 is granted %0d and %0d cycles after the release of H, expected 6 and %0d", what,
                     nth_grant(7, 0) - r, nth_grant(7, 1) - r, expected));
    if (taken[1] >= nth_grant(7, 0))
      fail($sformatf("%s: the second switch is not taken before the first one's grant", what));
    while (cyc < r + 60)
      tick(1);
    if (recorded_grants(7) != 2)
      fail($sformatf("%s: context 7 gets %0d grants for two switches", what, recorded_grants(7)));
    gnt_record = 0;

    engine_state[7] = ENGINE_HOLD;
    engine_desc[7] = descriptor(0, tag_for_flow(56, 22'h18), typ, 482);
    tag_expect(7, OP_RELEASE, 0, 0, 0, 1, $sformatf("%s: release after the switches", what));
    release_each(0, CONTEXTS, what);
    expect_free(what);
    check_counters(what);
  endtask

  // +form=1 or +form=2 and +switch_type=atomic or ordered run a part alone
  task automatic test_early_requests();
    int form;
    string only;
    int types[2] = '{ATOMIC, ORDERED};
    manual(0, CONTEXTS - 1);
    if (!$value$plusargs("form=%d", form))
      form = 0;
    if (!$value$plusargs("switch_type=%s", only))
      only = "";
    foreach (types[i])
      if ((form == 0 || form == 1) && (only == "" || only == type_name(types[i])))
        early_switch_after_get(types[i]);
    foreach (types[i])
      if ((form == 0 || form == 2) && (only == "" || only == type_name(types[i])))
        early_switch_after_switch(types[i]);
  endtask
