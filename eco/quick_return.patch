diff -ru a/wqm.sv b/wqm.sv
--- a/wqm.sv
+++ b/wqm.sv
@@ -34,9 +34,7 @@
   input  logic [31:0] ts_req_tag,
   input  logic [1:0] ts_req_type,
   input  logic [10:0] ts_req_group,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic ts_req_quick,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [1:0] ts_gnt_valid,
   output logic [11:0] ts_gnt_ctx,
 
@@ -103,6 +101,7 @@
   logic event_release;
   logic event_completion;
   logic [ENTRY_BITS:0] free_count;
+  logic quick_enable;
 
   wqm_reg_bridge u_reg_bridge (
     .reg_clk(reg_clk),
@@ -159,7 +158,8 @@
     .event_deschedule(event_deschedule),
     .event_release(event_release),
     .event_completion(event_completion),
-    .free_count(free_count)
+    .free_count(free_count),
+    .quick_enable(quick_enable)
   );
 
   // request ports
@@ -224,6 +224,7 @@
     .enable(init_done),
     .valid_in(gw_req_valid),
     .data_in(gw_req_ctx),
+    .quick_in(1'b0),
     .ready_out(gw_req_ready),
     .head_valid(get_valid),
     .head_data(get_port_ctx),
@@ -232,9 +233,14 @@
     .arrival(get_arrival)
   );
 
-  // the quick-return bit is reserved in this revision and not taken in
+  // A deschedule carries no tag, so its quick-return bit takes the place of
+  // tag bit 0 after the port register (op bit 0 marks a deschedule, or the
+  // discarded op 3).
   wqm_port #(
