module wqm_context
  import wqm_pkg::*;
#(
  parameter int NUM_CLASSES = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // lookups at issue
  input  logic [CONTEXT_BITS-1:0] get_ctx,
  output logic get_idle,
  output logic [NUM_CLASSES-1:0] get_mask,
  input  logic [CONTEXT_BITS-1:0] switch_ctx,
  output logic switch_hold,
  output logic switch_waiting,
  output logic [ENTRY_BITS-1:0] switch_entry,
  output logic [FLOW_BITS-1:0] switch_flow,
  output logic [1:0] switch_type,
  input  logic [CONTEXT_BITS-1:0] done_ctx,
  output logic [FLOW_BITS-1:0] done_flow,
  output logic [1:0] done_type,

  // port lane operation issued this cycle
  input  logic issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t issue_op,
  /* verilator lint_on UNUSEDSIGNAL */

  // operations in P2 and what their flow rows gave, for each lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] p2_ops,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0] leave_ok,
  input  logic [LANES-1:0] enter_now,
  input  logic [LANES-1:0] enter_was_empty,
  input  logic [LANES-1:0] successor_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] successor_entry,
  input  logic [LANES-1:0][GROUP_BITS-1:0] successor_group,
  input  logic [LANES-1:0] successor_atomic,
  input  logic [LANES-1:0] successor_released,

  // completions found by the successor matches
  output logic [LANES-1:0] done_push,
  output done_t [LANES-1:0] done_entry,

  // grants owed in P2: each lane's own, then its successor's
  output logic [2*LANES-1:0] grant_valid,
  output logic [2*LANES-1:0][CONTEXT_BITS-1:0] grant_ctx,

  // get-work result in P3
  input  logic p3_get,
  input  logic [CONTEXT_BITS-1:0] p3_ctx,
  input  logic [ENTRY_BITS-1:0] p3_entry,
  input  logic [FLOW_BITS-1:0] p3_flow,
  input  logic [1:0] p3_type,

  // class masks from the register port
  input  logic mask_write,
  input  logic [CONTEXT_BITS-1:0] mask_context,
  input  logic [NUM_CLASSES-1:0] mask_data,
  output logic [NUM_CLASSES-1:0] mask_read_data
);

  logic [NUM_CONTEXTS-1:0][1:0] state;
  logic [NUM_CONTEXTS-1:0][ENTRY_BITS-1:0] entry;
  logic [NUM_CONTEXTS-1:0][FLOW_BITS-1:0] flow;
  logic [NUM_CONTEXTS-1:0][1:0] kind;
  logic [NUM_CONTEXTS-1:0][NUM_CLASSES-1:0] mask;

  logic [LANES-1:0][NUM_CONTEXTS-1:0] leave_match;
  logic [LANES-1:0][NUM_CONTEXTS-1:0] head_match;
  logic [LANES-1:0] leave_found;
  logic [LANES-1:0] head_found;
  logic [LANES-1:0][CONTEXT_BITS-1:0] leave_ctx;
  logic [LANES-1:0][CONTEXT_BITS-1:0] head_ctx;

  logic [LANES-1:0] own_write;
  logic [LANES-1:0][1:0] own_state;
  logic [LANES-1:0] own_grant;
  logic [LANES-1:0] own_fields;
  logic [LANES-1:0] successor_grant;
  logic p1_write;
  logic [1:0] p1_state;
  logic [CONTEXT_BITS-1:0] get_index;
  logic [CONTEXT_BITS-1:0] switch_index;
  logic [CONTEXT_BITS-1:0] done_index;
  logic [CONTEXT_BITS-1:0] mask_index;
  logic get_present;
  logic switch_present;
  logic mask_present;

  // lookups, with contexts 48 to 63 absent
  assign get_present = get_ctx < CONTEXT_BITS'(NUM_CONTEXTS);
  assign switch_present = switch_ctx < CONTEXT_BITS'(NUM_CONTEXTS);
  assign mask_present = mask_context < CONTEXT_BITS'(NUM_CONTEXTS);
  assign get_index = get_present ? get_ctx : '0;
  assign switch_index = switch_present ? switch_ctx : '0;
  assign done_index = (done_ctx < CONTEXT_BITS'(NUM_CONTEXTS)) ? done_ctx : '0;
  assign mask_index = mask_present ? mask_context : '0;

  assign get_idle = get_present & (state[get_index] == CTX_IDLE);
  assign get_mask = get_present ? mask[get_index] : '0;
  assign switch_hold = switch_present & (state[switch_index] == CTX_HOLD);
  assign switch_waiting = switch_present & state[switch_index][1];
  assign switch_entry = entry[switch_index];
  assign switch_flow = flow[switch_index];
  assign switch_type = kind[switch_index];
  assign done_flow = flow[done_index];
  assign done_type = kind[done_index];
  assign mask_read_data = mask_present ? mask[mask_index] : '0;

  // One successor match over every context for each lane. The two lanes
  // leave different flows, so they find different contexts.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leave_found[lane] = 1'b0;
      head_found[lane] = 1'b0;
      leave_ctx[lane] = '0;
      head_ctx[lane] = '0;
      for (int i = 0; i < NUM_CONTEXTS; i++) begin
        leave_match[lane][i] = (state[i] == CTX_LEAVE) & (entry[i] == successor_entry[lane]);
        head_match[lane][i] = (state[i] == CTX_HEAD) & (entry[i] == successor_entry[lane]);
        if (leave_match[lane][i]) begin
          leave_found[lane] = 1'b1;
          leave_ctx[lane] = leave_ctx[lane] | CONTEXT_BITS'(i);
        end
        if (head_match[lane][i]) begin
          head_found[lane] = 1'b1;
          head_ctx[lane] = head_ctx[lane] | CONTEXT_BITS'(i);
        end
      end
    end
  end

  // what the new head of each lane's flow completes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      done_push[lane] = 1'b0;
      done_entry[lane] = '0;
      done_entry[lane].entry = successor_entry[lane];
      done_entry[lane].flow = p2_ops[lane].leave_flow;
      successor_grant[lane] = 1'b0;
      if (successor_valid[lane]) begin
        if (successor_released[lane]) begin
          done_push[lane] = 1'b1;
          done_entry[lane].kind = DONE_RETIRE;
        end else if (leave_found[lane]) begin
          done_push[lane] = 1'b1;
          done_entry[lane].kind = DONE_CONTINUE;
          done_entry[lane].aux = GROUP_BITS'(leave_ctx[lane]);
        end else if (head_found[lane]) begin
          successor_grant[lane] = 1'b1;
        end else if (successor_atomic[lane]) begin
          done_push[lane] = 1'b1;
          done_entry[lane].kind = DONE_QUEUE;
          done_entry[lane].aux = successor_group[lane];
        end
      end
    end
  end

  // each lane's operation's own context in P2
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      own_write[lane] = 1'b0;
      own_state[lane] = CTX_HOLD;
      own_grant[lane] = 1'b0;
      own_fields[lane] = 1'b0;
      if (p2_ops[lane].valid & p2_ops[lane].accepted) begin
        case (p2_ops[lane].kind)
          OP_SWITCH: begin
            own_write[lane] = 1'b1;
            own_fields[lane] = 1'b1;
            if (~leave_ok[lane])
              own_state[lane] = CTX_LEAVE;
            else if (enter_now[lane] & (p2_ops[lane].new_type == TYPE_ATOMIC) & ~enter_was_empty[lane])
              own_state[lane] = CTX_HEAD;
            else
              own_grant[lane] = 1'b1;
          end
          OP_CONTINUE: begin
            own_write[lane] = 1'b1;
            if (enter_now[lane] & (p2_ops[lane].new_type == TYPE_ATOMIC) & ~enter_was_empty[lane])
              own_state[lane] = CTX_HEAD;
            else
              own_grant[lane] = 1'b1;
          end
          OP_DESCHEDULE,
          OP_RELEASE: begin
            own_grant[lane] = 1'b1;
          end
          default: begin
            own_write[lane] = 1'b0;
          end
        endcase
      end
    end
  end

  // grants owed, in the order that the grant lanes take them
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant_valid[2 * lane] = own_grant[lane];
      grant_ctx[2 * lane] = p2_ops[lane].ctx;
      grant_valid[2 * lane + 1] = successor_grant[lane];
      grant_ctx[2 * lane + 1] = head_ctx[lane];
    end
  end

  // state written at issue
  always_comb begin
    p1_write = 1'b0;
    p1_state = CTX_IDLE;
    if (issue & issue_op.accepted) begin
      case (issue_op.kind)
        OP_GET: begin
          p1_write = 1'b1;
          p1_state = issue_op.work ? CTX_HOLD : CTX_IDLE;
        end
        OP_DESCHEDULE,
        OP_RELEASE: begin
          p1_write = 1'b1;
          p1_state = CTX_IDLE;
        end
        default: begin
          p1_write = 1'b0;
        end
      endcase
    end
  end

  // context rows, each behind its own clock gate
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_row
    logic row_clk;
    logic mask_clk;
    logic [LANES-1:0] own_hit;
    logic [LANES-1:0] successor_hit;
    logic issue_hit;
    logic get_hit;
    logic row_enable;
    logic mask_enable;
    logic [1:0] row_state;
    logic [ENTRY_BITS-1:0] row_entry;
    logic [FLOW_BITS-1:0] row_flow;
    logic [1:0] row_kind;
    logic [NUM_CLASSES-1:0] row_mask;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign own_hit[lane] = own_write[lane] & (p2_ops[lane].ctx == CONTEXT_BITS'(i));
      assign successor_hit[lane] = successor_grant[lane] & head_match[lane][i];
    end

    assign issue_hit = p1_write & (issue_op.ctx == CONTEXT_BITS'(i));
    assign get_hit = p3_get & (p3_ctx == CONTEXT_BITS'(i));
    assign row_enable = (|own_hit) | (|successor_hit) | issue_hit | get_hit;
    assign mask_enable = mask_write & (mask_context == CONTEXT_BITS'(i));

    wqm_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable | reset),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row_state <= CTX_IDLE;
        row_entry <= '0;
        row_flow <= '0;
        row_kind <= TYPE_UNTAGGED;
      end else begin
        if (own_hit[LANE_PORT])
          row_state <= own_state[LANE_PORT];
        else if (own_hit[LANE_DONE])
          row_state <= own_state[LANE_DONE];
        else if (|successor_hit)
          row_state <= CTX_HOLD;
        else if (issue_hit)
          row_state <= p1_state;
        if (own_hit[LANE_PORT] & own_fields[LANE_PORT]) begin
          row_flow <= p2_ops[LANE_PORT].enter_flow;
          row_kind <= p2_ops[LANE_PORT].new_type;
        end else if (get_hit) begin
          row_flow <= p3_flow;
          row_kind <= p3_type;
        end
        if (get_hit)
          row_entry <= p3_entry;
      end
    end

    assign state[i] = row_state;
    assign entry[i] = row_entry;
    assign flow[i] = row_flow;
    assign kind[i] = row_kind;

    wqm_clock_gate u_mask_gate (
      .clk(clk),
      .enable(mask_enable | reset),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (reset)
        row_mask <= '1;
      else
        row_mask <= mask_data;
    end

    assign mask[i] = row_mask;
  end

endmodule
