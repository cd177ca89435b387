--- a/rtl/frc_csr.sv
+++ b/rtl/frc_csr.sv
@@ -60,6 +60,7 @@
   localparam logic [5:0] COUNTER_CLEAR = 6'h0e;
   localparam logic [5:0] INFO = 6'h0f;
   localparam logic [31:0] LEAD_LIMIT_MAX = 32'h0010_0000;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // RESETS SEEN BY THE SLAVE
   // The readies are registered, so they are dropped one cfg_clk edge before the cfg reset clears
@@ -225,13 +226,19 @@
   logic [1:0]  control_word;
   logic [19:0] window_word;
   logic [31:0] lead_limit_word;
-  logic        counter_clear;
+  logic        clear_all;
+  logic [COUNTERS-1:0] counter_clear;
 
   assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
   assign control_word = (write_data[1:0] & strobe_mask[1:0]) | ({consolidated_enable, direct_enable} & ~strobe_mask[1:0]);
   assign window_word = (write_data[19:0] & strobe_mask[19:0]) | (window & ~strobe_mask[19:0]);
   assign lead_limit_word = (write_data & strobe_mask) | ({11'd0, lead_limit} & ~strobe_mask);
-  assign counter_clear = commit & (write_address == COUNTER_CLEAR) & write_strobe[0] & write_data[0];
+  // Bit 0 clears every counter and bit i+1 counter i alone, each under its byte strobe.
+  assign clear_all = write_strobe[0] & write_data[0];
+  for (genvar i = 0; i < COUNTERS; i++) begin : g_clear
+    assign counter_clear[i] = commit & (write_address == COUNTER_CLEAR)
+                            & (clear_all | (strobe_mask[i + 1] & write_data[i + 1]));
+  end
 
   // SETTINGS (core_clk)
   logic control_clk;
@@ -310,14 +317,14 @@
 
     frc_clock_gate u_gate (
       .clk        (core_clk),
-      .enable     (event_pulse[i] | counter_clear | core_rst),
+      .enable     (event_pulse[i] | counter_clear[i] | core_rst),
       .test_enable(scan_en),
       .gated_clk  (counter_clk)
     );
 
     // A clear wins over an event in the same cycle.
     always_ff @(posedge counter_clk) begin
-      if (core_rst | counter_clear) begin
+      if (core_rst | counter_clear[i]) begin
         count <= '0;
       end else begin
         count <= count + 32'd1;
@@ -335,7 +342,7 @@
       WINDOW: register_value = {12'd0, window};
       LEAD_LIMIT: register_value = {11'd0, lead_limit};
       STATUS: register_value = {29'd0, consolidated_watermark_valid, direct_watermark_valid, ready};
-      INFO: register_value = {16'h4652, 12'd0, 4'(BANKS)};
+      INFO: register_value = {16'h4652, 4'd0, REVISION, 4'd0, 4'(BANKS)};
       default: register_value = '0;
     endcase
     for (int i = 0; i < COUNTERS; i++) begin
