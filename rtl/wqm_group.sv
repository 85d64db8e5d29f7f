module wqm_group
  import wqm_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  // read at issue
  input  logic launch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t issue_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic group_read,
  input  logic [7:0] group_bank,

  // operation in P2
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t p2_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic group_join,
  output logic move_start,
  output logic move_end,
  output logic pop_valid,
  output logic [ENTRY_BITS-1:0] pop_entry,
  output logic link_valid,
  output logic [ENTRY_BITS-1:0] link_row,
  output logic [ENTRY_BITS-1:0] link_next,
  output logic class_done,
  output logic [CLASS_BITS-1:0] class_value,

  // ready-list changes for the class table
  output logic take_valid,
  output logic take_move,
  output logic [CLASS_BITS-1:0] take_class,
  output logic [GROUP_BITS-1:0] change_group,
  output logic empty_after,
  output logic join_valid,
  output logic [CLASS_BITS-1:0] row_class,
  output logic [2:0][CLASS_BITS-1:0] class_sources,
  output logic [1:0] class_source,
  output logic [GROUP_BITS-1:0] row_link,
  input  logic class_link_valid,
  input  logic [GROUP_BITS-1:0] class_link_row,
  input  logic [GROUP_BITS-1:0] class_link_data,

  // P3: next entry of the popped head
  input  logic [ENTRY_BITS-1:0] pop_next,

  output logic [3:0] occupancy
);

  localparam int BANKS = 8;
  localparam int ROW_DATA_BITS = 38;

  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] bank_rows;
  logic [BANKS-1:0] retire_enable;
  logic [BANKS-1:0] retire_write;
  logic [BANKS-1:0][ROW_BITS-1:0] retire_row;
  logic [BANKS-1:0][ROW_DATA_BITS-1:0] retire_data;

  group_row_t macro_row;
  /* verilator lint_off UNUSEDSIGNAL */
  group_row_t stored_row;
  logic [2:0] lookup_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ROW_DATA_BITS-1:0] lookup_data;
  logic bypass;
  logic class_equal;
  logic listed;
  logic single_row;
  logic [1:0] insert_valid;
  logic [1:0][GROUP_BITS-1:0] insert_address;
  logic [1:0][ROW_DATA_BITS-1:0] insert_data;
  logic [1:0][2:0] insert_fields;

  logic p3_write;
  logic p3_popped;
  logic [GROUP_BITS-1:0] p3_group;
  group_row_t p3_row;
  group_row_t p3_final;
  logic p3_clk;

  group_row_t row;
  group_row_t next_row;
  logic active;
  logic append;
  logic pop;
  logic write_row;

  // read at issue
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_busy[b] = launch & group_read & group_bank[b];
  end

  // macro ports: initialization, then the read, then the write buffer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = retire_enable[b];
      bank_write[b] = retire_write[b];
      bank_row[b] = retire_row[b];
      bank_write_data[b] = retire_data[b];
      if (bank_busy[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b0;
        bank_row[b] = issue_op.group[GROUP_BITS-1:3];
      end
      if (init_active) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_row[b] = init_row;
        bank_write_data[b] = '0;
      end
    end
  end

  wqm_sram_256x64 u_table_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_row[0]),
    .write_data({26'd0, bank_write_data[0]}),
    .read_data(bank_read_data[0])
  );

  wqm_sram_256x64 u_table_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_row[1]),
    .write_data({26'd0, bank_write_data[1]}),
    .read_data(bank_read_data[1])
  );

  wqm_sram_256x64 u_table_bank2 (
    .clk(clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_row[2]),
    .write_data({26'd0, bank_write_data[2]}),
    .read_data(bank_read_data[2])
  );

  wqm_sram_256x64 u_table_bank3 (
    .clk(clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_row[3]),
    .write_data({26'd0, bank_write_data[3]}),
    .read_data(bank_read_data[3])
  );

  wqm_sram_256x64 u_table_bank4 (
    .clk(clk),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_row[4]),
    .write_data({26'd0, bank_write_data[4]}),
    .read_data(bank_read_data[4])
  );

  wqm_sram_256x64 u_table_bank5 (
    .clk(clk),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_row[5]),
    .write_data({26'd0, bank_write_data[5]}),
    .read_data(bank_read_data[5])
  );

  wqm_sram_256x64 u_table_bank6 (
    .clk(clk),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_row[6]),
    .write_data({26'd0, bank_write_data[6]}),
    .read_data(bank_read_data[6])
  );

  wqm_sram_256x64 u_table_bank7 (
    .clk(clk),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_row[7]),
    .write_data({26'd0, bank_write_data[7]}),
    .read_data(bank_read_data[7])
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_rows[b] = bank_read_data[b][ROW_DATA_BITS-1:0];
  end

  assign macro_row = group_row_t'(bank_rows[p2_op.group[2:0]]);

  // write buffer: the P3 row is older than the P2 ready-list link
  assign insert_valid = {class_link_valid, p3_write};
  assign insert_address = {class_link_row, p3_group};
  assign insert_data = {ROW_DATA_BITS'(class_link_data) << 20, ROW_DATA_BITS'(p3_final)};
  assign insert_fields = {3'b010, 3'b111};

  wqm_write_buffer #(
    .BANKS(BANKS),
    .BANK_BITS(3),
    .ROW_BITS(ROW_BITS),
    .DATA_BITS(ROW_DATA_BITS),
    .FIELDS(3),
    .FIELD_MASKS({GROUP_FIELD_CLASS[ROW_DATA_BITS-1:0], GROUP_FIELD_LINK[ROW_DATA_BITS-1:0], GROUP_FIELD_LIST[ROW_DATA_BITS-1:0]}),
    .DEPTH(DEPTH),
    .INSERTS(2),
    .LOOKUPS(1),
    .COUNT_BITS(4)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_address(insert_address),
    .insert_data(insert_data),
    .insert_fields(insert_fields),
    .lookup_address(p2_op.group),
    .lookup_macro(macro_row),
    .lookup_data(lookup_data),
    .lookup_held(lookup_held),
    .lookup_stored(stored_row),
    .bank_busy(bank_busy | {BANKS{init_active}}),
    .bank_read_data(bank_rows),
    .retire_enable(retire_enable),
    .retire_write(retire_write),
    .retire_row(retire_row),
    .retire_data(retire_data),
    .occupancy(occupancy)
  );

  // The row written in P3 is not in the buffer yet, so a P2 read of the same
  // group takes it here, with the head that the links macro has just given.
  always_comb begin
    p3_final = p3_row;
    if (p3_popped)
      p3_final.head = pop_next;
  end

  assign bypass = p3_write & (p3_group == p2_op.group);
  assign row = bypass ? p3_final : group_row_t'(lookup_data);

  // The class and emptiness tests are made on each source of the row before
  // the row is chosen, so that they start at the macro output and not after
  // the buffer merge.
  always_comb begin
    if (bypass)
      class_equal = p3_row.cls == p2_op.cls;
    else if (lookup_held[2])
      class_equal = stored_row.cls == p2_op.cls;
    else
      class_equal = macro_row.cls == p2_op.cls;
    if (bypass)
      listed = p3_row.nonempty;
    else if (lookup_held[0])
      listed = stored_row.nonempty;
    else
      listed = macro_row.nonempty;
    if (bypass & p3_popped)
      single_row = pop_next == p3_row.tail;
    else if (bypass)
      single_row = p3_row.head == p3_row.tail;
    else if (lookup_held[0])
      single_row = stored_row.head == stored_row.tail;
    else
      single_row = macro_row.head == macro_row.tail;
  end

  // operation in P2
  assign active = p2_op.valid & p2_op.accepted;
  assign append = active & (((p2_op.kind == OP_ADD) & group_join)
                          | (p2_op.kind == OP_DESCHEDULE) | (p2_op.kind == OP_QUEUE));
  assign pop = active & (p2_op.kind == OP_GET) & p2_op.work;
  assign empty_after = single_row;

  assign pop_valid = pop;
  assign pop_entry = row.head;

  always_comb begin
    next_row = row;
    write_row = 1'b0;
    if (append) begin
      write_row = 1'b1;
      next_row.nonempty = 1'b1;
      next_row.tail = p2_op.entry;
      if (~row.nonempty)
        next_row.head = p2_op.entry;
    end
    if (pop) begin
      write_row = 1'b1;
      next_row.nonempty = ~empty_after;
    end
    if (active & (p2_op.kind == OP_CLASS_WRITE)) begin
      write_row = 1'b1;
      next_row.cls = p2_op.cls;
    end
  end

  // group link of the old tail
  assign link_valid = append & row.nonempty;
  assign link_row = row.tail;
  assign link_next = p2_op.entry;

  // A class write to a group on a ready list of another class starts a move,
  // and the move ends when a step finds the group under its new class.
  assign move_start = active & (p2_op.kind == OP_CLASS_WRITE) & listed & ~class_equal;
  assign move_end = active & (p2_op.kind == OP_MOVE) & ~class_equal;

  // class register operations
  assign class_done = (p2_op.valid & (p2_op.kind == OP_CLASS_READ))
                    | (p2_op.valid & (p2_op.kind == OP_CLASS_WRITE) & ~move_start)
                    | move_end;
  assign class_value = row.cls;

  // ready lists: what is known from the pipeline registers is kept apart
  // from what the row gives
  assign take_valid = active & p2_op.work & ((p2_op.kind == OP_GET) | (p2_op.kind == OP_MOVE));
  assign take_move = active & (p2_op.kind == OP_MOVE);
  assign take_class = p2_op.cls;
  assign change_group = p2_op.group;
  assign join_valid = append & ~row.nonempty;
  assign row_class = row.cls;
  assign class_sources = {macro_row.cls, stored_row.cls, p3_row.cls};
  assign class_source = {~bypass & lookup_held[2], bypass};
  assign row_link = row.link;

  // P3
  always_ff @(posedge clk) begin
    if (reset) begin
      p3_write <= 1'b0;
      p3_popped <= 1'b0;
      p3_group <= '0;
    end else begin
      p3_write <= write_row;
      p3_popped <= pop & ~empty_after;
      p3_group <= p2_op.group;
    end
  end

  wqm_clock_gate u_p3_gate (
    .clk(clk),
    .enable(write_row),
    .test_enable(scan_en),
    .gated_clk(p3_clk)
  );

  // row data, qualified by p3_write
  always_ff @(posedge p3_clk) begin
    p3_row <= next_row;
  end

endmodule
