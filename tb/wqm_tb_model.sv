package wqm_tb_model_pkg;
  import wqm_tb_pkg::*;

  localparam int GET_BOUND = 6;
  localparam int GRANT_BOUND = 5;

  // a get-work response leaves this many cycles after its issue, and a grant of the issuing operation this many
  localparam int GET_LATENCY = 4;
  localparam int GRANT_LATENCY = 3;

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

  // one outcome: the shared rows, the rows it changed, and its own small state
  class tb_model;
    tb_base base;
    entry_t ent_o[int];
    group_t grp_o[int];
    flow_t flw_o[int];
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
    int reached[$];
    int bounded_seen;
    int seen_op;
    int now;
    int ops;
    int slot;
    int lo_now;
    placed_t placed[$];
    bit in_port_op;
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
      bounded_seen = 0;
      why = "";
      regop = '{kind: NONE, a: NONE, b: NONE, v: 0, born: 0, born_op: 0, window: 0, lo: 0};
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

    // row access

    function entry_t ge(int w);
      entry_t e;
      if (ent_o.exists(w))
        return ent_o[w];
      if (base.ent.exists(w))
        return base.ent[w];
      e = '{st: ENTRY_FREE, grp: NONE, tag: 0, typ: NONE, flow: NONE, ctx: NONE, gnext: NONE, fnext: NONE};
      return e;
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
      delta ^= he(w, ge(w)) ^ he(w, e);
      ent_o[w] = e;
    endfunction

    function group_t gg(int g);
      if (grp_o.exists(g))
        return grp_o[g];
      return base.grp[g];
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
      delta ^= hg(g, gg(g)) ^ hg(g, r);
      grp_o[g] = r;
    endfunction

    function flow_t gf(int f);
      if (flw_o.exists(f))
        return flw_o[f];
      return base.flw[f];
    endfunction

    function bit [63:0] hf(int f, flow_t r);
      bit [63:0] h;
      h = fold(64'h33, 64'(f));
      h = fold(h, 64'(r.head));
      return fold(h, 64'(r.tail));
    endfunction

    function void sf(int f, flow_t r);
      delta ^= hf(f, gf(f)) ^ hf(f, r);
      flw_o[f] = r;
    endfunction

    function void commit();
      foreach (ent_o[w]) begin
        if (ent_o[w].st == ENTRY_FREE)
          base.ent.delete(w);
        else
          base.ent[w] = ent_o[w];
      end
      foreach (grp_o[g])
        base.grp[g] = grp_o[g];
      foreach (flw_o[f])
        base.flw[f] = flw_o[f];
      ent_o.delete();
      grp_o.delete();
      flw_o.delete();
      delta = 0;
    endfunction

    function bit [63:0] digest();
      bit [63:0] h;
      h = delta;
      for (int c = 0; c < CONTEXTS; c++) begin
        h = fold(h, {32'(ctx[c].st), 32'(ctx[c].wid)});
        h = fold(h, {ctx[c].tag, 32'(ctx[c].typ)});
        h = fold(h, mask[c]);
        h = fold(h, {31'd0, owed[c].valid, 32'(owed[c].bound ? owed[c].since : 0)});
        h = fold(h, {31'd0, owed[c].bound, 32'(owed[c].partner)});
        h = fold(h, {30'd0, later[c].valid, later[c].bound, 32'(later[c].partner)});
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

    // Under the issue round robin at most one port operation issues between a completion's cause
    // and the completion, and one more for each completion queued ahead of it. Near a full store four
    // more can pass, because later requests pass a waiting add-work and each add-work port holds two.
    function void push_float(int kind, int a, int b);
      int window;
      window = 1 + pend.size();
      if (blocked.size() > 0 || live + window + 4 >= ENTRIES)
        window += 4;
      pend.push_back('{kind: kind, a: a, b: b, v: 0, born: now, born_op: ops, window: window, lo: lo_now});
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
      in_port_op = 1;
      lo_now = ops + 1;
      count[COUNT_PORT]++;
      case (o.kind)
        PORT_ADD: do_add(o);
        PORT_GET: do_get(o);
        default: do_tag(o);
      endcase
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

      // a class write of NUM_CLASSES or more never reaches the pipeline
      if (p.kind != FLOAT_MASK && !(p.kind == FLOAT_CLASS && p.b >= num_classes))
        placed.push_back('{lo: p.lo, hi: slot, slots: 1});
      lo_now = p.lo;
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

              // The write, a stall and n move steps hold the issue slot until the last step is in P2.
              // Completions still queued wait that long, so their deadline moves with it.
              placed[placed.size() - 1].slots = n + 3;
              foreach (pend[i])
                pend[i].born += n + 2;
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
    int deadline;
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

    function new(int classes);
      deadline = 48;
      limit = 2000;
      cap = 2048;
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
      tb_model keep[$];
      string first;
      first = "";
      foreach (cand[i]) begin
        if (cand[i].why == "")
          keep.push_back(cand[i]);
        else if (first == "")
          first = cand[i].why;
      end
      if (keep.size() == 0 && verbose)
        foreach (cand[i])
          $display("  dropped outcome %0d: %s; %s", i, cand[i].why, lists(i));
      if (keep.size() == 0)
        fail(capped > 0 ? $sformatf("%s (the outcome set was last cut at cycle %0d)", first, capped_at) : first);
      else
        cand = keep;
    endfunction

    function void dedupe();
      int seen[bit [63:0]];
      tb_model keep[$];
      tb_model m;
      bit [63:0] d;
      if (cand.size() <= 1)
        return;
      foreach (cand[i]) begin
        d = cand[i].digest();
        if (!seen.exists(d)) begin
          seen[d] = keep.size();
          keep.push_back(cand[i]);
        end else begin
          m = keep[seen[d]];
          if (cand[i].count[COUNT_COMPLETIONS] < m.count[COUNT_COMPLETIONS])
            m.count[COUNT_COMPLETIONS] = cand[i].count[COUNT_COMPLETIONS];
          if (cand[i].completions_high > m.completions_high)
            m.completions_high = cand[i].completions_high;
          if (cand[i].count[COUNT_REGISTER] > m.count[COUNT_REGISTER])
            m.count[COUNT_REGISTER] = cand[i].count[COUNT_REGISTER];
          // Keep the later limit of each floating operation, since it may still issue wherever either
          // history lets it. The earlier cause would count port operations from a point that one history never had.
          foreach (m.pend[j]) begin
            if (cand[i].pend[j].born > m.pend[j].born)
              m.pend[j].born = cand[i].pend[j].born;
            if (cand[i].pend[j].born_op + cand[i].pend[j].window > m.pend[j].born_op + m.pend[j].window) begin
              m.pend[j].born_op = cand[i].pend[j].born_op;
              m.pend[j].window = cand[i].pend[j].window;
            end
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
      cand = keep;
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
      ops++;
      foreach (cand[i]) begin
        cand[i].now = now;
        cand[i].ops = ops;
        cand[i].slot = ops;
        while (cand[i].pend.size() > 0 && ops - cand[i].pend[0].born_op > cand[i].pend[0].window)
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
            frontier.push_back(y);
          end
          if (x.reg_pending && clash(x.float_footprint(x.regop), fp)) begin
            y = x.copy();
            y.apply_reg();
            options.push_back(y);
          end
          options.push_back(x);
        end
        foreach (options[j]) begin
          options[j].apply_op(o);
          options[j].slot = ops + 1;
          next.push_back(options[j]);
        end
      end
      cand = next;
      sweep();
      dedupe();
    endfunction

    function void reg_start(int kind, int a, int b, bit [63:0] v);
      foreach (cand[i]) begin
        cand[i].regop = '{kind: kind, a: a, b: b, v: v, born: now, born_op: ops, window: 0, lo: ops + 1};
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
          if (cand[i].why == "" && p != NONE && p != c0 && (n < 2 || p != c1))
            cand[i].why = $sformatf("grant to context %0d without the grant to context %0d in the same cycle", got[j], p);
        end
        foreach (got[j]) begin
          if (cand[i].why == "" && cand[i].owed[got[j]].op != NONE)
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
        while (cand[i].pend.size() > 0 && now - cand[i].pend[0].born >= deadline)
          cand[i].apply_prefix(1);
        cand[i].check_bounds(limit);
        if (now % 64 == 0 && known.size() > 0)
          cand[i].forget(known[0]);
      end
      sweep();
      dedupe();
      if (cand.size() == 1)
        cand[0].commit();
      else if (now % 16 == 0)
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
      foreach (a.grp_o[g]) keys[g] = 1;
      foreach (b.grp_o[g]) keys[g] = 1;
      foreach (keys[g])
        if (a.gg(g) != b.gg(g))
          text = {text, $sformatf(" group%0d", g)};
      keys.delete();
      foreach (a.flw_o[f]) keys[f] = 1;
      foreach (b.flw_o[f]) keys[f] = 1;
      foreach (keys[f])
        if (a.gf(f) != b.gf(f))
          text = {text, $sformatf(" flow%0d", f)};
      keys.delete();
      foreach (a.ent_o[w]) keys[w] = 1;
      foreach (b.ent_o[w]) keys[w] = 1;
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
      keys.delete();
      foreach (m.ent_o[w])
        keys.push_back(w);
      foreach (keys[n]) begin
        int w;
        w = keys[n];
        e = m.ent_o[w];
        same = 1;
        foreach (cand[i])
          if (same && cand[i].ge(w) != e)
            same = 0;
        if (same) begin
          foreach (cand[i])
            if (cand[i].ent_o.exists(w)) begin
              cand[i].delta ^= cand[i].he(w, e) ^ cand[i].he(w, base.ent.exists(w) ? base.ent[w] : m.ge(-1));
              cand[i].ent_o.delete(w);
            end
          if (e.st == ENTRY_FREE)
            base.ent.delete(w);
          else
            base.ent[w] = e;
        end
      end
      keys.delete();
      foreach (m.grp_o[g])
        keys.push_back(g);
      foreach (keys[n]) begin
        int g;
        g = keys[n];
        r = m.grp_o[g];
        same = 1;
        foreach (cand[i])
          if (same && cand[i].gg(g) != r)
            same = 0;
        if (same) begin
          foreach (cand[i])
            if (cand[i].grp_o.exists(g)) begin
              cand[i].delta ^= cand[i].hg(g, r) ^ cand[i].hg(g, base.grp[g]);
              cand[i].grp_o.delete(g);
            end
          base.grp[g] = r;
        end
      end
      keys.delete();
      foreach (m.flw_o[f])
        keys.push_back(f);
      foreach (keys[n]) begin
        int f;
        f = keys[n];
        q = m.flw_o[f];
        same = 1;
        foreach (cand[i])
          if (same && cand[i].gf(f) != q)
            same = 0;
        if (same) begin
          foreach (cand[i])
            if (cand[i].flw_o.exists(f)) begin
              cand[i].delta ^= cand[i].hf(f, q) ^ cand[i].hf(f, base.flw[f]);
              cand[i].flw_o.delete(f);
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
