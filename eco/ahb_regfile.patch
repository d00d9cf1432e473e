# ==========================================================================
#  ahb_regfile.patch   CARRIER_CONFIG.M held to 5 on write
# ==========================================================================

--- a/rtl/ahb_regfile.sv
+++ b/rtl/ahb_regfile.sv
@@ -142,7 +142,7 @@
         limit[c]   <= 9'd64;
       end else begin
         if (write_config[c] && write_lanes[0]) begin
-          m[c] <= wdata[3:0];
+          m[c] <= (wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0];
           s[c] <= wdata[7:4];
         end
         if (write_config[c] && write_lanes[1]) begin
