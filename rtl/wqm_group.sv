module wqm_group
  import wqm_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int NUM_CLASSES = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic init_active,
  input  logic [ROW_BITS-1:0] init_row,

  // reads at issue, for each lane
  input  logic done_first,
  input  logic [LANES-1:0] read_valid,
  input  logic [LANES-1:0][7:0] read_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] issue_ops,
  /* verilator lint_on UNUSEDSIGNAL */

  // operations in P2
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] p2_ops,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic group_join,
  output logic move_start,
  output logic move_end,
  output logic [CLASS_BITS-1:0] move_class,
  output logic pop_valid,
  output logic [ENTRY_BITS-1:0] pop_entry,
  output logic [LANES-1:0] link_valid,
  output logic [LANES-1:0][ENTRY_BITS-1:0] link_row,
  output logic [LANES-1:0][ENTRY_BITS-1:0] link_next,
  output logic class_done,
  output logic [CLASS_BITS-1:0] class_value,

  // ready-list changes of the port lane for the class table
  output logic take_valid,
  output logic take_move,
  output logic [CLASS_BITS-1:0] take_class,
  output logic [GROUP_BITS-1:0] change_group,
  output logic empty_after,
  output logic join_valid,
  output logic [CLASS_BITS-1:0] row_class,
  output logic [3:0][CLASS_BITS-1:0] class_sources,
  output logic [2:0] class_source,
  output logic [GROUP_BITS-1:0] row_link,
  input  logic class_link_valid,
  input  logic [GROUP_BITS-1:0] class_link_row,
  input  logic [GROUP_BITS-1:0] class_link_data,
  input  logic [NUM_CLASSES-1:0] class_link_choice,
  input  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] class_link_tails,

  // a join completion in P3, registered from its group row in P2, and the
  // ready link that it writes
  output logic join_done_valid,
  output logic [CLASS_BITS-1:0] join_done_class,
  output logic [GROUP_BITS-1:0] join_done_group,
  input  logic join_link_valid,
  input  logic [GROUP_BITS-1:0] join_link_row,
  input  logic [GROUP_BITS-1:0] join_link_data,

  // P3: next entry of the popped head
  input  logic [ENTRY_BITS-1:0] pop_next,

  output logic [4:0] occupancy
);

  localparam int BANKS = 8;
  localparam int ROW_DATA_BITS = 38;
  localparam int INSERTS = 4;

  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] port_wins;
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

  group_row_t [LANES-1:0] macro_row;
  /* verilator lint_off UNUSEDSIGNAL */
  group_row_t [LANES-1:0] stored_row;
  logic [LANES-1:0][2:0] lookup_held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][ROW_DATA_BITS-1:0] lookup_data;
  logic [INSERTS-1:0] insert_valid;
  logic [INSERTS-1:0][GROUP_BITS-1:0] insert_address;
  logic [INSERTS-1:0][ROW_DATA_BITS-1:0] insert_data;
  logic [INSERTS-1:0][2:0] insert_fields;

  // rows written in P3, one for each lane
  logic [LANES-1:0] p3_write;
  logic [LANES-1:0][GROUP_BITS-1:0] p3_group;
  group_row_t [LANES-1:0] p3_row;
  logic p3_popped;
  group_row_t p3_final;

  // port lane in P2
  logic port_bypass;
  logic done_bypass;
  logic join_hit;
  group_row_t base;
  group_row_t row;
  group_row_t next_row;
  logic class_equal;
  logic single_row;
  logic active;
  logic append;
  logic pop;
  logic write_row;

  // completion lane in P2
  logic done_port_bypass;
  logic done_done_bypass;
  logic done_join_hit;
  logic done_link_hit;
  group_row_t done_base;
  group_row_t done_row;
  group_row_t done_next_row;
  logic done_class_equal;
  logic done_listed;
  logic done_active;
  logic done_append;
  logic done_write_row;

  // reads at issue: in a bank that both lanes read, the registered
  // precedence picks the address
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = (read_valid[LANE_PORT] & read_bank[LANE_PORT][b]) | (read_valid[LANE_DONE] & read_bank[LANE_DONE][b]);
      port_wins[b] = read_valid[LANE_PORT] & read_bank[LANE_PORT][b]
                   & ~(done_first & read_valid[LANE_DONE] & read_bank[LANE_DONE][b]);
    end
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
        bank_row[b] = port_wins[b] ? issue_ops[LANE_PORT].group[GROUP_BITS-1:3] : issue_ops[LANE_DONE].group[GROUP_BITS-1:3];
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

  assign macro_row[LANE_PORT] = group_row_t'(bank_rows[p2_ops[LANE_PORT].group[2:0]]);
  assign macro_row[LANE_DONE] = group_row_t'(bank_rows[p2_ops[LANE_DONE].group[2:0]]);

  // Writes in age order: the P3 rows of both lanes, the ready link that a
  // join completion writes in P3, then the port lane's P2 ready link. The
  // last comes from the class table as a choice among the class tails, so
  // the buffer matches it against its entries by the choice.
  assign insert_valid = {class_link_valid, join_link_valid, p3_write[LANE_DONE], p3_write[LANE_PORT]};
  assign insert_address = {class_link_row, join_link_row, p3_group[LANE_DONE], p3_group[LANE_PORT]};
  assign insert_data = {ROW_DATA_BITS'(class_link_data) << 20, ROW_DATA_BITS'(join_link_data) << 20,
                        ROW_DATA_BITS'(p3_row[LANE_DONE]), ROW_DATA_BITS'(p3_final)};
  assign insert_fields = {3'b010, 3'b010, 3'b111, 3'b111};

  wqm_write_buffer #(
    .BANKS(BANKS),
    .BANK_BITS(3),
    .ROW_BITS(ROW_BITS),
    .DATA_BITS(ROW_DATA_BITS),
    .FIELDS(3),
    .FIELD_MASKS({GROUP_FIELD_CLASS[ROW_DATA_BITS-1:0], GROUP_FIELD_LINK[ROW_DATA_BITS-1:0], GROUP_FIELD_LIST[ROW_DATA_BITS-1:0]}),
    .DEPTH(DEPTH),
    .INSERTS(INSERTS),
    .LOOKUPS(LANES),
    .COUNT_BITS(5),
    .CHOICES(NUM_CLASSES)
  ) u_write_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .insert_valid(insert_valid),
    .insert_address(insert_address),
    .insert_data(insert_data),
    .insert_fields(insert_fields),
    .insert_choice(class_link_choice),
    .choice_address(class_link_tails),
    .lookup_address({p2_ops[LANE_DONE].group, p2_ops[LANE_PORT].group}),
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

  // The rows written in P3 are not in the buffer yet, so a P2 read of the
  // same group takes them here. The two P3 rows never hold one group, since
  // their operations issued in one cycle. The port lane's P3 row takes the
  // head that the links macro has just given, at the last level.
  always_comb begin
    p3_final = p3_row[LANE_PORT];
    if (p3_popped)
      p3_final.head = pop_next;
  end

  // port lane row: the selects come from group compares of registers
  assign port_bypass = p3_write[LANE_PORT] & (p3_group[LANE_PORT] == p2_ops[LANE_PORT].group);
  assign done_bypass = p3_write[LANE_DONE] & (p3_group[LANE_DONE] == p2_ops[LANE_PORT].group);
  assign join_hit = join_link_valid & (join_link_row == p2_ops[LANE_PORT].group);
  assign base = port_bypass ? p3_row[LANE_PORT] : (done_bypass ? p3_row[LANE_DONE] : group_row_t'(lookup_data[LANE_PORT]));

  always_comb begin
    row = base;
    if (port_bypass & p3_popped)
      row.head = pop_next;
    if (join_hit)
      row.link = join_link_data;
  end

  // The class and emptiness tests are made on each source of the row before
  // the row is chosen, so that they start at the macro output and not after
  // the buffer merge.
  always_comb begin
    if (port_bypass)
      class_equal = p3_row[LANE_PORT].cls == p2_ops[LANE_PORT].cls;
    else if (done_bypass)
      class_equal = p3_row[LANE_DONE].cls == p2_ops[LANE_PORT].cls;
    else if (lookup_held[LANE_PORT][2])
      class_equal = stored_row[LANE_PORT].cls == p2_ops[LANE_PORT].cls;
    else
      class_equal = macro_row[LANE_PORT].cls == p2_ops[LANE_PORT].cls;
    if (port_bypass & p3_popped)
      single_row = pop_next == p3_row[LANE_PORT].tail;
    else if (port_bypass)
      single_row = p3_row[LANE_PORT].head == p3_row[LANE_PORT].tail;
    else if (done_bypass)
      single_row = p3_row[LANE_DONE].head == p3_row[LANE_DONE].tail;
    else if (lookup_held[LANE_PORT][0])
      single_row = stored_row[LANE_PORT].head == stored_row[LANE_PORT].tail;
    else
      single_row = macro_row[LANE_PORT].head == macro_row[LANE_PORT].tail;
  end

  // port lane operation in P2
  assign active = p2_ops[LANE_PORT].valid & p2_ops[LANE_PORT].accepted;
  assign append = active & (((p2_ops[LANE_PORT].kind == OP_ADD) & group_join) | (p2_ops[LANE_PORT].kind == OP_DESCHEDULE));
  assign pop = active & (p2_ops[LANE_PORT].kind == OP_GET) & p2_ops[LANE_PORT].work;
  assign empty_after = single_row;

  assign pop_valid = pop;
  assign pop_entry = row.head;

  always_comb begin
    next_row = row;
    write_row = 1'b0;
    if (append) begin
      write_row = 1'b1;
      next_row.nonempty = 1'b1;
      next_row.tail = p2_ops[LANE_PORT].entry;
      if (~row.nonempty)
        next_row.head = p2_ops[LANE_PORT].entry;
    end
    if (pop) begin
      write_row = 1'b1;
      next_row.nonempty = ~empty_after;
    end
  end

  // group link of the old tail
  assign link_valid[LANE_PORT] = append & row.nonempty;
  assign link_row[LANE_PORT] = row.tail;
  assign link_next[LANE_PORT] = p2_ops[LANE_PORT].entry;

  // A move ends when a step finds the group under its new class.
  assign move_end = active & (p2_ops[LANE_PORT].kind == OP_MOVE) & ~class_equal;

  // ready lists: what is known from the pipeline registers is kept apart
  // from what the row gives
  assign take_valid = active & p2_ops[LANE_PORT].work & ((p2_ops[LANE_PORT].kind == OP_GET) | (p2_ops[LANE_PORT].kind == OP_MOVE));
  assign take_move = active & (p2_ops[LANE_PORT].kind == OP_MOVE);
  assign take_class = p2_ops[LANE_PORT].cls;
  assign change_group = p2_ops[LANE_PORT].group;
  assign join_valid = append & ~row.nonempty;
  assign row_class = row.cls;
  assign class_sources = {p3_row[LANE_DONE].cls, macro_row[LANE_PORT].cls, stored_row[LANE_PORT].cls, p3_row[LANE_PORT].cls};
  assign class_source = {~port_bypass & done_bypass, ~port_bypass & ~done_bypass & lookup_held[LANE_PORT][2], port_bypass};
  assign row_link = row.link;

  // Completion lane row. Its sources are those of the port lane's row,
  // and the ready link that the port lane writes in P2, which is older
  // than the completion lane's operation and lands after its read.
  assign done_port_bypass = p3_write[LANE_PORT] & (p3_group[LANE_PORT] == p2_ops[LANE_DONE].group);
  assign done_done_bypass = p3_write[LANE_DONE] & (p3_group[LANE_DONE] == p2_ops[LANE_DONE].group);
  assign done_join_hit = join_link_valid & (join_link_row == p2_ops[LANE_DONE].group);
  assign done_link_hit = class_link_valid & (class_link_row == p2_ops[LANE_DONE].group);
  assign done_base = done_port_bypass ? p3_final
                   : (done_done_bypass ? p3_row[LANE_DONE] : group_row_t'(lookup_data[LANE_DONE]));

  always_comb begin
    done_row = done_base;
    if (done_link_hit)
      done_row.link = class_link_data;
    else if (done_join_hit)
      done_row.link = join_link_data;
  end

  // tests for the class move, made on each source
  always_comb begin
    if (done_port_bypass)
      done_class_equal = p3_row[LANE_PORT].cls == p2_ops[LANE_DONE].cls;
    else if (done_done_bypass)
      done_class_equal = p3_row[LANE_DONE].cls == p2_ops[LANE_DONE].cls;
    else if (lookup_held[LANE_DONE][2])
      done_class_equal = stored_row[LANE_DONE].cls == p2_ops[LANE_DONE].cls;
    else
      done_class_equal = macro_row[LANE_DONE].cls == p2_ops[LANE_DONE].cls;
    if (done_port_bypass)
      done_listed = p3_final.nonempty;
    else if (done_done_bypass)
      done_listed = p3_row[LANE_DONE].nonempty;
    else if (lookup_held[LANE_DONE][0])
      done_listed = stored_row[LANE_DONE].nonempty;
    else
      done_listed = macro_row[LANE_DONE].nonempty;
  end

  // completion lane operation in P2
  assign done_active = p2_ops[LANE_DONE].valid & p2_ops[LANE_DONE].accepted;
  assign done_append = done_active & (p2_ops[LANE_DONE].kind == OP_QUEUE);

  always_comb begin
    done_next_row = done_row;
    done_write_row = 1'b0;
    if (done_append) begin
      done_write_row = 1'b1;
      done_next_row.nonempty = 1'b1;
      done_next_row.tail = p2_ops[LANE_DONE].entry;
      if (~done_row.nonempty)
        done_next_row.head = p2_ops[LANE_DONE].entry;
    end
    if (done_active & (p2_ops[LANE_DONE].kind == OP_CLASS_WRITE)) begin
      done_write_row = 1'b1;
      done_next_row.cls = p2_ops[LANE_DONE].cls;
    end
  end

  assign link_valid[LANE_DONE] = done_append & done_row.nonempty;
  assign link_row[LANE_DONE] = done_row.tail;
  assign link_next[LANE_DONE] = p2_ops[LANE_DONE].entry;

  // A class write to a group on a ready list of another class starts a move.
  assign move_start = done_active & (p2_ops[LANE_DONE].kind == OP_CLASS_WRITE) & done_listed & ~done_class_equal;
  assign move_class = done_row.cls;

  // class register operations
  assign class_done = (p2_ops[LANE_DONE].valid & (p2_ops[LANE_DONE].kind == OP_CLASS_READ))
                    | (p2_ops[LANE_DONE].valid & (p2_ops[LANE_DONE].kind == OP_CLASS_WRITE) & ~move_start)
                    | move_end;
  assign class_value = done_row.cls;

  // P3 of both lanes, and the join completion for the class table
  always_ff @(posedge clk) begin
    if (reset) begin
      p3_write <= '0;
      p3_popped <= 1'b0;
      p3_group <= '0;
      join_done_valid <= 1'b0;
      join_done_class <= '0;
      join_done_group <= '0;
    end else begin
      p3_write <= {done_write_row, write_row};
      p3_popped <= pop & ~empty_after;
      p3_group <= {p2_ops[LANE_DONE].group, p2_ops[LANE_PORT].group};
      join_done_valid <= done_append & ~done_row.nonempty;
      join_done_class <= done_row.cls;
      join_done_group <= p2_ops[LANE_DONE].group;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_p3
    logic p3_clk;
    group_row_t p3_data;

    wqm_clock_gate u_p3_gate (
      .clk(clk),
      .enable((lane == LANE_PORT) ? write_row : done_write_row),
      .test_enable(scan_en),
      .gated_clk(p3_clk)
    );

    // row data, qualified by p3_write
    always_ff @(posedge p3_clk) begin
      p3_data <= (lane == LANE_PORT) ? next_row : done_next_row;
    end

    assign p3_row[lane] = p3_data;
  end

endmodule
