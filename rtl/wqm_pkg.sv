package wqm_pkg;

  // sizes
  parameter int NUM_CONTEXTS = 48;
  parameter int NUM_ENTRIES = 1024;
  parameter int NUM_GROUPS = 2048;
  parameter int NUM_FLOWS = 1024;
  parameter int ENTRY_BITS = 10;
  parameter int GROUP_BITS = 11;
  parameter int FLOW_BITS = 10;
  parameter int CONTEXT_BITS = 6;
  parameter int SEQUENCE_BITS = 12;

  // descriptor fields
  parameter int DESC_BITS = 128;
  parameter int POINTER_LSB = 0;
  parameter int TAG_LSB = 64;
  parameter int TYPE_LSB = 96;
  parameter int GROUP_LSB = 98;
  parameter int RESERVED_LSB = 109;

  // tag types
  parameter logic [1:0] TYPE_ORDERED = 2'd0;
  parameter logic [1:0] TYPE_ATOMIC = 2'd1;
  parameter logic [1:0] TYPE_UNTAGGED = 2'd2;

  // tag-switch port operations
  parameter logic [1:0] TS_SWITCH = 2'd0;
  parameter logic [1:0] TS_DESCHEDULE = 2'd1;
  parameter logic [1:0] TS_RELEASE = 2'd2;

  // get-work response status
  parameter logic [1:0] GW_WORK = 2'd0;
  parameter logic [1:0] GW_NO_WORK = 2'd1;
  parameter logic [1:0] GW_REFUSED = 2'd2;

  // tag to flow index
  function automatic logic [FLOW_BITS-1:0] flow_hash(input logic [31:0] tag);
    flow_hash = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
  endfunction

endpackage
