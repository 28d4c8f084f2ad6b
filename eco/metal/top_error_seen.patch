--- a/rtl/iwa_pkg.sv
+++ b/rtl/iwa_pkg.sv
@@ -58,6 +58,6 @@
   localparam int TOP_CHAINS = NUM_SLICES * SLICE_CHAINS + COMMIT_CHAINS + TOP_CLK_CHAINS + TOP_APB_CHAINS;
 
   // register map
-  localparam logic [31:0] ID_VALUE = 32'h1A4A_0100;
+  localparam logic [31:0] ID_VALUE = 32'h1A4A_0101;
 
 endpackage
--- a/rtl/top/iwa_event_counter.sv
+++ b/rtl/top/iwa_event_counter.sv
@@ -4,7 +4,8 @@
   input  logic              clk,
   input  logic              rst_n,
   input  logic [EVENTS-1:0] event_pulse,
-  output logic [31:0]       count
+  output logic [31:0]       count,
+  output logic              counting
 );
 
   localparam int INCREMENT_W = $clog2(EVENTS + 1);
@@ -58,6 +59,7 @@
   end
 
   assign count = count_q;
+  assign counting = |increment_q;
 
   // invariants
   for (genvar index = 1; index < BYTES - 1; index++) begin : g_check
--- a/rtl/top/iwa_core_registers.sv
+++ b/rtl/top/iwa_core_registers.sv
@@ -54,6 +54,11 @@
   logic [31:0]             notice_error_count;
   logic [31:0]             ingress_error_count;
   logic [31:0]             completion_error_count;
+  logic                    parity_counting;
+  logic                    notice_error_counting;
+  logic                    ingress_error_counting;
+  logic                    completion_error_counting;
+  logic                    error_seen_q;
   logic                    take;
   logic                    mapped;
   logic [31:0]             read_data;
@@ -74,51 +79,67 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ev_memory),
-    .count      (memory_count)
+    .count      (memory_count),
+    .counting   ()
   );
 
   iwa_event_counter #(.EVENTS(NUM_SLICES)) u_coherent_count (
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ev_coherent),
-    .count      (coherent_count)
+    .count      (coherent_count),
+    .counting   ()
   );
 
   iwa_event_counter #(.EVENTS(NUM_SLICES)) u_overflow_count (
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ev_overflow),
-    .count      (overflow_count)
+    .count      (overflow_count),
+    .counting   ()
   );
 
   iwa_event_counter #(.EVENTS(NUM_SLICES)) u_parity_count (
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ev_parity),
-    .count      (parity_count)
+    .count      (parity_count),
+    .counting   (parity_counting)
   );
 
   iwa_event_counter #(.EVENTS(NUM_SLICES)) u_notice_error_count (
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ev_notice_error),
-    .count      (notice_error_count)
+    .count      (notice_error_count),
+    .counting   (notice_error_counting)
   );
 
   iwa_event_counter #(.EVENTS(NUM_PORTS)) u_ingress_error_count (
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ingress_error),
-    .count      (ingress_error_count)
+    .count      (ingress_error_count),
+    .counting   (ingress_error_counting)
   );
 
   iwa_event_counter #(.EVENTS(NUM_SLICES)) u_completion_error_count (
     .clk        (clk),
     .rst_n      (rst_n),
     .event_pulse(ev_completion_error),
-    .count      (completion_error_count)
+    .count      (completion_error_count),
+    .counting   (completion_error_counting)
   );
 
+  // error seen since the core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_seen_q <= 1'b0;
+    end else if (parity_counting || notice_error_counting || ingress_error_counting || completion_error_counting) begin
+      error_seen_q <= 1'b1;
+    end
+  end
+
   // bridge requests
   // Requests are dropped, not answered, while the core initializes or the
   // APB side is in reset. The APB side answers those accesses itself.
@@ -132,7 +153,7 @@
     case ({request_address, 2'b00})
       ID: read_data = ID_VALUE;
       CONTROL: read_data = 32'(control_q);
-      STATUS: read_data = 32'(init_done_q);
+      STATUS: read_data = {30'b0, error_seen_q, init_done_q};
       MEM_WRITES: read_data = memory_count;
       COH_WRITES: read_data = coherent_count;
       OVERFLOW_EVENTS: read_data = overflow_count;
