  // two lanes

  task automatic expect_spacing(int first, int second, int cycles, string what);
    if (second - first != cycles)
      fail($sformatf("%s: requests taken %0d cycles apart, the case needs %0d", what, second - first, cycles));
  endtask

  // Each recorded release starts a chain of length completions, each made in P2 by the one before. At
  // the start of cycle t, the chains started by releases issued from t1 to t - 2 still hold at least
  // one completion each, except those that have finished, which took length issues of the completion
  // lane apiece in cycles t1 + 2 to t - 1, and one whose successor is still in P2. That many completions
  // less one are queued at least, and rule 6 lets a release issue only with four or fewer. Returns the
  // largest lower bound found at a release.
  function automatic int check_queue_bound(int issued[$], int length, string what);
    int most;
    int earlier;
    int queued;
    issued.sort();
    most = 0;
    earlier = 0;
    foreach (issued[i]) begin
      while (issued[earlier] <= issued[i] - 2)
        earlier++;
      for (int j = 0; j < earlier; j++) begin
        queued = earlier - j - 1 - (issued[i] - issued[j] - 2) / length;
        if (queued > most)
          most = queued;
        if (queued > 4)
          fail($sformatf("%s: a release issues in cycle %0d with at least %0d completions queued (rule 6 allows four)",
                         what, issued[i], queued));
      end
    end
    return most;
  endfunction

  // first grant to context c in the grant record, or NONE
  function automatic int recorded_grant(int c);
    foreach (gnt_record_contexts[i])
      if (gnt_record_contexts[i] == c)
        return gnt_record_cycles[i];
    return NONE;
  endfunction

  function automatic int recorded_grants(int c);
    int n;
    n = 0;
    foreach (gnt_record_contexts[i])
      if (gnt_record_contexts[i] == c)
        n++;
    return n;
  endfunction

  // The release of atomic head H in cycle s makes a join completion for parked entry P, which can issue
  // from s + 2. An add-work taken at s + 2 + spacing reads the group row that the completion reads, or
  // for layouts 2 and 3 an empty group of another bank in the same class. In the same cycle the port lane
  // takes the bank, so the completion waits and the add-work goes first; a cycle apart, the earlier one
  // goes first, also on the ready list, where the join completion joins in P3 and the port lane in P2.
  // In layout 3 the completion's group holds work and is the class's tail, so in the same cycle the
  // add-work links its group behind it while the completion rewrites its row, and both groups stay
  // listed whichever goes first.
  task automatic join_beside_append(int layout, int spacing);
    int head;
    int parked;
    int first;
    int added;
    int at;
    int parked_group;
    int add_group;
    bit add_first;
    string what;
    string names[4] = '{"one group holding work", "one empty group", "two empty groups of one class",
                        "an empty group behind the completion's"};
    what = $sformatf("join completion and add-work %0d cycles after its issue (%s)", spacing, names[layout]);
    fresh_core(what);
    parked_group = layout == 2 ? 414 : 412;
    add_group = layout >= 2 ? 417 : 412;
    head = queue_add(0, 410, tag_for_flow(100, 22'h64), ATOMIC, 0);
    parked = queue_add(0, parked_group, tag_for_flow(100, 22'h65), ATOMIC, 0);
    if (layout == 0 || layout == 3)
      first = queue_add(0, parked_group, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(1, STATUS_WORK, head, what);
    wait_quiet(what);
    tick(8);
    at = cyc + 4;
    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
    added = queue_add(0, add_group, 0, UNTAGGED, at + 2 + spacing);
    wait_quiet(what);
    expect_spacing(ts_take_cycle[1], add_take[added], 2 + spacing, what);

    add_first = spacing <= 0 || layout == 3;
    if (layout == 0 || layout == 3)
      get_expect(2, STATUS_WORK, first, what);
    get_expect(3, STATUS_WORK, NONE, what);
    get_expect(4, STATUS_WORK, NONE, what);
    if (rsp_wid[3] != (add_first ? added : parked))
      fail($sformatf("%s: %s comes out first, but %s issues first", what,
                     choose(rsp_wid[3] == added, "the added entry", "the parked entry"),
                     choose(add_first, "the add-work", "the join completion")));
    release_each(0, 8, what);
    wait_quiet(what);
  endtask

  // A join completion puts parked entry P into group 420 of class 5, which context 6 alone sees, and a
  // get-work of context 6 is taken at s + 2 + spacing. With the group empty, a get-work in the same cycle
  // issues first, and one in the cycle after does not see the group on the ready list yet, so both find
  // no work. With the group holding an entry, the get-work pops that entry in every case.
  task automatic join_beside_get(bit holding, int spacing);
    int head;
    int parked;
    int first;
    int at;
    bit finds;
    string what;
    what = $sformatf("join completion and get-work %0d cycles after its issue (group %s)", spacing,
                     choose(holding, "holding work", "empty"));
    fresh_core(what);
    set_class(420, 5);
    set_mask(6, 32'h20);
    head = queue_add(0, 421, tag_for_flow(101, 22'h66), ATOMIC, 0);
    parked = queue_add(0, 420, tag_for_flow(101, 22'h67), ATOMIC, 0);
    if (holding)
      first = queue_add(0, 420, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(1, STATUS_WORK, head, what);
    wait_quiet(what);
    tick(8);
    at = cyc + 4;
    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
    queue_get(6, at + 2 + spacing);
    wait_quiet(what);
    expect_spacing(ts_take_cycle[1], gw_take_cycle[6], 2 + spacing, what);

    finds = holding || spacing >= 2;
    if (!finds && rsp_status[6] != STATUS_EMPTY)
      fail($sformatf("%s: the get-work finds work %0d, but it issues before the completion's group joins the ready list",
                     what, rsp_wid[6]));
    if (finds && rsp_wid[6] != (holding ? first : parked))
      fail($sformatf("%s: the get-work returns work %0d, expected %0d", what, rsp_wid[6], holding ? first : parked));
    if (holding) begin
      tag_expect(6, OP_RELEASE, 0, 0, 0, 1, what);
      get_expect(6, STATUS_WORK, parked, what);
    end else if (rsp_status[6] == STATUS_EMPTY)
      get_expect(6, STATUS_WORK, parked, what);
    release_each(0, 8, what);
    wait_quiet(what);
  endtask

  // Flow 102 holds H (entry 0, held by context 1), R (entry 1, released) and X (entry 2, whose context 3
  // switched it to atomic work of the flow and waits for the head). The release of H in cycle s makes a
  // leave completion for R, which can issue at s + 2 and whose successor grant to context 3 then leaves
  // at s + 5. A get-work taken at s + 1 pops entry 5 (links bank 1, as R) or entry 6 (bank 2) in P2 at
  // s + 2. Rule 4 holds the completion a cycle in the first case only.
  task automatic leave_behind_pop(bit same_bank);
    int w[7];
    int at;
    int c;
    int expected;
    bit [31:0] tag;
    string what;
    what = $sformatf("leave completion beside the pop of entry %0d", same_bank ? 5 : 6);
    fresh_core(what);
    set_class(432, 7);
    set_class(433, 11);
    set_class(434, 9);
    for (int k = 1; k < 4; k++)
      set_mask(k, 32'h1);
    set_mask(9, 32'h80);
    set_mask(10, 32'h200);
    tag = tag_for_flow(102, 22'h68);
    w[0] = queue_add(0, 430, tag, ORDERED, 0);
    w[1] = queue_add(0, 430, tag_for_flow(102, 22'h69), ORDERED, 0);
    w[2] = queue_add(0, 430, 0, UNTAGGED, 0);
    w[3] = queue_add(0, 433, 0, UNTAGGED, 0);
    w[4] = queue_add(0, 433, 0, UNTAGGED, 0);
    w[5] = queue_add(0, 432, 0, UNTAGGED, 0);
    w[6] = queue_add(0, 434, 0, UNTAGGED, 0);
    wait_quiet(what);
    for (int k = 0; k < 3; k++)
      get_expect(k + 1, STATUS_WORK, w[k], what);
    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, $sformatf("%s: release behind the head", what));
    tag_expect(3, OP_SWITCH, tag, ATOMIC, 0, 0, $sformatf("%s: switch to atomic work waits for the head", what));
    wait_quiet(what);
    tick(8);

    c = same_bank ? 9 : 10;
    at = cyc + 4;
    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
    queue_get(c, at + 1);
    wait_grant(3, gnt_count[3], what);
    wait_quiet(what);
    expect_spacing(ts_take_cycle[1], gw_take_cycle[c], 1, what);
    if (rsp_wid[c] != w[same_bank ? 5 : 6])
      fail($sformatf("%s: context %0d gets work %0d", what, c, rsp_wid[c]));
    expected = same_bank ? 6 : 5;
    if (gnt_cycle[3] - ts_take_cycle[1] != expected)
      fail($sformatf("%s: the grant that the completion owes leaves %0d cycles after the release, the bank rule gives %0d",
                     what, gnt_cycle[3] - ts_take_cycle[1], expected));
    release_each(0, 16, what);
    wait_quiet(what);
  endtask

  // Heads of flows 200 on each have length released entries behind them, and their releases are asked
  // for on consecutive edges. Each release starts a chain of leave completions, and with eight chains of
  // six, rule 6 must hold releases back or the queue would pass four completions, which the bound below
  // shows from the releases' issue cycles. With a stream, ordered work is added to flow 240 in every cycle,
  // and the heads' flows step by 4, so that every flow read is in flow bank 0. A completion then loses
  // the bank to the port lane until it has precedence, and the port lane must then wait (rule 5).
  //
  // Without a stream, a switch held past its pre-read must keep the row that it read. Between the
  // seventh and eighth releases context 8 switches its ordered head of flow 216 to flow 220, in the same
  // flow bank, where context 9 holds an ordered entry. Rule 3 has the switch read row 220 first, and
  // rule 6 then holds it for many cycles while its own read of flow 216 and the completions' reads of
  // flows 200 and 204 pass through the same bank. The switch must still join flow 220 behind context
  // 9's entry, which a row taken from the bank's later reads would lose, so that entry would never
  // leave after both releases and FREE would read one short.
  task automatic high_mark(int chains, int length, int stream);
    int head[48];
    int issued[$];
    int prior_grants[48];
    int at;
    int prior;
    int after;
    int most;
    int left;
    int step;
    int held[2];
    bit switching;
    string what;
    switching = stream == 0 && chains == 8;
    what = $sformatf("%0d chains of %0d released entries%s", chains, length,
                     choose(stream > 0, " beside appends to their flow bank", ""));
    fresh_core(what);
    set_class(440, 1);
    set_class(441, 2);
    set_class(445, 3);
    for (int c = 0; c < chains; c++)
      set_mask(c, 32'h2);
    step = stream > 0 ? 4 : 1;
    for (int f = 0; f < chains; f++)
      head[f] = queue_add(0, 440, tag_for_flow(200 + step * f, 22'(f)), ORDERED, 0);
    for (int k = 0; k < length; k++)
      for (int f = 0; f < chains; f++)
        void'(queue_add(0, 441, tag_for_flow(200 + step * f, 22'(16 + chains * k + f)), ORDERED, 0));
    wait_quiet(what);
    hold_each(0, chains, what);
    for (int f = 0; f < chains; f++)
      if (holder_of(head[f]) != f)
        fail($sformatf("%s: context %0d does not hold the head of chain %0d", what, f, f));
    for (left = chains * length; left > 0; left -= CONTEXTS - chains) begin
      hold_each(chains, left < CONTEXTS - chains ? left : CONTEXTS - chains, what);
      release_each(chains, CONTEXTS - chains, what);
    end
    if (switching) begin
      held[0] = queue_add(0, 445, tag_for_flow(216, 22'(1)), ORDERED, 0);
      held[1] = queue_add(0, 445, tag_for_flow(220, 22'(2)), ORDERED, 0);
      wait_quiet(what);
      get_expect(8, STATUS_WORK, held[0], what);
      get_expect(9, STATUS_WORK, held[1], what);
    end
    wait_quiet(what);
    read_conflicts(prior);
    tick(8);

    at = cyc + 4;
    for (int i = 0; i < stream; i++)
      void'(queue_add(0, 445, tag_for_flow(240, 22'(i)), ORDERED, at + i));
    for (int f = 0; f < chains; f++) begin
      if (switching && f == 7) begin
        prior_grants[8] = gnt_count[8];
        queue_tag(8, OP_SWITCH, tag_for_flow(220, 22'(3)), ORDERED, 0, 0, at + 15);
      end
      prior_grants[f] = gnt_count[f];
      queue_tag(f, OP_RELEASE, 0, 0, 0, 0, at + 8 + f + (switching && f == 7));
    end

    // Refused get-works read nothing, so no completion waits for them, and each one settles the
    // completions that the model still holds open. They come after the releases in transfer order.
    if (stream == 0)
      for (int i = 0; i < 160; i++)
        gw_queue.push_back('{ctx: CONTEXTS + i % 16, at: at + 8 + chains + switching + i});
    for (int f = 0; f < chains + switching; f++)
      wait_grant(f, prior_grants[f], what);
    wait_quiet(what);
    read_conflicts(after);

    // a release's own grant leaves three cycles after its issue, since no completion here owes a grant
    issued.delete();
    for (int f = 0; f < chains; f++)
      issued.push_back(gnt_cycle[f] - GRANT_LATENCY);
    issued.sort();
    most = check_queue_bound(issued, length, what);
    note($sformatf("%s: releases issued in cycles %0d to %0d, at least %0d completions queued at a release, %0d conflict cycles",
                   what, issued[0], issued[chains - 1], most, after - prior));
    if (stream > 0 && after == prior)
      fail($sformatf("%s: no conflict cycle counted, but completions with precedence must take bank 0 from the port lane",
                     what));
    if (switching) begin
      release_each(8, 2, what);
      wait_quiet(what);
      check_counters(what);
    end
  endtask

  // Contexts 1, 5, 20 and 40 release on consecutive edges from cycle s. The first two releases each
  // make a switch completion in flows 16 and 18, whose context leaves for untagged work and whose
  // successor, a context waiting for the head, is granted too. Those issue at s + 2 and s + 3 beside the
  // releases of contexts 20 and 40, each of which hands an atomic flow (17 and 19) to a waiting context.
  // Flows and links rows of each pair lie in different banks, so four grants are owed in each of two
  // cycles. The port lane's two leave at once; the completion lane's wait in the backlog and leave two
  // in each cycle, in round-robin order from context 0 after a reset: 2 and 3, then 10 and 11, which
  // were owed after 40 and 41, then 40 and 41. Context 10 asks for a release right after its switch,
  // which must wait until its grant has left the backlog.
  task automatic grant_backlog(int reset_after);
    int order[10] = '{1, 2, 3, 5, 10, 11, 20, 21, 41, 40};
    int granted[10] = '{1, 5, 20, 21, 2, 3, 10, 11, 40, 41};
    int expected[10] = '{3, 4, 5, 5, 6, 6, 7, 7, 8, 8};
    int late[10] = '{3, 4, 5, 5, 5, 5, 6, 6, 6, 6};
    int work[10];
    int s;
    int got;
    int at;
    bit [31:0] tag[4];
    string what;
    what = choose(reset_after < 0, "four grants owed in each of two cycles",
                  $sformatf("core reset %0d cycles into four grants owed in each of two cycles", reset_after));
    fresh_core(what);
    for (int f = 0; f < 4; f++)
      tag[f] = tag_for_flow(16 + f, 22'(f + 40));
    work[0] = queue_add(0, 450, tag[0], ORDERED, 0);
    work[1] = queue_add(0, 450, tag[0], ORDERED, 0);
    work[2] = queue_add(0, 450, 0, UNTAGGED, 0);
    work[3] = queue_add(0, 450, tag[2], ORDERED, 0);
    work[4] = queue_add(0, 450, tag[2], ORDERED, 0);
    work[5] = queue_add(0, 450, 0, UNTAGGED, 0);
    work[6] = queue_add(0, 450, tag[1], ATOMIC, 0);
    work[7] = queue_add(0, 450, 0, UNTAGGED, 0);
    work[8] = queue_add(0, 450, 0, UNTAGGED, 0);
    work[9] = queue_add(0, 450, tag[3], ATOMIC, 0);
    wait_quiet(what);
    foreach (order[i])
      get_expect(order[i], STATUS_WORK, work[i], what);
    tag_expect(2, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(3, OP_SWITCH, tag[0], ATOMIC, 0, 0, what);
    tag_expect(10, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(11, OP_SWITCH, tag[2], ATOMIC, 0, 0, what);
    tag_expect(21, OP_SWITCH, tag[1], ATOMIC, 0, 0, what);
    tag_expect(41, OP_SWITCH, tag[3], ATOMIC, 0, 0, what);
    wait_quiet(what);
    tick(8);

    gnt_record_cycles.delete();
    gnt_record_contexts.delete();
    gnt_record = 1;
    at = cyc + 4;
    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
    queue_tag(5, OP_RELEASE, 0, 0, 0, 0, at + 1);
    queue_tag(20, OP_RELEASE, 0, 0, 0, 0, at + 2);
    queue_tag(40, OP_RELEASE, 0, 0, 0, 0, at + 3);
    ts_queue.push_back('{ctx: 10, op: OP_RELEASE, tag: 0, typ: 0, grp: 0, quick: 0, at: at + 4});
    while (cyc < at + 3)
      tick(1);
    s = ts_take_cycle[1];
    if (s < at - 1)
      fail($sformatf("%s: the first release is not taken", what));
    if (reset_after >= 0) begin
      while (cyc < s + reset_after)
        tick(1);
      gnt_record = 0;
      first_cycle_after_core_reset(4);
      check_counters(what);
      return;
    end
    while (recorded_grants(10) < 2 || recorded_grant(41) == NONE) begin
      tick(1);
      if (cyc - s > 200)
        fail($sformatf("%s: not every grant leaves", what));
    end
    gnt_record = 0;
    engine_state[10] = ENGINE_IDLE;
    wait_quiet(what);
    expect_spacing(s, ts_take_cycle[40], 3, what);

    // late gives the cycle of each grant without the backlog, expected the cycle that the backlog gives
    foreach (granted[i]) begin
      got = recorded_grant(granted[i]) - s;
      if (got > late[i] + 24)
        fail($sformatf("%s: the grant to context %0d leaves %0d cycles after cycle %0d, more than 24 cycles late",
                       what, granted[i], got - late[i], s + late[i]));
      if (got != expected[i])
        fail($sformatf("%s: the grant to context %0d leaves %0d cycles after the first release, the grant backlog gives %0d",
                       what, granted[i], got, expected[i]));
    end
    if (recorded_grants(10) != 2)
      fail($sformatf("%s: context 10 gets %0d grants, expected its switch's and its release's", what,
                     recorded_grants(10)));
    release_each(0, CONTEXTS, what);
    wait_quiet(what);
  endtask

  // Six heads with six released entries each are released one cycle apart, and the core is reset while
  // their chains of completions run. Nothing queued may come out after initialization.
  task automatic reset_in_chains(int delay);
    int at;
    string what;
    what = $sformatf("core reset %0d cycles into released chains", delay);
    fresh_core(what);
    for (int f = 0; f < 6; f++)
      void'(queue_add(0, 460, tag_for_flow(260 + f, 22'(f)), ORDERED, 0));
    for (int k = 0; k < 6; k++)
      for (int f = 0; f < 6; f++)
        void'(queue_add(0, 460, tag_for_flow(260 + f, 22'(8 + 6 * k + f)), ORDERED, 0));
    wait_quiet(what);
    hold_each(0, 42, what);
    release_each(6, 36, what);
    wait_quiet(what);
    at = cyc + 4;
    for (int f = 0; f < 6; f++)
      queue_tag(f, OP_RELEASE, 0, 0, 0, 0, at + f);
    while (cyc < at + delay)
      tick(1);
    first_cycle_after_core_reset(4);
    check_counters(what);
  endtask

  // Both lanes write two flow rows in each cycle. Eight contexts switch, on consecutive edges, the only
  // entry of a flow in flow bank 0 to an empty flow in bank 1, while two chains of switch completions,
  // started by releasing the heads of flows 66 and 70 (bank 2) just before, move four waiting entries
  // each to empty flows in bank 3. Every bank is read in every cycle, so no row retires until rule 2
  // stops both lanes. The rows must all reach the macros: atomic work added afterwards to each flow
  // that an entry entered is queued at once.
  task automatic flow_buffer_lanes();
    int work[18];
    int fresh[16];
    int enter_flow[16];
    int prior;
    int after;
    int at;
    string what;
    what = "flow rows of both lanes in every cycle";
    fresh_core(what);
    for (int k = 0; k < 8; k++) begin
      enter_flow[k] = 129 + 4 * k;
      work[k] = queue_add(0, 470, tag_for_flow(64 + 4 * k, 22'(k)), ORDERED, 0);
    end
    for (int chain = 0; chain < 2; chain++)
      for (int k = 0; k < 5; k++)
        work[8 + 5 * chain + k] = queue_add(0, 470, tag_for_flow(66 + 4 * chain, 22'(k + 8)), ORDERED, 0);
    for (int k = 0; k < 8; k++)
      enter_flow[8 + k] = 131 + 4 * k;
    wait_quiet(what);
    hold_each(0, 18, what);
    for (int c = 0; c < 18; c++)
      if (holder_of(work[c]) != c)
        fail($sformatf("%s: context %0d does not hold work %0d", what, c, work[c]));
    for (int chain = 0; chain < 2; chain++)
      for (int k = 1; k < 5; k++)
        queue_tag(8 + 5 * chain + k, OP_SWITCH, tag_for_flow(enter_flow[8 + 4 * chain + k - 1], 22'(k)), ORDERED, 0, 0, 0);
    tick(40);
    wait_quiet(what);
    read_conflicts(prior);
    tick(8);

    at = cyc + 4;
    queue_tag(8, OP_RELEASE, 0, 0, 0, 0, at);
    queue_tag(13, OP_RELEASE, 0, 0, 0, 0, at + 1);
    for (int k = 0; k < 8; k++)
      queue_tag(k, OP_SWITCH, tag_for_flow(enter_flow[k], 22'(k + 16)), ORDERED, 0, 0, at + 2 + k);
    tick(60);
    wait_quiet(what);
    read_conflicts(after);
    note($sformatf("%s: %0d conflict cycles", what, after - prior));
    if (after == prior)
      fail($sformatf("%s: no conflict cycle counted, but four rows a cycle must take the buffer past its limit", what));
    for (int c = 0; c < 18; c++)
      if (c != 8 && c != 13 && engine_state[c] != ENGINE_HOLD)
        fail($sformatf("%s: context %0d does not hold its entry after the switches", what, c));
    release_each(0, 18, what);
    wait_quiet(what);

    // every flow that an entry entered was emptied again, so its atomic work is not parked
    for (int k = 0; k < 16; k++)
      fresh[k] = queue_add(k % 2, 471, tag_for_flow(enter_flow[k], 22'(k + 32)), ATOMIC, 0);
    wait_quiet(what);
    hold_each(20, 16, what);
    for (int k = 0; k < 16; k++)
      if (holder_of(fresh[k]) == NONE)
        fail($sformatf("%s: atomic work added to flow %0d is not handed out", what, enter_flow[k]));
    release_each(20, 16, what);
    wait_quiet(what);
  endtask

  // Groups 1000 to 1199 of class 0 each hold an entry, and a class write moves group 1199, last on the
  // list, to class 5. The core is reset some 60 cycles after reg_req rises, while the move walks the
  // list. The write is then done after initialization or not at all, and the core works normally.
  task automatic reset_in_move();
    int id;
    int w[2];
    bit [31:0] v;
    string what;
    what = "core reset during a class move";
    fresh_core(what);
    for (int g = 1000; g < 1200; g++)
      void'(queue_add(g % 2, g, 0, UNTAGGED, 0));
    wait_quiet(what);
    id = reg_next_id++;
    reg_queue.push_back('{write: 1, addr: REG_CLASS + 16'd1199, data: 5, id: id});
    wait_request();
    tick(60);
    core_reset(4);
    wait_access(id, what);
    wait_live(what);
    reg_read_word(REG_CLASS + 16'd1199, v);
    if (v != 5 && v != 0)
      fail($sformatf("%s: CLASS of group 1199 reads %0d, expected 5 or the reset value 0", what, v));
    note($sformatf("%s: CLASS of group 1199 reads %0d after the reset", what, v));
    set_class(1199, 0);
    w[0] = queue_add(0, 1199, 0, UNTAGGED, 0);
    w[1] = queue_add(0, 1198, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(0, STATUS_WORK, w[0], what);
    get_expect(1, STATUS_WORK, w[1], what);
    release_each(0, 2, what);
    check_counters(what);
  endtask

  // Releases on consecutive edges from s: of context 5, the head of flow 16 behind which context 2
  // waits to leave; of context 7, the head of flow 19 behind which context 12 waits to leave, with
  // context 3 waiting for the head behind it; of context 20, the atomic head of flow 17 with context 21
  // waiting for the head; and of context 0, the atomic head of flow 18 with context 1 waiting for the
  // head. Three grants are owed in P2 at s + 3 (20 and 21 on the grant lanes, 2 to the backlog) and four
  // at s + 4, all to the backlog, which sends context 2 alone. The round robin then starts after context
  // 2, so contexts 3 and 12 leave before 0 and 1.
  task automatic grant_backlog_single();
    int order[9] = '{5, 2, 20, 21, 0, 1, 7, 12, 3};
    int granted[9] = '{5, 7, 20, 21, 2, 3, 12, 0, 1};
    int expected[9] = '{3, 4, 5, 5, 6, 7, 7, 8, 8};
    int work[9];
    int s;
    int at;
    int got;
    bit [31:0] tag[4];
    string what;
    what = "a grant sent alone from the backlog, then the contexts after it";
    fresh_core(what);
    for (int f = 0; f < 4; f++)
      tag[f] = tag_for_flow(16 + f, 22'(f + 80));
    work[0] = queue_add(0, 451, tag[0], ORDERED, 0);
    work[1] = queue_add(0, 451, tag[0], ORDERED, 0);
    work[2] = queue_add(0, 451, tag[1], ATOMIC, 0);
    work[3] = queue_add(0, 451, 0, UNTAGGED, 0);
    work[4] = queue_add(0, 451, tag[2], ATOMIC, 0);
    work[5] = queue_add(0, 451, 0, UNTAGGED, 0);
    work[6] = queue_add(0, 451, tag[3], ORDERED, 0);
    work[7] = queue_add(0, 451, tag[3], ORDERED, 0);
    work[8] = queue_add(0, 451, 0, UNTAGGED, 0);
    wait_quiet(what);
    foreach (order[i])
      get_expect(order[i], STATUS_WORK, work[i], what);
    tag_expect(2, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(21, OP_SWITCH, tag[1], ATOMIC, 0, 0, what);
    tag_expect(1, OP_SWITCH, tag[2], ATOMIC, 0, 0, what);
    tag_expect(12, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(3, OP_SWITCH, tag[3], ATOMIC, 0, 0, what);
    wait_quiet(what);
    tick(8);

    gnt_record_cycles.delete();
    gnt_record_contexts.delete();
    gnt_record = 1;
    at = cyc + 4;
    queue_tag(5, OP_RELEASE, 0, 0, 0, 0, at);
    queue_tag(7, OP_RELEASE, 0, 0, 0, 0, at + 1);
    queue_tag(20, OP_RELEASE, 0, 0, 0, 0, at + 2);
    queue_tag(0, OP_RELEASE, 0, 0, 0, 0, at + 3);
    while (cyc < at + 3)
      tick(1);
    s = ts_take_cycle[5];
    while (recorded_grant(1) == NONE || recorded_grant(3) == NONE) begin
      tick(1);
      if (cyc - s > 200)
        fail($sformatf("%s: not every grant leaves", what));
    end
    gnt_record = 0;
    wait_quiet(what);
    expect_spacing(s, ts_take_cycle[0], 3, what);
    foreach (granted[i]) begin
      got = recorded_grant(granted[i]) - s;
      if (got != expected[i])
        fail($sformatf("%s: the grant to context %0d leaves %0d cycles after the first release, the grant backlog gives %0d",
                       what, granted[i], got, expected[i]));
    end
    release_each(0, CONTEXTS, what);
    wait_quiet(what);
  endtask

  // The backlog's pointer stays where the last grant sent from the backlog left it, through the cycles
  // in which the backlog is empty. First, from cycle s1, context 5 releases the head of flow 16 behind
  // which context 2 waits to leave, and two edges later context 20 releases the atomic head of flow 17
  // with context 21 waiting for it. Grants to 20, 21 and 2 are owed in one cycle, so 2 waits and is sent
  // alone, which leaves the pointer at context 2. Then, from cycle s2, the four releases of the case of
  // four grants owed in each of two cycles, with other contexts: 12 and 3 wait first and leave together,
  // 3 first, so the pointer moves to 12. Of the four owed in the next cycle, 30 and 0 come after 12 and
  // leave a cycle before 1 and 6.
  task automatic grant_backlog_pointer();
    int order[14] = '{5, 2, 20, 21, 4, 12, 3, 7, 0, 1, 40, 41, 6, 30};
    int first_granted[4] = '{5, 20, 21, 2};
    int first_expected[4] = '{3, 5, 5, 6};
    int granted[10] = '{4, 7, 40, 41, 3, 12, 30, 0, 1, 6};
    int expected[10] = '{3, 4, 5, 5, 6, 6, 7, 7, 8, 8};
    int work[14];
    int s;
    int at;
    int got;
    bit [31:0] tag[6];
    string what;
    what = "the grant backlog's pointer kept while the backlog is empty";
    fresh_core(what);
    for (int f = 0; f < 6; f++)
      tag[f] = tag_for_flow(16 + f, 22'(f + 120));

    // entries 0 to 3 for the first releases, then the layout of the four-release case from entry 4
    work[0] = queue_add(0, 452, tag[0], ORDERED, 0);
    work[1] = queue_add(0, 452, tag[0], ORDERED, 0);
    work[2] = queue_add(0, 452, tag[1], ATOMIC, 0);
    work[3] = queue_add(0, 452, 0, UNTAGGED, 0);
    work[4] = queue_add(0, 452, tag[4], ORDERED, 0);
    work[5] = queue_add(0, 452, tag[4], ORDERED, 0);
    work[6] = queue_add(0, 452, 0, UNTAGGED, 0);
    work[7] = queue_add(0, 452, tag[2], ORDERED, 0);
    work[8] = queue_add(0, 452, tag[2], ORDERED, 0);
    work[9] = queue_add(0, 452, 0, UNTAGGED, 0);
    work[10] = queue_add(0, 452, tag[5], ATOMIC, 0);
    work[11] = queue_add(0, 452, 0, UNTAGGED, 0);
    work[12] = queue_add(0, 452, 0, UNTAGGED, 0);
    work[13] = queue_add(0, 452, tag[3], ATOMIC, 0);
    wait_quiet(what);
    foreach (order[i])
      get_expect(order[i], STATUS_WORK, work[i], what);
    tag_expect(2, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(21, OP_SWITCH, tag[1], ATOMIC, 0, 0, what);
    tag_expect(12, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(3, OP_SWITCH, tag[4], ATOMIC, 0, 0, what);
    tag_expect(0, OP_SWITCH, 0, UNTAGGED, 0, 0, what);
    tag_expect(1, OP_SWITCH, tag[2], ATOMIC, 0, 0, what);
    tag_expect(41, OP_SWITCH, tag[5], ATOMIC, 0, 0, what);
    tag_expect(6, OP_SWITCH, tag[3], ATOMIC, 0, 0, what);
    wait_quiet(what);
    tick(8);

    // one grant sent alone from the backlog
    gnt_record_cycles.delete();
    gnt_record_contexts.delete();
    gnt_record = 1;
    at = cyc + 4;
    queue_tag(5, OP_RELEASE, 0, 0, 0, 0, at);
    queue_tag(20, OP_RELEASE, 0, 0, 0, 0, at + 2);
    while (cyc < at + 2)
      tick(1);
    s = ts_take_cycle[5];
    while (recorded_grant(2) == NONE) begin
      tick(1);
      if (cyc - s > 200)
        fail($sformatf("%s: not every grant of the first releases leaves", what));
    end
    gnt_record = 0;
    wait_quiet(what);
    expect_spacing(s, ts_take_cycle[20], 2, what);
    foreach (first_granted[i]) begin
      got = recorded_grant(first_granted[i]) - s;
      if (got != first_expected[i])
        fail($sformatf("%s: the grant to context %0d leaves %0d cycles after the first release, the grant backlog gives %0d",
                       what, first_granted[i], got, first_expected[i]));
    end
    tick(8);

    // four grants owed in each of two cycles, with the pointer at context 2
    gnt_record_cycles.delete();
    gnt_record_contexts.delete();
    gnt_record = 1;
    at = cyc + 4;
    queue_tag(4, OP_RELEASE, 0, 0, 0, 0, at);
    queue_tag(7, OP_RELEASE, 0, 0, 0, 0, at + 1);
    queue_tag(40, OP_RELEASE, 0, 0, 0, 0, at + 2);
    queue_tag(30, OP_RELEASE, 0, 0, 0, 0, at + 3);
    while (cyc < at + 3)
      tick(1);
    s = ts_take_cycle[4];
    while (recorded_grant(1) == NONE || recorded_grant(6) == NONE) begin
      tick(1);
      if (cyc - s > 200)
        fail($sformatf("%s: not every grant leaves", what));
    end
    gnt_record = 0;
    wait_quiet(what);
    expect_spacing(s, ts_take_cycle[30], 3, what);
    foreach (granted[i]) begin
      got = recorded_grant(granted[i]) - s;
      if (got != expected[i])
        fail($sformatf("%s: the grant to context %0d leaves %0d cycles after the first release, the grant backlog gives %0d",
                       what, granted[i], got, expected[i]));
    end
    release_each(0, CONTEXTS, what);
    wait_quiet(what);
  endtask

  // each case has one call site, since Verilator copies a task into every place that calls it
  task automatic test_lane();
    int append_layout[10] = '{0, 0, 0, 0, 1, 1, 2, 2, 3, 3};
    int append_spacing[10] = '{-1, 0, 1, 2, 0, 1, 0, 1, 0, 1};
    int get_spacing[6] = '{-1, 0, 1, 2, 0, 1};
    int chains[2] = '{8, 2};
    int lengths[2] = '{6, 12};
    int streams[2] = '{0, 60};
    manual(0, CONTEXTS - 1);
    foreach (append_layout[i])
      join_beside_append(append_layout[i], append_spacing[i]);
    foreach (get_spacing[i])
      join_beside_get(i >= 4, get_spacing[i]);
    for (int same = 1; same >= 0; same--)
      leave_behind_pop(same);
    flow_buffer_lanes();
    for (int reset_after = -1; reset_after < 6; reset_after += 6)
      grant_backlog(reset_after);
    grant_backlog_single();
    grant_backlog_pointer();
    foreach (chains[i])
      high_mark(chains[i], lengths[i], streams[i]);
    reset_in_chains(6);
    reset_in_move();
    manual(0, CONTEXTS - 1);
  endtask
