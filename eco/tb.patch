--- a/tb/frc_tb_pkg.sv
+++ b/tb/frc_tb_pkg.sv
@@ -361,9 +361,10 @@
             end
         set_config(index, merged, edge_number);
         update_bound();
-      end else if ({address[7:2], 2'b00} == REG_COUNTER_CLEAR && strobe[0] && data[0]) begin
+      end else if ({address[7:2], 2'b00} == REG_COUNTER_CLEAR) begin
         for (int i = 0; i < COUNTERS; i++)
-          counter[i] = 0;
+          if ((strobe[0] && data[0]) || (strobe[(i + 1) / 8] && data[i + 1]))
+            counter[i] = 0;
       end
     endfunction
 
--- a/tb/frc_tb.sv
+++ b/tb/frc_tb.sv
@@ -418,8 +418,8 @@
                        model.config_value[index] & config_mask(index)));
       model.config_settle(index, status.data, edge_count);
     end else if (address == REG_INFO) begin
-      if (status.data[31:4] !== 28'h4652_000 || (banks_known && status.data[3:0] !== 4'(banks)))
-        fail($sformatf("INFO read %h, expected %h", status.data, 32'h4652_0000 | banks));
+      if (status.data[31:4] !== 28'h4652_010 || (banks_known && status.data[3:0] !== 4'(banks)))
+        fail($sformatf("INFO read %h, expected %h", status.data, 32'h4652_0100 | banks));
     end else if (address == REG_COUNTER_CLEAR || address >= 8'h40) begin
       if (status.data !== 32'h0)
         fail($sformatf("read of %02h gave %h, expected 0", address, status.data));
@@ -2505,10 +2505,10 @@
       for (int i = 0; i < COUNTERS; i++)
         expect_register(REG_DIRECT_RECORDS + 8'(4 * i), 32'h0);
       expect_register(REG_COUNTER_CLEAR, 32'h0);
-      expect_register(REG_INFO, 32'h4652_0000 | banks);
+      expect_register(REG_INFO, 32'h4652_0100 | banks);
       for (int address = 8'h40; address < 256; address += 4)
         expect_register(8'(address), 32'h0);
-      expect_register(8'h3F, 32'h4652_0000 | banks);
+      expect_register(8'h3F, 32'h4652_0100 | banks);
 
       // write and read back, whole and byte by byte
       for (int i = 0; i < 24; i++) begin
@@ -2560,7 +2560,7 @@
       expect_register(REG_WINDOW, 32'h0000_0555);
       expect_register(REG_LEAD_LIMIT, 32'h0010_0000);
       expect_register(REG_STATUS, 32'h1);
-      expect_register(REG_INFO, 32'h4652_0000 | banks);
+      expect_register(REG_INFO, 32'h4652_0100 | banks);
       for (int i = 0; i < COUNTERS; i++)
         expect_register(REG_DIRECT_RECORDS + 8'(4 * i), 32'h0);
 
@@ -2594,7 +2594,7 @@
       // COUNTER_CLEAR
       csr_write(REG_COUNTER_CLEAR, 32'h0);
       csr_write(REG_COUNTER_CLEAR, 32'h1, 4'b1110);
-      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
+      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_F800);
       check_counters();
       if (model.counter[0] == 0)
         fail("bench: counters are zero before COUNTER_CLEAR");
