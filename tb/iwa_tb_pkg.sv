package iwa_tb_pkg;

  // figures of the specification
  localparam int CONFLICT_ENTRIES = 48;
  localparam int TRACKER_ENTRIES = 16;
  localparam int TRACKER_BASE = 48;
  localparam int EGRESS_CREDITS = 16;
  localparam int LINE_SLOTS = 32;
  localparam int VIS_DECISION = 4;
  localparam int VIS_EGRESS = 9;
  localparam int START_TO_TRANSFER = 4;
  localparam int DECISION_BOUND = 7;
  localparam int INIT_CYCLES = 256;
  localparam int OVF_MAX = 7;
  localparam logic [31:0] ID_EXPECTED = 32'h1A4A_0100;

  // bench margins where the specification gives no figure
  localparam int RESET_CYCLES = 16;
  localparam int RESET_ACT = 8;
  localparam int INIT_LIMIT = INIT_CYCLES + 200;
  localparam int RELEASE_SLACK = 8;
  localparam int CONTROL_SLACK = 8;
  localparam int INJECT_GUARD = 128;
  localparam int STALL_LIMIT = 3000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int FAIL_LIMIT = 20;

  // overflow events that carry a counter past bit 15
  localparam int OVERFLOW_STREAM = 65600;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MEM_WRITES = 12'h010;
  localparam logic [11:0] REG_COH_WRITES = 12'h014;
  localparam logic [11:0] REG_OVERFLOW_EVENTS = 12'h018;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h01C;
  localparam logic [11:0] REG_NOTICE_ERRORS = 12'h020;
  localparam logic [11:0] REG_INGRESS_ERRORS = 12'h024;
  localparam logic [11:0] REG_CPL_ERRORS = 12'h028;
  localparam logic [11:0] REG_SCRATCH = 12'h800;

  // decision classes
  localparam int CLASS_MEMORY = 0;
  localparam int CLASS_COHERENT = 1;
  localparam int CLASS_EITHER = 2;

  typedef struct {
    logic [63:0]  hdr;
    int           seq;
    bit           orphan;
    bit           bad_last;
    bit           bounded;
    int           gap_before;
    int           gap_between;
    longint       not_before;
  } ingress_item_t;

  typedef struct {
    int           port;
    logic [39:0]  addr;
    bit           force_coh;
    logic [22:0]  attr;
    logic [511:0] data;
    bit           bad_last;
    bit           bounded;
    bit           complete;
    int           epoch;
    longint       t_first;
    longint       t_second;
    longint       t_egress;
    longint       t_release;
    bit           coherent;
    logic [7:0]   trk;
    bit           dropped;
    bit           judged;
    int           verdict;
  } write_rec_t;

  typedef struct {
    bit          alloc;
    logic [39:0] addr;
    int          gap;
    longint      not_before;
  } notice_item_t;

  typedef struct {
    longint      t;
    bit          alloc;
    logic [39:0] addr;
  } notice_log_t;

  typedef struct {
    longint       t;
    logic [239:0] tags;
    logic [7:0]   valid;
    logic [7:0]   bad;
    int           ovf;
  } filter_snap_t;

  typedef struct {
    longint t_from;
    longint t_to;
    bit     old_value;
    bit     new_value;
  } control_window_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          aborted;
    longint      start_edge;
    longint      end_edge;
    longint      start_apb;
  } apb_result_t;

  typedef struct {
    longint     due;
    logic [7:0] trk;
    int         rec;
  } completion_t;

  function automatic int slice_of(logic [39:0] addr);
    return int'(addr[1:0]);
  endfunction

  function automatic int set_of(logic [39:0] addr);
    return int'(addr[9:2]);
  endfunction

  function automatic logic [29:0] tag_of(logic [39:0] addr);
    return addr[39:10];
  endfunction

  function automatic logic [39:0] line_addr(int slice, int set, logic [29:0] tag);
    return {tag, 8'(set), 2'(slice)};
  endfunction

  // beat data from a write's sequence number, so that stimulus stays small to build
  function automatic logic [255:0] beat_data(int seq, int half);
    logic [255:0] value;
    logic [31:0] x = 32'(seq) * 32'h9E37_79B9 ^ 32'(half) * 32'h85EB_CA6B;
    for (int k = 0; k < 8; k++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      value[k*32 +: 32] = x + 32'(k);
    end
    return value;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // stimulus queues and random source, in a class so that Verilator keeps the methods out of line
  class stimulus;
    logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
    logic [29:0] fresh_tag = 30'h0100_0000;
    int write_seq = 0;
    ingress_item_t ig_queue [4][$];
    notice_item_t notice_q [$];

    function new(int seed);
      rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      for (int k = 0; k < 8; k++) void'(rand32());
    endfunction

    function logic [31:0] rand32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32] ^ rng_state[31:0];
    endfunction

    function int rand_range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rand32() % 32'(hi - lo + 1));
    endfunction

    function logic [255:0] rand256();
      logic [255:0] value;
      for (int k = 0; k < 8; k++) value[k*32 +: 32] = rand32();
      return value;
    endfunction

    function logic [39:0] fresh_line(int slice, int set = -1);
      fresh_tag = fresh_tag + 1;
      return line_addr(slice, (set < 0) ? rand_range(0, 255) : set, fresh_tag);
    endfunction

    function void push_write(int port, logic [39:0] addr, bit force_coh = 1'b0, int gap_before = 0,
                             int gap_between = 0, longint not_before = 0, bit bounded = 1'b0,
                             bit bad_last = 1'b0);
      ingress_item_t item;
      item.hdr = {23'(rand32()), force_coh, addr};
      item.seq = write_seq++;
      item.orphan = 1'b0;
      item.bad_last = bad_last;
      item.bounded = bounded;
      item.gap_before = gap_before;
      item.gap_between = gap_between;
      item.not_before = not_before;
      ig_queue[port].push_back(item);
    endfunction

    function void push_orphan(int port);
      ingress_item_t item;
      item.hdr = {rand32(), rand32()};
      item.seq = write_seq++;
      item.orphan = 1'b1;
      item.bad_last = 1'b0;
      item.bounded = 1'b0;
      item.gap_before = 1;
      item.gap_between = 0;
      item.not_before = 0;
      ig_queue[port].push_back(item);
    endfunction

    function void push_notice(bit alloc, logic [39:0] addr, int gap = 0, longint not_before = 0);
      notice_item_t n;
      n.alloc = alloc;
      n.addr = addr;
      n.gap = gap;
      n.not_before = not_before;
      notice_q.push_back(n);
    endfunction
  endclass

endpackage
