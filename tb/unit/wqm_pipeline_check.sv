// Checker bound into the top: a sequential model of the operations is applied
// in the order in which the pipeline issues them, and every response, grant,
// completion and port order is checked against it.
module wqm_pipeline_check #(
  parameter int NC = 32
);
  import wqm_pkg::*;

  localparam int CTX = 48;
  localparam int E_FREE = 0, E_QUEUED = 1, E_HELD = 2, E_PARKED = 3, E_RELEASED = 4;
  localparam int C_IDLE = 0, C_HOLD = 1, C_LEAVE = 2, C_HEAD = 3;

  int e_state[1024];
  logic [63:0] e_pointer[1024];
  logic [31:0] e_tag[1024];
  int e_type[1024];
  int e_group[1024];
  int e_flow[1024];
  int g_list[2048][$];
  int g_class[2048];
  // sized past the largest class count: a queue array sized by an
  // overridden parameter misbehaved in the simulator here
  int c_list[64][$];
  int f_list[1024][$];
  int x_state[CTX];
  int x_entry[CTX];
  logic [31:0] x_tag[CTX];
  int x_type[CTX];
  logic [NC-1:0] x_mask[CTX];
  int rr;

  typedef struct { int kind; int entry; int flow; int aux; } done_s;
  done_s done_q[$];
  int grants_now[$];

  typedef struct { int ctx; int status; logic [127:0] data; longint cycle; } rsp_s;
  rsp_s rsp_q[$];
  typedef struct { int ctx; longint cycle; } gnt_s;
  gnt_s gnt_q[$];

  longint cycle = 0;
  int errors = 0;
  int n_ops = 0;
  int n_completions = 0;
  int n_work = 0;
  int n_grants = 0;
  int n_conflicts = 0;
  int n_mismatch = 0;
  int n_moves = 0;
  int n_steps = 0;
  int expect_steps = 0;
  longint move_from = 0;
  int move_quiet = 0;
  int move_stalls = 0;
  int n_move_stalls = 0;
  int n_preread = 0;
  int n_full = 0;
  int n_done_high = 0;
  int n_links_stall = 0;
  int n_interlock = 0;
  int n_return_first = 0;
  int n_quiet = 0;
  logic trace = 0;
  longint trace_from = 0;

  function automatic int free_total();
    int n;
    n = 0;
    for (int i = 0; i < 1024; i++)
      if (e_state[i] == E_FREE)
        n++;
    return n;
  endfunction

  function automatic void fail(string msg);
    if (errors < 20)
      $display("CHECK ERROR cycle %0d: %s", cycle, msg);
    errors++;
  endfunction

  function automatic int hash(logic [31:0] t);
    return int'(t[9:0] ^ t[19:10] ^ t[29:20] ^ {8'd0, t[31:30]});
  endfunction

  function automatic logic is_t(int t);
    return (t == 0) || (t == 1);
  endfunction

  function automatic int lowest_free();
    for (int i = 0; i < 1024; i++)
      if (e_state[i] == E_FREE)
        return i;
    return -1;
  endfunction

  function automatic void group_append(int g, int e);
    if (trace && cycle >= trace_from)
      $display("%0d model append group %0d (class %0d, %0d entries) entry %0d", cycle, g, g_class[g], g_list[g].size(), e);
    if (g_list[g].size() == 0)
      c_list[g_class[g]].push_back(g);
    g_list[g].push_back(e);
    e_state[e] = E_QUEUED;
  endfunction

  function automatic int find_holder(int e, int st);
    for (int c = 0; c < CTX; c++)
      if (x_state[c] == st && x_entry[c] == e)
        return c;
    return -1;
  endfunction

  function automatic void successor(int f);
    int n;
    int c;
    if (f_list[f].size() == 0)
      return;
    n = f_list[f][0];
    if (e_state[n] == E_RELEASED) begin
      done_q.push_back('{DONE_RETIRE, n, f, 0});
      return;
    end
    c = find_holder(n, C_LEAVE);
    if (c >= 0) begin
      done_q.push_back('{DONE_CONTINUE, n, f, c});
      return;
    end
    c = find_holder(n, C_HEAD);
    if (c >= 0) begin
      x_state[c] = C_HOLD;
      grants_now.push_back(c);
      return;
    end
    if (e_state[n] == E_PARKED)
      done_q.push_back('{DONE_QUEUE, n, f, e_group[n]});
  endfunction

  function automatic void leave(int f, int e);
    if (f_list[f].size() == 0 || f_list[f][0] != e) begin
      $display("ERROR model: entry %0d is not the head of flow %0d", e, f);
      errors++;
      return;
    end
    void'(f_list[f].pop_front());
  endfunction

  function automatic void continue_switch(int c);
    int e;
    int f;
    logic empty;
    e = x_entry[c];
    e_tag[e] = x_tag[c];
    e_type[e] = x_type[c];
    if (is_t(x_type[c])) begin
      f = hash(x_tag[c]);
      e_flow[e] = f;
      empty = f_list[f].size() == 0;
      f_list[f].push_back(e);
      if (x_type[c] == 1 && !empty) begin
        x_state[c] = C_HEAD;
        return;
      end
    end
    x_state[c] = C_HOLD;
    grants_now.push_back(c);
  endfunction

  function automatic logic [127:0] descriptor(int e);
    return {19'd0, 11'(e_group[e]), 2'(e_type[e]), e_tag[e], e_pointer[e]};
  endfunction

  function automatic void free_entry(int e);
    e_state[e] = E_FREE;
  endfunction

  // apply one issued operation
  function automatic void apply(op_t op, logic [127:0] desc, logic [31:0] tag);
    int c;
    int e;
    int f;
    int g;
    int k;
    grants_now.delete();
    case (op.kind)
      OP_ADD: begin
        if (desc[127:109] != 0 || desc[97:96] == 3) begin
          if (op.accepted)
            fail("refused descriptor accepted");
          return;
        end
        e = lowest_free();
        if (int'(op.entry) != e)
          fail($sformatf("add-work took entry %0d, expected %0d", op.entry, e));
        e_pointer[e] = desc[63:0];
        e_tag[e] = desc[95:64];
        e_type[e] = int'(desc[97:96]);
        e_group[e] = int'(desc[108:98]);
        e_state[e] = E_PARKED;
        if (is_t(e_type[e])) begin
          logic empty;
          f = hash(e_tag[e]);
          e_flow[e] = f;
          empty = f_list[f].size() == 0;
          f_list[f].push_back(e);
          if (e_type[e] == 1 && !empty)
            return;
        end
        group_append(e_group[e], e);
      end
      OP_GET: begin
        c = op.ctx;
        if (c >= CTX || x_state[c] != C_IDLE) begin
          rsp_q.push_back('{c, 2, '0, cycle});
          return;
        end
        k = -1;
        for (int i = 1; i <= NC; i++) begin
          int cls;
          cls = (rr + i) % NC;
          if (x_mask[c][cls] && c_list[cls].size() != 0) begin
            k = cls;
            break;
          end
        end
        if (k < 0) begin
          rsp_q.push_back('{c, 1, '0, cycle});
          return;
        end
        g = c_list[k][0];
        if (g_class[g] != k)
          fail($sformatf("group %0d of class %0d at the head of class %0d", g, g_class[g], k));
        if (trace && cycle >= trace_from)
          $display("%0d model get ctx %0d class %0d group %0d list %p", cycle, c, k, g, c_list[k]);
        e = g_list[g].pop_front();
        void'(c_list[k].pop_front());
        if (g_list[g].size() != 0)
          c_list[k].push_back(g);
        rr = k;
        e_state[e] = E_HELD;
        x_state[c] = C_HOLD;
        x_entry[c] = e;
        rsp_q.push_back('{c, 0, descriptor(e), cycle});
      end
      OP_SWITCH, OP_DESCHEDULE, OP_RELEASE: begin
        c = op.ctx;
        if (c >= CTX || x_state[c] != C_HOLD) begin
          if (op.accepted)
            fail("tag-switch request accepted from a context that holds nothing");
          return;
        end
        if (!op.accepted) begin
          // static discards: op 3 or type 3
          return;
        end
        e = x_entry[c];
        if (op.kind == OP_DESCHEDULE) begin
          e_group[e] = int'(op.group);
          x_state[c] = C_IDLE;
          group_append(int'(op.group), e);
          grants_now.push_back(c);
        end else if (op.kind == OP_RELEASE) begin
          x_state[c] = C_IDLE;
          grants_now.push_back(c);
          if (!is_t(e_type[e]))
            free_entry(e);
          else if (f_list[e_flow[e]][0] == e) begin
            leave(e_flow[e], e);
            free_entry(e);
            successor(e_flow[e]);
          end else
            e_state[e] = E_RELEASED;
        end else begin
          x_tag[c] = tag;
          x_type[c] = int'(op.new_type);
          if (is_t(e_type[e]) && f_list[e_flow[e]][0] != e)
            x_state[c] = C_LEAVE;
          else begin
            if (is_t(e_type[e])) begin
              f = e_flow[e];
              leave(f, e);
              successor(f);
            end
            continue_switch(c);
          end
        end
      end
      OP_QUEUE, OP_RETIRE, OP_CONTINUE: begin
        done_s d;
        n_completions++;
        if (done_q.size() == 0) begin
          fail("completion issued that the model does not owe");
          return;
        end
        d = done_q.pop_front();
        if (int'(op.entry) != d.entry)
          fail($sformatf("completion for entry %0d, expected %0d", op.entry, d.entry));
        case (op.kind)
          OP_QUEUE: begin
            if (d.kind != DONE_QUEUE) fail("completion kind queue");
            group_append(d.aux, d.entry);
          end
          OP_RETIRE: begin
            if (d.kind != DONE_RETIRE) fail("completion kind retire");
            leave(d.flow, d.entry);
            free_entry(d.entry);
            successor(d.flow);
          end
          default: begin
            if (d.kind != DONE_CONTINUE) fail("completion kind continue");
            leave(d.flow, d.entry);
            successor(d.flow);
            continue_switch(d.aux);
          end
        endcase
      end
      OP_CLASS_WRITE: begin
        k = g_class[op.group];
        g_class[op.group] = int'(op.cls);
        if (k != int'(op.cls) && g_list[op.group].size() != 0) begin
          expect_steps = 0;
          while (c_list[k][0] != int'(op.group)) begin
            c_list[k].push_back(c_list[k].pop_front());
            expect_steps++;
          end
          void'(c_list[k].pop_front());
          c_list[int'(op.cls)].push_back(int'(op.group));
          expect_steps++;
          n_moves++;
          move_from = cycle;
        end
      end
      default: begin
      end
    endcase
  endfunction

  typedef struct { int port; logic refused; longint cycle; } transfer_s;
  transfer_s transfer_q[$];
  longint gw_born[$];
  longint ts_born[CTX];
  int ts_kind[CTX];
  int get_latency_max = 0;
  int get_latency_min = 99;
  int return_latency_max = 0;
  int switch_latency_min = 99;

  function automatic void check_take(int port);
    int found;
    found = -1;
    foreach (transfer_q[i]) begin
      if (found < 0) begin
        if (transfer_q[i].port == port)
          found = i;
        else if (!(transfer_q[i].port <= 1 && !transfer_q[i].refused && !wqm.u_entry.free_valid))
          fail($sformatf("port %0d issued ahead of an older transfer on port %0d", port, transfer_q[i].port));
      end
    end
    if (found < 0)
      fail($sformatf("port %0d issued with no transfer", port));
    else
      transfer_q.delete(found);
  endfunction

  op_t issued;
  logic [127:0] issued_desc;
  logic [31:0] issued_tag;

  logic seen_reset = 0;

  always @(posedge wqm.clk) begin
    if (wqm.core_reset === 1'b1) begin
      cycle <= 0;
      seen_reset <= 1;
    end else if (seen_reset) begin
      cycle <= cycle + 1;
      if ($isunknown({wqm.aw_ready, wqm.pi_ready, wqm.gw_req_ready, wqm.ts_req_ready, wqm.gw_rsp_valid, wqm.ts_gnt_valid, wqm.scan_out})
          || (wqm.gw_rsp_valid && $isunknown({wqm.gw_rsp_ctx, wqm.gw_rsp_status, wqm.gw_rsp_data}))
          || (|wqm.ts_gnt_valid && $isunknown(wqm.ts_gnt_ctx)))
        fail("unknown value on a control output");
      if (wqm.u_issue.event_conflict)
        n_conflicts++;
      if (wqm.u_group.move_end)
        n_mismatch++;
      // cycles without port issue from the class write's P2 to the end of the move
      if (wqm.u_issue.issue && wqm.u_issue.issue_op.kind == OP_MOVE)
        n_steps++;
      if (wqm.u_issue.moving || wqm.u_group.move_start)
        move_quiet++;
      if (wqm.u_issue.issue && wqm.u_issue.moving && wqm.u_issue.issue_op.kind != OP_MOVE)
        fail("an operation other than a move step issued during a move");
      if (wqm.u_group.move_end) begin
        if (move_quiet + 0 != expect_steps + 2 + move_stalls)
          fail($sformatf("move took %0d cycles, expected %0d steps + 2 + %0d stalls", move_quiet, expect_steps, move_stalls));
        move_quiet = 0;
        move_stalls = 0;
      end
      if (wqm.u_issue.moving && wqm.u_issue.event_conflict) begin
        move_stalls++;
        n_move_stalls++;
      end
      if (trace && cycle >= trace_from) begin
        if (wqm.u_group.move_end)
          $display("%0d move end group %0d", cycle, wqm.p2_op.group);
        if (wqm.u_class.remove_valid || wqm.u_class.append_valid)
          $display("%0d classes: remove %0d %0d next %0d, append %0d %0d group %0d, link %0d row %0d",
                   cycle, wqm.u_class.remove_valid, wqm.u_class.take_class, wqm.u_class.row_link,
                   wqm.u_class.append_valid, wqm.u_class.append_class, wqm.u_class.change_group,
                   wqm.u_class.link_valid, wqm.u_class.link_row);
        if (wqm.u_csr.class_op_taken)
          $display("%0d class op group %0d class %0d write %0d", cycle, wqm.class_op_group, wqm.class_op_class, wqm.class_op_write);
      end
      for (int k = 0; k < NC; k++)
        if (wqm.u_class.single[k] != (wqm.u_class.head[k] == wqm.u_class.tail[k]))
          fail($sformatf("class %0d single flag %0d disagrees with its head and tail", k, wqm.u_class.single[k]));
      if (wqm.u_issue.preread)
        n_preread++;
      if (wqm.u_issue.buffer_stall && wqm.u_issue.selected)
        n_full++;
      if (wqm.u_issue.done_high)
        n_done_high++;
      if (wqm.u_issue.links_stall && wqm.u_issue.selected)
        n_links_stall++;
      if (wqm.u_issue.interlock)
        n_interlock++;
      if (wqm.u_entry.u_free_list.take && wqm.u_entry.u_free_list.return_first)
        n_return_first++;
      if (wqm.u_issue.selected && wqm.u_issue.candidate.valid && !wqm.u_issue.issue && !wqm.u_issue.event_conflict
          && !wqm.u_issue.move_start && !wqm.u_issue.move_end && !wqm.u_issue.interlock && !wqm.u_issue.init_active)
        fail("an operation waited without a reason");
      if (!wqm.p2_op.valid && !wqm.p3_op.valid && !wqm.u_issue.issue && !wqm.u_issue.moving) begin
        n_quiet++;
        for (int c = 0; c < CTX; c++)
          if (int'(wqm.u_context.state[c]) != x_state[c])
            fail($sformatf("context %0d in state %0d, expected %0d", c, wqm.u_context.state[c], x_state[c]));
        for (int k = 0; k < NC; k++)
          if (wqm.u_class.nonempty[k] != (c_list[k].size() != 0))
            fail($sformatf("class %0d non-empty %0d, expected %0d", k, wqm.u_class.nonempty[k], c_list[k].size() != 0));
          else if (c_list[k].size() != 0 && (int'(wqm.u_class.head[k]) != c_list[k][0] || int'(wqm.u_class.tail[k]) != c_list[k][$]))
            fail($sformatf("class %0d head %0d tail %0d, expected %p", k, wqm.u_class.head[k], wqm.u_class.tail[k], c_list[k]));
        if (int'(wqm.u_entry.free_count) != free_total())
          fail($sformatf("free count %0d, expected %0d", wqm.u_entry.free_count, free_total()));
      end
      if (wqm.u_issue.add_take[0])
        check_take(0);
      if (wqm.u_issue.add_take[1])
        check_take(1);
      if (wqm.u_issue.get_take)
        check_take(2);
      if (wqm.u_issue.switch_take)
        check_take(3);
      if (wqm.aw_valid && wqm.aw_ready)
        transfer_q.push_back('{0, wqm.aw_data[127:109] != 0 || wqm.aw_data[97:96] == 3, cycle});
      if (wqm.pi_valid && wqm.pi_ready)
        transfer_q.push_back('{1, wqm.pi_data[127:109] != 0 || wqm.pi_data[97:96] == 3, cycle});
      if (wqm.gw_req_valid && wqm.gw_req_ready) begin
        transfer_q.push_back('{2, 1'b0, cycle});
        gw_born.push_back(cycle);
      end
      if (wqm.ts_req_valid && wqm.ts_req_ready) begin
        transfer_q.push_back('{3, 1'b0, cycle});
        if (wqm.ts_req_ctx < CTX) begin
          ts_born[wqm.ts_req_ctx] = cycle;
          ts_kind[wqm.ts_req_ctx] = int'(wqm.ts_req_op);
        end
      end
      if (wqm.gw_rsp_valid && gw_born.size() != 0) begin
        longint born;
        born = gw_born.pop_front();
        if (cycle - born > get_latency_max) get_latency_max = int'(cycle - born);
        if (cycle - born < get_latency_min) get_latency_min = int'(cycle - born);
      end
      for (int lane = 0; lane < 2; lane++)
        if (wqm.ts_gnt_valid[lane]) begin
          int gc;
          gc = int'(wqm.ts_gnt_ctx[lane*6 +: 6]);
          if (ts_kind[gc] != 0 && cycle - ts_born[gc] > return_latency_max)
            return_latency_max = int'(cycle - ts_born[gc]);
          if (ts_kind[gc] == 0 && cycle - ts_born[gc] < switch_latency_min)
            switch_latency_min = int'(cycle - ts_born[gc]);
        end
      if (wqm.u_issue.issue && wqm.u_issue.issue_op.kind != OP_MOVE) begin
        issued = wqm.u_issue.issue_op;
        issued_desc = wqm.u_issue.add_desc[wqm.u_issue.port_select[0]];
        issued_tag = wqm.u_issue.switch_port_tag;
        n_ops++;
        if (trace && cycle >= trace_from)
          $display("%0d issue kind %0d ctx %0d entry %0d group %0d cls %0d work %0d acc %0d leave %0d/%0d enter %0d/%0d",
                   cycle, issued.kind, issued.ctx, issued.entry, issued.group, issued.cls, issued.work, issued.accepted,
                   issued.leave, issued.leave_flow, issued.enter, issued.enter_flow);
        if (trace && cycle >= trace_from && issued.kind == OP_ADD)
          $display("%0d model add desc %h", cycle, issued_desc);
        apply(issued, issued_desc, issued_tag);
        foreach (grants_now[i])
          gnt_q.push_back('{grants_now[i], cycle + 2});
      end
      if (wqm.gw_rsp_valid) begin
        rsp_s r;
        if (rsp_q.size() == 0)
          fail("unexpected get-work response");
        else begin
          r = rsp_q.pop_front();
          if (r.ctx != wqm.gw_rsp_ctx || r.status != wqm.gw_rsp_status || r.data != wqm.gw_rsp_data)
            fail($sformatf("response ctx %0d status %0d data %h, expected ctx %0d status %0d data %h",
                           wqm.gw_rsp_ctx, wqm.gw_rsp_status, wqm.gw_rsp_data, r.ctx, r.status, r.data));
          if (wqm.gw_rsp_status == 0)
            n_work++;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (wqm.ts_gnt_valid[lane]) begin
          int gc;
          int found;
          gc = int'(wqm.ts_gnt_ctx[lane*6 +: 6]);
          found = -1;
          foreach (gnt_q[i])
            if (found < 0 && gnt_q[i].ctx == gc)
              found = i;
          if (found < 0)
            fail($sformatf("unexpected grant to context %0d", gc));
          else begin
            if (gnt_q[found].cycle != cycle)
              fail($sformatf("grant to %0d in cycle %0d, expected %0d", gc, cycle, gnt_q[found].cycle));
            gnt_q.delete(found);
            n_grants++;
          end
        end
      end
      if (wqm.ts_gnt_valid[1] && !wqm.ts_gnt_valid[0])
        fail("grant on lane 1 alone");
      foreach (gnt_q[i])
        if (gnt_q[i].cycle < cycle)
          fail($sformatf("grant to %0d missing", gnt_q[i].ctx));
    end
  end

  // masks change in the model when the context table takes them
  always @(posedge wqm.clk)
    if (wqm.mask_write)
      x_mask[wqm.mask_context] <= wqm.mask_data;

  initial begin
    for (int i = 0; i < 1024; i++)
      e_state[i] = E_FREE;
    for (int g = 0; g < 2048; g++)
      g_class[g] = 0;
    for (int c = 0; c < CTX; c++) begin
      x_state[c] = C_IDLE;
      x_mask[c] = '1;
    end
    rr = NC - 1;
    if ($value$plusargs("check_trace=%d", trace_from))
      trace = 1;
  end

  // a core reset returns the model to its reset state
  always @(posedge wqm.clk)
    if (wqm.core_reset === 1'b1) begin
      for (int i = 0; i < 1024; i++)
        e_state[i] = E_FREE;
      for (int g = 0; g < 2048; g++) begin
        g_class[g] = 0;
        g_list[g].delete();
      end
      for (int f = 0; f < 1024; f++)
        f_list[f].delete();
      for (int k = 0; k < 64; k++)
        c_list[k].delete();
      for (int c = 0; c < CTX; c++) begin
        x_state[c] = C_IDLE;
        x_mask[c] = '1;
      end
      rr = NC - 1;
      done_q.delete();
      rsp_q.delete();
      gnt_q.delete();
      transfer_q.delete();
      gw_born.delete();
    end

  final
    $display("CHECK %s: ops %0d completions %0d work %0d grants %0d conflicts %0d quiet %0d moves %0d steps %0d move stalls %0d errors %0d",
             (errors == 0) ? "PASS" : "FAIL", n_ops, n_completions, n_work, n_grants, n_conflicts, n_quiet, n_moves, n_steps, n_move_stalls, errors);

endmodule
