--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -365,7 +365,7 @@
       fail("no +test=<name> given");
       return;
     end
-    case_folder = {"tests/cases/", test_name};
+    case_folder = {"build/eco/tests/cases/", test_name};
     read_events();
     read_meta();
     if (edge_count < 2 || edge_count > MAX_EDGES) begin
