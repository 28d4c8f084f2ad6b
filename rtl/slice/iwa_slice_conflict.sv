module iwa_slice_conflict
  import iwa_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int LINE_ADDRESS_W = 38
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // match for the lookup read last edge
  input  logic [LINE_ADDRESS_W-1:0] lookup_line,
  output logic                      lookup_match,

  // allocation by the decision stage
  input  logic                      write,
  input  logic                      allocate,
  input  logic [LINE_ADDRESS_W-1:0] allocate_line,
  output logic [ENTRY_W-1:0]        free_index,

  // completions
  input  logic [1:0]                completion_valid,
  input  logic [2*ENTRY_W-1:0]      completion_entry,
  output logic [1:0]                completion_freed
);

  logic [ENTRIES-1:0]        valid;
  logic [LINE_ADDRESS_W-1:0] lines [ENTRIES];
  logic [ENTRIES-1:0]        entry_clk;
  logic [ENTRIES-1:0]        line_match;
  logic [ENTRIES-1:0]        free_select;
  logic [ENTRIES-1:0]        lane0_select;
  logic [ENTRIES-1:0]        lane1_select;
  logic [ENTRIES-1:0]        release_mask;
  logic                      any_free;

  // lowest free entry
  always_comb begin
    free_select = '0;
    free_index = '0;
    any_free = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (!valid[i] && !any_free) begin
        free_select[i] = 1'b1;
        free_index = ENTRY_W'(i);
        any_free = 1'b1;
      end
    end
  end

  // a second lane naming the entry that the first one frees is an error
  for (genvar i = 0; i < ENTRIES; i++) begin : g_lane
    assign lane0_select[i] = completion_valid[0] && completion_entry[ENTRY_W-1:0] == ENTRY_W'(i);
    assign lane1_select[i] = completion_valid[1] && completion_entry[2*ENTRY_W-1:ENTRY_W] == ENTRY_W'(i);
  end

  assign completion_freed[0] = |(lane0_select & valid);
  assign completion_freed[1] = |(lane1_select & valid & ~lane0_select);
  assign release_mask = (lane0_select | lane1_select) & valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~release_mask) | (free_select & {ENTRIES{allocate}});
    end
  end

  // lines are written into the free entry on every decision, valid only when coherent
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    iwa_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && free_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [LINE_ADDRESS_W-1:0] stored_line;

    always_ff @(posedge entry_clk[i]) begin
      stored_line <= allocate_line;
    end

    assign lines[i] = stored_line;

    assign line_match[i] = valid[i] && lines[i] == lookup_line;
  end

  assign lookup_match = |line_match;

  // admission credits guarantee a free entry for every coherent decision
  conflict_table_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(allocate && !any_free));

endmodule
