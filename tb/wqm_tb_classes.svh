  // classes above 31, in a build with NUM_CLASSES at 40

  task automatic test_classes40();
    int w;
    int w_low;
    int w_high;
    int contexts[5] = '{5, 6, 7, 46, 47};
    bit [31:0] low;
    bit [31:0] high;
    string what;
    what = "classes above 31";
    if (num_classes != 40)
      fail($sformatf("%s: the build has %0d classes, the run needs 40", what, num_classes));
    manual(0, CONTEXTS - 1);

    // a MASK write of all ones keeps class 38 in the mask
    set_class(77, 38);
    reg_expect(REG_CLASS + 16'd77, 32'd38, what);
    w = queue_add(0, 77, 0, UNTAGGED, 0);
    wait_quiet(what);
    set_mask(3, 32'hffff_ffff);
    get_expect(3, STATUS_WORK, w, $sformatf("%s: group 77 in class 38 after MASK[3] is written", what));
    tag_expect(3, OP_RELEASE, 0, 0, 0, 1, what);
    reg_expect(REG_MASK + 16'd3, 32'hffff_ffff, $sformatf("%s: MASK[3]", what));
    reg_expect(REG_MASK_HIGH + 16'd3, 32'hff, $sformatf("%s: MASK_HIGH[3] after the MASK write", what));

    // each word written and read back, the other word kept
    foreach (contexts[i]) begin
      low = 32'h1234_5678 ^ (32'h0101_0101 * contexts[i]);
      high = 32'hffff_ff00 | (32'h25 * contexts[i]);
      set_mask(contexts[i], low);
      set_mask_high(contexts[i], high);
      reg_expect(REG_MASK_HIGH + 16'(contexts[i]), high & 32'hff,
                 $sformatf("%s: MASK_HIGH[%0d], bits above class 39 read 0", what, contexts[i]));
      reg_expect(REG_MASK + 16'(contexts[i]), low, $sformatf("%s: MASK[%0d] after a MASK_HIGH write", what, contexts[i]));
      set_mask(contexts[i], ~low);
      reg_expect(REG_MASK + 16'(contexts[i]), ~low, $sformatf("%s: MASK[%0d]", what, contexts[i]));
      reg_expect(REG_MASK_HIGH + 16'(contexts[i]), high & 32'hff,
                 $sformatf("%s: MASK_HIGH[%0d] after a MASK write", what, contexts[i]));
    end

    // without class 38 in MASK_HIGH there is no work of group 77, and with class 38 alone there is
    set_mask_high(8, 32'hbf);
    set_mask(9, 0);
    set_mask_high(9, 32'h40);
    w = queue_add(1, 77, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(8, STATUS_EMPTY, NONE, $sformatf("%s: context 8 with class 38 cleared", what));
    get_expect(9, STATUS_WORK, w, $sformatf("%s: context 9 with class 38 alone", what));
    tag_expect(9, OP_RELEASE, 0, 0, 0, 1, what);

    // classes 32 and 39, the ends of MASK_HIGH
    set_class(78, 32);
    set_class(79, 39);
    set_mask(10, 0);
    set_mask_high(10, 32'h01);
    set_mask(11, 0);
    set_mask_high(11, 32'h80);
    set_mask_high(12, 32'h7e);
    w_low = queue_add(0, 78, 0, UNTAGGED, 0);
    w_high = queue_add(1, 79, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(12, STATUS_EMPTY, NONE, $sformatf("%s: context 12 without classes 32 and 39", what));
    get_expect(11, STATUS_WORK, w_high, $sformatf("%s: context 11 with class 39 alone", what));
    get_expect(10, STATUS_WORK, w_low, $sformatf("%s: context 10 with class 32 alone", what));
    tag_expect(10, OP_RELEASE, 0, 0, 0, 1, what);
    tag_expect(11, OP_RELEASE, 0, 0, 0, 1, what);

    // both words are all ones after a core reset
    fresh_core(what);
    for (int c = 0; c < CONTEXTS; c++) begin
      reg_expect(REG_MASK + 16'(c), 32'hffff_ffff, $sformatf("%s: MASK[%0d] after a core reset", what, c));
      reg_expect(REG_MASK_HIGH + 16'(c), 32'hff, $sformatf("%s: MASK_HIGH[%0d] after a core reset", what, c));
    end
    set_class(77, 38);
    w = queue_add(0, 77, 0, UNTAGGED, 0);
    wait_quiet(what);
    get_expect(9, STATUS_WORK, w, $sformatf("%s: class 38 served after a core reset", what));
    tag_expect(9, OP_RELEASE, 0, 0, 0, 1, what);
  endtask
