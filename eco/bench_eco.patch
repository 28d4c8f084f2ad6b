--- a/tb/iwa_tb.sv
+++ b/tb/iwa_tb.sv
@@ -177,6 +177,7 @@
   int nt_wait = 0;
   notice_log_t notice_log [$];
   longint alloc_times [longint][$];
+  longint set_alloc_times [int][$];
   longint set_evict_times [int][$];
   longint slice_notice_times [NUM_SLICES][$];
 
@@ -192,6 +193,8 @@
   logic [31:0] scratch_value = '0;
   control_window_t enable_win [NUM_SLICES][$];
   control_window_t inject_win [NUM_SLICES][$];
+  logic [3:0] force_value = '0;
+  control_window_t force_win [NUM_PORTS][$];
 
   // expected counters since the last core reset
   longint exp_mem = 0;
@@ -397,6 +400,32 @@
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
@@ -489,6 +518,8 @@
     bit can_mem;
     bit bad_all;
     bit bad_any;
+    bit force_on;
+    bit force_off;
     int s = slice_of(writes[i].addr);
     int entry = int'(writes[i].trk[5:0]);
     int observed = (entry < CONFLICT_ENTRIES) ? CLASS_COHERENT : CLASS_MEMORY;
@@ -504,6 +535,15 @@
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
@@ -524,6 +564,17 @@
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
@@ -670,6 +721,7 @@
     end
     filter_clear();
     alloc_times.delete();
+    set_alloc_times.delete();
     set_evict_times.delete();
     control_value = '0;
     exp_mem = 0;
@@ -962,8 +1014,12 @@
     entry.addr = n.addr;
     notice_log.push_back(entry);
     slice_notice_times[s].push_back(now_edge);
-    if (n.alloc) alloc_times[longint'(n.addr)].push_back(now_edge);
-    else set_evict_times[s * SETS + set_of(n.addr)].push_back(now_edge);
+    if (n.alloc) begin
+      alloc_times[longint'(n.addr)].push_back(now_edge);
+      set_alloc_times[s * SETS + set_of(n.addr)].push_back(now_edge);
+    end else begin
+      set_evict_times[s * SETS + set_of(n.addr)].push_back(now_edge);
+    end
     filter_apply(n.alloc, n.addr, now_edge);
   endfunction
 
@@ -1050,6 +1106,14 @@
 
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
@@ -2325,7 +2389,7 @@
 
   // protocol errors and registers
   task automatic test_errors_regs();
-    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'h804, 12'h808, 12'hFFC};
+    logic [11:0] unmapped [8] = '{12'h00C, 12'h02C, 12'h030, 12'h100, 12'h7FC, 12'h808, 12'h80C, 12'hFFC};
     logic [11:0] counters [7] = '{REG_MEM_WRITES, REG_COH_WRITES, REG_OVERFLOW_EVENTS, REG_PARITY_ERRORS,
                                    REG_NOTICE_ERRORS, REG_INGRESS_ERRORS, REG_CPL_ERRORS};
     logic [39:0] line;
@@ -3044,6 +3108,199 @@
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
   // plusargs, clocks and run
   initial begin
     real half;
@@ -3141,7 +3398,7 @@
     wait (booted);
     case (test_name)
       "workload", "filter_off", "core_reset", "apb_reset", "ct_pool", "sram_port", "notice_order",
-      "stale_memory", "overflow_parity", "errors_regs", "same_line", "counterexamples", "review_cases": ;
+      "stale_memory", "overflow_parity", "errors_regs", "same_line", "counterexamples", "review_cases", "eco_cases": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -3242,6 +3499,7 @@
     if (test_name == "counterexamples") begin
       test_counterexamples();
       test_review_cases();
+      test_eco_cases();
       finish_test();
     end
   end
@@ -3253,5 +3511,13 @@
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
