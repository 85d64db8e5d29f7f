module wqm_buffer_check #(
  parameter int BANKS = 4,
  parameter int BANK_BITS = 2,
  parameter int DEPTH = 8,
  parameter int INSERTS = 2,
  parameter int ADDRESS_BITS = 10,
  parameter int DATA_BITS = 32
) (
  input logic clk,
  input logic reset,
  input logic [DEPTH-1:0] valid,
  input logic [DEPTH-1:0] filling,
  input logic [DEPTH-1:0] complete,
  input logic [DEPTH-1:0][ADDRESS_BITS-1:0] address,
  input logic [BANKS-1:0] bank_busy,
  input logic [BANKS-1:0] retire_enable,
  input logic [BANKS-1:0] retire_write,
  input logic [DEPTH-1:0] written,
  input logic [DEPTH-1:0] fill_start,
  input logic [INSERTS-1:0] insert_valid,
  input logic [INSERTS-1:0][ADDRESS_BITS-1:0] insert_address,
  input logic [INSERTS-1:0][DATA_BITS-1:0] insert_data,
  input logic [INSERTS-1:0][DEPTH-1:0] insert_slot,
  input logic [DEPTH-1:0][DATA_BITS-1:0] data
);

  // counts that let a directed case show that it reached its situation
  int errors = 0;
  int retire_merges = 0;
  int same_row_inserts = 0;
  int blocked_banks = 0;

  function automatic void fail(string message);
    if (errors < 10)
      $display("BUFFER ERROR %m: %s", message);
    errors++;
  endfunction

  // expected state one cycle on
  logic [DEPTH-1:0] expect_valid;
  logic expect_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      expect_armed <= 1'b0;
    end else begin
      logic [DEPTH-1:0] next_valid;
      logic [DEPTH-1:0] free;

      if (expect_armed && valid !== expect_valid)
        fail($sformatf("entries %b, expected %b", valid, expect_valid));

      // retirement: per idle bank, the lowest complete entry, else the lowest
      // partial entry that is not already reading its row
      for (int b = 0; b < BANKS; b++) begin
        int first_write;
        int first_fill;
        first_write = -1;
        first_fill = -1;
        for (int i = DEPTH - 1; i >= 0; i--) begin
          if (valid[i] && int'(address[i][BANK_BITS-1:0]) == b) begin
            if (complete[i])
              first_write = i;
            else if (!filling[i])
              first_fill = i;
          end
        end
        if (bank_busy[b]) begin
          if (retire_enable[b])
            fail($sformatf("bank %0d retires while it is read", b));
          if (first_write >= 0 || first_fill >= 0)
            blocked_banks++;
        end else if (first_write >= 0) begin
          if (!retire_enable[b] || !retire_write[b] || !written[first_write])
            fail($sformatf("bank %0d does not write entry %0d", b, first_write));
        end else if (first_fill >= 0) begin
          if (!retire_enable[b] || retire_write[b] || !fill_start[first_fill])
            fail($sformatf("bank %0d does not read the row of entry %0d", b, first_fill));
        end else if (retire_enable[b]) begin
          fail($sformatf("bank %0d retires with nothing to retire", b));
        end
      end

      // a write to a buffered row merges into its entry, even one that
      // retires in this cycle; a new row takes the lowest free entry, the
      // older insert port first
      next_valid = valid & ~written;
      free = ~valid;
      for (int j = 0; j < INSERTS; j++) begin
        if (insert_valid[j]) begin
          int hit;
          hit = -1;
          for (int i = 0; i < DEPTH; i++)
            if (valid[i] && address[i] == insert_address[j])
              hit = i;
          for (int k = 0; k < j; k++)
            if (insert_valid[k] && insert_address[k] == insert_address[j]) begin
              same_row_inserts++;
              for (int i = 0; i < DEPTH; i++)
                if (insert_slot[k][i])
                  hit = i;
            end
          if (hit < 0) begin
            for (int i = DEPTH - 1; i >= 0; i--)
              if (free[i])
                hit = i;
            if (hit >= 0)
              free[hit] = 1'b0;
          end
          if (hit < 0)
            fail("insert with no free entry");
          else begin
            if (insert_slot[j] !== DEPTH'(1) << hit)
              fail($sformatf("insert %0d takes entries %b, expected entry %0d", j, insert_slot[j], hit));
            if (valid[hit] && written[hit])
              retire_merges++;
            next_valid[hit] = 1'b1;
          end
        end
      end
      expect_valid <= next_valid;
      expect_armed <= 1'b1;
    end
  end

endmodule
