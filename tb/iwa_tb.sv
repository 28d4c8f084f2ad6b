`timescale 1ns/1ps

module iwa_tb;
  import iwa_pkg::*;
  import iwa_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  real clk_period_ns = 1.111;
  real clk_high_ns;
  real clk_low_ns;
  localparam real APB_HALF_NS = 5.0;
  localparam real APB_PHASE_NS = 3.217;
  localparam real APB_SAMPLE_NS = 2.0;

  // block pins
  logic [NUM_PORTS-1:0] ig_valid;
  wire  [NUM_PORTS-1:0] ig_ready;
  logic [NUM_PORTS-1:0] ig_last;
  logic [HDR_W-1:0] ig_hdr [NUM_PORTS];
  logic [BEAT_W-1:0] ig_data [NUM_PORTS];
  wire  [NUM_EGRESS-1:0] eg_valid;
  wire  [EG_HDR_W-1:0] eg_hdr [NUM_EGRESS];
  wire  [LINE_W-1:0] eg_data [NUM_EGRESS];
  logic [NUM_EGRESS-1:0] eg_credit;
  logic upd_valid;
  wire  upd_ready;
  logic upd_alloc;
  logic [ADDR_W-1:0] upd_addr;
  logic [1:0] cpl_valid;
  logic [2*TRK_W-1:0] cpl_id;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  wire  [TOP_CHAINS-1:0] scan_out;

  iwa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .ig0_valid   (ig_valid[0]),
    .ig0_ready   (ig_ready[0]),
    .ig0_last    (ig_last[0]),
    .ig0_hdr     (ig_hdr[0]),
    .ig0_data    (ig_data[0]),
    .ig1_valid   (ig_valid[1]),
    .ig1_ready   (ig_ready[1]),
    .ig1_last    (ig_last[1]),
    .ig1_hdr     (ig_hdr[1]),
    .ig1_data    (ig_data[1]),
    .ig2_valid   (ig_valid[2]),
    .ig2_ready   (ig_ready[2]),
    .ig2_last    (ig_last[2]),
    .ig2_hdr     (ig_hdr[2]),
    .ig2_data    (ig_data[2]),
    .ig3_valid   (ig_valid[3]),
    .ig3_ready   (ig_ready[3]),
    .ig3_last    (ig_last[3]),
    .ig3_hdr     (ig_hdr[3]),
    .ig3_data    (ig_data[3]),
    .eg0_valid   (eg_valid[0]),
    .eg0_hdr     (eg_hdr[0]),
    .eg0_data    (eg_data[0]),
    .eg0_credit  (eg_credit[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_hdr     (eg_hdr[1]),
    .eg1_data    (eg_data[1]),
    .eg1_credit  (eg_credit[1]),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_alloc   (upd_alloc),
    .upd_addr    (upd_addr),
    .cpl_valid   (cpl_valid),
    .cpl_id      (cpl_id),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  longint max_cycles = 60000;
  longint cycle = 0;
  longint now_edge = 0;
  int fail_count = 0;
  bit checks_on = 1'b0;
  bit apb_checks_on = 1'b0;
  bit stall_ok = 1'b0;
  bit junk_idle = 1'b1;
  bit trace_rule = 1'b0;
  bit x_all = 1'b0;
  longint last_progress = 0;
  longint upd_low_cycles = 0;

  // core reset state
  bit core_reset_req = 1'b1;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = 0;
  int epoch = 0;
  int judge_from = 0;

  // stimulus, with its own random source so that both simulators draw the same values
  stimulus stim;

  // ingress drivers
  localparam int IG_IDLE = 0;
  localparam int IG_BEFORE = 1;
  localparam int IG_FIRST = 2;
  localparam int IG_BETWEEN = 3;
  localparam int IG_SECOND = 4;

  ingress_item_t ig_cur [NUM_PORTS];
  int ig_state [NUM_PORTS];
  int ig_wait [NUM_PORTS];
  int ig_rec [NUM_PORTS];
  bit ig_orphan [NUM_PORTS];

  // scoreboard
  write_rec_t writes [$];
  int port_fifo [NUM_PORTS][$];
  int line_index [longint][$];
  longint accept_times [NUM_PORTS][$];
  int lines_in [NUM_PORTS];
  int id_holder [256];
  longint id_free_edge [256];
  int held_count [NUM_SLICES];
  int held_max [NUM_SLICES];
  longint latency_max [NUM_SLICES];

  // egress receivers
  int eg_credits [NUM_EGRESS];
  longint credit_due [NUM_EGRESS][$];
  bit credit_hold [NUM_EGRESS];
  int credit_extra [NUM_EGRESS];
  int credit_lat_min = 1;
  int credit_lat_max = 8;
  int eg_lines [NUM_EGRESS];
  longint first_credit_edge [NUM_EGRESS];
  int eg_taken [NUM_EGRESS] = '{default: -1};
  logic [EG_HDR_W-1:0] eg_taken_hdr [NUM_EGRESS];
  logic [LINE_W-1:0] eg_taken_data [NUM_EGRESS];

  // home agent completions
  completion_t cpl_pending [$];
  bit [NUM_SLICES-1:0] cpl_hold = '0;
  int cpl_release [NUM_SLICES];
  int cpl_lat_min = 1;
  int cpl_lat_max = 32;
  int cpl_both_lanes = 0;
  bit hold_line [longint];
  bit held_rec [int];

  // home agent notices
  localparam int NT_IDLE = 0;
  localparam int NT_WAIT = 1;
  localparam int NT_SHOW = 2;

  notice_item_t nt_cur;
  int nt_state = NT_IDLE;
  int nt_wait = 0;
  notice_log_t notice_log [$];
  longint alloc_times [longint][$];
  longint set_evict_times [int][$];
  longint slice_notice_times [NUM_SLICES][$];

  // filter copy
  logic [TAG_W-1:0] fm_tag [NUM_SLICES][SETS][WAYS];
  bit fm_valid [NUM_SLICES][SETS][WAYS];
  bit fm_bad [NUM_SLICES][SETS][WAYS];
  int fm_ovf [NUM_SLICES][SETS];
  filter_snap_t snaps [int][$];

  // registers
  logic [31:0] control_value = '0;
  logic [31:0] scratch_value = '0;
  control_window_t enable_win [NUM_SLICES][$];
  control_window_t inject_win [NUM_SLICES][$];

  // expected counters since the last core reset
  longint exp_mem = 0;
  longint exp_coh = 0;
  longint exp_overflow = 0;
  longint exp_notice_err = 0;
  longint exp_ingress_err = 0;
  longint exp_cpl_err = 0;
  longint parity_low = 0;
  longint parity_high = 0;

  // run totals
  int total_accepted = 0;
  int total_lines = 0;
  int total_revoked = 0;
  int verdicts [3];

  // failures and the end of a run
  function automatic void info(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  function automatic void end_run();
    $display("summary: %0d writes accepted, %0d lines left, %0d revoked", total_accepted, total_lines, total_revoked);
    $display("summary: rule gave coherent %0d, memory %0d, either %0d", verdicts[CLASS_COHERENT], verdicts[CLASS_MEMORY], verdicts[CLASS_EITHER]);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed in test %s", fail_count, test_name);
      $error("%0d checks failed", fail_count);
    end
    $finish;
  endfunction

  function automatic void fail(string msg);
    fail_count++;
    $display("BENCH FAIL [%0d] %s", now_edge, msg);
    if (fail_count >= FAIL_LIMIT) end_run();
  endfunction

  // reset windows
  function automatic bit reset_acted();
    return !rst_n && now_edge >= reset_fall_edge + RESET_ACT;
  endfunction

  function automatic bit in_init();
    return rst_n && now_edge < reset_rise_edge + INIT_CYCLES;
  endfunction

  // filter model
  function automatic filter_snap_t snap_of(int slice, int set, longint t);
    filter_snap_t s;
    s.t = t;
    s.ovf = fm_ovf[slice][set];
    for (int w = 0; w < WAYS; w++) begin
      s.tags[w*TAG_W +: TAG_W] = fm_tag[slice][set][w];
      s.valid[w] = fm_valid[slice][set][w];
      s.bad[w] = fm_bad[slice][set][w];
    end
    return s;
  endfunction

  function automatic void filter_clear();
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int x = 0; x < SETS; x++) begin
        fm_ovf[s][x] = 0;
        for (int w = 0; w < WAYS; w++) begin
          fm_tag[s][x][w] = '0;
          fm_valid[s][x][w] = 1'b0;
          fm_bad[s][x][w] = 1'b0;
        end
      end
    end
    snaps.delete();
  endfunction

  function automatic bit inject_at(int slice, longint t);
    bit value = 1'b0;
    for (int k = 0; k < inject_win[slice].size(); k++) begin
      if (t >= inject_win[slice][k].t_from - INJECT_GUARD && t <= inject_win[slice][k].t_to)
        fail($sformatf("bench: a notice to slice %0d was taken while parity_inject was changing", slice));
      if (inject_win[slice][k].t_to < t) value = inject_win[slice][k].new_value;
    end
    return value;
  endfunction

  function automatic void filter_apply(bit alloc, logic [39:0] addr, longint t);
    int s = slice_of(addr);
    int x = set_of(addr);
    logic [TAG_W-1:0] tag = tag_of(addr);
    bit inject = inject_at(s, t);
    int match = -1;
    int free = -1;
    bit had_bad = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (fm_bad[s][x][w]) had_bad = 1'b1;
      if (match < 0 && fm_valid[s][x][w] && !fm_bad[s][x][w] && fm_tag[s][x][w] == tag) match = w;
      if (free < 0 && !fm_valid[s][x][w] && !fm_bad[s][x][w]) free = w;
    end
    if (had_bad) parity_high++;
    if (alloc) begin
      if (match >= 0) begin
        exp_notice_err++;
      end else if (free >= 0) begin
        fm_tag[s][x][free] = tag;
        fm_valid[s][x][free] = 1'b1;
        fm_bad[s][x][free] = inject;
      end else begin
        exp_overflow++;
        if (fm_ovf[s][x] < OVF_MAX) fm_ovf[s][x]++;
      end
    end else begin
      if (match >= 0) begin
        fm_tag[s][x][match] = '0;
        fm_valid[s][x][match] = 1'b0;
        fm_bad[s][x][match] = inject;
      end else if (fm_ovf[s][x] == 0) begin
        exp_notice_err++;
      end else if (fm_ovf[s][x] < OVF_MAX) begin
        fm_ovf[s][x]--;
      end
    end
    snaps[s*SETS + x].push_back(snap_of(s, x, t));
  endfunction

  function automatic bit snap_coherent(filter_snap_t s, logic [TAG_W-1:0] tag);
    if (s.ovf != 0 || s.bad != '0) return 1'b1;
    for (int w = 0; w < WAYS; w++) begin
      if (s.valid[w] && !s.bad[w] && s.tags[w*TAG_W +: TAG_W] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  // filter states a decision can see
  function automatic void filter_range(logic [39:0] addr, longint lo, longint hi,
                                       output bit can_coh, output bit can_mem,
                                       output bit bad_all, output bit bad_any);
    int key = slice_of(addr) * SETS + set_of(addr);
    logic [TAG_W-1:0] tag = tag_of(addr);
    filter_snap_t base;
    int first = -1;
    bit c;
    base.t = -1;
    base.tags = '0;
    base.valid = '0;
    base.bad = '0;
    base.ovf = 0;
    can_coh = 1'b0;
    can_mem = 1'b0;
    bad_all = 1'b1;
    bad_any = 1'b0;
    if (snaps.exists(key)) begin
      for (int k = 0; k < snaps[key].size(); k++) begin
        if (snaps[key][k].t <= lo - VIS_DECISION) first = k;
      end
      if (first >= 0) base = snaps[key][first];
    end
    c = snap_coherent(base, tag);
    if (c) can_coh = 1'b1; else can_mem = 1'b1;
    if (base.bad != '0) bad_any = 1'b1; else bad_all = 1'b0;

    // An eviction takes effect once written into the filter copy, and a notice waits while
    // lookups hold the SRAM port, so the state before an eviction stays possible until then.
    for (int k = first; k >= 0; k--) begin
      filter_snap_t prior;
      longint written;
      if (!evicted_at(key, snaps[key][k].t)) continue;
      written = eviction_written_by(key / SETS, snaps[key][k].t);
      if (written >= 0 && lo > written) break;
      prior.t = -1;
      prior.tags = '0;
      prior.valid = '0;
      prior.bad = '0;
      prior.ovf = 0;
      if (k > 0) prior = snaps[key][k - 1];
      c = snap_coherent(prior, tag);
      if (c) can_coh = 1'b1; else can_mem = 1'b1;
    end

    if (snaps.exists(key)) begin
      for (int k = first + 1; k < snaps[key].size(); k++) begin
        if (snaps[key][k].t > hi - 1) break;
        c = snap_coherent(snaps[key][k], tag);
        if (c) can_coh = 1'b1; else can_mem = 1'b1;
        if (snaps[key][k].bad != '0) bad_any = 1'b1; else bad_all = 1'b0;
      end
    end
  endfunction

  function automatic void enable_range(int slice, longint lo, longint hi, output bit can_on, output bit can_off);
    bit value = 1'b0;
    can_on = 1'b0;
    can_off = 1'b0;
    for (int k = 0; k < enable_win[slice].size(); k++) begin
      if (enable_win[slice][k].t_to < lo - 1) value = enable_win[slice][k].new_value;
    end
    if (value) can_on = 1'b1; else can_off = 1'b1;
    for (int k = 0; k < enable_win[slice].size(); k++) begin
      if (enable_win[slice][k].t_from <= hi && enable_win[slice][k].t_to >= lo - 1) begin
        can_on = 1'b1;
        can_off = 1'b1;
      end
    end
  endfunction

  // decision window
  function automatic bit notice_near(int slice, longint t0);
    for (int k = 0; k < slice_notice_times[slice].size(); k++) begin
      if (slice_notice_times[slice][k] >= t0 - 2 * VIS_EGRESS && slice_notice_times[slice][k] <= t0 + DECISION_BOUND + 4)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int contenders(int i);
    int count = 0;
    int s = slice_of(writes[i].addr);
    longint t0 = writes[i].t_first;
    for (int j = i - 1; j >= judge_from && writes[j].t_first >= t0 - DECISION_BOUND; j--) begin
      if (writes[j].port != writes[i].port && slice_of(writes[j].addr) == s) count++;
    end
    for (int j = i + 1; j < writes.size() && writes[j].t_first == t0; j++) begin
      if (slice_of(writes[j].addr) == s) count++;
    end
    return count;
  endfunction

  function automatic void decision_window(int i, output longint lo, output longint hi);
    longint t0 = writes[i].t_first;
    lo = t0 + 1;
    hi = (writes[i].t_egress >= 0) ? writes[i].t_egress - 1 : writes[i].t_release;
    if (writes[i].bounded && !notice_near(slice_of(writes[i].addr), t0))
      hi = min2(hi, t0 + DECISION_BOUND + contenders(i));
    if (hi < lo) hi = lo;
  endfunction

  // first write accepted at or after t
  function automatic int first_at(longint t);
    int lo = judge_from;
    int hi = writes.size();
    while (lo < hi) begin
      int mid = (lo + hi) / 2;
      if (writes[mid].t_first < t) lo = mid + 1; else hi = mid;
    end
    return lo;
  endfunction

  // The edge by which an eviction accepted at a is written if no lookup of its slice can be
  // waiting, with two port cycles for each notice ahead of it. It is -1 otherwise.
  longint epoch_max_hold = 0;

  function automatic longint eviction_written_by(int slice, longint a);
    longint t = a + 2 * VIS_DECISION;
    for (int k = 0; k < slice_notice_times[slice].size(); k++) begin
      if (slice_notice_times[slice][k] >= a - 4 * VIS_EGRESS && slice_notice_times[slice][k] < a) t += 2;
    end
    for (int j = first_at(a - epoch_max_hold - 1); j < writes.size() && writes[j].t_first < t; j++) begin
      if (slice_of(writes[j].addr) == slice && (writes[j].t_egress < 0 || writes[j].t_egress > a)) return -1;
    end
    return t;
  endfunction

  function automatic bit evicted_at(int key, longint when);
    if (!set_evict_times.exists(key)) return 1'b0;
    for (int k = 0; k < set_evict_times[key].size(); k++) begin
      if (set_evict_times[key][k] == when) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit evicted_between(int key, longint a, longint e);
    if (!set_evict_times.exists(key)) return 1'b0;
    for (int k = 0; k < set_evict_times[key].size(); k++) begin
      if (set_evict_times[key][k] > a && set_evict_times[key][k] < e) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string describe(int i);
    return $sformatf("line %h of port %0d (accepted %0d, left %0d, id %h)", writes[i].addr, writes[i].port,
                     writes[i].t_first, writes[i].t_egress, writes[i].trk);
  endfunction

  // decision rule
  function automatic void judge(int i, longint max_hold);
    longint lo;
    longint hi;
    int must = 0;
    int may = 0;
    string why = "";
    string open_by = "";
    bit can_on;
    bit can_off;
    bit can_coh;
    bit can_mem;
    bit bad_all;
    bit bad_any;
    int s = slice_of(writes[i].addr);
    int entry = int'(writes[i].trk[5:0]);
    int observed = (entry < CONFLICT_ENTRIES) ? CLASS_COHERENT : CLASS_MEMORY;
    int verdict;
    int certain = 0;
    int possible = 0;
    longint key = longint'(writes[i].addr);

    decision_window(i, lo, hi);

    if (writes[i].force_coh) begin
      must++;
      why = "force_coherent is set";
    end

    enable_range(s, lo, hi, can_on, can_off);
    if (!can_on) begin
      must++;
      why = "filtering is disabled";
    end else if (can_off) begin
      may++;
      open_by = {open_by, " enable"};
    end

    filter_range(writes[i].addr, lo, hi, can_coh, can_mem, bad_all, bad_any);
    if (can_coh && !can_mem) begin
      must++;
      why = "the filter copy holds the line or its set is overflowed or has bad parity";
    end else if (can_coh) begin
      may++;
      open_by = {open_by, " notice"};
    end
    if (bad_all) parity_low++;
    if (bad_any) parity_high++;

    // same line in flight
    for (int k = 0; k < line_index[key].size(); k++) begin
      int j = line_index[key][k];
      longint lo_j;
      longint hi_j;
      bit same_port;
      bit earlier_certain;
      bit earlier_possible;
      longint rel_j;
      if (j == i || writes[j].epoch != writes[i].epoch) continue;
      same_port = writes[j].port == writes[i].port;
      if (same_port && j > i) continue;
      decision_window(j, lo_j, hi_j);
      earlier_certain = same_port || hi_j < lo;
      earlier_possible = earlier_certain || lo_j < hi;
      if (!earlier_possible) continue;
      rel_j = writes[j].t_release;
      if (writes[j].dropped) begin
        may++;
        open_by = {open_by, " dropped"};
      end else if (earlier_certain && rel_j > hi) begin
        must++;
        why = $sformatf("an earlier write to the line (accepted %0d) is in flight until %0d", writes[j].t_first, rel_j);
      end else if (rel_j + (writes[j].coherent ? 0 : RELEASE_SLACK) >= lo) begin
        may++;
        open_by = {open_by, " same-line"};
      end
      if (j < i && !writes[j].dropped && writes[j].trk[5:0] >= TRACKER_BASE && entry >= TRACKER_BASE && !same_port) begin
        if (hi < rel_j && hi_j < writes[i].t_release)
          fail($sformatf("%s and %s both took the memory path while the other was in flight", describe(j), describe(i)));
      end
    end

    // memory-path tracker full
    for (int j = first_at(lo - max_hold - 1); j < writes.size() && writes[j].t_first <= hi; j++) begin
      longint lo_j;
      longint hi_j;
      bit same_port;
      bit earlier_certain;
      bit earlier_possible;
      if (j == i || writes[j].epoch != writes[i].epoch || slice_of(writes[j].addr) != s) continue;
      if (!writes[j].dropped && writes[j].trk[5:0] < TRACKER_BASE) continue;
      same_port = writes[j].port == writes[i].port;
      if (same_port && j > i) continue;
      decision_window(j, lo_j, hi_j);
      earlier_certain = same_port || hi_j < lo;
      earlier_possible = earlier_certain || lo_j < hi;
      if (!writes[j].dropped && earlier_certain && writes[j].t_release > hi) certain++;
      if (earlier_possible && writes[j].t_release + RELEASE_SLACK >= lo) possible++;
    end
    if (certain >= TRACKER_ENTRIES) begin
      must++;
      why = "the memory-path tracker is full";
    end else if (possible >= TRACKER_ENTRIES) begin
      may++;
      open_by = {open_by, " tracker"};
    end

    verdict = (must > 0) ? CLASS_COHERENT : (may > 0) ? CLASS_EITHER : CLASS_MEMORY;
    writes[i].verdict = verdict;
    verdicts[verdict]++;
    if (trace_rule)
      $display("rule: %s window %0d to %0d: %s%s", describe(i), lo, hi,
               (verdict == CLASS_COHERENT) ? {"coherent, ", why} : (verdict == CLASS_MEMORY) ? "memory" : "either,", open_by);
    if (verdict == CLASS_COHERENT && observed == CLASS_MEMORY)
      fail($sformatf("%s was decided memory although %s (decision window %0d to %0d)", describe(i), why, lo, hi));
    if (verdict == CLASS_MEMORY && observed == CLASS_COHERENT)
      fail($sformatf("%s was decided coherent although no condition of the rule can hold (decision window %0d to %0d)", describe(i), lo, hi));

    // memory lines after an allocation
    if (observed == CLASS_MEMORY && !writes[i].coherent && alloc_times.exists(key)) begin
      for (int k = 0; k < alloc_times[key].size(); k++) begin
        longint a = alloc_times[key][k];
        if (a + VIS_EGRESS <= writes[i].t_egress && !evicted_between(s * SETS + set_of(writes[i].addr), a, writes[i].t_egress))
          fail($sformatf("%s left on the memory path %0d cycles after an allocation of its line", describe(i), writes[i].t_egress - a));
      end
    end
    if (observed == CLASS_MEMORY && writes[i].coherent) begin
      bit found = 1'b0;
      if (alloc_times.exists(key)) begin
        for (int k = 0; k < alloc_times[key].size(); k++) begin
          if (alloc_times[key][k] >= writes[i].t_first - VIS_DECISION && alloc_times[key][k] < writes[i].t_egress) found = 1'b1;
        end
      end
      if (!found) fail($sformatf("%s was revoked with no allocation of its line", describe(i)));
    end
  endfunction

  function automatic void judge_epoch();
    longint max_hold = 0;
    for (int i = judge_from; i < writes.size(); i++) begin
      if (writes[i].t_release >= 0) max_hold = max2(max_hold, writes[i].t_release - writes[i].t_first);
    end
    epoch_max_hold = max_hold;
    for (int i = judge_from; i < writes.size(); i++) begin
      if (!writes[i].judged && writes[i].t_egress >= 0) begin
        judge(i, max_hold);
        writes[i].judged = 1'b1;
      end
    end
  endfunction

  // core reset pin
  function automatic void reset_fall();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < port_fifo[p].size(); k++) begin
        writes[port_fifo[p][k]].dropped = 1'b1;
        writes[port_fifo[p][k]].t_release = now_edge;
      end
    end
    for (int i = judge_from; i < writes.size(); i++) begin
      if (writes[i].t_release < 0) writes[i].t_release = now_edge;
    end
    judge_epoch();

    epoch++;
    judge_from = writes.size();
    line_index.delete();
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_fifo[p].delete();
      lines_in[p] = 0;
      if (ig_rec[p] >= 0) begin
        ig_rec[p] = -1;
        ig_orphan[p] = 1'b1;
      end
    end
    cpl_pending.delete();
    held_rec.delete();
    hold_line.delete();
    for (int k = 0; k < 256; k++) begin
      id_holder[k] = -1;
      id_free_edge[k] = -1000;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      held_count[s] = 0;
      slice_notice_times[s].delete();
      enable_win[s].delete();
      inject_win[s].delete();
    end
    for (int e = 0; e < NUM_EGRESS; e++) begin
      eg_credits[e] = EGRESS_CREDITS;
      credit_due[e].delete();
      credit_extra[e] = 0;
    end
    filter_clear();
    alloc_times.delete();
    set_evict_times.delete();
    control_value = '0;
    exp_mem = 0;
    exp_coh = 0;
    exp_overflow = 0;
    exp_notice_err = 0;
    exp_ingress_err = 0;
    exp_cpl_err = 0;
    parity_low = 0;
    parity_high = 0;
    reset_fall_edge = now_edge;
  endfunction

  function automatic void reset_pin();
    if (core_reset_req && rst_n) begin
      rst_n = 1'b0;
      reset_fall();
    end else if (!core_reset_req && !rst_n) begin
      rst_n = 1'b1;
      reset_rise_edge = now_edge;
    end
  endfunction

  // output checks
  function automatic void check_outputs();
    if (!checks_on && reset_acted()) checks_on = 1'b1;
    if (!checks_on) return;
    if ($isunknown(ig_ready) || $isunknown(upd_ready) || $isunknown(eg_valid) || $isunknown(scan_out))
      fail($sformatf("unknown value on a ready, valid or scan output (ig_ready %b, upd_ready %b, eg_valid %b)", ig_ready, upd_ready, eg_valid));
    if (x_all && ($isunknown(eg_hdr[0]) || $isunknown(eg_hdr[1]) || $isunknown(eg_data[0]) || $isunknown(eg_data[1]) || $isunknown(apb_prdata)))
      fail("unknown value on an egress header or data bus or on prdata");
    if (reset_acted() || in_init()) begin
      if (ig_ready !== '0) fail($sformatf("ingress ready %b during reset or initialization", ig_ready));
      if (upd_ready !== 1'b0) fail("upd_ready high during reset or initialization");
      if (eg_valid !== '0) fail("egress valid during reset or initialization");
    end
  endfunction

  // ready outputs as sampled from the second edge after rst_n falls
  bit rst_n_released = 1'b0;
  int fall_edges = -1;
  logic [NUM_PORTS-1:0] edge1_first_beats = '0;
  logic edge1_notice = 1'b0;

  always @(posedge rst_n) rst_n_released = 1'b1;

  always @(negedge rst_n) begin
    if (rst_n_released) fall_edges = 0;
  end

  always @(posedge clk) begin
    if (fall_edges >= 0) fall_edges++;
    if (fall_edges == 1) begin
      edge1_first_beats = ig_valid & ig_ready & ~ig_last;
      edge1_notice = upd_valid & upd_ready;
    end
    if (fall_edges >= 2 && (!rst_n || in_init())) begin
      if (ig_ready !== '0) fail($sformatf("ingress ready %b at edge %0d after rst_n fell", ig_ready, fall_edges));
      if (upd_ready !== 1'b0) fail($sformatf("upd_ready %b at edge %0d after rst_n fell", upd_ready, fall_edges));
    end
  end

  // egress receivers and scoreboard
  function automatic void egress_monitor(int e);
    logic [EG_HDR_W-1:0] h;
    logic [39:0] addr;
    bit coh;
    logic [7:0] trk;
    int src;
    int entry;
    int i;
    eg_taken[e] = -1;
    if (eg_valid[e] !== 1'b1 || !checks_on || !rst_n) return;
    h = eg_hdr[e];
    if ($isunknown(h) || $isunknown(eg_data[e])) fail($sformatf("egress %0d header or data unknown while valid", e));
    last_progress = now_edge;
    eg_lines[e]++;
    total_lines++;
    if (eg_credits[e] <= 0) fail($sformatf("egress %0d sent a line without a credit", e));
    else eg_credits[e]--;
    credit_due[e].push_back(now_edge + stim.rand_range(credit_lat_min, credit_lat_max));

    addr = h[39:0];
    coh = h[40];
    trk = h[48:41];
    src = int'(h[50:49]);
    entry = int'(trk[5:0]);
    if (src / 2 != e) begin
      fail($sformatf("egress %0d carried line %h of port %0d", e, addr, src));
      return;
    end
    if (port_fifo[src].size() == 0) begin
      fail($sformatf("egress %0d sent line %h of port %0d, which has no accepted write waiting", e, addr, src));
      return;
    end
    i = port_fifo[src].pop_front();
    lines_in[src]--;
    eg_taken[e] = i;
    eg_taken_hdr[e] = h;
    eg_taken_data[e] = eg_data[e];
    writes[i].t_egress = now_edge;
    writes[i].coherent = coh;
    writes[i].trk = trk;
    if (!writes[i].complete) fail($sformatf("%s left before its second beat was accepted", describe(i)));
    if (addr !== writes[i].addr)
      fail($sformatf("egress %0d: port %0d sent line %h where %s was next in port order", e, src, addr, describe(i)));
    if (h[73:51] !== writes[i].attr) fail($sformatf("%s: attributes %h, expected %h", describe(i), h[73:51], writes[i].attr));
    if (eg_data[e] !== writes[i].data) fail($sformatf("%s: data differs from the accepted beats", describe(i)));
    if (int'(trk[7:6]) != slice_of(addr)) fail($sformatf("%s: tracker id names slice %0d", describe(i), trk[7:6]));
    if (!coh && entry < TRACKER_BASE) fail($sformatf("%s: memory-path line with entry %0d", describe(i), entry));
    if (coh && entry >= CONFLICT_ENTRIES && entry < TRACKER_BASE) fail($sformatf("%s: coherent line with entry %0d", describe(i), entry));
    if (id_holder[trk] >= 0)
      fail($sformatf("%s: tracker id still held by %s", describe(i), describe(id_holder[trk])));
    else if (now_edge < id_free_edge[trk] + 2)
      fail($sformatf("%s: tracker id reused one cycle after it was freed", describe(i)));
    latency_max[slice_of(addr)] = max2(latency_max[slice_of(addr)], now_edge - writes[i].t_first);
    if (entry < CONFLICT_ENTRIES) exp_coh++; else exp_mem++;
    if (coh && entry >= TRACKER_BASE) total_revoked++;
    if (coh) begin
      completion_t c;
      id_holder[trk] = i;
      held_count[slice_of(addr)]++;
      if (held_count[slice_of(addr)] > held_max[slice_of(addr)]) held_max[slice_of(addr)] = held_count[slice_of(addr)];
      c.due = now_edge + stim.rand_range(cpl_lat_min, cpl_lat_max);
      c.trk = trk;
      c.rec = i;
      cpl_pending.push_back(c);
      if (hold_line.exists(longint'(addr))) begin
        held_rec[i] = 1'b1;
        hold_line.delete(longint'(addr));
      end
    end else begin
      writes[i].t_release = now_edge;
      id_free_edge[trk] = now_edge;
    end
  endfunction

  function automatic void credit_driver(int e);
    bit give = 1'b0;
    if (rst_n) begin
      if (credit_extra[e] > 0) begin
        give = 1'b1;
        credit_extra[e]--;
      end else if (!credit_hold[e]) begin
        int pick = -1;
        for (int k = 0; k < credit_due[e].size(); k++) begin
          if (credit_due[e][k] <= now_edge && (pick < 0 || credit_due[e][k] < credit_due[e][pick])) pick = k;
        end
        if (pick >= 0) begin
          credit_due[e].delete(pick);
          give = 1'b1;
        end
      end
    end
    eg_credit[e] = give;
    if (give && first_credit_edge[e] < 0) first_credit_edge[e] = now_edge;
    if (give && eg_credits[e] < EGRESS_CREDITS) eg_credits[e]++;
  endfunction

  function automatic void completion_driver();
    logic [1:0] valid = '0;
    logic [2*TRK_W-1:0] ids;
    int lane = stim.rand_range(0, 1);
    int used = 0;
    int k = 0;
    ids = junk_idle ? 16'(stim.rand32()) : '0;
    while (rst_n && k < cpl_pending.size() && used < 2) begin
      completion_t c = cpl_pending[k];
      int s = int'(c.trk[7:6]);
      bit go = c.due <= now_edge && (!cpl_hold[s] || cpl_release[s] > 0) && !(c.rec >= 0 && held_rec.exists(c.rec));
      if (go) begin
        if (cpl_hold[s]) cpl_release[s]--;
        valid[lane] = 1'b1;
        ids[lane*8 +: 8] = c.trk;
        lane = 1 - lane;
        used++;
        cpl_pending.delete(k);
        last_progress = now_edge;
        if (c.rec >= 0) begin
          id_holder[c.trk] = -1;
          id_free_edge[c.trk] = now_edge;
          writes[c.rec].t_release = now_edge;
          held_count[s]--;
        end else begin
          exp_cpl_err++;
        end
      end else begin
        k++;
      end
    end
    if (used == 2) cpl_both_lanes++;
    cpl_valid = valid;
    cpl_id = ids;
  endfunction

  // ingress
  function automatic void first_beat(int p);
    write_rec_t r;
    int i;
    if (ig_cur[p].orphan) begin
      if (rst_n) exp_ingress_err++;
      ig_state[p] = IG_IDLE;
      return;
    end
    ig_state[p] = IG_BETWEEN;
    ig_wait[p] = ig_cur[p].gap_between;
    if (!rst_n) begin
      ig_rec[p] = -1;
      ig_orphan[p] = 1'b1;
      return;
    end
    if (lines_in[p] > LINE_SLOTS) fail($sformatf("port %0d took a write while holding %0d lines", p, lines_in[p]));
    r.port = p;
    r.addr = ig_cur[p].hdr[39:0];
    r.force_coh = ig_cur[p].hdr[40];
    r.attr = ig_cur[p].hdr[63:41];
    r.data = {256'b0, beat_data(ig_cur[p].seq, 0)};
    r.bad_last = ig_cur[p].bad_last;
    r.bounded = ig_cur[p].bounded;
    r.complete = 1'b0;
    r.epoch = epoch;
    r.t_first = now_edge;
    r.t_second = -1;
    r.t_egress = -1;
    r.t_release = -1;
    r.coherent = 1'b0;
    r.trk = '0;
    r.dropped = 1'b0;
    r.judged = 1'b0;
    r.verdict = CLASS_EITHER;
    writes.push_back(r);
    i = writes.size() - 1;
    port_fifo[p].push_back(i);
    line_index[longint'(r.addr)].push_back(i);
    accept_times[p].push_back(now_edge);
    lines_in[p]++;
    total_accepted++;
    ig_rec[p] = i;
  endfunction

  function automatic void second_beat(int p);
    int i = ig_rec[p];
    ig_state[p] = IG_IDLE;
    ig_rec[p] = -1;
    if (!rst_n) begin
      ig_orphan[p] = 1'b0;
      return;
    end
    if (ig_orphan[p]) begin
      ig_orphan[p] = 1'b0;
      exp_ingress_err++;
      return;
    end
    if (i < 0) return;
    writes[i].data[511:256] = beat_data(ig_cur[p].seq, 1);
    writes[i].t_second = now_edge;
    writes[i].complete = 1'b1;
    if (ig_cur[p].bad_last) exp_ingress_err++;
  endfunction

  function automatic void ingress_driver(int p);
    if (ig_state[p] == IG_IDLE && stim.ig_queue[p].size() > 0) begin
      ig_cur[p] = stim.ig_queue[p].pop_front();
      ig_wait[p] = ig_cur[p].gap_before;
      ig_state[p] = IG_BEFORE;
    end
    if (ig_state[p] == IG_BEFORE) begin
      if (ig_wait[p] > 0) ig_wait[p]--;
      else if (now_edge >= ig_cur[p].not_before) ig_state[p] = IG_FIRST;
    end
    if (ig_state[p] == IG_BETWEEN) begin
      if (ig_wait[p] > 0) ig_wait[p]--;
      else ig_state[p] = IG_SECOND;
    end

    case (ig_state[p])
      IG_FIRST: begin
        ig_valid[p] = 1'b1;
        ig_last[p] = ig_cur[p].orphan;
        ig_hdr[p] = ig_cur[p].hdr;
        ig_data[p] = beat_data(ig_cur[p].seq, 0);
      end
      IG_SECOND: begin
        ig_valid[p] = 1'b1;
        ig_last[p] = !ig_cur[p].bad_last;
        if (junk_idle) ig_hdr[p] = ~ig_cur[p].hdr;
        ig_data[p] = beat_data(ig_cur[p].seq, 1);
      end
      default: begin
        ig_valid[p] = 1'b0;
        if (junk_idle) begin
          ig_last[p] = stim.rand32() % 2;
          ig_hdr[p] = {stim.rand32(), stim.rand32()};
          ig_data[p] = stim.rand256();
        end
      end
    endcase

    // ready held between beats
    if (checks_on && rst_n && ig_rec[p] >= 0 && ig_ready[p] !== 1'b1)
      fail($sformatf("port %0d ready fell between the beats of a write", p));

    if (ig_valid[p] && ig_ready[p] === 1'b1) begin
      last_progress = now_edge;
      if (ig_state[p] == IG_FIRST) first_beat(p);
      else second_beat(p);
    end
  endfunction

  // notices
  function automatic void notice_accepted(notice_item_t n);
    notice_log_t entry;
    int s = slice_of(n.addr);
    if (!rst_n) return;
    if (trace_rule) $display("notice: %s %h at %0d", n.alloc ? "allocation" : "eviction", n.addr, now_edge);
    entry.t = now_edge;
    entry.alloc = n.alloc;
    entry.addr = n.addr;
    notice_log.push_back(entry);
    slice_notice_times[s].push_back(now_edge);
    if (n.alloc) alloc_times[longint'(n.addr)].push_back(now_edge);
    else set_evict_times[s * SETS + set_of(n.addr)].push_back(now_edge);
    filter_apply(n.alloc, n.addr, now_edge);
  endfunction

  function automatic void notice_driver();
    if (nt_state == NT_IDLE && stim.notice_q.size() > 0) begin
      nt_cur = stim.notice_q.pop_front();
      nt_wait = nt_cur.gap;
      nt_state = NT_WAIT;
    end
    if (nt_state == NT_WAIT) begin
      if (nt_wait > 0) nt_wait--;
      else if (now_edge >= nt_cur.not_before) nt_state = NT_SHOW;
    end
    if (nt_state == NT_SHOW) begin
      upd_valid = 1'b1;
      upd_alloc = nt_cur.alloc;
      upd_addr = nt_cur.addr;
    end else begin
      upd_valid = 1'b0;
      if (junk_idle) begin
        upd_alloc = stim.rand32() % 2;
        upd_addr = {8'(stim.rand32()), stim.rand32()};
      end
    end
    if (upd_valid && upd_ready === 1'b1) begin
      last_progress = now_edge;
      notice_accepted(nt_cur);
      nt_state = NT_IDLE;
    end
  endfunction

  function automatic bit bench_idle();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (stim.ig_queue[p].size() > 0 || ig_state[p] != IG_IDLE || port_fifo[p].size() > 0) return 1'b0;
    end
    if (stim.notice_q.size() > 0 || nt_state != NT_IDLE || cpl_pending.size() > 0) return 1'b0;
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (credit_due[e].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void watchdog();
    if (now_edge > max_cycles) begin
      fail($sformatf("watchdog: test %s passed its limit of %0d cycles", test_name, max_cycles));
      end_run();
    end
    if (!stall_ok && rst_n && now_edge - last_progress > STALL_LIMIT && !bench_idle()) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with work pending", STALL_LIMIT));
      end_run();
    end
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    now_edge = cycle + 1;
    reset_pin();
    check_outputs();
    for (int e = 0; e < NUM_EGRESS; e++) egress_monitor(e);
    for (int p = 0; p < NUM_PORTS; p++) ingress_driver(p);
    notice_driver();
    completion_driver();
    for (int e = 0; e < NUM_EGRESS; e++) credit_driver(e);
    if (rst_n && upd_ready !== 1'b1) upd_low_cycles++;
    if (judge_request) begin
      judge_epoch();
      judge_request = 1'b0;
    end
    serve_wait();
    watchdog();
  end

  // The receiver takes a line at the rising edge after the falling edge at
  // which the scoreboard read it, and the pins must still hold it there.
  always @(posedge clk) begin
    for (int e = 0; e < NUM_EGRESS; e++) begin
      if (eg_taken[e] >= 0 && rst_n && (eg_valid[e] !== 1'b1 || eg_hdr[e] !== eg_taken_hdr[e] || eg_data[e] !== eg_taken_data[e]))
        fail($sformatf("egress %0d: valid, header or data changed before the transfer edge of %s (header %h, read as %h)",
                       e, describe(eg_taken[e]), eg_hdr[e], eg_taken_hdr[e]));
    end
  end

  // APB master, one access at a time from its request queue
  localparam int APB_RELEASE_CYCLES = 3;
  apb_request_t apb_q [$];
  apb_result_t apb_results [$];
  int apb_issued = 0;
  longint apb_cycle = 0;
  longint apb_release_cycle = 0;
  bit apb_in_access = 1'b0;

  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  always @(posedge apb_rst_n) apb_release_cycle = apb_cycle;

  always @(negedge apb_clk) begin
    if (apb_checks_on && apb_rst_n && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail("unknown value on pready or pslverr");
  end

  initial begin : apb_master
    apb_request_t r;
    apb_result_t res;
    forever begin
      @(negedge apb_clk);
      if (apb_q.size() > 0 && apb_rst_n) begin
        r = apb_q.pop_front();
        res.rdata = '0;
        res.error = 1'b0;
        res.waits = 0;
        res.aborted = 1'b0;
        res.start_edge = cycle;
        res.start_apb = apb_cycle;
        apb_paddr = r.addr;
        apb_pwrite = r.write;
        apb_pwdata = r.write ? r.wdata : stim.rand32();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge apb_clk);
        apb_penable = 1'b1;
        apb_in_access = 1'b1;
        forever begin
          #(APB_SAMPLE_NS);
          if (!apb_rst_n) begin
            res.aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            res.rdata = apb_prdata;
            res.error = apb_pslverr;
            if ($isunknown(apb_pslverr) || (!r.write && $isunknown(apb_prdata)))
              fail($sformatf("APB access to %h answered with unknown pslverr or prdata", r.addr));
            break;
          end
          res.waits++;
          if (res.waits > APB_WAIT_LIMIT) begin
            fail($sformatf("APB access to %h got no pready in %0d cycles", r.addr, APB_WAIT_LIMIT));
            break;
          end
          @(negedge apb_clk);
        end
        if (!res.aborted) @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_in_access = 1'b0;
        res.end_edge = cycle;
        apb_results.push_back(res);
      end
    end
  end

  function automatic int apb_submit(bit write, logic [11:0] addr, logic [31:0] wdata);
    apb_request_t r;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    apb_q.push_back(r);
    apb_issued++;
    return apb_issued - 1;
  endfunction

  function automatic string apb_when(apb_result_t res);
    return $sformatf("access from clk edge %0d to %0d", res.start_edge, res.end_edge);
  endfunction

  // the slave may still be held by its reset synchronizer just after apb_rst_n rises
  function automatic void check_waits(logic [11:0] addr, apb_result_t res);
    if (res.error || res.aborted || addr < 12'h800 || res.waits == 1) return;
    if (res.start_apb <= apb_release_cycle + APB_RELEASE_CYCLES && res.waits > 1) begin
      info($sformatf("APB-side register %h answered after %0d wait states, %0d APB cycles after the APB reset",
                     addr, res.waits, res.start_apb - apb_release_cycle));
      return;
    end
    fail($sformatf("APB-side register %h answered after %0d wait states (%s)", addr, res.waits, apb_when(res)));
  endfunction

  function automatic void check_read(logic [11:0] addr, apb_result_t res, logic [31:0] expected, logic [31:0] mask);
    check_waits(addr, res);
    if (res.error) fail($sformatf("read of %h got PSLVERR (%s)", addr, apb_when(res)));
    else if ((res.rdata & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (%s)", addr, res.rdata, expected, apb_when(res)));
  endfunction

  function automatic void check_error(bit write, logic [11:0] addr, apb_result_t res);
    if (!res.error) fail($sformatf("%s of %h did not get PSLVERR (%s)", write ? "write" : "read", addr, apb_when(res)));
    else if (!write && res.rdata !== '0) fail($sformatf("read of %h got PSLVERR with prdata %h", addr, res.rdata));
  endfunction

  function automatic void control_changed(logic [31:0] value, apb_result_t res);
    logic [31:0] old = control_value;
    if (res.error) begin
      fail($sformatf("write of CONTROL got PSLVERR (%s)", apb_when(res)));
      return;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      control_window_t w;
      w.t_from = res.start_edge;
      w.t_to = res.end_edge + CONTROL_SLACK;
      if (old[s] != value[s]) begin
        w.old_value = old[s];
        w.new_value = value[s];
        enable_win[s].push_back(w);
      end
      if (old[4+s] != value[4+s]) begin
        w.old_value = old[4+s];
        w.new_value = value[4+s];
        inject_win[s].push_back(w);
      end
    end
    control_value = value;
  endfunction

  // waits
  localparam int WAIT_INGRESS = 0;
  localparam int WAIT_NOTICES = 1;
  localparam int WAIT_IDLE = 2;
  localparam int WAIT_INIT = 3;
  localparam int WAIT_APB = 4;
  localparam int WAIT_ACCESS_PHASE = 5;
  localparam int WAIT_LEFT = 6;
  localparam int WAIT_HELD = 7;
  localparam int WAIT_RESET_LOW = 8;
  localparam int WAIT_RESET_HIGH = 9;
  localparam int WAIT_CREDITS_USED = 10;
  localparam int WAIT_SPLIT_WRITE = 11;
  localparam int WAIT_BETWEEN_BEATS = 12;
  localparam int WAIT_JUDGED = 13;

  bit wait_failed = 1'b0;
  bit booted = 1'b0;
  bit judge_request = 1'b0;

  function automatic int last_write_of(logic [39:0] addr);
    longint key = longint'(addr);
    if (!line_index.exists(key) || line_index[key].size() == 0) return -1;
    return line_index[key][line_index[key].size() - 1];
  endfunction

  function automatic int slice_held(int s);
    int count = 0;
    for (int k = 0; k < 256; k++) begin
      if (k[7:6] == s[1:0] && id_holder[k] >= 0) count++;
    end
    return count;
  endfunction

  function automatic bit reached(int what, longint arg, longint arg2);
    case (what)
      WAIT_INGRESS: begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (stim.ig_queue[p].size() > 0 || ig_state[p] != IG_IDLE) return 1'b0;
        end
        return 1'b1;
      end
      WAIT_NOTICES: return stim.notice_q.size() == 0 && nt_state == NT_IDLE;
      WAIT_IDLE: return bench_idle();
      WAIT_INIT: return ig_ready === '1 && upd_ready === 1'b1;
      WAIT_APB: return apb_results.size() > arg;
      WAIT_ACCESS_PHASE: return apb_in_access;
      WAIT_LEFT: begin
        int i = last_write_of(arg[39:0]);
        return i >= 0 && writes[i].t_egress >= 0;
      end
      WAIT_HELD: return slice_held(int'(arg)) <= arg2;
      WAIT_RESET_LOW: return !rst_n;
      WAIT_RESET_HIGH: return rst_n;
      WAIT_CREDITS_USED: return eg_credits[int'(arg)] == 0;
      WAIT_SPLIT_WRITE: return ig_state[int'(arg)] == IG_BETWEEN && ig_cur[int'(arg)].gap_between == arg2 && ig_rec[int'(arg)] >= 0;
      WAIT_JUDGED: return !judge_request;
      WAIT_BETWEEN_BEATS: return (ig_rec[0] >= 0) + (ig_rec[1] >= 0) + (ig_rec[2] >= 0) + (ig_rec[3] >= 0) >= arg;
      default: return 1'b1;
    endcase
  endfunction

  // the falling-edge process evaluates the condition, which keeps each wait small to build
  int wait_what = 0;
  longint wait_arg = 0;
  longint wait_arg2 = 0;
  int wait_limit = 0;
  int wait_count = 0;
  bit wait_active = 1'b0;

  function automatic void serve_wait();
    if (!wait_active) return;
    if (reached(wait_what, wait_arg, wait_arg2)) begin
      wait_active = 1'b0;
    end else if (++wait_count > wait_limit) begin
      fail($sformatf("wait %0d (%0d, %0d) did not end in %0d cycles", wait_what, wait_arg, wait_arg2, wait_limit));
      wait_failed = 1'b1;
      wait_active = 1'b0;
    end
  endfunction

  task automatic wait_until(int what, longint arg = 0, longint arg2 = 0, int limit = 20000);
    wait_what = what;
    wait_arg = arg;
    wait_arg2 = arg2;
    wait_limit = limit;
    wait_count = 0;
    wait_failed = 1'b0;
    wait_active = 1'b1;
    while (wait_active) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // register access
  task automatic apb_do(bit write, logic [11:0] addr, logic [31:0] wdata, output apb_result_t res);
    int ticket = apb_submit(write, addr, wdata);
    wait_until(WAIT_APB, ticket, 0, 4000);
    res = apb_results[ticket];
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    apb_result_t res;
    apb_do(1'b0, addr, '0, res);
    check_waits(addr, res);
    data = res.rdata;
    error = res.error;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    apb_result_t res;
    apb_do(1'b0, addr, '0, res);
    check_read(addr, res, expected, mask);
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data);
    apb_result_t res;
    apb_do(1'b1, addr, data, res);
    check_waits(addr, res);
    if (res.error) fail($sformatf("write of %h got PSLVERR (%s)", addr, apb_when(res)));
  endtask

  task automatic expect_error(bit write, logic [11:0] addr);
    apb_result_t res;
    apb_do(write, addr, stim.rand32(), res);
    check_error(write, addr, res);
  endtask

  task automatic scratch_write(logic [31:0] value);
    expect_write(REG_SCRATCH, value);
    scratch_value = value;
  endtask

  task automatic control_write(logic [31:0] value);
    apb_result_t res;
    apb_do(1'b1, REG_CONTROL, value, res);
    control_changed(value, res);
  endtask

  function automatic void check_parity_count(logic [31:0] data, bit error);
    if (error) fail("read of PARITY_ERRORS got PSLVERR");
    else if (data < parity_low || data > parity_high)
      fail($sformatf("PARITY_ERRORS is %0d, outside %0d to %0d", data, parity_low, parity_high));
    info($sformatf("counters: memory %0d, coherent %0d, overflow %0d, notice errors %0d, ingress errors %0d, completion errors %0d, parity %0d (%0d to %0d)",
                   exp_mem, exp_coh, exp_overflow, exp_notice_err, exp_ingress_err, exp_cpl_err, data, parity_low, parity_high));
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    bit error;
    expect_read(REG_MEM_WRITES, 32'(exp_mem));
    expect_read(REG_COH_WRITES, 32'(exp_coh));
    expect_read(REG_OVERFLOW_EVENTS, 32'(exp_overflow));
    expect_read(REG_NOTICE_ERRORS, 32'(exp_notice_err));
    expect_read(REG_INGRESS_ERRORS, 32'(exp_ingress_err));
    expect_read(REG_CPL_ERRORS, 32'(exp_cpl_err));
    reg_read(REG_PARITY_ERRORS, data, error);
    check_parity_count(data, error);
  endtask

  // background APB read
  int bg_ticket = 0;

  function automatic void background_read(logic [11:0] addr);
    bg_ticket = apb_submit(1'b0, addr, '0);
  endfunction

  function automatic void push_fillers(int e);
    credit_hold[e] = 1'b1;
    for (int k = 0; k < EGRESS_CREDITS; k++) stim.push_write(2 * e, stim.fresh_line(0), 1'b1);
  endfunction

  // latest notice edge
  function automatic longint last_notice_edge();
    return (notice_log.size() > 0) ? notice_log[notice_log.size() - 1].t : -1;
  endfunction

  function automatic void release_holds();
    credit_hold = '{default: 1'b0};
    cpl_hold = '0;
    held_rec.delete();
    hold_line.delete();
  endfunction

  task automatic drain(int limit = 20000);
    release_holds();
    wait_until(WAIT_IDLE, 0, 0, limit);
    wait_cycles(20);
    judge_request = 1'b1;
    wait_until(WAIT_JUDGED);
  endtask

  task automatic wait_init();
    wait_until(WAIT_INIT, 0, 0, INIT_LIMIT + RESET_CYCLES);
    if (wait_failed) end_run();
    info($sformatf("initialization done: ready outputs high at edge %0d, %0d cycles after the core reset ended", cycle, cycle - reset_rise_edge));
  endtask

  task automatic core_reset(int hold = RESET_CYCLES);
    core_reset_req = 1'b1;
    wait_until(WAIT_RESET_LOW);
    wait_cycles(hold);
    core_reset_req = 1'b0;
    wait_until(WAIT_RESET_HIGH);
  endtask

  // rst_n falls a fraction of a period after edge0, between the bench's own edges
  task automatic core_reset_fall_at(longint edge0, real fraction);
    real delay_ns = edge_ns(edge0) + fraction * clk_period_ns - $realtime;
    if (delay_ns <= 0.0) fail($sformatf("bench: edge %0d has passed", edge0));
    #(delay_ns);
    core_reset_req = 1'b1;
    rst_n = 1'b0;
    reset_fall();
  endtask

  // hold egress credits
  task automatic use_up_credits(int e);
    push_fillers(e);
    wait_until(WAIT_CREDITS_USED, e, 0, 2000);
  endtask

  task automatic wait_ingress_taken(int limit = 20000);
    wait_until(WAIT_INGRESS, 0, 0, limit);
  endtask

  task automatic wait_notices_taken(int limit = 20000);
    wait_until(WAIT_NOTICES, 0, 0, limit);
  endtask

  task automatic wait_left(logic [39:0] addr);
    wait_until(WAIT_LEFT, longint'(addr), 0, 4000);
  endtask

  task automatic wait_held(int s, int count);
    wait_until(WAIT_HELD, s, count, 2000);
  endtask

  function automatic real mean_interval(int p, int skip);
    int n = accept_times[p].size();
    if (n < skip + 2) return 0.0;
    return real'(accept_times[p][n-1] - accept_times[p][skip]) / real'(n - 1 - skip);
  endfunction

  function automatic void clear_accept_times();
    for (int p = 0; p < NUM_PORTS; p++) accept_times[p].delete();
  endfunction

  // boot
  task automatic boot();
    repeat (4) @(negedge apb_clk);
    apb_checks_on = 1'b1;
    apb_rst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    $asserton(0, dut);
    core_reset_req = 1'b0;
    wait_until(WAIT_RESET_HIGH);
    wait_init();
    expect_read(REG_ID, ID_EXPECTED);
    expect_read(REG_STATUS, 32'h1, 32'h1);
  endtask

  function automatic logic [39:0] stream_line(int p, int n);
    return line_addr((n + p) % NUM_SLICES, (n / NUM_SLICES) % SETS, 30'h1000_0000 + 30'(p * 4096 + n / 1024));
  endfunction

  function automatic void report_intervals(string what, int skip, output real worst);
    worst = 0.0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      real mean = mean_interval(p, skip);
      info($sformatf("%s: port %0d took %0d writes, mean interval %0.3f cycles", what, p, accept_times[p].size(), mean));
      if (mean > worst) worst = mean;
    end
  endfunction

  function automatic real edge_ns(longint at);
    return clk_low_ns + real'(at - 1) * clk_period_ns;
  endfunction

  // full-rate workload, also the power activity
  task automatic test_workload();
    int per_port = 1000;
    int skip = 100;
    logic [39:0] hot [NUM_SLICES][32];
    bit hot_in [NUM_SLICES][32];
    logic [39:0] plan [NUM_PORTS][$];
    bit plan_free [NUM_PORTS][$];
    bit plan_force [NUM_PORTS][$];
    int stream_index [NUM_PORTS];
    logic [39:0] cold [NUM_SLICES][$];
    notice_item_t later [int][$];
    real worst;

    void'($value$plusargs("writes=%d", per_port));
    junk_idle = 1'b0;
    control_write(32'h0000_000F);

    // cached lines
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < 32; k++) begin
        hot[s][k] = line_addr(s, stim.rand_range(0, SETS - 1), 30'h3000_0000 + 30'(s * 32 + k));
        hot_in[s][k] = 1'b1;
        stim.push_notice(1'b1, hot[s][k]);
      end
    end
    wait_notices_taken();
    wait_cycles(16);

    // write plan
    for (int p = 0; p < NUM_PORTS; p++) stream_index[p] = 0;
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        int r = stim.rand_range(0, 99);
        logic [39:0] a;
        bit f = 1'b0;
        bit free = 1'b0;
        if (r >= 55 && r < 65) begin
          a = stream_line(p, stream_index[p]++);
          f = 1'b1;
        end else if (r >= 65 && r < 80) begin
          a = hot[stim.rand_range(0, NUM_SLICES - 1)][stim.rand_range(0, 31)];
        end else if (r >= 80 && r < 90 && k >= 4) begin
          a = plan[(p + stim.rand_range(1, NUM_PORTS - 1)) % NUM_PORTS][k - stim.rand_range(1, 3)];
        end else if (r >= 90 && r < 95 && k >= 1) begin
          a = plan[p][k - 1];
        end else begin
          a = stream_line(p, stream_index[p]++);
          free = 1'b1;
        end
        plan[p].push_back(a);
        plan_free[p].push_back(free);
        plan_force[p].push_back(f);
      end
    end

    // notices, slices in turn
    for (int n = 0; n < per_port; n++) begin
      int s = n % NUM_SLICES;
      int r = stim.rand_range(0, 9);
      notice_item_t item;
      bit have = 1'b0;
      item.gap = 1;
      item.not_before = 0;
      if (later.exists(n) && later[n].size() > 0) begin
        item = later[n].pop_front();
        while (later[n].size() > 0) later[n + 1].push_back(later[n].pop_front());
        have = 1'b1;
      end else if (r == 4 || r == 5) begin
        int k = stim.rand_range(0, 31);
        if (hot_in[s][k]) begin
          notice_item_t back;
          item.alloc = 1'b0;
          item.addr = hot[s][k];
          hot_in[s][k] = 1'b0;
          back.alloc = 1'b1;
          back.addr = hot[s][k];
          back.gap = 1;
          back.not_before = 0;
          later[n + stim.rand_range(20, 60)].push_back(back);
          have = 1'b1;
        end
      end else if (r >= 6) begin
        int ahead = (r == 9) ? 0 : 30;
        for (int j = n + ahead; j < n + ahead + 4 && j < per_port && !have; j++) begin
          for (int p = 0; p < NUM_PORTS && !have; p++) begin
            if (plan_free[p][j] && slice_of(plan[p][j]) == s) begin
              notice_item_t gone;
              item.alloc = 1'b1;
              item.addr = plan[p][j];
              plan_free[p][j] = 1'b0;
              gone.alloc = 1'b0;
              gone.addr = plan[p][j];
              gone.gap = 1;
              gone.not_before = 0;
              later[n + ahead + 40].push_back(gone);
              have = 1'b1;
            end
          end
        end
      end
      if (!have) begin
        item.gap = 1;
        item.not_before = 0;
        if (cold[s].size() >= 12) begin
          item.alloc = 1'b0;
          item.addr = cold[s].pop_front();
        end else begin
          item.alloc = 1'b1;
          item.addr = line_addr(s, stim.rand_range(0, SETS - 1), 30'h2000_0000 + 30'(n));
          cold[s].push_back(item.addr);
        end
      end
      item.gap = 1;
      stim.notice_q.push_back(item);
    end

    clear_accept_times();
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, plan[p][k], plan_force[p][k]);
    end
    wait_ingress_taken();

    report_intervals("workload", skip, worst);
    $display("FIGURE write_interval_cycles %0.3f", worst);
    $display("FIGURE workload_start_ns %0.1f", edge_ns(accept_times[0][skip]));
    $display("FIGURE workload_end_ns %0.1f", edge_ns(accept_times[0][accept_times[0].size() - 1]));
    if (worst > 2.0) fail($sformatf("write interval %0.3f cycles on the slowest port, above 2.0", worst));
  endtask

  // filtering disabled at full rate
  task automatic test_filter_off();
    int per_port = 800;
    logic [39:0] cached [$];
    logic [39:0] recent [$];
    real worst;

    expect_read(REG_CONTROL, 32'h0);

    // notices while disabled
    for (int k = 0; k < 64; k++) begin
      logic [39:0] a = stim.fresh_line(k % NUM_SLICES);
      cached.push_back(a);
      stim.push_notice(1'b1, a);
    end
    wait_notices_taken();

    clear_accept_times();
    cpl_both_lanes = 0;
    for (int k = 0; k < per_port; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [39:0] a;
        if (k > 4 && stim.rand_range(0, 19) == 0) a = recent[stim.rand_range(0, recent.size() - 1)];
        else a = stim.fresh_line((p + k) % NUM_SLICES);
        recent.push_back(a);
        if (recent.size() > 8) void'(recent.pop_front());
        stim.push_write(p, a);
      end
    end
    wait_ingress_taken();
    report_intervals("filter disabled", 100, worst);
    info($sformatf("filter disabled: write interval %0.3f cycles on the slowest port", worst));
    if (worst > 2.0) fail($sformatf("filter disabled: write interval %0.3f cycles, above 2.0", worst));
    drain();
    info($sformatf("both completion lanes used in %0d cycles", cpl_both_lanes));
    if (cpl_both_lanes == 0) fail("completions never used both lanes in one cycle");

    // hits after enabling
    control_write(32'h0000_000F);
    for (int k = 0; k < 64; k++) begin
      stim.push_write(k % NUM_PORTS, cached[k], 1'b0, 1);
      stim.push_write((k + 1) % NUM_PORTS, stim.fresh_line(k % NUM_SLICES), 1'b0, 1);
    end
    wait_ingress_taken();
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    logic [39:0] early [16];
    logic [39:0] cold [$];

    control_write(32'h0000_000F);
    scratch_write(32'hC0DE_1234);
    for (int k = 0; k < 16; k++) begin
      early[k] = stim.fresh_line(k % NUM_SLICES);
      stim.push_notice(1'b1, early[k]);
    end
    wait_notices_taken();
    wait_cycles(10);

    // traffic with a split write
    for (int k = 0; k < 200; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [39:0] a = (k % 5 == 0) ? early[stim.rand_range(0, 15)] : stim.fresh_line(stim.rand_range(0, NUM_SLICES - 1));
        stim.push_write(p, a, 1'b0, 0, (p == 0 && k == 30) ? 400 : stim.rand_range(0, 1));
      end
    end
    for (int k = 0; k < 150; k++) begin
      logic [39:0] a = stim.fresh_line(k % NUM_SLICES);
      stim.push_notice(1'b1, a, 1);
      cold.push_back(a);
      if (cold.size() > 8) stim.push_notice(1'b0, cold.pop_front(), 1);
    end
    wait_until(WAIT_SPLIT_WRITE, 0, 400, 5000);
    wait_cycles(5);

    // read waiting at the reset
    background_read(REG_MEM_WRITES);
    wait_until(WAIT_ACCESS_PHASE);
    core_reset_req = 1'b1;
    wait_until(WAIT_RESET_LOW);
    wait_until(WAIT_APB, bg_ticket, 0, 4000);
    check_error(1'b0, REG_MEM_WRITES, apb_results[bg_ticket]);

    // during the reset
    expect_error(1'b0, REG_STATUS);
    expect_error(1'b1, REG_CONTROL);
    expect_read(REG_SCRATCH, 32'hC0DE_1234);
    scratch_write(32'h5EED_0001);
    stim.push_notice(1'b1, stim.fresh_line(3));
    wait_cycles(4);
    core_reset_req = 1'b0;
    wait_until(WAIT_RESET_HIGH);

    // first accesses after reset
    expect_error(1'b0, REG_ID);
    wait_init();
    expect_read(REG_STATUS, 32'h1, 32'h1);
    expect_read(REG_CONTROL, 32'h0);
    expect_read(REG_SCRATCH, 32'h5EED_0001);
    control_write(32'h0000_000F);

    // filter copy cleared
    for (int k = 0; k < 16; k++) stim.push_write(k % NUM_PORTS, early[k], 1'b0, 2);
    wait_ingress_taken();
    drain();
    check_counters();

    // second reset between beats
    for (int k = 0; k < 150; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, stim.fresh_line(stim.rand_range(0, NUM_SLICES - 1)), 1'b0, 0, stim.rand_range(0, 1));
    end
    for (int k = 0; k < 100; k++) stim.push_notice(1'b1, stim.fresh_line(k % NUM_SLICES), 1);
    wait_cycles(stim.rand_range(60, 120));
    wait_until(WAIT_BETWEEN_BEATS, 2, 0, 1000);
    info($sformatf("second core reset with ports between beats: %b%b%b%b", ig_rec[3] >= 0, ig_rec[2] >= 0, ig_rec[1] >= 0, ig_rec[0] >= 0));
    core_reset();
    wait_init();
    control_write(32'h0000_000F);
    wait_ingress_taken();
    drain();
    check_counters();

    // read after initialization, all phases
    for (int k = 0; k < 9; k++) begin
      core_reset(RESET_CYCLES + k);
      wait_init();
      expect_read(REG_CONTROL, 32'h0);
    end

    reset_fall_phases();
  endtask

  // Every port and the update port hold a transfer as rst_n falls. A port
  // that sends a second beat at edge 1 offers its next first beat at edge 2,
  // which must wait for initialization.
  task automatic reset_fall_phases();
    real fractions [3] = '{0.1, 0.5, 0.9};

    foreach (fractions[k]) begin
      for (int split = 0; split < 2; split++) begin
        int late_port = (split == 1) ? k : -1;
        longint edge1;
        logic [NUM_PORTS-1:0] first_at_edge1 = '0;
        int dropped = 0;

        // lines in flight
        credit_hold = '{default: 1'b1};
        cpl_hold = '1;
        for (int n = 0; n < 10; n++) begin
          for (int p = 0; p < NUM_PORTS; p++)
            stim.push_write(p, stim.fresh_line(stim.rand_range(0, NUM_SLICES - 1)), 1'b0, stim.rand_range(0, 2), stim.rand_range(0, 1));
        end
        for (int n = 0; n < 8; n++) stim.push_notice(1'b1, stim.fresh_line(n % NUM_SLICES), 1);
        wait_ingress_taken();
        wait_notices_taken();

        // transfers at edges 1 and 2
        edge1 = now_edge + 4;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (p == late_port) begin
            stim.push_write(p, stim.fresh_line(p), 1'b0, 0, 0, edge1 - 1);
            stim.push_write(p, stim.fresh_line(p), 1'b0, 0, 0, edge1 + 1);
          end else begin
            stim.push_write(p, stim.fresh_line(p), 1'b0, 0, 0, edge1);
            first_at_edge1[p] = 1'b1;
          end
        end
        stim.push_notice(1'b1, stim.fresh_line(0), 0, edge1);
        stim.push_notice(1'b1, stim.fresh_line(1), 0, edge1);
        core_reset_fall_at(edge1 - 1, fractions[k]);
        foreach (writes[i]) dropped += int'(writes[i].dropped && writes[i].epoch == epoch - 1);
        wait_cycles(2);
        info($sformatf("rst_n fell %0.0f%% of a period after edge %0d with %0d writes in flight, and edge %0d took first beats %b and notice %b",
                       100.0 * fractions[k], edge1 - 1, dropped, edge1, edge1_first_beats, edge1_notice));
        if (edge1_first_beats !== first_at_edge1 || edge1_notice !== 1'b1)
          fail($sformatf("bench: first beats %b and notice %b taken at the first edge of the reset, expected %b and 1",
                         edge1_first_beats, edge1_notice, first_at_edge1));

        wait_cycles(RESET_CYCLES);
        release_holds();
        core_reset_req = 1'b0;
        wait_until(WAIT_RESET_HIGH);
        wait_init();
        wait_ingress_taken();
        wait_notices_taken();
        drain();
        check_counters();
        expect_read(REG_INGRESS_ERRORS, 32'($countones(first_at_edge1)));
      end
    end
  endtask

  // APB reset in mid-traffic
  task automatic test_apb_reset();
    control_write(32'h0000_000F);
    scratch_write(32'h1234_5678);
    for (int k = 0; k < 400; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, stim.fresh_line(stim.rand_range(0, NUM_SLICES - 1)), stim.rand_range(0, 9) == 0);
    end
    for (int k = 0; k < 300; k++) stim.push_notice(1'b1, stim.fresh_line(k % NUM_SLICES), 1);
    wait_cycles(150);

    // read in flight at reset
    background_read(REG_COH_WRITES);
    wait_until(WAIT_ACCESS_PHASE);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    wait_until(WAIT_APB, bg_ticket, 0, 4000);
    info($sformatf("read in flight at the APB reset %s", apb_results[bg_ticket].aborted ? "was abandoned" : "ended before the reset"));
    repeat (3) @(negedge apb_clk);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    scratch_value = '0;

    // first cycle after reset
    expect_read(REG_CONTROL, 32'h0000_000F);
    expect_read(REG_SCRATCH, 32'h0);
    scratch_write(32'hA5A5_5A5A);
    expect_read(REG_SCRATCH, 32'hA5A5_5A5A);
    wait_cycles(100);

    // reset with the bus idle
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (2) @(negedge apb_clk);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    expect_read(REG_SCRATCH, 32'h0);
    expect_read(REG_ID, ID_EXPECTED);
    wait_ingress_taken();
  endtask

  // shared conflict-table pool
  task automatic test_ct_pool();
    int held;
    real mean;
    logic [39:0] filled [NUM_SLICES][$];
    logic [39:0] extra [NUM_SLICES];

    cpl_hold[2] = 1'b1;
    stall_ok = 1'b1;
    clear_accept_times();
    for (int k = 0; k < CONFLICT_ENTRIES + LINE_SLOTS + 8; k++) stim.push_write(1, stim.fresh_line(2));
    for (int k = 0; k < 300; k++) stim.push_write(0, stim.fresh_line(0));
    wait_cycles(400);
    held = slice_held(2);
    info($sformatf("slice 2 holds %0d coherent writes with completions held", held));
    if (held != CONFLICT_ENTRIES) fail($sformatf("slice 2 stopped at %0d coherent writes in flight, expected %0d", held, CONFLICT_ENTRIES));
    if (stim.ig_queue[1].size() > 0 && ig_ready[1] !== 1'b0) fail("port 1 still ready with its slots full");
    mean = mean_interval(0, 10);
    info($sformatf("port 0 to slice 0 meanwhile: mean interval %0.3f cycles", mean));
    if (mean > 2.0) fail($sformatf("port 0 slowed to %0.3f cycles by back-pressure in another slice", mean));

    // one write per completion
    for (int k = 0; k < 8; k++) begin
      cpl_release[2] = 1;
      wait_cycles(40);
      held = slice_held(2);
      if (held != CONFLICT_ENTRIES) fail($sformatf("after %0d single completions slice 2 holds %0d", k + 1, held));
    end
    cpl_hold[2] = 1'b0;
    stall_ok = 1'b0;
    drain();

    // long completion latency
    cpl_lat_min = 150;
    cpl_lat_max = 200;
    held_max[2] = 0;
    for (int k = 0; k < 2 * CONFLICT_ENTRIES + 20; k++) stim.push_write(1, stim.fresh_line(2));
    wait_ingress_taken();
    drain();
    info($sformatf("with completions after 150 to 200 cycles slice 2 held at most %0d", held_max[2]));
    if (held_max[2] != CONFLICT_ENTRIES) fail($sformatf("slice 2 held at most %0d coherent writes, expected %0d", held_max[2], CONFLICT_ENTRIES));

    // a match in every entry of every slice
    control_write(32'h0000_000F);
    cpl_lat_min = 1;
    cpl_lat_max = 4;
    for (int k = 0; k < CONFLICT_ENTRIES; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        filled[s].push_back(stim.fresh_line(s));
        hold_line[longint'(filled[s][k])] = 1'b1;
        stim.push_write(s, filled[s][k], 1'b1);
      end
    end
    wait_ingress_taken();
    for (int s = 0; s < NUM_SLICES; s++) begin
      wait_left(filled[s][CONFLICT_ENTRIES - 1]);
      if (slice_held(s) != CONFLICT_ENTRIES) fail($sformatf("slice %0d holds %0d forced writes, expected %0d", s, slice_held(s), CONFLICT_ENTRIES));
      held_rec.delete(line_index[longint'(filled[s][0])][0]);
    end
    for (int k = 1; k < CONFLICT_ENTRIES; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) stim.push_write(s, filled[s][k]);
      wait_ingress_taken();
      for (int s = 0; s < NUM_SLICES; s++) wait_held(s, CONFLICT_ENTRIES - 1);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      extra[s] = stim.fresh_line(s);
      hold_line[longint'(extra[s])] = 1'b1;
      stim.push_write(s, extra[s], 1'b1);
    end
    wait_ingress_taken();
    for (int s = 0; s < NUM_SLICES; s++) begin
      wait_left(extra[s]);
      held_rec.delete(line_index[longint'(filled[s][1])][0]);
      wait_held(s, CONFLICT_ENTRIES - 1);
      stim.push_write(s, extra[s]);
    end
    wait_ingress_taken();
    for (int s = 0; s < NUM_SLICES; s++) wait_left(extra[s]);
    drain();
    cpl_lat_min = 1;
    cpl_lat_max = 32;
  endtask

  // notice bursts against lookups
  // all four ports and a notice burst on one slice
  task automatic notice_burst(int slice);
    localparam int LOOKUP_WAIT_LIMIT = 200;
    logic [39:0] burst [$];
    int first_notice = notice_log.size();
    int first_write = writes.size();
    int share [NUM_PORTS];
    int taken = 0;
    longint t_from;
    longint t_to;
    real rate;

    latency_max[slice] = 0;
    for (int n = 0; n < 64; n++) begin
      logic [39:0] a = stim.fresh_line(slice);
      stim.push_notice(1'b1, a);
      if (n >= 8) stim.push_notice(1'b0, burst[n - 8]);
      burst.push_back(a);
    end
    for (int k = 0; k < 60; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, (k % 10 == 5) ? burst[k + p] : stim.fresh_line(slice));
    end
    wait_ingress_taken();
    wait_notices_taken();

    // rate while both notices and headers wait
    t_from = notice_log[first_notice + 10].t;
    t_to = min2(notice_log[notice_log.size() - 1].t, writes[writes.size() - 1].t_first) - 10;
    for (int p = 0; p < NUM_PORTS; p++) share[p] = 0;
    for (int i = first_write; i < writes.size(); i++) begin
      if (writes[i].t_first >= t_from && writes[i].t_first <= t_to) begin
        share[writes[i].port]++;
        taken++;
      end
    end
    rate = real'(taken) / real'(t_to - t_from + 1);
    drain();
    info($sformatf("notice burst in slice %0d: %0.3f writes a cycle from edge %0d to %0d, ports %0d %0d %0d %0d, longest latency %0d",
                   slice, rate, t_from, t_to, share[0], share[1], share[2], share[3], latency_max[slice]));
    if (rate < 0.45) fail($sformatf("slice %0d took %0.3f writes a cycle under a notice burst, below two lookups per read-modify-write", slice, rate));
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (share[p] * 5 < taken) fail($sformatf("port %0d got %0d of %0d lookups in slice %0d under the notice burst", p, share[p], taken, slice));
    end
    if (latency_max[slice] > LOOKUP_WAIT_LIMIT)
      fail($sformatf("lookups in slice %0d waited up to %0d cycles behind the notice burst", slice, latency_max[slice]));
  endtask

  // every port on one slice
  task automatic shared_slice(int slice);
    localparam int SHARE_WRITES = 40;
    localparam int SHARE_SLACK = 2;
    int share [NUM_PORTS] = '{default: 0};
    int first_write = writes.size();
    longint t_done = -1;
    int least = SHARE_WRITES;

    for (int k = 0; k < SHARE_WRITES; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, stim.fresh_line(slice));
    end
    wait_ingress_taken();

    // writes of each port by the edge at which the first port had all of its own
    for (int i = first_write; i < writes.size(); i++) begin
      share[writes[i].port]++;
      if (share[writes[i].port] == SHARE_WRITES && t_done < 0) t_done = writes[i].t_first;
    end
    share = '{default: 0};
    for (int i = first_write; i < writes.size() && writes[i].t_first <= t_done; i++) share[writes[i].port]++;
    foreach (share[p]) least = (share[p] < least) ? share[p] : least;
    info($sformatf("four ports on slice %0d: %0d %0d %0d %0d writes taken by edge %0d",
                   slice, share[0], share[1], share[2], share[3], t_done));
    if (least < SHARE_WRITES - SHARE_SLACK)
      fail($sformatf("slice %0d served its ports unevenly: by edge %0d one port had %0d writes taken and another %0d",
                     slice, t_done, SHARE_WRITES, least));
    drain();
  endtask

  // allocations waiting in the notice queue behind lookups, looked up
  task automatic waiting_allocations(int slice);
    localparam int STREAM = 40;
    localparam int WAITING = 4;
    logic [39:0] waiting [2][WAITING];

    cpl_lat_max = 4;
    for (int round = 0; round < 4; round++) begin
      int half = round % 2;
      longint base = cycle + 10;

      // Forced writes keep the lookups coming without taking tracker entries, and four
      // allocations stay below the urgent level, so they wait until the stream ends.
      for (int k = 0; k < STREAM; k++) begin
        for (int p = 1; p < NUM_PORTS; p++) stim.push_write(p, stim.fresh_line(slice), 1'b1, 0, 0, base);
      end
      for (int k = 0; k < WAITING; k++) begin
        if (round < 2) waiting[half][k] = stim.fresh_line(slice);
        else waiting[half][k][39:2] = ~waiting[half][k][39:2];
        stim.push_notice(1'b1, waiting[half][k], 0, base + 16);
        stim.push_write(0, waiting[half][k], 1'b0, 0, 0, base + 28, 1'b1);
      end
      wait_ingress_taken();
      drain();
      for (int k = 0; k < WAITING; k++) begin
        int i = write_from(waiting[half][k], 0);
        if (i < 0 || writes[i].t_egress < 0 || writes[i].trk[5:0] >= TRACKER_BASE)
          fail($sformatf("write to line %h, whose allocation waited in the notice queue of slice %0d, did not leave coherent%s",
                         waiting[half][k], slice, (i < 0) ? "" : {": ", describe(i)}));
      end

      // Two rounds fill the eight queue entries once, and the eight evictions bring the
      // write pointer back, so rounds 2 and 3 put the same lines, inverted, in the same entries.
      if (half == 1) begin
        for (int k = 0; k < 2 * WAITING; k++) stim.push_notice(1'b0, waiting[k / WAITING][k % WAITING]);
        wait_notices_taken();
        drain();
      end
    end
    cpl_lat_max = 32;
  endtask

  task automatic test_sram_port();
    logic [39:0] burst [$];
    real worst;

    control_write(32'h0000_000F);
    for (int slice = 0; slice < NUM_SLICES; slice++) notice_burst(slice);

    // burst beside other slices
    clear_accept_times();
    burst.delete();
    for (int n = 0; n < 200; n++) begin
      logic [39:0] a = stim.fresh_line(1);
      stim.push_notice(1'b1, a);
      if (n >= 8) stim.push_notice(1'b0, burst[n - 8]);
      burst.push_back(a);
    end
    for (int k = 0; k < 200; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, stim.fresh_line((p + k) % 3 == 0 ? 0 : (p + k) % 3 + 1));
    end
    wait_ingress_taken();
    report_intervals("notice burst in slice 1, writes elsewhere", 20, worst);
    drain();

    // ports served in turn
    for (int slice = 0; slice < NUM_SLICES; slice++) shared_slice(slice);

    waiting_allocations(2);
  endtask

  // lookups and notices to one set
  task automatic test_notice_order();
    int probes = 0;
    int seen = 0;
    logic [39:0] probe [$];
    logic [39:0] nine [9];
    logic [39:0] load [$];
    int x;
    int n;

    control_write(32'h0000_000F);

    // lookup and allocation, all offsets
    for (int off = -8; off <= 8; off++) begin
      int s = (off + 8) % NUM_SLICES;
      int set = stim.rand_range(0, SETS - 1);
      logic [39:0] looked = stim.fresh_line(s, set);
      logic [39:0] cached = stim.fresh_line(s, set);
      longint base = cycle + 20;
      stim.push_notice(1'b1, cached, 0, base);
      stim.push_write(0, looked, 1'b0, 0, 0, base + off);
      wait_cycles(60);
      stim.push_write(1, cached, 1'b0, 0, 0, 0, 1'b1);
      stim.push_write(2, looked, 1'b0, 0, 0, 0, 1'b1);
      wait_cycles(40);
    end

    // two notices back to back
    for (int s = 0; s < NUM_SLICES; s++) begin
      int set = stim.rand_range(0, SETS - 1);
      logic [39:0] first = stim.fresh_line(s, set);
      logic [39:0] second = stim.fresh_line(s, set);
      logic [39:0] third = stim.fresh_line(s, set);
      stim.push_notice(1'b1, first);
      stim.push_notice(1'b1, second);
      wait_notices_taken();
      wait_cycles(10);
      stim.push_write(s, first);
      stim.push_write((s + 1) % NUM_PORTS, second);
      wait_ingress_taken();
      wait_cycles(40);
      stim.push_notice(1'b0, first);
      stim.push_notice(1'b0, second);
      stim.push_notice(1'b1, third);
      stim.push_notice(1'b0, third);
      wait_notices_taken();
      wait_cycles(10);
      stim.push_write(s, first);
      stim.push_write((s + 1) % NUM_PORTS, second);
      stim.push_write((s + 2) % NUM_PORTS, third);
      wait_ingress_taken();
      wait_cycles(40);
    end

    // nine allocations, nine evictions
    x = stim.rand_range(0, SETS - 1);
    for (int k = 0; k < 9; k++) begin
      nine[k] = stim.fresh_line(3, x);
      stim.push_notice(1'b1, nine[k]);
    end
    wait_notices_taken();
    wait_cycles(10);
    for (int k = 0; k < 9; k++) stim.push_write(k % NUM_PORTS, nine[k]);
    stim.push_write(1, stim.fresh_line(3, x));
    wait_ingress_taken();
    wait_cycles(80);
    for (int k = 8; k >= 0; k--) stim.push_notice(1'b0, nine[k]);
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(2, nine[0]);
    stim.push_write(3, nine[8]);
    stim.push_write(0, stim.fresh_line(3, x));
    wait_ingress_taken();
    drain();

    // eviction under lookup load
    cpl_lat_min = 1;
    cpl_lat_max = 4;
    for (int k = 0; k < 64; k++) begin
      load.push_back(stim.fresh_line(2));
      stim.push_notice(1'b1, load[k]);
    end
    wait_notices_taken();
    wait_cycles(20);
    for (int k = 0; k < 300; k++) begin
      for (int p = 1; p < NUM_PORTS; p++) stim.push_write(p, load[stim.rand_range(0, 63)]);
    end
    wait_cycles(40);
    for (int round = 0; round < 6; round++) begin
      logic [39:0] evicted = stim.fresh_line(2);
      stim.push_notice(1'b1, evicted);
      wait_notices_taken();
      wait_cycles(30);
      stim.push_notice(1'b0, evicted);
      wait_notices_taken();
      stim.push_write(0, evicted, 1'b0, 0, 0, last_notice_edge() + VIS_DECISION - 1);
      wait_cycles(30);
    end
    wait_ingress_taken();
    drain();
    cpl_lat_min = 1;
    cpl_lat_max = 32;

    // queue near full
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 30; k++) begin
        logic [39:0] a = stim.fresh_line(3, stim.rand_range(0, 127));
        stim.push_notice(1'b1, a);
        stim.push_notice(1'b0, a);
      end
      probe.push_back(stim.fresh_line(3, 128 + round));
      probe.push_back(stim.fresh_line(3, 128 + round));
      stim.push_notice(1'b1, probe[2 * round]);
      stim.push_notice(1'b1, probe[2 * round + 1]);
      probes += 2;
    end
    n = 0;
    while (seen < probes) begin
      @(posedge clk);
      for (int k = notice_log.size() - 1; k >= 0 && k >= notice_log.size() - 4; k--) begin
        if (seen < probes && notice_log[k].addr == probe[seen] && notice_log[k].alloc) begin
          stim.push_write(seen % NUM_PORTS, probe[seen], 1'b0, 0, 0, notice_log[k].t + VIS_DECISION - 1);
          seen++;
        end
      end
      n++;
      if (n > 20000) begin
        fail("bench: probe notices were not taken");
        break;
      end
    end
    wait_notices_taken();
    wait_ingress_taken();
  endtask

  // line slots a port has taken since the core reset, in order
  function automatic int slots_taken(int port);
    int count = 0;
    for (int i = judge_from; i < writes.size(); i++) begin
      if (writes[i].port == port && writes[i].t_second >= 0) count++;
    end
    return count;
  endfunction

  // a revoke from every tracker entry, with every port, slot bit and line bit both ways
  task automatic revoke_every_entry();
    int first_slot [6] = '{0, 1, 2, 4, 8, 16};
    int round_port [6] = '{0, 3, 1, 2, 0, 3};
    logic [39:0] held [TRACKER_ENTRIES];

    foreach (first_slot[r]) begin
      int s = r % NUM_SLICES;
      int p = round_port[r];
      int e = p / 2;
      int fillers = (p == 2 * e) ? EGRESS_CREDITS : 0;
      int pad = ((first_slot[r] - slots_taken(p) - fillers) % LINE_SLOTS + LINE_SLOTS) % LINE_SLOTS;

      // Slots are taken in order, so padding the port puts slot first_slot[r] + k in entry k,
      // and rounds that differ in one bit of first_slot flip that bit of every entry's slot.
      for (int k = 0; k < pad; k++) stim.push_write(p, stim.fresh_line((s + 1) % NUM_SLICES), 1'b1);
      drain();
      use_up_credits(e);

      // held memory writes fill the entries from the lowest, with the lines inverted in odd rounds
      for (int k = 0; k < TRACKER_ENTRIES; k++) begin
        if (r % 2 == 0) held[k] = stim.fresh_line(s);
        else held[k] = {~held[k][39:2], 2'(s)};
        stim.push_write(p, held[k], 1'b0, 0, 0, 0, 1'b1);
      end
      wait_ingress_taken();
      wait_cycles(30);
      foreach (held[k]) stim.push_notice(1'b1, held[k]);
      wait_notices_taken();
      wait_cycles(20);
      credit_hold[e] = 1'b0;
      wait_left(held[TRACKER_ENTRIES - 1]);
      foreach (held[k]) begin
        int i = write_from(held[k], p);
        if (i < 0 || writes[i].t_egress < 0 || !writes[i].coherent || writes[i].trk[5:0] < TRACKER_BASE)
          fail($sformatf("memory write %0d of %0d held in slice %0d was not revoked by the allocation of its line%s",
                         k, TRACKER_ENTRIES, s, (i < 0) ? "" : {": ", describe(i)}));
      end
      foreach (held[k]) stim.push_notice(1'b0, held[k]);
      drain();
    end
  endtask

  // stale memory decisions
  task automatic test_stale_memory();
    logic [39:0] held_lines [NUM_SLICES];
    int offsets [10] = '{-2, 0, 2, 4, 6, 8, 10, 14, 20, 40};
    logic [39:0] line;

    control_write(32'h0000_000F);
    foreach (offsets[k]) begin
      longint base;
      use_up_credits(0);
      line = stim.fresh_line(1 + k % 3);
      base = cycle + 10;
      stim.push_write(1, line, 1'b0, 0, 0, base, 1'b1);
      stim.push_notice(1'b1, line, 0, base + offsets[k]);
      wait_cycles(70);
      credit_hold[0] = 1'b0;
      wait_cycles(60);
      info($sformatf("allocation %0d cycles after the write: %s, coherent %b", offsets[k],
                     describe(line_index[longint'(line)][0]), writes[line_index[longint'(line)][0]].coherent));
    end
    drain();

    // allocation around the start of the egress transfer
    for (int d = -12; d <= 4; d++) begin
      longint credit_edge;
      int i;
      use_up_credits(0);
      line = stim.fresh_line(1 + (d + 12) % 3);
      stim.push_write(1, line);
      wait_cycles(30);
      credit_edge = cycle + 10;
      stim.push_notice(1'b1, line, 0, credit_edge + d);
      wait_cycles(10);
      credit_hold[0] = 1'b0;
      wait_left(line);
      i = last_write_of(line);
      info($sformatf("allocation %0d cycles before the line left: %s, coherent %b", writes[i].t_egress - last_notice_edge(), describe(i), writes[i].coherent));
      wait_cycles(20);
    end
    drain();

    // revokes from every port in every slice
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        longint base;
        use_up_credits(p / 2);
        line = stim.fresh_line(s);
        hold_line[longint'(line)] = 1'b1;
        base = cycle + 10;
        stim.push_write(p, line, 1'b0, 0, 0, base, 1'b1);
        stim.push_notice(1'b1, line, 0, base + 2 * VIS_EGRESS);
        wait_cycles(60);
        credit_hold[p / 2] = 1'b0;
        wait_left(line);
        if (!writes[last_write_of(line)].coherent) fail($sformatf("%s was not revoked", describe(last_write_of(line))));

        // the revoked write stays in flight until its completion
        stim.push_write((p + 1) % NUM_PORTS, line);
        wait_ingress_taken();
        wait_left(line);
        held_rec.delete(line_index[longint'(line)][0]);
      end
    end
    drain();

    revoke_every_entry();

    // memory writes held while coherent lines leave the other egress port
    use_up_credits(1);
    for (int s = 0; s < NUM_SLICES; s++) begin
      held_lines[s] = stim.fresh_line(s);
      stim.push_write(3, held_lines[s], 1'b0, 0, 0, 0, 1'b1);
    end
    wait_ingress_taken();
    for (int k = 0; k < 96; k++) stim.push_write(k % 2, stim.fresh_line(k % NUM_SLICES), 1'b1);
    wait_ingress_taken();
    wait_cycles(40);
    for (int s = 0; s < NUM_SLICES; s++) stim.push_write(2, held_lines[s], 1'b0, 0, 0, 0, 1'b1);
    wait_ingress_taken();
    wait_cycles(40);
    credit_hold[1] = 1'b0;
    drain();

    // tracker full
    for (int s = 0; s < NUM_SLICES; s++) begin
      use_up_credits(1);
      for (int k = 0; k < TRACKER_ENTRIES + 4; k++) stim.push_write(3, stim.fresh_line(s), 1'b0, 0, 0, 0, 1'b1);
      wait_ingress_taken();
      wait_cycles(60);
      credit_hold[1] = 1'b0;
      drain();
    end

    // allocation after leaving
    line = stim.fresh_line(2);
    stim.push_write(2, line);
    drain();
    stim.push_notice(1'b1, line);
    wait_notices_taken();
  endtask

  // one allocation a cycle into full sets, spread over the slices
  task automatic overflow_stream(int set, int events);
    logic [39:0] outside [NUM_SLICES];
    longint events_before = exp_overflow;

    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) stim.push_notice(1'b1, stim.fresh_line(s, set));
      outside[s] = stim.fresh_line(s, set);
    end
    wait_notices_taken();
    max_cycles = max2(max_cycles, cycle + 2 * events + 20000);
    for (int k = 0; k < events; k++) stim.push_notice(1'b1, outside[k % NUM_SLICES]);
    wait_notices_taken(4 * events);
    wait_cycles(20);
    info($sformatf("%0d allocations found their set full", exp_overflow - events_before));
  endtask

  // overflow and parity injection
  task automatic test_overflow_parity();
    logic [39:0] lines [10];
    logic [39:0] parity_line;
    logic [39:0] second;
    int x = stim.rand_range(0, SETS - 1);
    int x_sat = (x + 17) % SETS;
    int y = stim.rand_range(0, SETS - 1);
    int y_evict = (y + 33) % SETS;
    int z;

    control_write(32'h0000_000F);

    // ten allocations, eight ways
    for (int k = 0; k < 10; k++) begin
      lines[k] = stim.fresh_line(2, x);
      stim.push_notice(1'b1, lines[k]);
    end
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(0, lines[9]);
    stim.push_write(1, lines[0]);
    stim.push_write(2, stim.fresh_line(2, x));
    wait_ingress_taken();
    wait_cycles(60);

    // unmatched evictions
    stim.push_notice(1'b0, lines[9]);
    stim.push_notice(1'b0, lines[8]);
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(3, stim.fresh_line(2, x));
    stim.push_write(0, lines[9]);
    wait_ingress_taken();
    wait_cycles(60);
    for (int k = 0; k < 8; k++) stim.push_notice(1'b0, lines[k]);
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(1, lines[0]);
    wait_ingress_taken();
    wait_cycles(60);

    // overflow in every slice, duplicate into a full set
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      int set = stim.rand_range(0, SETS - 1);
      logic [39:0] full_set [9];
      for (int k = 0; k < 8; k++) begin
        full_set[k] = stim.fresh_line(slice, set);
        stim.push_notice(1'b1, full_set[k]);
      end
      stim.push_notice(1'b1, full_set[3]);
      wait_notices_taken();
      wait_cycles(10);
      stim.push_write(slice, stim.fresh_line(slice, set));
      wait_ingress_taken();
      wait_cycles(40);
      full_set[8] = stim.fresh_line(slice, set);
      stim.push_notice(1'b1, full_set[8]);
      wait_notices_taken();
      wait_cycles(10);
      stim.push_write(slice, stim.fresh_line(slice, set));
      wait_ingress_taken();
      wait_cycles(40);
      stim.push_notice(1'b0, full_set[8]);
      wait_notices_taken();
      wait_cycles(10);
      stim.push_write(slice, full_set[3]);
      stim.push_write((slice + 1) % NUM_PORTS, stim.fresh_line(slice, set));
      wait_ingress_taken();
      wait_cycles(40);
    end

    // saturation until reset
    for (int k = 0; k < 17; k++) stim.push_notice(1'b1, stim.fresh_line(2, x_sat));
    for (int k = 0; k < 9; k++) stim.push_notice(1'b0, stim.fresh_line(2, x_sat));
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(2, stim.fresh_line(2, x_sat));
    wait_ingress_taken();
    drain();

    // bad-parity way
    control_write(32'h0000_002F);
    wait_cycles(20);
    parity_line = stim.fresh_line(1, y);
    stim.push_notice(1'b1, parity_line);
    wait_notices_taken();
    wait_cycles(INJECT_GUARD + 20);
    control_write(32'h0000_000F);
    wait_cycles(20);
    stim.push_write(0, parity_line);
    stim.push_write(1, stim.fresh_line(1, y));
    wait_ingress_taken();
    wait_cycles(60);
    stim.push_notice(1'b0, parity_line);
    second = stim.fresh_line(1, y);
    stim.push_notice(1'b1, second);
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(2, second);
    wait_ingress_taken();
    wait_cycles(60);
    stim.push_notice(1'b0, second);
    wait_notices_taken();
    wait_cycles(10);
    stim.push_write(3, stim.fresh_line(1, y));
    wait_ingress_taken();

    // eviction under injection
    second = stim.fresh_line(1, y_evict);
    stim.push_notice(1'b1, second);
    wait_notices_taken();
    wait_cycles(INJECT_GUARD + 20);
    control_write(32'h0000_002F);
    wait_cycles(20);
    stim.push_notice(1'b0, second);
    wait_notices_taken();
    wait_cycles(INJECT_GUARD + 20);
    control_write(32'h0000_000F);
    wait_cycles(20);
    stim.push_write(0, second);
    stim.push_write(1, stim.fresh_line(1, y_evict));
    wait_ingress_taken();
    drain();
    check_counters();

    // OVERFLOW_EVENTS past 16 bits
    z = (y + SETS / 2) % SETS;
    while (z == x || z == x_sat || z == y || z == y_evict) z = (z + 1) % SETS;
    overflow_stream(z, OVERFLOW_STREAM);
    check_counters();

    // reset clears the filter
    core_reset();
    wait_init();
    control_write(32'h0000_000F);
    stim.push_write(0, stim.fresh_line(2, x_sat), 1'b0, 2);
    stim.push_write(1, stim.fresh_line(1, y), 1'b0, 2);
    stim.push_write(2, stim.fresh_line(1, y_evict), 1'b0, 2);
    wait_ingress_taken();
  endtask

  // protocol errors and registers
  task automatic test_errors_regs();
    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'h804, 12'h808, 12'hFFC};
    logic [11:0] counters [7] = '{REG_MEM_WRITES, REG_COH_WRITES, REG_OVERFLOW_EVENTS, REG_PARITY_ERRORS,
                                   REG_NOTICE_ERRORS, REG_INGRESS_ERRORS, REG_CPL_ERRORS};
    logic [39:0] line;
    logic [7:0] trk;
    int lines_before;
    completion_t c;

    // registers
    expect_write(REG_ID, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_EXPECTED);
    control_write(32'h0000_00A5);
    expect_read(REG_CONTROL, 32'h0000_00A5);
    control_write(32'h0000_005A);
    expect_read(REG_CONTROL, 32'h0000_005A);
    control_write(32'h0000_0000);
    expect_read(REG_CONTROL, 32'h0);
    expect_write(REG_STATUS, 32'h0);
    expect_read(REG_STATUS, 32'h1, 32'h1);
    foreach (counters[k]) begin
      expect_read(counters[k], 32'h0);
      expect_write(counters[k], 32'hFFFF_FFFF);
      expect_read(counters[k], 32'h0);
    end
    scratch_write(32'hFFFF_FFFF);
    expect_read(REG_SCRATCH, 32'hFFFF_FFFF);
    scratch_write(32'h0000_0000);
    expect_read(REG_SCRATCH, 32'h0);
    scratch_write(32'h1234_5678);
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k]);
      expect_error(1'b1, unmapped[k]);
    end
    expect_read(REG_SCRATCH, 32'h1234_5678);
    expect_read(REG_CONTROL, 32'h0);
    control_write(32'h0000_000F);
    wait_cycles(INJECT_GUARD);

    // framing errors
    for (int p = 0; p < NUM_PORTS; p++) stim.push_orphan(p);
    stim.push_write(2, stim.fresh_line(3), 1'b0, 0, 0, 0, 1'b0, 1'b1);
    stim.push_write(2, stim.fresh_line(0));
    stim.push_write(0, stim.fresh_line(1), 1'b0, 0, 3);
    stim.push_orphan(0);
    stim.push_write(0, stim.fresh_line(2));

    // notice errors
    line = stim.fresh_line(0);
    stim.push_notice(1'b1, line);
    stim.push_notice(1'b1, line);
    stim.push_notice(1'b0, stim.fresh_line(0));
    stim.push_notice(1'b0, line);
    stim.push_notice(1'b0, line);
    wait_notices_taken();
    wait_ingress_taken();
    drain();

    // stray completions
    c.due = 0;
    c.rec = -1;
    c.trk = {2'd0, 6'd5};
    cpl_pending.push_back(c);
    c.trk = {2'd3, 6'd40};
    cpl_pending.push_back(c);
    c.trk = {2'd1, 6'd50};
    cpl_pending.push_back(c);
    c.trk = {2'd2, 6'd1};
    cpl_pending.push_back(c);
    c.trk = {2'd2, 6'd2};
    cpl_pending.push_back(c);
    wait_cycles(20);

    // duplicate completion
    stim.push_write(1, stim.fresh_line(1), 1'b1);
    drain();
    trk = writes[writes.size() - 1].trk;
    c.trk = trk;
    cpl_pending.push_back(c);
    wait_cycles(20);

    // credits beyond the maximum
    credit_extra[0] = 3;
    wait_cycles(10);
    credit_hold[0] = 1'b1;
    lines_before = eg_lines[0];
    for (int k = 0; k < EGRESS_CREDITS + 4; k++) stim.push_write(k % 2, stim.fresh_line(k % NUM_SLICES), 1'b1);
    wait_cycles(120);
    info($sformatf("egress 0 sent %0d lines on %0d credits", eg_lines[0] - lines_before, EGRESS_CREDITS));
    if (eg_lines[0] - lines_before != EGRESS_CREDITS)
      fail($sformatf("egress 0 sent %0d lines on %0d credits", eg_lines[0] - lines_before, EGRESS_CREDITS));
    credit_hold[0] = 1'b0;
    wait_ingress_taken();
  endtask

  // writes to one line
  task automatic test_same_line();
    logic [39:0] line;
    logic [39:0] shared [4];
    longint base;
    int memory_lines;

    control_write(32'h0000_000F);

    // one port, first held
    use_up_credits(0);
    line = stim.fresh_line(1);
    stim.push_write(0, line, 1'b0, 0, 0, 0, 1'b1);
    stim.push_write(0, line, 1'b0, 0, 0, 0, 1'b1);
    wait_ingress_taken();
    wait_cycles(40);
    credit_hold[0] = 1'b0;
    wait_cycles(40);
    use_up_credits(0);
    line = stim.fresh_line(2);
    for (int k = 0; k < 3; k++) stim.push_write(1, line, 1'b0, 0, 0, 0, 1'b1);
    wait_ingress_taken();
    wait_cycles(40);
    credit_hold[0] = 1'b0;
    wait_cycles(40);

    // forced write in flight
    cpl_hold[3] = 1'b1;
    line = stim.fresh_line(3);
    stim.push_write(2, line, 1'b1, 0, 0, 0, 1'b1);
    stim.push_write(2, line, 1'b0, 0, 0, 0, 1'b1);
    wait_cycles(80);
    cpl_hold[3] = 1'b0;
    drain();

    // four ports on one line
    for (int stagger = 0; stagger < 2; stagger++) begin
      use_up_credits(0);
      use_up_credits(1);
      line = stim.fresh_line(1 + stagger);
      base = cycle + 10;
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, line, 1'b0, 0, 0, base + stagger * p, 1'b1);
      wait_cycles(60);
      credit_hold = '{default: 1'b0};
      drain();
      memory_lines = 0;
      for (int k = 0; k < line_index[longint'(line)].size(); k++) begin
        if (writes[line_index[longint'(line)][k]].trk[5:0] >= TRACKER_BASE) memory_lines++;
      end
      info($sformatf("four writes to one line %s: %0d took the memory path", stagger ? "one cycle apart" : "in one cycle", memory_lines));
      if (memory_lines > 1) fail("more than one write to one line took the memory path while the others were in flight");
    end

    // memory again after completion
    line = stim.fresh_line(2);
    stim.push_write(3, line, 1'b1);
    drain();
    stim.push_write(2, line, 1'b0, 0, 0, 0, 1'b1);
    drain();

    // shared lines at full rate
    for (int s = 0; s < NUM_SLICES; s++) shared[s] = stim.fresh_line(s);
    for (int k = 0; k < 200; k++) begin
      for (int p = 0; p < NUM_PORTS; p++) stim.push_write(p, shared[(k + p) % NUM_SLICES]);
    end
    wait_ingress_taken();
  endtask

  // counterexamples of the protocol models
  string scenario = "";

  function automatic void begin_scenario(string name);
    scenario = name;
    info($sformatf("scenario %s", name));
  endfunction

  // latest write to a line from one port
  function automatic int write_from(logic [39:0] addr, int port);
    longint key = longint'(addr);
    if (!line_index.exists(key)) return -1;
    for (int k = line_index[key].size() - 1; k >= 0; k--) begin
      if (writes[line_index[key][k]].port == port) return line_index[key][k];
    end
    return -1;
  endfunction

  function automatic longint notice_edge(bit alloc, logic [39:0] addr);
    for (int k = notice_log.size() - 1; k >= 0; k--) begin
      if (notice_log[k].alloc == alloc && notice_log[k].addr == addr) return notice_log[k].t;
    end
    return -1;
  endfunction

  // the scenario holds only at the edges it names
  function automatic void expect_timing(string what, longint got, longint wanted);
    if (got != wanted) fail($sformatf("bench: %s: %s at edge %0d, not %0d", scenario, what, got, wanted));
  endfunction

  function automatic void expect_left(int i, bit coherent, bit tracker_entry, string what);
    string entry_kind = tracker_entry ? "memory-path tracker" : "conflict-table";
    if (i < 0 || writes[i].t_egress < 0)
      fail($sformatf("%s: %s did not leave", scenario, what));
    else if (writes[i].coherent != coherent || (writes[i].trk[5:0] >= TRACKER_BASE) != tracker_entry)
      fail($sformatf("%s: %s, %s, left with coherent %b and id %h, expected coherent %b and a %s entry",
                     scenario, what, describe(i), writes[i].coherent, writes[i].trk, coherent, entry_kind));
  endfunction

  function automatic bit memory_path(int i);
    return i >= 0 && !writes[i].coherent && writes[i].trk[5:0] >= TRACKER_BASE;
  endfunction

  // hold one egress port with forced lines of slices 1 to 3
  task automatic hold_egress(int e, int port);
    credit_hold[e] = 1'b1;
    for (int k = 0; k < EGRESS_CREDITS; k++) stim.push_write(port, stim.fresh_line(1 + k % 3), 1'b1);
    wait_until(WAIT_CREDITS_USED, e, 0, 2000);
  endtask

  // tests/cases/back_to_back_same_line.txt
  task automatic case_back_to_back_same_line();
    int first_port [3] = '{0, 2, 1};
    int second_port [3] = '{1, 3, 2};

    begin_scenario("back_to_back_same_line");
    foreach (first_port[k]) begin
      logic [39:0] line = stim.fresh_line(0);
      longint base = cycle + 10;
      int one;
      int two;

      // both accepted at one edge
      stim.push_write(first_port[k], line, 1'b0, 0, 0, base, 1'b1);
      stim.push_write(second_port[k], line, 1'b0, 0, 0, base, 1'b1);
      drain();
      one = write_from(line, first_port[k]);
      two = write_from(line, second_port[k]);
      expect_timing("first write accepted", writes[one].t_first, base);
      expect_timing("second write accepted", writes[two].t_first, base);
      if (memory_path(one) == memory_path(two))
        fail($sformatf("%s: of %s and %s, %0d took the memory path, expected exactly one", scenario,
                       describe(one), describe(two), int'(memory_path(one)) + int'(memory_path(two))));

      // one edge apart, so that the first is decided first, plain and then forced
      for (int forced = 0; forced < 2; forced++) begin
        line = stim.fresh_line(0);
        base = cycle + 10;
        stim.push_write(first_port[k], line, forced[0], 0, 0, base, 1'b1);
        stim.push_write(second_port[k], line, 1'b0, 0, 0, base + 1, 1'b1);
        drain();
        one = write_from(line, first_port[k]);
        two = write_from(line, second_port[k]);
        expect_timing("first write accepted", writes[one].t_first, base);
        expect_timing("second write accepted", writes[two].t_first, base + 1);
        expect_left(one, forced[0], !forced[0], forced ? "forced first write" : "first write");
        expect_left(two, 1'b1, 1'b0, "write decided next");
      end
    end
  endtask

  // tests/cases/cross_port_line_order.txt
  task automatic case_cross_port_line_order();
    int first_port [4] = '{1, 1, 0, 0};
    int second_port [4] = '{0, 0, 2, 2};
    int filler_port [4] = '{1, 0, 1, 0};
    int gaps [2] = '{1, 4};

    begin_scenario("cross_port_line_order");
    foreach (first_port[k]) begin
      foreach (gaps[g]) begin
        logic [39:0] line = stim.fresh_line(0);
        longint base;
        int one;
        int two;

        // both lines wait for credits, so the pair order decides
        hold_egress(0, filler_port[k]);
        if (second_port[k] >= 2) hold_egress(1, 2 + filler_port[k]);
        base = cycle + 10;
        stim.push_write(first_port[k], line, 1'b0, 0, 0, base, 1'b1);
        stim.push_write(second_port[k], line, 1'b0, 0, 0, base + gaps[g], 1'b1);
        wait_cycles(40);
        drain();
        one = write_from(line, first_port[k]);
        two = write_from(line, second_port[k]);
        expect_timing("W1 accepted", writes[one].t_first, base);
        expect_timing("W2 accepted", writes[two].t_first, base + gaps[g]);
        expect_left(one, 1'b0, 1'b1, "W1");
        expect_left(two, 1'b1, 1'b0, "W2, decided while W1 held the tracker");
        info($sformatf("%s: W1 on port %0d left at edge %0d, W2 on port %0d accepted %0d later left at edge %0d", scenario,
                       first_port[k], writes[one].t_egress, second_port[k], gaps[g], writes[two].t_egress));
      end
    end
  endtask

  // tests/cases/notice_beside_lookup.txt
  task automatic case_notice_beside_lookup();
    begin_scenario("notice_beside_lookup");
    for (int n = 0; n < 3 * NUM_SLICES; n++) begin
      int s = n % NUM_SLICES;
      int offset = n / NUM_SLICES - 1;
      int set = stim.rand_range(0, SETS - 1);
      logic [39:0] line_a = stim.fresh_line(s, set);
      logic [39:0] line_b = stim.fresh_line(s, set);
      longint a = cycle + 10;
      int i;

      // the write one edge ahead of the allocation, as found, and then at its edge and one after
      stim.push_write(0, line_a, 1'b0, 0, 0, a + offset, 1'b1);
      stim.push_notice(1'b1, line_a, 0, a);
      stim.push_notice(1'b1, line_b, 0, a + 1);
      drain();
      i = write_from(line_a, 0);
      expect_timing("write to A accepted", writes[i].t_first, a + offset);
      expect_timing("allocation of A accepted", notice_edge(1'b1, line_a), a);
      expect_timing("allocation of B accepted", notice_edge(1'b1, line_b), a + 1);
      expect_left(i, 1'b1, 1'b0, "write to A beside its allocation");

      // A in way 0 and B in way 1, both evicted without error
      stim.push_notice(1'b0, line_a);
      stim.push_notice(1'b0, line_b);
      wait_notices_taken();
      wait_cycles(40);
      expect_read(REG_NOTICE_ERRORS, 32'(exp_notice_err));
      stim.push_write(1, line_a, 1'b0, 0, 0, 0, 1'b1);
      stim.push_write(2, line_b, 1'b0, 0, 0, 0, 1'b1);
      drain();
      expect_left(write_from(line_a, 1), 1'b0, 1'b1, "write to A after its eviction");
      expect_left(write_from(line_b, 2), 1'b0, 1'b1, "write to B after its eviction");
    end
  endtask

  // tests/cases/revoke_same_edge.txt
  task automatic case_revoke_same_edge();
    begin_scenario("revoke_same_edge");
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [39:0] line = stim.fresh_line(s);
      longint a;
      int i;

      hold_egress(0, 1);
      a = cycle + 10;
      stim.push_write(0, line, 1'b0, 0, 0, a - 3, 1'b1);
      stim.push_notice(1'b1, line, 0, a);
      wait_cycles(10 + 12);
      credit_hold[0] = 1'b0;
      wait_left(line);
      i = write_from(line, 0);
      expect_timing("write accepted", writes[i].t_first, a - 3);
      expect_timing("allocation accepted", notice_edge(1'b1, line), a);
      expect_left(i, 1'b1, 1'b1, "write decided as its allocation arrived");
      drain();
      expect_read(REG_CPL_ERRORS, 32'(exp_cpl_err));

      // the completion freed the tracker entry
      stim.push_notice(1'b0, line);
      wait_notices_taken();
      wait_cycles(40);
      stim.push_write(2, line, 1'b0, 0, 0, 0, 1'b1);
      drain();
      expect_left(write_from(line, 2), 1'b0, 1'b1, "write after the eviction");
    end
  endtask

  // tests/cases/notice_queue_room.txt
  task automatic case_notice_queue_room();
    int port_counts [2] = '{1, NUM_PORTS};

    begin_scenario("notice_queue_room");
    foreach (port_counts[n]) begin
      int ports = port_counts[n];
      logic [39:0] cached [12];
      longint base = cycle + 10;
      longint low_before = upd_low_cycles;
      int first_set = stim.rand_range(0, SETS - 1);

      for (int k = 0; k < 100; k++) begin
        for (int p = 0; p < ports; p++) stim.push_write(p, stim.fresh_line(0), 1'b0, 0, 0, base);
      end
      foreach (cached[k]) begin
        cached[k] = stim.fresh_line(0, (first_set + 16 * k) % SETS);
        stim.push_notice(1'b1, cached[k], 0, base + 30);
      end
      wait_notices_taken();
      info($sformatf("%s: %0d ports writing, upd_ready low for %0d cycles while 12 notices were taken", scenario,
                     ports, upd_low_cycles - low_before));
      wait_ingress_taken();
      drain();

      foreach (cached[k]) stim.push_write(k % NUM_PORTS, cached[k], 1'b0, 0, 0, 0, 1'b1);
      drain();
      foreach (cached[k]) expect_left(write_from(cached[k], k % NUM_PORTS), 1'b1, 1'b0, "write to an allocated line");
      expect_read(REG_NOTICE_ERRORS, 32'(exp_notice_err));
      expect_read(REG_OVERFLOW_EVENTS, 32'(exp_overflow));
    end
  endtask

  // tests/cases/lookup_wait_notice_burst.txt
  task automatic case_lookup_wait_notice_burst();
    localparam int BURST = 48;
    localparam int SETTLE = 20;
    logic [39:0] burst [BURST];
    longint base = cycle + 10;
    longint low_before = upd_low_cycles;
    longint t_to;
    int taken = 0;
    longint first_taken = -1;
    longint last_taken = -1;
    real interval;

    begin_scenario("lookup_wait_notice_burst");
    clear_accept_times();
    for (int k = 0; k < 3 * BURST; k++) stim.push_write(0, stim.fresh_line(0), 1'b0, 0, 0, base);
    foreach (burst[k]) begin
      burst[k] = stim.fresh_line(0);
      stim.push_notice(1'b1, burst[k], 0, base);
    end
    foreach (burst[k]) stim.push_notice(1'b0, burst[k]);
    wait_notices_taken();
    t_to = last_notice_edge();
    wait_ingress_taken();

    // port 0 while notices arrive in every cycle
    foreach (accept_times[0][k]) begin
      if (accept_times[0][k] >= base + SETTLE && accept_times[0][k] <= t_to) begin
        if (first_taken < 0) first_taken = accept_times[0][k];
        last_taken = accept_times[0][k];
        taken++;
      end
    end
    interval = (taken > 1) ? real'(last_taken - first_taken) / real'(taken - 1) : 0.0;
    info($sformatf("%s: port 0 took %0d writes from edge %0d to %0d, mean interval %0.3f cycles, upd_ready low for %0d cycles",
                   scenario, taken, first_taken, last_taken, interval, upd_low_cycles - low_before));
    if (taken < 2 || interval > 2.0)
      fail($sformatf("%s: port 0 took %0d writes at a mean interval of %0.3f cycles under the notice burst", scenario, taken, interval));
    drain();
  endtask

  // tests/cases/notice_starved_by_lookups.txt
  task automatic case_notice_starved_by_lookups();
    localparam int STREAM = 120;
    localparam int SPACING = 24;
    logic [39:0] line = stim.fresh_line(0);
    longint key = longint'(line);
    longint base;
    longint evicted;
    longint stream_end;
    longint first_memory = -1;
    int after_eviction = 0;
    int memory_in_stream = 0;

    begin_scenario("notice_starved_by_lookups");
    cpl_lat_min = 1;
    cpl_lat_max = 1;
    credit_lat_min = 1;
    credit_lat_max = 1;
    stim.push_notice(1'b1, line);
    wait_notices_taken();
    wait_cycles(20);

    // eviction of A once the stream has filled the slice
    base = cycle + 10;
    for (int k = 0; k < STREAM; k++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        stim.push_write(p, (p == 0 && k % SPACING == SPACING - 1) ? line : stim.fresh_line(0), 1'b0, 0, 0, base);
    end
    stim.push_notice(1'b0, line, 0, base + 16);
    wait_ingress_taken();
    stream_end = writes[writes.size() - 1].t_first;
    drain();

    // applied once the stream has ended
    wait_cycles(40);
    stim.push_write(0, line, 1'b0, 0, 0, 0, 1'b1);
    drain();
    expect_left(write_from(line, 0), 1'b0, 1'b1, "write to A after the stream");
    expect_read(REG_NOTICE_ERRORS, 32'(exp_notice_err));

    // wait of the eviction
    evicted = notice_edge(1'b0, line);
    foreach (line_index[key][k]) begin
      int j = line_index[key][k];
      if (writes[j].t_first > evicted && writes[j].t_first <= stream_end) begin
        after_eviction++;
        if (memory_path(j)) memory_in_stream++;
      end
      if (first_memory < 0 && writes[j].t_first > evicted && memory_path(j)) first_memory = writes[j].t_first;
    end
    info($sformatf("%s: eviction accepted at edge %0d in a stream from edge %0d to %0d, %0d of %0d writes to A in it on the memory path, first one %0d cycles after the eviction",
                   scenario, evicted, base, stream_end, memory_in_stream, after_eviction, first_memory - evicted));
    cpl_lat_max = 32;
    credit_lat_max = 8;
  endtask

  task automatic test_counterexamples();
    control_write(32'h0000_000F);
    case_back_to_back_same_line();
    case_cross_port_line_order();
    case_notice_beside_lookup();
    case_revoke_same_edge();
    case_notice_queue_room();
    case_lookup_wait_notice_burst();
    case_notice_starved_by_lookups();
    test_mutant_cases();
  endtask

  // cases for mutants that the other runs let through
  localparam int ERROR_EVENTS = 160;

  // every address and attribute bit at 1 and at 0 through every line slot
  task automatic case_slot_fields();
    int first_write = writes.size();
    int left = 0;

    begin_scenario("slot_fields");
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int k = 0; k < LINE_SLOTS; k++) begin
          logic [6:0] id = 7'(p * LINE_SLOTS + k);
          logic [39:0] line;
          case (pattern)
            0: line = {33'h1_FFFF_FFFF, id};
            1: line = {id, 33'h1_FFFF_FFFF};
            2: line = {33'h0, id};
            default: line = {id, 33'h0};
          endcase
          stim.push_write(p, line);
          stim.ig_queue[p][stim.ig_queue[p].size() - 1].hdr[63:41] = {23{pattern < 2}};
        end
      end
    end
    drain();

    // 32 lines in a row of one port fill each slot once
    for (int i = first_write; i < writes.size(); i++) begin
      if (writes[i].t_egress >= 0) left++;
    end
    if (left != 4 * NUM_PORTS * LINE_SLOTS)
      fail($sformatf("%s: %0d of %0d lines left egress", scenario, left, 4 * NUM_PORTS * LINE_SLOTS));
    info($sformatf("%s: %0d lines left, each slot of each port with all address and attribute bits at 1 and at 0",
                   scenario, left));
  endtask

  // both ports of each pair stream, so that an egress sends a line at consecutive edges
  task automatic case_egress_back_to_back();
    localparam int STREAM = 24;
    int first_write = writes.size();
    longint base = cycle + 10;

    begin_scenario("egress_back_to_back");
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int k = 0; k < STREAM; k++) stim.push_write(p, stim.fresh_line(k % NUM_SLICES), 1'b0, 0, 0, base);
    end
    drain();

    for (int e = 0; e < NUM_EGRESS; e++) begin
      longint edges [$];
      int adjacent = 0;
      for (int i = first_write; i < writes.size(); i++) begin
        if (writes[i].port / 2 == e && writes[i].t_egress >= 0) edges.push_back(writes[i].t_egress);
      end
      edges.sort();
      for (int k = 1; k < edges.size(); k++) begin
        if (edges[k] == edges[k - 1] + 1) adjacent++;
      end
      info($sformatf("%s: egress %0d sent %0d lines, %0d of them one edge after the line before", scenario, e,
                     edges.size(), adjacent));
      if (adjacent < STREAM)
        fail($sformatf("bench: %s: egress %0d sent only %0d lines one edge after another", scenario, e, adjacent));
    end
  endtask

  // the set whose index bits other than bit b count n
  function automatic int set_without_bit(int n, int b);
    return ((n >> b) << (b + 1)) | (n & ((1 << b) - 1));
  endfunction

  // sets that differ in one index bit, in both macros of every slice
  task automatic case_filter_set_aliases();
    localparam int FILL = 5;
    logic [39:0] low_lines [NUM_SLICES][8][FILL];
    logic [39:0] high_lines [NUM_SLICES][8][FILL];
    int low_set [NUM_SLICES][8];
    int high_set [NUM_SLICES][8];
    bit used [NUM_SLICES][SETS];

    begin_scenario("filter_set_aliases");
    foreach (used[s, x]) used[s][x] = !set_empty(s, x);
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int b = 0; b < 8; b++) begin
        int n = stim.rand_range(0, SETS / 2 - 1);
        int tries = 0;
        while (tries < SETS / 2 && (used[s][set_without_bit(n, b)] || used[s][set_without_bit(n, b) | (1 << b)])) begin
          n = (n + 1) % (SETS / 2);
          tries++;
        end
        if (tries == SETS / 2)
          fail($sformatf("bench: %s: slice %0d has no pair of empty sets apart in bit %0d", scenario, s, b));
        low_set[s][b] = set_without_bit(n, b);
        high_set[s][b] = low_set[s][b] | (1 << b);
        used[s][low_set[s][b]] = 1'b1;
        used[s][high_set[s][b]] = 1'b1;
      end
    end

    // ways 0 to 4 of each set, one slice after the other
    for (int w = 0; w < FILL; w++) begin
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          low_lines[s][b][w] = stim.fresh_line(s, low_set[s][b]);
          high_lines[s][b][w] = stim.fresh_line(s, high_set[s][b]);
          stim.push_notice(1'b1, low_lines[s][b][w]);
          stim.push_notice(1'b1, high_lines[s][b][w]);
        end
      end
    end
    wait_notices_taken();
    wait_cycles(20);

    // tags of way 0 and way 4, each written to the other set
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int w = 0; w < FILL; w += FILL - 1) begin
          stim.push_write(s, line_addr(s, high_set[s][b], tag_of(low_lines[s][b][w])));
          stim.push_write(s, line_addr(s, low_set[s][b], tag_of(high_lines[s][b][w])));
        end
      end
    end
    drain();

    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        for (int w = 0; w < FILL; w += FILL - 1) begin
          logic [39:0] into_high = line_addr(s, high_set[s][b], tag_of(low_lines[s][b][w]));
          logic [39:0] into_low = line_addr(s, low_set[s][b], tag_of(high_lines[s][b][w]));
          expect_left(write_from(into_high, s), 1'b0, 1'b1,
                      $sformatf("tag of set %0d way %0d written to set %0d", low_set[s][b], w, high_set[s][b]));
          expect_left(write_from(into_low, s), 1'b0, 1'b1,
                      $sformatf("tag of set %0d way %0d written to set %0d", high_set[s][b], w, low_set[s][b]));
        end
      end
    end
    info($sformatf("%s: in every slice, pairs of sets apart in each index bit, %0d tags of ways 0 and 4 written to the other set",
                   scenario, 4 * 8 * NUM_SLICES));
  endtask

  // every error counter past bit 7, read exactly
  task automatic case_error_counters();
    int s = 1;
    int x = stim.rand_range(0, SETS - 1);
    completion_t c;

    begin_scenario("error_counters");
    core_reset();
    wait_init();
    control_write(32'h0000_000F);

    // two slices in each cycle, since a slice counts a cycle once
    c.due = 0;
    c.rec = -1;
    for (int k = 0; k < ERROR_EVENTS; k++) begin
      c.trk = {2'(k % NUM_SLICES), 6'((k / NUM_SLICES) % CONFLICT_ENTRIES)};
      cpl_pending.push_back(c);
    end
    for (int k = 0; k < ERROR_EVENTS; k++) stim.push_orphan(k % NUM_PORTS);
    for (int k = 0; k < ERROR_EVENTS; k++) stim.push_notice(1'b0, stim.fresh_line(k % NUM_SLICES));
    wait_notices_taken();
    wait_ingress_taken();
    drain();

    // a way with bad parity, then lookups of its set alone
    wait_cycles(INJECT_GUARD);
    control_write(32'h0000_000F | (32'h1 << (4 + s)));
    wait_cycles(20);
    stim.push_notice(1'b1, stim.fresh_line(s, x));
    wait_notices_taken();
    wait_cycles(INJECT_GUARD + 20);
    control_write(32'h0000_000F);
    wait_cycles(20);
    for (int k = 0; k < ERROR_EVENTS; k++) stim.push_write(k % NUM_PORTS, stim.fresh_line(s, x));
    drain();
    if (parity_low != ERROR_EVENTS || parity_high != ERROR_EVENTS)
      fail($sformatf("bench: %s: parity errors expected from %0d to %0d, not exactly %0d", scenario, parity_low,
                     parity_high, ERROR_EVENTS));
    check_counters();

    // the core reset clears the bad way
    core_reset();
    wait_init();
    control_write(32'h0000_000F);
  endtask

  task automatic test_mutant_cases();
    control_write(32'h0000_000F);
    case_slot_fields();
    case_egress_back_to_back();
    case_filter_set_aliases();
    case_error_counters();
  endtask

  // tests/cases/late_second_beat.txt
  task automatic case_late_second_beat();
    localparam int GAP = 30;
    localparam int STREAM = 40;

    begin_scenario("late_second_beat");
    for (int variant = 0; variant < 4; variant++) begin
      bit coherent = variant[0];
      bit busy = variant[1];
      logic [39:0] line = stim.fresh_line(variant % NUM_SLICES);
      logic [39:0] next = stim.fresh_line((variant + 1) % NUM_SLICES);
      string what = "memory-path write with port 1 idle";
      int first_write = writes.size();
      int beside = 0;
      longint base;
      int late;
      int after;

      if (coherent && busy) what = "coherent write with port 1 streaming";
      else if (coherent) what = "coherent write with port 1 idle";
      else if (busy) what = "memory-path write with port 1 streaming";

      if (coherent) begin
        stim.push_notice(1'b1, line);
        wait_notices_taken();
        wait_cycles(20);
      end
      base = cycle + 10;
      if (busy) begin
        for (int k = 0; k < STREAM; k++) stim.push_write(1, stim.fresh_line(k % NUM_SLICES), 1'b0, 0, 0, base - 6);
      end
      stim.push_write(0, line, 1'b0, 0, GAP, base, 1'b1);
      stim.push_write(0, next, 1'b0, 0, 0, 0, 1'b1);
      drain();

      late = write_from(line, 0);
      after = write_from(next, 0);
      expect_timing("first beat accepted", writes[late].t_first, base);
      expect_timing("second beat accepted", writes[late].t_second, base + GAP + 1);
      expect_left(late, coherent, !coherent, what);
      if (writes[late].t_egress >= 0 && writes[late].t_egress - START_TO_TRANSFER <= writes[late].t_second)
        fail($sformatf("%s: %s started to leave at edge %0d, not after its second beat at edge %0d", scenario,
                       describe(late), writes[late].t_egress - START_TO_TRANSFER, writes[late].t_second));
      if (after < 0 || writes[after].t_egress <= writes[late].t_egress)
        fail($sformatf("%s: the write behind %s on port 0 did not leave after it", scenario, describe(late)));

      // the other port of the pair keeps the egress while port 0 waits for its beat
      for (int j = first_write; j < writes.size(); j++) begin
        if (writes[j].port == 1 && writes[j].t_egress > writes[late].t_first && writes[j].t_egress <= writes[late].t_second) beside++;
      end
      info($sformatf("%s: %s, second beat %0d cycles after the first, left at edge %0d, %0d lines of port 1 left meanwhile",
                     scenario, what, writes[late].t_second - writes[late].t_first, writes[late].t_egress, beside));
      if (busy && beside == 0)
        fail($sformatf("%s: no line of port 1 left egress 0 while %s waited for its second beat", scenario, describe(late)));
    end

    // slot reuse, with egress 0 stalled until the port holds all its slots
    begin
      logic [39:0] line = stim.fresh_line(0);
      logic [39:0] spare = stim.fresh_line(1);
      longint base;
      int first_write = writes.size();
      int taken = 0;
      int late;
      int reused;

      hold_egress(0, 1);
      base = cycle + 10;
      stim.push_write(0, line, 1'b0, 0, GAP, base, 1'b1);
      for (int k = 1; k < LINE_SLOTS; k++) stim.push_write(0, stim.fresh_line(k % NUM_SLICES));
      stim.push_write(0, spare);
      wait_cycles(10 + GAP + 4 * LINE_SLOTS);
      for (int j = first_write; j < writes.size(); j++) begin
        if (writes[j].port == 0) taken++;
      end
      if (taken != LINE_SLOTS)
        fail($sformatf("%s: port 0 took %0d writes with egress 0 stalled, expected %0d", scenario, taken, LINE_SLOTS));
      credit_hold[0] = 1'b0;
      drain();

      late = write_from(line, 0);
      reused = write_from(spare, 0);
      expect_left(late, 1'b0, 1'b1, "memory-path write with egress 0 stalled");
      if (reused < 0 || writes[reused].t_first <= writes[late].t_egress - START_TO_TRANSFER)
        fail($sformatf("%s: port 0 took a write into the slot of %s before that line started to leave", scenario, describe(late)));
      else
        info($sformatf("%s: the slot of the late line was taken again at edge %0d, %0d edges after it started to leave",
                       scenario, writes[reused].t_first, writes[reused].t_first - writes[late].t_egress + START_TO_TRANSFER));
    end
  endtask

  // tests/cases/credit_stall_allocation.txt
  task automatic case_credit_stall_allocation();
    localparam int NOTICE_AFTER = 20;
    localparam int CREDIT_AFTER = 60;

    begin_scenario("credit_stall_allocation");
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [39:0] line = stim.fresh_line(s);
      longint base;
      longint a;
      longint started;
      int i;

      hold_egress(0, 1);
      base = cycle + 10;
      stim.push_write(0, line, 1'b0, 0, 0, base, 1'b1);
      stim.push_notice(1'b1, line, 0, base + NOTICE_AFTER);
      wait_cycles(10 + CREDIT_AFTER);
      first_credit_edge[0] = -1;
      credit_hold[0] = 1'b0;
      wait_left(line);

      i = write_from(line, 0);
      a = notice_edge(1'b1, line);
      started = writes[i].t_egress - START_TO_TRANSFER;
      expect_timing("write accepted", writes[i].t_first, base);
      expect_timing("allocation accepted", a, base + NOTICE_AFTER);
      expect_left(i, 1'b1, 1'b1, "memory-path write whose line was allocated during the credit stall");
      if (!writes[i].coherent)
        fail($sformatf("%s: %s left on the memory path %0d edges after the allocation of its line, V = %0d", scenario,
                       describe(i), writes[i].t_egress - a, VIS_EGRESS));
      if (first_credit_edge[0] < 0 || started <= first_credit_edge[0])
        fail($sformatf("%s: %s started to leave at edge %0d, before egress 0 had a credit back (first returned at %0d)",
                       scenario, describe(i), started, first_credit_edge[0]));
      info($sformatf("%s: write accepted at %0d, allocation at %0d, first credit back at %0d, line started at %0d and left coherent %b",
                     scenario, writes[i].t_first, a, first_credit_edge[0], started, writes[i].coherent));
      drain();
      expect_read(REG_CPL_ERRORS, 32'(exp_cpl_err));
    end
  endtask

  // tests/cases/bad_parity_way_free.txt
  function automatic void expect_way(int s, int x, int w, bit valid, bit bad, logic [TAG_W-1:0] tag, string when);
    if (fm_valid[s][x][w] != valid || fm_bad[s][x][w] != bad || (valid && fm_tag[s][x][w] != tag))
      fail($sformatf("bench: %s: filter copy of slice %0d set %0d way %0d %s: valid %b, bad parity %b, tag %h, expected %b, %b, %h",
                     scenario, s, x, w, when, fm_valid[s][x][w], fm_bad[s][x][w], fm_tag[s][x][w], valid, bad, tag));
  endfunction

  function automatic void expect_coherent_rule(int i, string what);
    if (i < 0 || writes[i].verdict != CLASS_COHERENT)
      fail($sformatf("bench: %s: the rule did not require the %s to go coherent", scenario, what));
  endfunction

  function automatic bit set_empty(int s, int x);
    if (fm_ovf[s][x] != 0) return 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (fm_valid[s][x][w] || fm_bad[s][x][w]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic case_bad_parity_way_free();
    int s = 2;
    int x = stim.rand_range(0, SETS - 1);
    logic [39:0] line_y;
    logic [39:0] line_z;
    logic [39:0] line_f;
    logic [39:0] line_g;

    begin_scenario("bad_parity_way_free");
    while (!set_empty(s, x)) x = (x + 1) % SETS;
    line_y = stim.fresh_line(s, x);
    line_z = stim.fresh_line(s, x);
    line_f = stim.fresh_line(s, x);
    line_g = stim.fresh_line(s, x);

    // Y into way 0, then evicted under injection
    stim.push_notice(1'b1, line_y);
    wait_notices_taken();
    expect_way(s, x, 0, 1'b1, 1'b0, tag_of(line_y), "after the allocation of Y");
    wait_cycles(INJECT_GUARD + 20);
    control_write(32'h0000_000F | (32'h1 << (4 + s)));
    wait_cycles(20);
    stim.push_notice(1'b0, line_y);
    wait_notices_taken();
    expect_way(s, x, 0, 1'b0, 1'b1, '0, "after the eviction of Y under injection");
    wait_cycles(INJECT_GUARD + 20);
    control_write(32'h0000_000F);
    wait_cycles(20);

    // Z passes over the bad way
    stim.push_notice(1'b1, line_z);
    wait_notices_taken();
    expect_way(s, x, 0, 1'b0, 1'b1, '0, "after the allocation of Z");
    expect_way(s, x, 1, 1'b1, 1'b0, tag_of(line_z), "after the allocation of Z");
    wait_cycles(20);
    stim.push_notice(1'b0, line_z);
    wait_notices_taken();
    expect_way(s, x, 0, 1'b0, 1'b1, '0, "after the eviction of Z");
    expect_way(s, x, 1, 1'b0, 1'b0, '0, "after the eviction of Z");
    wait_cycles(20);

    stim.push_write(0, line_f, 1'b0, 0, 0, 0, 1'b1);
    stim.push_write(1, line_z, 1'b0, 0, 0, 0, 1'b1);
    drain();
    expect_coherent_rule(write_from(line_f, 0), "write to F");
    expect_coherent_rule(write_from(line_z, 1), "write to Z after its eviction");
    expect_left(write_from(line_f, 0), 1'b1, 1'b0, "write to F, a new line of a set with a bad way");
    expect_left(write_from(line_z, 1), 1'b1, 1'b0, "write to Z after its eviction");
    check_counters();

    // the core reset rewrites the set
    core_reset();
    wait_init();
    control_write(32'h0000_000F);
    wait_cycles(20);
    stim.push_write(2, line_z, 1'b0, 0, 0, 0, 1'b1);
    stim.push_write(3, line_g, 1'b0, 0, 0, 0, 1'b1);
    drain();
    expect_left(write_from(line_z, 2), 1'b0, 1'b1, "write to Z after the core reset");
    expect_left(write_from(line_g, 3), 1'b0, 1'b1, "write to G after the core reset");
  endtask

  task automatic test_review_cases();
    control_write(32'h0000_000F);
    case_late_second_beat();
    case_credit_stall_allocation();
    case_bad_parity_way_free();
  endtask

  // plusargs, clocks and run
  initial begin
    real half;
    for (int p = 0; p < NUM_PORTS; p++) begin
      ig_state[p] = IG_IDLE;
      ig_wait[p] = 0;
      ig_rec[p] = -1;
      ig_orphan[p] = 1'b0;
      lines_in[p] = 0;
      ig_hdr[p] = '0;
      ig_data[p] = '0;
    end
    ig_valid = '0;
    ig_last = '0;
    for (int e = 0; e < NUM_EGRESS; e++) begin
      eg_credits[e] = EGRESS_CREDITS;
      credit_hold[e] = 1'b0;
      credit_extra[e] = 0;
      eg_lines[e] = 0;
      first_credit_edge[e] = -1;
    end
    eg_credit = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      held_count[s] = 0;
      held_max[s] = 0;
      latency_max[s] = 0;
      cpl_release[s] = 0;
    end
    for (int k = 0; k < 256; k++) begin
      id_holder[k] = -1;
      id_free_edge[k] = -1000;
    end
    for (int k = 0; k < 3; k++) verdicts[k] = 0;
    filter_clear();
    upd_valid = 1'b0;
    upd_alloc = 1'b0;
    upd_addr = '0;
    cpl_valid = '0;
    cpl_id = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // A netlist run starts from random state, and a reset that passes through
    // a register is still random at the first edge, so the design's own
    // assertions wait until the resets have been held for some cycles.
    $assertoff(0, dut);

    if (iwa_pkg::CT_ENTRIES != CONFLICT_ENTRIES || iwa_pkg::MT_ENTRIES != TRACKER_ENTRIES || iwa_pkg::MT_BASE != TRACKER_BASE ||
        iwa_pkg::EG_CREDITS != EGRESS_CREDITS || iwa_pkg::SLOTS != LINE_SLOTS || iwa_pkg::ID_VALUE != ID_EXPECTED)
      fail("the package sizes differ from the specification");

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    trace_rule = $test$plusargs("trace_rule");
    x_all = $test$plusargs("x_all");
    stim = new(seed);
    half = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_high_ns = half;
    clk_low_ns = clk_period_ns - half;
    info($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns));

    fork
      forever begin
        #(clk_low_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(APB_PHASE_NS);
        forever begin
          #(APB_HALF_NS) apb_clk = 1'b1;
          #(APB_HALF_NS) apb_clk = 1'b0;
        end
      end
    join_none

    boot();
    booted = 1'b1;
  end

  // one process a test, so that each stays a separate coroutine in Verilator
  task automatic finish_test();
    drain();
    check_counters();
    end_run();
  endtask

`ifdef IWA_TB_CROSSING_DELAY
  // Bridge crossings with a transport delay on the input of one or two
  // synchronizers, within the constraints' bound of 1 ns for each crossing
  // path, so that either synchronizer of a FIFO can resolve first. The delays
  // need the RTL's own names, so netlist and Verilator runs leave this code out.
  localparam int POINTER_BITS = 2;
  localparam int APB_FLAG = 0;
  localparam int REQUEST_POINTER = 1;
  localparam int CORE_FLAG = 2;
  localparam int RESPONSE_POINTER = 3;
  localparam int BRIDGE_FLAG = 4;
  localparam int NO_PATH = -1;

  real crossing_delay_ns [5] = '{default: 0.0};
  longint source_change_ps [5] = '{default: -1};
  longint input_change_ps [5] = '{default: -1};
  logic apb_running_in;
  logic [POINTER_BITS-1:0] request_pointer_in;
  logic core_ready_in;
  logic [POINTER_BITS-1:0] response_pointer_in;
  logic bridge_running_in;
  longint clk_rise_ps = -1;
  longint apb_rise_ps = -1;
  longint request_push_ps = -1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint clk_period_ps();
    return longint'(clk_low_ns * 1000.0) + longint'(clk_high_ns * 1000.0);
  endfunction

  function automatic longint apb_period_ps();
    return longint'(APB_HALF_NS * 2000.0);
  endfunction

  function automatic string crossing_name(int path);
    case (path)
      APB_FLAG: return "u_apb_running_sync";
      REQUEST_POINTER: return "u_request_fifo.u_write_pointer_sync";
      CORE_FLAG: return "u_core_ready_sync";
      BRIDGE_FLAG: return "u_bridge_running_sync";
      default: return "u_response_fifo.u_write_pointer_sync";
    endcase
  endfunction

  // delayed copies of each synchronizer's source
  always @(dut.apb_reset_n) begin
    source_change_ps[APB_FLAG] = now_ps();
    apb_running_in <= #(crossing_delay_ns[APB_FLAG]) dut.apb_reset_n;
  end

  always @(dut.u_request_fifo.write_gray_q) begin
    source_change_ps[REQUEST_POINTER] = now_ps();
    request_pointer_in <= #(crossing_delay_ns[REQUEST_POINTER]) dut.u_request_fifo.write_gray_q;
  end

  always @(dut.init_done) begin
    source_change_ps[CORE_FLAG] = now_ps();
    core_ready_in <= #(crossing_delay_ns[CORE_FLAG]) dut.init_done;
  end

  always @(dut.u_response_fifo.write_gray_q) begin
    source_change_ps[RESPONSE_POINTER] = now_ps();
    response_pointer_in <= #(crossing_delay_ns[RESPONSE_POINTER]) dut.u_response_fifo.write_gray_q;
  end

  always @(dut.apb_running) begin
    source_change_ps[BRIDGE_FLAG] = now_ps();
    bridge_running_in <= #(crossing_delay_ns[BRIDGE_FLAG]) dut.apb_running;
  end

  always @(dut.u_apb_running_sync.async_in) input_change_ps[APB_FLAG] = now_ps();
  always @(dut.u_request_fifo.u_write_pointer_sync.async_in) input_change_ps[REQUEST_POINTER] = now_ps();
  always @(dut.u_core_ready_sync.async_in) input_change_ps[CORE_FLAG] = now_ps();
  always @(dut.u_response_fifo.u_write_pointer_sync.async_in) input_change_ps[RESPONSE_POINTER] = now_ps();
  always @(dut.u_bridge_running_sync.async_in) input_change_ps[BRIDGE_FLAG] = now_ps();

  task automatic crossing_delays_on();
    if ($bits(dut.u_request_fifo.write_gray_q) != POINTER_BITS || $bits(dut.u_response_fifo.write_gray_q) != POINTER_BITS)
      fail("bench: the bridge pointers are not POINTER_BITS wide");
    force dut.u_apb_running_sync.async_in = apb_running_in;
    force dut.u_request_fifo.u_write_pointer_sync.async_in = request_pointer_in;
    force dut.u_core_ready_sync.async_in = core_ready_in;
    force dut.u_response_fifo.u_write_pointer_sync.async_in = response_pointer_in;
    force dut.u_bridge_running_sync.async_in = bridge_running_in;
  endtask

  // the last change of the source must reach the synchronizer exactly delayed
  function automatic void check_crossing_delay(int path, longint since_ps);
    longint wanted = longint'(crossing_delay_ns[path] * 1000.0);
    if (source_change_ps[path] < since_ps)
      info($sformatf("the source of %s did not change", crossing_name(path)));
    else if (input_change_ps[path] - source_change_ps[path] != wanted)
      fail($sformatf("bench: %s took its input %0d ps after the source, not %0d ps", crossing_name(path),
                     input_change_ps[path] - source_change_ps[path], wanted));
  endfunction

  // clock phases
  always @(posedge clk) clk_rise_ps = now_ps();
  always @(posedge apb_clk) apb_rise_ps = now_ps();

  always @(posedge apb_clk) begin
    if (dut.request_push === 1'b1) request_push_ps = now_ps();
  end

  // The first apb_clk edge after after_ps that a clk edge follows by exactly
  // offset_ps. At the default periods the clocks drift by 1 ps in each
  // apb_clk cycle.
  function automatic longint apb_edge_with_offset(longint after_ps, longint offset_ps);
    longint clk_ps = clk_period_ps();
    longint x = apb_rise_ps;
    while (x <= after_ps) x += apb_period_ps();
    for (int k = 0; k < 2 * clk_ps; k++) begin
      if (clk_rise_ps + ((x - clk_rise_ps) / clk_ps + 1) * clk_ps - x == offset_ps) return x;
      x += apb_period_ps();
    end
    fail($sformatf("bench: no apb_clk edge is followed by a clk edge %0d ps later", offset_ps));
    return after_ps + apb_period_ps();
  endfunction

  task automatic wait_until_ps(longint t);
    if (t <= now_ps()) fail($sformatf("bench: %0d ps has passed", t));
    else #(real'(t - now_ps()) / 1000.0);
  endtask

  // both resets, so that every bridge pointer starts at 0
  task automatic fresh_bridge();
    apb_rst_n = 1'b0;
    core_reset_req = 1'b1;
    repeat (3) @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    scratch_value = '0;
    core_reset_req = 1'b0;
    wait_until(WAIT_RESET_HIGH);
    wait_init();
  endtask

  // APB reset alone, falling 100 ps before an apb_clk edge that a clk edge
  // follows by offset_ps
  task automatic crossing_apb_reset(int path, real delay_ns, longint offset_ps);
    longint start_ps;
    longint edge_ps;

    expect_read(REG_ID, ID_EXPECTED);
    control_write(32'h0000_0001);
    control_write(32'h0000_000F);
    start_ps = now_ps();
    crossing_delay_ns[path] = delay_ns;
    edge_ps = apb_edge_with_offset(start_ps + 2 * apb_period_ps(), offset_ps);
    wait_until_ps(edge_ps - 100);
    apb_rst_n = 1'b0;
    repeat (3) @(negedge apb_clk);
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    scratch_value = '0;

    expect_read(REG_CONTROL, 32'h0000_000F);
    expect_read(REG_ID, ID_EXPECTED);
    check_crossing_delay(path, start_ps);
    crossing_delay_ns[path] = 0.0;
  endtask

  // core reset alone as a read of MEM_WRITES enters the bridge, with the
  // second clk edge of the reset lead_ps before the apb_clk edge that pushes it
  task automatic crossing_core_reset(int path, real delay_ns, longint lead_ps);
    longint start_ps;
    longint push_ps;
    int ticket;

    expect_read(REG_ID, ID_EXPECTED);
    expect_read(REG_CONTROL, 32'h0);
    start_ps = now_ps();
    crossing_delay_ns[path] = delay_ns;
    push_ps = apb_edge_with_offset(start_ps + 3 * apb_period_ps(), clk_period_ps() - lead_ps);

    // The master takes the read at the next falling edge of apb_clk, and the
    // slave pushes it at the second rising edge after that.
    wait_until_ps(push_ps - 3 * apb_period_ps() / 2 - 2000);
    ticket = apb_submit(1'b0, REG_MEM_WRITES, '0);
    wait_until_ps(push_ps - lead_ps - 3 * clk_period_ps() / 2);
    core_reset_req = 1'b1;
    rst_n = 1'b0;
    reset_fall();
    wait_until(WAIT_APB, ticket, 0, 4000);
    if (request_push_ps != push_ps)
      fail($sformatf("bench: the read entered the bridge at %0d ps, not at %0d ps", request_push_ps, push_ps));
    if (!apb_results[ticket].error)
      fail($sformatf("read of MEM_WRITES waiting at the core reset returned %h without PSLVERR (%s)",
                     apb_results[ticket].rdata, apb_when(apb_results[ticket])));
    else check_error(1'b0, REG_MEM_WRITES, apb_results[ticket]);

    wait_cycles(RESET_CYCLES);
    core_reset_req = 1'b0;
    wait_until(WAIT_RESET_HIGH);
    wait_init();
    expect_read(REG_ID, ID_EXPECTED);
    expect_read(REG_MEM_WRITES, 32'h0);
    check_crossing_delay(path, start_ps);
    crossing_delay_ns[path] = 0.0;
  endtask

  // APB reset alone with core traffic running. A read enters the bridge at
  // the edge after the reset falls, and seven accesses are queued as the reset
  // ends, so that the master starts the first in the next apb_clk cycle.
  task automatic crossing_bridge_running(real delay_ns, int partner, real partner_delay_ns, longint offset_ps);
    longint start_ps;
    longint edge_ps;
    int at_reset;
    int first;

    control_write(32'h0000_000F);
    scratch_write(32'h5A5A_A5A5);
    start_ps = now_ps();
    crossing_delay_ns[BRIDGE_FLAG] = delay_ns;
    if (partner != NO_PATH) crossing_delay_ns[partner] = partner_delay_ns;
    edge_ps = apb_edge_with_offset(start_ps + 40 * apb_period_ps(), offset_ps);

    // Core traffic. The stall watchdog is restarted, because it counts from
    // the last transfer, which can be thousands of cycles back.
    wait_until_ps(edge_ps - 20 * apb_period_ps());
    last_progress = now_edge;
    for (int k = 0; k < 300; k++) begin
      for (int p = 0; p < NUM_PORTS; p++)
        stim.push_write(p, stim.fresh_line(stim.rand_range(0, NUM_SLICES - 1)), stim.rand_range(0, 9) == 0, stim.rand_range(0, 3));
    end
    for (int k = 0; k < 100; k++) stim.push_notice(1'b1, stim.fresh_line(k % NUM_SLICES), 4);

    // read in the bridge at the reset
    wait_until_ps(edge_ps - 2 * apb_period_ps() + 1000);
    at_reset = apb_submit(1'b0, REG_ID, '0);
    wait_until_ps(edge_ps - 100);
    apb_rst_n = 1'b0;
    repeat (3) @(negedge apb_clk);
    if (request_push_ps != edge_ps)
      fail($sformatf("bench: the read entered the bridge at %0d ps, not at %0d ps", request_push_ps, edge_ps));
    @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    scratch_value = '0;

    // accesses from the first cycle after the reset
    first = apb_submit(1'b1, REG_CONTROL, 32'h0000_0005);
    void'(apb_submit(1'b0, REG_CONTROL, '0));
    void'(apb_submit(1'b0, REG_SCRATCH, '0));
    void'(apb_submit(1'b0, REG_ID, '0));
    void'(apb_submit(1'b1, REG_CONTROL, 32'h0000_000F));
    void'(apb_submit(1'b0, REG_CONTROL, '0));
    void'(apb_submit(1'b0, REG_STATUS, '0));
    wait_until(WAIT_APB, first + 6, 0, 8000);
    if (wait_failed) end_run();
    if (reached(WAIT_INGRESS, 0, 0)) fail("bench: core traffic ended before the last access after the APB reset");
    if (apb_results[first].start_apb != apb_release_cycle)
      fail($sformatf("bench: the first access started %0d apb_clk cycles after the APB reset ended, not in the first",
                     apb_results[first].start_apb - apb_release_cycle));
    if (!apb_results[at_reset].aborted)
      fail($sformatf("bench: the read in the bridge at the APB reset was not abandoned (%s)", apb_when(apb_results[at_reset])));
    control_changed(32'h0000_0005, apb_results[first]);
    check_read(REG_CONTROL, apb_results[first + 1], 32'h0000_0005, '1);
    check_read(REG_SCRATCH, apb_results[first + 2], 32'h0, '1);
    check_read(REG_ID, apb_results[first + 3], ID_EXPECTED, '1);
    control_changed(32'h0000_000F, apb_results[first + 4]);
    check_read(REG_CONTROL, apb_results[first + 5], 32'h0000_000F, '1);
    check_read(REG_STATUS, apb_results[first + 6], 32'h1, 32'h1);

    drain();
    check_counters();
    check_crossing_delay(BRIDGE_FLAG, start_ps);
    if (partner != NO_PATH) check_crossing_delay(partner, start_ps);
    crossing_delay_ns = '{default: 0.0};
  endtask

  // Each case with the delay on the flag's synchronizer and on the pointer's.
  // The phases are taken in the order in which the drifting clocks reach them.
  task automatic test_bridge_crossing();
    real delays [3] = '{0.0, 0.4, 0.8};
    longint offsets [4] = '{1000, 800, 499, 200};
    longint leads [4] = '{111, 317, 611, 911};
    int paths_a [2] = '{APB_FLAG, REQUEST_POINTER};
    int paths_b [2] = '{CORE_FLAG, RESPONSE_POINTER};
    int partners [3] = '{NO_PATH, APB_FLAG, RESPONSE_POINTER};

    // the phase search can wait 1111 apb_clk cycles for each case
    max_cycles = max2(max_cycles, 600000);
    crossing_delays_on();

    foreach (paths_a[p]) begin
      foreach (delays[d]) begin
        foreach (offsets[k]) begin
          int failed;
          fresh_bridge();
          failed = fail_count;
          crossing_apb_reset(paths_a[p], delays[d], offsets[k]);
          info($sformatf("crossing case A, %0d ps on %s, clk edge %0d ps after the apb_clk edge: %s",
                         longint'(delays[d] * 1000.0), crossing_name(paths_a[p]), offsets[k], (fail_count == failed) ? "pass" : "FAIL"));
        end
      end
    end

    foreach (paths_b[p]) begin
      foreach (delays[d]) begin
        foreach (leads[k]) begin
          int failed;
          fresh_bridge();
          failed = fail_count;
          crossing_core_reset(paths_b[p], delays[d], leads[k]);
          info($sformatf("crossing case B, %0d ps on %s, clk edge 2 %0d ps before the apb_clk edge: %s",
                         longint'(delays[d] * 1000.0), crossing_name(paths_b[p]), leads[k], (fail_count == failed) ? "pass" : "FAIL"));
        end
      end
    end

    // the return flag alone, behind a late apb_running, and beside a late response pointer
    foreach (delays[d]) begin
      foreach (partners[q]) begin
        foreach (offsets[k]) begin
          int failed;
          string also;
          fresh_bridge();
          failed = fail_count;
          crossing_bridge_running(delays[d], partners[q], 0.8, offsets[k]);
          also = (partners[q] == NO_PATH) ? "" : $sformatf(" and 800 ps on %s", crossing_name(partners[q]));
          info($sformatf("crossing case A, %0d ps on %s%s, clk edge %0d ps after the apb_clk edge, traffic and first-cycle accesses: %s",
                         longint'(delays[d] * 1000.0), crossing_name(BRIDGE_FLAG), also, offsets[k], (fail_count == failed) ? "pass" : "FAIL"));
        end
      end
    end
  endtask

  initial begin
    wait (booted);
    if (test_name == "bridge_crossing") begin
      test_bridge_crossing();
      finish_test();
    end
  end
`endif

  initial begin
    wait (booted);
    case (test_name)
      "workload", "filter_off", "core_reset", "apb_reset", "ct_pool", "sram_port", "notice_order",
      "stale_memory", "overflow_parity", "errors_regs", "same_line", "counterexamples", "review_cases",
      "mutant_cases": ;
`ifdef IWA_TB_CROSSING_DELAY
      "bridge_crossing": ;
`endif
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

  initial begin
    wait (booted);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "filter_off") begin
      test_filter_off();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "ct_pool") begin
      test_ct_pool();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "sram_port") begin
      test_sram_port();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "notice_order") begin
      test_notice_order();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "stale_memory") begin
      test_stale_memory();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "overflow_parity") begin
      test_overflow_parity();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "errors_regs") begin
      test_errors_regs();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "same_line") begin
      test_same_line();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "mutant_cases") begin
      test_mutant_cases();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "counterexamples") begin
      test_counterexamples();
      test_review_cases();
      finish_test();
    end
  end

  initial begin
    wait (booted);
    if (test_name == "review_cases") begin
      test_review_cases();
      finish_test();
    end
  end

endmodule
