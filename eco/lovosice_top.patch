# ==========================================================================
#  lovosice_top.patch   Register file of the model holds M to 5
# ==========================================================================

--- a/model/lovosice_top.py
+++ b/model/lovosice_top.py
@@ -26,6 +26,8 @@
 CONFIG_RESET = 0x00000244
 INIT_RESET = 0x00400200
 
+M_MAX = 5
+
 CONTROL_MASK = 0x00000FFF
 CONFIG_MASK = 0x00FF0FFF
 INIT_MASK = 0x01FFFFFF
@@ -144,7 +146,10 @@
             return False
         for carrier in range(CARRIERS):
             if word == carrier_config(carrier):
-                self.config[carrier] = merge(self.config[carrier], CONFIG_MASK)
+                config = merge(self.config[carrier], CONFIG_MASK)
+                if lanes & 0xFF and (config & 0xF) > M_MAX:
+                    config = config & ~0xF | M_MAX
+                self.config[carrier] = config
                 return True
             if word == carrier_init(carrier):
                 self.init[carrier] = merge(self.init[carrier], INIT_MASK)
