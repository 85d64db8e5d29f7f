module wqm_class
  import wqm_pkg::*;
#(
  parameter int NUM_CLASSES = 20
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // class pick for the get-work at issue
  input  logic [NUM_CLASSES-1:0] pick_mask,
  output logic pick_valid,
  output logic [CLASS_BITS-1:0] pick_class,
  output logic [GROUP_BITS-1:0] pick_group,

  // ready-list changes made by the operation in P2
  input  logic remove_valid,
  input  logic [CLASS_BITS-1:0] remove_class,
  input  logic [GROUP_BITS-1:0] remove_next,
  input  logic append_valid,
  input  logic [CLASS_BITS-1:0] append_class,
  input  logic [GROUP_BITS-1:0] append_group,
  input  logic served_valid,
  input  logic [CLASS_BITS-1:0] served_class,

  // ready-list link of the old tail, for the group table
  output logic link_valid,
  output logic [GROUP_BITS-1:0] link_row,
  output logic [GROUP_BITS-1:0] link_data
);

  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] head;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] tail;
  logic [NUM_CLASSES-1:0] nonempty;
  logic [CLASS_BITS-1:0] last_served;

  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] next_head;
  logic [NUM_CLASSES-1:0][GROUP_BITS-1:0] next_tail;
  logic [NUM_CLASSES-1:0] next_nonempty;
  logic [NUM_CLASSES-1:0] row_change;
  logic [CLASS_BITS-1:0] next_served;
  logic [NUM_CLASSES-1:0] request;
  logic [NUM_CLASSES-1:0] above;

  // Every get-work at issue sees the ready lists as the operation in P2
  // leaves them; this is the class rotation loop.
  always_comb begin
    link_valid = 1'b0;
    link_row = '0;
    link_data = append_group;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      logic removed;
      logic appended;
      removed = remove_valid & (remove_class == CLASS_BITS'(c));
      appended = append_valid & (append_class == CLASS_BITS'(c));
      next_head[c] = head[c];
      next_tail[c] = tail[c];
      next_nonempty[c] = nonempty[c];
      if (removed) begin
        if (head[c] == tail[c])
          next_nonempty[c] = 1'b0;
        else
          next_head[c] = remove_next;
      end
      if (appended) begin
        if (next_nonempty[c]) begin
          link_valid = 1'b1;
          link_row = tail[c];
        end else begin
          next_head[c] = append_group;
        end
        next_tail[c] = append_group;
        next_nonempty[c] = 1'b1;
      end
      row_change[c] = removed | appended;
    end
  end

  assign next_served = served_valid ? served_class : last_served;

  // round robin from the class after the one last served
  always_comb begin
    request = pick_mask & next_nonempty;
    for (int c = 0; c < NUM_CLASSES; c++)
      above[c] = request[c] & (CLASS_BITS'(c) > next_served);
    pick_valid = |request;
    pick_class = '0;
    for (int c = NUM_CLASSES - 1; c >= 0; c--)
      if (request[c])
        pick_class = CLASS_BITS'(c);
    if (|above) begin
      for (int c = NUM_CLASSES - 1; c >= 0; c--)
        if (above[c])
          pick_class = CLASS_BITS'(c);
    end
    pick_group = next_head[pick_class];
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_served <= CLASS_BITS'(NUM_CLASSES - 1);
    else
      last_served <= next_served;
  end

  // class rows, each behind its own clock gate
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_row
    logic row_clk;
    logic [GROUP_BITS-1:0] row_head;
    logic [GROUP_BITS-1:0] row_tail;
    logic row_nonempty;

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
      end else begin
        row_head <= next_head[c];
        row_tail <= next_tail[c];
        row_nonempty <= next_nonempty[c];
      end
    end

    assign head[c] = row_head;
    assign tail[c] = row_tail;
    assign nonempty[c] = row_nonempty;
  end

endmodule
