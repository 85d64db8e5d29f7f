module wqm_csr #(
  parameter int NUM_CLASSES = 20
) (
  input  logic clk,
  input  logic core_reset,
  input  logic init_done,
  input  logic scan_en,

  // from the register bridge
  input  logic bridge_req,
  input  logic bridge_write,
  input  logic [15:0] bridge_addr,
  input  logic [31:0] bridge_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,

  // class masks in the context table
  output logic mask_write,
  output logic [5:0] mask_context,
  output logic [NUM_CLASSES-1:0] mask_data,
  input  logic [NUM_CLASSES-1:0] mask_read_data,

  // class of a group, through the pipeline
  output logic class_op_valid,
  output logic class_op_write,
  output logic [10:0] class_op_group,
  output logic [5:0] class_op_class,
  input  logic class_op_taken,
  input  logic class_op_done,
  input  logic [5:0] class_op_read_data,

  // counter events
  input  logic [1:0] event_issued,
  input  logic event_conflict,
  input  logic event_add,
  input  logic event_get,
  input  logic event_empty,
  input  logic [3:0] event_refused,
  input  logic event_switch,
  input  logic event_deschedule,
  input  logic event_release,
  input  logic event_completion,
  input  logic [10:0] free_count
);

  localparam logic [31:0] ID_VALUE = 32'h57514D01;
  localparam int NUM_COUNTERS = 11;
  localparam int ISSUED_INDEX = 1;
  localparam int REFUSED_INDEX = 6;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_CLASS
  } state_t;

  state_t state;
  logic request;
  logic start;
  logic finish;
  logic withdrawn;
  logic access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic id_hit;
  logic status_hit;
  logic control_hit;
  logic counter_hit;
  logic mask_hit;
  logic mask_high_hit;
  logic class_hit;
  logic class_legal;
  logic class_start;
  logic snapshot;
  logic [31:0] status_value;
  logic [31:0] mask_read_value;
  logic [31:0] read_value;
  logic [NUM_COUNTERS-1:0] counter_event;
  logic [NUM_COUNTERS-1:0][2:0] counter_step;
  logic [NUM_COUNTERS-1:0][31:0] counter_value;
  logic [NUM_COUNTERS-1:0][31:0] counter_copy;
  logic [10:0] free_copy;
  logic [15:0][31:0] counter_read;
  logic [2:0] refused_count;
  logic snapshot_clk;

  // request from the register clock domain
  wqm_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .reset(1'b0),
    .d(bridge_req),
    .q(request)
  );

  assign start = (state == STATE_IDLE) & ~core_ack & request & init_done;

  // address, write flag and data are held by the bridge while the request is
  // high, and are taken only on the cycle that the synchronized request starts
  // an access
  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (start) begin
      access_write <= bridge_write;
      access_addr <= bridge_addr;
      access_wdata <= bridge_wdata;
    end
  end

  // address decode
  assign id_hit = access_addr == 16'h0000;
  assign status_hit = access_addr == 16'h0001;
  assign control_hit = access_addr == 16'h0002;
  assign counter_hit = access_addr[15:4] == 12'h001;
  assign mask_hit = (access_addr[15:6] == 10'h004) & (access_addr[5:0] < 6'd48);
  assign mask_high_hit = (access_addr[15:6] == 10'h005) & (access_addr[5:0] < 6'd48);
  assign class_hit = access_addr[15:11] == 5'b00010;
  assign class_legal = access_wdata < 32'(NUM_CLASSES);
  assign class_start = class_hit & (~access_write | class_legal);

  assign finish = ((state == STATE_ACCESS) & ~class_start) | ((state == STATE_CLASS) & class_op_done);

  // a request that falls during an access gets no acknowledge, even if the
  // next request is already high when the access finishes
  always_ff @(posedge clk) begin
    if (core_reset)
      withdrawn <= 1'b0;
    else if (start)
      withdrawn <= 1'b0;
    else if (~request)
      withdrawn <= 1'b1;
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      core_ack <= 1'b0;
      class_op_valid <= 1'b0;
    end else begin
      case (state)
        STATE_ACCESS: begin
          if (class_start) begin
            state <= STATE_CLASS;
            class_op_valid <= 1'b1;
          end else begin
            state <= STATE_IDLE;
            core_ack <= request & ~withdrawn;
          end
        end
        STATE_CLASS: begin
          if (class_op_taken)
            class_op_valid <= 1'b0;
          if (class_op_done) begin
            state <= STATE_IDLE;
            core_ack <= request & ~withdrawn;
          end
        end
        default: begin
          state <= start ? STATE_ACCESS : STATE_IDLE;
          if (~request)
            core_ack <= 1'b0;
        end
      endcase
    end
  end

  // read data has no reset and changes only while an access is being served,
  // so a core reset never alters data that the bridge is about to sample
  always_ff @(posedge clk) begin
    if (finish & ~access_write) begin
      if (state == STATE_CLASS)
        core_rdata <= {26'd0, class_op_read_data};
      else
        core_rdata <= read_value;
    end
  end

  // class operation
  assign class_op_write = access_write;
  assign class_op_group = access_addr[10:0];
  assign class_op_class = access_wdata[5:0];

  // class masks
  // MASK holds classes 31:0 and MASK_HIGH the classes above, so a write of
  // either word keeps the other word's classes from the context's row
  assign mask_write = (state == STATE_ACCESS) & access_write & (mask_hit | (mask_high_hit & (NUM_CLASSES > 32)));
  assign mask_context = access_addr[5:0];

  always_comb begin
    for (int i = 0; i < NUM_CLASSES; i++)
      if (i < 32)
        mask_data[i] = ((NUM_CLASSES > 32) & ~mask_hit) ? mask_read_data[i] : access_wdata[i];
      else
        mask_data[i] = mask_hit ? mask_read_data[i] : access_wdata[i % 32];
  end

  always_comb begin
    mask_read_value = '0;
    for (int i = 0; i < NUM_CLASSES; i++)
      if ((i < 32) ? mask_hit : mask_high_hit)
        mask_read_value[i % 32] = mask_read_data[i];
  end

  // counter copies by address, FREE at 0x001B and zeros above
  always_comb begin
    counter_read = '0;
    for (int i = 0; i < NUM_COUNTERS; i++)
      counter_read[i] = counter_copy[i];
    counter_read[NUM_COUNTERS] = {21'd0, free_copy};
  end

  // read multiplexer
  assign status_value = {18'd0, 6'(NUM_CLASSES), 7'd0, init_done};

  always_comb begin
    read_value = '0;
    if (id_hit)
      read_value = ID_VALUE;
    if (status_hit)
      read_value = status_value;
    if (counter_hit)
      read_value = counter_read[access_addr[3:0]];
    if (mask_hit | mask_high_hit)
      read_value = mask_read_value;
  end

  // counter events, indexed by address less 0x0010
  assign refused_count = 3'(event_refused[0]) + 3'(event_refused[1]) + 3'(event_refused[2]) + 3'(event_refused[3]);

  assign counter_event = {
    event_completion,
    event_release,
    event_deschedule,
    event_switch,
    |event_refused,
    event_empty,
    event_get,
    event_add,
    event_conflict,
    |event_issued,
    init_done
  };

  always_comb begin
    for (int i = 0; i < NUM_COUNTERS; i++)
      counter_step[i] = 3'd1;
    counter_step[ISSUED_INDEX] = 3'(event_issued[0]) + 3'(event_issued[1]);
    counter_step[REFUSED_INDEX] = refused_count;
  end

  // counters, each behind its own clock gate
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    wqm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(core_reset | counter_event[i]),
      .test_enable(scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset)
        count <= '0;
      else
        count <= count + 32'(counter_step[i]);
    end

    assign counter_value[i] = count;
  end

  // snapshot registers
  assign snapshot = (state == STATE_ACCESS) & access_write & control_hit & access_wdata[1];

  wqm_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(core_reset | snapshot),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (core_reset) begin
      counter_copy <= '0;
      free_copy <= '0;
    end else begin
      counter_copy <= counter_value;
      free_copy <= free_count;
    end
  end

endmodule
