`timescale 1ns/1ps

module iwa_commit_tb;
  import iwa_pkg::*;

  localparam int LAPS_DEFAULT = 64;
  localparam int WORKLOAD_LAPS = 32;
  localparam int SEGMENT_CYCLES = 300;
  localparam int FAIL_LIMIT = 10;
  localparam int EXPECT_DEPTH = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real clk_period_ns = 1.111;
  real clk_high_ns;
  real clk_low_ns;

  // dut pins
  logic                          scan_en = 1'b0;
  logic [COMMIT_CHAINS-1:0]      scan_in = '0;
  wire  [COMMIT_CHAINS-1:0]      scan_out;
  logic [NUM_PORTS-1:0]          beat_valid;
  logic [NUM_PORTS-1:0]          beat_second;
  logic [NUM_PORTS*SLOT_W-1:0]   beat_slot;
  logic [NUM_PORTS*BEAT_W-1:0]   beat_data;
  logic [NUM_PORTS-1:0]          head_valid;
  logic [NUM_PORTS*SLOT_W-1:0]   head_slot;
  logic [NUM_PORTS*ADDR_W-1:0]   head_addr;
  logic [NUM_PORTS*ATTR_W-1:0]   head_attr;
  wire  [NUM_PORTS-1:0]          slot_free;
  logic [NUM_SLICES-1:0]         dec_valid;
  logic [NUM_SLICES*PORT_W-1:0]  dec_port;
  logic [NUM_SLICES*SLOT_W-1:0]  dec_slot;
  logic [NUM_SLICES-1:0]         dec_coherent;
  logic [NUM_SLICES*ENTRY_W-1:0] dec_entry;
  logic [NUM_SLICES-1:0]         dec_gen;
  logic [NUM_SLICES-1:0]         rev_valid;
  logic [NUM_SLICES*PORT_W-1:0]  rev_port;
  logic [NUM_SLICES*SLOT_W-1:0]  rev_slot;
  logic [NUM_SLICES*MT_W-1:0]    rev_index;
  logic [NUM_SLICES-1:0]         rev_gen;
  wire  [NUM_EGRESS-1:0]         rel_valid;
  wire  [NUM_EGRESS*SLICE_W-1:0] rel_slice;
  wire  [NUM_EGRESS*MT_W-1:0]    rel_index;
  wire  [NUM_EGRESS-1:0]         rel_gen;
  wire                           eg0_valid;
  wire  [EG_HDR_W-1:0]           eg0_hdr;
  wire  [LINE_W-1:0]             eg0_data;
  wire                           eg1_valid;
  wire  [EG_HDR_W-1:0]           eg1_hdr;
  wire  [LINE_W-1:0]             eg1_data;
  logic [NUM_EGRESS-1:0]         eg_credit;

  iwa_commit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .beat_valid  (beat_valid),
    .beat_second (beat_second),
    .beat_slot   (beat_slot),
    .beat_data   (beat_data),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .head_addr   (head_addr),
    .head_attr   (head_attr),
    .slot_free   (slot_free),
    .dec_valid   (dec_valid),
    .dec_port    (dec_port),
    .dec_slot    (dec_slot),
    .dec_coherent(dec_coherent),
    .dec_entry   (dec_entry),
    .dec_gen     (dec_gen),
    .rev_valid   (rev_valid),
    .rev_port    (rev_port),
    .rev_slot    (rev_slot),
    .rev_index   (rev_index),
    .rev_gen     (rev_gen),
    .rel_valid   (rel_valid),
    .rel_slice   (rel_slice),
    .rel_index   (rel_index),
    .rel_gen     (rel_gen),
    .eg0_valid   (eg0_valid),
    .eg0_hdr     (eg0_hdr),
    .eg0_data    (eg0_data),
    .eg0_credit  (eg_credit[0]),
    .eg1_valid   (eg1_valid),
    .eg1_hdr     (eg1_hdr),
    .eg1_data    (eg1_data),
    .eg1_credit  (eg_credit[1])
  );

  // headers arrive with their first beats
  // a slot's header and first-beat flags are then set at one edge and cleared by one start, so a fault that sets
  // or keeps only one of them never changes when the line is ready, and no port can show it
  // these assertions fail wherever that pairing breaks, which is the only way such a fault could be seen
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pairing
    assert property (@(posedge clk) disable iff (!rst_n) head_valid[p] == (beat_valid[p] && !beat_second[p]));
    assert property (@(posedge clk) disable iff (!rst_n)
                     head_valid[p] |-> head_slot[p*SLOT_W +: SLOT_W] == beat_slot[p*SLOT_W +: SLOT_W]);
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // bench state
  int unsigned seed = 1;
  string test = "random";
  bit workload = 1'b0;
  longint unsigned junk_state;
  int laps = LAPS_DEFAULT;
  int max_cycles = 200000;
  longint cycle = 0;
  int fail_count = 0;

  // registered inputs, as the dut holds them in the current cycle
  logic [NUM_PORTS-1:0]   r_head_valid;
  logic [SLOT_W-1:0]      r_head_slot [NUM_PORTS];
  logic [ADDR_W-1:0]      r_head_addr [NUM_PORTS];
  logic [ATTR_W-1:0]      r_head_attr [NUM_PORTS];
  logic [NUM_PORTS-1:0]   r_beat_valid;
  logic [NUM_PORTS-1:0]   r_beat_second;
  logic [SLOT_W-1:0]      r_beat_slot [NUM_PORTS];
  logic [BEAT_W-1:0]      r_beat_data [NUM_PORTS];
  logic [NUM_SLICES-1:0]  r_dec_valid;
  logic [PORT_W-1:0]      r_dec_port [NUM_SLICES];
  logic [SLOT_W-1:0]      r_dec_slot [NUM_SLICES];
  logic [NUM_SLICES-1:0]  r_dec_coherent;
  logic [ENTRY_W-1:0]     r_dec_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0]  r_dec_gen;
  logic [NUM_SLICES-1:0]  r_rev_valid;
  logic [PORT_W-1:0]      r_rev_port [NUM_SLICES];
  logic [SLOT_W-1:0]      r_rev_slot [NUM_SLICES];
  logic [MT_W-1:0]        r_rev_index [NUM_SLICES];
  logic [NUM_SLICES-1:0]  r_rev_gen;

  // reference model of the order queues
  bit                     m_header [NUM_PORTS][SLOTS];
  bit                     m_first [NUM_PORTS][SLOTS];
  bit                     m_second [NUM_PORTS][SLOTS];
  bit                     m_decided [NUM_PORTS][SLOTS];
  bit                     m_coherent [NUM_PORTS][SLOTS];
  logic [ADDR_W-1:0]      m_addr [NUM_PORTS][SLOTS];
  logic [ATTR_W-1:0]      m_attr [NUM_PORTS][SLOTS];
  logic [TRK_W-1:0]       m_tracker [NUM_PORTS][SLOTS];
  bit                     m_gen [NUM_PORTS][SLOTS];
  logic [BEAT_W-1:0]      m_word [NUM_PORTS][SLOTS][2];

  int                     m_head [NUM_PORTS];
  bit                     m_head_ready [NUM_PORTS];
  bit                     m_start [NUM_PORTS];
  int                     m_credits [NUM_EGRESS];
  bit                     m_credit_return [NUM_EGRESS];
  bit                     m_turn [NUM_EGRESS];

  // state of the next cycle, worked out one cycle ahead so revokes can aim at a start
  bit                     next_head_ready [NUM_PORTS];
  int                     next_head [NUM_PORTS];
  int                     next_credits [NUM_EGRESS];
  bit                     next_turn [NUM_EGRESS];
  bit                     next_start [NUM_PORTS];

  // expected outputs by cycle
  bit                     x_valid [NUM_EGRESS][EXPECT_DEPTH];
  logic [EG_HDR_W-1:0]    x_hdr [NUM_EGRESS][EXPECT_DEPTH];
  logic [LINE_W-1:0]      x_data [NUM_EGRESS][EXPECT_DEPTH];
  bit                     x_release [NUM_EGRESS][EXPECT_DEPTH];
  logic [SLICE_W-1:0]     x_rel_slice [NUM_EGRESS][EXPECT_DEPTH];
  logic [MT_W-1:0]        x_rel_index [NUM_EGRESS][EXPECT_DEPTH];
  bit                     x_rel_gen [NUM_EGRESS][EXPECT_DEPTH];
  bit                     x_free [NUM_PORTS][EXPECT_DEPTH];

  // line plans
  logic [ADDR_W-1:0]      p_addr [NUM_PORTS][SLOTS];
  logic [ATTR_W-1:0]      p_attr [NUM_PORTS][SLOTS];
  logic [LINE_W-1:0]      p_data [NUM_PORTS][SLOTS];
  bit                     p_coherent [NUM_PORTS][SLOTS];
  int                     p_slice [NUM_PORTS][SLOTS];
  logic [ENTRY_W-1:0]     p_entry [NUM_PORTS][SLOTS];
  bit                     p_gen [NUM_PORTS][SLOTS];
  longint                 p_head_at [NUM_PORTS][SLOTS];
  longint                 p_second_at [NUM_PORTS][SLOTS];
  longint                 p_decide_at [NUM_PORTS][SLOTS];
  bit                     p_waiting [NUM_PORTS][SLOTS];
  longint                 p_decided_at [NUM_PORTS][SLOTS];
  int                     p_revoke [NUM_PORTS][SLOTS];
  longint                 p_revoke_at [NUM_PORTS][SLOTS];
  bit                     p_revoke_sent [NUM_PORTS][SLOTS];
  longint                 p_start_at [NUM_PORTS][SLOTS];

  // plan kinds
  localparam int REV_NONE = 0;
  localparam int REV_EARLY = 1;
  localparam int REV_AT_START = 2;
  localparam int REV_WRONG_GEN = 3;
  localparam int REV_WRONG_INDEX = 4;
  localparam int REV_LATE = 5;

  // ingress generator
  int                     lines_sent [NUM_PORTS];
  int                     tail [NUM_PORTS];
  int                     outstanding [NUM_PORTS];
  bit                     open_line [NUM_PORTS];
  int                     open_slot [NUM_PORTS];

  // segment settings
  int                     inject_pct [NUM_PORTS];
  int                     long_gap_pct;
  int                     credit_mode [NUM_EGRESS];
  int                     owed [NUM_EGRESS];
  bit                     draining;

  // statistics
  int                     lines_out [NUM_PORTS];
  int                     releases;
  int                     revoked_lines;
  int                     revokes_sent;
  int                     revokes_at_start;
  int                     full_cycles [NUM_PORTS];
  int                     first_beats [NUM_PORTS];
  longint                 first_beat_cycle [NUM_PORTS];
  longint                 last_beat_cycle [NUM_PORTS];
  real                    first_beat_ns;
  real                    last_beat_ns;

  function automatic void fail(string msg);
    fail_count++;
    if (fail_count <= FAIL_LIMIT) begin
      $display("BENCH FAIL [cycle %0d] %s", cycle, msg);
    end
  endfunction

  function automatic int pick(int range);
    return int'($urandom % unsigned'(range));
  endfunction

  // junk has a separate generator, so each seed keeps the traffic it had without junk
  function automatic logic [63:0] junk();
    junk_state = junk_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return junk_state ^ (junk_state >> 29);
  endfunction

  function automatic bit ready_of(int p, int k);
    return m_header[p][k] & m_first[p][k] & m_second[p][k] & m_decided[p][k];
  endfunction

  // round robin of one egress pair
  function automatic void arbitrate(bit ready0, bit ready1, int credits, bit turn, output bit start0, output bit start1);
    bit eligible0;
    bit eligible1;
    eligible0 = ready0 && credits != 0;
    eligible1 = ready1 && credits != 0;
    start0 = eligible0 && (!eligible1 || !turn);
    start1 = eligible1 && (!eligible0 || turn);
  endfunction

  // next-cycle state from the current one
  function automatic void look_ahead();
    for (int p = 0; p < NUM_PORTS; p++) begin
      next_head_ready[p] = ready_of(p, m_head[p]) && !m_start[p];
      next_head[p] = (m_head[p] + int'(m_start[p])) % SLOTS;
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      bit started;
      started = m_start[2*e] | m_start[2*e+1];
      next_credits[e] = m_credits[e] + int'(m_credit_return[e] && m_credits[e] != EG_CREDITS) - int'(started);
      next_turn[e] = started ? m_start[2*e] : m_turn[e];
      arbitrate(next_head_ready[2*e], next_head_ready[2*e+1], next_credits[e], next_turn[e], next_start[2*e], next_start[2*e+1]);
    end
  endfunction

  // a revoke in the current cycle that matches the stored decision of slot k
  function automatic bit revoke_matches(int p, int k);
    int s;
    s = int'(m_tracker[p][k][TRK_W-1 -: SLICE_W]);
    return r_rev_valid[s] && r_rev_port[s] == PORT_W'(p) && r_rev_slot[s] == SLOT_W'(k) &&
           r_rev_index[s] == m_tracker[p][k][MT_W-1:0] && r_rev_gen[s] == m_gen[p][k];
  endfunction

  // model of the edge that ends the current cycle
  task automatic model_edge();
    bit ready_head [NUM_PORTS];
    for (int p = 0; p < NUM_PORTS; p++) begin
      ready_head[p] = ready_of(p, m_head[p]);
    end

    // slot state
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        bit header_write;
        bit first_write;
        bit second_write;
        bit decision_write;
        bit revoke_hit;
        bit start_here;
        int lane;
        header_write = r_head_valid[p] && r_head_slot[p] == SLOT_W'(k);
        first_write = r_beat_valid[p] && !r_beat_second[p] && r_beat_slot[p] == SLOT_W'(k);
        second_write = r_beat_valid[p] && r_beat_second[p] && r_beat_slot[p] == SLOT_W'(k);
        decision_write = 1'b0;
        lane = 0;
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (r_dec_valid[s] && r_dec_port[s] == PORT_W'(p) && r_dec_slot[s] == SLOT_W'(k)) begin
            decision_write = 1'b1;
            lane = s;
          end
        end
        revoke_hit = m_decided[p][k] && !m_coherent[p][k] && revoke_matches(p, k);
        start_here = m_start[p] && m_head[p] == k;

        m_header[p][k] = (m_header[p][k] | header_write) & !start_here;
        m_first[p][k] = (m_first[p][k] | first_write) & !start_here;
        m_second[p][k] = (m_second[p][k] | second_write) & !start_here;

        if (header_write) begin
          m_addr[p][k] = r_head_addr[p];
          m_attr[p][k] = r_head_attr[p];
        end

        if (decision_write) begin
          m_tracker[p][k] = {SLICE_W'(lane), r_dec_entry[lane]};
          m_gen[p][k] = r_dec_gen[lane];
          m_coherent[p][k] = r_dec_coherent[lane] |
            (r_rev_valid[lane] && r_rev_port[lane] == r_dec_port[lane] && r_rev_slot[lane] == r_dec_slot[lane] &&
             r_rev_index[lane] == r_dec_entry[lane][MT_W-1:0] && r_rev_gen[lane] == r_dec_gen[lane]);
        end else if (revoke_hit) begin
          m_coherent[p][k] = 1'b1;
        end
        m_decided[p][k] = (m_decided[p][k] | decision_write) & !start_here;
      end

      if (r_beat_valid[p]) begin
        m_word[p][r_beat_slot[p]][r_beat_second[p]] = r_beat_data[p];
      end
    end

    // head, credits and round robin
    for (int p = 0; p < NUM_PORTS; p++) begin
      m_head_ready[p] = next_head_ready[p];
      m_head[p] = next_head[p];
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      m_credits[e] = next_credits[e];
      m_turn[e] = next_turn[e];
      m_credit_return[e] = eg_credit[e];
    end

    // inputs taken at this edge
    for (int p = 0; p < NUM_PORTS; p++) begin
      r_head_valid[p] = head_valid[p];
      r_head_slot[p] = head_slot[p*SLOT_W +: SLOT_W];
      r_head_addr[p] = head_addr[p*ADDR_W +: ADDR_W];
      r_head_attr[p] = head_attr[p*ATTR_W +: ATTR_W];
      r_beat_valid[p] = beat_valid[p];
      r_beat_second[p] = beat_second[p];
      r_beat_slot[p] = beat_slot[p*SLOT_W +: SLOT_W];
      r_beat_data[p] = beat_data[p*BEAT_W +: BEAT_W];
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      r_dec_valid[s] = dec_valid[s];
      r_dec_port[s] = dec_port[s*PORT_W +: PORT_W];
      r_dec_slot[s] = dec_slot[s*SLOT_W +: SLOT_W];
      r_dec_coherent[s] = dec_coherent[s];
      r_dec_entry[s] = dec_entry[s*ENTRY_W +: ENTRY_W];
      r_dec_gen[s] = dec_gen[s];
      r_rev_valid[s] = rev_valid[s];
      r_rev_port[s] = rev_port[s*PORT_W +: PORT_W];
      r_rev_slot[s] = rev_slot[s*SLOT_W +: SLOT_W];
      r_rev_index[s] = rev_index[s*MT_W +: MT_W];
      r_rev_gen[s] = rev_gen[s];
    end

    cycle++;

    // starts of this cycle and what they put on egress four cycles later
    for (int p = 0; p < NUM_PORTS; p++) begin
      m_start[p] = next_start[p];
      if (m_start[p]) begin
        int k;
        int e;
        int slot_at;
        bit coherent;
        k = m_head[p];
        e = p / 2;
        slot_at = int'((cycle + 4) % EXPECT_DEPTH);
        coherent = m_coherent[p][k] | revoke_matches(p, k);
        if (coherent && !m_coherent[p][k]) begin
          revokes_at_start++;
        end
        if (coherent && m_tracker[p][k][ENTRY_W-1:MT_W] == 2'b11) begin
          revoked_lines++;
        end
        x_valid[e][slot_at] = 1'b1;
        x_hdr[e][slot_at] = {m_attr[p][k], PORT_W'(p), m_tracker[p][k], coherent, m_addr[p][k]};
        x_data[e][slot_at] = {m_word[p][k][1], m_word[p][k][0]};
        x_release[e][slot_at] = !coherent;
        x_rel_slice[e][slot_at] = m_tracker[p][k][TRK_W-1 -: SLICE_W];
        x_rel_index[e][slot_at] = m_tracker[p][k][MT_W-1:0];
        x_rel_gen[e][slot_at] = m_gen[p][k];
        x_free[p][int'((cycle + 3) % EXPECT_DEPTH)] = 1'b1;
        p_start_at[p][k] = cycle;
      end
    end

    look_ahead();
  endtask

  // dut outputs against the model
  function automatic void check_outputs();
    int at;
    bit eg_valid [NUM_EGRESS];
    logic [EG_HDR_W-1:0] eg_hdr [NUM_EGRESS];
    logic [LINE_W-1:0] eg_data [NUM_EGRESS];
    at = int'(cycle % EXPECT_DEPTH);
    eg_valid[0] = eg0_valid;
    eg_valid[1] = eg1_valid;
    eg_hdr[0] = eg0_hdr;
    eg_hdr[1] = eg1_hdr;
    eg_data[0] = eg0_data;
    eg_data[1] = eg1_data;

    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (eg_valid[e] !== x_valid[e][at]) begin
        fail($sformatf("egress %0d valid %b, expected %b", e, eg_valid[e], x_valid[e][at]));
      end else if (x_valid[e][at]) begin
        int p;
        p = int'(x_hdr[e][at][EG_PORT_LSB +: PORT_W]);
        lines_out[p]++;
        if (eg_hdr[e] !== x_hdr[e][at]) begin
          fail($sformatf("egress %0d header %h, expected %h (port %0d)", e, eg_hdr[e], x_hdr[e][at], p));
        end
        if (eg_data[e] !== x_data[e][at]) begin
          fail($sformatf("egress %0d data of port %0d, address %h: %h, expected %h", e, p,
                         x_hdr[e][at][ADDR_W-1:0], eg_data[e], x_data[e][at]));
        end
        if (!x_hdr[e][at][EG_COH_BIT]) begin
          releases++;
        end
        owed[e]++;
      end

      if (rel_valid[e] !== x_release[e][at]) begin
        fail($sformatf("egress %0d release valid %b, expected %b", e, rel_valid[e], x_release[e][at]));
      end else if (x_release[e][at]) begin
        if (rel_slice[e*SLICE_W +: SLICE_W] !== x_rel_slice[e][at] || rel_index[e*MT_W +: MT_W] !== x_rel_index[e][at] ||
            rel_gen[e] !== x_rel_gen[e][at]) begin
          fail($sformatf("egress %0d release slice %0d index %0d gen %b, expected %0d %0d %b", e,
                         rel_slice[e*SLICE_W +: SLICE_W], rel_index[e*MT_W +: MT_W], rel_gen[e],
                         x_rel_slice[e][at], x_rel_index[e][at], x_rel_gen[e][at]));
        end
      end
      x_valid[e][at] = 1'b0;
      x_release[e][at] = 1'b0;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (slot_free[p] !== x_free[p][at]) begin
        fail($sformatf("port %0d slot_free %b, expected %b", p, slot_free[p], x_free[p][at]));
      end
      if (x_free[p][at]) begin
        outstanding[p]--;
      end
      x_free[p][at] = 1'b0;
    end
  endfunction

  // a new line: slice lane, path, tracker and revoke kind rotate over the laps
  // of each slot, so every slot sees every combination
  function automatic void plan_line(int p, int k);
    int lap;
    int kind;
    logic [MT_W-1:0] index;
    int gap;
    lap = lines_sent[p] / SLOTS;
    p_slice[p][k] = (lap + k + (workload ? p : 0)) % NUM_SLICES;
    kind = (lap / 4 + k) % 4;
    index = MT_W'((k * 7 + p * 3 + (lap % 16) * 5) % 16) ^ {MT_W{lap[4]}};
    p_gen[p][k] = ((lap / 8 + k + p) % 2) == 1;
    p_addr[p][k] = {$urandom, $urandom} & {ADDR_W{1'b1}};
    p_addr[p][k][SLICE_W-1:0] = SLICE_W'(p_slice[p][k]);
    p_attr[p][k] = ATTR_W'($urandom);
    for (int w = 0; w < LINE_W / 32; w++) begin
      p_data[p][k][32*w +: 32] = $urandom;
    end

    case (kind)
      0: p_revoke[p][k] = REV_EARLY;
      1: p_revoke[p][k] = REV_AT_START;
      2: p_revoke[p][k] = (lap / 16 + k / 4) % 3 == 0 ? REV_WRONG_GEN :
                          (lap / 16 + k / 4) % 3 == 1 ? REV_WRONG_INDEX : REV_LATE;
      default: p_revoke[p][k] = REV_NONE;
    endcase
    p_coherent[p][k] = kind == 3 && (lap / 16 + k) % 2 == 0;

    // workload mix, 40% coherent and a few memory-path lines revoked
    if (workload) begin
      int mix;
      mix = pick(100);
      p_coherent[p][k] = mix < 40;
      p_revoke[p][k] = mix < 40 ? REV_NONE : mix < 44 ? REV_EARLY : mix < 46 ? REV_AT_START : REV_NONE;
    end
    p_entry[p][k] = p_coherent[p][k] ? ENTRY_W'(pick(CT_ENTRIES)) : ENTRY_W'(MT_BASE) + ENTRY_W'(index);

    // second beat, then a decision before, with or after it
    gap = pick(100) < long_gap_pct ? 3 + pick(10) : 1 + pick(2);
    if (workload) begin
      gap = 1;
    end
    p_head_at[p][k] = cycle;
    p_second_at[p][k] = cycle + gap;
    case (pick(3))
      0: p_decide_at[p][k] = gap > 1 ? cycle + 1 + pick(gap - 1) : cycle + 1;
      1: p_decide_at[p][k] = p_second_at[p][k];
      default: p_decide_at[p][k] = p_second_at[p][k] + 1 + pick(6);
    endcase
    p_waiting[p][k] = 1'b1;
    p_revoke_sent[p][k] = 1'b0;
    p_start_at[p][k] = -1;
  endfunction

  function automatic void drive_revoke(int s, int p, int k, bit wrong_gen, logic [MT_W-1:0] flip);
    rev_valid[s] = 1'b1;
    rev_port[s*PORT_W +: PORT_W] = PORT_W'(p);
    rev_slot[s*SLOT_W +: SLOT_W] = SLOT_W'(k);
    rev_index[s*MT_W +: MT_W] = p_entry[p][k][MT_W-1:0] ^ flip;
    rev_gen[s] = p_gen[p][k] ^ wrong_gen;
    p_revoke_sent[p][k] = 1'b1;
    revokes_sent++;
  endfunction

  // inputs for the next edge
  function automatic void drive_inputs();
    bit lane_busy [NUM_SLICES];
    beat_valid = '0;
    beat_second = '0;
    head_valid = '0;
    dec_valid = '0;
    rev_valid = '0;
    eg_credit = '0;

    // junk on idle lanes, which must never reach a slot
    // the workload holds idle fields instead, so its power is that of the traffic alone
    if (!workload) begin
      logic [63:0] bits;
      bits = junk();
      beat_second = bits[0 +: NUM_PORTS];
      beat_slot = bits[8 +: NUM_PORTS*SLOT_W];
      head_slot = bits[32 +: NUM_PORTS*SLOT_W];
      for (int i = 0; i < NUM_PORTS*BEAT_W / 64; i++) begin
        beat_data[64*i +: 64] = junk();
      end
      head_addr = {junk(), junk(), junk()};
      head_attr = {junk(), junk()};
      bits = junk();
      dec_port = bits[0 +: NUM_SLICES*PORT_W];
      dec_slot = bits[8 +: NUM_SLICES*SLOT_W];
      dec_coherent = bits[28 +: NUM_SLICES];
      dec_gen = bits[32 +: NUM_SLICES];
      dec_entry = bits[40 +: NUM_SLICES*ENTRY_W];
      bits = junk();
      rev_port = bits[0 +: NUM_SLICES*PORT_W];
      rev_slot = bits[8 +: NUM_SLICES*SLOT_W];
      rev_index = bits[28 +: NUM_SLICES*MT_W];
      rev_gen = bits[44 +: NUM_SLICES];
    end

    // beats and headers
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (open_line[p]) begin
        int k;
        k = open_slot[p];
        if (cycle >= p_second_at[p][k]) begin
          beat_valid[p] = 1'b1;
          beat_second[p] = 1'b1;
          beat_slot[p*SLOT_W +: SLOT_W] = SLOT_W'(k);
          beat_data[p*BEAT_W +: BEAT_W] = p_data[p][k][BEAT_W +: BEAT_W];
          open_line[p] = 1'b0;
        end
      end else if (!draining && outstanding[p] < SLOTS && pick(100) < inject_pct[p]) begin
        int k;
        k = tail[p];
        plan_line(p, k);
        beat_valid[p] = 1'b1;
        beat_second[p] = 1'b0;
        beat_slot[p*SLOT_W +: SLOT_W] = SLOT_W'(k);
        beat_data[p*BEAT_W +: BEAT_W] = p_data[p][k][0 +: BEAT_W];
        head_valid[p] = 1'b1;
        head_slot[p*SLOT_W +: SLOT_W] = SLOT_W'(k);
        head_addr[p*ADDR_W +: ADDR_W] = p_addr[p][k];
        head_attr[p*ATTR_W +: ATTR_W] = p_attr[p][k];
        open_line[p] = 1'b1;
        open_slot[p] = k;
        if (first_beats[p] == 0) begin
          first_beat_cycle[p] = cycle;
        end
        last_beat_cycle[p] = cycle;
        first_beats[p]++;
        if (p == 0) begin
          if (first_beats[p] == 1) begin
            first_beat_ns = $realtime + clk_low_ns;
          end
          last_beat_ns = $realtime + clk_low_ns;
        end
        tail[p] = (k + 1) % SLOTS;
        outstanding[p]++;
        lines_sent[p]++;
        if (lines_sent[p] == laps * SLOTS) begin
          inject_pct[p] = 0;
        end
      end
      if (outstanding[p] == SLOTS) begin
        full_cycles[p]++;
      end
    end

    // decisions, the oldest waiting line first on each lane
    for (int s = 0; s < NUM_SLICES; s++) begin
      int best_p;
      int best_k;
      best_p = -1;
      best_k = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (p_waiting[p][k] && p_slice[p][k] == s && p_decide_at[p][k] <= cycle && p_head_at[p][k] < cycle &&
              (best_p < 0 || p_head_at[p][k] < p_head_at[best_p][best_k])) begin
            best_p = p;
            best_k = k;
          end
        end
      end
      if (best_p >= 0) begin
        dec_valid[s] = 1'b1;
        dec_port[s*PORT_W +: PORT_W] = PORT_W'(best_p);
        dec_slot[s*SLOT_W +: SLOT_W] = SLOT_W'(best_k);
        dec_coherent[s] = p_coherent[best_p][best_k];
        dec_entry[s*ENTRY_W +: ENTRY_W] = p_entry[best_p][best_k];
        dec_gen[s] = p_gen[best_p][best_k];
        p_waiting[best_p][best_k] = 1'b0;
        p_decided_at[best_p][best_k] = cycle;
        p_revoke_at[best_p][best_k] = cycle + pick(6);
      end
    end

    // revokes aimed at a start in the next cycle come first
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_busy[s] = 1'b0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (next_start[p]) begin
        int k;
        int s;
        k = next_head[p];
        s = p_slice[p][k];
        if (!p_coherent[p][k] && !p_revoke_sent[p][k] && !lane_busy[s]) begin
          if (p_revoke[p][k] == REV_AT_START) begin
            drive_revoke(s, p, k, 1'b0, '0);
            lane_busy[s] = 1'b1;
          end else if (p_revoke[p][k] == REV_WRONG_GEN && pick(2) == 0) begin
            drive_revoke(s, p, k, 1'b1, '0);
            lane_busy[s] = 1'b1;
          end else if (p_revoke[p][k] == REV_WRONG_INDEX && pick(2) == 0) begin
            drive_revoke(s, p, k, 1'b0, MT_W'(1) << pick(MT_W));
            lane_busy[s] = 1'b1;
          end
        end
      end
    end

    // early, missing and late revokes, each on the lane of its own slice
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        int s;
        bit started;
        bit in_time;
        s = p_slice[p][k];
        if (lane_busy[s] || p_coherent[p][k] || p_revoke_sent[p][k] || p_revoke[p][k] == REV_NONE ||
            p_waiting[p][k] || p_head_at[p][k] < 0) begin
          continue;
        end
        started = p_start_at[p][k] >= 0;
        // a revoke stays legal until the slot is freed, three cycles after the start
        in_time = !started || cycle <= p_start_at[p][k] + 2;
        if (!in_time) begin
          continue;
        end
        case (p_revoke[p][k])
          REV_EARLY: begin
            if (cycle >= p_revoke_at[p][k]) begin
              drive_revoke(s, p, k, 1'b0, '0);
              lane_busy[s] = 1'b1;
            end
          end
          REV_WRONG_GEN: begin
            if (cycle >= p_revoke_at[p][k] + 4 || started) begin
              drive_revoke(s, p, k, 1'b1, '0);
              lane_busy[s] = 1'b1;
            end
          end
          REV_WRONG_INDEX: begin
            if (cycle >= p_revoke_at[p][k] + 4 || started) begin
              drive_revoke(s, p, k, 1'b0, MT_W'(1) << pick(MT_W));
              lane_busy[s] = 1'b1;
            end
          end
          REV_LATE: begin
            if (started && cycle >= p_start_at[p][k] + pick(2)) begin
              drive_revoke(s, p, k, 1'b0, '0);
              lane_busy[s] = 1'b1;
            end
          end
          default: ;
        endcase
      end
    end

    // credit returns, never more than the lines received
    for (int e = 0; e < NUM_EGRESS; e++) begin
      int return_pct;
      case (draining ? 0 : credit_mode[e])
        0: return_pct = 100;
        1: return_pct = 50;
        2: return_pct = 8;
        default: return_pct = 0;
      endcase
      if (owed[e] > 0 && pick(100) < return_pct) begin
        eg_credit[e] = 1'b1;
        owed[e]--;
      end
    end
  endfunction

  // traffic settings, changed every segment
  function automatic void new_segment(int segment);
    int rates [4];
    rates = '{100, 100, 45, 12};
    if (workload) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        inject_pct[p] = lines_sent[p] < laps * SLOTS ? 100 : 0;
      end
      long_gap_pct = 0;
      for (int e = 0; e < NUM_EGRESS; e++) begin
        credit_mode[e] = 0;
      end
      return;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      inject_pct[p] = lines_sent[p] < laps * SLOTS ? rates[pick(4)] : 0;
    end
    long_gap_pct = pick(3) * 35;
    for (int e = 0; e < NUM_EGRESS; e++) begin
      // the first segments hold each queue full behind a slow credit return
      if (segment < 2) begin
        credit_mode[e] = 2;
      end else begin
        credit_mode[e] = pick(100) < 40 ? 0 : pick(100) < 50 ? 1 : pick(100) < 75 ? 2 : 3;
      end
    end
    if (segment < 2) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        inject_pct[p] = 100;
      end
    end
  endfunction

  function automatic void reset_model();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < SLOTS; k++) begin
        m_header[p][k] = 1'b0;
        m_first[p][k] = 1'b0;
        m_second[p][k] = 1'b0;
        m_decided[p][k] = 1'b0;
        m_coherent[p][k] = 1'b0;
        m_addr[p][k] = '0;
        m_attr[p][k] = '0;
        m_tracker[p][k] = '0;
        m_gen[p][k] = 1'b0;
        m_word[p][k][0] = '0;
        m_word[p][k][1] = '0;
        p_waiting[p][k] = 1'b0;
        p_head_at[p][k] = -1;
        p_start_at[p][k] = -1;
        p_revoke[p][k] = REV_NONE;
        p_revoke_sent[p][k] = 1'b0;
        p_coherent[p][k] = 1'b0;
        p_slice[p][k] = 0;
      end
      m_head[p] = 0;
      m_head_ready[p] = 1'b0;
      m_start[p] = 1'b0;
      next_head_ready[p] = 1'b0;
      next_head[p] = 0;
      next_start[p] = 1'b0;
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        x_free[p][i] = 1'b0;
      end
      lines_sent[p] = 0;
      lines_out[p] = 0;
      tail[p] = 0;
      outstanding[p] = 0;
      open_line[p] = 1'b0;
      open_slot[p] = 0;
      full_cycles[p] = 0;
      first_beats[p] = 0;
      first_beat_cycle[p] = 0;
      last_beat_cycle[p] = 0;
      r_head_valid[p] = 1'b0;
      r_beat_valid[p] = 1'b0;
      r_beat_second[p] = 1'b0;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      r_dec_valid[s] = 1'b0;
      r_rev_valid[s] = 1'b0;
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      m_credits[e] = EG_CREDITS;
      m_credit_return[e] = 1'b0;
      m_turn[e] = 1'b0;
      next_credits[e] = EG_CREDITS;
      next_turn[e] = 1'b0;
      owed[e] = 0;
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        x_valid[e][i] = 1'b0;
        x_release[e][i] = 1'b0;
      end
    end
    releases = 0;
    revoked_lines = 0;
    revokes_sent = 0;
    revokes_at_start = 0;
    draining = 1'b0;
  endfunction

  function automatic bit all_done();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (lines_sent[p] < laps * SLOTS || outstanding[p] != 0 || open_line[p]) begin
        return 1'b0;
      end
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        if (x_valid[e][i]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int segment;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    workload = test == "workload";
    if (workload) begin
      laps = WORKLOAD_LAPS;
    end
    void'($value$plusargs("laps=%d", laps));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    junk_state = 64'(seed);
    $display("commit bench: test %s, seed %0d, %0d laps of %0d slots per port, clk period %0.3f ns", test, seed, laps, SLOTS, clk_period_ns);

    beat_valid = '0;
    beat_second = '0;
    beat_slot = '0;
    beat_data = '0;
    head_valid = '0;
    head_slot = '0;
    head_addr = '0;
    head_attr = '0;
    dec_valid = '0;
    dec_port = '0;
    dec_slot = '0;
    dec_coherent = '0;
    dec_entry = '0;
    dec_gen = '0;
    rev_valid = '0;
    rev_port = '0;
    rev_slot = '0;
    rev_index = '0;
    rev_gen = '0;
    eg_credit = '0;
    reset_model();

    // synchronous reset
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    segment = 0;
    new_segment(segment);
    forever begin
      @(negedge clk);
      model_edge();
      check_outputs();
      if (fail_count >= FAIL_LIMIT || all_done()) begin
        break;
      end
      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: %0d cycles passed with lines still in flight", max_cycles));
        break;
      end
      if (cycle % SEGMENT_CYCLES == 0) begin
        segment++;
        new_segment(segment);
      end
      draining = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (lines_sent[p] < laps * SLOTS) begin
          draining = 1'b0;
        end
      end
      drive_inputs();
    end

    // idle tail: nothing may leave once the queues are empty
    if (fail_count == 0) begin
      beat_valid = '0;
      head_valid = '0;
      dec_valid = '0;
      rev_valid = '0;
      eg_credit = '0;
      repeat (12) begin
        @(negedge clk);
        model_edge();
        check_outputs();
      end
    end

    $display("lines out per port %0d %0d %0d %0d, releases %0d, revoked %0d (%0d at the start), revokes sent %0d",
             lines_out[0], lines_out[1], lines_out[2], lines_out[3], releases, revoked_lines, revokes_at_start, revokes_sent);
    $display("cycles %0d, full-queue cycles per port %0d %0d %0d %0d", cycle, full_cycles[0], full_cycles[1],
             full_cycles[2], full_cycles[3]);

    // write interval of the full-rate stream
    if (workload) begin
      real worst;
      worst = 0.0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        real interval;
        interval = real'(last_beat_cycle[p] - first_beat_cycle[p]) / real'(first_beats[p] > 1 ? first_beats[p] - 1 : 1);
        if (interval > worst) begin
          worst = interval;
        end
      end
      $display("FIGURE write_interval_cycles %0.3f", worst);
      $display("FIGURE workload_start_ns %0.1f", first_beat_ns);
      $display("FIGURE workload_end_ns %0.1f", last_beat_ns);
      if (worst > 2.0) begin
        fail($sformatf("write interval %0.3f cycles on the slowest port, above 2.0", worst));
      end
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", fail_count);
    end
    $finish;
  end

endmodule
