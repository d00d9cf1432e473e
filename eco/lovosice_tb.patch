# ==========================================================================
#  lovosice_tb.patch   Testbench reads the ECO's vectors
# ==========================================================================

--- a/tb/lovosice_tb.sv
+++ b/tb/lovosice_tb.sv
@@ -10,8 +10,8 @@
   // Script format
   // ==========================================================================
 
-  // Every run reads tests/cases/top_NAME.hex, written by
-  // scripts/gen_top_cases.py. A line holds three 96-bit fields above an
+  // Every run reads build/eco/cases/top_NAME.hex, written by the ECO's copy
+  // of scripts/gen_top_cases.py. A line holds three 96-bit fields above an
   // opcode, so that lines with unused upper fields stay short.
   localparam int LINES = 32768;
 
@@ -1018,7 +1018,7 @@
     // script
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    path = {"tests/cases/top_", test_name, ".hex"};
+    path = {"build/eco/cases/top_", test_name, ".hex"};
     for (int i = 0; i < LINES; i++)
       script[i] = '0;
     $readmemh(path, script);
