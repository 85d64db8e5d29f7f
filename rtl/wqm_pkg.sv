package wqm_pkg;

  // sizes
  parameter int NUM_CONTEXTS = 48;
  parameter int NUM_ENTRIES = 1024;
  parameter int ENTRY_BITS = 10;
  parameter int GROUP_BITS = 11;
  parameter int FLOW_BITS = 10;
  parameter int CONTEXT_BITS = 6;
  parameter int CLASS_BITS = 6;
  parameter int ROW_BITS = 8;
  parameter int INIT_CYCLES = 256;

  // issue lanes: port operations and move steps, then completions and
  // register operations
  parameter int LANES = 2;
  parameter int LANE_PORT = 0;
  parameter int LANE_DONE = 1;

  // descriptor fields
  parameter int DESC_BITS = 128;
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

  // request ports, in the order used for transfers taken on one edge
  parameter int PORT_AW = 0;
  parameter int PORT_PI = 1;
  parameter int PORT_GW = 2;
  parameter int PORT_TS = 3;

  // operation kinds
  parameter logic [3:0] OP_ADD = 4'd1;
  parameter logic [3:0] OP_GET = 4'd2;
  parameter logic [3:0] OP_SWITCH = 4'd3;
  parameter logic [3:0] OP_DESCHEDULE = 4'd4;
  parameter logic [3:0] OP_RELEASE = 4'd5;
  parameter logic [3:0] OP_QUEUE = 4'd6;
  parameter logic [3:0] OP_RETIRE = 4'd7;
  parameter logic [3:0] OP_CONTINUE = 4'd8;
  parameter logic [3:0] OP_CLASS_READ = 4'd9;
  parameter logic [3:0] OP_CLASS_WRITE = 4'd10;
  parameter logic [3:0] OP_MOVE = 4'd11;

  // completion kinds, as held in the completion queue
  parameter logic [1:0] DONE_QUEUE = 2'd0;
  parameter logic [1:0] DONE_RETIRE = 2'd1;
  parameter logic [1:0] DONE_CONTINUE = 2'd2;

  // context states
  parameter logic [1:0] CTX_IDLE = 2'd0;
  parameter logic [1:0] CTX_HOLD = 2'd1;
  parameter logic [1:0] CTX_LEAVE = 2'd2;
  parameter logic [1:0] CTX_HEAD = 2'd3;

  // group row: head 9:0, tail 19:10, ready-list link 30:20, class 36:31, non-empty 37
  parameter logic [63:0] GROUP_FIELD_LIST = {26'd0, 1'b1, 6'd0, 11'd0, 10'h3ff, 10'h3ff};
  parameter logic [63:0] GROUP_FIELD_LINK = {33'd0, 11'h7ff, 20'd0};
  parameter logic [63:0] GROUP_FIELD_CLASS = {27'd0, 6'h3f, 31'd0};

  // flow row: head 9:0, tail 19:10, non-empty 20
  parameter logic [31:0] FLOW_FIELD_ALL = {11'd0, 21'h1fffff};

  // links row: group next 9:0, flow next 19:10, successor group 30:20, successor atomic 31
  parameter logic [31:0] LINKS_FIELD_GROUP = {22'd0, 10'h3ff};
  parameter logic [31:0] LINKS_FIELD_FLOW = {22'h3fffff, 10'd0};

  // entry row: descriptor 108:0, flow index 118:109
  parameter logic [127:0] ENTRY_FIELD_POINTER = {64'd0, {64{1'b1}}};
  parameter logic [127:0] ENTRY_FIELD_TAG = {9'd0, 10'h3ff, 11'd0, 2'b11, {32{1'b1}}, 64'd0};
  parameter logic [127:0] ENTRY_FIELD_GROUP = {19'd0, 11'h7ff, 98'd0};

  typedef struct packed {
    logic nonempty;
    logic [CLASS_BITS-1:0] cls;
    logic [GROUP_BITS-1:0] link;
    logic [ENTRY_BITS-1:0] tail;
    logic [ENTRY_BITS-1:0] head;
  } group_row_t;

  typedef struct packed {
    logic nonempty;
    logic [ENTRY_BITS-1:0] tail;
    logic [ENTRY_BITS-1:0] head;
  } flow_row_t;

  typedef struct packed {
    logic atomic;
    logic [GROUP_BITS-1:0] group;
    logic [ENTRY_BITS-1:0] flow_next;
    logic [ENTRY_BITS-1:0] group_next;
  } links_row_t;

  // an operation as it leaves issue
  typedef struct packed {
    logic valid;
    logic [3:0] kind;
    logic accepted;
    logic [CONTEXT_BITS-1:0] ctx;
    logic [ENTRY_BITS-1:0] entry;
    logic [GROUP_BITS-1:0] group;
    logic [CLASS_BITS-1:0] cls;
    logic work;
    logic leave;
    logic [FLOW_BITS-1:0] leave_flow;
    logic enter;
    logic [FLOW_BITS-1:0] enter_flow;
    logic [1:0] new_type;
  } op_t;

  // a completion waiting to issue
  typedef struct packed {
    logic [1:0] kind;
    logic [ENTRY_BITS-1:0] entry;
    logic [FLOW_BITS-1:0] flow;
    logic [GROUP_BITS-1:0] aux;
  } done_t;

  // tag to flow index
  function automatic logic [FLOW_BITS-1:0] flow_hash(input logic [31:0] tag);
    flow_hash = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
  endfunction

  function automatic logic is_tagged(input logic [1:0] kind);
    is_tagged = (kind == TYPE_ORDERED) | (kind == TYPE_ATOMIC);
  endfunction

endpackage
