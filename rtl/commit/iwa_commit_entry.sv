module iwa_commit_entry
  import iwa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         header_write,
  input  logic [ADDR_W-1:0]            header_addr,
  input  logic [ATTR_W-1:0]            header_attr,
  input  logic                         first_write,
  input  logic                         second_write,

  input  logic                         decision_write,
  input  logic                         decision_coherent,
  input  logic [TRK_W-1:0]             decision_tracker,
  input  logic                         decision_gen,

  input  logic [NUM_SLICES-1:0]        revoke_target,
  input  logic [NUM_SLICES*MT_W-1:0]   revoke_index,
  input  logic [NUM_SLICES-1:0]        revoke_gen,

  input  logic                         start,

  output logic                         ready,
  output logic                         coherent_now,
  output logic [ADDR_W-1:0]            addr,
  output logic [ATTR_W-1:0]            attr,
  output logic [TRK_W-1:0]             tracker,
  output logic                         gen
);

  logic                header_seen;
  logic                first_seen;
  logic                second_seen;
  logic                decided;
  logic                coherent;
  logic                header_clk;
  logic                decision_clk;
  logic [SLICE_W-1:0]  slice;
  logic                revoke_hit;

  // slot state, cleared when the line starts to leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      first_seen <= 1'b0;
      second_seen <= 1'b0;
      decided <= 1'b0;
    end else begin
      header_seen <= (header_seen | header_write) & ~start;
      first_seen <= (first_seen | first_write) & ~start;
      second_seen <= (second_seen | second_write) & ~start;
      decided <= (decided | decision_write) & ~start;
    end
  end

  assign ready = header_seen & first_seen & second_seen & decided;

  // header fields
  iwa_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_write),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    addr <= header_addr;
    attr <= header_attr;
  end

  // decision fields
  iwa_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (decision_write),
    .test_enable(scan_en),
    .gated_clk  (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    tracker <= decision_tracker;
    gen <= decision_gen;
  end

  // revoke of a memory-path decision
  // only the lane of the deciding slice can match, so the stored slice picks the lane
  assign slice = tracker[TRK_W-1 -: SLICE_W];
  assign revoke_hit = decided & ~coherent & revoke_target[slice] & (revoke_index[slice*MT_W +: MT_W] == tracker[MT_W-1:0]) & (revoke_gen[slice] == gen);

  always_ff @(posedge clk) begin
    if (decision_write) begin
      coherent <= decision_coherent;
    end else if (revoke_hit) begin
      coherent <= 1'b1;
    end
  end

  // a start in the same cycle as the revoke already leaves coherent
  assign coherent_now = coherent | revoke_hit;

  // slot overrun
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(header_write && header_seen));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(first_write && first_seen));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(second_write && second_seen));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(decision_write && decided));

endmodule
