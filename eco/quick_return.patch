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
@@ -345,6 +352,7 @@
     .free_valid(free_valid),
     .free_head(free_head),
     .allocate(allocate),
+    .quick_enable(quick_enable),
     .class_op_valid(class_op_valid),
     .class_op_write(class_op_write),
     .class_op_group(class_op_group),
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
@@ -206,6 +209,15 @@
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
 
@@ -215,6 +227,8 @@
       read_value = ID_VALUE;
     if (status_hit)
       read_value = status_value;
+    if (control_hit)
+      read_value = {31'd0, quick_enable};
     if (counter_hit)
       read_value = counter_read[access_addr[3:0]];
     if (mask_hit)
diff -ru a/wqm_group.sv b/wqm_group.sv
--- a/wqm_group.sv
+++ b/wqm_group.sv
@@ -94,6 +94,7 @@
   group_row_t next_row;
   logic active;
   logic append;
+  logic front;
   logic pop;
   logic write_row;
 
@@ -283,6 +284,7 @@
   assign active = p2_op.valid & p2_op.accepted;
   assign append = active & (((p2_op.kind == OP_ADD) & group_join)
                           | (p2_op.kind == OP_DESCHEDULE) | (p2_op.kind == OP_QUEUE));
+  assign front = append & p2_op.quick;
   assign pop = active & (p2_op.kind == OP_GET) & p2_op.work;
   assign empty_after = single_row;
 
@@ -295,8 +297,9 @@
     if (append) begin
       write_row = 1'b1;
       next_row.nonempty = 1'b1;
-      next_row.tail = p2_op.entry;
-      if (~row.nonempty)
+      if (~front | ~row.nonempty)
+        next_row.tail = p2_op.entry;
+      if (front | ~row.nonempty)
         next_row.head = p2_op.entry;
     end
     if (pop) begin
@@ -309,10 +312,11 @@
     end
   end
 
-  // group link of the old tail
+  // group link of the old tail, or of a quick-return entry to the old head,
+  // which comes straight from the links macro when a pop of this group is in P3
   assign link_valid = append & row.nonempty;
-  assign link_row = row.tail;
-  assign link_next = p2_op.entry;
+  assign link_row = front ? p2_op.entry : row.tail;
+  assign link_next = front ? row.head : p2_op.entry;
 
   // A class write to a group on a ready list of another class starts a move,
   // and the move ends when a step finds the group under its new class.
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
@@ -68,6 +68,7 @@
   output logic allocate,
 
   // register operations
+  input  logic quick_enable,
   input  logic class_op_valid,
   input  logic class_op_write,
   input  logic [GROUP_BITS-1:0] class_op_group,
@@ -300,6 +301,7 @@
           end
           TS_DESCHEDULE: begin
             port_op.kind = OP_DESCHEDULE;
+            port_op.quick = switch_port_tag[0] & quick_enable;
           end
           TS_RELEASE: begin
             port_op.kind = OP_RELEASE;
diff -ru a/wqm_pkg.sv b/wqm_pkg.sv
--- a/wqm_pkg.sv
+++ b/wqm_pkg.sv
@@ -101,8 +101,10 @@
     logic [ENTRY_BITS-1:0] group_next;
   } links_row_t;
 
-  // an operation as it leaves issue
+  // an operation as it leaves issue, with quick first so that the other
+  // fields keep their bit positions from the base revision
   typedef struct packed {
+    logic quick;
     logic valid;
     logic [3:0] kind;
     logic accepted;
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
