module wqm_issue
  import wqm_pkg::*;
#(
  parameter int GROUP_LIMIT = 3,
  parameter int FLOW_LIMIT = 4,
  parameter int LINKS_LIMIT = 4,
  parameter int STORE_LIMIT = 3,
  parameter int DONE_DEPTH = 6,
  parameter int DONE_HIGH = 4
) (
  input  logic clk,
  input  logic reset,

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

  // class pick
  input  logic pick_valid,
  input  logic [CLASS_BITS-1:0] pick_class,
  input  logic [GROUP_BITS-1:0] pick_group,
  input  logic [7:0] pick_bank,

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

  // completions found in P2
  input  logic done_push,
  input  done_t done_entry,

  // what the bank rule looks at
  input  logic [3:0] group_occupancy,
  input  logic [3:0] flow_occupancy,
  input  logic [3:0] links_occupancy,
  input  logic [2:0] store_occupancy,
  input  logic prefetch_valid,
  input  logic [FLOW_BITS-1:0] prefetch_flow,
  input  logic pop_valid,
  input  logic [1:0] pop_bank,

  // class move, from the group row in P2
  input  logic move_start,
  input  logic move_end,
  input  logic [CLASS_BITS-1:0] row_class,
  output logic moving,
  output logic [CLASS_BITS-1:0] moving_class,

  // the operation at issue: its reads, and whether it issues
  output logic launch,
  output logic issue,
  output op_t issue_op,
  output logic group_read,
  output logic [7:0] group_bank,
  output logic issue_prefetched,
  output logic preread,
  output logic [FLOW_BITS-1:0] preread_flow,
  output logic store_valid,
  output logic [ENTRY_BITS-1:0] store_entry,
  output logic [118:0] store_data,
  output logic [2:0] store_fields,

  // pipeline
  output op_t p2_op,
  output op_t p3_op,

  // counter events
  output logic event_issued,
  output logic event_conflict,
  output logic event_add,
  output logic event_refused,
  output logic event_switch,
  output logic event_deschedule,
  output logic event_release,
  output logic event_completion
);

  localparam int SOURCE_DONE = 0;
  localparam int SOURCE_REGISTER = 1;
  localparam int SOURCE_PORT = 2;
  localparam int ORDER_DEPTH = 8;
  localparam int DONE_BITS = $clog2(DONE_DEPTH + 1);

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

  // completions
  done_t [DONE_DEPTH-1:0] done_queue;
  logic [DONE_BITS-1:0] done_count;
  logic done_high;
  done_t done_head;
  logic done_pop;

  // arbitration
  logic [1:0] round_robin;
  logic [2:0] source_valid;
  logic selected;
  logic [1:0] source;
  logic from_move;
  op_t port_op;
  op_t candidate;
  logic candidate_store;
  logic [118:0] candidate_store_data;
  logic [2:0] candidate_store_fields;

  // stalls
  logic buffer_stall;
  logic links_stall;
  logic interlock;
  logic needs_preread;
  logic other_stall;
  logic candidate_ready;
  logic from_switch;
  logic from_done;
  logic switch_preread;
  logic switch_waits;
  logic done_preread;
  logic leave_read;
  logic [1:0] leave_bank;

  function automatic logic [1:0] rotate(input logic [1:0] start, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(start) + 3'(step);
    rotate = (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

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

  // sources: move steps first, then completions when their queue fills, else round robin
  assign done_head = done_queue[0];
  assign done_ctx = CONTEXT_BITS'(done_head.aux);
  assign done_high = done_count >= DONE_BITS'(DONE_HIGH);
  assign source_valid = {port_found, class_op_valid, done_count != '0};

  always_comb begin
    from_move = moving;
    selected = 1'b1;
    source = 2'(SOURCE_DONE);
    if (~moving) begin
      if (done_high) begin
        source = 2'(SOURCE_DONE);
      end else begin
        selected = |source_valid;
        source = round_robin;
        for (int k = 2; k >= 0; k--)
          if (source_valid[rotate(round_robin, 2'(k))])
            source = rotate(round_robin, 2'(k));
      end
    end
  end

  // the candidate operation
  always_comb begin
    candidate = '0;
    if (from_move) begin
      candidate.valid = 1'b1;
      candidate.kind = OP_MOVE;
      candidate.accepted = 1'b1;
    end else if (source == 2'(SOURCE_DONE)) begin
      candidate.valid = selected;
      candidate.accepted = 1'b1;
      candidate.entry = done_head.entry;
      candidate.leave_flow = done_head.flow;
      candidate.group = done_head.aux;
      case (done_head.kind)
        DONE_QUEUE: begin
          candidate.kind = OP_QUEUE;
        end
        DONE_RETIRE: begin
          candidate.kind = OP_RETIRE;
          candidate.leave = 1'b1;
        end
        default: begin
          candidate.kind = OP_CONTINUE;
          candidate.ctx = CONTEXT_BITS'(done_head.aux);
          candidate.leave = 1'b1;
          candidate.enter = is_tagged(done_type);
          candidate.enter_flow = done_flow;
          candidate.new_type = done_type;
        end
      endcase
    end else if (source == 2'(SOURCE_REGISTER)) begin
      candidate.valid = 1'b1;
      candidate.kind = class_op_write ? OP_CLASS_WRITE : OP_CLASS_READ;
      candidate.accepted = 1'b1;
      candidate.group = class_op_group;
      candidate.cls = class_op_class;
    end else begin
      candidate = port_op;
    end
    if ((candidate.kind == OP_GET) | (candidate.kind == OP_MOVE)) begin
      candidate.work = candidate.accepted & pick_valid;
      candidate.cls = pick_class;
      candidate.group = pick_group;
    end
  end

  // Group-table read of the candidate, with its bank decoded for each source
  // apart, so that the choice of source comes last on the way to the macros.
  always_comb begin
    group_read = 1'b0;
    group_bank = '0;
    if (from_move) begin
      group_read = pick_valid;
      group_bank = pick_bank;
    end else if (source == 2'(SOURCE_DONE)) begin
      group_read = done_head.kind == DONE_QUEUE;
      group_bank = 8'd1 << done_head.aux[2:0];
    end else if (source == 2'(SOURCE_REGISTER)) begin
      group_read = 1'b1;
      group_bank = 8'd1 << class_op_group[2:0];
    end else begin
      group_read = port_onehot[PORT_AW] | port_onehot[PORT_PI]
                 | (port_onehot[PORT_GW] & get_idle & pick_valid)
                 | (port_onehot[PORT_TS] & (switch_port_op == TS_DESCHEDULE));
      group_bank = ({8{port_onehot[PORT_AW]}} & (8'd1 << add_desc[0][GROUP_LSB +: 3]))
                 | ({8{port_onehot[PORT_PI]}} & (8'd1 << add_desc[1][GROUP_LSB +: 3]))
                 | ({8{port_onehot[PORT_GW]}} & pick_bank)
                 | ({8{port_onehot[PORT_TS]}} & (8'd1 << switch_port_group[2:0]));
    end
  end

  // entry-store writes made at issue
  always_comb begin
    candidate_store = 1'b0;
    candidate_store_data = '0;
    candidate_store_fields = '0;
    candidate_store_data[108:0] = add_desc[port_select[0]][108:0];
    candidate_store_data[118:109] = candidate.enter_flow;
    if (candidate.accepted) begin
      case (candidate.kind)
        OP_ADD: begin
          candidate_store = 1'b1;
          candidate_store_fields = 3'b111;
        end
        OP_SWITCH: begin
          candidate_store = 1'b1;
          candidate_store_fields = 3'b010;
          candidate_store_data[TAG_LSB +: 32] = switch_port_tag;
          candidate_store_data[TYPE_LSB +: 2] = switch_port_type;
        end
        OP_DESCHEDULE: begin
          candidate_store = 1'b1;
          candidate_store_fields = 3'b100;
          candidate_store_data[GROUP_LSB +: GROUP_BITS] = switch_port_group;
        end
        default: begin
          candidate_store = 1'b0;
        end
      endcase
    end
  end

  // bank rule: a write buffer above its limit holds issue, and its reads, until
  // the buffer drains, which it can because then no bank is read
  assign buffer_stall = (group_occupancy > 4'(GROUP_LIMIT)) | (flow_occupancy > 4'(FLOW_LIMIT))
                      | (links_occupancy > 4'(LINKS_LIMIT)) | (store_occupancy > 3'(STORE_LIMIT));
  assign issue_prefetched = candidate.accepted & candidate.enter & prefetch_valid
                          & (prefetch_flow == candidate.enter_flow);

  // Only a tag-switch request and a completion can leave a flow, so the waits
  // that depend on the operation are worked out for those two sources from
  // their own registers, and the choice of source picks the result.
  always_comb begin
    logic switch_static;
    logic switch_accepted;
    logic switch_leave;
    logic switch_enter;
    logic [FLOW_BITS-1:0] switch_enter_flow;
    logic done_leave_now;
    logic done_enter;
    switch_static = (switch_port_ctx < CONTEXT_BITS'(NUM_CONTEXTS)) & (switch_port_op != 2'd3)
                  & ~((switch_port_op == TS_SWITCH) & (switch_port_type == 2'd3));
    switch_accepted = switch_static & switch_hold;
    switch_leave = switch_accepted & is_tagged(switch_type)
                 & ((switch_port_op == TS_SWITCH) | (switch_port_op == TS_RELEASE));
    switch_enter = switch_accepted & (switch_port_op == TS_SWITCH) & is_tagged(switch_port_type);
    switch_enter_flow = flow_hash(switch_port_tag);
    switch_preread = switch_leave & switch_enter & (switch_flow != switch_enter_flow)
                   & (switch_flow[1:0] == switch_enter_flow[1:0])
                   & ~(prefetch_valid & (prefetch_flow == switch_enter_flow));
    switch_waits = ((p2_op.valid & (p2_op.ctx == switch_port_ctx) & p2_op.accepted
                     & (((p2_op.kind == OP_GET) & p2_op.work) | (p2_op.kind == OP_SWITCH)))
                  | (p3_op.valid & (p3_op.ctx == switch_port_ctx) & p3_op.accepted & (p3_op.kind == OP_GET) & p3_op.work)
                  | (switch_waiting & p2_op.valid & p2_op.accepted & p2_op.leave));
    done_leave_now = done_head.kind != DONE_QUEUE;
    done_enter = (done_head.kind != DONE_QUEUE) & (done_head.kind != DONE_RETIRE) & is_tagged(done_type);
    done_preread = done_leave_now & done_enter & (done_head.flow != done_flow)
                 & (done_head.flow[1:0] == done_flow[1:0])
                 & ~(prefetch_valid & (prefetch_flow == done_flow));
    from_switch = ~from_move & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_TS));
    from_done = ~from_move & (source == 2'(SOURCE_DONE));
    needs_preread = (from_switch & switch_preread) | (from_done & done_preread);
    leave_read = (from_switch & switch_leave) | (from_done & done_leave_now);
    leave_bank = from_switch ? switch_entry[1:0] : done_head.entry[1:0];
  end

  // The popped head's links read in P2 is known only from the group macro,
  // and it keeps its bank, so a leaving entry's read in the same bank waits.
  assign links_stall = leave_read & pop_valid & (pop_bank == leave_bank);

  // a tag-switch request waits until its context's older operation has settled
  assign interlock = from_switch & switch_waits;

  // Reads go out for the operation at issue whether or not it issues, so
  // that no stall reaches a macro address; only state waits for issue.
  // A class write that starts a move, and the move step that ends it, hold
  // issue from the group row in P2.
  assign candidate_ready = from_move | (|source_valid);
  assign launch = candidate_ready & ~init_active & ~buffer_stall;
  assign other_stall = init_active | move_start | move_end | buffer_stall | links_stall | interlock;
  assign issue = candidate_ready & ~other_stall & ~needs_preread;
  assign preread = launch & needs_preread;
  assign preread_flow = candidate.enter_flow;

  assign issue_op = candidate;
  assign store_valid = issue & candidate_store;
  assign store_entry = candidate.entry;
  assign store_data = candidate_store_data;
  assign store_fields = candidate_store_fields;
  assign allocate = issue & (candidate.kind == OP_ADD) & candidate.accepted;

  // takes
  assign add_take[0] = issue & ~from_move & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_AW));
  assign add_take[1] = issue & ~from_move & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_PI));
  assign get_take = issue & ~from_move & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_GW));
  assign switch_take = issue & ~from_move & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_TS));
  assign class_op_taken = issue & ~from_move & (source == 2'(SOURCE_REGISTER));

  // round robin moves past the source that issued
  always_ff @(posedge clk) begin
    if (reset)
      round_robin <= 2'(SOURCE_DONE);
    else if (issue & ~from_move)
      round_robin <= (source == 2'(SOURCE_PORT)) ? 2'(SOURCE_DONE) : source + 2'd1;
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
    logic port_issue;
    logic [3:0] issue_take;
    port_issue = ~from_move & (source == 2'(SOURCE_PORT));
    issue_take = '0;
    issue_take[port_select] = port_issue & ~port_buffered[port_select];
    {order_count_idle, order_port_idle} = order_next(order_port, order_count, 1'b0, order_index, port_arrival);
    {order_count_issue, order_port_issue} = order_next(order_port, order_count, port_issue & port_from_order,
                                                       order_index, port_arrival & ~issue_take);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
      order_port <= '0;
    end else if (issue) begin
      order_count <= order_count_issue;
      order_port <= order_port_issue;
    end else begin
      order_count <= order_count_idle;
      order_port <= order_port_idle;
    end
  end

  // completion queue
  assign done_pop = issue & ~from_move & (source == 2'(SOURCE_DONE));

  always_ff @(posedge clk) begin
    if (reset) begin
      done_count <= '0;
      done_queue <= '0;
    end else begin
      logic [DONE_BITS-1:0] length;
      length = done_count;
      if (done_pop) begin
        for (int i = 0; i < DONE_DEPTH - 1; i++)
          done_queue[i] <= done_queue[i+1];
        length = length - 1'b1;
      end
      if (done_push) begin
        done_queue[length] <= done_entry;
        length = length + 1'b1;
      end
      done_count <= length;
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
      moving_class <= row_class;
    end else if (move_end) begin
      moving <= 1'b0;
    end
  end

  // pipeline registers
  always_ff @(posedge clk) begin
    if (reset) begin
      p2_op <= '0;
      p3_op <= '0;
    end else begin
      p2_op <= issue ? issue_op : '0;
      p3_op <= p2_op;
    end
  end

  // storage bounds
  always @(posedge clk) begin
    if (~reset) begin
      completion_queue_bound: assert (~(done_push & (done_count == DONE_BITS'(DONE_DEPTH)) & ~done_pop));
      move_class_listed: assert (~(issue & from_move & ~pick_valid));
    end
  end

  // counter events
  assign event_issued = issue & ~from_move;
  assign event_conflict = candidate_ready & ~init_active & ~move_start & ~move_end & ~interlock
                        & (buffer_stall | links_stall | needs_preread);
  assign event_add = issue & (candidate.kind == OP_ADD) & candidate.accepted;
  assign event_refused = issue & ~candidate.accepted & ~from_move & (source == 2'(SOURCE_PORT));
  assign event_switch = issue & (candidate.kind == OP_SWITCH) & candidate.accepted;
  assign event_deschedule = issue & (candidate.kind == OP_DESCHEDULE) & candidate.accepted;
  assign event_release = issue & (candidate.kind == OP_RELEASE) & candidate.accepted;
  assign event_completion = issue & ~from_move & (source == 2'(SOURCE_DONE));

endmodule
