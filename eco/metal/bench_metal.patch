--- a/tb/iwa_tb.sv
+++ b/tb/iwa_tb.sv
@@ -212,6 +212,12 @@
   longint parity_low = 0;
   longint parity_high = 0;
 
+  // STATUS.error_seen, known set once an error is certain and has had time to
+  // count, and known clear while no error can have happened
+  longint error_edge = -1;
+  bit error_counted = 1'b0;
+  bit inject_used = 1'b0;
+
   // run totals
   int total_accepted = 0;
   int total_lines = 0;
@@ -738,6 +744,9 @@
     exp_cpl_err = 0;
     parity_low = 0;
     parity_high = 0;
+    error_edge = -1;
+    error_counted = 1'b0;
+    inject_used = 1'b0;
     reset_fall_edge = now_edge;
   endfunction
 
@@ -1103,6 +1112,7 @@
       judge_epoch();
       judge_request = 1'b0;
     end
+    note_errors();
     serve_wait();
     watchdog();
   end
@@ -1243,6 +1253,7 @@
         inject_win[s].push_back(w);
       end
     end
+    if (value[7:4] != '0) inject_used = 1'b1;
     control_value = value;
   endfunction
 
@@ -1391,6 +1402,7 @@
     if (error) fail("read of PARITY_ERRORS got PSLVERR");
     else if (data < parity_low || data > parity_high)
       fail($sformatf("PARITY_ERRORS is %0d, outside %0d to %0d", data, parity_low, parity_high));
+    else if (data != 0) error_counted = 1'b1;
     info($sformatf("counters: memory %0d, coherent %0d, overflow %0d, notice errors %0d, ingress errors %0d, completion errors %0d, parity %0d (%0d to %0d)",
                    exp_mem, exp_coh, exp_overflow, exp_notice_err, exp_ingress_err, exp_cpl_err, data, parity_low, parity_high));
   endfunction
@@ -1406,6 +1418,36 @@
     expect_read(REG_CPL_ERRORS, 32'(exp_cpl_err));
     reg_read(REG_PARITY_ERRORS, data, error);
     check_parity_count(data, error);
+    expect_status("after the counters");
+  endtask
+
+  // STATUS model
+  function automatic void note_errors();
+    if (error_edge < 0 && exp_notice_err + exp_ingress_err + exp_cpl_err + parity_low > 0) error_edge = now_edge;
+  endfunction
+
+  function automatic void check_status(apb_result_t res, string when);
+    logic [31:0] expected = 32'h1;
+    logic [31:0] mask = '1;
+    if (error_counted || (error_edge >= 0 && res.start_edge >= error_edge + ERROR_SLACK)) expected[1] = 1'b1;
+    else if (error_edge >= 0 || inject_used) mask[1] = 1'b0;
+    check_waits(REG_STATUS, res);
+    if (res.error) fail($sformatf("read of STATUS %s got PSLVERR (%s)", when, apb_when(res)));
+    else if ((res.rdata & mask) !== (expected & mask))
+      fail($sformatf("read of STATUS %s gave %h, expected %h%s (%s)", when, res.rdata, expected,
+                     mask[1] ? "" : " outside error_seen", apb_when(res)));
+  endfunction
+
+  task automatic read_status(string when, output logic [31:0] data);
+    apb_result_t res;
+    apb_do(1'b0, REG_STATUS, '0, res);
+    check_status(res, when);
+    data = res.rdata;
+  endtask
+
+  task automatic expect_status(string when);
+    logic [31:0] data;
+    read_status(when, data);
   endtask
 
   // background APB read
@@ -1497,7 +1539,7 @@
     wait_until(WAIT_RESET_HIGH);
     wait_init();
     expect_read(REG_ID, ID_EXPECTED);
-    expect_read(REG_STATUS, 32'h1, 32'h1);
+    expect_status("at boot");
   endtask
 
   function automatic logic [39:0] stream_line(int p, int n);
@@ -1744,7 +1786,7 @@
     // first accesses after reset
     expect_error(1'b0, REG_ID);
     wait_init();
-    expect_read(REG_STATUS, 32'h1, 32'h1);
+    expect_status("after the core reset");
     expect_read(REG_CONTROL, 32'h0);
     expect_read(REG_SCRATCH, 32'h5EED_0001);
     control_write(32'h0000_000F);
@@ -2519,7 +2561,7 @@
     control_write(32'h0000_0000);
     expect_read(REG_CONTROL, 32'h0);
     expect_write(REG_STATUS, 32'h0);
-    expect_read(REG_STATUS, 32'h1, 32'h1);
+    expect_status("after a write of STATUS");
     foreach (counters[k]) begin
       expect_read(counters[k], 32'h0);
       expect_write(counters[k], 32'hFFFF_FFFF);
@@ -3574,6 +3616,235 @@
     late_stepping_traffic();
   endtask
 
+  // STATUS.error_seen
+  localparam int SWEEP_LIMIT = 40;
+  localparam int SWEEP_ATTEMPTS = 6;
+
+  int bad_set = 0;
+
+  function automatic string counter_name(logic [11:0] counter);
+    case (counter)
+      REG_PARITY_ERRORS: return "PARITY_ERRORS";
+      REG_NOTICE_ERRORS: return "NOTICE_ERRORS";
+      REG_INGRESS_ERRORS: return "INGRESS_ERRORS";
+      REG_CPL_ERRORS: return "CPL_ERRORS";
+      default: return $sformatf("register %h", counter);
+    endcase
+  endfunction
+
+  // a way with bad parity in slice 1, counted by every later lookup of its set
+  task automatic make_bad_way();
+    bad_set = stim.rand_range(0, SETS - 1);
+    control_write(32'h0000_002F);
+    wait_cycles(20);
+    stim.push_notice(1'b1, stim.fresh_line(1, bad_set));
+    wait_notices_taken();
+    wait_cycles(INJECT_GUARD + 20);
+    control_write(32'h0000_000F);
+    wait_cycles(20);
+  endtask
+
+  // one error of the kind that the counter counts, at edge at
+  function automatic void error_at(logic [11:0] counter, longint at);
+    completion_t c;
+    case (counter)
+      REG_PARITY_ERRORS: stim.push_write(0, stim.fresh_line(1, bad_set), 1'b0, 0, 0, at);
+      REG_NOTICE_ERRORS: stim.push_notice(1'b0, stim.fresh_line(0), 0, at);
+      REG_INGRESS_ERRORS: stim.push_orphan(0, at);
+      default: begin
+        c.due = at;
+        c.rec = -1;
+        c.trk = {2'd0, 6'd5};
+        cpl_pending.push_back(c);
+      end
+    endcase
+  endfunction
+
+  task automatic expect_error_seen(bit value, string when);
+    logic [31:0] status;
+    read_status(when, status);
+    if (status[1] !== value) fail($sformatf("%s: error_seen %b %s", scenario, status[1], when));
+  endtask
+
+  task automatic read_value(logic [11:0] addr, output logic [31:0] data);
+    bit error;
+    reg_read(addr, data, error);
+    if (error) fail($sformatf("%s: read of %h got PSLVERR", scenario, addr));
+  endtask
+
+  // A read, and an error lead edges after the read is queued. The read enters
+  // the bridge at the second rising edge of apb_clk after that, and samples
+  // the core a fixed number of edges after the last clk edge before that one.
+  // The error's offset from that clk edge tells whether the read can see it.
+  task automatic read_beside_error(logic [11:0] addr, logic [11:0] counter, int lead, output apb_result_t res,
+                                   output int offset);
+    int ticket;
+    longint at;
+    @(posedge apb_clk);
+    ticket = apb_submit(1'b0, addr, '0);
+    at = cycle + lead;
+    error_at(counter, at);
+    repeat (2) @(posedge apb_clk);
+    offset = int'(at - cycle);
+    wait_until(WAIT_APB, ticket, 0, 4000);
+    res = apb_results[ticket];
+    drain();
+  endtask
+
+  task automatic counted_at(logic [11:0] counter, int lead, output bit counted, output int offset);
+    logic [31:0] earlier;
+    logic [31:0] later;
+    apb_result_t res;
+    read_value(counter, earlier);
+    read_beside_error(counter, counter, lead, res, offset);
+    read_value(counter, later);
+    if (res.error || later != earlier + 1 || (res.rdata != earlier && res.rdata != later))
+      fail($sformatf("bench: %s: %s went from %0d to %0d for one error, and the read beside it gave %0d",
+                     scenario, counter_name(counter), earlier, later, res.rdata));
+    counted = res.rdata == later;
+  endtask
+
+  // each run starts from a core reset
+  task automatic fresh_run(logic [11:0] counter);
+    core_reset();
+    wait_init();
+    expect_status("after the core reset");
+    control_write(32'h0000_000F);
+    if (counter == REG_PARITY_ERRORS) make_bad_way();
+  endtask
+
+  task automatic seen_at(logic [11:0] counter, int lead, output bit seen, output int offset);
+    apb_result_t res;
+    fresh_run(counter);
+    read_beside_error(REG_STATUS, counter, lead, res, offset);
+    check_status(res, $sformatf("beside the first %s error", counter_name(counter)));
+    seen = res.rdata[1];
+    expect_read(counter, 32'h1);
+    expect_error_seen(1'b1, "after the first error");
+  endtask
+
+  // Reads of the counter find the last offset at which they see the error. A
+  // STATUS read just after a core reset must show error_seen at that offset,
+  // and not at the next.
+  task automatic error_edge_sweep(logic [11:0] counter);
+    int last_counted = -1000;
+    int first_missed = 1000;
+    int shift = 0;
+    bit judged [2] = '{1'b0, 1'b0};
+    bit counted;
+    bit seen;
+    int offset;
+
+    for (int lead = 0; lead <= SWEEP_LIMIT && first_missed == 1000; lead++) begin
+      counted_at(counter, lead, counted, offset);
+      shift = lead - offset;
+      if (counted && offset > last_counted) last_counted = offset;
+      if (!counted && offset < first_missed) first_missed = offset;
+    end
+
+    // the offset for one lead moves by an edge with the phase of the clocks
+    for (int attempt = 0; attempt < SWEEP_ATTEMPTS && first_missed > last_counted + 1 && last_counted > -1000; attempt++) begin
+      counted_at(counter, last_counted + 1 + shift, counted, offset);
+      shift = last_counted + 1 + shift - offset;
+      if (counted && offset > last_counted) last_counted = offset;
+      if (!counted && offset < first_missed) first_missed = offset;
+    end
+    info($sformatf("%s: %s reads saw the error at offsets up to %0d and missed it from %0d", scenario,
+                   counter_name(counter), last_counted, first_missed));
+    if (last_counted == -1000 || first_missed != last_counted + 1) begin
+      fail($sformatf("bench: %s: %s reads do not show one offset at which the error is first seen", scenario, counter_name(counter)));
+      return;
+    end
+
+    for (int attempt = 0; attempt < SWEEP_ATTEMPTS && !(judged[0] && judged[1]); attempt++) begin
+      int target = judged[1] ? first_missed : last_counted;
+      seen_at(counter, target + shift, seen, offset);
+      shift = target + shift - offset;
+      info($sformatf("%s: STATUS read with the error at offset %0d showed error_seen %0d", scenario, offset, seen));
+      if (offset == last_counted || offset == first_missed) judged[offset == last_counted] = 1'b1;
+      if (seen != (offset <= last_counted))
+        fail($sformatf("%s: STATUS read with the error at offset %0d, where %s reads %s it, showed error_seen %0d",
+                       scenario, offset, counter_name(counter), (offset <= last_counted) ? "show" : "do not yet show", seen));
+    end
+    if (!(judged[0] && judged[1]))
+      fail($sformatf("bench: %s: no STATUS read was placed on both sides of the counting edge", scenario));
+  endtask
+
+  // one source alone, held through later traffic, reads and writes
+  task automatic error_source(logic [11:0] counter);
+    begin_scenario($sformatf("error_seen_%s", counter_name(counter)));
+    fresh_run(counter);
+    if (counter == REG_PARITY_ERRORS) begin
+      expect_read(REG_PARITY_ERRORS, 32'h0);
+      expect_error_seen(1'b0, "with a bad way not yet looked up");
+    end
+    error_at(counter, cycle + 10);
+    wait_ingress_taken();
+    wait_notices_taken();
+    drain();
+    check_counters();
+    expect_error_seen(1'b1, "after one error");
+
+    // later traffic, which keeps off the set with the bad way
+    for (int k = 0; k < 64; k++) begin
+      int slice = stim.rand_range(0, NUM_SLICES - 1);
+      stim.push_write(k % NUM_PORTS, stim.fresh_line(slice, (slice == 1) ? (bad_set + 1 + k) % SETS : -1), k % 3 == 0);
+    end
+    for (int k = 0; k < 8; k++) stim.push_notice(1'b1, stim.fresh_line(k % NUM_SLICES, (k % NUM_SLICES == 1) ? (bad_set + 1) % SETS : -1), 1);
+    wait_ingress_taken();
+    wait_notices_taken();
+    drain();
+    expect_error_seen(1'b1, "after later traffic");
+
+    // later reads and writes
+    expect_read(REG_ID, ID_EXPECTED);
+    expect_write(REG_STATUS, 32'h0);
+    expect_write(REG_STATUS, 32'hFFFF_FFFF);
+    check_counters();
+    expect_error_seen(1'b1, "after later reads and writes");
+
+    error_edge_sweep(counter);
+  endtask
+
+  // writes and overflow events, which are not errors
+  task automatic no_error_sources();
+    begin_scenario("error_seen_no_error");
+    fresh_run(REG_MEM_WRITES);
+    for (int k = 0; k < 32; k++) stim.push_write(k % NUM_PORTS, stim.fresh_line(k % NUM_SLICES));
+    wait_ingress_taken();
+    drain();
+    if (exp_mem == 0 || exp_coh != 0) fail($sformatf("bench: %s: %0d memory and %0d coherent writes", scenario, exp_mem, exp_coh));
+    expect_read(REG_MEM_WRITES, 32'(exp_mem));
+    expect_error_seen(1'b0, "after memory writes");
+
+    for (int k = 0; k < 32; k++) stim.push_write(k % NUM_PORTS, stim.fresh_line(k % NUM_SLICES), 1'b1);
+    wait_ingress_taken();
+    drain();
+    if (exp_coh == 0) fail($sformatf("bench: %s: no coherent write", scenario));
+    expect_read(REG_COH_WRITES, 32'(exp_coh));
+    expect_error_seen(1'b0, "after coherent writes");
+
+    overflow_stream(stim.rand_range(0, SETS - 1), 16);
+    if (exp_overflow == 0) fail($sformatf("bench: %s: no overflow event", scenario));
+    expect_read(REG_OVERFLOW_EVENTS, 32'(exp_overflow));
+    expect_error_seen(1'b0, "after overflow events");
+    check_counters();
+  endtask
+
+  task automatic test_error_seen();
+    no_error_sources();
+    error_source(REG_PARITY_ERRORS);
+    error_source(REG_NOTICE_ERRORS);
+    error_source(REG_INGRESS_ERRORS);
+    error_source(REG_CPL_ERRORS);
+
+    // the core reset clears it
+    begin_scenario("error_seen_reset");
+    core_reset();
+    wait_init();
+    expect_error_seen(1'b0, "after the last core reset");
+  endtask
+
   // plusargs, clocks and run
   initial begin
     real half;
@@ -3672,7 +3943,7 @@
     case (test_name)
       "workload", "filter_off", "core_reset", "apb_reset", "ct_pool", "sram_port", "notice_order",
       "stale_memory", "overflow_parity", "errors_regs", "same_line", "counterexamples", "review_cases",
-      "mutant_cases", "eco_cases", "late_stepping": ;
+      "mutant_cases", "eco_cases", "late_stepping", "error_seen": ;
 `ifdef IWA_TB_CROSSING_DELAY
       "bridge_crossing": ;
 `endif
@@ -3775,6 +4046,7 @@
       test_review_cases();
       test_eco_cases();
       if ($test$plusargs("late_stepping")) test_late_stepping();
+      if ($test$plusargs("error_seen")) test_error_seen();
       finish_test();
     end
   end
@@ -3802,5 +4074,13 @@
       finish_test();
     end
   end
+
+  initial begin
+    wait (booted);
+    if (test_name == "error_seen") begin
+      test_error_seen();
+      finish_test();
+    end
+  end
 
 endmodule
--- a/tb/iwa_tb_pkg.sv
+++ b/tb/iwa_tb_pkg.sv
@@ -15,7 +15,7 @@
   localparam int IDLE_DECISION = 5;
   localparam int INIT_CYCLES = 256;
   localparam int OVF_MAX = 7;
-  localparam logic [31:0] ID_EXPECTED = 32'h1A4A_0100;
+  localparam logic [31:0] ID_EXPECTED = 32'h1A4A_0101;
 
   // bench margins where the specification gives no figure
   localparam int RESET_CYCLES = 16;
@@ -27,6 +27,7 @@
   localparam int STALL_LIMIT = 3000;
   localparam int APB_WAIT_LIMIT = 64;
   localparam int FAIL_LIMIT = 20;
+  localparam int ERROR_SLACK = 8;
 
   // overflow events that carry a counter past bit 15
   localparam int OVERFLOW_STREAM = 65600;
@@ -220,7 +221,7 @@
       ig_queue[port].push_back(item);
     endfunction
 
-    function void push_orphan(int port);
+    function void push_orphan(int port, longint not_before = 0);
       ingress_item_t item;
       item.hdr = {rand32(), rand32()};
       item.seq = write_seq++;
@@ -229,7 +230,7 @@
       item.bounded = 1'b0;
       item.gap_before = 1;
       item.gap_between = 0;
-      item.not_before = 0;
+      item.not_before = not_before;
       ig_queue[port].push_back(item);
     endfunction
 
