module iwa_update_router
  import iwa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,

  // update pins
  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic                   upd_alloc,
  input  logic [ADDR_W-1:0]      upd_addr,

  // notices to the slices
  output logic [NUM_SLICES-1:0]  ntc_valid,
  output logic                   ntc_alloc,
  output logic [ADDR_W-1:0]      ntc_addr,
  input  logic [NUM_SLICES-1:0]  ntc_credit
);

  localparam int CREDIT_W = $clog2(NOTICE_DEPTH + 1);

  logic                                 ready_q;
  logic [NUM_SLICES-1:0]                take;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]  credit_q;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]  credit_d;
  logic [NUM_SLICES-1:0]                room;
  logic [NUM_SLICES-1:0]                valid_q;
  logic                                 alloc_q;
  logic [ADDR_W-1:0]                    addr_q;

  // credits for each slice's notice queue
  // room is credit_d != 0, arranged so that the pins enter last. A slice with
  // no credit has already held ready low, so it sees no take.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    assign take[slice] = upd_valid & ready_q & (upd_addr[SLICE_W-1:0] == SLICE_W'(slice));
    assign credit_d[slice] = credit_q[slice] - CREDIT_W'(take[slice]) + CREDIT_W'(ntc_credit[slice]);
    assign room[slice] = (credit_q[slice] > CREDIT_W'(1)) | ntc_credit[slice] | ((credit_q[slice] == CREDIT_W'(1)) & ~take[slice]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= '0;
      credit_q <= {NUM_SLICES{CREDIT_W'(NOTICE_DEPTH)}};
    end else begin
      ready_q <= init_done & (&room);
      valid_q <= take;
      credit_q <= credit_d;
    end
  end

  // the notice goes from this register straight to the slice's input register
  always_ff @(posedge clk) begin
    alloc_q <= upd_alloc;
    addr_q <= upd_addr;
  end

  assign upd_ready = ready_q;
  assign ntc_valid = valid_q;
  assign ntc_alloc = alloc_q;
  assign ntc_addr = addr_q;

  // invariants
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q[slice] <= CREDIT_W'(NOTICE_DEPTH));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take[slice] |-> credit_q[slice] != '0);
  end

endmodule
