--- a/rtl/vesoul_csr.sv
+++ b/rtl/vesoul_csr.sv
@@ -312,6 +312,17 @@
   end
 
   // counters
+  // a clearing write in the cycle of an increment keeps the increment
+  logic clear_record;
+  logic clear_malformed;
+  logic clear_unowned;
+  logic clear_timeout;
+
+  assign clear_record = local_write && (captured_address[15:2] == ADDR_REC_COUNT[15:2]);
+  assign clear_malformed = local_write && (captured_address[15:2] == ADDR_MALFORMED_COUNT[15:2]);
+  assign clear_unowned = local_write && (captured_address[15:2] == ADDR_UNOWNED_COUNT[15:2]);
+  assign clear_timeout = local_write && (captured_address[15:2] == ADDR_TIMEOUT_COUNT[15:2]);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       record_count <= '0;
@@ -319,16 +330,24 @@
       unowned_count <= '0;
       timeout_count <= '0;
     end else begin
-      if (cnt_record && (record_count != '1)) begin
+      if (clear_record) begin
+        record_count <= 32'(cnt_record);
+      end else if (cnt_record && (record_count != '1)) begin
         record_count <= record_count + 32'd1;
       end
-      if (cnt_malformed && (malformed_count != '1)) begin
+      if (clear_malformed) begin
+        malformed_count <= 32'(cnt_malformed);
+      end else if (cnt_malformed && (malformed_count != '1)) begin
         malformed_count <= malformed_count + 32'd1;
       end
-      if (cnt_unowned && (unowned_count != '1)) begin
+      if (clear_unowned) begin
+        unowned_count <= 32'(cnt_unowned);
+      end else if (cnt_unowned && (unowned_count != '1)) begin
         unowned_count <= unowned_count + 32'd1;
       end
-      if (cnt_timeout && (timeout_count != '1)) begin
+      if (clear_timeout) begin
+        timeout_count <= 32'(cnt_timeout);
+      end else if (cnt_timeout && (timeout_count != '1)) begin
         timeout_count <= timeout_count + 32'd1;
       end
     end
