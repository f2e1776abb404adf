diff -ruN a/tb/xs_coder_tb.sv b/tb/xs_coder_tb.sv
--- a/tb/xs_coder_tb.sv	2026-12-24 16:34:57.789645280 +0000
+++ b/tb/xs_coder_tb.sv	2026-12-24 16:34:57.795478578 +0000
@@ -553,7 +553,7 @@
     end
 
     // program
-    program_path = {"tests/cases/", test_name, ".hex"};
+    program_path = {"tests/cases/b0_", test_name, ".hex"};
     fd = 0;
     if (test_name != "") begin
       fd = $fopen(program_path, "r");
