module iwa_event_counter #(
  parameter int EVENTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [31:0]       count
);

  localparam int INCREMENT_W = $clog2(EVENTS + 1);

  logic [31:0]            count_q;
  logic [INCREMENT_W-1:0] increment;
  logic [INCREMENT_W-1:0] increment_q;

  always_comb begin
    increment = '0;
    for (int index = 0; index < EVENTS; index++) begin
      increment = increment + INCREMENT_W'(event_pulse[index]);
    end
  end

  // sum of pulses, registered ahead of the adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      count_q <= '0;
    end else begin
      increment_q <= increment;
      count_q <= count_q + 32'(increment_q);
    end
  end

  assign count = count_q;

endmodule
