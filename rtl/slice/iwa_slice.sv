module iwa_slice
  import iwa_pkg::*;
#(
  // the default is the package constant of the same name
  /* verilator lint_off VARHIDDEN */
  parameter int CT_ENTRIES = iwa_pkg::CT_ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // scan
  input  logic                      scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]   scan_out,

  // configuration, static while traffic runs
  input  logic                      filter_enable,
  input  logic                      parity_inject,

  // admitted headers from the crossbar, without the slice's own address bits
  input  logic                      hdr_valid,
  input  logic [ADDR_W-1:SLICE_W]   hdr_addr,
  input  logic                      hdr_force,
  input  logic [PORT_W-1:0]         hdr_port,
  input  logic [SLOT_W-1:0]         hdr_slot,

  // credits back to the crossbar
  output logic                      fifo_credit,
  output logic [1:0]                admit_credit,

  // notices from the update router
  input  logic                      ntc_valid,
  input  logic                      ntc_alloc,
  input  logic [ADDR_W-1:SLICE_W]   ntc_addr,
  output logic                      ntc_credit,

  // completions, two lanes, already steered to this slice
  input  logic [1:0]                cpl_valid,
  input  logic [2*ENTRY_W-1:0]      cpl_entry,

  // releases from the commit unit, two lanes, already steered to this slice
  input  logic [1:0]                rel_valid,
  input  logic [2*MT_W-1:0]         rel_index,
  input  logic [1:0]                rel_gen,

  // decisions to the commit unit
  output logic                      dec_valid,
  output logic [PORT_W-1:0]         dec_port,
  output logic [SLOT_W-1:0]         dec_slot,
  output logic                      dec_coherent,
  output logic [ENTRY_W-1:0]        dec_entry,
  output logic                      dec_gen,

  // revokes to the commit unit
  output logic                      rev_valid,
  output logic [PORT_W-1:0]         rev_port,
  output logic [SLOT_W-1:0]         rev_slot,
  output logic [MT_W-1:0]           rev_index,
  output logic                      rev_gen,

  // status
  output logic                      init_done,
  output logic                      ev_memory,
  output logic                      ev_coherent,
  output logic                      ev_overflow,
  output logic                      ev_parity,
  output logic                      ev_notice_error,
  output logic                      ev_completion_error
);

  localparam int LINE_ADDRESS_W = ADDR_W - SLICE_W;
  localparam int HEADER_W = 1 + PORT_W + SLOT_W + LINE_ADDRESS_W;

  // the reset is registered here too, because it fans out to every control register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // boundary registers
  logic                      hdr_in_valid;
  logic                      hdr_in_force;
  logic [PORT_W-1:0]         hdr_in_port;
  logic [SLOT_W-1:0]         hdr_in_slot;
  logic [LINE_ADDRESS_W-1:0] hdr_in_line;
  logic                      ntc_in_valid;
  logic                      ntc_in_alloc;
  logic [LINE_ADDRESS_W-1:0] ntc_in_line;
  logic [1:0]                cpl_in_valid;
  logic [2*ENTRY_W-1:0]      cpl_in_entry;
  logic [1:0]                rel_in_valid;
  logic [2*MT_W-1:0]         rel_in_index;
  logic [1:0]                rel_in_gen;
  logic                      filter_on;
  logic                      inject;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_in_valid <= 1'b0;
      ntc_in_valid <= 1'b0;
      cpl_in_valid <= '0;
      rel_in_valid <= '0;
      filter_on <= 1'b0;
      inject <= 1'b0;
    end else begin
      hdr_in_valid <= hdr_valid;
      ntc_in_valid <= ntc_valid;
      cpl_in_valid <= cpl_valid;
      rel_in_valid <= rel_valid;
      filter_on <= filter_enable;
      inject <= parity_inject;
    end
  end

  always_ff @(posedge clk) begin
    hdr_in_force <= hdr_force;
    hdr_in_port <= hdr_port;
    hdr_in_slot <= hdr_slot;
    hdr_in_line <= hdr_addr;
    ntc_in_alloc <= ntc_alloc;
    ntc_in_line <= ntc_addr;
    cpl_in_entry <= cpl_entry;
    rel_in_index <= rel_index;
    rel_in_gen <= rel_gen;
  end

  // header fifo, bypassed when empty
  logic                      fifo_empty;
  logic                      fifo_push;
  logic                      fifo_pop;
  logic [HEADER_W-1:0]       fifo_head;
  logic [HEADER_W-1:0]       arrived_header;
  logic [HEADER_W-1:0]       next_header;
  logic                      next_force;
  logic [PORT_W-1:0]         next_port;
  logic [SLOT_W-1:0]         next_slot;
  logic [LINE_ADDRESS_W-1:0] next_line;
  logic                      header_waiting;
  logic                      grant_lookup;

  assign arrived_header = {hdr_in_force, hdr_in_port, hdr_in_slot, hdr_in_line};
  assign fifo_push = hdr_in_valid && !(grant_lookup && fifo_empty);
  assign fifo_pop = grant_lookup && !fifo_empty;

  iwa_slice_fifo #(
    .WIDTH(HEADER_W),
    .DEPTH(IN_FIFO_DEPTH)
  ) u_fifo (
    .clk      (clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .push     (fifo_push),
    .push_data(arrived_header),
    .pop      (fifo_pop),
    .empty    (fifo_empty),
    .head     (fifo_head)
  );

  assign next_header = fifo_empty ? arrived_header : fifo_head;
  assign {next_force, next_port, next_slot, next_line} = next_header;
  assign header_waiting = hdr_in_valid || !fifo_empty;

  // notice queue
  logic                      notice_waiting;
  logic                      notice_urgent;
  logic                      head_alloc;
  logic [LINE_ADDRESS_W-1:0] head_line;
  logic                      notice_match;
  logic                      arriving_match;
  logic [LINE_ADDRESS_W-1:0] port_line;
  logic [LINE_ADDRESS_W-1:0] s2_line;
  logic                      write_due;

  iwa_slice_notice_queue #(
    .LINE_ADDRESS_W(LINE_ADDRESS_W),
    .DEPTH         (NOTICE_DEPTH)
  ) u_notices (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (ntc_in_valid),
    .push_alloc  (ntc_in_alloc),
    .push_line   (ntc_in_line),
    .pop         (write_due),
    .waiting     (notice_waiting),
    .urgent      (notice_urgent),
    .head_alloc  (head_alloc),
    .head_line   (head_line),
    .lookup_line (port_line),
    .lookup_match(notice_match),
    .decide_line (s2_line),
    .decide_match(arriving_match)
  );

  // sram port arbitration
  logic                      filter_ready;
  logic [1:0]                lookup_turns;
  logic                      port_open;
  logic                      notice_first;
  logic                      grant_notice;
  logic [SET_W-1:0]          access_set;
  logic                      port_clk;

  assign port_open = filter_ready && !write_due;
  assign notice_first = notice_urgent && lookup_turns == 2'd0;
  assign grant_lookup = port_open && header_waiting && !notice_first;
  assign grant_notice = port_open && notice_waiting && !grant_lookup;
  assign access_set = grant_lookup ? next_line[SET_W-1:0] : head_line[SET_W-1:0];

  // waiting lookups take the two port cycles after every notice write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_turns <= '0;
    end else if (write_due) begin
      lookup_turns <= 2'd2;
    end else if (lookup_turns != 2'd0) begin
      lookup_turns <= lookup_turns - 2'd1;
    end
  end

  // the line read at the last edge fans out to every compare, so it is held between reads
  iwa_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (grant_lookup || grant_notice),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_line <= grant_notice ? head_line : next_line;
  end

  // s1: lookup in the macros, matches precomputed
  logic                      s1_valid;
  logic                      s1_force;
  logic [PORT_W-1:0]         s1_port;
  logic [SLOT_W-1:0]         s1_slot;
  logic                      filter_coherent;
  logic                      conflict_match;
  logic                      tracker_match;
  logic                      repeat_match;
  logic                      s1_coherent;
  logic                      s2_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= grant_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s1_force <= next_force;
    s1_port <= next_port;
    s1_slot <= next_slot;
  end

  iwa_slice_filter #(
    .LINE_ADDRESS_W(LINE_ADDRESS_W)
  ) u_filter (
    .clk            (clk),
    .rst_n          (reset_n),
    .lookup_read    (grant_lookup),
    .notice_read    (grant_notice),
    .set            (access_set),
    .compare_line   (port_line),
    .lookup_pending (s1_valid),
    .notice_alloc   (head_alloc),
    .parity_inject  (inject),
    .init_done      (filter_ready),
    .write_due      (write_due),
    .lookup_coherent(filter_coherent),
    .parity_error   (ev_parity),
    .overflow_event (ev_overflow),
    .notice_error   (ev_notice_error)
  );

  // the lookup ahead allocates only at the next edge, so it is compared here
  assign repeat_match = s2_valid && s2_line == port_line;
  assign s1_coherent = s1_force || !filter_on || filter_coherent || conflict_match || tracker_match
                    || notice_match || repeat_match;

  // s2
  logic                      s2_coherent;
  logic [PORT_W-1:0]         s2_port;
  logic [SLOT_W-1:0]         s2_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_coherent <= s1_coherent;
    s2_port <= s1_port;
    s2_slot <= s1_slot;
    s2_line <= port_line;
  end

  // s3: decision and allocation
  logic                      tracker_full;
  logic [MT_W-1:0]           tracker_free_index;
  logic                      tracker_free_gen;
  logic [ENTRY_W-1:0]        conflict_free_index;
  logic [1:0]                conflict_freed;
  logic [1:0]                tracker_freed;
  logic                      decide_coherent;
  logic                      s3_valid;
  logic                      s3_coherent;
  logic [PORT_W-1:0]         s3_port;
  logic [SLOT_W-1:0]         s3_slot;
  logic [ENTRY_W-1:0]        s3_entry;
  logic                      s3_gen;

  // a notice that arrived at the last edge is not yet in the precomputed match
  assign decide_coherent = s2_coherent || arriving_match || tracker_full;

  iwa_slice_conflict #(
    .ENTRIES       (CT_ENTRIES),
    .LINE_ADDRESS_W(LINE_ADDRESS_W)
  ) u_conflict (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lookup_line     (port_line),
    .lookup_match    (conflict_match),
    .write           (s2_valid),
    .allocate        (s2_valid && decide_coherent),
    .allocate_line   (s2_line),
    .free_index      (conflict_free_index),
    .completion_valid(cpl_in_valid),
    .completion_entry(cpl_in_entry),
    .completion_freed(conflict_freed)
  );

  iwa_slice_tracker #(
    .LINE_ADDRESS_W(LINE_ADDRESS_W)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .lookup_line     (port_line),
    .lookup_match    (tracker_match),
    .write           (s2_valid),
    .allocate        (s2_valid && !decide_coherent),
    .allocate_line   (s2_line),
    .allocate_port   (s2_port),
    .allocate_slot   (s2_slot),
    .full            (tracker_full),
    .free_index      (tracker_free_index),
    .free_gen        (tracker_free_gen),
    .release_valid   (rel_in_valid),
    .release_index   (rel_in_index),
    .release_gen     (rel_in_gen),
    .completion_valid(cpl_in_valid),
    .completion_entry(cpl_in_entry),
    .completion_freed(tracker_freed),
    .notice_valid    (ntc_in_valid),
    .notice_alloc    (ntc_in_alloc),
    .notice_line     (ntc_in_line),
    .revoke_valid    (rev_valid),
    .revoke_port     (rev_port),
    .revoke_slot     (rev_slot),
    .revoke_index    (rev_index),
    .revoke_gen      (rev_gen)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_coherent <= decide_coherent;
    s3_port <= s2_port;
    s3_slot <= s2_slot;
    s3_entry <= decide_coherent ? conflict_free_index : ENTRY_W'(MT_BASE) + ENTRY_W'(tracker_free_index);
    s3_gen <= !decide_coherent && tracker_free_gen;
  end

  // s4: output registers
  logic [1:0]                credits_returned;

  assign credits_returned = 2'(s3_valid && !s3_coherent) + 2'(conflict_freed[0]) + 2'(conflict_freed[1]);

  // two bad completions in one cycle give a single pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      ev_memory <= 1'b0;
      ev_coherent <= 1'b0;
      admit_credit <= '0;
      fifo_credit <= 1'b0;
      ntc_credit <= 1'b0;
      ev_completion_error <= 1'b0;
      init_done <= 1'b0;
    end else begin
      dec_valid <= s3_valid;
      ev_memory <= s3_valid && !s3_coherent;
      ev_coherent <= s3_valid && s3_coherent;
      admit_credit <= credits_returned;
      fifo_credit <= grant_lookup;
      ntc_credit <= write_due;
      ev_completion_error <= |(cpl_in_valid & ~conflict_freed & ~tracker_freed);
      init_done <= filter_ready;
    end
  end

  always_ff @(posedge clk) begin
    dec_port <= s3_port;
    dec_slot <= s3_slot;
    dec_coherent <= s3_coherent;
    dec_entry <= s3_entry;
    dec_gen <= s3_gen;
  end

  assign scan_out = '0;

  // port fairness
  lookup_wait_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(filter_ready, 2) && $past(header_waiting && !grant_lookup, 2) && $past(header_waiting && !grant_lookup) |-> grant_lookup);

endmodule
