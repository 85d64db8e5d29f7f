module wqm_free_list
  import wqm_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // allocation from the head of the queue
  output logic head_valid,
  output logic [ENTRY_BITS-1:0] head_entry,
  input  logic take,

  // an entry returned by a release
  input  logic return_valid,
  input  logic [ENTRY_BITS-1:0] return_entry,

  output logic [ENTRY_BITS:0] free_count
);

  localparam int WORDS = NUM_ENTRIES / 32;

  // The queue holds the lowest free entries in order, and the map holds every
  // other free entry, so the queue's head is always the lowest free entry.
  logic [WORDS-1:0][31:0] map;
  logic [1:0][ENTRY_BITS-1:0] queue;
  logic [1:0] count;

  logic [WORDS-1:0] word_any;
  logic [WORDS-1:0] first_word;
  logic [31:0] first_bit;
  logic lowest_valid;
  logic [4:0] lowest_word;
  logic [4:0] lowest_bit;
  logic [ENTRY_BITS-1:0] lowest;

  logic return_first;
  logic lowest_taken;
  logic [1:0] next_count;
  logic [1:0][ENTRY_BITS-1:0] next_queue;
  logic set_valid;
  logic [ENTRY_BITS-1:0] set_entry;
  logic evict_valid;
  logic [ENTRY_BITS-1:0] evict_entry;
  logic queue_clk;

  function automatic logic [31:0] first_one(input logic [31:0] bits);
    logic [31:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 32; i++)
      below[i] = below[i-1] | bits[i-1];
    first_one = bits & ~below;
  endfunction

  // Two-level find-first over the map, kept one-hot so that the word and bit
  // to clear need no decode of the entry number.
  always_comb begin
    logic [31:0] first_word_bits;
    for (int w = 0; w < WORDS; w++)
      word_any[w] = |map[w];
    lowest_valid = |word_any;
    first_word = first_one(word_any);
    first_word_bits = '0;
    for (int w = 0; w < WORDS; w++)
      if (first_word[w])
        first_word_bits = first_word_bits | map[w];
    first_bit = first_one(first_word_bits);
    lowest_word = '0;
    for (int w = 0; w < WORDS; w++)
      if (first_word[w])
        lowest_word = lowest_word | 5'(w);
    lowest_bit = '0;
    for (int i = 0; i < 32; i++)
      if (first_bit[i])
        lowest_bit = lowest_bit | 5'(i);
    lowest = {lowest_word, lowest_bit};
  end

  // An entry returned in P2 goes straight to an add-work issuing in the same
  // cycle when it is the lowest free entry. An add-work issues only while the
  // queue holds an entry, so with none free it waits one cycle for the return.
  assign head_valid = count != 2'd0;
  assign return_first = return_valid & (return_entry < queue[0]);
  assign head_entry = return_first ? return_entry : queue[0];

  // Merge what is left of the queue, the returned entry and the map's
  // lowest. Allocation and the return both come late (from issue and from
  // the flow row), so the merge is made for each of their four cases and
  // they only pick one.
  function automatic logic [2+2*ENTRY_BITS+3+ENTRY_BITS-1:0] merge(input logic taking,
                                                                 input logic returning);
    logic first;
    logic taken_return;
    logic queued;
    logic [1:0] left_valid;
    logic [1:0][ENTRY_BITS-1:0] left_entry;
    logic [2:0] merged_valid;
    logic [2:0][ENTRY_BITS-1:0] merged_entry;
    logic [2:0] merged_lowest;
    logic [1:0] length;

    first = returning & (return_entry < queue[0]);
    taken_return = taking & first;
    left_entry = queue;
    if (taking & ~taken_return) begin
      left_valid = {1'b0, count == 2'd2};
      left_entry[0] = queue[1];
    end else begin
      left_valid = {count == 2'd2, count != 2'd0};
    end

    // a returned entry above the map's lowest goes back to the map
    queued = returning & ~taken_return & (~lowest_valid | (return_entry < lowest));

    merged_valid = '0;
    merged_entry = '0;
    merged_lowest = '0;
    merged_valid[1:0] = left_valid;
    merged_entry[1:0] = left_entry;
    if (queued) begin
      if (~left_valid[0]) begin
        merged_valid[0] = 1'b1;
        merged_entry[0] = return_entry;
      end else if (return_entry < left_entry[0]) begin
        merged_valid[2:0] = {left_valid[1], 2'b11};
        merged_entry[2:0] = {left_entry[1], left_entry[0], return_entry};
      end else if (~left_valid[1]) begin
        merged_valid[1] = 1'b1;
        merged_entry[1] = return_entry;
      end else if (return_entry < left_entry[1]) begin
        merged_valid[2:0] = 3'b111;
        merged_entry[2:0] = {left_entry[1], return_entry, left_entry[0]};
      end else begin
        merged_valid[2] = 1'b1;
        merged_entry[2] = return_entry;
      end
    end

    // the map's lowest follows every queued entry
    length = 2'(merged_valid[0]) + 2'(merged_valid[1]) + 2'(merged_valid[2]);
    if (lowest_valid & (length != 2'd3)) begin
      merged_valid[length] = 1'b1;
      merged_entry[length] = lowest;
      merged_lowest[length] = 1'b1;
    end

    merge = {2'(merged_valid[0]) + 2'(merged_valid[1]), merged_entry[1], merged_entry[0],
             merged_lowest[0] | merged_lowest[1], returning & ~taken_return & ~queued,
             merged_valid[2] & ~merged_lowest[2], merged_entry[2]};
  endfunction

  always_comb begin
    logic [3:0][2+2*ENTRY_BITS+3+ENTRY_BITS-1:0] cases;
    for (int k = 0; k < 4; k++)
      cases[k] = merge(k[1], k[0]);
    {next_count, next_queue[1], next_queue[0], lowest_taken, set_valid, evict_valid, evict_entry}
      = cases[{take, return_valid}];
    set_entry = return_entry;
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= next_count;
  end

  wqm_clock_gate u_queue_gate (
    .clk(clk),
    .enable(take | return_valid | (lowest_valid & (count != 2'd2)) | reset),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset)
      queue <= '0;
    else
      queue <= next_queue;
  end

  // map words, each behind its own clock gate
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clk;
    logic [31:0] word;
    logic clear_hit;
    logic set_hit;
    logic evict_hit;

    assign clear_hit = lowest_taken & first_word[w];
    assign set_hit = set_valid & (set_entry[ENTRY_BITS-1:5] == 5'(w));
    assign evict_hit = evict_valid & (evict_entry[ENTRY_BITS-1:5] == 5'(w));

    wqm_clock_gate u_word_gate (
      .clk(clk),
      .enable(clear_hit | set_hit | evict_hit | reset),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word <= '1;
      end else begin
        for (int i = 0; i < 32; i++) begin
          if (clear_hit & first_bit[i])
            word[i] <= 1'b0;
          if (set_hit & (set_entry[4:0] == 5'(i)))
            word[i] <= 1'b1;
          if (evict_hit & (evict_entry[4:0] == 5'(i)))
            word[i] <= 1'b1;
        end
      end
    end

    assign map[w] = word;
  end

  // free entries, in the queue and the map
  always_ff @(posedge clk) begin
    if (reset)
      free_count <= (ENTRY_BITS + 1)'(NUM_ENTRIES);
    else if (take & ~return_valid)
      free_count <= free_count - 1'b1;
    else if (return_valid & ~take)
      free_count <= free_count + 1'b1;
  end

endmodule
