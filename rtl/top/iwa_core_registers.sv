module iwa_core_registers
  import iwa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // slice status and events
  input  logic [NUM_SLICES-1:0]  slice_init_done,
  input  logic [NUM_SLICES-1:0]  ev_memory,
  input  logic [NUM_SLICES-1:0]  ev_coherent,
  input  logic [NUM_SLICES-1:0]  ev_overflow,
  input  logic [NUM_SLICES-1:0]  ev_parity,
  input  logic [NUM_SLICES-1:0]  ev_notice_error,
  input  logic [NUM_SLICES-1:0]  ev_completion_error,
  input  logic [NUM_PORTS-1:0]   ingress_error,

  // configuration and status
  output logic                   init_done,
  output logic [NUM_SLICES-1:0]  filter_enable,
  output logic [NUM_SLICES-1:0]  parity_inject,

  // requests from the bridge
  input  logic                   apb_running,
  input  logic                   request_valid,
  input  logic                   request_write,
  input  logic [10:2]            request_address,
  input  logic [2*NUM_SLICES-1:0] request_data,
  output logic                   request_pop,
  output logic                   request_flush,

  // responses to the bridge
  output logic                   response_push,
  output logic                   response_error,
  output logic [31:0]            response_data
);

  localparam logic [10:0] ID = 11'h000;
  localparam logic [10:0] CONTROL = 11'h004;
  localparam logic [10:0] STATUS = 11'h008;
  localparam logic [10:0] MEM_WRITES = 11'h010;
  localparam logic [10:0] COH_WRITES = 11'h014;
  localparam logic [10:0] OVERFLOW_EVENTS = 11'h018;
  localparam logic [10:0] PARITY_ERRORS = 11'h01C;
  localparam logic [10:0] NOTICE_ERRORS = 11'h020;
  localparam logic [10:0] INGRESS_ERRORS = 11'h024;
  localparam logic [10:0] CPL_ERRORS = 11'h028;

  logic                    init_done_q;
  logic [2*NUM_SLICES-1:0] control_q;
  logic [31:0]             memory_count;
  logic [31:0]             coherent_count;
  logic [31:0]             overflow_count;
  logic [31:0]             parity_count;
  logic [31:0]             notice_error_count;
  logic [31:0]             ingress_error_count;
  logic [31:0]             completion_error_count;
  logic                    take;
  logic                    mapped;
  logic [31:0]             read_data;

  // initialization of all four slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= &slice_init_done;
    end
  end

  assign init_done = init_done_q;

  // status counters
  iwa_event_counter #(.EVENTS(NUM_SLICES)) u_memory_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ev_memory),
    .count      (memory_count)
  );

  iwa_event_counter #(.EVENTS(NUM_SLICES)) u_coherent_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ev_coherent),
    .count      (coherent_count)
  );

  iwa_event_counter #(.EVENTS(NUM_SLICES)) u_overflow_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ev_overflow),
    .count      (overflow_count)
  );

  iwa_event_counter #(.EVENTS(NUM_SLICES)) u_parity_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ev_parity),
    .count      (parity_count)
  );

  iwa_event_counter #(.EVENTS(NUM_SLICES)) u_notice_error_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ev_notice_error),
    .count      (notice_error_count)
  );

  iwa_event_counter #(.EVENTS(NUM_PORTS)) u_ingress_error_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ingress_error),
    .count      (ingress_error_count)
  );

  iwa_event_counter #(.EVENTS(NUM_SLICES)) u_completion_error_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .event_pulse(ev_completion_error),
    .count      (completion_error_count)
  );

  // bridge requests
  // Requests are dropped, not answered, while the core initializes or the
  // APB side is in reset. The APB side answers those accesses itself.
  assign take = request_valid & apb_running & init_done_q;
  assign request_pop = take;
  assign request_flush = ~(apb_running & init_done_q);

  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case ({request_address, 2'b00})
      ID: read_data = ID_VALUE;
      CONTROL: read_data = 32'(control_q);
      STATUS: read_data = 32'(init_done_q);
      MEM_WRITES: read_data = memory_count;
      COH_WRITES: read_data = coherent_count;
      OVERFLOW_EVENTS: read_data = overflow_count;
      PARITY_ERRORS: read_data = parity_count;
      NOTICE_ERRORS: read_data = notice_error_count;
      INGRESS_ERRORS: read_data = ingress_error_count;
      CPL_ERRORS: read_data = completion_error_count;
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= '0;
    end else if (take && request_write && ({request_address, 2'b00} == CONTROL)) begin
      control_q <= request_data;
    end
  end

  assign filter_enable = control_q[NUM_SLICES-1:0];
  assign parity_inject = control_q[2*NUM_SLICES-1:NUM_SLICES];

  // read_data stays 0 for an address outside the map
  assign response_push = take;
  assign response_error = ~mapped;
  assign response_data = read_data;

endmodule
