module iwa_slice_notice_queue #(
  parameter int LINE_ADDRESS_W = 38,
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // notice in the boundary register
  input  logic                      push,
  input  logic                      push_alloc,
  input  logic [LINE_ADDRESS_W-1:0] push_line,

  // head, removed once its write is taken by the macros
  input  logic                      pop,
  output logic                      waiting,
  output logic                      urgent,
  output logic                      head_alloc,
  output logic [LINE_ADDRESS_W-1:0] head_line,

  // pending allocations, against the line read last edge and the line being decided
  input  logic [LINE_ADDRESS_W-1:0] lookup_line,
  output logic                      lookup_match,
  input  logic [LINE_ADDRESS_W-1:0] decide_line,
  output logic                      decide_match
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0]      write_pointer;
  logic [POINTER_W-1:0]      read_pointer;
  logic [POINTER_W:0]        count;
  logic [DEPTH-1:0]          occupied;
  logic [DEPTH-1:0]          alloc;
  logic [LINE_ADDRESS_W-1:0] lines [DEPTH];
  logic [DEPTH-1:0]          entry_clk;
  logic [DEPTH-1:0]          entry_match;
  logic                      push_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      occupied <= '0;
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
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer == POINTER_W'(i)) begin
          occupied[i] <= 1'b1;
        end else if (pop && read_pointer == POINTER_W'(i)) begin
          occupied[i] <= 1'b0;
        end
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

    logic                      stored_alloc;
    logic [LINE_ADDRESS_W-1:0] stored_line;

    always_ff @(posedge entry_clk[i]) begin
      stored_alloc <= push_alloc;
      stored_line <= push_line;
    end

    assign alloc[i] = stored_alloc;
    assign lines[i] = stored_line;

    assign entry_match[i] = occupied[i] && alloc[i] && lines[i] == lookup_line;
  end

  assign waiting = count != '0;
  assign urgent = count > (POINTER_W+1)'(DEPTH / 2);
  assign head_alloc = alloc[read_pointer];
  assign head_line = lines[read_pointer];

  // a notice counts from the cycle it reaches the slice
  assign push_match = push && push_alloc && push_line == lookup_line;
  assign lookup_match = push_match || (|entry_match);
  assign decide_match = push && push_alloc && push_line == decide_line;

  // credit checks
  notice_queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && count == (POINTER_W+1)'(DEPTH)));
  notice_queue_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !waiting));

endmodule
