module wqm_class
  import wqm_pkg::*;
#(
  parameter int NUM_CLASSES = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // class pick for the get-work or move step at issue
  input  logic [NUM_CLASSES-1:0] pick_mask,
  input  logic moving,
  input  logic [CLASS_BITS-1:0] moving_class,
  output logic pick_valid,
  output logic [CLASS_BITS-1:0] pick_class,
  output logic [GROUP_BITS-1:0] pick_group,
  output logic [7:0] pick_bank,
  input  logic [7:0] pick_avoid,
  output logic pick_shared,

  // operation in P2, from the pipeline registers
  input  logic take_valid,
  input  logic take_move,
  input  logic [CLASS_BITS-1:0] take_class,
  input  logic [GROUP_BITS-1:0] change_group,

  // operation in P2, from the group row
  input  logic move_end,
  input  logic empty_after,
  input  logic join_valid,
  input  logic [CLASS_BITS-1:0] row_class,
  input  logic [3:0][CLASS_BITS-1:0] class_sources,
  input  logic [2:0] class_source,
  input  logic [GROUP_BITS-1:0] row_link,

  // join completion in P3, from registers
  input  logic join_done_valid,
  input  logic [CLASS_BITS-1:0] join_done_class,
  input  logic [GROUP_BITS-1:0] join_done_group,

  // ready-list links of the old tails, for the group table
  output logic link_valid,
  output logic [GROUP_BITS-1:0] link_row,
  output logic [GROUP_BITS-1:0] link_data,
  output logic [NUM_CLASSES-1:0] link_choice,
  output logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] link_tails,
  output logic join_link_valid,
  output logic [GROUP_BITS-1:0] join_link_row,
  output logic [GROUP_BITS-1:0] join_link_data
);

  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] stored_head;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] stored_tail;
  logic [NUM_CLASSES-1:0] stored_nonempty;
  logic [NUM_CLASSES-1:0] stored_single;
  logic [NUM_CLASSES-1:0] joined;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] head;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] tail;
  logic [NUM_CLASSES-1:0] nonempty;
  logic [NUM_CLASSES-1:0] single;
  logic [NUM_CLASSES-1:0][7:0] head_bank;
  logic [CLASS_BITS-1:0] last_served;

  logic remove_valid;
  logic append_valid;
  logic [CLASS_BITS-1:0] append_class;
  logic served_valid;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] next_head;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] next_tail;
  logic [NUM_CLASSES-1:0] next_nonempty;
  logic [NUM_CLASSES-1:0] row_change;
  logic [CLASS_BITS-1:0] next_served;

  logic [NUM_CLASSES-1:0] mask;
  logic [NUM_CLASSES-1:0] take_onehot;
  logic [NUM_CLASSES-1:0] request;
  logic [NUM_CLASSES-1:0] request_left;
  logic take_more;
  logic take_single;
  logic take_masked;
  logic [NUM_CLASSES-1:0] stay_pick;
  logic [NUM_CLASSES-1:0] after_pick;
  logic stay_valid;
  logic after_valid;
  logic stay_joined;
  logic [CLASS_BITS-1:0] stay_class;
  logic [CLASS_BITS-1:0] after_class;
  logic [GROUP_BITS-1:0] stay_group;
  logic [GROUP_BITS-1:0] after_group;
  logic [7:0] stay_bank;
  logic [7:0] after_bank;
  logic [7:0] change_bank;
  logic [7:0] link_bank;

  // classes above the one served
  function automatic logic [NUM_CLASSES-1:0] above(input logic [CLASS_BITS-1:0] served);
    for (int c = 0; c < NUM_CLASSES; c++)
      above[c] = CLASS_BITS'(c) > served;
  endfunction

  function automatic logic [NUM_CLASSES-1:0] lowest(input logic [NUM_CLASSES-1:0] requested);
    logic [NUM_CLASSES-1:0] lower;
    lower = '0;
    for (int c = 1; c < NUM_CLASSES; c++)
      lower[c] = lower[c-1] | requested[c-1];
    lowest = requested & ~lower;
  endfunction

  // one-hot round-robin pick: the first requested class above the one
  // served, else the lowest
  function automatic logic [NUM_CLASSES-1:0] first_after(input logic [NUM_CLASSES-1:0] requested,
                                                        input logic [NUM_CLASSES-1:0] upper);
    logic [NUM_CLASSES-1:0] high;
    high = requested & upper;
    first_after = (|high) ? lowest(high) : lowest(requested);
  endfunction

  // Whether a class that becomes requested would be picked: it must be open
  // (in the mask and empty until now) and no requested class may lie between
  // the one served and it in round-robin order. The answer is worked out for
  // every class from registers, and the row's class only indexes it. The
  // class comes from the P3 row, the write buffer or the macro, and each is
  // looked up before the source is chosen, so that only the macro's class
  // waits for the macro.
  function automatic logic [NUM_CLASSES-1:0] would_take(input logic [NUM_CLASSES-1:0] requested,
                                                       input logic [NUM_CLASSES-1:0] open_classes,
                                                       input logic [CLASS_BITS-1:0] served);
    for (int target = 0; target < NUM_CLASSES; target++) begin
      logic [NUM_CLASSES-1:0] between;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (served < CLASS_BITS'(target))
          between[c] = (CLASS_BITS'(c) > served) & (c < target);
        else
          between[c] = (CLASS_BITS'(c) > served) | (c < target);
      end
      would_take[target] = open_classes[target] & ~(|(requested & between));
    end
  endfunction

  // a class number at or above NUM_CLASSES is never open
  function automatic logic taken_by(input logic [NUM_CLASSES-1:0] taken,
                                    input logic [CLASS_BITS-1:0] target);
    taken_by = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++)
      taken_by = taken_by | (taken[c] & (target == CLASS_BITS'(c)));
  endfunction

  function automatic logic joins(input logic [NUM_CLASSES-1:0] taken,
                                 input logic [3:0][CLASS_BITS-1:0] sources,
                                 input logic [2:0] source);
    logic [3:0] source_taken;
    for (int s = 0; s < 4; s++)
      source_taken[s] = taken_by(taken, sources[s]);
    if (source[0])
      joins = source_taken[0];
    else if (source[2])
      joins = source_taken[3];
    else if (source[1])
      joins = source_taken[1];
    else
      joins = source_taken[2];
  endfunction

  function automatic logic [CLASS_BITS-1:0] encode(input logic [NUM_CLASSES-1:0] onehot);
    encode = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (onehot[c])
        encode = encode | CLASS_BITS'(c);
  endfunction

  function automatic logic [GROUP_BITS-1:0] select_head(input logic [NUM_CLASSES-1:0] onehot,
                                                       input logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] heads);
    select_head = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (onehot[c])
        select_head = select_head | heads[c];
  endfunction

  function automatic logic [7:0] select_bank(input logic [NUM_CLASSES-1:0] onehot,
                                             input logic [NUM_CLASSES-1:0][7:0] banks);
    select_bank = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (onehot[c])
        select_bank = select_bank | banks[c];
  endfunction

  function automatic logic [7:0] bank_of(input logic [2:0] bank);
    bank_of = 8'd1 << bank;
  endfunction

  // A join completion in P3 is older than the port lane's operation in P2,
  // so its group joins first. It comes from registers, so the class state
  // that the pick and the changes below start from takes it before the row
  // arrives.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      joined[c] = join_done_valid & (join_done_class == CLASS_BITS'(c));
      head[c] = (joined[c] & ~stored_nonempty[c]) ? join_done_group : stored_head[c];
      tail[c] = joined[c] ? join_done_group : stored_tail[c];
      nonempty[c] = stored_nonempty[c] | joined[c];
      single[c] = joined[c] ? ~stored_nonempty[c] : stored_single[c];
    end
  end

  // the join's ready link of the old tail, with its select from registers
  always_comb begin
    join_link_valid = 1'b0;
    join_link_row = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (joined[c] & stored_nonempty[c]) begin
        join_link_valid = 1'b1;
        join_link_row = stored_tail[c];
      end
    end
  end

  assign join_link_data = join_done_group;

  // ready-list changes: a served group moves to the tail or leaves, a move
  // step sends its group to the tail of the group's own class, a group new to
  // its class joins
  assign remove_valid = take_valid;
  assign served_valid = take_valid & ~take_move;
  assign append_valid = join_valid | (take_valid & (take_move | ~empty_after));
  assign append_class = (take_valid & ~move_end) ? take_class : row_class;

  always_comb begin
    link_data = change_group;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic removed;
      logic appended;
      removed = remove_valid & (take_class == CLASS_BITS'(c));
      appended = append_valid & (append_class == CLASS_BITS'(c));
      next_head[c] = head[c];
      next_tail[c] = tail[c];
      next_nonempty[c] = nonempty[c];
      if (removed) begin
        if (single[c])
          next_nonempty[c] = 1'b0;
        else
          next_head[c] = row_link;
      end
      link_choice[c] = appended & next_nonempty[c];
      if (appended) begin
        if (~next_nonempty[c])
          next_head[c] = change_group;
        next_tail[c] = change_group;
        next_nonempty[c] = 1'b1;
      end
      row_change[c] = removed | appended | joined[c];
    end
  end

  // The old tail that the ready link writes is chosen by a one-hot class,
  // at most one bit set, and the tails come from registers. The group write
  // buffer compares every tail with its entries beforehand, and the same
  // choice selects the hits there.
  always_comb begin
    link_tails = tail;
    link_valid = |link_choice;
    link_row = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (link_choice[c])
        link_row = link_row | tail[c];
  end

  assign next_served = served_valid ? take_class : last_served;

  // A move step picks from the class being moved out of, whatever the
  // context's mask.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++)
      mask[c] = moving ? (moving_class == CLASS_BITS'(c)) : pick_mask[c];
  end

  // The pick for the operation at issue is worked out for each outcome of
  // the operation in P2 from registers alone, and the group row only selects
  // among them, so that the macro output meets a short mux on its way to the
  // next group-table address (class rotation loop). A move step in P2 that
  // rotates its group leaves at least two groups on the class, so the pick
  // takes the next one whatever the row says, and after the step that ends
  // the move nothing issues, so move steps need no outcome of their own.
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      take_onehot[c] = take_class == CLASS_BITS'(c);
    end
    take_more = |(take_onehot & ~single);
    take_single = |(take_onehot & single);
    take_masked = |(take_onehot & mask);
    request = mask & nonempty;
    request_left = request & ~take_onehot;
    stay_pick = first_after(request, above(last_served));
    after_pick = first_after(request_left, above(take_class));
    stay_valid = |stay_pick;
    after_valid = |after_pick;
    stay_joined = joins(would_take(request, mask & ~nonempty, last_served), class_sources, class_source);
  end

  // candidates from registers
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++)
      head_bank[c] = bank_of(head[c][2:0]);
    stay_class = encode(stay_pick);
    after_class = encode(after_pick);
    stay_group = select_head(stay_pick, head);
    after_group = select_head(after_pick, head);
    stay_bank = select_bank(stay_pick, head_bank);
    after_bank = select_bank(after_pick, head_bank);
    change_bank = bank_of(change_group[2:0]);
    link_bank = bank_of(row_link[2:0]);
  end

  // Selection by the group row. Whether the picked group's bank is one that
  // the completion lane reads is tested on each candidate first, so that
  // the issue decision waits only for the last select.
  always_comb begin
    logic stay_shared;
    logic after_shared;
    logic change_shared;
    logic link_shared;
    stay_shared = |(stay_bank & pick_avoid);
    after_shared = |(after_bank & pick_avoid);
    change_shared = |(change_bank & pick_avoid);
    link_shared = pick_avoid[row_link[2:0]];
    pick_valid = stay_valid;
    pick_class = stay_class;
    pick_group = stay_group;
    pick_bank = stay_bank;
    pick_shared = stay_shared;
    if (take_valid) begin
      pick_valid = after_valid | (take_masked & (~empty_after | take_more));
      pick_class = after_valid ? after_class : take_class;
      if (after_valid) begin
        pick_group = after_group;
        pick_bank = after_bank;
        pick_shared = after_shared;
      end else if (~empty_after & take_single) begin
        pick_group = change_group;
        pick_bank = change_bank;
        pick_shared = change_shared;
      end else begin
        pick_group = row_link;
        pick_bank = link_bank;
        pick_shared = link_shared;
      end
    end else if (join_valid) begin
      pick_valid = stay_valid | stay_joined;
      pick_class = stay_joined ? row_class : stay_class;
      pick_group = stay_joined ? change_group : stay_group;
      pick_bank = stay_joined ? change_bank : stay_bank;
      pick_shared = stay_joined ? change_shared : stay_shared;
    end
    if (~pick_valid) begin
      pick_class = '0;
      pick_group = next_head[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_served <= CLASS_BITS'(NUM_CLASSES - 1);
    else
      last_served <= next_served;
  end

  // Class rows, each behind its own clock gate. Whether a row holds a single
  // group is kept with it, so that the pick does not wait for the compare.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_row
    logic row_clk;
    logic [GROUP_BITS-1:0] row_head;
    logic [GROUP_BITS-1:0] row_tail;
    logic row_nonempty;
    logic row_single;

    wqm_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_change[c] | reset),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (reset) begin
        row_head <= '0;
        row_tail <= '0;
        row_nonempty <= 1'b0;
        row_single <= 1'b1;
      end else begin
        row_head <= next_head[c];
        row_tail <= next_tail[c];
        row_nonempty <= next_nonempty[c];
        row_single <= next_head[c] == next_tail[c];
      end
    end

    assign stored_head[c] = row_head;
    assign stored_tail[c] = row_tail;
    assign stored_nonempty[c] = row_nonempty;
    assign stored_single[c] = row_single;
  end

endmodule
