diff -ru a/rtl/lsu.sv b/rtl/lsu.sv
--- a/rtl/lsu.sv
+++ b/rtl/lsu.sv
@@ -102,6 +102,7 @@
   // REGISTER PORT
   logic [1:0] way_disable;
   logic       forward_disable;
+  logic       cross_forward_disable;
 
   lsu_regport u_regport (
     .clk_reg         (reg_clock),
@@ -114,8 +115,10 @@
     .reg_rdata       (reg_rdata),
     .clk             (core_clock),
     .core_reset_n    (core_reset_n),
+    .scan_mode       (scan_mode),
     .way_disable     (way_disable),
-    .forward_disable (forward_disable)
+    .forward_disable (forward_disable),
+    .cross_forward_disable (cross_forward_disable)
   );
 
   // PIPELINE INTERCONNECT
@@ -375,6 +378,8 @@
     .allocate_request    (allocate_request),
     .overlap             (overlap),
     .forward_disable     (forward_disable),
+    .cross_forward_disable (cross_forward_disable),
+    .protect_valid       (protect_valid),
     .park                (park),
     .park_index          (park_index),
     .park_missed         (park_missed),
diff -ru a/rtl/lsu_pipeline.sv b/rtl/lsu_pipeline.sv
--- a/rtl/lsu_pipeline.sv
+++ b/rtl/lsu_pipeline.sv
@@ -89,6 +89,8 @@
   output logic [1:0]                 allocate_request,
   input  logic                       overlap,
   input  logic                       forward_disable,
+  input  logic                       cross_forward_disable,
+  input  logic                       protect_valid,
 
   // S2 OUTCOME
   output logic                       park,
@@ -436,10 +438,12 @@
   assign lookup_load = s2_load;
 
   assign miss = half_used & ~hit;
-  assign reserved = reserve_valid & ~(s2_load & (s2_tag == reserve_index));
+  // While the oldest load waits for a drain its lines are unprotected, so no other load allocates.
+  // A younger load could otherwise keep evicting the lines of the store that has to drain.
+  assign reserved = (reserve_valid & ~(s2_load & (s2_tag == reserve_index))) | (s2_load & ~protect_valid);
   assign allocate_request = {2{~s2_copy & ~reserved}} & miss & ~in_fill & victim_ok;
 
-  assign forward_blocked = forward_disable & overlap;
+  assign forward_blocked = (forward_disable | (cross_forward_disable & s2_cross)) & overlap;
   assign pass = s2_load & ~(|miss) & ~forward_blocked;
 
   // FAILED LOAD PASS
diff -ru a/rtl/lsu_regport.sv b/rtl/lsu_regport.sv
--- a/rtl/lsu_regport.sv
+++ b/rtl/lsu_regport.sv
@@ -12,13 +12,16 @@
   output logic [31:0] reg_rdata,
   input  logic        clk,
   input  logic        core_reset_n,
+  input  logic        scan_mode,
   output logic [1:0]  way_disable,
-  output logic        forward_disable
+  output logic        forward_disable,
+  output logic        cross_forward_disable
 );
 
   localparam logic [7:0]  ID_ADDRESS = 8'h00;
   localparam logic [7:0]  CONTROL_ADDRESS = 8'h04;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_5501;
+  localparam logic [7:0]  CROSSING_ADDRESS = 8'h08;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_5502;
 
   // REGISTER CLOCK DOMAIN
   logic       request_start;
@@ -37,6 +40,8 @@
   logic [2:0]  captured_wdata;
   logic        control_write;
   logic [2:0]  control;
+  logic        crossing_write;
+  logic        crossing;
   logic [31:0] read_data;
   logic        acknowledge_level;
 
@@ -104,12 +109,26 @@
   assign way_disable = control[1:0];
   assign forward_disable = control[2];
 
+  // CROSSING REGISTER
+  // The bit is not scanned, so its uses are held off in the test modes to keep capture known.
+  assign crossing_write = capture_valid & captured_write & (captured_address == CROSSING_ADDRESS);
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n)
+      crossing <= 1'b0;
+    else if (crossing_write)
+      crossing <= captured_wdata[0];
+  end
+
+  assign cross_forward_disable = crossing & ~scan_mode;
+
   // READ DATA
   always_ff @(posedge clk) begin
     if (capture_valid) begin
       case (captured_address)
         ID_ADDRESS:      read_data <= ID_VALUE;
         CONTROL_ADDRESS: read_data <= {29'd0, control};
+        CROSSING_ADDRESS: read_data <= {31'd0, cross_forward_disable};
         default:         read_data <= 32'd0;
       endcase
     end
