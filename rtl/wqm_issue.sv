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
  input  logic [1:0] add_push,
  output logic [1:0] add_take,

  // get-work
  input  logic get_valid,
  input  logic [CONTEXT_BITS-1:0] get_port_ctx,
  input  logic get_buffered,
  input  logic get_push,
  output logic get_take,

  // tag switch, deschedule and release
  input  logic switch_valid,
  input  logic [CONTEXT_BITS-1:0] switch_port_ctx,
  input  logic [1:0] switch_port_op,
  input  logic [31:0] switch_port_tag,
  input  logic [1:0] switch_port_type,
  input  logic [GROUP_BITS-1:0] switch_port_group,
  input  logic switch_buffered,
  input  logic switch_push,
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
  input  logic mismatch,

  // the operation at issue: its reads, and whether it issues
  output logic launch,
  output logic issue,
  output op_t issue_op,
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
  logic [3:0] port_push;
  logic [3:0] port_eligible;
  logic port_found;
  logic [1:0] port_select;
  logic port_from_order;
  logic [2:0] order_index;

  // completions
  done_t [DONE_DEPTH-1:0] done_queue;
  logic [DONE_BITS-1:0] done_count;
  logic done_high;
  done_t done_head;

  // replay of a get-work that moved a group to its own class
  logic replay_valid;
  logic [CONTEXT_BITS-1:0] replay_ctx;

  // arbitration
  logic [1:0] round_robin;
  logic [2:0] source_valid;
  logic selected;
  logic [1:0] source;
  logic from_replay;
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
  assign port_push = {switch_push, get_push, add_push};

  // An add-work that needs an entry waits while none is free, and the other
  // ports go on past it; otherwise the oldest request issues first.
  assign port_eligible = port_head & {2'b11, ~(~add_refused & ~{2{free_valid}})};

  always_comb begin
    port_found = 1'b0;
    port_select = '0;
    port_from_order = 1'b0;
    order_index = '0;
    for (int i = ORDER_DEPTH - 1; i >= 0; i--) begin
      if ((4'(i) < order_count) & port_eligible[order_port[i]]) begin
        port_found = 1'b1;
        port_select = order_port[i];
        port_from_order = 1'b1;
        order_index = 3'(i);
      end
    end
    if (~port_found) begin
      for (int p = 3; p >= 0; p--) begin
        if (port_eligible[p] & ~port_buffered[p]) begin
          port_found = 1'b1;
          port_select = 2'(p);
        end
      end
    end
  end

  // the port operation at the head
  assign get_ctx = from_replay ? replay_ctx : get_port_ctx;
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

  // sources: replay first, then completions when their queue fills, else round robin
  assign done_head = done_queue[0];
  assign done_ctx = CONTEXT_BITS'(done_head.aux);
  assign done_high = done_count >= DONE_BITS'(DONE_HIGH);
  assign source_valid = {port_found, class_op_valid, done_count != '0};

  always_comb begin
    from_replay = replay_valid;
    selected = 1'b1;
    source = 2'(SOURCE_DONE);
    if (~replay_valid) begin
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
    if (from_replay) begin
      candidate.valid = 1'b1;
      candidate.kind = OP_GET;
      candidate.accepted = 1'b1;
      candidate.replay = 1'b1;
      candidate.ctx = replay_ctx;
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
    if (candidate.kind == OP_GET) begin
      candidate.work = candidate.accepted & pick_valid;
      candidate.cls = pick_class;
      candidate.group = pick_group;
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
  always_comb begin
    buffer_stall = (group_occupancy > 4'(GROUP_LIMIT)) | (flow_occupancy > 4'(FLOW_LIMIT))
                 | (links_occupancy > 4'(LINKS_LIMIT)) | (store_occupancy > 3'(STORE_LIMIT));
    issue_prefetched = candidate.accepted & candidate.enter & prefetch_valid & (prefetch_flow == candidate.enter_flow);
    needs_preread = candidate.accepted & candidate.leave & candidate.enter
                  & (candidate.leave_flow != candidate.enter_flow)
                  & (candidate.leave_flow[1:0] == candidate.enter_flow[1:0]) & ~issue_prefetched;
  end

  // The popped head's links read in P2 is known only from the group macro,
  // and it keeps its bank, so a leaving entry's read in the same bank waits.
  assign links_stall = candidate.accepted & candidate.leave & pop_valid & (pop_bank == candidate.entry[1:0]);

  // a tag-switch request waits until its context's older operation has settled
  assign interlock = ~from_replay & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_TS)) & (
      (p2_op.valid & (p2_op.ctx == switch_port_ctx) & p2_op.accepted
        & (((p2_op.kind == OP_GET) & p2_op.work) | (p2_op.kind == OP_SWITCH)))
    | (p3_op.valid & (p3_op.ctx == switch_port_ctx) & p3_op.accepted & (p3_op.kind == OP_GET) & p3_op.work)
    | (switch_waiting & p2_op.valid & p2_op.accepted & p2_op.leave));

  // Reads go out for the operation at issue whether or not it issues, so
  // that no stall reaches a macro address; only state waits for issue.
  assign launch = selected & candidate.valid & ~init_active & ~buffer_stall;
  assign other_stall = init_active | mismatch | buffer_stall | links_stall | interlock;
  assign issue = selected & candidate.valid & ~other_stall & ~needs_preread;
  assign preread = launch & needs_preread;
  assign preread_flow = candidate.enter_flow;

  assign issue_op = candidate;
  assign store_valid = issue & candidate_store;
  assign store_entry = candidate.entry;
  assign store_data = candidate_store_data;
  assign store_fields = candidate_store_fields;
  assign allocate = issue & (candidate.kind == OP_ADD) & candidate.accepted;

  // takes
  assign add_take[0] = issue & ~from_replay & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_AW));
  assign add_take[1] = issue & ~from_replay & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_PI));
  assign get_take = issue & ~from_replay & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_GW));
  assign switch_take = issue & ~from_replay & (source == 2'(SOURCE_PORT)) & (port_select == 2'(PORT_TS));
  assign class_op_taken = issue & ~from_replay & (source == 2'(SOURCE_REGISTER));

  // round robin moves past the source that issued
  always_ff @(posedge clk) begin
    if (reset)
      round_robin <= 2'(SOURCE_DONE);
    else if (issue & ~from_replay)
      round_robin <= (source == 2'(SOURCE_PORT)) ? 2'(SOURCE_DONE) : source + 2'd1;
  end

  // port order queue
  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
      order_port <= '0;
    end else begin
      logic [3:0] length;
      logic removing;
      removing = issue & ~from_replay & (source == 2'(SOURCE_PORT)) & port_from_order;
      length = '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        if ((4'(i) < order_count) & ~(removing & (order_index == 3'(i)))) begin
          order_port[length[2:0]] <= order_port[i];
          length = length + 4'd1;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (port_push[p]) begin
          order_port[length[2:0]] <= 2'(p);
          length = length + 4'd1;
        end
      end
      order_count <= length;
    end
  end

  // completion queue
  always_ff @(posedge clk) begin
    if (reset) begin
      done_count <= '0;
      done_queue <= '0;
    end else begin
      logic [DONE_BITS-1:0] length;
      logic popping;
      popping = issue & ~from_replay & (source == 2'(SOURCE_DONE));
      length = done_count;
      if (popping) begin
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

  // replay
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
      replay_ctx <= '0;
    end else if (mismatch) begin
      replay_valid <= 1'b1;
      replay_ctx <= p2_op.ctx;
    end else if (issue & from_replay) begin
      replay_valid <= 1'b0;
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
      if (mismatch)
        p3_op.valid <= 1'b0;
    end
  end

  // counter events
  assign event_issued = issue & ~from_replay;
  assign event_conflict = selected & candidate.valid & ~init_active & ~mismatch & ~interlock
                        & (buffer_stall | links_stall | needs_preread);
  assign event_add = issue & (candidate.kind == OP_ADD) & candidate.accepted;
  assign event_refused = issue & ~candidate.accepted & ~from_replay & (source == 2'(SOURCE_PORT));
  assign event_switch = issue & (candidate.kind == OP_SWITCH) & candidate.accepted;
  assign event_deschedule = issue & (candidate.kind == OP_DESCHEDULE) & candidate.accepted;
  assign event_release = issue & (candidate.kind == OP_RELEASE) & candidate.accepted;
  assign event_completion = issue & ~from_replay & (source == 2'(SOURCE_DONE));

endmodule
