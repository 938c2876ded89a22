--- a/tb/expander_tb.sv
+++ b/tb/expander_tb.sv
@@ -107,6 +107,7 @@
   int config_count;
 
   string test_name;
+  string data_folder;
   int seed;
   real period_ns;
   real reg_phase_ns;
@@ -1328,6 +1329,15 @@
     reg_expect(Control, 32'h1, 32'h1, "CONTROL after register resets");
   endtask
 
+  // Element values on rounding ties, their neighbours and both clamps
+  task automatic run_rounding();
+    setup_case();
+    set_ready(0, 1, 100);
+    set_ready(1, 2, 70);
+    run_segment(0, 0);
+    wait_drained();
+  endtask
+
   // INPUT_ERRORS saturates
   task automatic run_saturation();
     flood_count = 65540;
@@ -1432,6 +1442,7 @@
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", data_folder)) data_folder = "tests/cases/half_even";
     for (int stream = 0; stream < 3; stream++) random_state[stream] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + stream + 1);
     reg_phase_ns = 0.13 + 0.07 * (seed % 5);
     errors = 0;
@@ -1479,7 +1490,7 @@
     ack_sampled = 1'b0;
     req_sampled = 1'b0;
 
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {data_folder, "/", test_name, "/"};
     read_case(folder);
     if (errors > 0) begin
       $display("BENCH FAIL %0d errors", errors);
@@ -1490,6 +1501,7 @@
     case (test_name)
       "workload", "stalls": watchdog_ns = 60000.0;
       "saturation": watchdog_ns = 120000.0;
+      "rounding": watchdog_ns = 110000.0;
       default: watchdog_ns = 45000.0;
     endcase
 
@@ -1512,6 +1524,7 @@
       "reg_reset": run_reg_reset();
       "malformed": run_malformed();
       "saturation": run_saturation();
+      "rounding": run_rounding();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