-    .WIDTH(53)
+    .WIDTH(53),
+    .QUICK(1'b1),
+    .QUICK_SELECT(6),
+    .QUICK_FIELD(8)
   ) u_ts_port (
     .clk(clk),
     .reset(core_reset),
@@ -242,6 +248,7 @@
     .enable(init_done),
     .valid_in(ts_req_valid),
     .data_in({ts_req_group, ts_req_type, ts_req_tag, ts_req_op, ts_req_ctx}),
+    .quick_in(ts_req_quick),
     .ready_out(ts_req_ready),
     .head_valid(switch_valid),
     .head_data(switch_head),
@@ -305,6 +312,7 @@
   logic [118:0] store_data;
   logic [2:0] store_fields;
   op_t [LANES-1:0] p2_ops;
+  logic p2_quick;
   op_t [LANES-1:0] p3_ops;
 
   wqm_issue u_issue (
@@ -356,6 +364,7 @@
     .free_valid(free_valid),
     .free_head(free_head),
     .allocate(allocate),
+    .quick_enable(quick_enable),
     .class_op_valid(class_op_valid),
     .class_op_write(class_op_write),
     .class_op_group(class_op_group),
@@ -393,6 +402,7 @@
     .store_data(store_data),
     .store_fields(store_fields),
     .p2_ops(p2_ops),
+    .p2_quick(p2_quick),
     .p3_ops(p3_ops),
     .event_issued(event_issued),
     .event_conflict(event_conflict),
@@ -488,6 +498,7 @@
     .read_bank(group_bank),
     .issue_ops(issue_ops),
     .p2_ops(p2_ops),
+    .p2_quick(p2_quick),
     .group_join(group_join),
     .move_start(move_start),
     .move_end(move_end),
diff -ru a/wqm_csr.sv b/wqm_csr.sv
--- a/wqm_csr.sv
+++ b/wqm_csr.sv
@@ -40,7 +40,10 @@
   input  logic event_deschedule,
   input  logic event_release,
   input  logic event_completion,
-  input  logic [10:0] free_count
+  input  logic [10:0] free_count,
+
+  // quick-return control bit
+  output logic quick_enable
 );
 
   localparam logic [31:0] ID_VALUE = 32'h57514D01;
@@ -214,6 +217,15 @@
     counter_read[NUM_COUNTERS] = {21'd0, free_copy};
   end
 
+  // A snapshot write (bit 1 set) leaves QUICK alone, because base software
+  // writes 0x2 for a snapshot and would otherwise clear it.
+  always_ff @(posedge clk) begin
+    if (core_reset)
+      quick_enable <= 1'b0;
+    else if ((state == STATE_ACCESS) & access_write & control_hit & ~access_wdata[1])
+      quick_enable <= access_wdata[0];
+  end
+
   // read multiplexer
   assign status_value = {18'd0, 6'(NUM_CLASSES), 7'd0, init_done};
 
@@ -223,6 +235,8 @@
       read_value = ID_VALUE;
     if (status_hit)
       read_value = status_value;
+    if (control_hit)
+      read_value = {31'd0, quick_enable};
     if (counter_hit)
       read_value = counter_read[access_addr[3:0]];
     if (mask_hit | mask_high_hit)
diff -ru a/wqm_group.sv b/wqm_group.sv
--- a/wqm_group.sv
+++ b/wqm_group.sv
@@ -21,6 +21,7 @@
   // operations in P2
   /* verilator lint_off UNUSEDSIGNAL */
   input  op_t [LANES-1:0] p2_ops,
+  input  logic p2_quick,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic group_join,
   output logic move_start,
@@ -349,8 +350,9 @@
     if (append) begin
       write_row = 1'b1;
       next_row.nonempty = 1'b1;
-      next_row.tail = p2_ops[LANE_PORT].entry;
-      if (~row.nonempty)
+      if (~p2_quick | ~row.nonempty)
+        next_row.tail = p2_ops[LANE_PORT].entry;
+      if (p2_quick | ~row.nonempty)
         next_row.head = p2_ops[LANE_PORT].entry;
     end
     if (pop) begin
@@ -359,10 +361,13 @@
     end
   end
 
-  // group link of the old tail
+  // group link of the old tail, or of a quick-return entry to the old head,
+  // which comes straight from the links macro when a pop of this group is in P3.
+  // The quick bit selects without append, which settles late in the cycle: the
+  // link is written only under link_valid, and the row's fields only in an append.
   assign link_valid[LANE_PORT] = append & row.nonempty;
-  assign link_row[LANE_PORT] = row.tail;
-  assign link_next[LANE_PORT] = p2_ops[LANE_PORT].entry;
+  assign link_row[LANE_PORT] = p2_quick ? p2_ops[LANE_PORT].entry : row.tail;
+  assign link_next[LANE_PORT] = p2_quick ? row.head : p2_ops[LANE_PORT].entry;
 
   // A move ends when a step finds the group under its new class.
   assign move_end = active & (p2_ops[LANE_PORT].kind == OP_MOVE) & ~class_equal;
diff -ru a/wqm_ingress.sv b/wqm_ingress.sv
--- a/wqm_ingress.sv
+++ b/wqm_ingress.sv
@@ -30,6 +30,7 @@
     .enable(enable),
     .valid_in(valid_in),
     .data_in(data_in),
+    .quick_in(1'b0),
     .ready_out(ready_out),
     .head_valid(head_valid),
     .head_data(head_desc),
diff -ru a/wqm_issue.sv b/wqm_issue.sv
--- a/wqm_issue.sv
+++ b/wqm_issue.sv
@@ -73,6 +73,7 @@
   output logic allocate,
 
   // register operations
+  input  logic quick_enable,
   input  logic class_op_valid,
   input  logic class_op_write,
   input  logic [GROUP_BITS-1:0] class_op_group,
@@ -123,6 +124,7 @@
 
   // pipeline
   output op_t [LANES-1:0] p2_ops,
+  output logic p2_quick,
   output op_t [LANES-1:0] p3_ops,
 
   // counter events
@@ -161,6 +163,7 @@
   logic port_from_order;
   logic [2:0] order_index;
   op_t port_op;
+  logic port_quick;
 
   // completion queue
   done_t [DONE_DEPTH-1:0] done_queue;
@@ -307,6 +310,7 @@
   always_comb begin
     logic static_ok;
     port_op = '0;
+    port_quick = 1'b0;
     port_op.valid = port_found;
     static_ok = (switch_port_ctx < CONTEXT_BITS'(NUM_CONTEXTS)) & (switch_port_op != 2'd3)
               & ~((switch_port_op == TS_SWITCH) & (switch_port_type == 2'd3));
@@ -342,6 +346,7 @@
           end
           TS_DESCHEDULE: begin
             port_op.kind = OP_DESCHEDULE;
+            port_quick = switch_port_tag[0] & quick_enable;
           end
           TS_RELEASE: begin
             port_op.kind = OP_RELEASE;
@@ -769,6 +774,15 @@
     end
   end
 
+  // The quick-return bit of the port lane's operation has a register of its
+  // own, so that the operation registers keep their bit names in the netlist.
+  always_ff @(posedge clk) begin
+    if (reset)
+      p2_quick <= 1'b0;
+    else
+      p2_quick <= port_issue & ~moving & port_quick;
+  end
+
   // storage bounds
   always @(posedge clk) begin
     if (~reset) begin
diff -ru a/wqm_port.sv b/wqm_port.sv
--- a/wqm_port.sv
+++ b/wqm_port.sv
@@ -1,5 +1,10 @@
 module wqm_port #(
-  parameter int WIDTH = 8
+  parameter int WIDTH = 8,
+
+  // side bit that replaces data bit QUICK_FIELD while data bit QUICK_SELECT is set
+  parameter bit QUICK = 1'b0,
+  parameter int QUICK_SELECT = 0,
+  parameter int QUICK_FIELD = 0
 ) (
   input  logic clk,
   input  logic reset,
@@ -9,6 +14,9 @@
   // pins
   input  logic valid_in,
   input  logic [WIDTH-1:0] data_in,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic quick_in,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic ready_out,
 
   // oldest request waiting to issue
@@ -24,6 +32,7 @@
   logic capture_valid;
   logic capture_ready;
   logic [WIDTH-1:0] capture_data;
+  logic [WIDTH-1:0] request_data;
   logic push;
   logic [1:0] count;
   logic [1:0] next_count;
@@ -51,10 +60,28 @@
 
   assign arrival = capture_valid & capture_ready;
 
+  // The side bit has a port flop of its own and joins the request after the
+  // port registers, so the pins still reach their flops through no logic.
+  if (QUICK) begin : g_quick
+    logic capture_quick;
+
+    always_ff @(posedge clk) begin
+      capture_quick <= quick_in;
+    end
+
+    always_comb begin
+      request_data = capture_data;
+      if (capture_data[QUICK_SELECT])
+        request_data[QUICK_FIELD] = capture_quick;
+    end
+  end else begin : g_plain
+    assign request_data = capture_data;
+  end
+
   // head: the older buffered request, else this cycle's transfer
   assign head_buffered = count != 2'd0;
   assign head_valid = head_buffered | arrival;
-  assign head_data = head_buffered ? slot0 : capture_data;
+  assign head_data = head_buffered ? slot0 : request_data;
 
   assign pop = take & head_buffered;
   assign push = arrival & ~(take & ~head_buffered);
@@ -107,11 +134,11 @@
     if (pop & (count == 2'd2))
       slot0 <= slot1;
     else
-      slot0 <= capture_data;
+      slot0 <= request_data;
   end
 
   always_ff @(posedge slot1_clk) begin
-    slot1 <= capture_data;
+    slot1 <= request_data;
   end
 
 endmodule
