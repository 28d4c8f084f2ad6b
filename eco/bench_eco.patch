--- a/tb/iwa_tb.sv
+++ b/tb/iwa_tb.sv
@@ -177,9 +177,16 @@
   int nt_wait = 0;
   notice_log_t notice_log [$];
   longint alloc_times [longint][$];
+  longint set_alloc_times [int][$];
   longint set_evict_times [int][$];
   longint slice_notice_times [NUM_SLICES][$];
 
+  // The home agent's later stepping shows each notice one edge after the
+  // current stepping would, and its allocations are judged from that edge.
+  bit late_stepping = 1'b0;
+  longint nt_taken_edge = -1;
+  longint nt_shown_edge = -1;
+
   // filter copy
   logic [TAG_W-1:0] fm_tag [NUM_SLICES][SETS][WAYS];
   bit fm_valid [NUM_SLICES][SETS][WAYS];
@@ -192,6 +199,8 @@
   logic [31:0] scratch_value = '0;
   control_window_t enable_win [NUM_SLICES][$];
   control_window_t inject_win [NUM_SLICES][$];
+  logic [3:0] force_value = '0;
+  control_window_t force_win [NUM_PORTS][$];
 
   // expected counters since the last core reset
   longint exp_mem = 0;
@@ -397,6 +406,32 @@
     end
   endfunction
 
+  // FORCE_COHERENT is taken with the header, so only the acceptance edge counts
+  function automatic void force_range(int port, longint t, output bit can_on, output bit can_off);
+    bit value = 1'b0;
+    can_on = 1'b0;
+    can_off = 1'b0;
+    for (int k = 0; k < force_win[port].size(); k++) begin
+      if (force_win[port][k].t_to < t) value = force_win[port][k].new_value;
+    end
+    if (value) can_on = 1'b1; else can_off = 1'b1;
+    for (int k = 0; k < force_win[port].size(); k++) begin
+      if (force_win[port][k].t_from <= t && force_win[port][k].t_to >= t) begin
+        can_on = 1'b1;
+        can_off = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic int set_allocations(int key, longint lo, longint hi);
+    int count = 0;
+    if (!set_alloc_times.exists(key)) return 0;
+    for (int k = 0; k < set_alloc_times[key].size(); k++) begin
+      if (set_alloc_times[key][k] >= lo && set_alloc_times[key][k] <= hi) count++;
+    end
+    return count;
+  endfunction
+
   // decision window
   function automatic bit notice_near(int slice, longint t0);
     for (int k = 0; k < slice_notice_times[slice].size(); k++) begin
@@ -489,6 +524,8 @@
     bit can_mem;
     bit bad_all;
     bit bad_any;
+    bit force_on;
+    bit force_off;
     int s = slice_of(writes[i].addr);
     int entry = int'(writes[i].trk[5:0]);
     int observed = (entry < CONFLICT_ENTRIES) ? CLASS_COHERENT : CLASS_MEMORY;
@@ -504,6 +541,15 @@
       why = "force_coherent is set";
     end
 
+    force_range(writes[i].port, writes[i].t_first, force_on, force_off);
+    if (!force_off) begin
+      must++;
+      why = "FORCE_COHERENT is set for its port";
+    end else if (force_on) begin
+      may++;
+      open_by = {open_by, " force"};
+    end
+
     enable_range(s, lo, hi, can_on, can_off);
     if (!can_on) begin
       must++;
@@ -524,6 +570,17 @@
     if (bad_all) parity_low++;
     if (bad_any) parity_high++;
 
+    // allocation to its set exactly RECENT_ALLOC_EDGE edges before the decision
+    if (set_allocations(s * SETS + set_of(writes[i].addr), lo - RECENT_ALLOC_EDGE, hi - RECENT_ALLOC_EDGE) > 0) begin
+      if (lo == hi) begin
+        must++;
+        why = $sformatf("an allocation to its set was accepted %0d edges before the decision", RECENT_ALLOC_EDGE);
+      end else begin
+        may++;
+        open_by = {open_by, " set-allocation"};
+      end
+    end
+
     // same line in flight
     for (int k = 0; k < line_index[key].size(); k++) begin
       int j = line_index[key][k];
