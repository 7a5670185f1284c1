--- a/rtl/edec.sv
+++ b/rtl/edec.sv
@@ -218,6 +218,7 @@
   logic latent_end;
   logic event_latent;
   logic event_stream_done;
+  logic event_overread;
   logic stream_active;
 
   edec_rans u_rans (
@@ -255,6 +256,7 @@
     .hold              (hold),
     .event_latent      (event_latent),
     .event_stream_done (event_stream_done),
+    .event_overread    (event_overread),
     .stream_active     (stream_active)
   );
 
@@ -327,6 +329,7 @@
     .event_miss        (event_miss),
     .event_latent      (event_latent),
     .event_stream_done (event_stream_done),
+    .event_overread    (event_overread),
     .stream_active     (stream_active),
     .param_empty       (param_empty),
     .bitstream_empty   (bitstream_empty),
--- a/rtl/edec_apb_regs.sv
+++ b/rtl/edec_apb_regs.sv
@@ -31,6 +31,7 @@
   input  logic        event_miss,
   input  logic        event_latent,
   input  logic        event_stream_done,
+  input  logic        event_overread,
   input  logic        stream_active,
   input  logic        param_empty,
   input  logic        bitstream_empty,
@@ -95,6 +96,8 @@
   logic [COUNTERS-1:0] counter_clock;
   logic [15:0] streams_done;
   logic        streams_clock;
+  logic        overread;
+  logic        overread_clock;
 
   // Synchronize the APB reset into the APB clock
   edec_reset_sync u_apb_reset_sync (
@@ -337,22 +340,40 @@
     assign counter[i] = count;
   end
 
-  // Count finished streams since the core reset
+  // Count finished streams since the core reset or the last clear. A clear wins over a stream's end in the
+  // same cycle.
   edec_clock_gate u_streams_gate (
     .clk         (clk),
-    .enable      (~core_rst_n | event_stream_done),
+    .enable      (~core_rst_n | clear | event_stream_done),
     .test_enable (scan_en),
     .gated_clock (streams_clock)
   );
 
   always_ff @(posedge streams_clock) begin
-    if (!core_rst_n) begin
+    if (!core_rst_n || clear) begin
       streams_done <= 16'd0;
     end else begin
       streams_done <= streams_done + 16'd1;
     end
   end
 
+  // Sticky flag of a state renormalized from a halfword past its stream's last word, held until the core reset
+  // or a clear. A clear wins over a set in the same cycle.
+  edec_clock_gate u_overread_gate (
+    .clk         (clk),
+    .enable      (~core_rst_n | clear | event_overread),
+    .test_enable (scan_en),
+    .gated_clock (overread_clock)
+  );
+
+  always_ff @(posedge overread_clock) begin
+    if (!core_rst_n || clear) begin
+      overread <= 1'b0;
+    end else begin
+      overread <= 1'b1;
+    end
+  end
+
   // Select the read value
   always_comb begin
     read_value = 32'd0;
@@ -362,8 +383,8 @@
       case (request_index)
         INDEX_CTRL: read_value = {29'd0, count_each, 1'b0, run};
         INDEX_LATENT_COUNT: read_value = {12'd0, latent_count};
-        INDEX_STATUS: read_value = {streams_done, 11'd0, count_pending, output_empty, bitstream_empty, param_empty,
-                                    stream_active};
+        INDEX_STATUS: read_value = {streams_done, 10'd0, overread, count_pending, output_empty, bitstream_empty,
+                                    param_empty, stream_active};
         default: read_value = 32'd0;
       endcase
     end
--- a/rtl/edec_rans.sv
+++ b/rtl/edec_rans.sv
@@ -51,6 +51,7 @@
 
   output logic                          event_latent,
   output logic                          event_stream_done,
+  output logic                          event_overread,
   output logic                          stream_active
 );
 
@@ -216,8 +217,9 @@
   assign renormalize = (sum_b[31:16] == 16'h0000);
   assign consume = valid_b & renormalize;
 
-  // Read zero past the end of the stream
+  // Read zero past the end of the stream, which only a malformed stream does, and tell the registers
   assign halfword = (current_count == 3'd0) ? 16'h0000 : current_word[15:0];
+  assign event_overread = consume & (current_count == 3'd0);
   assign updated_state = renormalize ? {sum_b[15:0], halfword} : sum_b;
 
   // Cycle 20: latent to the output-word register
