diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -8,7 +8,7 @@
 # the macro read checks are bound in here only, since sign-off's bench may not bind into the design
 BENCH_BINDS := tb/wqm_tb_macros.sv
 BENCH_SOURCES := $(BENCH_DESIGN) $(BENCH_FILES) $(BENCH_BINDS) tb/wqm_tb_tests.svh tb/wqm_tb_directed.svh tb/wqm_tb_lane.svh tb/wqm_tb_early.svh \
-  tb/wqm_tb_classes.svh
+  tb/wqm_tb_classes.svh tb/wqm_tb_quick.svh
 BENCH_PERIOD := +period_ns=1.25
 BENCH_PROGRAM := $(BENCH_DIR)/verilator/bench
 BENCH_THREADS := 4
diff -ruN a/tb/wqm_tb.sv b/tb/wqm_tb.sv
--- a/tb/wqm_tb.sv
+++ b/tb/wqm_tb.sv
@@ -256,6 +256,9 @@
   int reg_accesses;
   bit reg_seen_ack;
 
+  // CONTROL bit 0 as the bench last wrote it, kept by every snapshot write
+  bit quick_want;
+
   // stall predictions: flows switched to in turn from flow 20, their types and the conflict cycles each costs
   int stall_flows[5] = '{24, 25, 21, 21, 0};
   int stall_types[5] = '{ORDERED, ATOMIC, ORDERED, UNTAGGED, ORDERED};
@@ -350,6 +353,7 @@
     gw_taken = 0;
     ts_taken = 0;
     gnt_pair_cycles = 0;
+    quick_want = 0;
     rsp_record = 0;
     gnt_record = 0;
     chain_record = 0;
@@ -732,6 +736,7 @@
     o.desc = '0;
     o.since = cyc;
     o.bound = 0;
+    o.quick = 0;
     return o;
   endfunction
 
@@ -785,6 +790,7 @@
     o.tag = ts_req_tag;
     o.typ = int'(ts_req_type);
     o.grp = int'(ts_req_group);
