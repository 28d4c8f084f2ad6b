module iwa_completion_router
  import iwa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // completion pins, two lanes
  input  logic [1:0]                          cpl_valid,
  input  logic [1:0][TRK_W-1:0]               cpl_id,

  // lanes steered by the slice field of the tracker id
  output logic [NUM_SLICES-1:0][1:0]          slice_valid,
  output logic [1:0][ENTRY_W-1:0]             slice_entry
);

  logic [1:0]                 pin_valid_q;
  logic [1:0][TRK_W-1:0]      pin_id_q;
  logic [NUM_SLICES-1:0][1:0] valid_d;
  logic [NUM_SLICES-1:0][1:0] valid_q;
  logic [1:0][ENTRY_W-1:0]    entry_q;

  // pin register
  // The pins are registered as they come, so that this register can sit by
  // the pins and the steering toward the slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= '0;
    end else begin
      pin_valid_q <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_id_q <= cpl_id;
  end

  // steering
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign valid_d[slice][lane] = pin_valid_q[lane] & (pin_id_q[lane][TRK_W-1:ENTRY_W] == SLICE_W'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_d;
    end
  end

  always_ff @(posedge clk) begin
    entry_q[0] <= pin_id_q[0][ENTRY_W-1:0];
    entry_q[1] <= pin_id_q[1][ENTRY_W-1:0];
  end

  assign slice_valid = valid_q;
  assign slice_entry = entry_q;

endmodule
