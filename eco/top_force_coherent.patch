--- a/rtl/top/iwa.sv
+++ b/rtl/top/iwa.sv
@@ -94,6 +94,8 @@
   logic [NUM_PORTS-1:0]                   ig_last;
   logic [NUM_PORTS-1:0][HDR_W-1:0]        ig_hdr;
   logic [NUM_PORTS-1:0][BEAT_W-1:0]       ig_data;
+  logic [NUM_PORTS-1:0]                   force_request;
+  logic [NUM_PORTS-1:0]                   force_port;
   logic [NUM_PORTS-1:0][NUM_SLICES-1:0]   queue_target;
   logic [NUM_PORTS-1:0][ADDR_W-1:SLICE_W] queue_addr;
   logic [NUM_PORTS-1:0]                   queue_force;
@@ -223,6 +225,7 @@
       .ig_last      (ig_last[port]),
       .ig_hdr       (ig_hdr[port]),
       .ig_data      (ig_data[port]),
+      .force_port   (force_port[port]),
       .queue_target (queue_target[port]),
       .queue_addr   (queue_addr[port]),
       .queue_force  (queue_force[port]),
@@ -608,7 +611,16 @@
     .response_error (response_out[RESPONSE_W-1]),
     .response_data  (response_out[31:0]),
     .response_pop   (response_pop),
-    .response_flush (response_flush)
+    .response_flush (response_flush),
+    .force_coherent (force_request)
+  );
+
+  // per-port force, static APB-side bits taken into the core clock
+  iwa_sync #(.WIDTH(NUM_PORTS)) u_force_sync (
+    .clk     (clk),
+    .rst_n   (core_rst_n),
+    .async_in(force_request),
+    .sync_out(force_port)
   );
 
   // top chains, stitched at scan insertion
--- a/rtl/top/iwa_apb_registers.sv
+++ b/rtl/top/iwa_apb_registers.sv
@@ -5,22 +5,34 @@
   input  logic        write,
   input  logic [31:0] write_data,
   output logic        hit,
-  output logic [31:0] read_data
+  output logic [31:0] read_data,
+  output logic [3:0]  force_coherent
 );
 
   localparam logic [11:0] SCRATCH = 12'h800;
+  localparam logic [11:0] FORCE = 12'h804;
 
   logic [31:0] scratch_q;
+  logic [3:0]  force_q;
 
-  assign hit = address == SCRATCH;
-  assign read_data = scratch_q;
+  assign hit = address == SCRATCH || address == FORCE;
+  assign read_data = address == FORCE ? {28'b0, force_q} : scratch_q;
+  assign force_coherent = force_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scratch_q <= '0;
-    end else if (write && hit) begin
+    end else if (write && address == SCRATCH) begin
       scratch_q <= write_data;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      force_q <= '0;
+    end else if (write && address == FORCE) begin
+      force_q <= write_data[3:0];
+    end
+  end
+
 endmodule
--- a/rtl/top/iwa_apb_slave.sv
+++ b/rtl/top/iwa_apb_slave.sv
@@ -29,7 +29,10 @@
   input  logic         response_error,
   input  logic [31:0]  response_data,
   output logic         response_pop,
-  output logic         response_flush
+  output logic         response_flush,
+
+  // per-port force to the coherent path
+  output logic [3:0]   force_coherent
 );
 
   logic        bridge_ready_q;
@@ -97,7 +100,8 @@
     .write     (local_answer & pwrite),
     .write_data(pwdata),
     .hit       (local_hit),
-    .read_data (local_data)
+    .read_data (local_data),
+    .force_coherent(force_coherent)
   );
 
   // requests and responses
--- a/rtl/top/iwa_ingress.sv
+++ b/rtl/top/iwa_ingress.sv
@@ -11,6 +11,7 @@
   input  logic                    ig_last,
   input  logic [HDR_W-1:0]        ig_hdr,
   input  logic [BEAT_W-1:0]       ig_data,
+  input  logic                    force_port,
 
   // head of the header queue, to the crossbar
   output logic [NUM_SLICES-1:0]   queue_target,
@@ -124,7 +125,7 @@
   // flops alone, which keeps the valid pin off a wide fan-out. The fill is
   // taken from the two pointers, so no adder follows the pins, and the full
   // flag is registered, so no subtraction comes before the enable.
-  assign force_coherent = ig_hdr[HDR_FORCE_BIT];
+  assign force_coherent = ig_hdr[HDR_FORCE_BIT] || force_port;
   assign write_index = write_pointer_q[INDEX_W-1:0];
   assign read_index = read_pointer_q[INDEX_W-1:0];
   assign count = write_pointer_q - read_pointer_q;
