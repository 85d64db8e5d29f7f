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

  // Groups 5, 13 and on, all of group bank 5, each hold one entry, and appends to them are taken on
  // consecutive edges. Every issue reads bank 5, so no row retires while the next ones arrive, and the
  // row of append k is in the buffer from the start of its cycle k + 3. Eight appends leave at most five
  // rows waiting, which the limit of five allows. With twelve, the ninth finds six and waits three
  // cycles while the bank retires, and the twelfth waits three more. Get-works on consecutive edges then
  // pop every group twice through the same bank, with ready links written to it as partial rows.
  task automatic group_buffer_burst(int appends, int stalls);
    int first[12];
    int added[12];
    int at;
    int prior;
    int after;
    string what;
    what = $sformatf("%0d group rows waiting behind reads of their bank", appends);
    fresh_core(what);
    for (int k = 0; k < appends; k++)
      first[k] = queue_add(0, 5 + 8 * k, 0, UNTAGGED, 0);
    wait_quiet(what);
    read_conflicts(prior);
    tick(8);
    at = cyc + 2;
    for (int k = 0; k < appends; k++)
      added[k] = queue_add(0, 5 + 8 * k, 0, UNTAGGED, at + k);
    wait_quiet(what);
    read_conflicts(after);
    if (after - prior != stalls)
      fail($sformatf("%s: %0d conflict cycles counted, the bank rule gives %0d", what, after - prior, stalls));

    // each group gives its first entry and then the appended one
    hold_each(0, 2 * appends, what);
    for (int k = 0; k < appends; k++)
      if (holder_of(first[k]) != k || holder_of(added[k]) != k + appends)
        fail($sformatf("%s: group %0d does not give its two entries in order", what, 5 + 8 * k));
    release_each(0, 2 * appends, what);
    wait_quiet(what);
  endtask

  // Six heads, each with three entries released behind it, leave on consecutive edges, so
  // completions arise faster than the completion lane issues them and the queue reaches its high mark.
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

  // After a core reset entries are allocated from 0 up, so entries 0 to 2 go to group 204 (class 2),
  // entry 260 to group 203 (class 1), entry 772 to group 208 (class 5), entry 900 to group 206 (class 4)
  // and the rest to group 200, and every entry is in use. Contexts 9 to 11 (class 2 alone) and 8
  // (class 1 alone) take entries 0 to 2 and 260 and release them in that order with no add-work
  // waiting. Entries 0 and 1 fill the queue of free entries, entry 2 goes to the map, and entry 260,
  // being above the map's lowest, goes back into the map word of entries 256 to 287 by itself. Five
  // add-works then take entries 0 to 2 and 260, the fifth waits in its port because no other entry is
  // free, and FREE must read 0. Context 14 then releases entry 900, which the fifth add-work must take,
  // and context 15 must still get the work of entry 772.
  task automatic free_map_return();
    int low[3];
    int mid;
    int kept;
    int spare;
    int wid;
    int group;
    bit [31:0] free;
    string what;
    what = "an entry returned into the map with every other entry in use";
    fresh_core(what);
    set_class(203, 1);
    set_class(204, 2);
    set_class(206, 4);
    set_class(208, 5);
    set_mask(8, 32'h2);
    set_mask(9, 32'h4);
    set_mask(10, 32'h4);
    set_mask(11, 32'h4);
    set_mask(14, 32'h10);
    set_mask(15, 32'h20);
    for (int i = 0; i < ENTRIES; i++) begin
      case (i)
        0, 1, 2: group = 204;
        260: group = 203;
        772: group = 208;
        900: group = 206;
        default: group = 200;
      endcase
      wid = queue_add(0, group, 0, UNTAGGED, 0);
      if (i < 3)
        low[i] = wid;
      if (i == 260)
        mid = wid;
      if (i == 772)
        kept = wid;
      if (i == 900)
        spare = wid;
    end
    wait_quiet(what);
    get_expect(9, STATUS_WORK, low[0], what);
    get_expect(10, STATUS_WORK, low[1], what);
    get_expect(11, STATUS_WORK, low[2], what);
    get_expect(8, STATUS_WORK, mid, what);
    tag_expect(9, OP_RELEASE, 0, 0, 0, 1, what);
    tag_expect(10, OP_RELEASE, 0, 0, 0, 1, what);
    tag_expect(11, OP_RELEASE, 0, 0, 0, 1, what);
    tag_expect(8, OP_RELEASE, 0, 0, 0, 1, what);
    wait_quiet(what);
    for (int i = 0; i < 5; i++)
      void'(queue_add(0, 205, 0, UNTAGGED, 0));
    tick(40);
    reg_write_word(REG_CONTROL, 32'h2);
    reg_read_word(REG_FREE, free);
    if (free != 0)
      fail($sformatf("%s: FREE reads %0d, expected 0", what, free));
    get_expect(14, STATUS_WORK, spare, what);
    tag_expect(14, OP_RELEASE, 0, 0, 0, 1, what);
    wait_quiet(what);
    get_expect(15, STATUS_WORK, kept, $sformatf("%s: the work of entry 772", what));
    restore_masks();
  endtask

  // Group 207 of class 3 holds one entry. A get-work of context 11 (class 3 alone) pops it on edge s,
  // so the group leaves the ready list, and an add-work to group 207 is taken on edge s + 1 + spacing.
  // On s + 2 the add-work's row comes from the group write buffer, class field included, and the group
  // must join the ready list of class 3 again whatever the source of its row.
  task automatic class_from_buffer(int spacing);
    int first;
    int added;
    int at;
    string what;
    what = $sformatf("append %0d cycles after the pop that emptied a group of class 3", spacing + 1);
    fresh_core(what);
    set_class(207, 3);
    set_mask(11, 32'h8);
    set_mask(12, 32'h8);
    first = queue_add(0, 207, 0, UNTAGGED, 0);
    wait_quiet(what);
    tick(8);
    at = cyc + 4;
    queue_get(11, at);
    added = queue_add(0, 207, 0, UNTAGGED, at + 1 + spacing);
    wait_quiet(what);
    expect_spacing(gw_take_cycle[11], add_take[added], 1 + spacing, what);
    if (rsp_wid[11] != first)
      fail($sformatf("%s: the get-work returns work %0d, expected %0d", what, rsp_wid[11], first));
    get_expect(12, STATUS_WORK, added, $sformatf("%s: the group on class 3 again", what));
    release_each(0, CONTEXTS, what);
    wait_quiet(what);
    restore_masks();
  endtask

  // Group 1034 leaves the ready list of class 7 with its ready link still naming group 1038, which
  // followed it there. Add-works on consecutive edges then fill the empty groups 1034 and 1041 of
  // class 7, so that in one cycle the P3 row of 1034 and the ready link from 1034 to 1041 are written
  // to the group buffer, and the two must merge into one entry. A get-work of context 14 (class 7
  // alone) on the next edge pops 1034 while both writes are in the buffer, and must leave 1041 at the
  // head of the list for context 15.
  task automatic ready_link_merge();
    int w[4];
    int at;
    string what;
    what = "a ready link merged with the P3 row of the same group";
    fresh_core(what);
    set_class(1034, 7);
    set_class(1038, 7);
    set_class(1041, 7);
    for (int c = 13; c <= 15; c++)
      set_mask(c, 32'h80);
    w[0] = queue_add(0, 1034, 0, UNTAGGED, 0);
    w[1] = queue_add(0, 1038, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(13, STATUS_WORK, w[0], what);
    release_each(13, 1, what);
    get_expect(13, STATUS_WORK, w[1], what);
    release_each(13, 1, what);
    wait_quiet(what);
    tick(8);

    at = cyc + 4;
    w[2] = queue_add(0, 1034, 0, UNTAGGED, at);
    w[3] = queue_add(0, 1041, 0, UNTAGGED, at + 1);
    queue_get(14, at + 2);
    wait_quiet(what);
    expect_spacing(add_take[w[2]], gw_take_cycle[14], 2, what);
    if (rsp_wid[14] != w[2])
      fail($sformatf("%s: the get-work returns work %0d, expected %0d", what, rsp_wid[14], w[2]));
    get_expect(15, STATUS_WORK, w[3], $sformatf("%s: group 1041 at the head of class 7", what));
    release_each(0, CONTEXTS, what);
    wait_quiet(what);
    restore_masks();
  endtask

  // Group 486 of class 1 is filled by an add-work and emptied by a get-work of a context with every
  // class in its mask, on alternate edges, while a CLASS write sets its class to 1 again. The write
  // takes the group's bank, so the port lane's candidate of that cycle waits one cycle. When that
  // candidate is an add-work, it issues in the cycle after the write and its P2 takes the group row from
  // the completion lane's P3 row, and the get-work on the next edge must find the group that joins
  // class 1. Which of the two kinds waits depends on the phase of the stream against the write, so the
  // case runs with both phases.
  task automatic class_write_beside_join(int phase);
    int id;
    int from;
    string what;
    what = $sformatf("add-work beside a CLASS write of its empty group (phase %0d)", phase);
    fresh_core(what);
    set_class(486, 1);
    wait_quiet(what);
    id = reg_next_id++;
    reg_queue.push_back('{write: 1, addr: REG_CLASS + 16'd486, data: 1, id: id});
    while (!(reg_req || (reg_state == REG_ANNOUNCE && reg_lead <= 1)))
      tick(1);
    from = cyc + 1 + phase;
    for (int k = 0; k < 16; k++) begin
      void'(queue_add(0, 486, 0, UNTAGGED, from + 2 * k));
      queue_get(k, from + 2 * k + 1);
    end
    wait_access(id, what);
    wait_quiet(what);
    release_each(0, 16, what);
    wait_quiet(what);
  endtask

  // Both lanes write new group rows in the same cycles, so the group buffer reaches entry 13. Contexts
  // 0, 2, 4 and 6 hold the ordered heads of flows 500 to 503, each with a released entry and then parked
  // atomic work behind it, and release them on consecutive edges. Each release makes a leave completion
  // and then a join completion, which adds a parked entry's group (1066 on, bank 2) to one of classes 10
  // to 13 behind its listed group (1010 on, bank 2). Add-works into the empty groups 1065 on (bank 1)
  // of classes 1 to 6, each behind a listed group of bank 1, are taken on consecutive edges from six
  // edges after the first release. Banks 1 and 2 are read in every cycle, so no row retires until rule 2
  // stops issue, and the ready links of groups 1026 and 1034 wait in entries 11 and 13 as partial rows.
  // A get-work of context 40 (class 13 alone) then empties group 1034, and an add-work refills it two
  // edges later, while the group's whole row is in entry 13. The add-work to group 1042 between them
  // keeps bank 2 read. Group 1034 must join class 13 again, behind the parked entry's group 1090.
  task automatic group_buffer_lanes();
    int head[4];
    int parked[4];
    int refill;
    int at;
    string what;
    what = "group rows of both lanes past entry 13 of the group buffer";
    fresh_core(what);
    for (int i = 0; i < 6; i++) begin
      set_class(1009 + 8 * i, 1 + i);
      set_class(1065 + 8 * i, 1 + i);
    end
    for (int i = 0; i < 4; i++) begin
      set_class(1010 + 8 * i, 10 + i);
      set_class(1066 + 8 * i, 10 + i);
    end
    set_mask(40, 32'h2000);
    for (int i = 0; i < 4; i++) begin
      head[i] = queue_add(0, 1100, tag_for_flow(500 + i, 22'(i)), ORDERED, 0);
      void'(queue_add(0, 1100, tag_for_flow(500 + i, 22'(i + 4)), ORDERED, 0));
    end
    wait_quiet(what);
    hold_each(0, 8, what);
    for (int i = 0; i < 4; i++) begin
      if (holder_of(head[i]) != 2 * i)
        fail($sformatf("%s: context %0d does not hold the head of flow %0d", what, 2 * i, 500 + i));
      tag_expect(2 * i + 1, OP_RELEASE, 0, 0, 0, 1, what);
    end
    for (int i = 0; i < 4; i++)
      parked[i] = queue_add(0, 1066 + 8 * i, tag_for_flow(500 + i, 22'(i + 8)), ATOMIC, 0);
    for (int i = 0; i < 6; i++)
      void'(queue_add(0, 1009 + 8 * i, 0, UNTAGGED, 0));
    for (int i = 0; i < 4; i++)
      void'(queue_add(0, 1010 + 8 * i, 0, UNTAGGED, 0));
    wait_quiet(what);
    tick(8);

    at = cyc + 4;
    for (int i = 0; i < 4; i++)
      queue_tag(2 * i, OP_RELEASE, 0, 0, 0, 0, at + i);
    for (int i = 0; i < 6; i++)
      void'(queue_add(0, 1065 + 8 * i, 0, UNTAGGED, at + 6 + i));
    queue_get(40, at + 12);
    void'(queue_add(0, 1042, 0, UNTAGGED, at + 13));
    refill = queue_add(0, 1034, 0, UNTAGGED, at + 14);
    wait_quiet(what);

    tag_expect(40, OP_RELEASE, 0, 0, 0, 1, what);
    get_expect(40, STATUS_WORK, parked[3], what);
    tag_expect(40, OP_RELEASE, 0, 0, 0, 1, what);
    get_expect(40, STATUS_WORK, refill, $sformatf("%s: group 1034 refilled on class 13", what));
    hold_each(8, 19, what);
    release_each(0, CONTEXTS, what);
    wait_quiet(what);
    restore_masks();
  endtask

  task automatic test_directed();
    manual(0, CONTEXTS - 1);

    // +lane runs the completion-lane cases alone
    if ($test$plusargs("lane")) begin
      test_lane();
      return;
    end

    // +early runs the requests sent before a response or grant alone
    if ($test$plusargs("early")) begin
      test_early_requests();
      return;
    end
    for (int bank = 0; bank < 4; bank++)
      flow_buffer_burst(bank, (bank + 1) % 4);
    links_buffer_burst();
    discarded_requests();
    class_move_stall();
    group_buffer_burst(8, 0);
    group_buffer_burst(12, 6);
    group_buffer_lanes();
    completion_burst();
    released_blocks();
    free_map_return();
    for (int phase = 0; phase < 2; phase++)
      class_write_beside_join(phase);
    for (int spacing = 0; spacing < 3; spacing++)
      class_from_buffer(spacing);
    ready_link_merge();
    test_lane();
    test_early_requests();
  endtask