@@ -670,6 +727,7 @@
     end
     filter_clear();
     alloc_times.delete();
+    set_alloc_times.delete();
     set_evict_times.delete();
     control_value = '0;
     exp_mem = 0;
@@ -962,20 +1020,31 @@
     entry.addr = n.addr;
     notice_log.push_back(entry);
     slice_notice_times[s].push_back(now_edge);
-    if (n.alloc) alloc_times[longint'(n.addr)].push_back(now_edge);
-    else set_evict_times[s * SETS + set_of(n.addr)].push_back(now_edge);
-    filter_apply(n.alloc, n.addr, now_edge);
+    if (n.alloc) begin
+      alloc_times[longint'(n.addr)].push_back(now_edge);
+      set_alloc_times[s * SETS + set_of(n.addr)].push_back(now_edge);
+    end else begin
+      set_evict_times[s * SETS + set_of(n.addr)].push_back(now_edge);
+    end
+
+    // filter copy, from the allocation's own edge
+    filter_apply(n.alloc, n.addr, (late_stepping && n.alloc) ? nt_shown_edge - 1 : now_edge);
   endfunction
 
   function automatic void notice_driver();
     if (nt_state == NT_IDLE && stim.notice_q.size() > 0) begin
       nt_cur = stim.notice_q.pop_front();
       nt_wait = nt_cur.gap;
+      // a notice that follows one taken at the last edge is already an edge later
+      if (late_stepping && nt_taken_edge != now_edge - 1) nt_wait++;
       nt_state = NT_WAIT;
     end
     if (nt_state == NT_WAIT) begin
       if (nt_wait > 0) nt_wait--;
-      else if (now_edge >= nt_cur.not_before) nt_state = NT_SHOW;
+      else if (now_edge >= nt_cur.not_before + longint'(late_stepping)) begin
+        nt_state = NT_SHOW;
+        nt_shown_edge = now_edge;
+      end
     end
     if (nt_state == NT_SHOW) begin
       upd_valid = 1'b1;
@@ -990,6 +1059,7 @@
     end
     if (upd_valid && upd_ready === 1'b1) begin
       last_progress = now_edge;
+      nt_taken_edge = now_edge;
       notice_accepted(nt_cur);
       nt_state = NT_IDLE;
     end
@@ -1050,6 +1120,14 @@
 
   always @(posedge apb_rst_n) apb_release_cycle = apb_cycle;
 
+  // last clk edge before the apb_clk edge at which FORCE_COHERENT takes a write
+  longint force_written = -1;
+
+  always @(posedge apb_clk) begin
+    if (apb_rst_n && apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_FORCE_COHERENT && apb_pready !== 1'b1)
+      force_written = cycle;
+  end
+
   always @(negedge apb_clk) begin
     if (apb_checks_on && apb_rst_n && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
       fail("unknown value on pready or pslverr");
@@ -2423,7 +2501,7 @@
 
   // protocol errors and registers
   task automatic test_errors_regs();
-    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'h804, 12'h808, 12'hFFC};
+    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'h808, 12'h80C, 12'hFFC};
     logic [11:0] counters [7] = '{REG_MEM_WRITES, REG_COH_WRITES, REG_OVERFLOW_EVENTS, REG_PARITY_ERRORS,
                                    REG_NOTICE_ERRORS, REG_INGRESS_ERRORS, REG_CPL_ERRORS};
     logic [39:0] line;
@@ -3142,6 +3220,360 @@
     case_bad_parity_way_free();
   endtask
 
+  // tests/cases/eco_recent_allocation.txt
+  function automatic string from_a(int offset);
+    return (offset < 0) ? $sformatf("a-%0d", -offset) : $sformatf("a+%0d", offset);
+  endfunction
+
+  function automatic int empty_set(int s);
+    int x = stim.rand_range(0, SETS - 1);
+    while (!set_empty(s, x)) x = (x + 1) % SETS;
+    return x;
+  endfunction
+
+  // the notice is accepted at edge a and the write at a + offset
+  task automatic notice_beside_write(logic [39:0] line, bit alloc, logic [39:0] notice_line, int offset,
+                                     bit coherent, string what, output bit left_coherent);
+    int port = slice_of(line);
+    longint a = cycle + 10;
+    int i;
+
+    stim.push_write(port, line, 1'b0, 0, 0, a + offset, 1'b1);
+    stim.push_notice(alloc, notice_line, 0, a);
+    drain();
+    i = write_from(line, port);
+    expect_timing("write accepted", writes[i].t_first, a + offset);
+    expect_timing("notice accepted", notice_edge(alloc, notice_line), a);
+    expect_left(i, coherent, !coherent, $sformatf("write accepted at %s, %s", from_a(offset), what));
+    left_coherent = writes[i].coherent;
+  endtask
+
+  task automatic case_eco_recent_allocation();
+    localparam int FIRST_OFFSET = -4;
+    localparam int LAST_OFFSET = 2;
+
+    begin_scenario("eco_recent_allocation");
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      string window = "";
+      int x;
+      bit left_coherent;
+
+      // allocation of another line of the set, the write swept around it
+      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
+        bit applies = offset + IDLE_DECISION == RECENT_ALLOC_EDGE;
+        x = empty_set(s);
+        notice_beside_write(stim.fresh_line(s, x), 1'b1, stim.fresh_line(s, x), offset, applies,
+                            $sformatf("allocation of another line of its set in slice %0d", s), left_coherent);
+        if (left_coherent) window = {window, " ", from_a(offset)};
+      end
+      info($sformatf("%s: slice %0d, writes accepted at%s went coherent", scenario, s, (window == "") ? " no edge" : window));
+
+      // other sets, other slices and evictions stay on the memory path
+      x = empty_set(s);
+      notice_beside_write(stim.fresh_line(s, x), 1'b1, stim.fresh_line(s, (x + 1) % SETS), RECENT_ALLOC_EDGE - IDLE_DECISION, 1'b0,
+                          "allocation in the next set", left_coherent);
+      x = empty_set(s);
+      notice_beside_write(stim.fresh_line(s, x), 1'b1, stim.fresh_line((s + 1) % NUM_SLICES, x), RECENT_ALLOC_EDGE - IDLE_DECISION, 1'b0,
+                          "allocation in the same set of the next slice", left_coherent);
+      x = empty_set(s);
+      notice_beside_write(stim.fresh_line(s, x), 1'b0, stim.fresh_line(s, x), RECENT_ALLOC_EDGE - IDLE_DECISION, 1'b0,
+                          "eviction of another line of its set", left_coherent);
+    end
+  endtask
+
+  // tests/cases/eco_force_coherent.txt
+  function automatic void force_changed(logic [3:0] value, longint t_from, longint t_to);
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      control_window_t w;
+      if (force_value[p] == value[p]) continue;
+      w.t_from = t_from;
+      w.t_to = t_to;
+      w.old_value = force_value[p];
+      w.new_value = value[p];
+      force_win[p].push_back(w);
+    end
+    force_value = value;
+  endfunction
+
+  // bits 31:4 are written as ones and must read as zeros
+  task automatic force_write(logic [3:0] value);
+    apb_result_t res;
+    apb_do(1'b1, REG_FORCE_COHERENT, {28'hFFF_FFFF, value}, res);
+    check_waits(REG_FORCE_COHERENT, res);
+    if (res.error) fail($sformatf("%s: write of FORCE_COHERENT got PSLVERR (%s)", scenario, apb_when(res)));
+    force_changed(value, res.start_edge, res.end_edge + CONTROL_SLACK);
+  endtask
+
+  task automatic expect_force(string when);
+    apb_result_t res;
+    apb_do(1'b0, REG_FORCE_COHERENT, '0, res);
+    check_waits(REG_FORCE_COHERENT, res);
+    if (res.error || res.rdata !== {28'h0, force_value})
+      fail($sformatf("%s: FORCE_COHERENT read %s gave %h%s, expected %h (%s)", scenario, when, res.rdata,
+                     res.error ? " with PSLVERR" : "", force_value, apb_when(res)));
+  endtask
+
+  task automatic expect_scratch(string when);
+    apb_result_t res;
+    apb_do(1'b0, REG_SCRATCH, '0, res);
+    if (res.error || res.rdata !== scratch_value)
+      fail($sformatf("%s: SCRATCH read %s gave %h%s, expected %h (%s)", scenario, when, res.rdata,
+                     res.error ? " with PSLVERR" : "", scratch_value, apb_when(res)));
+  endtask
+
+  // writes of a changed port at the last edge before the new value and at the first
+  int force_edges_seen [2] = '{0, 0};
+
+  // Ports 0 and 1, and ports 2 and 3, take first beats on alternate edges, so
+  // that every edge around the register write has one from each pair.
+  task automatic force_stream(bit write_register, logic [3:0] value, string what);
+    localparam int STREAM = 40;
+    logic [3:0] old = force_value;
+    int first_write = writes.size();
+    longint base = cycle + 4;
+    longint first_new;
+    longint last_old = -1;
+    longint first_after = -1;
+
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      for (int k = 0; k < STREAM; k++) stim.push_write(p, stim.fresh_line(p), 1'b0, 0, 0, (k == 0) ? base + p % 2 : 0, 1'b1);
+    end
+    if (write_register) force_write(value);
+    wait_ingress_taken();
+    drain();
+
+    first_new = write_register ? force_written + FORCE_SYNC_EDGES : base;
+    for (int i = first_write; i < writes.size(); i++) begin
+      int p = writes[i].port;
+      bit expected = (writes[i].t_first >= first_new) ? value[p] : old[p];
+      expect_left(i, expected, !expected, $sformatf("write of port %0d accepted at edge %0d, %s", p, writes[i].t_first, what));
+      if (old[p] == value[p]) continue;
+      if (writes[i].coherent == old[p]) last_old = max2(last_old, writes[i].t_first);
+      if (writes[i].coherent == value[p] && first_after < 0) first_after = writes[i].t_first;
+      if (writes[i].t_first == first_new - 1) force_edges_seen[0]++;
+      if (writes[i].t_first == first_new) force_edges_seen[1]++;
+    end
+    if (old != value) begin
+      if (writes[first_write].t_first >= first_new - 1 || writes[writes.size() - 1].t_first < first_new)
+        fail($sformatf("bench: %s: the writes from edge %0d to %0d do not span the register write after edge %0d", scenario,
+                       writes[first_write].t_first, writes[writes.size() - 1].t_first, force_written));
+      info($sformatf("%s: FORCE_COHERENT %h to %h at the apb_clk edge after clk edge %0d (%s): last write as before at +%0d, first as written at +%0d",
+                     scenario, old, value, force_written, what, last_old - force_written, first_after - force_written));
+    end
+  endtask
+
+  task automatic apb_reset_pulse();
+    longint t_from = cycle;
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (2) @(negedge apb_clk);
+    @(posedge apb_clk);
+    #(1.0);
+    apb_rst_n = 1'b1;
+    force_changed(4'h0, t_from, cycle + CONTROL_SLACK);
+    scratch_value = '0;
+  endtask
+
+  task automatic case_eco_force_coherent();
+    begin_scenario("eco_force_coherent");
+    expect_force("after boot");
+    scratch_write(32'h5CA7_C0DE);
+
+    // set, keep and clear bits
+    force_stream(1'b1, 4'h3, "ports 0 and 1 set");
+    expect_force("with ports 0 and 1 set");
+    force_stream(1'b1, 4'hE, "port 0 cleared, port 1 kept, ports 2 and 3 set");
+    expect_force("with ports 1 to 3 set");
+    force_stream(1'b1, 4'h0, "every bit cleared");
+    expect_force("with every bit cleared");
+    if (force_edges_seen[0] == 0 || force_edges_seen[1] == 0)
+      fail($sformatf("bench: %s: no write of a changed port at the edge before the register takes effect (%0d) or at it (%0d)",
+                     scenario, force_edges_seen[0], force_edges_seen[1]));
+    expect_scratch("after writes of FORCE_COHERENT");
+
+    // a core reset keeps the register
+    force_write(4'h5);
+    expect_force("with ports 0 and 2 set");
+    core_reset();
+    wait_init();
+    control_write(32'h0000_000F);
+    expect_force("after a core reset");
+    force_stream(1'b0, 4'h5, "after a core reset");
+
+    // an APB reset clears it
+    apb_reset_pulse();
+    expect_force("after an APB reset");
+    expect_scratch("after an APB reset");
+    force_stream(1'b0, 4'h0, "after an APB reset");
+  endtask
+
+  task automatic test_eco_cases();
+    control_write(32'h0000_000F);
+    case_eco_recent_allocation();
+    case_eco_force_coherent();
+  endtask
+
+  // tests/cases/eco_late_stepping.txt
+  // the allocation is made at edge a and taken at a + 1, and the write is decided at a + decided
+  task automatic late_notice_beside_write(logic [39:0] line, bit alloc, logic [39:0] notice_line, int decided,
+                                          int expected, string what, output int i);
+    int port = slice_of(line);
+    longint a = cycle + 10;
+
+    stim.push_write(port, line, 1'b0, 0, 0, a + decided - IDLE_DECISION, 1'b1);
+    stim.push_notice(alloc, notice_line, 0, a);
+    drain();
+    i = write_from(line, port);
+    expect_timing("write accepted", writes[i].t_first, a + decided - IDLE_DECISION);
+    expect_timing("notice taken", notice_edge(alloc, notice_line), a + 1);
+    if (expected != CLASS_EITHER)
+      expect_left(i, expected == CLASS_COHERENT, expected == CLASS_MEMORY, $sformatf("write decided at %s, %s", from_a(decided), what));
+  endtask
+
+  task automatic case_late_stepping();
+    localparam int LAST_DECISION = 7;
+
+    begin_scenario("late_stepping");
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      string coherent_at = "";
+      string revoked_at = "";
+      string memory_at = "";
+      int set_edge = RECENT_ALLOC_EDGE + 1;
+      int i;
+      int x;
+      logic [39:0] line;
+
+      // allocation of its own line
+      for (int d = 0; d < LAST_DECISION; d++) begin
+        x = empty_set(s);
+        line = stim.fresh_line(s, x);
+        late_notice_beside_write(line, 1'b1, line, d, (d >= VIS_DECISION) ? CLASS_COHERENT : CLASS_EITHER,
+                                 $sformatf("allocation of its line in slice %0d", s), i);
+        if (writes[i].trk[5:0] < TRACKER_BASE) coherent_at = {coherent_at, " ", from_a(d)};
+        else if (writes[i].coherent) revoked_at = {revoked_at, " ", from_a(d)};
+        else memory_at = {memory_at, $sformatf(" %s (sent at %s)", from_a(d), from_a(int'(writes[i].t_egress - notice_edge(1'b1, line) + 1)))};
+      end
+      info($sformatf("%s: slice %0d, own line decided at%s went coherent, at%s was revoked, at%s stayed memory", scenario, s,
+                     coherent_at, (revoked_at == "") ? " no edge" : revoked_at, (memory_at == "") ? " no edge" : memory_at));
+
+      // allocation of another line of its set, coherent only when decided at a + 5
+      for (int d = 1; d <= LAST_DECISION; d++) begin
+        x = empty_set(s);
+        line = stim.fresh_line(s, x);
+        late_notice_beside_write(line, 1'b1, stim.fresh_line(s, x), d, (d == set_edge) ? CLASS_COHERENT : CLASS_MEMORY,
+                                 $sformatf("allocation of another line of its set in slice %0d", s), i);
+      end
+
+      // other sets, other slices and evictions stay on the memory path
+      x = empty_set(s);
+      line = stim.fresh_line(s, x);
+      late_notice_beside_write(line, 1'b1, stim.fresh_line(s, (x + 1) % SETS), set_edge, CLASS_MEMORY,
+                               "allocation in the next set", i);
+      x = empty_set(s);
+      line = stim.fresh_line(s, x);
+      late_notice_beside_write(line, 1'b1, stim.fresh_line((s + 1) % NUM_SLICES, x), set_edge, CLASS_MEMORY,
+                               "allocation in the same set of the next slice", i);
+      x = empty_set(s);
+      line = stim.fresh_line(s, x);
+      late_notice_beside_write(line, 1'b0, stim.fresh_line(s, x), set_edge, CLASS_MEMORY,
+                               "eviction of another line of its set", i);
+    end
+  endtask
+
+  // a burst of notices posted at once, in both steppings
+  task automatic late_driver_check();
+    localparam int BURST = 3;
+    longint taken [2][BURST];
+
+    for (int late = 0; late < 2; late++) begin
+      longint posted;
+      late_stepping = late[0];
+      wait_cycles(8);
+      posted = cycle;
+      for (int k = 0; k < BURST; k++) stim.push_notice(1'b1, stim.fresh_line(k % NUM_SLICES));
+      wait_notices_taken();
+      for (int k = 0; k < BURST; k++) taken[late][k] = notice_log[notice_log.size() - BURST + k].t - posted;
+    end
+    info($sformatf("%s: a burst of %0d notices was taken %0d to %0d edges after it was posted in the later stepping, %0d to %0d in the current one",
+                   scenario, BURST, taken[1][0], taken[1][BURST - 1], taken[0][0], taken[0][BURST - 1]));
+    for (int k = 0; k < BURST; k++) begin
+      if (taken[1][k] != taken[0][k] + 1)
+        fail($sformatf("bench: %s: notice %0d of a burst was taken %0d edges after it was posted in the later stepping and %0d in the current one",
+                       scenario, k, taken[1][k], taken[0][k]));
+    end
+  endtask
+
+  // Every port writes every fourth edge to a few sets, and allocations of the
+  // written lines and of other lines of their sets are made so that the writes
+  // are decided from one edge before to five edges after them.
+  task automatic late_stepping_traffic();
+    localparam int ROUNDS = 150;
+    localparam int HOT_SETS = 16;
+    logic [39:0] allocated [$];
+    longint base = cycle + 20;
+    longint next_notice = base;
+    int own = 0;
+    int same_set = 0;
+    int evicted = 0;
+    int first = writes.size();
+    int revoked = 0;
+    int coherent = 0;
+
+    begin_scenario("late_stepping_traffic");
+    late_driver_check();
+    for (int k = 0; k < ROUNDS; k++) begin
+      for (int p = 0; p < NUM_PORTS; p++) begin
+        longint t = base + 4 * k + p;
+        int s = stim.rand_range(0, NUM_SLICES - 1);
+        int x = stim.rand_range(0, HOT_SETS - 1);
+        int kind = stim.rand_range(0, 9);
+        longint a = t + IDLE_DECISION - stim.rand_range(-1, 5);
+        logic [39:0] line = stim.fresh_line(s, x);
+        bit fresh = 1'b1;
+
+        if (allocated.size() > 0 && stim.rand_range(0, 7) == 0) begin
+          line = allocated[stim.rand_range(0, allocated.size() - 1)];
+          fresh = 1'b0;
+        end
+        stim.push_write(p, line, 1'b0, 0, 0, t);
+        if (a < next_notice) continue;
+        if (kind < 4 && fresh) begin
+          stim.push_notice(1'b1, line, 0, a);
+          allocated.push_back(line);
+          own++;
+        end else if (kind < 8) begin
+          logic [39:0] other = stim.fresh_line(slice_of(line), set_of(line));
+          stim.push_notice(1'b1, other, 0, a);
+          allocated.push_back(other);
+          same_set++;
+        end else if (allocated.size() > 8) begin
+          stim.push_notice(1'b0, allocated.pop_front(), 0, a);
+          evicted++;
+        end else begin
+          continue;
+        end
+        next_notice = a + 2;
+      end
+    end
+    wait_ingress_taken();
+    wait_notices_taken();
+    drain();
+
+    for (int i = first; i < writes.size(); i++) begin
+      if (writes[i].trk[5:0] < TRACKER_BASE) coherent++;
+      else if (writes[i].coherent) revoked++;
+    end
+    info($sformatf("%s: %0d writes, %0d allocations of their lines, %0d of other lines of their sets and %0d evictions, with %0d writes coherent and %0d revoked",
+                   scenario, writes.size() - first, own, same_set, evicted, coherent, revoked));
+  endtask
+
+  task automatic test_late_stepping();
+    control_write(32'h0000_000F);
+    late_stepping = 1'b1;
+    case_late_stepping();
+    late_stepping_traffic();
+  endtask
+
   // plusargs, clocks and run
   initial begin
     real half;
@@ -3239,7 +3671,7 @@
     case (test_name)
       "workload", "filter_off", "core_reset", "apb_reset", "ct_pool", "sram_port", "notice_order",
       "stale_memory", "overflow_parity", "errors_regs", "same_line", "counterexamples", "review_cases",
-      "mutant_cases": ;
+      "mutant_cases", "eco_cases", "late_stepping": ;
 `ifdef IWA_TB_CROSSING_DELAY
       "bridge_crossing": ;
 `endif
@@ -3340,6 +3773,8 @@
     if (test_name == "counterexamples") begin
       test_counterexamples();
       test_review_cases();
+      test_eco_cases();
+      if ($test$plusargs("late_stepping")) test_late_stepping();
       finish_test();
     end
   end
@@ -3351,5 +3786,21 @@
       finish_test();
     end
   end
+
+  initial begin
+    wait (booted);
+    if (test_name == "eco_cases") begin
+      test_eco_cases();
+      finish_test();
+    end
+  end
+
+  initial begin
+    wait (booted);
+    if (test_name == "late_stepping") begin
+      test_late_stepping();
+      finish_test();
+    end
+  end
 
 endmodule
--- a/tb/iwa_tb_pkg.sv
+++ b/tb/iwa_tb_pkg.sv
@@ -8,8 +8,11 @@
   localparam int LINE_SLOTS = 32;
   localparam int VIS_DECISION = 4;
   localparam int VIS_EGRESS = 9;
+  localparam int RECENT_ALLOC_EDGE = 4;
+  localparam int FORCE_SYNC_EDGES = 3;
   localparam int START_TO_TRANSFER = 4;
   localparam int DECISION_BOUND = 7;
+  localparam int IDLE_DECISION = 5;
   localparam int INIT_CYCLES = 256;
   localparam int OVF_MAX = 7;
   localparam logic [31:0] ID_EXPECTED = 32'h1A4A_0100;
@@ -40,6 +43,7 @@
   localparam logic [11:0] REG_INGRESS_ERRORS = 12'h024;
   localparam logic [11:0] REG_CPL_ERRORS = 12'h028;
   localparam logic [11:0] REG_SCRATCH = 12'h800;
+  localparam logic [11:0] REG_FORCE_COHERENT = 12'h804;
 
   // decision classes
   localparam int CLASS_MEMORY = 0;
