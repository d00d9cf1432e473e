deliberate test bug: bit 3 of the stored M stuck at 1

--- a/build/eco/rtl/ahb_regfile.sv
+++ b/build/eco/rtl/ahb_regfile.sv
@@ -142,7 +142,7 @@
         limit[c]   <= 9'd64;
       end else begin
         if (write_config[c] && write_lanes[0]) begin
-          m[c] <= (wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0];
+          m[c] <= ((wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0]) | 4'b1000;
           s[c] <= wdata[7:4];
         end
         if (write_config[c] && write_lanes[1]) begin
