deliberate test bug: M above 5 held to 4 instead of 5

--- a/build/eco/rtl/ahb_regfile.sv
+++ b/build/eco/rtl/ahb_regfile.sv
@@ -142,7 +142,7 @@
         limit[c]   <= 9'd64;
       end else begin
         if (write_config[c] && write_lanes[0]) begin
-          m[c] <= (wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0];
+          m[c] <= (wdata[3:0] > 4'd5) ? 4'd4 : wdata[3:0];
           s[c] <= wdata[7:4];
         end
         if (write_config[c] && write_lanes[1]) begin
