package wqm_tb_pkg;

  // sizes
  localparam int CONTEXTS = 48;
  localparam int GROUPS = 2048;
  localparam int FLOWS = 1024;
  localparam int ENTRIES = 1024;
  localparam int MAX_CLASSES = 64;
  localparam int NONE = -1;

  // tag types
  localparam int ORDERED = 0;
  localparam int ATOMIC = 1;
  localparam int UNTAGGED = 2;

  // tag-switch operations
  localparam int OP_SWITCH = 0;
  localparam int OP_DESCHEDULE = 1;
  localparam int OP_RELEASE = 2;

  // get-work status
  localparam int STATUS_WORK = 0;
  localparam int STATUS_EMPTY = 1;
  localparam int STATUS_REFUSED = 2;

  // entry states
  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_QUEUED = 1;
  localparam int ENTRY_HELD = 2;
  localparam int ENTRY_PARKED = 3;
  localparam int ENTRY_RELEASED = 4;

  // context states; LEAVE waits to leave its flow, HEAD waits for the head of the new one
  localparam int CTX_IDLE = 0;
  localparam int CTX_HOLD = 1;
  localparam int CTX_LEAVE = 2;
  localparam int CTX_HEAD = 3;

  // operations whose issue point is free
  localparam int FLOAT_QUEUE = 0;
  localparam int FLOAT_LEAVE = 1;
  localparam int FLOAT_SWITCH = 2;
  localparam int FLOAT_CLASS = 3;
  localparam int FLOAT_MASK = 4;

  // port operations
  localparam int PORT_ADD = 0;
  localparam int PORT_GET = 1;
  localparam int PORT_TAG = 2;

  // counters, in register order from ADDS
  localparam int COUNT_ADDS = 0;
  localparam int COUNT_GETS = 1;
  localparam int COUNT_EMPTY = 2;
  localparam int COUNT_REFUSED = 3;
  localparam int COUNT_SWITCHES = 4;
  localparam int COUNT_DESCHEDULES = 5;
  localparam int COUNT_RELEASES = 6;
  localparam int COUNT_COMPLETIONS = 7;
  localparam int COUNT_REGISTER = 8;
  localparam int COUNT_PORT = 9;
  localparam int COUNT_SIZE = 10;

  // register map
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0001;
  localparam bit [15:0] REG_CONTROL = 16'h0002;
  localparam bit [15:0] REG_CYCLES = 16'h0010;
  localparam bit [15:0] REG_ISSUED = 16'h0011;
  localparam bit [15:0] REG_CONFLICTS = 16'h0012;
  localparam bit [15:0] REG_ADDS = 16'h0013;
  localparam bit [15:0] REG_COMPLETIONS = 16'h001A;
  localparam bit [15:0] REG_FREE = 16'h001B;
  localparam bit [15:0] REG_MASK = 16'h0100;
  localparam bit [15:0] REG_MASK_HIGH = 16'h0140;
  localparam bit [15:0] REG_CLASS = 16'h1000;
  localparam bit [31:0] ID_VALUE = 32'h57514D01;

  typedef struct {
    int st;
    int grp;
    bit [31:0] tag;
    int typ;
    int flow;
    int ctx;
    int gnext;
    int fnext;
  } entry_t;

  typedef struct {
    int head;
    int tail;
    int count;
    int cls;
    int rnext;
    int rlist;
  } group_t;

  typedef struct {
    int head;
    int tail;
  } flow_t;

  typedef struct {
    int st;
    int wid;
    bit [31:0] tag;
    int typ;
  } context_t;

  // a grant owed to a context; partner must be granted in the same cycle
  // op is the port operation whose issue cycle the output shows, or NONE
  typedef struct {
    bit valid;
    int since;
    bit bound;
    int partner;
    int op;
  } grant_t;

  typedef struct {
    int ctx;
    int status;
    int wid;
    bit [127:0] desc;
    int since;
    bit bound;
    int op;
  } response_t;

  typedef struct {
    int kind;
    int a;
    int b;
    bit [63:0] v;
    int born;
    int born_op;
    int window;
    int late;
    int first;
    bit hold;
    int lo;
  } float_t;

  // a class move that held the port lane for slots consecutive cycles, somewhere before port operation
  // lo to hi
  typedef struct {
    int lo;
    int hi;
    int slots;
  } placed_t;

  typedef struct {
    int kind;
    int port;
    int ctx;
    int op;
    bit [31:0] tag;
    int typ;
    int grp;
    int wid;
    bit [127:0] desc;
    int since;
    bit bound;
  } port_op_t;

  // rows an operation touches: groups, flow heads (or emptiness), flow tails, contexts, ready lists;
  // lists marks a read of every ready list
  typedef struct {
    int g[3];
    int fh[3];
    int ft[3];
    int c[3];
    int k[3];
    bit lists;
  } footprint_t;

  function automatic int flow_of(bit [31:0] tag);
    bit [9:0] folded;
    folded = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {8'd0, tag[31:30]};
    return int'(folded);
  endfunction

  function automatic bit [127:0] descriptor(bit [63:0] pointer, bit [31:0] tag, int typ, int grp);
    bit [127:0] d;
    d = '0;
    d[63:0] = pointer;
    d[95:64] = tag;
    d[97:96] = typ[1:0];
    d[108:98] = grp[10:0];
    return d;
  endfunction

  // tag whose flow index is the given value
  function automatic bit [31:0] tag_for_flow(int flow, bit [21:0] salt);
    bit [31:0] t;
    t = {salt, 10'd0};
    t[9:0] = flow[9:0] ^ t[19:10] ^ t[29:20] ^ {8'd0, t[31:30]};
    return t;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [63:0] fold(bit [63:0] h, bit [63:0] v);
    return mix64(h ^ (v + 64'h9e3779b97f4a7c15));
  endfunction

  function automatic footprint_t no_footprint();
    footprint_t p;
    for (int i = 0; i < 3; i++) begin
      p.g[i] = NONE;
      p.fh[i] = NONE;
      p.ft[i] = NONE;
      p.c[i] = NONE;
      p.k[i] = NONE;
    end
    p.lists = 0;
    return p;
  endfunction

  function automatic bit shares(int a[3], int b[3]);
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        if (a[i] != NONE && a[i] == b[j])
          return 1;
    return 0;
  endfunction

  function automatic bit any_set(int a[3]);
    return a[0] != NONE || a[1] != NONE || a[2] != NONE;
  endfunction

  // whether a floating operation and a port operation can give different results in either order;
  // a head leaving and an append of ordered work to the same flow commute
  function automatic bit clash(footprint_t floating, footprint_t port);
    if (shares(floating.g, port.g) || shares(floating.c, port.c) || shares(floating.k, port.k))
      return 1;
    if (shares(floating.fh, port.fh) || shares(floating.ft, port.ft) || shares(floating.ft, port.fh))
      return 1;
    if (floating.lists && (port.lists || any_set(port.k)))
      return 1;
    if (port.lists && any_set(floating.k))
      return 1;
    return 0;
  endfunction

  // xorshift64*; the bench never uses $urandom, so that netlist runs see the same stimulus
  class tb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed ^ 64'h5851f42d4c957f2d);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(int n);
      bit [63:0] r;
      if (n <= 1)
        return 0;
      r = next();
      return int'(r[62:32] % 31'(n));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

endpackage
