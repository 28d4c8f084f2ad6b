module iwa_commit_port
  import iwa_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         beat_valid,
  input  logic                         beat_second,
  input  logic [SLOT_W-1:0]            beat_slot,
  input  logic [BEAT_W-1:0]            beat_data,

  input  logic                         head_valid,
  input  logic [SLOT_W-1:0]            head_slot,
  input  logic [ADDR_W-1:0]            head_addr,
  input  logic [ATTR_W-1:0]            head_attr,

  input  logic [NUM_SLICES-1:0]        decision_valid,
  input  logic [NUM_SLICES*PORT_W-1:0] decision_port,
  input  logic [NUM_SLICES*SLOT_W-1:0] decision_slot,
  input  logic [NUM_SLICES-1:0]        decision_coherent,
  input  logic [NUM_SLICES*ENTRY_W-1:0] decision_entry,
  input  logic [NUM_SLICES-1:0]        decision_gen,

  input  logic [NUM_SLICES-1:0]        revoke_valid,
  input  logic [NUM_SLICES*PORT_W-1:0] revoke_port,
  input  logic [NUM_SLICES*SLOT_W-1:0] revoke_slot,
  input  logic [NUM_SLICES*MT_W-1:0]   revoke_index,
  input  logic [NUM_SLICES-1:0]        revoke_gen,

  input  logic                         start,
  output logic                         head_ready,
  output logic                         head_coherent,

  output logic [ADDR_W-1:0]            line_addr,
  output logic [ATTR_W-1:0]            line_attr,
  output logic [TRK_W-1:0]             line_tracker,
  output logic                         line_gen,
  output logic [BEAT_W-1:0]            read_data,

  output logic                         slot_free
);

  localparam int WORDS_PER_BEAT = BEAT_W / 64;

  logic                  write_valid;
  logic                  write_second;
  logic [SLOT_W-1:0]     write_slot;
  logic [BEAT_W-1:0]     write_data;

  logic                  header_valid;
  logic [SLOT_W-1:0]     header_slot;
  logic [ADDR_W-1:0]     header_addr;
  logic [ATTR_W-1:0]     header_attr;

  logic [NUM_SLICES-1:0] decision_here;
  logic [NUM_SLICES-1:0] revoke_here;

  logic [SLOTS-1:0]      slot_ready;
  logic [SLOTS-1:0]      slot_coherent;
  logic [ADDR_W-1:0]     slot_addr [SLOTS];
  logic [ATTR_W-1:0]     slot_attr [SLOTS];
  logic [TRK_W-1:0]      slot_tracker [SLOTS];
  logic [SLOTS-1:0]      slot_gen;

  logic [SLOTS-1:0]      head_onehot;
  logic [SLOT_W-1:0]     head_index;
  logic [SLOTS-1:0]      line_onehot;
  logic [TRK_W-1:0]      head_tracker_next;
  logic [SLICE_W-1:0]    head_slice;
  logic [MT_W-1:0]       head_mt_index;
  logic                  head_gen;
  logic                  head_coherent_seen;
  logic                  head_revoked;

  logic                  first_issued;
  logic                  second_issued;
  logic [SLOT_W-1:0]     read_slot;
  logic                  read_enable;
  logic [SLOT_W:0]       read_address;

  logic                  line_clk;
  logic [ADDR_W-1:0]     next_addr;
  logic [ATTR_W-1:0]     next_attr;
  logic [TRK_W-1:0]      next_tracker;
  logic                  next_gen;

  // ingress registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      write_valid <= beat_valid;
      header_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_second <= beat_second;
    write_slot <= beat_slot;
    write_data <= beat_data;
    header_slot <= head_slot;
    header_addr <= head_addr;
    header_attr <= head_attr;
  end

  // line buffer, word address {slot, beat}
  for (genvar i = 0; i < WORDS_PER_BEAT; i++) begin : g_buffer
    iwa_regfile_64x64 u_regfile (
      .clk          (clk),
      .write        (write_valid),
      .write_address({write_slot, write_second}),
      .write_data   (write_data[64*i +: 64]),
      .read         (read_enable),
      .read_address (read_address),
      .read_data    (read_data[64*i +: 64])
    );
  end

  // lanes that name this port
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      decision_here[s] = decision_valid[s] & (decision_port[s*PORT_W +: PORT_W] == PORT_W'(PORT));
      revoke_here[s] = revoke_valid[s] & (revoke_port[s*PORT_W +: PORT_W] == PORT_W'(PORT));
    end
  end

  // order queue
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic                  decision_write;
    logic                  coherent;
    logic [TRK_W-1:0]      tracker;
    logic                  gen;
    logic [NUM_SLICES-1:0] revoke_target;
    logic [NUM_SLICES-1:0] hit;

    always_comb begin
      decision_write = 1'b0;
      coherent = 1'b0;
      tracker = '0;
      gen = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        hit[s] = decision_here[s] & (decision_slot[s*SLOT_W +: SLOT_W] == SLOT_W'(k));
        decision_write = decision_write | hit[s];
        coherent = coherent | (hit[s] & decision_coherent[s]);
        tracker = tracker | ({TRK_W{hit[s]}} & {SLICE_W'(s), decision_entry[s*ENTRY_W +: ENTRY_W]});
        gen = gen | (hit[s] & decision_gen[s]);
        revoke_target[s] = revoke_here[s] & (revoke_slot[s*SLOT_W +: SLOT_W] == SLOT_W'(k));
      end
    end

    iwa_commit_entry u_entry (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .header_write     (header_valid & (header_slot == SLOT_W'(k))),
      .header_addr      (header_addr),
      .header_attr      (header_attr),
      .first_write      (write_valid & ~write_second & (write_slot == SLOT_W'(k))),
      .second_write     (write_valid & write_second & (write_slot == SLOT_W'(k))),
      .decision_write   (decision_write),
      .decision_coherent(coherent),
      .decision_tracker (tracker),
      .decision_gen     (gen),
      .revoke_target    (revoke_target),
      .revoke_index     (revoke_index),
      .revoke_gen       (revoke_gen),
      .start            (start & head_onehot[k]),
      .ready            (slot_ready[k]),
      .coherent_now     (slot_coherent[k]),
      .addr             (slot_addr[k]),
      .attr             (slot_attr[k]),
      .tracker          (slot_tracker[k]),
      .gen              (slot_gen[k])
    );
  end

  // head of the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_onehot <= SLOTS'(1);
      head_index <= '0;
    end else if (start) begin
      head_onehot <= {head_onehot[SLOTS-2:0], head_onehot[SLOTS-1]};
      head_index <= head_index + 1'b1;
    end
  end

  // head ready is looked up one cycle late, so it is held low for the cycle after a start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= |(head_onehot & slot_ready) & ~start;
    end
  end

  // head fields for the revoke compare at the start
  always_comb begin
    head_tracker_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      head_tracker_next = head_tracker_next | ({TRK_W{head_onehot[k]}} & slot_tracker[k]);
    end
  end

  always_ff @(posedge clk) begin
    head_slice <= head_tracker_next[TRK_W-1 -: SLICE_W];
    head_mt_index <= head_tracker_next[MT_W-1:0];
    head_gen <= |(head_onehot & slot_gen);
    head_coherent_seen <= |(head_onehot & slot_coherent);
  end

  // these registers lag a pointer move by one cycle, as head ready does
  always_comb begin
    head_revoked = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      head_revoked = head_revoked | (revoke_here[s] & (revoke_slot[s*SLOT_W +: SLOT_W] == head_index) & (head_slice == SLICE_W'(s)) & (revoke_index[s*MT_W +: MT_W] == head_mt_index) & (revoke_gen[s] == head_gen));
    end
  end

  assign head_coherent = head_coherent_seen | head_revoked;

  // two reads a line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_issued <= 1'b0;
      second_issued <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      first_issued <= start;
      second_issued <= first_issued;
      slot_free <= second_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= head_index;
    end
  end

  assign read_enable = first_issued | second_issued;
  assign read_address = {read_slot, second_issued};

  // fields of the line that started last, one behind the head
  assign line_onehot = {head_onehot[0], head_onehot[SLOTS-1:1]};

  always_comb begin
    next_addr = '0;
    next_attr = '0;
    next_tracker = '0;
    next_gen = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      next_addr = next_addr | ({ADDR_W{line_onehot[k]}} & slot_addr[k]);
      next_attr = next_attr | ({ATTR_W{line_onehot[k]}} & slot_attr[k]);
      next_tracker = next_tracker | ({TRK_W{line_onehot[k]}} & slot_tracker[k]);
      next_gen = next_gen | (line_onehot[k] & slot_gen[k]);
    end
  end

  iwa_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (first_issued),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_addr <= next_addr;
    line_attr <= next_attr;
    line_tracker <= next_tracker;
    line_gen <= next_gen;
  end

  // a port starts at most every other cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start && first_issued));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_onehot == (SLOTS'(1) << head_index));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_valid && read_enable && ({write_slot, write_second} == read_address)));

endmodule
