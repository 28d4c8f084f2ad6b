package iwa_tb_pkg;

  // figures of the specification
  localparam int CONFLICT_ENTRIES = 48;
  localparam int TRACKER_ENTRIES = 16;
  localparam int TRACKER_BASE = 48;
  localparam int EGRESS_CREDITS = 16;
  localparam int LINE_SLOTS = 32;
  localparam int VIS_DECISION = 4;
  localparam int VIS_EGRESS = 8;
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
    logic [255:0] beat0;
    logic [255:0] beat1;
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

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

endpackage
