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
  logic [PORT_W-1:0]    last_q;
  logic [NUM_PORTS-1:0] select_q;
  logic                 select_valid_q;
  logic [NUM_PORTS-1:0] eligible;
  logic [PORT_W-1:0]    candidate;
  logic                 granted;
  logic [PORT_W-1:0]    grant_index;

  // round robin, starting after the last port served
  assign eligible = request & {NUM_PORTS{(admit_q != '0) & (input_q != '0)}};

  always_comb begin
    grant = '0;
    candidate = last_q;
    for (int offset = 0; offset < NUM_PORTS; offset++) begin
      candidate = candidate + 1'b1;
      if ((grant == '0) && eligible[candidate]) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_index = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      grant_index = grant_index | (PORT_W'(port) & {PORT_W{grant[port]}});
    end
  end

  assign granted = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= ADMIT_W'(CT_ENTRIES);
      input_q <= INPUT_W'(IN_FIFO_DEPTH);
      last_q <= PORT_W'(NUM_PORTS - 1);
      select_q <= '0;
      select_valid_q <= 1'b0;
    end else begin
      admit_q <= admit_q - ADMIT_W'(granted) + ADMIT_W'(admit_credit);
      input_q <= input_q - INPUT_W'(granted) + INPUT_W'(fifo_credit);
      select_q <= grant;
      select_valid_q <= granted;
      if (granted) begin
        last_q <= grant_index;
      end
    end
  end

  assign select = select_q;
  assign select_valid = select_valid_q;

  // invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) admit_q <= ADMIT_W'(CT_ENTRIES));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) input_q <= INPUT_W'(IN_FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant));

endmodule
