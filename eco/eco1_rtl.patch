--- a/rtl/iprx_packet_parser.sv
+++ b/rtl/iprx_packet_parser.sv
@@ -161,10 +161,10 @@
             crc_errors    <= '0;
             header_errors <= '0;
         end else if (take) begin
-            if ((state == CHECK) & ~crc_match) begin
+            if ((state == CHECK) & ~crc_match & (crc_errors != 16'hFFFF)) begin
                 crc_errors <= crc_errors + 16'd1;
             end
-            if ((state == HEADER) & ~header_ok) begin
+            if ((state == HEADER) & ~header_ok & (header_errors != 16'hFFFF)) begin
                 header_errors <= header_errors + 16'd1;
             end
         end
--- a/rtl/iprx_deskew.sv
+++ b/rtl/iprx_deskew.sv
@@ -125,7 +125,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             deskew_errors <= '0;
-        end else if (flush & run) begin
+        end else if (flush & run & (deskew_errors != 16'hFFFF)) begin
             deskew_errors <= deskew_errors + 16'd1;
         end
     end
--- a/rtl/iprx_latch_fill.sv
+++ b/rtl/iprx_latch_fill.sv
@@ -160,7 +160,7 @@
             base       <= base_next;
             base_valid <= write_ready & (base_valid | index_valid);
             distance   <= index_next - base_next;
-            if (abort || (idle && settled && lines_lost)) begin
+            if ((abort || (idle && settled && lines_lost)) && overruns != 16'hFFFF) begin
                 overruns <= overruns + 16'd1;
             end
         end
