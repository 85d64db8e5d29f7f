module wqm_issue
  import wqm_pkg::*;
#(
  parameter int GROUP_LIMIT = 5,
  parameter int FLOW_LIMIT = 4,
  parameter int LINKS_LIMIT = 4,
  parameter int STORE_LIMIT = 3,
  parameter int DONE_DEPTH = 8,
  parameter int DONE_HIGH = 5,
  parameter int DONE_PATIENCE = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // initialization of the group and flow tables
  output logic init_active,
  output logic [ROW_BITS-1:0] init_row,
  output logic init_done,

  // engine and packet-input add-work
  input  logic [1:0] add_valid,
  input  logic [1:0][DESC_BITS-1:0] add_desc,
  input  logic [1:0] add_buffered,
  input  logic [1:0] add_refused,
  input  logic [1:0][FLOW_BITS-1:0] add_flow,
  input  logic [1:0] add_arrival,
  output logic [1:0] add_take,

  // get-work
  input  logic get_valid,
  input  logic [CONTEXT_BITS-1:0] get_port_ctx,
  input  logic get_buffered,
  input  logic get_arrival,
  output logic get_take,

  // tag switch, deschedule and release
  input  logic switch_valid,
  input  logic [CONTEXT_BITS-1:0] switch_port_ctx,
  input  logic [1:0] switch_port_op,
  input  logic [31:0] switch_port_tag,
  input  logic [1:0] switch_port_type,
  input  logic [GROUP_BITS-1:0] switch_port_group,
  input  logic switch_buffered,
  input  logic switch_arrival,
  output logic switch_take,

  // context lookups
  output logic [CONTEXT_BITS-1:0] get_ctx,
  input  logic get_idle,
  output logic [CONTEXT_BITS-1:0] switch_ctx,
  input  logic switch_hold,
  input  logic switch_waiting,
  input  logic [ENTRY_BITS-1:0] switch_entry,
  input  logic [FLOW_BITS-1:0] switch_flow,
  input  logic [1:0] switch_type,
  output logic [CONTEXT_BITS-1:0] done_ctx,
  input  logic [FLOW_BITS-1:0] done_flow,
  input  logic [1:0] done_type,
  input  logic [NUM_CONTEXTS-1:0] grant_waiting,

  // class pick
  input  logic pick_valid,
  input  logic [CLASS_BITS-1:0] pick_class,
  input  logic [GROUP_BITS-1:0] pick_group,
  input  logic [7:0] pick_bank,
  output logic [7:0] pick_avoid,
  input  logic pick_shared,

  // free entries
  input  logic free_valid,
  input  logic [ENTRY_BITS-1:0] free_head,
  output logic allocate,

  // register operations
  input  logic class_op_valid,
  input  logic class_op_write,
  input  logic [GROUP_BITS-1:0] class_op_group,
  input  logic [CLASS_BITS-1:0] class_op_class,
  output logic class_op_taken,

  // completions found in P2, the port lane's first
  input  logic [LANES-1:0] done_push,
  input  done_t [LANES-1:0] done_entry,

  // what the bank rule looks at
  input  logic [4:0] group_occupancy,
  input  logic [3:0] flow_occupancy,
  input  logic [3:0] links_occupancy,
  input  logic [2:0] store_occupancy,
  input  logic [LANES-1:0] held_valid,
  input  logic [LANES-1:0][FLOW_BITS-1:0] held_flow,
  input  logic pop_valid,
  input  logic [1:0] pop_bank,

  // class move, from the group rows in P2
  input  logic move_start,
  input  logic move_end,
  input  logic [CLASS_BITS-1:0] move_class,
  output logic moving,
  output logic [CLASS_BITS-1:0] moving_class,

  // reads that each lane's candidate presents, and which lane goes first
  // in a bank that both want
  output logic done_first,
  output logic [LANES-1:0] group_read,
  output logic [LANES-1:0][7:0] group_bank,
  output logic [LANES-1:0] flow_read_leave,
  output logic [LANES-1:0] flow_read_enter,
  output logic [LANES-1:0] links_read,
  output logic [LANES-1:0] preread,
  output logic [LANES-1:0] preread_attempt,
  output logic [LANES-1:0] held_keep,

  // each lane's candidate, and whether it issues
  output logic [LANES-1:0] issue,
  output op_t [LANES-1:0] issue_ops,
  output logic [LANES-1:0] issue_held,
  output logic store_valid,
  output logic [ENTRY_BITS-1:0] store_entry,
  output logic [118:0] store_data,
  output logic [2:0] store_fields,

  // pipeline
  output op_t [LANES-1:0] p2_ops,
  output op_t [LANES-1:0] p3_ops,

  // counter events
  output logic [LANES-1:0] event_issued,
  output logic event_conflict,
  output logic event_add,
  output logic event_refused,
  output logic event_switch,
  output logic event_deschedule,
  output logic event_release,
  output logic event_completion
);

  localparam int ORDER_DEPTH = 8;
  localparam int DONE_BITS = $clog2(DONE_DEPTH + 1);
  localparam int PLACE_BITS = $clog2(DONE_DEPTH);
  localparam int AGE_BITS = $clog2(DONE_PATIENCE + 1);

  // initialization
  logic [ROW_BITS:0] init_count;

  // port order
  logic [ORDER_DEPTH-1:0][1:0] order_port;
  logic [3:0] order_count;
  logic [3:0] port_head;
  logic [3:0] port_buffered;
  logic [3:0] port_arrival;
  logic [ORDER_DEPTH-1:0][1:0] order_port_idle;
  logic [ORDER_DEPTH-1:0][1:0] order_port_issue;
  logic [3:0] order_count_idle;
  logic [3:0] order_count_issue;
  logic [3:0] port_eligible;
  logic port_found;
  logic [1:0] port_select;
  logic [3:0] port_onehot;
  logic port_from_order;
  logic [2:0] order_index;
  op_t port_op;

  // completion queue
  done_t [DONE_DEPTH-1:0] done_queue;
  logic [PLACE_BITS-1:0] done_first_place;
  logic [PLACE_BITS-1:0] done_last_place;
  logic [DONE_BITS-1:0] done_count;
  logic [AGE_BITS-1:0] done_age;
  done_t done_head;
  logic done_pop;
  logic done_high;
  logic done_urgent;

  // completion lane turn: set when the register operation goes first
  logic turn_register;

  // port lane
  op_t port_candidate;
  logic port_valid;
  logic port_present;
  logic [3:0] port_flow_banks;
  logic port_group_read;
  logic [7:0] port_group_bank;
  logic port_store;
  logic [118:0] port_store_data;
  logic [2:0] port_store_fields;
  logic from_switch;
  logic switch_static;
  logic switch_accepted;
  logic switch_leave;
  logic switch_enter;
  logic [FLOW_BITS-1:0] switch_enter_flow;
  logic switch_same;
  logic switch_held;
  logic switch_shared_bank;
  logic switch_use_held;
  logic switch_split;
  logic switch_preread;
  logic [3:0] port_shares;
  logic switch_waits;
  logic interlock;
  logic port_links_stall;
  logic port_get_stall;
  logic port_bank_lost;
  logic port_high_stall;
  logic join_beside;
  logic port_issue;

  // completion lane
  op_t done_candidate;
  logic done_valid;
  logic from_queue;
  logic done_present;
  logic [7:0] done_group_banks;
  logic [3:0] done_flow_banks;
  logic [3:0] done_links_banks;
  logic done_leave;
  logic done_enter;
  logic done_same;
  logic done_held;
  logic done_shared_bank;
  logic done_use_held;
  logic done_preread;
  logic done_links_stall;
  logic done_bank_lost;
  logic done_issue;

  // both lanes
  logic buffer_stall;
  logic hold_all;
  logic banks_shared;

  // initialization: one row of every group and flow bank per cycle
  always_ff @(posedge clk) begin
    if (reset)
      init_count <= '0;
    else if (init_active)
      init_count <= init_count + 1'b1;
  end

  assign init_active = init_count < (ROW_BITS + 1)'(INIT_CYCLES);
  assign init_row = init_count[ROW_BITS-1:0];
  assign init_done = ~init_active;

  // port heads in transfer order
  assign port_head = {switch_valid, get_valid, add_valid};
  assign port_buffered = {switch_buffered, get_buffered, add_buffered};
  assign port_arrival = {switch_arrival, get_arrival, add_arrival};

  // An add-work that needs an entry waits while none is free, and the other
  // ports go on past it; otherwise the oldest request issues first.
  assign port_eligible = port_head & {2'b11, ~(~add_refused & ~{2{free_valid}})};

  // Where each port first stands in the order queue, and which port stands
  // ahead of which, comes from registers; the eligibility of the heads,
  // which waits for the descriptor checks, then needs only a short compare.
  always_comb begin
    logic [3:0][ORDER_DEPTH-1:0] place;
    logic [3:0][ORDER_DEPTH-1:0] first_place;
    logic [3:0][ORDER_DEPTH-1:0] later_place;
    logic [3:0] queued;
    logic [3:0] eligible_queued;
    logic [3:0] oldest;
    logic [3:0] unbuffered;
    logic [3:0] lowest_unbuffered;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < ORDER_DEPTH; i++)
        place[q][i] = (4'(i) < order_count) & (order_port[i] == 2'(q));
      queued[q] = |place[q];
      later_place[q][0] = 1'b0;
      for (int i = 1; i < ORDER_DEPTH; i++)
        later_place[q][i] = later_place[q][i-1] | place[q][i-1];
      first_place[q] = place[q] & ~later_place[q];
    end
    eligible_queued = port_eligible & queued;
    for (int q = 0; q < 4; q++) begin
      oldest[q] = eligible_queued[q];
      for (int r = 0; r < 4; r++)
        if ((r != q) & eligible_queued[r] & (|(first_place[q] & later_place[r])))
          oldest[q] = 1'b0;
    end
    unbuffered = port_eligible & ~port_buffered;
    lowest_unbuffered[0] = unbuffered[0];
    for (int q = 1; q < 4; q++)
      lowest_unbuffered[q] = unbuffered[q] & ~(|(unbuffered & ((4'd1 << q) - 4'd1)));
    port_from_order = |oldest;
    port_found = port_from_order | (|unbuffered);
    port_onehot = port_from_order ? oldest : lowest_unbuffered;
    port_select = '0;
    order_index = '0;
    for (int q = 0; q < 4; q++) begin
      if (port_from_order ? oldest[q] : lowest_unbuffered[q])
        port_select = port_select | 2'(q);
      if (oldest[q])
        for (int i = 0; i < ORDER_DEPTH; i++)
          if (first_place[q][i])
            order_index = order_index | 3'(i);
    end
  end

  // the port operation at the head
  assign get_ctx = get_port_ctx;
  assign switch_ctx = switch_port_ctx;

  always_comb begin
    logic static_ok;
    port_op = '0;
    port_op.valid = port_found;
    static_ok = (switch_port_ctx < CONTEXT_BITS'(NUM_CONTEXTS)) & (switch_port_op != 2'd3)
              & ~((switch_port_op == TS_SWITCH) & (switch_port_type == 2'd3));
    case (port_select)
      2'(PORT_AW),
      2'(PORT_PI): begin
        port_op.kind = OP_ADD;
        port_op.accepted = ~add_refused[port_select[0]];
        port_op.entry = free_head;
        port_op.group = add_desc[port_select[0]][GROUP_LSB +: GROUP_BITS];
        port_op.new_type = add_desc[port_select[0]][TYPE_LSB +: 2];
        port_op.enter = is_tagged(add_desc[port_select[0]][TYPE_LSB +: 2]);
        port_op.enter_flow = add_flow[port_select[0]];
      end
      2'(PORT_GW): begin
        port_op.kind = OP_GET;
        port_op.ctx = get_port_ctx;
        port_op.accepted = get_idle;
      end
      default: begin
        port_op.ctx = switch_port_ctx;
        port_op.accepted = static_ok & switch_hold;
        port_op.entry = switch_entry;
        port_op.leave_flow = switch_flow;
        port_op.enter_flow = flow_hash(switch_port_tag);
        port_op.group = switch_port_group;
        port_op.new_type = switch_port_type;
        case (switch_port_op)
          TS_SWITCH: begin
            port_op.kind = OP_SWITCH;
            port_op.leave = is_tagged(switch_type);
            port_op.enter = is_tagged(switch_port_type);
          end
          TS_DESCHEDULE: begin
            port_op.kind = OP_DESCHEDULE;
          end
          TS_RELEASE: begin
            port_op.kind = OP_RELEASE;
            port_op.leave = is_tagged(switch_type);
          end
          default: begin
            port_op.kind = OP_RELEASE;
          end
        endcase
      end
    endcase
  end

  // port lane candidate: a move step while a class move runs, else the
  // oldest eligible port operation
  always_comb begin
    port_candidate = port_op;
    if (moving) begin
      port_candidate = '0;
      port_candidate.valid = 1'b1;
      port_candidate.kind = OP_MOVE;
      port_candidate.accepted = 1'b1;
    end
    if ((port_candidate.kind == OP_GET) | (port_candidate.kind == OP_MOVE)) begin
      port_candidate.work = port_candidate.accepted & pick_valid;
      port_candidate.cls = pick_class;
      port_candidate.group = pick_group;
    end
  end

  assign port_valid = port_candidate.valid;

  // Only a tag-switch request leaves a flow in the port lane, so its waits
  // are worked out from its own registers.
  assign from_switch = ~moving & port_found & (port_select == 2'(PORT_TS));
  assign switch_static = (switch_port_ctx < CONTEXT_BITS'(NUM_CONTEXTS)) & (switch_port_op != 2'd3)
                       & ~((switch_port_op == TS_SWITCH) & (switch_port_type == 2'd3));
  assign switch_accepted = switch_static & switch_hold;
  assign switch_leave = switch_accepted & is_tagged(switch_type)
                      & ((switch_port_op == TS_SWITCH) | (switch_port_op == TS_RELEASE));
  assign switch_enter = switch_accepted & (switch_port_op == TS_SWITCH) & is_tagged(switch_port_type);
  assign switch_enter_flow = flow_hash(switch_port_tag);
  assign switch_same = switch_flow == switch_enter_flow;
  assign switch_held = held_valid[LANE_PORT] & (held_flow[LANE_PORT] == switch_enter_flow);
  assign switch_shared_bank = switch_leave & switch_enter & ~switch_same
                            & (switch_flow[1:0] == switch_enter_flow[1:0]);
  assign switch_split = switch_shared_bank & ~switch_held;
  assign switch_preread = from_switch & switch_split;

  // A row held while the request waited for its own context was judged on
  // the context's old flow. It is used only if the switch still leaves a
  // flow in the new flow's bank, whose read then covers that bank in the
  // lanes' conflict check; otherwise the new flow is read again at issue.
  assign switch_use_held = switch_held & switch_shared_bank;

  // a tag-switch request waits until its context's older operation has
  // settled and its context's grant has left
  always_comb begin
    logic grant_owed;
    grant_owed = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++)
      if (switch_port_ctx == CONTEXT_BITS'(c))
        grant_owed = grant_waiting[c];
    switch_waits = (p2_ops[LANE_PORT].valid & (p2_ops[LANE_PORT].ctx == switch_port_ctx) & p2_ops[LANE_PORT].accepted
                    & (((p2_ops[LANE_PORT].kind == OP_GET) & p2_ops[LANE_PORT].work) | (p2_ops[LANE_PORT].kind == OP_SWITCH)))
                 | (p3_ops[LANE_PORT].valid & (p3_ops[LANE_PORT].ctx == switch_port_ctx) & p3_ops[LANE_PORT].accepted
                    & (p3_ops[LANE_PORT].kind == OP_GET) & p3_ops[LANE_PORT].work)
                 | (switch_waiting & ((p2_ops[LANE_PORT].valid & p2_ops[LANE_PORT].accepted & p2_ops[LANE_PORT].leave)
                                      | (p2_ops[LANE_DONE].valid & p2_ops[LANE_DONE].leave)))
                 | grant_owed;
  end

  assign interlock = from_switch & switch_waits;

  // Completion lane candidate: the queue's head and the register operation
  // take turns. Precedence, which a completion gains near the queue's high
  // mark or after a long wait, decides only between the lanes.
  assign done_head = done_queue[done_first_place];
  assign done_ctx = CONTEXT_BITS'(done_head.aux);
  assign done_high = done_count >= DONE_BITS'(DONE_HIGH);
  assign done_urgent = done_high | (done_age >= AGE_BITS'(DONE_PATIENCE));
  assign from_queue = ~moving & (done_count != '0) & (~class_op_valid | ~turn_register);
  assign done_valid = ~moving & ((done_count != '0) | class_op_valid);
  assign done_first = done_valid & (~from_queue | done_urgent);

  always_comb begin
    done_candidate = '0;
    done_candidate.valid = done_valid;
    done_candidate.accepted = 1'b1;
    if (from_queue) begin
      done_candidate.entry = done_head.entry;
      done_candidate.leave_flow = done_head.flow;
      done_candidate.group = done_head.aux;
      case (done_head.kind)
        DONE_QUEUE: begin
          done_candidate.kind = OP_QUEUE;
        end
        DONE_RETIRE: begin
          done_candidate.kind = OP_RETIRE;
          done_candidate.leave = 1'b1;
        end
        default: begin
          done_candidate.kind = OP_CONTINUE;
          done_candidate.ctx = CONTEXT_BITS'(done_head.aux);
          done_candidate.leave = 1'b1;
          done_candidate.enter = is_tagged(done_type);
          done_candidate.enter_flow = done_flow;
          done_candidate.new_type = done_type;
        end
      endcase
    end else begin
      done_candidate.kind = class_op_write ? OP_CLASS_WRITE : OP_CLASS_READ;
      done_candidate.group = class_op_group;
      done_candidate.cls = class_op_class;
    end
  end

  assign done_leave = from_queue & done_candidate.leave;
  assign done_enter = from_queue & done_candidate.enter;
  assign done_same = done_head.flow == done_flow;
  assign done_held = held_valid[LANE_DONE] & (held_flow[LANE_DONE] == done_flow);
  assign done_shared_bank = done_leave & done_enter & ~done_same & (done_head.flow[1:0] == done_flow[1:0]);
  assign done_preread = done_shared_bank & ~done_held;
  assign done_use_held = done_held & done_shared_bank;

  // a write buffer above its limit holds both lanes and their reads until it drains
  assign buffer_stall = (group_occupancy > 5'(GROUP_LIMIT)) | (flow_occupancy > 4'(FLOW_LIMIT))
                      | (links_occupancy > 4'(LINKS_LIMIT)) | (store_occupancy > 3'(STORE_LIMIT));

  // initialization and the two holds of a class move
  assign hold_all = init_active | move_start | move_end;

  // reads of the port lane's candidate, which refused and discarded
  // requests do not present; the group bank is decoded for each source
  // apart, so that the choice of source comes last on the way to the macros
  assign port_present = port_valid & ~init_active & ~buffer_stall;

  always_comb begin
    if (moving) begin
      port_group_read = pick_valid;
      port_group_bank = pick_bank;
    end else begin
      port_group_read = (port_onehot[PORT_AW] & ~add_refused[0]) | (port_onehot[PORT_PI] & ~add_refused[1])
                      | (port_onehot[PORT_GW] & get_idle & pick_valid)
                      | (port_onehot[PORT_TS] & (switch_port_op == TS_DESCHEDULE) & switch_accepted);
      port_group_bank = ({8{port_onehot[PORT_AW]}} & (8'd1 << add_desc[0][GROUP_LSB +: 3]))
                      | ({8{port_onehot[PORT_PI]}} & (8'd1 << add_desc[1][GROUP_LSB +: 3]))
                      | ({8{port_onehot[PORT_GW]}} & pick_bank)
                      | ({8{port_onehot[PORT_TS]}} & (8'd1 << switch_port_group[2:0]));
    end
  end

  assign group_read[LANE_PORT] = port_present & port_group_read;
  assign group_bank[LANE_PORT] = port_group_bank;
  assign issue_held[LANE_PORT] = from_switch & switch_enter & switch_use_held;
  assign flow_read_leave[LANE_PORT] = port_present & port_candidate.accepted & port_candidate.leave & ~switch_preread;
  assign flow_read_enter[LANE_PORT] = port_present & port_candidate.accepted & port_candidate.enter
                                    & ~issue_held[LANE_PORT]
                                    & ~(port_candidate.leave & (port_candidate.enter_flow == port_candidate.leave_flow));
  assign links_read[LANE_PORT] = flow_read_leave[LANE_PORT];

  assign port_flow_banks = ({4{flow_read_leave[LANE_PORT]}} & (4'd1 << port_candidate.leave_flow[1:0]))
                         | ({4{flow_read_enter[LANE_PORT]}} & (4'd1 << port_candidate.enter_flow[1:0]));

  // reads of the completion lane's candidate
  assign done_present = done_valid & ~init_active & ~buffer_stall;
  assign group_read[LANE_DONE] = done_present & (~from_queue | (done_head.kind == DONE_QUEUE));
  assign group_bank[LANE_DONE] = 8'd1 << done_candidate.group[2:0];
  assign issue_held[LANE_DONE] = done_enter & done_use_held;
  assign flow_read_leave[LANE_DONE] = done_present & done_leave & ~done_preread;
  assign flow_read_enter[LANE_DONE] = done_present & done_enter & ~done_use_held & ~done_same;
  assign links_read[LANE_DONE] = flow_read_leave[LANE_DONE];

  assign done_group_banks = {8{group_read[LANE_DONE]}} & group_bank[LANE_DONE];
  assign done_flow_banks = ({4{flow_read_leave[LANE_DONE]}} & (4'd1 << done_head.flow[1:0]))
                         | ({4{flow_read_enter[LANE_DONE]}} & (4'd1 << done_flow[1:0]));
  assign done_links_banks = {4{links_read[LANE_DONE]}} & (4'd1 << done_head.entry[1:0]);

  // A bank that both lanes read goes to the completion lane when it has
  // precedence, else to the port lane. The shared banks are found for each
  // port from its own registers and the port choice comes last. Only the
  // get-work's group bank comes from the class pick, which tests it there.
  always_comb begin
    for (int q = 0; q < 2; q++)
      port_shares[q] = ~add_refused[q] & ((|((8'd1 << add_desc[q][GROUP_LSB +: 3]) & done_group_banks))
                                          | (is_tagged(add_desc[q][TYPE_LSB +: 2]) & done_flow_banks[add_flow[q][1:0]]));
    port_shares[PORT_GW] = get_idle & pick_valid & pick_shared;
    port_shares[PORT_TS] = (switch_accepted & (switch_port_op == TS_DESCHEDULE) & done_group_banks[switch_port_group[2:0]])
                         | (switch_leave & ~switch_split
                            & (done_flow_banks[switch_flow[1:0]] | done_links_banks[switch_entry[1:0]]))
                         | (switch_enter & ~switch_use_held & ~(switch_leave & switch_same)
                            & done_flow_banks[switch_enter_flow[1:0]]);
  end

  assign pick_avoid = done_group_banks;
  assign banks_shared = ~moving & (|(port_onehot & port_shares));
  assign port_bank_lost = done_first & banks_shared;
  assign done_bank_lost = ~done_first & banks_shared;

  // a pre-read holds its row only if its lane got the bank
  assign preread_attempt[LANE_PORT] = port_present & switch_preread;
  assign preread_attempt[LANE_DONE] = done_present & done_preread;
  assign preread[LANE_PORT] = port_present & switch_preread
                            & ~(done_first & done_flow_banks[switch_enter_flow[1:0]]);
  assign preread[LANE_DONE] = done_present & done_preread
                            & ~(~done_first & port_flow_banks[done_flow[1:0]]);

  // The popped head's links read in P2 comes from the group macro and keeps
  // its bank, so a leaving entry's read in that bank waits. A completion
  // with precedence that waits so also holds back the get-work, so that no
  // pop is in its bank in the next cycle.
  assign port_links_stall = from_switch & switch_leave & pop_valid & (pop_bank == switch_entry[1:0]);
  assign done_links_stall = done_leave & pop_valid & (pop_bank == done_head.entry[1:0]);
  assign port_get_stall = ~moving & port_onehot[PORT_GW] & get_idle & done_first & done_links_stall;

  // At the high mark the port lane issues nothing that leaves a flow, unless
  // a join completion, which makes none, issues beside it. The completion
  // then has precedence and a join reads no flow or links row, so this needs
  // none of the port lane's reads.
  assign join_beside = from_queue & (done_head.kind == DONE_QUEUE) & ~hold_all & ~buffer_stall;
  assign port_high_stall = from_switch & switch_leave & done_high & ~join_beside;

  // Both lanes present their reads whether or not they issue, so that no
  // issue decision reaches a macro address; only state waits for issue.
  assign done_issue = done_valid & ~hold_all & ~buffer_stall & ~done_preread & ~done_links_stall & ~done_bank_lost;
  assign port_issue = port_valid & ~hold_all & ~buffer_stall & ~switch_preread & ~port_links_stall & ~port_get_stall
                    & ~port_bank_lost & ~port_high_stall & ~interlock;

  assign issue = {done_issue, port_issue};
  assign issue_ops = {done_candidate, port_candidate};
  assign held_keep[LANE_PORT] = from_switch & ~port_issue;
  assign held_keep[LANE_DONE] = from_queue & ~done_issue;

  // entry-store writes made at issue
  always_comb begin
    port_store = 1'b0;
    port_store_data = '0;
    port_store_fields = '0;
    port_store_data[108:0] = add_desc[port_select[0]][108:0];
    port_store_data[118:109] = port_candidate.enter_flow;
    if (port_candidate.accepted) begin
      case (port_candidate.kind)
        OP_ADD: begin
          port_store = 1'b1;
          port_store_fields = 3'b111;
        end
        OP_SWITCH: begin
          port_store = 1'b1;
          port_store_fields = 3'b010;
          port_store_data[TAG_LSB +: 32] = switch_port_tag;
          port_store_data[TYPE_LSB +: 2] = switch_port_type;
        end
        OP_DESCHEDULE: begin
          port_store = 1'b1;
          port_store_fields = 3'b100;
          port_store_data[GROUP_LSB +: GROUP_BITS] = switch_port_group;
        end
        default: begin
          port_store = 1'b0;
        end
      endcase
    end
  end

  assign store_valid = port_issue & port_store;
  assign store_entry = port_candidate.entry;
  assign store_data = port_store_data;
  assign store_fields = port_store_fields;
  assign allocate = port_issue & (port_candidate.kind == OP_ADD) & port_candidate.accepted;

  // takes
  assign add_take[0] = port_issue & ~moving & (port_select == 2'(PORT_AW));
  assign add_take[1] = port_issue & ~moving & (port_select == 2'(PORT_PI));
  assign get_take = port_issue & ~moving & (port_select == 2'(PORT_GW));
  assign switch_take = port_issue & ~moving & (port_select == 2'(PORT_TS));
  assign class_op_taken = done_issue & ~from_queue;

  // the turn passes to the other source of the completion lane
  always_ff @(posedge clk) begin
    if (reset)
      turn_register <= 1'b0;
    else if (done_issue)
      turn_register <= from_queue;
  end

  // Port order queue. Its next state is made both for an issue and for none
  // from what is known early, and issue, which comes late from the group row
  // through the bank rule, only picks one.
  function automatic logic [ORDER_DEPTH*2+3:0] order_next(input logic [ORDER_DEPTH-1:0][1:0] ports,
                                                         input logic [3:0] count,
                                                         input logic removing,
                                                         input logic [2:0] index,
                                                         input logic [3:0] pushes);
    logic [ORDER_DEPTH-1:0][1:0] next_ports;
    logic [3:0] kept;
    logic [3:0][1:0] pushed;
    logic [2:0] pushed_count;
    pushed = '0;
    pushed_count = '0;
    for (int p = 0; p < 4; p++) begin
      if (pushes[p]) begin
        pushed[pushed_count[1:0]] = 2'(p);
        pushed_count = pushed_count + 3'd1;
      end
    end
    kept = count - 4'(removing);
    for (int k = 0; k < ORDER_DEPTH; k++) begin
      logic [3:0] slot;
      next_ports[k] = ports[k];
      slot = 4'(k) - kept;
      if (4'(k) < kept) begin
        if (removing & (3'(k) >= index) & (k < ORDER_DEPTH - 1))
          next_ports[k] = ports[k+1];
      end else if (slot < 4'(pushed_count)) begin
        next_ports[k] = pushed[slot[1:0]];
      end
    end
    order_next = {kept + 4'(pushed_count), next_ports};
  endfunction

  always_comb begin
    logic from_port;
    logic [3:0] issue_take;
    from_port = ~moving;
    issue_take = '0;
    issue_take[port_select] = from_port & ~port_buffered[port_select];
    {order_count_idle, order_port_idle} = order_next(order_port, order_count, 1'b0, order_index, port_arrival);
    {order_count_issue, order_port_issue} = order_next(order_port, order_count, from_port & port_from_order,
                                                       order_index, port_arrival & ~issue_take);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
      order_port <= '0;
    end else if (port_issue) begin
      order_count <= order_count_issue;
      order_port <= order_port_issue;
    end else begin
      order_count <= order_count_idle;
      order_port <= order_port_idle;
    end
  end

  // Completion queue, a ring of places. The port lane's completion goes to
  // the first free place and the completion lane's to that place or the
  // next, so the port lane's late push only selects between the two.
  assign done_pop = done_issue & from_queue;

  for (genvar i = 0; i < DONE_DEPTH; i++) begin : g_done
    logic place_clk;
    logic at_last;
    logic at_next;
    logic port_load;
    logic done_load;
    done_t place_entry;

    assign at_last = done_last_place == PLACE_BITS'(i);
    assign at_next = PLACE_BITS'(done_last_place + 1'b1) == PLACE_BITS'(i);
    assign port_load = done_push[LANE_PORT] & at_last;
    assign done_load = done_push[LANE_DONE] & (done_push[LANE_PORT] ? at_next : at_last);

    wqm_clock_gate u_place_gate (
      .clk(clk),
      .enable(port_load | done_load | reset),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (reset)
        place_entry <= '0;
      else if (port_load)
        place_entry <= done_entry[LANE_PORT];
      else
        place_entry <= done_entry[LANE_DONE];
    end

    assign done_queue[i] = place_entry;
  end

  // The head's age counts the cycles that it has stood at the head, up to
  // the number that gives it precedence.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_first_place <= '0;
      done_last_place <= '0;
      done_count <= '0;
      done_age <= '0;
    end else begin
      done_first_place <= done_first_place + PLACE_BITS'(done_pop);
      done_last_place <= done_last_place + PLACE_BITS'(done_push[LANE_PORT]) + PLACE_BITS'(done_push[LANE_DONE]);
      done_count <= done_count - DONE_BITS'(done_pop) + DONE_BITS'(done_push[LANE_PORT])
                  + DONE_BITS'(done_push[LANE_DONE]);
      if (done_pop | (done_count == '0))
        done_age <= '0;
      else if (done_age != AGE_BITS'(DONE_PATIENCE))
        done_age <= done_age + 1'b1;
    end
  end

  // Class move: from the class write's P2 until the step that finds the
  // group under its new class is in P2, only move steps issue.
  always_ff @(posedge clk) begin
    if (reset) begin
      moving <= 1'b0;
      moving_class <= '0;
    end else if (move_start) begin
      moving <= 1'b1;
      moving_class <= move_class;
    end else if (move_end) begin
      moving <= 1'b0;
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (reset) begin
      p2_ops <= '0;
      p3_ops <= '0;
    end else begin
      p2_ops[LANE_PORT] <= port_issue ? port_candidate : '0;
      p2_ops[LANE_DONE] <= done_issue ? done_candidate : '0;
      p3_ops <= p2_ops;
    end
  end

  // storage bounds
  always @(posedge clk) begin
    if (~reset) begin
      completion_queue_bound: assert (int'(done_count) - int'(done_pop) + int'(done_push[LANE_PORT])
                                      + int'(done_push[LANE_DONE]) <= DONE_DEPTH);
      move_class_listed: assert (~(port_issue & moving & ~pick_valid));
    end
  end

  // counter events
  assign event_issued = {done_issue, port_issue & ~moving};
  assign event_conflict = port_valid & ~hold_all & ~port_high_stall & ~interlock
                        & (buffer_stall | switch_preread | port_links_stall | port_get_stall | port_bank_lost);
  assign event_add = port_issue & (port_candidate.kind == OP_ADD) & port_candidate.accepted;
  assign event_refused = port_issue & ~moving & ~port_candidate.accepted;
  assign event_switch = port_issue & (port_candidate.kind == OP_SWITCH) & port_candidate.accepted;
  assign event_deschedule = port_issue & (port_candidate.kind == OP_DESCHEDULE) & port_candidate.accepted;
  assign event_release = port_issue & (port_candidate.kind == OP_RELEASE) & port_candidate.accepted;
  assign event_completion = done_pop;

endmodule
