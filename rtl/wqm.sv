module wqm
  import wqm_pkg::*;
#(
  parameter int NUM_CLASSES = 20
) (
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // engine add-work
  input  logic aw_valid,
  output logic aw_ready,
  input  logic [127:0] aw_data,

  // packet-input add-work
  input  logic pi_valid,
  output logic pi_ready,
  input  logic [127:0] pi_data,

  // get-work
  input  logic gw_req_valid,
  output logic gw_req_ready,
  input  logic [5:0] gw_req_ctx,
  output logic gw_rsp_valid,
  output logic [5:0] gw_rsp_ctx,
  output logic [1:0] gw_rsp_status,
  output logic [127:0] gw_rsp_data,

  // tag switch, deschedule and release
  input  logic ts_req_valid,
  output logic ts_req_ready,
  input  logic [5:0] ts_req_ctx,
  input  logic [1:0] ts_req_op,
  input  logic [31:0] ts_req_tag,
  input  logic [1:0] ts_req_type,
  input  logic [10:0] ts_req_group,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ts_req_quick,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] ts_gnt_valid,
  output logic [11:0] ts_gnt_ctx,

  // register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  logic core_reset;
  logic reg_reset;

  // resets, each synchronized in its own domain
  wqm_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  wqm_reset_sync u_reg_reset (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .reset(reg_reset)
  );

  // register side
  logic bridge_req;
  logic bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic mask_write;
  logic [CONTEXT_BITS-1:0] mask_context;
  logic [NUM_CLASSES-1:0] mask_data;
  logic [NUM_CLASSES-1:0] mask_read_data;
  logic class_op_valid;
  logic class_op_write;
  logic [GROUP_BITS-1:0] class_op_group;
  logic [CLASS_BITS-1:0] class_op_class;
  logic class_op_taken;
  logic class_op_done;
  logic [CLASS_BITS-1:0] class_op_read_data;
  logic [LANES-1:0] event_issued;
  logic event_conflict;
  logic event_add;
  logic event_get;
  logic event_empty;
  logic event_refused;
  logic event_switch;
  logic event_deschedule;
  logic event_release;
  logic event_completion;
  logic [ENTRY_BITS:0] free_count;

  wqm_reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  logic init_active;
  logic [ROW_BITS-1:0] init_row;
  logic init_done;

  wqm_csr #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_csr (
    .clk(clk),
    .core_reset(core_reset),
    .init_done(init_done),
    .scan_en(scan_en),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .mask_write(mask_write),
    .mask_context(mask_context),
    .mask_data(mask_data),
    .mask_read_data(mask_read_data),
    .class_op_valid(class_op_valid),
    .class_op_write(class_op_write),
    .class_op_group(class_op_group),
    .class_op_class(class_op_class),
    .class_op_taken(class_op_taken),
    .class_op_done(class_op_done),
    .class_op_read_data(class_op_read_data),
    .event_issued(event_issued),
    .event_conflict(event_conflict),
    .event_add(event_add),
    .event_get(event_get),
    .event_empty(event_empty),
    .event_refused({3'd0, event_refused}),
    .event_switch(event_switch),
    .event_deschedule(event_deschedule),
    .event_release(event_release),
    .event_completion(event_completion),
    .free_count(free_count)
  );

  // request ports
  logic [1:0] add_valid;
  logic [1:0][DESC_BITS-1:0] add_desc;
  logic [1:0] add_buffered;
  logic [1:0] add_refused;
  logic [1:0][FLOW_BITS-1:0] add_flow;
  logic [1:0] add_arrival;
  logic [1:0] add_take;
  logic get_valid;
  logic [CONTEXT_BITS-1:0] get_port_ctx;
  logic get_buffered;
  logic get_arrival;
  logic get_take;
  logic switch_valid;
  logic [52:0] switch_head;
  logic switch_buffered;
  logic switch_arrival;
  logic switch_take;

  wqm_ingress u_aw_ingress (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .enable(init_done),
    .valid_in(aw_valid),
    .data_in(aw_data),
    .ready_out(aw_ready),
    .head_valid(add_valid[0]),
    .head_desc(add_desc[0]),
    .head_buffered(add_buffered[0]),
    .head_refused(add_refused[0]),
    .head_flow(add_flow[0]),
    .take(add_take[0]),
    .arrival(add_arrival[0])
  );

  wqm_ingress u_pi_ingress (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .enable(init_done),
    .valid_in(pi_valid),
    .data_in(pi_data),
    .ready_out(pi_ready),
    .head_valid(add_valid[1]),
    .head_desc(add_desc[1]),
    .head_buffered(add_buffered[1]),
    .head_refused(add_refused[1]),
    .head_flow(add_flow[1]),
    .take(add_take[1]),
    .arrival(add_arrival[1])
  );

  wqm_port #(
    .WIDTH(CONTEXT_BITS)
  ) u_gw_port (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .enable(init_done),
    .valid_in(gw_req_valid),
    .data_in(gw_req_ctx),
    .ready_out(gw_req_ready),
    .head_valid(get_valid),
    .head_data(get_port_ctx),
    .head_buffered(get_buffered),
    .take(get_take),
    .arrival(get_arrival)
  );

  // the quick-return bit is reserved in this revision and not taken in
  wqm_port #(
    .WIDTH(53)
  ) u_ts_port (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .enable(init_done),
    .valid_in(ts_req_valid),
    .data_in({ts_req_group, ts_req_type, ts_req_tag, ts_req_op, ts_req_ctx}),
    .ready_out(ts_req_ready),
    .head_valid(switch_valid),
    .head_data(switch_head),
    .head_buffered(switch_buffered),
    .take(switch_take),
    .arrival(switch_arrival)
  );

  // issue
  logic [CONTEXT_BITS-1:0] get_ctx;
  logic get_idle;
  logic [NUM_CLASSES-1:0] get_mask;
  logic [CONTEXT_BITS-1:0] switch_ctx;
  logic switch_hold;
  logic switch_waiting;
  logic [ENTRY_BITS-1:0] switch_entry;
  logic [FLOW_BITS-1:0] switch_flow;
  logic [1:0] switch_type;
  logic [CONTEXT_BITS-1:0] done_ctx;
  logic [FLOW_BITS-1:0] done_flow;
  logic [1:0] done_type;
  logic [NUM_CONTEXTS-1:0] grant_waiting;
  logic pick_valid;
  logic [7:0] pick_bank;
  logic [7:0] pick_avoid;
  logic pick_shared;
  logic [CLASS_BITS-1:0] pick_class;
  logic [GROUP_BITS-1:0] pick_group;
  logic free_valid;
  logic [ENTRY_BITS-1:0] free_head;
  logic allocate;
  logic [LANES-1:0] done_push;
  done_t [LANES-1:0] done_entry;
  logic [4:0] group_occupancy;
  logic [3:0] flow_occupancy;
  logic [3:0] links_occupancy;
  logic [2:0] store_occupancy;
  logic [LANES-1:0] held_valid;
  logic [LANES-1:0][FLOW_BITS-1:0] held_flow;
  logic pop_valid;
  logic [ENTRY_BITS-1:0] pop_entry;
  logic move_start;
  logic move_end;
  logic [CLASS_BITS-1:0] move_class;
  logic moving;
  logic [CLASS_BITS-1:0] moving_class;
  logic done_first;
  logic [LANES-1:0] group_read;
  logic [LANES-1:0][7:0] group_bank;
  logic [LANES-1:0] flow_read_leave;
  logic [LANES-1:0] flow_read_enter;
  logic [LANES-1:0] links_read;
  logic [LANES-1:0] preread;
  logic [LANES-1:0] preread_attempt;
  logic [LANES-1:0] held_keep;
  logic [LANES-1:0] issue;
  op_t [LANES-1:0] issue_ops;
  logic [LANES-1:0] issue_held;
  logic store_valid;
  logic [ENTRY_BITS-1:0] store_entry;
  logic [118:0] store_data;
  logic [2:0] store_fields;
  op_t [LANES-1:0] p2_ops;
  op_t [LANES-1:0] p3_ops;

  wqm_issue u_issue (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .init_done(init_done),
    .add_valid(add_valid),
    .add_desc(add_desc),
    .add_buffered(add_buffered),
    .add_refused(add_refused),
    .add_flow(add_flow),
    .add_arrival(add_arrival),
    .add_take(add_take),
    .get_valid(get_valid),
    .get_port_ctx(get_port_ctx),
    .get_buffered(get_buffered),
    .get_arrival(get_arrival),
    .get_take(get_take),
    .switch_valid(switch_valid),
    .switch_port_ctx(switch_head[5:0]),
    .switch_port_op(switch_head[7:6]),
    .switch_port_tag(switch_head[39:8]),
    .switch_port_type(switch_head[41:40]),
    .switch_port_group(switch_head[52:42]),
    .switch_buffered(switch_buffered),
    .switch_arrival(switch_arrival),
    .switch_take(switch_take),
    .get_ctx(get_ctx),
    .get_idle(get_idle),
    .switch_ctx(switch_ctx),
    .switch_hold(switch_hold),
    .switch_waiting(switch_waiting),
    .switch_entry(switch_entry),
    .switch_flow(switch_flow),
    .switch_type(switch_type),
    .done_ctx(done_ctx),
    .done_flow(done_flow),
    .done_type(done_type),
    .grant_waiting(grant_waiting),
    .pick_valid(pick_valid),
    .pick_class(pick_class),
    .pick_group(pick_group),
    .pick_bank(pick_bank),
    .pick_avoid(pick_avoid),
    .pick_shared(pick_shared),
    .free_valid(free_valid),
    .free_head(free_head),
    .allocate(allocate),
    .class_op_valid(class_op_valid),
    .class_op_write(class_op_write),
    .class_op_group(class_op_group),
    .class_op_class(class_op_class),
    .class_op_taken(class_op_taken),
    .done_push(done_push),
    .done_entry(done_entry),
    .group_occupancy(group_occupancy),
    .flow_occupancy(flow_occupancy),
    .links_occupancy(links_occupancy),
    .store_occupancy(store_occupancy),
    .held_valid(held_valid),
    .held_flow(held_flow),
    .pop_valid(pop_valid),
    .pop_bank(pop_entry[1:0]),
    .move_start(move_start),
    .move_end(move_end),
    .move_class(move_class),
    .moving(moving),
    .moving_class(moving_class),
    .done_first(done_first),
    .group_read(group_read),
    .group_bank(group_bank),
    .flow_read_leave(flow_read_leave),
    .flow_read_enter(flow_read_enter),
    .links_read(links_read),
    .preread(preread),
    .preread_attempt(preread_attempt),
    .held_keep(held_keep),
    .issue(issue),
    .issue_ops(issue_ops),
    .issue_held(issue_held),
    .store_valid(store_valid),
    .store_entry(store_entry),
    .store_data(store_data),
    .store_fields(store_fields),
    .p2_ops(p2_ops),
    .p3_ops(p3_ops),
    .event_issued(event_issued),
    .event_conflict(event_conflict),
    .event_add(event_add),
    .event_refused(event_refused),
    .event_switch(event_switch),
    .event_deschedule(event_deschedule),
    .event_release(event_release),
    .event_completion(event_completion)
  );

  // class table
  logic take_valid;
  logic take_move;
  logic [CLASS_BITS-1:0] take_class;
  logic [GROUP_BITS-1:0] change_group;
  logic empty_after;
  logic join_valid;
  logic [CLASS_BITS-1:0] row_class;
  logic [3:0][CLASS_BITS-1:0] class_sources;
  logic [2:0] class_source;
  logic [GROUP_BITS-1:0] row_link;
  logic join_done_valid;
  logic [CLASS_BITS-1:0] join_done_class;
  logic [GROUP_BITS-1:0] join_done_group;
  logic class_link_valid;
  logic [GROUP_BITS-1:0] class_link_row;
  logic [GROUP_BITS-1:0] class_link_data;
  logic [NUM_CLASSES-1:0] class_link_choice;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] class_link_tails;
  logic join_link_valid;
  logic [GROUP_BITS-1:0] join_link_row;
  logic [GROUP_BITS-1:0] join_link_data;

  wqm_class #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_class (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .pick_mask(get_mask),
    .moving(moving),
    .moving_class(moving_class),
    .pick_valid(pick_valid),
    .pick_class(pick_class),
    .pick_group(pick_group),
    .pick_bank(pick_bank),
    .pick_avoid(pick_avoid),
    .pick_shared(pick_shared),
    .take_valid(take_valid),
    .take_move(take_move),
    .take_class(take_class),
    .change_group(change_group),
    .move_end(move_end),
    .empty_after(empty_after),
    .join_valid(join_valid),
    .row_class(row_class),
    .class_sources(class_sources),
    .class_source(class_source),
    .row_link(row_link),
    .join_done_valid(join_done_valid),
    .join_done_class(join_done_class),
    .join_done_group(join_done_group),
    .link_valid(class_link_valid),
    .link_row(class_link_row),
    .link_data(class_link_data),
    .link_choice(class_link_choice),
    .link_tails(class_link_tails),
    .join_link_valid(join_link_valid),
    .join_link_row(join_link_row),
    .join_link_data(join_link_data)
  );

  // group table
  logic group_join;
  logic [LANES-1:0] group_link_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] group_link_row;
  logic [LANES-1:0][ENTRY_BITS-1:0] group_link_next;
  logic class_done;
  logic [CLASS_BITS-1:0] class_value;
  logic [ENTRY_BITS-1:0] pop_next;

  wqm_group #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_group (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .done_first(done_first),
    .read_valid(group_read),
    .read_bank(group_bank),
    .issue_ops(issue_ops),
    .p2_ops(p2_ops),
    .group_join(group_join),
    .move_start(move_start),
    .move_end(move_end),
    .move_class(move_class),
    .pop_valid(pop_valid),
    .pop_entry(pop_entry),
    .link_valid(group_link_valid),
    .link_row(group_link_row),
    .link_next(group_link_next),
    .class_done(class_done),
    .class_value(class_value),
    .take_valid(take_valid),
    .take_move(take_move),
    .take_class(take_class),
    .change_group(change_group),
    .empty_after(empty_after),
    .join_valid(join_valid),
    .row_class(row_class),
    .class_sources(class_sources),
    .class_source(class_source),
    .row_link(row_link),
    .class_link_valid(class_link_valid),
    .class_link_row(class_link_row),
    .class_link_data(class_link_data),
    .class_link_choice(class_link_choice),
    .class_link_tails(class_link_tails),
    .join_done_valid(join_done_valid),
    .join_done_class(join_done_class),
    .join_done_group(join_done_group),
    .join_link_valid(join_link_valid),
    .join_link_row(join_link_row),
    .join_link_data(join_link_data),
    .pop_next(pop_next),
    .occupancy(group_occupancy)
  );

  // flow table
  links_row_t [LANES-1:0] leave_links;
  logic [LANES-1:0] leave_ok;
  logic [LANES-1:0] successor_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] successor_entry;
  logic [LANES-1:0][GROUP_BITS-1:0] successor_group;
  logic [LANES-1:0] successor_atomic;
  logic [LANES-1:0] successor_released;
  logic [LANES-1:0] enter_now;
  logic [LANES-1:0] enter_was_empty;
  logic [LANES-1:0] return_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] return_entry;
  logic released_set;
  logic released_clear;
  logic [LANES-1:0] flow_link_valid;
  logic [LANES-1:0][ENTRY_BITS-1:0] flow_link_row;
  links_row_t [LANES-1:0] flow_link_data;

  wqm_flow u_flow (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .init_active(init_active),
    .init_row(init_row),
    .done_first(done_first),
    .read_leave(flow_read_leave),
    .read_enter(flow_read_enter),
    .preread(preread),
    .preread_attempt(preread_attempt),
    .held_keep(held_keep),
    .issue(issue),
    .issue_held(issue_held),
    .issue_ops(issue_ops),
    .held_valid(held_valid),
    .held_flow(held_flow),
    .p2_ops(p2_ops),
    .leave_links(leave_links),
    .leave_ok(leave_ok),
    .successor_valid(successor_valid),
    .successor_entry(successor_entry),
    .successor_group(successor_group),
    .successor_atomic(successor_atomic),
    .enter_now(enter_now),
    .enter_was_empty(enter_was_empty),
    .group_join(group_join),
    .free_valid(return_valid),
    .free_entry(return_entry),
    .released_set(released_set),
    .released_clear(released_clear),
    .link_valid(flow_link_valid),
    .link_row(flow_link_row),
    .link_data(flow_link_data),
    .occupancy(flow_occupancy)
  );

  // entries and links
  logic [118:0] pop_row;

  wqm_entry u_entry (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .done_first(done_first),
    .links_read(links_read),
    .issue_ops(issue_ops),
    .store_valid(store_valid),
    .store_entry(store_entry),
    .store_data(store_data),
    .store_fields(store_fields),
    .free_valid(free_valid),
    .free_head(free_head),
    .allocate(allocate),
    .free_count(free_count),
    .p2_ops(p2_ops),
    .leave_links(leave_links),
    .pop_valid(pop_valid),
    .pop_entry(pop_entry),
    .group_link_valid(group_link_valid),
    .group_link_row(group_link_row),
    .group_link_next(group_link_next),
    .flow_link_valid(flow_link_valid),
    .flow_link_row(flow_link_row),
    .flow_link_data(flow_link_data),
    .return_valid(return_valid),
    .return_entry(return_entry),
    .released_set(released_set),
    .released_clear(released_clear),
    .successor_entry(successor_entry),
    .successor_released(successor_released),
    .pop_next(pop_next),
    .pop_row(pop_row),
    .links_occupancy(links_occupancy),
    .store_occupancy(store_occupancy)
  );

  // contexts, successor matches and grants
  logic [2*LANES-1:0] grant_valid;
  logic [2*LANES-1:0][CONTEXT_BITS-1:0] grant_ctx;
  logic p3_get;
  logic [ENTRY_BITS-1:0] p3_entry;

  assign p3_get = p3_ops[LANE_PORT].valid & (p3_ops[LANE_PORT].kind == OP_GET) & p3_ops[LANE_PORT].accepted
                & p3_ops[LANE_PORT].work;

  always_ff @(posedge clk) begin
    if (core_reset)
      p3_entry <= '0;
    else
      p3_entry <= pop_entry;
  end

  wqm_context #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_context (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .get_ctx(get_ctx),
    .get_idle(get_idle),
    .get_mask(get_mask),
    .switch_ctx(switch_ctx),
    .switch_hold(switch_hold),
    .switch_waiting(switch_waiting),
    .switch_entry(switch_entry),
    .switch_flow(switch_flow),
    .switch_type(switch_type),
    .done_ctx(done_ctx),
    .done_flow(done_flow),
    .done_type(done_type),
    .issue(issue[LANE_PORT]),
    .issue_op(issue_ops[LANE_PORT]),
    .p2_ops(p2_ops),
    .leave_ok(leave_ok),
    .enter_now(enter_now),
    .enter_was_empty(enter_was_empty),
    .successor_valid(successor_valid),
    .successor_entry(successor_entry),
    .successor_group(successor_group),
    .successor_atomic(successor_atomic),
    .successor_released(successor_released),
    .done_push(done_push),
    .done_entry(done_entry),
    .grant_valid(grant_valid),
    .grant_ctx(grant_ctx),
    .p3_get(p3_get),
    .p3_ctx(p3_ops[LANE_PORT].ctx),
    .p3_entry(p3_entry),
    .p3_flow(pop_row[118:109]),
    .p3_type(pop_row[TYPE_LSB +: 2]),
    .mask_write(mask_write),
    .mask_context(mask_context),
    .mask_data(mask_data),
    .mask_read_data(mask_read_data)
  );

  // responses, grants and the grant backlog
  wqm_egress u_egress (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .p3_op(p3_ops[LANE_PORT]),
    .pop_row(pop_row[108:0]),
    .grant_valid(grant_valid),
    .grant_ctx(grant_ctx),
    .grant_waiting(grant_waiting),
    .gw_rsp_valid(gw_rsp_valid),
    .gw_rsp_ctx(gw_rsp_ctx),
    .gw_rsp_status(gw_rsp_status),
    .gw_rsp_data(gw_rsp_data),
    .ts_gnt_valid(ts_gnt_valid),
    .ts_gnt_ctx(ts_gnt_ctx),
    .event_get(event_get),
    .event_empty(event_empty)
  );

  // class register operations finish one cycle after P2, or after the move
  // step that ends a class move
  always_ff @(posedge clk) begin
    if (core_reset) begin
      class_op_done <= 1'b0;
      class_op_read_data <= '0;
    end else begin
      class_op_done <= class_done;
      class_op_read_data <= class_value;
    end
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
