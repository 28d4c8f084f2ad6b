module iwa_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [WIDTH-1:0]     entries [DEPTH];
  logic [DEPTH-1:0]     entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    iwa_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_W'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_data;
    end

    assign entries[i] = stored;
  end

  assign head = entries[read_pointer];
  assign empty = count == '0;

  // credit checks
  header_fifo_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == (POINTER_W+1)'(DEPTH)));
  header_fifo_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty));

endmodule
