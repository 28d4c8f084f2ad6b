module iwa_slice_tracker
  import iwa_pkg::*;
#(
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
  input  logic [PORT_W-1:0]         allocate_port,
  input  logic [SLOT_W-1:0]         allocate_slot,
  output logic                      full,
  output logic [MT_W-1:0]           free_index,
  output logic                      free_gen,

  // releases from egress and completions of revoked writes
  input  logic [1:0]                release_valid,
  input  logic [2*MT_W-1:0]         release_index,
  input  logic [1:0]                release_gen,
  input  logic [1:0]                completion_valid,
  input  logic [2*ENTRY_W-1:0]      completion_entry,
  output logic [1:0]                completion_freed,

  // allocation notice in the boundary register
  input  logic                      notice_valid,
  input  logic                      notice_alloc,
  input  logic [LINE_ADDRESS_W-1:0] notice_line,

  // revoke, registered
  output logic                      revoke_valid,
  output logic [PORT_W-1:0]         revoke_port,
  output logic [SLOT_W-1:0]         revoke_slot,
  output logic [MT_W-1:0]           revoke_index,
  output logic                      revoke_gen
);

  logic [MT_ENTRIES-1:0]     valid;
  logic [MT_ENTRIES-1:0]     revoked;
  logic [MT_ENTRIES-1:0]     gen;
  logic [LINE_ADDRESS_W-1:0] lines [MT_ENTRIES];
  logic [PORT_W-1:0]         ports [MT_ENTRIES];
  logic [SLOT_W-1:0]         slots [MT_ENTRIES];
  logic [MT_ENTRIES-1:0]     entry_clk;
  logic [MT_ENTRIES-1:0]     line_match;
  logic [MT_ENTRIES-1:0]     free_select;
  logic [MT_ENTRIES-1:0]     lane0_select;
  logic [MT_ENTRIES-1:0]     lane1_select;
  logic [MT_ENTRIES-1:0]     release_select;
  logic [MT_ENTRIES-1:0]     release_mask;
  logic [MT_ENTRIES-1:0]     revoke_match;
  logic                      any_free;
  logic [PORT_W-1:0]         match_port;
  logic [SLOT_W-1:0]         match_slot;
  logic [MT_W-1:0]           match_index;
  logic                      match_gen;

  // lowest free entry
  always_comb begin
    free_select = '0;
    free_index = '0;
    any_free = 1'b0;
    for (int i = 0; i < MT_ENTRIES; i++) begin
      if (!valid[i] && !any_free) begin
        free_select[i] = 1'b1;
        free_index = MT_W'(i);
        any_free = 1'b1;
      end
    end
  end

  assign full = !any_free;
  assign free_gen = |(free_select & gen);

  // completions name entry MT_BASE + i and free only a revoked write
  for (genvar i = 0; i < MT_ENTRIES; i++) begin : g_lane
    assign lane0_select[i] = completion_valid[0] && completion_entry[ENTRY_W-1:0] == ENTRY_W'(MT_BASE + i);
    assign lane1_select[i] = completion_valid[1] && completion_entry[2*ENTRY_W-1:ENTRY_W] == ENTRY_W'(MT_BASE + i);
    assign release_select[i] = (release_valid[0] && release_index[MT_W-1:0] == MT_W'(i) && release_gen[0] == gen[i])
                            || (release_valid[1] && release_index[2*MT_W-1:MT_W] == MT_W'(i) && release_gen[1] == gen[i]);
  end

  assign completion_freed[0] = |(lane0_select & valid & revoked);
  assign completion_freed[1] = |(lane1_select & valid & revoked & ~lane0_select);
  assign release_mask = ((lane0_select | lane1_select) & revoked | release_select) & valid;

  // the generation flips on every free, so a stale release or revoke no longer matches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      revoked <= '0;
      gen <= '0;
    end else begin
      valid <= (valid & ~release_mask) | (free_select & {MT_ENTRIES{allocate}});
      revoked <= (revoked | revoke_match) & ~(free_select & {MT_ENTRIES{allocate}});
      gen <= gen ^ release_mask;
    end
  end

  // fields are written into the free entry on every decision, valid only for memory
  for (genvar i = 0; i < MT_ENTRIES; i++) begin : g_entry
    iwa_clock_gate u_gate (
      .clk        (clk),
      .enable     (write && free_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [LINE_ADDRESS_W-1:0] stored_line;
    logic [PORT_W-1:0]         stored_port;
    logic [SLOT_W-1:0]         stored_slot;

    always_ff @(posedge entry_clk[i]) begin
      stored_line <= allocate_line;
      stored_port <= allocate_port;
      stored_slot <= allocate_slot;
    end

    assign lines[i] = stored_line;
    assign ports[i] = stored_port;
    assign slots[i] = stored_slot;

    assign line_match[i] = valid[i] && lines[i] == lookup_line;
    assign revoke_match[i] = notice_valid && notice_alloc && valid[i] && !revoked[i] && lines[i] == notice_line;
  end

  assign lookup_match = |line_match;

  // at most one entry holds a line, so the fields are OR-ed
  always_comb begin
    match_port = '0;
    match_slot = '0;
    match_index = '0;
    match_gen = 1'b0;
    for (int i = 0; i < MT_ENTRIES; i++) begin
      match_port = match_port | (ports[i] & {PORT_W{revoke_match[i]}});
      match_slot = match_slot | (slots[i] & {SLOT_W{revoke_match[i]}});
      match_index = match_index | (MT_W'(i) & {MT_W{revoke_match[i]}});
      match_gen = match_gen | (gen[i] & revoke_match[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revoke_valid <= 1'b0;
    end else begin
      revoke_valid <= |revoke_match;
    end
  end

  always_ff @(posedge clk) begin
    revoke_port <= match_port;
    revoke_slot <= match_slot;
    revoke_index <= match_index;
    revoke_gen <= match_gen;
  end

  tracker_line_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (revoke_match & (revoke_match - 1'b1)) == '0);

endmodule
