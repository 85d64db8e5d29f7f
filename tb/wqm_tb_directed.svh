  // directed sequences

  task automatic hold_each(int first, int count, string what);
    int prior[CONTEXTS];
    for (int c = first; c < first + count; c++) begin
      prior[c] = rsp_count[c];
      queue_get(c, 0);
    end
    for (int c = first; c < first + count; c++)
      wait_response(c, prior[c], what);
  endtask

  function automatic int holder_of(int wid);
    for (int c = 0; c < CONTEXTS; c++)
      if (engine_state[c] == ENGINE_HOLD && rsp_wid[c] == wid)
        return c;
    return NONE;
  endfunction

  task automatic grant_each(int contexts[$], int prior[CONTEXTS], string what);
    foreach (contexts[i])
      wait_grant(contexts[i], prior[contexts[i]], what);
  endtask

  task automatic release_each(int first, int count, string what);
    int prior[CONTEXTS];
    for (int c = first; c < first + count; c++)
      if (engine_state[c] == ENGINE_HOLD) begin
        prior[c] = gnt_count[c];
        queue_tag(c, OP_RELEASE, 0, 0, 0, 0, 0);
      end
    for (int c = first; c < first + count; c++)
      if (engine_state[c] == ENGINE_TAG)
        wait_grant(c, prior[c], what);
  endtask

  // Eight switches on consecutive edges leave flows of one bank for empty flows of another. Each
  // issue reads both banks, so neither retires until the bank rule stalls, and the flow buffer
  // fills to its last entry.
  task automatic flow_buffer_burst(int leave_bank, int enter_bank);
    int behind[8];
    int fresh[8];
    int leave_flow[8];
    int enter_flow[8];
    int prior[CONTEXTS];
    int waiting[$];
    int at;
    string what;
    what = $sformatf("flow buffer filled from banks %0d and %0d", leave_bank, enter_bank);
    note(what);
    for (int k = 0; k < 8; k++) begin
      leave_flow[k] = 64 + 4 * k + leave_bank;
      enter_flow[k] = 128 + 4 * k + enter_bank;
      void'(queue_add(k % 2, 40, tag_for_flow(leave_flow[k], 22'(k)), ORDERED, 0));
    end
    wait_quiet(what);
    hold_each(0, 8, what);

    wait_quiet(what);
    at = cyc + 2;
    for (int k = 0; k < 8; k++) begin
      prior[k] = gnt_count[k];
      queue_tag(k, OP_SWITCH, tag_for_flow(enter_flow[k], 22'(k + 8)), ORDERED, 0, 0, at + k);
    end
    for (int k = 0; k < 8; k++)
      wait_grant(k, prior[k], what);

    // rows written from the buffer: work behind each moved entry waits, and atomic work in each
    // flow left empty is queued at once
    wait_quiet(what);
    for (int k = 0; k < 8; k++) begin
      behind[k] = queue_add(k % 2, 41, tag_for_flow(enter_flow[k], 22'(k + 16)), ORDERED, 0);
      fresh[k] = queue_add(1 - k % 2, 42, tag_for_flow(leave_flow[k], 22'(k + 24)), ATOMIC, 0);
    end
    wait_quiet(what);
    hold_each(8, 16, what);
    for (int k = 0; k < 8; k++)
      if (holder_of(behind[k]) == NONE || holder_of(fresh[k]) == NONE)
        fail($sformatf("%s: work added to flows %0d and %0d is not handed out", what, enter_flow[k],
                       leave_flow[k]));
    for (int k = 0; k < 8; k++) begin
      prior[holder_of(behind[k])] = gnt_count[holder_of(behind[k])];
      waiting.push_back(holder_of(behind[k]));
      queue_tag(holder_of(behind[k]), OP_SWITCH, 0, UNTAGGED, 0, 0, 0);
    end
    tick(30);
    release_each(0, 8, what);
    grant_each(waiting, prior, what);
    release_each(0, 24, what);
    wait_quiet(what);
  endtask

  // Eight add-works on consecutive edges each link a group tail in links bank 0 and a flow tail in
  // bank 1, two partial rows apiece, so the links buffer fills to its last entry with a flow link.
  task automatic links_buffer_burst();
    int group_tail[8];
    int flow_tail[8];
    int added[8];
    int prior[CONTEXTS];
    int waiting[$];
    int c;
    string what;
    what = "links buffer filled from two banks";
    fresh_core(what);
    for (int m = 0; m < 8; m++) begin
      group_tail[m] = queue_add(0, 64 + m, 0, UNTAGGED, 0);
      flow_tail[m] = queue_add(0, 72, tag_for_flow(200 + m, 22'(m)), ATOMIC, 0);
      void'(queue_add(0, 73, 0, UNTAGGED, 0));
      void'(queue_add(0, 73, 0, UNTAGGED, 0));
    end
    wait_quiet(what);
    for (int m = 0; m < 8; m++)
      added[m] = queue_add(0, 64 + m, tag_for_flow(200 + m, 22'(m + 8)), ORDERED, cyc + 2 + m);
    wait_quiet(what);

    // every entry is handed out, then work behind each flow tail waits for it
    hold_each(0, 40, what);
    for (int m = 0; m < 8; m++) begin
      c = holder_of(added[m]);
      if (c == NONE || holder_of(flow_tail[m]) == NONE || holder_of(group_tail[m]) == NONE)
        fail($sformatf("%s: work of group %0d or flow %0d is not handed out", what, 64 + m, 200 + m));
      prior[c] = gnt_count[c];
      waiting.push_back(c);
      queue_tag(c, OP_SWITCH, 0, UNTAGGED, 0, 0, 0);
    end
    tick(30);
    for (int m = 0; m < 8; m++)
      tag_expect(holder_of(flow_tail[m]), OP_RELEASE, 0, 0, 0, 1, what);
    grant_each(waiting, prior, what);
    release_each(0, 40, what);
    wait_quiet(what);
  endtask

  // Discarded requests read no table, so appends to one flow bank with such requests between them
  // never fill its buffer.
  task automatic discarded_requests();
    int w;
    int prior;
    int after;
    int at;
    int c;
    int op;
    bit [31:0] t;
    string what;
    what = "discarded requests beside appends to one flow bank";
    fresh_core(what);

    // context 1 takes ordered work of flow 40 and context 2, asking on the next edge, finds none
    t = tag_for_flow(40, 22'h5);
    w = queue_add(0, 300, t, ORDERED, 0);
    wait_quiet(what);
    at = cyc + 2;
    gw_queue.push_back('{ctx: 1, at: at});
    gw_queue.push_back('{ctx: 2, at: at + 1});
    engine_state[1] = ENGINE_GET;
    engine_state[2] = ENGINE_GET;
    tick(16);
    if (rsp_wid[1] != w || rsp_status[2] != STATUS_EMPTY)
      fail($sformatf("%s: get-works on consecutive edges are not served in transfer order", what));

    // reserved operations of the holding context, then releases of the idle one
    for (int round = 0; round < 2; round++) begin
      c = round == 0 ? 1 : 2;
      op = round == 0 ? 3 : OP_RELEASE;
      wait_quiet(what);
      read_conflicts(prior);
      at = cyc + 2;
      for (int k = 0; k < 12; k++) begin
        void'(queue_add(0, 301, tag_for_flow(44 + 4 * k + 64 * round, 22'(k)), ORDERED, at + 3 * k));
        for (int j = 1; j < 3; j++)
          ts_queue.push_back('{ctx: c, op: op, tag: 0, typ: 0, grp: 0, quick: 0, at: at + 3 * k + j});
      end
      tick(48);
      wait_quiet(what);
      read_conflicts(after);
      if (after != prior)
        fail($sformatf("%s: %0d conflict cycles counted around discarded requests of context %0d", what,
                       after - prior, c));
    end
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, what);
  endtask

  // Group 323 moves from class 6 to class 2 at its class write, before any get-work. Four
  // add-works to other groups of bank 3, then get-works of contexts 40 (class 6) and 41 (class 2),
  // issue on consecutive edges. No get-work waits for a move, so bank 3 retires its rows in time
  // and the bank rule gives no conflict cycle.
  task automatic class_move_stall();
    int w;
    int at;
    int prior;
    int after;
    string what;
    what = "get-works after a class move with four rows for the group buffer";
    fresh_core(what);
    set_class(323, 6);
    set_mask(40, 32'h40);
    set_mask(41, 32'h4);
    w = queue_add(0, 323, 0, UNTAGGED, 0);
    for (int g = 0; g < 4; g++)
      void'(queue_add(0, 331 + 8 * g, 0, UNTAGGED, 0));
    wait_quiet(what);
    set_class(323, 2);
    wait_quiet(what);
    read_conflicts(prior);
    tick(8);
    at = cyc + 2;
    for (int g = 0; g < 4; g++)
      void'(queue_add(0, 331 + 8 * g, 0, UNTAGGED, at + g));
    gw_queue.push_back('{ctx: 40, at: at + 4});
    gw_queue.push_back('{ctx: 41, at: at + 5});
    engine_state[40] = ENGINE_GET;
    engine_state[41] = ENGINE_GET;
    tick(20);
    if (rsp_status[40] != STATUS_EMPTY || rsp_wid[41] != w)
      fail($sformatf("%s: the moved group is not served by its own class", what));
    wait_quiet(what);
    read_conflicts(after);
    if (after - prior != 0)
      fail($sformatf("%s: %0d conflict cycles counted, the bank rule gives 0", what, after - prior));
    tag_expect(41, OP_RELEASE, 0, 0, 0, 1, what);
    restore_masks();
  endtask

  // Groups 5 to 61 of group bank 5 each hold one entry, and eight add-works on consecutive edges
  // append to them. Every issue reads bank 5, so no row retires while the next ones arrive: the
  // fourth row is inserted beside three that wait, and the bank rule then stalls issue for three
  // cycles until the bank has retired down to its limit. Get-works on consecutive edges then pop
  // every group twice through the same bank, with ready links written to it as partial rows.
  task automatic group_buffer_burst();
    int first[8];
    int added[8];
    int at;
    int prior;
    int after;
    string what;
    what = "group rows waiting behind reads of their bank";
    fresh_core(what);
    for (int k = 0; k < 8; k++)
      first[k] = queue_add(0, 5 + 8 * k, 0, UNTAGGED, 0);
    wait_quiet(what);
    read_conflicts(prior);
    tick(8);
    at = cyc + 2;
    for (int k = 0; k < 8; k++)
      added[k] = queue_add(0, 5 + 8 * k, 0, UNTAGGED, at + k);
    wait_quiet(what);
    read_conflicts(after);
    if (after - prior != 3)
      fail($sformatf("%s: %0d conflict cycles counted, the bank rule gives 3", what, after - prior));

    // each group gives its first entry and then the appended one
    hold_each(0, 16, what);
    for (int k = 0; k < 8; k++)
      if (holder_of(first[k]) != k || holder_of(added[k]) != k + 8)
        fail($sformatf("%s: group %0d does not give its two entries in order", what, 5 + 8 * k));
    release_each(0, 16, what);
    wait_quiet(what);
  endtask

  // Groups 6, 14 and 5 hold one entry each, listed on class 0 in that order. Add-works append to 14
  // and 6, join 13 behind 5 and append to 14 on consecutive edges, and three get-works follow. The
  // ready link of group 5 takes entry 2, below row 13, and is read while bank 5 is idle, so in the one
  // conflict cycle bank 5 writes it while the ready link of 13 merges into row 13. A link placed above
  // row 13 would retire row 13 instead, which the merge keeps, and cost a second conflict cycle.
  task automatic ready_link_order();
    int listed[3];
    int latency[3] = '{4, 5, 5};
    int at;
    int prior;
    int after;
    string what;
    what = "ready link beside full group rows of its bank";
    fresh_core(what);
    listed[0] = queue_add(0, 6, 0, UNTAGGED, 0);
    listed[1] = queue_add(0, 14, 0, UNTAGGED, 0);
    listed[2] = queue_add(0, 5, 0, UNTAGGED, 0);
    wait_quiet(what);
    read_conflicts(prior);
    tick(8);
    at = cyc + 2;
    void'(queue_add(0, 14, 0, UNTAGGED, at));
    void'(queue_add(0, 6, 0, UNTAGGED, at + 1));
    void'(queue_add(0, 13, 0, UNTAGGED, at + 2));
    void'(queue_add(0, 14, 0, UNTAGGED, at + 3));
    for (int c = 0; c < 3; c++)
      queue_get(c, at + 4 + c);
    tick(24);

    // each get-work takes the head of the next listed group, and the second and third wait out the
    // conflict cycle
    for (int c = 0; c < 3; c++)
      if (rsp_wid[c] != listed[c] || rsp_cycle[c] - gw_take_cycle[c] != latency[c])
        fail($sformatf("%s: context %0d gets work %0d %0d cycles after its request, the bank rule gives work %0d after %0d",
                       what, c, rsp_wid[c], rsp_cycle[c] - gw_take_cycle[c], listed[c], latency[c]));
    wait_quiet(what);
    read_conflicts(after);
    if (after - prior != 1)
      fail($sformatf("%s: %0d conflict cycles counted, the bank rule gives 1", what, after - prior));
    hold_each(3, 4, what);
    release_each(0, 7, what);
    wait_quiet(what);
  endtask

  // Six heads, each with three entries released behind it, leave on consecutive edges, so
  // completions arise faster than the round robin issues them and the queue passes its high mark.
  task automatic completion_burst();
    int work[24];
    int prior[CONTEXTS];
    int heads[$];
    int at;
    string what;
    what = "released chains behind six heads";
    fresh_core(what);
    for (int f = 0; f < 6; f++)
      for (int k = 0; k < 4; k++)
        work[4 * f + k] = queue_add(0, 330, tag_for_flow(700 + f, 22'(k)), ORDERED, 0);
    wait_quiet(what);
    hold_each(0, 24, what);
    for (int c = 0; c < 24; c++)
      if (holder_of(work[c]) != c)
        fail($sformatf("%s: context %0d does not hold work %0d of the chains", what, c, c));
    for (int f = 0; f < 6; f++)
      for (int k = 3; k > 0; k--)
        tag_expect(4 * f + k, OP_RELEASE, 0, 0, 0, 1, what);
    wait_quiet(what);
    at = cyc + 2;
    for (int f = 0; f < 6; f++) begin
      prior[4 * f] = gnt_count[4 * f];
      heads.push_back(4 * f);
      queue_tag(4 * f, OP_RELEASE, 0, 0, 0, 0, at + f);
    end
    grant_each(heads, prior, what);
    wait_quiet(what);
  endtask

  // Flow 600 runs from a head through the 32 entries from 32 * block, each waiting to switch, but
  // for the released one and the next, which follow a second head in flow 601. A second release
  // from the released entry's context is discarded and must leave its flag alone.
  task automatic released_round(int block, int released);
    int head[2];
    int work[32];
    int prior[CONTEXTS];
    int waiting[$];
    int c;
    bit [31:0] flow_tag[2];
    string what;
    what = $sformatf("released entry %0d of entries %0d to %0d", 32 * block + released, 32 * block, 32 * block + 31);
    note(what);
    flow_tag[0] = tag_for_flow(600, 22'h11);
    flow_tag[1] = tag_for_flow(601, 22'h12);
    wait_quiet(what);
    head[0] = queue_add(0, 310, flow_tag[0], ORDERED, 0);
    head[1] = queue_add(0, 310, flow_tag[1], ORDERED, 0);
    for (int k = 0; k < 32; k++)
      work[k] = queue_add(0, 310, flow_tag[k == released || k == released + 1 ? 1 : 0], ORDERED, 0);
    wait_quiet(what);
    hold_each(0, 34, what);
    for (int k = 0; k < 32; k++)
      if (holder_of(work[k]) != k + 2)
        fail($sformatf("%s: work %0d of the round is not held by context %0d", what, k, k + 2));

    c = released + 2;
    tag_expect(c, OP_RELEASE, 0, 0, 0, 1, what);
    tag_expect(c, OP_RELEASE, 0, 0, 0, 0, $sformatf("%s: second release from the idle context", what));
    for (int k = 0; k < 32; k++)
      if (k != released) begin
        prior[k + 2] = gnt_count[k + 2];
        waiting.push_back(k + 2);
        queue_tag(k + 2, OP_SWITCH, 0, UNTAGGED, 0, 0, 0);
      end
    tick(40);
    tag_expect(0, OP_RELEASE, 0, 0, 0, 1, what);
    tag_expect(1, OP_RELEASE, 0, 0, 0, 1, what);
    grant_each(waiting, prior, what);
    release_each(0, 34, what);
    wait_quiet(what);
  endtask

  // Fillers below the block are atomic work parked behind one held head, so that only the round's
  // work is queued in a group.
  task automatic released_blocks();
    int blocks[2] = '{13, 31};
    int filled;
    bit [31:0] filler_tag;
    string what;
    what = "released entries over blocks of 32";
    fresh_core(what);
    filler_tag = tag_for_flow(900, 22'h3);
    void'(queue_add(0, 320, filler_tag, ATOMIC, 0));
    get_expect(47, STATUS_WORK, NONE, what);
    filled = 1;
    foreach (blocks[i]) begin
      for (; filled < 32 * blocks[i] - 2; filled++)
        void'(queue_add(filled % 2, 320, filler_tag, ATOMIC, 0));
      released_round(blocks[i], 30);
      released_round(blocks[i], 0);
    end
    fresh_core(what);
  endtask

  task automatic test_directed();
    manual(0, CONTEXTS - 1);
    for (int bank = 0; bank < 4; bank++)
      flow_buffer_burst(bank, (bank + 1) % 4);
    links_buffer_burst();
    discarded_requests();
    class_move_stall();
    group_buffer_burst();
    ready_link_order();
    completion_burst();
    released_blocks();
  endtask
