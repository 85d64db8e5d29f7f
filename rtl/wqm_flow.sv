module wqm_flow
  import wqm_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  // reads at issue, for each lane
  input  logic done_first,
  input  logic [LANES-1:0] read_leave,
  input  logic [LANES-1:0] read_enter,
  input  logic [LANES-1:0] preread,
  input  logic [LANES-1:0] preread_attempt,
  input  logic [LANES-1:0] held_keep,
  input  logic [LANES-1:0] issue,
  input  logic [LANES-1:0] issue_held,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] issue_ops,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0] held_valid,
  output logic [LANES-1:0][FLOW_BITS-1:0] held_flow,

  // operations in P2
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] p2_ops,
  input  links_row_t [LANES-1:0] leave_links,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0] leave_ok,
  output logic [LANES-1:0] successor_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] successor_entry,
  output logic [LANES-1:0][GROUP_BITS-1:0] successor_group,
  output logic [LANES-1:0] successor_atomic,
  output logic [LANES-1:0] enter_now,
  output logic [LANES-1:0] enter_was_empty,
  output logic group_join,
  output logic [LANES-1:0] free_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] free_entry,
  output logic released_set,
  output logic released_clear,
  output logic [LANES-1:0] link_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] link_row,
  output links_row_t [LANES-1:0] link_data,

  output logic [3:0] occupancy
);

  localparam int BANKS = 4;
  localparam int ROW_DATA_BITS = 21;
  localparam int INSERTS = 2 * LANES;
  localparam int LOOKUPS = 3 * LANES;

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][31:0] bank_read_data;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] bank_rows;
  logic [BANKS-1:0] bank_busy;

  logic [BANKS-1:0] retire_enable;
  logic [BANKS-1:0] retire_write;
  logic [BANKS-1:0][ROW_BITS-1:0] retire_row;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] retire_data;

  logic [LANES-1:0][BANKS-1:0] leave_bank_hit;
  logic [LANES-1:0][BANKS-1:0] enter_bank_hit;
  logic [LANES-1:0][BANKS-1:0] lane_bank_hit;

  logic [LANES-1:0] held_arriving;
  logic [LANES-1:0] p2_held;
  flow_row_t [LANES-1:0] held_row;

  logic [LOOKUPS-1:0][FLOW_BITS-1:0] lookup_address;
  logic [LOOKUPS-1:0][ROW_DATA_BITS-1:0] lookup_macro;
  logic [LOOKUPS-1:0][ROW_DATA_BITS-1:0] lookup_data;
  logic [INSERTS-1:0] insert_valid;
  logic [INSERTS-1:0][FLOW_BITS-1:0] insert_address;
  logic [INSERTS-1:0][ROW_DATA_BITS-1:0] insert_data;

  flow_row_t [LANES-1:0] leave_row;
  flow_row_t [LANES-1:0] leave_next;
  flow_row_t [LANES-1:0] enter_base;
  flow_row_t [LANES-1:0] enter_next;
  logic [LANES-1:0] leave_active;
  logic [LANES-1:0] is_head;
  logic [LANES-1:0] leaving;
  logic [LANES-1:0] last;
  logic [LANES-1:0] same_flow;
  logic [LANES-1:0] enter_active;

  // reads of both lanes' candidates; a pre-read is the enter row alone
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < BANKS; b++) begin
        leave_bank_hit[lane][b] = read_leave[lane] & (issue_ops[lane].leave_flow[1:0] == 2'(b));
        enter_bank_hit[lane][b] = read_enter[lane] & (issue_ops[lane].enter_flow[1:0] == 2'(b));
      end
      lane_bank_hit[lane] = leave_bank_hit[lane] | enter_bank_hit[lane];
    end
  end

  assign bank_busy = lane_bank_hit[LANE_PORT] | lane_bank_hit[LANE_DONE];

  // Macro ports: initialization, then reads, then the write buffer. In a
  // bank that both lanes read, the registered precedence picks the address.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic port_wins;
      port_wins = lane_bank_hit[LANE_PORT][b] & ~(done_first & lane_bank_hit[LANE_DONE][b]);
      bank_enable[b] = retire_enable[b];
      bank_write[b] = retire_write[b];
      bank_row[b] = retire_row[b];
      bank_write_data[b] = retire_data[b];
      if (bank_busy[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b0;
        if (port_wins)
          bank_row[b] = leave_bank_hit[LANE_PORT][b] ? issue_ops[LANE_PORT].leave_flow[FLOW_BITS-1:2]
                                                     : issue_ops[LANE_PORT].enter_flow[FLOW_BITS-1:2];
        else
          bank_row[b] = leave_bank_hit[LANE_DONE][b] ? issue_ops[LANE_DONE].leave_flow[FLOW_BITS-1:2]
                                                     : issue_ops[LANE_DONE].enter_flow[FLOW_BITS-1:2];
      end
      if (init_active) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_row[b] = init_row;
        bank_write_data[b] = '0;
      end
    end
  end

  wqm_sram_256x32 u_table_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_row[0]),
    .write_data({11'd0, bank_write_data[0]}),
    .read_data(bank_read_data[0])
  );

  wqm_sram_256x32 u_table_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_row[1]),
    .write_data({11'd0, bank_write_data[1]}),
    .read_data(bank_read_data[1])
  );

  wqm_sram_256x32 u_table_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_row[2]),
    .write_data({11'd0, bank_write_data[2]}),
    .read_data(bank_read_data[2])
  );

  wqm_sram_256x32 u_table_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_row[3]),
    .write_data({11'd0, bank_write_data[3]}),
    .read_data(bank_read_data[3])
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_rows[b] = bank_read_data[b][ROW_DATA_BITS-1:0];
  end

  // Held rows. A pre-read row arrives one cycle later and is kept for its
  // lane's candidate while that stays the same operation; every write of
  // the row meanwhile is applied to it, as to the buffer. The flow index
  // loads on every pre-read that the lane presents, since it is used only
  // while the row is held, and whether the lane got the bank comes late.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
      held_arriving <= '0;
      held_flow <= '0;
      p2_held <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (preread[lane]) begin
          held_valid[lane] <= 1'b1;
          held_arriving[lane] <= 1'b1;
        end else begin
          held_valid[lane] <= held_valid[lane] & held_keep[lane];
          held_arriving[lane] <= 1'b0;
        end
        if (preread_attempt[lane])
          held_flow[lane] <= issue_ops[lane].enter_flow;
        p2_held[lane] <= issue[lane] & issue_held[lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_held
    logic held_clk;
    logic [INSERTS-1:0] insert_hit;
    logic capture;
    flow_row_t held_next;
    flow_row_t held_data;

    always_comb begin
      held_next = flow_row_t'(lookup_data[2 * LANES + lane]);
      for (int j = 0; j < INSERTS; j++) begin
        insert_hit[j] = insert_valid[j] & (insert_address[j] == held_flow[lane]);
        if (insert_hit[j])
          held_next = flow_row_t'(insert_data[j]);
      end
    end

    assign capture = held_valid[lane] & (held_arriving[lane] | (|insert_hit));

    wqm_clock_gate u_held_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    // row data, qualified by held_valid
    always_ff @(posedge held_clk) begin
      held_data <= held_next;
    end

    assign held_row[lane] = held_data;
  end

  // write buffer: each lane's leave and enter rows, then the held rows
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_address[2 * lane] = p2_ops[lane].leave_flow;
      lookup_address[2 * lane + 1] = p2_ops[lane].enter_flow;
      lookup_address[2 * LANES + lane] = held_flow[lane];
      lookup_macro[2 * lane] = bank_rows[p2_ops[lane].leave_flow[1:0]];
      lookup_macro[2 * lane + 1] = p2_held[lane] ? ROW_DATA_BITS'(held_row[lane])
                                                 : bank_rows[p2_ops[lane].enter_flow[1:0]];
      lookup_macro[2 * LANES + lane] = bank_rows[held_flow[lane][1:0]];
    end
  end

  wqm_write_buffer #(
    .BANKS(BANKS),
    .BANK_BITS(2),
    .ROW_BITS(ROW_BITS),
    .DATA_BITS(ROW_DATA_BITS),
    .FIELDS(1),
    .FIELD_MASKS(FLOW_FIELD_ALL[ROW_DATA_BITS-1:0]),
    .DEPTH(DEPTH),
    .INSERTS(INSERTS),
    .LOOKUPS(LOOKUPS),
    .COUNT_BITS(4)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_address(insert_address),
    .insert_data(insert_data),
    .insert_fields('1),
    .insert_choice('0),
    .choice_address('0),
    .lookup_address(lookup_address),
    .lookup_macro(lookup_macro),
    .lookup_data(lookup_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .lookup_held(),
    .lookup_stored(),
    /* verilator lint_on PINCONNECTEMPTY */
    .bank_busy(bank_busy | {BANKS{init_active}}),
    .bank_read_data(bank_rows),
    .retire_enable(retire_enable),
    .retire_write(retire_write),
    .retire_row(retire_row),
    .retire_data(retire_data),
    .occupancy(occupancy)
  );

  // Each lane leaves and enters its own flows. The bank rule keeps the two
  // lanes off one row, so neither lane's result feeds the other's.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin

      // leave: only the head leaves a flow
      leave_row[lane] = flow_row_t'(lookup_data[2 * lane]);
      leave_active[lane] = p2_ops[lane].valid & p2_ops[lane].accepted & p2_ops[lane].leave;
      is_head[lane] = leave_row[lane].nonempty & (leave_row[lane].head == p2_ops[lane].entry);
      leaving[lane] = leave_active[lane] & is_head[lane];
      leave_ok[lane] = ~leave_active[lane] | is_head[lane];
      last[lane] = leave_row[lane].tail == p2_ops[lane].entry;
      leave_next[lane] = leave_row[lane];
      if (last[lane])
        leave_next[lane].nonempty = 1'b0;
      else
        leave_next[lane].head = leave_links[lane].flow_next;

      successor_valid[lane] = leaving[lane] & ~last[lane];
      successor_entry[lane] = leave_links[lane].flow_next;
      successor_group[lane] = leave_links[lane].group;
      successor_atomic[lane] = leave_links[lane].atomic;

      // enter: join at the tail, after leaving when the flow is the same
      same_flow[lane] = p2_ops[lane].leave & (p2_ops[lane].enter_flow == p2_ops[lane].leave_flow);
      enter_active[lane] = p2_ops[lane].valid & p2_ops[lane].accepted & p2_ops[lane].enter & leave_ok[lane];
      enter_now[lane] = enter_active[lane];
      enter_base[lane] = same_flow[lane] ? leave_next[lane] : flow_row_t'(lookup_data[2 * lane + 1]);
      enter_was_empty[lane] = ~enter_base[lane].nonempty;
      enter_next[lane] = enter_base[lane];
      enter_next[lane].nonempty = 1'b1;
      enter_next[lane].tail = p2_ops[lane].entry;
      if (enter_was_empty[lane])
        enter_next[lane].head = p2_ops[lane].entry;

      link_valid[lane] = enter_active[lane] & ~enter_was_empty[lane];
      link_row[lane] = enter_base[lane].tail;
      link_data[lane] = '0;
      link_data[lane].flow_next = p2_ops[lane].entry;
      link_data[lane].group = p2_ops[lane].group;
      link_data[lane].atomic = (p2_ops[lane].kind == OP_ADD) & (p2_ops[lane].new_type == TYPE_ATOMIC);

      // rows written back, in the buffer's order of writes
      insert_valid[2 * lane] = leaving[lane] & ~(enter_active[lane] & same_flow[lane]);
      insert_address[2 * lane] = p2_ops[lane].leave_flow;
      insert_data[2 * lane] = ROW_DATA_BITS'(leave_next[lane]);
      insert_valid[2 * lane + 1] = enter_active[lane];
      insert_address[2 * lane + 1] = p2_ops[lane].enter_flow;
      insert_data[2 * lane + 1] = ROW_DATA_BITS'(enter_next[lane]);

      // entries returned by a release at the head or a leave completion
      free_valid[lane] = p2_ops[lane].valid & p2_ops[lane].accepted
                       & (((p2_ops[lane].kind == OP_RELEASE) & leave_ok[lane]) | (p2_ops[lane].kind == OP_RETIRE));
      free_entry[lane] = p2_ops[lane].entry;
    end
  end

  // what the port lane's operation does to its entry
  assign group_join = (p2_ops[LANE_PORT].new_type != TYPE_ATOMIC) | ~p2_ops[LANE_PORT].enter
                    | enter_was_empty[LANE_PORT];
  assign released_set = p2_ops[LANE_PORT].valid & p2_ops[LANE_PORT].accepted & (p2_ops[LANE_PORT].kind == OP_RELEASE)
                      & ~leave_ok[LANE_PORT];
  assign released_clear = p2_ops[LANE_DONE].valid & (p2_ops[LANE_DONE].kind == OP_RETIRE);

endmodule
