module iwa_release_router
  import iwa_pkg::*;
(
  input  logic [NUM_EGRESS-1:0]                     rel_valid,
  input  logic [NUM_EGRESS-1:0][SLICE_W-1:0]        rel_slice,
  output logic [NUM_SLICES-1:0][NUM_EGRESS-1:0]     slice_valid
);

  // only valid is steered
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    for (genvar lane = 0; lane < NUM_EGRESS; lane++) begin : g_lane
      assign slice_valid[slice][lane] = rel_valid[lane] & (rel_slice[lane] == SLICE_W'(slice));
    end
  end

endmodule
