module iwa_header_crossbar
  import iwa_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // queue heads, one per port, with their one-hot target slice
  input  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]    port_target,
  input  logic [NUM_PORTS-1:0][ADDR_W-1:SLICE_W]  port_addr,
  input  logic [NUM_PORTS-1:0]                    port_force,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]        port_slot,
  output logic [NUM_PORTS-1:0]                    port_pop,

  // admitted headers, one per slice
  output logic [NUM_SLICES-1:0]                   slice_valid,
  output logic [NUM_SLICES-1:0][ADDR_W-1:SLICE_W] slice_addr,
  output logic [NUM_SLICES-1:0]                   slice_force,
  output logic [NUM_SLICES-1:0][PORT_W-1:0]       slice_port,
  output logic [NUM_SLICES-1:0][SLOT_W-1:0]       slice_slot,

  // credits from the slices
  input  logic [NUM_SLICES-1:0]                   fifo_credit,
  input  logic [NUM_SLICES-1:0][1:0]              admit_credit
);

  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]   request;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]   grant;
  logic [NUM_SLICES-1:0][NUM_PORTS-1:0]   select;
  logic [NUM_PORTS-1:0][ADDR_W-1:SLICE_W] held_addr_q;
  logic [NUM_PORTS-1:0]                   held_force_q;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]       held_slot_q;

  // requests, transposed from the ports' targets
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_request
    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
      assign request[slice][port] = port_target[port][slice];
    end
  end

  // one arbiter per slice
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_arbiter
    iwa_header_arbiter u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request[slice]),
      .grant       (grant[slice]),
      .select      (select[slice]),
      .select_valid(slice_valid[slice]),
      .fifo_credit (fifo_credit[slice]),
      .admit_credit(admit_credit[slice])
    );
  end

  always_comb begin
    port_pop = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      port_pop = port_pop | grant[slice];
    end
  end

  // port-side register, free-running
  always_ff @(posedge clk) begin
    held_addr_q <= port_addr;
    held_force_q <= port_force;
    held_slot_q <= port_slot;
  end

  // slice-side mux on the registered select
  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      slice_addr[slice] = '0;
      slice_force[slice] = 1'b0;
      slice_port[slice] = '0;
      slice_slot[slice] = '0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        slice_addr[slice] = slice_addr[slice] | (held_addr_q[port] & {(ADDR_W-SLICE_W){select[slice][port]}});
        slice_force[slice] = slice_force[slice] | (held_force_q[port] & select[slice][port]);
        slice_port[slice] = slice_port[slice] | (PORT_W'(port) & {PORT_W{select[slice][port]}});
        slice_slot[slice] = slice_slot[slice] | (held_slot_q[port] & {SLOT_W{select[slice][port]}});
      end
    end
  end

endmodule
