deliberate test bug: CRC_ERRORS wraps to 0 after 0xFFFF again, as in release 1.0.
Applied to the patched copy build/eco1/src, where only the saturation run
counts far enough to see it.

--- a/rtl/iprx_packet_parser.sv
+++ b/rtl/iprx_packet_parser.sv
@@ -161,7 +161,7 @@
             crc_errors    <= '0;
             header_errors <= '0;
         end else if (take) begin
-            if ((state == CHECK) & ~crc_match & (crc_errors != 16'hFFFF)) begin
+            if ((state == CHECK) & ~crc_match) begin
                 crc_errors <= crc_errors + 16'd1;
             end
             if ((state == HEADER) & ~header_ok & (header_errors != 16'hFFFF)) begin
