`timescale 1ns/1ps

module wqm_regs_tb #(
  parameter int NUM_CLASSES = 32
);

  localparam int NUM_COUNTERS = 11;
  localparam int INIT_CYCLES = 256;
  localparam logic [NUM_CLASSES-1:0] ALL_ONES = '1;

  // MASK holds classes 31:0 and MASK_HIGH the classes above
  localparam logic [31:0] LOW_ONES = 32'(ALL_ONES);
  localparam logic [31:0] HIGH_ONES = 32'(ALL_ONES >> 32);

  // clocks, with a slowly drifting phase between them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #2.1;
    forever #5.003 reg_clk = ~reg_clk;
  end

  // ports and internal connections
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_reset;
  logic reg_reset;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic bridge_req;
  logic bridge_write;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic init_done;
  logic mask_write;
  logic [5:0] mask_context;
  logic [NUM_CLASSES-1:0] mask_data;
  logic [NUM_CLASSES-1:0] mask_read_data;
  logic class_op_valid;
  logic class_op_write;
  logic [10:0] class_op_group;
  logic [5:0] class_op_class;
  logic class_op_taken = 1'b0;
  logic class_op_done = 1'b0;
  logic [5:0] class_op_read_data = '0;
  logic event_issued = 1'b0;
  logic event_conflict = 1'b0;
  logic event_add = 1'b0;
  logic event_get = 1'b0;
  logic event_empty = 1'b0;
  logic [3:0] event_refused = '0;
  logic event_switch = 1'b0;
  logic event_deschedule = 1'b0;
  logic event_release = 1'b0;
  logic event_completion = 1'b0;
  logic [10:0] free_count = '0;

  wqm_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset)
  );

  wqm_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .reset(reg_reset)
  );

  wqm_reg_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_reset(reg_reset),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  wqm_csr #(
    .NUM_CLASSES(NUM_CLASSES)
  ) u_csr (
    .clk(clk),
    .core_reset(core_reset),
    .init_done(init_done),
    .scan_en(1'b0),
    .bridge_req(bridge_req),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .mask_write(mask_write),
    .mask_context(mask_context),
    .mask_data(mask_data),
    .mask_read_data(mask_read_data),
    .class_op_valid(class_op_valid),
    .class_op_write(class_op_write),
    .class_op_group(class_op_group),
    .class_op_class(class_op_class),
    .class_op_taken(class_op_taken),
    .class_op_done(class_op_done),
    .class_op_read_data(class_op_read_data),
    .event_issued(event_issued),
    .event_conflict(event_conflict),
    .event_add(event_add),
    .event_get(event_get),
    .event_empty(event_empty),
    .event_refused(event_refused),
    .event_switch(event_switch),
    .event_deschedule(event_deschedule),
    .event_release(event_release),
    .event_completion(event_completion),
    .free_count(free_count)
  );

  int errors = 0;
  int checks = 0;

  function automatic logic [31:0] low_word(input logic [NUM_CLASSES-1:0] mask);
    return 32'(mask);
  endfunction

  function automatic logic [31:0] high_word(input logic [NUM_CLASSES-1:0] mask);
    return 32'(mask >> 32);
  endfunction

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted)
      fail($sformatf("%s: read %h, expected %h", what, seen, wanted));
  endtask

  // initialization after a core reset
  int init_count = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 1;
      if (init_count == INIT_CYCLES - 1)
        init_done <= 1'b1;
    end
  end

  // class masks of the context table
  logic [NUM_CLASSES-1:0] masks [48];
  int mask_writes [48];

  assign mask_read_data = (mask_context < 6'd48) ? masks[mask_context] : '0;

  always @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < 48; i++)
        masks[i] <= ALL_ONES;
    end else if (mask_write) begin
      if (mask_context >= 6'd48)
        fail($sformatf("mask write to context %0d", mask_context));
      else begin
        masks[mask_context] <= mask_data;
        mask_writes[mask_context]++;
      end
    end
  end

  // group classes, reached through the pipeline
  logic [5:0] classes [2048];
  int class_ops = 0;
  int class_state = 0;
  int class_wait = 0;
  int class_stall = 0;
  logic class_held_write;
  logic [10:0] class_held_group;
  logic [5:0] class_held_class;

  always @(posedge clk) begin
    class_op_taken <= 1'b0;
    class_op_done <= 1'b0;
    if (core_reset) begin
      for (int i = 0; i < 2048; i++)
        classes[i] <= '0;
      class_state = 0;
    end else begin
      if (class_op_valid && class_state == 2 && !class_op_taken)
        fail("class operation offered again before its done");
      if (class_op_valid && class_state == 1) begin
        if (class_op_write !== class_held_write || class_op_group !== class_held_group || class_op_class !== class_held_class)
          fail("class operation changed before it was taken");
      end
      case (class_state)
        0: begin
          if (class_op_valid) begin
            class_held_write = class_op_write;
            class_held_group = class_op_group;
            class_held_class = class_op_class;
            class_wait = class_stall + $urandom % 4;
            class_state = 1;
            class_ops++;
            if (class_op_write && class_op_class >= 6'(NUM_CLASSES))
              fail($sformatf("class write of %0d reached the pipeline", class_op_class));
          end
        end
        1: begin
          if (class_wait == 0) begin
            class_op_taken <= 1'b1;
            class_wait = 2 + $urandom % 4;
            class_state = 2;
          end else
            class_wait--;
        end
        default: begin
          if (class_wait == 0) begin
            class_op_done <= 1'b1;
            class_op_read_data <= classes[class_held_group];
            if (class_held_write)
              classes[class_held_group] <= class_held_class;
            class_state = 0;
          end else
            class_wait--;
        end
      endcase
    end
  end

  // counter events and a model of the counters and their copies
  bit events_on = 1'b0;
  logic [31:0] model_count [NUM_COUNTERS];
  logic [31:0] model_copy [NUM_COUNTERS];
  logic [10:0] model_free_copy;
  int snapshots = 0;

  always @(posedge clk) begin
    if (core_reset) begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        model_count[i] = '0;
        model_copy[i] = '0;
      end
      model_free_copy = '0;
    end else begin
      if (u_csr.snapshot) begin
        for (int i = 0; i < NUM_COUNTERS; i++)
          model_copy[i] = model_count[i];
        model_free_copy = free_count;
        snapshots++;
      end
      model_count[0] += 32'(init_done);
      model_count[1] += 32'(event_issued);
      model_count[2] += 32'(event_conflict);
      model_count[3] += 32'(event_add);
      model_count[4] += 32'(event_get);
      model_count[5] += 32'(event_empty);
      model_count[6] += 32'($countones(event_refused));
      model_count[7] += 32'(event_switch);
      model_count[8] += 32'(event_deschedule);
      model_count[9] += 32'(event_release);
      model_count[10] += 32'(event_completion);
    end
    if (events_on && init_done && !core_reset) begin
      event_issued <= ($urandom % 2) == 1;
      event_conflict <= ($urandom % 5) == 0;
      event_add <= ($urandom % 3) == 0;
      event_get <= ($urandom % 3) == 0;
      event_empty <= ($urandom % 6) == 0;
      event_refused <= 4'($urandom) & 4'($urandom);
      event_switch <= ($urandom % 4) == 0;
      event_deschedule <= ($urandom % 7) == 0;
      event_release <= ($urandom % 4) == 0;
      event_completion <= ($urandom % 5) == 0;
      free_count <= 11'($urandom % 1025);
    end else begin
      event_issued <= 1'b0;
      event_conflict <= 1'b0;
      event_add <= 1'b0;
      event_get <= 1'b0;
      event_empty <= 1'b0;
      event_refused <= '0;
      event_switch <= 1'b0;
      event_deschedule <= 1'b0;
      event_release <= 1'b0;
      event_completion <= 1'b0;
    end
  end

  // reset synchronizers: each reset follows its port two edges later
  logic rst_n_history [2];
  logic reg_rst_n_history [2];
  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges > 2 && core_reset !== ~rst_n_history[1])
      fail("core reset does not follow rst_n by two edges");
    rst_n_history[1] = rst_n_history[0];
    rst_n_history[0] = rst_n;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    if (reg_edges > 2 && reg_reset !== ~reg_rst_n_history[1])
      fail("register-port reset does not follow reg_rst_n by two edges");
    reg_rst_n_history[1] = reg_rst_n_history[0];
    reg_rst_n_history[0] = reg_rst_n;
  end

  // handshake rules seen at the register port
  logic reg_reset_before = 1'b1;
  logic reg_rst_n_before = 1'b0;
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  bit early_release = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_edges > 3) begin
      if (reg_reset_before && reg_ack)
        fail("reg_ack high after a register-port reset edge");
      // a requester that drops reg_req with the raw reset can still see one late acknowledge
      if (reg_ack && !reg_ack_before && !reg_req_before && reg_rst_n_before && !early_release)
        fail("reg_ack rose without a request");
      if (!reg_ack && reg_ack_before && reg_req_before && !reg_reset_before)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && reg_ack_before && reg_rdata !== reg_rdata_before)
        fail("reg_rdata changed while reg_ack was high");
    end
    reg_reset_before = reg_reset;
    reg_rst_n_before = reg_rst_n;
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    reg_rdata_before = reg_rdata;
  end

  // crossing: the core sees steady address and data while its request is high
  logic [48:0] bridge_seen;
  logic request_before = 1'b0;
  realtime core_rdata_changed = 0;
  logic [31:0] core_rdata_before;

  always @(posedge clk) begin
    if (u_csr.request && request_before && {bridge_write, bridge_addr, bridge_wdata} !== bridge_seen)
      fail("bridge access changed while the core saw the request");
    bridge_seen = {bridge_write, bridge_addr, bridge_wdata};
    request_before = u_csr.request;
  end

  always @(core_rdata) begin
    core_rdata_changed = $realtime;
  end

  always @(posedge reg_clk) begin
    if (bridge_req && u_bridge.ack_sync && !reg_ack && !bridge_write) begin
      checks++;
      if ($realtime - core_rdata_changed < 8.0)
        fail($sformatf("core_rdata changed %0t before the bridge sampled it", $realtime - core_rdata_changed));
    end
  end

  // register master on reg_clk, driving 1 ns after each edge
  int access_cycles;
  int release_cycles;
  bit master_done = 1'b0;

  task automatic reg_edge();
    @(posedge reg_clk);
    #1;
  endtask

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            input int hold, output logic [31:0] rdata, output bit acknowledged);
    int count;
    acknowledged = 1'b0;
    rdata = 'x;
    master_done = 1'b0;
    count = 0;
    while (reg_ack || !reg_rst_n) begin
      reg_edge();
      count++;
      if (count > 5000)
        $fatal(1, "register port stuck before a request");
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    access_cycles = 0;
    forever begin
      reg_edge();
      access_cycles++;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        master_done = 1'b1;
        return;
      end
      if (reg_ack)
        break;
      if (access_cycles > 5000)
        $fatal(1, "no acknowledge for address %h", addr);
    end
    acknowledged = 1'b1;
    rdata = reg_rdata;
    for (int i = 0; i < hold && reg_rst_n; i++)
      reg_edge();
    reg_req = 1'b0;
    count = 0;
    while (reg_ack) begin
      reg_edge();
      count++;
      if (count > 5000)
        $fatal(1, "reg_ack stuck high");
    end
    release_cycles = count;
    master_done = 1'b1;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit acknowledged;
    reg_access(1'b0, addr, '0, 0, rdata, acknowledged);
    if (!acknowledged)
      fail($sformatf("read of %h not acknowledged", addr));
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    bit acknowledged;
    logic [31:0] ignored;
    reg_access(1'b1, addr, wdata, 0, ignored, acknowledged);
    if (!acknowledged)
      fail($sformatf("write of %h not acknowledged", addr));
  endtask

  task automatic wait_init();
    int count;
    count = 0;
    while (!init_done || core_reset) begin
      @(posedge clk);
      count++;
      if (count > 5000)
        $fatal(1, "initialization did not end");
    end
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // normal accesses
  task automatic test_registers();
    logic [31:0] value;
    int ops_before;

    reg_read(16'h0000, value);
    expect_equal("ID", value, 32'h57514D01);
    reg_read(16'h0001, value);
    expect_equal("STATUS", value, {18'd0, 6'(NUM_CLASSES), 7'd0, 1'b1});
    reg_write_word(16'h0002, 32'h0000_0001);
    reg_read(16'h0002, value);
    expect_equal("CONTROL", value, 32'd0);

    // unused addresses
    ops_before = class_ops;
    for (int i = 0; i < 48; i++)
      mask_writes[i] = 0;
    reg_write_word(16'h0003, 32'hFFFF_FFFF);
    reg_write_word(16'h0130, 32'h0000_0000);
    reg_write_word(16'h013F, 32'h0000_0000);
    reg_write_word(16'h0170, 32'h0000_0000);
    reg_write_word(16'h017F, 32'h0000_0000);
    reg_write_word(16'h1800, 32'h0000_0001);
    reg_write_word(16'hFFFF, 32'h0000_0001);
    reg_write_word(16'h0110, 32'h0000_0000);
    reg_write_word(16'h0150, 32'hFFFF_FFFF);
    for (int i = 0; i < 48; i++) begin
      if (i == 16 && mask_writes[i] != ((NUM_CLASSES > 32) ? 2 : 1))
        fail($sformatf("MASK[16] and MASK_HIGH[16] writes reached the context table %0d times", mask_writes[i]));
      if (i != 16 && mask_writes[i] != 0)
        fail($sformatf("write to an unused address reached MASK[%0d]", i));
    end
    if (class_ops != ops_before)
      fail("write to an unused address started a class operation");
    reg_read(16'h0003, value);
    expect_equal("0x0003", value, 32'd0);
    reg_read(16'h000F, value);
    expect_equal("0x000F", value, 32'd0);
    reg_read(16'h001C, value);
    expect_equal("0x001C", value, 32'd0);
    reg_read(16'h0130, value);
    expect_equal("0x0130", value, 32'd0);
    reg_read(16'h0170, value);
    expect_equal("0x0170", value, 32'd0);
    reg_read(16'h0150, value);
    expect_equal("MASK_HIGH[16]", value, HIGH_ONES);
    reg_read(16'h0110, value);
    expect_equal("MASK[16] after a MASK_HIGH write", value, 32'd0);
    reg_read(16'h1800, value);
    expect_equal("0x1800", value, 32'd0);
    reg_read(16'hFFFF, value);
    expect_equal("0xFFFF", value, 32'd0);
    reg_write_word(16'h0110, 32'hFFFF_FFFF);
  endtask

  // class masks
  task automatic test_masks();
    logic [31:0] value;
    logic [31:0] written [48];
    logic [31:0] written_high [48];

    for (int i = 0; i < 48; i++) begin
      reg_read(16'h0100 + 16'(i), value);
      expect_equal($sformatf("MASK[%0d] after reset", i), value, LOW_ONES);
      reg_read(16'h0140 + 16'(i), value);
      expect_equal($sformatf("MASK_HIGH[%0d] after reset", i), value, HIGH_ONES);
    end

    // each word keeps the other's classes
    for (int i = 0; i < 48; i++) begin
      written[i] = $urandom & LOW_ONES;
      reg_write_word(16'h0100 + 16'(i), written[i]);
      written_high[i] = $urandom;
      reg_write_word(16'h0140 + 16'(i), written_high[i]);
      written_high[i] &= HIGH_ONES;
    end
    for (int i = 0; i < 48; i += 2) begin
      written[i] = ~written[i] & LOW_ONES;
      reg_write_word(16'h0100 + 16'(i), written[i]);
    end
    for (int i = 47; i >= 0; i--) begin
      reg_read(16'h0100 + 16'(i), value);
      expect_equal($sformatf("MASK[%0d]", i), value, written[i]);
      reg_read(16'h0140 + 16'(i), value);
      expect_equal($sformatf("MASK_HIGH[%0d]", i), value, written_high[i]);
      if (low_word(masks[i]) !== written[i] || high_word(masks[i]) !== written_high[i])
        fail($sformatf("context table MASK[%0d] is %h", i, masks[i]));
    end
  endtask

  // group classes
  task automatic test_classes();
    logic [31:0] value;
    logic [5:0] expected [2048];
    int group;
    int ops_before;

    for (int i = 0; i < 2048; i++)
      expected[i] = '0;
    for (int i = 0; i < 40; i++) begin
      group = (i < 2) ? i * 2047 : $urandom % 2048;
      expected[group] = 6'($urandom % NUM_CLASSES);
      reg_write_word(16'h1000 + 16'(group), 32'(expected[group]));
    end

    // values of NUM_CLASSES or more are dropped before the pipeline
    ops_before = class_ops;
    reg_write_word(16'h1000 + 16'(group), 32'(NUM_CLASSES));
    reg_write_word(16'h1000 + 16'(group), 32'h0001_0001);
    reg_write_word(16'h1000 + 16'(group), 32'hFFFF_FFFF);
    if (class_ops != ops_before)
      fail("illegal class write started a class operation");

    for (int i = 0; i < 60; i++) begin
      group = (i < 40) ? $urandom % 2048 : i - 40;
      if (i == 59)
        group = 2047;
      reg_read(16'h1000 + 16'(group), value);
      expect_equal($sformatf("CLASS[%0d]", group), value, 32'(expected[group]));
    end
  endtask

  // counters and snapshots, with events running
  task automatic test_counters(input int rounds);
    logic [31:0] value;
    logic [31:0] first;
    int snapshots_before;

    events_on = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      repeat (50 + $urandom % 400) @(posedge clk);
      snapshots_before = snapshots;
      reg_write_word(16'h0002, 32'h0000_0002);
      if (snapshots != snapshots_before + 1)
        fail($sformatf("CONTROL write of bit 1 took %0d snapshots", snapshots - snapshots_before));
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        reg_read(16'h0010 + 16'(i), value);
        expect_equal($sformatf("counter %h", 16'h0010 + 16'(i)), value, model_copy[i]);
      end
      reg_read(16'h001B, value);
      expect_equal("FREE", value, 32'(model_free_copy));
    end

    // copies hold between snapshots
    reg_read(16'h0011, first);
    repeat (200) @(posedge clk);
    reg_read(16'h0011, value);
    expect_equal("ISSUED without a snapshot", value, first);
    if (first == 0)
      fail("no operations were counted");

    // a write without bit 1 takes no snapshot
    snapshots_before = snapshots;
    reg_write_word(16'h0002, 32'hFFFF_FFFD);
    reg_write_word(16'h0012, 32'hFFFF_FFFF);
    if (snapshots != snapshots_before)
      fail("a write without CONTROL bit 1 took a snapshot");
    reg_read(16'h0010, value);
    expect_equal("CYCLES after a write without snapshot", value, model_copy[0]);
    events_on = 1'b0;
  endtask

  // one reset cuts an access at one phase of the handshake
  task automatic test_cut(input bit core, input int phase, input bit write);
    int context_index;
    logic [15:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] value;
    bit acknowledged;
    bit follow_ack;
    int writes;
    int length;
    string name;

    name = $sformatf("%s reset, phase %0d, %s", core ? "core" : "register-port", phase, write ? "write" : "read");
    context_index = $urandom % 48;
    addr = 16'h0100 + 16'(context_index);
    old_value = ($urandom | 32'h1) & 32'(ALL_ONES);
    new_value = (old_value ^ 32'h0F0F_0F00) & 32'(ALL_ONES);
    reg_write_word(addr, old_value);
    mask_writes[context_index] = 0;
    length = 4 + $urandom % 8;
    follow_ack = 1'b0;

    master_done = 1'b0;
    fork
      reg_access(write, addr, new_value, (phase == 3) ? 60 : 0, rdata, acknowledged);
      begin
        case (phase)
          1: wait (reg_req);
          2: begin
            wait (u_csr.core_ack);
            repeat ($urandom % 3) @(posedge clk);
          end
          3: begin
            wait (reg_ack);
            #3;
          end
          4: wait (reg_ack && !reg_req);
          default: wait (master_done);
        endcase
        if (core) begin
          @(posedge clk);
          #0.2;
          rst_n = 1'b0;
          fork
            begin
              repeat (length) @(posedge clk);
              #0.2;
              rst_n = 1'b1;
            end
            // access that starts during the reset
            if (phase == 5) begin
              wait (master_done);
              reg_access(1'b0, addr, '0, 0, value, follow_ack);
            end
          join
        end else begin
          if (phase != 4)
            reg_edge();
          reg_rst_n = 1'b0;
          repeat (length) reg_edge();
          // access in the first cycle after the reset ends
          reg_rst_n = 1'b1;
          wait (master_done);
          fork
            reg_access(1'b0, addr, '0, 0, value, follow_ack);
            begin
              int edges;
              edges = 0;
              while (!bridge_req) begin
                @(posedge reg_clk);
                #0.1;
                edges++;
              end
              if (edges != 3)
                fail($sformatf("%s: access after the reset taken at edge %0d", name, edges));
            end
          join
        end
      end
    join
    wait_init();
    writes = mask_writes[context_index];

    if (core) begin
      if (write && (writes < 1 || writes > 2))
        fail($sformatf("%s: write done %0d times", name, writes));
      if (!acknowledged)
        fail($sformatf("%s: no acknowledge", name));
      if (write && phase != 2 && phase != 3 && writes != 1)
        fail($sformatf("%s: write done %0d times", name, writes));
      if (write && phase == 3 && writes != 2)
        fail($sformatf("%s: held request not served again after initialization", name));
      if (!write && phase == 1 && rdata !== 32'(ALL_ONES))
        fail($sformatf("%s: read %h before the reset ended", name, rdata));
      if (!write && phase >= 3 && rdata !== old_value)
        fail($sformatf("%s: read %h, expected %h", name, rdata, old_value));
      if (!write && rdata !== old_value && rdata !== 32'(ALL_ONES))
        fail($sformatf("%s: read %h, neither the old value nor the reset value", name, rdata));
      if (phase == 5) begin
        if (!follow_ack)
          fail($sformatf("%s: access during the reset not acknowledged", name));
        expect_equal($sformatf("%s: access during the reset", name), value, 32'(ALL_ONES));
      end
    end else begin
      if (write && writes > 1)
        fail($sformatf("%s: write done %0d times", name, writes));
      if (write && phase >= 3 && writes != 1)
        fail($sformatf("%s: write done %0d times", name, writes));
      if (acknowledged && !write && rdata !== old_value)
        fail($sformatf("%s: read %h, expected %h", name, rdata, old_value));
      if (phase >= 3 && !acknowledged)
        fail($sformatf("%s: acknowledged access lost its acknowledge", name));
      if (!follow_ack)
        fail($sformatf("%s: access after the reset not acknowledged", name));
      if (follow_ack)
        expect_equal($sformatf("%s: access after the reset", name), value, (write && writes == 1) ? new_value : old_value);
    end

    // the port is usable again and the context table agrees
    reg_read(addr, value);
    expect_equal($sformatf("%s: MASK read back", name), value, 32'(masks[context_index]));
    if (core && write && writes == 2 && low_word(masks[context_index]) !== new_value)
      fail($sformatf("%s: write repeated after initialization did not land", name));
    $display("cut: %s: writes %0d acknowledged %0d read %h", name, writes, acknowledged, rdata);
  endtask

  // one reset while a class operation waits in a stalled pipeline
  task automatic test_class_cut(input bit core);
    int group;
    logic [5:0] old_class;
    logic [5:0] new_class;
    logic [31:0] value;
    logic [31:0] ignored;
    bit acknowledged;
    bit follow_ack;
    string name;

    name = $sformatf("%s reset, stalled class write", core ? "core" : "register-port");
    group = $urandom % 2048;
    old_class = 6'($urandom % NUM_CLASSES);
    new_class = 6'((32'(old_class) + 1) % NUM_CLASSES);
    reg_write_word(16'h1000 + 16'(group), 32'(old_class));
    class_stall = 150;
    master_done = 1'b0;
    follow_ack = 1'b0;
    fork
      reg_access(1'b1, 16'h1000 + 16'(group), 32'(new_class), 0, ignored, acknowledged);
      begin
        wait (class_op_valid);
        if (core) begin
          pulse_core_reset(6);
          class_stall = 0;
        end else begin
          reg_edge();
          reg_rst_n = 1'b0;
          repeat (5) reg_edge();
          class_stall = 0;
          reg_rst_n = 1'b1;
          wait (master_done);
          reg_access(1'b0, 16'h0000, '0, 0, value, follow_ack);
        end
      end
    join
    wait_init();
    if (core && !acknowledged)
      fail($sformatf("%s: no acknowledge", name));
    if (!core) begin
      if (acknowledged)
        fail($sformatf("%s: acknowledged across the reset", name));
      if (!follow_ack)
        fail($sformatf("%s: access after the reset not acknowledged", name));
      expect_equal($sformatf("%s: ID after the reset", name), value, 32'h57514D01);
    end
    reg_read(16'h1000 + 16'(group), value);
    expect_equal($sformatf("%s: CLASS read back", name), value, 32'(new_class));
    $display("cut: %s: acknowledged %0d", name, acknowledged);
  endtask

  // A register-port reset while a CLASS write waits in a stalled pipeline,
  // with a MASK write raised in the first cycle after the reset ends. The csr
  // takes the MASK write only once the CLASS write has finished, so that
  // neither access takes the other's address, data or acknowledge.
  task automatic test_class_then_mask();
    int group;
    int context_index;
    logic [5:0] old_class;
    logic [5:0] new_class;
    logic [31:0] mask_value;
    logic [31:0] value;
    logic [31:0] ignored;
    bit acknowledged;
    bit follow_ack;
    realtime class_done_time;
    realtime mask_time;
    string name;

    name = "register-port reset, held class write, then a mask write";
    group = $urandom % 2048;
    context_index = $urandom % 48;
    old_class = 6'($urandom % NUM_CLASSES);
    new_class = 6'((32'(old_class) + 1) % NUM_CLASSES);
    mask_value = ($urandom | 32'h1) & 32'(ALL_ONES);
    reg_write_word(16'h1000 + 16'(group), 32'(old_class));
    mask_writes[context_index] = 0;
    class_done_time = 0;
    mask_time = 0;
    class_stall = 150;
    master_done = 1'b0;
    follow_ack = 1'b0;
    fork
      reg_access(1'b1, 16'h1000 + 16'(group), 32'(new_class), 0, ignored, acknowledged);
      begin
        wait (class_op_valid);
        reg_edge();
        reg_rst_n = 1'b0;
        repeat (5) reg_edge();
        reg_rst_n = 1'b1;
        wait (master_done);
        reg_access(1'b1, 16'h0100 + 16'(context_index), mask_value, 0, ignored, follow_ack);
      end
      begin
        wait (class_op_done);
        class_done_time = $realtime;
      end
      begin
        wait (mask_write && mask_context == 6'(context_index));
        mask_time = $realtime;
      end
    join
    class_stall = 0;
    if (acknowledged)
      fail($sformatf("%s: class write acknowledged across the reset", name));
    if (!follow_ack)
      fail($sformatf("%s: mask write not acknowledged", name));
    if (mask_writes[context_index] != 1)
      fail($sformatf("%s: mask write done %0d times", name, mask_writes[context_index]));
    if (mask_time <= class_done_time)
      fail($sformatf("%s: mask write at %0t, before the class write finished at %0t", name, mask_time, class_done_time));
    reg_read(16'h0100 + 16'(context_index), value);
    expect_equal($sformatf("%s: MASK read back", name), value, mask_value);
    reg_read(16'h1000 + 16'(group), value);
    expect_equal($sformatf("%s: CLASS read back", name), value, 32'(new_class));
    $display("cut: %s: class done %0t, mask written %0t", name, class_done_time, mask_time);
  endtask

  // A request held high through a register-port reset is a new access once
  // the reset ends: the write is done again and reg_ack rises again. Phase 1
  // cuts the access after the core has done it and before reg_ack, phase 2
  // after reg_ack.
  task automatic test_held_request(input int phase);
    int context_index;
    logic [31:0] mask_value;
    logic [31:0] value;
    int edges;
    string name;

    name = $sformatf("register-port reset, request held high, phase %0d", phase);
    context_index = $urandom % 48;
    mask_value = ($urandom | 32'h1) & 32'(ALL_ONES);
    mask_writes[context_index] = 0;
    while (reg_ack)
      reg_edge();
    reg_write = 1'b1;
    reg_addr = 16'h0100 + 16'(context_index);
    reg_wdata = mask_value;
    reg_req = 1'b1;
    if (phase == 1) begin
      wait (mask_write);
      @(posedge reg_clk);
      #1;
      if (reg_ack)
        fail($sformatf("%s: reg_ack already high when the reset starts", name));
    end else begin
      edges = 0;
      while (!reg_ack && edges < 100) begin
        reg_edge();
        edges++;
      end
    end
    reg_rst_n = 1'b0;
    repeat (5) reg_edge();
    reg_rst_n = 1'b1;
    edges = 0;
    while (!bridge_req && edges < 20) begin
      @(posedge reg_clk);
      #0.1;
      edges++;
    end
    if (edges != 3)
      fail($sformatf("%s: held request taken at edge %0d after the reset", name, edges));
    while (!reg_ack && edges < 100) begin
      reg_edge();
      edges++;
    end
    if (!reg_ack)
      fail($sformatf("%s: held request not acknowledged", name));
    reg_req = 1'b0;
    while (reg_ack)
      reg_edge();
    if (mask_writes[context_index] != 2)
      fail($sformatf("%s: write done %0d times, expected 2", name, mask_writes[context_index]));
    reg_read(16'h0100 + 16'(context_index), value);
    expect_equal($sformatf("%s: MASK read back", name), value, mask_value);
    $display("cut: %s: writes %0d", name, mask_writes[context_index]);
  endtask

  // a requester that lowers reg_req before reg_ack still gets the access done once
  task automatic test_early_release();
    logic [15:0] addr;
    logic [31:0] value;
    int count;

    addr = 16'h0100 + 16'($urandom % 48);
    mask_writes[addr[5:0]] = 0;
    while (reg_ack)
      reg_edge();
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = 32'h00C0_FFEE;
    early_release = 1'b1;
    reg_req = 1'b1;
    reg_edge();
    reg_req = 1'b0;
    count = 0;
    while (!reg_ack && count < 100) begin
      reg_edge();
      count++;
    end
    if (!reg_ack)
      fail("no acknowledge after reg_req fell early");
    while (reg_ack && count < 200) begin
      reg_edge();
      count++;
    end
    if (reg_ack)
      fail("reg_ack stuck after reg_req fell early");
    early_release = 1'b0;
    if (mask_writes[addr[5:0]] != 1)
      fail($sformatf("early release: write done %0d times", mask_writes[addr[5:0]]));
    reg_read(addr, value);
    expect_equal("early release: MASK read back", value, 32'h00C0_FFEE & 32'(ALL_ONES));
  endtask

  // access raised together with the end of a core reset
  task automatic test_core_reset_edges();
    logic [31:0] value;
    bit acknowledged;

    pulse_core_reset(6);
    reg_access(1'b0, 16'h0001, '0, 0, value, acknowledged);
    if (!acknowledged)
      fail("access at the end of a core reset not acknowledged");
    expect_equal("STATUS at the end of a core reset", value, {18'd0, 6'(NUM_CLASSES), 7'd0, 1'b1});
  endtask

  // raised one reg_clk cycle after init_done rises
  task automatic test_first_after_init();
    logic [31:0] value;
    bit acknowledged;

    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait (init_done);
    reg_edge();
    reg_access(1'b0, 16'h0010, '0, 0, value, acknowledged);
    if (!acknowledged)
      fail("access after initialization not acknowledged");
    expect_equal("CYCLES after a core reset without snapshot", value, 32'd0);
    reg_write_word(16'h0002, 32'h2);
    reg_read(16'h0010, value);
    expect_equal("CYCLES after a core reset", value, model_copy[0]);
    if (value == 0 || value > 500)
      fail($sformatf("CYCLES %0d is not the time since initialization", value));
  endtask

  // access latency
  task automatic measure_latency();
    logic [31:0] value;
    int cycles_register;
    int cycles_class;

    realtime start_time;

    reg_read(16'h0000, value);
    cycles_register = access_cycles;
    $display("FIGURE register_release_reg_cycles %0d", release_cycles);
    reg_read(16'h1005, value);
    cycles_class = access_cycles;
    $display("FIGURE register_read_reg_cycles %0d", cycles_register);
    $display("FIGURE class_read_reg_cycles %0d", cycles_class);
    start_time = $realtime;
    for (int i = 0; i < 100; i++)
      reg_read(16'h0001, value);
    $display("FIGURE register_reads_ns %0d", int'(($realtime - start_time) / 100.0));
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // both resets at power-up
    repeat (20) reg_edge();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_init();
    reg_edge();

    test_registers();
    test_masks();
    test_classes();
    test_counters(6);
    measure_latency();
    test_early_release();

    for (int round = 0; round < 4; round++) begin
      for (int phase = 1; phase <= 5; phase++) begin
        test_cut(1'b1, phase, 1'b1);
        test_cut(1'b1, phase, 1'b0);
        test_cut(1'b0, phase, 1'b1);
        test_cut(1'b0, phase, 1'b0);
      end
    end

    test_class_cut(1'b0);
    test_class_cut(1'b1);
    test_class_then_mask();
    test_held_request(1);
    test_held_request(2);
    test_core_reset_edges();
    wait_init();
    test_first_after_init();
    test_counters(3);
    test_classes();

    $display("checks %0d snapshots %0d class operations %0d", checks, snapshots, class_ops);
    if (errors == 0)
      $display("PASS wqm_regs_tb");
    else
      $fatal(1, "FAIL wqm_regs_tb errors %0d", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL wqm_regs_tb watchdog");
  end

endmodule
