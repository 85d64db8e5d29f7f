module wqm_entry
  import wqm_pkg::*;
#(
  parameter int LINKS_DEPTH = 10,
  parameter int STORE_DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // issue: links reads of leaving entries, entry-store write, allocation
  input  logic done_first,
  input  logic [LANES-1:0] links_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] issue_ops,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic store_valid,
  input  logic [ENTRY_BITS-1:0] store_entry,
  input  logic [118:0] store_data,
  input  logic [2:0] store_fields,
  output logic free_valid,
  output logic [ENTRY_BITS-1:0] free_head,
  input  logic allocate,
  output logic [ENTRY_BITS:0] free_count,

  // P2
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t [LANES-1:0] p2_ops,
  /* verilator lint_on UNUSEDSIGNAL */
  output links_row_t [LANES-1:0] leave_links,
  input  logic pop_valid,
  input  logic [ENTRY_BITS-1:0] pop_entry,
  input  logic [LANES-1:0] group_link_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] group_link_row,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] group_link_next,
  input  logic [LANES-1:0] flow_link_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] flow_link_row,
  input  links_row_t [LANES-1:0] flow_link_data,
  input  logic [LANES-1:0] return_valid,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] return_entry,
  input  logic released_set,
  input  logic released_clear,
  input  logic [LANES-1:0][ENTRY_BITS-1:0] successor_entry,
  output logic [LANES-1:0] successor_released,

  // P3: rows of the popped entry
  output logic [ENTRY_BITS-1:0] pop_next,
  output logic [118:0] pop_row,

  output logic [3:0] links_occupancy,
  output logic [2:0] store_occupancy
);

  localparam int BANKS = 4;
  localparam int STORE_BITS = 119;
  localparam int WORDS = NUM_ENTRIES / 32;

  localparam int LINKS_INSERTS = 3;
  localparam int LINKS_LOOKUPS = 3;

  logic [LANES-1:0][BANKS-1:0] leave_bank_hit;
  logic [BANKS-1:0] pop_bank_hit;

  logic [BANKS-1:0] links_enable;
  logic [BANKS-1:0] links_write;
  logic [BANKS-1:0][ROW_BITS-1:0] links_row;
  logic [BANKS-1:0][31:0] links_write_data;
  logic [BANKS-1:0][31:0] links_read_data;
  logic [BANKS-1:0] links_retire_enable;
  logic [BANKS-1:0] links_retire_write;
  logic [BANKS-1:0][ROW_BITS-1:0] links_retire_row;
  logic [BANKS-1:0][31:0] links_retire_data;
  logic [LINKS_LOOKUPS-1:0][ENTRY_BITS-1:0] links_lookup_address;
  logic [LINKS_LOOKUPS-1:0][31:0] links_lookup_macro;
  logic [LINKS_LOOKUPS-1:0][31:0] links_lookup_data;
  logic [LINKS_INSERTS-1:0] links_insert_valid;
  logic [LINKS_INSERTS-1:0][ENTRY_BITS-1:0] links_insert_address;
  logic [LINKS_INSERTS-1:0][31:0] links_insert_data;
  logic [LINKS_INSERTS-1:0][1:0] links_insert_fields;

  logic [BANKS-1:0] store_enable;
  logic [BANKS-1:0] store_write;
  logic [BANKS-1:0][ROW_BITS-1:0] store_row;
  logic [BANKS-1:0][127:0] store_read_data;
  logic [BANKS-1:0][STORE_BITS-1:0] store_rows;
  logic [BANKS-1:0] store_retire_enable;
  logic [BANKS-1:0] store_retire_write;
  logic [BANKS-1:0][ROW_BITS-1:0] store_retire_row;
  logic [BANKS-1:0][STORE_BITS-1:0] store_retire_data;

  logic [ENTRY_BITS-1:0] p3_entry;
  logic [ENTRY_BITS-1:0] p3_store_entry;
  logic [WORDS-1:0][31:0] released;

  // links: reads of the leaving entries at issue and of the popped head in P2
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < LANES; lane++)
        leave_bank_hit[lane][b] = links_read[lane] & (issue_ops[lane].entry[1:0] == 2'(b));
      pop_bank_hit[b] = pop_valid & (pop_entry[1:0] == 2'(b));
    end
  end

  // The popped head's read feeds the next pop, so it always has its bank;
  // issue keeps a leaving entry's read out of that bank. In a bank that both
  // lanes read, the registered precedence picks the address.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic port_wins;
      port_wins = leave_bank_hit[LANE_PORT][b] & ~(done_first & leave_bank_hit[LANE_DONE][b]);
      links_enable[b] = links_retire_enable[b];
      links_write[b] = links_retire_write[b];
      links_row[b] = links_retire_row[b];
      links_write_data[b] = links_retire_data[b];
      if (pop_bank_hit[b]) begin
        links_enable[b] = 1'b1;
        links_write[b] = 1'b0;
        links_row[b] = pop_entry[ENTRY_BITS-1:2];
      end else if (leave_bank_hit[LANE_PORT][b] | leave_bank_hit[LANE_DONE][b]) begin
        links_enable[b] = 1'b1;
        links_write[b] = 1'b0;
        links_row[b] = port_wins ? issue_ops[LANE_PORT].entry[ENTRY_BITS-1:2]
                                 : issue_ops[LANE_DONE].entry[ENTRY_BITS-1:2];
      end
    end
  end

  wqm_sram_256x32 u_links_bank0 (
    .clk(clk),
    .enable(links_enable[0]),
    .write(links_write[0]),
    .address(links_row[0]),
    .write_data(links_write_data[0]),
    .read_data(links_read_data[0])
  );

  wqm_sram_256x32 u_links_bank1 (
    .clk(clk),
    .enable(links_enable[1]),
    .write(links_write[1]),
    .address(links_row[1]),
    .write_data(links_write_data[1]),
    .read_data(links_read_data[1])
  );

  wqm_sram_256x32 u_links_bank2 (
    .clk(clk),
    .enable(links_enable[2]),
    .write(links_write[2]),
    .address(links_row[2]),
    .write_data(links_write_data[2]),
    .read_data(links_read_data[2])
  );

  wqm_sram_256x32 u_links_bank3 (
    .clk(clk),
    .enable(links_enable[3]),
    .write(links_write[3]),
    .address(links_row[3]),
    .write_data(links_write_data[3]),
    .read_data(links_read_data[3])
  );

  // The popped head is registered twice, once for the links lookup that
  // feeds the next pop and once for the wide entry-store lookup, so that the
  // loop does not wait for the buffering of the other load.
  always_ff @(posedge clk) begin
    if (reset) begin
      p3_entry <= '0;
      p3_store_entry <= '0;
    end else begin
      p3_entry <= pop_entry;
      p3_store_entry <= pop_entry;
    end
  end

  assign links_lookup_address[0] = p2_ops[LANE_PORT].entry;
  assign links_lookup_address[1] = p2_ops[LANE_DONE].entry;
  assign links_lookup_address[2] = p3_entry;
  assign links_lookup_macro[0] = links_read_data[p2_ops[LANE_PORT].entry[1:0]];
  assign links_lookup_macro[1] = links_read_data[p2_ops[LANE_DONE].entry[1:0]];
  assign links_lookup_macro[2] = links_read_data[p3_entry[1:0]];

  // Writes in order: the port lane's group field and flow fields, then the
  // completion lane's one field, a group field for a join completion or the
  // flow fields for a switch completion.
  assign links_insert_valid = {group_link_valid[LANE_DONE] | flow_link_valid[LANE_DONE],
                               flow_link_valid[LANE_PORT], group_link_valid[LANE_PORT]};
  assign links_insert_address[0] = group_link_row[LANE_PORT];
  assign links_insert_address[1] = flow_link_row[LANE_PORT];
  assign links_insert_address[2] = group_link_valid[LANE_DONE] ? group_link_row[LANE_DONE] : flow_link_row[LANE_DONE];
  assign links_insert_data[0] = {22'd0, group_link_next[LANE_PORT]};
  assign links_insert_data[1] = 32'(flow_link_data[LANE_PORT]);
  assign links_insert_data[2] = group_link_valid[LANE_DONE] ? {22'd0, group_link_next[LANE_DONE]}
                                                            : 32'(flow_link_data[LANE_DONE]);
  assign links_insert_fields[0] = 2'b01;
  assign links_insert_fields[1] = 2'b10;
  assign links_insert_fields[2] = group_link_valid[LANE_DONE] ? 2'b01 : 2'b10;

  wqm_write_buffer #(
    .BANKS(BANKS),
    .BANK_BITS(2),
    .ROW_BITS(ROW_BITS),
    .DATA_BITS(32),
    .FIELDS(2),
    .FIELD_MASKS({LINKS_FIELD_FLOW, LINKS_FIELD_GROUP}),
    .DEPTH(LINKS_DEPTH),
    .INSERTS(LINKS_INSERTS),
    .LOOKUPS(LINKS_LOOKUPS),
    .COUNT_BITS(4)
  ) u_links_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .insert_valid(links_insert_valid),
    .insert_address(links_insert_address),
    .insert_data(links_insert_data),
    .insert_fields(links_insert_fields),
    .insert_choice('0),
    .choice_address('0),
    .lookup_address(links_lookup_address),
    .lookup_macro(links_lookup_macro),
    .lookup_data(links_lookup_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .lookup_held(),
    .lookup_stored(),
    /* verilator lint_on PINCONNECTEMPTY */
    .bank_busy(pop_bank_hit | leave_bank_hit[LANE_PORT] | leave_bank_hit[LANE_DONE]),
    .bank_read_data(links_read_data),
    .retire_enable(links_retire_enable),
    .retire_write(links_retire_write),
    .retire_row(links_retire_row),
    .retire_data(links_retire_data),
    .occupancy(links_occupancy)
  );

  assign leave_links[LANE_PORT] = links_row_t'(links_lookup_data[0]);
  assign leave_links[LANE_DONE] = links_row_t'(links_lookup_data[1]);
  assign pop_next = links_lookup_data[2][ENTRY_BITS-1:0];

  // entry store: written at issue through its buffer, read by a pop in P2
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      store_enable[b] = store_retire_enable[b];
      store_write[b] = store_retire_write[b];
      store_row[b] = store_retire_row[b];
      if (pop_bank_hit[b]) begin
        store_enable[b] = 1'b1;
        store_write[b] = 1'b0;
        store_row[b] = pop_entry[ENTRY_BITS-1:2];
      end
    end
  end

  wqm_sram_256x128 u_store_bank0 (
    .clk(clk),
    .enable(store_enable[0]),
    .write(store_write[0]),
    .address(store_row[0]),
    .write_data({9'd0, store_retire_data[0]}),
    .read_data(store_read_data[0])
  );

  wqm_sram_256x128 u_store_bank1 (
    .clk(clk),
    .enable(store_enable[1]),
    .write(store_write[1]),
    .address(store_row[1]),
    .write_data({9'd0, store_retire_data[1]}),
    .read_data(store_read_data[1])
  );

  wqm_sram_256x128 u_store_bank2 (
    .clk(clk),
    .enable(store_enable[2]),
    .write(store_write[2]),
    .address(store_row[2]),
    .write_data({9'd0, store_retire_data[2]}),
    .read_data(store_read_data[2])
  );

  wqm_sram_256x128 u_store_bank3 (
    .clk(clk),
    .enable(store_enable[3]),
    .write(store_write[3]),
    .address(store_row[3]),
    .write_data({9'd0, store_retire_data[3]}),
    .read_data(store_read_data[3])
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      store_rows[b] = store_read_data[b][STORE_BITS-1:0];
  end

  wqm_write_buffer #(
    .BANKS(BANKS),
    .BANK_BITS(2),
    .ROW_BITS(ROW_BITS),
    .DATA_BITS(STORE_BITS),
    .FIELDS(3),
    .FIELD_MASKS({ENTRY_FIELD_GROUP[STORE_BITS-1:0], ENTRY_FIELD_TAG[STORE_BITS-1:0], ENTRY_FIELD_POINTER[STORE_BITS-1:0]}),
    .DEPTH(STORE_DEPTH),
    .INSERTS(1),
    .LOOKUPS(1),
    .COUNT_BITS(3)
  ) u_store_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .insert_valid(store_valid),
    .insert_address(store_entry),
    .insert_data(store_data),
    .insert_fields(store_fields),
    .insert_choice('0),
    .choice_address('0),
    .lookup_address(p3_store_entry),
    .lookup_macro(store_rows[p3_store_entry[1:0]]),
    .lookup_data(pop_row),
    /* verilator lint_off PINCONNECTEMPTY */
    .lookup_held(),
    .lookup_stored(),
    /* verilator lint_on PINCONNECTEMPTY */
    .bank_busy(pop_bank_hit),
    .bank_read_data(store_rows),
    .retire_enable(store_retire_enable),
    .retire_write(store_retire_write),
    .retire_row(store_retire_row),
    .retire_data(store_retire_data),
    .occupancy(store_occupancy)
  );

  // free entries
  wqm_free_list u_free_list (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .head_valid(free_valid),
    .head_entry(free_head),
    .take(allocate),
    .return_valid(return_valid[LANE_PORT]),
    .return_entry(return_entry[LANE_PORT]),
    .spare_valid(return_valid[LANE_DONE]),
    .spare_entry(return_entry[LANE_DONE]),
    .free_count(free_count)
  );

  // Released entries waiting to reach the head of their flow. A release in
  // the port lane sets a flag and a leave completion clears one, and both
  // lanes' successor lookups read the flags from before the cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      successor_released[lane] = released[successor_entry[lane][ENTRY_BITS-1:5]][successor_entry[lane][4:0]];
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_released
    logic word_clk;
    logic set_hit;
    logic clear_hit;
    logic [31:0] word;

    assign set_hit = released_set & (p2_ops[LANE_PORT].entry[ENTRY_BITS-1:5] == 5'(w));
    assign clear_hit = released_clear & (p2_ops[LANE_DONE].entry[ENTRY_BITS-1:5] == 5'(w));

    wqm_clock_gate u_word_gate (
      .clk(clk),
      .enable(set_hit | clear_hit | reset),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word <= '0;
      end else begin
        for (int i = 0; i < 32; i++) begin
          if (set_hit & (p2_ops[LANE_PORT].entry[4:0] == 5'(i)))
            word[i] <= 1'b1;
          if (clear_hit & (p2_ops[LANE_DONE].entry[4:0] == 5'(i)))
            word[i] <= 1'b0;
        end
      end
    end

    assign released[w] = word;
  end

endmodule
