--- a/rtl/frc_csr.sv
+++ b/rtl/frc_csr.sv
@@ -60,7 +60,7 @@
   localparam logic [5:0] COUNTER_CLEAR = 6'h0e;
   localparam logic [5:0] INFO = 6'h0f;
   localparam logic [31:0] LEAD_LIMIT_MAX = 32'h0010_0000;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // RESETS SEEN BY THE SLAVE
   // The readies are registered, so they are dropped one cfg_clk edge before the cfg reset clears
@@ -223,14 +223,15 @@
 
   // WRITE DATA
   logic [31:0] strobe_mask;
-  logic [1:0]  control_word;
+  logic        freeze;  // CONTROL bit 2: counters ignore events
+  logic [2:0]  control_word;
   logic [19:0] window_word;
   logic [31:0] lead_limit_word;
   logic        clear_all;
   logic [COUNTERS-1:0] counter_clear;
 
   assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
-  assign control_word = (write_data[1:0] & strobe_mask[1:0]) | ({consolidated_enable, direct_enable} & ~strobe_mask[1:0]);
+  assign control_word = (write_data[2:0] & strobe_mask[2:0]) | ({freeze, consolidated_enable, direct_enable} & ~strobe_mask[2:0]);
   assign window_word = (write_data[19:0] & strobe_mask[19:0]) | (window & ~strobe_mask[19:0]);
   assign lead_limit_word = (write_data & strobe_mask) | ({11'd0, lead_limit} & ~strobe_mask);
   // Bit 0 clears every counter and bit i+1 counter i alone, each under its byte strobe.
@@ -256,9 +257,11 @@
     if (core_rst) begin
       direct_enable <= 1'b1;
       consolidated_enable <= 1'b1;
+      freeze <= 1'b0;
     end else begin
       direct_enable <= control_word[0];
       consolidated_enable <= control_word[1];
+      freeze <= control_word[2];
     end
   end
 
@@ -317,7 +320,7 @@
 
     frc_clock_gate u_gate (
       .clk        (core_clk),
-      .enable     (event_pulse[i] | counter_clear[i] | core_rst),
+      .enable     ((event_pulse[i] & !freeze) | counter_clear[i] | core_rst),
       .test_enable(scan_en),
       .gated_clk  (counter_clk)
     );
@@ -338,7 +341,7 @@
   always_comb begin
     register_value = '0;
     case (read_address)
-      CONTROL: register_value = {30'd0, consolidated_enable, direct_enable};
+      CONTROL: register_value = {29'd0, freeze, consolidated_enable, direct_enable};
       WINDOW: register_value = {12'd0, window};
       LEAD_LIMIT: register_value = {11'd0, lead_limit};
       STATUS: register_value = {29'd0, consolidated_watermark_valid, direct_watermark_valid, ready};