+    o.quick = ts_req_quick;
     o.bound = uncontended(order);
     ts_take_cycle[c] = cyc;
     if (c < CONTEXTS && o.op == OP_RELEASE && engine_state[c] == ENGINE_TAG && engine_op[c] == OP_RELEASE &&
@@ -948,6 +954,7 @@
         adds_taken = 0;
         releases_taken = 0;
         engines_after_reset();
+        quick_want = 0;
         class_accesses = 0;
         reg_accesses = 0;
         reg_announce = 0;
@@ -1132,6 +1139,8 @@
       board.reg_start(FLOAT_MASK, a - int'(REG_MASK), 0, 64'(reg_current.data));
     else if (a >= int'(REG_CLASS) && a < int'(REG_CLASS) + GROUPS)
       board.reg_start(FLOAT_CLASS, a - int'(REG_CLASS), int'(reg_current.data), 0);
+    else if (a == int'(REG_CONTROL) && board.quick_moves(reg_current.data[0]))
+      board.reg_start(FLOAT_QUICK, 0, 0, 64'(reg_current.data[0]));
   endfunction
 
   int reg_reset_edges = 0;
@@ -1251,6 +1260,15 @@
       reg_access(0, addr, 0, data);
     endtask
 
+    function automatic bit [31:0] snapshot_word();
+      return {30'd0, 1'b1, quick_want};
+    endfunction
+
+    task automatic set_quick(bit value);
+      quick_want = value;
+      reg_write_word(REG_CONTROL, {31'd0, value});
+    endtask
+
     task automatic reg_expect(bit [15:0] addr, bit [31:0] value, string what);
       bit [31:0] got;
       reg_read_word(addr, got);
@@ -1263,6 +1281,7 @@
     `include "wqm_tb_directed.svh"
     `include "wqm_tb_lane.svh"
     `include "wqm_tb_early.svh"
+    `include "wqm_tb_quick.svh"
   endclass
 
   tb_tests tests;
diff -ruN a/tb/wqm_tb_directed.svh b/tb/wqm_tb_directed.svh
--- a/tb/wqm_tb_directed.svh
+++ b/tb/wqm_tb_directed.svh
@@ -628,4 +628,5 @@
     ready_link_merge();
     test_lane();
     test_early_requests();
+    test_quick();
   endtask
diff -ruN a/tb/wqm_tb_model.sv b/tb/wqm_tb_model.sv
--- a/tb/wqm_tb_model.sv
+++ b/tb/wqm_tb_model.sv
@@ -77,6 +77,7 @@
     float_t pend[$];
     float_t regop;
     bit reg_pending;
+    bit quick_on;
     port_op_t blocked[$];
     grant_t owed[CONTEXTS];
     grant_t later[CONTEXTS];
@@ -103,6 +104,7 @@
       rr = classes - 1;
       live = 0;
       reg_pending = 0;
+      quick_on = 0;
       granter = NONE;
       now = 0;
       ops = 0;
@@ -416,7 +418,7 @@
         h = fold(h, {32'(pend[i].kind), 32'(pend[i].a)});
         h = fold(h, 64'(pend[i].b));
       end
-      h = fold(h, {31'd0, reg_pending, 32'(regop.kind)});
+      h = fold(h, {31'd0, reg_pending, 31'(regop.kind), quick_on});
       foreach (blocked[i])
         h = fold(h, 64'(blocked[i].wid));
       foreach (rsp[i]) begin
@@ -481,6 +483,27 @@
         ready_append(r.cls, g);
     endfunction
 
+    // A quick-return deschedule puts the entry at the head. A group that was empty joins its ready
+    // list, and one that held entries keeps its place there.
+    function void group_prepend(int g, int w);
+      group_t r;
+      entry_t e;
+      r = gg(g);
+      e = ge(w);
+      e.grp = g;
+      e.gnext = r.head;
+      e.st = ENTRY_QUEUED;
+      e.ctx = NONE;
+      se(w, e);
+      if (r.head == NONE)
+        r.tail = w;
+      r.head = w;
+      r.count++;
+      sg(g, r);
+      if (r.rlist == NONE)
+        ready_append(r.cls, g);
+    endfunction
+
     // flows
 
     function void flow_append(int f, int w);
@@ -879,7 +902,10 @@
         OP_DESCHEDULE: begin
           count[COUNT_DESCHEDULES]++;
           ctx[c] = '{st: CTX_IDLE, wid: NONE, tag: 0, typ: 0};
-          group_append(o.grp, w);
+          if (quick_on && o.quick)
+            group_prepend(o.grp, w);
+          else
+            group_append(o.grp, w);
           owe(c, o.since, o.bound, 1);
         end
         OP_RELEASE: begin
@@ -1019,6 +1045,7 @@
             sg(p.a, r);
           end
         end
+        FLOAT_QUICK: quick_on = p.v[0];
         default: mask[p.a] = p.v & class_bits();
       endcase
       finish();
@@ -1079,6 +1106,7 @@
           fp.g[0] = p.a;
           fp.lists = 1;
         end
+        FLOAT_QUICK: fp.c[0] = QUICK_KEY;
         default: fp.c[0] = p.a;
       endcase
       return fp;
@@ -1124,6 +1152,8 @@
         fp.fh[1] = flow_of(o.tag);
       end
       if (o.op == OP_DESCHEDULE) begin
+        if (o.quick)
+          fp.c[1] = QUICK_KEY;
         fp.g[0] = o.grp;
         r = gg(o.grp);
         if (r.count == 0)
@@ -1572,6 +1602,14 @@
       end
     endfunction
 
+    // whether a CONTROL write of this QUICK value can change any outcome
+    function bit quick_moves(bit value);
+      foreach (cand[i])
+        if (cand[i].quick_on != value)
+          return 1;
+      return 0;
+    endfunction
+
     function void reg_abandon();
       foreach (cand[i])
         cand[i].reg_pending = 0;
diff -ruN a/tb/wqm_tb_pkg.sv b/tb/wqm_tb_pkg.sv
--- a/tb/wqm_tb_pkg.sv
+++ b/tb/wqm_tb_pkg.sv
@@ -42,6 +42,11 @@
   localparam int FLOAT_SWITCH = 2;
   localparam int FLOAT_CLASS = 3;
   localparam int FLOAT_MASK = 4;
+  localparam int FLOAT_QUICK = 5;
+
+  // stands in the context list of a footprint for CONTROL bit 0, which a write and a quick-return
+  // deschedule both touch
+  localparam int QUICK_KEY = 4096;
 
   // port operations
   localparam int PORT_ADD = 0;
@@ -162,6 +167,7 @@
     bit [127:0] desc;
     int since;
     bit bound;
+    bit quick;
   } port_op_t;
 
   // rows an operation touches: groups, flow heads (or emptiness), flow tails, contexts, ready lists;
diff -ruN a/tb/wqm_tb_quick.svh b/tb/wqm_tb_quick.svh
--- a/tb/wqm_tb_quick.svh
+++ b/tb/wqm_tb_quick.svh
@@ -0,0 +1,517 @@
+  // quick-return revision
+
+  task automatic deschedule_expect(int c, int grp, bit quick, string what);
+    int prior;
+    prior = gnt_count[c];
+    queue_tag(c, OP_DESCHEDULE, 0, 0, grp, quick, 0);
+    wait_grant(c, prior, what);
+  endtask
+
+  // contexts from first on take the listed work in order, one at a time
+  task automatic take_in_order(int first, int wids[$], string what);
+    foreach (wids[i])
+      get_expect(first + i, STATUS_WORK, wids[i], $sformatf("%s: work %0d of %0d", what, i + 1, wids.size()));
+  endtask
+
+  typedef int work_list_t[$];
+
+  function automatic work_list_t work_list(int a, int b = NONE, int c = NONE, int d = NONE);
+    work_list_t wids;
+    wids.push_back(a);
+    if (b != NONE)
+      wids.push_back(b);
+    if (c != NONE)
+      wids.push_back(c);
+    if (d != NONE)
+      wids.push_back(d);
+    return wids;
+  endfunction
+
+  task automatic release_held(string what);
+    release_each(0, CONTEXTS, what);
+    wait_quiet(what);
+  endtask
+
+  // QUICK and ts_req_quick must both be set for a head insert
+  task automatic quick_bit_cases();
+    int x;
+    int a;
+    int b;
+    string what;
+    what = "quick deschedule with the bit set and clear";
+    fresh_core(what);
+    reg_expect(REG_CONTROL, 0, $sformatf("%s: QUICK after core reset", what));
+    set_quick(1);
+    reg_expect(REG_CONTROL, 1, $sformatf("%s: QUICK written", what));
+    x = queue_add(0, 21, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, x, what);
+    a = queue_add(0, 20, 0, UNTAGGED, 0);
+    b = queue_add(0, 20, 0, UNTAGGED, 0);
+    wait_quiet(what);
+
+    deschedule_expect(0, 20, 1, what);
+    take_in_order(1, work_list(x), $sformatf("%s: head insert ahead of two entries", what));
+    deschedule_expect(1, 20, 0, what);
+    take_in_order(2, work_list(a, b, x), $sformatf("%s: ts_req_quick clear inserts at the tail", what));
+
+    set_quick(0);
+    deschedule_expect(2, 20, 0, what);
+    deschedule_expect(4, 20, 1, what);
+    take_in_order(5, work_list(a, x), $sformatf("%s: QUICK clear inserts at the tail", what));
+    release_held(what);
+  endtask
+
+  // into an empty group, which joins the tail of its ready list behind group 31
+  task automatic quick_empty_group();
+    int x;
+    int y;
+    string what;
+    what = "quick deschedule into an empty group";
+    fresh_core(what);
+    set_quick(1);
+    x = queue_add(0, 30, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, x, what);
+    y = queue_add(0, 31, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    deschedule_expect(0, 30, 1, what);
+    take_in_order(1, work_list(y, x), what);
+    get_expect(3, STATUS_EMPTY, NONE, what);
+    release_held(what);
+  endtask
+
+  // Group 40 is the only listed group. The get-work of context 1 and the quick deschedule of context
+  // 0 are transferred offset edges apart, the deschedule later for a positive offset. On one edge
+  // the get-work goes first.
+  task automatic quick_pop_meet(int offset, int entries);
+    int e;
+    int work[3];
+    int rest[$];
+    int at;
+    string what;
+    what = $sformatf("quick deschedule %0d edges after a get-work of a group of %0d", offset, entries);
+    fresh_core(what);
+    set_quick(1);
+    e = queue_add(0, 41, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, e, what);
+    for (int k = 0; k < entries; k++)
+      work[k] = queue_add(0, 40, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    tick(4);
+    at = cyc + 2;
+    queue_get(1, offset >= 0 ? at : at - offset);
+    queue_tag(0, OP_DESCHEDULE, 0, 0, 40, 1, offset >= 0 ? at + offset : at);
+    tick(24);
+    if (rsp_wid[1] != (offset >= 0 ? work[0] : e))
+      fail($sformatf("%s: the get-work returns work %0d", what, rsp_wid[1]));
+    if (offset >= 0)
+      rest.push_back(e);
+    for (int k = offset >= 0 ? 1 : 0; k < entries; k++)
+      rest.push_back(work[k]);
+    take_in_order(2, rest, what);
+    get_expect(2 + rest.size(), STATUS_EMPTY, NONE, what);
+    release_held(what);
+  endtask
+
+  // Appends on the edges around a quick deschedule, which goes first when lead is set. The group gives
+  // the returned entry, then its own, then the appended ones in order.
+  task automatic quick_appends(int start, bit lead);
+    int e;
+    int a;
+    int x[2];
+    int at;
+    string what;
+    what = $sformatf("appends around a quick deschedule into a group of %0d", start);
+    if (lead)
+      what = $sformatf("appends after a quick deschedule into a group of %0d", start);
+    fresh_core(what);
+    set_quick(1);
+    e = queue_add(0, 51, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, e, what);
+    if (start > 0)
+      a = queue_add(0, 50, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    tick(4);
+    at = cyc + 2;
+    x[0] = queue_add(0, 50, 0, UNTAGGED, lead ? at + 1 : at);
+    queue_tag(0, OP_DESCHEDULE, 0, 0, 50, 1, lead ? at : at + 1);
+    x[1] = queue_add(1, 50, 0, UNTAGGED, at + 2);
+    tick(16);
+    wait_quiet(what);
+    if (start > 0)
+      take_in_order(1, work_list(e, a, x[0], x[1]), what);
+    else
+      take_in_order(1, work_list(e, x[0], x[1]), what);
+    release_held(what);
+  endtask
+
+  // A CLASS write of group 60 and a quick deschedule into it meet in either order: the returned entry
+  // heads the group on its new class. Then a quick deschedule into the empty group 62 and a CLASS
+  // write of 62.
+  task automatic quick_class_move();
+    int e[2];
+    int a;
+    int b;
+    int c;
+    string what;
+    what = "quick deschedule beside a class move";
+    fresh_core(what);
+    set_quick(1);
+    set_mask(10, 32'h8);
+    set_mask(11, 32'h8);
+    set_mask(12, 32'h8);
+    set_mask(13, 32'h10);
+    e[0] = queue_add(0, 63, 0, UNTAGGED, 0);
+    e[1] = queue_add(0, 63, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, e[0], what);
+    get_expect(1, STATUS_WORK, e[1], what);
+    c = queue_add(0, 61, 0, UNTAGGED, 0);
+    a = queue_add(0, 60, 0, UNTAGGED, 0);
+    b = queue_add(0, 60, 0, UNTAGGED, 0);
+    wait_quiet(what);
+
+    reg_queue.push_back('{write: 1, addr: REG_CLASS + 16'd60, data: 3, id: reg_next_id++});
+    wait_request();
+    queue_tag(0, OP_DESCHEDULE, 0, 0, 60, 1, 0);
+    wait_access(reg_next_id - 1, what);
+    wait_quiet(what);
+    take_in_order(10, work_list(e[0], a, b), $sformatf("%s: group 60 on class 3", what));
+
+    deschedule_expect(1, 62, 1, what);
+    set_class(62, 4);
+    get_expect(13, STATUS_WORK, e[1], $sformatf("%s: group 62 on class 4", what));
+    get_expect(2, STATUS_WORK, c, what);
+    restore_masks();
+    release_held(what);
+  endtask
+
+  // Context 0 releases the atomic head of flow 700, whose parked successor joins the tail of group 71
+  // by a completion, while context 1 returns entry e to the head of group 71 on the next edge, or the
+  // edge before.
+  task automatic quick_completion(int order, bit empty);
+    int h;
+    int p;
+    int e;
+    int a;
+    int at;
+    bit [31:0] tag;
+    string what;
+    what = "quick deschedule and a join completion on one group";
+    if (empty)
+      what = "quick deschedule and a join completion on one empty group";
+    if (order == 0)
+      what = {what, ", release first"};
+    else
+      what = {what, ", deschedule first"};
+    fresh_core(what);
+    set_quick(1);
+    tag = tag_for_flow(700, 22'h15);
+    h = queue_add(0, 70, tag, ATOMIC, 0);
+    e = queue_add(0, 72, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, h, what);
+    get_expect(1, STATUS_WORK, e, what);
+    p = queue_add(0, 71, tag, ATOMIC, 0);
+    if (!empty)
+      a = queue_add(0, 71, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    tick(4);
+    at = cyc + 2;
+    queue_tag(order == 0 ? 0 : 1, order == 0 ? OP_RELEASE : OP_DESCHEDULE, 0, 0, 71, 1, at);
+    queue_tag(order == 0 ? 1 : 0, order == 0 ? OP_DESCHEDULE : OP_RELEASE, 0, 0, 71, 1, at + 1);
+    tick(24);
+    wait_quiet(what);
+    if (empty)
+      take_in_order(2, work_list(e, p), what);
+    else
+      take_in_order(2, work_list(e, a, p), what);
+    release_held(what);
+  endtask
+
+  // The release of atomic head H on edge s makes a join completion for parked entry P into group 76,
+  // which can issue from s + 2, and context 2 returns entry e to the head of group 76 on edge
+  // s + 2 + spacing. On s + 2 the port lane takes the group's bank, so the completion waits a cycle and
+  // the deschedule goes first. On s + 3 the deschedule's P2 meets the completion's P3 row and its
+  // ready-list join in one cycle. Group 77 of the same class is listed before both, and group 76 joins
+  // the list once, behind it, so the class gives x, then e, then a when holding is set, then P.
+  task automatic quick_beside_join(bit holding, int spacing);
+    int h;
+    int p;
+    int e;
+    int x;
+    int a;
+    int at;
+    bit [31:0] tag;
+    string what;
+    what = $sformatf("quick deschedule taken %0d edges after the release that makes a join completion (group %s)",
+                     2 + spacing, choose(holding, "holding work", "empty"));
+    fresh_core(what);
+    set_quick(1);
+    set_class(76, 6);
+    set_class(77, 6);
+    for (int c = 8; c < 12; c++)
+      set_mask(c, 32'h40);
+    tag = tag_for_flow(760, 22'h31);
+    h = queue_add(0, 75, tag, ATOMIC, 0);
+    p = queue_add(0, 76, tag, ATOMIC, 0);
+    e = queue_add(0, 78, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(1, STATUS_WORK, h, what);
+    get_expect(2, STATUS_WORK, e, what);
+    x = queue_add(0, 77, 0, UNTAGGED, 0);
+    if (holding)
+      a = queue_add(0, 76, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    tick(8);
+    at = cyc + 4;
+    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
+    queue_tag(2, OP_DESCHEDULE, 0, 0, 76, 1, at + 2 + spacing);
+    wait_quiet(what);
+    expect_spacing(ts_take_cycle[1], ts_take_cycle[2], 2 + spacing, what);
+    if (holding)
+      take_in_order(8, work_list(x, e, a, p), what);
+    else
+      take_in_order(8, work_list(x, e, p), what);
+    get_expect(12, STATUS_EMPTY, NONE, what);
+    release_held(what);
+  endtask
+
+  // A get-work of context 8, which sees class 6 alone, is taken on edge s + 2 + spacing between the join
+  // completion of P into the empty group 76 and a quick deschedule of e into group 76 on the edge after
+  // it. A get-work in the cycle after the completion does not see group 76 on the ready list, so it
+  // finds no work, and the group then gives e and P. A cycle later it takes P, and the group gives e.
+  task automatic quick_get_between(int spacing);
+    int h;
+    int p;
+    int e;
+    int at;
+    bit [31:0] tag;
+    string what;
+    what = $sformatf("get-work taken %0d edges after the release that makes a join completion, then a quick deschedule",
+                     2 + spacing);
+    fresh_core(what);
+    set_quick(1);
+    set_class(76, 6);
+    for (int c = 8; c < 12; c++)
+      set_mask(c, 32'h40);
+    tag = tag_for_flow(761, 22'h32);
+    h = queue_add(0, 75, tag, ATOMIC, 0);
+    p = queue_add(0, 76, tag, ATOMIC, 0);
+    e = queue_add(0, 78, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(1, STATUS_WORK, h, what);
+    get_expect(2, STATUS_WORK, e, what);
+    wait_quiet(what);
+    tick(8);
+    at = cyc + 4;
+    queue_tag(1, OP_RELEASE, 0, 0, 0, 0, at);
+    queue_get(8, at + 2 + spacing);
+    queue_tag(2, OP_DESCHEDULE, 0, 0, 76, 1, at + 3 + spacing);
+    wait_quiet(what);
+    expect_spacing(ts_take_cycle[1], gw_take_cycle[8], 2 + spacing, what);
+    expect_spacing(ts_take_cycle[1], ts_take_cycle[2], 3 + spacing, what);
+    if (spacing <= 1) begin
+      if (rsp_status[8] != STATUS_EMPTY)
+        fail($sformatf("%s: the get-work finds work %0d, but it issues before group 76 joins the ready list", what,
+                       rsp_wid[8]));
+      take_in_order(9, work_list(e, p), what);
+    end else begin
+      if (rsp_wid[8] != p)
+        fail($sformatf("%s: the get-work returns work %0d, expected the parked entry %0d", what, rsp_wid[8], p));
+      take_in_order(9, work_list(e), what);
+    end
+    get_expect(11, STATUS_EMPTY, NONE, what);
+    release_held(what);
+  endtask
+
+  // A quick deschedule moves only the group list: the entry keeps its place in its flow, so when it is
+  // released from the head, its parked atomic successor is queued, and an ordered entry behind it waits
+  // until then.
+  task automatic quick_flow_place(bit atomic_next);
+    int h;
+    int n;
+    int a;
+    int prior;
+    bit [31:0] tag;
+    string what;
+    if (atomic_next)
+      what = "quick deschedule of a flow head with parked atomic work behind it";
+    else
+      what = "quick deschedule of a flow head with ordered work behind it";
+    fresh_core(what);
+    set_quick(1);
+    tag = tag_for_flow(900, 22'h21);
+    h = queue_add(0, 90, tag, ORDERED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, h, what);
+    n = queue_add(0, 91, tag, atomic_next ? ATOMIC : ORDERED, 0);
+    a = queue_add(0, 92, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    if (!atomic_next) begin
+      get_expect(1, STATUS_WORK, n, what);
+      tag_expect(1, OP_SWITCH, tag_for_flow(901, 22'h22), ORDERED, 0, 0, $sformatf("%s: switch behind the head", what));
+    end
+    deschedule_expect(0, 92, 1, what);
+    take_in_order(2, work_list(h, a), what);
+    prior = gnt_count[1];
+    tag_expect(2, OP_RELEASE, 0, 0, 0, 1, what);
+    if (atomic_next)
+      get_expect(4, STATUS_WORK, n, $sformatf("%s: the successor is queued once the head is released", what));
+    else
+      wait_grant(1, prior, $sformatf("%s: the switch behind completes once the head is released", what));
+    release_held(what);
+  endtask
+
+  // QUICK written at random points of traffic with many deschedules, a third of them with the bit set
+  task automatic quick_in_traffic();
+    string what;
+    what = "QUICK written in traffic";
+    fresh_core(what);
+    for (int c = 0; c < CONTEXTS; c++)
+      engine_auto[c] = 1;
+    set_traffic_defaults();
+    knob_groups = 12;
+    knob_flows = 16;
+    knob_get = 90;
+    knob_hold_max = 6;
+    knob_switch = 10;
+    knob_deschedule = 60;
+    gen_on = 1;
+    for (int k = 0; k < 16; k++) begin
+      tick(rng.range(20, 120));
+      set_quick(rng.chance(50));
+    end
+    drain_all(what);
+    manual(0, CONTEXTS - 1);
+    check_counters(what);
+  endtask
+
+  // a quick deschedule returns e into a group that holds a, at the head when head is set
+  task automatic quick_probe(int group, bit head, string what);
+    int e;
+    int a;
+    e = queue_add(0, group + 1, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    get_expect(0, STATUS_WORK, e, what);
+    a = queue_add(0, group, 0, UNTAGGED, 0);
+    wait_quiet(what);
+    deschedule_expect(0, group, 1, what);
+    take_in_order(1, head ? work_list(e, a) : work_list(a, e), what);
+    release_held(what);
+  endtask
+
+  // Each reset alone in traffic with QUICK set. A core reset clears it, and a CONTROL write asked for
+  // during the reset is taken once initialization ends. A register-port reset keeps it, and a read
+  // asked for during that reset is taken on its first edge after it.
+  task automatic quick_resets();
+    int id;
+    string what;
+    what = "QUICK across resets";
+    fresh_core(what);
+    set_quick(1);
+    for (int c = 0; c < CONTEXTS; c++)
+      engine_auto[c] = 1;
+    set_traffic_defaults();
+    knob_add_aw = 80;
+    knob_add_pi = 60;
+    knob_get = 90;
+    knob_hold_max = 4;
+    knob_deschedule = 50;
+    gen_on = 1;
+    tick(500);
+    gen_on = 0;
+    core_reset(5);
+    wait_live(what);
+    reg_expect(REG_CONTROL, 0, $sformatf("%s: QUICK after a core reset in traffic", what));
+    drain_all(what);
+    manual(0, CONTEXTS - 1);
+    quick_probe(80, 0, $sformatf("%s: tail insert after the core reset", what));
+
+    set_quick(1);
+    gen_on = 0;
+    fork
+      core_reset(6);
+      begin
+        @(negedge rst_n);
+        id = reg_next_id++;
+        reg_queue.push_back('{write: 1, addr: REG_CONTROL, data: 1, id: id});
+      end
+    join
+    wait_live(what);
+    quick_want = 1;
+    wait_access(id, $sformatf("%s: CONTROL write asked for during the core reset", what));
+    quick_probe(82, 1, $sformatf("%s: head insert after the write that followed the core reset", what));
+
+    for (int c = 0; c < 40; c++)
+      engine_auto[c] = 1;
+    knob_deschedule = 50;
+    gen_on = 1;
+    tick(300);
+    fork
+      reg_reset(4);
+      begin
+        @(negedge reg_rst_n);
+        id = reg_next_id++;
+        reg_queue.push_back('{write: 0, addr: REG_CONTROL, data: 0, id: id});
+      end
+    join
+    wait_access(id, $sformatf("%s: CONTROL read asked for during the register-port reset", what));
+    if (reg_result != 1)
+      fail($sformatf("%s: CONTROL reads %h after a register-port reset, QUICK must stay set", what, reg_result));
+    tick(200);
+    drain_all(what);
+    manual(0, CONTEXTS - 1);
+    quick_probe(84, 1, $sformatf("%s: head insert after the register-port reset", what));
+    set_quick(0);
+  endtask
+
+  task automatic test_quick();
+    string only;
+    if (!$value$plusargs("quick_case=%s", only))
+      only = "";
+    manual(0, CONTEXTS - 1);
+    if (only == "" || only == "bit")
+      quick_bit_cases();
+    if (only == "" || only == "empty")
+      quick_empty_group();
+    if (only == "" || only == "pop") begin
+      for (int offset = -2; offset <= 3; offset++)
+        quick_pop_meet(offset, 3);
+      quick_pop_meet(0, 1);
+      quick_pop_meet(1, 1);
+    end
+    if (only == "" || only == "append") begin
+      for (int start = 0; start < 2; start++) begin
+        quick_appends(start, 0);
+        quick_appends(start, 1);
+      end
+    end
+    if (only == "" || only == "class")
+      quick_class_move();
+    if (only == "" || only == "completion")
+      for (int order = 0; order < 2; order++) begin
+        quick_completion(order, 0);
+        quick_completion(order, 1);
+      end
+    if (only == "" || only == "lane") begin
+      for (int spacing = -1; spacing <= 2; spacing++) begin
+        quick_beside_join(0, spacing);
+        quick_beside_join(1, spacing);
+      end
+      quick_get_between(1);
+      quick_get_between(2);
+    end
+    if (only == "" || only == "flow") begin
+      quick_flow_place(1);
+      quick_flow_place(0);
+    end
+    if (only == "" || only == "traffic")
+      quick_in_traffic();
+    if (only == "" || only == "resets")
+      quick_resets();
+    fresh_core("quick-return cases");
+  endtask
diff -ruN a/tb/wqm_tb_tests.svh b/tb/wqm_tb_tests.svh
--- a/tb/wqm_tb_tests.svh
+++ b/tb/wqm_tb_tests.svh
@@ -256,7 +256,7 @@
     regs = reg_accesses;
     classes = class_accesses;
     prior = cyc;
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     after = cyc;
     for (int i = 0; i < 12; i++)
       reg_read_word(REG_CYCLES + 16'(i), v[i]);
@@ -326,6 +326,7 @@
       "reg_reset": test_reg_reset();
       "limits": test_limits();
       "directed": test_directed();
+      "quick": test_quick();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -334,7 +335,7 @@
   // sustained workload
 
   task automatic snapshot(output bit [31:0] cycles, output bit [31:0] issued, output bit [31:0] conflicts);
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     reg_read_word(REG_CYCLES, cycles);
     reg_read_word(REG_ISSUED, issued);
     reg_read_word(REG_CONFLICTS, conflicts);
@@ -494,6 +495,7 @@
     set_mask(c, m);
     g = knob_group_base + rng.below(knob_groups);
     set_class(g, rng.below(num_classes + 2));
+    set_quick(rng.chance(50));
   endtask
 
   // a class of its own for each group of the pool keeps every ready list short
@@ -651,7 +653,7 @@
 
   task automatic read_conflicts(output int value);
     bit [31:0] v;
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     reg_read_word(REG_CONFLICTS, v);
     value = int'(v);
   endtask
@@ -1289,7 +1291,7 @@
 
     // every entry is free again once the untagged work is drained
     drain_all(what);
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     reg_expect(REG_FREE, ENTRIES, $sformatf("%s: FREE once every entry has left", what));
 
     // each flow takes new ordered work in order: X heads it, so a switch of Y behind X waits for X
@@ -1654,10 +1656,14 @@
     bit [15:0] empty_addresses[] = '{16'h0003, 16'h000f, 16'h001c, 16'h00ff, 16'h0130, 16'h0fff, 16'h1800, 16'hffff};
 
     reg_expect(REG_CONTROL, 0, "CONTROL after reset");
-    reg_write_word(REG_CONTROL, 32'h1);
-    reg_expect(REG_CONTROL, 0, "CONTROL quick-return bit is reserved");
-    reg_write_word(REG_CONTROL, 32'hffff_ffff);
-    reg_expect(REG_CONTROL, 0, "CONTROL reads zero");
+    set_quick(1);
+    reg_expect(REG_CONTROL, 1, "CONTROL QUICK set");
+    reg_write_word(REG_CONTROL, 32'hffff_fffd);
+    reg_expect(REG_CONTROL, 1, "CONTROL reads QUICK alone");
+    reg_write_word(REG_CONTROL, snapshot_word());
+    reg_expect(REG_CONTROL, 1, "CONTROL snapshot keeps QUICK");
+    set_quick(0);
+    reg_expect(REG_CONTROL, 0, "CONTROL QUICK cleared");
     foreach (empty_addresses[i]) begin
       reg_write_word(empty_addresses[i], 32'hffff_ffff);
       reg_expect(empty_addresses[i], 0, "unused address");
@@ -1702,7 +1708,7 @@
 
     // counters hold between snapshots
     gen_on = 1;
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     reg_read_word(REG_CYCLES, v);
     tick(200);
     reg_read_word(REG_CYCLES, v2);
@@ -1711,7 +1717,7 @@
     reg_read_word(REG_ADDS, v);
     tick(100);
     reg_expect(REG_ADDS, v, "ADDS holds without a snapshot");
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     reg_read_word(REG_CYCLES, v2);
     if (v2 <= v)
       fail("CYCLES does not advance after a snapshot");
@@ -1833,7 +1839,7 @@
       for (int e = 0; e < 3; e++)
         void'(queue_add(0, 9, 0, UNTAGGED, 0));
       wait_quiet("R9");
-      reg_write_word(REG_CONTROL, 32'h2);
+      reg_write_word(REG_CONTROL, snapshot_word());
       reg_read_word(REG_ADDS, pre);
       if (pre == 0)
         fail("R9: ADDS reads zero although work was added");
@@ -1917,7 +1923,7 @@
 
     // reset while the acknowledge is high and while it falls
     for (int phase = 0; phase < 2; phase++) begin
-      reg_write_word(REG_CONTROL, 32'h2);
+      reg_write_word(REG_CONTROL, snapshot_word());
       id = reg_next_id++;
       reg_queue.push_back('{write: 0, addr: REG_CYCLES, data: 0, id: id});
       start = cyc;
@@ -2121,7 +2127,7 @@
     wait_quiet("bad descriptors");
     get_expect(4, STATUS_EMPTY, NONE, "bad descriptors are not stored");
 
-    // quick-return bit is ignored by the base revision
+    // the quick-return bit is ignored while QUICK is clear
     x = queue_add(0, 8, 0, UNTAGGED, 0);
     y = queue_add(0, 8, 0, UNTAGGED, 0);
     get_expect(5, STATUS_WORK, x, "quick return");
@@ -2152,7 +2158,7 @@
       if (cyc - start > 4000)
         fail("add-work port stays ready with every entry in use");
     end
-    reg_write_word(REG_CONTROL, 32'h2);
+    reg_write_word(REG_CONTROL, snapshot_word());
     reg_expect(REG_FREE, 0, "FREE with every entry in use");
     prior = aw_queue.size();
     get_expect(7, STATUS_WORK, NONE, "full");
