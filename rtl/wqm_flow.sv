module wqm_flow
  import wqm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  // reads at issue
  input  logic launch,
  input  logic issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t issue_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic issue_prefetched,
  input  logic preread,
  input  logic [FLOW_BITS-1:0] preread_flow,
  output logic prefetch_valid,
  output logic [FLOW_BITS-1:0] prefetch_flow,

  // operation in P2
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p2_op,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  links_row_t leave_links,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic leave_ok,
  output logic successor_valid,
  output logic [ENTRY_BITS-1:0] successor_entry,
  output logic [GROUP_BITS-1:0] successor_group,
  output logic successor_atomic,
  output logic enter_now,
  output logic enter_was_empty,
  output logic group_join,
  output logic free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic released_set,
  output logic released_clear,
  output logic link_valid,
  output logic [ENTRY_BITS-1:0] link_row,
  output links_row_t link_data,

  output logic [3:0] occupancy
);

  localparam int BANKS = 4;
  localparam int ROW_DATA_BITS = 21;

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

  logic read_leave;
  logic read_enter;
  logic [BANKS-1:0] leave_bank_hit;
  logic [BANKS-1:0] enter_bank_hit;

  logic p2_captured;
  logic prefetch_capture_clk;
  flow_row_t prefetch_row;
  logic [1:0] prefetch_bank;

  logic [2:0][FLOW_BITS-1:0] lookup_address;
  logic [2:0][ROW_DATA_BITS-1:0] lookup_macro;
  logic [2:0][ROW_DATA_BITS-1:0] lookup_data;
  logic [1:0] insert_valid;
  logic [1:0][FLOW_BITS-1:0] insert_address;
  logic [1:0][ROW_DATA_BITS-1:0] insert_data;

  flow_row_t leave_row;
  flow_row_t leave_next;
  flow_row_t enter_base;
  flow_row_t enter_next;
  logic leave_active;
  logic is_head;
  logic leaving;
  logic last;
  logic same_flow;
  logic enter_active;

  // A pre-read is the enter row alone; the operation reads its leave row when
  // it issues in the next cycle.
  assign read_leave = launch & issue_op.leave & ~preread;
  assign read_enter = launch & issue_op.enter & ~issue_prefetched
                    & ~(issue_op.leave & (issue_op.enter_flow == issue_op.leave_flow));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      leave_bank_hit[b] = read_leave & (issue_op.leave_flow[1:0] == 2'(b));
      enter_bank_hit[b] = read_enter & (issue_op.enter_flow[1:0] == 2'(b));
    end
  end

  assign bank_busy = leave_bank_hit | enter_bank_hit;

  // macro ports: initialization, then reads, then the write buffer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = retire_enable[b];
      bank_write[b] = retire_write[b];
      bank_row[b] = retire_row[b];
      bank_write_data[b] = retire_data[b];
      if (leave_bank_hit[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b0;
        bank_row[b] = issue_op.leave_flow[FLOW_BITS-1:2];
      end else if (enter_bank_hit[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b0;
        bank_row[b] = issue_op.enter_flow[FLOW_BITS-1:2];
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

  // a pre-read row arrives one cycle later and is held for the operation
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
      prefetch_flow <= '0;
      p2_captured <= 1'b0;
    end else begin
      prefetch_valid <= preread;
      if (preread)
        prefetch_flow <= preread_flow;
      p2_captured <= issue & issue_prefetched;
    end
  end

  assign prefetch_bank = prefetch_flow[1:0];

  wqm_clock_gate u_prefetch_gate (
    .clk(clk),
    .enable(prefetch_valid),
    .test_enable(scan_en),
    .gated_clk(prefetch_capture_clk)
  );

  // captured row is data, used only by the operation that took it
  always_ff @(posedge prefetch_capture_clk) begin
    prefetch_row <= flow_row_t'(lookup_data[2]);
  end

  // write buffer
  assign lookup_address[0] = p2_op.leave_flow;
  assign lookup_address[1] = p2_op.enter_flow;
  assign lookup_address[2] = prefetch_flow;
  assign lookup_macro[0] = bank_rows[p2_op.leave_flow[1:0]];
  assign lookup_macro[1] = p2_captured ? ROW_DATA_BITS'(prefetch_row) : bank_rows[p2_op.enter_flow[1:0]];
  assign lookup_macro[2] = bank_rows[prefetch_bank];

  wqm_write_buffer #(
    .BANKS(BANKS),
    .BANK_BITS(2),
    .ROW_BITS(ROW_BITS),
    .DATA_BITS(ROW_DATA_BITS),
    .FIELDS(1),
    .FIELD_MASKS(FLOW_FIELD_ALL[ROW_DATA_BITS-1:0]),
    .DEPTH(DEPTH),
    .INSERTS(2),
    .LOOKUPS(3),
    .COUNT_BITS(4)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_address(insert_address),
    .insert_data(insert_data),
    .insert_fields('1),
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

  // leave: only the head leaves a flow
  assign leave_row = flow_row_t'(lookup_data[0]);
  assign leave_active = p2_op.valid & p2_op.accepted & p2_op.leave;
  assign is_head = leave_row.nonempty & (leave_row.head == p2_op.entry);
  assign leaving = leave_active & is_head;
  assign leave_ok = ~leave_active | is_head;
  assign last = leave_row.tail == p2_op.entry;

  always_comb begin
    leave_next = leave_row;
    if (last)
      leave_next.nonempty = 1'b0;
    else
      leave_next.head = leave_links.flow_next;
  end

  assign successor_valid = leaving & ~last;
  assign successor_entry = leave_links.flow_next;
  assign successor_group = leave_links.group;
  assign successor_atomic = leave_links.atomic;

  // enter: join at the tail, after leaving when the flow is the same
  assign same_flow = p2_op.leave & (p2_op.enter_flow == p2_op.leave_flow);
  assign enter_active = p2_op.valid & p2_op.accepted & p2_op.enter & leave_ok;
  assign enter_now = enter_active;
  assign enter_base = same_flow ? leave_next : flow_row_t'(lookup_data[1]);
  assign enter_was_empty = ~enter_base.nonempty;

  always_comb begin
    enter_next = enter_base;
    enter_next.nonempty = 1'b1;
    enter_next.tail = p2_op.entry;
    if (enter_was_empty)
      enter_next.head = p2_op.entry;
  end

  assign link_valid = enter_active & ~enter_was_empty;
  assign link_row = enter_base.tail;

  always_comb begin
    link_data = '0;
    link_data.flow_next = p2_op.entry;
    link_data.group = p2_op.group;
    link_data.atomic = (p2_op.kind == OP_ADD) & (p2_op.new_type == TYPE_ATOMIC);
  end

  // rows written back
  assign insert_valid[0] = leaving & ~(enter_active & same_flow);
  assign insert_address[0] = p2_op.leave_flow;
  assign insert_data[0] = ROW_DATA_BITS'(leave_next);
  assign insert_valid[1] = enter_active;
  assign insert_address[1] = p2_op.enter_flow;
  assign insert_data[1] = ROW_DATA_BITS'(enter_next);

  // what the operation does to its entry
  assign group_join = (p2_op.new_type != TYPE_ATOMIC) | ~p2_op.enter | enter_was_empty;
  assign free_valid = p2_op.valid & p2_op.accepted
                    & (((p2_op.kind == OP_RELEASE) & leave_ok) | (p2_op.kind == OP_RETIRE));
  assign free_entry = p2_op.entry;
  assign released_set = p2_op.valid & p2_op.accepted & (p2_op.kind == OP_RELEASE) & ~leave_ok;
  assign released_clear = p2_op.valid & (p2_op.kind == OP_RETIRE);

endmodule
