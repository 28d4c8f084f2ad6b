module iwa_update_router
  import iwa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init_done,

  // update pins
  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic                        upd_alloc,
  input  logic [ADDR_W-1:0]           upd_addr,

  // notices to the slices
  output logic [NUM_SLICES-1:0]       ntc_valid,
  output logic                        ntc_alloc,
  output logic [ADDR_W-1:SLICE_W]     ntc_addr,
  input  logic [NUM_SLICES-1:0]       ntc_credit
);

  localparam int CREDIT_W = $clog2(NOTICE_DEPTH + 1);

  logic                                 ready_q;
  logic                                 pin_valid_q;
  logic                                 pin_alloc_q;
  logic [ADDR_W-1:0]                    pin_addr_q;
  logic [NUM_SLICES-1:0]                pending;
  logic [NUM_SLICES-1:0]                return_q;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]  credit_q;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]  credit_needed;
  logic [NUM_SLICES-1:0]                room;
  logic [NUM_SLICES-1:0]                valid_q;
  logic                                 alloc_q;
  logic [ADDR_W-1:SLICE_W]              addr_q;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= upd_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_alloc_q <= upd_alloc;
    pin_addr_q <= upd_addr;
  end

  // credits for each slice's notice queue
  // Ready is formed without the pins, so the slice of a notice taken at the
  // coming edge is not yet known. Each slice must have a credit for the notice
  // in the pin register, for one that may be taken at the coming edge and for
  // one more after it. Returned credits count once they reach credit_q, so
  // ready may rise a cycle late.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    assign pending[slice] = pin_valid_q & (pin_addr_q[SLICE_W-1:0] == SLICE_W'(slice));
    assign credit_needed[slice] = CREDIT_W'(1) + CREDIT_W'(ready_q) + CREDIT_W'(pending[slice]);
    assign room[slice] = credit_q[slice] >= credit_needed[slice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      return_q <= '0;
      valid_q <= '0;
      credit_q <= {NUM_SLICES{CREDIT_W'(NOTICE_DEPTH)}};
    end else begin
      ready_q <= init_done & (&room);
      return_q <= ntc_credit;
      valid_q <= pending;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        credit_q[slice] <= credit_q[slice] - CREDIT_W'(pending[slice]) + CREDIT_W'(return_q[slice]);
      end
    end
  end

  // steered notice, straight on to the slice's input register
  always_ff @(posedge clk) begin
    alloc_q <= pin_alloc_q;
    addr_q <= pin_addr_q[ADDR_W-1:SLICE_W];
  end

  // The reset input also holds ready low, because ready_q is cleared one edge
  // after the logic behind it is reset.
  assign upd_ready = ready_q & rst_n;
  assign ntc_valid = valid_q;
  assign ntc_alloc = alloc_q;
  assign ntc_addr = addr_q;

  // invariants
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q[slice] <= CREDIT_W'(NOTICE_DEPTH));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pending[slice] |-> credit_q[slice] != '0);
  end

endmodule
