deliberate test bug: the parser takes a configuration packet whose a is 0

--- a/build/fdc_metal/src/rtl/fdc_parser.sv
+++ b/build/fdc_metal/src/rtl/fdc_parser.sv
@@ -84,7 +84,7 @@
 
   assign word_period   = tag_data[95:88];
   assign word_a        = tag_data[87:72];
-  assign payload_good  = (word_period >= 8'd3) & (word_a <= 16'h8000) & (word_a != 16'd0);
+  assign payload_good  = (word_period >= 8'd3) & (word_a <= 16'h8000);
 
   assign check_good    = &(checksum ^ tag_data);
   assign complete      = tag_valid & (state == Check) & check_good;
