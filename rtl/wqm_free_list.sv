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

  // an entry returned by a release, which an add-work can take at once
  input  logic return_valid,
  input  logic [ENTRY_BITS-1:0] return_entry,

  // an entry returned by a leave completion, free from the next cycle
  input  logic spare_valid,
  input  logic [ENTRY_BITS-1:0] spare_entry,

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

  typedef struct packed {
    logic [1:0] count;
    logic [1:0][ENTRY_BITS-1:0] entries;
    logic lowest_taken;
    logic set_return;
    logic set_spare;
    logic [1:0] evict_valid;
    logic [1:0][ENTRY_BITS-1:0] evict_entry;
  } merge_t;

  logic return_first;
  merge_t next;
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

  // a free entry placed into a list kept in order, lowest first
  function automatic logic [4+4*ENTRY_BITS-1:0] place(input logic [3:0] list_valid,
                                                     input logic [3:0][ENTRY_BITS-1:0] list_entry,
                                                     input logic entry_valid,
                                                     input logic [ENTRY_BITS-1:0] entry);
    logic [3:0] placed_valid;
    logic [3:0][ENTRY_BITS-1:0] placed_entry;
    logic done;
    placed_valid = list_valid;
    placed_entry = list_entry;
    done = ~entry_valid;
    for (int k = 0; k < 4; k++) begin
      if (~done & (~list_valid[k] | (entry < list_entry[k]))) begin
        placed_valid[k] = 1'b1;
        placed_entry[k] = entry;
        for (int m = k + 1; m < 4; m++) begin
          placed_valid[m] = list_valid[m-1];
          placed_entry[m] = list_entry[m-1];
        end
        done = 1'b1;
      end
    end
    place = {placed_valid, placed_entry};
  endfunction

  // Merge what is left of the queue, the two returned entries and the map's
  // lowest. Allocation and the release's return both come late (from issue
  // and from the flow row), so the merge is made for each of their four
  // cases and they only pick one. The completion's return is known from the
  // pipeline registers.
  function automatic merge_t merge(input logic taking,
                                   input logic returning);
    merge_t result;
    logic first;
    logic taken_return;
    logic return_queued;
    logic spare_queued;
    logic [3:0] list_valid;
    logic [3:0][ENTRY_BITS-1:0] list_entry;
    logic [1:0] length;

    first = returning & (return_entry < queue[0]);
    taken_return = taking & first;
    list_valid = '0;
    list_entry = '0;
    list_entry[1:0] = queue;
    if (taking & ~taken_return) begin
      list_valid[0] = count == 2'd2;
      list_entry[0] = queue[1];
    end else begin
      list_valid[1:0] = {count == 2'd2, count != 2'd0};
    end

    // a returned entry above the map's lowest goes back to the map
    return_queued = returning & ~taken_return & (~lowest_valid | (return_entry < lowest));
    spare_queued = spare_valid & (~lowest_valid | (spare_entry < lowest));
    {list_valid, list_entry} = place(list_valid, list_entry, return_queued, return_entry);
    {list_valid, list_entry} = place(list_valid, list_entry, spare_queued, spare_entry);

    // the map's lowest follows every queued entry
    result.lowest_taken = 1'b0;
    length = 2'(list_valid[0]) + 2'(list_valid[1]);
    if (lowest_valid & (length != 2'd2)) begin
      list_valid[length] = 1'b1;
      list_entry[length] = lowest;
      result.lowest_taken = 1'b1;
    end

    result.count = 2'(list_valid[0]) + 2'(list_valid[1]);
    result.entries = list_entry[1:0];
    result.set_return = returning & ~taken_return & ~return_queued;
    result.set_spare = spare_valid & ~spare_queued;
    result.evict_valid = list_valid[3:2];
    result.evict_entry = list_entry[3:2];
    merge = result;
  endfunction

  always_comb begin
    merge_t cases [4];
    for (int k = 0; k < 4; k++)
      cases[k] = merge(k[1], k[0]);
    next = cases[{take, return_valid}];
  end

  always_ff @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= next.count;
  end

  wqm_clock_gate u_queue_gate (
    .clk(clk),
    .enable(take | return_valid | spare_valid | (lowest_valid & (count != 2'd2)) | reset),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset)
      queue <= '0;
    else
      queue <= next.entries;
  end

  // map words, each behind its own clock gate
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic word_clk;
    logic [31:0] word;
    logic clear_hit;
    logic return_hit;
    logic spare_hit;
    logic [1:0] evict_hit;

    assign clear_hit = next.lowest_taken & first_word[w];
    assign return_hit = next.set_return & (return_entry[ENTRY_BITS-1:5] == 5'(w));
    assign spare_hit = next.set_spare & (spare_entry[ENTRY_BITS-1:5] == 5'(w));
    assign evict_hit[0] = next.evict_valid[0] & (next.evict_entry[0][ENTRY_BITS-1:5] == 5'(w));
    assign evict_hit[1] = next.evict_valid[1] & (next.evict_entry[1][ENTRY_BITS-1:5] == 5'(w));

    wqm_clock_gate u_word_gate (
      .clk(clk),
      .enable(clear_hit | return_hit | spare_hit | (|evict_hit) | reset),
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
          if (return_hit & (return_entry[4:0] == 5'(i)))
            word[i] <= 1'b1;
          if (spare_hit & (spare_entry[4:0] == 5'(i)))
            word[i] <= 1'b1;
          if (evict_hit[0] & (next.evict_entry[0][4:0] == 5'(i)))
            word[i] <= 1'b1;
          if (evict_hit[1] & (next.evict_entry[1][4:0] == 5'(i)))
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
    else
      free_count <= free_count + (ENTRY_BITS + 1)'(return_valid) + (ENTRY_BITS + 1)'(spare_valid)
                  - (ENTRY_BITS + 1)'(take);
  end

endmodule
