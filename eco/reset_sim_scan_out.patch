--- a/tests/scan/edec_reset_tb.sv
+++ b/tests/scan/edec_reset_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [31:0] STATUS_IDLE = 32'h0000_000E;
 
   // Outputs under check, in port order
-  localparam int OUTPUTS = 8;
+  localparam int OUTPUTS = 9;
   localparam int PARAM_READY = 0;
   localparam int BS_TREADY = 1;
   localparam int LATENT_VALID = 2;
@@ -32,6 +32,7 @@
   localparam int APB_PREADY = 5;
   localparam int APB_PSLVERR = 6;
   localparam int APB_PRDATA = 7;
+  localparam int SCAN_OUT = 8;
 
   // Design ports
   logic clk = 1'b0;
@@ -103,9 +104,10 @@
   real core_reset_ns;
   bit data_unknown_while_idle [OUTPUTS];
   string output_name [OUTPUTS] = '{"param_ready", "bs_tready", "latent_valid", "latent_last", "latent_data",
-    "apb_pready", "apb_pslverr", "apb_prdata"};
+    "apb_pready", "apb_pslverr", "apb_prdata", "scan_out"};
   string output_rule [OUTPUTS] = '{"0 or 1, 0 in reset", "0 or 1, 0 in reset", "0 or 1, 0 in reset", "0 or 1",
-    "x only while latent_valid is 0", "0 or 1, 0 in reset", "0 or 1", "x only while apb_pready is 0"};
+    "x only while latent_valid is 0", "0 or 1, 0 in reset", "0 or 1", "x only while apb_pready is 0",
+    "0 while test_mode is 0"};
 
   // Pad a table cell on the right
   function automatic string pad(string text, int width);
@@ -162,6 +164,24 @@
     end
   endfunction
 
+  // Require every scan output to be 0, since test_mode is 0 throughout
+  function automatic void check_scan_out();
+    if (scan_out !== '0) begin
+      output_fault(SCAN_OUT, $sformatf("is %b", scan_out));
+    end
+  endfunction
+
+  // Check the scan outputs from power-up on, at every change and in every core cycle
+  always @(scan_out) begin
+    if ($realtime > 0) begin
+      check_scan_out();
+    end
+  end
+
+  always @(negedge clk) begin
+    check_scan_out();
+  end
+
   // Sample each domain's outputs in the middle of its cycle
   always @(negedge clk) begin
     if (core_in_reset || core_checking) begin
@@ -289,15 +309,15 @@
         i == LATENT_LAST ? $sformatf("%b", latent_last) :
         i == LATENT_DATA ? $sformatf("%h", latent_data) :
         i == APB_PREADY ? $sformatf("%b", apb_pready) :
-        i == APB_PSLVERR ? $sformatf("%b", apb_pslverr) : $sformatf("%h", apb_prdata),
+        i == APB_PSLVERR ? $sformatf("%b", apb_pslverr) :
+        i == APB_PRDATA ? $sformatf("%h", apb_prdata) : $sformatf("%h", scan_out),
         data_unknown_while_idle[i] ? " (unknown while idle)" : "");
       failed += faults[i];
     end
-    $display("scan_out      not checked with test_mode 0        %s", $sformatf("%b", scan_out));
     $display("");
 
     if (failed == 0) begin
-      $display("RESET SIM PASS: every control output is 0 or 1 from the reset on, and data is unknown only while idle");
+      $display("RESET SIM PASS: every control output is 0 or 1 from the reset on, data is unknown only while idle, and scan_out is 0 throughout");
     end else begin
       $error("RESET SIM FAIL: %0d faults", failed);
     end
