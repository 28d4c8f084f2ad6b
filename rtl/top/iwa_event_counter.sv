module iwa_event_counter #(
  parameter int EVENTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [31:0]       count
);

  localparam int INCREMENT_W = $clog2(EVENTS + 1);
  localparam int BYTES = 4;

  logic [INCREMENT_W-1:0] increment;
  logic [INCREMENT_W-1:0] increment_q;
  logic [BYTES-1:0][7:0]  count_q;
  logic [8:0]             low_sum;
  logic [BYTES-1:1]       carry;
  logic [BYTES-2:1]       full_q;

  always_comb begin
    increment = '0;
    for (int index = 0; index < EVENTS; index++) begin
      increment = increment + INCREMENT_W'(event_pulse[index]);
    end
  end

  // byte-wise count
  // The sum of pulses is registered ahead of the low byte. A higher byte
  // steps on the low byte's carry when every byte between them is full, and
  // full_q holds that from the last edge. No carry chain is longer than a
  // byte, and the count is exact at every edge.
  assign low_sum = {1'b0, count_q[0]} + 9'(increment_q);
  assign carry[1] = low_sum[8];

  for (genvar index = 2; index < BYTES; index++) begin : g_carry
    assign carry[index] = carry[index-1] & full_q[index-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      count_q <= '0;
      full_q <= '0;
    end else begin
      increment_q <= increment;
      count_q[0] <= low_sum[7:0];
      for (int index = 1; index < BYTES; index++) begin
        if (carry[index]) begin
          count_q[index] <= count_q[index] + 1'b1;
        end
      end
      for (int index = 1; index < BYTES - 1; index++) begin
        if (carry[index]) begin
          full_q[index] <= count_q[index] == 8'hFE;
        end
      end
    end
  end

  assign count = count_q;

  // invariants
  for (genvar index = 1; index < BYTES - 1; index++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) full_q[index] == (count_q[index] == 8'hFF));
  end

endmodule
