--- a/rtl/fdc.sv
+++ b/rtl/fdc.sv
@@ -213,7 +213,7 @@
     .cfg_period      (cfg_period),
     .cfg_period_next (cfg_period_next),
     .cfg_a           (cfg_a),
-    .cfg_q           (cfg_q),
+    .cfg_q_value     (cfg_q),
     .cfg_r           (cfg_r),
     .cfg_p0          (cfg_p0),
     .cfg_noise       (cfg_noise),
--- a/rtl/fdc_parser.sv
+++ b/rtl/fdc_parser.sv
@@ -19,7 +19,7 @@
   output logic [7:0]  cfg_period,
   output logic [7:0]  cfg_period_next,
   output logic [15:0] cfg_a,
-  output logic [9:0]  cfg_q,
+  output logic [9:0]  cfg_q_value,
   output logic [9:0]  cfg_r,
   output logic [9:0]  cfg_p0,
   output logic [9:0]  cfg_noise,
@@ -84,7 +84,7 @@
 
   assign word_period   = tag_data[95:88];
   assign word_a        = tag_data[87:72];
-  assign payload_good  = (word_period >= 8'd3) & (word_a <= 16'h8000);
+  assign payload_good  = (word_period >= 8'd3) & (word_a <= 16'h8000) & (word_a != 16'd0);
 
   assign check_good    = &(checksum ^ tag_data);
   assign complete      = tag_valid & (state == Check) & check_good;
@@ -208,6 +208,10 @@
   // Active configuration
   // -------------------------------------------------------------------------
 
+  // cfg_q holds q XOR 0x160 and is read through inverters, so that its
+  // flops keep their reset-to-0 cells while q resets to 0x160.
+  logic [9:0]  cfg_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_period <= 8'd16;
@@ -220,7 +224,7 @@
     end else if (cfg_apply && pending) begin
       cfg_period <= pend_period;
       cfg_a      <= pend_a;
-      cfg_q      <= pend_q;
+      cfg_q      <= pend_q ^ 10'h160;
       cfg_r      <= pend_r;
       cfg_p0     <= pend_p0;
       cfg_noise  <= pend_noise;
@@ -229,5 +233,6 @@
   end
 
   assign cfg_period_next = pending ? pend_period : cfg_period;
+  assign cfg_q_value     = cfg_q ^ 10'h160;
 
 endmodule
