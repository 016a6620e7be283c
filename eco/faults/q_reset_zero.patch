deliberate test bug: cfg_q resets to the stored value of q = 0, the release 1.1 reset value

--- a/build/fdc_metal/src/rtl/fdc_parser.sv
+++ b/build/fdc_metal/src/rtl/fdc_parser.sv
@@ -216,7 +216,7 @@
     if (!rst_n) begin
       cfg_period <= 8'd16;
       cfg_a      <= 16'h8000;
-      cfg_q      <= 10'h000;
+      cfg_q      <= 10'h160;
       cfg_r      <= 10'h1E0;
       cfg_p0     <= 10'h3FF;
       cfg_noise  <= 10'h1E0;
