package wqm_tb_model_pkg;
  import wqm_tb_pkg::*;

  localparam int GET_BOUND = 6;
  localparam int GRANT_BOUND = 5;

  // a get-work response leaves this many cycles after its issue, and a grant of the issuing operation this many
  localparam int GET_LATENCY = 4;
  localparam int GRANT_LATENCY = 3;

  // A completion issues at the latest in the twelfth cycle after it reached the head of the completion
  // queue when a register operation takes the lane's turn in between, and the next one reaches the head in
  // the cycle after, so each completion queued ahead lets thirteen more port operations pass. Cycles of
  // rules 1 and 2 issue no port operation, so the bound holds in port operations.
  localparam int HEAD_CYCLES = 12;
  localparam int QUEUE_CYCLES = HEAD_CYCLES + 1;

  // Cycles after a completion that can owe a grant was last open during which grants may still come out
  // of the grant backlog: 24 of backlog, the grant latency, and the wait of the port operation before which
  // the completion was placed.
  localparam int BACKLOG_SLACK = 64;

  // cycles beyond its window in port operations after which a completion that no port operation settled is
  // applied, for the wait of its cause at issue and cycles of rules 1 and 2
  localparam int LATE_SLACK = 48;

  // rows that every outcome agrees on
  class tb_base;
    entry_t ent[int];
    group_t grp[GROUPS];
    flow_t flw[FLOWS];
    bit [63:0] pointer[int];

    function new();
      for (int g = 0; g < GROUPS; g++)
        grp[g] = '{head: NONE, tail: NONE, count: 0, cls: 0, rnext: NONE, rlist: NONE};
      for (int f = 0; f < FLOWS; f++)
        flw[f] = '{head: NONE, tail: NONE};
    endfunction
  endclass

  // rows of each table that one outcome can hold in its own slots
  localparam int ENTRY_SLOTS = 32;
  localparam int GROUP_SLOTS = 8;
  localparam int FLOW_SLOTS = 8;

  // one outcome: the shared rows, the rows it changed, and its own small state
  class tb_model;
    tb_base base;

    // The rows that this outcome changed are held in slots inside the object, which a copy takes as one
    // block, and only rows beyond the slots in associative arrays. Outcomes are copied hundreds of times
    // per cycle where completions float, and copying trees of rows took a third of the run time.
    int ent_n;
    int ent_key[ENTRY_SLOTS];
    entry_t ent_row[ENTRY_SLOTS];
    entry_t ent_more[int];
    int grp_n;
    int grp_key[GROUP_SLOTS];
    group_t grp_row[GROUP_SLOTS];
    group_t grp_more[int];
    int flw_n;
    int flw_key[FLOW_SLOTS];
    flow_t flw_row[FLOW_SLOTS];
    flow_t flw_more[int];
    bit [63:0] delta;

    context_t ctx[CONTEXTS];
    bit [63:0] mask[CONTEXTS];
    int rhead[MAX_CLASSES];
    int rtail[MAX_CLASSES];
    int rr;
    int num_classes;
    int live;
    int count[COUNT_SIZE];
    int completions_high;
    float_t pend[$];
    float_t regop;
    bit reg_pending;
    port_op_t blocked[$];
    grant_t owed[CONTEXTS];
    grant_t later[CONTEXTS];
    response_t rsp[$];
    int granter;
    // heads reached inside one operation, which finish() empties before the next
    static int reached[$];
    int bounded_seen;
    int seen_op;
    int now;
    int ops;
    int slot;
    int lo_now;
    placed_t placed[$];
    bit in_port_op;
    bit last_pop;
    int risk_at;
    string why;

    function new(tb_base shared, int classes);
      base = shared;
      num_classes = classes;
      delta = 0;
      rr = classes - 1;
      live = 0;
      reg_pending = 0;
      granter = NONE;
      now = 0;
      ops = 0;
      slot = 0;
      lo_now = 0;
      in_port_op = 0;
      last_pop = 0;
      risk_at = -BACKLOG_SLACK - 1;
      bounded_seen = 0;
      why = "";
      regop = '{kind: NONE, a: NONE, b: NONE, v: 0, born: 0, born_op: 0, window: 0, late: 0, first: 0, hold: 1, lo: 0};
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx[c] = '{st: CTX_IDLE, wid: NONE, tag: 0, typ: 0};
        mask[c] = class_bits();
        owed[c] = '{valid: 0, since: 0, bound: 0, partner: NONE, op: NONE};
        later[c] = owed[c];
      end
      for (int k = 0; k < MAX_CLASSES; k++) begin
        rhead[k] = NONE;
        rtail[k] = NONE;
      end
      for (int i = 0; i < COUNT_SIZE; i++)
        count[i] = 0;
      completions_high = 0;
    endfunction

    // outcomes that differ only in how many completions issued are merged, keeping the range
    function void completed();
      count[COUNT_COMPLETIONS]++;
      completions_high++;
    endfunction

    function tb_model copy();
      tb_model m;
      m = new this;
      return m;
    endfunction

    function bit [63:0] class_bits();
      return (num_classes >= 64) ? '1 : ((64'd1 << num_classes) - 1);
    endfunction

    // MASK is word 0 (classes 31:0) and MASK_HIGH word 1 (classes 63:32), and a write of one word
    // keeps the classes of the other
    function bit [63:0] mask_merge(int c, int word, bit [63:0] v);
      bit [63:0] field;
      field = 64'hffff_ffff << (32 * word);
      return (mask[c] & ~field) | ((v << (32 * word)) & field);
    endfunction

    // row access

    function int ent_slot(int w);
      for (int i = 0; i < ent_n; i++)
        if (ent_key[i] == w)
          return i;
      return NONE;
    endfunction

    function bit ent_held(int w);
      return ent_slot(w) != NONE || (ent_more.size() > 0 && ent_more.exists(w));
    endfunction

    function entry_t ge(int w);
      entry_t e;
      int i;
      i = ent_slot(w);
      if (i != NONE)
        return ent_row[i];
      if (ent_more.size() > 0 && ent_more.exists(w))
        return ent_more[w];
      if (base.ent.exists(w))
        return base.ent[w];
      e = '{st: ENTRY_FREE, grp: NONE, tag: 0, typ: NONE, flow: NONE, ctx: NONE, gnext: NONE, fnext: NONE};
      return e;
    endfunction

    function void ent_drop(int w);
      int i;
      i = ent_slot(w);
      if (i == NONE)
        ent_more.delete(w);
      else begin
        ent_n--;
        ent_key[i] = ent_key[ent_n];
        ent_row[i] = ent_row[ent_n];
      end
    endfunction

    // the rows this outcome changed, in no particular order
    function void ent_keys(ref int keys[$]);
      keys.delete();
      for (int i = 0; i < ent_n; i++)
        keys.push_back(ent_key[i]);
      foreach (ent_more[w])
        keys.push_back(w);
    endfunction

    function bit [63:0] he(int w, entry_t e);
      bit [63:0] h;
      if (e.st == ENTRY_FREE)
        return 0;
      h = fold(64'h11, 64'(w));
      h = fold(h, 64'(e.st));
      h = fold(h, 64'(e.grp));
      h = fold(h, 64'(e.tag));
      h = fold(h, 64'(e.typ));
      h = fold(h, 64'(e.flow));
      h = fold(h, 64'(e.ctx));
      h = fold(h, 64'(e.gnext));
      return fold(h, 64'(e.fnext));
    endfunction

    function void se(int w, entry_t e);
      int i;
      delta ^= he(w, ge(w)) ^ he(w, e);
      i = ent_slot(w);
      if (i != NONE)
        ent_row[i] = e;
      else if (ent_more.size() > 0 && ent_more.exists(w))
        ent_more[w] = e;
      else if (ent_n < ENTRY_SLOTS) begin
        ent_key[ent_n] = w;
        ent_row[ent_n] = e;
        ent_n++;
      end else
        ent_more[w] = e;
    endfunction

    function int grp_slot(int g);
      for (int i = 0; i < grp_n; i++)
        if (grp_key[i] == g)
          return i;
      return NONE;
    endfunction

    function bit grp_held(int g);
      return grp_slot(g) != NONE || (grp_more.size() > 0 && grp_more.exists(g));
    endfunction

    function group_t gg(int g);
      int i;
      i = grp_slot(g);
      if (i != NONE)
        return grp_row[i];
      if (grp_more.size() > 0 && grp_more.exists(g))
        return grp_more[g];
      return base.grp[g];
    endfunction

    function void grp_drop(int g);
      int i;
      i = grp_slot(g);
      if (i == NONE)
        grp_more.delete(g);
      else begin
        grp_n--;
        grp_key[i] = grp_key[grp_n];
        grp_row[i] = grp_row[grp_n];
      end
    endfunction

    function void grp_keys(ref int keys[$]);
      keys.delete();
      for (int i = 0; i < grp_n; i++)
        keys.push_back(grp_key[i]);
      foreach (grp_more[g])
        keys.push_back(g);
    endfunction

    function bit [63:0] hg(int g, group_t r);
      bit [63:0] h;
      h = fold(64'h22, 64'(g));
      h = fold(h, 64'(r.head));
      h = fold(h, 64'(r.tail));
      h = fold(h, 64'(r.count));
      h = fold(h, 64'(r.cls));
      h = fold(h, 64'(r.rnext));
      return fold(h, 64'(r.rlist));
    endfunction

    function void sg(int g, group_t r);
      int i;
      delta ^= hg(g, gg(g)) ^ hg(g, r);
      i = grp_slot(g);
      if (i != NONE)
        grp_row[i] = r;
      else if (grp_more.size() > 0 && grp_more.exists(g))
        grp_more[g] = r;
      else if (grp_n < GROUP_SLOTS) begin
        grp_key[grp_n] = g;
        grp_row[grp_n] = r;
        grp_n++;
      end else
        grp_more[g] = r;
    endfunction

    function int flw_slot(int f);
      for (int i = 0; i < flw_n; i++)
        if (flw_key[i] == f)
          return i;
      return NONE;
    endfunction

    function bit flw_held(int f);
      return flw_slot(f) != NONE || (flw_more.size() > 0 && flw_more.exists(f));
    endfunction

    function flow_t gf(int f);
      int i;
      i = flw_slot(f);
      if (i != NONE)
        return flw_row[i];
      if (flw_more.size() > 0 && flw_more.exists(f))
        return flw_more[f];
      return base.flw[f];
    endfunction

    function void flw_drop(int f);
      int i;
      i = flw_slot(f);
      if (i == NONE)
        flw_more.delete(f);
      else begin
        flw_n--;
        flw_key[i] = flw_key[flw_n];
        flw_row[i] = flw_row[flw_n];
      end
    endfunction

    function void flw_keys(ref int keys[$]);
      keys.delete();
      for (int i = 0; i < flw_n; i++)
        keys.push_back(flw_key[i]);
      foreach (flw_more[f])
        keys.push_back(f);
    endfunction

    function bit [63:0] hf(int f, flow_t r);
      bit [63:0] h;
      h = fold(64'h33, 64'(f));
      h = fold(h, 64'(r.head));
      return fold(h, 64'(r.tail));
    endfunction

    function void sf(int f, flow_t r);
      int i;
      delta ^= hf(f, gf(f)) ^ hf(f, r);
      i = flw_slot(f);
      if (i != NONE)
        flw_row[i] = r;
      else if (flw_more.size() > 0 && flw_more.exists(f))
        flw_more[f] = r;
      else if (flw_n < FLOW_SLOTS) begin
        flw_key[flw_n] = f;
        flw_row[flw_n] = r;
        flw_n++;
      end else
        flw_more[f] = r;
    endfunction

    function void commit();
      int keys[$];
      entry_t e;
      ent_keys(keys);
      foreach (keys[n]) begin
        e = ge(keys[n]);
        if (e.st == ENTRY_FREE)
          base.ent.delete(keys[n]);
        else
          base.ent[keys[n]] = e;
      end
      grp_keys(keys);
      foreach (keys[n])
        base.grp[keys[n]] = gg(keys[n]);
      flw_keys(keys);
      foreach (keys[n])
        base.flw[keys[n]] = gf(keys[n]);
      ent_n = 0;
      ent_more.delete();
      grp_n = 0;
      grp_more.delete();
      flw_n = 0;
      flw_more.delete();
      delta = 0;
    endfunction

    function bit [63:0] digest();
      bit [63:0] h;
      bit [63:0] row;
      h = delta;
      // The words of each context are first combined by a cheaper step, since the digest is taken of
      // every outcome after every port operation. The step is a bijection of each word, so two contexts
      // that differ in one word never combine to the same value.
      for (int c = 0; c < CONTEXTS; c++) begin
        row = {32'(ctx[c].st), 32'(ctx[c].wid)};
        row = (row ^ {ctx[c].tag, 32'(ctx[c].typ)}) * 64'h9e3779b97f4a7c15;
        row = (row ^ mask[c]) * 64'h9e3779b97f4a7c15;
        row = (row ^ {31'd0, owed[c].valid, 32'(owed[c].bound ? owed[c].since : 0)}) * 64'h9e3779b97f4a7c15;
        row = (row ^ {31'd0, owed[c].bound, 32'(owed[c].partner)}) * 64'h9e3779b97f4a7c15;
        row = (row ^ {30'd0, later[c].valid, later[c].bound, 32'(later[c].partner)}) * 64'h9e3779b97f4a7c15;
        h = fold(h, row);
      end
      for (int k = 0; k < num_classes; k++)
        h = fold(h, {32'(rhead[k]), 32'(rtail[k])});
      h = fold(h, {32'(rr), 32'(live)});
      for (int i = 0; i < COUNT_SIZE; i++)
        if (i != COUNT_COMPLETIONS && i != COUNT_REGISTER)
          h = fold(h, 64'(count[i]));
      foreach (pend[i]) begin
        h = fold(h, {32'(pend[i].kind), 32'(pend[i].a)});
        h = fold(h, 64'(pend[i].b));
      end
      h = fold(h, {31'd0, reg_pending, 32'(regop.kind)});
      foreach (blocked[i])
        h = fold(h, 64'(blocked[i].wid));
      foreach (rsp[i]) begin
        h = fold(h, {32'(rsp[i].ctx), 32'(rsp[i].status)});
        h = fold(h, {32'(rsp[i].wid), 32'(rsp[i].since)});
      end
      return h;
    endfunction

    // ready lists and groups

    function void ready_append(int k, int g);
      group_t r;
      group_t t;
      r = gg(g);
      r.rlist = k;
      r.rnext = NONE;
      sg(g, r);
      if (rtail[k] != NONE) begin
        t = gg(rtail[k]);
        t.rnext = g;
        sg(rtail[k], t);
      end else
        rhead[k] = g;
      rtail[k] = g;
    endfunction

    function void ready_pop(int k);
      group_t r;
      int g;
      g = rhead[k];
      r = gg(g);
      rhead[k] = r.rnext;
      if (rhead[k] == NONE)
        rtail[k] = NONE;
      r.rnext = NONE;
      r.rlist = NONE;
      sg(g, r);
    endfunction

    function void group_append(int g, int w);
      group_t r;
      entry_t e;
      entry_t t;
      e = ge(w);
      e.grp = g;
      e.gnext = NONE;
      e.st = ENTRY_QUEUED;
      e.ctx = NONE;
      se(w, e);
      r = gg(g);
      if (r.tail != NONE) begin
        t = ge(r.tail);
        t.gnext = w;
        se(r.tail, t);
      end else
        r.head = w;
      r.tail = w;
      r.count++;
      sg(g, r);
      if (r.rlist == NONE)
        ready_append(r.cls, g);
    endfunction

    // flows

    function void flow_append(int f, int w);
      flow_t r;
      entry_t t;
      entry_t e;
      r = gf(f);
      if (r.tail != NONE) begin
        t = ge(r.tail);
        t.fnext = w;
        se(r.tail, t);
      end else
        r.head = w;
      r.tail = w;
      sf(f, r);
      e = ge(w);
      e.fnext = NONE;
      se(w, e);
    endfunction

    function int flow_pop(int f);
      flow_t r;
      entry_t e;
      int w;
      r = gf(f);
      w = r.head;
      if (w == NONE) begin
        why = $sformatf("model: flow %0d is empty where its head should leave", f);
        return NONE;
      end
      e = ge(w);
      r.head = e.fnext;
      if (r.head == NONE)
        r.tail = NONE;
      sf(f, r);
      e.fnext = NONE;
      se(w, e);
      return w;
    endfunction

    function void free_entry(int w);
      entry_t e;
      port_op_t o;
      e = ge(w);
      e.st = ENTRY_FREE;
      se(w, e);
      live--;
      if (blocked.size() > 0) begin
        o = blocked.pop_front();
        do_add(o);
      end
    endfunction

    // One port operation issues in the cycle after a completion's cause, and each completion queued ahead of
    // it, and the completion itself, can wait at the head while QUEUE_CYCLES more pass. Near a full store
    // four more can pass, because later requests pass a waiting add-work and each add-work port holds two.
    function void push_float(int kind, int a, int b);
      int window;
      window = 1 + QUEUE_CYCLES * (1 + pend.size());
      if (blocked.size() > 0 || live + window + 4 >= ENTRIES)
        window += 4;
      pend.push_back('{kind: kind, a: a, b: b, v: 0, born: now, born_op: ops, window: window,
                       late: now + window + LATE_SLACK, first: in_port_op ? ops + 1 : slot, hold: 1, lo: lo_now});
    endfunction

    // A completion issues at the earliest in the second cycle after its cause, so it can follow the first
    // two port operations after it whatever happens. It follows a later one only if something held it in
    // the cycle of the port operation before: a completion ahead of it, a bank that the port lane's
    // candidate read (rule 5), a pop in P2 in its links bank (rule 4), its own pre-read (rule 3) or the
    // register operation's turn. A get-work issued in the cycle after a join completion does not see the
    // group that the completion adds, so a join completion can also follow a get-work.
    function bit may_stay(float_t p, port_op_t o);
      return ops <= p.first + 1 || p.hold || (p.kind == FLOAT_QUEUE && o.kind == PORT_GET);
    endfunction

    // flow banks, group banks and whether links are read, of a port operation at issue; refused and
    // discarded requests read nothing
    function void port_reads(port_op_t o, ref bit [3:0] flows, ref bit [7:0] groups, ref bit links);
      entry_t e;
      int c;
      flows = 0;
      groups = 0;
      links = 0;
      if (o.kind == PORT_ADD) begin
        if (o.typ == 3)
          return;
        groups[o.grp % 8] = 1;
        if (o.typ != UNTAGGED)
          flows[flow_of(o.tag) % 4] = 1;
        return;
      end
      c = o.ctx;
      if (c >= CONTEXTS)
        return;
      if (o.kind == PORT_GET) begin
        if (ctx[c].st != CTX_IDLE)
          return;
        for (int i = 1; i <= num_classes; i++) begin
          int k;
          k = (rr + i) % num_classes;
          if (mask[c][k] && rhead[k] != NONE) begin
            groups[rhead[k] % 8] = 1;
            return;
          end
        end
        return;
      end
      if (ctx[c].st != CTX_HOLD || o.op == 3 || (o.op == OP_SWITCH && o.typ == 3))
        return;
      e = ge(ctx[c].wid);
      if (o.op == OP_DESCHEDULE) begin
        groups[o.grp % 8] = 1;
        return;
      end
      if (e.typ != UNTAGGED) begin
        flows[e.flow % 4] = 1;
        links = 1;
      end
      if (o.op == OP_SWITCH) begin
        links = 1;
        if (o.typ != UNTAGGED)
          flows[flow_of(o.tag) % 4] = 1;
      end
    endfunction

    // whether a floating operation that has not issued can be held in the cycle in which port operation o
    // issues
    function bit may_hold(float_t p, port_op_t o);
      bit [3:0] flows;
      bit [7:0] groups;
      bit links;
      entry_t e;
      int old;
      int fresh;
      if (reg_pending)
        return 1;
      if (p.kind == FLOAT_QUEUE) begin
        port_reads(o, flows, groups, links);
        return groups[ge(p.a).grp % 8];
      end
      if (p.kind != FLOAT_LEAVE && p.kind != FLOAT_SWITCH)
        return 1;
      if (last_pop)
        return 1;

      // At most two of the open completions are still being made in P2, so with seven or more the queue
      // holds five and its head has precedence over the port lane's reads. Only its own pre-read can then
      // hold a switch completion.
      if (pend.size() >= 7)
        return p.kind == FLOAT_SWITCH && rule_three(p);
      port_reads(o, flows, groups, links);
      if (links)
        return 1;
      if (p.kind == FLOAT_LEAVE)
        return flows[p.a % 4];
      e = ge(ctx[p.a].wid);
      old = e.flow;
      if (old != NONE && flows[old % 4])
        return 1;
      if (ctx[p.a].typ == UNTAGGED)
        return 0;
      fresh = flow_of(ctx[p.a].tag);
      return flows[fresh % 4] || rule_three(p);
    endfunction

    // a switch completion that leaves and enters two flows of one bank reads the new row in a cycle of its own
    function bit rule_three(float_t p);
      int old;
      int fresh;
      if (ctx[p.a].typ == UNTAGGED)
        return 0;
      old = ge(ctx[p.a].wid).flow;
      fresh = flow_of(ctx[p.a].tag);
      return old != NONE && old != fresh && old % 4 == fresh % 4;
    endfunction

    // before port operation o is applied with every floating operation still open
    function void note_holds(port_op_t o);
      foreach (pend[i])
        pend[i].hold = i > 0 || may_hold(pend[i], o);
    endfunction

    // whether applying a floating operation can owe a grant, which may then wait in the grant backlog
    function bit owes_grant(float_t p);
      int w;
      entry_t e;
      if (p.kind == FLOAT_SWITCH)
        return 1;
      if (p.kind != FLOAT_LEAVE)
        return 0;
      w = gf(p.a).head;
      if (w == NONE || ge(w).fnext == NONE)
        return 0;
      e = ge(ge(w).fnext);
      return e.st == ENTRY_HELD && ctx[e.ctx].wid == ge(w).fnext && ctx[e.ctx].st == CTX_HEAD;
    endfunction

    function bit grant_risk();
      foreach (pend[i])
        if (owes_grant(pend[i]))
          return 1;
      return 0;
    endfunction

    // a context that sends its next request before the grant of the previous one can be owed two
    function void owe(int c, int since, bit bound, bit own);
      grant_t g;
      g = '{valid: 1, since: since, bound: bound, partner: NONE, op: (own && in_port_op) ? ops : NONE};
      if (owed[c].valid && later[c].valid)
        why = $sformatf("model: context %0d would be owed three grants", c);
      else if (owed[c].valid)
        later[c] = g;
      else
        owed[c] = g;
      if (own)
        granter = c;
    endfunction

    // what the new head of a flow was waiting for
    function void successor(int f);
      flow_t r;
      entry_t e;
      int c;
      r = gf(f);
      if (r.head == NONE)
        return;
      e = ge(r.head);
      if (e.st == ENTRY_PARKED)
        push_float(FLOAT_QUEUE, r.head, 0);
      else if (e.st == ENTRY_RELEASED)
        push_float(FLOAT_LEAVE, f, 0);
      else if (e.st == ENTRY_HELD) begin
        c = e.ctx;
        if (ctx[c].st == CTX_LEAVE && ctx[c].wid == r.head)
          push_float(FLOAT_SWITCH, c, 0);
        else if (ctx[c].st == CTX_HEAD && ctx[c].wid == r.head) begin
          ctx[c].st = CTX_HOLD;
          owe(c, now, 0, 0);
          reached.push_back(c);
        end
      end
    endfunction

    // a grant that a head reached leaves with the causing operation's own grant
    function void finish();
      foreach (reached[i]) begin
        if (granter != NONE && granter != reached[i]) begin
          if (later[reached[i]].valid)
            later[reached[i]].partner = granter;
          else
            owed[reached[i]].partner = granter;
          if (later[granter].valid)
            later[granter].partner = reached[i];
          else
            owed[granter].partner = reached[i];
        end
      end
      reached.delete();
      granter = NONE;
    endfunction

    function void continue_switch(int c, int since, bit bound);
      entry_t e;
      int w;
      bit empty;
      w = ctx[c].wid;
      e = ge(w);
      e.tag = ctx[c].tag;
      e.typ = ctx[c].typ;
      e.flow = NONE;
      e.fnext = NONE;
      e.st = ENTRY_HELD;
      e.ctx = c;
      empty = 1;
      if (e.typ != UNTAGGED) begin
        e.flow = flow_of(e.tag);
        empty = gf(e.flow).head == NONE;
      end
      se(w, e);
      if (e.typ != UNTAGGED)
        flow_append(e.flow, w);
      if (e.typ == ATOMIC && !empty)
        ctx[c].st = CTX_HEAD;
      else begin
        ctx[c].st = CTX_HOLD;
        owe(c, since, bound, 1);
      end
    endfunction

    // port operations

    function void do_add(port_op_t o);
      entry_t e;
      flow_t r;
      if (o.typ == 3) begin
        count[COUNT_REFUSED]++;
        return;
      end
      if (live >= ENTRIES) begin
        blocked.push_back(o);
        return;
      end
      live++;
      count[COUNT_ADDS]++;
      e = '{st: ENTRY_QUEUED, grp: o.grp, tag: o.tag, typ: o.typ, flow: NONE, ctx: NONE, gnext: NONE, fnext: NONE};
      if (o.typ != UNTAGGED) begin
        e.flow = flow_of(o.tag);
        r = gf(e.flow);
        if (o.typ == ATOMIC && r.head != NONE)
          e.st = ENTRY_PARKED;
        se(o.wid, e);
        flow_append(e.flow, o.wid);
      end else
        se(o.wid, e);
      if (e.st == ENTRY_QUEUED)
        group_append(o.grp, o.wid);
    endfunction

    function bit [127:0] desc_of(int w);
      entry_t e;
      e = ge(w);
      return descriptor(base.pointer[w], e.tag, e.typ, e.grp);
    endfunction

    function void do_get(port_op_t o);
      int c;
      int k;
      int g;
      int w;
      group_t r;
      entry_t e;
      c = o.ctx;
      if (c >= CONTEXTS || ctx[c].st != CTX_IDLE) begin
        count[COUNT_REFUSED]++;
        rsp.push_back('{ctx: c, status: STATUS_REFUSED, wid: NONE, desc: '0, since: o.since, bound: o.bound, op: ops});
        return;
      end
      k = NONE;
      for (int i = 1; i <= num_classes; i++) begin
        int cls;
        cls = (rr + i) % num_classes;
        if (mask[c][cls] && rhead[cls] != NONE) begin
          k = cls;
          break;
        end
      end
      if (k == NONE) begin
        count[COUNT_EMPTY]++;
        rsp.push_back('{ctx: c, status: STATUS_EMPTY, wid: NONE, desc: '0, since: o.since, bound: o.bound, op: ops});
        return;
      end

      // a class write moves a group that holds work at once, so every listed group is of its list's class
      g = rhead[k];
      r = gg(g);
      if (r.cls != k) begin
        why = $sformatf("model: group %0d of class %0d is on the ready list of class %0d", g, r.cls, k);
        return;
      end

      w = r.head;
      e = ge(w);
      ready_pop(k);
      r = gg(g);
      r.head = e.gnext;
      if (r.head == NONE)
        r.tail = NONE;
      r.count--;
      sg(g, r);
      if (r.count > 0)
        ready_append(k, g);
      e = ge(w);
      e.gnext = NONE;
      e.st = ENTRY_HELD;
      e.ctx = c;
      se(w, e);
      ctx[c] = '{st: CTX_HOLD, wid: w, tag: 0, typ: 0};
      rr = k;
      count[COUNT_GETS]++;
      rsp.push_back('{ctx: c, status: STATUS_WORK, wid: w, desc: desc_of(w), since: o.since, bound: o.bound, op: ops});
    endfunction

    function void do_tag(port_op_t o);
      int c;
      int w;
      int old;
      entry_t e;
      c = o.ctx;
      if (c >= CONTEXTS || ctx[c].st != CTX_HOLD || o.op == 3 || (o.op == OP_SWITCH && o.typ == 3)) begin
        count[COUNT_REFUSED]++;
        return;
      end
      w = ctx[c].wid;
      e = ge(w);
      case (o.op)
        OP_DESCHEDULE: begin
          count[COUNT_DESCHEDULES]++;
          ctx[c] = '{st: CTX_IDLE, wid: NONE, tag: 0, typ: 0};
          group_append(o.grp, w);
          owe(c, o.since, o.bound, 1);
        end
        OP_RELEASE: begin
          count[COUNT_RELEASES]++;
          ctx[c] = '{st: CTX_IDLE, wid: NONE, tag: 0, typ: 0};
          owe(c, o.since, o.bound, 1);
          if (e.typ == UNTAGGED)
            free_entry(w);
          else if (gf(e.flow).head == w) begin
            void'(flow_pop(e.flow));
            successor(e.flow);
            free_entry(w);
          end else begin
            e.st = ENTRY_RELEASED;
            e.ctx = NONE;
            se(w, e);
          end
        end
        default: begin
          count[COUNT_SWITCHES]++;
          ctx[c].tag = o.tag;
          ctx[c].typ = o.typ;
          if (e.typ != UNTAGGED && gf(e.flow).head != w)
            ctx[c].st = CTX_LEAVE;
          else begin
            old = e.flow;
            if (e.typ != UNTAGGED) begin
              void'(flow_pop(old));
              successor(old);
            end
            continue_switch(c, o.since, o.bound);
          end
        end
      endcase
    endfunction

    function void apply_op(port_op_t o);
      int gets;
      in_port_op = 1;
      lo_now = ops + 1;
      count[COUNT_PORT]++;
      gets = count[COUNT_GETS];
      note_holds(o);
      case (o.kind)
        PORT_ADD: do_add(o);
        PORT_GET: do_get(o);
        default: do_tag(o);
      endcase
      last_pop = count[COUNT_GETS] != gets;
      finish();
      in_port_op = 0;
    endfunction

    // operations whose issue point is free

    // A class write of a group that holds work moves it before the write completes: the groups ahead
    // of it go to the tail of the old list in order, and it joins the tail of the new one. Returns the
    // group's place on the old list, counted from 1 at the head.
    function int move_group(int g, int k);
      int old;
      int h;
      int n;
      old = gg(g).rlist;
      if (old == NONE) begin
        why = $sformatf("model: group %0d holds work but is on no ready list", g);
        return 0;
      end
      n = 1;
      while (rhead[old] != g) begin
        h = rhead[old];
        if (h == NONE || n > GROUPS) begin
          why = $sformatf("model: group %0d is not on the ready list of class %0d", g, old);
          return 0;
        end
        ready_pop(old);
        ready_append(old, h);
        n++;
      end
      ready_pop(old);
      ready_append(k, g);
      return n;
    endfunction

    function void apply_float(float_t p);
      entry_t e;
      group_t r;
      int w;
      int f;
      int n;

      lo_now = p.lo;
      if (owes_grant(p))
        risk_at = now;
      case (p.kind)
        FLOAT_QUEUE: begin
          completed();
          e = ge(p.a);
          if (e.st != ENTRY_PARKED)
            why = $sformatf("model: entry of work %0d queued while not parked", p.a);
          group_append(e.grp, p.a);
        end
        FLOAT_LEAVE: begin
          completed();
          w = flow_pop(p.a);
          if (w != NONE) begin
            if (ge(w).st != ENTRY_RELEASED)
              why = $sformatf("model: work %0d leaves flow %0d while not released", w, p.a);
            successor(p.a);
            free_entry(w);
          end
        end
        FLOAT_SWITCH: begin
          completed();
          w = ctx[p.a].wid;
          f = ge(w).flow;
          void'(flow_pop(f));
          successor(f);
          continue_switch(p.a, now, 0);
        end
        FLOAT_CLASS: begin
          count[COUNT_REGISTER]++;
          if (p.b < num_classes) begin
            r = gg(p.a);
            if (r.count > 0 && r.cls != p.b) begin
              n = move_group(p.a, p.b);

              // The write issues in the completion lane. A stall, n move steps and the stall of the last
              // step in P2 then hold both lanes, so completions still queued wait that long too.
              placed.push_back('{lo: p.lo, hi: slot, slots: n + 2});
              foreach (pend[i]) begin
                pend[i].born += n + 2;
                pend[i].late += n + 2;
              end
            end
            r = gg(p.a);
            r.cls = p.b;
            sg(p.a, r);
          end
        end
        default: mask[p.a] = p.v & class_bits();
      endcase
      finish();
    endfunction

    function void apply_prefix(int n);
      float_t p;
      for (int i = 0; i < n && pend.size() > 0; i++) begin
        p = pend.pop_front();
        apply_float(p);
      end
    endfunction

    function void apply_reg();
      if (reg_pending) begin
        reg_pending = 0;
        apply_float(regop);
      end
    endfunction

    // rows that an operation touches, for deciding whether its order with a floating one matters

    function footprint_t float_footprint(float_t p);
      footprint_t fp;
      entry_t e;
      group_t r;
      int w;
      fp = no_footprint();
      case (p.kind)
        FLOAT_QUEUE: begin
          e = ge(p.a);
          r = gg(e.grp);
          fp.g[0] = e.grp;
          if (r.count == 0)
            fp.k[0] = r.cls;
          else if (r.count == 1)
            fp.k[0] = r.rlist;
        end
        FLOAT_LEAVE: begin
          fp.fh[0] = p.a;
          w = gf(p.a).head;
          if (w != NONE && ge(w).fnext != NONE)
            fp.c[0] = ge(ge(w).fnext).ctx;
        end
        FLOAT_SWITCH: begin
          fp.c[0] = p.a;
          w = ctx[p.a].wid;
          e = ge(w);
          fp.fh[0] = e.flow;
          if (ctx[p.a].typ != UNTAGGED) begin
            fp.ft[0] = flow_of(ctx[p.a].tag);
            fp.fh[1] = flow_of(ctx[p.a].tag);
          end
          if (e.fnext != NONE)
            fp.c[1] = ge(e.fnext).ctx;
        end
        FLOAT_CLASS: begin
          fp.g[0] = p.a;
          fp.lists = 1;
        end
        default: fp.c[0] = p.a;
      endcase
      return fp;
    endfunction

    function footprint_t op_footprint(port_op_t o);
      footprint_t fp;
      entry_t e;
      group_t r;
      int f;
      fp = no_footprint();
      if (o.kind == PORT_ADD) begin
        if (o.typ == 3)
          return fp;
        if (o.typ != UNTAGGED) begin
          f = flow_of(o.tag);
          fp.ft[0] = f;
          if (o.typ == ATOMIC) begin
            fp.fh[0] = f;
            if (gf(f).head != NONE)
              return fp;
          end
        end
        fp.g[0] = o.grp;
        r = gg(o.grp);
        if (r.count == 0)
          fp.k[0] = r.cls;
        return fp;
      end
      if (o.ctx >= CONTEXTS)
        return fp;
      fp.c[0] = o.ctx;
      if (o.kind == PORT_GET) begin
        fp.lists = 1;
        return fp;
      end
      if (ctx[o.ctx].wid != NONE) begin
        e = ge(ctx[o.ctx].wid);
        fp.fh[0] = e.flow;
      end
      if (o.op == OP_SWITCH && o.typ != UNTAGGED && o.typ != 3) begin
        fp.ft[1] = flow_of(o.tag);
        fp.fh[1] = flow_of(o.tag);
      end
      if (o.op == OP_DESCHEDULE) begin
        fp.g[0] = o.grp;
        r = gg(o.grp);
        if (r.count == 0)
          fp.k[0] = r.cls;
      end
      return fp;
    endfunction

    // whether the next entry of a flow would complete something once the head leaves
    function bit successor_acts(int f);
      int n;
      entry_t e;
      n = gf(f).head;
      if (n == NONE)
        return 0;
      n = ge(n).fnext;
      if (n == NONE)
        return 0;
      e = ge(n);
      if (e.st == ENTRY_PARKED || e.st == ENTRY_RELEASED)
        return 1;
      return e.st == ENTRY_HELD && ctx[e.ctx].wid == n && (ctx[e.ctx].st == CTX_LEAVE || ctx[e.ctx].st == CTX_HEAD);
    endfunction

    // a floating operation that starts others must be tried before every port operation,
    // since what it starts can take any place after it
    function bit productive(float_t p);
      if (p.kind == FLOAT_LEAVE)
        return successor_acts(p.a);
      if (p.kind == FLOAT_SWITCH)
        return successor_acts(ge(ctx[p.a].wid).flow);
      return 0;
    endfunction

    function string lists();
      string text;
      int g;
      int n;
      text = $sformatf("rr %0d;", rr);
      for (int k = 0; k < num_classes; k++) begin
        if (rhead[k] == NONE)
          continue;
        text = {text, $sformatf(" class %0d:", k)};
        g = rhead[k];
        n = 0;
        while (g != NONE && n < 40) begin
          text = {text, $sformatf(" %0d(%0d,c%0d,h%0d)", g, gg(g).count, gg(g).cls, gg(g).head)};
          g = gg(g).rnext;
          n++;
        end
      end
      return text;
    endfunction

    // observations

    function void take_response(int c, int status, bit [127:0] desc);
      int i;
      i = NONE;
      foreach (rsp[j]) begin
        if (rsp[j].ctx == c) begin
          i = j;
          break;
        end
      end
      if (i == NONE) begin
        why = $sformatf("get-work response to context %0d, which has no request outstanding", c);
        return;
      end
      if (rsp[i].status != status || rsp[i].desc != desc) begin
        why = $sformatf("get-work response to context %0d: status %0d descriptor %h, expected status %0d descriptor %h",
                        c, status, desc, rsp[i].status, rsp[i].desc);
        return;
      end
      if (rsp[i].bound)
        bounded_seen++;
      seen_op = rsp[i].op;
      rsp.delete(i);
    endfunction

    function void forget(int oldest);
      while (placed.size() > 0 && placed[0].hi < oldest)
        void'(placed.pop_front());
    endfunction

    // issue slots: between two port operations whose issue cycles are known, the port operations
    // taken between them and the floating operations placed there must fit the free cycles; each
    // floating operation can sit anywhere from its cause to where this outcome applied it
    function void check_slots(ref int issue_at[int], ref int known[$]);
      int room[$];
      bit done[$];
      int order[$];
      int first;
      int last;
      int left;
      first = known[0];
      last = known[known.size() - 1];
      for (int j = 1; j < known.size(); j++) begin
        room.push_back(issue_at[known[j]] - issue_at[known[j - 1]] - 1 - (known[j] - known[j - 1] - 1));
        if (room[j - 1] < 0) begin
          why = $sformatf("issue slots: %0d port operations taken between those issued in cycles %0d and %0d",
                          known[j] - known[j - 1] - 1, issue_at[known[j - 1]], issue_at[known[j]]);
          return;
        end
      end
      foreach (placed[i])
        done.push_back(placed[i].lo <= first || placed[i].hi > last);
      for (int j = 1; j < known.size(); j++) begin
        order.delete();
        foreach (placed[i])
          if (!done[i] && placed[i].lo <= known[j] && placed[i].hi > known[j - 1])
            order.push_back(i);
        order.sort() with (placed[item].hi);
        left = room[j - 1];
        foreach (order[k]) begin
          if (left >= placed[order[k]].slots) begin
            done[order[k]] = 1;
            left -= placed[order[k]].slots;
          end else if (placed[order[k]].hi <= known[j]) begin
            why = $sformatf("issue slots: no %s between port operations issued in cycles %0d and %0d",
                            placed[order[k]].slots == 1 ? "free cycle" :
                            $sformatf("%0d free cycles in a row", placed[order[k]].slots),
                            issue_at[known[j - 1]], issue_at[known[j]]);
            return;
          end
        end
      end
    endfunction

    function void take_grant(int c);
      while (!owed[c].valid && pend.size() > 0)
        apply_prefix(1);
      if (!owed[c].valid)
        why = $sformatf("grant to context %0d, which is owed none (discarded, waiting or never requested)", c);
      else if (owed[c].bound)
        bounded_seen++;
    endfunction

    function void check_bounds(int limit);
      foreach (rsp[i]) begin
        if (rsp[i].bound && now - rsp[i].since >= GET_BOUND)
          why = $sformatf("get-work of context %0d taken at cycle %0d has no response within %0d cycles",
                          rsp[i].ctx, rsp[i].since, GET_BOUND);
        else if (now - rsp[i].since >= limit)
          why = $sformatf("get-work of context %0d taken at cycle %0d has no response after %0d cycles",
                          rsp[i].ctx, rsp[i].since, limit);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (owed[c].valid && owed[c].bound && now - owed[c].since >= GRANT_BOUND)
          why = $sformatf("tag-switch request of context %0d taken at cycle %0d has no grant within %0d cycles",
                          c, owed[c].since, GRANT_BOUND);
        else if (owed[c].valid && now - owed[c].since >= limit)
          why = $sformatf("context %0d owed a grant since cycle %0d has none after %0d cycles",
                          c, owed[c].since, limit);
      end
    endfunction

    function bit outstanding();
      if (rsp.size() > 0 || pend.size() > 0 || reg_pending || blocked.size() > 0)
        return 1;
      for (int c = 0; c < CONTEXTS; c++)
        if (owed[c].valid || later[c].valid)
          return 1;
      return 0;
    endfunction
  endclass

  // every outcome that the specification allows for what has been seen so far
  class tb_board;
    tb_base base;
    tb_model cand[$];
    int now;
    int ops;
    int limit;
    int cap;
    int peak;
    int capped;
    int capped_at;
    int num_classes;
    bit failed;
    string failure;
    bit verbose;
    int issue_at[int];
    int known[$];
    int risk_until;

    function new(int classes);
      limit = 2000;
      cap = 4096;
      capped = 0;
      capped_at = NONE;
      ops = 0;
      reset(classes);
    endfunction

    function void reset(int classes);
      tb_model m;
      num_classes = classes;
      base = new;
      m = new(base, classes);
      cand.delete();
      cand.push_back(m);
      peak = 1;
      issue_at.delete();
      known.delete();
      ops = 0;
      risk_until = -1;
    endfunction

    // Grants owed by a completion and by the port operation beside it can pass the two grant lanes, and
    // those that wait in the backlog leave later than their operation's issue shows.
    function void note_risk();
      foreach (cand[i]) begin
        if (cand[i].grant_risk())
          cand[i].risk_at = now;
        if (cand[i].risk_at + BACKLOG_SLACK > risk_until)
          risk_until = cand[i].risk_at + BACKLOG_SLACK;
      end
    endfunction

    function bit backlog_clear();
      note_risk();
      return now > risk_until;
    endfunction

    // an output shows the issue cycle of port operation op
    function void learn(int op, int cycle);
      int at;
      if (op == NONE || issue_at.exists(op))
        return;
      issue_at[op] = cycle;
      at = known.size();
      while (at > 0 && known[at - 1] > op)
        at--;
      known.insert(at, op);
      if (at > 0 && issue_at[known[at - 1]] >= cycle)
        fail($sformatf("port operations issue out of transfer order: operation %0d in cycle %0d, the older %0d in cycle %0d",
                       op, cycle, known[at - 1], issue_at[known[at - 1]]));
      if (at + 1 < known.size() && issue_at[known[at + 1]] <= cycle)
        fail($sformatf("port operations issue out of transfer order: operation %0d in cycle %0d, the younger %0d in cycle %0d",
                       op, cycle, known[at + 1], issue_at[known[at + 1]]));
      while (known.size() > 64) begin
        issue_at.delete(known[0]);
        known.pop_front();
      end
    endfunction

    // not while the store is nearly full, since a waiting add-work lets later requests pass it
    function void check_slots();
      if (cand[0].live >= ENTRIES - 8 || cand[0].blocked.size() > 0) begin
        issue_at.delete();
        known.delete();
        return;
      end
      foreach (cand[i])
        if (cand[i].why == "")
          cand[i].check_slots(issue_at, known);
      sweep();
    endfunction

    function void fail(string reason);
      if (!failed) begin
        failed = 1;
        failure = reason;
      end
    endfunction

    function void sweep();
      string first;
      int kept;
      first = "";
      kept = 0;
      foreach (cand[i]) begin
        if (cand[i].why == "") begin
          if (kept != i)
            cand[kept] = cand[i];
          kept++;
        end else if (first == "")
          first = cand[i].why;
      end
      if (kept == cand.size())
        return;
      if (kept == 0) begin
        if (verbose)
          foreach (cand[i])
            $display("  dropped outcome %0d: %s; %s", i, cand[i].why, lists(i));
        fail(capped > 0 ? $sformatf("%s (the outcome set was last cut at cycle %0d)", first, capped_at) : first);
        return;
      end
      while (cand.size() > kept)
        void'(cand.pop_back());
    endfunction

    // outcomes are compacted in place, keeping the first of each digest where it stands in order
    function void dedupe();
      int seen[bit [63:0]];
      int kept;
      tb_model m;
      bit [63:0] d;
      if (cand.size() <= 1)
        return;
      kept = 0;
      foreach (cand[i]) begin
        d = cand[i].digest();
        if (!seen.exists(d)) begin
          seen[d] = kept;
          if (kept != i)
            cand[kept] = cand[i];
          kept++;
        end else begin
          m = cand[seen[d]];
          if (cand[i].count[COUNT_COMPLETIONS] < m.count[COUNT_COMPLETIONS])
            m.count[COUNT_COMPLETIONS] = cand[i].count[COUNT_COMPLETIONS];
          if (cand[i].completions_high > m.completions_high)
            m.completions_high = cand[i].completions_high;
          if (cand[i].count[COUNT_REGISTER] > m.count[COUNT_REGISTER])
            m.count[COUNT_REGISTER] = cand[i].count[COUNT_REGISTER];
          // the merged outcome keeps the freer bound of each floating operation
          foreach (m.pend[j]) begin
            if (cand[i].pend[j].born < m.pend[j].born)
              m.pend[j].born = cand[i].pend[j].born;
            if (cand[i].pend[j].born_op > m.pend[j].born_op)
              m.pend[j].born_op = cand[i].pend[j].born_op;
            if (cand[i].pend[j].window > m.pend[j].window)
              m.pend[j].window = cand[i].pend[j].window;
            if (cand[i].pend[j].late > m.pend[j].late)
              m.pend[j].late = cand[i].pend[j].late;
            if (cand[i].pend[j].first > m.pend[j].first)
              m.pend[j].first = cand[i].pend[j].first;
            m.pend[j].hold |= cand[i].pend[j].hold;
            if (cand[i].pend[j].lo < m.pend[j].lo)
              m.pend[j].lo = cand[i].pend[j].lo;
          end
          for (int c = 0; c < CONTEXTS; c++)
            if (m.owed[c].valid && cand[i].owed[c].since < m.owed[c].since)
              m.owed[c].since = cand[i].owed[c].since;
          for (int j = 0; j < m.placed.size(); j++)
            if (j >= cand[i].placed.size() || cand[i].placed[j] != m.placed[j]) begin
              while (m.placed.size() > j)
                void'(m.placed.pop_back());
              break;
            end
        end
      end
      while (cand.size() > kept)
        void'(cand.pop_back());
      if (cand.size() > peak)
        peak = cand.size();
      if (cand.size() > cap)
        cut();
    endfunction

    // keep the outcomes whose floating operations went earliest; this can only make the check stricter
    function void cut();
      tb_model keep[$];
      for (int pending = 0; keep.size() < cap / 2; pending++)
        foreach (cand[i])
          if (cand[i].pend.size() + cand[i].reg_pending == pending && keep.size() < cap / 2)
            keep.push_back(cand[i]);
      cand = keep;
      capped++;
      capped_at = now;
    endfunction

    function void set_pointer(int wid, bit [63:0] pointer);
      base.pointer[wid] = pointer;
    endfunction

    // a port operation, in transfer order, against every place that a floating operation can take before it;
    // floating operations go in the order they arose, and one that starts others is tried at every place
    function void port_op(port_op_t o);
      tb_model next[$];
      tb_model frontier[$];
      tb_model options[$];
      tb_model x;
      tb_model y;
      footprint_t fp;
      bit relevant;
      bit split;
      split = 0;
      ops++;
      foreach (cand[i]) begin
        cand[i].now = now;
        cand[i].ops = ops;
        cand[i].slot = ops;
        while (cand[i].pend.size() > 0 && (ops - cand[i].pend[0].born_op > cand[i].pend[0].window ||
                                           !cand[i].may_stay(cand[i].pend[0], o)))
          cand[i].apply_prefix(1);
        frontier.delete();
        options.delete();
        frontier.push_back(cand[i]);
        while (frontier.size() > 0) begin
          x = frontier.pop_front();
          fp = x.op_footprint(o);
          relevant = 0;
          foreach (x.pend[j])
            if (!relevant && (clash(x.float_footprint(x.pend[j]), fp) || x.productive(x.pend[j])))
              relevant = 1;
          if (relevant) begin
            y = x.copy();
            y.apply_prefix(1);
            while (y.pend.size() > 0 && !y.may_stay(y.pend[0], o))
              y.apply_prefix(1);
            frontier.push_back(y);
          end
          if (x.reg_pending && clash(x.float_footprint(x.regop), fp)) begin
            y = x.copy();
            y.apply_reg();
            options.push_back(y);
          end
          options.push_back(x);
        end
        // outcomes stay in place until the first one that splits
        if (options.size() == 1 && !split) begin
          options[0].apply_op(o);
          options[0].slot = ops + 1;
          continue;
        end
        if (!split) begin
          split = 1;
          for (int j = 0; j < i; j++)
            next.push_back(cand[j]);
        end
        foreach (options[j]) begin
          options[j].apply_op(o);
          options[j].slot = ops + 1;
          next.push_back(options[j]);
        end
      end
      if (split)
        cand = next;
      sweep();
      dedupe();
    endfunction

    function void reg_start(int kind, int a, int b, bit [63:0] v);
      foreach (cand[i]) begin
        cand[i].regop = '{kind: kind, a: a, b: b, v: v, born: now, born_op: ops, window: 0, late: 0, first: ops + 1,
                          hold: 1, lo: ops + 1};

        // A mask write is merged here, since only the register port changes a mask and it serves one
        // access at a time. After a core reset the access is started again on the reset masks.
        if (kind == FLOAT_MASK)
          cand[i].regop.v = cand[i].mask_merge(a, b, v);
        cand[i].reg_pending = 1;
      end
    endfunction

    function void reg_abandon();
      foreach (cand[i])
        cand[i].reg_pending = 0;
    endfunction

    function void reg_done();
      foreach (cand[i]) begin
        cand[i].now = now;
        cand[i].apply_reg();
      end
      sweep();
      dedupe();
    endfunction

    function void response(int c, int status, bit [127:0] desc);
      int op;
      op = NONE;
      foreach (cand[i]) begin
        cand[i].now = now;
        cand[i].seen_op = NONE;
        cand[i].take_response(c, status, desc);
        if (cand[i].why == "" && cand[i].seen_op != NONE)
          op = cand[i].seen_op;
      end
      sweep();
      if (op != NONE) begin
        learn(op, now - GET_LATENCY);
        check_slots();
      end
    endfunction

    function void grants(int n, int c0, int c1);
      int got[$];
      int ops_seen[$];
      int p;
      bit clear;
      clear = backlog_clear();
      if (n > 0)
        got.push_back(c0);
      if (n > 1)
        got.push_back(c1);
      foreach (cand[i]) begin
        cand[i].now = now;
        foreach (got[j])
          if (cand[i].why == "")
            cand[i].take_grant(got[j]);
        foreach (got[j]) begin
          p = cand[i].owed[got[j]].partner;
          if (clear && cand[i].why == "" && p != NONE && p != c0 && (n < 2 || p != c1))
            cand[i].why = $sformatf("grant to context %0d without the grant to context %0d in the same cycle", got[j], p);
        end
        foreach (got[j]) begin
          if (clear && cand[i].why == "" && cand[i].owed[got[j]].op != NONE)
            ops_seen.push_back(cand[i].owed[got[j]].op);
          cand[i].owed[got[j]] = cand[i].later[got[j]];
          cand[i].later[got[j]] = '{valid: 0, since: 0, bound: 0, partner: NONE, op: NONE};
        end
      end
      sweep();
      foreach (ops_seen[j])
        learn(ops_seen[j], now - GRANT_LATENCY);
      if (ops_seen.size() > 0)
        check_slots();
    endfunction

    function void end_cycle();
      foreach (cand[i]) begin
        cand[i].now = now;
        while (cand[i].pend.size() > 0 && now >= cand[i].pend[0].late)
          cand[i].apply_prefix(1);
        cand[i].check_bounds(limit);
        if (now % 64 == 0 && known.size() > 0)
          cand[i].forget(known[0]);
      end
      sweep();
      dedupe();
      note_risk();
      if (cand.size() == 1)
        cand[0].commit();
      else
        fold_common();
    endfunction

    // groups and flows that a floating operation of some outcome still touches
    function void busy(ref bit groups[int], ref bit flows[int]);
      entry_t e;
      groups.delete();
      flows.delete();
      foreach (cand[i])
        foreach (cand[i].pend[j]) begin
          case (cand[i].pend[j].kind)
            FLOAT_QUEUE: groups[cand[i].ge(cand[i].pend[j].a).grp] = 1;
            FLOAT_LEAVE: flows[cand[i].pend[j].a] = 1;
            FLOAT_SWITCH: begin
              e = cand[i].ge(cand[i].ctx[cand[i].pend[j].a].wid);
              if (e.flow != NONE)
                flows[e.flow] = 1;
              if (cand[i].ctx[cand[i].pend[j].a].typ != UNTAGGED)
                flows[flow_of(cand[i].ctx[cand[i].pend[j].a].tag)] = 1;
            end
            default: ;
          endcase
        end
    endfunction

    // where two outcomes differ, for reading a log
    function string differ(int i, int j);
      string text;
      tb_model a;
      tb_model b;
      int keys[int];
      int rows[$];
      a = cand[i];
      b = cand[j];
      text = "";
      for (int c = 0; c < CONTEXTS; c++)
        if (a.ctx[c] != b.ctx[c] || a.owed[c] != b.owed[c] || a.mask[c] != b.mask[c])
          text = {text, $sformatf(" ctx%0d", c)};
      for (int k = 0; k < num_classes; k++)
        if (a.rhead[k] != b.rhead[k] || a.rtail[k] != b.rtail[k])
          text = {text, $sformatf(" class%0d(%0d..%0d/%0d..%0d)", k, a.rhead[k], a.rtail[k], b.rhead[k], b.rtail[k])};
      if (a.rr != b.rr)
        text = {text, " rr"};
      if (a.live != b.live)
        text = {text, " live"};
      for (int n = 0; n < COUNT_SIZE; n++)
        if (a.count[n] != b.count[n])
          text = {text, $sformatf(" count%0d", n)};
      if (a.rsp.size() != b.rsp.size())
        text = {text, " rsp"};
      keys.delete();
      a.grp_keys(rows);
      foreach (rows[n]) keys[rows[n]] = 1;
      b.grp_keys(rows);
      foreach (rows[n]) keys[rows[n]] = 1;
      foreach (keys[g])
        if (a.gg(g) != b.gg(g))
          text = {text, $sformatf(" group%0d", g)};
      keys.delete();
      a.flw_keys(rows);
      foreach (rows[n]) keys[rows[n]] = 1;
      b.flw_keys(rows);
      foreach (rows[n]) keys[rows[n]] = 1;
      foreach (keys[f])
        if (a.gf(f) != b.gf(f))
          text = {text, $sformatf(" flow%0d", f)};
      keys.delete();
      a.ent_keys(rows);
      foreach (rows[n]) keys[rows[n]] = 1;
      b.ent_keys(rows);
      foreach (rows[n]) keys[rows[n]] = 1;
      foreach (keys[w])
        if (a.ge(w) != b.ge(w))
          text = {text, $sformatf(" work%0d(st%0d/%0d g%0d/%0d gn%0d/%0d f%0d/%0d fn%0d/%0d)", w, a.ge(w).st, b.ge(w).st,
                                  a.ge(w).grp, b.ge(w).grp, a.ge(w).gnext, b.ge(w).gnext, a.ge(w).flow, b.ge(w).flow,
                                  a.ge(w).fnext, b.ge(w).fnext)};
      return text;
    endfunction

    function string lists(int i);
      return cand[i].lists();
    endfunction

    // rows on which every outcome agrees go to the shared base, so that copies stay small
    function void fold_common();
      tb_model m;
      bit same;
      entry_t e;
      group_t r;
      flow_t q;
      int keys[$];
      m = cand[0];
      m.ent_keys(keys);
      foreach (keys[n]) begin
        int w;
        w = keys[n];
        e = m.ge(w);
        same = 1;
        foreach (cand[i])
          if (same && cand[i].ge(w) != e)
            same = 0;
        if (same) begin
          foreach (cand[i])
            if (cand[i].ent_held(w)) begin
              cand[i].delta ^= cand[i].he(w, e) ^ cand[i].he(w, base.ent.exists(w) ? base.ent[w] : m.ge(-1));
              cand[i].ent_drop(w);
            end
          if (e.st == ENTRY_FREE)
            base.ent.delete(w);
          else
            base.ent[w] = e;
        end
      end
      m.grp_keys(keys);
      foreach (keys[n]) begin
        int g;
        g = keys[n];
        r = m.gg(g);
        same = 1;
        foreach (cand[i])
          if (same && cand[i].gg(g) != r)
            same = 0;
        if (same) begin
          foreach (cand[i])
            if (cand[i].grp_held(g)) begin
              cand[i].delta ^= cand[i].hg(g, r) ^ cand[i].hg(g, base.grp[g]);
              cand[i].grp_drop(g);
            end
          base.grp[g] = r;
        end
      end
      m.flw_keys(keys);
      foreach (keys[n]) begin
        int f;
        f = keys[n];
        q = m.gf(f);
        same = 1;
        foreach (cand[i])
          if (same && cand[i].gf(f) != q)
            same = 0;
        if (same) begin
          foreach (cand[i])
            if (cand[i].flw_held(f)) begin
              cand[i].delta ^= cand[i].hf(f, q) ^ cand[i].hf(f, base.flw[f]);
              cand[i].flw_drop(f);
            end
          base.flw[f] = q;
        end
      end
    endfunction

    function bit single();
      return cand.size() == 1;
    endfunction

    function tb_model one();
      return cand[0];
    endfunction

    // true when every outcome agrees that nothing is owed or pending
    function bit quiet();
      foreach (cand[i])
        if (cand[i].outstanding())
          return 0;
      return 1;
    endfunction
  endclass

endpackage
