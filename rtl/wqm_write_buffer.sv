module wqm_write_buffer #(
  parameter int BANKS = 4,
  parameter int BANK_BITS = 2,
  parameter int ROW_BITS = 8,
  parameter int DATA_BITS = 32,
  parameter int FIELDS = 1,
  parameter logic [FIELDS*DATA_BITS-1:0] FIELD_MASKS = '1,
  parameter int DEPTH = 8,
  parameter int INSERTS = 2,
  parameter int LOOKUPS = 1,
  parameter int COUNT_BITS = 4,
  parameter int CHOICES = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // rows written by operations, port 0 the older
  input  logic [INSERTS-1:0] insert_valid,
  input  logic [INSERTS-1:0][BANK_BITS+ROW_BITS-1:0] insert_address,
  input  logic [INSERTS-1:0][DATA_BITS-1:0] insert_data,
  input  logic [INSERTS-1:0][FIELDS-1:0] insert_fields,

  // With CHOICES above 0, the last insert's address is the candidate that a
  // one-hot choice picks, and the insert is valid only with a choice.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(CHOICES > 0 ? CHOICES : 1)-1:0] insert_choice,
  input  logic [(CHOICES > 0 ? CHOICES : 1)-1:0][BANK_BITS+ROW_BITS-1:0] choice_address,
  /* verilator lint_on UNUSEDSIGNAL */

  // rows whose macro data arrives this cycle
  input  logic [LOOKUPS-1:0][BANK_BITS+ROW_BITS-1:0] lookup_address,
  input  logic [LOOKUPS-1:0][DATA_BITS-1:0] lookup_macro,
  output logic [LOOKUPS-1:0][DATA_BITS-1:0] lookup_data,
  output logic [LOOKUPS-1:0][FIELDS-1:0] lookup_held,
  output logic [LOOKUPS-1:0][DATA_BITS-1:0] lookup_stored,

  // macro side
  input  logic [BANKS-1:0] bank_busy,
  input  logic [BANKS-1:0][DATA_BITS-1:0] bank_read_data,
  output logic [BANKS-1:0] retire_enable,
  output logic [BANKS-1:0] retire_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] retire_row,
  output logic [BANKS-1:0][DATA_BITS-1:0] retire_data,

  output logic [COUNT_BITS-1:0] occupancy
);

  localparam int ADDRESS_BITS = BANK_BITS + ROW_BITS;
  localparam int INSERT_BITS = $clog2(INSERTS + 1);
  localparam int CHOICE_SLOTS = CHOICES > 0 ? CHOICES : 1;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] filling;
  logic [DEPTH-1:0][FIELDS-1:0] fields;
  logic [DEPTH-1:0][DATA_BITS-1:0] held_bits;
  logic [INSERTS-1:0][DATA_BITS-1:0] insert_bits;
  logic [DEPTH-1:0][ADDRESS_BITS-1:0] address;
  logic [DEPTH-1:0][DATA_BITS-1:0] data;

  logic [DEPTH-1:0][DATA_BITS-1:0] filled_data;
  logic [DEPTH-1:0][FIELDS-1:0] filled_fields;
  logic [DEPTH-1:0] complete;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] fill_start;
  logic [BANKS-1:0] found_write;
  logic [BANKS-1:0] found_fill;
  logic [INSERTS-1:0][DEPTH-1:0] insert_hit;
  logic [CHOICE_SLOTS-1:0][DEPTH-1:0] choice_hit;
  logic [INSERTS-1:0][CHOICE_SLOTS-1:0] choice_same;
  logic [INSERTS-1:0][DEPTH-1:0] insert_slot;
  logic [INSERTS-1:0] insert_slot_found;
  logic [INSERTS-1:0][DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] touched;
  logic row_shared;
  logic [DEPTH-1:0][DATA_BITS-1:0] next_data;
  logic [DEPTH-1:0][FIELDS-1:0] next_fields;
  logic [DEPTH-1:0][ADDRESS_BITS-1:0] next_address;

  function automatic logic [DATA_BITS-1:0] field_bits(input logic [FIELDS-1:0] select);
    field_bits = '0;
    for (int f = 0; f < FIELDS; f++)
      if (select[f])
        field_bits = field_bits | FIELD_MASKS[f*DATA_BITS +: DATA_BITS];
  endfunction

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      held_bits[i] = field_bits(fields[i]);
    for (int j = 0; j < INSERTS; j++)
      insert_bits[j] = field_bits(insert_fields[j]);
  end

  // fill data merges under the fields that the entry does not hold yet
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      filled_data[i] = data[i];
      filled_fields[i] = fields[i];
      if (filling[i]) begin
        filled_data[i] = (data[i] & held_bits[i]) | (bank_read_data[address[i][BANK_BITS-1:0]] & ~held_bits[i]);
        filled_fields[i] = '1;
      end
      complete[i] = &filled_fields[i];
    end
  end

  // One retirement per idle bank: the lowest complete row is written, else
  // the lowest partial row that is not reading yet is read. The choice is
  // made from the entries alone, as a lowest-set-bit search within each bank
  // (x & -x), and whether the bank is read this cycle, which arrives late,
  // only gates it.
  always_comb begin
    logic [DEPTH-1:0][BANKS-1:0] in_bank;
    logic [BANKS-1:0][DEPTH-1:0] write_choice;
    logic [BANKS-1:0][DEPTH-1:0] fill_choice;
    logic [BANKS-1:0][DEPTH-1:0] first_write;
    logic [BANKS-1:0][DEPTH-1:0] first_fill;
    for (int i = 0; i < DEPTH; i++)
      for (int b = 0; b < BANKS; b++)
        in_bank[i][b] = address[i][BANK_BITS-1:0] == BANK_BITS'(b);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        write_choice[b][i] = valid[i] & complete[i] & in_bank[i][b];
        fill_choice[b][i] = valid[i] & ~complete[i] & ~filling[i] & in_bank[i][b];
      end
      first_write[b] = write_choice[b] & (~write_choice[b] + 1'b1);
      first_fill[b] = fill_choice[b] & (~fill_choice[b] + 1'b1);
      found_write[b] = |write_choice[b];
      found_fill[b] = |fill_choice[b];
      retire_enable[b] = ~bank_busy[b] & (found_write[b] | found_fill[b]);
      retire_write[b] = found_write[b];
      retire_row[b] = '0;
      retire_data[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (first_write[b][i] | (first_fill[b][i] & ~found_write[b]))
          retire_row[b] = retire_row[b] | address[i][ADDRESS_BITS-1:BANK_BITS];
        if (first_write[b][i])
          retire_data[b] = retire_data[b] | filled_data[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      written[i] = 1'b0;
      fill_start[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        written[i] = written[i] | (first_write[b][i] & ~bank_busy[b]);
        fill_start[i] = fill_start[i] | (first_fill[b][i] & ~found_write[b] & ~bank_busy[b]);
      end
    end
  end

  // Free entries that new rows take, lowest first, come from the registers
  // alone. A write takes the free entry whose rank is the number of earlier
  // writes of the cycle that took one, so the late valid signals of those
  // writes only select among entries already worked out.
  always_comb begin
    logic [DEPTH-1:0] remaining;
    remaining = ~valid;
    for (int n = 0; n < INSERTS; n++) begin
      free_slot[n] = '0;
      for (int i = DEPTH - 1; i >= 0; i--)
        if (remaining[i])
          free_slot[n] = DEPTH'(1) << i;
      remaining = remaining & ~free_slot[n];
    end
  end

  // Every candidate of the last insert is compared with the entries and with
  // the older inserts ahead of the choice, which only selects the result.
  always_comb begin
    for (int c = 0; c < CHOICE_SLOTS; c++) begin
      for (int i = 0; i < DEPTH; i++)
        choice_hit[c][i] = valid[i] & (address[i] == choice_address[c]);
      for (int k = 0; k < INSERTS; k++)
        choice_same[k][c] = insert_address[k] == choice_address[c];
    end
  end

  // inserts: merge into the entry of the same row, else take a free entry
  always_comb begin
    logic [INSERTS-1:0][DEPTH-1:0] slot;
    logic [INSERTS-1:0] fresh;
    slot = '0;
    fresh = '0;
    for (int j = 0; j < INSERTS; j++) begin
      logic merged;
      logic [DEPTH-1:0] merge_slot;
      logic [INSERT_BITS-1:0] rank;
      insert_hit[j] = '0;
      if (CHOICES > 0 && j == INSERTS - 1) begin
        for (int c = 0; c < CHOICE_SLOTS; c++)
          insert_hit[j] = insert_hit[j] | ({DEPTH{insert_choice[c]}} & choice_hit[c]);
      end else begin
        for (int i = 0; i < DEPTH; i++)
          if (valid[i] & (address[i] == insert_address[j]))
            insert_hit[j][i] = 1'b1;
      end
      merged = 1'b0;
      merge_slot = '0;
      rank = '0;
      for (int k = 0; k < j; k++) begin
        logic same_row;
        if (CHOICES > 0 && j == INSERTS - 1)
          same_row = |(insert_choice & choice_same[k]);
        else
          same_row = insert_address[k] == insert_address[j];
        if (insert_valid[k] & same_row) begin
          merged = 1'b1;
          merge_slot = merge_slot | slot[k];
        end
        rank = rank + INSERT_BITS'(fresh[k]);
      end
      fresh[j] = insert_valid[j] & ~(|insert_hit[j]) & ~merged;
      if (|insert_hit[j])
        slot[j] = insert_hit[j];
      else if (merged)
        slot[j] = merge_slot;
      else
        slot[j] = free_slot[rank];
      if (~insert_valid[j])
        slot[j] = '0;
    end
    insert_slot = slot;
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_data[i] = filled_data[i];
      next_fields[i] = valid[i] ? filled_fields[i] : '0;
      next_address[i] = address[i];
      touched[i] = filling[i];
      for (int j = 0; j < INSERTS; j++) begin
        if (insert_valid[j] & insert_slot[j][i]) begin
          next_data[i] = (next_data[i] & ~insert_bits[j]) | (insert_data[j] & insert_bits[j]);
          next_fields[i] = next_fields[i] | insert_fields[j];
          next_address[i] = insert_address[j];
          touched[i] = 1'b1;
        end
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      filling <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        logic inserted;
        inserted = 1'b0;
        for (int j = 0; j < INSERTS; j++)
          inserted = inserted | (insert_valid[j] & insert_slot[j][i]);
        valid[i] <= (valid[i] & ~written[i]) | inserted;
        filling[i] <= fill_start[i];
      end
    end
  end

  // entry rows, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [FIELDS-1:0] entry_fields;
    logic [ADDRESS_BITS-1:0] entry_address;
    logic [DATA_BITS-1:0] entry_data;

    wqm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(touched[i] | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_fields <= '0;
        entry_address <= '0;
      end else begin
        entry_fields <= next_fields[i];
        entry_address <= next_address[i];
      end
    end

    // row data needs no reset: it is read only under the entry's fields
    always_ff @(posedge entry_clk) begin
      entry_data <= next_data[i];
    end

    assign fields[i] = entry_fields;
    assign address[i] = entry_address;
    assign data[i] = entry_data;
  end

  // Reads see the buffered fields over the macro data. Which fields the
  // buffer gave, and their bits, are known before the macro data arrives.
  // At most one entry holds a row, so the hits select by AND-OR rather than
  // by a priority chain over the entries.
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      lookup_held[k] = '0;
      lookup_stored[k] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        logic hit;
        hit = valid[i] & (address[i] == lookup_address[k]);
        lookup_held[k] = lookup_held[k] | ({FIELDS{hit}} & fields[i]);
        lookup_stored[k] = lookup_stored[k] | ({DATA_BITS{hit}} & data[i] & held_bits[i]);
      end
      lookup_data[k] = (lookup_macro[k] & ~field_bits(lookup_held[k])) | lookup_stored[k];
    end
  end

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < DEPTH; i++)
      occupancy = occupancy + COUNT_BITS'(valid[i]);
  end

  // a write to a buffered row merges, which the AND-OR lookup relies on
  always_comb begin
    row_shared = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      for (int j = i + 1; j < DEPTH; j++)
        row_shared = row_shared | (valid[i] & valid[j] & (address[i] == address[j]));
  end

  // the bank rule's limit leaves an entry for every write
  always @(posedge clk) begin
    if (~reset) begin
      write_buffer_room: assert (~(|(insert_valid & ~insert_slot_found)));
      write_buffer_one_entry: assert (~row_shared);
    end
  end

  always_comb begin
    for (int j = 0; j < INSERTS; j++)
      insert_slot_found[j] = |insert_slot[j];
  end

endmodule
