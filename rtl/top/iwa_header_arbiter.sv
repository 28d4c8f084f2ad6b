module iwa_header_arbiter
  import iwa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [NUM_PORTS-1:0]  request,
  output logic [NUM_PORTS-1:0]  grant,

  // registered choice, steering the slice's header mux
  output logic [NUM_PORTS-1:0]  select,
  output logic                  select_valid,

  // credits returned by the slice
  input  logic                  fifo_credit,
  input  logic [1:0]            admit_credit
);

  localparam int ADMIT_W = $clog2(CT_ENTRIES + 1);
  localparam int INPUT_W = $clog2(IN_FIFO_DEPTH + 1);

  logic [ADMIT_W-1:0]   admit_q;
  logic [INPUT_W-1:0]   input_q;
  logic [1:0]           admit_return_q;
  logic                 input_return_q;
  logic [ADMIT_W-1:0]   admit_base;
  logic [INPUT_W-1:0]   input_base;
  logic [ADMIT_W-1:0]   admit_spent;
  logic [INPUT_W-1:0]   input_spent;
  logic                 open_q;
  logic                 open_d;
  logic [NUM_PORTS-1:0] above_q;
  logic [NUM_PORTS-1:0] above_d;
  logic [NUM_PORTS-1:0] upper;
  logic [NUM_PORTS-1:0] upper_first;
  logic [NUM_PORTS-1:0] any_first;
  logic [NUM_PORTS-1:0] select_q;
  logic                 select_valid_q;
  logic                 granted;

  function automatic logic [NUM_PORTS-1:0] above(input logic [NUM_PORTS-1:0] ports);
    logic [NUM_PORTS-1:0] mask;
    mask[0] = 1'b0;
    for (int port = 1; port < NUM_PORTS; port++) begin
      mask[port] = mask[port-1] | ports[port-1];
    end
    return mask;
  endfunction

  function automatic logic [NUM_PORTS-1:0] lowest(input logic [NUM_PORTS-1:0] ports);
    return ports & ~above(ports);
  endfunction

  // round robin, ports above the last one served first
  // The credit checks are folded into open_q one edge ahead, which keeps the
  // counters off the loop from the queue heads through the grant and back.
  assign upper = request & above_q;
  assign upper_first = lowest(upper);
  assign any_first = lowest(request);
  assign grant = {NUM_PORTS{open_q}} & (upper_first | (any_first & {NUM_PORTS{upper == '0}}));
  assign granted = open_q & (request != '0);

  assign above_d = above(grant);

  // credits, with the slice's returns registered before they count
  assign admit_base = admit_q + ADMIT_W'(admit_return_q);
  assign input_base = input_q + INPUT_W'(input_return_q);
  assign admit_spent = admit_base - 1'b1;
  assign input_spent = input_base - 1'b1;
  assign open_d = ((admit_base > ADMIT_W'(1)) && (input_base > INPUT_W'(1)))
                | (!granted && (admit_base != '0) && (input_base != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= ADMIT_W'(CT_ENTRIES);
      input_q <= INPUT_W'(IN_FIFO_DEPTH);
      admit_return_q <= '0;
      input_return_q <= 1'b0;
      open_q <= 1'b1;
      above_q <= '0;
      select_q <= '0;
      select_valid_q <= 1'b0;
    end else begin
      admit_q <= granted ? admit_spent : admit_base;
      input_q <= granted ? input_spent : input_base;
      admit_return_q <= admit_credit;
      input_return_q <= fifo_credit;
      open_q <= open_d;
      select_q <= grant;
      select_valid_q <= granted;
      if (granted) begin
        above_q <= above_d;
      end
    end
  end

  assign select = select_q;
  assign select_valid = select_valid_q;

  // invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) admit_q <= ADMIT_W'(CT_ENTRIES));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) input_q <= INPUT_W'(IN_FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) open_q == ((admit_q != '0) && (input_q != '0)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) granted == (grant != '0));

endmodule
